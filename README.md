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

![Routed trial layout of the release 2.0 top, run trial-16b](doc/images/enc_top_routed.png)

Test command: `make ci`

Status
------

Release 2.0 is in development and is **not signed off**. Its RTL is
release 1.1's with `CHANNELS` = 4, not yet reduced in area. The testbench
passes at sixteen channels, both levels route in the outline that the locked
goals allow, and the partition stands at 76.5% of its core against the 66%
target, the gap that the [area plan](doc/area_plan.rst) is to close in the
next step. The bring-up, the trial synthesis and the trial layout are
recorded in [runs/sixteen-channels.rst](runs/sixteen-channels.rst),
[runs/trial-synthesis-16.rst](runs/trial-synthesis-16.rst) and
[runs/trial-placement-16.rst](runs/trial-placement-16.rst).

Open items of release 2.0:

- Partition utilization 76.5% against 66% (`signoff/pending`). The RTL
  would route at about 778,000 um2 of cells where 66% of the core leaves
  623,000 um2. The area plan sets out the recovery, and its review's
  findings are in the [design review](doc/design_review.rst). After the
  review, the changes within the specification bring the partition to
  about 679,000 um2, so about 56,000 um2 are still to be found among
  candidates that need a routed trial, a specification change or a scan
  coverage demonstration.
- No whole sign-off run has been made on release 2.0. On the trial layout
  the partition passes every check of the sign-off command that was run
  alone (layout, DRC, LVS, IR drop, timing), and so does the top. Flat
  timing across both levels and the check of the top's timing views against
  it read whole sign-off runs and were not run. The hand-off views build
  (`make handoff`) but have not been checked.
- The flow reads the partition's worst setup path 44 ps above sign-off,
  against an aim of 25 ps.
- Still to be written for the area plan's review: a bounded proof of the
  match table, the worst-case line-rate run with all sixteen channels on
  SSI (before any change to the queues, position sender or packer), and the
  crossing assertion once the partition's response register is dropped.
- Mutant survivors M1 to M5 as in release 1.0 (design review). M1's held
  start could be shown at a port, but no test meets that cycle. M8, two of
  M9's registers and M10 rest on reasons traced through the RTL, not on
  proofs.
- The testbench takes the channel count from the RTL package, so a wrong
  `CHANNELS` would not show in it.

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

Release 2.0 at commit `3084c5b` (run `trial-16b`), unless the row names
another run. The bench, coverage and mutant figures come from the logic
checks of the sign-off command at commit `ba99560`
([runs/sixteen-channels.rst](runs/sixteen-channels.rst)).
The layout figures come from the routed trial layout (run `trial-16b`,
[runs/trial-placement-16.rst](runs/trial-placement-16.rst)): timing from
the sign-off command's slack, clocks and electrical checks run alone on it,
the rest from the project's own checks. No whole sign-off run has been made. Setup is at the slow corner (1.08 V, 125 C) and hold at
the fast corner, with 5% OCV.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.260 ns (sign-off's slack check; flow +0.304 ns) | +0.730 ns (sign-off's slack check, partitions by their views; flow +0.718 ns) |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.120 ns (sign-off's slack check) | +0.119 ns (sign-off's slack check) |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +0.819 ns | setup +1.380 ns |
| Clocks and electrical limits | sign-off's clocks and electrical checks | pass; skew 0.093 ns | pass; skew 0.164 ns |
| Partition utilization | 66% | 76.5% routed (open) | not applicable |
| Whole outline | within 7 mm2 (goals: top at most 7,000,000 um2, partition at most 1,510,000 um2) | 1,080.48 x 1,391.04 um, 1,502,991 um2 | 4,472.16 x 1,564.92 um, 6,998,573 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 30.00 um (`make check-channels`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.024% (sign-off's ir check, supply at every TopMetal1 pin) | 0.034%; both levels together 0.058% |
| Hold buffers | under 2% of cell area | 1.07% (`make check-hold`) | 0.75% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench, `latency` run, and 4,096 cases in the `workload` run with all sixteen channels at 16 Mbit/s) | same runs |
| Line rate, all sixteen channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles (bench, `workload` run) | same run |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`) | pass |
| Routing | no overflow, no router DRC violation | 0, 0 | 0, 0 |
| DRC and LVS (kit decks, no waiver) | clean | clean (sign-off's drc and lvs checks) | clean, the partitions as black boxes |
| Equivalence of the routed netlist with the RTL | proved | proved (`make equiv`) | proved |
| Scan shift through every chain | every bit in place | 8 chains pass (`make check-scan`) | 8 chains through all four partitions pass |
| Four-state runs | no unknown control output after reset | pass (`make bench-four-state`) | same runs |
| Coverage of the RTL by the bench (sign-off's coverage check) | 90% of lines and branches | 99.77% lines, 99.04% branches | 99.82% lines, 99.21% branches |
| Mutants caught (sign-off's mutants check) | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 (28 and 19 with `--seed 2`) | 28 of 30, 19 of 20 |
| Early sign-off runs | lock, sdc, constrained, exceptions | pass, SIGNOFF PARTIAL | pass, SIGNOFF PARTIAL |
| Sign-off verdict | SIGNOFF PASS | no whole run; every layout, logic and timing check run alone passes | no whole run |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in three lanes side by side: the model check; the sign-off command's lock, design, bench, mutant and coverage checks at each level; the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make pin-order` | the top's pin order, `flow/enc_top/pin_order.tsv`, from the top's outline and the partition's abstract |
| `make bench`, `make bench-four-state`, `make bench-bad` | every testbench run in the simulator, the four-state runs, and the bench's bad cases |
| `make equiv` | both levels' synthesized and latest layout netlists proved equal to the RTL |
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
