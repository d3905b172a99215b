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
(``set_wire_rc``), and global routing takes the length that its routes lay on
each layer at that layer's values (``set_layer_rc``). Sign-off extracts the
routed wires with the kit's RC rules instead. The flow starts from the kit's
values below, with clock nets estimated at the M5 values because the tree is
routed on M5 and above.

The kit's layer values in use are listed below, in the Liberty units of the
kit.

=======  ===================  ====================
Layer    R (kohm/um)          C (fF/um)
=======  ===================  ====================
M2       4.62e-02             0.1845
M3       3.63e-02             0.1540
M4       2.03e-02             0.1894
M5       1.93e-02             0.1716
M6       1.19e-02             0.1761
M7       1.25e-02             0.1470
Signal   3.23e-02             0.1733
=======  ===================  ====================

2. Capacitance Correlation
==========================

``make own-correlation`` extracts the final layout as sign-off does and
estimates the same nets in one session, once from placement and once from a
fresh global route with the flow's layer adjustments. Every net whose routed
wire is longer than 20 um is assigned to the layer that holds most of that
wire. For each layer, the summed estimate of its nets must lie within the
specification's 10% of their summed extracted capacitance, for both
estimates. A layer with fewer than 50 such nets is reported but not judged.

The same nets give the values that would make the estimates agree. A
least-squares fit of each net's extracted capacitance, and of its extracted
resistance, against its global-route length on each layer gives one value
per layer. The signal value is the one in use, scaled by the ratio of the
extracted to the placement-estimated totals. They are written as
``set_layer_rc`` and ``set_wire_rc -signal`` lines to
``build/own_checks/correlation/layer_rc.tcl``, from where they can be copied
into the flow's settings.

The figures below come from the first final layout of this checkout
(``final.def`` with content hash ``3062a0c621f1``, the flow run that first
reached the finish stage, routed without router markers). Of its nets,
15,870 are longer than 20 um.

=======  ======  ===============  =================  ====================
Layer    Nets    Extracted (fF)   Placement error    Global-route error
=======  ======  ===============  =================  ====================
M2       442     2,100.3          -1.0%              +21.7%
M3       3,104   17,338.1         +4.4%              +23.8%
M4       3,857   25,095.0         -0.7%              +12.0%
M5       3,388   22,468.6         +3.9%              +8.3%
M6       3,826   35,213.8         -9.2%              +3.7%
M7       1,253   12,129.1         +4.8%              +8.9%
=======  ======  ===============  =================  ====================

The placement estimate meets the limit on every layer, with M6 closest at
-9.2%. The global-route estimate misses it on M2, M3 and M4. Note that this
estimate comes from the timer's own global router, run on the final
placement, and not from the flow's router. The two assign layers
differently, as the lengths below show, and the fresh global routes are 18%
longer in all. The global-route figures are therefore not yet those of the
flow's estimate. ``correlate_rc.py`` takes the flow's own estimate with
``--flow-routes`` once the global-route stage writes it (the SPEF of
``estimate_parasitics -global_routing -spef_file`` and the file of
``report_wire_length -global_route``).

The lengths of these nets by layer are listed below, in um.

=======  ===========  ===============
Layer    Routed       Global routes
=======  ===========  ===============
M2       57,122       184,288
M3       110,107      247,920
M4       155,412      160,568
M5       137,506      111,218
M6       152,229      81,975
M7       67,798       13,587
=======  ===========  ===============

The values fitted to the same nets are listed below against those in use,
in fF and ohm per micron.

=======  ===========  ==========  ===========  ==========
Layer    C fitted     C in use    R fitted     R in use
=======  ===========  ==========  ===========  ==========
M2       0.1094       0.1845      18.61        46.23
M3       0.1332       0.1540      18.71        36.33
M4       0.1689       0.1894      14.81        20.31
M5       0.1330       0.1716      14.45        19.30
M6       0.1966       0.1761      14.30        11.86
M7       0.1354       0.1470      12.16        12.53
Signal   0.1752       0.1733      19.14        32.32
=======  ===========  ==========  ===========  ==========

The layer values rest on the fresh global routes above, so they are not
taken into the flow. The signal capacitance agrees with the one in use
within 1.1%. The extracted resistance is 41% below the signal value in use,
which makes the placement estimate pessimistic on delay.

3. Stage Setup Margins
======================

Each stage repairs setup against its own estimate, with a margin that covers
the drift of that estimate to sign-off. ``make own-drift`` reads the worst
setup slack of the placement, clock tree and global-route reports and the
sign-off setup slack, and takes each stage's drift as its slack less the
sign-off slack. A stage's margin is its drift rounded up to 5 ps, and never
less than zero. The global-route slack must lie within the specification's
25 ps of the sign-off slack.

The margins in use and the drift measured are listed below. The stage
slacks are those of the final layout above. No sign-off run has written a
report for it yet, so the drift is not measured.

================  ============  ===========  ===========  ======================
Stage             Margin (ps)   WNS (ps)     Drift (ps)   Setting
================  ============  ===========  ===========  ======================
Placement         0             +23.5        not yet      ``place_setup_margin``
Clock tree        10            +1.0         not yet      ``cts_setup_margin``
Global route      5             +0.5         not yet      ``route_setup_margin``
================  ============  ===========  ===========  ======================
