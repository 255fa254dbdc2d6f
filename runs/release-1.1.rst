Release 1.1
===========

Release 1.1 adds the position format options of ``CTL POS`` (Interface
specification, section Position format) as a functional ECO of release
1.0's routed partition, inside release 1.0's top (Release 1.1 engineering
change). Both levels are signed off with the release bars.

The figures that the release compares with were recorded by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``b7d89e0`` (run
``record-1.1``, 64 minutes): ``enc_part_eco`` and ``enc_top_eco`` SIGNOFF
PASS, ``make eco-checks`` CHECKS PASS and the floorplan check passing but
for the utilization, which ``signoff/pending`` lists. Commit ``79359ed``
added that record.

A clean clone of ``79359ed``, with the locked limits beside it, was built
with ``make release THREADS=8`` (49 minutes). Both levels signed off with
the release bars, and ``make eco-checks`` and the floorplan check passed as
in the record run. The last step, the density measurement, then failed:
it ran ``make density`` with ``FLOW_BUILD`` pointed at the release 1.1
build, which also pointed the change's start at the changed netlist, and
the netlist comparison refused two equal netlists. Commit ``a66ba35``
gives the release 1.1 build a density target of its own
(``make eco-density``), and otherwise changes documents, pictures and
the make rule of the pictures.

A clean clone of ``a66ba35``, with the locked limits beside it, was then
built with ``make release THREADS=8`` (run ``release-1.1``, 51 minutes, exit 0). That builds
release 1.0's databases and hand-off views, checks that their netlists and
DEFs have release 1.0's checksums, applies the change, runs the sign-off
command whole with ``--release`` on the changed partition (8 cores) and
then on the top around it (4 cores), then the own checks and the floorplan
check on that build and the density measurement.

The change
----------

Release 1.0's build came out with its release checksums in both runs:

.. code-block:: text

   build/flow/enc_part/final.def: OK
   build/flow/enc_part/final.v: OK
   build/flow/enc_top/final.def: OK
   build/flow/enc_top/final.v: OK

The netlist comparison found the 144 ``POS`` registers of the three
channels, whose new cones hold 3,109 cells read from 339 released register
outputs. The stage moved 160 tapped released nets behind a buffer at their
driver, removed 624 cells of the old cones, spread the new cells over the
free sites between ``IR`` and the ``RX`` and ``POS`` registers of each
channel (``doc/images/enc_part_change.png``) and legalized them with no
released cell moved. Two released nets went over the fanout limit of 8
(``IR[25]`` and ``RX[15]`` of channel 0) and were left to the repair.

Before its repair on global routes the new logic read -2.11 ns at
``POS[3]`` of channel 0, with unsized gates driving wires of up to 500 um.
The repair, limited to the change's cells and nets, sized and buffered it
to +0.12 ns at global route, and the routed repair left +0.26 ns on the
worst ``POS`` path at the flow's final stage. Sign-off's frozen figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells added (the change's cones, buffers on tapped nets, repair)
     - 3,705
     - 0
   * - cells removed (the old cones and their diodes)
     - 624
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 7,029
     - 0

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of ``record-1.1`` and of release 1.0's release run.
Setup is at the slow corner, hold at the fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition setup, ``func`` and ``shift``
     - +0.391 ns, +1.221 ns
     - +0.278 ns, +1.174 ns
   * - partition hold, ``func`` and ``shift``
     - +0.117 ns, +0.117 ns
     - +0.111 ns, +0.111 ns
   * - partition ``ring_clk`` setup and hold
     - +8.714 ns, +0.125 ns
     - +8.714 ns, +0.125 ns
   * - top setup and hold (``func``)
     - +0.844 ns, +0.086 ns
     - +0.844 ns, +0.086 ns
   * - flat setup (slow) and hold (fast)
     - +0.391 ns, +0.086 ns
     - +0.278 ns, +0.078 ns
   * - partition cells at the final stage (fill and diodes aside)
     - 34,374
     - 37,455
   * - partition cell area, utilization
     - 575,459 um2, 65.6%
     - 604,785 um2, 67.8%
   * - hold cells, share of the partition's cell area
     - 1.21%
     - 1.15%
   * - partition clock skew (typical corner)
     - 0.067 ns
     - 0.110 ns
   * - flat ``clk`` spread over both levels, slow and fast
     - 0.192 ns, 0.091 ns
     - 0.272 ns, 0.113 ns
   * - IR drop, partition and both levels (VDD)
     - 0.027%, 0.056%
     - 0.027%, 0.055%
   * - power on the workload, partition and top
     - 16.76 mW, 85.01 mW
     - 16.84 mW, 85.33 mW
   * - coverage, partition
     - 99.8% of lines, 99.0% of branches
     - 99.8% of lines, 99.0% of branches
   * - mutants, partition and top
     - 28 of 30 and 20 of 20; 27 of 30 and 19 of 20
     - 27 of 30 and 20 of 20; 27 of 30 and 19 of 20

The partition's worst setup path is now the ring node's register read
(``u_ring.u_cdc.core_addr`` to ``u_ring.core_rdata``), a released path that
lost 0.113 ns. The change put new wires beside released nets and beside
139 clock nets, whose capacitance grew by more than 5% (a few small ones by half or more) in the
flow's extraction, and that moved the partition's clock arrivals: its skew
rose from 0.067 to 0.110 ns and the spread of ``clk`` over both levels from
0.192 to 0.272 ns at the slow corner. Setup and hold still hold the
+0.10 ns and +0.05 ns aims at the partition and in flat timing. The flow
reads the ring node's read path at +0.19 ns, 86 ps below sign-off.

Report lines
------------

``record-1.1``, the changed partition:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  slack        39 of 39 items passed, 206 s
   PASS  lvs          11 of 11 items passed, 282 s
   PASS  rtl          6 of 6 items passed, 733 s
   PASS  coverage     3 of 3 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS enc_part_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record-1.1``, the top:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 78 s
   PASS  slack        45 of 45 items passed, 768 s
   PASS  lvs          10 of 10 items passed, 817 s
   PASS  drc          3 of 3 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 2288 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS enc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

``record-1.1``, the own checks on the release 1.1 build:

.. code-block:: text

   pass build/eco/flow/enc_part/final.def: 697 hold cells, 6984 um2, 1.15% of 604785 um2 of cells (limit 2.0%)
   pass VDD: 0.027 + 0.028 = 0.055% (at most 3%)
   pass VSS: 0.022 + 0.037 = 0.059% (at most 3%)
   pass enc_part: final.v, 696 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place
   pass enc_top: final.v, 3046 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place
   pass flat setup func slow: worst slack 0.278 ns
   pass flat hold func fast: worst slack 0.078 ns
   FLAT TIMING PASS
   VIEWS PASS
   CHECKS PASS
   open  utilization: 67.8% of the core (cells 604785 um2, macros 299116 um2), target 66.0% when routed (pending)
   pass  pin order: 0 of 291 ports of pin_order.tsv off their place by more than 0.005 um, 0 missing from the layout, 0 missing from the file

The lock check was not applicable in the record run, whose clone had no
locked limits beside it; both configurations include the locked limits,
which ``--only lock`` compared in the working checkout.

``release-1.1``, the changed partition:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  lvs          11 of 11 items passed, 311 s
   PASS  drc          3 of 3 items passed, 452 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  slack        39 of 39 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS enc_part_eco: 31 passed; not applicable: rebuilt, levels, faults

``release-1.1``, the top:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       20 of 20 items passed, 92 s
   PASS  lvs          10 of 10 items passed, 564 s
   PASS  slack        45 of 45 items passed, 780 s
   PASS  drc          3 of 3 items passed, 810 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1617 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS enc_top_eco: 32 passed; not applicable: rebuilt, faults

``release-1.1``, the own checks and the floorplan check on the release 1.1
build gave the same lines as ``record-1.1``:

.. code-block:: text

   FLAT TIMING PASS
   VIEWS PASS
   CHECKS PASS
   open  utilization: 67.8% of the core (cells 604785 um2, macros 299116 um2), target 66.0% when routed (pending)

What was not run
----------------

- The kit's extra DRC rules in the release run, which the release bars
  leave out above 10,000 cells. The ``record-1.1`` run of the same layouts
  ran them and passed at both levels.
- The kit's density rules, since metal fill is left to the chip;
  ``make eco-density`` measured the release 1.1 GDS (integration notes,
  section Metal density).
- IR drop from package bumps. The drop was computed with the supply fed at
  every pin of each level and the two levels' figures added.
- Flat timing and the check of the views at the typical corner.
- A fix of the clock arrivals that the change's wires moved. The clock
  tree's cells and sinks are release 1.0's, as the frozen check holds, but
  its wires now run beside new ones.
