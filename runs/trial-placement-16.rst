Trial placement with sixteen channels
=====================================

Both levels were built from the release 2.0 RTL (``CHANNELS`` = 4, not yet
reduced in area) in the outline planned for sixteen channels.
The run started from an empty build folder with ``make ci-layout`` and went
on with ``make final-part final-top``, all on 6 threads, at commit ``b3f4cd8`` (run ``trial-16``). The partition has to be routed before the top can
be placed, because the top reads the routed partition's abstract. It routed
without a router DRC violation in 7 s, so the abstract is still written from
the routed partition and both levels were taken to their final databases.

Outline
-------

The plan asks for partitions of about 1,075 x 1,400 um. With the margins of
release 1.0 (5.28 um at the sides, 7.56 um at the top and bottom) the core
comes to the nearest whole sites and rows:

   (1,075 - 2 x 5.28) / 0.48 = 2,217.6, taken as 2,218 sites (1,064.64 um)

   (1,400 - 2 x 7.56) / 3.78 = 366.4, taken as 366 rows (1,383.48 um)

The core is 1,472,908 um2 and the die 1,075.20 x 1,398.60 um, or 1,503,775
um2 against the goal of 1,510,000. At 66% the core holds 972,119 um2, of
which the five SRAMs take 348,604, which leaves 623,515 um2 for cells.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
   * - instruction SRAMs of channels 0 and 1
     - x 5.28 to 124.06, y 7.56 to 424.20 and 434.20 to 850.84
     - R90, pins east
   * - instruction SRAMs of channels 2 and 3
     - x 951.14 to 1,069.92, same rows
     - R270, pins west
   * - frame buffer
     - x 384.00 to 1,069.49, y 1,171.27 to 1,391.04
     - R0, pins south

The floorplan script put two SRAMs in each column at four channels, as
``ceil(4 / 2)`` gives. The 166 north pins lie between 20 and 364 um, west
of the frame buffer. The 59 ring and scan inputs are on the west edge from
861 to 1,379 um and the 59 outputs on the east edge from 861 to 1,161 um.
The 16 encoder pins are on the south edge, four to a channel, in four
stretches of 196.77 um between the columns.

The top takes four such partitions with 30 um margins and channels, and
140 um above them for the channel to the strip and the 110 um strip:

   30 + 4 x 1,075.20 + 3 x 30 + 30 = 4,450.80 um, taken as 4,451.04 um

   30 + 1,398.60 + 30 + 110 = 1,568.60 um, taken as 1,568.70 um (415 rows)

The die is 6,982,346 um2 (6.98 mm2, 2.84 to 1) against the goal of
7,000,000 um2. The partitions stand at x = 29.76, 1,134.96, 2,240.16 and
3,345.36 um, so the east margin is 30.48 um. The core is 4,441.44 x
1,553.58 um, and 31 rows are kept, 27 in the strip and 4 in the band under
the partitions (520,448 um2).

The area plan for sixteen channels derives a slightly different outline
from the same goals: a core of 2,229 sites by 364 rows (die 1,080.48 x
1,391.04 um) and a top of 4,472.16 x 1,564.92 um whose strip has 28 rows.
This trial keeps the rounded planned figures. Its core is 784 um2 larger,
and its strip is one row shorter.

Power grid
----------

The partition keeps its TopMetal1 straps of 4.0 um at a pitch of 50.4 um,
now 21 VDD and 21 VSS straps. With the old offset of 12 um one VDD strap
covered the east column's edge by 0.54 um, and the grid stage warned 72
times that it could place no via there:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between Metal4 and TopMetal1 at (951.1400, 90.5000) - (951.6800, 93.3100) on VDD

The rotated SRAMs' Metal4 supply pins also end inside the macro, 73 and 80
um from the column's outer edge, so the offset was chosen to keep every
strap clear of all those edges.

.. list-table::
   :header-rows: 1

   * - Strap offset
     - PDN-0110 warnings
     - Nearest strap edge to a pin edge
     - Placed ``clk`` slack
     - Routed setup slack
   * - 12 um (release 1.x)
     - 72
     - straddles the east column
     - +0.520 ns
     - not routed
   * - 30 um
     - 0
     - the last VDD strap ends 0.56 um beyond the core
     - +0.519 ns
     - +0.379 ns
   * - 25 um (kept)
     - 0
     - 4.4 um
     - +0.278 ns
     - +0.387 ns

The placed slack moved by 0.24 ns with the grid alone and the routed slack
by 8 ps, so the placed figure is read as the spread from run to run. The
Metal5 straps over the frame buffer are unchanged. At the top the
TopMetal1 pitch is the partition pitch over 21 (52.63 um), and the 4.0 um
TopMetal2 straps at a pitch of 60 um come to 27 VDD and 26 VSS straps.

Pin order
---------

The pin order is made from the top's outline and the partition's abstract,
but the floorplan that it read could not be built while the committed
order lacked the new ports. The outline, partitions and rows now come from
a stage of their own (``flow/enc_top/outline.tcl``), which the floorplan
sources and ``make pin-order`` reads. The new order holds 311 ports, 64
encoder pins under the partition pins that drive them, ``trig_i`` and
``tbase_i`` on the middle channel and 207 north pins.

Utilization
-----------

Utilization is given as the floorplan check reads it: cells and macros over
the core in the partition, and the top's cells over the rows left to them.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``enc_part``, cells and macros
     - ``enc_part``, cells alone
     - ``enc_top``, cells over rows
   * - placement
     - 75.0% (756,033 um2 of cells)
     - 51.3%
     - 53.0%
   * - clock tree
     - 76.1%
     - 52.4%
     - 54.7%
   * - global route
     - 76.6%
     - 52.9%
     - 59.4%
   * - final
     - 76.7% (780,756 um2 of cells)
     - 53.0%
     - 59.5%

The partition ends 10.7 points above the 66% target, with about 157,000
um2 of cells more than the outline holds there. This is the gap that area
recovery has to close, and ``signoff/pending`` lists it. The area plan's
estimate of the routed partition, 781,221 um2, lies within 500 um2 of it.
The top's antenna diodes (1,336) and the repair at global route add 4
points. The top's figure counts the band's four rows as well, which hold
only the port buffers. Over the strip's 27 rows alone its cells stand at
about 68%.

Global route
------------

Neither level overflows. The router reports demand above the capacity left
after the layer adjustments, with free tracks in every case:

.. code-block:: text

   enc_part  [INFO GRT-9010] 374 gcell edges exceed the adjusted capacity by 425 tracks; all have free tracks.
   enc_top   [INFO GRT-9010] 474 gcell edges exceed the adjusted capacity by 1124 tracks; all have free tracks.

In the partition nearly all of these edges are vertical, and most lie in
the middle of the core between the columns (x 500 to 700 um, y 600 to 800
um). At the top three quarters are vertical edges in the middle channel
between ``u_part1`` and ``u_part2``, which carries ``trig_i`` and
``tbase_i`` up to the strip, and most of the rest lie in the strip and in
the channel under it.

Timing
------

Setup is at the slow corner and hold at the fast, with propagated clocks,
scan flops, the RTL's clock gates, 5% derates and the SDC's uncertainty, in
``func`` mode unless named. Global route figures are the flow's stage
reports on global routes, and the routed figures come from each level's
own extraction after detailed routing.

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Global route
     - Routed (final)
   * - ``enc_part`` setup
     - +0.403 ns
     - +0.387 ns
   * - ``enc_part`` hold
     - +0.090 ns
     - +0.114 ns
   * - ``enc_top`` setup
     - +0.857 ns
     - +0.510 ns
   * - ``enc_top`` hold
     - +0.103 ns
     - +0.144 ns

In ``shift`` mode the routed setup slack is +0.747 ns in the partition and
+1.199 ns at the top. The partition's worst path at global route is the
frame buffer's port B into the packer, as in release 1.0:

.. code-block:: text

   Startpoint: u_frame_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_packer.read_data[0]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                            1.875    1.875   clock network delay (propagated)
     1    0.005    0.070    6.942    8.817 ^ u_frame_sram.u_macro/B_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                           -0.250    9.489   clock uncertainty
                                     0.403   slack (MET)

The top's worst path runs from ``res_ready_i`` through the result merge's
ready logic, 13 cells, to ``u_merge.in_ready[0]``, with +0.857 ns. After
routing the worst are the register read mux's ``u_regs.core_rdata``
endpoints (+0.510 ns) and in the partition ``u_ring.core_rdata[9]``
(+0.387 ns).

A separate session on the same global-route databases, which routes them
afresh with both corners loaded, read these figures:

.. code-block:: text

   enc_part  func  setup slow +0.337  u_ring.core_rdata[3]$_DFFE_PP0P_/D
   enc_part  func  hold fast  +0.084  scan_in[1] -> gen_channel[1].u_channel.u_seq.r[43]$_DFFE_PP0P_/SCD
   enc_top   func  setup slow +0.426  u_part0/tbase_i[17]
   enc_top   func  hold fast  +0.061  u_irq.irq_o[0]$_DFF_PP0_ -> irq_o[0]

A fresh global route reads the top's setup 0.43 ns below the flow's stage
report, and the routed figure lies between the two. That path carries the
time base from ``u_trigger.tbase_sample[17]`` in the strip (x = 2,499 um)
to ``u_part0``'s north pins, about 2.2 mm west, through six single-drive
repeaters of the 400 um wire-length repair. Hold at the slow
corner is larger than at the fast one on both levels. The SRAMs' clock pins
arrive before their capture registers after the tree (the frame buffer's at
1.826 ns, its registers from 1.849 ns). Hold buffers take 1.02% of the
partition's cell area and 0.51% of the top's.

The partition's tree has 108 ps of skew at 1.71 to 1.82 ns of latency. The
top's ``clk`` tree reaches the partitions' clock pins at 0.83 ns and the
strip's registers at up to 2.62 ns, since it is balanced to the insertion
delay that the partition's views give.

Top placement
-------------

The top's global placement did not converge. It kept every cell in a group
of the strip, but the buffers that timing-driven placement adds itself join
no group, and their overflow stayed above the target for 3,000 iterations:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 7977.917 um^2 (+inf%)
   [WARNING GPL-1010] The overflow stays at 0.1899, above the target 0.1000.

Legal placement then moved a cell by 445 um. In an earlier build, leaving
the netlist alone during placement (``-keep_resize_below_overflow 0``)
converged, but the legalized wire length rose by 30% and global route read
+0.200 ns against +0.730 ns, so that was dropped. The strip is now kept by
a placement blockage over everything below it, which binds the placer's own
buffers as well, and is removed after global placement. Both columns come
from the same partition build:

.. list-table::
   :header-rows: 1

   * - ``enc_top``
     - Group (before)
     - Blockage (after)
   * - global placement overflow
     - 0.190 (GPL-1010)
     - 0.100
   * - legalization, mean and largest move
     - 3.8 um, 444.6 um
     - 3.1 um, 33.1 um
   * - legalized wire length
     - 1,621,666 um
     - 1,660,421 um
   * - placed ``clk`` slack, ideal clocks
     - +0.532 ns
     - -0.455 ns
   * - gcell edges above the adjusted capacity
     - 912 (1,631 tracks)
     - 474 (1,124 tracks)
   * - global route setup, hold
     - +0.540 ns, +0.134 ns
     - +0.857 ns, +0.103 ns
   * - routed setup, hold
     - +0.421 ns, +0.090 ns
     - +0.510 ns, +0.144 ns
   * - routed setup ``shift``
     - +1.014 ns
     - +1.199 ns

The placed slack is worse with the blockage, on the register read mux
(``u_ring.u_cdc.core_addr[4]`` to ``u_regs.core_rdata[0]``), and the
repair stage recovers it (+1.111 ns).

Pictures
--------

In the placed partition the cells fill the core evenly around the five
SRAMs. Over 50 um bins the cells take 69% of the free area on average, and
71% in the bins beside either column. After the tree, repair and hold
buffers, the bins just inside the columns have gained most, since 296 of
the 524 hold cells sit within 50 um of a column, at the SRAMs' inputs.
Beside the east column they reach 92%, against 70% in the middle. The middle
of the core, where global route is busiest, is a little lighter than its
surroundings. The north pins form one block west of the frame buffer, the
ring and scan pins sit on the side edges above the columns, and the south
pins form four groups between the columns.

The output registers of channels 1 and 3, whose SRAMs are the upper ones,
were placed 690 to 850 um north of their south-edge pins, beside their
SRAMs. Their paths meet the port budgets, and ``enc_data_i`` reaches its
synchronizer with at least 0.57 ns to spare.

At the top the strip's cells spread over its whole length, lighter at both
ends. The north pins are in five groups (ring in at the west end, the
result stream and ``scan_in`` left of the centre, clocks and scan controls
at the centre, ``scan_out`` and ``irq_o`` right of it, ring out at the east
end), and the south pins stand in groups under each partition's channel
pins, with the time base and triggers at the middle channel.

Sign-off's early runs
---------------------

``make signoff-early`` passes on both placed levels (SIGNOFF PARTIAL with
lock, constrained, exceptions and sdc passing). No constraint or
configuration needed a change for sixteen channels, since every port is
named by pattern. The only notes are the ports timed by ``set_max_delay``
alone (``enc_data_i`` and the resets). On the scan stage, with the chains
stitched, the early runs also pass, and ``--only crossings`` passes 9 of 9
items on both routed levels.

Two copies of the partition's SDC were run to see that the early run fails
where it should:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - encoder outputs without ``set_output_delay``
     - FAIL constrained: 12 outputs have no set_output_delay, 12 endpoints are unconstrained
   * - ``enc_data_i*`` misspelt in the ``set_max_delay``
     - FAIL sdc (port not found), constrained (hold cut without a bound), exceptions (matches no path)

Scan shift
----------

``make check-scan`` shifted every chain of the final netlists, and the same
check with ``--stage 4_scan`` the placed and stitched ones. Both pass:

.. code-block:: text

   pass enc_part: final.v, 897 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place
   pass enc_top: final.v, 3910 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place

Each partition chain holds 872 or 873 flops on ``clk``, and chain 7 holds
146 on ``ring_clk``. The top's chains hold 392 to 394 flops of their own
(129 on ``ring_clk``) and run on through all four partitions, 3,882 to
3,886 flops on ``clk`` and 713 on ``ring_clk``.

Floorplan check and CI
----------------------

The floorplan check now reads a placed layout as well as a routed one.
Before stitching, the top's ``scan_in`` runs straight into ``u_part0``,
and the check read that as eight stitched chains of no flops, which failed
on a placed top. A chain without flops now counts as not stitched. Each
stage from the scan stage on keeps the chain order of its own netlist
(``4_scan_scan_chains.tsv`` and so on), because the clock stage orders the
chains again and the placed netlist failed against the later order. The
trace from one flop to the next also stopped after 64 nets, which the
enable tree of ``u_snapshot.copy`` exceeds, so in one build top chain 3
read as broken after 200 flops from the repair stage on. It now reaches
10,000 nets.

The check also holds the macros (one instruction SRAM for each encoder
channel and one frame buffer, four partitions at the top, nothing else,
inside the core and apart) and the supplies (every supply pin on its net, a
power and a ground rail along every row, a via of the grid on every supply
pin shape of each macro). A miss that ``signoff/pending`` lists as
``floorplan-LEVEL-ITEM`` is printed as open, and a row whose item passes or
names no item fails. Every bad case names the items that it must fail on
its first lines:

.. code-block:: text

   pass  tests/cases/floorplan/enc_part_bad_chain.def fails on scan chain 0
   pass  tests/cases/floorplan/enc_part_bare_macro.def fails on supply pins, macro supplies
   pass  tests/cases/floorplan/enc_part_foreign_macro.def fails on macros
   pass  tests/cases/floorplan/enc_part_misplaced.def fails on keep-outs, pin sides, orientation, routing layers, scan flops
   pass  tests/cases/floorplan/enc_top_moved_pin.def fails on pin order

``make ci-layout`` runs placement of both levels (with the partition's
route and abstract), the cell-list check, the early runs and the floorplan
check at the scan stage. From an empty flow folder it took 3 min 13 s on 6
threads, and 3 min 20 s in a copy of the working tree with a build folder
of its own, including synthesis and the cell list. It ends with the
partition's utilization open and every other item passing.

Not run
-------

The whole sign-off, IR drop, the kit's DRC and LVS, equivalence, flat
timing across both levels, the hand-off views and the GDS were not run on
these layouts. The top's figures across the partition pins come from the
flow's views of the routed partition.

Second run at the area plan's outline
-------------------------------------

The Area plan for sixteen channels derives the outline from both locked
goals at once and finds that the strip needs 28 rows for the top's cells to
stand at 66%, where the first run's 110 um strip gives 27 rows and about
68%. With the first run's partition a 28-row strip takes the top past
7 mm2, so the plan takes the partition core of 2,229 sites by 364 rows
(1,069.92 x 1,375.92 um, die 1,080.48 x 1,391.04 um, 1.29 to 1) and a strip
of 113.88 um. The flow now uses that outline (run ``trial-16b``, 8
threads). The top's outline script rounded 1,564.92 / 3.78 up to 415 rows,
because the quotient is 414.00000000000006 in floating point, which gave a
die of 7.02 mm2 and failed the floorplan check. It now rounds the quotient
to six places first.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial-16``
     - ``trial-16b``
   * - partition die
     - 1,075.20 x 1,398.60 um, 1,503,775 um2
     - 1,080.48 x 1,391.04 um, 1,502,991 um2
   * - top die
     - 4,451.04 x 1,568.70 um, 6,982,346 um2
     - 4,472.16 x 1,564.92 um, 6,998,573 um2
   * - strip rows
     - 27
     - 28
   * - partition utilization, placed and routed
     - 75.0%, 76.7%
     - 74.9%, 76.5%
   * - top, cells over all its rows
     - 59.5%
     - 57.2%
   * - global route overflow
     - 0, 0
     - 0, 0
   * - partition setup, global route and routed
     - +0.403 ns, +0.387 ns
     - +0.363 ns, +0.304 ns
   * - partition hold, routed (flow)
     - +0.114 ns
     - +0.120 ns
   * - top setup, global route and routed
     - +0.857 ns, +0.510 ns
     - +0.809 ns, +0.718 ns
   * - top hold, routed (flow)
     - +0.144 ns
     - +0.121 ns
   * - router DRC violations
     - 0, 0
     - 0, 0

.. code-block:: text

   enc_part  [INFO GRT-9010] 315 gcell edges exceed the adjusted capacity by 336 tracks; all have free tracks.
   enc_top   [INFO GRT-9010] 558 gcell edges exceed the adjusted capacity by 1475 tracks; all have free tracks.

The partition's TopMetal1 straps still keep clear of the rotated SRAMs'
supply pin edges (no PDN-0110 warning). Both early runs end SIGNOFF PARTIAL
with lock, constrained, exceptions and sdc passing. The scan shift passes
through every chain of both routed levels (``make check-scan``, 3,910
shifts at the top). Both synthesized netlists were proved equal to the RTL
(``make equiv``), and so were both routed netlists. The floorplan check passes every item on both routed
levels but the partition's utilization, which ``signoff/pending`` lists.

The sign-off command's timing checks were run on both routed levels of
``trial-16b`` (``--only slack,clocks,electrical``, 4 cores each). Both pass
all three:

.. code-block:: text

   enc_part  PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19
             figures: period_ns=8 setup_slack_ns=0.2599 hold_slack_ns=0.12006
   enc_top   PASS  slack, clocks 16 of 16, electrical 19 of 19
             figures: period_ns=8 setup_slack_ns=0.73037 hold_slack_ns=0.11906

.. list-table::
   :header-rows: 1

   * - Figure
     - ``enc_part``
     - ``enc_top``
   * - setup, ``func``, slow, sign-off against the flow
     - +0.260 ns against +0.304 ns
     - +0.730 ns against +0.718 ns
   * - setup, ``shift``, slow (sign-off)
     - +0.819 ns
     - +1.380 ns
   * - hold, fast (sign-off)
     - +0.120 ns
     - +0.119 ns
   * - clock skew, latency, slew (sign-off)
     - 0.093 ns, 1.620 ns, 75 ps
     - 0.164 ns, 2.342 ns, 64 ps

The flow reads the partition's worst setup path 44 ps above sign-off, more
than the 25 ps aimed at, so the flow is optimistic there by that much. The
top is timed by the partition's Liberty views, not flat.

The sign-off command's layout and logic checks of the netlist were also run
on the routed partition of ``trial-16b`` (``--only`` placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, size,
equiv, rtl, structure, crossings and goals, 4 cores, 19 minutes). All 17
pass:

.. code-block:: text

   PASS  power        4 of 4 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  lvs          11 of 11 items passed, 1131 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=41214 die_area_um2=1.503e+06 core_area_um2=1.4721e+06 cell_area_um2=7.8006e+05 wire_length_um=2.7409e+06 power_mw=19.875

The static drop is 0.024% (0.28 mV) with the supply fed at the 21
TopMetal1 pins of each rail, against the partition's share of 2.0%. DRC and
LVS treat the SRAMs as the kit's black boxes, and density was not checked.

The same checks were run on the routed top (4 cores, 21 minutes). Sixteen
pass, DRC and LVS among them, with the partitions read as the black boxes
that the partition's run passed. The goals check fails on the three bench
figures, because the bench was not among the checks of this run, and its
one layout goal passes (die 6,998,573 um2 of 7,000,000):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 330 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  drc          3 of 3 items passed, 1233 s
   ERROR goals        1 of 4 items passed, 0 s
           error bench_line_rate_pct: this run measured no figure bench_line_rate_pct; ...

The top's static drop is 0.034% (0.40 mV) with the supply at its TopMetal2
pins, so both levels together drop 0.058%. The top's power on the workload
is 100.1 mW, the four partitions included.
