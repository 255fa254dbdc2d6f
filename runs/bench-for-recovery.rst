Testbench for the area recovery
===============================

The area recovery is held to the testbench as it stands before the first
area change. Every check that a planned change could break was added first
and seen to fail on a private copy of the RTL that breaks its rule the way a
wrong implementation of the change would. The copies lived outside the
repository; their changes are given here in words.

Sign-off's own build of the bench allows twelve runs, all of them together
under 40 s, and no reference inside the design. The checkers that reach
inside (``tb/enc_tb_checks.sv`` and ``tb/enc_clock_gate_check.sv``) are
therefore built by ``tb/tb.mk`` alone, whose ``make bench`` CI runs beside the
sign-off command.

Checks and the copies they fail on
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check, run
     - Copy
     - First failure
   * - worst-case rate, every frame 4L + 7 cycles at the packer, ``rate``
     - the packer waits one more cycle after each release
     - partition 0 frame 1 (channel 1, 4 words) took the packer 24 cycles,
       expected 23
   * - crossing's answer, checker on every ``enc_ring_cdc``
     - the ring side takes the previous answer
     - the ring side answered error 0 data 00000000, the core side error 0
       data 454e4301
   * - channel count at the ports, time 0
     - ``CHANNELS`` = 3
     - irq_o of enc_top is 12 bits wide in the design, the bench is written
       for 16
   * - position rule, checker on every sequencer
     - bad case ``rate_pos_after_commit``: a program with ``CTL POS`` one
       cycle after a ``COMMIT`` that sends ``POS``
     - channel 6 runs CTL POS 1 cycles after a COMMIT with IMM[8] = 1
   * - each position on ``pos_*``, checker on every partition
     - the sent position with its bit 0 inverted
     - (fails the position checker)
   * - every setting and match entry across each reset alone, ``ring``
     - match entries cleared by the ring reset too
     - after ring_rst_n alone: channel 0 match entry 0: read 2200 gave
       00000000, expected 01dffffe
   * - same
     - the ``MATCH_MASK`` bank without its reset (four-state)
     - after rst_n alone: channel 0 setting 09: read 2109 gave 0000fff7,
       expected 00000000
   * - settings around a start and a stop, ``frames``
     - the bank's select stays on ``SET`` for a cycle after the stop
     - start and stop, RATE written by the ring, trigger 12 cycles after
       the send: the answered write: read 8902 gave 00008000, expected
       000013e2
   * - same
     - the select two cycles late at the start (four-state)
     - SET code 1 in cycle 0 of the run: read 8903 gave 00000047, expected
       00000003
   * - program access beside running neighbours, ``ring``
     - a running memory's address pins take the ring's address in the cycle
       after a program request to another channel
     - channel 8 changed enc_data_o 167 times, 160 without the access
   * - ``rst_n`` at every cycle of a ring transfer, ``resets``
     - R1 with the error flag also taken from the core side, which
       ``rst_n`` clears to 0
     - rst_n 25 cycles after a setting read: answered with 00000000,
       expected 0000134e
   * - frame buffer reads while the packer pairs beats, ``frames``
     - P1 whose even word in the output register takes a ring read's data
     - res_ready_i at 1, offset 0: channel 4 frame 0 has SEQ 0 length 12
       with 1 words wrong
   * - sample ticks across generator and channel restarts, ``position``
     - L1 counting from the generator's start
     - generator restart with DELAY 9: channel 0 saw 3 ticks, expected 4
   * - same
     - the delay line not emptied at a stop (four-state)
     - channel restart within DELAY of old edges: channel 0 ticked 38
       cycles after the trigger, which no edge explains
   * - same
     - L1's count compared with ``DELAY`` as written, not clamped
       (four-state)
     - generator restart with DELAY 255: channel 15 saw 0 ticks, expected 4
   * - scan shift with every clock gate forced on, ``resets``
     - ``enc_clock_gate`` with its test enable tied to 0
     - gated clock low in a high phase of clk with scan_en at 1
   * - no channel shifts ``RX`` in consecutive cycles, checker on every
       sequencer
     - bad case ``rate_shift_after_shift``: the review's program with a
       ``SET`` of ``DELAY`` under edges in flight (design review A13)
     - channel 9 shifts RX in consecutive cycles, at edges 4927 and 4928
   * - position rule across a stop
     - bad case ``rate_pos_after_restart``: ``pos``, ``commit 1 pos``,
       ``stop`` and a trigger start (design review A15)
     - channel 3 runs CTL POS 15 cycles after a COMMIT with IMM[8] = 1
   * - channel started by a trigger after a ring start of ``line start 1``
       and ``stop``, at ``DELAY`` 1 to 20 and three rates, ``position``
     - the set's copy with L1 not cleared while stopped (design review A11)
     - channel 6 is not running after the trigger (at ``DELAY`` 7)
   * - ring reads of ``TRIG_TS`` with a trigger swept across the read,
       ``ring``, with the crossing checker
     - the set's copy, which drops the top's copy of the answer (design
       review A12)
     - the ring side answered data 000202be, the core side 0002025f
   * - ``SET`` of ``MATCH_MASK`` then dispatch, one and two ``SET``
       instructions, ``sequencer``
     - a ``SET`` that reaches the compare in its own cycle; one that lands
       a cycle late
     - DISP in cycle 1 stored aa, expected ee; DISP in cycle 2 expected aa
   * - match entry written at every offset, the target changed each step,
       ``sequencer``
     - an entry write seen three cycles late when it lands in a shift cycle
     - no edge of the write fits every step
   * - receive and dispatch right after ``RXCLR``, ``sequencer``
       (dispatch program, case 19)
     - the model before its fix, which shifted the cleared ``RX``
     - frame word 19 would read 00130000 where the RTL and the fixed model
       give 0013000b

Copies of correct implementations of C1, C2, R1, P1 and L1 passed every run
in the four-state simulator. The worst-case rate phases run inside the
workload run, so that sign-off's twelve runs hold them; in sign-off's build,
which has no checkers inside the design, the packer, position and
``OVERFLOW`` checks of those phases are skipped with a printed note. The
twelve runs took 22.7 s together before these additions and 32.3 s after
them, one after another on a loaded machine.

The copy of the set's RTL (runs/recovery-candidates.rst) passes every run but
the ring run, which it fails on A12 as it should. A copy in which a ring
write of a match entry reaches the compare two cycles late, so that the new
entry first shows in the third cycle after the write, passes: the edge at
which a write takes effect cannot be seen at the ports, and the copy is the
same as a legal design whose write takes effect an edge later. The bounded
proof of the match table, which maps the write onto the table's ports,
fails such a copy.

Sign-off's logic checks on the testbench to be locked:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control logic
     - Wall time
   * - ``enc_part``
     - 99.77%
     - 99.52%
     - 28 of 30
     - 20 of 20
     - 23 min
   * - ``enc_top``
     - 99.82%
     - 99.60%
     - 28 of 30
     - 19 of 20
     - 31 min

Both ran on a loaded machine, from a testbench that differs from the one to
be locked only in the wording of two failure messages.

Not covered
-----------

An L1 count that lets an old edge through by up to four cycles cannot be
seen at the ports, because old edges sit at least four stages deep in the
line when the clock stops. The program-access sweeps assume that the ring's
latency stays within their windows, about 10 cycles either way. The match
entries of the reset case are written by broadcast, so they are the same in
every channel.
