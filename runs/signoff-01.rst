.. ============================================================================
.. signoff-01.rst : first whole sign-off run on the routed block
.. ============================================================================

=================================
signoff-01: first whole sign-off
=================================

1. Run
======

``signoff run signoff/lamphuna_maa.toml -j 4`` ran on the routed layout of
commit 039fe45 (the flow read -2.7 ps setup, 0 router violations and 0
unrouted nets) in both modes at SS, TT and FF, in 1 h 50 min. Its verdict
was FAIL: the static drop is over its limit, the record is missing, and the
pending rows of the checks that now pass had to be removed.

2. Results
==========

Every check but the drop passed, and the other items that failed were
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
slack            pass: setup +6.3 ps (func SS), hold +9.2 ps (FF)
corners          pass
electrical       pass
clocks           pass: skew 38.9 ps, port skew 12.0 ps, slew 27.7 ps
sdc, exceptions  pass
constrained      pass
power            pass (estimate: typical-only macro views and stated power)
routing          pass
drc              pass on 98 of 486 windows (the command's sample)
gatesim          pass
mutants          pass, 3 survivors listed below
ir               fail: 4.94% on VDD, 5.26% on VSS (limit 3%)
===============  ==========================================================

DRC counted 91,118 markers in 16 rules that stock ASAP7 blocks break too,
which the command does not judge, and none in any other rule. The mutant
survivors were a context macro write enable stuck at 1 in its chip enable,
the missing reset of the Gray synchronizer's first stage (which has none by
design), and one coalescer address bit.

3. Drop
=======

The worst drop lies at the NACK macro of bank 7, beside the east edge. The
run gives 253.4 mW in all, of which the macros draw 207.7 mW, because the
command adds the specification's 2 mW (1.5 mW for the single-port macro) to
the power that the kit's macro Liberty already states. The specification's
figures are meant to be the macros' whole power, so the next run gives the
command macro views without their own power, made at run time from the kit's
files, and then judges whether the grid needs more straps near the east
edge.

4. Next step
============

The layout of commit fa57e34 differs from this one only in the fitted wire
capacitance and the stage margins, and reads +5.6 ps setup in the flow. The
next run is a whole sign-off run on it, which also judges the drop and
records runs/signoff.csv. The mutant survivors get better tests then.
