Top pins from the pin order
===========================

The top's pins were placed by the pin placer inside regions of the north and
south edges, which left the bits of most buses out of order and some pins
apart from their group. They are now placed from ``flow/enc_top/pin_order.tsv`` at a pitch of
three Metal2 tracks, with the same groups in the same places. The clock,
reset and scan control pins moved to the centre of the north edge, 165 to
495 um east of where the placer had put them. Both levels were built with
``make final THREADS=4`` from the RTL at c6a70ca, once with the committed
floorplan (5f22ae7) and once with the pin order. The partition came out
identical in both runs (same final DEF and abstract), so only the top
differs.

.. list-table::
   :header-rows: 1

   * - Figure, ``enc_top``
     - Pin placer
     - Pin order
   * - flow setup slack, ``func`` (ns)
     - +0.716
     - +0.729
   * - flow setup slack, ``shift`` (ns)
     - +1.197
     - +1.255
   * - flow hold slack (ns)
     - +0.117
     - +0.104
   * - router DRC violations, routed and final
     - 0
     - 0
   * - routed wire length (um)
     - 1,776,152
     - 1,777,869
   * - vias
     - 137,110
     - 140,222
   * - sign-off setup slack, slow (ns)
     - +0.028
     - +0.185
   * - sign-off hold slack, fast (ns)
     - +0.118
     - +0.101
   * - sign-off removal slack, fast (ns)
     - +0.485
     - +0.353
   * - sign-off recovery slack, slow (ns)
     - +2.070
     - +1.818

The sign-off figures come from ``signoff run --only slack,clocks`` on the
final DEF of each run, and both runs pass those two checks. The worst setup
path is the same in both:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.18483 ns, u_trigger.tbase_sample[5]$_DFF_PP0_/Q to u_part0/tbase_i[5]

Its gain of 0.157 ns lies within the spread from run to run that the run
record Clock sinks fixed after the tree reports, so it is not counted on.
The reset paths lost 0.13 to 0.43 ns of recovery and removal slack. Placement
put the ``clk`` reset synchronizer 436 um further east (x = 3,121 um against
2,685 um), so its net to the result merge's slot registers (x = 1,040 um)
grew. These paths keep at least 0.35 ns.

``make check-floorplan`` passes on the routed top and fails on its three bad
inputs, of which ``enc_top_moved_pin.def`` fails on the pin order alone. The
routed, hold cell, channel, TopMetal2 spacing and cell-list checks pass, and
the routed top is proved equal to the RTL. The whole sign-off, the flat
timing, the scan shift simulation and the IR drop were not run on this
layout.
