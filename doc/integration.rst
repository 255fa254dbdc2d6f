Integration notes
=================

Zilinar-ENC is delivered as one hard macro, ``enc_top``, that contains four
copies of the hardened partition ``enc_part``. Its twelve encoder channels,
three in each partition, serve six axes with a motor-side and a load-side
encoder each, or eight axes of which four have a load-side encoder. The MCU
places it with its south edge toward the encoder I/O mux and its north edge
toward the DMA, the interrupt controller and the ring master. Ports,
registers and the reset rules are given in the interface specification.
Structure, floorplan and budgets are given in the design plan.

Hand-over
---------

The views are built by make from a clean checkout with the installed tools
and written into ``build/handoff/enc_top/`` and ``build/handoff/enc_part/``,
with each level's final DEF and a ``SHA256SUMS`` file that lists them.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``enc_top`` with the four partitions merged in, and ``enc_part``
   * - LEF
     - abstracts of ``enc_top`` and ``enc_part``: outline, pins, routing
       obstructions and supply pins
   * - Liberty
     - timing models of ``enc_top`` at the kit's slow (1.08 V, 125 C),
       typical and fast corners
   * - Netlists
     - routed Verilog netlists of ``enc_top`` and ``enc_part``
   * - SPEF
     - parasitics of both levels, per corner
   * - SDC
     - constraints of ``enc_top`` for the ``func`` and ``shift`` modes
   * - Cell list
     - ``scripts/cells/make_cell_list.tcl``, which builds the allowed list
       from the installed kit, and ``scripts/cells/check_cells.tcl``, which
       checks a netlist or DEF against it
   * - Pin order
     - the top's pins per edge, in order from west to east

The cell list only removes cells from the kit. The MCU top must be checked
with the same script, because the engine's netlists hold no cell outside
that list and the MCU is qualified only on it.

Assembly
--------

The partition is hardened once and placed four times, as ``u_part0`` to
``u_part3`` from west to east, all in the same orientation so that the ring
and the scan chains run west to east through them. Each copy gets its ring
node number from ``part_id``, tied to 0 to 3 at the top. Global channel c
(0 to 11) is local channel c mod 3 of partition c / 3, rounded down, and its
encoder pins lie on the south edge under that partition. The encoder ports
and ``irq_o`` are 12 bits wide, one bit for each global channel.

Timing across the two levels is checked flat as well as per level. The
engine obstructs every layer up to TopMetal2 over its whole outline, so the
MCU routes nothing across it (section Routing obstructions).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - 125 MHz (8.0 ns)
     - 20 MHz (50 ns)
     - 0.25 / 0.05 ns
   * - ``ring_clk``
     - 40 MHz (25.0 ns)
     - 20 MHz (50 ns)
     - 0.75 / 0.05 ns

The two clocks are asynchronous to each other, and the MCU may derive them
from unrelated sources. Jitter of the clock sources must fit within the
uncertainties above, which the engine was closed with.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, assert asynchronously and are released through
a two-stage synchronizer in each level. The rules below are those of the
interface specification (section Clocks, resets and modes).

Reset sequence
~~~~~~~~~~~~~~

1. Both clocks run at the periods of the current mode. ``rst_n`` and
   ``ring_rst_n`` are asserted, together or one at a time.
2. Each reset stays asserted for at least 16 ``clk`` cycles and at least 4
   ``ring_clk`` cycles, which is 128 ns in ``func`` and 800 ns in
   ``shift``. Both clocks must run in that time so that the other domain
   sees the reset.
3. After ``rst_n`` rises, the ``clk`` domain is out of reset from the second
   ``clk`` edge, and ``trig_i`` and ``res_ready_i`` are acted on from the
   third.
4. After ``ring_rst_n`` rises, the ring master holds ``ring_in_valid`` low
   until the fourth ``ring_clk`` edge. It then sends one request at a time
   and waits for its response.

Either reset can also be asserted alone at any time. ``rst_n`` alone stops
every channel and drops the frames not yet sent, while the SRAM contents
are kept and the ring keeps running. A node whose ``clk`` domain is in
reset answers every request with an error response. ``ring_rst_n`` alone
drops the packets on the ring and a node's pending request without a
response, while the channels keep running and frames keep flowing. A
request that the node had already taken may still be performed, so
software reads back what it wrote before such a reset.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The table gives the insertion delay of each clock from its pin to the
engine's registers, as the ``max_clock_tree_path`` arcs of the timing views
``enc_top_slow.lib``, ``enc_top_typ.lib`` and ``enc_top_fast.lib`` give it
at an input slew of 0 ns, the smallest in their tables. The values come
from the build of commit ``5f22ae7`` and change whenever the views are
rebuilt.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, 1.08 V, 125 C (rise / fall)
     - Typical, 1.20 V, 25 C (rise / fall)
     - Fast, 1.32 V, -40 C (rise / fall)
   * - ``clk``
     - 2.718 / 2.340 ns
     - 1.696 / 1.414 ns
     - 1.084 / 0.920 ns
   * - ``ring_clk``
     - 0.819 / 0.864 ns
     - 0.540 / 0.575 ns
     - 0.387 / 0.405 ns

Scan
----

The engine has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``
at the north edge. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``ring_clk``. Chain k passes through the top's chain k and then through
``u_part0`` to ``u_part3``. With ``scan_mode`` = 1 the reset synchronizers
are bypassed, so the resets act directly from the ports. The modes are
defined in the interface specification (section Clocks, resets and modes)
and the chains in the design plan (section Scan).

.. list-table::
   :header-rows: 1

   * - Phase
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``func`` periods
   * - shift
     - 1
     - 1
     - 20 MHz on both
   * - capture
     - 1
     - 0
     - one pulse at the shift period

A test runs as follows:

1. ``rst_n`` and ``ring_rst_n`` are held high, and ``scan_mode`` is set
   to 1. A reset asserted from here on clears the flops at once.
2. ``scan_en`` is set to 1, and both clocks shift the pattern in at 20 MHz
   for as many cycles as the longest chain has flops.
3. ``scan_en`` is set to 0 for one capture pulse. Capture is not a timed
   mode.
4. ``scan_en`` is set to 1 again, and the result is shifted out on
   ``scan_out`` while the next pattern is shifted in.
5. After the last pattern, ``scan_en`` and ``scan_mode`` return to 0 and
   the reset sequence is applied, because every register holds scan data.

The chain lengths below are those of the build of commit ``5f22ae7``
(``build/flow/LEVEL/scan_chains.tsv``). Loading the longest chain takes
3,022 x 50 ns = 151.1 us.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top's own flops
     - Flops in each partition
     - Whole chain
   * - 0
     - ``clk``
     - 334
     - 669
     - 3,010
   * - 1 to 5
     - ``clk``
     - 334
     - 672
     - 3,022
   * - 6
     - ``clk``
     - 332
     - 672
     - 3,020
   * - 7
     - ``ring_clk``
     - 125
     - 146
     - 709

Port timing
-----------

The budgets are those of ``constraints/enc_top.sdc``. Each counts from the
mean arrival of its clock at the engine's registers, so the MCU balances
its registers that talk to the engine to the insertion delay above. The
minimum delay of every timed port is 0 ns. The MCU must therefore not
change an input before the clock edge that launches it, and its path from
an engine output must cover the hold time of its capturing register by
itself. Every input, the clocks included, is driven by ``sg13g2_buf_4``,
and every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the engine
     - Driver or load
   * - ``enc_clk_o``, ``enc_en_o``, ``enc_data_o``
     - south
     - ``clk``
     - 4.4 ns output delay
     - 20 fF
   * - ``trig_i``, ``tbase_i``
     - south
     - ``clk``
     - 3.6 ns input delay
     - ``sg13g2_buf_4``
   * - ``enc_data_i``
     - south
     - asynchronous
     - none
     - ``sg13g2_buf_4``
   * - ``res_data_o``, ``res_valid_o``, ``res_last_o``, ``irq_o``
     - north
     - ``clk``
     - 3.2 ns output delay
     - 20 fF
   * - ``res_ready_i``
     - north
     - ``clk``
     - 3.2 ns input delay
     - ``sg13g2_buf_4``
   * - ``ring_in_*``
     - north
     - ``ring_clk``
     - 10 ns input delay
     - ``sg13g2_buf_4``
   * - ``ring_out_*``
     - north
     - ``ring_clk``
     - 10 ns output delay
     - 20 fF
   * - ``scan_in[6:0]``
     - north
     - ``clk``
     - input delay of 40% of the period, 3.2 ns in ``func`` and 20 ns in
       ``shift``
     - ``sg13g2_buf_4``
   * - ``scan_out[6:0]``
     - north
     - ``clk``
     - output delay of 40% of the period, 3.2 ns in ``func`` and 20 ns in
       ``shift``
     - 20 fF
   * - ``scan_in[7]``
     - north
     - ``ring_clk``
     - input delay of 40% of the period, 10 ns in ``func`` and 20 ns in
       ``shift``
     - ``sg13g2_buf_4``
   * - ``scan_out[7]``
     - north
     - ``ring_clk``
     - output delay of 40% of the period, 10 ns in ``func`` and 20 ns in
       ``shift``
     - 20 fF
   * - ``rst_n``, ``ring_rst_n``
     - north
     - asynchronous assertion
     - none
     - ``sg13g2_buf_4``
   * - ``scan_en``, ``scan_mode``
     - north
     - constant, 0 in ``func`` and 1 in ``shift``
     - none
     - ``sg13g2_buf_4``
   * - ``clk``, ``ring_clk``
     - north
     - clocks
     -
     - ``sg13g2_buf_4``

Inside the engine, the path from ``enc_data_i`` to the first synchronizer
stage is bounded to 4.0 ns, and the paths from ``rst_n`` and ``ring_rst_n``
to the flops that they reach to 8.0 ns in ``func`` and 20 ns in ``shift``.
These bounds start at the pin, and none of these paths has a hold check.

Encoder I/O mux
---------------

All three encoder outputs come from registers, and ``enc_clk_o`` is timed as
data against ``clk``, not as a generated clock. The 4.4 ns output delay
covers the MCU's path from the engine's pin through the I/O mux to the pad.
``enc_en_o`` switches the line transceiver between transmit and receive.

``enc_data_i`` is synchronized inside the engine and needs no timing. Its
delay through the pad and the mux adds to the cable delay that a channel
measures, and the delay setting covers a round trip of 1 us plus the
engine's own three cycles. The MCU's round trip through the mux and pads
therefore counts against the 1 us of cable. The pin-to-branch bound of six
cycles counts from the engine's ``enc_data_i`` pin. The mux selection
should change only while the channels behind it are stopped, because a
glitch on a running channel's input is sampled as data.

Power
-----

The engine has one core supply (``VDD``) and ground (``VSS``). Its supply
pins are horizontal TopMetal2 straps across the whole outline, which is
4,255.20 x 1,496.88 um with its origin at the south-west corner. The
figures below are read from ``enc_top.lef`` and the final DEF of the build
of commit ``5f22ae7``.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Width
     - Centre lines (y)
     - Pitch
     - Extent (x)
   * - ``VDD``
     - TopMetal2
     - 25
     - 4.00 um
     - 47.56 to 1,487.56 um
     - 60 um
     - 4.80 to 4,250.40 um
   * - ``VDD``
     - TopMetal2
     - 1
     - 2.00 um
     - 10.00 um
     -
     - 4.80 to 4,250.40 um
   * - ``VSS``
     - TopMetal2
     - 25
     - 4.00 um
     - 17.56 to 1,457.56 um
     - 60 um
     - 4.80 to 4,250.40 um

``VSS`` and ``VDD`` alternate every 30 um from the south, with 26 um between
neighbouring 4 um straps. The narrow ``VDD`` strap at the south edge lies
4.56 um below the first ``VSS`` strap. The northernmost strap lies 7.32 um
inside the north edge and the narrow one 9.00 um inside the south edge.
Every strap ends 4.80 um inside the west and east edges.

TopMetal2 is the top routing layer of SG13G2, so no layer lies above the
pins and the MCU's grid cannot reach them through a via from above. Every
layer below is obstructed over the outline, so it cannot reach them from
below either. The MCU's grid meets the pins on TopMetal2 itself. Its own
``VDD`` and ``VSS`` straps continue the engine's at the same height and
width across the west and east edges, overlapping the pin ends, and drop
through TopVia2 to the MCU's TopMetal1 outside the outline. The 4.80 um
between a pin end and the edge holds no TopMetal2 in the GDS, but the LEF
obstructs it, so the MCU's grid script draws these joins itself rather
than leaving them to its router. The static IR drop was computed with the
supply fed at every pin, so every one of the 51 pin shapes must be joined.

Where an MCU TopMetal2 line wider than 5 um runs beside one of the engine's
straps for over 50 um, the two must be 5 um apart (the kit's TM2.bR). A
wide line along the north or south edge outside the outline keeps this
spacing, because the outermost straps lie 7.32 um and 9.00 um inside those
edges. The continuation of the narrow ``VDD`` strap must stay at most 5 um
wide beside the first ``VSS`` strap, which is 4.56 um away.

The static IR-drop limit of 3% per rail inside the engine is shared as 2.0%
in a partition and 1.0% at the top, measured from the TopMetal2 pins, so
the MCU's grid drop up to those pins is outside the engine's budget.

Routing obstructions
--------------------

``enc_top.lef`` obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
and TopMetal2, each over the whole outline from (0, 0) to (4,255.20,
1,496.88) um. The MCU routes no signal and no supply across the engine, and
it reaches the engine only at the signal pins on the north and south edges
and at the supply pins. Signals between the MCU's logic north and south of
the engine must go around its 4,255 um width.

Metal density
-------------

Metal fill is not added at either level. It is left to the chip's fill
step, and the kit's density rules were not run on the engine. For the
chip's fill plan, ``make density`` measures each layer's density on the
final GDS of both levels with ``scripts/checks/metal_density.py`` and
writes the table to ``build/checks/density.txt``. It counts drawn shapes
and fill less slits, as the kit's density deck does, with the layer numbers
of the kit's layer map. The windows are 800 x 800 um at a step of 400 um
from the south-west corner, with one more row and column flush with the
north and east edges, as the deck places them. That gives 30 windows on
``enc_top`` and 6 on ``enc_part``. Neither GDS has a prBoundary shape, so
the die is the layout extent.

The figures come from the build of commit ``5f22ae7``, made by ``make``
from a clean build folder. ``enc_top`` contains the four partitions. The limits are the kit's global rules (Mn.j and Mn.k,
TMn.c and TMn.d) and its 800 um window rules (MnFil.h and MnFil.k), which
cover Metal1 to Metal5 only. The via layers have no density rule in the
kit's deck.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``enc_top``, whole die
     - ``enc_top``, windows
     - ``enc_part``, whole die
     - ``enc_part``, windows
     - Kit, whole die
     - Kit, window
   * - Metal1
     - 27.51%
     - 26.76 to 31.85%
     - 29.57%
     - 29.34 to 31.36%
     - 35 to 60%
     - 25 to 75%
   * - Metal2
     - 14.28%
     - 10.48 to 16.79%
     - 15.67%
     - 12.33 to 17.49%
     - 35 to 60%
     - 25 to 75%
   * - Metal3
     - 18.37%
     - 14.16 to 23.16%
     - 19.19%
     - 15.93 to 21.82%
     - 35 to 60%
     - 25 to 75%
   * - Metal4
     - 18.27%
     - 15.17 to 21.72%
     - 20.23%
     - 17.26 to 22.16%
     - 35 to 60%
     - 25 to 75%
   * - Metal5
     - 9.80%
     - 5.51 to 16.32%
     - 8.98%
     - 8.23 to 13.45%
     - 35 to 60%
     - 25 to 75%
   * - TopMetal1
     - 18.21%
     - 17.42 to 21.57%
     - 18.53%
     - 19.61 to 21.01%
     - 25 to 70%
     - none
   * - TopMetal2
     - 13.59%
     - 13.42 to 14.10%
     - not drawn
     - not drawn
     - 25 to 70%
     - none
   * - Via1
     - 1.14%
     - 0.63 to 1.36%
     - 1.28%
     - 0.88 to 1.39%
     - none
     - none
   * - Via2
     - 0.84%
     - 0.62 to 0.96%
     - 0.93%
     - 0.74 to 1.00%
     - none
     - none
   * - Via3
     - 0.54%
     - 0.37 to 0.61%
     - 0.60%
     - 0.43 to 0.61%
     - none
     - none
   * - Via4
     - 0.29%
     - 0.24 to 0.34%
     - 0.31%
     - 0.25 to 0.34%
     - none
     - none
   * - TopVia1
     - 0.32%
     - 0.28 to 0.38%
     - 0.34%
     - 0.30 to 0.38%
     - none
     - none
   * - TopVia2
     - 0.22%
     - 0.22 to 0.23%
     - not drawn
     - not drawn
     - none
     - none

Every metal layer of the engine is below the kit's global minimum, and
Metal2 to Metal5 are below the window minimum of 25% in every window. The
chip's fill must therefore add metal over the engine on all seven layers.
The engine's timing views and parasitics were written without fill, so
fill inside the outline adds capacitance that they do not contain.

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Metal density rules
     - Metal fill is left to the chip, so the kit's density rules were not
       run on either level. The measured densities are given in section
       Metal density.
   * - IR drop from the package bumps
     - Static IR drop was computed with the supply fed at every pin of each
       level, and the two levels' drops were added. The drop of the MCU's
       grid and package up to the engine's pins is outside the engine's
       budget and was not computed.
   * - TM2.bR between the engine and the MCU
     - The engine's spacing script reads only the engine's own TopMetal2
       shapes. The MCU's lines beside the outline are checked in the MCU.
   * - Clock slew at the slow and fast corners
     - The SDC sets no slew limit on clock paths. The sign-off command
       reads the clock slew at every register at the typical corner only,
       against its own limit of 150 ps.
   * - Reset crossings in ``shift``
     - The sign-off command searches only ``func`` for crossings, so the
       entries for the raw resets in ``shift`` are taken on their written
       reason.
   * - Glitches on clocks and resets in the equivalence proofs
     - With two clocks this part of the proof is off. Crossings are judged
       by the sign-off crossing check alone.
   * - Scan capture
     - Capture is not a timed mode. Only ``func`` and ``shift`` are timed.
