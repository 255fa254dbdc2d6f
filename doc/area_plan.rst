Area plan for sixteen channels
==============================

At sixteen channels a partition holds four 256 x 32 program memories and
the 512 x 32 frame buffer beside the logic of four channels, the frame
buffer control, the packer and the ring node. The outline is fixed by the
locked goals (``signoff/enc_top.limits.toml`` and
``signoff/enc_part.limits.toml``), a top die of at most 7,000,000 um2 and a
partition die of at most 1,600,000 um2, by the width that each band around
the partitions needs, and the partition closes at 66% utilization, counted
as standard cells and macros over the core. The present RTL routes at
73.1% in that outline (run ``outline-16b``). The changes below keep every
function, the line rate of all sixteen channels at 16 Mbit/s, the one-cycle
branch path and the bound of six cycles from pin to branch, and bring the
routed partition to about 643,600 um2, 2.8% under what the outline holds at
66% (section Total). Three of them come with rules in the interface
specification: F2's rule for ``CTL POS`` after a commit that sends a
position, and the dispatch rules after match-table and ``MATCH_MASK``
writes that M2 and M3 need. The RTL is not changed here.

Outline
-------

Top
~~~

The four partitions stand side by side 20.16 um above the south edge and
19.2 um from the west and east edges, with plain 15.36 um channels between
them. The top's own logic fills a strip of 25 rows along the north edge,
above a 15 um channel over the partitions. Each band is sized from what runs
in it in the routed layout (run record Outline sized from its bands):

.. list-table::
   :header-rows: 1

   * - Band
     - Width
     - Sized by
   * - south edge to the partitions
     - 20.16 um
     - two rows of encoder port buffers below the partitions' 4.8 um keep-out
   * - west and east edges
     - 19.2 um
     - 59 ring and scan legs on Metal2 and Metal4 (59 of 80 tracks) beside a
       10 um supply pair, 2 um from the partition
   * - channels between the partitions
     - 15.36 um
     - a 10 um supply pair with 2 um to each partition, the hops straight
       across, and in the middle channel 40 wires of ``trig_i`` and
       ``tbase_i`` (41 of 64 tracks); 32 tracks, so the partitions stay on
       the top's grid
   * - channel under the strip
     - 15 um
     - the partitions' 4 x 166 north pins entering the strip
   * - strip
     - 25 rows
     - the top's routed cells, 309,072 um2, at 73.3% with no global route
       overflow and the top's worst path at +0.58 ns

For partitions w wide and h tall the die is

   W = 2 x 19.2 + 4w + 3 x 15.36 = 4w + 84.48, rounded up to the 0.48 um site,

   H = 20.16 + h + 15, up to the next row, plus 25 rows of 3.78 um and the
   7.56 um above them.

Narrower bands were tried and failed. Side bands of 15 um left no room for a
supply pair inside the core and clear of the partition, and with the
partition's 4.8 um keep-out around its grid no pair fitted in a channel, so
the south band's rails were cut off. The strip was not tried below 25 rows.
Each 5 um of side band costs the partition about 2,200 um2 of cells, each
strip row about 2,700 um2.

Partition
~~~~~~~~~

The die is the core with 5.28 um at the west and east edges and 7.56 um at
the south and north edges for the pins, as in release 1.0
(``flow/enc_part/setup.tcl``), which keeps the die on the site and row
grid. Within the top's goal, with the partition between 1.25 and 1.35 times
as tall as wide and the top about 2.86 times as wide as tall, the largest
core is 2,263 sites by 373 rows. A top of three to one would need
partitions 1.22 times as tall as wide and would leave about 2,000 um2 less
for cells.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
     - Goal (um2)
   * - partition core, 2,263 sites by 373 rows
     - 1,086.24
     - 1,409.94
     - 1,531,533
     -
   * - partition die, 1.299 times as tall as wide
     - 1,096.80
     - 1,425.06
     - 1,563,006
     - 1,600,000
   * - top die, 2.86 times as wide as tall
     - 4,471.68
     - 1,564.92
     - 6,997,821
     - 7,000,000
   * - strip, 25 rows
     - 4,462.08
     - 94.50
     - 421,667
     -

The top's die is 2,179 um2 short of its goal, and one more row in the
partition or the strip would break it. The partition's goal of 1,600,000 um2
is not reached, because the top's goal binds first.

The macro areas come from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per partition (um2)
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 49,488
     - 4 x 49,488 = 197,954
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 150,650

At 66% the core holds

   0.66 x 1,531,533 - 348,604 = 662,208 um2

of standard cells after routing, scan flops, clock tree, repair, hold and
tie cells included. The macros fit as the floorplan places them. Each
column of two memories, turned R90 on the west edge and R270 on the east,
is 2 x 416.64 + 10 = 843.28 um tall, and the frame buffer in the north-east
corner leaves 1,409.94 - 843.28 - 219.77 = 346.89 um above the east
column. Between the columns, with 20 um keep-outs, the logic has
1,086.24 - 2 x 118.78 - 2 x 20 = 808.68 um of width. The 166 north pins
share the 366 um west of the frame buffer, 2.2 um apart.

Estimate and shares
-------------------

The routed partition is estimated as its synthesized area, plus 14.5 um2
for each register that becomes a scan flop, plus 8.57% of the synthesized
area for the clock tree, repair, hold and tie cells, which is what release
1.0 added between its synthesis and its routed layout (run record). For the
trial synthesis that is 781,221 um2, 119,013 um2 over the budget. The
routed trial at this outline measured 776,064 um2 (run ``outline-16``), with
the macros' tie cells already shared (4,239 um2 less than one tie cell a
pin).

Each unit's share of the budget is taken in proportion to its own estimate,
84.77% of it, and every unit starts 18% over. The units are those of the run
record, whose figures come from a synthesis with the modules kept, scaled
to the flat total.

.. list-table::
   :header-rows: 1

   * - Unit, whole partition
     - Registers
     - Synthesized (um2)
     - Routed estimate (um2)
     - Share (um2)
     - Gap (um2)
   * - sequencers
     - 1,272
     - 145,765
     - 175,256
     - 148,557
     - 26,699
   * - line units
     - 664
     - 51,647
     - 65,190
     - 55,259
     - 9,931
   * - CRC units
     - 132
     - 23,944
     - 27,672
     - 23,456
     - 4,216
   * - match tables
     - 1,716
     - 204,224
     - 244,584
     - 207,324
     - 37,260
   * - channel registers
     - 780
     - 76,904
     - 94,042
     - 79,715
     - 14,327
   * - frame buffer control
     - 1,105
     - 94,442
     - 117,622
     - 99,703
     - 17,919
   * - packer
     - 256
     - 18,914
     - 24,060
     - 20,395
     - 3,665
   * - ring node
     - 279
     - 21,670
     - 27,357
     - 23,189
     - 4,168
   * - partition's own logic
     - 52
     - 4,354
     - 5,438
     - 4,610
     - 828
   * - partition
     - 6,256
     - 641,864
     - 781,221
     - 662,208
     - 119,013

The top's routed cells, 309,072 um2, fill its 25 strip rows to 73.3%
(run ``outline-16``), and the top has no utilization target. No change
below reaches it.

Recovery
--------

Most of the excess lies in registers that are written rarely and held in
every other cycle, and in copies of registers that another unit already
holds. A held register costs its flop and the multiplexer leg that keeps its
value. Where a bank of such registers is loaded by one enable, the plan
puts it behind a clock gate of its own (``enc_clock_gate``, on
``sg13g2_slgcp_1``, 30.8 um2, forced on by ``scan_en`` like the channels'
gates), and its registers load their data with no hold leg. The kit has no
memory small enough for these banks (its smallest two-port memory,
64 x 32, is 52,621 um2), the match table compares all its entries in every
cycle, and the cell list has no latch, so the banks stay flops.

Every change below was synthesized on a copy of the RTL, flat, with the
flow's library, cell list, constraints and register rules, and with three
seeds, because a seed moves the partition by up to 0.7% of its area and a
path's slack by up to 1.5 ns. The changes were applied one after another in
the order of the table in section Total, and each saving is the mean change
in synthesized area, credited as below. Only the scan chains (T1), the tie
cells and the new gates' tree buffering are arithmetic.

A saving does not take the whole growth of 8.57% with it. Of that growth,
the clock tree takes 2.64%, timing repair and port buffers 3.48%, hold cells
1.50% and tie cells 0.91% (run record, section Growth to the routed
layout). Hold and tie cells sit at the SRAM inputs, synchronizers, scan
paths and tied macro pins, and the tree serves every register that is left,
so none of them shrinks with the logic. A change's routed saving is its
synthesized saving plus 3.48%, plus 14.5 um2 of scan flop and 2.54 um2 of
clock tree (release 1.0's 12,303 um2 over 4,847 registers) for each register
that it removes. The routed trial layout at sixteen channels (run
``trial-16b``) shows shares close to these, 2.56%, 3.66%, 1.29% and 0.80% of
its synthesized area.

New clock gates add tree buffering that the estimate does not hold. In the
trial layout a leaf of the tree drives at most eight pins, and the tree has
0.19 buffers for each sink at 14.0 um2 a buffer (1,162 buffers of
16,273 um2 for 6,262 sinks). A bank of N registers behind a gate of its own
then takes ceil(N / 8) leaves where the shared tree needed N / 8, and its
gate is one more sink above them. For the 164 gates of the planned changes
that comes to about 110 buffers, or 1,561 um2 (estimate).

Sequencer
~~~~~~~~~

Every register of the sequencer is state that the specification names or
a condition that the branch path takes from a register.

.. list-table::
   :header-rows: 1

   * - Registers, one channel
     - Bits
     - Needed for
   * - ``ir``
     - 32
     - IR
   * - ``last_addr``, ``pc``
     - 16
     - the fetch address held in a wait, ``STATUS.PC``
   * - ``running``, ``fetch_valid``, ``ir_valid``
     - 3
     - the fetch state
   * - ``r[0]`` to ``r[3]``, ``r_zero``, ``r_one``
     - 72
     - ``R0`` to ``R3``, their zero conditions and ``DJNZ``
   * - ``timer``, ``timer_zero``
     - 17
     - ``TIMER`` and its condition
   * - ``tx``, ``rx``
     - 96
     - ``TX``, ``RX``
   * - ``ts``, ``pos``
     - 80
     - ``TS``, ``POS``
   * - ``trig``, ``irq``
     - 2
     - ``TRIG``, the ``IRQ`` pulse

The multiplexers are the hold legs of ``ir``, ``r``, ``tx``, ``rx``,
``ts`` and ``pos``, the nine-source ``STORE`` mux of 32 bits, and the
position format logic (a 48-bit prefix parity, a 48-bit shifter and the
Gray decode), which synthesizes to about 7,400 um2 a channel. The format
logic finishes in the cycle of ``CTL POS``, and channels started by one
trigger run ``CTL POS`` in the same cycle. Each channel therefore keeps its
own.

S1 puts ``ir``, each of ``r[0]`` to ``r[3]`` with its two flags, ``ts``,
``pos``, ``rx`` and each half of ``tx`` behind a clock gate, ten gates a
channel. ``ir`` then loads the memory's output with no logic in between.
``timer`` keeps its multiplexer, since it changes in every cycle while it
counts.

Line unit
~~~~~~~~~

The line unit holds the synchronizer (2 bits), ``rx_last``, the generator's
``active``, ``armed``, ``level`` and ``virtual_clock``, ``phase`` (16),
``edges_left`` (9), ``gen_idle``, the three pin registers, ``tick``,
``launch`` and the delay line ``edge_line`` (128). All are needed. The
delay line keeps one bit for each cycle of the 128-cycle span, and a list of
edge times would take more bits, because a program may restart the
generator and make sample edges a cycle apart. Beside the 128-way tap, the
line has an AND on every stage that empties it while the channel is
stopped.

L1 lets the line run and drops ticks of edges made before the start by an
8-bit count of cycles since the start (``since_start`` and
``was_running``, 9 registers). Such edges reach the tap within ``DELAY``
cycles of the start, and edges of the new run do not. The count must be
cleared while the channel is stopped. As first written it was not, and a
compare of the line unit against the present one gave a stale tick in the
first instruction's cycle after a channel restart. With the count cleared
the ticks are the same (30 seeds of the compare).

A line unit that replays the generator's edges ``DELAY`` cycles later from a
second accumulator and edge count, with one waiting start, in place of the
128-bit line, was built and measured. It saves 11,970 um2 in synthesis
(14,660 um2 in one routed run) and 372 registers, and matched the present
unit over 30 million compared cycles. It needs two new program rules: two
leading edges at least ``DELAY`` cycles apart, and no write of ``RATE``,
``DELAY`` or ``LINECFG`` while an edge is in flight. The asynchronous
program keeps the first only while ``DELAY`` stays under about 72 cycles,
so the rule would take away the 1 us of cable delay that the requirements
give every protocol. It is not taken.

CRC unit
~~~~~~~~

``crc`` (32) and ``crc_ok`` (1) are the specification's ``CRC`` and
``CRC_OK``, and its logic is the width mask, the feedback select, the
bit-serial update and the check. Its settings are counted with the channel
registers. The unit keeps its 5,604 um2 over its share.

Match table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers, one channel
     - Bits
     - Needed for
   * - ``enable``, ``dest``, ``value``
     - 16 x 25
     - the 16 entries (``EN``, ``TARGET``, ``VALUE``), cleared by ``rst_n``
   * - ``result_now``, ``result_zero``, ``result_one``
     - 3 x 9
     - the first hit for ``RX`` as it stands and one bit ahead, each with
       its 8-bit target
   * - ``shifted``, ``shifted_bit``
     - 2
     - the choice after a shift

The 400 entry bits are needed, and each has a hold leg that decodes the
write and the entry number. Behind them lie a 25-bit 16-way read mux, two
compare arrays (16 compares of 16 bits with ``RX``, and 16 of 15 bits one
bit ahead) and three 16-way first-hit trees that carry the 8-bit target.

M1 makes the entries a register file. Each entry gets a clock gate enabled
by a ring write to its number, and its 25 bits load the ring's write data
directly.

M2 registers the number of the first hitting entry with its hit flag,
5 bits, in place of the 9-bit hit and target, and reads the target with a
16-way mux after the choice between the three results. The results shrink
from 27 to 15 registers, and each of the three trees carries 5 bits in
place of 9. A target that a ring write changes after the compare is read
new, so in the two cycles after a table write a hit that the old entry
decides may give the new target, which the interface specification now
allows (section Match table). The choice between the results is made by IR
decode and, in a receive and dispatch, by synchronizer stage 2, so the mux
(four levels of ``sg13g2_mux2_1``) lands on the IR to ``A_ADDR`` and
stage 2 to ``A_ADDR`` paths. In synthesis these paths lose 0.55 and
0.48 ns. A routed trial of the planned set with M2 (section Timing) put
all eight paths of the four channels within the branch path's 6.8 ns, the
worst at 6.21 ns and +1.10 ns, 13 to 20 logic cells deep. M2 is taken.

M3 keeps one compare array that looks a bit ahead, in place of two, on top
of M2. A ring write to the table or to ``MATCH_MASK`` marks the look-ahead
results stale, and in a refresh cycle the array compares ``RX`` as it
stands into ``result_now``. No refresh comes right after a shift, an
``RXCLR`` or another refresh, or while a ``WAIT`` with RXB = 1 is in IR,
whose shift reloads ``result_now``. The look-ahead results are then never
more than two cycles old, and writes in consecutive cycles are each served.
A ``SET`` of ``MATCH_MASK`` compares with the new mask from IR in its own
cycle, and its result either waits a cycle in ``result_staged`` or the
array looks ahead and refreshes next. The array's choice between looking
ahead and refreshing comes from registers only (``rx_wait`` and
``mask_set``, now registered in the sequencer), never from the shift of the
same cycle, so the event select stays off the compare path. It costs 11
registers a channel.

After a write takes effect at the edge that ends cycle W, a dispatch sees
either entry in W + 1 and W + 2 and the new one from W + 3 at the latest,
within the two cycles that the specification allows. When the write comes
in a shift cycle, a dispatch in W + 2 can still see the old entry, because
``result_now`` then comes from the look-ahead of cycle W. Only in the cycle right after a ``SET`` of
``MATCH_MASK``, where programs must not dispatch, does it differ from the
rule before it: a receive and dispatch may use either mask there, and a
dispatch there may see an old entry three cycles after a ring write, which
the interface specification now allows. The design rests on three rules
that the specification already gives: no shifts in consecutive cycles, a
receive wait ends only by a shift or a stop, and the ring writes
``MATCH_MASK`` only while the channel is stopped.

A random compare of the channel's sequencer and match table against a
reference model of the rule ran 30 million cycles with 6.65 million
dispatches and found none outside the rule. It met a ring write after a
ring write 4.8 million times, a ring write and a ``SET`` of ``MATCH_MASK``
in either order or in one cycle about 630,000 times each, a ring write in a
shift cycle 804,000 times and one right after ``RXCLR`` 314,000 times. The
earlier single array failed 11,419 times in 2 million cycles. M3 saves
19,530 um2 in synthesis and takes the match compare from +2.96 to +0.99 ns
(worst seed +0.55 ns). It is taken. Routed with the whole set (run
``set-16``), its worst compare has +0.829 ns. The bounded proof of the match
table, with its ports adapted, fails on this design when ring accesses come
two cycles apart (design review A17), which the crossing's handshake rules
out. The recovery's match table must pass the proof with the specification's
spacing of ring accesses as an assumption.

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers, one channel
     - Bits
     - Needed for
   * - ``rate``, ``delay``, ``line_config``
     - 27
     - ``RATE``, ``DELAY``, ``LINECFG``
   * - ``crc_poly``, ``crc_init_value``, ``crc_xor``, ``crc_width``
     - 102
     - ``CRC_POLY``, ``CRC_INIT``, ``CRC_XOR``, ``CRC_WIDTH``
   * - ``match_mask``
     - 16
     - ``MATCH_MASK``
   * - ``ring_write``, ``ring_addr``, ``ring_wdata``
     - 41
     - not needed, copies of the ring node's ``core_write``,
       ``core_addr[7:0]`` and ``core_wdata``, which hold until the access
       is done
   * - ``ring_access``, ``start_held``, ``stop_pending``
     - 3
     - the program access and starts and stops
   * - ``access_phase``, ``access_read``, ``read_phase``, ``reg_done``,
       ``reg_error``, ``overflow_clear``
     - 6
     - the answers to the ring

The settings are written by the ring and by ``SET``, with a hold leg on
each bit. The 20-source, 32-bit read mux is the readback that the
specification asks for. A trial without any readback showed the channels'
read muxes and the match tables' read muxes at about 35,400 um2 a
partition, and none of it can go.

C1 drives the program memories' pins from the ring node's own request
registers (``core_write``, ``core_addr`` and ``core_wdata`` in
``enc_ring_cdc``), which lose their asynchronous reset for that, and
removes the copies in every channel, 164 registers a partition. The four
memories then share one source for their address and data pins.

C2 puts the settings in ten clock-gated banks (``RATE``, ``DELAY``, the two
16-bit halves of ``CRC_POLY``, ``CRC_INIT`` and ``CRC_XOR``,
``CRC_WIDTH`` and ``MATCH_MASK``). Each takes the ring's data when the
channel is stopped and the immediate of ``SET`` otherwise. ``LINECFG``
stays a plain register.

Frame buffer control
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Needed for
   * - ``entry_kind``, ``entry_data``
     - 4 x 4 x 34
     - the four-entry store queue of each channel
   * - ``write_index``, ``read_index``, ``count``
     - 4 x 7
     - the queues
   * - ``bad``, ``length``, ``occupancy``, ``overflow``, ``frame_open``,
       ``stopping``
     - 4 x 20
     - the open frame and the region's room
   * - ``seq``
     - 4 x 16
     - ``SEQ``
   * - ``write_ptr``, ``header_ptr``, ``written_open``, ``frames``,
       ``served_good``
     - 4 x 24
     - the regions and committed frames
   * - ``pos_held``, ``pos_hold``
     - 4 x 49
     - a position waiting for ``pos_*``, as ``POS`` stood at the commit
   * - ``after_grant``, ``a_write``, ``a_addr``, ``a_wdata``
     - 46
     - the port A arbiter and the memory's pins
   * - ``pos_valid_o``, ``pos_chan_o``, ``pos_data_o``
     - 51
     - outputs from registers

The queue depth is needed. Four channels storing in lockstep at the burst
limit fill the last channel's queue before its first entry is written. The
queue entries and ``pos_hold`` are held registers with a write and hold leg
on each bit.

F1 gives each queue entry (34 bits) and each ``pos_hold`` a clock gate,
20 gates a partition.

F2 removes ``pos_hold`` and sends each position from the channel's own
``POS`` when its turn comes. The sender sends one position a cycle, lowest
channel first, and under the burst limit the three other channels push at
most 12 entries in 16 cycles. A position therefore leaves within 16 cycles
of its commit. In place of the copy the specification then gives programs a
rule, that no ``CTL POS`` runs in the 16 cycles after a ``COMMIT`` with
IMM[8] = 1. In the microcode's programs the next ``CTL POS`` comes a whole
frame after the ``COMMIT``, and the testbench passed with this change. The
rule stands in the interface specification (section Store queue, frame
buffer and frames, Positions), the assembler refuses a program that breaks
it where it can follow the program's paths, the model stops on one, and
the testbench checks it in every run.

Packer
~~~~~~

The packer holds ``read_data`` (32, the capture register at port B's pins),
``held_word`` (32, a frame word that a ring read has to pass),
``low_word`` (32, the even payload word waiting for its pair), the output
registers (66), port B's pins (10), ``read_ptr`` (4 x 7) and 56 bits of
state. ``low_word`` is not needed. P1 writes the even word into the low half
of ``res_data_o`` while ``res_valid_o`` is 0, and the odd word completes
the beat. When the output still holds the previous beat, the even word
waits in ``held_word``, as a frame word does now. With ``res_ready_i`` at 1
a frame still takes the packer 4L + 7 cycles.

G1 puts the packer's held word and its output beat, and the ring node's
pending request, behind clock gates of their own. It saves 1,547 um2 in
synthesis, and the testbench caught each of three wrong enables (the held
word never loaded, the low half never loaded, a request loaded while
busy).

Line rate
~~~~~~~~~

F1, F2 and P1 change the store queues, the position sender and the packer.
The testbench's sustained workload triggers every 1,000 cycles and does not
load them at the worst case of the design plan (section Rate at sixteen
channels). The testbench therefore has a worst-case rate run, which must
pass on the changed RTL, with all sixteen channels
running the SSI program at the reference model's shortest period of
226 cycles, first with ``res_ready_i`` held at 1 and then with stalls on it.
It passes when ``OVERFLOW`` stays 0 on every channel, no ``SEQ`` is skipped,
and with ``res_ready_i`` at 1 every frame takes the packer 4L + 7 = 23
cycles.

Ring node
~~~~~~~~~

The node holds the ring's output register (51), the pending request (53),
the crossing's ring side (40, ``ring_rdata`` among them), its core side
(88) and the core side's answer (47, ``core_rdata`` among them). The
crossing's ``response_data`` (32) copies ``core_rdata``, which in the
partition changes only when a request is taken or answered, and so holds
from the end of one request to the next. R1 removes it in the partition,
and ``ring_rdata`` takes ``core_rdata`` when the acknowledge arrives.
``core_rdata`` and ``response_error`` have no reset, so a core reset in
between leaves the answer whole until the ring side sees the reset through
``core_ready``.

The top's register block loads its ``core_rdata`` in every cycle from live
registers (``TRIG_TS``, ``SNAP_*``, ``IRQ_STATUS``), and there the copy is
what holds the answer still while the ring side samples it, as the
crossing's timing exception assumes. The top's crossing therefore keeps
``response_data``, and a parameter of ``enc_ring_cdc`` selects it for each
level.

Partition's own logic and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers ``start_i`` (4) and ``tbase_i`` (32) on entry and
holds the clock enables (12) and two reset synchronizers (4), all needed.
In the top the trigger (``trig_ts``, 8 x 32, with 64 bits of inputs and
starts), the snapshot (``last_pos`` and ``SNAP_POS``, 2 x 16 x 48, with
``SNAP_TS`` and ``SNAP_SEQ``), the merge (two-beat skid buffers,
4 x 2 x 65, and the output), the interrupts (32) and the registers
(``START_SEL`` 16 x 4 among 131) hold what the specification names. The top
is not changed, and its cells fill 73.3% of the strip.

Scan
~~~~

T1 would leave the match tables' entries, 1,600 flops a partition, out of
the scan chains as plain ``sg13g2_dfrbpq_1``, 14.5 um2 less each, and it is
not counted. In shift the entries' clock gates are forced on by
``scan_en``, and every entry takes the ring's write data
(``core_wdata[24:0]``) at each shift edge, so after a load all 64 entries of
a partition hold the same value. One capture edge writes at most one entry
of a channel. With single-capture patterns every enabled entry then hits or
none does, and stuck-at faults in the compares of entries 1 to 15, the
first-hit trees and the target legs cannot be seen. T1 can be counted when
a fault simulation of the match table, with patterns of at least two
capture cycles that load the entries from the ring node's registers, shows
its stuck-at coverage no lower than with the entries on the chains, and a
scan shift simulation shows what the entries hold after a load. The flow
has no tool for such patterns yet.

Timing
~~~~~~

The slack below is synthesis' estimate with ideal clocks, the mean of
three seeds, in ns. The columns M1 to L1, With F2 and With F2 and M2 were
drawn from the copies of this plan's first version, which, as found later,
also held M2 and M3, so they are not of the sets that they name. The last
column is of a copy rebuilt change by change.

.. list-table::
   :header-rows: 1

   * - Path
     - Trial synthesis
     - M1 to L1
     - With F2
     - With F2 and M2
     - With F2, M2 and M3
   * - branch path, ``ir`` to the program memory's ``A_ADDR``
     - +2.60
     - +2.90
     - +2.85
     - +2.30
     - +2.18
   * - branch path, synchronizer stage 2 to ``A_ADDR``
     - +3.33
     - +3.73
     - +3.78
     - +3.30
     - +3.09
   * - match result to ``A_ADDR``
     - +4.44
     - +4.37
     - +4.45
     - +4.21
     - +3.94
   * - frame buffer port B to ``u_packer.read_data``
     - +0.64
     - +0.64
     - +0.64
     - +0.64
     - not read
   * - ring node read, into ``u_ring.core_rdata``
     - +1.34
     - +1.41
     - +1.68
     - +1.85
     - not read
   * - match compare, into the result registers
     - +0.22
     - +0.26
     - +0.38
     - +2.96
     - +0.99

No planned change touches the branch path's logic, the synchronizer, the
condition select or the number of stages between pin and branch, and none
stalls a sequencer. In synthesis the branch path's worst path in each draw
was 17 to 19 cells deep in the trial synthesis, 16 to 22 with M1 to L1 and
18 to 23 with M2, against the design plan's 20 levels. The frame buffer's
read path keeps its capture register at the pins and is unchanged. With M3
the match compare keeps +0.99 ns in synthesis (+0.55 ns in the worst seed),
and its routed slack is still to be seen.

The planned set with M2 was taken through the layout flow in the outline of
run ``trial-16b`` (one run). The branch paths at the slow corner, routed,
with the hold cells that repair put in front of the next-address mux
counted among the cells:

.. list-table::
   :header-rows: 1

   * - Channel
     - ``ir`` to ``A_ADDR``: cells (logic), logic and wire, slack
     - Stage 2 to ``A_ADDR``: cells (logic), logic and wire, slack
   * - 0
     - 21 (19), 6.13 ns, +1.56 ns
     - 19 (17), 5.36 ns, +2.31 ns
   * - 1
     - 18 (15), 6.14 ns, +1.44 ns
     - 16 (13), 5.42 ns, +2.27 ns
   * - 2
     - 19 (17), 6.11 ns, +1.48 ns
     - 17 (15), 5.17 ns, +2.62 ns
   * - 3
     - 23 (20), 6.21 ns, +1.10 ns
     - 21 (18), 5.53 ns, +1.75 ns

All eight are within the design plan's 6.8 ns for logic and wire and its 20
logic levels. The same run had a delay cell at one of channel 3's address
pins, which the flow now prevents (run record Outline sized from its
bands).

Copies of the RTL with the planned set, with M2 and with M2 and G1 passed
all twelve runs of the testbench, and so did the copy with M3 on top. The
copies that the first version of this plan was tested with also held M2 and
M3 and another form of R1, so the set was rebuilt from the RTL change by
change and tested again. The worst-case rate run of section Line rate is
now a run of the testbench.

Total
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Registers
     - Cells
     - Saving, synthesized (um2)
     - Saving, routed (um2)
   * - M1 entries in a gated register file
     - match tables
     - 0
     - -4,024
     - 32,495
     - 33,626
   * - C1 ring request registers drive the memory pins
     - channel registers
     - -164
     - -113
     - 7,960
     - 11,031
   * - C2 settings in gated banks
     - channel registers
     - 0
     - -1,216
     - 8,228
     - 8,515
   * - S1 sequencer banks gated
     - sequencers
     - 0
     - -1,843
     - 14,480
     - 14,984
   * - F1 queue entries and held positions gated
     - frame buffer control
     - 0
     - -1,750
     - 13,658
     - 14,133
   * - R1 one read data register in the partition's crossing
     - ring node
     - -32
     - -179
     - 3,470
     - 4,136
   * - P1 beats paired in the output register
     - packer
     - -32
     - -84
     - 2,236
     - 2,859
   * - L1 delay line emptied by a count
     - line units
     - +36
     - -361
     - 2,034
     - 1,491
   * - tree buffering of the 164 gated banks
     - four units
     -
     -
     -
     - -1,561 (estimate)
   * - F2 positions sent from ``POS``, with a rule for programs
     - frame buffer control
     - -192
     - -176
     - 9,190
     - 12,792

F2's routed saving includes the tree buffering of the four gates that it
removes. The rows below were added with the candidates' measurements.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Registers
     - Saving (um2)
     - Basis
   * - M2 hit number registered, target read after
     - match tables
     - -48
     - 8,188
     - routed, the planned set with and without M2 (12,667 without the
       clock tree, which moved by up to 6,800 um2 between runs)
   * - G1 packer's held word and output beat, ring node's pending request
       gated
     - packer, ring node
     - 0
     - 1,601
     - synthesized, 1,547 um2, plus 3.48%
   * - M3 one look-ahead compare array
     - match tables
     - +44
     - 19,460
     - synthesized, 19,530 um2, as routed estimate
   * - tie cells shared along the macros' pin edges
     - partition
     - 0
     - 4,239
     - routed, 698 tie cells to 114 (run ``outline-16``)

The recovery set that the next part implements is M1, C1, C2, S1, F1, R1,
P1 and L1 with its count cleared while stopped, F2 with its program rule,
M2 and M3 with their rules for dispatches after table and mask writes, and
G1. The shared tie cells are a layout step and are already in the flow.
Its estimate starts from the measured routed partition of the present RTL
at this outline and takes each change's measured or estimated routed
saving:

.. list-table::
   :header-rows: 1

   * - Step
     - Saving (um2)
     - Routed partition (um2)
     - Against the budget of 662,208 um2
   * - present RTL, tie cells shared (run ``outline-16b``, measured)
     -
     - 771,612
     - 109,404 over
   * - M1 to L1 and F2 (measured, 775,259 um2 in run ``trial-16b`` to
       676,526 um2 with the set)
     - 98,733
     - 672,879
     - 10,671 over
   * - M2 (measured)
     - 8,188
     - 664,691
     - 2,483 over
   * - G1 (synthesized)
     - 1,601
     - 663,090
     - 882 over
   * - M3 (synthesized)
     - 19,460
     - 643,630
     - 18,578 under

With the whole set the partition is estimated at 643,630 um2 of routed
cells, a core at 64.8%, with about 5,870 registers, and 18,578 um2 (2.8% of
the budget) in hand. A copy of the RTL with the whole set, which passes all
twelve runs of the testbench as it stood before this part, was taken through
the layout flow at this outline (run ``set-16``, one run): 647,842 um2 of
routed cells, 65.1% of the core, 5,864 registers, no overflow and no router
DRC violation, setup +0.233 ns and hold +0.110 ns in the flow. Its worst
match compare is +0.829 ns, its branch paths +1.423 ns from ``ir`` and
+2.446 ns from synchronizer stage 2 (all four channels), and its worst path
is the ring node's read (+0.233 ns). It leaves 14,366 um2 (2.2%) in hand. Without M3 it would stay 882 um2 over, within the
spread of a single routed run, so M3 is in the set. The first routed trial
of the set measured 676,526 um2 against this plan's estimate of 679,215 um2
for it, and its clock tree moved by up to 6,800 um2 between runs, which is
the margin's main risk. The shares of the units are no longer tracked, as
the set is decided.

Measured in the RTL
~~~~~~~~~~~~~~~~~~~

The set was put into the RTL one change a commit, in the order of the first
table. Each commit was synthesized flat with the flow's script, library,
cell list and constraints (one seed, so a change's figure carries the seed
spread of up to 0.7% of the partition), and passed the twelve runs of the
testbench with its bad cases, equivalence of both synthesized levels and
the match table's proof (run record Area recovery in the RTL). The
estimates are the synthesized savings of the trial copies (M2's is the mean
of three seeds of the planned set with and without it). M3 as committed
holds a select that compares a refresh in the cycle of a ring write of
``MATCH_MASK`` with the written value (187 um2 of its figure), which the
match table's proof asked for.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Estimate, synthesized (um2)
     - Measured, synthesized (um2)
     - Registers, planned
     - Registers, measured
   * - M1
     - ``3411218``
     - 32,495
     - 32,905
     - 0
     - 0
   * - C1
     - ``6733b05``
     - 7,960
     - 8,105
     - -164
     - -164
   * - C2
     - ``30c288d``
     - 8,228
     - 8,482
     - 0
     - 0
   * - S1
     - ``d3b5236``
     - 14,480
     - 13,630
     - 0
     - 0
   * - F1
     - ``4db481c``
     - 13,658
     - 14,117
     - 0
     - 0
   * - R1
     - ``781fd5c``
     - 3,470
     - 3,162
     - -32
     - -32
   * - P1
     - ``0d6f010``
     - 2,236
     - 2,844
     - -32
     - -32
   * - L1
     - ``7523830``
     - 2,034
     - 1,865
     - +36
     - +32
   * - F2
     - ``72e5b69``
     - 9,190
     - 9,089
     - -192
     - -192
   * - M2
     - ``9c45170``
     - 10,935
     - 11,245
     - -48
     - -48
   * - M3
     - ``72670e0``
     - 19,530
     - 18,725
     - +44
     - +44
   * - G1
     - ``3fe6998``
     - 1,547
     - 1,757
     - 0
     - 0
   * - whole set
     - 
     - 125,763
     - 125,927
     - -388
     - -392

L1's count held at 0 while stopped needs no start flag, so it has 32
registers where the plan counted 36. The synthesized partition went from
636,022 to 510,095 um2 of cells and from 6,256 to 5,864 registers. Routed
in the outline of run ``outline-16b`` (run ``recovery-16``), it has
643,849 um2 of cells against the estimate of 643,630 um2, a core at 64.8%
with 18,359 um2 (2.8% of the budget) in hand.

Further candidates
~~~~~~~~~~~~~~~~~~

These stay out of the set. Each would need more than the set's changes.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Unit
     - Saving, routed (um2)
     - Basis
     - Needs
   * - T1 match entries off the scan chains
     - match tables
     - 23,200
     - arithmetic
     - the fault simulation of section Scan
   * - line unit replaying the generator's edges
     - line units
     - 14,660
     - one routed run, 11,970 um2 synthesized
     - two program rules, one of which takes away long cable delays from the
       asynchronous program (section Line unit)
   * - ``STORE`` source mux shared with the read mux
     - channel registers
     - 2,151
     - synthesized, 2,079 um2
     - 0.68 ns of the ring read, the partition's thinnest routed path in run
       ``trial-16b`` (+0.304 ns)
