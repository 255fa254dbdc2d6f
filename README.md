Zilinar-ENC
===========

Zilinar-ENC is the serial absolute-encoder interface engine of a servo-drive
MCU. Twelve channels each run a microcode program from their own 256 x 32
instruction SRAM, drive an encoder's clock, enable and data lines, sample the
returned data after up to 1 us of measured cable delay, check a programmable
CRC, dispatch on a 16-entry match table and store frames into a shared frame
buffer. Frames leave on a 64-bit valid/ready stream to DMA, and a register ring
on its own 40 MHz clock loads programs and settings. BiSS-C, EnDat 2.2, SSI and
an asynchronous protocol run at 16 Mbit/s on every channel at once.

The engine is closed on IHP SG13G2 with the product's restricted cell list at
125 MHz: four hardened partitions (`enc_part`, three channels and four SRAMs
each) side by side along the south edge, and a top (`enc_top`) with the
trigger, snapshot, result merge, interrupt and ring logic in a strip to the
north.

![Routed top](doc/images/enc_top_routed.png)

Test command: `make ci`

Status
------

Release 1.1 is commit `a66ba35`, built with `make release` on a clean
clone (run `release-1.1`). It adds the position format options of
`CTL POS`, so that every protocol's program delivers positions as
right-aligned binary integers, as a functional ECO of release 1.0's routed
partition inside release 1.0's top. For the MCU nothing changes at the pins:
the partition's GDS, netlist, DEF, SPEF and Liberty views are new, and so
is the top's GDS, which merges the new partition into the released top.
The top's netlist, DEF, LEF, SDC and pin order are release 1.0's. Software
reads binary positions once the release 1.1 microcode runs
([integration notes](doc/integration.rst), section Hand-over).

- `enc_part_eco`: SIGNOFF PASS, the frozen comparison with release 1.0's
  partition and its goals among the checks (no released cell moved).
- `enc_top_eco`: SIGNOFF PASS, the top frozen cell for cell and wire for
  wire against release 1.0's, and the levels check on the new partition.
- `make eco-checks`: CHECKS PASS (routed stages, hold cells, channels,
  TopMetal2 spacing, IR drop of both levels added, scan shift through every
  chain, flat timing with the clock arrivals, the top's timing views
  against flat timing, four-state runs).
- `make eco-floorplan`: every item passes but the partition's utilization,
  67.8% against the 66% target, which `signoff/pending` lists: the change
  adds about 29,000 um2 of cells to the released outline.

The run is recorded in [runs/release-1.1.rst](runs/release-1.1.rst), with
the change's figures and a before-and-after table. The figures that the
release compares with (`runs/signoff.csv`) were recorded by the whole runs
of `record-1.1` at commit `b7d89e0`, since the sign-off command refuses
`--record` together with `--release`. The change, its estimate and its
stages are described in the [release 1.1 engineering change](doc/eco.rst).

Release 1.0 is commit `9e454ea` (run `release-1.0`,
[runs/release-1.0.rst](runs/release-1.0.rst)). `make` still builds its
databases, whose netlists and DEFs keep release 1.0's checksums
(`eco/release-1.0.sha256`, checked before the change is applied), and
`make signoff-release-1.0` signs it off. Its hand-off views, in
`build/handoff/enc_top/` and `build/handoff/enc_part/`, now take
sign-off's extraction ([runs/view-accuracy.rst](runs/view-accuracy.rst)).
Release 1.1's are in `build/handoff/release-1.1/` after `make eco`.

RTL freeze is declared on the RTL of commit `c6a70ca`, the last change to
`rtl/`, which still holds release 1.0's RTL. Release 1.1's RTL, model,
microcode and testbench are the patches in `eco/`, applied to a copy by
make, and their reason is the change itself.

Known limits of the design:

- The partition's utilization is 67.8%, above the 66% target, because the
  change's cells went into the released outline (open in
  `signoff/pending`).
- Flat timing spreads the arrivals of `clk` over 0.272 ns at the slow
  corner across every register and SRAM of both levels, against the tree's
  own skew target of 0.15 ns (0.113 ns at the fast corner, `ring_clk`
  0.039 ns). In release 1.0 the spread was 0.192 ns. The change's wires
  beside the partition's clock nets raised their capacitance and the
  partition's own skew from 0.067 to 0.110 ns (runs/release-1.1.rst).
- The flow reads the partition's worst setup path 86 ps below sign-off
  and the top's 66 ps below, because the two extraction engines differ on
  long nets. The timing views and hand-off SPEF files take sign-off's
  extraction.
- The top's views read the ports of `ring_clk` up to 25 ps off flat timing,
  because both levels reach their first `ring_clk` tree cell over a long
  port net (runs/view-accuracy.rst).
- IR drop is computed with the supply fed at every pin of each level, not
  from package bumps, and the two levels' figures are added.
- Metal fill is left to the chip, so the kit's density rules were not run.
  Every metal layer lies below the kit's minimum density, and the measured
  figures are in the integration notes.
- Mutants that survive the bench: four at the top and two in the partition
  of the sign-off draws, traced to every port (Design review, cases M1 to
  M6), and six in release 1.0's logic that the partition's sign-off draw
  of release 1.1 and a second draw left, not yet traced (M7 to M10).
  Every mutant drawn in the change's logic was caught.

Targets and results
-------------------

The figures come from the release run `release-1.1` (a clean clone of
commit `a66ba35`, `make release` on 8 threads), recorded in
[runs/release-1.1.rst](runs/release-1.1.rst), unless the row names another
run. Setup is at the slow corner (1.08 V, 125 C, max RC) and hold at the
fast corner (1.32 V, -40 C, min RC), both with 5% OCV.

| Target | Specification | Partition (`enc_part`, release 1.1) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.278 ns | +0.844 ns |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.111 ns | +0.086 ns |
| Ring clock at 40 MHz, 0.75 ns uncertainty | slack at least 0 | setup +8.714 ns, hold +0.125 ns | setup +7.260 ns, hold +0.149 ns |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +1.174 ns, hold +0.111 ns | setup +1.517 ns, hold +0.086 ns |
| Partition utilization | 66% | 67.8% (open) | not applicable |
| Whole outline | within 7 mm2 (goal at most 7,000,000 um2; partition at most 1,400,000 um2) | 1,026.24 x 1,326.78 um, 1,361,595 um2 | 4,255.20 x 1,496.88 um, 6,369,524 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 30.00 um (`make eco-checks`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.027% | 0.037%; both levels together 0.055% (VDD), 0.059% (VSS) |
| Hold buffers | under 2% of cell area | 1.15% | 0.15% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) |
| Line rate, all channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles | 100%, 0 lost cycles |
| Restricted cell list at every netlist | no cell outside the list | pass (`make eco-cells`, CI) | pass |
| DRC and LVS (kit decks, no waiver) | clean | clean | clean (the partitions read as the black boxes that their own run passed) |
| Equivalence of the routed netlist with the RTL | proved | proved against the patched RTL and its synthesis | proved |
| The change (frozen comparison with release 1.0) | no released cell moved; cells added and nets rerouted within the estimate (4,000 and 8,000) | 0 moved, 3,705 added, 624 removed, 7,029 nets rerouted | unchanged: 0 in every figure |
| Flat timing across the hierarchy (`make eco-checks`) | slack at least 0 | not applicable | setup +0.278 ns slow, hold +0.078 ns fast (both modes) |
| Spread of clock arrivals across both levels (flat timing) | within the tree's 0.15 ns skew target | not applicable | `clk` 0.272 ns slow (open), 0.113 ns fast; `ring_clk` 0.039 ns, 0.030 ns |
| Timing views against flat timing (`make eco-checks`) | within 35 ps at every port | not applicable | `clk` ports within 7 ps, `ring_clk` ports within 25 ps |
| Flow slack against sign-off's | within 25 ps | setup 86 ps (flow lower, open) | setup 66 ps (run `closure`, flow lower, open) |
| Scan shift through every chain (`make eco-checks`) | every bit in place | 8 chains pass | 8 chains through all four partitions pass |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.8% lines, 99.0% branches | 99.8% lines, 99.2% branches |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20) | 90% (27 of 30), 95% (19 of 20) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in three lanes side by side: the model check; the sign-off command's lock, design, bench, mutant and coverage checks at each level; the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels; release 1.1's model check, logic checks, release 1.0's bench on the patched RTL, and the change's stages with the floorplan and cell-list checks (about 40 minutes) |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make bench` | every testbench run in the simulator |
| `make equiv` | both levels' netlists proved equal to the RTL |
| `make density` | metal density of each layer on both levels' GDS, over the whole die and in the kit's 800 um windows, written to `build/checks/density.txt` (about a minute on 3 threads), as a measurement for the fill plan of the chip rather than a rule check |
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals, the top's timing views against flat timing, four-state runs), each seen to fail on its bad input |
| `make eco` | release 1.1 from release 1.0's databases: the patched sources, their synthesis, the netlist comparison, the change's stages on the released partition, GDS, abstracts and hand-off views in `build/handoff/release-1.1/` |
| `make eco-bench`, `make eco-bench-release` | the patched testbench on the patched RTL, and release 1.0's testbench unchanged on the patched RTL |
| `make eco-equiv`, `make eco-checks`, `make eco-floorplan`, `make eco-cells` | equivalence, the own checks, the floorplan and pin order checks and the cell list on the release 1.1 build |
| `make signoff` | both levels from a clean checkout to GDS, the change, the sign-off command on both release 1.1 levels, `make eco-checks` and `make eco-floorplan`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-release-1.0` | release 1.0's sign-off and `make checks` from its own databases |
| `make release` | `make signoff` with the sign-off command's release bars, then `make density` on the release 1.1 build |
| `make pictures`, `make eco-picture` | the pictures of the routed release 1.1 levels in `doc/images/`, from the final layouts, and of the change's cells over the partition's placement |

Tools
-----

The project needs the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, the layout tool, the
simulator and the equivalence checker, with their versions and the step each
one runs, are named in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA,
KLayout, Verilator, Yosys and Python 3.11 serve the rest.

Documents
---------

The design plan, the interface specification, the verification plan, the
implementation notes, the sign-off notes, the design review and the
integration notes are in [doc/](doc/index.rst). Run records are in
[runs/](runs/).
