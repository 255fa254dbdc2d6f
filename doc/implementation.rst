Implementation
==============

Each level of Zilinar-ENC is built from its RTL by make, in the same steps:
synthesis to a gate netlist, a floorplan with the scan flops swapped in, the
power grid, placement, and later the clock tree, routing and ECOs. Every
layout stage saves a database and a DEF, and make starts again from the
first stage whose script, settings or input changed. The partition is built
first, and its abstract (LEF and Liberty views) is the partition that the top
places four times. Which tool runs each step is given in ``tools/README.rst``.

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
   * - ``make abstract-part``
     - ``build/flow/enc_part/abstract/``: ``enc_part.lef`` and
       ``enc_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - ``make check-cells``
     - every netlist and DEF written so far, at both levels, against the list
   * - ``make check-floorplan``
     - both placed DEFs against the floorplan and scan targets
   * - ``make clock-part``, ``make eco-part`` and the top's
     - not yet run: these stages stop with a message

The flow's Tcl files are in ``flow/``. ``flow/lib/`` holds what both levels
share (reading views, saving stages, tracks, the scan swap, the abstract and
the picture), and ``flow/enc_part/`` and ``flow/enc_top/`` hold each level's
settings (``setup.tcl``) and its ``floorplan``, ``grid``, ``place``,
``clock`` and ``eco`` stages. Runs use 8 threads unless ``THREADS`` is set.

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
     - input delay 0 on their own clock, ``set_max_delay`` 8.0 ns, no hold
       check
     - asserted asynchronously, released through a reset synchronizer in each
       level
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

South edge. The partitions stand 30 um above the south edge, and each
encoder pin of the top lies straight under the partition pin that drives it.
The top adds a port buffer and about 30 um of wire, taken as 0.4 ns, so the
partition's output delay is 4.4 + 0.4 = 4.8 ns. The bound on ``enc_data_i``
is 4.0 - 0.5 = 3.5 ns for the same reason.

Ring. The ring leaves one partition on the east edge and enters the next on
the west edge across a 30 um channel. With 13.0 ns on both sides, each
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

The core is 2,116 sites by 349 rows (1,015.68 x 1,319.22 um) inside margins
of 5.28 and 7.56 um, which puts the die at 1,026.24 x 1,334.34 um and keeps
the die's corner on the origin. With ``CHANNELS`` = 3 the macros take
299,116 um2, so at the 66% target the routed partition holds
0.66 x 1,339,905 - 299,116 = 585,200 um2 of standard cells. The placed
partition stands at 63.9%, which leaves about 2 points for the clock tree,
hold repair and timing repair.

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
instance name, ``u_part0`` to ``u_part3`` from west to east, 30 um above the
south edge with 30 um channels between them and along the west and east
edges. A 30 um channel separates them from the strip, which is 180 um tall.
This gives a die of 4,255.20 x 1,576.26 um (6.71 mm2). Only the strip and
the band under the partitions keep rows: the band holds the buffers of the
encoder ports, and the channels stay plain. Each encoder pin is placed
straight under the partition pin that drives it. ``trig_i`` and ``tbase_i``
enter within 60 um of the middle channel, ``ring_in_*`` at the west end and
``ring_out_*`` at the east end of the north edge, and the other north pins in
the middle 1,400 um of it. Signals route on Metal2 to TopMetal2.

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
     - 50.30 um
     - rails by via stacks
   * - top
     - TopMetal1, a VDD and VSS pair in each channel, full height
     - 4.0 um, 4.0 um apart
     - 1,056.24 um
     - rails, and the TopMetal2 straps to each other
   * - top
     - TopMetal2, horizontal, the top's supply pins
     - 4.0 um
     - 60.0 um
     - the top's TopMetal1 straps and the partitions' TopMetal1 pins

The top's TopMetal1 pitch is the partition pitch over 21, so that every
channel falls midway between two strip straps, about 4.5 um clear of its
own pair. Without the channel pairs the TopMetal2 straps would be joined to
each other only through the partitions' pins, which sign-off does not count.
No TopMetal2 strap is wider than 5 um, so the wide-line spacing rule of
TopMetal2 (5 um beside a line wider than 5 um over 50 um) is never reached.
VDD and VSS straps of one pitch stand 26 um apart.

Scan
----

After the floorplan and before the grid, every flop is swapped for its scan
twin (``dfrbpq`` to ``sdfrbpq``, ``dfrbp`` to ``sdfrbp``) by database edits,
keeping its name and nets. ``SCE`` is joined to ``scan_en``. Until the chains
are stitched after the first placement, each flop's ``SCD`` takes its own
``Q``. The clock gates come from the RTL and stay in the netlist. Placement
repair buffers ``scan_en`` although it is under case analysis.

Placement
---------

Placement is timing driven at a target density of 0.70, which the placer
raises where the cells need more. Port buffers are added after it, then
electrical repair with 30% slew and 20% capacitance margins, legal placement
and a local improvement. Without the margins the top left a register
driving 0.40 pF at a slew just inside the Liberty limit of 2.5 ns. The stage ends with a slow-corner timing report in ``func``
mode, with 5% OCV and the specification's uncertainty, and a picture.

Partition abstract
------------------

The top reads the partition as ``enc_part.lef`` (written from the placed
partition, every used layer blocked but its pins) and one Liberty view per
corner. Each view is written in a session of its own, with only that
corner's libraries loaded, from the SDC without port drivers
(``timing_model`` = 1). A view from a placed partition has ideal clocks, so
figures at the top rest on an estimate until the partition is routed.

Run time
--------

``make place`` from a clean build folder, with the cell list, synthesis of
both levels and the partition's abstract, takes 20 to 25 s on 8 threads.
``make check-cells`` takes 5 s for every netlist and DEF of both levels.

Checks
------

``scripts/checks/check_floorplan.tcl`` reads a placed DEF and the level's
``setup.tcl`` and checks:

- utilization, cells and macros over the core for the partition and the
  top's cells over its rows, against the 66% target, with the figure printed;
- no cell within a macro's keep-out;
- every signal pin on its edge;
- the SRAMs' places and orientations, and the partitions' places and
  channels;
- the routing layers against the specification's top layer;
- every flop a scan flop, and eight chains from ``scan_in`` once stitched.

It exits with 1 on a failure and 2 when it cannot read its inputs.
``tests/cases/floorplan/enc_part_misplaced.def`` fails it.
