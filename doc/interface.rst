Interface specification
=======================

Zilinar-ENC serves sixteen serial absolute encoders, a motor-side and a
load-side encoder for each of eight axes. Each channel runs a
microcode program that drives the encoder's clock, enable and data lines,
samples the returned data after the measured cable delay, checks its CRC and
stores the result as a frame. Frames leave the engine on a 64-bit valid/ready
result stream. A register ring on its own clock loads programs and settings.

This document specifies what is seen at the ports and in the registers. The
block structure, floorplan and budgets are in the design plan. Values are for
release 2.0, with ``CHANNELS`` = 4 channels per partition and four
partitions. Channel numbers are global (0 to 15) at the top and local (0 to
3) in a partition. The global number is 4 x partition + local channel, so
``u_part1`` holds channels 4 to 7. Widths that depend on ``CHANNELS`` are
given for this value. Releases 1.0 and 1.1 had three channels per partition,
twelve in all.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Logic
   * - ``clk``
     - 8.0 ns
     - 50 ns
     - channels, frame buffers, packers, top units, the core side of ring nodes
   * - ``ring_clk``
     - 25.0 ns
     - 50 ns
     - the ring side of ring nodes

The clocks are asynchronous to each other. ``enc_data_i`` is asynchronous to
both. All other inputs are synchronous to the clock named in the port tables.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low, assert asynchronously and are released through a
two-stage synchronizer in each level. In scan mode (``scan_mode`` = 1) the
synchronizers are bypassed.

Minimum reset length
   Each reset must stay asserted for at least 16 ``clk`` cycles and at least
   4 ``ring_clk`` cycles, at the periods of the current mode (128 ns in
   functional mode, 800 ns in shift mode). This lets the other domain's
   synchronizer see the reset and clear its half of every crossing.

``rst_n`` alone
   Every channel stops and its registers return to their reset values. Store
   queues, frame-buffer pointers, packers, the result merge, the trigger,
   snapshot and interrupt units are cleared, so every frame not yet sent is
   lost and sequence numbers restart at 0. ``res_valid_o`` and ``irq_o`` are
   0. SRAM contents (programs and stored words) are kept. The ring keeps
   running: a ring node that sees ``rst_n`` asserted answers any pending or
   new request for its node with an error response.

``ring_rst_n`` alone
   Ring registers are cleared, so a packet on the ring is lost, and a node's
   pending request is dropped without a response. A request that the core
   side had already taken may still be performed, before any request after
   the reset, so software reads back what it wrote before the reset. The core side of each ring-to-core
   handshake is cleared too. Channels keep running and frames keep flowing.
   When the reset meets a request as the core side takes it, the core side
   performs the whole request or none of it, and sends no response for it.
   A start of a channel whose program the request addresses is then held
   for up to 3 ``clk`` cycles.

Accepting transfers after reset
   The ``clk`` domain is out of reset from the second ``clk`` edge after
   ``rst_n`` rises. Inputs (``trig_i``, ``res_ready_i``) are acted on from the
   third ``clk`` edge. Ring nodes accept packets from the third ``ring_clk``
   edge after ``ring_rst_n`` rises. The ring master must hold
   ``ring_in_valid`` low until the fourth ``ring_clk`` edge after
   ``ring_rst_n`` rises, which leaves one edge of margin for a release that
   the synchronizer captures one edge late.

Modes
   ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
   (``scan_mode`` = 1, ``scan_en`` = 1). ``scan_in`` and ``scan_out`` carry
   eight chains per level. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
   ``ring_clk``. At the top, chain k runs from ``scan_in[k]`` through the top's
   own chain k and through ``u_part0`` to ``u_part3`` to ``scan_out[k]``.
   In the RTL ``scan_out`` is 0. The chains are stitched in the layout.
   While ``scan_mode`` is 1, ``ring_out_valid`` and ``res_valid_o`` of each
   level are held at 0. The other output ports that registers drive
   (``ring_out_kind``, ``ring_out_addr``, ``ring_out_data``, ``res_data_o``,
   ``res_last_o``, ``pos_*``, ``irq_o`` and the encoder outputs) carry the chain data of their registers in ``shift``,
   and a DMA must ignore them. Every output is valid again once both resets
   have been applied after the shift.

Top ports
---------

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. Budgets count
from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     -
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     -
     - resets, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     -
     - scan shift enable, scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - per chain
     -
     - scan chains
   * - ``res_data_o``
     - out
     - 64
     - ``clk``
     - 3.2 ns
     - result beat
   * - ``res_valid_o``, ``res_last_o``
     - out
     - 1
     - ``clk``
     - 3.2 ns
     - beat valid, last beat of a frame
   * - ``res_ready_i``
     - in
     - 1
     - ``clk``
     - 3.2 ns
     - the DMA accepts the beat
   * - ``irq_o``
     - out
     - 16
     - ``clk``
     - 3.2 ns
     - interrupt per channel, level
   * - ``ring_in_valid``, ``ring_in_kind``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 2, 16, 32
     - ``ring_clk``
     - 10 ns
     - ring packet from the master
   * - ``ring_out_valid``, ``ring_out_kind``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 2, 16, 32
     - ``ring_clk``
     - 10 ns
     - ring packet to the master
   * - ``trig_i``
     - in
     - 8
     - ``clk``
     - 3.6 ns
     - PWM triggers, rising edge
   * - ``tbase_i``
     - in
     - 32
     - ``clk``
     - 3.6 ns
     - time base
   * - ``enc_clk_o``, ``enc_en_o``, ``enc_data_o``
     - out
     - 16 each
     - ``clk``
     - 4.4 ns
     - encoder clock, transceiver enable, transmit data
   * - ``enc_data_i``
     - in
     - 16
     - asynchronous
     -
     - encoder receive data

Bit c of ``irq_o`` and of the four encoder ports belongs to global channel c,
so bits 4p to 4p+3 connect to the partition ``u_part<p>``.

Every output comes from a register. ``enc_clk_o`` is a register output timed
as data against ``clk``.

Partition ports
---------------

``enc_part`` has the same encoder, ring and scan ports as the top, with the
encoder ports four bits wide for its four channels, plus the ports below.
Ring and scan enter on the west and leave on the east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top (``u_part0`` is 0)
   * - ``start_i``
     - in
     - 4
     - one-cycle start pulse per channel
   * - ``tbase_i``
     - in
     - 32
     - time base, registered once at the top
   * - ``res_data_o``, ``res_valid_o``, ``res_last_o``, ``res_ready_i``
     - out, in
     - 64, 1, 1, 1
     - the partition's result stream
   * - ``pos_valid_o``, ``pos_chan_o``, ``pos_data_o``
     - out
     - 1, 2, 48
     - position of a good frame, sent at its commit, with its local channel
   * - ``irq_o``
     - out
     - 4
     - one-cycle pulse per channel, in the cycle after the execute cycle of
       ``IRQ``

Every partition input except ``part_id``, ``enc_data_i`` and the clocks,
resets and scan ports reaches a register in the cycle it is sampled.
``ring_in_*`` and ``res_ready_i`` pass through their decoding and handshake
logic on the way, and the others go straight to a register. Every output
comes from a register.

Channel
-------

A channel is a sequencer with a 256 x 32 instruction SRAM, a line unit, a CRC
unit and a 16-entry match table.

Sequencer timing
~~~~~~~~~~~~~~~~

The sequencer has two stages. In each cycle the instruction SRAM latches a
fetch address, and in the next cycle its output is loaded into the instruction
register IR. The instruction in IR executes, and its results are written at
the clock edge that ends its execute cycle. PC is the address of the
instruction in IR.

- Normal flow: the next fetch address is the last fetch address plus one.
  One instruction completes per cycle.
- Taken jump or branch: the next fetch address is the target. The instruction
  already fetched is discarded, so the target executes two cycles after the
  branch. A taken branch costs exactly one cycle more.
- Taken skip: the instruction already fetched is discarded and fetching goes
  on, so the instruction after the skipped one executes two cycles after the
  skip.
- Wait: while a ``WAIT`` instruction waits, IR keeps it and the fetch address
  is held. When its event comes, it completes in that cycle like any other
  instruction, with or without a taken branch.

Nothing else stalls the sequencer. A store never stalls it.

A stopped channel executes nothing. Its clock is gated off at most 3 cycles
after the stop is served, and from then on its registers, ``TIMER`` and the
receive synchronizer included, hold their values. Until then ``TIMER`` counts
down and the synchronizer samples. A ring access to a stopped channel clocks
it for the access and up to 3 cycles after, and ``TIMER`` and the
synchronizer run in those cycles too, so a program loads ``TIMER`` before it
waits on it. When a start is taken at a clock edge,
the SRAM latches the start address at that edge, and the first instruction
executes in the cycle that begins at the next edge. On a stop the clock
generator stops, and ``enc_en_o`` and ``enc_data_o`` keep their values.

Channel state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Reset
     - Function
   * - ``R0`` to ``R3``
     - 16 each
     - 0
     - counters and general registers
   * - ``TIMER``
     - 16
     - 0
     - counts down by one each cycle while not 0
   * - ``RX``
     - 64
     - 0
     - receive shift register, new bit into bit 0
   * - ``TX``
     - 32
     - 0
     - transmit shift register, bit 31 goes out first
   * - ``CRC``
     - 32
     - 0
     - CRC register
   * - ``TS``
     - 32
     - 0
     - time stamp
   * - ``POS``
     - 48
     - 0
     - position
   * - ``CRC_OK``
     - 1
     - 0
     - result of the last ``CRCCHK``
   * - ``TRIG``
     - 1
     - 0
     - trigger pending, set by ``start_i`` while running
   * - ``OVERFLOW``
     - 1
     - 0
     - sticky, a store or commit was dropped
   * - ``SEQ``
     - 16
     - 0
     - number of the next frame

Instruction encoding
~~~~~~~~~~~~~~~~~~~~

Bits 31 to 28 hold the opcode. Bits 7 to 0 hold the target address of every
branching form. Unlisted opcodes and functions execute as ``NOP``. Fields not
listed must be 0. Values of DEST, CFG, SRC and BR that the tables do not list
must not be used. CRCB without RXB or TXB leaves ``CRC``
unchanged.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 0
     - ``CTL``
     - FUNC [27:24], IMM [15:0]
     - control functions, see below
   * - 1
     - ``LINE``
     - ENW [27], EN [26], DOW [25], DO [24], CMD [23:22], VIRT [21], N [15:8]
     - line outputs and clock generator
   * - 2
     - ``WAIT``
     - EVT [27:25], RXB [24], CRCB [23], TXB [22], BR [21:19], TARGET
     - wait for an event, then shift and branch
   * - 3
     - ``BR``
     - COND [27:24], NEG [23], SKIP [22], TARGET
     - conditional jump or skip
   * - 4
     - ``DJNZ``
     - REG [25:24], TARGET
     - decrement, jump if not zero
   * - 5
     - ``DISP``
     - MISSJ [23], TARGET
     - dispatch on the match table
   * - 6
     - ``LDI``
     - DEST [27:24], IMM [15:0]
     - load immediate
   * - 7
     - ``ADDI``
     - REG [25:24], IMM [15:0]
     - add signed immediate
   * - 8
     - ``SET``
     - CFG [27:24], IMM [15:0]
     - write a setting
   * - 9
     - ``STORE``
     - SRC [27:24], IMM [15:0]
     - push a word into the store queue

``CTL`` functions (FUNC):

.. list-table::
   :header-rows: 1

   * - FUNC
     - Name
     - Action
   * - 0
     - ``NOP``
     - nothing
   * - 1
     - ``STOP``
     - the channel stops as on a ring stop (section Store queue)
   * - 2
     - ``IRQ``
     - pulse the channel's ``irq_o`` bit for one cycle
   * - 3
     - ``STAMP``
     - ``TS`` takes the time base (section Time stamps)
   * - 4
     - ``POS``
     - ``POS`` takes the kept field of ``RX``: its low W bits, W = IMM[5:0] (48 when IMM[5:0] is 0 or above
       48), with bits W and above cleared. From release 1.1, REV = IMM[6] reverses the field's bit order and
       GRAY = IMM[7] decodes it from Gray code to binary (section Position format)
   * - 5
     - ``COMMIT``
     - push a commit with status IMM[7:0]; IMM[8] = 1 also sends ``POS`` on ``pos_*``
   * - 6
     - ``CRCINIT``
     - ``CRC`` takes ``CRC_INIT``
   * - 7
     - ``CRCCHK``
     - ``CRC_OK`` = 1 when ``(CRC ^ CRC_XOR)`` equals ``RX`` in the low ``CRC_WIDTH`` bits
   * - 8
     - ``RXCLR``
     - ``RX`` = 0

``LINE``: when ENW = 1, ``enc_en_o`` takes EN. When DOW = 1, ``enc_data_o``
takes DO. Both change at the edge that ends the instruction. CMD controls the
clock generator: 0 leaves it alone, 1 stops it, 2 starts N periods now, 3
starts N periods at the next falling edge of the received data. N = 0 means
256. VIRT = 1 runs the generator without driving ``enc_clk_o``, for
asynchronous protocols.

``WAIT`` events (EVT):

.. list-table::
   :header-rows: 1

   * - EVT
     - The wait ends in the first cycle in which
   * - 0
     - always (no wait)
   * - 1
     - the sample tick is asserted
   * - 2
     - the cycle begins at a launch edge
   * - 3
     - the generator is idle
   * - 4
     - the received bit differs from the previous cycle's
   * - 5
     - ``TRIG`` is set (``TRIG`` is cleared as the wait ends)
   * - 6
     - ``TIMER`` is 0
   * - 7
     - the sample tick is asserted or ``TIMER`` is 0

In the cycle in which the wait ends: RXB = 1 shifts the received bit into
``RX``, TXB = 1 puts ``TX[31]`` on ``enc_data_o`` and shifts ``TX`` left by
one, and CRCB = 1 updates ``CRC`` with the received bit (with RXB) or the
transmitted bit (with TXB, and without RXB). Then BR selects the branch:

.. list-table::
   :header-rows: 1

   * - BR
     - Branch to TARGET when
   * - 0
     - never
   * - 1
     - always
   * - 2
     - the received bit is 1
   * - 3
     - the received bit is 0
   * - 4
     - dispatch: jump to the match target on a hit, else fall through
   * - 5
     - ``TIMER`` is 0

The received bit is the second synchronizer stage in the cycle in which the
wait ends. With BR = 4 and RXB = 1, the dispatch is on ``RX`` after this
instruction's shift ("receive and dispatch").

``BR`` conditions (COND), each a register output; NEG = 1 inverts the
condition, and SKIP = 1 skips the next instruction instead of jumping:

.. list-table::
   :header-rows: 1

   * - COND
     - True when
   * - 0
     - always
   * - 1
     - the received bit is 1
   * - 2
     - the sample tick is asserted
   * - 3
     - ``CRC_OK`` is 1
   * - 4
     - the match table hits (on ``RX`` as it stands)
   * - 5
     - the clock generator is idle
   * - 6
     - ``TRIG`` is 1
   * - 7
     - ``TIMER`` is 0
   * - 8, 9, 10, 11
     - ``R0``, ``R1``, ``R2``, ``R3`` is 0
   * - 12
     - ``OVERFLOW`` is 1
   * - 13
     - a frame is open
   * - 14, 15
     - never

``DJNZ``: the register named by REG is decremented and the branch is taken
when the result is not 0. A register at 0 wraps to 65535 and the branch is
taken.

``DISP``: on a match hit the sequencer jumps to the entry's target. On a miss
it jumps to TARGET when MISSJ = 1 and falls through otherwise.

``LDI`` destinations (DEST): 0 to 3 ``R0`` to ``R3``; 4 ``TIMER``; 5 ``TX``
takes IMM in bits 31 to 16 and 0 below; 6 ``TX[15:0]`` takes IMM.

``ADDI`` adds IMM, sign-extended, to the register named by REG, modulo 2^16.

``SET`` writes IMM into a setting (section Channel registers): CFG 0
``RATE``; 1 ``DELAY`` (IMM[7:0]); 2 ``LINECFG`` (IMM[2:0]); 3 and 4 the low
and high halves of ``CRC_POLY``; 5 and 6 of ``CRC_INIT``; 7 and 8 of
``CRC_XOR``; 9 ``CRC_WIDTH`` (IMM[5:0]); 10 ``MATCH_MASK``.

``STORE`` sources (SRC): 0 ``RX[31:0]``; 1 ``RX[63:32]``; 2 ``TS``; 3
``POS[31:0]``; 4 ``POS[47:32]`` zero-extended; 5 ``CRC ^ CRC_XOR`` in the low
``CRC_WIDTH`` bits; 6 ``{R1, R0}``; 7 ``{R3, R2}``; 8 IMM zero-extended. A
store takes the value as it stands in its execute cycle.

Position format
~~~~~~~~~~~~~~~

Encoders send positions in different forms: BiSS-C sends binary with the
most significant bit first, EnDat 2.2 and the asynchronous protocol send
binary with the least significant bit first, and SSI sends Gray code with the
most significant bit first. ``CTL POS`` turns each into a right-aligned binary
integer in ``POS``. Release 1.0 has only the kept field; release 1.1 adds REV
and GRAY. Release 1.0 ignores IMM[15:6] of ``CTL POS``, so a program that
leaves IMM[7:6] at 0 gets release 1.0's ``POS`` bit for bit in both
releases. A release 1.0 program that sets IMM[7:6] gets a converted position
in release 1.1, which release 1.0's assembler cannot write, since it takes
widths up to 48. IMM[15:8] must be 0, and both releases ignore them.

Let W be the field width: W = IMM[5:0] for 1 to 48, and W = 48 when IMM[5:0]
is 0 or 49 to 63. Let F[i] = ``RX[i]`` for 0 <= i < W. ``POS`` takes:

.. list-table::
   :header-rows: 1

   * - REV (IMM[6])
     - GRAY (IMM[7])
     - ``POS[i]`` for 0 <= i < W
   * - 0
     - 0
     - F[i] (release 1.0)
   * - 1
     - 0
     - F[W-1-i]: the first bit received becomes bit 0
   * - 0
     - 1
     - F[i] ^ F[i+1] ^ ... ^ F[W-1]: Gray code to binary, F[W-1] the most significant bit
   * - 1
     - 1
     - G[i] ^ G[i+1] ^ ... ^ G[W-1], where G[i] = F[W-1-i]: reversed first, then decoded

``POS[47:W]`` is 0 in every case. For W = 1 each option leaves F[0] as it is.
The field is the low W bits of ``RX`` as they stand, so a program clears
``RX`` with ``RXCLR``, or shifts past the bits that it does not keep, and
then shifts exactly the W bits of the position before ``CTL POS``.
For W = 48 the field is all of ``RX[47:0]``, and ``RX[63:48]`` is never read.
The conversion happens in the execute cycle of ``CTL POS``, from ``RX`` as it
stands in that cycle. One instruction executes per cycle, so no ``WAIT``
shift or ``RXCLR`` changes ``RX`` in that cycle: ``POS`` sees ``RX`` as the
instructions before it left it, as in release 1.0.
``POS`` holds the converted value from the edge that ends ``CTL POS``, so a
``STORE`` of ``POS``, a ``COMMIT`` with IMM[8] = 1 (which sends ``POS`` on
``pos_*``), the ``POS`` registers of the ring, and the snapshot all see the
binary position, including a ``COMMIT`` in the very next cycle.

Assembler: ``pos W``, ``pos W rev``, ``pos W gray`` and ``pos W rev gray``,
with W from 0 to 48 (0 and 48 both keep all 48 bits) and the options in
either order.
The release 1.1 microcode uses ``pos 25 rev`` for EnDat 2.2, ``pos 24 rev``
for the asynchronous protocol and ``pos 25 gray`` for SSI; BiSS-C needs
neither. Release 1.0's microcode stores the raw field.

Line unit
~~~~~~~~~

``enc_data_i`` passes a two-stage synchronizer. The second stage is the
received bit. All three line outputs come from registers.

Clock generator
   A 16-bit phase accumulator adds ``RATE`` every cycle while the generator
   runs. Each carry out of bit 15 is a half-period edge. On a start the
   accumulator is cleared and the first edge (the leading edge, from the idle
   level to the other level) is made at the edge that ends the starting
   instruction. Each carry then makes the next edge. After 2N edges the
   output is back at its idle level and the generator is idle. A stop
   returns the output to the idle level at once. ``LINECFG.IDLE`` gives the
   idle level, and ``enc_clk_o`` shows it whenever the generator is idle.
   For a start with CMD = 3, the generator is armed, and the leading edge is
   made at the end of the first cycle in which the received bit is 0 after
   having been 1. An armed generator is not idle. Programs keep ``RATE`` at most 0x5556, so that a half
   period is at least three cycles, and leave at least three cycles between
   a stop and the next start. Programs must not change ``IDLE`` or
   ``SEDGE`` by ``SET``, or start the generator, while it is not idle.
   16 Mbit/s is ``RATE`` = 0x4189.

Sample edges and the sample tick
   The sample edge is the leading edge when ``LINECFG.SEDGE`` = 0 and the
   trailing edge when it is 1. The other edge is the launch edge. For an edge
   made at clock edge E, the sample tick is asserted in the cycle that begins
   at clock edge E + D, where D is ``DELAY``, with 0 counted as 1 and values
   above 128 as 128. With no cable delay and an encoder that answers at once,
   the new bit is in the second synchronizer stage from edge E + 2. D up to
   128 covers 1 us of round-trip delay plus the output register and the
   synchronizer. Edges stay in the delay line after the generator stops, so
   the last ticks come after it is idle. Edges made before a stop give no
   tick or launch edge after the next start. Virtual edges (VIRT = 1) give
   ticks and launch edges as real ones do.

Transmit
   ``TXB`` drives ``enc_data_o`` from ``TX[31]`` at the end of the wait's
   final cycle, so a wait for the launch edge (EVT = 2) with TXB = 1 changes
   the data one cycle after the clock edge.

CRC
~~~

The CRC is bit-serial and MSB-first, with ``CRC_WIDTH`` W from 1 to 32 (0
means 32). For each bit b: f = ``CRC[W-1]`` ^ b; ``CRC`` shifts left by one
within W bits; if f = 1, ``CRC`` ^= ``CRC_POLY`` in the low W bits. Bits of
``CRC`` at W and above are kept 0. ``CRCINIT`` loads ``CRC_INIT``. A frame's
check value is ``CRC ^ CRC_XOR``. BiSS-C uses W = 6, polynomial 0x03 (x^6 +
x + 1), initial value 0 and an inverted check value (``CRC_XOR`` = 0x3F).

Match table
~~~~~~~~~~~

Each of the 16 entries holds an enable, a 16-bit value and an 8-bit target.
Entry i hits when it is enabled and ``(RX[15:0] ^ VALUE_i) & MATCH_MASK`` is
0. The lowest hitting entry gives the target. The entries are registers, so
``rst_n`` clears them (disabled, value and target 0) together with
``MATCH_MASK``, unlike the program SRAM.

Results are computed a cycle ahead. A dispatch (``DISP``, ``BR`` COND 4, or
``WAIT`` with BR = 4) uses ``RX`` as it stands in its execute cycle, also in
the cycle right after a shift, and ``WAIT`` with BR = 4 and RXB = 1 uses
``RX`` after its own shift. Three rules follow from computing ahead:

- In the cycle right after ``RXCLR``, a dispatch sees ``RX`` as it was before
  the clear, and a receive and dispatch must not end in that cycle.
- After a ring write to the match table or ``MATCH_MASK`` takes effect, a
  dispatch in the next two cycles may see the old or the new entry, and a
  hit that the old entry decides may give the new entry's target. The order
  is free. From the third cycle on, every dispatch sees the new entry.
- In the cycle right after a ``SET`` of ``MATCH_MASK`` (CFG 10), ``DISP``,
  ``BR`` COND 4 and ``WAIT`` with BR = 4 and RXB = 0 compare with the old
  mask, and a receive and dispatch with the old or the new one. A dispatch in
  that cycle may also see an old entry in the third cycle after a ring
  write, and after ``SET`` of ``MATCH_MASK`` in two consecutive cycles the
  mask from before the first. From the second cycle on, every dispatch uses
  the new mask. Programs must not dispatch in that cycle. No other setting
  takes part in the compare.

``RX`` is shifted only at the end of a wait with RXB = 1. Programs must not
end such a wait in the cycle right after another shift, and must not change
``DELAY`` by ``SET`` while an edge of the generator is in the delay line,
from the start of the generator until ``DELAY`` cycles after it is idle.
Sample ticks are then at least six cycles apart, and two shifts never come
in consecutive cycles.

Time stamps
~~~~~~~~~~~

``tbase_i`` is registered at the top and again in the partition. ``STAMP``
loads ``TS`` with the value that the top's ``tbase_i`` had at the clock edge
two cycles before the edge that ends ``STAMP``'s execute cycle. With
``tbase_i`` counting up by one each cycle, ``TS`` is the count at that edge
minus 2.

Starts and triggers
~~~~~~~~~~~~~~~~~~~

A start comes from a ``start_i`` pulse or from a ring write to ``CTRL``.

- A ``start_i`` pulse on a running channel sets ``TRIG``. On a stopped
  channel with ``LINECFG.AUTO`` = 1, it starts the channel at address 0. On a
  stopped channel with ``AUTO`` = 0 it is ignored.
- ``TRIG`` keeps its value across a stop and the next start. When
  ``start_i`` sets ``TRIG`` at the edge at which a wait on ``TRIG`` clears
  it, ``TRIG`` stays set.
- Timing of a trigger start: when the top samples a rising edge of
  ``trig_i[k]`` at clock edge E0, ``TRIG_TS[k]`` takes the value of
  ``tbase_i`` sampled at E0, the start is taken at E3, and the first
  instruction executes in the cycle that begins at E4, unless the start is
  held.
- A start is held while a ring access to the channel's instruction memory
  is in progress, and taken in the cycle after the access has left the
  SRAM pins. This delays the first instruction by at most three cycles.
- A channel that is stopping (section Store queue) takes no start until its
  stop has been served. A ``start_i`` pulse in that time is lost; a ring
  start is answered with an error response.

Store queue, frame buffer and frames
------------------------------------

Each channel owns a region of 128 words of the partition's frame buffer
(words 128c to 128c+127), used as a circular buffer of frames, and a store
queue of four entries. The four regions fill the 512 words, channel 3 taking
words 384 to 511. Port A of the frame buffer serves the four queues round
robin, one entry per cycle. Port B is read by the packer and by ring reads.

A frame begins with a header word that the commit writes, followed by the
words stored since the last commit. The first store of a frame (or a commit
with no stores) reserves the header word, so a frame of L words takes L + 1
words of the region.

Store and commit
   ``STORE`` and ``COMMIT`` push an entry into the channel's store queue in
   their execute cycle. A store is accepted when the queue has room and the
   region has room for the word (and for the header word if the frame is not
   open yet), counting words of frames not yet sent and words still queued.
   A frame's words count until its last beat has been transferred on the
   partition's ``res_*`` port, and a store or commit that executes in the
   cycle that begins at that edge finds them free. Otherwise the store is dropped, ``OVERFLOW`` is set and the open frame is
   marked bad. A commit consumes the next ``SEQ`` value. It is accepted when
   the queue has room and the region has room for the header word, and then
   closes the frame. When it is served, a good frame's header is written and
   the frame becomes visible to the packer, and a bad frame is discarded by
   rewinding the region's write pointer to the frame's header word. A
   commit that is not accepted sets ``OVERFLOW`` and marks the open frame
   bad, so the next commit discards it together with the words stored
   after it. A discarded frame shows as a gap in the sequence numbers. A good commit with IMM[8] = 1
   sends ``POS`` on ``pos_*`` (section Positions).

Burst limit
   A program may push at most four entries (stores and commits together)
   into the store queue in any 16 consecutive cycles. All channels of a
   partition started by one trigger and storing in lockstep then lose
   nothing.

Stop
   A stop (``STOP`` instruction or ring ``CTRL.STOP``) ends execution at
   once: no further instruction executes, and a pending wait is abandoned.
   The stop then passes through the store queue behind all earlier entries.
   When it is served, an open frame (stores accepted since the last commit)
   is discarded by rewinding the write pointer, and consumes a ``SEQ``
   value. The channel counts as stopping from the stop until the stop is
   served, at most 20 cycles.

Header word
   ``{SEQ[15:0], STATUS[7:0], LENGTH[7:0]}``, where ``STATUS`` is the
   commit's IMM[7:0] and ``LENGTH`` the number of stored words L.

Result stream
   The packer takes committed frames one at a time, round robin over the
   partition's four channels by frame. When the last beat of a frame has
   been transferred on the partition's ``res_*`` port, it takes the next
   frame from the first channel after the one just served, in the order 0,
   1, 2, 3, 0, that has a committed frame. After ``rst_n`` the search starts
   at channel 0. A channel's frames leave in ``SEQ`` order.

   While ``res_ready_i`` is 1, frames sent back to back have their last
   beats 4L + 7 cycles apart on the partition's ``res_*`` port, L being the
   later frame's words, and the beats of a frame follow each other one
   every second cycle. A frame's last beat leaves no sooner than 4L + 7
   cycles after the last beat of the partition's frame before it.

   Each frame is a header beat followed by the payload, two words a beat,
   word 2k in bits 31 to 0 and word 2k+1 in bits 63 to 32. An odd last word
   has 0 above it. ``res_last_o`` marks the frame's last beat (the header
   beat when L = 0).

   .. list-table::
      :header-rows: 1

      * - Bits of the header beat
        - Content
      * - 31 to 0
        - the header word
      * - 35 to 32
        - global channel number
      * - 63 to 36
        - 0

   A beat is transferred at a clock edge where valid and ready are both 1.
   Valid, once asserted, stays asserted and the data stays unchanged until
   the beat is transferred.

Frame buffer access
   The packer reads only committed frames, so port A never writes a word
   that port B reads in the same cycle on its behalf. A ring read of the
   frame buffer uses port B in the first cycle in which port A does not
   write the same address, and the packer waits that cycle.

Positions
   ``pos_valid_o`` is 1 for one cycle per position, with the local channel
   on ``pos_chan_o`` and the position on ``pos_data_o``. A good commit with
   IMM[8] = 1 leaves a position waiting for its channel. Waiting positions
   are sent one a cycle, lowest channel first, each within 16 cycles after
   the commit's execute cycle, and a second such commit of a channel whose
   position is still waiting sends one position. The position sent is
   ``POS`` as it stands when it is sent. Programs must therefore not run
   ``CTL POS`` in the 16 cycles after the execute cycle of a ``COMMIT`` with
   IMM[8] = 1, and a program that keeps this rule sends ``POS`` as it stood
   in the commit's execute cycle.

Top units
---------

Trigger unit
   ``trig_i`` is registered, and a rising edge on bit k (0 at one edge, 1 at
   the next) is a trigger event. Each event loads ``TRIG_TS[k]`` and sends a
   ``start_i`` pulse to each channel whose ``START_SEL`` names trigger k.
   After ``rst_n``, ``trig_i`` counts as 1 until its first sample at the
   third ``clk`` edge, so a trigger held high across the release is no
   event.

Snapshot unit
   The unit keeps the last position of each channel from ``pos_*``. On the
   trigger named by ``SNAP_CTRL``, or a ring write of 1 to ``SNAP_CTRL[8]``,
   it copies all sixteen positions into ``SNAP_POS`` at once, loads
   ``SNAP_TS`` with the time base as for ``TRIG_TS`` and increments
   ``SNAP_SEQ``. A trigger's copy lands at E0 + 1 (section Starts and
   triggers), with ``TRIG_TS``. A copy takes the positions that the unit
   held before the edge at which it lands, and the unit holds a position
   from the edge that ends its cycle on ``pos_*``. Software reads
   ``SNAP_SEQ`` before and after the position words and reads again if it
   changed, because a later copy can land between two reads.

Result merge
   Each partition's result stream enters a two-beat skid buffer at the top.
   The merge passes whole frames from the four buffers to ``res_*``, round
   robin over the partitions by frame. When the last beat of a frame has
   been transferred, it takes the next frame from the first partition after
   the one just served, in the order 0, 1, 2, 3, 0, whose buffer holds a
   beat. After ``rst_n`` the search starts at partition 0. From the header
   beat to the last beat it takes beats of that partition only, and waits
   while its buffer is empty, so the beats of a frame are consecutive on
   ``res_*``. A beat of that partition that arrives while its buffer is
   empty is taken into the ``res_*`` registers at once if they are free,
   without a cycle in the buffer. A partition whose buffer is full sees its
   ``res_ready_i`` at 0 until the merge takes one of its beats. ``res_*`` is
   driven from registers and carries one beat a cycle while ``res_ready_i``
   is 1. With ``res_ready_i`` at 1 and no ring read of the frame buffer
   during the frame, the last beat of a frame of L words is transferred at
   most L + 1 cycles after its header beat.

Interrupt unit
   ``IRQ_STATUS[c]`` is set when the last beat of a frame of global channel
   c is transferred on the top's ``res_*`` port, or when partition p pulses
   its ``irq_o`` bit k, with c = 4p + k, at the edge that ends the pulse.
   Writing 1 to a bit clears it; a set in the same cycle wins. ``irq_o[c]`` is ``IRQ_STATUS[c] & IRQ_ENABLE[c]``,
   from a register.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through ``u_part0`` to
``u_part3`` and the top node to ``ring_out_*``, with one register per node.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - the slot holds a packet
   * - ``kind``
     - 2
     - 0 read, 1 write, 2 response, 3 error response
   * - ``addr``
     - 16
     - word address; bits 15 to 13 select the node
   * - ``data``
     - 32
     - write data, or read data in a response

Node 0 is the top, nodes 1 to 4 are ``u_part0`` to ``u_part3`` (node =
``part_id`` + 1), node 7 is a broadcast write, and nodes 5 and 6 do not
exist.

Transactions
   The master sends one request and waits for its response before it sends
   the next. The addressed node takes the request off the ring, performs it
   in the ``clk`` domain through a handshake, and sends the response in the
   first empty slot. A response carries the request's address, and for a
   read the data (0 in a write's response and in every error response).
   Packets that are not for a node pass it unchanged, one cycle later.
   A node performs a request in the ``clk`` domain only after the
   handshake of the one before it has ended on both sides, so two requests
   that a partition performs reach its channels at least 16 cycles of
   ``clk`` apart.

Error responses
   A request is answered with an error response, and not performed, when it
   reaches its node while the node is still busy with an earlier request,
   when the node sees ``rst_n`` asserted, when its address is not mapped,
   when it writes a read-only register or the frame buffer, or when it
   accesses a running, starting or stopping channel's program, or writes a
   running channel's settings. A request for node 5 or 6, and a broadcast read,
   reach the top node unclaimed, and the top node answers them with an error
   response.

Broadcast
   A write to node 7 writes the same word into every channel of every
   partition, at the channel address that bits 9 to 0 give (bits 12 to 10
   are ignored). Each partition takes the broadcast off the ring, performs
   its four writes, then sends the packet on, as a write if all were
   performed or as an error response if any channel refused. A partition
   passes an error response on unchanged, so it writes nothing. The top node
   turns the returned packet into exactly one response: a response if it is
   still a write, else an error response. A failed broadcast may have
   written some partitions and must be repeated.

Resets
   Only ``ring_rst_n`` clears a node's pending request. A node that sees
   ``rst_n`` asserted answers its pending request, and any new one, with an
   error response. A request that the ``clk`` domain performed before
   ``rst_n`` asserted may still be answered with an error response, or with
   its data up to 3 ``ring_clk`` cycles after the assertion. A node
   may refuse a request that it takes up to 3 ``ring_clk`` cycles after
   ``rst_n`` rises.

Address map
~~~~~~~~~~~

Bits 15 to 13 of the address select the node.

.. list-table::
   :header-rows: 1

   * - Node
     - Addresses
     - Target
     - Global channels
   * - 0
     - 0x0000 to 0x1FFF
     - the top (section Top registers)
     -
   * - 1
     - 0x2000 to 0x3FFF
     - ``u_part0``
     - 0 to 3
   * - 2
     - 0x4000 to 0x5FFF
     - ``u_part1``
     - 4 to 7
   * - 3
     - 0x6000 to 0x7FFF
     - ``u_part2``
     - 8 to 11
   * - 4
     - 0x8000 to 0x9FFF
     - ``u_part3``
     - 12 to 15
   * - 5, 6
     - 0xA000 to 0xDFFF
     - none, answered by the top node with an error response
     -
   * - 7
     - 0xE000 to 0xFFFF
     - broadcast write to every partition
     - all

Bits 12 to 0 of the address within a partition node:

.. list-table::
   :header-rows: 1

   * - Address
     - Space
     - Access
   * - ``0 cc 00 aaaaaaaa``
     - instruction memory of channel cc, word a
     - read, write; only while the channel is stopped
   * - ``0 cc 01 rrrrrrrr``
     - registers of channel cc
     - see Channel registers
   * - ``0 cc 10 0000iiii``
     - match entry i of channel cc
     - read, write; also while running
   * - ``1 000 000000000``
     - ``PART_INFO``: ``part_id`` in bits 1 to 0, ``CHANNELS`` in bits 7 to 4
     - read
   * - ``1 001 wwwwwwwww``
     - frame buffer word w
     - read

A match entry reads and writes as ``{7'b0, EN, TARGET[7:0], VALUE[15:0]}``.
``PART_INFO`` reads 0x40 + ``part_id``. Every value of cc is a channel.
Space 11 (``0 cc 11 rrrrrrrr``) and every address of a partition node that
the table does not list are unmapped.

With B = 0x2000 x node for the partition's node, a channel's words lie at
these addresses:

.. list-table::
   :header-rows: 1

   * - Local channel
     - Instruction memory, words 0 to 255
     - Registers 0x00 to 0x14
     - Match entries 0 to 15
     - Frame buffer region
   * - 0
     - B + 0x000 to B + 0x0FF
     - B + 0x100 to B + 0x114
     - B + 0x200 to B + 0x20F
     - B + 0x1200 to B + 0x127F (words 0 to 127)
   * - 1
     - B + 0x400 to B + 0x4FF
     - B + 0x500 to B + 0x514
     - B + 0x600 to B + 0x60F
     - B + 0x1280 to B + 0x12FF (words 128 to 255)
   * - 2
     - B + 0x800 to B + 0x8FF
     - B + 0x900 to B + 0x914
     - B + 0xA00 to B + 0xA0F
     - B + 0x1300 to B + 0x137F (words 256 to 383)
   * - 3
     - B + 0xC00 to B + 0xCFF
     - B + 0xD00 to B + 0xD14
     - B + 0xE00 to B + 0xE0F
     - B + 0x1380 to B + 0x13FF (words 384 to 511)

``PART_INFO`` is at B + 0x1000. For example, ``DELAY`` of global channel 13
(local channel 1 of ``u_part3``, node 4) is at 0x8000 + 0x500 + 0x03 =
0x8503, and word 5 of that channel's frame buffer region is at 0x8000 +
0x1280 + 5 = 0x9285. A broadcast ignores cc, so 0xE000 + a writes program
word a, 0xE100 + r register r and 0xE200 + i match entry i of all sixteen
channels.

Channel registers
~~~~~~~~~~~~~~~~~

Settings can be written by the ring only while the channel is stopped, and
by ``SET`` at any time. All reset to 0. A stopping channel takes ring writes
of its settings as a stopped one does. Bits that a table does not list read
as 0, and writes ignore them.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CTRL``
     - write
     - bit 0 RUN (start at address bits 15 to 8), bit 1 STOP; RUN and STOP
       together is a STOP; reads as 0
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear bit 1
     - 0 running, 1 ``OVERFLOW`` (a set in the same cycle wins), 2
       ``TRIG``, 3 frame open, 4 stopping, 5 ``CRC_OK``, 15 to 8 PC, which
       is undefined while the channel is stopped and in a cycle whose
       instruction is discarded
   * - 0x02
     - ``RATE``
     - read, write
     - 15 to 0
   * - 0x03
     - ``DELAY``
     - read, write
     - 7 to 0
   * - 0x04
     - ``LINECFG``
     - read, write
     - 0 IDLE level of ``enc_clk_o``, 1 SEDGE, 2 AUTO
   * - 0x05
     - ``CRC_POLY``
     - read, write
     - 31 to 0
   * - 0x06
     - ``CRC_INIT``
     - read, write
     - 31 to 0
   * - 0x07
     - ``CRC_XOR``
     - read, write
     - 31 to 0
   * - 0x08
     - ``CRC_WIDTH``
     - read, write
     - 5 to 0
   * - 0x09
     - ``MATCH_MASK``
     - read, write
     - 15 to 0
   * - 0x0A to 0x0D
     - ``R0`` to ``R3``
     - read
     - 15 to 0
   * - 0x0E, 0x0F
     - ``RX`` low, high
     - read
     - 31 to 0
   * - 0x10
     - ``CRC``
     - read
     - 31 to 0
   * - 0x11, 0x12
     - ``POS`` low, high
     - read
     - 31 to 0, 15 to 0
   * - 0x13
     - ``TS``
     - read
     - 31 to 0
   * - 0x14
     - ``SEQ``
     - read
     - 15 to 0

``CTRL`` and ``STATUS`` can be written while the channel runs. A ring write
to ``CTRL`` with RUN on a running channel is answered with an error response.

Top registers
~~~~~~~~~~~~~

Node 0, all resetting to 0 except ``ID``. Bits that a table does not list
read as 0, and writes ignore them.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x454E4301
   * - 0x001
     - ``SNAP_CTRL``
     - read, write
     - 3 enable, 2 to 0 trigger; writing 1 to bit 8 takes a snapshot, whose
       copy lands before the write's response leaves the top node (reads 0)
   * - 0x002
     - ``SNAP_SEQ``
     - read
     - 15 to 0
   * - 0x003
     - ``SNAP_TS``
     - read
     - 31 to 0
   * - 0x004
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 15 to 0, bit c for global channel c
   * - 0x005
     - ``IRQ_ENABLE``
     - read, write
     - 15 to 0
   * - 0x006
     - ``START_NOW``
     - write
     - bit c (15 to 0) starts channel c as a ``start_i`` pulse does, before
       the write's response leaves the top node; reads as 0
   * - 0x010 + k
     - ``TRIG_TS[k]``
     - read
     - 31 to 0, k = 0 to 7
   * - 0x020 + c
     - ``START_SEL[c]``
     - read, write
     - 3 enable, 2 to 0 trigger, c = 0 to 15 (0x020 to 0x02F)
   * - 0x040 + 2c
     - ``SNAP_POS[c]`` low
     - read
     - 31 to 0, c = 0 to 15 (0x040 to 0x05F with the high words)
   * - 0x041 + 2c
     - ``SNAP_POS[c]`` high
     - read
     - 15 to 0

Any other address of node 0 is unmapped.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a request at a busy node
     - error response, not performed
   * - a broadcast with one channel running
     - the running channel refuses, the other channels of its partition
       and of the partitions before it on the ring are written, later
       partitions write nothing, and the master gets one error response
   * - an unclaimed request
     - error response from the top node
   * - a ring access to a running channel's program
     - error response, not performed
   * - a start and a ring access to the same program
     - the access in progress finishes first, the start is held; a new
       access while a start is pending gets an error response
   * - a ``SET`` and a ring write of the same setting
     - cannot meet, because the ring writes settings only while stopped
   * - a match-table write while the channel runs
     - performed; a dispatch within two cycles may see either entry, or the
       old entry's hit with the new target
   * - stores of all channels of a partition in one cycle
     - queued per channel and written round robin, none lost within the
       burst limit
   * - committed frames of several channels of a partition
     - sent one frame at a time, from the first channel with a frame after
       the one served last; the order between channels is free, each
       channel's frames keep their ``SEQ`` order
   * - frames of several partitions at the top
     - sent whole, from the first partition with a beat waiting after the
       one served last; the order between partitions is free
   * - a stop with entries queued
     - the entries are written first, then the stop rewinds an open frame
   * - port A write and a ring read of the same frame-buffer word
     - the ring read waits one cycle
   * - a ring read of the frame buffer while the packer reads a frame
     - the ring read takes port B ahead of the packer's next read, and the
       packer issues no read while a ring read waits
   * - positions of several channels committed together
     - sent in turn, lowest channel first, one a cycle
   * - a snapshot copy and a new position in the same cycle
     - the copy takes the old position
   * - a ring read of ``POS`` in the execute cycle of ``CTL POS``
     - the read returns the value from before the ``CTL POS``; the low and
       high halves are two reads, so a ``CTL POS`` between them can pair
       halves of two positions
   * - an interrupt set and its clear in the same cycle
     - the set wins

Pin-to-branch latency
---------------------

A ``WAIT`` with EVT = 1 and BR = 2 or 3 branches on the bit that the sample
tick marks. Counting clock edges from a change at ``enc_data_i``: the first
synchronizer stage takes it at E1, the second at E2, the SRAM latches the
branch target at E3, IR holds the target's instruction at E4, and that
instruction's write to an output register shows at the port at E5. A change
inside stage 1's setup window may be taken one edge late, so the bound is six
edges. The program's tick must fall in the cycle after E2 for the nominal
case.
