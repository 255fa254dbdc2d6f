First whole sign-off of both levels
===================================

Commit ``8980ea0`` was cloned afresh and built with ``make final`` on 8
threads (1 min 45 s for both levels, synthesis to GDS). The sign-off command
then ran whole on the partition and on the top, side by side with 5 cores
each, and ``make checks`` ran after them. The partition passed every check but
the mutant check. The top passed every check that had ended when this record
was written; its remaining items are listed below.

Partition
---------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (5 others proved equivalent)
   SIGNOFF FAIL enc_part (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.091 ns
   * - setup slack, slow corner, shift
     - +1.213 ns
   * - hold slack, fast corner
     - +0.062 ns
   * - clock skew, clock slew at typical
     - 0.100 ns, 54 ps
   * - utilization (cells and macros over the core)
     - 65.7%
   * - synthesized cells, logic cells
     - 29,249, 27,125
   * - power on the workload, IR drop
     - 17.2 mW, 0.033% (0.39 mV)
   * - coverage
     - 99.8% of lines, 99.0% of branches
   * - mutants caught
     - 70% of 30, 95% of 20 in control logic

The mutant survivors sit in the match table's first-hit tree and compares, in
the reset of the match enables and of the ring node's broadcast flag, and in
an instruction SRAM's enable. None of them is a design fault that a test has
shown; each needs a directed test, which the bench's control run now adds.

Top
---

The top's whole run started while the partition's was still running, so its
LVS found no clean run of the partition and stopped there:

.. code-block:: text

   ERROR lvs          10 of 11 items passed
         error inside/enc_part: nothing shows that this macro is clean

LVS and the levels check were run again once the partition's run had ended
(``--only lvs,levels``); the result is given in the README's table. The other
items that had ended passed: slack (45 of 45), equivalence, crossings,
structure, routing, antenna, grid, bench, gatesim, coverage, power and IR
drop.

Not checked in this run
-----------------------

Density rules were not run by the DRC check. IR drop is computed with the
supply fed at every pin of each level, not from package bumps.
