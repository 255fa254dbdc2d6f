Closure on sign-off's corners
=============================

Both levels had passed sign-off at commit ``2735a95`` (``release-3``) with
+0.091 ns of setup slack in the partition and +0.028 ns at the top, while
the flow's own final reports read +0.436 ns and +0.716 ns. This run series
brought the flow's reading to sign-off's, balanced ``clk`` across the two
levels and gave the thinnest paths their margin. It ended in the whole
sign-off run ``closure`` of both levels, from a clean clone of commit
``5faf635`` with ``make signoff SIGNOFF_FLAGS=--record``.

Extraction
----------

The extraction record (``corner-extraction.rst``) measured the causes on
the layouts of ``release-3``. Sign-off scales the nominal rules'
capacitance by 1.12 at the slow corner and 0.88 at the fast, and takes the
cut resistances of the technology LEF, ten times the platform's. The flow
used nominal capacitance and the platform's vias at every corner.

The flow now writes each corner's copy of the rules, sets the LEF's cut
resistances, extracts each loaded corner into a SPEF file read for that
corner alone, and reads the constraints again after the parasitics, as
sign-off does. Routed repair extracts one set of rules for every corner,
so it repairs setup on the slow corner's rules and hold on the fast
corner's. The first version matched the LEF with a regular expression
that found Via1 alone and left the upper vias at 2 ohm. A net of the top's
register read mux then read 864 ohm in the flow and 2,570 ohm in
sign-off, and the path 0.22 ns apart:

.. code-block:: text

   sign-off SPEF: max_length6730/X  0.368 pF  slew 1.137  _09298_/Y 1.233   slack 0.447
   flow SPEF:     max_length6730/X  0.369 pF  slew 1.170  _09298_/Y 0.847   slack 0.669

With every cut layer set, the margins come down to what is aimed at: 0.15
ns of routed setup slack (0.10 ns with 0.05 ns in hand), 5% of the slew
and load limits, and hold margins of 0.06 ns (partition) and 0.07 ns (top).

Worst slack in ns, flow's final report against sign-off's timing on the
same layout (setup at the slow corner, hold at the fast):

.. list-table::
   :header-rows: 1

   * - Level, check
     - ``release-3`` flow
     - ``release-3`` sign-off
     - ``closure`` flow
     - ``closure`` sign-off
   * - ``enc_part`` setup ``func``
     - +0.436
     - +0.091
     - +0.395
     - +0.391
   * - ``enc_part`` setup ``shift``
     - +1.283
     - +1.213
     - +1.202
     - +1.221
   * - ``enc_part`` hold
     - +0.065
     - +0.062
     - +0.119
     - +0.117
   * - ``enc_top`` setup ``func``
     - +0.716
     - +0.028
     - +0.778
     - +0.844
   * - ``enc_top`` setup ``shift``
     - +1.197
     - +0.995
     - +1.494
     - +1.516
   * - ``enc_top`` hold
     - +0.117
     - +0.118
     - +0.088
     - +0.086

The partition and the top's ``shift`` mode and hold lie within 25 ps. The
top's ``func`` setup reads 66 ps worse in the flow than in sign-off on the
register read mux (``u_ring.u_cdc.core_addr`` to ``u_regs.core_rdata``),
because the two extraction engines differ on its long nets. The flow is
pessimistic there, and no margin was lowered for it.

Clock balance
-------------

Flat timing of ``release-3`` gave ``clk`` 2.792 to 3.110 ns at the strip's
registers and 2.325 to 2.520 ns at the partitions' registers at the slow
corner. The tree builder balanced the strip against the partitions' views
at the platform's wire values, 2 ohm vias and nominal capacitance. Its
estimate put the strip at about 2.24 ns and ``u_part2`` at 0.57 ns plus
the view's 1.38 ns. Routed and extracted at sign-off's corner, the strip's
long clock wires grew by 0.5 to 0.75 ns and the partitions' own tree by
less, and the views themselves had been written at nominal wires (1.45 ns
against 1.55 ns flat). Both causes are gone once the estimates foretell the
slow corner's extraction and the views are written at each corner's wires.

The time base's input registers were then the latest sinks of the strip,
0.2 ns after its median: the placer had put them by their ports under the
middle channel, on a leaf of their own at the end of a 1.3 mm branch. The
top now places every cell in the strip during global placement and leaves
the band under the partitions to the port buffers.

.. list-table::
   :header-rows: 1

   * - Flat timing, insertion (ns)
     - ``release-3`` slow
     - ``closure`` slow
     - ``closure`` fast
   * - ``clk``, the strip's registers
     - 2.792 to 3.110
     - 2.310 to 2.394
     - 0.936 to 0.983
   * - ``clk``, the partitions' registers and SRAMs
     - 2.325 to 2.520
     - 2.313 to 2.502
     - 0.956 to 1.027
   * - ``clk``, spread over both levels
     - 0.785
     - 0.192
     - 0.091
   * - ``ring_clk``, spread over both levels
     - 0.084
     - 0.039
     - 0.030

The spread of ``clk`` stays within the tree's skew target of 0.15 ns at the
fast corner, but not at the slow one. There the partitions' own registers
spread over 0.10 ns, and the top's tree reaches their four clock pins 0.08
ns apart (``u_part0`` first), which puts the partitions' registers up to
0.11 ns after the strip's latest. A trial with the top's skew target at
0.08 ns gave the same routed arrivals. The spread is listed as open.

Thin paths
----------

.. list-table::
   :header-rows: 1

   * - Path, sign-off setup at the slow corner (ns)
     - ``release-3``
     - ``closure``
   * - time base, ``u_trigger.tbase_sample`` to ``u_part0/tbase_i``
     - +0.028
     - +0.864
   * - partition's ring read mux, ``u_ring.u_cdc.core_addr`` to
       ``u_ring.core_rdata``
     - +0.091
     - +0.534
   * - top's register read mux, ``u_ring.u_cdc.core_addr`` to
       ``u_regs.core_rdata`` (now the top's worst)
     - not among the worst five
     - +0.844

Neither needed an RTL change. The time base gained from the balanced tree
and from its registers in the strip, and the ring read mux from a repair
that reads the slow corner as sign-off does.

Other fixes found on the way
----------------------------

- The electrical pass after hold repair on global routes put single-drive
  repeaters back on the top's register read mux by the wire length rule,
  after setup repair had sized it, and one trial ended that stage at
  -2.97 ns (routed +0.54 ns without the rule in that pass).
- The hold repair could not mend a 30 ps miss at the fast corner on a
  channel's ``A_ADDR``, because the ring address register drives the
  next-address mux directly and its net was held with the mux. Legs that
  start at a register are now free.
- Setup repair behind the tree had taken apart the buffers of ``rst_n`` at
  the top, and sign-off's electrical check failed on it. An input port
  whose net reaches logic gets a buffer before the incremental global route.
- The top's TopMetal2 supply straps now run out to the west and east edges,
  where the MCU's grid meets them.

Trials
------

Each trial rebuilt both levels in about 1.5 minutes. Its layouts were
timed by sign-off alone (``--only slack,clocks,electrical``) in a folder of
their own, and flat timing was run on those reports.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``enc_part`` setup / hold
     - ``enc_top`` setup / hold
     - Flat ``clk`` spread, slow
   * - 1
     - each corner's wires (Via1 alone at the LEF's value)
     - +0.482 / -0.028
     - +0.416 / +0.099
     - 0.221
   * - 6
     - trial 1, hold on the fast corner's rules, free register legs, strip
       placement, pin order, hold margins
     - +0.494 / +0.116
     - +0.213 / +0.100
     - 0.146
   * - 8
     - trial 6, constraints read after the parasitics, wire length rule out
       of the last electrical pass, supply straps to the edges
     - +0.494 / +0.080
     - +0.450 / +0.137
     -
   * - 9
     - trial 8, every cut layer at the LEF's value
     - +0.391 / +0.117
     - +0.581 / +0.116, ``rst_n`` without a buffer
     -
   * - 12
     - trial 9, port buffers mended
     - +0.391 / +0.117
     - +0.844 / +0.086
     - 0.192

The figures are sign-off's (setup at the slow corner in ``func``, hold at
the fast). Trials 2 to 5, 7, 10, 11 and 13 were flow-only steps whose
results led to the next change; their layouts were not timed by sign-off.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``5faf635`` built both levels, ran the whole sign-off of the partition (8
cores) and then of the top (4 cores), and ``make checks``. Both runs
renewed their figures in ``runs/signoff.csv``. The run took 47 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1011 s
   SIGNOFF PASS enc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 1601 s
   SIGNOFF PASS enc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT TIMING PASS
   CHECKS PASS

The goals check passed at both levels, with the die at 1,361,595 um2
(partition) and 6,369,524 um2 (top). Every figure of the whole runs
matches the trial 12 runs above. Equivalence, the cell list, the routed
stages, hold cells (1.21% and 0.15%), channels, TopMetal2 spacing, IR drop
of both levels added (0.059% on VSS), the scan shift of every chain and the
four-state runs passed.

What was not run
----------------

The trials ran sign-off's timing, clock and electrical checks alone. The
typical corner was not compared between the flow and sign-off.
