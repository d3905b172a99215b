.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record of its own in this folder. The
table below gives the stage that each run reached and its main figures.
Timing before layout is the synthesis estimate, and every figure rests on the
macros' typical-only views, so all of them are estimates. A dash marks a
figure that the stage does not have.

==========  ==========  ==============  ==============  ==============  ========  =====  ===========
Run         Stage       WNS (ps)        TNS (ns)        Hold (ps)       Overflow  DRC    Area (um2)
==========  ==========  ==============  ==============  ==============  ========  =====  ===========
synth-01    synthesis   -43 (estimate)  -1,368 (ideal)  -23 (ideal)     -         -      25,132
synth-02    synthesis   -92 (estimate)  -1,521 (ideal)  -               -         -      25,475
place-01    placement   +25.7           0               -               0         -      28,585
route-01    clock tree  +10.3           0               +10.0           -         -      30,758
route-01    global      +6.3            0               +10.0           0         -      30,998
route-01    routing     +4.2            0               +9.8            -         0      30,998
route-01    sign-off    +12.2           0               +9.5            -         -      -
route-01    rerun       -2.7            -0.003          +9.5            0         0      30,998
corr-01     placement   +57.6           0               -               -         -      -
corr-01     global      +9.9            0               +10.0           0         -      -
corr-01     routing     +5.6            0               +9.7            0         0      31,085
signoff-01  sign-off    +6.3            0               +9.2            -         0      -
==========  ==========  ==============  ==============  ==============  ========  =====  ===========

Run corr-01 is the flow of commit fa57e34, with the fitted wire capacitance
and the stage margins of the correlation document. Run signoff-01 is the
first whole sign-off run, on the layout of route-01's rerun, and its record
gives the checks that finished. The area is that of the standard cells and
the 25 macros. "Ideal" figures are
timed with ideal clocks and wires by fan-out, before any buffering or repair.
