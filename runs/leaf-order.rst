Scan chains ordered leaf by leaf
================================

After the tree, each chain is ordered again over its own flops. The flow
groups the flops of one leaf inside 30 um columns, which splits a leaf that
straddles two columns. A trial ordered whole leaves instead, each by its
middle, in the same serpentine columns. It was built in a build folder of
its own from the same RTL (6693e8d) and settings, and was not adopted.

.. list-table::
   :header-rows: 1

   * - Figure
     - By column (kept)
     - By leaf
     - By leaf, full shift repair
   * - neighbours on one leaf, partition
     - 72%
     - 84%
     - 84%
   * - neighbours on one leaf, top
     - 54%
     - 67%
     - 67%
   * - partition hold cells
     - 538, 1.09%
     - 488, 1.03%
     - 488, 1.03%
   * - top ``shift`` setup, final (ns)
     - +0.90
     - -0.32
     - +1.34
   * - top ``func`` setup after the repair stage (ns)
     - +1.47
     - not recorded
     - -0.37
   * - top ``func`` setup, final (ns)
     - +0.72
     - +0.54
     - +0.46

The leaf order itself did what it was meant to do, and the partition needed
50 fewer hold cells. The top's ``shift`` mode then failed on the reset path:

.. code-block:: text

   rst_n -> scan_mode bypass mux _08260_ -> about 30 buffers -> u_merge.in_ready[0]$_DFF_PP0_/RESET_B
   input external delay 2.326, arrival 8.121, required 7.798, slack -0.323

In ``shift`` mode ``scan_mode`` takes ``rst_n`` past the reset synchronizer
to all 2,461 reset pins of the strip, and the 8 ns bound starts at the mean
clock arrival (2.3 ns), which leaves 5.7 ns for a net that spans 4.2 mm. The
committed run met it with 0.9 ns, so the path is fragile rather than broken
by the new order. A full setup repair in ``shift`` mode (third column) mended
it but cost ``func`` mode 1.8 ns at the repair stage, of which global-route
repair won back most. With sign-off reading the top's long wires about
0.56 ns slower than the flow, a final ``func`` slack of +0.46 ns would not
have held, so the column order stays.

The reset net of the top needs a tree of its own (a few levels of strong
buffers from the bypass mux), or a ``shift``-mode bound of its own in the
SDC, before the leaf order can be taken up. Neither was tried. Sign-off was
not run on the trial.
