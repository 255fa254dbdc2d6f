Design plan
===========

Zilinar-ENC is the serial absolute-encoder interface engine of a servo-drive
MCU. It serves sixteen encoder channels, a motor-side and a load-side
encoder for each of eight axes. It runs BiSS-C, EnDat 2.2, SSI and
asynchronous protocols at up to 16 Mbit/s from microcode. The engine is
closed on IHP SG13G2 at a core clock of 125 MHz with the product's
restricted cell list.

It is built as four identical hardened partitions of four channels each,
placed side by side along the south edge, and a top level that holds the
shared logic in a strip to the north of them. What is seen at the ports and
in the registers is given in the interface specification. This document
gives the block structure, the floorplan, the power and clock plans and the
budgets that the structure rests on.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
   * - ``enc_part``
     - ``u_part0`` to ``u_part3``, west to east
     - ``CHANNELS`` channels, frame buffer, store queues, packer, ring node
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 1 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``enc_top``
     - 1
     - trigger, snapshot, result merge and interrupt units, top ring node
     - the four partitions

``CHANNELS`` in the package ``enc_pkg`` is the number of channels in a
partition, and no instance overrides it. Release 2.0 sets it to 4, so the
engine serves 4 x ``CHANNELS`` = 16 channels and each partition holds five
SRAMs, 20 in all. Releases 1.0 and 1.1 had ``CHANNELS`` = 3 (twelve
channels) and are built from their own commits. A global channel number is
4 x partition + local channel, so the engine's encoder ports and ``irq_o``
are 16 bits wide, four bits for each partition. The figures below are for
``CHANNELS`` = 4.

Each level is signed off separately. The partition is hardened once and
placed four times, with ``part_id`` tied at the top to give each copy its
ring node number.

Channel
-------

A channel (``enc_channel``) contains the sequencer ``enc_seq``, the line unit
``enc_line``, the CRC unit ``enc_crc`` and the match table ``enc_match``.

The channel's settings stand in ten clock-gated banks: ``RATE``, ``DELAY``,
the 16-bit halves of ``CRC_POLY``, ``CRC_INIT`` and ``CRC_XOR``,
``CRC_WIDTH`` and ``MATCH_MASK``. A bank takes the ring's write data while
the channel is stopped and the immediate of ``SET`` while it runs.
``LINECFG`` is a plain register.

Sequencer
~~~~~~~~~

The sequencer has a fetch stage and an execute stage, in the
fetch-increment-execute pattern of the textbook machines (SIM1 to SIM5
Programming Card, section The Instruction Cycle). The instruction SRAM
latches the fetch address at the clock edge, and its output is loaded into
the instruction register IR with no logic in between, because the macro's
clock-to-output takes most of the cycle (section Budgets). The instruction in
IR executes.

IR, each of ``R0`` to ``R3`` with its zero and one flags, ``TS``, ``POS``,
``RX`` and each half of ``TX`` are clocked through a clock gate of their
own, ten a channel, which the instruction that writes the register enables.
IR's gate is enabled whenever IR loads, so IR keeps no logic before it.
``TIMER`` changes in every cycle while it counts and is not gated.

The next fetch address is chosen from four legs:

- the branch target, when a jump or dispatch in IR is taken;
- the last fetch address, while a wait in IR waits (IR keeps its
  instruction);
- the start address, when a stopped channel starts;
- otherwise the last fetch address plus one.

A taken jump or skip discards the instruction already fetched, so it costs
one cycle. A skip leaves the address increment as it is. Nothing else
stalls the sequencer. Because "wait for the sample tick,
then branch on the bit" is a single instruction, a bit can decide a branch
in the cycle in which it arrives.

Branch path
~~~~~~~~~~~

The branch path runs from IR and the condition registers through the
condition select, the match select and the next-address mux to the SRAM's
``A_ADDR`` pins, in one cycle. Every condition is a register output. The
received bit is the second synchronizer stage itself, so no logic lies
between the pin's synchronizer and the condition select.

The path is built from two-input cells and ``sg13g2_mux2_1``, since the cell
list has no four-input gate or ``mux4``. The 16-way condition select is four
levels of 2:1 muxes, followed by the inversion, the jump or skip decision,
the next-address mux and the fanout to eight address pins. The planned depth
is about 12 levels (estimate) against the budget of 20.

Line unit
~~~~~~~~~

The line unit contains the two-stage synchronizer ``enc_sync`` on
``enc_data_i``, the clock generator that drives ``enc_clk_o``, the sample
delay line and the three output registers. It samples at the core clock
(8 ns). There is no separate sample register. A sample tick, registered one
cycle ahead, marks the cycle in which the second synchronizer stage holds
the bit at the sample point, and the sequencer, ``RX`` and the CRC all take
the bit from that stage in that cycle.

The sample point is placed up to 128 cycles after the clock edge that
launched the bit. The loop consists of 1 us of cable delay (125 cycles), the
output register and the two synchronizer stages, so 125 + 3 = 128 cycles
must be reachable, which needs an 8-bit delay. The delay line holds one bit
per cycle of that span (128 registers), so edges already in it still give
ticks after the generator stops. The line is never emptied. An 8-bit count
of cycles since the start, held at 0 while the channel is stopped, drops
the ticks of edges that were made before the start, which reach the tap
within ``DELAY`` cycles of it.

At 16 Mbit/s a bit lasts 62.5 ns, or 7.8 cycles. The pin-to-branch bound of
six cycles therefore lets a program act on one bit before the next arrives,
and the input path cannot be made deeper.

CRC unit
~~~~~~~~

The CRC unit is bit-serial, with programmable polynomial, width (1 to 32),
initial value and final XOR. It updates once per received or transmitted
bit, and sample ticks are at least six cycles apart.

Match table
~~~~~~~~~~~

The table has 16 entries of an enable, a 16-bit value and an 8-bit target,
and one 16-bit mask, compared with ``RX[15:0]``. The lowest hitting entry
gives the target. The entries form a register file: each entry's 25 bits
are clocked through a clock gate of their own, enabled by a ring write to
that entry, and load the ring's write data with no hold leg.

The compare does not fit in the branch cycle, so it is done a cycle ahead.
One compare array looks one bit ahead, and each cycle the table registers
its two results (the number of the first hitting entry and a hit flag), one
for each value of the next bit. The result for ``RX`` as it stands is taken
from them at a shift. A ring write to the table or to ``MATCH_MASK`` marks
the results stale, and the array then compares ``RX`` as it stands in a
refresh cycle, which never follows a shift, an ``RXCLR`` or another refresh
and never comes while a receive wait is in IR. A ``SET`` of ``MATCH_MASK``
compares with its new value in its own cycle, and a refresh in the cycle
of a ring write of ``MATCH_MASK`` compares with the written value, since a
``SET`` that follows can take the place of the refresh that the write asks
for. The choice between looking
ahead and refreshing comes from registers only (``rx_wait`` and
``mask_set``, decoded in the sequencer as IR loads), so it stays off the
compare path. Dispatches then follow the rules of the interface
specification for the cycles after table and mask writes (section Match
table), given that ring accesses reach a channel at least 16 cycles apart.
A register records that ``RX`` was shifted at the last edge. A dispatch in the cycle after a shift selects the
one-bit-ahead result by the bit that was shifted in. A receive-and-dispatch
selects it by the bit arriving now. In the branch cycle the 2:1 selects and
a 16-way mux that reads the chosen entry's target remain, so a target that
a ring write changes after the compare is read new, as the interface
specification allows (section Match table). Two shifts in consecutive cycles would need a
two-bit-ahead result, which cannot occur because sample ticks are at least
six cycles apart.

Partition
---------

Besides its channels, ``enc_part`` contains the frame buffer with its store
queues and port A arbiter, the result packer, the ring node and a clock gate
for each channel. The SRAMs sit behind ``enc_sram_sp256x32`` and
``enc_sram_tp512x32``, with ``A_DLY`` and ``B_DLY`` tied to 1, the write
masks tied and the BIST ports tied off.

Frame buffer and store queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A of the 512 x 32 frame buffer writes and port B reads. Channel c owns
words 128c to 128c+127 as a circular buffer of frames, so the four regions
fill the macro. Each channel has a four-entry store queue, whose entries are
each clocked through a clock gate enabled by a push into that entry, and the
port A arbiter serves the queues round robin, one entry a cycle. A store does not
stall the sequencer.

Port A sustains one word a cycle, which is one store every fourth cycle for
each of the four channels. The queues absorb the bursts of the channels
started by the same trigger. The burst limit for programs, which makes this
lossless, is given in the interface specification (section Store queue,
frame buffer and frames). At four channels the limit takes all of port A.
Four channels storing in lockstep at the limit push 16 entries in 16
cycles, and the channel that the arbiter reaches last holds four entries, a
full queue, when its first one is written. Nothing is lost, but the limit
leaves no slack.

A frame commit enters the queue behind the frame's words, so the packer does
not see a frame whose words are not yet written. A stop also enters the
queue behind all earlier entries. The sequencer stops issuing at once, but
an open frame is rewound only when the stop is served, and the channel takes
no new start until then. Otherwise the words still queued and a queued
commit would publish a truncated frame as good or begin the next frame with
stale words.

A store that finds the queue or the region full is dropped, sets the
channel's sticky overflow flag and marks the open frame bad. A bad commit
rewinds the write pointer to the frame's header word, so the frame shows as
a gap in the sequence numbers.

Result packer
~~~~~~~~~~~~~

The packer reads committed frames on port B, one channel at a time, round
robin over the four channels by frame, and sends a header beat and the
payload, two words a beat, on ``res_*``. Port B data is registered at the
macro's pins with no logic before the register. The packer reads only
committed frames, so port A does not write a word that the packer is
reading. A ring read of the frame buffer also uses port B, and waits one
cycle when port A writes the same address, because the macro has no
collision handling.

A frame of L words is L + 1 reads, header word first, whose length sets
the number of payload reads. A read spends a cycle on the registered pins,
a cycle in the macro and a cycle in the data register, so up to three reads
are out. Frame words wait in a queue of four words, and a read is issued
only when its word will have a place there. A beat is loaded only into an
empty output register, which keeps ``res_ready_i`` off its data enables, so
a partition sends at most one beat every second cycle.

Frames sent back to back leave the packer 4L + 7 cycles apart, counted from
one frame's last beat to the next one's, while ``res_ready_i`` stays 1. The
packer reads the next frame's header word at once, then holds its payload
reads until they can end on that count, and issues them one a cycle. The
header beat waits until the first payload read has reached the macro. A
frame's beats therefore follow each other one every second cycle, and the
last beat of a frame of L words leaves the top's ``res_*`` at most L + 1
cycles after its header beat, unless a ring read of the frame buffer takes
port B between its reads. The pacing counts from the previous frame's last
beat whatever the port did since, so a frame's last beat leaves no sooner
than 4L + 7 cycles after the last beat of the partition's frame before it,
also when the port was idle in between. The words are released at the edge
at which the last beat is transferred, and the room check and the choice of
the next frame count the release from the cycle that begins at that edge.

Rate at sixteen channels
^^^^^^^^^^^^^^^^^^^^^^^^

Each protocol program of the microcode stores four words a frame (the
start time stamp, the position, the last ``RX`` word and the end time
stamp) and then commits. A frame is therefore a header beat and two payload
beats on ``res_*``, and five reads on port B. A frame whose encoder did not
answer stores only its start time stamp, which gives two beats and two
reads.

The frame period is set by the line time at 16 Mbit/s (``RATE`` = 0x4189,
7.8125 cycles a bit) and the program's own instructions around it. It is
shortest with no cable delay and with a trigger already pending when the
program returns to its ``wait trig``. The reference model gives these
periods: with each program on one channel of a ``System`` in
``model/enc_model.py``, no cable delay, ``DELAY`` at 5 (3 for the
asynchronous program) and a rising edge on ``trig_i[0]`` every 8 cycles, the
start stamps of consecutive frames lie the cycles below apart.

.. list-table::
   :header-rows: 1

   * - Program
     - Line time of a frame
     - Shortest period
     - Beats
     - Port B reads
   * - BiSS-C
     - 38 clock periods, 297 cycles
     - 329 cycles (2.63 us)
     - 3
     - 5
   * - EnDat 2.2
     - 43 clock periods, 336 cycles
     - 371 cycles (2.97 us)
     - 3
     - 5
   * - SSI
     - 25 clock periods, 195 cycles
     - 226 cycles (1.81 us)
     - 3
     - 5
   * - asynchronous (8 cycles a bit, 15.6 Mbit/s)
     - 10-bit request, then the answer from 88 cycles after the request
       began (the model's encoder), six 10-bit characters, 568 cycles
     - 596 cycles (4.77 us)
     - 3
     - 5

The worst case is all sixteen channels running SSI, with ``res_ready_i``
held at 1. A channel then sends 125 MHz / 226 = 553,000 frames a second.

.. list-table::
   :header-rows: 1

   * - Point
     - Needed
     - Available
     - Load
   * - top's ``res_*``, one beat a cycle
     - 16 x 3 = 48 beats in 226 cycles, 26.5 million beats/s
     - 125 million beats/s
     - 21%
   * - a partition's port B, one read a cycle
     - 4 x 5 = 20 reads in 226 cycles, 11.1 million reads/s
     - 125 million reads/s
     - 9%
   * - a partition's packer, 4L + 7 = 23 cycles a frame
     - 4 x 3 = 12 beats in 226 cycles, 6.6 million beats/s
     - 3 beats in 23 cycles, 16.3 million beats/s
     - 41%
   * - the top's merge, at most L + 2 = 6 cycles of ``res_*`` a frame
     - 16 x 6 = 96 cycles in 226 cycles
     - 226 cycles
     - 42%

The packer sets the limit. It spends 4 x 23 = 92 of every 226 cycles on
its four channels, a margin of 226 / 92 = 2.46 at the worst case. The merge
holds ``res_*`` for one partition from a frame's header beat to its last
beat, at most L + 2 cycles for a frame of L words. When one trigger starts
all sixteen channels, their frames commit together. Port A writes a
partition's 16 entries in 16 cycles and the packer sends its four frames in
4 x 23 = 92 cycles, so the last frame leaves the top about 105 cycles after
its end stamp (rate run), long before the next ones. A program of any other
shape, with frames of at most 63 words so that two fit in a channel's
region, keeps up while the sum of (4L + 7) / period over a partition's four
channels, with L its words a frame and the period in cycles, stays below 1.
With longer frames a frame's stores find room only once the frame before it
has left, and a channel can overflow well below that sum.
The merge adds no limit of its own for any L from 0 to 127. While the
port keeps up it has idle cycles. Once it falls behind, every partition's
next frame waits for it with the header beat and the first payload beat in
its skid buffer, and those two leave in consecutive cycles, so a frame then
holds the port for at most L + 1 cycles. Because 4(L + 1) < 4L + 7, each
partition within the rule then holds the port for less than a quarter of
the cycles, so the four together hold it for less than all of them.

The testbench's sustained workload triggers every 1,000 cycles with the
four protocols mixed, so it does not run this worst case. The figures
above are derived from the RTL's cycle counts.

Instruction memory access
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring writes and reads a channel's instruction SRAM only while the
channel is stopped, through the same single port that the sequencer fetches
from. A start that arrives while a ring access to that SRAM is in flight is
held until the access has left the SRAM pins. A ring access that arrives
while a start is pending, or while the channel runs or is stopping, is
answered with an error response and not performed. This keeps a start and an
access from meeting on the SRAM pins in one cycle. The start delay that
results is given in the interface specification (section Starts and
triggers).

A ring access drives the program memory's address, data and write enable
from the ring node's request registers (``core_write``, ``core_addr`` and
``core_wdata`` of the crossing), which hold from the request until the
access is done. The four memories of a partition share them, and a channel
keeps only the flag that its memory is being accessed.

The registers that drive any SRAM pin have no asynchronous reset, so a reset
asserted during a write cannot move an address or enable inside the macro's
hold window. SRAM contents survive both resets.

Ring node and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node has its ring side on ``ring_clk`` and its core side on
``clk``, joined by a handshake with state on both sides. In a partition the
ring side takes a read's answer straight from the node's read register,
which holds from the core's done until the node's next request, so the
crossing keeps no copy of it. The top's crossing keeps its copy, because
the top node's read data changes while the ring side takes it. Each channel's
registers are clocked through ``enc_clock_gate`` (``sg13g2_slgcp_1``),
enabled while the channel runs, starts or stops and while the ring accesses
it, and forced on by ``scan_en``. Banks of registers that one enable loads
and that hold in every other cycle have clock gates of their own below the
channel's, forced on by ``scan_en`` in the same way, as each unit's section
states. The instruction SRAM clocks are not gated. In the packer the
held word and the output beat, and in the ring node the pending request's
address and data, have gates of their own.

Top
---

``enc_top`` contains the top ring node and four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Trigger unit
     - registers ``trig_i`` and detects rising edges, captures ``tbase_i``
       into each trigger's time stamp, sends ``start_i`` pulses to the
       channels that select the trigger, and sends a registered copy of
       ``tbase_i`` to each partition
   * - Snapshot unit
     - keeps the last position of each channel from ``pos_*`` and copies all
       of them at once, with a time stamp, on a selected trigger or a ring
       write
   * - Result merge
     - takes frames from the four partitions round robin by frame
       (``res_last_o``), through a two-beat skid buffer on each input, and
       drives ``res_*`` from registers
   * - Interrupt unit
     - keeps a sticky status bit and an enable per channel and drives
       ``irq_o`` from registers

Positions travel on ``pos_*`` within 16 cycles of their commit and do not
wait for ``res_ready_i``, so snapshots stay current while the DMA stalls. A
position is sent from the channel's own ``POS`` when its turn comes, one a
cycle and lowest channel first, and programs must not run ``CTL POS`` in the
16 cycles after a ``COMMIT`` that sends one (interface specification, section
Store queue, frame buffer and frames). A frame interrupt is set only when the frame's last beat is accepted on the top's
result port, so the data is with the DMA when software sees it.

Each snapshot copy increments a snapshot sequence number. A 48-bit position
is read in two ring accesses, and a trigger between them would tear the
value, so software reads the sequence number before and after the position
words and repeats the read when it has changed.

Register ring
-------------

The ring runs on ``ring_clk`` with one register per node, in the order
``ring_in_*`` (north edge, west end), ``u_part0`` to ``u_part3`` (west in,
east out), the top node, ``ring_out_*`` (north edge, east end). Address bits
15 to 13 select the node: 0 the top, 1 to 4 the partitions, 7 a broadcast
write. Packets not addressed to a node pass it unchanged.

The addressed node takes the request off the ring, performs it in the
``clk`` domain through the handshake and sends the response in the first
free slot. The ring carries one transaction at a time. A request that
reaches a busy node is returned as an error response, and the top node
answers a request that no node has claimed. A broadcast passes every
partition, each holding it until its writes are done and marking it if a
channel refused, and the top node turns the returned packet into one
response.

Only ``ring_rst_n`` clears a node's pending request. While a node sees
``rst_n`` asserted it answers pending and new requests with an error
response, so the master does not wait for a response that cannot come. Nodes
accept packets from the third ``ring_clk`` edge after ``ring_rst_n`` rises.
The master holds ``ring_in_valid`` low until the fourth edge, which covers a
node synchronizer that captures the release one edge late.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
     - Logic
   * - ``clk``
     - 8.0 ns
     - 50 ns
     - 0.25 / 0.05 ns
     - everything but the ring side of the ring nodes
   * - ``ring_clk``
     - 25.0 ns
     - 50 ns
     - 0.75 / 0.05 ns
     - ring side of the ring nodes

The clocks are asynchronous to each other in both modes, and ``enc_data_i``
is asynchronous to both. The modes are ``func`` and ``shift`` (``scan_mode``
and ``scan_en`` both 1). Setup is closed at the slow corner (1.08 V, 125 C)
and hold at the slow and fast corners, with 5% OCV.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both assert asynchronously and are released through
``enc_reset_sync`` in each level, which ``scan_mode`` bypasses. Each reset is
also synchronized into the other domain, and the state of a crossing is
cleared on both sides while either reset is active. No port or crossing
accepts a transfer until both of its sides are out of reset.

The minimum length of a reset follows from the other domain's synchronizer.
A two-stage synchronizer needs three edges to pass a reset when the first
capture is late, and one more edge clears the handshake state behind it,
which gives 4 ``ring_clk`` cycles. The same four edges on the ``ring_clk``
side are 100 ns in ``func``, which 16 ``clk`` cycles (128 ns) cover with
margin, so a reset of the ``clk`` domain alone is seen on the ring side. The
rule and its values per mode are stated in the interface specification
(section Clocks, resets and modes).

Scan
----

Each partition has eight chains, and the top has eight in its logic.
Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``. No chain changes
clock, because the cell list has no latch for a lockup stage. At the top,
chain k runs from ``scan_in[k]`` through the top's chain k and ``u_part0``
to ``u_part3`` to ``scan_out[k]``. A partition stitches its chains west to
east by placement, keeps consecutive flops on one clock leaf to avoid hold
repair, and never ends a chain on a synchronizer's first stage.

The chain lengths follow from the register counts of synthesis, with about
160 registers of each level on ``ring_clk``. The first synthesis at four
channels gave 6,341 registers in a partition and 2,885 in the top (run
record First synthesis of the full RTL), so a partition has about 6,180
flops on ``clk`` and the top about 2,725. A ``clk`` chain through the whole
engine is about 2,725 / 7 + 4 x 6,180 / 7 = 390 + 3,530 = 3,920 flops, which
takes 196 us to load at 20 MHz (estimate). Chain 7 is about 5 x 160 = 800
flops. Registers that the partition gives up in area recovery shorten the
chains in proportion.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit ``3fe6998``, the last change of
the area plan's recovery set. The first whole sign-off run found no miss
that needs an RTL change (run record First full pass of release 2.0).
Any later change of the RTL names its reason, a report, a review finding
or a failing test, in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``ring_out_valid`` of each level held at 0 while ``scan_mode`` is 1
     - the bench's resets run failed on every netlist with stitched chains,
       because the node's output register carried chain data during the shift
       and the ring master read it as responses with no request pending
   * - a beat of the frame that the result merge passes skips its empty
       skid buffer
     - the bench's frames run failed at seed 3, channel 0's eighth frame of
       the burst case leaving 4 cycles after the compare, with 33 idle
       cycles at the port spent by beats waiting in an empty buffer
   * - the ring crossing's sampled fields (response error and data, pending
       write, broadcast, address and data) without a reset
     - the bench's resets run, with the reset tree's skew forced, took
       normal responses with wrong words and writes to other registers when
       a reset of one domain met the other domain's capture
   * - the frame buffer's room check counts a release in the cycle that
       begins at the last beat's transfer
     - the bench's frames run: a commit in that cycle was refused with the
       region full
   * - the packer reads a frame at up to one read a cycle, paced to 4L + 7
       cycles back to back
     - the bench's frames run: frames of more than three beats held the
       top's port about eight cycles a beat, and channels within the rate
       rule overflowed
   * - ``res_valid_o`` of each level held at 0 while ``scan_mode`` is 1
     - sign-off's gate-level runs of the resets run on the repaired
       partition: the packer's output register carried chain data during
       the shift, and the bench's result monitor read it as beats

Sizing
------

``CHANNELS`` is 4 in release 2.0, which the MCU needs for eight axes with
a motor-side and a load-side encoder each. Releases 1.0 and 1.1 had
``CHANNELS`` = 3, the accepted value whose partition lay nearest the
estimate of 25,000 cells at the first synthesis, because the partition with
four channels placed at 80.6% of its core and four such partitions would
have needed about 7.9 mm2. Release 2.0 keeps four channels within the same
targets by recovering area, as the area plan sets out.

The trial synthesis at four channels, with the restricted cell list and the
slow Liberty, before scan, gave the figures below (run record Trial
synthesis at sixteen channels).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area, macros excluded (um2)
   * - ``enc_part``
     - 41,219
     - 6,256
     - 636,022
   * - ``enc_top``
     - 11,597
     - 2,885
     - 216,777

Area
----

A partition's five macros cover 348,604 um2 (four instruction SRAMs of
49,488 um2 and the frame buffer of 150,650 um2, from the kit's LEF views).
The locked goals hold the partition's die within 1,510,000 um2 and the
top's within 7,000,000 um2. The Area plan for sixteen channels derives the
outline from them (section Outline): a partition core of 2,229 sites by
364 rows (1,069.92 x 1,375.92 um) in a die of 1,080.48 x 1,391.04 um, and
a top of 4,472.16 x 1,564.92 um. At 66% utilization, counted as standard
cells and macros over the core, the core holds

   0.66 x 1,472,124 - 348,604 = 622,998 um2

of routed standard cells, scan flops, clock tree, repair, hold and tie
cells included. Release 1.0 grew by 23.7% from synthesis to the routed
partition (scan flops at 14.5 um2 a register, and 8.6% for the tree,
repair and hold), so the RTL as it stands would route at about
781,000 um2, 158,000 um2 (25%) over. The area plan states the gap per unit
and the changes that close it without cutting a function, the line rate,
the one-cycle branch path or the bound of six cycles from pin to branch.

Floorplan
---------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
     - Orientation
   * - Instruction SRAMs of channels 0 and 1
     - stacked on the west edge from the south, channel 0 lowest, 10 um apart
     - R90, pins east
   * - Instruction SRAMs of channels 2 and 3
     - stacked on the east edge from the south, channel 2 lowest, 10 um apart
     - R270, pins west
   * - Frame buffer
     - north-east corner
     - R0, pins south
   * - Packer and store queues
     - south of the frame buffer's pins
     -
   * - Channels 0 and 1, channels 2 and 3
     - between the columns, each beside its SRAM's pin edge
     -

The macros' signal pins lie on one long edge (the south edge in the LEF
view), so R90 turns them east and R270 west, toward the logic in the
centre. Each column is 2 x 416.64 + 10 = 843.28 um tall in a core of
1,086.24 x 1,409.94 um, so the frame buffer in the north-east corner
leaves 1,409.94 - 843.28 - 219.77 = 346.89 um above the east column. With
20 um keep-outs beside the columns, the logic between them is
1,086.24 - 2 x 118.78 - 2 x 20 = 808.68 um wide.

Each channel's branch path stays beside its SRAM's pin edge and crosses no
macro. The address pins lie near the middle of that edge, so IR and the
next-address mux are placed there. The channel's synchronizer is placed next
to its sequencer rather than at the pin, because the pin-to-stage-1 wire is
asynchronous and costs no cycle, while stage 2 feeds the branch path. The
encoder pins of channel c take the c-th quarter of the south edge between
the columns, counted from the west. Channels 1 and 3 stand beside the upper
SRAMs, so their encoder wires run south past channels 0 and 2. Their
outputs come from registers and their inputs are asynchronous, so the
longer wires cost no cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north, west of the frame buffer
     - clocks, resets, scan controls, ``part_id``, ``start_i``, ``tbase_i``, ``res_*``, ``pos_*``, ``irq_o``
     - 166
   * - south, under their channels
     - ``enc_*``
     - 16
   * - west, above the column
     - ``ring_in_*``, ``scan_in``
     - 59
   * - east, between the column and the frame buffer
     - ``ring_out_*``, ``scan_out``
     - 59

The north pins share the 366 um west of the frame buffer, about 2.2 um
apart. Each ring or scan input on the west edge stands at the same height as
its output on the east edge, 1.26 um apart, just below the frame buffer's
keep-out, so that a hop between neighbouring partitions is a straight wire
across the channel. The partition routes on Metal1 to Metal5 and TopMetal1.

The recovered partition places at 63% of its core and routes at 64.8%
(run ``recovery-16``). The placement density is kept at 0.70: the cells
then spread over most of the area between the columns and leave the empty
rows along the south edge and beside the frame buffer to the port buffers
and the tree, and global routing ends with no overflow (858 gcell edges
above the adjusted capacity, each with free tracks). The keep-outs stay at
20 um beside the columns and 10 um above and below each memory, which holds
the SRAMs' pin escapes and their hold buffers, and the supply grid stays as
it was sized for the outline, since the drop at this density is far below
its budget (section Power grid).

Top outline
~~~~~~~~~~~

The partitions stand 20.16 um above the south edge, 19.2 um from the west
and east edges, with plain 15.36 um channels between them and a 15 um
channel between them and the strip. Each band is as wide as what runs in it
needs, and the Area plan for sixteen channels derives the outline from that
and the two locked goals (section Outline): a die of 4,471.68 x 1,564.92 um
(6,997,821 um2, 2.86 to 1) with a strip of 25 rows, in which the top's
routed cells stand at about 74%. Three to one would need partitions 1.22
times as tall as wide for the same area and would leave less room for the
partition's cells, so the outline follows the partitions and the strip.
The top's pin order (``flow/enc_top/pin_order.tsv``, made by
``make pin-order`` from the outline and the partition's abstract) places
207 pins on the north edge and 104 on the south.

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - What runs in it
   * - south edge to the partitions
     - 20.16 um
     - two rows of encoder port buffers, the pins' jogs, ``trig_i`` and
       ``tbase_i`` spread from their pins to the middle channel
   * - west edge to ``u_part0``, ``u_part3`` to east edge
     - 19.2 um
     - ``ring_in_*`` or ``ring_out_*`` with scan, 59 wires down from the
       strip, and a 10 um supply pair
   * - between ``u_part1`` and ``u_part2``
     - 15.36 um
     - ``trig_i`` and ``tbase_i``, 40 wires up to the strip, the ring and
       scan hops straight across, and a 10 um supply pair
   * - between the other neighbours
     - 15.36 um
     - the ring and scan hops straight across, and a 10 um supply pair
   * - partitions to strip
     - 15 um
     - the partitions' north pins, 4 x 166, entering the strip

Over the partitions the top has only TopMetal2, which carries power, so
all signals of the top run in the channels and the strip.

Power grid
----------

Static IR drop is limited to 3% per rail for the whole engine. The drops of
the two levels add, because a partition's supply pins sit at the voltage of
the top's grid above them, so the limit is shared out as 2.0% inside a
partition and 1.0% at the top (2.0 + 1.0 = 3.0). The partition takes the
larger share because its current reaches the cells through thin Metal1 rails
(0.135 ohm/sq) and its grid carries the SRAM currents, while the top's share
covers only thick TopMetal2 (0.0145 ohm/sq) over short runs to the partition
pins.

In a partition, the cells' Metal1 rails join vertical TopMetal1 straps
through via stacks, and the TopMetal1 straps are the partition's supply
pins. The rotated instruction SRAMs' Metal4 supply pins run east to west,
parallel to Metal5, so they are joined from the TopMetal1 straps above them
through via stacks. The frame buffer's upright Metal4 pins are crossed by
horizontal Metal5 straps, which are tied to TopMetal1.

At the top, horizontal TopMetal2 straps cross the partitions' TopMetal1 pins
and the strip's TopMetal1 straps, and they are the top's supply pins. A
TopMetal2 line wider than 5 um must keep 5 um from a neighbour that runs
beside it for over 50 um (the kit's TM2.bR), in straps and rings alike. The
straps are kept at 4 um wide, so the rule does not arise between them.

Clock plan
----------

The top's ``clk`` tree starts at the north-edge pin and drives the four
partitions' clock pins and the strip's registers, balanced to the
partitions' insertion delay so that registers on both sides of a partition
port see the same arrival. ``ring_clk`` has a separate tree in each level.

In a partition the tree drives the channel clock gates, the SRAM clock pins
and the other registers. The frame buffer's clock pin must not arrive later
than its port B capture registers, because a late SRAM clock comes straight
off the 0.6 ns of slack on that read path. Each instruction SRAM's clock is
balanced to its IR and to the registers of its branch path, since skew
either way is taken from the read path or the branch path. A synchronizer
and its scan neighbours share a clock leaf.

Budgets
-------

The budgets are at the slow corner. Access times are the kit's Liberty
values at a load of about 5 fF.

SRAM read paths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Access
     - OCV 5%
     - Uncertainty
     - Setup and wire (estimate)
     - Total of 8.0 ns
   * - instruction SRAM to IR
     - 5.2
     - 0.26
     - 0.25
     - 0.4
     - 6.1, slack 1.9
   * - frame buffer port B to its capture register
     - 6.6
     - 0.33
     - 0.25
     - 0.2
     - 7.4, slack 0.6

IR spreads along the SRAM's data pins, which costs wire. The port B capture
register sits at the pins, and no logic may be added before it.

Branch path
~~~~~~~~~~~

From IR or synchronizer stage 2 to ``A_ADDR``:

   8.0 - 0.25 (uncertainty) - 0.45 (IR clock to output) - 0.12 (``A_ADDR``
   setup) - 0.35 (5% OCV) = 6.8 ns

for logic and wire. At about 0.3 ns a level at the slow corner (estimate),
20 levels take 6.0 ns and leave 0.8 ns for wire. No hold cell may be placed
after the next-address mux.

Pin to branch
~~~~~~~~~~~~~

The bound is six cycles, counted in clock edges from the pin change to the
edge that ends the first instruction of the branch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E1
     - synchronizer stage 1 takes the pin change
   * - E2
     - synchronizer stage 2 holds it, which is the received bit
   * - E3
     - the SRAM latches the branch target chosen by the instruction in IR
       from stage 2 and the match results
   * - E4
     - IR holds the first instruction of the branch
   * - E5
     - that instruction's results, such as an output register, are written
   * - E6
     - margin for a change inside stage 1's setup window or a metastable
       stage 1, which is captured one edge late

The nominal chain is five edges, and a late capture makes six. No stage may
be added between the pin and E5. A write to an encoder output by the first
instruction of the branch shows at the port at E5, and the testbench
measures the bound there with the input's phase swept across a whole clock
cycle.

Hold on SRAM inputs
~~~~~~~~~~~~~~~~~~~

The SRAMs need 0.85 to 0.97 ns of address hold at the slow corner and about
0.35 ns at the fast corner. A flop and a mux deliver about 0.45 ns at slow,
so each functional SRAM input needs about 0.4 ns more, plus the 0.05 ns hold
uncertainty. The longest delay cell left in the list,
``sg13g2_dlygate4sd3_1`` (16.33 um2), gives 0.54 to 0.66 ns at slow and
0.24 to 0.29 ns at fast for small loads, so one per input is enough at both
corners.

A partition has 4 x (8 + 32 + 3) + (9 + 32 + 2) + (9 + 2) = 226 functional
SRAM inputs (address, data and enables, with write masks and BIST tied).
One delay cell each is 226 x 16.33 = 3,690 um2, or 0.6% of a cell budget of
about 620,000 um2 (section Area). The 2% limit is about 12,400 um2 (about
760 delay cells), which leaves about 8,700 um2 for synchronizer and scan
paths.

On ``A_ADDR`` the delay goes on the short data legs ahead of the next-address
mux (branch target, incremented and held address), whose maximum delay is
small. The select leg through the condition select is long in both minimum
and maximum and gets none.

