Repairs of release 2.0
======================

Three defects of the release 2.0 RTL were mended at their cause, each with a
case of the bench that fails on the release and passes on the repair, and
the top's static IR drop was measured with the supply fed where the MCU
feeds it. A fourth change followed from the
gate-level runs of that layout. One layout, run ``repair-1``, carries all
of it: both levels through the flow from commit ``ece338a`` (the
partition's inputs are those of ``408c402``; the top's add the pin order
of ``ece338a``), then the whole sign-off run of the partition (8 cores) and
of the top (4 cores) with ``--record``, ``make checks`` and ``make
check-floorplan``, as ``make signoff`` runs them.

Words freed a cycle late
------------------------

The frame buffer's room check read only the ``occupancy`` register, which
takes the packer's release one edge after the last beat's transfer, so a
commit executing in the cycle that begins at that edge still counted the
frame's words. The frames run's new case fills channel 5's region and
places a commit of no words from T - 2 to T + 2::

    freed words: commits at T-2  refused T-1  refused T+0  refused T+1 accepted T+2 accepted

The room is now found both with and without the released words, and the
registered release selects between them; the released frame stops counting
as ready in the same cycle. ``res_ready_i`` gets no new path. On the repair
the commit at T is accepted.

The result merge's rate with long frames
----------------------------------------

The merge holds ``res_*`` from a frame's header beat to its last beat, and
the packer supplied a payload beat every eight cycles (one port-B read in
flight), so frames of more than three beats held the port about eight
cycles a beat and the partitions were served one after another. A frame
buffer at the top or in the partitions does not fit: the top's die is at
its 7 mm2 goal with a 25-row strip, and a frame of 127 words is 65 beats.
The packer now reads a frame at up to one read a cycle, three reads out,
into a four-word queue, and holds the header beat until the first payload
read has reached the macro, so a frame's beats follow one every second
cycle and the last beat of a frame of L words leaves ``res_*`` at most
L + 1 cycles after its header beat. Back to back, the payload reads wait
until the frame's last beat can leave 4L + 7 cycles after the one before,
which keeps the design plan's figure and the rate run's check of it. Once
the port falls behind, each partition's next frame waits with two beats in
its skid buffer, which leave in consecutive cycles, so a frame holds the
port at most L + 1 cycles; with 4(L + 1) < 4L + 7, four partitions within
the plan's rule hold it less than all the time for every L up to 127
(0.994 of it at L = 127 with all four at the rule's limit).

.. list-table:: Frames and rate runs, RTL
   :header-rows: 1

   * - Case
     - Release 2.0
     - Repair
   * - 8 committed frames of 7 words on all 16 channels, cycles a frame per partition
     - 48
     - 35.0
   * - the same with 6 words
     - 32
     - 31.0
   * - 12 words every 329 cycles on all 16 channels (sum 0.67)
     - 5 channels overflow, 5 of 384 frames lost, 125 late
     - none
   * - 32 words every 596 cycles on all 16 channels (sum 0.91)
     - 16 channels overflow, 44 of 128 frames lost, 38 late
     - none
   * - rate run: packer cycles a frame, last frame after its end stamp
     - 23, 115 cycles
     - 23, 105 cycles

The release 2.0 column is the bench's run of the new cases on the release's
RTL (frames run, seeds 1 to 3, eleven errors). The repair's column is
``make bench`` on commit ``b27f88e``. The frames run passes at seeds 1 to 6.
No periodic case ran frames longer than 32 words; the bound for longer
frames rests on the packer's cycle count.

A reset of one domain against the ring crossing
-----------------------------------------------

``rst_n`` cleared the response error and data that the ring side samples,
and ``ring_rst_n`` cleared the pending write, broadcast, address and data
that the core side samples, while each side learns of the other's reset
only through its synchronized flags. Zero-delay simulation clears every
register at once, so the resets run's new cases force the crossing
registers that the reset changed to a mix of old and reset values across
the other clock's edge (``tb/enc_test_resets.svh`` with
``tb/enc_reset_skew.sv``, which only the bench's own build holds). On the
release's RTL::

    ERROR: rst_n before ring_clk edge 8 of a read of R0 of channel 5: response with 00000000, expected 0000a3a6 or an error response
    ERROR: ring_rst_n before clk edge 21 of a write of START_SEL[6]: IRQ_STATUS 0000000e, expected 00000000
    ERROR: ring_rst_n before clk edge 9 of a write of a broadcast of RATE: u_part0 holds RATE 00003408 00001208 00001208 00001208, expected all 00001208 or all 00003408

Those fields now have no reset. Nothing loads them during their own
domain's reset, which outlasts the other side's view of it, so the other
side takes whole fields or answers with an error. Both resets runs pass on
the repair with nothing forced. A short acknowledge pulse at the moment
``rst_n`` asserts, which needs three skews to line up, is not modelled and
not closed (README, known limits).

Static IR drop fed at the straps' ends
--------------------------------------

Sign-off fed the top over every pin shape, that is along each TopMetal2
strap's whole length. ``signoff/enc_top.sources.toml`` now names both ends
of each strap. On the layout of release 2.0, run with ``--only power,ir``
(partitions by their views, 21.0 mW at the top), the top read 1.21% on both
rails (14.5 mV in the strip at mid-die), over its 1.0% share: the strip's
logic draws its current through the straps over the strip alone, two of
``VDD`` and one of ``VSS`` at the 60 um pitch. With the straps over the
strip at a 20 um pitch the same run read 0.564% and 0.563%.

Result valid in scan shift
--------------------------

The partition's whole sign-off run on the first repaired layout (commit
``0574a5e``) failed two gate-level runs, the resets runs on the routed
netlist at every seed, in the scan shift case::

    868878000 ERROR result: header beat 9000e20061802004 has bits above the channel set
    868878000 ERROR result: header of channel 0 seq 24960 length 4 has res_last_o 1

The packer's output register lies on a chain, so ``res_valid_o`` carried
chain data while ``scan_en`` was high, and the result merge passed it to
the bench's result monitor as beats. The release's layout ordered its
chains so that no 1 reached that register in the case's 24 shift cycles.
``res_valid_o`` of each level is now held at 0 while ``scan_mode`` is 1,
as ``ring_out_valid`` has been since design review A20 (commit
``408c402``, design review A24). Every other check of that partition run
that had ended passed: slack, clocks, electrical, DRC, LVS, routing, IR,
power, coverage and equivalence.

Sign-off runs
-------------

Both levels of ``ece338a`` through the flow took a few minutes each on 8
cores; the partition's whole sign-off run took 38 minutes on 8 cores and
the top's 70 minutes on 4::

    SIGNOFF PASS enc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS enc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Release 2.0 (``closure-2``) against ``repair-1``
   :header-rows: 1

   * - Figure
     - Partition, ``closure-2``
     - Partition, ``repair-1``
     - Top, ``closure-2``
     - Top, ``repair-1``
   * - setup, hold
     - +0.502, +0.113 ns
     - +0.521, +0.087 ns
     - +0.434, +0.118 ns
     - +0.728, +0.118 ns
   * - utilization, cells
     - 64.9%, 644,894 um2
     - 65.5%, 654,441 um2
     - 309,903 um2
     - 311,217 um2
   * - IR drop, VDD and VSS
     - 0.021%, 0.040%
     - 0.020%, 0.028%
     - 0.039%, 0.035% (fed along the straps)
     - 0.561%, 0.556% (fed at the straps' ends)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - power on the workload
     - 15.01 mW
     - 15.02 mW
     - 81.04 mW
     - 80.93 mW

``make checks``: flat timing of both levels +0.521 ns setup (slow) and
+0.087 ns hold (fast) in ``func``, ``clk`` spread 0.426 ns over both levels
at the slow corner (0.323 ns in ``closure-2``; each partition 0.240 ns, the
top's own registers 0.257 ns), all 39,461 clock pins within their slew
limit, hold cells 0.54% and 0.57%, IR of both levels 0.582% and 0.584%,
scan shift through every chain, and the top's views within 20 ps of flat
timing at every port at the slow and fast corners. ``make check-floorplan`` passes at
both levels. The views check's bad case, a 50 ps later ``ring_out_valid``
in a copy of the slow view, was caught on ``ring_out`` hold
(+0.056 ns) and not on setup, which the case's filter named, so the filter
now takes either item.

Not run on this layout: ``make release`` and ``make density``; the
partition's mutant survivor ``!probe_hit`` has no case (README).

The bench's first build for sign-off failed the design check, because the
crossing cases reached inside the design, and then failed to build, because
sign-off's build defines ``FUNCTIONAL`` as well; the forcing moved into
``tb/enc_reset_skew.sv`` (commits ``a0871b1`` and ``07c2ab3``). The first
clean-checkout rehearsal of ``make ci`` failed the top's floorplan check:
the partition's encoder pins follow its layout, and 60 of the top's 64
encoder pins were off them until ``make pin-order`` wrote the order again
(commit ``0574a5e``, and ``ece338a`` after the result valid's gate).
