Outline sized from its bands
============================

Run ``trial-16b`` gave every band around the partitions 30 um and the strip
28 rows. This run sizes each band from what its routed layout carried, with
the RTL of release 2.0 as it stands (``CHANNELS`` = 4, not reduced in area),
and makes the result the baseline of the area recovery. Both levels were
built with ``make final-part`` and ``make pin-order final-top`` on 6 threads
(run ``outline-16``).

What the bands carried
----------------------

The routed top of ``trial-16b`` was read wire by wire: the nets that cross
a horizontal line through each channel and side band, and a vertical line
through the south band and the channel under the strip, at the worst place.

.. list-table::
   :header-rows: 1

   * - Band (30 um)
     - Nets across
     - What they were
   * - west and east edges
     - 57 and 59
     - ``ring_in_*`` and ``ring_out_*`` legs with scan, Metal2 and Metal4
   * - channels 0 and 2
     - 64 and 59
     - the ring and scan hops, running up and down the channel
   * - channel 1
     - 113
     - the hops and, from the south pins, ``trig_i`` and ``tbase_i``
   * - south band
     - 12
     - encoder pin jogs, beside four rows of port buffers
   * - channel under the strip
     - 108
     - the partitions' north pins, Metal3 and Metal5

The hops ran along the channels for two reasons. The partitions' ring
inputs were spread over 518 um of the west edge and the outputs over 300 um
of the east edge, so no input faced its output. And every partition input
got an antenna diode, which for a hop had no row in the plain channel and
was legalized into the strip, so that the hop climbed the channel to it.

Changes
-------

- Each ring or scan input now faces its output at the same height, 1.26 um
  apart, just below the frame buffer's keep-out (``flow/enc_part/floorplan.tcl``).
- A net that joins only partition pins gets no diode. It is a straight hop
  of about 15 um of Metal3, far below the antenna ratio.
- South band 20.16 um (two rows), side bands 19.2 um, channels 15.36 um (a
  whole number of tracks), channel under the strip 15 um, strip 25 rows.
- The top's rows are removed by the script alone. ``cut_rows`` had also
  removed the south band's rows under the partitions, and the placer then
  put the encoder port buffers in the strip (782 nets across 516 tracks at
  global route, GRT-1285).
- The top's core grid keeps 2 um from a partition instead of 4.8 um, and
  each supply pair is 4 + 2 + 4 um. With 4.8 um and a 12 um pair, no pair
  fitted in a channel, the south band's rails were cut off, and the grid
  stopped (PDN-0179).
- The partition's core is 2,263 sites by 373 rows. Its straps start
  13.92 um into the core, because at 25 um one strap straddled the ends of
  the east column's Metal4 supply pins (64 pin shapes without a via).
- Clock trees are built from buffers only (``tools/``), after a tree with
  inverters clocked channel 2's program memory on the falling edge
  (-2.43 ns on its read path).
- The top's floorplan check reports the strip's use without a target, since
  only the partitions have one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial-16b``
     - ``outline-16``
   * - partition die (um)
     - 1,080.48 x 1,391.04
     - 1,096.80 x 1,425.06 (1.299)
   * - partition die (um2, goal 1,600,000)
     - 1,502,991
     - 1,563,006
   * - partition core (um2)
     - 1,472,124
     - 1,531,533
   * - cells at 66% (um2)
     - 622,998
     - 662,208
   * - partition, placed / routed utilization
     - 74.9% / 76.5%
     - 71.8% / 73.4%
   * - partition, routed cells (um2)
     - 775,259
     - 776,064
   * - partition, tie cells
     - 698
     - 114
   * - partition, WNS / hold (ns, flow)
     - +0.304 / +0.120
     - +0.251 / +0.120
   * - top die (um)
     - 4,472.16 x 1,564.92
     - 4,471.68 x 1,564.92
   * - top die (um2, goal 7,000,000)
     - 6,998,573
     - 6,997,821
   * - strip rows, top's routed cells
     - 28, 300,515 um2
     - 25, 309,072 um2 (73.3% of the strip)
   * - top, WNS / hold (ns, flow)
     - +0.718 / +0.121
     - +0.583 / +0.133
   * - global route overflow, router DRC, both levels
     - 0, 0
     - 0, 0

The channels now carry at most 4 nets along them (channels 0 and 2) and 44
in channel 1 (``trig_i``, ``tbase_i``), 41 of 64 tracks on Metal2 and
Metal4. The side bands carry their 59 legs on 59 of 80 tracks, the south
band 62 nets across on Metal3 and Metal5, and the channel under the strip
63. The tie cells of the macros' tied pins are shared, eight pins at most
to a cell within 50 um, which saves 4,239 um2.

The top's worst paths at the slow corner, by the flow's timing with its
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - ``trial-16b`` (ns)
     - ``outline-16`` (ns)
   * - time base to ``u_part0``
     - +0.945
     - +0.800
   * - starts to the partitions
     - +0.984
     - +1.199
   * - west ring leg, ports to ``u_part0``
     - +8.033
     - +8.857
   * - east ring leg, ``u_part3`` to the top's ring node
     - +17.623
     - +17.456
   * - result stream, partition to merge
     - +1.555
     - +0.583
   * - ``res_ready_i`` to the merge
     - +1.064
     - +1.029

The result stream lost 1 ns to the fuller strip and stays the thinnest of
these. The sign-off command's slack check of both levels (``--only slack``)
read setup +0.302 ns and hold +0.118 ns for the partition and +0.598 ns and
+0.108 ns for the top.

Hold delay at the address pins
------------------------------

The routed partition had delay cells driving two address pins of channel 2's
program memory (``rebuffer6937`` and ``rebuffer6938``, both
``sg13g2_dlygate4sd3_1``). The design plan allows no hold cell after the
next-address mux. Hold repair held the mux's nets, which kept new buffers
out, but it still resized their drivers into delay cells. The drivers are
now held with the nets, and the floorplan check fails on a delay cell at an
address pin (a bad case shows it). With that, the rebuilt partition (run
``outline-16b``, commit ``8510008``) has no such cell, 771,612 um2 of
routed cells (73.1%), setup +0.382 ns and hold +0.115 ns in the flow, and
the top +0.162 ns and +0.136 ns.

Not run at this outline: the sign-off command's electrical and layout
checks, IR drop and the early runs. They come with the recovered RTL's
layout.
