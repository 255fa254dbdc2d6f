First placement of both levels
==============================

The partition and the top were taken through floorplan, scan flop swap,
power grid and placement from the netlists of the first synthesis. Both
meet setup at the slow corner in ``func`` mode (ideal clocks, 5% OCV,
0.25 ns uncertainty on ``clk``). The whole of ``make place``, synthesis and
the partition's abstract included, took 26 s on 8 threads.

Partition
---------

The partition is placed at 80.6% of its core (cells 731,798 um2, macros
348,604 um2) against the 66% target for the routed block, and the floorplan
check fails on it, as it should. The worst ``clk`` path enters at
``res_ready_i`` and runs through 11 cells to the packer's word count:

.. code-block:: text

   Startpoint: res_ready_i (input port clocked by clk)
   Endpoint: u_packer.word_count[2]$_DFF_PP0_
                            5.000    5.000 ^ input external delay
                                     6.867   data arrival time
                                     7.379   data required time
                                     0.513   slack (MET)

The interface specification has every partition input registered on entry,
but ``res_ready_i`` drives the packer's logic directly. It meets its budget
now, with 0.51 ns to spare. The frame buffer's port B to its capture
registers follows at 0.52 ns, close to the plan's 0.6 ns. Hold misses by
0.64 ns at the frame buffer's ``A_DIN`` pins, as the plan expects before hold
repair.

Top
---

The first grid of the top joined its TopMetal2 straps only through the
partitions' TopMetal1 pins:

.. code-block:: text

   [WARNING PSM-9097] Net VDD hangs together only through the pins of blocks,
   which a sign-off may not count.

The strip's TopMetal1 straps had a pitch of 50.4 um that did not divide the
partition pitch, so most channels had no strap. The strap pitch now divides
the partition pitch (21 straps, 50.30 um), every channel lies midway between
two strip straps, and each channel carries a VDD and VSS pair of its own
over the full height. The grid then showed no unconnected shape.

With the stock electrical repair the top's worst path ran from the result
merge to ``u_part3/res_ready_i`` through a register that drove 0.40 pF at a
slew of 2.50 ns, just inside the Liberty limit. Repair with 30% slew and 20%
capacitance margins fixed it:

.. list-table::
   :header-rows: 1

   * - Level
     - Repair margins
     - Worst ``clk`` slack
     - Utilization
   * - ``enc_top``
     - none
     - -0.08 ns
     - 33.3% of its rows
   * - ``enc_top``
     - slew 30%, capacitance 20%
     - +1.23 ns
     - 33.3% of its rows
   * - ``enc_part``
     - slew 30%, capacitance 20%
     - +0.51 ns
     - 80.6% of the core

The top's own cells fill a third of the strip's rows, so the strip could be
about half as tall, which would save about 0.4 mm2 of the outline.

Not run or not checked: the clock tree, timing repair, routing and hold
repair. The partition's timing views come from the placed partition with
ideal clocks, so the top's figures across the partition pins are estimates.
The scan chains are not stitched.
