.. ============================================================================
.. signoff-02.rst : sign-off run with SRAM power at the stated figures
.. ============================================================================

===========================================
signoff-02: drop with the stated SRAM power
===========================================

1. Run
======

``make signoff SIGNOFF_FLAGS="--record -j 4"`` rebuilt the layout of commit
fa57e34 from synthesis (the same DEF as that commit's run corr-01) and ran
the sign-off command on it, with the SRAM views of ``make macro-views``. The
run was stopped after its drop analysis, 65 minutes in, since two timing
items had failed and the layout was to change. DRC, gate-level simulation
and mutants did not finish, and no record was written.

2. Results
==========

The checks that finished are listed below.

==========================  ====================================================
Check                       Outcome
==========================  ====================================================
size, design, placement     pass
structure, grid, lvs        pass
crossings, equiv, rtl       pass
coverage, bench, macros     pass
parasitics, corners         pass
power                       pass, 91.8 mW in all (estimate)
ir                          pass: 1.13% on VDD, 1.22% on VSS (limit 3%); the
                            item failed only on its stale pending row
electrical                  fail: 10 pins over the 320 ps slew limit at SS in
                            both modes, worst ``_203790_/B2`` at 413.8 ps
slack                       fail: recovery in shift mode at SS, -11.5 ps from
                            ``rst_n`` to a set pin in bank 7's coalescer
==========================  ====================================================

3. Causes and fixes
===================

The drop fell from 5.26% to 1.22% because each macro now draws the
specification's 2 or 1.5 mW alone (section 2 of the technology document).
The grid was left as it is.

The slew violators were in the flow's own report of the routed stage as
well (15 pins, up to 410 ps), where the global-route estimate had met the
limit. The new stage ``7_eco`` repairs them on the routed database (section
8.4 of the floorplan document). The flow then reads 0 violators, with setup
+5.6 ps and hold +9.7 ps as before.

The recovery miss lies on the test-mode bypass of the reset synchronizer.
With ``test_mode`` at 1, ``rst_n`` reaches every asynchronous pin directly,
and shift mode bounded that path to 714 ps from the pin. The path read
720 ps. A repair of it in the routed stage with ``test_mode`` at 1 made it
worse (741 ps in the flow) and was dropped. No flop with an asynchronous
reset is in a chain, and both reset pins are held inactive while the chains
shift, so shift mode now holds them at 1. The specification records that the
bypass is timed in neither mode, with its 720 ps.

The following lines are from the run's report.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1808 s
           fail slew/func/SS: 10 pins over; worst _203790_/B2 0.4138 ns (at most 0.32)
   FAIL  slack        47 of 48 items passed, 1823 s
           fail recovery/shift/SS: -0.011462 ns (at least 0), rst_n to banks[7].coalescer.head_read[0]$_DFFE_PP1P_/SETN
   FAIL  ir           2 of 3 items passed, 4010 s
           fail pending/*: nothing fails under the pending row lamphuna_maa:ir: remove the row
