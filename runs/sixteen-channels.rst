Bring-up at sixteen channels
============================

Release 1.1's RTL, model, microcode and testbench were merged from its
patches into the main line, and ``CHANNELS`` was set to 4 in ``enc_pkg``
and in the model (commit ``671e4af``). The testbench was then built as a
new user would build it and run with ``make bench``. The design check and
ten of the twelve runs passed, and two failed:

.. code-block:: text

   test=sequencer: FAIL (1 errors, first: transmit: enc_data_o carried 52e187f8 after the launch edges)
   test=position: FAIL (2 errors, first: channel 0 delivered 34 of 44 frames)

Both are faults of the testbench, and the RTL is unchanged. With a copy of
the RTL at ``CHANNELS`` = 3 both runs pass, before and after the fix, so
both come from the channel count and not from the merged position logic.

Sequencer run
-------------

The transmit case runs on channel ``CHANNELS - 4``. With twelve channels
that was channel 8, which an earlier case had left with its encoder clock
idling high. With sixteen it is channel 12, which no earlier case touches,
so its ``LINECFG`` is still 0 and ``enc_clk_o[12]`` idles low. The
program's ``SET LINECFG`` with IDLE = 1 raises ``enc_clk_o[12]`` at edge
90586, 11 cycles before the clock generator starts at edge 90597. The
testbench took that rise as the first launch edge and collected 0xA5C30FF0
shifted right by one bit, 0x52E187F8.

The interface specification (Line unit, Clock generator) says that
``enc_clk_o`` shows the idle level whenever the generator is idle, so the
RTL is right. The case now writes ``LINECFG`` = 0 over the ring before the
program is loaded, requires the first rise of the clock to come while
``enc_en_o`` is still low, and compares the 32 launch edges after it as
before. The case then behaves the same on any channel.

Position run
------------

Every frame of both rounds arrived later with the right content, and no
channel overflowed. A partition's packer sends one committed frame at a
time (Interface specification, Result stream). A round gives a partition
2 x 22 frames a channel, 132 with three channels and 176 with four, at
about 10.7 cycles a frame with ``res_ready_i`` high 70% of the time.
Channel 0's last frame came at cycle 2435 with twelve channels and at 2903
with sixteen, against the testbench's own wait of 2500 cycles. The
specification sets no delivery deadline, so the wait is now
64 x 16 + 2 x 22 x ``PART_CHANNELS`` x 11 cycles: 2960 at four channels and
2476 at three, where the 11 cycles a frame are release 1.1's own allowance,
(2500 - 1024) / 132, rounded down.

Testbench diff
--------------

The diff against release 1.1's testbench has seven hunks:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``tb/enc_test_sequencer.svh``
     - idle level set to 0 before the transmit program, and the first
       clock rise checked against ``enc_en_o``
     - Line unit, Clock generator
   * - ``tb/enc_test_position.svh`` (two hunks)
     - ``POSITION_WAIT`` in place of 2500, scaled by the channels of a
       partition
     - Result stream (one frame at a time per partition)
   * - ``tests/cases/tb/workload_flipped_bit.exp``
     - rebuilt from the sixteen-channel ``workload.exp`` with the same
       single bit flipped (channel 4, SEQ 3, word 1, bit 0)
     - the old file held twelve-channel expectations, so the bad case
       failed on 93 unrelated differences; it now fails on that word alone
   * - ``tb/enc_test_frames.svh`` (two hunks)
     - the small-frames case takes the channel as an argument and also
       runs on channel 15
     - Frame buffer (words 384 to 511 belong to local channel 3, which no
       ring read had reached)
   * - ``tb/enc_test_snapshot.svh``
     - a comment no longer gives the number of positions a partition sends
     - comment only

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Time after (s)
   * - ``smoke``
     - pass
     - pass
     - 0.09
   * - ``ring``
     - pass
     - pass
     - 1.69
   * - ``resets``, and from a random start
     - pass
     - pass
     - 1.81, 2.14
   * - ``sequencer``
     - fail (transmit 52e187f8)
     - pass
     - 2.64
   * - ``latency``
     - pass, 5 cycles
     - pass, 5 cycles
     - 0.85
   * - ``frames``
     - pass
     - pass
     - 0.80
   * - ``snapshot``
     - pass
     - pass
     - 2.43
   * - ``workload``
     - pass, 0 lost cycles, line rate 100%
     - pass, 0 lost cycles, line rate 100%
     - 1.05
   * - ``control``
     - pass
     - pass
     - 8.47
   * - ``position``
     - fail (34 of 44 frames)
     - pass
     - 1.53
   * - ``protocols``
     - pass
     - pass
     - 0.92

The twelve runs take 24.4 s one after another, against the 40 s budget.
``make bench-bad`` catches every bad case, each for its intended reason
after the change. The four-state runs (``make bench-four-state``: smoke from
random and from unknown values, resets from random values) pass at sixteen
channels on the RTL of ``671e4af``.

Left as they are
----------------

- The CRC and position width cases of the control run step by 12 per
  channel. At sixteen channels they still reach every width, with some
  repeated.
- The latency run's input phase sweep, 0.25 + 0.5c ns over the channels,
  now covers 0.25 to 7.75 ns, the whole cycle.

Weak or unchecked
-----------------

- The testbench takes the channel count from ``enc_pkg``, so a wrong
  ``CHANNELS`` in the RTL would not show in it.
- The position run's wait is a throughput check of the packers that the
  specification does not state, with 57 cycles (2%) to spare at sixteen
  channels.
- The 33 snapshot reads between triggers 3,000 cycles apart were not timed,
  though a trigger raised late fails the run.

Mutants and coverage
--------------------

The sign-off command's logic checks (lock, design, bench, mutants and
coverage) were run at both levels on 4 cores, one level at a time, and the
partition again with ``--seed 2``, before and after the testbench's new
cases. Each run after drew the same mutants as its run before.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines, branches
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Wall time
   * - ``enc_part``, before and after
     - 99.77%, 99.04%
     - 28, 28
     - 20, 20
     - 14 min 12 s, 13 min 45 s
   * - ``enc_top``, before and after
     - 99.82%, 99.21%
     - 27, 28
     - 17, 19
     - 25 min 51 s, 19 min 55 s
   * - ``enc_part --seed 2``, before and after
     - 99.77%, 99.04%
     - 27, 28
     - 18, 19
     - 14 min 2 s, 15 min 31 s

Release 1.1's survivors M7 to M10 and four new ones (M11 to M14) were
traced, and the design review gives each its test or its reason. M7, the
match target of M9, and M11 to M14 are caught by new cases: waits on a
changed bit and a start on a falling input on every channel, a region
filled on every channel, match entries that must read 0 after reset,
full-width Gray positions and a commit without IMM[8]. M8's drawn bit, two
registers of M9 and M10 change nothing at a port, by the reasons traced
through the RTL, though sign-off's proof did not finish on them. M1 to M5
survive as before.

The workload now also reports ``pin_to_branch_cycles`` from a second
phase in which all sixteen channels restart together at 16 Mbit/s, 4,096
cases against the bound of 6:

.. code-block:: text

   FIGURE lost_cycles 0
   FIGURE line_rate_pct 100
   FIGURE cycles 8100
   workload pin to branch: 4096 cases at 16 Mbit/s
   FIGURE pin_to_branch_cycles 5

Every bad case of the testbench now names the error it must produce, and
``make bench-bad`` fails on a case caught for another reason. The twelve
runs take 21.3 s together (best of six on one core), against 20.6 s before
the new cases.

Match-table windows
-------------------

Three cases were added to the sequencer run for the area plan's review
(findings A1 and A6): a ring write of a match entry at every offset across
a bit period of a running receive, ``MATCH_MASK`` written before a start at
each distance, and a ``SET`` of ``MATCH_MASK`` with a dispatch one and two
cycles later. All pass on the RTL. Each was seen to fail on a copy of the
RTL that breaks its rule: a refresh that is late and can be lost when its
cycle ends in a shift, a ``SET`` that takes effect a cycle early or late,
and a ring mask that reaches the compare only while the channel runs. A
refresh that is late but never lost stays within the specification's
two-cycle window, so no case at the ports can or should catch it. The
sequencer run grew from 2.38 to 2.92 s and the twelve runs to 22.7 s. The
partition's logic checks passed again (mutants 28 of 30 and 20 of 20,
9 min 21 s on 6 cores).
