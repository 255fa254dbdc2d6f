The flow's timing brought to sign-off's
=======================================

On run outline-16b the flow's final report read the partition's worst setup
slack at +0.382 ns and sign-off's slack check +0.463 ns, on the same routed
layout. At the top the two read +0.162 ns and +0.241 ns. Both routed
databases were timed again, unchanged, with the flow's final reading of
commit ``5cd0002`` and with the changed flow. Sign-off's reading was repeated
in OpenROAD with its own settings (its SPEF files, the SDC read between two
reads of them, ``on_chip_variation``, recovery and removal checks), which gave
its figures to 0.1 ps. Every end point was compared in both modes, at the
slow and the fast corner, for setup and hold.

Settings compared
-----------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow at ``5cd0002``
     - Sign-off
   * - Liberty of each corner
     - the same files (SRAMs at ``fast_1p32V_m55C``)
     - the same files
   * - derates, uncertainty
     - the SDC's 5% on cells and nets, 0.25 ns setup uncertainty on ``clk``,
       counted once
     - the same
   * - clocks
     - propagated, the same reconvergence credit (0.0578 ns on the worst path)
     - the same
   * - wires
     - the router's own extraction with a rules copy for each corner
     - OpenRCX on the DEF, nominal rules, capacitance scaled in the file
   * - gates whose inputs carry one signal
     - timed as switching together (the router's default)
     - timed one by one
   * - corners in a session
     - slow and fast together
     - one

Causes
------

The wires are the main cause. The router's engine reads about 0.07 fF more
for each pin of a net (0.14 fF on a two-pin net, 0.71 fF with nine pins),
2.3% of the partition's capacitance at the slow corner, with the resistance
within 0.5%. Every stage of the flow's worst path reads a little slower, and
its data arrives 111 ps later than in sign-off:

.. code-block:: text

   flow     fanout11403/X  0.039 pF   0.264   last_addr[3]/D  arrival 8.687  required 9.069  slack 0.382
   sign-off fanout11403/X  37.85 fF   0.2567  last_addr[3]/D  arrival 8.576  required 9.065  slack 0.489

Sign-off's worst path ends at ``u_ring.core_rdata[16]`` (+0.4632), which the
flow read at +0.4437. The router's timer, given sign-off's SPEF files, read
+0.4626 on that path and on the whole level. On single register ends the
router's extraction was not only pessimistic. It read setup from 0.20 ns
worse to 0.12 ns better than sign-off and hold at the top's slow corner up
to 0.15 ns better. The top's worst path (``u_regs.core_rdata[5]``) arrived
98 ps later in the flow, with a required time 20 ps later.

The router also speeds up a gate whose inputs carry one signal. Sign-off's
timer does not, so hold on such paths read up to 46 ps worse than sign-off
in the partition and 53 ps at the top. Setup did not move.

.. code-block:: text

   together       _35277_/Y (sg13g2_a221oi_1) 0.1192  u_seq.ir[29]/D arrival 3.4152  slack 1.9356
   one by one     from ir_valid, the path sign-off reports     arrival 3.4621  slack 1.9825
   sign-off                                                                    slack 1.9820

Three smaller differences are left as they were:

* The router times the reference register of an output port's budget as a
  capture clock (the early arrival for setup, the late one for hold, with
  reconvergence credit). Sign-off takes the arrival of the path's own side
  with no credit. The flow reads every output port worse, by 6 to 114 ps in
  the partition and by 43 to 242 ps at the top. On ``ring_out_valid`` at the
  fast corner the flow requires 0.8395 ns (the late arrival of 0.8128 ns and
  0.05 ns of uncertainty, less 0.0232 ns of credit) where sign-off requires
  0.7853 ns (the early arrival of 0.7353 ns and the uncertainty), so the
  top's worst hold is that port in the flow.
* With both corners loaded, the SDC helper picks the reference register
  nearest the mean at both corners together, and sign-off one corner at a
  time. At the top the input delay of ``enc_data_i[9]`` read 2.7447 ns against
  2.7478 ns, and the ``shift`` setup on that bound reads 3.1 ps kinder than
  sign-off. With one corner a session the router read +1.1207 against
  +1.1208.
* On nets over 300 fF the router's delay calculation is up to 0.9 ps
  faster. The top's worst setup path holds two such nets and reads 1.1 ps
  kinder than sign-off.

Fix
---

Every stage now times the inputs of a gate one by one
(``time_inputs_singly`` in ``flow/run_stage.tcl``). The stage reports after
routing (route, eco and final) time the layout on sign-off's extraction.
``extract_as_signoff`` writes a DEF of the layout and runs
``flow/lib/extract.tcl`` on it in OpenROAD, the script that already wrote the
views that ship, now with the DEF and the file name taken from the
environment. ``read_signoff_extraction`` reads each loaded corner's file and
then the mode's constraints. The files that the flow writes from the final
database are identical to sign-off's, byte for byte below the header, at both
levels. The routed repair's own rounds still extract with the router's
engine, since the tool's repair takes no outside parasitics, and the flow's
timing views keep the router's extraction, which the top's layout was built
around. Nothing in ``tools/`` changed.

Each reading costs about 17 s of OpenRCX in the partition and 8 s at the top.
``make final-part final-top THREADS=4`` took 4 min 4 s with synthesis.

Results
-------

Worst slack in ns, from the final reports (``timing MODE: setup S, hold H``)
and sign-off's figures, on the databases of run outline-16b. Setup is at the
slow corner and hold at the fast.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Flow at ``5cd0002``
     - Changed flow
     - Sign-off
   * - ``enc_part``
     - ``func`` setup
     - +0.382
     - +0.463
     - +0.463 (0.4632)
   * - ``enc_part``
     - ``func`` hold
     - +0.115
     - +0.114
     - +0.114 (0.1140)
   * - ``enc_part``
     - ``shift`` setup
     - +0.767
     - +0.770
     - +0.770 (0.7700)
   * - ``enc_top``
     - ``func`` setup
     - +0.162
     - +0.242
     - +0.241 (0.2405)
   * - ``enc_top``
     - ``func`` hold
     - +0.136
     - +0.116
     - +0.140 (0.1397)
   * - ``enc_top``
     - ``shift`` setup
     - +1.097
     - +1.124
     - +1.121 (1.1208)

.. code-block:: text

   5cd0002   enc_part  timing func: setup 0.382, hold 0.115
   changed   enc_part  timing func: setup 0.463, hold 0.114
   sign-off  enc_part  setup_slack_ns=0.463201 hold_slack_ns=0.11403
   5cd0002   enc_top   timing func: setup 0.162, hold 0.136
   changed   enc_top   timing func: setup 0.242, hold 0.116
   sign-off  enc_top   setup_slack_ns=0.240501 hold_slack_ns=0.139663

With the change the partition's worst paths are sign-off's (``core_rdata[16]``
for setup, ``u_line.phase[12]`` for hold), and its register ends read from
15 ps worse to 3 ps kinder than sign-off's. The top's worst setup path is
sign-off's. Its worst hold end is ``ring_out_valid``, 23 ps below sign-off's
worst, for the first reason above.

The changed flow was also run from synthesis in a scratch build, and
sign-off's slack check was run alone on that layout:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Flow
     - Sign-off
   * - ``enc_part``
     - ``func`` setup, hold
     - +0.411, +0.116
     - +0.412, +0.116
   * - ``enc_part``
     - ``shift`` setup
     - +0.899
     - +0.898
   * - ``enc_top``
     - ``func`` setup, hold
     - +0.340, +0.072
     - +0.342, +0.072
   * - ``enc_top``
     - ``shift`` setup
     - +0.592
     - +0.591

There every figure agrees within 2 ps. The flow reads the top's ``shift``
setup 1.8 ps kinder, on the ``enc_data_i`` bound again. The hold repair
placed 797 cells in the partition and 183 at the top, against 801 and 190
on run outline-16b. The routed-stage gate, the cell list check, the
floorplan check and the hold cell check pass on that build, with the
partition's utilization open as the pending list says.

Not checked
-----------

The typical corner and the slew and capacitance limits were not compared,
and equivalence and the early sign-off runs of the scratch build were not
run. The flow still reads the top's ``shift`` setup up to 3.1 ps and its ``func``
setup 1.1 ps kinder than sign-off, since the final stage times both corners
in one session and the delay calculators differ on heavy nets. Output ports
read worse in the flow, which spends repair on them that sign-off does not
ask for. The margins in ``setup.tcl`` were left as they were, although their
comments speak of the former reading (the hold margin's 10 ps for the fast
corner, and a routed repair that reads the slow corner as sign-off extracts
it). The implementation document's sections on wire parasitics, ECO and run
time describe the former readings.
