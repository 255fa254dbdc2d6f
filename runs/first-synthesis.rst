First synthesis of the full RTL
===============================

Both levels were synthesized from the RTL at 33ec03f with the restricted
cell list, the slow Liberty and ``CHANNELS`` = 4. The partition came out
well above the plan's estimate of 25,000 cells, and its standard-cell area
alone is over what the partition's outline holds at the 66% target.

.. code-block:: text

   enc_part: 38772 cells, 6341 of them registers, area 962227.0; the clock of
             8.00 ns is met with 0.03 ns to spare, by an estimate of the layout
   enc_top:  11600 cells, 2885 of them registers, area 216631.3; the clock of
             8.00 ns is met with 0.38 ns to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - partition cells
     - 25,000
     - 38,772 (35,873 without buffers and macros)
   * - partition registers
     - about 4,500
     - 6,341
   * - partition standard-cell area
     - 535,700 um2 when routed
     - 613,623 um2 before scan, tree and repair
   * - top cells
     - 25,000
     - 11,600 (10,548 without buffers)

Registers take half of the partition's cell area (6,338 ``dfrbpq_1``,
310,000 um2), and the table muxes behind them (7,843 ``a22oi_1``) most of
the rest. Each register grows by 14.5 um2 when it becomes a scan flop.

The outline was kept at the plan's 1,026.24 x 1,334.34 um, so that the
placement shows the shortfall (see the record of the first placement). A
partition at 66% with this netlist would need about 1.7 mm2, and four of
them with the strip would take about 7.9 mm2 of the 7 mm2 allowed, so the
outline cannot simply grow. The register count of the channels, the frame
buffer's store queues and the packer must come down, or ``CHANNELS`` be
set lower, which is a decision of the design plan.

Not checked in this run: equivalence of the netlists with the RTL.
