.. ============================================================================
.. signoff-03.rst : recorded whole sign-off run, SIGNOFF PASS
.. ============================================================================

==============================
signoff-03: whole run, passed
==============================

1. Run
======

``make signoff SIGNOFF_FLAGS="--record -j 4"`` ran at commit 544c13c. It
took the routed layout of the flow at that commit, which is the layout of
fa57e34 after the repair stage ``7_eco`` (13 cells and 26 nets changed), and
ran the sign-off command in both modes at SS, TT and FF in 1 h 42 min. The
verdict was SIGNOFF PASS, and the run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Results
==========

The main figures of the run are listed below.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
setup slack, func at SS                +5.7 ps (``lane2_data[31]`` to its port register)
hold slack, func and shift at FF       +8.9 ps
setup slack, shift at SS               +487.7 ps
clock skew, latency                    40.6 ps, 403.3 ps
port register skew at SS               18.3 ps (limit 35.7 ps)
clock pin slew at TT                   31.2 ps (limit 60 ps)
slew, capacitance                      0 pins over at any corner
power                                  91.8 mW, of which macros 46.0 mW (estimate)
static drop                            1.22% on VSS, 8.5 mV (limit 3%)
router violations                      0
DRC                                    0 markers outside the 16 rules that stock
                                       blocks break (91,247 inside them), on 98 of
                                       486 windows
coverage                               100% lines, 97.3% branches
mutants                                86.7% of 30, 95% of 20 in control logic
=====================================  ===========================================

The own checks of ``make own-checks`` ran on the same layout afterwards,
because the run's own pass of them was cut short. Their summary follows.

.. code-block:: text

   slvt_share             8.3%                   <= 35%                     pass
   slvt_share_synthesis   3.7%                   <= 35%                     pass
   gated_flops            94.9%                  >= 90%                     pass
   idle_power_pct         13.6%                  <= 15%                     pass
   capacitance_error_pct  9.4% worst layer       <= 10%                     pass
   route_wns_drift_ps     4.2 ps                 <= 25 ps                   pass
   port_register_skew_ps  18.0 ps                <= min(5% period, 30 ps)   pass
   clock_tree_slew_ps     161.8 ps               no -clock_path limit       n/a
   four_state_reset       0 unknown after reset  0, bench passes            pass
   scan_shift             17 of 17 chains        all 17                     pass

3. Changes since signoff-02
===========================

The table gives the items that failed in signoff-02 and their outcome here.

=====================  =================================  ===================
Item                   signoff-02                         signoff-03
=====================  =================================  ===================
slew at SS             10 pins over, worst 413.8 ps       0 pins over
recovery, shift at SS  -11.5 ps                           not timed, pins held
                                                          inactive in shift
static drop            1.22% (passed, stale pending row)  1.22%
=====================  =================================  ===================

4. Not run or not judged
========================

DRC ran on the command's sample of 98 windows. The SRAMs have no layout and
were taken as their LEF pins in DRC and LVS, and their timing and power rest
on typical-only views and the stated power, so those figures are estimates.
The test-mode bypass of the reset synchronizers is timed in neither mode
(section 6.1 of the specification).

The mutants of this run were drawn with the testbench of commit 6583306, and
five survived: the context macro's chip enable, the unreset first stage of
the Gray synchronizer, and three of the coalescer's entry match.

5. Run signoff-03b
==================

The testbench was then changed so that the coalescer's three mutants are
caught (commit 2f52f5b). ``signoff run --only bench,coverage,mutants,gatesim``
ran on it with the same layout, so the whole run above predates this
testbench. Its results are below.

=========  ===============================================================
Check      Outcome
=========  ===============================================================
bench      pass, 16 of 16 items
coverage   pass, 100% lines, 97.3% branches
mutants    pass, 28 of 30 (93.3%) and 20 of 20 in control logic
gatesim    pass, 24 of 24 items
=========  ===============================================================

The two survivors are listed with their reasons in the verification plan.
