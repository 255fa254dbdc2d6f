Implementation
==============

Each level of Zilinar-ENC is built from its RTL by make, in the same steps:
synthesis to a gate netlist, a floorplan with the scan flops swapped in, the
power grid, placement, scan stitching, the clock tree, timing and hold
repair, global and detailed routing, an ECO on the routed database, and fill.
Every layout stage saves a database, a DEF and a netlist, and make starts
again from the first stage whose script or input changed. A change in
``flow/lib/`` or a level's settings starts that level from its floorplan. The
partition is built first, and its abstract (LEF and Liberty views) from the
routed partition is the block that the top places four times. Which tool runs
each step is given in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cells``
     - ``build/cells/allowed.txt``, ``dont_use.txt`` and ``removed.txt``
   * - ``make synth-part``, ``make synth-top``
     - ``build/flow/LEVEL/synth.v``
   * - ``make place-part``, ``make place-top``, ``make place``
     - ``build/flow/LEVEL/1_floorplan``, ``2_grid`` and ``3_place``, each as
       ``.odb``, ``.def`` and ``.v``, with timing reports and a picture of
       the placement
   * - ``make clock-part``, ``make clock-top``
     - the stages up to ``5_clock``, with ``scan_chains.tsv``
   * - ``make route-part``, ``make route-top``, ``make route``
     - the stages up to ``8_route``, the detailed routes
   * - ``make final-part``, ``make final-top``
     - ``9_eco`` and ``final`` (``.odb``, ``.def``, ``.v``) with a picture,
       and for the partition its abstract
   * - ``make abstract-part``
     - ``build/flow/enc_part/abstract/``: ``enc_part.lef`` and
       ``enc_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - ``make gds``
     - ``build/flow/LEVEL/final.gds`` for both levels
   * - ``make final``
     - everything above, both levels
   * - ``make handoff``, ``make`` (the default goal)
     - ``build/handoff/LEVEL/``: the hand-off views of both levels, listed
       under Hand-off views
   * - ``make check-cells``
     - every netlist and DEF written so far, at both levels, against the list
   * - ``make check-floorplan``
     - both routed DEFs against the floorplan and scan targets, and the bad
       cases in ``tests/cases/floorplan/``

The flow's Tcl files are in ``flow/``. ``flow/lib/`` holds what both levels
share (reading views, saving stages, tracks, scan, clock, hold, antenna and
ECO procedures, the abstract, the picture and the GDS merge), and
``flow/enc_part/`` and ``flow/enc_top/`` hold each level's settings
(``setup.tcl``) and a script for each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - ``floorplan``
     - ``1_floorplan``
     - outline, macros, pins, scan flop swap
   * - ``grid``
     - ``2_grid``
     - power grid
   * - ``place``
     - ``3_place``
     - global placement, port buffers, electrical repair, legal placement
   * - ``scan``
     - ``4_scan``
     - chains stitched by placement, ``scan_en`` tree
   * - ``clock``
     - ``5_clock``
     - clock gates placed, trees for ``clk`` and ``ring_clk``, chains
       reordered by leaf, SRAM clock check
   * - ``repair``
     - ``6_repair``
     - SDC read with the tree built, setup repair, hold repair at both
       corners in both modes, legal placement
   * - ``groute``
     - ``7_groute``
     - diodes at the partitions' pins (top), global route, repair on global
       routes, antenna repair
   * - ``route``
     - ``8_route``
     - detailed route, antenna check, extraction
   * - ``eco``
     - ``9_eco``
     - setup and hold repair on extracted wires, rerouting what changed
   * - ``final``
     - ``final``
     - fill cells, DRC and antenna checks, timing of both modes

The stages from ``repair`` on read the slow and the fast corner. Runs use 8
threads unless ``THREADS`` is set.

Wire parasitics
---------------

Every stage reads the wires as sign-off extracts them. Sign-off extracts
each corner from the final layout with the kit's nominal pattern rules and
the cut resistances of the technology LEF (20 ohm for Via1 to Via4, 4 ohm
for TopVia1, 2.2 ohm for TopVia2), then scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast, the spread of the kit's max and min
rule sets. The flow writes a copy of the rules with each corner's
capacitance into ``build/flow/LEVEL/rc/`` and sets the LEF's cut
resistances after the platform's RC script, which sets them ten times
lower. Estimates before routing foretell the slow corner's extraction.
After routing each loaded corner is extracted with its own rules into a
SPEF file that is read for that corner alone, and the constraints are read
again afterwards, as sign-off reads them, because the port budgets count
from the mean clock arrival that the wires give.

With nominal wires at every corner the flow had read the routed partition
+0.35 ns and the top +0.69 ns above sign-off at the slow corner, and set
routed margins of 0.3 ns and 0.7 ns to cover it. The capacitance scale
accounts for most of that and the cut resistance for the rest (the
extraction record in ``runs/``).

The router's own engine, with each corner's rules, still reads about
0.07 fF more for each pin of a net than sign-off's OpenRCX, which put the
partition's worst setup 81 ps below sign-off's at run ``outline-16b`` and
single register paths from 0.20 ns worse to 0.12 ns better. The stage
reports after routing (route, eco and final) therefore time the layout on
sign-off's own extraction: the stage writes a DEF, runs
``flow/lib/extract.tcl`` on it in OpenROAD, reads each corner's file and
then the mode's constraints. Every stage also times the inputs of a gate
that carry one signal one by one, as sign-off's timer does, where the
router's default had read hold on such paths up to 46 ps worse. On the
databases of run ``outline-16b`` the final reading then agrees with
sign-off's within 1 ps on the partition and 3 ps at the top (run record
The flow's timing brought to sign-off's). The routed repair's own rounds
still extract with the router's engine, since the repair takes no outside
parasitics. Output ports read worse in the flow than in sign-off (6 to
114 ps in the partition, up to 242 ps at the top), because the router
times the budget's reference register as a capture clock with
reconvergence credit. The top's ``shift`` setup on the ``enc_data_i``
bound reads up to 3 ps kinder in the flow, which times both corners in one
session.

Cell list
---------

``scripts/cells/make_cell_list.tcl`` reads every Liberty file of the kit's
standard cells at build time and removes only the cells that the product's
list bars. A cell is removed by what its Liberty says:

.. list-table::
   :header-rows: 1

   * - Rule
     - Test in the Liberty
     - Cells removed
   * - tri-state buffers and inverters
     - a pin with ``three_state``
     - ``ebufn_2/4/8``, ``einvn_2/4/8``
   * - standalone latches
     - a ``latch`` group without ``clock_gating_integrated_cell``
     - ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
   * - four-input NAND, NOR, AND, OR
     - four inputs and a function of only ``*`` or only ``+``
     - ``nand4_1``, ``nor4_1/2``, ``and4_1/2``, ``or4_1/2``
   * - four-input mux
     - two selects (inputs used both true and inverted) and four data inputs
     - ``mux4_1``
   * - delay cells but the longest
     - a buffer function on a ``dly`` footprint, ranked by ``cell_rise``
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``
   * - 16x buffers and inverters
     - a buffer or inverter function and a ``_16`` drive
     - ``buf_16``, ``inv_16``

The kit's 84 cells leave 61 on the list. The clock gates ``lgcp_1`` and
``slgcp_1`` stay, as do ``dlygate4sd3_1`` and the fill, decap, tap and
antenna cells. ``dont_use.txt`` is given to synthesis and to every layout
stage.

``scripts/cells/check_cells.tcl`` reads a Verilog netlist or a DEF and fails
on any instance whose master is not on the list. The SRAMs
(``RM_IHPSG13_*``) pass, and at the top so does ``enc_part``. Fill, tap and
antenna cells are judged like any other cell. The script exits with 1 on a
miss and 2 when it cannot read its input or finds no instance.
``tests/cases/cells/off_list.v`` holds a ``mux4_1`` and an ``ebufn_2`` and
fails.

Constraints
-----------

``constraints/enc_part.sdc`` and ``constraints/enc_top.sdc`` each hold both
modes. They read three variables, as Tcl globals:

.. list-table::
   :header-rows: 1

   * - Variable
     - Values
     - Effect
   * - ``SIGNOFF_MODE``
     - ``func`` (default), ``shift``
     - clock periods and the case analysis on ``scan_mode`` and ``scan_en``;
       also read from the environment
   * - ``clock_tree_built``
     - 0 (default), 1
     - propagated clocks, and port delays against the registers' mean clock
       arrival through the sign-off helper
   * - ``timing_model``
     - 0 (default), 1
     - the partition's SDC leaves out ``set_driving_cell``, for its timing
       views

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 8.0 ns
     - 50 ns
     - 0.25 ns
     - 0.05 ns
   * - ``ring_clk``
     - 25.0 ns
     - 50 ns
     - 0.75 ns
     - 0.05 ns

Both levels derate cells and nets by 5% early and late, limit fanout to 8,
drive every input with ``sg13g2_buf_4`` and load every output with 20 fF.
The top's port budgets are those of the interface specification (section Top
ports).

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - ``enc_data_i``
     - input delay 0 on ``clk``, ``set_max_delay`` 4.0 ns (top) and 3.5 ns
       (partition) with ``-ignore_clock_latency``, no hold check
     - asynchronous, sampled by a two-stage synchronizer; the bound keeps the
       pin-to-stage-1 delay within half a cycle
   * - ``rst_n``, ``ring_rst_n``
     - input delay 0 on their own clock, ``set_max_delay`` 8.0 ns in
       ``func`` and 20 ns (40% of the period) in ``shift``, no hold check
     - asserted asynchronously, released through a reset synchronizer in each
       level; in ``shift`` mode ``scan_mode`` bypasses the synchronizers and
       the raw reset reaches every flop of both levels
   * - ``clk`` to ``ring_clk`` and back
     - ``set_max_delay`` 8.0 ns with ``-ignore_clock_latency``, no hold check
     - asynchronous clocks, every crossing has handshake state on both sides
   * - ``scan_mode``, ``scan_en``
     - case analysis, 0 in ``func`` and 1 in ``shift``
     - the modes are defined by them; capture is not a timed mode

The input delay on an asynchronous port only gives it a launch, so that no
endpoint is left unconstrained. The bound then takes the place of the setup
check. ``enc_clk_o`` comes from a register in the line unit and is timed as
data against ``clk``, like the other encoder outputs.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top's floorplan. Every partition
input but ``part_id``, ``enc_data_i``, the clocks, resets and scan ports is
registered on entry, and every output comes from a register, so the
partition needs about 1 ns of each budget and the rest is given to the top.
All budgets count from the mean clock arrival, with 0 as the least delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Partition's share
   * - ``start_i``, ``tbase_i``, ``res_ready_i``; ``res_*``, ``pos_*``,
       ``irq_o``
     - north
     - 5.0 ns
     - 5.0 ns
     - 2.75 ns
   * - ``part_id``
     - north
     - 1.0 ns
     -
     - 6.75 ns
   * - ``enc_clk_o``, ``enc_en_o``, ``enc_data_o``
     - south
     -
     - 4.8 ns
     - 2.95 ns
   * - ``enc_data_i``
     - south
     - bound 3.5 ns
     -
     - 3.5 ns
   * - ``ring_in_*``; ``ring_out_*``
     - west; east
     - 13.0 ns
     - 13.0 ns
     - 11.25 ns
   * - ``scan_in``; ``scan_out``
     - west; east
     - 40% of the period
     - 40% of the period
     - 60% of the period, less uncertainty

North edge. The top's register for a partition input sits in the strip, and
the strip's logic for all four partitions can lie up to about 2,100 um from
``u_part0``'s pins. Clock to output (about 0.45 ns at slow), a buffered wire
of that length (about 1.3 ns, estimate) and 5% derate come to about 1.9 ns,
so 5.0 ns leaves the top 3 ns of margin and the partition 8.0 - 5.0 - 0.25 =
2.75 ns from its pin to its entry register. Outputs are the same in reverse.
``part_id`` is tied at the top and never changes, so it gets a nominal
1.0 ns. With 5.0 ns it had used almost all of the 8.0 ns crossing bound on
its way into the ring node's address match in the ``ring_clk`` domain.

South edge. The partitions stand 20.16 um above the south edge, and each
encoder pin of the top lies straight under the partition pin that drives it.
The top adds a port buffer and about 20 um of wire, taken as 0.4 ns, so the
partition's output delay is 4.4 + 0.4 = 4.8 ns. The bound on ``enc_data_i``
is 4.0 - 0.5 = 3.5 ns for the same reason.

Ring. The ring leaves one partition on the east edge and enters the next on
the west edge straight across a 15.36 um channel. With 13.0 ns on both sides, each
partition has 25.0 - 13.0 - 0.75 = 11.25 ns, and the two shares with the
channel stay within the period. ``u_part0`` takes ``ring_in_*`` from the
top's ports (10 ns) over about 500 um of the west channel, and ``u_part3``'s
``ring_out_*`` reaches the top node in the strip, both well inside the 3 ns
that 13.0 ns leaves over the top's own budget.

Synthesis
---------

Synthesis maps each level on its own to the slow Liberty (1.08 V, 125 C),
with the technology LEF for wire estimates and the dont-use list. Registers
keep their names and polarity, so that the equivalence check and sign-off
can pair them with the RTL. The partition is synthesized with its five SRAMs
as macros, and the top with ``enc_part`` as a black box.

Partition floorplan
-------------------

The outline is the area plan's (Area plan for sixteen channels, section
Outline), set by the two locked goals together: a core of 2,229 sites by
364 rows (1,069.92 x 1,375.92 um, 1,472,124 um2) inside margins of 5.28 and
7.56 um, and a die of 1,080.48 x 1,391.04 um with its corner on the origin.
At 66% that core holds 622,998 um2 of routed standard cells beside the five
macros' 348,604 um2. The RTL at four channels is not yet reduced in area,
and its trial layout stands at 76.5% (run record Trial placement with
sixteen channels).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - instruction SRAMs, the first half of the channels (0 and 1)
     - flush with the core's west edge, from the south, 10 um apart
     - R90, pins east
   * - instruction SRAMs, the other channels (2, and 3 with four channels)
     - flush with the core's east edge, from the south, 10 um apart
     - R270, pins west
   * - frame buffer
     - flush with the core's north-east corner
     - R0, pins south

The floorplan finds the SRAMs by master name and orders them by instance
name, which sorts by channel, and takes 2 to 4 channels. Rows are cut 20 um
beside and 10 um above and below each macro. The pins are placed by edge:
the north pins west of the frame buffer, the encoder pins of channel c in
the c-th of equal stretches of the south edge between the columns,
``ring_in_*`` and ``scan_in`` on the west edge above the column, and
``ring_out_*`` and ``scan_out`` on the east edge between the column and the
frame buffer. Signals route on Metal2 to TopMetal1, and Metal1 carries the
rails and the cells' pins.

Both levels read the flow platform's technology LEF, cell LEF and cell
Liberty, which sign-off reads too, and the kit's SRAM views. The kit's own
technology LEF names its via rules differently, and a DEF written with it
cannot be read against the platform's. Tracks on Metal1 to Metal5 follow the
cells' pin grid (0.48 um across, 0.42 um up), and the thick metals keep the
LEF's pitch.

Top floorplan
-------------

The top places the four partitions by master name and orders them by
instance name, ``u_part0`` to ``u_part3`` from west to east, 20.16 um above
the south edge, 19.2 um from the west and east edges and with 15.36 um
channels between them, so that their pitch is a whole number of tracks. A
15 um channel separates them from the strip of 25 rows, as the area plan
derives. This gives a die of 4,471.68 x 1,564.92 um (6,997,821 um2). The outline is a stage of its own
(``flow/enc_top/outline.tcl``), from which the pin order is made before the
floorplan places the pins. Only the strip and
the band under the partitions keep rows: the band holds the buffers of the
encoder ports, and the channels stay plain. The pins are placed from the
top's pin order, which the integration notes give (section Pin order). Each
encoder pin lies straight under the partition pin that drives it, and
``trig_i`` and ``tbase_i`` are centred on the middle channel. ``ring_in_*``
is at the west end and ``ring_out_*`` at the east end of the north edge, and
the other north pins are in the middle 1,400 um of it. Signals route on
Metal2 to TopMetal2.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch
     - Joins
   * - partition
     - Metal1 rails
     - 0.44 um
     - every row
     - the cells
   * - partition
     - TopMetal1, vertical, the partition's supply pins
     - 4.0 um
     - 50.4 um
     - rails by via stacks, the rotated SRAMs' Metal4 pins by via stacks
   * - partition
     - Metal5, horizontal, over the frame buffer only
     - 2.0 um
     - 21.0 um
     - the frame buffer's Metal4 pins and TopMetal1
   * - top
     - Metal1 rails
     - 0.44 um
     - every row
     - the cells in the strip and the band
   * - top
     - TopMetal1, vertical, in the strip and the band
     - 4.0 um
     - 52.96 um
     - rails by via stacks
   * - top
     - TopMetal1, a VDD and VSS pair in each channel and side band, full
       height
     - 4.0 um, 2.0 um apart
     - 1,112.16 um
     - rails, and the TopMetal2 straps to each other
   * - top
     - TopMetal2, horizontal, the top's supply pins, south of the strip
     - 4.0 um
     - 60.0 um
     - the top's TopMetal1 straps and the partitions' TopMetal1 pins
   * - top
     - TopMetal2, horizontal, the top's supply pins, over the strip
     - 4.0 um
     - 20.0 um
     - the top's TopMetal1 straps

The top's TopMetal1 pitch is the partition pitch over 21, so that every
channel falls midway between two strip straps, about 6 um clear of its
own pair. The core grid keeps 2 um from each partition, over the 1.64 um
spacing of TopMetal1, so that the 10 um pair fits in a 15.36 um channel.
Without the channel pairs the TopMetal2 straps would be joined to
each other only through the partitions' pins, which sign-off does not count.
No TopMetal2 strap is wider than 5 um, so the wide-line spacing rule of
TopMetal2 (5 um beside a line wider than 5 um over 50 um) is never reached.
VDD and VSS straps of one pitch stand 26.48 um apart south of the strip.

The MCU feeds the TopMetal2 straps only at the west and east edges, so the
drop along a strap peaks at mid-die, and it grows with the current that the
strap carries. The strip's logic draws its current only through the straps
over the strip, because the partitions take the TopMetal1 layer below the
rest of the straps. The straps over the strip therefore stand at a 20 um
pitch (five of each net), 6 um apart, which leaves one TopMetal2 track
between them for the strip's signals. The first strip pair continues the
60 um pattern.

Scan
----

After the floorplan and before the grid, every flop is swapped for its scan
twin (``dfrbpq`` to ``sdfrbpq``, ``dfrbp`` to ``sdfrbp``) by database edits,
keeping its name and nets. ``SCE`` is joined to ``scan_en``. Until the chains
are stitched after placement, each flop's ``SCD`` takes its own ``Q``. The
clock gates come from the RTL and stay in the netlist. Placement repair
buffers ``scan_en`` although it is under case analysis, and the scan stage
repeats that repair once the chains add their loads.

The scan stage finds each flop's clock by tracing its clock pin back to a
port. The ``ring_clk`` flops form chain 7. The ``clk`` flops are sorted by
height and cut into seven bands of equal count, and the band nearest the
south edge takes the chain whose ``scan_in`` pin is lowest. Inside a band the
flops are taken in columns 30 um wide, west to east, up one column and down
the next, and inside a column the flops of one clock net are kept together.
A chain whose last flop would be a synchronizer's first stage (``stage1``)
ends on the flop before it instead. Every ``scan_in`` port gets a buffer,
and the last flop drives the ``scan_out`` port buffer, whose tie cell is
removed.

Once the tree is built, each chain is ordered again over the same flops,
now grouped by their leaf nets, keeping its start and end. In the routed
partition 70% of neighbouring flops share a leaf (56% before the second
ordering), and at the top 44%. Hold repair covers the rest.

The top's chain k starts at ``scan_in[k]`` and ends at ``u_part0``'s
``scan_in[k]`` pin, so its columns run from east to west, towards that pin.
The partitions are chained in the RTL, so ``scan_in[k]`` passes the top's
chain and ``u_part0`` to ``u_part3`` before ``scan_out[k]``.

Each level writes its order to ``build/flow/LEVEL/scan_chains.tsv``, a
tab-separated file with the columns ``chain``, ``clock``, ``position`` and
``instance``, the first flop at position 0, from which the scan shift
simulation loads and flushes each chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains 0 to 6 (``clk``)
     - Chain 7 (``ring_clk``)
   * - ``enc_part``
     - 668 or 672 flops
     - 146 flops
   * - ``enc_top``
     - 332 or 334 flops
     - 125 flops
   * - whole chain k at the top
     - 334 + 4 x 672 = 3,022 flops
     - 125 + 4 x 146 = 709 flops

Placement
---------

Placement is timing driven at a target density of 0.70, which the placer
raises where the cells need more. At the top every cell is placed in the
strip during global placement, and the band under the partitions is left
to the port buffers added after it. Left free, the placer had put the time
base's input registers beside their ports under the middle channel, 1.3 mm
from the strip, so that their outputs climbed the channel before reaching
each partition and their clock leaf arrived 0.2 ns after the strip's
median. The strip is legalized and improved while the blockage still
stands, since a local improvement after it was lifted moved seven of those
registers back to their ports and left the top's clock spread at 0.57 ns
(run record Closure of release 2.0). Port buffers are added after that,
then electrical repair with 30% slew and 20% capacitance margins and legal
placement. Without the margins the top left a register
driving 0.40 pF at a slew just inside the Liberty limit of 2.5 ns. Every
port keeps its buffer through the later repairs, because sign-off asks for a
buffer at every port that switches, and a repair on global routes had
removed the one of ``tbase_i[31]``. The stage ends with a slow-corner timing
report in ``func`` mode, with 5% OCV and the specification's uncertainty, and
a picture.

Clock trees
-----------

Each channel's clock gate is first moved to the middle of the registers it
drives. The trees of ``clk`` and ``ring_clk`` are then built with leaves of
at most 8 sinks, which Liberty's fanout limit of 8 requires, and a skew
limit of 0.15 ns. A clock with ten sinks or fewer gets a buffer at its root
first, because the tree builder may leave such a clock without a tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - Buffers
     - Latency (ns, estimate)
   * - ``enc_part``
     - ``clk``
     - 4,705
     - 834
     - 1.52 to 1.61
   * - ``enc_part``
     - ``ring_clk``
     - 146
     - 25
     - 0.56 to 0.57
   * - ``enc_top``
     - ``clk``
     - 2,340, four of them partition pins
     - 629
     - 0.60 at the partitions' pins, up to 2.24 at the strip's registers
   * - ``enc_top``
     - ``ring_clk``
     - 129
     - 29
     - 0.73 to 1.18

An SRAM's clock pin must not arrive later than the registers that take its
read data (found through at most two cells from the data pins). The clock
stage compares the arrivals, and moves a late SRAM clock pin one level up its
tree where that level has room. In the routed partition every SRAM clock pin
arrives 35 to 60 ps before its earliest capture register, so none is moved.

Registers, clock gates and the tree's buffers are then fixed in place. Later
electrical repair had otherwise moved a register of the top 1.4 mm towards
the port that feeds it, which left its leaf net at 0.2 pF and 410 ps of clock
slew at the typical corner, against sign-off's 150 ps.

At the top the partitions' clock pins carry the insertion delay that their
views give (about 1.57 ns for ``clk`` at the slow corner), and the tree
balances the strip's registers against it. With the platform's wire values
and nominal views, the tree builder had underestimated the strip's long
clock wires by more than the partitions' own, and the strip's registers
took ``clk`` 0.3 to 0.6 ns after the partitions' registers in flat timing.
With each corner's wires modelled, flat timing puts every register and SRAM
clock pin of both levels within 0.19 ns of each other at the slow corner
and 0.09 ns at the fast (the closure record in ``runs/``).

Timing and hold repair
----------------------

After the tree the SDC is read again with ``clock_tree_built`` = 1, so that
the clocks are propagated and the port budgets follow the tree. Setup is
repaired in ``func`` mode with a margin (0.05 ns in the partition, 0.3 ns at
the top), then in ``shift`` mode on failing paths alone, without making or
moving a cell that would cost ``func`` its slack. Hold is repaired at the
slow and the fast corner, in both modes, with 0.06 ns of margin in the
partition and 0.07 ns at the top, using the delay cell
``sg13g2_dlygate4sd3_1`` and buffers. Flat timing across both levels is to
keep 0.05 ns of hold, and the flow's fast corner had read up to 20 ps
above sign-off's at the top.

In ``shift`` mode ``scan_mode`` takes ``rst_n`` past the reset synchronizer
to every reset pin, and the bound starts at the mean clock arrival. Under the
former 8 ns bound this left the top about 5.7 ns for a reset net that spans
the 4.2 mm strip, and its margin moved by over 1 ns between runs with small
changes elsewhere. The 20 ns bound of the shift mode removes that hazard.

The SRAMs' inputs get 0.1 ns more hold margin than the rest. The repair runs
with the hold uncertainty of the SRAMs' clock pins raised by that much, and
the SDC's value is restored after it.

On the instruction SRAMs' ``A_ADDR`` pins the delay must go on the short legs
ahead of the next-address mux, not after it on the branch path. While hold is
repaired, the nets from each ``A_ADDR`` pin back through the last two levels
of logic (buffers and inverters do not count) are held unchanged, so that the
repair puts its cells on the mux's inputs. A leg that starts at a register
is left free, because it holds no logic of the branch path. The ring's
address register of each channel drives the mux directly, and with its net
held the repair could not mend a 30 ps hold miss at the fast corner.
Without the held nets, every ``A_ADDR`` pin of the first routed run had a
buffer or delay cell straight in front of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Area (um2)
     - Share of cell area
   * - ``enc_part``
     - 500
     - 6,000
     - 1.04%
   * - ``enc_top``
     - 200
     - 1,854
     - 0.69%

Routing
-------

Global routing holds back capacity for the detailed router: 65% of Metal2,
50% of Metal3 and 15% above in the partition, and 50%, 30% and 15% at the
top, whose strip is sparse. The stage repairs setup, hold and the electrical
limits (30% slew and 20% capacitance margins) on the global routes. The
electrical pass after hold repair mends only the limits, without the wire
length rule, because with it the pass had put single-drive repeaters back
on the top's register read mux after setup repair had sized it, and the
stage ended at -2.97 ns. An input port whose net then reaches logic other
than buffers gets a buffer of its own, since sign-off asks for one at every
port that switches and setup repair behind the tree had left ``rst_n``
with none. At the
top, long wires also get repeaters every 400 um, because the strip's
register read mux and the time base run across the whole strip. The global
router reports no edge over its tracks, only over the reduced capacity
(partition: 140 edges, top: 900).

At the top a diode (``sg13g2_antennanp``) is placed beside every partition
input and beside every gate that a partition drives, before global routing,
because the partitions' gates are known to the top only through their LEF.
``repair_antennas`` then repairs what global routing leaves with a 10%
margin, and the detailed router repairs the rest with bridges.

Detailed routing ends with no violation at both levels.

ECO and fill
------------

The ``eco`` stage repairs setup and hold on extracted wires, in both modes,
with the same SRAM margin and held mux nets, and reroutes only what it
changed. The repair tool extracts one set of rules for every corner in its
rounds, so setup and the limits are repaired on the slow corner's rules
and hold on the fast corner's, in two passes. It aims at 0.15 ns of setup
slack, the 0.10 ns aimed at with 0.05 ns in hand, and keeps 5% of the slew
and capacitance limits, because its rounds extract the nets far from a
limit quickly, about 2% off.

The ``final`` stage fills the rows with ``sg13g2_fill_1`` to ``fill_8`` only,
since the kit's decap cells break Metal1 spacing, joins their supply pins,
and checks placement, DRC and antennas once more.

The GDS is merged by ``flow/lib/gds.py`` in KLayout. It reads the final DEF
with the technology LEF, the cell LEF and the SRAMs' LEFs given by full path,
and fills every cell from the platform's cell GDS and the kit's SRAM GDS. At
the top the partition's ``final.gds`` is read first. The script fails if a
placed cell is left without a layout.

.. list-table::
   :header-rows: 1

   * - File
     - ``enc_part``
     - ``enc_top``
   * - database
     - ``build/flow/enc_part/final.odb``
     - ``build/flow/enc_top/final.odb``
   * - DEF
     - ``build/flow/enc_part/final.def``
     - ``build/flow/enc_top/final.def``
   * - netlist
     - ``build/flow/enc_part/final.v``
     - ``build/flow/enc_top/final.v``
   * - GDS
     - ``build/flow/enc_part/final.gds``
     - ``build/flow/enc_top/final.gds``
   * - scan order
     - ``build/flow/enc_part/scan_chains.tsv``
     - ``build/flow/enc_top/scan_chains.tsv``

Partition abstract
------------------

The top reads the partition as ``enc_part.lef`` (written from the final
routed partition, every used layer blocked but its pins) and one Liberty view
per corner. Each view is written in a session of its own, with only that
corner's libraries loaded, from the SDC
without port drivers (``timing_model`` = 1) and with the tree built, so the
views carry the partition's clock insertion delay. Two sets are written.
The flow's views take the router's extraction, and the top's layout reads
them, so that the released top rebuilds bit for bit. The views that ship
(``abstract/views/``) take the wires of sign-off's extraction:
``flow/lib/extract.tcl`` runs OpenRCX on the final DEF with the technology
LEF's cut resistances and writes a copy for each corner with the capacitance
scaled, as sign-off does. The router's own extraction put the top's view up
to 78 ps away from sign-off's timing at the ports. The views that ship time
the inputs of a gate one by one, since sign-off's timer does not speed up a
gate whose inputs switch together, and the top's view takes each clock's
minimum period from the partition's view where that is longer, because the
model counts only the paths it sees at the top. The top ties each
partition's ``part_id`` to its number, and the ring decode compares the
address with it, so the partition's view that ships is written again under
each value of ``part_id``, and every arc that changes with it is kept once
for each value under a ``when`` condition. The view of the free pins had
taken the worst value at every arc, 0.21 ns slower than flat timing at
``ring_in_addr[14]`` of ``u_part0``. The hand-off SPEF files are
the same OpenRCX extraction. The LEF's gate area
behind each input names no layer, because sign-off's antenna check counts it
on every layer. With the layer named, the top's router left two nets into
``u_part0`` over the ratio limit on Metal4.

Hand-off views
--------------

``make handoff`` writes the views that the integration reads for each level
into ``build/handoff/LEVEL/``, with a ``SHA256SUMS`` file that lists them.
The constraints and the parasitics are written in one session a mode, from
the final database with the slow corner loaded, and the timing views in one
session a corner. The folder also holds the cell list with its two scripts
and, for the top, the pin order.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.v``
     - routed netlist, with the scan chains stitched
   * - ``LEVEL.def``
     - final placement and routing
   * - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - parasitics of each corner as sign-off extracts them: the kit's
       nominal rules with capacitance scaled by 1.12 (slow, max RC), 1
       (typical) and 0.88 (fast, min RC), and the LEF's cut resistances
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints as applied in each mode, with the clocks
       propagated
   * - ``LEVEL.lef``
     - abstract, every used layer blocked except the pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, written without port drivers from the routed level
       with that corner's parasitics
   * - ``LEVEL.gds``
     - layout with the cells and SRAMs merged in
   * - ``LEVEL.func_slow_setup.rpt``
     - worst setup slack of each path group in ``func`` at the slow corner,
       as the flow reads it
   * - ``allowed.txt``, ``dont_use.txt``, ``make_cell_list.tcl``,
       ``check_cells.tcl``
     - the cell list as generated from the installed kit, and its two scripts
   * - ``enc_top_pin_order.tsv``
     - the top's pin order (top only)
   * - ``SHA256SUMS``
     - checksums of every file above

The timing views leave out the exceptions that name ``-through`` or ``-to``
points, which makes them slightly pessimistic. Metal fill is not added at
either level. It is left to the chip's fill step, and the kit's density rules
are therefore not run.

Run time
--------

``make route``, which CI runs, takes 1 min 16 s on 8 threads from a clean
build folder, with the cell list and synthesis of both levels. It takes the
partition to its final database and abstract, since the top is placed with
them, and the top to its detailed routes. ``make final`` then adds 34 s for
the top's ECO and fill and both GDS files. Each layout stage takes 1 to 10 s,
detailed routing 4 to 5 s at each level. ``make check-cells`` takes 5 s for
every netlist and DEF of both levels.

Checks
------

``scripts/checks/check_floorplan.tcl`` reads a placed or routed DEF and the
level's ``setup.tcl`` and checks:

- utilization, cells and macros over the core for the partition and the
  top's cells over its rows, against the 66% target, with the figure printed;
- no cell within a macro's keep-out;
- every signal pin on its edge;
- the SRAMs' places and orientations, and the partitions' places and
  channels;
- the routing layers against the specification's top layer;
- every flop a scan flop;
- once stitched, each chain traced from ``scan_in[k]`` through ``SCD`` and
  ``Q``, across buffers, inverters and delay cells, to ``scan_out[k]`` (at
  the top to ``u_part0``'s ``scan_in[k]``), on one clock, not ending on a
  synchronizer's first stage, every scan flop on a chain, and the order equal
  to ``scan_chains.tsv`` beside the DEF.

It exits with 1 on a failure and 2 when it cannot read its inputs.
``tests/cases/floorplan/enc_part_misplaced.def`` and
``enc_part_bad_chain.def`` (a chain that changes clock, ends on a
synchronizer's first stage and leaves a flop out) fail it, and
``make check-floorplan`` runs both.
