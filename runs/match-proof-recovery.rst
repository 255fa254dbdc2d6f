Match table proof on the area recovery
======================================

The bounded proof of ``enc_match`` checks hit and target in every cycle that
can dispatch against the rule of the interface specification (section Match
table). Its assertion is unchanged. For M1 the job reads the clock gates and
ties ``scan_en`` low, and for M3 it drives the new ports as ``enc_seq`` and
``enc_channel`` do and adds the assumptions listed below. The bad copies were
rewritten for each step with the fault of their first line, and M3 has two
more of its own.

Set-up
------

Each entry of the table is clocked through ``enc_clock_gate``. The job reads
``sg13g2_slgcp_1`` from the bench's latch model and turns each gate into an
enable on the flops behind it (``formalff -declockgate``). Counts before and
after check that all 16 latches were found and none is left. ``scan_en`` is
0, as in the functional mode (section Clocks, resets and modes).

For M3 the check gains two inputs, ``valid`` (the sequencer's ``ir_valid``)
and ``running``.

.. list-table::
   :header-rows: 1

   * - Port of ``enc_match``
     - Connected to
   * - ``mask_write``
     - ``ring_mask``
   * - ``mask_set``
     - ``set_mask``
   * - ``set_value``
     - ``mask_value``
   * - ``rx_clear``
     - ``clear``
   * - ``rx_wait``
     - ``valid && arriving``, which equals ``enc_seq``'s registered decode

M3's job has two tasks that run side by side. ``table`` has all 16 entries
and runs to step 11, which holds a ring write in step 1, SETs of
``MATCH_MASK`` in steps 3 and 4 and so the widest windows of the rules, and
the dispatches after them. ``pair`` lets the ring write entries 0 and 1 only
(``-G WRITTEN=2``) and runs to step 39, so that three accesses to a running
channel 16 cycles apart are followed by the same windows. The rule is per
entry and M3's refresh control never reads an entry or its index, so the
smaller table shows the same timing faults, while ``table`` covers the
choice tree. The engine is yices, which reached step 14 of an early form of
the job in less time than z3 needed for step 12.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - no shifts in consecutive cycles, shift, RXCLR and SET in cycles of
       their own, and no SET with a ring write of ``MATCH_MASK``
     - unchanged from the present proof
   * - a shift needs ``valid`` and ``arriving``, and a receive wait that has
       not ended is still in IR in the next cycle
     - ``rx_shift``, ``use_arriving`` and ``u_ir_gate`` in ``enc_seq``
   * - ``set_mask`` and ``clear`` need ``valid`` and no ``arriving``
     - ``mask_set`` and ``rx_clear`` in ``enc_seq``
   * - ``valid`` needs ``running`` now and in the cycle before
     - ``ir_valid`` and ``fetch_valid`` in ``enc_seq``
   * - no start in the cycle after a stop
     - Starts and triggers, and Store queue (Stop)
   * - ``ring_mask`` only while stopped, with ``mask_value`` equal to
       ``wdata[15:0]``
     - Channel registers, and ``settings_write`` and ``reg_wdata`` in
       ``enc_channel``
   * - one ring access a cycle, 16 cycles apart while the channel runs from
       one to the next, and in any later cycle once it has been stopped
     - Register ring (Transactions) and Sequencer timing (a stopped
       channel's clock runs for an access and up to 3 cycles after)
   * - a stop while IR holds no STOP is a ring write to ``CTRL``
     - ``ring_stop`` and ``stop_now`` in ``enc_channel`` and ``enc_seq``
   * - writes to entries 0 and 1 only, in ``pair``
     - the argument above

Ring starts and other ring accesses are left uncounted, which only adds
behaviours. Covers in a copy of the job reached a write 16 cycles after another
to a running channel (step 17) and a hitting dispatch after two SETs in a
row (step 4).

Results
-------

Each state's RTL was run with the proof of its commit: the M1 job for M1
and M2, the M3 job for M3. The machine carried other work at the time (load
8 to 9), so times vary by a fifth or so.

.. list-table::
   :header-rows: 1

   * - State
     - ``make proof-match``
     - Depth
     - Time
   * - M1
     - PASS
     - step 32
     - 128 s
   * - M2
     - PASS
     - step 32
     - 194 s
   * - M3
     - FAIL, step 5 in both tasks
     - 
     - 10 s
   * - M3 as committed, with the fix below
     - PASS
     - step 11 (``table``), step 39 (``pair``)
     - 125 s and 159 s, 160 s in all

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Fault
     - M1, M2
     - M3
     - M3 with fix
   * - ``cleared_rx``
     - a dispatch compares RX as it stands
     - step 4
     - step 5
     - step 5
   * - ``late_entries``
     - the compare reads the entries two cycles late
     - step 4
     - step 4
     - step 4
   * - ``late_mask``
     - the compare reads ``MATCH_MASK`` a cycle late
     - step 3
     - step 4
     - step 4
   * - ``late_set_refresh``
     - result_now takes a SET's staged result a cycle late
     - 
     - step 4
     - step 4
   * - ``frozen_look_ahead``
     - the look-ahead results stand still while a refresh is pending
     - 
     - step 4
     - step 4

Every copy was caught by ``table``. ``make proof-match-bad`` took 22 to 27 s
on M1 and M2 and 44 to 47 s on M3. On M3 itself every copy fails anyway at
step 5 or earlier, so the last column is the one that shows the copies.

M3 against the rule
-------------------

M3 as first designed did not meet the rule. The counterexample, one line a
cycle:

1. The channel is stopped. The ring writes entry 11 (enabled, target 0x04,
   value 0x4800), and a refresh is pending.
2. The clock was gated off after step 1 and runs again for a ring write of
   ``MATCH_MASK`` = 0x0800, which a start (``start_i``) meets. The pending
   refresh runs now, against the old mask 0x0000, and entry 11 hits.
3. The channel runs and IR is not yet valid. No refresh runs, because one
   ran in the last cycle.
4. The first instruction, SET of ``MATCH_MASK`` 0x0000, sends its compare to
   ``result_staged`` and drops the refresh that the mask write asked for.
5. ``DISP`` right after the SET must use 0x0800, under which entry 11 misses
   (RX is 0) and no other entry is enabled. The table hits entry 11 and
   jumps to 0x04.

This was reachable under the specification's rules. The two writes reach the
partition 16 or more cycles of ``clk`` apart, but a stopped channel's clock
may stop right after an access, so the channel sees them in consecutive
cycles of its own. The present partition keeps the gate open from the cycle
before a request until four cycles after it (``clock_tail`` in
``enc_part``), so accesses to a stopped channel are at least six of its
cycles apart there, and M3 passes with three. The argument of review item
A17 therefore rests on the partition's gate timing, which the specification
does not give. Without the start rule of Stop, a start in the cycle after a
program's STOP gives the same failure at step 20 even with all accesses 16
cycles apart.

.. list-table::
   :header-rows: 1

   * - Accesses to a stopped channel, in its own cycles
     - ``table``
     - ``pair``
   * - in any later cycle (the specification)
     - FAIL, step 5
     - FAIL, step 5
   * - at least 2 apart
     - 
     - FAIL, step 9
   * - at least 3 apart
     - PASS, 131 s
     - PASS, 198 s
   * - at least 6 apart (the present partition)
     - PASS, 97 s
     - as above
   * - 16 apart, clock never gated
     - PASS, 94 s
     - PASS, 146 s

Fix
---

A refresh in the cycle of a ring write of ``MATCH_MASK`` compares with the
written value (``wdata[15:0]``), as the SET already does with its own. The
result that ``result_now`` keeps until the SET's staged result arrives is
then the new mask's. With it both tasks pass and every bad copy is caught,
and ``late_mask.patch`` moved to the changed line. The fix puts a select in
front of the 16 compares, driven by ``enc_channel``'s decode of the ring
request. It was taken in M3 as committed, in place of a lower bound on the
gate in the specification (at least two clocked cycles after each access
to a stopped channel), because it keeps the table's rule independent of
the partition's gate timing. Its timing is in the run record of the area
recovery.

Not checked
-----------

All three proofs are bounded. ``pair`` rests on the per-entry argument, not
on a proof, and k-induction on it fails without helper invariants. The
partition's gate timing was read from its RTL, not proved.
