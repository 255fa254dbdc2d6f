Release run of both levels
==========================

Commit ``2735a95`` was cloned afresh and built with ``make`` on 8 threads
(1 min 42 s for both levels, synthesis to GDS and hand-off views). The
sign-off command then ran whole on the partition and on the top, side by
side with 5 cores each. Its layouts are the same as those of ``release-2``
(commit ``3c8b0d8``), whose flow sources and RTL are equal, and the two runs
differ in the bench alone.

Both whole runs were made with ``--record``, and the sign-off command wrote
their main figures to ``runs/signoff.csv``, which is committed as written.
Later whole runs compare their figures with it.

Partition
---------

The partition is signed off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 826 s
   PASS  lvs          11 of 11 items passed, 810 s
   PASS  drc          3 of 3 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1601 s
   SIGNOFF PASS enc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.091 ns, +1.213 ns
   * - hold slack, fast corner
     - +0.062 ns
   * - clock latency, skew and slew at the typical corner
     - 1.61 ns (slow), 0.100 ns, 54 ps
   * - utilization (cells and macros over the core)
     - 65.7%
   * - synthesized cells, logic cells
     - 29,249, 27,125
   * - power on the workload, IR drop
     - 17.2 mW, 0.033% (0.39 mV)
   * - coverage
     - 99.8% of lines, 99.0% of branches
   * - mutants caught
     - 28 of 30 (93.3%), 20 of 20 in control logic

The two survivors are entered as M1 and M2 in the design review.

Top
---

The top's whole run passed 27 checks and failed three, none of them on the
design:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 242 s
         error inside/enc_part: nothing shows that this macro is clean
   PASS  mutants      2 of 2 items passed, 4036 s
   ERROR drc          2 of 3 items passed, 4336 s
         error run: klayout exited with -9: no output
   FAIL  levels       0 of 1 items passed, 0 s
         fail enc_part: no run of its own has judged this GDS
   SIGNOFF FAIL enc_top (not signed off): 27 passed; failed: drc, lvs, levels

LVS and the levels check read the partition's own run, which had not ended
when the top's started. They were run again once it had
(``--only lvs,levels``). The DRC run was stopped by the machine's
out-of-memory handler: the extra rules take up to 11 GB a process on the
top's GDS, and the top runs of ``release-2`` and ``release-3`` had overlapped.
The DRC check was run again alone with 3 cores (``--only drc``).

The DRC check alone passed in 1,026 s, with the partitions read as black
boxes since the partition's own run had passed them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1026 s
         note: black boxes, not checked inside: enc_part (passed in build/signoff/enc_part/report.json)
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 190 s
   PASS  levels       1 of 1 items passed, 0 s

The top was then run whole again on the same clone, alone and with 3 cores,
after the partition's run had passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 504 s
   PASS  slack        45 of 45 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  gatesim      20 of 20 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 2248 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS enc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures below are those of this last run. They equal the first run's,
except the power: with the partition's run passed, each partition counts
with the 17.17 mW of its own run, where the first run counted only what the
partition's timing view states. ``make checks`` was run again on this run's
folder and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func`` and ``shift``
     - +0.028 ns, +0.995 ns
   * - hold slack, fast corner
     - +0.118 ns
   * - clock latency (slow), skew and slew at the typical corner
     - 2.74 ns, 0.303 ns, 59 ps
   * - port registers from their mean arrival
     - 0.216 ns
   * - utilization of the rows, die
     - 90.8%, 4,255.20 x 1,496.88 um
   * - synthesized cells, logic cells
     - 9,938, 9,010
   * - power on the workload, IR drop
     - 86.1 mW with the four partitions, 0.038% (0.45 mV)
   * - coverage
     - 99.8% of lines, 99.2% of branches
   * - mutants caught
     - 27 of 30 (90%), 19 of 20 in control logic

The worst setup path runs from the time base register in the strip to the
partitions' ``tbase_i``. The survivors are entered as M3 to M6 in the design
review.

Mutant scores by bench
----------------------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - ``release-1`` (``8980ea0``)
     - ``release-2`` (``3c8b0d8``)
     - ``release-3`` (``2735a95``)
   * - partition, all
     - 21 of 30
     - 28 of 30
     - 28 of 30
   * - partition, control
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - top, all
     - 18 of 30
     - 26 of 30
     - 27 of 30
   * - top, control
     - 11 of 20
     - 18 of 20
     - 19 of 20

The bench's C++ build fell from about 17 minutes to 1.5 once each test had
an initial block of its own. The partition's mutant check alone
(``--only mutants``) then took 381 s, and CI with the mutant and coverage
checks of both levels 18 to 21 minutes.

The project's own checks
------------------------

``make checks`` passed on the same build and the whole runs' folders:

.. code-block:: text

   ROUTED PASS enc_part
   ROUTED PASS enc_top
   pass build/flow/enc_part/final.def: 500 hold cells, 6000 um2, 1.04% of 576662 um2 of cells (limit 2.0%)
   pass build/flow/enc_top/final.def: 200 hold cells, 1854 um2, 0.69% of 267978 um2 of cells (limit 2.0%)
   pass channel u_part0 to u_part1: 30.00 um wide (at most 30), 0 cells in it
   pass no TopMetal2 pair closer than 5 um over 50 um beside a line wider than 5 um
   pass VDD: 0.021 + 0.038 = 0.058% (at most 3%)
   pass VSS: 0.033 + 0.036 = 0.069% (at most 3%)
   pass enc_top: final.v, 3046 shifts, 0 wrong and 0 unknown bits at scan_out, 0 flops off their place
   clock clk slow top: 2336 pins, insertion 2.792 to 3.110 ns, spread 0.318 ns
   clock clk slow u_part0: 4706 pins, insertion 2.380 to 2.520 ns, spread 0.140 ns
   pass flat setup func slow: worst slack 0.089 ns
   pass flat hold func slow: worst slack 0.042 ns
   pass flat setup shift slow: worst slack 0.800 ns
   pass flat hold func fast: worst slack 0.097 ns
   FLAT TIMING PASS
   CHECKS PASS

The four-state runs joined ``make checks`` after this run and passed on
their own (``make bench-four-state``) on the same RTL and bench.

Not checked in this run
-----------------------

Density rules were not run, since metal fill is left to the chip. IR drop
is computed with the supply fed at every pin of each level, not from package
bumps.
