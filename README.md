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

![Routed layout of the release 2.0 top with the recovered partitions, run recovery-16b](doc/images/enc_top_routed.png)

Test command: `make ci`

Status
------

Release 2.0 is in development and is **not signed off**. Its RTL is frozen
at commit `3fe6998`: release 1.1's engine with `CHANNELS` = 4 and the area
plan's recovery set (M1, C1, C2, S1, F1, R1, P1, L1, F2, M2, M3, G1), put in
one change a commit with the testbench locked
([runs/recovery-rtl.rst](runs/recovery-rtl.rst)). The synthesized partition
went from 636,022 to 510,095 um2 of cells, and the routed partition fills
64.8% of its core against the 66% target. The first whole sign-off run of
release 2.0 was made from a clean build
([runs/first-pass-2.0.rst](runs/first-pass-2.0.rst)): the partition stands
SIGNOFF OPEN (every check passes but the open gate-level runs and the
record of release 1.1's figures), the top SIGNOFF FAIL on a DRC run that the
machine's memory limit killed and on items that wait for the partition.
No miss needs a change of the RTL. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit.

Open items of release 2.0 (`signoff/pending` gives each with its figure):

- Flat timing across both levels: in run `recovery-16` setup fails on the
  encoder inputs' bound, -0.249 ns at the slow corner, because the bound
  counts the reference register's clock arrival (3.4 ns flat) where the
  integration notes state a bound from the pin; a launch with no reference
  register passes the sign-off command's constraint checks on the partition
  and is the planned fix. In run `recovery-16b`, whose top tree came out
  with 0.547 ns of skew, setup passes and hold fails by 7 ps at the fast
  corner on reset removal into the partitions' ring nodes; the top's own
  hold is +0.012 ns.
- The top's timing views differ from flat timing at the `ring_in` setup
  arcs by -0.231 ns (slow) against a tolerance of 0.035 ns; not yet traced.
- The top's DRC was killed by the machine's memory limit in the first pass
  (two top runs side by side) and is to be run again alone; it was clean on
  the layout of run `outline-16b`. The top's LVS and levels checks wait for
  the partition's sign-off.
- Gate-level runs: the frames run at seed 3 and the resets run on routed
  netlists fail at both levels, on the layout before the recovery too,
  because the locked bench expects a delivery time while the DMA stalls and
  a quiet ring during scan shift, neither of which the specification
  promises (design review A19, A20).
- `runs/signoff.csv` still holds release 1.1's figures, to be recorded from
  the signed-off run of release 2.0.
- Mutant survivors: the partition keeps release 1.1's two; the top has four
  new ones from the recovery (`ts` never reset, M3's `stale` held at 1 in
  two forms, the `MATCH_MASK` decode of `mask_write` inverted), listed and
  not traced. M1 to M5, M8, M9 and M10 of the design review keep their
  reasons.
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

Targets and results
-------------------

Release 2.0 with its RTL frozen at `3fe6998`, from the first whole sign-off
run: the partition from run `recovery-16` and the top from run
`recovery-16b` (the same partition, the top laid out again with its pin
order made from the new partition, commit `01a43d5`), both recorded in
[runs/first-pass-2.0.rst](runs/first-pass-2.0.rst). Timing, clocks,
electrical limits, IR drop, DRC, LVS, coverage and mutants come from the
sign-off command, the rest from the project's own checks on those layouts.
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner,
with 5% OCV.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.267 ns (flow +0.266 ns) | +0.406 ns, partitions by their views (flow +0.407 ns) |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.108 ns | +0.012 ns |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +0.704 ns | setup +0.801 ns |
| Flat timing, four partitions in the top | slack at least 0 | run `recovery-16b`: setup +0.065 ns; hold -0.007 ns at the fast corner on reset removal into the partitions' ring nodes (open); run `recovery-16`: setup -0.249 ns on the encoder inputs' bound (open) | same runs |
| Clock spread, strip and partitions (flat, slow) | within the skew target | 0.618 ns for `clk` in run `recovery-16b`, 0.357 ns in run `recovery-16` (release 1.1: 0.272 ns) | same runs |
| Clock-path slew at every clock pin, each corner and mode | within each pin's limit | every clock pin passes in both runs, least margin 0.491 ns at an instruction memory's clock; worst slew 0.618 ns at a top tree buffer (`make check-flat-timing`) | same runs |
| Clocks and electrical limits | sign-off's clocks and electrical checks | pass; skew 0.144 ns | pass; skew 0.547 ns, port skew 0.453 ns |
| Partition utilization | 66% | 64.8% routed (643,849 um2 of cells) | not applicable |
| Whole outline | within 7 mm2 (goals: top at most 7,000,000 um2, partition at most 1,600,000 um2) | 1,096.80 x 1,425.06 um, 1,563,006 um2 | 4,471.68 x 1,564.92 um, 6,997,821 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 15.36 um (`make check-channels`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.024% | 0.070%; both levels together 0.067% VDD, 0.086% VSS |
| Hold buffers | under 2% of cell area | 0.85% (`make check-hold`) | 0.65% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench, `latency` and `workload` runs) | same runs |
| Line rate, all sixteen channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles; 1,024 frames at the worst-case rate, no overflow | same runs |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`) | pass |
| Routing | no overflow, no router DRC violation | 0, 0 | 0, 0 |
| DRC and LVS (kit decks, no waiver) | clean | clean (sign-off's drc and lvs checks) | not decided: DRC killed by the memory limit, LVS waits for the partition (open) |
| Equivalence of the routed netlist with the RTL | proved | proved (sign-off's equiv check) | proved |
| Scan shift through every chain | every bit in place | 8 chains of 816 to 817 and 146 flops pass (`make check-scan`) | 8 chains through all four partitions pass (run `recovery-16`) |
| Match table against its rules | proved | bounded proof passes, 16 entries to step 11 and 2 entries to step 39 (`make proof-match`) | not applicable |
| Coverage of the RTL by the bench | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 27 of 30, 16 of 20 |
| Timing views against flat timing | within 0.035 ns | not applicable | `ring_in` setup -0.209 ns (open), every other arc passes |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (gatesim, record) | SIGNOFF FAIL (drc killed by the memory limit, lvs and levels wait for the partition; gatesim, record open) |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in four lanes side by side: the model check; the sign-off command's lock, design, bench and coverage checks at each level (the mutants run in `make signoff`); the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels; the bench with its checkers and bad cases, and the match table's bounded proof with its bad copies |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make pin-order` | the top's pin order, `flow/enc_top/pin_order.tsv`, from the top's outline and the partition's abstract |
| `make bench`, `make bench-four-state`, `make bench-bad` | every testbench run in the simulator, the four-state runs, and the bench's bad cases |
| `make equiv` | both levels' synthesized and latest layout netlists proved equal to the RTL |
| `make proof-match`, `make proof-match-bad` | the bounded proof of the match table against the specification's rules, and its counterexamples on broken copies |
| `make check-floorplan` | the floorplan and scan targets of both levels, with the open items of `signoff/pending` |
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals and the clock-path slew at every clock pin, the top's timing views against flat timing, four-state runs), each seen to fail on its bad input; IR drop, flat timing and the views need whole sign-off runs |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on both levels, `make checks` and `make check-floorplan`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `make signoff` with the sign-off command's release bars, then `make density` |
| `make density` | metal density of each layer on both levels' GDS, for the chip's fill plan |
| `make build-release-1.0`, `make build-release-1.1` | a past release from its own commit, with its release checksums |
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
