Area recovery candidates
========================

The area plan's changes and its further candidates were built on copies of
the RTL, outside the repository, and measured in synthesis (flat, three
seeds, with the flow's library, cell list, constraints and register rules)
and in the layout flow. The RTL of the main line was not changed.

Copies
------

The copies of the plan's first version were found to be mislabelled: the
copy called the planned set held M2 and M3, another form of R1 and no F2,
and every copy of the chain of changes held M3 (design review A8). The
copies were rebuilt from the RTL of commit ``aa96b98``, one named edit at a
time:

.. list-table::
   :header-rows: 1

   * - Copy
     - Changes
   * - plan
     - M1, C1, C2, S1, F1, R1, P1, L1, F2
   * - plan + M2
     - plan and M2
   * - plan + M2 + G1
     - and G1
   * - plan + M2 + replay
     - plan + M2 with the line unit that replays the generator's edges
   * - plan + M2 + M3
     - plan + M2 with the single look-ahead array
   * - set
     - plan + M2 + M3 + G1, with L1's count cleared while stopped

All twelve runs of the testbench, as it stood at ``aa96b98``, passed on
every copy.

Routed trials in the outline of run trial-16b
---------------------------------------------

Both copies went through the same flow and floorplan, 4 threads, one run
each. The sign-off command's slack check was run on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - plan
     - plan + M2
   * - standard cells (um2)
     - 676,526
     - 668,338
   * - of which clock tree buffers (um2)
     - 16,359
     - 20,837
   * - cells and macros over the core
     - 69.64%
     - 69.08%
   * - registers
     - 5,872
     - 5,824
   * - overflow, router DRC
     - 0, 0
     - 0, 0
   * - setup, hold (flow, ns)
     - +0.311, +0.122
     - +0.381, +0.103
   * - setup, hold (sign-off's slack check, ns)
     - +0.303, +0.121
     - +0.348, +0.124

The planned set came out 0.4% under the area plan's estimate of
679,215 um2. M2 saved 8,188 um2, or 12,667 um2 without the clock tree,
whose area moved by up to 6,800 um2 between runs of similar logic. With M2
all eight branch paths met the design plan's budget of 6.8 ns for logic and
wire and 20 logic levels (area plan, section Timing); the worst, channel 3
from ``ir``, took 6.21 ns with +1.10 ns of slack. The same run had a delay
cell at one of channel 3's address pins, which repair had made from a
buffer (design review A10).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Change, on top of
     - Saving, synthesized (um2)
     - Registers
     - Notes
   * - G1, plan + M2
     - 1,547
     - 0
     - three wrong enables each failed the bench
   * - replay line unit, plan + M2
     - 11,970 (14,660 routed, one run)
     - -372
     - needs two program rules (area plan, section Line unit)
   * - M3, plan + M2
     - 19,530
     - +44
     - match compare +0.99 ns (worst seed +0.55 ns)

The replay unit was compared with the present line unit over 30 million
cycles (100 seeds) under its two rules, and the compare caught each of ten
faults put into the replay. The same compare found L1's fault: without its
count cleared while stopped, L1 gave a stale tick in the first instruction
after a channel restart (design review A9).

M3 was compared with a reference model of the match rule, with the real
sequencer, over 30 million cycles and 6.65 million dispatches, none outside
the rule (area plan, section Match table). The copy before the fix of
review finding A11 was used, since that fix is in the line unit.

The whole set at this outline
-----------------------------

The set copy was taken through the layout flow at the outline of run
``outline-16`` with the flow of commit ``8510008`` (8 threads, run ``set-16``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outline-16b``, present RTL
     - ``set-16``, the set
   * - routed standard cells (um2)
     - 771,612
     - 647,842
   * - cells and macros over the core (target 66%)
     - 73.1%
     - 65.1%
   * - registers
     - 6,256
     - 5,864
   * - clock tree buffers (um2)
     - 16,585 (``outline-16``)
     - 22,803
   * - setup, hold (flow, ns)
     - +0.382, +0.115
     - +0.233, +0.110
   * - worst match compare, four channels (ns)
     -
     - +0.829
   * - branch path from ``ir``, from stage 2, worst of four channels (ns)
     -
     - +1.423, +2.446
   * - overflow, router DRC
     - 0, 0
     - 0, 0

The set leaves 14,366 um2 of the 662,208 um2 that the core holds at 66%,
against 18,578 um2 estimated. Its worst path is the ring node's read into
``core_rdata`` (+0.233 ns). Not run on the set: the sign-off command, the
top around it, equivalence, scan and the testbench's runs added since
``aa96b98``. The set copy also drops the top's copy of the crossing's
answer, which the recovery must keep (design review A12).

The bounded proof of the match table was run on the set's match table, with
only its instance and the inputs of its new ports adapted (the property
unchanged; the entries' clock gates turned into enables, which a separate
check proved equal to a table with write enables). With ring accesses two
cycles apart it fails at step 8 after 56 s (design review A17), and the
same sequence fails in a simulation of the channel; a copy that shows a new
entry a cycle late is caught at step 4. With the accesses at least 16
cycles apart, as the crossing's handshake gives, it found no failure
through step 16 and was stopped by its 45-minute limit in step 17 (a run
with accesses three cycles apart likewise reached step 16 in 30 minutes).
So the set's match table is not yet proved to the proof's depth of 33.
