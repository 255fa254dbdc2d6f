Area recovery in the RTL
========================

The area plan's recovery set (section Total) was put into the RTL of the
main line one change a commit, in the plan's order, from commit ``f26663c``.
Each commit was checked before it landed:

- ``make bench``: all twelve runs of the testbench, with its checkers inside
  the design, and ``make bench-bad``: every bad case caught (nine);
- ``make proof-match`` and ``make proof-match-bad`` (run record Match table
  proof on the area recovery);
- ``make synth-part synth-top`` and ``make equiv-synth``: both synthesized
  levels proved equal to the RTL;
- the synthesized area and register count of the partition against the
  plan's row (``FLOW-040`` line of the synthesis log, cells without macros).

Synthesis is flat with the flow's script, library, cell list and
constraints, one run each, at three threads. A seed moves the partition by
up to 0.7%, so a single change's figure carries that spread.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Cells
     - Registers
     - Cells' area (um2)
     - Saving (um2)
     - Plan (um2)
     - Proof (s)
   * - before the set
     - ``f26663c``
     - 41,219
     - 6,256
     - 636,022
     -
     -
     -
   * - M1
     - ``3411218``
     - 37,210
     - 6,256
     - 603,117
     - 32,905
     - 32,495
     - 148
   * - C1
     - ``6733b05``
     - 37,091
     - 6,092
     - 595,012
     - 8,105
     - 7,960
     - 145
   * - C2
     - ``30c288d``
     - 35,855
     - 6,092
     - 586,530
     - 8,482
     - 8,228
     - 134
   * - S1
     - ``d3b5236``
     - 34,096
     - 6,092
     - 572,900
     - 13,630
     - 14,480
     - 151
   * - F1
     - ``4db481c``
     - 32,288
     - 6,092
     - 558,783
     - 14,117
     - 13,658
     - 148
   * - R1
     - ``781fd5c``
     - 32,140
     - 6,060
     - 555,621
     - 3,162
     - 3,470
     - 147
   * - P1
     - ``0d6f010``
     - 32,007
     - 6,028
     - 552,777
     - 2,844
     - 2,236
     - 144
   * - L1
     - ``7523830``
     - 31,685
     - 6,060
     - 550,912
     - 1,865
     - 2,034
     - 130
   * - F2
     - ``72e5b69``
     - 31,449
     - 5,868
     - 541,823
     - 9,089
     - 9,190
     - 123
   * - M2
     - ``9c45170``
     - 30,626
     - 5,820
     - 530,577
     - 11,245
     - 10,935
     - 187
   * - M3
     - ``72670e0``
     - 29,041
     - 5,864
     - 511,852
     - 18,725
     - 19,530
     - 113 and 140
   * - G1
     - ``3fe6998``
     - 28,801
     - 5,864
     - 510,095
     - 1,757
     - 1,547
     - 139 and 157

Every commit passed all twelve runs (6 to 8 minutes with the build) and its
nine bad cases, both levels' equivalence (4 to 6 s each) and the proof
with its bad copies. The top's synthesized area stayed at 216,766 um2 and
2,885 registers from C1 on (10 um2 less there, since C1 also takes the
reset off the top crossing's request fields).

Findings on the way
-------------------

- L1 as first written kept a start flag beside the count. With the count
  held at 0 while the channel is stopped the flag is read nowhere, so it was
  left out (32 registers where the plan counted 36).
- M3 as first designed failed the match table's proof at step 5. A
  stopped channel's clock may stop right after a ring access, so a ring
  write of ``MATCH_MASK`` can follow a table write in the channel's next
  cycle, and a ``SET`` right after a start then took the place of the
  refresh that the mask write asked for. A refresh in the cycle of a ring
  write of ``MATCH_MASK`` now compares with the written value (187 um2).
  With it both tasks of the proof pass and all twelve runs pass.
- R1 moves the source of the partition crossing's read data from the
  crossing's copy to the ring node's read register. The partition's crossing
  entry for sign-off names the new source. Sign-off's crossing check, run
  alone on a layout of the set, passed 9 of 9 with it and failed 7 of 9
  without it (32 unlisted crossings from ``u_ring.core_rdata``).

Layout
------

The first layout of the whole set (run ``recovery-16``, commit
``3fe6998`` with the flow of ``f26663c``) is in run record First full pass
of release 2.0.
