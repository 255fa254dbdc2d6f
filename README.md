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

The design is **not signed off**. Both levels are routed to GDS from a clean
checkout with `make final`, and the sign-off command has run whole on both.
The partition passes every check but the mutant check (21 of 30 caught). The
top passes every check that had ended when this README was written, and its
levels check stays open with the partition. `signoff/pending` lists every miss
with its figure. The project's own checks (`make checks`) pass: hold cells,
channel widths, TopMetal2 spacing, the scan shift through all eight chains of
both levels, and flat timing across the hierarchy (setup +0.089 ns and hold
+0.042 ns at the slow corner in `func`).

Still open:

- The partition's mutant check (21 of 30 caught at `8980ea0`). The top's
  mutant check passed once the bench's control run was added (`41ec9b1`),
  and that run has not been scored at the partition level yet.
- The top's DRC in the release run had not ended when this README was
  written. The DRC of the same flow on the previous layout
  (`runs/fixed-sinks.rst`) was clean.
- The hand-off SPEF and SDC files are not yet written by `make`.
- The top's time-base path to the partitions has only +0.028 ns of setup
  slack at sign-off. A register copy for each partition would give margin.
- Positions are stored as the encoder sends them: EnDat and the asynchronous
  protocol send the least significant bit first and SSI sends Gray code, so
  `pos_*` and the snapshots hold raw values that software converts.
- RTL freeze has not been declared.

Targets and results
-------------------

The figures come from the release run `release-1` (a clean clone of commit
`8980ea0`, `make final`, then the sign-off command at both levels and
`make checks`), recorded in [runs/release-1.rst](runs/release-1.rst), unless
the row names another run.

| Target | Specification | Partition (`enc_part`) | Top (`enc_top`) |
|---|---|---|---|
| Setup at 125 MHz, slow corner, 5% OCV, 0.25 ns uncertainty | slack at least 0 | +0.091 ns | +0.028 ns |
| Hold, fast and slow corners, 0.05 ns uncertainty | slack at least 0 | +0.062 ns | +0.118 ns |
| Ring clock 40 MHz, asynchronous, 0.75 ns uncertainty | slack at least 0 | met (slack items pass) | met |
| Scan shift at 20 MHz | slack at least 0 | setup +1.21 ns, hold +0.062 ns | setup +0.995 ns, hold +0.118 ns |
| Partition utilization | 66% | 65.7% | not applicable |
| Whole outline | within 7 mm2 | 1,026.24 x 1,326.78 um | 4,255.20 x 1,496.88 um, 6.37 mm2 |
| Plain channels between partitions | at most 30 um | not applicable | 30.00 um (`make checks`) |
| Static IR drop per rail | 3% for both levels together (2.0% partition, 1.0% top) | 0.033% | 0.04%; both levels together 0.07% |
| Hold buffers | under 2% of cell area | 1.04% | 0.69% (flow run `fixed-sinks`) |
| Pin to first branch instruction | at most 6 cycles | 5 cycles (bench) | 5 cycles (bench) |
| Line rate, all channels at 16 Mbit/s | 100% of channels, no lost cycles | 100%, 0 lost cycles | 100%, 0 lost cycles |
| Restricted cell list at every netlist | no cell outside the list | pass (`make check-cells`) | pass |
| DRC and LVS (kit decks, no waiver) | clean | clean | LVS clean; DRC see Status |
| Equivalence of the routed netlist with the RTL | proved | proved | proved |
| Flat timing across the hierarchy (`make checks`) | slack at least 0 | not applicable | setup +0.089 ns, hold +0.042 ns |
| Scan shift through every chain (`make checks`) | every bit in place | 8 chains pass | 8 chains through all four partitions pass |
| Coverage of the RTL by the bench | 90% of lines and branches | 99.8% lines, 99.0% branches | 99.8% lines, 99.2% branches |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 70%, 95% | 87% (26 of 30), 80% (16 of 20) (run `mutants_b` at `41ec9b1`) |
| Sign-off verdict | SIGNOFF PASS | open: mutants | open: levels, with the partition |

Partition IR drop is read with the supply fed at every TopMetal1 pin of the
partition, as the sign-off command takes a block's pins. The top's figure
uses its own pins the same way, so neither is a package-level figure.

Building
--------

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model check, sign-off of bench and design at both levels, the flow through detailed routing at both levels, equivalence of the last netlists with the RTL, the cell-list and floorplan checks, and the early sign-off runs of both placed levels |
| `make place`, `make route`, `make final` | the layout of both levels to placement, routing, or GDS and the hand-off views |
| `make bench` | every testbench run in the simulator |
| `make equiv` | both levels' netlists proved equal to the RTL |
| `make checks` | the project's own checks (hold cells, channels, TopMetal2 spacing, IR drop of both levels, scan shift, flat timing) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and `make checks` |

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
