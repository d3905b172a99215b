.. ============================================================================
.. correlation.rst : wire RC correlation and stage setup margins
.. ============================================================================

=======================================
Lamphuna-MAA Correlation and Margins
=======================================

1. Wire Estimates
=================

Placement and global routing time the block on estimated wires. Placement
takes each net's Steiner length at one resistance and capacitance per micron
(``set_wire_rc -signal``), and global routing takes the length that its
routes lay on each layer at that layer's values (``set_layer_rc``). Sign-off
extracts the routed wires with the kit's RC rules instead. Clock nets are
estimated at the M5 values, because the tree is routed on M5 and above.

The flow reads the kit's values and then replaces the layer capacitance with
the values fitted in section 2, refitted on the 4-bank layout in section 4.4
(``wire_layer_rc`` in the block settings). The values in use are listed
below, in the Liberty units of the kit.

=======  ===================  ==============  ================
Layer    R (kohm/um)          C kit (fF/um)   C in use (fF/um)
=======  ===================  ==============  ================
M2       4.62e-02             0.1845          0.1646
M3       3.63e-02             0.1540          0.1421
M4       2.03e-02             0.1894          0.1671
M5       1.93e-02             0.1716          0.1587
M6       1.19e-02             0.1761          0.1578
M7       1.25e-02             0.1470          0.1525
Signal   3.23e-02             0.1733          0.1733
=======  ===================  ==============  ================

2. Capacitance Correlation
==========================

2.1 Method
----------

``make own-correlation`` extracts the final layout as sign-off does
(``scripts/extract.tcl`` with the kit's rules) and compares two estimates of
the same nets with it. The placement estimate is made on the final layout
with the flow's wire values. The global-route estimate is the one that the
flow's global-route stage writes for its own routes after repair
(``reports/5_global_route.spef``), together with the length of each net on
each layer (``reports/5_global_route.length.txt``). Every net whose routed
wire is longer than 20 um is assigned to the layer that holds most of that
wire. For each layer, the summed estimate of its nets must lie within the
specification's 10% of their summed extracted capacitance, for both
estimates. A layer with fewer than 50 such nets is reported but not judged.

The same nets give the values that would make the global-route estimate
agree. Note that the estimate of a net is not its route length times the
layer value, since the estimator splits wires and vias its own way (on the
run below it is 0.90 of that product, and 0.61 to 1.09 of it by layer). The
extracted and the estimated totals of each net are therefore both fitted
against the net's route length on each layer by least squares, and the
value in use is scaled by the ratio of the two fits. These values are
written as a ``wire_layer_rc`` list to
``build/own_checks/correlation/layer_rc.tcl``.

2.2 Kit Values
--------------

The first measurement was made on the flow's final layout (``final.def``
with content hash ``03e576c04147``) with the kit's values. Its global-route
estimate was written by rerunning the global-route stage from that run's
``4_cts.odb`` with the stage script above, which reproduced the run's
global-route setup slack (+3.7 ps). Of its nets, 15,829 are longer than
20 um. The errors of the two estimates are listed below.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       455     2,099.6          -0.1%              +15.9%
M3       3,117   17,244.5         +5.3%              +12.0%
M4       3,857   25,057.9         -1.0%              +10.2%
M5       3,348   22,077.1         +3.5%              +2.9%
M6       3,792   34,948.3         -8.5%              +7.7%
M7       1,260   12,610.6         +4.2%              +2.6%
=======  ======  ===============  =================  ====================

The global-route estimate misses the limit on M2, M3 and M4, and is high
on every layer. Its routes are 18% longer in all than the routed wires of
the same nets, and the kit's capacitance does not allow for that. The
placement estimate meets the limit, with M6 closest at -8.5%.

2.3 Fitted Values
-----------------

The fit to the run above gives the capacitance in use in section 1. The
kit's resistance is kept. The fit lowered it by 6% on M6 and by 67% on M2,
but the global routes lay their length differently from the router (36%
more on M2, 51% more on M3 and 31% less on M5, for 18% more in all), and a
fitted resistance takes that up instead of describing the metal. Long
routed nets on M5 and M7 extract at about 19 and 13 ohm/um, close to the
kit's values. With the fitted capacitance, the estimate of the
global-route stage, rerun once more from the same ``4_cts.odb``, compares
with the same extraction as listed below.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       454     2,094.5          -0.1%              +6.3%
M3       3,113   17,225.2         +5.3%              +4.1%
M4       3,854   25,041.5         -1.0%              +0.7%
M5       3,344   22,053.3         +3.5%              -2.7%
M6       3,784   34,852.0         -8.5%              -2.3%
M7       1,250   12,507.9         +4.1%              -5.3%
=======  ======  ===============  =================  ====================

2.4 Flow Run with Fitted Values
-------------------------------

The flow was run again from placement to routing with the fitted
capacitance and the margins of section 3 (``6_route.def`` with content hash
``c95398629365``), and that layout was extracted as sign-off does. Of its
nets, 15,907 are longer than 20 um. The errors are listed below.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       352     1,691.1          -1.1%              +6.0%
M3       3,094   17,310.8         +4.6%              +4.4%
M4       3,838   25,094.1         -1.1%              +1.4%
M5       3,511   23,299.0         +2.3%              -2.2%
M6       3,811   35,763.8         -9.4%              -0.9%
M7       1,301   12,956.6         +2.0%              -1.0%
=======  ======  ===============  =================  ====================

Both estimates meet the limit on every layer. The global-route estimate is
within 6.0%, and a fit to this run moves no layer value by more than 3%.
The placement estimate on M6 is the closest to the limit (-9.4%), because
its single signal value lies below the M6 capacitance. The signal value is
left as it is, since the value fitted to this run (0.1764 fF/um, 1.8%
higher) would shift every layer by the same amount.

3. Stage Setup Margins
======================

Each stage repairs setup against its own estimate, with a margin that covers
the optimism of that estimate. The drift of a stage is its worst setup
slack less the sign-off setup slack, and less the routed slack of the
flow's own extraction. A stage's margin is the larger drift rounded up to
5 ps, and never less than zero. The routed figure is taken as well, because
the route stage's own check reads it and it has read 8 to 9 ps below the
sign-off figure on both layouts measured so far (+4.2 against +12.2 ps on
an earlier layout). The global-route slack must lie within the
specification's 25 ps of the sign-off slack.

``make own-drift`` reads the stage reports and the sign-off slack from the
sign-off report. ``scripts/route_drift.py --routed`` adds the routed stage
report as the second reference.

The drift on ``final.def`` ``03e576c04147`` is listed below. It was measured
with the kit's wire values and the earlier margins (0, 10 and 5 ps). The
sign-off slack is the worst path of the sign-off run's own func SS setup
report on that layout, since no sign-off report has been written for it
yet.

================  ===========  ==============  ============  ===========
Stage             WNS (ps)     To sign-off     To routed     Margin (ps)
================  ===========  ==============  ============  ===========
Placement         +25.1        +18.8           +27.8         30
Clock tree        +12.8        +6.5            +15.5         20
Global route      +3.7         -2.6            +6.4          10
Routed            -2.7         -9.0
Sign-off          +6.3
================  ===========  ==============  ============  ===========

The margins are set as ``place_setup_margin``, ``cts_setup_margin`` and
``route_setup_margin`` in the block settings. The clock tree and
global-route margins also bound the setup slack that hold repair may spend
in those stages.

The flow was then run again from placement to routing with the fitted
capacitance and these margins, from the ``2_pdn.odb`` of the same run. It
routed with no open net and no router marker, in 0.3% more cell area. The
drift of that run is listed below. No sign-off run has read it, so its
drift is given to the routed figure alone.

================  ===========  ============  =================
Stage             WNS (ps)     To routed     Margin in use (ps)
================  ===========  ============  =================
Placement         +57.6        +52.5         30
Clock tree        +20.1        +15.0         20
Global route      +9.9         +4.8          10
Routed            +5.1
================  ===========  ============  =================

The routed slack rose from -2.7 to +5.1 ps by the flow's extraction, and
the global-route slack lies 4.8 ps above it. The clock tree and
global-route drifts stay within their margins. Placement repair overshoots
its margin by 25 to 28 ps on both runs, so its drift grew with the margin.
Its margin is left at 30 ps, because the stages after it repair the paths
that it leaves short.

4. The 4-Bank Block
===================

4.1 Capacitance
---------------

``make own-correlation`` ran on the 4-bank layout of signoff-04
(``final.def`` with content hash ``5a6f86c1ab1f``), with the fitted
capacitance of section 1 and the same method. Its errors are listed below.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       146     658.2            +8.1%              +9.0%
M3       1,732   9,881.6          +6.5%              +6.0%
M4       2,315   14,340.3         +1.0%              +2.4%
M5       1,902   12,293.4         +5.1%              -2.8%
M6       2,575   21,981.7         -4.2%              +1.8%
M7       549     5,069.8          +7.1%              +0.8%
=======  ======  ===============  =================  ====================

Both estimates meet the limit on every layer, the worst being M2 at +9.0%.
A fit to this run would lower the M2 capacitance by 10%, to 0.1557 fF/um,
and move no other layer by more than 2.5%. M2 carries the fewest long nets
(146), since the short block leaves less M2 over 20 um than the 8-bank one
did, so the values in use are kept.

4.2 Stage Margins
-----------------

``make own-drift`` on the same run read the stage reports against the
sign-off setup slack (+17.4 ps at func SS), and ``scripts/route_drift.py
--routed`` against the flow's own routed slack (+11.3 ps). The rule of
section 3 then gives the margins below.

================  ===========  ==============  ============  =====================
Stage             WNS (ps)     To sign-off     To routed     Margin (ps), was
================  ===========  ==============  ============  =====================
Placement         +50.2        +32.8           +38.9         40, was 30
Clock tree        +25.3        +7.9            +14.0         15, was 20
Global route      +13.9        -3.5            +2.6          5, was 10
Routed            +11.3        -6.1
Sign-off          +17.4
================  ===========  ==============  ============  =====================

The global-route slack lies 3.5 ps from the sign-off slack, against the
specification's 25 ps. The margins were set in the block settings and the
block was laid out again, which is run signoff-05.

4.3 Final Run
-------------

The layout of signoff-05 (``final.def`` with content hash ``d13053f7cba9``)
is the final one. Its capacitance errors are listed below.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       183     793.0            +6.1%              +9.5%
M3       1,633   9,262.7          +5.3%              +4.9%
M4       2,322   14,284.8         +0.8%              +2.0%
M5       1,929   12,651.7         +3.7%              -3.2%
M6       2,589   22,183.9         -5.3%              +1.8%
M7       554     5,135.5          +8.1%              +0.9%
=======  ======  ===============  =================  ====================

Every layer meets the limit, and M2 is again the closest, at +9.5%. Its
drift with the new margins is listed below, against the sign-off setup
slack (+18.3 ps) and the flow's routed slack (+14.6 ps).

================  ===========  ==============  ============  =================
Stage             WNS (ps)     To sign-off     To routed     Margin in use (ps)
================  ===========  ==============  ============  =================
Placement         +70.5        +52.2           +55.9         40
Clock tree        +16.8        -1.5            +2.2          15
Global route      +10.9        -7.4            -3.7          5
Routed            +14.6        -3.7
Sign-off          +18.3
================  ===========  ==============  ============  =================

The global-route slack lies 7.4 ps from the sign-off slack (limit 25 ps).
The clock tree and global-route margins now cover their drift with room to
spare. The placement drift grew with its margin again, because placement
repair ends 20 to 31 ps above its margin (+50.2 ps at 30, +70.5 ps at 40),
so a margin set from that drift would only chase the overshoot. The margins are therefore left at 40, 15 and 5 ps, and the
routed slack rose from +11.3 to +14.6 ps and the sign-off slack from +17.4
to +18.3 ps with them.

4.4 Release Layout
------------------

The spare cells of the release moved the layout (``final.def``
e2d3e9994493), and on it the global-route estimate of the M2 nets read
+11.5% against extraction, over the limit, with the values fitted on the
8-bank layout. M2 has the fewest long nets of any layer (208 there), and its
error had grown from +9.0% to +9.5% over the two runs before. The
capacitance was therefore refitted by the method of section 2.3 to that
layout's extraction, as listed below. The resistance stays the kit's.

=======  ===================  ===================
Layer    C before (fF/um)     C refitted (fF/um)
=======  ===================  ===================
M2       0.1740               0.1646
M3       0.1464               0.1421
M4       0.1662               0.1671
M5       0.1610               0.1587
M6       0.1618               0.1578
M7       0.1514               0.1525
=======  ===================  ===================

The release layout (``final.def`` 359bf40afb02) was laid out with these
values and with the clock tree's skew bound at 20 ps. The own correlation
check of signoff-06 gives the errors below on it.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       234     972.4            +7.6%              +6.9%
M3       1,675   9,147.1          +6.0%              +3.0%
M4       2,258   13,690.8         +1.4%              +1.2%
M5       1,982   12,450.6         +5.5%              -2.7%
M6       2,610   22,138.2         -4.8%              +0.1%
M7       602     5,441.2          +6.9%              +0.2%
=======  ======  ===============  =================  ====================

Every layer meets the limit, and the worst is M2 at +7.6% in placement. Its
drift against the sign-off setup slack of signoff-06 (+17.4 ps at func SS)
and the flow's routed slack (+13.3 ps) is listed below.

================  ===========  ==============  ============  =================
Stage             WNS (ps)     To sign-off     To routed     Margin in use (ps)
================  ===========  ==============  ============  =================
Placement         +60.5        +43.1           +47.2         40
Clock tree        +18.7        +1.3            +5.4          15
Global route      +11.1        -6.3            -2.2          5
Routed            +13.3        -4.1
Sign-off          +17.4
================  ===========  ==============  ============  =================

The global-route slack lies 6.3 ps from the sign-off slack (limit 25 ps).
The clock tree and global-route margins still cover their drift, and the
placement drift is again the overshoot of placement repair that section
4.3 describes, so the margins stay at 40, 15 and 5 ps.


5. Release 1.3 at 667 ps
========================

5.1 Stage Margins
-----------------

The margins were taken again at 667 ps, by the rule of section 3, from the
trial of run grade-01: the 667 ps netlist laid out with release 1.2's
margins (40, 15 and 5 ps), against the sign-off setup slack of that layout
(+10.4 ps at func SS) and the flow's own routed slack (+4.0 ps).

================  ===========  ==============  ============  ==================
Stage             WNS (ps)     To sign-off     To routed     Margin (ps), was
================  ===========  ==============  ============  ==================
Placement         +48.6        +38.2           +44.6         45, was 40
Clock tree        +15.0        +4.6            +11.0         15
Global route      +9.5         -0.9            +5.5          10, was 5
Routed            +4.0         -6.4
Sign-off          +10.4
================  ===========  ==============  ============  ==================

The margins were set as the rule gives them. The routed figure decides
each, since the flow's routed slack read 6.4 ps below sign-off at 667 ps.

5.2 Final Run
-------------

The layout of release 1.3 (``final.def`` bbff3760883b) was laid out with
these margins and the capacitance of section 4.4, which this layout does
not call to refit. Its errors are listed below (``make own-correlation``).

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       289     1,360.2          +3.0%              +5.5%
M3       1,798   9,857.1          +5.4%              +2.6%
M4       2,233   13,929.5         +0.3%              +1.0%
M5       1,959   12,254.3         +7.5%              -1.1%
M6       2,427   19,954.5         -1.7%              +0.6%
M7       761     6,459.3          +8.6%              +1.3%
=======  ======  ===============  =================  ====================

Every layer meets the limit, and the worst is M7 at +8.6% in placement. A
fit to this layout would move no layer's capacitance by more than 4%. The
drift of the final run against the sign-off setup slack of signoff-10
(+10.7 ps at func SS) and the flow's routed slack (+8.1 ps) is listed
below.

================  ===========  ==============  ============  =================
Stage             WNS (ps)     To sign-off     To routed     Margin in use (ps)
================  ===========  ==============  ============  =================
Placement         +64.6        +53.9           +56.5         45
Clock tree        +15.6        +4.9            +7.5          15
Global route      +11.8        +1.1            +3.7          10
Routed            +8.1         -2.6
Sign-off          +10.7
================  ===========  ==============  ============  =================

The global-route slack lies 1.1 ps from the sign-off slack (limit 25 ps).
The clock tree and global-route margins cover their drift. The placement
drift is again the overshoot of placement repair (section 4.3), which ends
about 20 ps above its margin, so it is not chased further.

6. Portrait Outline
===================

6.1 Stage Margins
-----------------

The margins were taken again on the portrait, by the rule of section 3,
from run N of portrait-02: release 1.3's netlist in the portrait with the
tier gap, no unit region and release 1.3's margins (45, 15 and 10 ps),
against its sign-off setup slack (+10.0 ps at func SS) and the flow's own
routed slack (+5.4 ps).

================  ===========  ==============  ============  ==================
Stage             WNS (ps)     To sign-off     To routed     Rule gives (ps)
================  ===========  ==============  ============  ==================
Placement         +52.1        +42.1           +46.7         50
Clock tree        +15.0        +5.0            +9.6          10
Global route      +10.0        0.0             +4.6          5
Routed            +5.4         -4.6
Sign-off          +10.0
================  ===========  ==============  ============  ==================

The portrait keeps release 1.3's margins of 45, 15 and 10 ps. The clock
tree and global-route margins already cover what the rule gives. The
placement figure is again the overshoot of placement repair, which ended
7 ps above its 45 ps margin, as section 4.3 describes for the landscape, so
a margin of 50 ps would only set placement repair a higher aim and buy
buffers and power that the later stages do not need.

6.2 Release Layout
------------------

The portrait of release 1.4 (``final.def`` 7543c615391d) was laid out with
these margins and the capacitance of section 4.4. Its errors are listed
below (own check of signoff-12).

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       144     709.3            +4.2%              +4.7%
M3       2,144   13,209.0         +3.5%              +2.8%
M4       1,865   11,776.4         +1.8%              +1.4%
M5       2,444   17,457.0         +1.2%              -3.3%
M6       2,134   18,597.3         -1.3%              -1.7%
M7       1,012   10,006.2         +4.9%              +1.9%
=======  ======  ===============  =================  ====================

Every layer meets the limit, and the worst is M7 at +4.9% in placement, so
the landscape's fitted capacitance serves the portrait. The drift against
the sign-off setup slack of signoff-12 (+8.2 ps at func SS) and the flow's
routed slack (+13.8 ps before repair, +8.6 ps after) is listed below.

================  ===========  ==============  =================
Stage             WNS (ps)     To sign-off     Margin in use (ps)
================  ===========  ==============  =================
Placement         +48.5        +40.3           45
Clock tree        +12.6        +4.4            15
Global route      +15.0        +6.8            10
Routed, repaired  +8.6         +0.4
Sign-off          +8.2
================  ===========  ==============  =================

The global-route slack lies 6.8 ps above the sign-off slack (limit 25 ps).
Threshold recovery on the routed layout spends slack down to its 12 ps
margin, so the routed slack before recovery (+13.8 ps) is not a drift of
the estimate.

7. Compact Outline
==================

7.1 Stage Margins
-----------------

The margins were taken again on the compact, by the rule of section 3,
from run N of compact-02: release 1.3's netlist in the compact with the
stack gap, the routed setup repair, no unit region and release 1.3's
margins (45, 15 and 10 ps), against its sign-off setup slack (+6.0 ps at
func SS, ``signoff run --only slack,electrical,clocks``) and the flow's own
routed slack (+12.0 ps).

================  ===========  ==============  ============  ==================
Stage             WNS (ps)     To sign-off     To routed     Rule gives (ps)
================  ===========  ==============  ============  ==================
Placement         +60.4        +54.4           +48.4         55
Clock tree        +18.5        +12.5           +6.5          15
Global route      +10.0        +4.0            -2.0          5
Routed            +12.0        +6.0
Sign-off          +6.0
================  ===========  ==============  ============  ==================

The compact keeps release 1.3's margins of 45, 15 and 10 ps. The clock
tree and global-route margins cover what the rule gives. The placement
figure is the overshoot of placement repair, which ended 15 ps above its
45 ps margin, as in the landscape and the portrait. Unlike those two, the
compact's routed stage reads 6.0 ps above sign-off. The sign-off run's worst
end is a lane input port into its port register (``lane2_data[24]``,
+6.0 ps), and the next four are reads of bank 0's pending macro (+7.9 to
+9.2 ps). Every other end lies above +31 ps at sign-off, so the routed
stage's own margin of 12 ps in the threshold recovery covers the drift.

7.2 Release Layout
------------------

The compact of release 1.5 (``final.def`` 3c827d38bcd5) was laid out with
these margins and the capacitance of section 4.4. Its errors are listed
below (own check on the layout of run N, which the release runs rebuild to
the byte).

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       257     1,107.2          +3.9%              +6.3%
M3       1,861   10,724.1         +5.1%              +3.0%
M4       1,804   11,327.8         -1.8%              +0.1%
M5       2,241   16,551.5         +0.6%              -3.4%
M6       2,276   19,376.4         -4.3%              -0.2%
M7       910     10,620.6         -0.6%              -2.4%
=======  ======  ===============  =================  ====================

Every layer meets the limit, and the worst is M2 at +6.3% at global route,
so the landscape's fitted capacitance serves the compact too. The global
route's slack lies 4.0 ps above the sign-off slack (limit 25 ps).
