.. ============================================================================
.. signoff-01.rst : first whole sign-off run on the routed block
.. ============================================================================

=================================
signoff-01: first whole sign-off
=================================

1. Run
======

``signoff run signoff/lamphuna_maa.toml -j 4`` was started on the routed
layout of commit 039fe45 (the flow read -2.7 ps setup, 0 router violations
and 0 unrouted nets) in both modes at SS, TT and FF. The session ended while
the run was in the drop analysis, so the run has no verdict and no
report.json.

2. Results
==========

Every check that finished passed, and the only items that failed were
pending rows that had nothing left under them. The checks are listed below.

===============  ==========================================================
Check            Outcome
===============  ==========================================================
lock, design     pass
size             pass
bench, coverage  pass (16 of 16 and 3 of 3 items)
equiv, rtl       pass, compared with scan_en at 0
structure        pass
crossings        pass in func; shift is not searched
placement, grid  pass
macros           pass
antenna          pass (the kit has no antenna rules)
parasitics       pass
slack            pass, 48 items in func and shift at SS, TT and FF
corners          pass
electrical       pass
clocks           pass
sdc, exceptions  pass
constrained      pass
power            pass (estimate: typical-only macro views and stated power)
routing          pass
drc              pass on 98 of 486 windows (the command's sample)
gatesim          pass
mutants          pass, 3 survivors listed below
ir               not finished
===============  ==========================================================

DRC counted 91,118 markers in 16 rules that stock ASAP7 blocks break too,
which the command does not judge, and none in any other rule. The mutant
survivors were a context macro write enable stuck at 1 in its chip enable,
the missing reset of the Gray synchronizer's first stage (which has none by
design), and one coalescer address bit.

3. Next step
============

The layout of commit fa57e34 differs from this one only in the fitted wire
capacitance and the stage margins, and reads +5.6 ps setup in the flow. The
next run is a whole sign-off run on it, which also judges the drop and
records runs/signoff.csv. The mutant survivors get better tests then.
