Timing views against flat timing
================================

The integration notes of release 1.0 put the top's ``ring_clk`` insertion
0.19 ns below flat timing at the slow corner and 0.05 ns at the fast, with
the cause not traced. This record measures the error of the top's Liberty
views at every port and traces each cause. The views, netlists and
parasitics are those of the release build (commit ``9e454ea``), read
without change. The fixed views were written from the same final databases.

Each view was timed in a wrapper with the top's port names and compared with
flat timing of the routed netlists of both levels and sign-off's parasitics
(``make check-views``, ``scripts/timing/view_against_flat.tcl``). Both sides
read ``constraints/enc_top.sdc`` with every port delay counted from the clock
edge at the port, ``sg13g2_buf_4`` on every input, 20 fF on every output and
propagated clocks. Differences are the view's slack less the flat slack, so
a positive setup or hold difference means that the view is optimistic.

Insertion delay
---------------

The figure in the notes compares the view's ``max_clock_tree_path`` at 0 ns
input slew with flat timing that counts the port's driver and the SDC's 5%
derate. At the slow corner ``sg13g2_buf_4`` takes 0.105 ns into the
``ring_clk`` pin's 0.0825 pF and hands the pin a slew of 0.149 ns, at which
the view's arc reads 1.239 ns instead of 1.148 ns. The driver thus adds
0.196 ns to the view's figure and the derate 0.065 ns to the flat figure.
Driver and derate make up the difference, less an error of the view itself
(31 ps, traced below).

.. list-table:: ``ring_clk`` rise, slow corner, release view
   :header-rows: 1

   * - Figure
     - Insertion
   * - view at 0 ns slew (the notes' figure)
     - 1.148 ns
   * - view with ``sg13g2_buf_4`` at the pin capacitance
     - 1.298 to 1.344 ns
   * - flat, ``sg13g2_buf_4``, no derate, every register
     - 1.275 to 1.313 ns
   * - flat, ``sg13g2_buf_4``, 5% derate, late arrival (the notes' figure)
     - 1.378 ns

The integration notes now state the view's insertion with the MCU's own
driver at the pin capacitance against flat timing with the same driver and
no derate, because the MCU applies its derates to both sides of its tree
alike:

.. list-table:: Insertion with ``sg13g2_buf_4``, no derate, rise, early to late
   :header-rows: 1

   * - Clock, corner
     - Release view
     - Fixed view
     - Flat, every register
   * - ``clk`` slow
     - 2.218 to 2.414 ns
     - 2.203 to 2.386 ns
     - 2.200 to 2.383 ns
   * - ``clk`` typical
     - 1.367 to 1.489 ns
     - 1.359 to 1.475 ns
     - 1.357 to 1.473 ns
   * - ``clk`` fast
     - 0.898 to 0.982 ns
     - 0.893 to 0.980 ns
     - 0.892 to 0.978 ns
   * - ``ring_clk`` slow
     - 1.298 to 1.344 ns
     - 1.287 to 1.335 ns
     - 1.275 to 1.313 ns
   * - ``ring_clk`` typical
     - 0.815 to 0.848 ns
     - 0.809 to 0.843 ns
     - 0.797 to 0.825 ns
   * - ``ring_clk`` fast
     - 0.531 to 0.565 ns
     - 0.528 to 0.562 ns
     - 0.518 to 0.546 ns

Causes at the ports
-------------------

The views' setup, hold, period and pulse width checks hold the SDC's
derates, and their clock-to-output and clock tree arcs do not. A view
written from the SDC without ``set_timing_derate`` moved the checks by up to
0.416 ns (``scan_in[7]``) and left every delay arc as it was. The views are
therefore right for an integration that applies the engine's derates (0.95
early, 1.05 late) to them. Timed without derates on both sides, the inputs
read pessimistic by up to 0.225 ns (``res_ready_i``) and 0.360 ns
(``scan_in[7]``) at the slow corner, while the outputs of ``clk`` stay
within 3 ps. A
view written without the SDC's ``set_driving_cell`` line is identical to the
release view, byte for byte, so the top's SDC needs no guard for the views.

Four causes remain with the derates applied:

1. The views were written from the router's own extraction. On the top's
   nets OpenRCX reads 5% less capacitance at the median, 10% less on clock
   nets and 2% more on nets over 500 um (``compare_parasitics.py``, slow).
   At the slow corner this puts ``tbase_i[0]`` 77 ps and
   ``ring_in_data[17]`` 78 ps optimistic in setup. Against flat timing with
   the router's own parasitics the same ports read +2 ps and +16 ps, the
   latter from the fourth cause.
2. The router's timer speeds up a gate whose inputs switch together, which
   sign-off's timer does not. On the worst hold path of ``res_ready_i`` the
   ``sg13g2_a22oi_1`` reads 0.078 ns against 0.111 ns, so the view's hold
   arc is 41 ps pessimistic at the slow corner:

   .. code-block:: text

      router's timer  _13942_/Y delay 0.0777  u_merge.res_data[15]$_DFFE_PP0P_/D arrival 0.5711  slack -1.6045
      OpenSTA         _13942_/Y delay 0.1108  u_merge.res_data[15]$_DFFE_PP0P_/D arrival 0.6090  slack -1.5652

3. The model's minimum period counts the top's own paths and those into the
   partitions, not the paths inside them. The top's view gives ``clk``
   7.222 ns at the slow corner, while the partition's SRAM read path
   (``u_frame_sram`` to ``u_packer.read_data``, +0.391 ns) needs 7.609 ns.
4. The ``ring_clk`` pins of both levels reach their first tree cell over a
   long port net: 39 fF of wire to two ``sg13g2_inv_8`` at the top, and a
   0.093 pF pin on the partition. The driver's delay into the pin
   capacitance and the view's arc at the resulting slew count that wire
   twice, 12 ps at the top's pin and up to 11 ps more on the late
   insertion through the partition's view at the slow corner. Every port of
   ``ring_clk`` moves by about that much.

A session with the slow and the fast corner loaded now writes the fast view
with the right arcs but with the slow corner's minimum periods (7.157 ns for
``clk`` against 3.013 ns).

Fix
---

``flow/lib/extract.tcl`` runs OpenRCX in OpenROAD on each level's final DEF
with the technology LEF's cut resistances and writes a copy for each corner
with ``*C_UNIT`` scaled by 1.12, 1 and 0.88. Run on the release's DEF files
it reproduced sign-off's SPEF files of both levels byte for byte, the
header's date aside. ``flow/lib/abstract.tcl`` now writes two sets of views.
The flow's views are written as before, because the top's layout reads the
partition's and must rebuild release 1.0's top bit for bit: a first trial
that changed them changed the top's netlist and DEF. The views that ship
(``abstract/views/``) read the OpenRCX file in place of the router's
extraction, read the constraints again after it, time the inputs of a gate
one by one (``time_inputs_singly`` in ``tools/layout.tcl``), and in the
top's view raise each clock's minimum period to the partition's view where
that is longer. The Makefile runs the extraction before each level's
abstract, the hand-off copies the views that ship, and its SPEF files are
now the same OpenRCX extraction.

The fourth cause is left in the views. It would go with a buffer at each
``ring_clk`` pin, which is a change to both layouts.

Worst difference of each port group in ps, setup / hold, against flat
timing with sign-off's parasitics. Insertion is the late rise, minimum
period that of ``clk``:

.. list-table::
   :header-rows: 1

   * - Group
     - Release slow
     - Release typical
     - Release fast
     - Fixed slow
     - Fixed typical
     - Fixed fast
   * - ``ring_in_*``
     - +78 / -76
     - +53 / -51
     - +38 / -37
     - +22 / -25
     - +19 / -21
     - +17 / -19
   * - ``ring_out_*``
     - -38 / +32
     - -25 / +21
     - -18 / +15
     - -14 / +12
     - -11 / +10
     - -11 / +9
   * - ``res_*``
     - -57 / -68
     - -33 / -42
     - -18 / -25
     - -6 / +3
     - -3 / +2
     - -3 / +1
   * - ``irq_*``
     - -30 / +26
     - -17 / +15
     - -9 / +8
     - -3 / +2
     - -2 / +2
     - -2 / +1
   * - ``trig_*``
     - -9 / -15
     - -5 / -9
     - -4 / -5
     - +3 / -3
     - +2 / -2
     - +1 / -1
   * - ``tbase_*``
     - +77 / -63
     - +41 / -37
     - +29 / -28
     - +3 / -3
     - +3 / -3
     - +2 / -2
   * - ``enc_*``
     - -40 / +33
     - -23 / +19
     - -13 / +10
     - -7 / +3
     - -5 / +2
     - -4 / +2
   * - ``rst_n``, ``ring_rst_n``
     - +23 / none
     - +23 / none
     - +21 / none
     - +21 / none
     - +18 / none
     - +17 / none
   * - ``scan_*``
     - -49 / +34
     - -27 / +20
     - -20 / +17
     - -29 / +19
     - -22 / +17
     - -19 / +14
   * - insertion ``clk`` / ``ring_clk``
     - +31 / +32
     - +16 / +23
     - +4 / +18
     - +3 / +23
     - +2 / +18
     - +2 / +16
   * - minimum period ``clk``
     - -387
     - -219
     - -104
     - 0
     - 0
     - 0

After the fix every port of ``clk`` agrees within 7 ps, and the ports of
``ring_clk`` keep the 17 to 29 ps of the fourth cause. ``make check-views``
therefore allows 35 ps. With the release views it fails at both corners
(78 ps and 38 ps), with the fixed views it passes, and it fails on the copy
of the slow view whose ``ring_out_valid`` outputs are 50 ps late:

.. code-block:: text

   pass views fails its bad input: FAIL view slow enc_top_slow.lib ring_out setup: worst difference -0.066 ns at ring_out_valid

On the fast view written with both corners loaded it fails on the minimum
periods (+4.144 ns for ``clk``).

Release 1.1
-----------

``make eco-checks`` ran the check on the release 1.1 build (the changed
partition inside the released top), with the flat side from partial
sign-off runs of both levels of that build. Both corners passed: every port
of ``clk`` within 7 ps and the ports of ``ring_clk`` within 25 ps at the
slow corner, the insertion of ``ring_clk`` 23 ps late in the view and that
of ``clk`` within 3 ps. The figures of the release run are in
``runs/release-1.1.rst``.

Not run
-------

The partition's views were compared only through the top. The ``shift``
mode, pulse width checks and the fourth cause's layout fix were not tried.
