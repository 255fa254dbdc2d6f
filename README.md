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

Release 1.0 is commit `9e454ea`. A clean clone of it was built with
`make release` (run `release-1.0`): both levels to GDS and hand-off views,
the sign-off command with its release bars on the partition and then on the
top, the project's own checks and the density measurement.

- `enc_part`: SIGNOFF PASS, 30 checks passed, the goals and the record among them.
- `enc_top`: SIGNOFF PASS, 31 checks passed, the levels check among them.
- `make checks`: CHECKS PASS (routed stages, hold cells, channels,
  TopMetal2 spacing, IR drop of both levels added, scan shift through every
  chain, flat timing with the clock arrivals, four-state runs).

`signoff/pending` is empty. The run is recorded in
[runs/release-1.0.rst](runs/release-1.0.rst). The sign-off command refuses
`--record` together with `--release`, so the figures that the release
compares with (`runs/signoff.csv`) were recorded by the whole runs of
`closure` at commit `5faf635`, whose layouts are those of the release
([runs/closure.rst](runs/closure.rst)).

RTL freeze is declared on the RTL of commit `c6a70ca`, the last change to
`rtl/`. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test, recorded in
[runs/rtl-changes.rst](runs/rtl-changes.rst). None was needed since.

Hand-off views are in `build/handoff/enc_top/` and `build/handoff/enc_part/`
after `make`: routed netlist, DEF, a SPEF and a Liberty view for each corner
(slow with max RC, typical, fast with min RC, as sign-off extracts them),
SDC of each mode, LEF, GDS, the cell list with its two scripts, the top's
pin order and checksums. The [integration notes](doc/integration.rst)
describe them.

Known limits of the design, none of them a miss against a target:

- Flat timing spreads the arrivals of `clk` over 0.192 ns at the slow
  corner across every register and SRAM of both levels, against the tree's
  own skew target of 0.15 ns (0.091 ns at the fast corner, `ring_clk`
  0.039 ns). The partitions' own registers spread over 0.10 ns and the
  top's tree reaches their clock pins 0.08 ns apart.
- The flow reads the top's worst `func` setup path 66 ps below sign-off,
  because the two extraction engines differ on the long nets of the
  register read mux. Elsewhere the two agree within 25 ps.
- Positions are stored as the encoder sends them. EnDat and the asynchronous
  protocol send the least significant bit first and SSI sends Gray code, so
  `pos_*` and the snapshots hold raw values that software converts.
- IR drop is computed with the supply fed at every pin of each level, not
  from package bumps, and the two levels' figures are added.
- Metal fill is left to the chip, so the kit's density rules were not run.
  Every metal layer lies below the kit's minimum density, and the measured
  figures are in the integration notes.
- Four mutants at the top and two in the partition survive the bench. Each
  was traced to every port and changes nothing that the specification
  defines (Design review, cases M1 to M6).

Targets and results
-------------------

The figures come from the release run `release-1.0` (a clean clone of
commit `9e454ea`, `make release` on 8 threads), recorded in
[runs/release-1.0.rst](runs/release-1.0.rst), unless the row names another
run. Setup is at the slow corner (1.08 V, 125 C, max RC) and hold at the
fast corner (1.32 V, -40 C, min RC), both with 5% OCV.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, 0.25 ns uncertainty | slack at least 0 | +0.391 ns | +0.844 ns |
| Hold, every corner, 0.05 ns uncertainty | slack at least 0 | +0.117 ns | +0.086 ns |
| Ring clock at 40 MHz, 0.75 ns uncertainty | slack at least 0 | setup +8.714 ns, hold +0.125 ns | setup +7.260 ns, hold +0.149 ns |
| Scan shift at 20 MHz (`shift` mode) | slack at least 0 | setup +1.221 ns, hold +0.117 ns | setup +1.516 ns, hold +0.086 ns |
| Partition utilization | 66% | 65.6% | not applicable |
| Whole outline | within 7 mm2 (goal at most 7,000,000 um2; partition at most 1,400,000 um2) | 1,026.24 x 1,326.78 um, 1,361,595 um2 | 4,255.20 x 1,496.88 um, 6,369,524 um2 |
| Plain channels between partitions | at most 30 um | not applicable | 30.00 um (`make checks`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.027% | 0.037%; both levels together 0.056% (VDD), 0.059% (VSS) |
| Hold buffers | under 2% of cell area | 1.21% | 0.15% |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) |
| Line rate, all channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles | 100%, 0 lost cycles |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`, CI) | pass |
| DRC and LVS (kit decks, no waiver) | clean | clean | clean (the partitions read as the black boxes that their own run passed) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved |
| Flat timing across the hierarchy (`make checks`) | slack at least 0 | not applicable | setup +0.391 ns slow, hold +0.086 ns fast (both modes) |
| Spread of clock arrivals across both levels (flat timing) | within the tree's 0.15 ns skew target | not applicable | `clk` 0.192 ns slow (open), 0.091 ns fast; `ring_clk` 0.039 ns, 0.030 ns |
| Flow slack against sign-off's (run `closure`) | within 25 ps | setup 4 ps (`func`), 19 ps (`shift`); hold 2 ps | setup 66 ps (`func`, flow lower), 22 ps (`shift`); hold 2 ps |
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
| `make checks` | the project's own checks (routed stages, hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing with the clock arrivals, the top's timing views against flat timing, four-state runs), each seen to fail on its bad input |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, then the sign-off command and `make checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | `make signoff` with the sign-off command's release bars, then `make density` |
| `make pictures` | the pictures of the routed levels in `doc/images/`, from the final layouts |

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
