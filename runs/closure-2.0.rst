Closure of release 2.0
======================

The first whole pass of release 2.0 (run record First full pass of release
2.0, runs ``recovery-16`` and ``recovery-16b``) left the partition SIGNOFF
OPEN and the top SIGNOFF FAIL, with nine rows in ``signoff/pending``. The
misses were grouped by class and each class was traced to its cause and
mended there. Two runs followed:

- ``closure-1``, the layout of commit ``c18a8ab``: both levels through the
  flow, sign-off's timing group on each level (``--only timing``), flat
  timing and the views check.
- ``closure-2``, the layout of commit ``c18bf8b``: both levels through the
  flow, the whole sign-off run of the partition (8 cores, 50 minutes) and
  then of the top (4 cores, 80 minutes), each with ``--record``, then
  ``make checks`` and ``make check-floorplan``, as ``make signoff`` runs
  them. The build was made by ``make`` in the working checkout at that
  commit and at the later commits, which changed documents, the pending
  list and ``flow/lib/abstract.tcl`` (commit ``1251288``, which the
  views were written again with) but no input of the layout.

The partition's layout is the same in both runs, since the last RTL change
is in the top's result merge.

Gate-level runs of the bench
----------------------------

Two runs of the bench failed on the netlists at both levels.

The scan shift case of the resets run failed on every netlist with
stitched chains (first three of the lines in run ``recovery-16b``'s final
netlist)::

    901716000 ERROR ring: response kind 3 for 2160 with no request pending
    902216000 ERROR ring: response kind 3 for 0080 with no request pending
    902266000 ERROR ring: response kind 2 for 0006 with no request pending

``ring_out_valid`` is driven by a register of the ring node, which lies on
chain 7, so it carried chain data during the shift, and the bench's ring
master read it as answers. The RTL now holds ``ring_out_valid`` of each
level at 0 while ``scan_mode`` is 1 (commit ``f2b0812``, one AND gate at
each level's port). The other outputs still carry chain data in ``shift``,
as the interface specification states.

The burst case of the frames run failed at seed 3, on the RTL and on every
netlist::

    116196000 ERROR: burst: channel 0 delivered 7 frames, the model 8

The case compares 600 cycles after its trigger, while ``res_ready_i`` is
ready in 70% of cycles. A monitor bound into the RTL at that seed gave the
budget of those cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after the trigger
   * - first commit executed, first header in the frame buffer
     - 11, 22
   * - first beat on ``res_*``
     - 30
   * - last commit executed
     - 144
   * - channel 0's last beat, the compare
     - 607, 603
   * - idle cycles at the port with ``res_ready_i`` at 1, first to last beat
     - 59

Of the 59 idle cycles, 33 were beats of the partition that owned the frame
that waited a cycle in its empty skid buffer, and 26 were the packer's
frame-buffer reads still in flight. Each packer takes 19 cycles for a frame
of three words, which the bench checks exactly, so four packers supply 12
beats in 19 cycles, less than the port takes at 70%. A beat of the owning
partition that finds its buffer empty now goes straight to the ``res_*``
registers when they are free (commit ``c18bf8b``). Channel 0's last beat
then leaves earlier at every seed tried:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - cycles to spare before, after
     - 8, 13
     - 19, 26
     - -4, 2
     - 22, 27
     - 6, 13
     - 14, 21

The merge grew by 2,980 um2 in synthesis (top 216,839 to 219,820 um2). The
workload run's delivery figures fell from 116 to 115 cycles and from 134 to
133 cycles stalled. With 2 cycles to spare at seed 3 the burst case stays
close: a faster packer would need the bench's packer rate changed.

In ``closure-2`` sign-off's gate-level runs pass at both levels, 24 of 24
items each: every bench run on the synthesized and the final netlist, from
three random starts and from all ones.

Flat timing on the encoder inputs' bound
----------------------------------------

Flat timing of run ``recovery-16`` failed setup at the slow corner in both
modes::

    FAIL flat setup func slow: worst slack -0.249 ns   (enc_data_i[7] to u_part1's channel 3 synchronizer)

The input delay of ``enc_data_i`` named the register nearest the mean
clock arrival as its reference, so the 4.0 ns bound from the pin also
counted that register's clock arrival, about 3.4 ns in flat timing. The
bound is written for the pin-to-first-stage delay, so the input delay now
names no reference register (commit ``a79cdca``). Sign-off's ``sdc``,
``constrained`` and ``slack`` checks pass with it at both levels. Flat
setup then passed at +0.502 ns (``closure-1``) and +0.434 ns
(``closure-2``), both on ordinary register paths.

The top's clock tree and flat hold
----------------------------------

In run ``recovery-16b`` the top's own registers spread 0.574 ns at the slow
corner (0.272 ns in release 1.1), skew read 0.547 ns and flat hold failed
by 7 ps at the fast corner::

    clock clk slow top: 2756 pins, insertion 2.975 to 3.550 ns, spread 0.574 ns
    FAIL flat hold func fast: worst slack -0.007 ns   (u_partN/u_ring_reset.stage2 to u_ring.ring_out_data[9])

The latest seven were ``u_trigger.tbase_sample`` registers. The new pin
order had left them in the middle channel after global placement, and
``improve_placement``, run after the blockage below the strip had been
lifted, moved them about 1450 um down to their ``tbase_i`` ports at the
south edge. One leaf of the tree ran down the channel to them and arrived
0.33 ns after the strip's other registers. The strip is now legalized and
improved while the blockage stands (commit ``1023ac3``).

.. list-table::
   :header-rows: 1

   * - Figure (flat timing)
     - ``recovery-16b``
     - ``closure-1``
     - ``closure-2``
   * - top's ``clk`` registers, slow corner
     - 2.975 to 3.550 ns, 0.574 ns
     - 3.109 to 3.446 ns, 0.338 ns
     - 3.193 to 3.429 ns, 0.236 ns
   * - all ``clk`` registers of both levels, slow corner
     - 0.618 ns
     - 0.338 ns
     - 0.323 ns
   * - worst setup, slow corner
     - +0.065 ns
     - +0.502 ns
     - +0.434 ns
   * - worst hold, fast corner
     - -0.007 ns
     - +0.123 ns
     - +0.118 ns

Timing views against flat timing
--------------------------------

The top's views differed from flat timing at the ``ring_in`` setup arcs::

    FAIL view slow enc_top_slow.lib ring_in setup: worst difference -0.209 ns at ring_in_addr[14]   (recovery-16b)

The clock gate on ``ring_clk`` was not the cause. The top ties each
partition's ``part_id`` to its number, and the ring decode compares address
bits 15:13 with it. Flat timing propagates the ties, while the partition's
view, written with ``part_id`` free, took the worst value at every arc:
``part_id`` = 1 is 0.43 ns worse than 0 at ``ring_in_addr[14]``. The
partition's hand-off view is now written again under each value of
``part_id``, and the five arcs that change with it are kept once for each
under a ``when`` condition, which the top's timer resolves from its tie
cells (commit ``1251288``).

.. list-table::
   :header-rows: 1

   * - Worst difference, slow corner
     - ``recovery-16b``
     - ``closure-1``
     - ``closure-2``
   * - ``ring_in`` setup
     - -0.209 ns
     - +0.050 ns (fail)
     - +0.033 ns
   * - ``scan`` setup (``scan_out[7]``)
     - -0.015 ns
     - -0.036 ns (fail)
     - -0.015 ns
   * - every other group
     - within 0.017 ns
     - within 0.031 ns
     - within 0.021 ns

On ``closure-1`` two effects were traced and left as they are. Of the
+0.050 ns, 23 ps come from the timer that writes the views: under a
constant it times the ``when`` arc of the XNOR in the decode whose other
input the tie holds, where sign-off's timer times the cell's default arc,
which is slower by that much at the next gate. About 28 ps come from the
``ring_clk`` pins, which a view states as one lumped capacitance at each
level; ``scan_out[7]``, on chain 7 of ``ring_clk``, carries the same effect
at both levels. On ``closure-2`` both groups pass at both corners, but the
``ring_in`` setup arcs of the slow view are 33 ps optimistic, 2 ps inside
the tolerance.

The top's DRC
-------------

The top's DRC decks were killed by the machine's memory limit in the first
pass. On ``closure-1`` a DRC-only run passed the latch-up deck in 37
minutes; it was stopped after 43 minutes so that the partition's whole run
had the memory. In ``closure-2`` the top's whole run had the machine to
itself: its DRC ran 862 of the kit's rules with no marker, done 38 minutes
after the run's start, and the machine's memory in use stayed under 8 GB
whenever it was read.

Sign-off runs
-------------

Both levels give SIGNOFF PASS in ``closure-2``, with ``signoff/pending``
empty, and every own check passes.

.. code-block:: text

   SIGNOFF PASS enc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS enc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``enc_part``
     - ``enc_top``
   * - setup, slow corner, ``func``
     - +0.502 ns (frame SRAM read to the packer)
     - +0.434 ns (ring node to the register read mux)
   * - hold, fast corner
     - +0.113 ns
     - +0.118 ns
   * - setup in ``shift``, slow corner
     - +2.005 ns
     - +3.862 ns
   * - clock skew, port skew (slow)
     - 0.117 ns, 0.047 ns
     - 0.225 ns, 0.109 ns
   * - clock slew at the registers (typical)
     - 62 ps
     - 56 ps
   * - static IR drop, VDD and VSS
     - 0.021%, 0.040%
     - 0.039%, 0.035%
   * - power on the workload run (typical)
     - 15.01 mW
     - 81.04 mW, the four partitions included
   * - DRC, LVS
     - clean, clean
     - clean (862 rules), clean (35,266 instances, 17,858 nets, 313 ports)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - cells, utilization
     - 644,894 um2, 64.9% of the core
     - 309,903 um2, outline 6,997,821 um2

The own checks on that build (``make checks``, ``make check-floorplan``):

.. code-block:: text

   ROUTED PASS enc_part, ROUTED PASS enc_top
   HOLD CELLS PASS      0.79% and 0.55% of cell area
   CHANNELS PASS        15.36 um
   TOPMETAL2 SPACING PASS
   IR DROP PASS         VDD 0.021 + 0.039 = 0.059%, VSS 0.040 + 0.035 = 0.075% (at most 3%)
   SCAN SHIFT PASS      8 chains of 816 to 817 and 146 flops a partition, 3,658 to 3,662 and 713 at the top
   FLAT TIMING PASS     setup +0.434 ns slow, hold +0.118 ns fast, every clock pin within its slew limit
   VIEWS PASS           every port and clock within 0.035 ns at the slow and fast corners
   four-state runs      smoke_random, smoke_unknown, resets_random: PASS
   PASS enc_part floorplan, PASS enc_top floorplan

The mutants that survive are listed in the report of each level: at the
partition, ``u_ring.pending_broadcast`` never reset and an instruction
memory's enable held at 1; at the top, the merge's round robin with a
head held valid, ``ts`` of a sequencer and ``remaining`` of a packer never
reset, the ``stale`` term of the match table held at 1 in two forms, the
packer's release condition held at 1 and the ``MATCH_MASK`` decode of
``mask_write`` inverted. The bench is locked for release 2.0, so no test was
added for them.

Not run
-------

The release bars (``make release`` from a clean checkout) and the release
checksums were not run on ``closure-2``; the release run makes them. The
flow's timing at the typical corner is printed by flat timing but not
judged. The views were compared at the slow and fast corners only.
