Placement with three channels per partition
===========================================

After the first synthesis CHANNELS was set to 3, which removes one
instruction SRAM and a quarter of the channel logic from each partition.
Both levels were taken through placement again from the RTL at 6693e8d, with
the partition's outline unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four channels
     - Three channels
   * - partition cells after synthesis
     - 38,772
     - 29,255 (27,092 without buffers and macros)
   * - partition registers
     - 6,341
     - 4,846
   * - partition utilization, placed
     - 80.6%
     - 63.9% (cells 556,997 um2, macros 299,116 um2)
   * - partition worst clk slack, placed
     - +0.51 ns
     - +0.34 ns
   * - top cells after synthesis
     - 11,600
     - 9,942 (9,012 without buffers)
   * - top utilization of its rows, placed
     - 33.3%
     - 29.1%
   * - top worst clk slack, placed
     - +1.23 ns
     - +0.18 ns

The floorplan check passes on both levels. The worst partition path runs
from the instruction register through 24 cells to the frame buffer's
sequence register:

.. code-block:: text

   0.335  gen_channel[1].u_channel.u_seq.ir[25] -> u_fbuf.seq[31]  24 cells
   0.518  u_frame_sram.u_macro (port B) -> u_packer.read_data[31]  2 cells

The top's worst path carries the registered time base from the strip to
u_part0's north pins, about 2 mm, through 6 cells with 0.18 ns to spare.

Two constraint faults showed on the way. part_id had the north edge's
5.0 ns input delay on clk, and its path into the ring node's address
match in the ring_clk domain fell under the 8.0 ns crossing bound, with
0.03 ns to spare. part_id is tied at the top, so it now has no budget,
and that group's worst slack rose to 2.72 ns. The cell-list check did not
finish on the placed partition's DEF within a minute, because it matched the
components section as one pattern; it now reads the DEF line by line and
checks all 14 netlists and DEFs of both levels in 5 s.

Sign-off's early run (lock, constrained, exceptions, sdc) passes
``constrained`` and ``exceptions`` on both levels. Its ``sdc`` check fails
where the configuration gives no ``[[timing.port]]`` entry for a port
delay the SDC sets: every partition port, and at the top the scan ports and
all ports in the ``shift`` mode. With entries for the budgets of the
implementation document, a trial configuration passed all four checks on
both placed layouts (SIGNOFF PARTIAL).

Not run: clock tree, routing, hold repair, equivalence. Figures across the
partition's pins at the top rest on its placed abstract with ideal clocks,
and are estimates.
