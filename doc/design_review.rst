Design review
=============

The design plan was reviewed before design work began, against the
requirements alone. The review worked concrete cases through the plan in
three directions: ordinary operation (O), limits, errors and mode changes
(L), and budgets (B). Each finding below is a case that fails under the plan
as it then stood, and the plan and the interface specification were changed
to fix it. A finding is serious when it breaks function or a target, and
minor when it costs margin that the fix restores.

The review was made with four channels per partition, and its failing cases
are stated for four. ``CHANNELS`` was 3 in releases 1.0 and 1.1, for which
the fixes and tests were first given, and is 4 again in release 2.0, where
every test named below runs with four channels a partition.

.. list-table:: Findings of the review
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - O1
     - serious
     - A wait at address A cannot stay in IR, because IR takes A+1 at the
       next edge and the program runs past the wait. A jump-to-self loop
       polls only every other cycle, so a bit landing in the discarded slot
       is seen a cycle late, and the six-cycle bound fails for about half of
       all cable lengths.
     - The next-address mux has a hold leg, and IR keeps a waiting
       instruction. Waiting for the sample tick and branching on the bit is
       one instruction.
     - Testbench: waits of 1 to 20 cycles, and pin-to-branch latency with
       the cable delay swept over its range.
   * - O2, B3
     - serious
     - The latency chain used all six edges and assumed that the first edge
       captures the pin change. A change 0.3 ns before that edge, or a
       metastable first stage, is taken one edge late and the branch ends on
       the seventh edge.
     - No separate sample register. Synchronizer stage 2 is the received
       bit, qualified by a sample tick registered a cycle ahead. The chain
       is five edges, and the sixth absorbs a late capture.
     - Testbench: pin-to-branch latency with the input phase swept across a
       whole clock cycle, figure ``bench_pin_to_branch_cycles``, goal at most
       6.
   * - O3
     - serious
     - The match lookahead was right only in the cycle after a shift. In a
       loop of receives followed by a dispatch, the dispatch looked up
       ``RX`` shifted one bit too far (0x2C looked up as 0x58 or 0x59).
     - Results are registered for ``RX`` as it stands and one bit ahead for
       each value of the bit, with a flag for a shift at the last edge.
     - Testbench: dispatch at each distance from the last shift, and
       receive-and-dispatch, against the model.
   * - O4, L3
     - serious
     - With two-entry store queues served one word a cycle, four channels
       started by one trigger and storing in lockstep lose their third
       store. A commit that bypasses the queue lets the packer read words
       not yet written.
     - Four-entry queues, the commit queued behind its words, and a burst
       limit for programs (Interface specification, section Store queue,
       frame buffer and frames).
     - Testbench: the four channels of a partition and all sixteen started
       together, each storing at the burst limit, with no loss.
   * - L4
     - serious
     - A dropped store lets a short or shifted frame commit as good, and a
       channel stopped mid-frame puts stale words ahead of its next frame.
     - A dropped store marks the frame bad. A bad commit, or a stop with a
       frame open, rewinds the write pointer to the last commit, and the
       loss shows as a gap in the sequence numbers.
     - Testbench: ``res_ready_i`` held low until a region fills, and a stop
       mid-frame, both against the model.
   * - L5
     - serious
     - With ``res_ready_i`` held low, snapshots taken from the passing result
       stream hold positions 200 us to 2 ms old, and a program's interrupt
       fires before its frame reaches the DMA.
     - Positions go to the top on ``pos_*`` at commit, independent of
       ``res_ready_i``. A frame interrupt is set when the frame's last beat
       is accepted on the top's result port.
     - Testbench: snapshot and interrupt timing with ``res_ready_i``
       stalled.
   * - L1
     - serious
     - ``rst_n`` alone during a ring request cleared the node's pending
       state, so no response came and the ring hung. A packet sent in the
       first ring cycle after ``ring_rst_n`` rose met a node still in reset
       and was lost.
     - Only ``ring_rst_n`` clears a pending request, and a node that sees
       ``rst_n`` asserted answers with an error response. Nodes accept
       packets from the third ``ring_clk`` edge after release, and the
       master waits (see S3 for the margin added later).
     - Testbench: each reset alone in mid-transfer at each cycle of the
       handshake, both together, at minimum length from a random state, and
       an access in the first allowed cycle after each reset.
   * - L2, O5
     - serious
     - A broadcast write was either taken by ``u_part0`` alone, or passed on
       and answered five times, with the top node adding an error response
       for an unclaimed request.
     - A broadcast passes each partition after its writes are done, marked
       if a channel refused, and the top node sends one response. A failed
       broadcast may have written some partitions and must be repeated.
     - Testbench: broadcast with all channels stopped, and with one channel
       running.
   * - B1
     - serious
     - The rotated instruction SRAMs' Metal4 supply pins run east to west,
       parallel to the horizontal Metal5 straps, so the planned straps cross
       none of them.
     - Vertical TopMetal1 straps over the rotated SRAMs, joined to their
       Metal4 pins through via stacks. Metal5 straps only over the upright
       frame buffer.
     - Partition sign-off: power grid and static IR drop, and a picture of
       the macro grid.
   * - B2
     - serious
     - The top at 4,230 x 1,560 um is 2.7:1, and a 150 um strip holds the
       top's 25,000 cells at 69% to 88%.
     - Partly accepted. The strip height is set after trial synthesis for
       at most 66%. With the top's logic at about 10,000 cells the outline
       reserves 110 um for it. The shape is 2.8:1, because three to one at
       the partitions' height needs more than 7 mm2 (Design plan, section
       Top outline).
     - Top floorplan: utilization check on the strip, and the die area at
       RTL freeze.
   * - B4
     - minor
     - About 230 functional SRAM inputs per partition are 0.4 ns short of
       the SRAMs' 0.85 to 0.97 ns hold at the slow corner. A delay cell
       after the next-address mux would leave the branch path about 50 ps.
     - One delay cell per input, about 3,000 um2 per partition (0.5% of
       cell area), on the short legs ahead of the next-address mux.
     - Hold-buffer area check, and slow-corner setup of the branch path
       after hold repair.
   * - L6
     - minor
     - The cable-delay count left out the loop's own latency, so 1 us
       measures 128 cycles or more and a 7-bit count wraps.
     - The delay covers 1 us plus the output register and the synchronizer,
       128 cycles, in 8 bits.
     - Testbench: cable delay of 0 and of 1 us.
   * - L7
     - minor
     - An asynchronous reset asserted within the SRAM's address hold window
       during a write can corrupt another word.
     - The registers that drive SRAM pins have no asynchronous reset.
     - Testbench: reset asserted during program writes, then the memory
       read back.

A second reading of the plan, with the interface specification in hand,
found four more cases. Their rules are stated in the interface
specification, in the sections named.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S1
     - serious
     - A channel is stopped while its store queue still holds words and a
       commit. The rewind of the write pointer happened too early, so the
       leftover words and the commit published a truncated frame as good,
       or began the next frame with stale words.
     - A stop passes through the store queue behind all earlier entries.
       The sequencer stops issuing at once, an open frame is rewound only
       when the stop is served, and the channel takes no start until then
       (section Store queue, frame buffer and frames).
     - Testbench: the channels of a partition storing in lockstep, a stop
       with words and a commit queued, against the model.
   * - S2
     - serious
     - A trigger start of a stopped channel met a granted ring access to
       that channel's single-port instruction SRAM in the same cycle. The
       first instruction was wrong or the program's first word was
       overwritten, with a normal response.
     - A start that arrives during a ring access to the channel's
       instruction memory is held until the access has left the SRAM pins.
       A ring access that arrives while a start is pending, or while the
       channel runs or is stopping, gets an error response and is not
       performed (section Starts and triggers).
     - Testbench: a start pulse in each cycle around a ring write and a
       ring read of the program.
   * - S3
     - serious
     - The first ring packet after ``ring_rst_n`` rises could be lost when a
       node's reset synchronizer captures the release one edge late, and
       the master then waited for ever.
     - The master holds ``ring_in_valid`` low until the fourth ``ring_clk``
       edge after ``ring_rst_n`` rises, one edge beyond the third edge from
       which nodes accept packets (section Clocks, resets and modes).
     - Testbench: first packet at the fourth edge, with the release swept
       over a ``ring_clk`` cycle.
   * - S4
     - minor
     - A trigger between the two reads of a 48-bit snapshot position tore
       the value.
     - Each snapshot copy increments ``SNAP_SEQ``. Software reads it before
       and after the position words and repeats the read if it changed
       (section Top units).
     - Testbench: a trigger between the two halves, with ``SNAP_SEQ`` seen
       to change.

The mutant check of the sign-off command left two changes to the partition
and four at the top that no test of specified behaviour can see. Each was
traced through the RTL to every port.

.. list-table:: Cases found by the mutant check
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Case
     - Fix, or reason for none
     - Test or run
   * - M1
     - minor
     - When ``ring_rst_n`` meets a request as the core side of a ring node
       takes it, the core side could see part of the request cleared and
       perform another request, such as a write to another register.
     - The request's fields (write flag, broadcast flag, address, data)
       have no reset and hold through ``ring_rst_n``, so the core side
       performs the whole request or none of it. A start of a channel whose
       program the request addresses is held for up to 3 ``clk`` cycles, as
       for any ring access (section Clocks, resets and modes).
     - Testbench: resets run, ``ring_rst_n`` swept over a ``clk`` cycle
       around the request's capture with the reset's skew modelled, at the
       top node and a partition node.
   * - M2
     - minor
     - An instruction SRAM held enabled in idle cycles (a surviving mutant)
       reads in cycles where the channel is neither running nor loading.
     - None. Every start loads the start address before the first
       instruction and a ring read takes its own data, so only power
       changes.
     - Mutant check of the partition: survivor. Under the mutant a start of
       any channel of the partition in that cycle is held as well, which a
       port could show, but no test meets that cycle yet.
   * - M3
     - minor
     - The result merge grants partition 0 at one step of its round robin
       when no partition has a beat waiting (a surviving mutant of its pick
       logic).
     - None. Nothing is taken while no beat waits, so only ``res_data_o``
       and ``res_last_o`` change while ``res_valid_o`` is 0, where the
       specification leaves them free.
     - Mutant check of the top: survivor. The control run checks the merge's
       order between partitions.
   * - M4
     - minor
     - A packer's count of payload words left is not reset (a surviving
       mutant).
     - None. After either reset the packer starts idle, and the count is
       loaded from the frame's length before any payload beat reads it.
     - Mutant check of the top: survivor.
   * - M5
     - minor
     - A packer loads its current frame in every idle cycle (a surviving
       mutant).
     - None. The frame is loaded again on the step from idle to the header,
       and in idle it reaches only the frame buffer's address while no read
       is made.
     - Mutant check of the top: survivor.
   * - M6
     - minor
     - A program write over the ring to a channel is treated as a read in
       the channel (a surviving mutant). The write completes one ``clk``
       cycle later and its response is unchanged.
     - None. The specification gives no ring response latency, and a write
       response carries no data.
     - Mutant check of the top: survivor.

Release 1.1 change
------------------

The specification change for the position format (Interface specification,
section Position format) and the plan of its engineering change were read
against the requirements before the change was laid out. Each case below
was worked through the three documents. The cases found correct as planned
were widths 1 and 48, IMM[5:0] of 0 and above 48, both options at once, a
``COMMIT`` or ``STORE`` of ``POS`` in the next cycle, the snapshot and the
``pos_*`` ports, either reset mid-frame, a stopped channel, the microcode's
choice of options, and pin-to-branch latency and line rate.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - E1
     - serious
     - The path from ``IR`` through the width decoding, the shifter and the
       Gray decoding into ``POS`` was -0.84 ns at synthesis, and the change's
       repair may size only its own cells.
     - The prefix parity is formed from ``RX`` alone, beside the width
       decoding, and the field's parity is taken from the shifter's bit 0.
       Synthesis of the change bounds the paths into ``POS`` at 6 ns
       (``constraints/enc_part_change.sdc``).
     - Layout of the change and the sign-off run of ``enc_part_eco``
       (setup slack at the slow corner).
   * - E2
     - serious
     - New loads on released nets (``IR``, ``RX``) slow the released
       taken-branch and match paths, and those nets may not be repaired.
     - A released net that gains more than one load gets one buffer, placed
       at its driver, for all of them. Released cells and nets are held
       during the change's repair.
     - Sign-off run of ``enc_part_eco``: worst slack of the released paths
       against release 1.0.
   * - E3
     - serious
     - Moving a register's data pin in a scan-stitched database could bypass
       a scan multiplexer and drop the register from its chain.
     - The scan flip-flops hold their multiplexer inside, so the data pin is
       the functional input and the scan input stays wired. Registers are
       never removed by the sweep of the old cones.
     - Scan shift through every chain on the release 1.1 build
       (``make eco-checks``), and equivalence in functional mode.
   * - E4
     - serious
     - A release 1.0 program that set IMM[7:6] of ``CTL POS`` would read a
       converted position in release 1.1.
     - The specification states it. Release 1.0's assembler takes widths up
       to 48 and cannot set those bits, and no released program does.
     - Release 1.0's testbench run unchanged on the patched RTL
       (``make eco-bench-release``), and the assembler's encodings in the
       model check.
   * - E5
     - serious
     - The plan named no reference model, microcode or testbench of release
       1.1, so no check could see the options.
     - The model, assembler, microcode and testbench changes are patches in
       ``eco/`` beside the RTL's. Two runs were added, ``position`` and
       ``protocols``, written from the specification by someone other than
       the RTL's author.
     - Testbench, coverage and mutants of ``enc_part_eco`` and
       ``enc_top_eco``, and the model check of the patched model.
   * - E6
     - serious
     - The outline is frozen, so the change's cells raise the partition's
       utilization above the plan's 66%.
     - None. The change adds cells to a fixed outline. The utilization of
       the release 1.1 partition is stated in the README.
     - Floorplan check on the release 1.1 build (``make eco-floorplan``).
   * - E7
     - minor
     - A rebuilt start database that differs from the signed-off one would
       make every frozen figure meaningless.
     - The change's stages begin only when the release build's netlists and
       DEFs have release 1.0's checksums (``eco/release-1.0.sha256``).
     - ``make eco``, which also refuses a list with one checksum altered.
   * - E8
     - minor
     - The frozen tables left out routing, and the goals had no figures.
     - The top keeps its netlist, placement, base layers and every metal and
       via layer. The partition keeps pins, pin order, outline and clock
       tree, and its goals bound cells moved (0), cells added and nets
       rerouted.
     - The frozen check and goals of both sign-off runs.
   * - E9
     - minor
     - A register that synthesis renamed, merged or copied would leave a
       cone's leaf without a match in the routed database.
     - Synthesis keeps every register by name, and the netlist comparison
       fails on any register or leaf that the released netlist lacks.
     - ``make eco`` (netlist comparison).
   * - E10
     - minor
     - The order of fill and antenna repair in the change was unclear.
     - Fill is removed in the first stage and laid again in the last. The
       routed repair repairs antennas after each of its routes.
     - Antenna check of the sign-off run.
   * - E11
     - minor
     - With W larger than the bits shifted since ``RXCLR``, stale bits enter
       the result silently.
     - The specification states that the field is ``RX``'s low W bits as
       they stand, and how a program fills it.
     - Testbench ``position`` run, which fills ``RX`` with 64 known bits and
       converts every width.
   * - E12
     - minor
     - The outcome of a ring read of ``POS`` in the execute cycle of
       ``CTL POS`` was not stated.
     - Added to the table of requests meeting on one resource.
     - Not tested. The read path is release 1.0's.
   * - E13
     - minor
     - The plan's two estimates of the new path did not agree.
     - The plan gives the synthesis figures of each form and the layout's
       measured slack.
     - Layout of the change.
   * - E14
     - minor
     - The assembler's syntax for the options was incomplete.
     - The specification gives the widths and the order of the options.
     - Model check: every encoding, and ``pos 49`` refused.
   * - E15
     - minor
     - Software cannot tell a release 1.0 engine from a release 1.1 one.
     - None. No register may change, so the MCU's own revision tells them
       apart.
     - None.
   * - E16
     - minor
     - The ``PART_INFO`` address had 12 digits, and the broadcast text
       named four writes per partition.
     - Both corrected in the specification.
     - Reading of the specification.
   * - E17
     - minor
     - The top's sign-off inputs for release 1.1 were not named.
     - ``signoff/enc_top_eco.toml`` names the patched RTL, the changed
       partition's views and its sign-off run.
     - Sign-off run of ``enc_top_eco`` (levels check).

The mutant check of the release 1.1 partition drew three mutants in the
changed sequencer's position logic: ``field == FN_POS`` stuck at 1 (caught
by the ``protocols`` run), the width comparison of the kept field inverted
(caught by ``position``), and, in a second draw made for this review
(``--seed 2``), bit 1 of the reversed field inverted at the output select
(caught by ``protocols``). Every mutant drawn in the new logic was caught.
The second draw also left five survivors in logic that release 1.0 already
had, which its own draw had not reached, and the sign-off draw of release
1.1's partition, which moved with the changed sequencer's text, left one
more beside M1 and M2. At sixteen channels each was traced. Those that a
port can show are caught by new tests, and the others carry the reason that
no port shows them.

.. list-table:: Survivors in release 1.0's logic
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Case
     - Fix, or reason for none
     - Test or run
   * - M7
     - minor
     - ``WAIT`` with EVT = 4 (the received bit changed) taken as the
       default event, the sample tick or ``TIMER`` at 0 (a surviving mutant
       of the event decoding). It was drawn again at sixteen channels, as
       the case item of EVT 4 stuck at 0 in local channel 0.
     - Test added. No run waited on a changed bit before. With ``TIMER``
       at 0 the changed wait ends at once, and ``enc_data_o`` is written
       before the input pin changes.
     - Sequencer run, change waits: every channel waits twice for a changed
       bit while a sample tick and ``TIMER`` at 0 come first, and the next
       instruction must write ``enc_data_o`` 4 edges after each change.
       Mutant check of the partition, ``--seed 2``: caught.
   * - M8
     - minor
     - One bit of a frame-buffer region's occupancy stuck at 0 in the
       check that accepts a store. At sixteen channels the draw is bit 2 of
       local channel 2's occupancy in the check for a store into an open
       frame (occupancy below 128).
     - None for this bit. The occupancy counts the region's reserved words
       and never exceeds 128, because each store and commit reserves words
       only after the check has found them free (section Store queue, frame
       buffer and frames). With bit 2 cleared the check differs only from
       132 words up. Bit 7 at 128 words and bits 0 to 6 at 127 words can
       change the outcome, and these are now tested on every channel.
     - Frames run, full region: with ``res_ready_i`` held low every channel
       fills its region once with a frame open and once with it closed at
       127 words, and only the frame of 126 words may come out. Mutant check
       of the partition, ``--seed 2``: survivor, no test possible at a port.
   * - M9
     - minor
     - Three registers without their reset: the second stage of local
       channel 1's receive synchronizer, the targets of local channel 0's
       match entries, and the ring node's core-side write flag (three
       surviving mutants).
     - Test added for the targets, which a ring read shows after ``rst_n``
       and which the specification clears (section Match table). None for
       the other two. A channel's clock is gated off from ``rst_n`` until
       its first ring access or start, the second synchronizer stage takes
       the first stage's reset value at the first edge that the channel
       gets, and the first instruction executes two edges later at the
       earliest (section Sequencer timing). The write flag is loaded in the
       cycle in which the core side takes a request, and every use of it is
       qualified by that request, which ``rst_n`` clears.
     - Control run, match entries after ``rst_n``: every entry must read 0.
       Mutant check of the partition, ``--seed 2``: the targets caught, the
       other two survivors, no test possible at a port.
   * - M10
     - minor
     - A match table's flag of a zero compare result is not reset (a
       surviving mutant). Not drawn at sixteen channels.
     - None. The hit flags and targets of the match table's results, for
       ``RX`` as it stands and one bit ahead, are loaded at every edge of
       the channel's clock. After ``rst_n`` the channel gets at least two
       edges before its first instruction, so every dispatch reads results
       of the current entries and ``RX``.
     - Mutant check of the release 1.1 partition (sign-off draw): survivor,
       no test possible at a port.
   * - M11
     - minor
     - One node of the Gray prefix parity of ``CTL POS`` stuck at 1 in
       global channel 7. The position run gave each channel 22 of the 256
       codes a round, and those of channel 7 did not show it.
     - Test added. Every channel now decodes all 48 bits from Gray code,
       with and without REV, on ``RX`` cleared (every node 0 and the result
       0) and on the received bits.
     - Position run. Mutant check of the top (sign-off draw): caught.
   * - M12
     - minor
     - Bit 2 of the edge count that ``LINE`` CMD 3 loads inverted in global
       channel 9, so a start on a falling bit makes the wrong number of
       edges. Only the asynchronous channels started that way, with a
       virtual clock.
     - Test added. Every channel arms 3 periods, and its looped-back data
       line falls.
     - Sequencer run, start on a fall: the leading edge 3 edges after the
       input pin falls, then 6 edges 8 cycles apart. Mutant check of the top
       (sign-off draw): caught.
   * - M13
     - minor
     - IMM[8] of ``COMMIT`` stuck at 1 at the frame buffer in global channel
       7, so every good commit sends ``POS`` on ``pos_*``. No snapshot check
       followed a commit of that channel without IMM[8].
     - Test added. The last case of each position round commits without
       IMM[8].
     - Position run: ``SNAP_POS`` must keep the position of the case
       before it on every channel. Mutant check of the top (sign-off draw):
       caught.
   * - M14
     - minor
     - ``LINE`` never writes ``enc_en_o`` in local channel 0 (the enable
       write stuck at 0). No run checked ``enc_en_o`` after a write of 1 on
       that channel.
     - Test added.
     - Sequencer run: every channel must show ``enc_en_o`` = 1 after the
       change waits, and 0 with ``enc_data_o`` = 1 after the start on a
       fall. Mutant check of the partition, ``--seed 2``: caught.

Area plan for sixteen channels
------------------------------

The area plan for sixteen channels was read by a reviewer from a fresh
context against the requirements, the interface specification and the
design plan, hunting for a function lost at a shared register, a table read
moved into the branch path, a reset or scan case of a changed register, the
line rate with all sixteen channels, and the plan's arithmetic. The outline,
the 66% budget, each routed saving and their sum were recomputed and agree
with their inputs. Changes C1, C2, S1, F1, F2, P1, L1 and the partition's
R1 were found correct as planned. The findings below are faults of the plan
before its fix, and the plan was then changed as the fourth column says.

.. list-table:: Findings on the area plan
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - A1
     - serious
     - With one compare array (M3), ``MATCH_MASK`` = 0xFFFF and every
       entry disabled, a ring write sets entry 0 to VALUE 0x0003 and
       TARGET 0x40 at the edge that ends cycle c0. In c1, the refresh
       cycle, ``RX[15:0]`` = 0x0001 and a ``WAIT`` with RXB = 1 ends on a
       received 1, so ``RX`` becomes 0x0003. A ``DISP`` in c3, the third
       cycle after the write, must jump to 0x40, but every ordering of the
       refresh and the shift leaves a result for 0x0001 or for the old
       entries, and the miss lasts until the next shift or write.
     - M3 leaves the planned changes and stands among the further
       candidates. It needs a three-cycle window for ring writes and
       ``SET`` of ``MATCH_MASK`` (a specification change with a review of
       its own), a fix for writes in consecutive cycles, and M2, because
       without M2 its compare misses the clock by 0.20 ns. A copy of the
       RTL with M3 passed all twelve bench runs, so the bench does not
       show this case yet.
     - A simulation sweep on a copy with M3 showed the miss three cycles
       after the write, and none on the current RTL. The sequencer run now
       lands a match write at every offset across a bit period with
       dispatches up to seven cycles after the shift, and fails on an RTL
       copy whose refresh is late and can be lost. A bounded proof of the
       match table against a first-hit reference is still to be written.
   * - A2
     - serious
     - R1 drops the crossing's response register and relies on
       ``core_rdata`` staying still until the next request. The top's
       register block reloads ``core_rdata`` every cycle from live
       registers, so a read of ``TRIG_TS[2]`` whose trigger reloads it
       from 0x0003FFFF to 0x00040000 inside the ring side's sampling window
       can return 0x0007FFFF, 0x00000000 or a metastable value, and the
       top's crossing reason no longer holds.
     - R1 applies to the partition alone. The top keeps its response
       register, chosen by a parameter of the crossing, and its strip
       stays at 65.9%.
     - An assertion that ``core_rdata`` is stable while the acknowledge is
       high, at both levels, and the sign-off command's crossings check of
       the top, once R1 is built.
   * - A3
     - serious
     - M2 reads the match target through a 16-way mux after a pick driven
       by IR decode and by synchronizer stage 2, so four more ``mux2``
       levels land on the IR to ``A_ADDR`` and stage 2 to ``A_ADDR`` paths
       (19 to 23 levels against the budget of 20, 6.9 ns of logic against
       6.8 ns). A register in front would make pin to branch seven edges.
     - M2 is conditional and not counted. In synthesis it costs 0.55 ns on
       IR to ``A_ADDR`` and 0.48 ns on stage 2 to ``A_ADDR``.
     - A routed trial of the changed RTL with both paths of all four
       channels at the slow corner.
   * - A4
     - serious
     - The savings were credited with the whole 8.57% growth from
       synthesis to the routed layout, which includes hold cells (1.50%)
       and tie cells (0.91%) that stay, and the tree share (2.64%) on
       changes that remove no flops: about 5,700 um2 of the 10,061 um2
       margin.
     - A saving is credited with the repair share alone (3.48%) and, for
       each register removed, 14.5 um2 of scan and 2.54 um2 of tree. Hold
       and tie cells get no credit. The tree buffering of the 164 new gated
       clock nets is estimated at 1,561 um2 from run ``trial-16b``.
     - A placement and route of the changed RTL (the unchanged RTL's trial
       matched its estimate within 500 um2).
   * - A5
     - minor
     - T1 leaves the match entries off the scan chains. In shift, with the
       clock gates forced on, every entry of a partition loads the same
       write data, so single-capture patterns see every enabled entry hit
       or none, and the stuck-at faults of hits 1 to 15 and their encoder
       are not detected. The flow has no ATPG to show the coverage.
     - T1 is not counted until a fault simulation shows its coverage.
     - A fault simulation of the match table with patterns of at least two
       capture cycles, and a scan shift simulation of the entries after a
       load.
   * - A6
     - minor
     - A ``SET`` of ``MATCH_MASK`` followed by a dispatch in the next cycle
       compares with the old mask in the current RTL, because the result
       was computed in the ``SET``'s cycle, and the specification gave no
       window for it.
     - The interface specification (Match table) now states that a
       dispatch in the cycle right after a ``SET`` of ``MATCH_MASK`` uses
       the old mask and the new one applies from the second cycle, and that
       programs must not dispatch in that cycle. The model and the
       assembler already refuse such a dispatch.
     - The sequencer run checks a dispatch one and two cycles after a
       ``SET`` of ``MATCH_MASK`` on every channel, in four dispatch forms
       with the mask changed both ways, and fails on RTL copies where the
       ``SET`` takes effect a cycle early or late.
   * - A7
     - minor
     - The line rate of 100% rests on a workload triggered every 1,000
       cycles, while the worst case is all sixteen channels on SSI at 226
       cycles a frame with the packer busy 92 cycles of 226. F1, F2 and P1
       change the queues, the position sender and the packer.
     - The area plan (section Line rate) names the run that must pass
       before F1, F2 or P1 is taken.
     - A run with all sixteen channels on SSI at the model's frame rate,
       with ``res_ready_i`` at 1 and then with stalls: ``OVERFLOW`` 0, no
       ``SEQ`` skipped and 23 cycles (4L + 7) a frame. Not yet run.

After the fix the changes within the specification, with F2's program
rule, bring the routed partition to 679,215 um2 against 622,998 um2, so
56,217 um2 are still to be found among the further candidates of the area
plan.

Area recovery set
-----------------

Measuring the candidates of the area plan on rebuilt copies of the RTL found
the faults below in the plan's first version. The plan was changed as the
fourth column says.

.. list-table:: Findings from the candidates' measurements
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - A8
     - serious
     - The copies on which the plan's bench results and its columns M1 to
       L1, With F2 and With F2 and M2 were drawn also held M2 and M3 (and
       the plan's copy another form of R1 and no F2), so the set as named
       had never been run.
     - The set was rebuilt change by change. The planned set, with M2, with
       G1 and with M3 each pass all twelve runs, and the planned set and
       M2 were routed.
     - Area plan, sections Timing and Total; the routed runs of the planned
       set and of M2.
   * - A9
     - serious
     - L1's count of cycles since the start was not cleared while the
       channel was stopped. A compare of the line unit against the present
       one gave a stale tick in the first instruction's cycle after a
       channel restart.
     - The count is cleared while stopped (area plan, section Line unit);
       with it the compare matched over 30 seeds.
     - The bench's case of a generator restart within ``DELAY`` cycles of a
       start, and a channel restarted while old edges are in the line.
   * - A10
     - serious
     - Hold repair turned the buffers at two ``A_ADDR`` pins of channel 2's
       program memory into delay cells, after the next-address mux, which
       the design plan forbids. Holding the mux's nets kept new buffers out
       but not the resizing of their drivers.
     - The drivers are held with the nets during hold repair and the routed
       repair.
     - The floorplan check's branch path item, with a bad case that it
       fails; run ``outline-16b`` has no such cell.

The set, the specification's changes for it and the match table's new
design (M3 on top of M2) were then read by a reviewer from a fresh context,
who traced the design cycle by cycle on a copy of the RTL and on the model.
The reviewer found the estimate of the set and M2's targets correct, and no
dispatch of M3 outside the rules apart from A13. The findings below follow
the earlier ones.

.. list-table:: Findings on the recovery set
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - A11
     - serious
     - The copies of the set still had L1 without its clear. With
       ``DELAY`` 8, a ring start runs ``line start 1`` and ``stop``; the
       clock gate freezes the sample edge in the line with the count
       saturated, and a ``start_i`` start 200 cycles later at a
       ``wait tick br=always`` jumps in its first cycle, with no edge of
       its own. All twelve runs of the bench as it stood passed.
     - The count is held at 0 while the channel is stopped (area plan,
       section Line unit); the copy of the set measured in run ``set-16``
       has it.
     - A bench case of this restart at every ``DELAY`` from 1 to 20.
   * - A12
     - serious
     - The copies applied R1 in every ``enc_ring_cdc``, the top's too,
       whose ``core_rdata`` is loaded in every cycle, so the torn
       ``TRIG_TS`` read of A2 returns.
     - The top's crossing keeps its copy of the answer behind
       ``COPY_RESPONSE`` of ``enc_ring_cdc`` (R1 as committed); only the
       partition's crossing takes the node's read register.
     - The bench's assertion that the ring side takes the answer that the
       core side gave at the acknowledge, bound to every instance.
   * - A13
     - serious
     - Two shifts can come in consecutive cycles, which the match table's
       look-ahead (and M3) rests on: receive waits on other events can end
       back to back, and a ``SET`` of ``DELAY`` moves the tap under edges in
       flight, so that ticks come one cycle apart. With ``set delay 20``,
       ``line start 8``, ``rxclr``, 18 ``nop``, ``set delay 13`` and two
       ``wait tick rx``, the second a receive and dispatch, the ticks come
       in consecutive cycles and the present RTL dispatches on 0x0001
       where the rule gives 0x0003.
     - The interface specification now makes both program rules (no wait
       with RXB = 1 ending right after a shift, no ``SET`` of ``DELAY``
       while an edge is in the delay line). The assembler refuses a shift
       right after a shift where it can follow the program, and the model
       stops on either.
     - The bench fails any run in which a channel shifts in consecutive
       cycles; the model's ``SET`` check.
   * - A14
     - minor
     - The model kept its one-cycle views after ``SET`` of ``MATCH_MASK``
       and ``RXCLR`` across a ring stop: it refused a legal dispatch at a
       later start, and dispatched on ``RX`` from before a clear.
     - A stop ends both views in the model.
     - ``make model-check``, flags after stop (fails on the model before
       the fix).
   * - A15
     - minor
     - F2's rule was checked on straight paths only: the assembler's walk
       ended at ``stop``, so with ``AUTO`` = 1 it accepted ``pos``,
       ``commit 1 pos``, ``stop`` followed by a trigger start at a
       ``pos``.
     - The walk for the rule goes on from ``stop`` to address 0; the bench
       checks the rule at run time across stops.
     - Bad program ``bad_position_restart.asm``; the bench's rule check.
   * - A16
     - minor
     - The area plan's timing table lacked a figure, and its text had M3
       show a write's new entry from the second cycle, where a write in a
       shift cycle can show the old one in the second.
     - Both fixed.
     - Documents built without error.

The bounded proof of the match table, run with its ports adapted on the
set's copy of the match table, found one more fault:

.. list-table:: Finding from the proof on the recovery set
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - A17
     - serious
     - With ring accesses two cycles apart, M3's pending refresh runs
       against the mask from before a ring write of ``MATCH_MASK``: entry 9
       is written, a receive wait holds the refresh, a ring stop comes with
       the shift, the ring writes ``MATCH_MASK`` as ``start_i`` arrives, the
       refresh runs on the old mask, and a ``DISP`` right after the first
       instruction's ``SET`` of ``MATCH_MASK`` hits entry 9 where the new
       mask makes it miss (proof step 8, and the same in a simulation of
       the channel). The present RTL misses.
     - The crossing's handshake keeps accesses that a partition performs
       at least 16 cycles of ``clk`` apart, which the interface
       specification now states (section Register ring, Transactions), so
       the case cannot arise at the design's ports. The recovery's match
       table must pass the bounded proof with that spacing as an
       assumption and the property unchanged.
     - ``make proof-match`` on the recovery's match table, with its ports
       adapted.

The proof on the recovery's match table in the RTL, and the first whole
sign-off run of release 2.0, found three more:

.. list-table:: Findings from the recovery in the RTL and the first full pass
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - A18
     - serious
     - A17's spacing holds in cycles of ``clk``, but a stopped channel's
       clock may stop right after an access, so the channel can see two
       accesses in consecutive cycles of its own clock. The ring writes
       entry 11 to a stopped channel, then ``MATCH_MASK`` as a start
       arrives; the pending refresh runs on the old mask, the first
       instruction's ``SET`` of ``MATCH_MASK`` takes the place of the
       refresh that the mask write asked for, and a ``DISP`` right after
       it hits entry 11 where the written mask makes it miss (proof step
       5). The partition's gate stays open four cycles after an access, so
       the case needs a gate timing that the specification does not give.
     - A refresh in the cycle of a ring write of ``MATCH_MASK`` compares
       with the written value (M3 as committed, 187 um2).
     - ``make proof-match`` (two tasks, accesses to a stopped channel in
       any later cycle), its bad copies, and the bench.
   * - A19
     - minor
     - The gate-level runs of the bench with a random start fail the
       burst case of the frames run at seed 3: channel 0's eighth frame
       leaves 4 cycles after the case compares, 600 cycles after the
       trigger, while ``res_ready_i`` is ready in 70% of cycles. The RTL
       and every netlist, before the recovery too, fail the same way.
     - Measured at seed 3, 33 of the port's 59 idle cycles with
       ``res_ready_i`` at 1 were beats of the owning partition that waited
       a cycle in its empty skid buffer. Such a beat now goes straight to
       the ``res_*`` registers (a change after the RTL freeze), and
       channel 0's last beat leaves 5 to 7 cycles earlier at seeds 1 to 6,
       2 cycles inside the compare at seed 3. The packers, at 19 cycles a
       frame of three words, still supply less than the port takes at 70%,
       so the case stays close at every seed.
     - The frames run at seeds 1 to 6 on the RTL, and sign-off's
       gate-level runs of both levels.
   * - A20
     - minor
     - The scan shift case of the resets run fails on every routed
       netlist: with the chains stitched, ``ring_out_valid`` carries chain
       data while ``scan_en`` is high, and the ring master reports
       responses that it did not ask for. After both resets the ring and
       the channels work.
     - ``ring_out_valid`` of each level is held at 0 while ``scan_mode``
       is 1, so that a ring master sees no packet during a scan test (an
       AND gate at each level's port, a change after the RTL freeze). The
       other outputs still carry chain data in ``shift`` and are valid
       after both resets (interface specification, section Clocks, resets
       and modes).
     - Sign-off's gate-level runs of the resets run on the routed
       netlists of both levels.

A21 to A23 are defects of the release 2.0 RTL against the interface
specification and the design plan, and A24 came from the gate-level runs of
their repair (run record Repairs of release 2.0).

.. list-table:: Repairs after release 2.0
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Case
     - Fix, or reason for none
     - Test or run
   * - A21
     - major
     - A store or commit that executes in the cycle that begins at the
       edge of a frame's last beat's transfer still counts that frame's
       words, so with a full region a commit there is refused and sets
       ``OVERFLOW``, against the rule that the words count until that
       transfer.
     - The frame buffer's room check also takes the packer's registered
       release into account, and a released frame no longer counts as
       ready in that cycle (a change after the RTL freeze). No path from
       ``res_ready_i`` was added.
     - Frames run: a commit of no words swept from two cycles before to
       two cycles after that edge, with the region full.
   * - A22
     - major
     - With frames of more than three beats the result merge, which holds
       ``res_*`` from a frame's header beat to its last beat, waited on a
       packer that supplied a payload beat every eight cycles, so the
       partitions' frames were served one after another and channels
       within the design plan's rule overflowed.
     - The packer reads a frame at up to one read a cycle and holds the
       header beat until its payload follows, so the last beat of a frame
       of L words leaves ``res_*`` at most L + 1 cycles after its header.
       Frames sent back to back keep
       the plan's 4L + 7 cycles (a change after the RTL freeze).
     - Frames run: 8 committed frames of 7 and of 6 words on every
       channel, with each frame's span at the port checked, and all
       sixteen channels at 12 words every 329 cycles and
       32 words every 596 cycles. Rate run: 4L + 7 cycles a frame.
   * - A23
     - major
     - A reset of one domain cleared registers of the ring crossing that
       the other domain was sampling, so within the reset tree's skew the
       ring side could take a normal response with a wrong word, and the
       core side a write to another register.
     - The crossing's sampled fields (response error and data, pending
       write, broadcast, address and data) have no reset and hold through
       their own domain's reset (a change after the RTL freeze).
     - Resets run: each reset asserted before every edge of the other
       clock, with the reset tree's skew forced in the bench's own build.
       A short acknowledge pulse at the reset's assertion, which needs
       three skews to line up, is not modelled (README, known limits).
   * - A24
     - minor
     - On the repaired partition's routed netlist, the scan shift case of
       the resets run fails: ``res_valid_o`` carries chain data while
       ``scan_en`` is high, and the bench's result monitor reads beats that
       were never sent.
     - ``res_valid_o`` of each level is held at 0 while ``scan_mode`` is 1,
       by an AND gate after its register, as ``ring_out_valid`` is since
       A20 (a change after the RTL freeze).
     - Sign-off's gate-level runs of the resets run on the routed netlists
       of both levels.
