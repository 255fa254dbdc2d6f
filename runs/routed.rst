First routing of both levels
============================

Both levels were taken from placement through scan stitching, the clock
trees, timing and hold repair, global and detailed routing, an ECO, fill and
GDS, from the RTL at 6693e8d. Both routed with no violation and met setup and
hold in the flow's own timing at both corners and in both modes. The figures
per stage are in the runs table under ``routed``.

Outline
-------

On the outline of the first placement (2,116 sites by 349 rows) the routed
partition stood at 65.2%: 574,300 um2 of cells and 299,116 um2 of macros over
1,339,905 um2 of core. The cells grew by 18,300 um2 after placement, most of
it clock tree (13,200 um2) and hold cells (5,900 um2). The core was cut to
2,108 sites by 347 rows, and the routed partition now stands at 65.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,116 x 349
     - 2,108 x 347
   * - core (um2)
     - 1,339,905
     - 1,327,190
   * - routed utilization
     - 65.2%
     - 65.8%
   * - worst ``clk`` slack, routed (ns)
     - +0.32
     - +0.53
   * - worst hold slack, routed (ns)
     - +0.06
     - +0.08
   * - die of the top (mm2)
     - 6.65 (180 um strip)
     - 6.35 (110 um strip)

The top's strip was cut from 180 um to the planned 110 um at the same time.
Its cells fill 53% of its rows.

Hold ahead of the next-address mux
----------------------------------

The first hold repair put its cells straight in front of the instruction
SRAMs' address pins, on the branch path:

.. code-block:: text

   gen_channel\[0\].u_channel.u_imem.u_macro A_ADDR[0] <- hold8336:sg13g2_buf_1 <- rebuffer6322:sg13g2_inv_4 <- ... _25400_:sg13g2_nand2_1 <- _25399_:sg13g2_a22oi_1
   gen_channel\[1\].u_channel.u_imem.u_macro A_ADDR[0] <- hold8402:sg13g2_dlygate4sd3_1 <- _25216_:sg13g2_nand2_2 <- _25215_:sg13g2_a22oi_1

All 24 address pins had a hold cell after the mux. The nets from each
``A_ADDR`` pin back through the last two levels of logic are now held while
hold is repaired, so that the cells go on the mux's inputs. After that no
address pin has a hold cell behind the mux, and hold at the SRAMs is met with
the extra 0.1 ns. The hold cells cover 1.07% of the partition's cell area.

Scan chains and clock leaves
----------------------------

Stitched by placement before the tree, 56% of neighbouring scan flops shared
a clock leaf once the tree was built. Ordering each chain again over its own
flops after the tree, grouped by leaf, raised this to 72%.

Not checked
-----------

Sign-off was not run on this layout. The top's timing rests on the
partition's views. The routed partition's hold at the SRAMs relies on the
kit's fast Liberty. Equivalence, the scan shift simulation, DRC and LVS were
not run.
