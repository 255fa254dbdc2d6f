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

The views are built by make from a clean checkout with the installed tools.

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
engine uses every layer up to TopMetal2 over its whole outline, so the MCU
routes nothing across it.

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
domain. Either may be asserted at any time, alone or with the other, and
is released through a synchronizer inside the engine. Each reset must stay
asserted for at least 16 ``clk`` cycles and at least 4 ``ring_clk`` cycles
at the periods of the current mode (128 ns in ``func``, 800 ns in
``shift``), and both clocks must run during that time so that the other
domain sees the reset.

After ``rst_n`` rises, ``trig_i`` and ``res_ready_i`` are acted on from the
third ``clk`` edge. After ``ring_rst_n`` rises, the ring master must hold
``ring_in_valid`` low until the fourth ``ring_clk`` edge. The master sends
one request at a time and waits for its response.

Scan
----

The engine has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``
at the north edge. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``ring_clk``. Chain k passes through the top's chain k and then through
``u_part0`` to ``u_part3``.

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

With ``scan_mode`` = 1 the reset synchronizers are bypassed, so the resets
act directly from the ports. The scan ports are timed in ``shift`` with
20 ns of input and output delay. Capture is not a timed mode. The design
plan (section Scan) gives the estimated chain lengths.

Port timing
-----------

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load. Delays
count from the mean clock arrival at the engine's registers, and the minimum
delay of every timed port is 0 ns. The MCU must not change an input before
the clock edge that launches it, and its registers that capture the
engine's outputs may need no hold time after the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the engine
   * - ``enc_clk_o``, ``enc_en_o``, ``enc_data_o``
     - south
     - ``clk``
     - 4.4 ns output delay
   * - ``trig_i``, ``tbase_i``
     - south
     - ``clk``
     - 3.6 ns input delay
   * - ``enc_data_i``
     - south
     - asynchronous
     -
   * - ``res_data_o``, ``res_valid_o``, ``res_last_o``, ``irq_o``
     - north
     - ``clk``
     - 3.2 ns output delay
   * - ``res_ready_i``
     - north
     - ``clk``
     - 3.2 ns input delay
   * - ``ring_in_*``
     - north
     - ``ring_clk``
     - 10 ns input delay
   * - ``ring_out_*``
     - north
     - ``ring_clk``
     - 10 ns output delay
   * - ``scan_in``, ``scan_out``
     - north
     - ``clk`` (chain 7 ``ring_clk``)
     - 20 ns in ``shift``
   * - ``rst_n``, ``ring_rst_n``
     - north
     - asynchronous assertion
     -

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

The engine has one core supply and ground. Its supply pins are on TopMetal2
at the top level, on horizontal straps that cross the whole outline. The
static IR-drop limit of 3% per rail inside the engine is shared as 2.0% in
a partition and 1.0% at the top, measured from the TopMetal2 pins, so the
MCU's grid drop up to those pins is outside the engine's budget. Where an
MCU TopMetal2 line wider than 5 um runs beside one of the engine's for over
50 um, the two must be 5 um apart (the kit's TM2.bR).
