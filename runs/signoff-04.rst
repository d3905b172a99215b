.. ============================================================================
.. signoff-04.rst : first whole sign-off run at 4 banks
.. ============================================================================

====================================
signoff-04: whole run at 4 banks
====================================

1. Run
======

A clean clone of commit afe270b ran ``make signoff SIGNOFF_FLAGS="--record
-j 4"`` with an empty build folder. Make rebuilt the technology set-up, the
netlist, the layout from floorplan to the repair stage, the GDS, the SRAM
sign-off views and the hand-off views, then ran the sign-off command in both
modes at SS, TT and FF and the own checks. The whole run took 75 minutes,
57 of them in the sign-off command. The routed layout (``final.def``
5a6f86c1ab1f) was byte for byte the one that the flow had built in the
repository before, so the committed hand-off views passed the rebuilt check.

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own checks: 10 passed, 0 failed, 0 without a limit

The clone lay outside the folder that holds the locked limits, so the lock
check had nothing to compare. It was run on its own in the repository at
the same commit (``signoff run ... --only lock``) and passed, 2 of 2 items.

2. Before and after
===================

The table compares the run with signoff-03, the last whole run at 8 banks.

================================  ======================  ======================
Figure                            signoff-03, 8 banks     signoff-04, 4 banks
================================  ======================  ======================
synthesized cells                 119,777                 65,034
placed cells without fill         -                       79,242
die                               267.84 x 179.28 um      218.592 x 149.04 um
standard-cell area                23,433 um2              12,684 um2
wire length                       1.093 m                 0.583 m
setup slack, func SS              +5.7 ps                 +17.4 ps
hold slack, FF                    +8.9 ps                 +10.2 ps
port register skew, SS            18.3 ps                 23.0 ps
clock pin slew, TT                31.2 ps                 34.2 ps
power at the workload             91.8 mW                 82.4 mW
static drop, worst rail           1.22% (VSS)             0.98% (VDD)
router violations, DRC            0, 0                    0, 0
records, contexts per cycle       4.0, 1.0                4.0, 1.0
ACK to reply                      11 cycles               11 cycles
coverage, lines and branches      100%, 97.3% (03b)       99.8%, 97.0%
mutants, all and control          28/30, 20/20 (03b)      28/30, 19/20
SLVT share (own)                  8.3%                    7.5%
idle power share (own)            13.6%                   11.4%
gated flops (own)                 94.9%                   94.1%
capacitance error (own)           9.4% (M6)               9.0% (M2)
global-route drift (own)          4.2 ps                  3.5 ps
clock-tree slew, SS (own)         161.8 ps, no limit      64.2 ps (limit 80)
flops off the scan chains         1,681 + synchronizers   21, synchronizers
================================  ======================  ======================

The power of both runs holds the macros' stated 46.0 mW, and the timing of
paths through the SRAMs rests on their typical-only views, so these figures
are estimates. The DRC deck ran on 66 of the die's 330 windows, and its
62,609 markers lie in the 16 rules that stock blocks break too.

3. Notes
========

The worst setup path at SS ends in a bank pipeline. The port registers'
skew rose with the new tree limit and the scan multiplexers in the port
paths, and stays within 35.7 ps. The three surviving mutants are listed in
the verification plan with their reasons. The clean-clone run of continuous
integration on commit 2543338 passed in 12.5 minutes, with the flow through
the repair stage, the early check, the floorplan and route checks and the
proof of the routed netlist.

The drift of this run set new stage margins (the correlation document,
section 3), and the run with them is signoff-05.
