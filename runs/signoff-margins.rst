Sign-off on the routed layouts
==============================

Sign-off was run on the final layouts of both levels with the layout and
timing checks alone (placement, macros, grid, routing, antenna, slack,
clocks, electrical). On the first routed run the partition passed all eight,
and the top failed antenna and slack, while the flow's own timing had met
both. Four causes were found and mended. After them both levels pass the
eight checks. The figures per stage are in the runs table under
``signoff-margins``.

Extraction
----------

Sign-off's slow corner extracts more load and resistance than the flow's
rules. On the top's worst path, from the time base register in the strip to
``u_part0``'s ``tbase_i``, every net read about 11% more capacitance:

.. code-block:: text

   flow:     0.102 pF  u_trigger.tbase_sample[6]$_DFF_PP0_/Q   arrival 8.811   slack  0.175
   sign-off: 0.112 pF  u_trigger.tbase_sample[6]$_DFF_PP0_/Q   arrival 9.510   slack -0.468

The repair on extracted wires now aims at 0.7 ns of setup slack at the top
and 0.3 ns in the partition, and keeps 15% of the slew and capacitance
limits in hand. In the partition sign-off read 0.6 ns less than the flow on
the ring node's read mux (``u_ring.u_cdc.core_addr`` to
``u_ring.core_rdata``, 16 cells), which the repair cannot shorten. Its
sign-off slack moved between +0.04 and +0.23 ns from run to run.

Shift-mode repair
-----------------

The setup repair in ``shift`` mode, added for the reset's 8 ns bound, moved
cells. Every ``func`` path has slack to give in ``shift`` mode, so the move
cost the top 3.1 ns in ``func`` mode:

.. code-block:: text

   after func repair   1.722
   after shift repair -1.405   trig_i[4] -> u_snapshot.copy, remap6151 (o21ai_1) driving 0.249 pF

That repair now changes only failing paths, moves no cell and makes none
smaller, and ``func`` keeps its 1.72 ns. The hold repair in ``shift`` mode
makes no cell smaller either.

Antennas at the top
-------------------

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net2864 on Metal4 at u_part0/ring_in_addr[13]
   (ratio 334.68, at most 200.00), net6620 on Metal4 at u_part0/ring_in_data[14] (ratio 510.39)

The flow's own antenna check found nothing on these nets. The partition's
LEF names a layer for the gate area behind each input (Metal5 for eight of
them), and sign-off counts that area on every layer. The west channel has no
rows, so the diodes of these pins stand in the strip, too far to help. The
abstract now names no layer for the gate area, and the router bridges those
nets itself.

Ports
-----

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input2893/X 310.9 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: tbase_i[31]

Global-route repair now keeps 20% of the capacitance limit in hand, as
placement does, instead of 10%. A setup repair on global routes had removed
the input buffer of ``tbase_i[31]``, and every port now keeps its buffer
from placement on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First routed run
     - Now
   * - ``enc_part`` setup slack, slow (ns)
     - +0.174
     - +0.234
   * - ``enc_part`` hold slack (ns)
     - +0.069
     - +0.070
   * - ``enc_top`` setup slack, slow (ns)
     - -0.468
     - +0.089
   * - ``enc_top`` hold slack (ns)
     - +0.125
     - +0.109
   * - ``enc_top`` antenna
     - 2 nets over
     - pass
   * - ``enc_top`` electrical
     - pass
     - pass
   * - flow's own ``func`` setup, ``enc_top`` final (ns)
     - +0.095
     - +0.719

DRC (the kit's deck with the extra rules, density not checked) and LVS were
then run on the final GDS of each level and passed. At the top the partitions
are black boxes there, checked in the partition's own run. The kit's antenna
deck in its stricter form was not run.

The top's timing rests on the partition's Liberty views, so paths inside a
partition are not in its figures (estimate). Not run here: lock, the bench,
equivalence, structure, crossings, power and IR drop.
