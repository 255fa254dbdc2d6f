Clock sinks fixed after the tree
================================

Both levels were built again from the RTL at c6a70ca, whose packer change
added about 1,200 um2 of cells to the partition, and with the resets bounded
at 20 ns in ``shift`` mode. Sign-off's layout and timing checks then failed
the top on clock slew at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 410.2 ps (at most 150), u_trigger.tbase_sample[13]$_DFF_PP0_/CLK; 10 of 2461 pins over

The register stood beside its leaf buffer after the tree (y = 1,387 um, in
the strip). The electrical repair of the repair stage moved it to
y = 15 um, next to the ``tbase_i`` port on the south edge, and its leaf net
grew from 0.034 to 0.29 pF. A first fix repaired setup without moving cells,
which did not help, because the move came from ``repair_design``. The clock
stage now fixes every register, clock gate and clock buffer in place once
the chains are reordered, and setup repair may move other cells again. The
worst register clock slew at the typical corner fell to 57 ps.

The routed partition then stood at 66.02% against the 66% target, and its
core was widened from 2,108 to 2,116 sites. It now stands at 65.7%, and the
top grew to 4,255.20 x 1,496.88 um (6.37 mm2).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Registers free, 2,108 sites
     - Fixed, 2,108 sites
     - Fixed, 2,116 sites
   * - ``enc_top`` clock slew, typical
     - 410 ps, 10 pins over 150
     - pass
     - pass
   * - ``enc_top`` port registers from their mean
     - pass
     - 0.54 ns, 15 over 0.5
     - 0.22 ns
   * - ``enc_top`` setup slack, slow (ns)
     - +0.108
     - +0.369
     - +0.028
   * - ``enc_top`` hold slack (ns)
     - +0.090
     - +0.117
     - +0.118
   * - ``enc_part`` setup slack, slow (ns)
     - +0.416
     - +0.414
     - +0.091
   * - ``enc_part`` hold slack (ns)
     - +0.083
     - +0.061
     - +0.062
   * - ``enc_part`` routed utilization
     - 65.9%
     - 66.02%
     - 65.7%
   * - hold cells, ``enc_part`` / ``enc_top``
     - 1.02% / 1.96%
     - 1.02% / 1.94%
     - 1.04% / 0.69%

Both levels pass the eight checks. The top's worst setup path is the time
base from the strip to ``u_part0``, about 2 mm:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.02756 ns, u_trigger.tbase_sample[18]$_DFF_PP0_/Q to u_part0/tbase_i[18]

One register a bit drives all four partitions, so the wire to the farthest
is long. The partition's worst setup path runs from the packer's in-flight
count to the ring node's read data (+0.091 ns). The port registers' spread
and both setup margins move by tenths of a nanosecond from run to run, as the
middle column shows.

DRC (the kit's deck with the extra rules, density not checked) and LVS pass
on the final GDS of both levels of this run, the partitions black boxes at
the top. Not run here: lock, the bench, equivalence, structure, crossings,
power, IR drop and the kit's stricter antenna deck.

