Sign-off
========

Both levels are signed off by the installed ``signoff`` command, each
against its own configuration, and by a set of the project's own scripts
that cover the targets the command does not measure. The partition is run
first, because the top reads its GDS, abstract and sign-off result. The
design is signed off when one whole run of each level says SIGNOFF PASS and
every script below passes. Which tool runs each step is given in
``tools/README.rst``.

Running sign-off
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Limits
     - Whole run
   * - ``enc_part``
     - ``signoff/enc_part.toml``
     - ``signoff/enc_part.limits.toml``
     - ``signoff run signoff/enc_part.toml --out build/signoff/enc_part``
   * - ``enc_top``
     - ``signoff/enc_top.toml``
     - ``signoff/enc_top.limits.toml``
     - ``signoff run signoff/enc_top.toml --out build/signoff/enc_top``

``make signoff`` runs both configurations, the partition first, then the
project's own checks (``make checks``) and the floorplan check
(``make check-floorplan``). Each level's configuration shares
``signoff/LEVEL.common.toml`` (modes, macros, port budgets, crossings and
scan) with the level's own file, which names the files. Releases 1.0 and
1.1 were signed off at their own commits, and release 1.1's change had
configurations of its own there.

The limits files are locked copies and are never edited here. The
configurations add what follows the implementation: the files, the modes,
the macros, the port budgets, the crossings and the scan that the layout
inserts. Each whole run writes ``report.json`` into its folder, and the IR
drop and flat timing scripts read those two folders, so a whole run must
use exactly these folder names.

``[files] def`` names ``build/flow/LEVEL/$layout.def``, with ``layout`` set
to ``final`` under ``[vars]``. A partial run on an earlier stage names it
on the command line, for example::

   signoff run signoff/enc_part.toml --only crossings,structure,size \
       -D layout=3_place --out build/signoff/enc_part.logic

Partial runs use a folder of their own (``NAME.logic`` for the logic checks
that CI runs, ``NAME.early`` for the early runs) so that they never empty
the whole run's folder.

Crossings
~~~~~~~~~

Every asynchronous input and clock crossing has a ``[[crossing]]`` entry
with its reason. The partition holds all synchronizers, and the top lists
its own and passes the partition pins on.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - Scheme
     - Structure
   * - partition
     - ``enc_data_i``
     - synchronizer
     - ``enc_sync`` in the line unit, two stages
   * - both
     - ``u_ring.u_cdc.request``, ``acknowledge``, ``core_alive``,
       ``ring_alive``
     - synchronizer
     - ``enc_sync`` in ``enc_ring_cdc``, four-phase handshake
   * - both
     - ``u_ring.pending_*`` to ``u_ring.u_cdc.core_*``
     - qualified
     - taken on the synchronized request; no reset, so still through a
       ring reset
   * - both
     - ``u_ring.u_cdc.response_data``, ``response_error``
     - qualified
     - taken on the synchronized acknowledge; no reset, so still through a
       core reset
   * - partition
     - ``part_id``
     - static
     - tied at the top
   * - both
     - ``rst_n``, ``ring_rst_n`` in ``func``
     - reset
     - ``enc_reset_sync``, two stages
   * - both
     - ``rst_n``, ``ring_rst_n`` in ``shift``
     - other
     - ``scan_mode`` selects the port past the synchronizer
   * - top
     - ``enc_data_i``, ``rst_n``, ``ring_rst_n`` to ``u_part*``
     - other
     - synchronized inside the partition and judged there

The reset entries are split by mode because ``scan_mode`` routes the raw
reset to every flop in shift mode, which the reset scheme would reject.
The command searches only ``func`` for crossings, so the ``shift`` entries
are taken on their reason.

Scan
~~~~

The RTL declares the scan ports but leaves ``scan_in`` unread and ties
``scan_out`` low. The layout swaps every flop for a scan flop and stitches
the chains, so both configurations list the scan ports under
``[[inserted]]`` with ``scan_en`` and ``scan_mode`` held at 0, and the
netlist is compared with the RTL in functional mode only. At the top the
stitched chains feed each partition's ``scan_in`` from the top's own flops,
so those pins (``u_part*/scan_in*``) are held at 0 on both sides as well.
They matter only with ``scan_en`` high, and the partition's own chains are
judged by the scan shift script. The structure check needs no ``[[allow]]``
entry at either level.

Equivalence
-----------

``make equiv`` proves each level's netlists equal to the RTL with the
equivalence checker, and fails on anything but a proof.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Edits on both sides
   * - ``equiv-synth``
     - ``build/flow/LEVEL/synth.v``
     - none
   * - ``equiv-layout``
     - ``final.v``, or else the highest numbered stage's netlist
     - ``scan_out`` removed; at the top, the partitions' ``scan_in``
       tied low
   * - ``equiv-bad``
     - the partition's synthesized netlist with one NAND swapped for a NOR
       (``tests/cases/checks/equiv_swapped_gate.sed``)
     - must be found not equivalent

The reference is written from the same RTL files as synthesis, with the
SRAMs compared at their pins and, at the top, ``enc_part`` as a black box
compared at its pins. Both clocks are listed and ``scan_en`` is held at 0.
With two clocks the check of glitches on clocks and resets is off, so
crossings are judged only by the sign-off crossing check. At the top an x
of the RTL may take any value, because with fewer than four channels a
partition two reads of the register block's tables (``start_sel`` and
``snap_pos``) can pass the end. With four channels the tables fill their
address ranges. The
partition's scan inputs are tied at the top because the stitched chains
feed them from the top's own flops, which matters only while ``scan_en`` is
high. Each proof runs in ``build/equiv/LEVEL/STAGE/`` with its inputs in
``in/``, and its log is ``run.log`` there.

The project's own checks
------------------------

Each script prints one line per item and a closing PASS or FAIL line, and
exits with 1 on a miss. A script that cannot read its input, finds nothing
to judge or ends without a result fails. ``make checks`` runs them all,
then ``make checks-bad``, which runs each on its bad input in
``tests/cases/checks/`` and fails if any of them passes.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
     - Bad input
   * - ``check-routed``
     - ``check_routed.py``
     - no router DRC violation and no negative setup or hold slack in the
       flow's routed stage of either level (``final``, or ``ROUTED_STAGE``),
       unless ``signoff/pending`` lists the level's ``slack`` or ``drc`` check
     - ``routed_bad/``
   * - ``check-hold``
     - ``check_hold_cells.py``
     - hold cells under 2% of cell area, per level
     - ``hold_heavy.def``
   * - ``check-channels``
     - ``check_channels.py``
     - channels between partitions at most 30 um and free of cells,
       partitions at most 30 um from the south edge
     - ``channels_wide.def``
   * - ``check-tm2``
     - ``check_tm2_spacing.py``
     - 5 um between TopMetal2 shapes beside one wider than 5 um over a run
       of more than 50 um
     - ``tm2_close.def``
   * - ``check-ir``
     - ``check_ir_sum.py``
     - both levels' static drop added, at most 3% per rail
     - ``ir_high/``
   * - ``check-scan``
     - ``check_scan_shift.py``
     - every chain of both levels shifts, with each flop where the chain
       order puts it
     - ``scan_broken/``
   * - ``bench-four-state``
     - ``tb/tb.mk``, with the simulator in four states
     - no control output unknown after reset, from random and from unknown
       register values (smoke and resets runs)
     - ``tests/cases/tb/four_state_*.args`` (``make bench-bad``)
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - no negative setup or hold slack across the hierarchy, both modes at
       the slow and fast corners
     - ``flat_slow/``
   * - ``check-views``
     - ``scripts/timing/view_against_flat.tcl``
     - the top's timing view within 35 ps of flat timing at every port, in
       each clock's insertion and minimum period, at the slow and fast
       corners
     - ``view_shift_arc.tcl``, which delays the outputs of
       ``ring_out_valid`` in a copy of the slow view by 50 ps, on which
       the check must fail a ``ring_out`` setup or hold item

The SDC sets no slew limit on clock paths, so the clock-pin slew
measurement that such a limit calls for is not written. The sign-off
command's ``clocks`` check reads the clock slew at every register at the
typical corner against its own limit of 150 ps.

The scripts are in ``scripts/checks/``. The Python scripts read DEF and LEF
through ``layout_files.py``, which takes ``final.def`` once it is written
and otherwise the highest numbered stage's DEF.

Hold cells
~~~~~~~~~~

A cell counts as a hold cell if repair named it ``hold`` and a number or if
it is a delay cell (``sg13g2_dlygate*``), wherever it stands. Cell area is
the LEF area of every standard cell in the DEF. Macros, the partitions at
the top, fill, decap and tap cells are left out.

Channels
~~~~~~~~

The partitions are found in the top's DEF by master name and sorted west to
east, with their outlines from the partition's LEF. A channel is the gap
between two neighbours over the height that both share, and any cell whose
outline overlaps it fails the channel. Wires in a channel are not judged.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The script collects every TopMetal2 rectangle of the top's DEF: special
wires (straps and rings), signal wires and pin shapes. Special wires end
flush with their end points and signal wires extend by half their width. A
shape is wide when its smaller side exceeds 5 um, and a pair fails when it
faces a wide shape across less than 5 um for more than 50 um. Shapes are
taken one by one, so two narrow straps that touch are not merged into a
wide one, and via landings are left out, since none is 50 um long.

IR drop
~~~~~~~

The script reads the item ``drop/NET`` of the ir check in each level's
``report.json`` and adds the two levels' drops on each rail. It fails if a
report, the figure ``ir_drop_pct`` or a rail's drop is missing at either
level. The budget is 2.0% in the partition and 1.0% at the top, so each
level's own ir check holds its share and this script holds the sum. The
partition is fed over its supply pins. The top is fed at the sources of
``signoff/enc_top.sources.toml``, both ends of each TopMetal2 strap, where
the MCU's grid meets it (``make supply-sources`` writes the file from the
top's DEF).

Scan shift
~~~~~~~~~~

The layout writes the chain order to ``build/flow/LEVEL/scan_chains.tsv``
(chain, clock, position, instance). For each level the script writes a
testbench around the latest netlist, with the kit's cell and SRAM models,
and runs it in the four-state simulator without timing. ``scan_mode`` and
``scan_en`` are held high, the resets are held inactive, and both clocks
run at 50 ns from one waveform. A random pattern 24 bits longer than the
longest chain is shifted into every chain, each ``scan_out`` bit is compared
once its chain is full, and at the end each flop must hold the bit that its
position predicts. A chain that mixes clocks, a gap in the positions, a
netlist older than the chain order or a missing order file fails. At the
top each chain runs through the top's flops and then through ``u_part0`` to
``u_part3``, so the partition's order is appended four times.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` runs in OpenSTA, one session for each mode and corner.
It reads the routed netlists (``layout/final.v``) and parasitics
(``parasitics/*CORNER*.spef``) of both whole sign-off runs, links the top
with the partition's netlist, reads each partition's parasitics under its
instance (``read_spef -path``), and sources ``constraints/enc_top.sdc`` with
the clock tree built. The slow corner reads the slow cell and SRAM Liberty
and the fast corner the fast ones. It reports the worst setup and hold
slack and the five worst paths of each group into
``build/checks/flat/MODE.CORNER.log``. The partition's own exceptions are
not read. Those between ``clk`` and ``ring_clk`` are also in the top's SDC.

In ``func`` mode it also prints each clock's arrival at every register and
SRAM clock pin, for the top's own logic and for each partition: the number of
pins and the earliest and latest arrival, which give the insertion delay and
the spread of arrivals across the hierarchy. The spread is not the skew
between a launching and a capturing register, which the slack already
includes, so it has no limit.

Timing views
~~~~~~~~~~~~

``view_against_flat.tcl`` runs in OpenSTA, one session a corner. It times
the top's Liberty view in a wrapper with the top's port names and then the
flat design as ``flat_timing.tcl`` reads it (``FLAT_TOP`` and ``FLAT_PART``
may also name hand-off folders, or the partition's abstract folder for its
views). Both read ``constraints/enc_top.sdc`` in ``func`` mode as before the
tree, so that every port delay counts from the clock edge at the port, with
the clocks propagated, ``sg13g2_buf_4`` on every input and 20 fF on every
output. The bounds on ``enc_data_i``, ``rst_n`` and ``ring_rst_n`` that
ignore clock latency are taken off, and those ports are timed as plain
setup checks, as the view states them.

The script compares the setup and hold slack of every port with the SDC's
derates on both sides, because the views' checks hold those derates and
their delay arcs do not. It compares each clock's insertion delay, the
driver included, without derates, and each clock's minimum period with the
period less the worst slack between that clock's registers. Every port's
figures are written to ``build/checks/views/ports_CORNER.tsv``.

The tolerance is set by the ``ring_clk`` pins of both levels. Each reaches
its first tree cell over a long port net (39 fF of wire at the top, a
0.093 pF pin on the partition), which a view can state only as pin
capacitance, so the ports of ``ring_clk`` read up to 29 ps off flat timing
at the slow corner. Every other port read within 7 ps in release 1.1. In
release 2.0 the ``ring_in`` setup arcs of the slow view read up to 33 ps
optimistic (run ``closure-2``). Besides the ``ring_clk`` pins, the timer
that writes the views accounted for 23 ps of such a figure on the layout of
run ``closure-1``: where a tie holds the other
input of a cell, it times the cell's ``when`` arc, while sign-off's timer
times the default arc, and the ring decode holds such a cell in
``u_part0`` (run record Closure of release 2.0).

Results of release 1.1
----------------------

Release 2.0 (sixteen channels) gives SIGNOFF PASS at both levels in its
closure run ``closure-2`` (run record Closure of release 2.0) and with the
release bars in its release run ``release-2.0`` (run record Release 2.0).
The results below are release 1.1's and come from the release run ``release-1.1`` (a clean clone of commit
``a66ba35`` and ``make release`` there: the build of release 1.0 and of the
change, the whole sign-off of both release 1.1 levels with the release
bars, the own checks, the floorplan check and the density measurement),
recorded in ``runs/release-1.1.rst``. Release 1.0's are in
``runs/release-1.0.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routed stages
     - no router DRC violation at either level; flow slack at the final
       stage +0.192 ns setup and +0.112 ns hold in the partition, +0.778 ns
       and +0.088 ns at the top
   * - hold cells
     - 697 cells, 6,984 um2, 1.15% of the partition's cell area; 44 cells,
       405 um2, 0.15% at the top
   * - channels
     - three channels of 30.00 um with no cells, every partition 30.00 um
       from the south edge
   * - TopMetal2 spacing
     - pass, no pair closer than 5 um beside a line wider than 5 um
   * - IR drop, both levels
     - VDD 0.027% + 0.028% = 0.055%, VSS 0.022% + 0.037% = 0.059%
   * - scan shift
     - every chain of both levels, no wrong, unknown or misplaced bit
   * - four-state runs
     - smoke from random and from unknown values, resets from random values
   * - flat timing, setup
     - ``func`` +0.278 ns slow, +2.676 ns fast; ``shift`` +0.763 ns slow,
       +2.676 ns fast
   * - flat timing, hold
     - +0.336 ns slow and +0.078 ns fast in both modes
   * - timing views against flat timing
     - both corners pass; ``clk`` ports within 7 ps, ``ring_clk`` ports
       within 25 ps at the slow corner
   * - floorplan and pin order
     - every item passes but the partition's utilization, 67.8% against
       66%, listed in ``signoff/pending``
   * - bad inputs
     - every script fails on its own

Flat timing read the clock arrivals below. The partitions' registers now
spread over 0.153 ns of their own at the slow corner, against 0.10 ns in
release 1.0, because the change's wires beside the partition's clock nets
raised their capacitance (``runs/release-1.1.rst``), and the whole spread
is 0.272 ns, above the tree's skew target of 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Top registers
     - Partition registers
     - Spread over both levels
   * - ``clk``, slow
     - 2.310 to 2.394 ns (2,336 pins)
     - 2.344 to 2.582 ns (4,706 pins each)
     - 0.272 ns
   * - ``clk``, fast
     - 0.936 to 0.983 ns
     - 0.974 to 1.050 ns
     - 0.113 ns
   * - ``ring_clk``, slow
     - 1.339 to 1.358 ns (125 pins)
     - 1.339 to 1.378 ns (146 pins each)
     - 0.039 ns
   * - ``ring_clk``, fast
     - 0.544 to 0.551 ns
     - 0.549 to 0.574 ns
     - 0.030 ns
