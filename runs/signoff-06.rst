.. ============================================================================
.. signoff-06.rst : release run of the block
.. ============================================================================

==========================================
signoff-06: release run with spare cells
==========================================

1. Run
======

Release 1.0 adds 22 spare-cell sets to the layout, so it needed a new whole
run. A clean clone of commit e2fda4b was made beside the project checkout,
where the sign-off command finds the locked limits, with its build folder
linked to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 4"``
then synthesized, laid out and built the views from nothing, ran the
sign-off command in both modes at SS, TT and FF, and ran the own checks, in
73 minutes. The flow rebuilt ``final.def`` 359bf40afb02, the layout that the
committed views came from. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: 10 passed, 0 failed, 0 without a limit

The lock check passed inside the run (0 of 1 locked files missing or
changed). The checks left not applicable have these reasons:

* ``frozen``: no ``[frozen]`` table, since the release is no ECO
* ``antenna``: the ASAP7 kit has no antenna rules
* ``levels``: the block is one level
* ``faults``: no ``[[fault]]`` is configured
* ``record``: the run wrote ``runs/signoff.csv`` itself (``--record``)

2. Two runs that did not finish
===============================

Two earlier clean-clone runs were stopped before the sign-off command had
finished, each on a miss that the own checks found on the same layout in the
project checkout.

* On the first spare-cell layout (final.def e2d3e9994493) the global-route
  estimate of the long M2 nets read +11.5% against extraction, over the
  10% limit. The capacitance was refitted to that layout's extraction
  (Lamphuna-MAA Correlation and Margins, section 4.4), commit feb52b1.
* On the refitted layout (final.def 95846472945e) five port registers on two
  leaves of the ungated clock at the west end arrived 34.4 to 36.4 ps after
  the mean at SS, over the 30 ps of the own check and the 35.7 ps of the
  sign-off command. The tree's skew bound went from 25 to 20 ps (commit
  321b818), which put the worst port register 23.3 ps from the mean.

A partial sign-off run on e2d3e9994493 (``--only size, equiv, structure,
placement, crossings, slack, clocks, electrical, constrained, lvs``) had
passed all ten checks, with setup +15.4 ps and hold +9.6 ps.

3. Before and after
===================

The two whole runs compare as follows.

================================  ======================  ======================
Figure                            signoff-05              signoff-06
================================  ======================  ======================
commit, layout                    1bfd2eb, d13053f7cba9   e2fda4b, 359bf40afb02
spare cells                       0                       792 in 22 sets
placed cells without fill         80,094                  80,827
standard-cell area                12,769 um2              12,859 um2
die area                          32,579 um2              32,579 um2 (goal 32,600)
flow slack after routing          +14.6 ps                +13.3 ps
setup slack, func SS              +18.3 ps                +17.4 ps
hold slack, FF                    +10.0 ps                +10.1 ps
port register skew, SS            14.3 ps                 23.7 ps
clock pin slew, TT                28.6 ps                 33.0 ps
mean clock arrival, SS            331 ps                  356 ps
power at the workload             83.6 mW                 83.6 mW
static drop, VDD and VSS          0.99%, 0.90%            0.99%, 0.90%
router violations, DRC            0, 0                    0, 0
coverage, lines and branches      99.8%, 97.0%            99.8%, 97.0%
mutants, all and control          28/30, 19/20            28/30, 19/20
SLVT share (own)                  5.8%                    4.3%
idle power share (own)            10.9%                   10.9%
gated flops (own)                 94.1%                   93.7%
capacitance error (own)           9.5% (M2)               7.6% (M2)
global-route drift (own)          7.4 ps                  6.3 ps
port register skew (own)          14.0 ps                 23.3 ps
clock-tree slew, SS (own)         61.3 ps                 71.8 ps
================================  ======================  ======================

Power and drop hold the macros' stated 46.0 mW, and paths through the SRAMs
are timed on their typical-only views, so these figures are estimates. The
gated share fell by the 88 spare flops, whose clock is tied low and which
the check counts as ungated. The tighter skew bound deepened the tree, so
the mean arrival rose by 25 ps and the worst tree pin slew by 10 ps, both
within their limits. The port register skew rose from 14 to 24 ps, against
the sign-off command's 35.7 ps.

4. Report excerpts
==================

4.1 Timing
----------

The worst setup path at SS in ``func`` is a counter's carry chain in the
configuration unit, through full adders.

.. code-block:: text

   start  configuration.open_count[0]$_DFFE_PP0P_ (DFFASRHQNx1, LVT)
   end    configuration.open_count[10]$_DFFE_PP0P_
   slack  +17.4 ps, data path 644.8 ps in 17 stages
   largest stages  81.8 ps  _074646_/SN  (FAx1)
                   75.9 ps  open_count[0]/QN (clock to output)
                   53.9 ps  _074647_/CON (FAx1)
                   51.1 ps  _081858_/CON (FAx1)

The worst hold path at FF is the same in both modes, a scan input fed by its
neighbour in the chain.

.. code-block:: text

   start  reply_arbiter.reply_data[44]$_DFFE_PP_/QN (SDFHx1, SLVT)
   end    reply_arbiter.reply_data[35]$_DFFE_PP_/SI
   slack  +10.1 ps, data path 26.3 ps

The worst path of each port edge against its budget is listed below, from
the ``func`` reports at SS (setup) and FF (hold).

=====  =====================================================  ========  ==========================================
Edge   Worst setup path                                       Slack     Worst hold path, slack
=====  =====================================================  ========  ==========================================
west   ``replicate_ready`` to ``replicate_valid``             +34.2 ps  ``request_data[88]`` to its port register,
                                                                        +18.5 ps
south  ``lane3_data[22]`` to its port register                +24.3 ps  ``lane0_data[21]`` to its port register,
                                                                        +21.3 ps
north  ``reply_ready`` to ``reply_valid``                     +20.3 ps  ``reply_ready`` to ``error_sent``, +26.1 ps
east   ``scan_in[4]`` to a coalescer flop's ``SI``            +63.8 ps  ``scan_in[0]`` to a lane FIFO flop's
                                                                        ``SI``, +22.0 ps
=====  =====================================================  ========  ==========================================

In ``shift`` the worst setup path is the timer crossing into
``timer.running_sync.stage1``, +481.6 ps against its maximum delay of one
core period, and the worst ``clk`` path has +4.65 ns. Hold in ``shift`` is
the path above at +10.1 ps.

4.2 Drop, DRC and LVS
---------------------

.. code-block:: text

   ir     drop/VDD  0.98871 % (at most 3), 6.92 mV at reply_arbiter.queue.macro (109.312, 138.528)
          drop/VSS  0.895 % (at most 3), 6.26 mV at banks[3].pipeline.g_macro[1].nack_memory.macro (212.212, 83.088)
   drc    gds/wires 0 wires, vias or pins of the database are missing from the GDS
          deck      ran 258 rules
          note      the deck ran on 66 of the die's 330 windows
          note      63456 markers lie in 16 rules that stock blocks break too, and are not judged
   lvs    opens     0 of 82622 nets open
          shorts    0 shorts
          ports     0 of 428 ports lack their label on their pin
          note      asap7 has no LVS deck: the GDS's metal and vias were traced to the
                    cells' pins, and no device was extracted

5. Release run
==============

``signoff run signoff/lamphuna_maa.toml --release -j 4 --out
build/signoff-release`` ran afterwards in the same clone on the same layout,
in 52 minutes. It found nothing open:

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check passed in it, the record check compared the run's 21 figures
with the ``runs/signoff.csv`` that signoff-06 had written and passed, and the
rebuilt check found the committed LEF and the three Liberty views equal to
those that ``make views`` had just built (0 entries differ). ``make sim``
and ``make sim-relief-mutant`` also passed in the clone.

6. Not checked
==============

The DRC deck ran on the command's sample of 66 of the 330 windows, not on
the whole die. Paths through the SRAMs rest on their typical-only views with
a 10% derate, and their power on the stated figures. The test-mode reset
bypass is timed in neither mode (662 ps at SS from ``rst_n``, measured on
its own as the integration notes describe).
