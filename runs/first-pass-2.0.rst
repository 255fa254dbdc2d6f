First full pass of release 2.0
==============================

The first whole sign-off run of release 2.0 was made on the RTL with the
area plan's recovery set (commit ``3fe6998``, run ``recovery-16``), from a
clean build: both levels through the flow to GDS and their views, the
sign-off command on the partition and then on the top around the
partitions' views, and the project's own checks. It was run whole and
recorded as it came out. One item it found, the top's encoder pins, was
mended in the top's pin order and the top was laid out and signed off
again (run ``recovery-16b``, commit ``01a43d5``); the partition was not
changed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``enc_part``
     - ``enc_top``
   * - routed standard cells
     - 643,849 um2 (estimate 643,630)
     - 308,842 um2
   * - utilization
     - 64.8% of the core (cells and macros), 66% allowed
     - 67.8% of the strip's rows (no target)
   * - registers, clock gates
     - 5,864, 167
     - 2,885
   * - clock tree of ``clk``
     - 5,724 sinks, 1,241 buffers, 2.02 to 2.16 ns, skew 139 ps
     - 2,760 sinks, 513 buffers
   * - hold cells
     - 631 cells, 5,469 um2, 0.85%
     - 324 cells, 3,065 um2, 0.99%
   * - routing
     - no overflow, no router DRC violation
     - no overflow, no router DRC violation
   * - flow's worst setup and hold
     - +0.266 and +0.108 ns
     - +0.294 and +0.131 ns

The flow's final reading of the partition, now taken on sign-off's own
extraction, lies 1 ps from sign-off's worst setup (+0.266 against
+0.267 ns) and equals its worst hold (+0.108 ns).

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``enc_part`` (run ``recovery-16``)
     - ``enc_top`` (run ``recovery-16``)
   * - verdict
     - SIGNOFF OPEN: 28 checks pass, gatesim and record open
     - SIGNOFF FAIL: gatesim, drc, lvs, levels and record
   * - slack, worst setup (slow) and hold (fast)
     - +0.267 and +0.108 ns; ``shift`` setup +0.704 ns
     - +0.296 and +0.131 ns; ``shift`` setup +0.421 ns
   * - clocks
     - pass; skew 0.144 ns, port skew 0.063 ns, clock-pin slew 61 ps
     - pass; skew 0.259 ns, port skew 0.203 ns, clock-pin slew 58 ps
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - crossings
     - pass, 206 crossings, with the entry that R1 needs
     - pass
   * - equivalence, rtl, structure, placement, routing, antenna, grid
     - pass
     - pass
   * - IR drop
     - 0.024%
     - 0.061%
   * - DRC
     - clean
     - error: the decks were killed by the machine's memory limit
   * - LVS
     - clean, the SRAMs as the kit's black boxes
     - error: the partition is taken as clean only once its own sign-off
       passes; the other 10 items pass
   * - bench, coverage
     - 16 items pass; 100% of lines and branches
     - 16 items pass; 100% of lines and branches
   * - mutants
     - 28 of 30, 20 of 20 in control logic (the survivors of release 1.1)
     - 27 of 30, 16 of 20 in control logic (four new survivors, below)
   * - gatesim
     - 20 of 24: the frames run at seed 3 and the resets run on the
       routed netlist (design review A19, A20)
     - the same four
   * - record
     - ``runs/signoff.csv`` holds release 1.1's figures
     - the same

The first lines of the partition's report::

   PASS  slack        39 of 39 items passed, 60 s
   FAIL  gatesim      20 of 24 items passed
           fail synth/test=frames: fails from seed3: BENCH FAIL, after: 116196000 ERROR: burst: channel 0 delivered 7 frames, the model 8
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
   PASS  mutants      2 of 2 items passed, 2094 s
   SIGNOFF OPEN enc_part (not signed off): 28 passed; open: gatesim, record

The top's run went side by side with a second top run and a CI run, by a
mistake in running them: a make call with ``-n`` on the ``signoff`` target
still ran its recipe, which calls make. The top's DRC decks then took more
memory than the machine has and were killed (``klayout exited with -9``).
That is a failure of the run, not a finding on the layout, and it stands in
``signoff/pending`` until the top's DRC is run again alone. The top's LVS
waits for the partition's sign-off to pass.

The four gate-level misses fail the same way on the layout before the area
recovery (run ``outline-16b``), on the RTL with a random start for the
frames run, and come from the locked bench expecting what the interface
specification does not promise: a delivery time while the DMA stalls at
random, and a quiet ring while the scan chains shift (design review A19 and
A20). The interface specification now says what the outputs do in ``shift``.

The top's mutants found four survivors that the recovery brought: ``ts``
never reset (S1 puts it behind a gate, and no run reads ``TS`` before a
``STAMP``), ``stale`` held at 1 in two forms, and the ``MATCH_MASK`` decode
of ``mask_write`` inverted (M3's refresh control). They were not traced. Read from the RTL, an extra
refresh compares ``RX`` as it stands and gives the result that the
look-ahead would give, and an inverted decode makes other ring writes
refresh against their write data, which the bench can see only in a
dispatch within two cycles of such a write. The bench is locked, so they are listed
and not mended.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed stages, hold cells, channels, TopMetal2 spacing
     - pass (hold cells 0.85% and 0.99%, channels 15.36 um, no TopMetal2
       line wider than 5 um)
   * - scan shift through every chain
     - pass: partition chains of 816 and 817 flops on ``clk`` and 146 on
       ``ring_clk``; at the top 3,658 to 3,662 flops on ``clk`` and 713 on
       ``ring_clk`` through all four partitions
   * - four-state runs, every bad input
     - pass
   * - IR drop of both levels together
     - VDD 0.024 + 0.050 = 0.074%, VSS 0.016 + 0.061 = 0.077% (3% allowed)
   * - flat timing
     - FAIL: setup -0.249 ns at the slow corner in both modes, on the
       encoder inputs' bound; hold +0.368 ns slow, +0.108 ns fast; every
       other path passes
   * - clock-path slew at every clock pin
     - pass at every corner and mode: 38,977 pins, worst 0.375 ns at a top
       tree buffer at the slow corner, least margin 0.491 ns to an
       instruction memory's 0.595 ns limit
   * - timing views against flat timing
     - FAIL: the ``ring_in`` setup arcs differ by -0.231 ns (slow) and
       -0.079 ns (fast) at ``ring_in_addr[14]``; every other arc within
       0.017 ns
   * - floorplan
     - partition pass (64.8%, no delay cell at an ``A_ADDR`` pin, 8 chains);
       top FAIL: 44 of 64 encoder pins off the partition pins they serve
   * - cell list at every netlist and DEF
     - pass

Flat timing read these clock arrivals at the slow corner (release 1.1 in
brackets):

.. list-table::
   :header-rows: 1

   * - Clock
     - Top registers
     - Partition registers
     - Spread over both levels
   * - ``clk``
     - 3.387 to 3.659 ns
     - 3.302 to 3.522 ns (0.153 ns in each)
     - 0.357 ns (0.272 ns)
   * - ``ring_clk``
     - 2.054 to 2.065 ns
     - 2.055 to 2.154 ns
     - 0.100 ns (0.039 ns)

The partition's tree is about 0.5 ns deeper than in release 1.1, since 163
new gates each start a subtree, and the top's tree follows it. The flat
setup miss comes from that depth. The encoder inputs' input delay takes
the register nearest the mean clock arrival as its reference, so the
4.0 ns bound counts that register's arrival (3.4 ns flat) besides the
0.5 to 0.7 ns from the pin to the first synchronizer stage. Each level
alone passes, because each reads its own shallower arrival. The integration
notes state a bound that starts at the pin, so the constraint is to be
written as they say: a launch on ``clk`` with no reference register, which
was tried on the partition and passes sign-off's sdc, constrained and slack
checks. The views' ``ring_in`` difference is not yet traced. Both stand in
``signoff/pending``.

Top pin order
-------------

The partition places each channel's encoder pins within the channel's
quarter of its south edge by its logic, and the recovered partition placed
them elsewhere than the partition of run ``outline-16b``, from whose
abstract the top's pin order was made. ``make pin-order`` made it again
from the new abstract (commit ``01a43d5``), and the top was laid out again
(run ``recovery-16b``) with the partition unchanged.

The top laid out again (run ``recovery-16b``) passes the encoder pin item
and every other floorplan item. Its sign-off run went side by side with the
first one and lost its DRC decks to the memory limit in the same way; its
other checks give setup +0.406 ns, hold +0.012 ns, ``shift`` setup
+0.801 ns, clock skew 0.547 ns and port skew 0.453 ns (clocks pass), IR drop
0.070%, hold cells 0.65%, equivalence proved, and the same gatesim, lvs,
levels and record items. Its tree came out with more skew than the first,
and flat timing with the partitions of run ``recovery-16`` reads setup
+0.065 ns, so the encoder bound passes here, and hold -0.007 ns at the fast
corner on reset removal into the partitions' ring nodes (``clk`` spread
0.618 ns at the slow corner). IR drop of both levels together is 0.067% on
VDD and 0.086% on VSS, every clock pin is within its slew limit, and the
views differ from flat timing at ``ring_in`` setup by -0.209 ns (slow) and
-0.073 ns (fast). These stand in ``signoff/pending``. Scan shift through the
top's chains was run on ``recovery-16`` only.
