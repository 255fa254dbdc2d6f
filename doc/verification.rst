Verification plan
=================

The engine is verified against a cycle-level reference model written in
Python from the interface specification alone. The model runs the channel
programs of ``ucode/`` against encoder models that follow the timing below,
and writes the frames that the result stream must carry. The SystemVerilog
testbench drives the same scenarios into the RTL with encoder models of the
same timing and compares the frames it receives with the model's.

Everything the testbench needs from the model is in ``tests/cases/ucode/``
(program images, ``*.hex``) and ``tests/cases/model/`` (expected frames,
``*.exp``). These are written by ``make ucode`` and must not be edited. Each
begins with a comment line naming the command that wrote it. The other files
there (``bad_*``, ``crc_vectors.txt``) are hand-written inputs of
``make model-check``.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Function
     - Scenario
     - Reference
   * - Protocol programs, cable delay from 0 to 1 us, throughput with all
       channels at full line rate, activity for power
     - sustained workload
     - ``workload.exp``, lost cycles 0
   * - One instruction a cycle, waits of 1 to 20 cycles, start timing
     - ``waits``
     - ``waits.exp``
   * - Match look-ahead at every distance from a shift, dispatch after
       ``rxclr``
     - ``dispatch``
     - ``dispatch.exp``
   * - Pin-to-branch latency with the input phase swept across a cycle
     - ``latency``
     - 5 edges nominal, at most 6
   * - Four channels of a partition storing in lockstep at the burst limit
     - ``burst`` on all sixteen channels
     - ``burst.exp``, no overflow
   * - Region overflow, bad commit and rewind, sequence gaps
     - ``overflow``
     - ``overflow.exp``
   * - Stop of an open frame, by the ring and by ``STOP``
     - ``stop``
     - ``stop.exp``
   * - Positions, snapshots and interrupts while ``res_ready_i`` is held low
     - workload positions with the result stream stalled
     - the position formula
   * - Ring transactions, error responses, broadcast, resets of each domain
     - ring and reset runs
     - the interface specification
   * - Match compare on every bit of every entry under a full mask, one
       open mask bit, disabled entries and the lowest hit, in each dispatch
       form right after the shift and later
     - control run, loopback on every channel
     - the match rule
   * - Match entries after ``rst_n``
     - control run, entries left enabled before the reset
     - every entry reads disabled and a dispatch misses
   * - Settings written by the ring and by ``SET`` in both orders
     - control run
     - each write lands in its own setting only
   * - ``SEQ`` over twelve runs that stop with an open frame, by ``STOP`` and
       by the ring, on every channel
     - control run
     - frame SEQ and the ``SEQ`` register, one number per discarded frame
   * - Match entry written by the ring at every offset across a bit period
       of a running receive, with dispatches up to seven cycles after the
       shift
     - sequencer run, channel 1
     - the two-cycle window of the match table: either entry in the two
       cycles after the write, the new one from the third. The target
       alternates from step to step, and a taken branch must reach the
       new entry's target, because the old entry misses
   * - ``MATCH_MASK`` written by the ring before a start, at each distance
     - sequencer run, channel 2
     - refused while the channel runs, the new mask once written
   * - ``SET`` of ``MATCH_MASK`` with a dispatch one and two cycles later,
       in each dispatch form and with the mask changed both ways, after one
       ``SET`` and after two in consecutive cycles
     - sequencer run, every channel
     - in the next cycle the old mask, or the one from before the first of
       two ``SET`` instructions, and for a receive and dispatch also the
       new one. The new mask from the second cycle
   * - Waits on a changed bit, a start armed on a falling input, and the
       enable written by ``LINE``
     - sequencer run, every channel
     - the wait events, the clock generator's leading edge and the output
       register
   * - A region filled to its last word, and a frame closed at 127 words
     - frames run, every channel, ``res_ready_i`` low
     - the store's room check, ``OVERFLOW`` and the sequence gap
   * - ``TIMER`` held while a channel is stopped, with no ring access to it
       for three times the count
     - control run, ``TIMER`` = 600 before a ``STOP``, then a start by
       ``START_NOW`` and a wait on ``TIMER``
     - 599 cycles between the stamps, less at most 24 for the stop and the
       clock cycles after it
   * - All sixteen channels on the SSI program at the model's shortest
       period, started by one trigger, the design plan's worst case
     - workload run, after the workload: ``res_ready_i`` at 1, and again
       with the DMA stalling
     - the encoders' positions and the model's stamps, ``OVERFLOW`` 0, no
       ``SEQ`` skipped, 4L + 7 cycles a frame at each partition's result
       port
   * - The program rule for positions, and each position on ``pos_*``
     - every run, checkers on each sequencer and partition
     - no ``CTL POS`` in the 16 cycles after a ``COMMIT`` with IMM[8] = 1,
       and ``POS`` as it stood at the commit within 16 cycles
   * - The program rule for shifts
     - every run, a checker on each sequencer
     - ``RX`` never shifts in two consecutive cycles
   * - The answer that the ring side of each crossing gives
     - every run, a checker on each ``enc_ring_cdc``
     - the core side's answer at ``core_done``
   * - The channel count of the design
     - every run, at time 0
     - sixteen channels, four in each partition, at the ports
   * - Every setting and match entry across each reset alone, written
       with non-reset values before
     - ring run, every channel: ``ring_rst_n``, then ``rst_n``, each
       followed by a read of all eight settings and sixteen entries and a
       dispatch
     - kept through ``ring_rst_n`` and cleared by ``rst_n``; the dispatch
       takes the kept entry under the kept mask, misses after ``rst_n``, and
       an entry written after ``rst_n`` hits under the cleared mask
   * - Program writes and reads of one channel while the other three
       channels of its partition run, and a start of that channel beside a
       program write at 32 offsets
     - ring run, channel 9 written, channels 8, 10 and 11 running
     - the neighbours' pins and frames exactly as in a run without the
       access, their programs kept, the written words read back and run,
       the start held at most three cycles or the write refused
   * - Ring reads of ``TRIG_TS[2]`` while a trigger reloads it
     - ring run, the trigger on ``trig_i[2]`` moved by one cycle in each of
       48 steps across the read
     - the value from before the trigger or the trigger's stamp, some of
       each, and the ring side's answer equal to the core side's (checker
       on the top's ``enc_ring_cdc``)
   * - ``rst_n`` at every cycle of a ring transfer, for a setting read, a
       program read, a program write and a frame buffer read
     - resets run, channel 13; the reset is held until the transfer is
       answered, and an access is sent as it ends
     - an error response with data 0, or the value from before the reset,
       and no error response once an earlier reset gave a good answer; the
       access at the end of the reset is answered, and the next one served
       if it was refused
   * - Scan shift with the clock gates forced on
     - resets run: ``scan_mode`` and ``scan_en`` at 1 for 24 cycles of
       50 ns with one capture cycle, then functional mode and both resets
     - an assertion bound to every ``enc_clock_gate`` in the builds of
       ``tb/tb.mk`` (sign-off's own build of the bench leaves the bind out):
       while ``scan_en`` is 1 the gated clock follows the clock; traffic on
       every channel after the resets
   * - A commit of no words in the cycles around a frame's last beat on
       the partition's port, with the region full
     - frames run, channel 5: sixteen frames of 7 words committed while
       ``res_ready_i`` is 0, the commit placed from T - 2 to T + 2
     - refused before T and accepted from T on, T being the edge of the
       transfer
   * - Frames of more than three beats through the result merge
     - frames run, all sixteen channels: 8 committed frames of 7 and of 6
       words released at once, and 12 words every 329 cycles and 32 words
       every 596 cycles from one trigger
     - 4L + 7 cycles a frame at each partition, each frame's last beat at
       most L + 1 cycles after its header at the top's port, and no
       overflow, lost or late frame
   * - A reset of one domain as the other takes the ring crossing's
       request or response, with the reset tree's skew
     - resets run: ``rst_n`` before each ``ring_clk`` edge of reads at
       ``u_part1`` and the top, ``ring_rst_n`` before each ``clk`` edge of
       writes at the top and of a broadcast; in the builds of
       ``tb/tb.mk`` the crossing registers that the reset changes are
       forced to a mix of old and reset values across the edge
     - an error response or the right word; a write done whole or not at
       all, and nothing else written
   * - Ring reads of the frame buffer while the packer pairs beats
     - frames run, channels 4 to 6 sending two frames of twelve words, the
       start moved by one cycle in each of 24 steps, ``res_ready_i`` at 1,
       at random and held at 0 for a while; channel 7's words read
     - every read returns the stored word and every frame arrives whole
   * - Settings written by the ring and by ``SET`` around a start and a
       stop, and a ring stop across a row of ``SET`` instructions
     - frames run, channel 14: the trigger swept cycle by cycle against a
       ring write of each setting, three ``SET`` instructions in the first
       cycles, then a CRC, a clock period and a sample tick that use them
     - the write taken while the channel is stopped and refused while it
       runs, each ``SET`` from its execute cycle, read back and used; the
       row cut one ``SET`` earlier for each cycle that the stop comes
       earlier
   * - Sample ticks across a generator restart within ``DELAY`` cycles,
       and across channel restarts with edges of the old run in the delay
       line
     - position run, every channel with its own ``DELAY`` (9 to 255) and
       sample edge
     - a tick for each sample edge at its edge plus D and at no other time,
       one ``RX`` shift each; an edge of the old run gives no tick at any
       other time
   * - A channel stopped with its sample edge in the delay line, then
       started by a trigger 200 cycles later at a ``wait tick`` with
       BR = 1 and no generator of its own
     - position run, every channel, ``DELAY`` 1 to 20 with ``RATE``
       0x4000, 0x2000 and 0x5556: a ring start of ``line start 1`` and
       ``stop``
     - the wait does not end
   * - Hit and target of the match table in every cycle that can dispatch,
       with ring writes, ``SET`` of ``MATCH_MASK``, shifts and ``RXCLR`` in
       any order that the specification allows
     - bounded proof of ``enc_match`` in two tasks, all 16 entries to
       step 11 and entries 0 and 1 to step 39, with ring accesses 16
       cycles of ``clk`` apart while the channel runs and in any later
       cycle once it is stopped (``make proof-match``);
       ``make proof-match-bad`` must find a counterexample on each broken
       copy in ``tests/cases/formal``
     - the match rule with the windows after ``RXCLR``, a ring write and a
       ``SET`` of ``MATCH_MASK`` (interface specification, section Match
       table)

Program images
--------------

An image is a text file for ``$readmemh``: one comment line, then exactly 256
lines of eight lower-case hexadecimal digits, word 0 first. Words that the
program does not use are 0, which executes as ``NOP``. The image of program
``NAME`` is ``tests/cases/ucode/NAME.hex``.

Assembler
~~~~~~~~~

``python3 model/asm.py SOURCE -o IMAGE [-l LISTING]`` assembles one program.
A line holds an optional label (``name:``), one instruction or directive, and
an optional comment after ``;``. Numbers are decimal, ``0x`` hexadecimal or
``0b`` binary, and may be negative where the field is signed. Names set by
``.equ NAME VALUE`` and labels can stand wherever a number can.

.. list-table::
   :header-rows: 1

   * - Source
     - Encoding
   * - ``nop``, ``stop``, ``irq``, ``stamp``, ``crcinit``, ``crcchk``, ``rxclr``
     - ``CTL`` with the function of that name
   * - ``pos [WIDTH]``
     - ``CTL POS``, IMM = WIDTH (48 or none keeps all bits)
   * - ``commit STATUS [pos]``
     - ``CTL COMMIT``, IMM[7:0] = STATUS, ``pos`` sets IMM[8]
   * - ``line [en=B] [do=B] [start N | fall N | halt] [virt]``
     - ``LINE``; ``en=`` and ``do=`` set ENW and DOW, ``start`` is CMD 2,
       ``fall`` CMD 3, ``halt`` CMD 1, N from 1 to 256
   * - ``wait EVENT [rx] [crc] [tx] [br=COND TARGET]``
     - ``WAIT``; EVENT is ``now``, ``tick``, ``launch``, ``idle``, ``change``,
       ``trig``, ``timer`` or ``tickortimer`` (EVT 0 to 7); COND is
       ``never``, ``always``, ``bit1``, ``bit0``, ``disp`` or ``timer``
       (BR 0 to 5), and ``br=disp`` takes no target
   * - ``br [not] COND TARGET``, ``skip [not] COND``, ``jmp TARGET``
     - ``BR``; COND is ``always``, ``bit1``, ``tick``, ``crcok``, ``hit``,
       ``idle``, ``trig``, ``timer``, ``r0z`` to ``r3z``, ``ovf`` or
       ``open`` (COND 0 to 13); ``jmp`` is ``br always``
   * - ``djnz rN TARGET``
     - ``DJNZ``
   * - ``disp [TARGET]``
     - ``DISP``; a target sets MISSJ
   * - ``ldi DEST VALUE``
     - ``LDI``; DEST is ``r0`` to ``r3``, ``timer``, ``txhi`` or ``txlo``
   * - ``addi rN VALUE``
     - ``ADDI``, VALUE from -32768 to 65535
   * - ``set NAME VALUE``
     - ``SET``; NAME is ``rate``, ``delay``, ``linecfg``, ``polylo``,
       ``polyhi``, ``initlo``, ``inithi``, ``xorlo``, ``xorhi``, ``width``
       or ``mask``
   * - ``store SRC`` or ``store imm VALUE``
     - ``STORE``; SRC is ``rxlo``, ``rxhi``, ``ts``, ``poslo``, ``poshi``,
       ``crc``, ``r10`` or ``r32``
   * - ``.equ NAME VALUE``, ``.org ADDRESS``, ``.allow rxclr-dispatch``
     - directives

The assembler rejects a program that breaks a rule of the specification:

- ``set rate`` above 0x5556 (or 0).
- A dispatch in the cycle after ``rxclr``, unless the line before it is
  ``.allow rxclr-dispatch``.
- A clock start (``start`` or ``fall``) less than four cycles after a
  ``halt``.
- A dispatch in the cycle after ``set mask``.
- Two ``rx`` waits that can end in consecutive cycles, unless both wait for
  the sample tick.
- More than four stores and commits in any 16 consecutive cycles on any path
  through the program. A wait is counted at its shortest, one cycle, with
  three exceptions that follow values loaded on the path: a ``wait timer``
  after ``ldi timer`` lasts its count, a ``djnz`` loop after ``ldi`` runs its
  count, and two sample ticks are at least six cycles apart.
- A ``pos`` within 16 cycles after a ``commit`` with ``pos`` on any path,
  on which a ``stop`` leads to address 0, where a trigger can start the
  channel again.
- A branch to an address that holds no instruction.

The model stops where a program breaks a rule that the assembler cannot
follow: a shift right after a shift, a ``set delay`` while an edge is in the
delay line, a ``pos`` within 16 cycles of a ``commit`` with ``pos``.

Cycle conventions
-----------------

Clock edges of ``clk`` are numbered, and cycle n is the time from edge n to
edge n + 1. For a signal x, x(n) is its value in cycle n: a register output
written at edge n, or an input that the testbench drives just after edge n
(1 ns after it). A register of the engine that samples an input at edge
n + 1 therefore takes x(n).

``tbase_i`` counts cycles: the testbench drives ``tbase_i``\ (n) = n modulo
2^32, with n counted from any fixed edge.

Encoder models
--------------

Every encoder model is a cycle-level state machine on ``clk``. It sits at the
far end of a cable whose round trip is Tc whole cycles. The cable delays the
engine's outputs to the encoder by Ti = floor(Tc / 2) cycles and the
encoder's output back to the engine by To = Tc - Ti cycles:

- the encoder sees clk(n) = ``enc_clk_o``\ (n - Ti),
- it sees the line md(n) = ``enc_data_o``\ (n - Ti) when
  ``enc_en_o``\ (n - Ti) = 1, and md(n) = 1 otherwise,
- ``enc_data_i``\ (n) = out(n - To), where out is the encoder's output.

Cycle 0 is the first cycle after ``rst_n`` is released. The encoder starts
idle with out = 1, and for cycles before cycle 0 the cable holds the engine's
values of cycle 0 (``enc_clk_o`` = 0 after reset), so the encoder sees no edge
until the engine's outputs change. A cable that starts full of 1 would show a
falling edge Ti cycles after reset and start a frame, which shifts every later
position by one frame.

A clock edge is seen in cycle n when clk(n) differs from clk(n - 1). The
synchronous encoders (BiSS-C, EnDat 2.2, SSI) answer a clock edge seen in
cycle n by changing out from cycle n + 2, which is the encoder latency
L = 2. The loop delay from a clock edge made at edge E to the new bit in the
second synchronizer stage is therefore Tc + 4 cycles, and the testbench
writes ``DELAY`` = Tc + 5 for a synchronous encoder, which places the sample
tick one cycle after the new bit arrives. The largest cable is Tc = 123
cycles, giving ``DELAY`` = 128 and a loop of 1 us including the encoder's
latency.

Synchronous frames
~~~~~~~~~~~~~~~~~~

The clock idles high. An idle encoder starts a frame at the first falling
edge it sees, latches its position for that frame, and drives out = ``pre``
from L cycles after that edge. At the p-th rising edge of the frame
(p = 0, 1, ...) it drives bit p of its frame from L cycles after the edge,
or 0 past the end of the frame. A rising edge seen while idle is ignored.
When the encoder has seen no clock edge for 20 cycles while clk = 1, the frame
ends, out returns to 1 and the encoder is idle again. The engine's sample
edge for these protocols is therefore the trailing (rising) edge
(``LINECFG`` = 3: idle level 1 and SEDGE = 1).

.. list-table::
   :header-rows: 1

   * - Protocol
     - Periods
     - ``pre``
     - Bits of the frame, by rising edge p
   * - BiSS-C
     - 38
     - 1
     - 0: 1; 1: 0 (acknowledge); 2: 1 (start); 3: 0 (CDS); 4 to 29:
       position, MSB first; 30: nE; 31: nW; 32 to 37: CRC, MSB first
   * - EnDat 2.2
     - 43
     - 0
     - 0 to 9: 0; 10: 1 (start); 11: F1; 12: F2; 13 to 37: position, LSB
       first; 38 to 42: CRC, MSB first
   * - SSI
     - 25
     - 1
     - 0 to 24: position in Gray code (g = p XOR (p >> 1)), MSB first

The EnDat encoder takes md at rising edges 2 to 7 as the mode command, MSB
first. For any command other than 0b000111 it drives 0 for the rest of the
frame and sends no start bit. The engine drives each command bit from the
cycle after a falling edge (a ``wait launch tx``), so the encoder sees it
stable at the next rising edge. Rising edges 0 and 1 carry 0 on md.

.. list-table::
   :header-rows: 1

   * - Check value
     - Width
     - Polynomial
     - Initial value
     - Inverted
     - Bits covered, in transmission order
   * - BiSS-C CRC
     - 6
     - 0x03 (x^6 + x + 1)
     - 0
     - yes (XOR 0x3F)
     - position, nE, nW
   * - EnDat 2.2 CRC
     - 5
     - 0x0B (x^5 + x^3 + x + 1)
     - 0x1F
     - yes (XOR 0x1F)
     - F1, F2, position
   * - Asynchronous CRC
     - 8
     - 0x07 (x^8 + x^2 + x + 1)
     - 0
     - no
     - the data bits of response bytes 0 to 4

Every CRC is computed bit-serially, MSB first, exactly as the CRC unit of
the specification computes it, and sent MSB first. nE and nW are active low.

Asynchronous encoder
~~~~~~~~~~~~~~~~~~~~

The asynchronous protocol is a UART-style request and response at 8 cycles a
bit (15.625 Mbit/s). A character is a start bit (0), eight data bits LSB
first and a stop bit (1). The encoder has no clock input.

The encoder finds a request character at the first cycle n0 in which md is 0
after being 1 while it is idle, and takes md at n0 + 4 + 8k as bit k of the
character (k = 0 start, 1 to 8 data, 9 stop). If the request is 0x02 with a
valid start and stop bit, it answers with six characters, with no gap
between them, beginning with the start bit of the first at
out(n0 + 88): the request echoed (0x02), a status byte (0x00), the position
in three bytes, least significant first, and the CRC. The CRC byte is sent
so that its wire order is the CRC register MSB first (its character value
is the CRC with its bits reversed). Any other request gets no answer. The
encoder is idle again after the last stop bit.

The testbench writes ``DELAY`` = 3 for an asynchronous channel, because the
program synchronizes to each start bit and needs no cable compensation.

Positions and injected faults
-----------------------------

The encoder on channel c (0 to 15) counts its frames from 0, a frame being
counted when it starts (a first falling edge, or a valid request). Frame f
carries the position

   pos(c, f) = (0x1234567 x (c + 1) + 0x9E3779 x f) mod 2^W

with W = 26 for BiSS-C, 25 for EnDat 2.2 and SSI, and 24 for the asynchronous
protocol. All other fields are 0 or 1 as listed, except these injected
faults:

- BiSS-C nW = 0 in frames with f mod 4 = 3, and nE = 1 always.
- EnDat F1 = F2 = 0.
- In BiSS-C, EnDat and asynchronous frames with (c + f) mod 7 = 6, the
  encoder inverts the last bit of the CRC it sends, so the engine must
  report a CRC error for that frame.

Protocol programs
-----------------

Each protocol program sets ``RATE``, ``LINECFG`` and its CRC settings once,
then loops: it waits for a trigger (``wait trig``), stamps, clocks the
encoder, receives and checks the frame, stores four words and commits.
``DELAY`` is left to the host. Every good frame has this payload:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``TS`` at the start, stamped in the cycle after the trigger wait
   * - 1
     - ``POS[31:0]``, the position field as received
   * - 2
     - ``RX[31:0]`` after the last bit, which holds the status and check bits
   * - 3
     - ``TS`` at the end, stamped after the check

The commit sends ``POS`` on ``pos_*`` when the check passes. Its status byte
holds the protocol in bits 7 to 4 (1 BiSS-C, 2 EnDat 2.2, 3 SSI,
4 asynchronous), the check result in bit 0 (1 when good, and always 1 for
SSI) and, in bit 1, a frame in which no start bit or no answer came; such a
frame carries word 0 alone. Release 1.0's programs store the position in
transmission order, so an EnDat or asynchronous position (LSB first on the
line) is stored with its bits reversed and an SSI position in Gray code.
Release 1.1's programs convert it with ``pos 25 rev`` (EnDat 2.2),
``pos 24 rev`` (asynchronous) and ``pos 25 gray`` (SSI), so that word 1 and
``pos_*`` hold the binary position of every protocol.

Every program ends its loop with a 13-cycle timer wait after the commit, which
keeps the next frame's first store out of the burst of the last four entries.

.. list-table::
   :header-rows: 1

   * - Program
     - Words
     - ``RATE``
     - ``LINECFG``
     - Cycles from start stamp to end stamp
     - Status byte, good and bad check
   * - ``biss``
     - 45
     - 0x4189
     - 3
     - 306 + Tc
     - 0x11, 0x10
   * - ``endat``
     - 45
     - 0x4189
     - 3
     - 348 + Tc
     - 0x21, 0x20
   * - ``ssi``
     - 21
     - 0x4189
     - 3
     - 206 + Tc
     - 0x31
   * - ``async``
     - 51
     - 0x4000
     - 0
     - 573 + Tc
     - 0x41, 0x40

The cycle counts are the model's, with ``DELAY`` as in the workload below.
They are the line time of the frame (38, 43 or 25 clock periods of 7.8125
cycles, or 70 characters' worth of asynchronous bits and the encoder's
turnaround), the cable and a few cycles of program overhead.

Sustained workload
------------------

All sixteen channels run at once. Channel c runs the program of protocol
c mod 4 (0 ``biss``, 1 ``endat``, 2 ``ssi``, 3 ``async``) against an encoder
of that protocol with a cable of Tc(c) = floor(123 x c / 15) cycles
(0 to 123). The testbench sets up the engine in this order:

1. Release both resets, and write each channel's image into its instruction
   memory over the ring.
2. Write ``DELAY`` of channel c: Tc(c) + 5 for channels with c mod 4 < 3,
   and 3 for the asynchronous channels.
3. Write ``START_SEL[c]`` = 0x8 (enabled, trigger 0) for every channel, and
   ``IRQ_ENABLE`` = 0.
4. Start every channel with a ``CTRL`` write of 0x0001 (run from address 0).
5. Raise ``trig_i[0]`` in cycle n0 + 1000 f for f = 0 to 7, each time for
   four cycles, with n0 at least 100 cycles after the last start. Other
   ``trig_i`` bits stay 0.

``res_ready_i`` is 1 throughout. The scenario ends 1,000 cycles after the
last trigger, and each channel must then have delivered exactly the frames
of ``tests/cases/model/workload.exp``, eight per channel with SEQ 0 to 7.
The lost cycles of a frame are (W3 - W0) - CYCLES, which must be 0.

Each protocol program sets its own rate with its first instruction. The
BiSS-C, EnDat 2.2 and SSI programs write ``RATE`` = 0x4189, which clocks the
encoder at 16.0 Mbit/s. The asynchronous program writes 0x4000, eight
cycles a bit (15.625 Mbit/s). The testbench checks every synchronous frame
of the workload at ``enc_clk_o``: edge k must come
ceil(k x 65536 / 0x4189) cycles after the frame's leading edge, and each
channel makes 2N edges a frame for eight frames. The asynchronous encoders
answer only requests sent at eight cycles a bit, and each must serve eight
frames.

After the frames have been compared, all sixteen channels are stopped and
started together at ``RATE`` = 0x4189 for 256 periods. Each runs against a
toggling encoder on its workload cable, with ``DELAY`` = Tc + 4, and the
input phase of channel c is 0.25 + 0.5c ns. Every received bit decides a
taken branch whose first instruction writes ``enc_data_o``. The run reports
the worst count of clock edges from a change at ``enc_data_i`` to that
write as ``pin_to_branch_cycles``, over 4,096 cases, and each case must be
at most 6. It also reports ``line_rate_pct`` (channels that delivered all
their frames unchanged) and ``lost_cycles``.

Worst-case line rate
--------------------

The design plan (section Rate at sixteen channels) finds the worst case for
the result path with all sixteen channels running ``ssi``, whose frames are
the shortest. The reference model gives its shortest period, 226 cycles,
when a trigger is already pending each time the program returns to its
``wait trig``. The workload run drives the engine the same way in two
passes after its own scenario, each from a pulse of ``rst_n`` so that
``SEQ`` starts at 0:

1. Write ``ssi.hex`` into every channel by broadcast, ``DELAY`` = 5 on
   every channel, an SSI encoder with no cable on every channel,
   ``START_SEL[c]`` = 0x8 and ``IRQ_ENABLE`` = 0.
2. Start every channel with a broadcast ``CTRL`` write of 0x0001.
3. Raise ``trig_i[0]`` for four cycles in cycle n0, which starts the first
   frame of all sixteen channels in the same cycle, and then every 8 cycles
   until 24 cycles before the last frame's wait, so that each channel runs
   exactly 64 frames, one every 226 cycles, in lockstep with the others.
4. Read ``STATUS`` and ``SEQ`` of every channel once the last frame has
   left.

A pass succeeds when every channel has delivered 64 frames with SEQ 0 to
63, status 0x31 and four words, word 0 at n0 + 3 + 226 k, word 1 the
binary position that the encoder sent for frame k, word 2 its Gray code,
and word 3 206 cycles after word 0, as the model gives them. ``OVERFLOW``
must read 0 and must never have been seen by the sequencer, ``SEQ`` must
read 64, and each channel must have sent 64 positions on ``pos_*``. With
``res_ready_i`` at 1 the four frames of a partition that one trigger
starts follow each other through its packer. From the second on, the
distance between the last beats of consecutive frames at the partition's
``res_*`` port is the packer's time for the later frame, and it must be
4L + 7 = 23 cycles. The first frame of each burst waits for its commit and
is not measured, which leaves 768 frames measured. The merge holds the
``res_ready_i`` of partitions 1 to 3 low while it sends another
partition's frame, and the distance must still be 23 cycles.

The second pass repeats this with ``res_ready_i`` driven as
a DMA does, low for 1 to 8 cycles and high for 3 to 24 cycles, chosen at
random, so that 75% of the cycles take a beat. The interface specification
promises no rate while the DMA stalls. It promises that a beat is held
until it is taken, that frames leave whole and in ``SEQ`` order, and that a
frame is lost only with ``OVERFLOW`` set and a gap in ``SEQ``, and the pass
checks these. It also holds the design to the area plan's condition of
``OVERFLOW`` 0 and no ``SEQ`` skipped. The design plan's margin allows
that. The packer is busy 92 of every 226 cycles and the top's ``res_*``
carries 48 beats in 226 cycles, so a trigger's frames leave well within
the period at 75%, and each channel's region holds 25 frames of five words
besides. The passes print how late the last frame of a trigger leaves
after its end stamp: 115 cycles with ``res_ready_i`` at 1
(``rate_delivery_cycles``) and 133 cycles stalled
(``rate_stalled_delivery_cycles``, whose stalls depend on the simulator's
random numbers), against the period of 226.

The checks on ``pos_*``, on the packers' cycles and on ``OVERFLOW`` as the
sequencer sees it come from the checkers inside the design, so only the
builds of ``tb/tb.mk`` make them. Sign-off's own build of the workload run
checks the frames, ``SEQ`` and ``STATUS``. The passes also run alone as
``test=rate`` and ``test=rate,stall=1``, which the bad cases use.

Directed scenarios
------------------

Each directed program has an expected-results file of the same name, except
``latency``, whose result is a latency figure. ``LINECFG`` = 0x4 (``AUTO``)
and ``START_SEL[c]`` = 0x8 let a trigger start a stopped channel at address
0, which fixes every time stamp relative to the trigger. Unless the table
says otherwise, ``res_ready_i`` is 1 and the other channels stay stopped.

.. list-table::
   :header-rows: 1

   * - Program
     - Channels
     - Set-up and stimulus
     - Expected
   * - ``waits``
     - 0
     - ``LINECFG`` = 0x4, ``START_SEL[0]`` = 0x8, one trigger on bit 0
     - 20 frames, SEQ k - 1 and STATUS k for a timer wait of k cycles
       (k = 1 to 20), CYCLES = k + 4, and ``{R1, R0}`` = k, which shows
       that the instruction after each wait ran once
   * - ``dispatch``
     - 0
     - ``enc_data_i[0]`` driven from ``enc_data_o[0]`` of the same cycle;
       match entries 0 to 2 written as 0x01F00001, 0x01F40002 and
       0x01F80003; ``CTRL`` = 0x0001
     - one frame of 18 words ``{case, outcome}``; cases 1 to 16 shift one
       bit and dispatch 0 to 6 cycles later in each of the three forms,
       case 17 dispatches right after ``rxclr`` and must see the old
       ``RX``
   * - ``burst``
     - 0 to 15
     - ``LINECFG`` = 0x4 and ``START_SEL`` = 0x8 on every channel, one
       trigger, so all sixteen store in lockstep at the burst limit
     - eight frames a channel, SEQ 0 to 7, and ``OVERFLOW`` = 0 in every
       channel
   * - ``overflow``
     - 6
     - ``res_ready_i`` = 0 from reset; ``START_SEL[6]`` = 0x8;
       ``CTRL`` = 0x0001; ``res_ready_i`` = 1 from 3,000 cycles after the
       start; a trigger 2,000 cycles after that
     - SEQ 0 to 15, then SEQ 21; SEQ 16 to 19 are commits that were not
       accepted and SEQ 20 is discarded by the commit after them;
       ``STATUS`` bit 1 (``OVERFLOW``) reads 1
   * - ``stop``
     - 9
     - ``CTRL`` = 0x0001; 200 cycles later ``CTRL`` = 0x0002; 200 cycles
       later ``CTRL`` = 0x0001 and another 200 cycles later
       ``CTRL`` = 0x0002. The same again with ``START_NOW`` bit 9 in place
       of each stop, so that the program stops itself
     - SEQ 0 and SEQ 2, each with words 1 and 2; ``SEQ`` reads 4 at the end
   * - ``latency``
     - any
     - ``DELAY`` = 2, ``CTRL`` = 0x0001. After a rising edge of
       ``enc_clk_o`` at edge E, ``enc_data_i`` rises at E plus a phase
       that is swept across the cycle; once ``enc_data_o`` has risen,
       ``enc_data_i`` falls and the program restarts its clock
     - ``enc_data_o`` rises at edge E + 5 when the change is captured at
       E + 1, and never after E + 6

The ``dispatch`` frame word k - 1 is ``{k, outcome}``, where outcome is 0 for
a miss, 0xA, 0xB or 0xC for a hit of entry 0, 1 or 2 through ``disp`` or a
``wait`` with BR = 4, and 0xE for a hit through ``br hit``. The match mask is
0x0003, so each case's outcome depends on the last two bits shifted, and a
dispatch that used ``RX`` before the shift or the wrong look-ahead bit gives
another outcome.

Checkers inside the design
--------------------------

Four checkers are bound into the design from ``tb/enc_tb_checks.sv`` and
run in every run. They reach inside the design, which the sign-off command
does not allow in the bench that it builds, so that file is built by
``tb/tb.mk`` alone and is not among the bench files of ``designs/*.json``.
Each uses the ports of the module that it is bound to, and the sequencer's
checker also reads ``ir_valid``, the only signal that tells an instruction
in IR that executes from one that a taken branch discards. Cycles are
counted on ``clk``, also for a channel whose own clock is gated.

.. list-table::
   :header-rows: 1

   * - Bound to
     - Signals
     - Rule
   * - ``enc_top``, ``enc_part``
     - the widths of ``irq_o``, ``enc_clk_o``, ``enc_data_i``, ``start_i``
       and ``pos_chan_o``
     - sixteen channels, four in each partition, as the testbench states
       them. A design of another size ends the run at time 0.
   * - ``enc_seq``
     - ``clk``, ``rst_n``, ``ir``, ``ir_valid``, ``pos``, ``overflow``,
       ``rx_shift``
     - no ``CTL POS`` executes in the 16 cycles after the execute cycle of
       a ``COMMIT`` with IMM[8] = 1, across a stop and a restart too. Each
       such commit is recorded with ``POS`` as it stood in its execute
       cycle. ``rx_shift`` is never 1 in two consecutive cycles.
   * - ``enc_part``
     - ``part_id``, ``res_*``, ``pos_*``
     - each position on ``pos_*`` matches a recorded commit of its channel,
       with ``POS`` as it was then, in one of the 16 cycles after the
       commit. A commit whose frame saw ``OVERFLOW`` may send none. A
       commit in the cycle just before a position may be sent with it or
       on its own.
   * - ``enc_ring_cdc``, each of the five
     - the clocks and resets, ``ring_req``, ``ring_done``, ``ring_error``,
       ``ring_rdata``, ``core_req``, ``core_done``, ``core_error``,
       ``core_rdata``
     - when the ring side completes a request that the core side answered
       (``core_done``), ``ring_rdata`` and ``ring_error`` equal
       ``core_rdata`` and ``core_error`` of that cycle. An error with data
       0 is also accepted while the core side is in reset or in the
       4 ``ring_clk`` cycles after it, when the ring side answers by
       itself.

Three bad cases run the first pass of the worst-case line rate alone
(``test=rate``) with a hand-assembled image written into one channel over
the ring. Each must end in ``BENCH FAIL`` on the rule named below.

.. list-table::
   :header-rows: 1

   * - Case
     - Image
     - Rule
   * - ``rate_pos_after_commit``
     - ``ssi`` with ``pos 25 gray`` repeated in the cycle after the commit,
       which the assembler refuses
     - positions
   * - ``rate_pos_after_restart``
     - ``set linecfg 4``, ``pos``, ``commit 1 pos`` and ``stop``, so a
       trigger restarts the channel at ``pos`` 15 cycles after the commit
     - positions
   * - ``rate_shift_after_shift``
     - ``set rate 0x4000``, then ``set delay 20``, ``line start 8``,
       ``rxclr``, 18 ``nop``, ``set delay 13``, ``wait tick rx`` and
       ``wait tick rx br=disp``, whose ticks come in consecutive cycles
     - shifts

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below.
A testbench difference on one of these points is reported, not adapted to.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - Clock generator phase
     - The accumulator first adds ``RATE`` in the cycle after the start, so
       edge k of a run is made at clock edge S + ceil(k x 65536 / ``RATE``),
       where S is the edge that ends the starting instruction.
   * - Generator idle
     - Idle from the cycle that begins at the run's last edge.
   * - ``LINE`` CMD 3
     - The falling received bit is looked for from the cycle after the
       ``LINE`` instruction.
   * - Stop of the generator
     - The return to the idle level is not an edge and gives no tick or
       launch. A start is at least four cycles after the stop.
   * - Trigger of a running channel
     - ``TRIG`` is set at E3, the edge at which a start would be taken, so
       ``wait trig`` ends in the cycle that begins at E3.
   * - ``STAMP``
     - ``STAMP`` in cycle n takes ``tbase_i``\ (n - 2).
   * - Sequence numbers
     - Every commit consumes a SEQ value, also one that is not accepted.
   * - Dropped store
     - Marks the current frame bad even when no frame is open yet.
   * - Queue room
     - Counted at the start of the cycle. An entry written in the same cycle
       does not make room.
   * - Consecutive shifts
     - Two ``RX`` shifts in consecutive cycles, which the specification
       forbids programs, are refused by the assembler where it can follow
       the program and stop the model; the testbench fails any run in which
       a channel shifts in consecutive cycles.
   * - Dispatch after ``SET MATCH_MASK``
     - Refused by the assembler and the model, because the specification
       forbids programs to dispatch in that cycle. The testbench's window
       cases still dispatch there and accept what the specification gives
       for it.
   * - Cable range
     - ``DELAY`` of at most 128 covers 1 us only when the encoder's own
       latency counts as part of the round trip, so the workload's longest
       cable is 123 cycles plus 2 cycles of encoder latency.

The EnDat 2.2 CRC parameters above (polynomial 0x0B, initial value 0x1F,
inverted) and the asynchronous protocol are the model's definitions. The
engine's programs only depend on the parameters being those of the encoder
model.

Model checks
------------

``make model-check`` runs these checks and fails on any failure:

- The CRC vectors of ``tests/cases/model/crc_vectors.txt`` (hand-derived
  short vectors and the published check values of CRC-8/SMBUS,
  CRC-16/XMODEM and CRC-32/MPEG-2) through the model's bit-serial CRC and an
  independent polynomial division.
- Every ``bad_*.asm`` in ``tests/cases/ucode/`` must be rejected with the
  error named in its first line.
- The committed images and expected files must equal a fresh generation.
- The workload frames are decoded independently of the encoder models
  (Gray code, bit reversal, CRC by polynomial division) and compared with
  the position formula and the injected faults.
- The workload with every cable one cycle longer or shorter, and ``DELAY``
  unchanged, gives the same payloads, so no sample is taken at the edge of
  its bit.
- The pin-to-branch latency is five edges after each of eight rising edges.
- A stop by the program's own ``STOP`` leaves the same frames as a ring stop.

It then runs the check on ``tests/cases/model/bad_workload.exp`` (one
position changed) and ``tests/cases/model/bad_crc_vectors.txt`` (one wrong
check value), and fails unless both are rejected.

The model does not time the result stream. Beats leave one a cycle while
``res_ready_i`` is 1, and the merge order is round robin by frame, but the
latency through the packer and the merge is not modelled, so frames are
compared per channel and not by arrival cycle.

Expected results
----------------

Expected frames are in ``tests/cases/model/NAME.exp``. After the first
comment line, every line that starts with ``//`` is a comment. Other lines
are records of whitespace-separated fields, hexadecimal without prefix
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``frame``
     - CH SEQ STATUS LEN TRIG CYCLES STAMPS W0 ... W(LEN-1)

CH is the global channel and SEQ, STATUS and LEN are the header fields.
TRIG is the index of the trigger (in the scenario's order, from 0) that
started the frame, and t below is the ``tbase_i`` value that the testbench
drove in the cycle in which it raised ``trig_i`` for that trigger, which is
also ``TRIG_TS``. Bit i of STAMPS is 1 when word i is a time stamp, and such
a word is given as its offset from t (32 bits, two's complement), so the
testbench compares word i with t + Wi modulo 2^32. Other words are compared
as they stand. CYCLES is the number of cycles from the frame's start stamp
to its end stamp, the last stamp word minus the first, and is 0 for a frame
with fewer than two stamps.

Frames of one channel arrive in SEQ order, and the testbench matches each
received frame with the next expected frame of its channel. The order of
frames of different channels on the result stream is not compared.

Position runs
-------------

Release 1.1 added the position format options of ``CTL POS`` and two runs
for them, written from the interface specification. Both are part of the
testbench on the main line. A program that sets neither option gets release
1.0's results, so the other runs were left as they were.

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
     - Reference
   * - ``position``
     - ``RX`` filled with 64 known bits by a pattern encoder, then
       ``CTL POS`` with every IMM[7:0] (every width with each option and
       both), the first in the cycle after the last shift, each followed in
       the next cycle by a ``COMMIT`` with IMM[8] and then stores of ``POS``;
       ``RX`` and ``POS`` read over the ring, and a snapshot
     - the table of the specification, written out in the testbench
   * - ``protocols``
     - the workload's four protocols with the release 1.1 programs, four
       frames a channel, with CRC faults
     - the binary position that each encoder model sent, for every stored
       ``POS`` and the snapshot of the committed positions
   * - ``position_raw``, ``protocols_raw`` (bad cases)
     - the same runs expecting the unconverted field
     - must end in ``BENCH FAIL``

The patched model check adds the conversion for all 256 values of
IMM[7:0] over 89 values of ``RX``, against a formula written bit by bit from
the specification, the vectors of ``tests/cases/model/position_vectors.txt``
and every assembler encoding, and it must reject
``bad_position_vectors.txt``, whose EnDat vector expects the raw field.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
twelve runs and draws mutants of each level, which the
runs must catch
(85% of 30 drawn anywhere, 70% of 20 drawn in control logic). CI runs both
checks at both levels. A surviving mutant gets a directed test of the
behaviour that it breaks. A survivor that changes nothing which the
interface specification defines at a port is traced through the RTL and
entered in the design review (cases M1 to M6) instead.

In the release run the lines and branches not covered were the empty
``default`` arms of ``enc_channel.sv`` for unused register addresses and
unused ``SET`` codes, the packer's wait in its header state (in these runs the header
left in its first cycle), and the reset synchronizer's scan bypass,
which the functional runs never select.
