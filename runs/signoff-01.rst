.. ============================================================================
.. signoff-01.rst : first whole sign-off run on the routed block
.. ============================================================================

=================================
signoff-01: first whole sign-off
=================================

1. Run
======

``signoff run signoff/lamphuna_maa.toml -j 4`` was started on the routed
layout of commit 039fe45 (the flow read +4.2 ps setup after an earlier
routing and -2.7 ps on this one, 0 router violations, 0 unrouted nets) in
both modes at SS, TT and FF. The session ended while the run was in DRC
(49 of 98 windows done), the gate-level simulation of the final netlist and
the drop analysis, so the run has no verdict and no report.json.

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
drc              not finished; markers outside the stock set, see below
ir, gatesim      not finished
===============  ==========================================================

The DRC markers of rules that stock blocks do not break, in the windows
that finished, are listed below.

=============  =======  ==================================================
Rule           Count    Where
=============  =======  ==================================================
M4.S.2         158      beside the west macro pins, x = 10.5 um
M4.W.5         148      beside the west macro pins, x = 20.5 um
GCUT.AUX.1     108      in the south band, standard cells
M2.A.1         20       near the south-east corner
V1.M2.EN.2     17       in the east half of the field
M5.W.5         6        at one strap end
ACTIVE.S.2A    1        one cell pair
=============  =======  ==================================================

3. Cause and next step
======================

The M4 markers sit where the router reaches the register-file pins beside
their supply stripes. The flow widens the macro obstruction over the pin
span in its routing sessions, which cleared the router's own checker but
not the kit's deck. The cell-level markers (GCUT, ACTIVE) point at cell
pairs that the router's checker does not see. The next run takes the full
DRC result, places an M4 keep-out at the pin ends instead of the widened
obstruction, and repeats sign-off on the layout of fa57e34, whose fitted
wire capacitance and stage margins give +5.6 ps in the flow.
