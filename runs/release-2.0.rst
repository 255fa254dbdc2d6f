Release 2.0
===========

Release 2.0 is the sixteen-channel engine: four partitions of four
channels, for eight axes with a motor-side and a load-side encoder each.
Its RTL was frozen at ``3fe6998`` with the area plan's recovery set and
changed twice after the freeze, each time for a failing test of the bench:
``ring_out_valid`` held at 0 while ``scan_mode`` is 1 (``f2b0812``) and the
result merge's pass of an empty skid buffer (``c18bf8b``). The first whole
pass and the closure that followed are recorded in the run records First
full pass of release 2.0 and Closure of release 2.0.

The figures that the release compares with were recorded by the whole
sign-off runs of the closure run ``closure-2`` with ``--record`` (commit
``87982b6``): ``enc_part`` and ``enc_top`` SIGNOFF PASS, ``make checks``
CHECKS PASS and both floorplan checks passing, with ``signoff/pending``
empty.

Release run
-----------

A clean clone of ``6ac8520``, with the locked limits beside it, was built
with ``make release THREADS=8`` (run ``release-2.0``, 137 minutes,
exit 0). That builds both levels to GDS and their hand-off views, runs
the sign-off command whole with ``--release`` on the partition (8 cores)
and then on the top around it (4 cores), then the own checks and the
floorplan check on that build and the density measurement.

Both levels signed off with the release bars, with every figure within 2%
of the record, and every own check passed on that build:

.. code-block:: text

   SIGNOFF PASS enc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS enc_top: 31 passed; not applicable: frozen, rebuilt, faults
   ROUTED PASS enc_part, ROUTED PASS enc_top, HOLD CELLS PASS, CHANNELS PASS,
   TOPMETAL2 SPACING PASS, IR DROP PASS, SCAN SHIFT PASS, FLAT TIMING PASS,
   VIEWS PASS, four-state runs PASS, CHECKS PASS
   PASS  enc_part floorplan
   PASS  enc_top floorplan

The metal density of both levels was measured for the chip's fill plan
(``build/checks/density.txt``): every metal layer lies below the kit's
whole-die minimum, as in release 1.1 (Metal1 28.4%, Metal2 14.9% and
TopMetal2 14.6% over the top's die), since fill is left to the chip
(integration notes, section Metal density).

The clone's final netlists and DEFs equal those of the closure run's
build, and give ``runs/release-2.0.sha256``. ``make build-release-2.0``
then cloned ``6ac8520`` into a folder of its own, built ``final handoff``
on 8 threads in 5 minutes and found the release checksums:

.. code-block:: text

   build/flow/enc_part/final.def: OK
   build/flow/enc_part/final.v: OK
   build/flow/enc_top/final.def: OK
   build/flow/enc_top/final.v: OK
   PASS release 2.0 rebuilt with its release checksums

The earlier releases still rebuild from their own commits with the same
script: ``make build-release-1.1`` (``a66ba35``, ``final handoff eco``, 5
minutes) and ``make build-release-1.0`` (``9e454ea``, ``final handoff``, 2
minutes) each printed ``PASS release VERSION rebuilt with its release
checksums``, with every final netlist and DEF OK.

Before and after closure
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``recovery-16``, ``recovery-16b``)
     - Release (``release-2.0``)
   * - verdict, partition and top
     - SIGNOFF OPEN, SIGNOFF FAIL
     - SIGNOFF PASS, SIGNOFF PASS (release bars)
   * - setup, slow corner, partition and top
     - +0.267 ns, +0.406 ns
     - +0.502 ns, +0.434 ns
   * - hold, fast corner, partition and top
     - +0.108 ns, +0.012 ns
     - +0.113 ns, +0.118 ns
   * - flat timing, setup and hold
     - -0.249 ns (``recovery-16``); +0.065 ns and -0.007 ns (``recovery-16b``)
     - +0.434 ns and +0.118 ns, both modes
   * - ``clk`` spread over both levels, slow corner
     - 0.357 ns, 0.618 ns
     - 0.323 ns (top's own registers 0.236 ns)
   * - top's clock skew, port skew
     - 0.259 ns (``recovery-16``); 0.547 ns and 0.453 ns (``recovery-16b``)
     - 0.225 ns, port skew 0.109 ns
   * - timing views, worst group difference
     - -0.231 ns, -0.209 ns (``ring_in`` setup)
     - within 0.035 ns at both corners (``ring_in`` setup +0.033 ns, slow)
   * - gate-level runs, partition and top
     - frames and resets fail at both levels
     - 24 of 24 at both levels
   * - partition cells, utilization
     - 643,849 um2, 64.8%
     - 644,894 um2, 64.9%
   * - IR drop of both levels, VDD and VSS
     - 0.067%, 0.086% (``recovery-16b``)
     - 0.059%, 0.075%
   * - mutants caught, partition and top (all, control)
     - 28/30 20/20, 27/30 16/20
     - 28/30 20/20, 27/30 16/20

Not run
-------

The views were compared at the slow and fast corners only, and the flow's
timing at the typical corner is printed but not judged. The bench is
locked for release 2.0, so the mutants that survive got no new test (run
record Closure of release 2.0, section Sign-off runs). The release's figures equal those of the closure run ``closure-2``, whose netlists and DEFs the release build reproduced bit for bit.
