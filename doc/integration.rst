Integration notes
=================

Zilinar-ENC is delivered as one hard macro, ``enc_top``, that contains four
copies of the hardened partition ``enc_part``. The MCU places it with its
south edge toward the encoder I/O mux and its north edge toward the DMA, the
interrupt controller and the ring master. Ports, registers and the reset
rules are given in the interface specification. Structure, floorplan and
budgets are given in the design plan.

These notes describe release 2.0, with sixteen encoder channels, four in
each partition, for eight axes with a motor-side and a load-side encoder
each. Its RTL is frozen (design plan, section RTL freeze), and both levels
are signed off on its closure run. Its figures come from run
``closure-2``, the layout of commit ``c18bf8b``, recorded in the run record
Closure of release 2.0. The whole sign-off run of the partition on that
layout gave SIGNOFF PASS, and so did the top's around it. The release run
``release-2.0``, a clean clone of commit ``6ac8520`` built with ``make
release``, reproduced that layout bit for bit and passed the release bars
at both levels (run record Release 2.0). Every figure names its run. Release 1.1, with twelve channels, is
still integrated by MCUs that ship it, and its notes are kept in section
Release 1.1.

The main line adds three repairs of the RTL and a denser supply grid over
the top's strip to release 2.0. They are laid out and signed off in run
``repair-1`` (run record Repairs of release 2.0), and section Repairs after
release 2.0 gives what they change for the MCU. Figures of the other
sections are those of release 2.0 unless they name that run.

Hand-over
---------

``make`` builds both levels of release 2.0 to GDS and writes the hand-off
views of each level into ``build/handoff/enc_top/`` and
``build/handoff/enc_part/``. Each folder holds the files below and a
``SHA256SUMS`` file that lists every one of them. The logs of the views'
sessions (``func.log``, ``shift.log``) lie beside them and are not listed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``LEVEL.gds``
     - ``enc_top`` with the four partitions and the SRAMs merged in, and
       ``enc_part`` with its SRAMs
   * - LEF
     - ``LEVEL.lef``
     - abstract: outline, signal and supply pins, routing obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at the kit's slow (1.08 V, 125 C, max RC), typical
       (1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C, min RC) corners,
       each written in a session of its own from the routed level with that
       corner's parasitics as sign-off extracts them. Each model has both
       clocks, ``clk`` and ``ring_clk``, with their insertion delay (section
       Clock insertion delay).
   * - Netlist
     - ``LEVEL.v``
     - routed Verilog netlist, with the scan chains stitched
   * - DEF
     - ``LEVEL.def``
     - final placement and routing
   * - SPEF
     - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - parasitics of each corner as sign-off extracts them: the kit's
       nominal rules with capacitance scaled by 1.12 (slow, max RC), 1
       (typical) and 0.88 (fast, min RC), and the technology LEF's cut
       resistances
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints as applied in each mode, with the clocks
       propagated
   * - Setup report
     - ``LEVEL.func_slow_setup.rpt``
     - worst setup slack of each path group in ``func`` at the slow corner
   * - Cell list
     - ``allowed.txt``, ``dont_use.txt``, ``make_cell_list.tcl``,
       ``check_cells.tcl``
     - the restricted cell list as generated from the installed kit, the
       script that builds it and the script that checks a netlist or DEF
       against it
   * - Pin order
     - ``enc_top_pin_order.tsv`` (top only)
     - a copy of ``flow/enc_top/pin_order.tsv``, the edge, order, layer and
       offset of every pin of ``enc_top`` (section Pin order)

The cell list only removes cells from the kit. The MCU top must be checked
with ``check_cells.tcl``, because the engine's netlists hold no cell outside
that list and the MCU is qualified only on it. The scan chain order of each
level is written by the layout into ``build/flow/LEVEL/scan_chains.tsv`` and
is not part of the hand-off folders.

In run ``closure-2`` the partition's GDS passes sign-off's DRC and LVS,
with its SRAMs checked as the kit's black boxes and the density rules not
run (section Metal density). The top's GDS, with the partitions merged in,
passes sign-off's DRC (862 rules, no marker) and LVS (35,266 instances,
17,858 nets and 313 ports compared).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ports keep their names, and only those with a bit for each
channel widen. Every other port of ``enc_top``, its budgets and its
constraints are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.1
     - Release 2.0
   * - ``enc_clk_o``, ``enc_en_o``, ``enc_data_o``, ``enc_data_i``
     - 12 bits each, bits 3p to 3p+2 at ``u_part<p>``
     - 16 bits each, bits 4p to 4p+3 at ``u_part<p>``
   * - ``irq_o``
     - 12 bits
     - 16 bits
   * - ``enc_part``: ``enc_*``, ``irq_o``, ``start_i``
     - 3 bits each
     - 4 bits each
   * - every other port of both levels
     - unchanged
     - unchanged

The outline grows from 4,255.20 x 1,496.88 um to 4,471.68 x 1,564.92 um
(run ``closure-2``), so every pin and supply strap moves, and the pin
order is new (section Pin order). In the registers, ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``START_NOW`` take 16 bits, ``START_SEL`` and
``SNAP_POS`` cover sixteen channels, channel field 3 of a partition address
is now a channel, and a broadcast writes four channels in each partition
(Interface specification, sections Address map and Top registers). ``ID``
is unchanged, so software tells the releases apart by ``PART_INFO``, which
reads 0x40 + ``part_id`` in release 2.0 and 0x30 + ``part_id`` in release
1.1.

Two changes after the RTL freeze are seen at the ports. ``ring_out_valid``
is held at 0 while ``scan_mode`` is 1 (section Scan), and a beat that the
result merge passes no longer waits a cycle in an empty skid buffer
(section Result stream). Neither changes a budget or a handshake.

Open at hand-off
~~~~~~~~~~~~~~~~

The items that the first whole pass left open are closed on the layout of
run ``closure-2``, as the run record Closure of release 2.0 describes in
the section named:

- Flat setup on the bound of ``enc_data_i`` passes, because the input delay
  names no reference register (section Flat timing on the encoder inputs'
  bound).
- Flat hold at the fast corner passes, because the top's strip is legalized
  and improved while the blockage below it stands, which keeps the
  time-base registers in the strip (section The top's clock tree and flat
  hold).
- The views' ``ring_in`` setup arcs are within the tolerance, because the
  partition's view keeps each arc that depends on ``part_id`` once for each
  value (section Timing views against flat timing).
- The resets run on netlists with stitched chains no longer reads chain
  data as ring packets, because ``ring_out_valid`` is held at 0 in scan mode
  (section Gate-level runs of the bench).
- The frames run no longer misses its compare at seed 3, because a beat of
  the frame being passed skips an empty skid buffer (section Gate-level runs
  of the bench).
- The top's DRC decks, which the machine's memory limit stopped, are run
  with no other run beside them, and the top's LVS and levels checks have
  the partition's passing run that they waited for (sections The top's DRC
  and Sign-off runs).

Nothing stays open at hand-off: both levels give SIGNOFF PASS in run
``closure-2`` with an empty pending list, and every own check passes. The
limits that remain are listed in the README (burst case margin at seed 3,
the slow view's ``ring_in`` setup arcs 33 ps optimistic, mutants that the
locked bench does not catch).

Repairs after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The main line changes release 2.0 in these points, each stated in the
interface specification:

- A frame's words are free in the cycle that begins at the edge of its
  last beat's transfer on the partition's ``res_*`` port, one cycle
  earlier than in release 2.0 (section Store queue, frame buffer and
  frames).
- A partition sends a frame's beats one every second cycle, and frames
  sent back to back still leave it 4L + 7 cycles apart. The last beat of a
  frame of L words leaves the top's ``res_*`` at most L + 1 cycles after
  its header beat, so the result merge adds no limit to the design plan's rate rule for any frame length
  (sections Result stream and Result merge). The handshake at the port is
  unchanged.
- A ring read of a register whose node sees ``rst_n`` asserted is
  answered with an error response or with the right word, and a write that
  ``ring_rst_n`` meets is done whole or not at all (section Clocks, resets
  and modes).
- The top's TopMetal2 straps stand at a 20 um pitch over the strip, which
  adds three straps of each net for the MCU's grid to meet at the west and
  east edges (section Power).
- ``res_valid_o`` of each level is held at 0 while ``scan_mode`` is 1, by
  an AND gate after its register, as ``ring_out_valid`` is (section Scan).
- The top's encoder pins follow the repaired partition's pins, so the pin
  order is that of commit ``0574a5e`` (``flow/enc_top/pin_order.tsv``).

The main line's hand-off views come from ``make`` at its commit, as in
section Hand-over. Both levels give SIGNOFF PASS in run ``repair-1``
with an empty pending list, and every own check passes (README, targets
table).

Pin order
~~~~~~~~~

Every pin of ``enc_top`` is placed from ``flow/enc_top/pin_order.tsv``,
which has one row for each port bit and ships as
``enc_top_pin_order.tsv``. The file is generated by
``flow/enc_top/make_pin_order.tcl`` (``make pin-order``) from the top's
outline and the partition's abstract, and is edited only through the rules
in that script. The order described here is that of commit ``c18a8ab``,
made from the abstract of the partition with the gated ``ring_out_valid``
and used by runs ``closure-1`` and ``closure-2``, which share that
partition's layout.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - port name, with the bit of a bus in brackets (``tbase_i[5]``)
   * - ``edge``
     - ``north``, ``south``, ``east`` or ``west``
   * - ``order``
     - position on the edge, counted from 1, west to east on the north and
       south edges and south to north on the east and west edges
   * - ``layer``
     - layer of the pin
   * - ``offset_um``
     - distance of the pin's centre from the die's south-west corner along
       the edge, in um

All 311 pins are on Metal2, on its 0.48 um track grid, 207 on the north
edge and 104 on the south edge. No two pins are closer than 1.44 um (three
tracks), and the pins of a group other than the encoder pins are exactly
that far apart. Each bus runs from bit 0 in the west to its highest bit in
the east, and the groups follow the data flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east
     - Place
     - Offsets (um)
   * - south
     - the encoder pins of channels 0 to 15, four to a channel
     - under the partition pin that each one serves (below)
     - 350.40 to 4,285.92
   * - south
     - ``trig_i``, ``tbase_i``
     - centred on the channel between ``u_part1`` and ``u_part2``, through
       which they reach the strip
     - 2,207.04 to 2,263.20
   * - north
     - ``ring_in_valid``, ``ring_in_kind``, ``ring_in_addr``, ``ring_in_data``
     - west end, from 40 um
     - 40.32 to 112.32
   * - north
     - ``res_data_o``, ``res_valid_o``, ``res_last_o``, ``res_ready_i``,
       ``scan_in``
     - from the west end of the middle 1,400 um
     - 1,536.00 to 1,642.56
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``
     - centred on the die's centre line
     - 2,232.00 to 2,239.20
   * - north
     - ``scan_out``, ``irq_o``
     - up to the east end of the middle 1,400 um
     - 2,902.56 to 2,935.68
   * - north
     - ``ring_out_valid``, ``ring_out_kind``, ``ring_out_addr``,
       ``ring_out_data``
     - from 400 um west of the east edge
     - 4,071.84 to 4,143.84

Each encoder pin takes the Metal2 track at or east of the centre of the
partition pin that it serves. The partition places each channel's four
encoder pins within that channel's quarter of its south edge, local channel
0 in the west quarter, and their order inside the quarter follows the
partition's own pins, so it differs from channel to channel. The partitions
stand 1,112.16 um apart, a whole number of tracks, so the pins of global
channel 4p + c lie p x 1,112.16 um east of those of channel c. Orders 1 to
32 are the pins of ``u_part0`` and ``u_part1``, 33 to 72 ``trig_i`` and
``tbase_i``, and 73 to 104 the pins of ``u_part2`` and ``u_part3``.

.. list-table::
   :header-rows: 1

   * - Local channel c
     - Pins of global channel c, west to east
     - Offsets for ``u_part0`` (um)
   * - 0
     - ``enc_en_o``, ``enc_data_o``, ``enc_data_i``, ``enc_clk_o``
     - 350.40 to 354.72
   * - 1
     - ``enc_clk_o``, ``enc_data_i``, ``enc_data_o``, ``enc_en_o``
     - 366.24 to 370.56
   * - 2
     - ``enc_clk_o``, ``enc_data_i``, ``enc_en_o``, ``enc_data_o``
     - 711.84 to 757.92
   * - 3
     - ``enc_en_o``, ``enc_data_o``, ``enc_clk_o``, ``enc_data_i``
     - 923.52 to 949.44

The encoder pins move with the partition's own pins whenever the partition
is laid out again, and the pin order is then made again from its abstract.
The MCU's I/O mux wiring must therefore be taken from the
``enc_top_pin_order.tsv`` that ships with the build, not from this table.

The floorplan stops when the file lacks a port of the design or names a
port that the design does not have. ``make check-floorplan`` holds the
routed top to the file. It fails when a pin is off the edge or layer that
the file gives or more than 0.005 um from its offset, when a port is
missing from the file or from the layout, when the file cannot be read, and
when an encoder pin lies more than half a track from the partition pin that
it serves.

Assembly
--------

The partition is hardened once and placed four times, as ``u_part0`` to
``u_part3`` from west to east, all in the same orientation so that the ring
and the scan chains run west to east through them. Each copy gets its ring
node number (``part_id`` + 1) from ``part_id``, tied to 0 to 3 at the top.
Global channel c (0 to 15) is local channel c mod 4 of partition c / 4,
rounded down, and its encoder pins lie on the south edge under that
partition. Bit c of ``irq_o`` and of the four encoder ports belongs to
global channel c.

The partitions, 1,096.80 x 1,425.06 um each, stand 20.16 um above the
south edge, 18.72 um from the west edge and 19.68 um from the east edge,
with plain 15.36 um channels between them (run ``closure-2``). The top's
own logic fills a strip of 25 rows along the north edge, above a 15 um
channel over the partitions. Hold repair placed 575 cells in the partition
and 168 in the top, 0.79% and 0.55% of each level's cell area.

Timing across the two levels is checked flat as well as per level. In run
``closure-2`` flat timing of both levels passes in ``func`` and ``shift``
at the slow and the fast corner. The worst setup slack in ``func`` is
+0.434 ns at the slow corner and the worst hold slack +0.118 ns at the fast
corner, and every clock pin is within its slew limit at all three corners.
The engine obstructs every layer up to TopMetal2 over its whole outline, so
the MCU routes nothing across it (section Routing obstructions).

Program rules
-------------

Release 2.0 adds the program rules and the windows below, which the
recovered channel logic rests on. Each is stated in full in the interface
specification, in the section named. Programs written for release 1.1 must
be checked against them before they run on release 2.0.

1. ``CTL POS`` does not run in the 16 cycles after the execute cycle of a
   ``COMMIT`` with IMM[8] = 1. The position sent on ``pos_*`` is ``POS`` as
   it stands when it is sent, within those 16 cycles (section Store queue,
   frame buffer and frames, Positions).
2. A wait with RXB = 1 does not end in the cycle right after another shift,
   so ``RX`` never shifts in two consecutive cycles (section Channel, Match
   table).
3. ``DELAY`` is not changed by ``SET`` while an edge of the generator is in
   the delay line, from the start of the generator until ``DELAY`` cycles
   after it is idle (section Channel, Match table).
4. No dispatch runs in the cycle right after a ``SET`` of ``MATCH_MASK``.
   From the second cycle on every dispatch uses the new mask (section
   Channel, Match table).
5. After a ring write to the match table or ``MATCH_MASK`` takes effect, a
   dispatch in the next two cycles may see the old or the new entry, and a
   hit that the old entry decides may give the new entry's target. From the
   third cycle on every dispatch sees the new entry. Software that changes
   a running channel's table must allow for this window (section Channel,
   Match table).
6. A node performs a request only after the handshake of the one before it
   has ended on both sides, so two requests that a partition performs reach
   its channels at least 16 ``clk`` cycles apart. The ring master sends one
   request and waits for its response before it sends the next (section
   Register ring, Transactions).
7. ``IDLE`` and ``SEDGE`` are not changed by ``SET``, and the generator is
   not started, while the generator is not idle (section Line unit, Clock
   generator).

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

The port budgets count from the mean arrival of each clock at the engine's
registers, so the MCU's clock tree balances its own registers that talk to
the engine against the insertion delay of each clock from the engine's pin
to the engine's registers. The timing views state that delay as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, indexed by the
slew at the clock pin. The MCU's timer adds its own driver's delay into the
pin's capacitance and reads the arcs at the slew that the driver gives. The
MCU derates both sides of its tree alike, so the arcs carry no derate.

The table gives the insertion that the hand-off views of run ``closure-2``
state, with ``sg13g2_buf_4`` driving the pin and without derates, from the
earliest to the latest register of the top and the four partitions, rising
edge. Flat timing of both levels with the same driver is given at the
corners where the views are checked against it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Timing view with the driver
     - Flat timing, every register
   * - ``clk``
     - slow, 1.08 V, 125 C, max RC
     - 2.963 to 3.271 ns
     - 2.959 to 3.266 ns
   * - ``clk``
     - typical, 1.20 V, 25 C, nominal RC
     - 1.822 to 2.021 ns
     - not compared
   * - ``clk``
     - fast, 1.32 V, -40 C, min RC
     - 1.181 to 1.325 ns
     - 1.178 to 1.323 ns
   * - ``ring_clk``
     - slow
     - 1.923 to 2.076 ns
     - 1.923 to 2.066 ns
   * - ``ring_clk``
     - typical
     - 1.183 to 1.286 ns
     - not compared
   * - ``ring_clk``
     - fast
     - 0.774 to 0.841 ns
     - 0.769 to 0.835 ns

With ``sg13g2_buf_4`` at the pins and the constraints' 5% late derate, flat
timing of run ``closure-2`` places the registers of each level as below at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Top registers
     - Partition registers
     - Spread over both levels
   * - ``clk``
     - 3.193 to 3.429 ns
     - 3.107 to 3.358 ns, 0.134 ns in each partition
     - 0.323 ns
   * - ``ring_clk``
     - 2.019 to 2.029 ns
     - 2.036 to 2.170 ns, 0.029 ns in each partition
     - 0.151 ns

Sign-off reads the top's ``clk`` skew as 0.225 ns and its port skew, the
arrival at the registers on port paths against their mean, as 0.109 ns
(run ``closure-2``, slow corner, at most 0.5 ns). Read the same way,
release 1.1 placed ``clk`` at 2.310 to 2.582 ns (sign-off notes, section Results of release 1.1). The gated
register banks of the recovered partition deepen its tree, and the top's
tree is balanced to it, so the MCU's registers that talk to the engine must
take ``clk`` about 0.8 ns later than for release 1.1.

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

While ``scan_mode`` is 1, ``ring_out_valid`` is held at 0 by an AND gate
after the ring node's output register at each level, so neither the next
node nor the ring master sees a packet during a scan test. On the main line
``res_valid_o`` of each level is held at 0 the same way (section Repairs
after release 2.0). Every other output that a register drives carries the
chain data of that register in ``shift``: the rest of ``ring_out_*``, the
rest of ``res_*``, ``irq_o`` and the encoder outputs. The DMA must therefore ignore the engine's outputs while
``scan_mode`` is 1, and the I/O mux should keep the encoder outputs away
from the pads, since ``enc_clk_o`` and ``enc_en_o`` toggle with the chains.
The outputs are valid again once both resets have been applied after the
shift.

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

The chain lengths below are those that the scan shift check traced through
the routed levels of run ``closure-2``. Loading the longest chain takes
3,662 x 50 ns = 183.1 us.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top's own flops
     - Flops in each partition
     - Whole chain
   * - 0
     - ``clk``
     - 394
     - 816
     - 3,658
   * - 1 to 5
     - ``clk``
     - 394
     - 817
     - 3,662
   * - 6
     - ``clk``
     - 392
     - 817
     - 3,660
   * - 7
     - ``ring_clk``
     - 129
     - 146
     - 713

Port timing
-----------

The budgets are those of ``constraints/enc_top.sdc``, unchanged from
release 1.1. Each counts from the mean arrival of its clock at the engine's
registers, so the MCU balances its registers that talk to the engine to the
insertion delay above. The minimum delay of every timed port is 0 ns. The
MCU must therefore not change an input before the clock edge that launches
it, and its path from an engine output must cover the hold time of its
capturing register by itself. Every input, the clocks included, is driven
by ``sg13g2_buf_4``, and every output is loaded with 20 fF.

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
The input delay of ``enc_data_i`` names no reference register, so the
encoder bound does not count a register's clock arrival.

Every output is driven by a register, except ``ring_out_valid`` and, on
the main line, ``res_valid_o``, which pass through an AND gate with
``scan_mode`` after their register at each level (section Scan).

Result stream
~~~~~~~~~~~~~

``res_*`` carries one beat a cycle while ``res_ready_i`` is 1, and the beats
of a frame are consecutive. The result merge passes whole frames from the
four partitions' two-beat skid buffers to ``res_*``, round robin by frame.
A beat of the partition being served that arrives while its buffer is empty
goes straight into the ``res_*`` registers if they are free, without a
cycle in the buffer, so a frame leaves with fewer idle cycles at the port.
The handshake at the port is unchanged (Interface specification, section
Top units).

Timing views
------------

``make check-views`` compares the top's timing view with flat timing of the
routed netlists and sign-off's parasitics of both levels, at the slow and
the fast corner, with a tolerance of 0.035 ns. Both sides read
``constraints/enc_top.sdc`` in ``func`` mode, with every port delay counted
from the clock edge at the port, ``sg13g2_buf_4`` on every input and 20 fF
on every output. It compares the setup and hold slack of every port, and
reports the worst difference in each port group (``ring_in``, ``ring_out``,
``res``, ``irq``, ``trig``, ``tbase``, ``enc``, the resets and ``scan``).
The slack is compared with the constraints' derates on both sides, because
the views' checks hold those derates and their delay arcs do not. It also
compares each clock's insertion delay, with the driver and without derates,
and each clock's minimum period. A negative difference means that the view
is pessimistic. In run ``closure-2`` every group passes at both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst group
     - Every other port group, insertion and period
   * - slow
     - ``ring_in`` setup +0.033 ns at ``ring_in_addr[15]``
     - within 0.021 ns (``enc`` setup at ``enc_clk_o[12]``)
   * - fast
     - ``ring_in`` setup +0.013 ns at ``ring_in_addr[15]``
     - within 0.007 ns

The top ties each partition's ``part_id``, which the ring decode compares
with address bits 15 to 13. The partition's views keep each of the five
arcs that change with ``part_id`` once for each value, under a ``when``
condition that the top's timer resolves from the tie cells.

The ``ring_in`` setup arcs of the slow view are 33 ps optimistic, 2 ps
inside the tolerance, so an MCU that times the ring master against that
view should leave 33 ps of setup slack at ``ring_in_*``. Of the 33 ps,
23 ps come from the timer that writes the views. With ``part_id`` tied, it
times the ``when`` arc of an XNOR in the decode whose other input the tie
holds, where sign-off's timer times the cell's default arc, which is slower
by that much at the next gate. The other 10 ps come from the ``ring_clk``
pins of both levels. Each reaches its first tree cell over a long port net,
which a view can state only as one lumped pin capacitance. In the views of
releases 1.0 and 1.1 this put the ports of ``ring_clk`` up to 29 ps off
flat timing at the slow corner, which the tolerance allows for (run record
Timing views against flat timing).

The views leave out the exceptions that name ``-through`` or ``-to``
points, which makes them slightly pessimistic. The bounds on
``enc_data_i``, ``rst_n`` and ``ring_rst_n`` that start at the pin are
taken off on both sides of the comparison and timed as plain setup checks,
as the view states them.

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
pins are horizontal TopMetal2 straps, 4.0 um wide, those of the two nets
alternating. Up to y = 1,427.56 um the straps of each net stand at a pitch
of 60 um, and over the strip, from y = 1,457.56 um, at a pitch of 20 um.
Every strap runs out to the west and east edges of the 4,471.68 x
1,564.92 um outline, whose origin is at the south-west corner. Below them,
the top's TopMetal1 straps and the partitions' TopMetal1 supply pins join
the straps through TopVia2. In run ``repair-1`` the top has 29 straps of
each net, and ``enc_top.lef`` gives 88 ``VDD`` and 87 ``VSS`` pin shapes on
TopMetal2 (each strap, a 2 um shape at each of its ends, and the narrow
``VDD`` strap at the south edge), whose centre lines it states. In release
2.0 the straps stood at the 60 um pitch over the strip too (26 of each
net).

TopMetal2 is the top routing layer of SG13G2, so no layer lies above the
pins and the MCU's grid cannot reach them through a via from above. Every
layer below is obstructed over the outline, so it cannot reach them from
below either. The MCU's grid meets the pins on TopMetal2 at the west and
east edges. Its own ``VDD`` and ``VSS`` straps continue the engine's 4 um
straps at the same height and width across those edges and drop through
TopVia2 to the MCU's TopMetal1 outside the outline.

Where an MCU TopMetal2 line wider than 5 um runs beside one of the engine's
straps for over 50 um, the two must be 5 um apart (the kit's TM2.bR). No
strap of the engine is wider than 5 um, so the rule does not arise inside
it. A wide MCU line along the north or south edge keeps 5 um from the
outermost strap, whose distance from the edge is read from the build's
``enc_top.lef``.

The static IR-drop limit of 3% per rail inside the engine is shared as 2.0%
in a partition and 1.0% at the top, measured from the ends of the TopMetal2
straps, so the MCU's grid drop up to those ends is outside the engine's
budget. The
drops of the two levels add, because a partition's pins sit at the voltage
of the top's grid above them.

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Partition
     - Top
     - Both levels
   * - ``repair-1``
     - ``VDD``
     - 0.020%
     - 0.561%
     - 0.582%
   * - ``repair-1``
     - ``VSS``
     - 0.028%
     - 0.556%
     - 0.584%

The partition is fed over its TopMetal1 supply pins. The top is fed at
both ends of each TopMetal2 strap, 2 um inside the west and east edges
(``signoff/enc_top.sources.toml``, written from the top's DEF by ``make
supply-sources``), where the MCU's grid meets it. The top's sign-off run of
``repair-1`` reads its worst rail at 0.561% (``VDD``, 6.73 mV, in the strip
at mid-die), where the drop along the straps from both edges peaks.

On the bench's workload run, with ``clk`` at 8 ns and ``ring_clk`` at
25 ns, sign-off reads 15.02 mW for ``u_part0`` at the typical corner in run
``repair-1``, of which 3.63 mW is in the clock tree and 3.17 mW in the
SRAMs. The engine as a whole draws 80.93 mW on the same run. The activity comes from a simulation without cell delays, so glitch
power is left out of both.

Routing obstructions
--------------------

``enc_top.lef`` obstructs every layer that the top uses over its whole
outline, from (0, 0) to (4,471.68, 1,564.92) um, as the abstract of release
1.1 did. The top uses Metal1 for its rails and Metal2 to TopMetal2 for its
signals and grid, so all seven metal layers are obstructed. The MCU routes
no signal and no supply across the engine, and it reaches the engine only
at the signal pins on the north and south edges and at the supply pins.
Signals between the MCU's logic north and south of the engine must go
around its 4,472 um width.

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
north and east edges, as the deck places them. Neither GDS has a
prBoundary shape, so the die is the layout extent.

``make release`` runs the measurement (``build/checks/density.txt``). In
the release run ``release-2.0`` every metal layer of both levels lies below
the kit's whole-die minimum, and Metal2 to Metal5 below the window minimum
of 25% in every window, as in release 1.1 (section Release 1.1). Over the
top's die Metal1 covers 28.4%, Metal2 14.9%, Metal3 19.1%, Metal4 18.9%,
Metal5 10.8%, TopMetal1 18.3% and TopMetal2 14.6%; over the partition's,
Metal1 29.4%, Metal2 15.8%, Metal3 19.1%, Metal4 20.4%, Metal5 9.5% and
TopMetal1 19.0%, with no TopMetal2. The engine's
timing views and parasitics were written without fill, so fill inside the
outline adds capacitance that they do not contain.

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
     - Static IR drop was computed with the top fed at the ends of its
       TopMetal2 straps and each partition over its pins, and the two
       levels' drops were added. The drop of the MCU's grid and package up
       to the straps' ends is outside the engine's budget and was not
       computed.
   * - TM2.bR between the engine and the MCU
     - The engine's spacing script reads only the engine's own TopMetal2
       shapes. The MCU's lines beside the outline are checked in the MCU.
   * - Timing views at the typical corner and in ``shift``
     - ``make check-views`` compares the top's views in ``func`` at the
       slow and the fast corner only.
   * - The partition's views on their own
     - The partition's views are compared only through the top's flat
       timing.
   * - The top's LEF abstract
     - No check reads ``enc_top.lef``. It is written from the routed top,
       and only the partition's abstract is read by the top's layout and
       sign-off.
   * - Pulse width checks of the views
     - The views' pulse width checks were not compared with flat timing.
   * - Flat timing at the typical corner
     - ``make checks`` prints flat slack at the typical corner without a
       verdict. Setup and hold across both levels are judged at the slow
       and the fast corner, and the clock slew at every clock pin at all
       three.
   * - Reset crossings in ``shift``
     - The sign-off command searches only ``func`` for crossings, so the
       entries for the raw resets in ``shift`` are taken on their written
       reason.
   * - Glitches on clocks and resets in the equivalence proofs
     - With two clocks this part of the proof is off. Crossings are judged
       by the sign-off crossing check alone.
   * - Scan capture
     - Capture is not a timed mode. Only ``func`` and ``shift`` are timed.

Release 1.1
-----------

Release 1.1 has twelve encoder channels, three in each partition, and is
built from its own commit, ``a66ba35``, by ``make build-release-1.1``. The
command clones that commit into a folder outside the checkout
(``/var/cache/zilinar-release-1.1`` unless ``RELEASE_FOLDER`` says
otherwise), builds release 1.0 and the change there and compares the final
netlists and DEFs with the release checksums. Its views are written into
``build/handoff/release-1.1/enc_top/`` and
``build/handoff/release-1.1/enc_part/`` of that folder, and release 1.0's
into ``build/handoff/enc_top/`` and ``build/handoff/enc_part/``. Each folder
holds the views of the table in section Hand-over, its level's final DEF
and a ``SHA256SUMS`` file that lists the views.

Release 1.1 changes nothing at the pins of release 1.0. The ``enc_part``
GDS, netlist, DEF, SPEF and Liberty views are new, and so is the
``enc_top`` GDS, which merges the new partition into the released top. The
``enc_top`` netlist, DEF and SDC, both LEF abstracts, the pin order and the
cell list equal release 1.0's. The ``enc_top`` Liberty views differ in
their timing, because they are written through the new partition's views
and take sign-off's extraction. Software must read positions as binary
integers once the release 1.1 microcode runs (Interface specification,
section Position format). The MCU's own revision tells releases 1.0 and 1.1
apart, since no register of the engine changed.

The clocks, the reset sequence, the scan sequence, the port budgets and
the encoder I/O mux of release 1.1 are those of the sections above, and its
abstract obstructs all seven metal layers over its own outline in the same
way. The program rules, the open items and the figures there are release
2.0's. Release 1.1's own checks ran flat timing at the slow and the fast
corner only and left the clock slew to the sign-off command, which reads it
at the typical corner. Its views passed the check of section Timing views
at both corners.

Pins and assembly
~~~~~~~~~~~~~~~~~

Global channel c (0 to 11) is local channel c mod 3 of partition c / 3,
rounded down, and the encoder ports and ``irq_o`` are 12 bits wide. The
outline is 4,255.20 x 1,496.88 um, with 30 um channels between the
partitions. All pins are on Metal2, 1.44 um apart in a group, and the
groups lie as in release 2.0 at the offsets below. The encoder pins of a
partition keep the order of its own pins. Those under ``u_part1`` and
``u_part3`` lie 0.24 um east of the partition pins, because the 30 um
channels place these two partitions half a track off the top's grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Offsets (um)
   * - south
     - ``enc_en_o``, ``enc_data_o``, ``enc_data_i``, ``enc_clk_o``
     - 404.64 to 4,070.40
   * - south
     - ``trig_i``, ``tbase_i``
     - 2,099.04 to 2,155.20
   * - north
     - ``ring_in_*``
     - 40.32 to 112.32
   * - north
     - ``res_data_o``, ``res_valid_o``, ``res_last_o``, ``res_ready_i``,
       ``scan_in``
     - 1,428.00 to 1,534.56
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``
     - 2,124.00 to 2,131.20
   * - north
     - ``scan_out``, ``irq_o``
     - 2,799.84 to 2,827.20
   * - north
     - ``ring_out_*``
     - 3,855.36 to 3,927.36

Clock insertion delay of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the views' insertion with ``sg13g2_buf_4`` driving the pin
and without derates, against flat timing of both levels with the same
driver, from the release's own check of the views on the release 1.1 build
(run ``release-1.1``). The range runs from the earliest to the latest
register of the top and the four partitions, rising edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Timing view with the driver
     - Flat timing, every register
   * - ``clk``
     - slow, 1.08 V, 125 C, max RC
     - 2.203 to 2.462 ns
     - 2.200 to 2.459 ns
   * - ``clk``
     - fast, 1.32 V, -40 C, min RC
     - 0.893 to 1.002 ns
     - 0.892 to 1.000 ns
   * - ``ring_clk``
     - slow
     - 1.287 to 1.335 ns
     - 1.275 to 1.313 ns
   * - ``ring_clk``
     - fast
     - 0.528 to 0.562 ns
     - 0.518 to 0.546 ns

The notes of release 1.0 put the view of ``ring_clk`` 0.19 ns below flat
timing at the slow corner. That comparison set the view's arc at 0 ns
input slew against flat timing with the driver and the 5% derate. The views
of release 1.0 also read up to 78 ps off sign-off's timing at the ports,
because they were written from the router's extraction. The views of both
releases as built now take sign-off's extraction and timing and the
partition's minimum period, and agree with flat timing within 7 ps at
every port of ``clk``. The ports of ``ring_clk`` read up to 25 ps off at the
slow corner and the view's late insertion 23 ps late (run record Timing
views against flat timing).

Scan chains of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain lengths are those of the release 1.1 build. Loading the longest
chain takes 3,022 x 50 ns = 151.1 us.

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

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The supply pins are read from ``enc_top.lef`` of the release 1.1 build,
with the origin at the south-west corner of the 4,255.20 x 1,496.88 um
outline.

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
     - 0 to 4,255.20 um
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
     - 0 to 4,255.20 um

``VSS`` and ``VDD`` alternate every 30 um from the south, with 26 um between
neighbouring 4 um straps. The narrow ``VDD`` strap at the south edge lies
4.56 um below the first ``VSS`` strap and ends 4.80 um inside the west and
east edges. It is a strap of the engine's own grid, which sign-off's grid
check finds connected, and the MCU does not join it. The northernmost strap
lies 7.32 um inside the north edge and the southernmost 4 um strap 9.00 um
inside the south edge, so a wide MCU line along either edge outside the
outline keeps the 5 um of TM2.bR.

Metal density of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.1 build (commit ``a66ba35``, run
``release-1.1``, its density measurement), with 30 windows on ``enc_top``
and 6 on ``enc_part``. ``enc_top`` contains the four partitions. The limits
are the kit's global rules (Mn.j and Mn.k, TMn.c and TMn.d) and its 800 um
window rules (MnFil.h and MnFil.k), which cover Metal1 to Metal5 only. The
via layers have no density rule in the kit's deck.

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
     - 28.01%
     - 27.39 to 33.00%
     - 30.17%
     - 29.93 to 32.50%
     - 35 to 60%
     - 25 to 75%
   * - Metal2
     - 14.59%
     - 10.86 to 17.12%
     - 16.05%
     - 12.76 to 18.16%
     - 35 to 60%
     - 25 to 75%
   * - Metal3
     - 19.13%
     - 15.25 to 24.19%
     - 20.21%
     - 17.07 to 23.43%
     - 35 to 60%
     - 25 to 75%
   * - Metal4
     - 18.49%
     - 15.42 to 21.96%
     - 20.63%
     - 17.64 to 23.21%
     - 35 to 60%
     - 25 to 75%
   * - Metal5
     - 10.38%
     - 5.72 to 16.96%
     - 9.59%
     - 9.13 to 14.30%
     - 35 to 60%
     - 25 to 75%
   * - TopMetal1
     - 18.17%
     - 17.05 to 21.68%
     - 18.57%
     - 19.24 to 21.14%
     - 25 to 70%
     - none
   * - TopMetal2
     - 13.71%
     - 13.50 to 14.86%
     - 0.00%
     - 0.00 to 0.00%
     - 25 to 70%
     - none
   * - Via1
     - 1.16%
     - 0.66 to 1.40%
     - 1.31%
     - 0.91 to 1.43%
     - none
     - none
   * - Via2
     - 0.88%
     - 0.67 to 1.00%
     - 0.97%
     - 0.79 to 1.06%
     - none
     - none
   * - Via3
     - 0.55%
     - 0.38 to 0.63%
     - 0.61%
     - 0.44 to 0.64%
     - none
     - none
   * - Via4
     - 0.30%
     - 0.26 to 0.35%
     - 0.32%
     - 0.27 to 0.36%
     - none
     - none
   * - TopVia1
     - 0.32%
     - 0.28 to 0.38%
     - 0.34%
     - 0.31 to 0.39%
     - none
     - none
   * - TopVia2
     - 0.22%
     - 0.22 to 0.22%
     - 0.00%
     - 0.00 to 0.00%
     - none
     - none

Every metal layer of release 1.1 is below the kit's global minimum, and
Metal2 to Metal5 are below the window minimum of 25% in every window. The
chip's fill must therefore add metal over the engine on all seven layers.
