Zilinar-ENC
===========

Zilinar-ENC is the serial absolute-encoder interface engine of a servo-drive
MCU. Each channel runs a microcode program from its own 256 x 32
instruction SRAM, drives an encoder's clock, enable and data lines, samples
the returned data after up to 1 us of measured cable delay, checks a
programmable CRC, dispatches on a 16-entry match table and stores frames
into a shared frame buffer. Frames leave on a 64-bit valid/ready stream to
DMA, and a register ring on its own 40 MHz clock loads programs and
settings. BiSS-C, EnDat 2.2, SSI and an asynchronous protocol run at
16 Mbit/s on every channel at once.

The engine is closed on IHP SG13G2 with the product's restricted cell list at
125 MHz: four hardened partitions (`enc_part`) side by side along the south
edge, and a top (`enc_top`) with the trigger, snapshot, result merge,
interrupt and ring logic in a strip to the north. The main line is release
2.0, with four channels and five SRAMs in each partition, sixteen channels
in all, for eight axes with a motor-side and a load-side encoder each.

![Routed layout of the top with its four partitions, run repair-1](doc/images/enc_top_routed.png)

Test command: `make ci`

Status
------

Release 2.0 is released at commit `6ac8520`. A clean clone of that commit
built with `make release` (run `release-2.0`, 137 minutes) gives SIGNOFF
PASS at both levels with the release bars, every own check and both
floorplan checks pass, and `make build-release-2.0` rebuilds it with its
release checksums ([runs/release-2.0.rst](runs/release-2.0.rst)). Its
figures were recorded by the closure run `closure-2` (layout of commit
`c18bf8b`, [runs/closure-2.0.rst](runs/closure-2.0.rst)).

The main line repairs three defects of the release 2.0 RTL, measures the
top's static IR drop with the supply fed at both ends of each TopMetal2
strap, as the MCU feeds it, and gives the straps over the top's strip a
20 um pitch so that the drop stays inside the top's 1.0% share. Run
`repair-1` lays it out once, from commit `ece338a`, and signs it off
([runs/repairs-2.0.rst](runs/repairs-2.0.rst)): SIGNOFF PASS at both
levels with an empty `signoff/pending`, the figures recorded in
`runs/signoff.csv`, and every own check and both floorplan checks pass.
The sign-off runs used the bench of commit `ece338a`; commit `d0ab7e6`
then added a check of each frame's span to the frames run, which the
frames run passes at seeds 1 to 3 and a hand-made copy of a surviving
mutant fails, and which no sign-off run has read yet.

The RTL was frozen at `3fe6998` with the area plan's recovery set
([runs/recovery-rtl.rst](runs/recovery-rtl.rst)). Each change since names
its reason in its commit and in the design plan (section RTL freeze):

| Commit | Change | Reason |
|---|---|---|
| `f2b0812` | `ring_out_valid` of each level held at 0 while `scan_mode` is 1 | gate-level resets runs read chain data as ring packets (design review A20) |
| `c18bf8b` | a beat of the frame that the result merge passes skips its empty skid buffer | frames run missed its compare at seed 3 (A19) |
| `1f46462` | the ring crossing's sampled fields have no reset and hold through their own domain's reset | resets run with the reset tree's skew: wrong words and writes to other registers (A23) |
| `b27f88e` | the frame buffer counts a release from the cycle that begins at the last beat's transfer; the packer reads a frame at up to one read a cycle, paced to 4L + 7 cycles back to back | frames run: a commit at that edge refused, and the result merge limited frames of more than three beats (A21, A22) |
| `408c402` | `res_valid_o` of each level held at 0 while `scan_mode` is 1 | gate-level resets runs of the repaired partition read chain data as beats (A24) |

Known limits and weaknesses of the main line:

- The burst case of the bench's frames run passed with 2 cycles to spare
  at seed 3 on release 2.0 (design review A19). On the main line the frames
  run passes at seeds 1 to 6; the case's margin was not measured again.
- The result merge's bound is thin for long frames: four partitions at the
  design plan's rate limit with frames of 127 words hold the top's port
  for 0.994 of the cycles, and a ring read of the frame buffer between a
  frame's reads adds a cycle of hold to that frame. No periodic case of
  the bench runs frames of more than 32 words.
- A short acknowledge pulse when `rst_n` asserts within the reset tree's
  skew of the edge at which the core side answers could let the ring side
  take a partly loaded answer. It needs three skews to line up, is not
  modelled by the resets run and is not closed; closing it costs a cycle
  of every ring access.
- The resets run's skew cases force fixed mixes (the response error flag
  old with the data cleared; the write flags and five address bits old
  with the rest cleared) at the top node, `u_part1` for reads and
  `u_part0` for writes, and only in the bench's own build. The frames
  run's periodic cases run the sixteen channels in lockstep, and their
  deadline for a late frame is the bench's reading of keeping up.
- The timer that writes the views times the `when` arc of a cell whose
  other input a tie holds, where sign-off's timer times the default arc,
  and a view states the `ring_clk` pins as one lumped capacitance. On
  release 2.0 this left the slow view's `ring_in` setup arcs 33 ps
  optimistic, 2 ps inside the check's tolerance; on run `repair-1` every
  port is within 20 ps.
- Mutant survivors of run `repair-1`, above the bars (29 of 30 and 18 of
  20, 28 of 30 and 17 of 20): in the partition, an instruction memory's
  enable held at 1 (only power changes), the packer's header hold with
  `flight_frame[1]` inverted (the frames run checks each frame's span since
  `d0ab7e6` and fails on that change made by hand), and `!probe_hit` held
  at 1 in the packer's ring read, whose one-cycle difference against a
  port-A write of the same word no case of the bench can place from the
  ports; at the top, the merge's round robin with a head held valid, `ts`
  of a sequencer never reset, the match table's `stale` term held at 1 in
  two forms and the `MATCH_MASK` decode of `mask_write` inverted. Only the
  frames and resets runs of the bench are open to new cases, so no test was
  added for the others. M2 to M5, M8, M9 and M10 of the design review keep
  their reasons.
- Sign-off's own build of the testbench may not reach inside the design,
  so the checkers of the position rule, the crossing's answer, the channel
  count, the clock gates in scan shift and shifts in consecutive cycles run
  only in `make bench`, which CI runs beside the sign-off command.
- Testbench weaknesses: the position checker reads a sequencer's channel
  from its instance path and excuses commits of frames that saw
  `OVERFLOW`; the crossing checker accepts an error answer with data 0
  until four `ring_clk` cycles after a core reset; an L1 count that leaks
  an old edge by up to four cycles cannot be seen at the ports; the
  program-access sweeps assume the ring's latency stays within their
  windows. Where the specification is silent (a second commit with
  `pos` merged into a waiting send, old edges at a channel restart, the
  first access after `ring_rst_n`), the bench accepts each reading.
- The match table's proof is bounded (all 16 entries to step 11, two
  entries to step 39); its two-entry task rests on an argument that the
  rule is per entry, not on a proof.
- Left out of the recovery set: the match entries off the scan chains (T1)
  and the line unit that replays the generator's edges.

Releases
--------

| Release | Commit | Channels | Build from a clean checkout | Verdict and record | Setup, hold (partition, top) | Partition utilization, die of the top |
|---|---|---|---|---|---|---|
| 2.0 | `6ac8520` | 16 (4 a partition) | `make build-release-2.0` | SIGNOFF PASS at both levels with the release bars ([runs/release-2.0.rst](runs/release-2.0.rst)); rebuilt with its release checksums | +0.502 ns, +0.434 ns; +0.113 ns, +0.118 ns | 64.9%, 6,997,821 um2 |
| 1.1 | `a66ba35` | 12 (3 a partition) | `make build-release-1.1` | SIGNOFF PASS at both levels ([runs/release-1.1.rst](runs/release-1.1.rst)); rebuilt with its release checksums ([runs/rebuild-releases.rst](runs/rebuild-releases.rst)) | +0.278 ns, +0.844 ns; +0.111 ns, +0.086 ns | 67.8% (open against 66%), 6,369,524 um2 |
| 1.0 | `9e454ea` | 12 (3 a partition) | `make build-release-1.0` | SIGNOFF PASS at both levels ([runs/release-1.0.rst](runs/release-1.0.rst)); rebuilt with its release checksums | +0.391 ns, +0.844 ns; +0.117 ns, +0.086 ns | 65.6%, 6,369,524 um2 |

Each command clones the release's commit into a folder of its own
(`/var/cache/zilinar-release-VERSION` unless `RELEASE_FOLDER` says
otherwise), runs that commit's make on 8 threads, at which the flow repeats
exactly, and checks the final netlists and DEFs against the release
checksums in `runs/release-VERSION.sha256`. Release 1.1 added the position
format options of `CTL POS` as a functional change of release 1.0's routed
partition, and its hand-off views are in `build/handoff/release-1.1/` of
that folder. Its figures and known limits are in its README at `a66ba35`.
All three releases were rebuilt with their checksums on the day of release
2.0 (run record Release 2.0).

Targets and results
-------------------

The main line from run `repair-1` (layout of commit `ece338a`), recorded
in [runs/repairs-2.0.rst](runs/repairs-2.0.rst): both levels through the
flow, the sign-off command whole on the partition and then on the top
around it with `--record`, `make checks` and `make check-floorplan`, as
`make signoff` runs them. Release 2.0's own figures are in its release
record. Timing,
clocks, electrical limits, IR drop, DRC, LVS, coverage, mutants and the
gate-level runs come from the sign-off command, the rest from the
project's own checks on that build. Setup is at the slow corner (1.08 V,
125 C) and hold at the fast corner, with 5% OCV.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.521 ns (flow +0.521 ns) | +0.728 ns, partitions by their views (flow +0.728 ns) |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.087 ns | +0.118 ns |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +2.380 ns, hold +0.087 ns | setup +3.869 ns, hold +0.118 ns |
| Flat timing, four partitions in the top | slack at least 0 | setup +0.521 ns at the slow corner, hold +0.087 ns at the fast, both modes (`make check-flat-timing`) | same run |
| Clock spread, strip and partitions (flat, slow) | within the skew target | `clk` 0.426 ns over both levels, the top's own registers 0.257 ns, each partition 0.240 ns; `ring_clk` 0.130 ns | same run |
| Clock-path slew at every clock pin, each corner and mode | within each pin's limit | all 39,461 clock pins pass, least margin 0.326 ns at the fast corner (`make check-flat-timing`) | same run |
| Clocks and electrical limits | sign-off's clocks and electrical checks | pass; skew 0.168 ns, port skew 0.054 ns | pass; skew 0.244 ns, port skew 0.125 ns |
| Partition utilization | 66% | 65.5% routed (654,441 um2 of cells) | not applicable |
| Whole outline | within 7 mm2 (goals: top at most 7,000,000 um2, partition at most 1,600,000 um2) | 1,096.80 x 1,425.06 um, 1,563,006 um2 | 4,471.68 x 1,564.92 um, 6,997,821 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 15.36 um (`make check-channels`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | VDD 0.020%, VSS 0.028%, fed over its pins | VDD 0.561%, VSS 0.556%, fed at both ends of each TopMetal2 strap; both levels together 0.582% VDD, 0.584% VSS (`make check-ir`) |
| Hold buffers | under 2% of cell area | 0.54% (`make check-hold`) | 0.57% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench, `latency` and `workload` runs) | same runs |
| Line rate, all sixteen channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles; 1,024 frames at the worst-case rate, no overflow | same runs |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`) | pass |
| Routing | no overflow, no router DRC violation | 0, 0 | 0, 0 |
| DRC and LVS (kit decks, no waiver) | clean | clean (sign-off's drc and lvs checks) | clean, 862 rules; LVS of 35,253 instances with the partitions |
| Equivalence of the routed netlist with the RTL | proved | proved (sign-off's equiv and rtl checks) | proved |
| Gate-level runs of the bench | pass | 24 of 24 | 24 of 24 |
| Scan shift through every chain | every bit in place | 8 chains of 828 to 834 and 146 flops pass (`make check-scan`) | 8 chains of 3,706 to 3,730 and 713 flops through all four partitions pass |
| Match table against its rules | proved | bounded proof passes, 16 entries to step 11 and 2 entries to step 39 (`make proof-match`) | not applicable |
| Coverage of the RTL by the bench | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | 28 of 30, 17 of 20 |
| Timing views against flat timing | within 0.035 ns | not applicable | pass at the slow and fast corners; worst difference 0.020 ns (`enc_clk_o` setup, slow), `ring_in` setup +0.008 ns (`make check-views`) |
| Power on the workload run (typical) | no target | 15.02 mW | 80.93 mW, partitions included |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in four lanes side by side: the model check; the sign-off command's lock, design, bench and coverage checks at each level (the mutants run in `make signoff`); the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels; the bench with its checkers and bad cases, and the match table's bounded proof with its bad copies |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make pin-order` | the top's pin order, `flow/enc_top/pin_order.tsv`, from the top's outline and the partition's abstract |
| `make supply-sources` | sign-off's supply sources of the top, `signoff/enc_top.sources.toml`, at both ends of each TopMetal2 strap of the top's DEF |
| `make bench`, `make bench-four-state`, `make bench-bad` | every testbench run in the simulator, the four-state runs, and the bench's bad cases |
| `make equiv` | both levels' synthesized and latest layout netlists proved equal to the RTL |
| `make proof-match`, `make proof-match-bad` | the bounded proof of the match table against the specification's rules, and its counterexamples on broken copies |
| `make check-floorplan` | the floorplan and scan targets of both levels, with the open items of `signoff/pending` |
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals and the clock-path slew at every clock pin, the top's timing views against flat timing, four-state runs), each seen to fail on its bad input; IR drop, flat timing and the views need whole sign-off runs |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on both levels, `make checks` and `make check-floorplan`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `make signoff` with the sign-off command's release bars, then `make density` |
| `make density` | metal density of each layer on both levels' GDS, for the chip's fill plan |
| `make build-release-1.0`, `make build-release-1.1`, `make build-release-2.0` | a release from its own commit, with its release checksums |
| `make pictures` | the pictures of the routed levels in `doc/images/` |

Tools
-----

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker, with their versions and the step each
one runs, are named in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA,
KLayout, Verilator, Yosys and Python 3.11 serve the rest.

Documents
---------

The design plan, the area plan for sixteen channels, the interface
specification, the verification plan, the implementation notes, the
sign-off notes, the design review and the integration notes are in
[doc/](doc/index.rst). Run records and the table of runs are in
[runs/](runs/).
