Extraction at sign-off's corners
================================

The flow times its routed layouts on one extraction, made by the router's own
engine at nominal RC and used for both the slow and the fast corner. Sign-off
extracts each corner afresh from the final DEF with OpenROAD's OpenRCX and the
same rules file, and then scales the capacitance of the whole file. On the
same layouts the flow's final setup slack at the slow corner reads +0.436 ns
(partition) and +0.716 ns (top), and sign-off's reads +0.091 ns and
+0.028 ns. This record measures where that difference comes from.

Both levels were built with ``make final THREADS=4`` at commit ``5f22ae7``.
Its flow sources and RTL are those of ``release-3``, and the layouts give that
run's sign-off figures exactly. Sign-off ran its timing alone on each level
(``--only slack``), and its per-corner SPEF files were compared with SPEF
files written by the router from the same final databases. Those were loaded
as for the partition's abstract (slow Liberty, the platform's RC script,
``func`` constraints) and extracted with the flow's own procedure.

Settings of the two extractions
-------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow
     - Sign-off
   * - engine
     - the router's extraction
     - OpenRCX, from the DEF with the kit's LEF
   * - rules
     - the platform's pattern rules
     - the same file
   * - Via1 to Via4, TopVia1, TopVia2
     - 2, 0.4 and 0.22 ohm (the platform's RC script)
     - 20, 4 and 2.2 ohm (the technology LEF)
   * - capacitance at slow, typical, fast
     - nominal at every corner
     - 1.12, 1 and 0.88 times nominal
   * - resistance at slow, typical, fast
     - nominal at every corner
     - nominal at every corner
   * - couplings
     - grounded in the extraction
     - written to the SPEF, grounded by the timer

Sign-off scales no resistance, so its three SPEF files hold the same
resistors and differ in ``*C_UNIT`` alone.

Parasitics per net
------------------

``scripts/timing/compare_parasitics.py`` divides each net's total capacitance
and total resistance in one SPEF by those in another. Nets with routed wire in
the DEF are counted (34,481 in the partition, 15,918 at the top), clock nets
are those that the DEF marks as such (864 and 660), and long nets are those
over 500 um of wire (470 and 300). The table gives the median and, in
brackets, the 5th and 95th percentiles of the ratio to the flow's extraction.
The partition's slow corner, from the script:

.. code-block:: text

   file             nets          count       capacitance             resistance         sum C  sum R
   slow             all           34481    0.828  1.047  1.141    2.857  5.992  8.755    1.098  4.487
   slow             clock           864    0.954  1.027  1.090    3.588  5.629  6.352    1.041  5.062
   slow             > 500 um        470    1.065  1.126  1.158    1.582  2.432  3.330    1.122  2.414

.. list-table::
   :header-rows: 1

   * - Level, nets
     - C slow
     - C typical
     - C fast
     - R, every corner
     - R, router with LEF vias
   * - ``enc_part``, all
     - 1.047 (0.83, 1.14)
     - 0.935 (0.74, 1.02)
     - 0.822 (0.65, 0.90)
     - 5.99 (2.86, 8.76)
     - 5.96 (2.84, 8.73)
   * - ``enc_part``, clock
     - 1.027 (0.95, 1.09)
     - 0.917 (0.85, 0.97)
     - 0.807 (0.75, 0.86)
     - 5.63 (3.59, 6.35)
     - 5.61 (3.58, 6.33)
   * - ``enc_part``, long
     - 1.126 (1.07, 1.16)
     - 1.006 (0.95, 1.03)
     - 0.885 (0.84, 0.91)
     - 2.43 (1.58, 3.33)
     - 2.42 (1.58, 3.31)
   * - ``enc_top``, all
     - 1.060 (0.84, 1.12)
     - 0.946 (0.75, 1.00)
     - 0.833 (0.66, 0.88)
     - 5.44 (1.98, 8.63)
     - 5.41 (1.97, 8.60)
   * - ``enc_top``, clock
     - 1.006 (0.93, 1.08)
     - 0.898 (0.83, 0.97)
     - 0.790 (0.73, 0.85)
     - 5.95 (4.15, 6.73)
     - 5.92 (4.13, 6.70)
   * - ``enc_top``, long
     - 1.126 (1.10, 1.15)
     - 1.005 (0.98, 1.03)
     - 0.885 (0.86, 0.90)
     - 1.65 (1.31, 2.77)
     - 1.64 (1.31, 2.76)

The causes separate, since the scale and the vias each change one quantity
alone. Sums are over the same nets:

.. list-table::
   :header-rows: 1

   * - Cause
     - Sum of C, part / top
     - Sum of R, part / top
   * - capacitance scale at slow and fast
     - x1.12 and x0.88
     - none
   * - via resistance of the LEF
     - none
     - x4.47 / x3.35 (long nets x2.40 / x1.76)
   * - extraction engine, nominal C and the same vias
     - x0.980 / x0.983
     - x1.004 / x1.005
   * - all three at slow
     - x1.098 / x1.101
     - x4.49 / x3.37

The engines agree on wires. The router's extraction reads more capacitance,
and its excess grows with the number of pins on a net, not with the net's
length. At nominal C sign-off reads 15% less on nets under 10 um and under
1% less on nets over 300 um. An average clock net has six to eight pins and
reads 0.8 to 1.0 fF less, or 7% to 10%. The resistance that
sign-off reads is about six times the flow's on the median net, and the
difference is almost entirely the vias. On nets above 50 fF sign-off's slow
corner reads up to 1.19 times the flow's capacitance (99th percentile 1.18
in the partition and 1.14 at the top).

Slack
-----

Worst slack in ns of each mode. The flow's final report gives the worst of
its slow and fast corners, which were setup at slow and hold at fast on these
layouts. The router's timer was run on the final database with sign-off's
SPEF files, once with both corners in one session (``read_spef -corner``)
and once with one corner a session and the SPEF read before the constraints,
as sign-off reads them.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Flow's final report
     - Sign-off
     - Router, sign-off's SPEF, two corners
     - Router, sign-off's SPEF, one corner
   * - ``enc_part``
     - ``func`` setup, slow
     - +0.436
     - +0.091
     - +0.092
     - +0.092
   * - ``enc_part``
     - ``shift`` setup, slow
     - +1.283
     - +1.213
     - +1.178
     - +1.213
   * - ``enc_part``
     - ``func`` hold, fast
     - +0.065
     - +0.062
     - +0.076
     - +0.062
   * - ``enc_part``
     - ``shift`` hold, fast
     - +0.077
     - +0.062
     - +0.076
     - +0.062
   * - ``enc_top``
     - ``func`` setup, slow
     - +0.716
     - +0.028
     - +0.027
     - +0.027
   * - ``enc_top``
     - ``shift`` setup, slow
     - +1.197
     - +0.995
     - +1.037
     - +0.995
   * - ``enc_top``
     - ``func`` hold, fast
     - +0.117
     - +0.118
     - +0.118
     - +0.118
   * - ``enc_top``
     - ``shift`` hold, fast
     - +0.117
     - +0.118
     - +0.118
     - +0.118

With the same SPEF read in the same order the two timers agree to 1 ps on
every figure above. The differences in the two-corner session are all on
port paths. The constraints place port budgets at the mean clock arrival
through a reference register, which is chosen from the parasitics present
when the SDC is read. The flow reads its constraints ahead of each extraction,
so its reference register can differ from sign-off's, and port paths then
move by up to 0.04 ns.

Each cause was then applied alone to the flow's SPEF (a copy with the
capacitance unit changed, or the extraction with the LEF's vias) and timed by
the router with one corner a session:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - part ``func``, slow
     - part ``shift``, slow
     - top ``func``, slow
     - top ``shift``, slow
     - part hold, fast
     - top hold, fast
   * - flow's extraction
     - +0.436
     - +1.312
     - +0.716
     - +1.158
     - +0.065
     - +0.117
   * - C x1.12 (slow), x0.88 (fast)
     - +0.081
     - +1.233
     - +0.118
     - +0.983
     - +0.063
     - +0.126
   * - LEF vias
     - +0.435
     - +1.282
     - +0.637
     - +1.139
     - +0.064
     - +0.108
   * - both
     - +0.057
     - +1.202
     - +0.043
     - +0.963
     - +0.063
     - +0.117
   * - sign-off's SPEF
     - +0.092
     - +1.213
     - +0.027
     - +0.995
     - +0.062
     - +0.118

Of the ``func`` setup difference at slow, the capacitance scale costs
0.355 ns in the partition and 0.598 ns at the top, the vias a further
0.024 ns and 0.075 ns, and the engine gives back 0.035 ns in the partition
and costs 0.016 ns at the top. The partition's worst path in sign-off, from
``u_packer.flight[2]`` through the ring node's read mux to
``u_ring.core_rdata[12]``, shows the same steps:

.. code-block:: text

   flow's extraction          data arrival  8.313   slack  0.595
   LEF vias                   data arrival  8.362   slack  0.573
   LEF vias, C x1.12          data arrival  8.952   slack  0.057
   sign-off's slow SPEF       data arrival  8.910   slack  0.092

Hold at the fast corner moves by at most 0.01 ns with any of the causes.

Setting the via resistance
--------------------------

The platform's RC script sets the cut layers to 2 ohm (TopVia1 0.4 ohm,
TopVia2 0.22 ohm) in the database. Setting them back to the LEF's values
either with ``set_layer_rc -via`` or with ``setResistance`` on the
technology's cut layers gave the same resistance read back from the database
and the same SPEF, byte for byte, so the router's extraction honours both.
They must be set after the RC script is sourced. The extraction's
``-lef_res`` option is no substitute. It changes the wires' resistance as
well, and gave 2.20 times the flow's sum of resistance in the partition,
where sign-off reads 4.49 times.

Not measured
------------

OpenRCX was not run separately on the DEF, since sign-off's own SPEF files
were read directly. The typical corner's slack, crosstalk and the slew and
capacitance limits (sign-off's electrical check) were not compared. One
layout of each level was measured, and the partition's sign-off slack has
moved between +0.04 and +0.23 ns from run to run before. The top's figures
rest on the partition's Liberty views (estimate). At the top the two timers
also differ on paths from the partitions' outputs to the top's output ports,
at the slow corner's hold and the fast corner's setup (0.09 to 0.23 ns, in
sign-off's items for output ports), which was not traced. The flow's repair
was not run again with corner parasitics.
