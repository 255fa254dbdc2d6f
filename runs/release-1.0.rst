Release 1.0
===========

Release 1.0 is commit ``9e454ea``. Both levels are signed off with the
release bars, and nothing is open.

Commit ``9e454ea`` was cloned afresh, with the locked limits beside it, and
built with ``make release THREADS=8``. That builds both levels to GDS and
their hand-off views, runs the sign-off command whole with ``--release`` on
the partition (8 cores) and then on the top (4 cores), and then runs
``make checks`` and ``make density``. The whole run took 43 minutes.

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"). The figures that the release compares with were therefore
recorded by the whole runs of ``closure`` at commit ``5faf635``
(``runs/closure.rst``), which hold the same flow sources and RTL. Every
hand-off view of the release build has the checksum of the ``closure``
build except the two GDS files, whose headers carry the time they were
written. The record check passed at both levels.

Partition
---------

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 357 s
   PASS  drc          3 of 3 items passed, 369 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  slack        39 of 39 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS enc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  slack        45 of 45 items passed, 244 s
   PASS  lvs          10 of 10 items passed, 427 s
   PASS  drc          3 of 3 items passed, 927 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS enc_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``enc_part``
     - ``enc_top``
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.391 ns, +1.221 ns
     - +0.844 ns, +1.516 ns
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.117 ns, +0.117 ns
     - +0.086 ns, +0.086 ns
   * - ``ring_clk`` setup (slow) and hold (fast)
     - +8.714 ns, +0.125 ns
     - +7.260 ns, +0.149 ns
   * - clock latency (slow), skew and slew at the typical corner
     - 1.56 ns, 0.067 ns, 75 ps
     - 2.24 ns, 0.080 ns, 62 ps
   * - die
     - 1,026.24 x 1,326.78 um, 1,361,595 um2
     - 4,255.20 x 1,496.88 um, 6,369,524 um2
   * - utilization (cells and macros over the core)
     - 65.6%
     - 90.8% (the partitions count as macros)
   * - power on the workload, IR drop
     - 16.76 mW, 0.027%
     - 85.01 mW, 0.037%
   * - coverage
     - 99.8% of lines, 99.0% of branches
     - 99.8% of lines, 99.2% of branches
   * - mutants caught
     - 28 of 30 (93.3%), 20 of 20
     - 27 of 30 (90.0%), 19 of 20

The project's own checks
------------------------

.. code-block:: text

   pass enc_part setup: worst slack +0.395 ns, total +0.000 ns
   pass enc_top setup: worst slack +0.778 ns, total +0.000 ns
   pass enc_top hold: worst slack +0.088 ns
   pass build/flow/enc_part/final.def: 697 hold cells, 6984 um2, 1.21% of 575459 um2 of cells (limit 2.0%)
   pass build/flow/enc_top/final.def: 44 hold cells, 405 um2, 0.15% of 265361 um2 of cells (limit 2.0%)
   pass channel u_part1 to u_part2: 30.00 um wide (at most 30), 0 cells in it
   pass no TopMetal2 pair closer than 5 um over 50 um beside a line wider than 5 um
   pass VDD: 0.027 + 0.028 = 0.056% (at most 3%)
   pass VSS: 0.022 + 0.037 = 0.059% (at most 3%)
   pass enc_top: final.v, 3046 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place
   pass flat setup func slow: worst slack 0.391 ns
   pass flat hold func fast: worst slack 0.086 ns
   FLAT TIMING PASS
   CHECKS PASS

``make density`` measured the metal density of both levels' final GDS for
the chip's fill plan (integration notes, section Metal density).

What was not run
----------------

- The kit's extra DRC rules, which the release bars leave out above
  10,000 cells. The ``closure`` run of the same layouts ran them and
  passed at both levels.
- The kit's density rules, since metal fill is left to the chip.
- IR drop from package bumps. The drop was computed with the supply fed at
  every pin of each level and the two levels' figures added.
- Flat timing at the typical corner.
