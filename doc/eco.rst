Release 1.1 engineering change
==============================

Release 1.1 converts positions to right-aligned binary integers inside each
channel, so that the MCU's software reads every protocol's position in one
form. The function is the ``REV`` and ``GRAY`` options of ``CTL POS``
(Interface specification, section Position format). Release 1.0 stays as it
was signed off: its RTL, reference model, microcode and testbench are
unchanged, and ``make`` still builds its databases, whose netlists and DEFs
keep release 1.0's checksums. Only the timing views and SPEF files that
ship were corrected since (``runs/view-accuracy.rst``). Release 1.1 is a
functional ECO of the released partition, placed inside the unchanged top.

Logic
-----

The conversion is made at the load of ``POS``, in the cycle in which
``CTL POS`` executes, by combinational logic in each channel's sequencer.
No register is added, so the clock tree and the scan chains of the
partition stay as released. The prefix parity of ``RX`` (bit i is the
parity of ``RX[i:0]``) is formed from the register alone, beside the width
decoding. A shifter mirrors either ``RX`` or that parity and shifts it right
by 48 - W, which gives the reversed field, or with ``GRAY`` the reversed and
decoded field, and clears the bits from W up. Without ``REV``, the decoded
bit i is the prefix parity below i against the parity of the whole field,
which the shifter brings to its bit 0. The result passes the existing hold
multiplexer of ``POS``.

A serial form was considered and rejected. A second 48-bit register beside
``RX`` in each channel, loaded as ``RX`` shifts, would add 144 flip-flops to
the partition, change the clock tree and the scan chains, and would need
the width before the first bit arrives.

Estimate before layout
~~~~~~~~~~~~~~~~~~~~~~

Synthesis of each form of the changed RTL with the product's cell list,
against release 1.0's synthesis of the same scripts. The latest path into
``POS`` is timed by static timing of the synthesis netlist with ideal clocks
and no wires.

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
     - Cell area (um2)
     - Path into ``POS``
   * - Release 1.0
     - 29,253
     - 764,430
     - 2.6 ns
   * - Parity over the kept field, after the width decoding
     - 31,199 (+1,946)
     - 782,847
     - not timed so; synthesis reported it as the partition's latest path,
       0.19 ns later than release 1.0's
   * - Prefix parity of ``RX`` beside the width decoding
     - 31,550 (+2,297)
     - 787,186
     - 5.3 ns
   * - The same, synthesized with the paths into ``POS`` bounded at 6 ns
     - 31,675 (+2,422)
     - 788,396
     - 4.2 ns

The first form placed the chain of parity gates behind the width decoding,
and its path was the partition's latest at synthesis. The third form is
built. A trial of the layout stages with the second form's netlist ended at
-0.63 ns at the slow corner, because the new cells sit in the free sites
between ``IR`` and the ``RX`` and ``POS`` registers, up to 500 um apart.
Synthesis of the change therefore bounds the paths into ``POS`` at 6 ns
(``constraints/enc_part_change.sdc``), for 125 cells more. Every other path
is synthesized as in release 1.0.

The netlist comparison finds the 144 registers of ``POS``, whose new cones
hold about 3,100 cells. With a buffer for each released net that gains more
than one load (about 160) and the repair's buffers (about 400), the change
adds about 3,700 cells and removes about 600 cells of the old cones. Its
nets, the released nets that gain or lose a pin, and the neighbouring nets
that the router rips up come to about 7,000 nets routed again. The goals of
the sign-off configuration allow 4,000 cells added and 8,000 nets rerouted.
The cells raise the partition's utilization from 65.6% to about 68% of the
fixed outline, above the plan's 66%.

The encoder pins, the branch logic and the line unit are not touched, so
pin-to-branch latency and line rate stay as in release 1.0.

Layout
------

The ECO is a layout stage of its own on the released routed partition
(``make eco``):

1. The changed RTL is synthesized with the product's cell list.
2. The stage begins only if the release build's netlists and DEFs have
   release 1.0's checksums (``eco/release-1.0.sha256``).
3. The released synthesis netlist and the new one are compared register by
   register, by the equivalence checker and by random simulation of every
   register's next state over the register outputs and input ports of the
   same names. A register bus of which one bit differs is taken whole, and
   the comparison fails on any register that the released netlist lacks.
4. The new netlist's fan-in cone of each changed register, up to register
   outputs and ports, is copied into the routed database with new names.
   Each changed register's data pin, the functional input of its scan
   flip-flop, moves to its copy, and the gates and diodes of the old cone
   that then drive nothing are removed. A released net that gains more than
   one load gets a buffer, placed at its driver, for all of them.
5. Fill is removed. The new cells start at the mean position of the cells
   that they connect to, are spread over the free sites by global placement
   and legalized, with every released cell held. The stage fails if any
   released cell moved.
6. The nets whose pins changed are routed again by incremental global
   routing. Setup is repaired on the global routes with the released cells
   and nets held, so that only the change's cells are sized and only its
   nets buffered. A released net that the change took over the fanout limit
   is left free for that repair.
7. The changed nets are routed in detail. Each corner is extracted as
   sign-off extracts it, and setup and hold are repaired on the extracted
   wires in both modes, again with the released design held.
8. Fill, GDS, abstract, timing views and hand-off views follow as for any
   routed partition. The abstract must equal release 1.0's, since the top's
   database was built around it.

.. figure:: images/enc_part_change.png
   :width: 60%

   The change's cells (red) among the released partition's cells (grey)
   and SRAMs (blue) after its placement, from ``make eco-picture``.

The top's database stays as released. Its GDS merge, LVS, timing, flat
timing and views take the ECO'd partition.

Sign-off
--------

Each level of release 1.1 has a sign-off configuration of its own,
``enc_part_eco`` and ``enc_top_eco``, which includes the same locked limits
as release 1.0 and compares the final layout with release 1.0's under
``[frozen]`` (Sign-off, section Running sign-off).

.. list-table::
   :header-rows: 1

   * - Level
     - Kept unchanged
     - Not kept, and why
   * - Partition
     - pins, pin order, outline, clock tree; every released cell in its
       place (goal: cells moved 0)
     - the netlist, because the function changes; placement as a whole,
       because the change removes the old cones' cells and lays fill afresh
   * - Top
     - netlist, placement, base layers, every metal and via layer, pins,
       pin order, outline, clock tree
     - nothing

Equivalence of the changed partition is proved against the resynthesized
patched RTL and against the patched RTL, by the sign-off command and by
``make eco-equiv``. The project's own checks run on the release 1.1 build
(``make eco-checks``, ``make eco-floorplan``, ``make eco-cells``).
