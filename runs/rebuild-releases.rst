Rebuilds of releases 1.0 and 1.1 from their commits
===================================================

Release 1.1's sources left the main line when release 2.0's development
began, so release 1.1 is now built from its own commit. The rebuild was run
with ``scripts/release/build_release.sh 1.1`` (``make build-release-1.1``),
which clones commit ``a66ba35`` into a folder outside the checkout, runs
that commit's ``make final handoff eco`` on 8 threads (the goals of its
``make signoff`` ahead of the sign-off command, at the release's thread
count) and checks the final netlists and DEFs against the checksums in
``runs/release-1.1.sha256``. Those checksums are the hand-off views of the
release run ``release-1.1``.

The first attempt ran ``make eco`` alone and stopped after the partition's
final stage, because at that commit the final DEF is written as a side
product of the final database and has no rule of its own. The release's own
goals build it first, so the script now runs them.

.. code-block:: text

   release 1.1 at a66ba35 Metal density of the release 1.1 build from its own
   make final handoff eco: 4 minutes
   build/handoff/release-1.1/enc_part/enc_part.def: OK
   build/handoff/release-1.1/enc_part/enc_part.v: OK
   build/handoff/release-1.1/enc_top/enc_top.def: OK
   build/handoff/release-1.1/enc_top/enc_top.v: OK
   PASS release 1.1 rebuilt with its release checksums

Release 1.0's final netlists and DEFs in the same build also kept their
checksums (``runs/release-1.0.sha256``, checked by hand with
``sha256sum -c`` in that folder, and by the change's own start check).

Of the other hand-off files, the three SPEF files of each level differ from
the release run's only in their ``*DATE`` line, and the GDS files in their
time stamps. The Liberty views, LEF abstracts, SDC files, the pin order and
the cell list have the release's checksums. The sign-off command was not
run on this build.

Release 1.0 was rebuilt the same way with ``make build-release-1.0``,
which runs commit ``9e454ea``'s ``make final handoff`` on 8 threads and
checks ``runs/release-1.0.sha256``:

.. code-block:: text

   release 1.0 at 9e454ea Closure run of both levels at 5faf635: SIGNOFF PASS
   make final handoff: 2 minutes
   build/flow/enc_part/final.def: OK
   build/flow/enc_part/final.v: OK
   build/flow/enc_top/final.def: OK
   build/flow/enc_top/final.v: OK
   PASS release 1.0 rebuilt with its release checksums
