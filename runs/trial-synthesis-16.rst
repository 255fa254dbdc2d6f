Trial synthesis at sixteen channels
===================================

Both levels were synthesized from the RTL of commit ``671e4af``, the last
change to ``rtl/``, with ``CHANNELS`` = 4 and release 1.1's position
formats in the sequencer. The flow's own rules ran with the restricted cell
list, the slow Liberty and each level's constraints, on 4 threads each,
the two levels side by side, into a build folder outside the checkout
(``$TRIAL`` below). Synthesis was version 0.19.0 (source ``058d8684d804``),
as ``$(SYNTHESIS_VERSION)`` in ``tools/tools.mk`` reports it.

.. code-block:: text

   make cells BUILD=$TRIAL CELLS=$TRIAL/cells
   make synth-part BUILD=$TRIAL THREADS=4
   make synth-top BUILD=$TRIAL THREADS=4

The partition holds its five macros and the top holds the partitions as
black boxes, as the synthesis script does. By synthesis' own estimate of
the layout the clock is met with 0.19 ns to spare in the partition and
1.38 ns in the top. The partition's worst path before any repair runs from
``RX`` to ``POS`` through the position format logic, the path that release
1.1's repair closed at +0.26 ns.

.. code-block:: text

   enc_part  cells 41219  registers 6256  area 984626.031
   enc_top   cells 11597  registers 2885  area 216776.537
   Endpoint gen_channel[0].u_channel.u_seq.pos[14]$_DFFE_PP0P_/D, slack -0.5133
   Startpoint gen_channel[0].u_channel.u_seq.rx[1]$_DFFE_PP0P_/CLK, rising edge of clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL, three channels (``9e454ea``)
     - First synthesis, four channels (``33ec03f``)
     - This run, four channels (``671e4af``)
   * - partition cells, macros included
     - 29,253
     - 38,772
     - 41,219
   * - partition cells without buffers and macros
     - 27,127
     - 35,873
     - 38,135
   * - partition registers
     - 4,847
     - 6,341
     - 6,256
   * - partition standard-cell area (um2)
     - 465,315
     - 613,623
     - 636,022
   * - top cells
     - 9,942
     - 11,600
     - 11,597
   * - top registers
     - 2,461
     - 2,885
     - 2,885
   * - top area (um2)
     - 184,921
     - 216,631
     - 216,777

The release 1.0 column is that release's RTL synthesized again with the
same script and cell list, so that its growth to the routed layout could
be measured (below). Release 1.1's position formats are now part of the
synthesized RTL. Synthesized without REV and GRAY, the partition is
29,585 um2 smaller (about 7,400 um2 a channel). The estimate therefore adds
no separate allowance for the release 1.1 change.

Units
-----

Synthesis flattens each level, so the units were measured in a second run
of the same script, library, cell list and constraints with every module
kept where it stands. That run reports cells and area module by module, and
its figures add up to its own total. The whole partition comes out 0.9%
larger than flat (641,864 um2 in 41,968 standard cells) and the top 1.2%
(219,355 um2), whose ring node keeps 32 registers that the flat run merges.
The routed estimates scale each unit to the flat total and add scan and the
growth measured on release 1.0.

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Instances
     - Cells
     - Registers
     - Area (um2)
     - Routed estimate (um2)
   * - sequencer (``enc_seq``)
     - 4
     - 10,339
     - 1,272
     - 145,765
     - 175,256
   * - line unit (``enc_line`` with its synchronizer)
     - 4
     - 2,732
     - 664
     - 51,647
     - 65,190
   * - CRC unit (``enc_crc``)
     - 4
     - 1,926
     - 132
     - 23,944
     - 27,672
   * - match table (``enc_match``)
     - 4
     - 13,782
     - 1,716
     - 204,224
     - 244,584
   * - channel registers (``enc_channel`` outside its four units, with the
       program memory's wrapper)
     - 4
     - 5,142
     - 780
     - 76,904
     - 94,042
   * - frame buffer control (``enc_fbuf`` with the frame memory's wrapper)
     - 1
     - 5,614
     - 1,105
     - 94,442
     - 117,622
   * - packer (``enc_packer``)
     - 1
     - 981
     - 256
     - 18,914
     - 24,060
   * - ring node (``enc_part_ring`` with its crossing)
     - 1
     - 1,181
     - 279
     - 21,670
     - 27,357
   * - partition's own logic (input registers, clock enables and gates,
       reset synchronizers)
     - 1
     - 271
     - 52
     - 4,354
     - 5,438
   * - partition, modules kept
     -
     - 41,968
     - 6,256
     - 641,864
     - 781,221
   * - partition, flat
     -
     - 41,214
     - 6,256
     - 636,022
     - 781,221

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells
     - Registers
     - Area (um2)
     - Routed estimate (um2)
   * - trigger (``enc_trigger``)
     - 1,225
     - 320
     - 23,188
     - 33,102
   * - snapshot (``enc_snapshot``)
     - 5,287
     - 1,585
     - 108,619
     - 156,304
   * - merge (``enc_merge``)
     - 2,605
     - 615
     - 47,400
     - 67,098
   * - interrupts (``enc_irq``)
     - 121
     - 32
     - 2,306
     - 3,295
   * - top ring node (``enc_top_ring`` with its crossing)
     - 815
     - 230
     - 16,188
     - 23,204
   * - top registers (``enc_top_regs``)
     - 1,697
     - 131
     - 21,351
     - 28,106
   * - reset synchronizers and the rest of ``enc_top``
     - 20
     - 4
     - 303
     - 430
   * - top, modules kept
     - 11,770
     - 2,917
     - 219,355
     - 311,539
   * - top, flat
     - 11,597
     - 2,885
     - 216,777
     - 311,075

The match table alone is a third of the partition, and with the sequencers
it makes more than half. Registers take 48% of the partition's synthesized
area.

Growth to the routed layout
---------------------------

Release 1.0's routed partition (its final DEF, fill and decap excluded)
holds 575,459 um2 of cells, 23.7% more than the 465,315 um2 that its RTL
synthesizes to. The first synthesis record's 470,902 um2 came from an
earlier RTL, and the growth is taken against the new figure. The table sorts
the routed cells by master and instance name.

.. list-table::
   :header-rows: 1

   * - Item, release 1.0
     - Partition (um2)
     - Top (um2)
   * - synthesis
     - 465,315
     - 184,921
   * - scan flops (4,847 and 2,461 registers, 14.52 um2 each)
     - 70,397
     - 35,722
   * - clock tree
     - 12,303
     - 8,448
   * - timing repair and port buffers, net of resizing
     - 16,191
     - 29,186
   * - hold cells
     - 6,984 (697 cells)
     - 405 (44 cells)
   * - tie cells
     - 4,253 (586 cells)
     - 116
   * - antenna diodes
     - 16
     - 6,559
   * - routed
     - 575,459 (+23.7%)
     - 265,361 (+43.5%)

With scan counted as 14.5 um2 a register, the rest of the growth is 8.57%
of the synthesized area in the partition and 24.2% in the top, whose long
strip wires took repeaters and diodes. The same shares give the estimates
at sixteen channels.

.. list-table::
   :header-rows: 1

   * - Item, sixteen channels
     - Partition (um2)
     - Top (um2)
   * - synthesis
     - 636,022
     - 216,777
   * - scan flops, 14.5 um2 a register
     - 90,712
     - 41,833
   * - clock tree, repair, hold and ties (8.57% and 24.2%)
     - 54,487
     - 52,465
   * - routed estimate
     - 781,221
     - 311,075
   * - budget at 66%
     - 622,998
     - 311,729 (28 rows of the strip)

The budgets come from the outline derived in the Area plan for
sixteen channels, section Outline. The partition is 158,223 um2 over its budget,
25.4%, and the top fits its strip at 65.9%. The routed partition would hold
about 48,400 cells (release 1.0 grew from 29,253 to 34,374), close to the
50,000 that the partition's sign-off configuration allows.

The recovery plan's variants were synthesized in the same way on a copy of
the RTL outside the checkout, flat with three seeds each, since a seed
moves the partition's area by up to 0.7% and the synthesized slack of a
path by up to 1.5 ns. Their figures are in the area plan. The testbench
passed all twelve runs on the unchanged RTL, on the copy with the plan's
changes M1 to L1 and on that copy with F2 added, each time with 5 cycles
from pin to branch, 100% line rate and 0 lost cycles.

Not checked in this run: equivalence of the netlists with the RTL,
placement of either level at sixteen channels, and any timing beyond
synthesis' estimate with ideal clocks. The growth shares come from the
twelve-channel release and are estimates.
