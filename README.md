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

![Routed layout of the release 2.0 top in the outline sized from its bands, run outline-16b](doc/images/enc_top_routed.png)

Test command: `make ci`

Status
------

Release 2.0 is in development and is **not signed off**. Its RTL is
release 1.1's with `CHANNELS` = 4, not yet reduced in area. The outline is
now sized from what runs in each band around the partitions
([runs/outline-16.rst](runs/outline-16.rst)): both levels route with no
overflow and no router DRC violation, and the partition stands at 73.1% of
its core against the 66% target. The [area plan](doc/area_plan.rst) ends
with the recovery set that the next step implements; a copy of the RTL with
the whole set routed at 65.1% in this outline
([runs/recovery-candidates.rst](runs/recovery-candidates.rst)). The
specification carries the rules that the set needs, each reviewed
([design review](doc/design_review.rst), findings A8 to A17), and the
testbench holds the checks that the set could break, to be locked before
the first area change.

Open items of release 2.0:

- Partition utilization 73.1% against 66% (`signoff/pending`), 771,612 um2
  of routed cells where 66% of the core leaves 662,208 um2. The recovery set
  is estimated at 643,630 um2; its trial copy routed at 647,842 um2
  (65.1%). Its main risk is the clock tree, which moved by up to 6,800 um2
  between runs of similar logic.
- The recovery must keep the top's copy of the crossing's answer (finding
  A12), clear L1's count while stopped (A9, A11), keep the address
  pins' drivers free of hold cells (A10, now held by the flow and checked),
  and pass the match table's bounded proof on its new match table with the
  ring accesses 16 cycles apart (A17). Run on the set's copy with accesses
  two cycles apart, the proof fails; with the specified spacing it had not
  finished.
- No whole sign-off run has been made on release 2.0. On the layout of this
  outline the sign-off command's slack, clocks, electrical, IR, DRC and LVS
  checks, each run alone, pass on both levels. Flat timing and the views'
  check were not run at this outline.
- The flow reads the partition's worst setup path 81 ps below sign-off
  (+0.382 against +0.463 ns), against an aim of 25 ps.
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
- Mutant survivors M1 to M5 as in release 1.0 (design review). M1's held
  start could be shown at a port, but no test meets that cycle. M8, two of
  M9's registers and M10 rest on reasons traced through the RTL, not on
  proofs.
- Left out of the recovery set: the match entries off the scan chains (T1,
  which needs a fault simulation) and the line unit that replays the
  generator's edges (whose program rules would take away long cable delays
  from the asynchronous program).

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

Release 2.0 with the RTL not yet reduced in area, in the outline sized from
its bands (run `outline-16b`, commit `8510008`,
[runs/outline-16.rst](runs/outline-16.rst)), unless the row names another
run. Timing, clocks, electrical limits, IR drop, DRC and LVS come from the
sign-off command's checks of those names run alone on that layout; the rest from the
project's own checks on it. The bench figures come from `make bench` at
the commit whose testbench is to be locked, and coverage and mutants from
the sign-off command's logic checks on that testbench
([runs/bench-for-recovery.rst](runs/bench-for-recovery.rst)). No whole sign-off run has been made. Setup is at
the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.463 ns (sign-off's slack check; flow +0.382 ns) | +0.241 ns (sign-off's slack check, partitions by their views; flow +0.162 ns) |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.114 ns | +0.140 ns |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +0.770 ns | setup +1.121 ns |
| Clocks and electrical limits | sign-off's clocks and electrical checks | pass; skew 0.122 ns | pass; skew 0.397 ns |
| Partition utilization | 66% | 73.1% routed (open); the recovery set's trial copy 65.1% (run `set-16`) | not applicable |
| Whole outline | within 7 mm2 (goals: top at most 7,000,000 um2, partition at most 1,600,000 um2) | 1,096.80 x 1,425.06 um, 1,563,006 um2 | 4,471.68 x 1,564.92 um, 6,997,821 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 15.36 um (`make check-channels`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.027% (sign-off's ir check, supply at every TopMetal1 pin) | 0.106% (sign-off's ir check, supply at every TopMetal2 pin); both levels together 0.133% |
| Hold buffers | under 2% of cell area | 1.04% (`make check-hold`) | 0.58% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench, `latency` run, and 4,096 cases in the `workload` run with all sixteen channels at 16 Mbit/s) | same runs |
| Line rate, all sixteen channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles (bench, `workload` run); all sixteen on SSI at 226 cycles a frame, 1,024 frames, no overflow, 23 cycles a frame at each packer (`workload` run's rate phases, `res_ready_i` at 1 and stalling) | same runs |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`) | pass |
| Routing | no overflow, no router DRC violation | 0, 0 | 0, 0 |
| DRC and LVS (kit decks, no waiver) | clean | clean (sign-off's drc and lvs checks) | clean, the partitions as black boxes |
| Equivalence of the routed netlist with the RTL | proved | proved (`make equiv`) | proved |
| Scan shift through every chain | every bit in place | 8 chains pass (`make check-scan`) | 8 chains through all four partitions pass |
| Four-state runs | no unknown control output after reset | pass (`make bench-four-state`) | same runs |
| Match table against its rules | proved | bounded proof to 33 cycles passes (`make proof-match`, 196 s) | not applicable |
| Coverage of the RTL by the bench (sign-off's coverage check) | 90% of lines and branches | 99.77% lines, 99.52% branches | 99.82% lines, 99.60% branches |
| Mutants caught (sign-off's mutants check) | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 |
| Sign-off verdict | SIGNOFF PASS | no whole run | no whole run |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in four lanes side by side: the model check; the sign-off command's lock, design, bench, mutant and coverage checks at each level; the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels; the bench with its checkers and bad cases, and the match table's bounded proof with its bad copies |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make pin-order` | the top's pin order, `flow/enc_top/pin_order.tsv`, from the top's outline and the partition's abstract |
| `make bench`, `make bench-four-state`, `make bench-bad` | every testbench run in the simulator, the four-state runs, and the bench's bad cases |
| `make equiv` | both levels' synthesized and latest layout netlists proved equal to the RTL |
| `make proof-match`, `make proof-match-bad` | the bounded proof of the match table against the specification's rules, and its counterexamples on broken copies |
| `make check-floorplan` | the floorplan and scan targets of both levels, with the open items of `signoff/pending` |
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals, the top's timing views against flat timing, four-state runs), each seen to fail on its bad input; IR drop, flat timing and the views need whole sign-off runs |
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
