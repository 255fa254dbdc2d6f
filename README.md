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

Both levels are built from a clean checkout to GDS and hand-off views with
`make`, and signed off by the sign-off command in the release run `release-3`
(a clean clone of commit `2735a95`):

- `enc_part`: SIGNOFF PASS in its whole run, 28 checks passed.
- `enc_top`: SIGNOFF PASS in a whole run made after the partition's had
  passed, 30 checks passed. The first top run of `release-3`, made beside the
  partition's, passed its other 27 checks, but read LVS and the levels check
  before the partition's run had ended, and its DRC was stopped by the
  machine's out-of-memory handler. Both runs are given in
  [runs/release-3.rst](runs/release-3.rst).

`signoff/pending` is empty. The project's own checks (`make checks`) pass in
the same run: the routed stages, hold cells, channel widths, TopMetal2
spacing, the IR drop of both levels added, the scan shift through all eight
chains of both levels, and flat timing across the hierarchy with the clock
arrivals at every register. The four-state runs, in which no control output
is unknown after reset, pass as well.

RTL freeze is declared on the RTL of commit `c6a70ca`, the last change to
`rtl/`. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test, recorded in [runs/rtl-changes.rst](runs/rtl-changes.rst).

Known limits of the design, none of them a miss against a target:

- The top's worst setup path, from the time base register in the strip to
  the partitions' `tbase_i`, has +0.028 ns of slack at the slow corner, and
  the partition's ring node read path +0.091 ns. The strip's registers take
  `clk` 0.3 to 0.6 ns after the partitions' registers (flat timing, slow
  corner), because the tree reaches the partitions' clock pins early.
  Delaying those pins after the tree, or a register copy of the time base
  for each partition, would give the path margin.
- Positions are stored as the encoder sends them. EnDat and the asynchronous
  protocol send the least significant bit first and SSI sends Gray code, so
  `pos_*` and the snapshots hold raw values that software converts.
- IR drop is computed with the supply fed at every pin of each level, not
  from package bumps, and the two levels' figures are added.
- Metal fill is left to the chip, so the kit's density rules were not run.
- Four mutants at the top and two in the partition survive the bench. Each
  was traced to every port and changes nothing that the specification
  defines (Design review, cases M1 to M6, and
  [runs/release-3.rst](runs/release-3.rst)).

Targets and results
-------------------

The figures come from the release run `release-3` (a clean clone of commit
`2735a95`, `make` on 8 threads, the sign-off command at both levels, then
`make checks`), recorded in [runs/release-3.rst](runs/release-3.rst), unless
the row names another run.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, slow corner, 5% OCV, 0.25 ns uncertainty | slack at least 0 | +0.091 ns | +0.028 ns |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.062 ns | +0.118 ns |
| Ring clock 40 MHz, 0.75 ns uncertainty | slack at least 0 | met (slack items pass) | met |
| Scan shift at 20 MHz | slack at least 0 | setup +1.213 ns, hold +0.062 ns | setup +0.995 ns, hold +0.118 ns |
| Partition utilization | 66% | 65.7% | not applicable |
| Whole outline | within 7 mm2 | 1,026.24 x 1,326.78 um | 4,255.20 x 1,496.88 um, 6.37 mm2 |
| Plain channels between partitions | at most 30 um | not applicable | 30.00 um (`make checks`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.033% | 0.038%; both levels together 0.069% (VSS), 0.058% (VDD) |
| Hold buffers | under 2% of cell area | 1.04% | 0.69% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) |
| Line rate, all channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles | 100%, 0 lost cycles |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`, CI) | pass |
| DRC and LVS (kit decks, no waiver) | clean | clean | clean (the partitions read as the black boxes that their own run passed) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved |
| Flat timing across the hierarchy (`make checks`) | slack at least 0 | not applicable | setup +0.089 ns, hold +0.042 ns at the slow corner (both modes) |
| Scan shift through every chain (`make checks`) | every bit in place | 8 chains pass | 8 chains through all four partitions pass |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.8% lines, 99.0% branches | 99.8% lines, 99.2% branches |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), 100% (20 of 20) | 90% (27 of 30), 95% (19 of 20) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Building
--------

| Command | What it does |
|---|---|
| `make` | both levels to GDS and their hand-off views in `build/handoff/` (netlist, DEF, SPEF, SDC of each mode, LEF, Liberty per corner, GDS) |
| `make ci` | the landing checks, in three lanes side by side: the model check; the sign-off command's lock, design, bench, mutant and coverage checks at each level; the flow to the final database of both levels, no router DRC violation or negative slack that `signoff/pending` does not list, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels (18 to 21 minutes) |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS |
| `make bench` | every testbench run in the simulator |
| `make equiv` | both levels' netlists proved equal to the RTL |
| `make density` | metal density of each layer on both levels' GDS, over the whole die and in the kit's 800 um windows, written to `build/checks/density.txt` (about a minute on 3 threads), as a measurement for the fill plan of the chip rather than a rule check |
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals, four-state runs), each seen to fail on its bad input |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, then the sign-off command and `make checks` |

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
