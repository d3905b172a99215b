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

===========  ==========  ==============  ==============  ==============  ========  =====  ===========
Run          Stage       WNS (ps)        TNS (ns)        Hold (ps)       Overflow  DRC    Area (um2)
===========  ==========  ==============  ==============  ==============  ========  =====  ===========
synth-01     synthesis   -43 (estimate)  -1,368 (ideal)  -23 (ideal)     -         -      25,132
synth-02     synthesis   -92 (estimate)  -1,521 (ideal)  -               -         -      25,475
place-01     placement   +25.7           0               -               0         -      28,585
route-01     clock tree  +10.3           0               +10.0           -         -      30,758
route-01     global      +6.3            0               +10.0           0         -      30,998
route-01     routing     +4.2            0               +9.8            -         0      30,998
route-01     sign-off    +12.2           0               +9.5            -         -      -
route-01     rerun       -2.7            -0.003          +9.5            0         0      30,998
corr-01      placement   +57.6           0               -               -         -      -
corr-01      global      +9.9            0               +10.0           0         -      -
corr-01      routing     +5.6            0               +9.7            0         0      31,085
signoff-01   sign-off    +6.3            0               +9.2            -         0      -
signoff-02   sign-off    -11.5           -0.013          -               -         -      -
eco-01       repair      +5.6            0               +9.7            0         0      31,085
signoff-03   sign-off    +5.7            0               +8.9            -         0      -
synth-03     synthesis   +1 (estimate)   -               -               -         -      17,422
place-02     global      +10.0           0               +10.0           0         -      -
route-02 A   routing     +10.5           0               +9.0            -         0      20,336
route-02 A   sign-off    +18.8           0               +8.7            -         -      -
route-02 C   global      +13.9           0               +10.2           0         -      20,302
route-02 C   routing     +11.3           0               +10.4           -         0      20,303
signoff-04   sign-off    +17.4           0               +10.2           -         0      -
signoff-05   routing     +14.6           0               +10.1           -         0      20,387
signoff-05   sign-off    +18.3           0               +10.0           -         0      -
signoff-06   routing     +13.3           0               +10.3           -         0      20,477
signoff-06   sign-off    +17.4           0               +10.1           -         0      -
signoff-07   sign-off    +17.4           0               +10.1           -         0      -
signoff-07   metal ECO   +6.4            0               +10.3           -         0      20,477
signoff-07   sign-off    +14.7           0               +10.1           -         0      -
recovery-01  base        +12.6           0               +10.4           0         0      20,302
recovery-01  H2          +8.2            0               +5.2            0         0      20,039
signoff-08   sign-off    +13.6           0               +4.5            -         0      -
signoff-09   sign-off    +13.6           0               +4.5            -         0      -
grade-01     global      +9.5            0               -0.0            0         -      20,201
grade-01     repair      +4.0            0               +5.2            -         0      20,202
grade-01     sign-off    +10.4           0               +2.8            -         -      -
units-01 M   global      +11.8           0               +6.9            0         -      20,287
units-01 M   repair      +8.1            0               +8.0            -         0      20,287
units-01 M   sign-off    +10.7           0               +7.2            -         -      -
signoff-10   sign-off    +10.7           0               +7.2            -         0      -
signoff-11   sign-off    +10.7           0               +7.2            -         0      -
portrait-01  global      +12.2           0               +7.5            0         -      20,208
portrait-01  routing     -               -               -               -         18     -
portrait-02  N global    +10.0           0               +0.6            0         -      20,243
portrait-02  N repair    +5.5            0               +6.7            -         0      20,243
portrait-02  N sign-off  +10.0           0               +5.3            -         -      -
portrait-02  A global    +15.0           0               +0.2            0         -      20,302
portrait-02  A repair    +8.6            0               +5.6            -         0      20,303
signoff-12   sign-off    +10.7           0               +7.2            -         0      -
signoff-12   portrait    +8.2            0               +5.3            -         0      -
signoff-13   sign-off    +10.7           0               +7.2            -         0      -
signoff-13   portrait    +8.2            0               +5.3            -         0      -
compact-01   global      +10.2           0               +0.9            0         -      20,308
compact-01   routing     -               -               -               -         16     -
compact-02   N global    +10.0           0               +5.7            0         -      20,188
compact-02   N repair    +11.0           0               +6.0            -         0      20,188
compact-02   N sign-off  +6.0            0               +6.0            -         -      -
signoff-14   sign-off    +10.7           0               +7.2            -         0      -
signoff-14   portrait    +8.2            0               +5.3            -         0      -
signoff-14   compact     +6.0            0               +6.0            -         0      -
signoff-15   sign-off    +10.7           0               +7.2            -         0      -
signoff-15   portrait    +8.2            0               +5.3            -         0      -
signoff-15   compact     +6.0            0               +6.0            -         0      -
signoff-16   sign-off    +10.7           0               +7.2            -         0      -
signoff-16   portrait    +8.2            0               +5.3            -         0      -
signoff-16   compact     +6.0            0               +6.0            -         0      -
relief-01    synth T1    -42 (estimate)  -               -               -         -      17,749
relief-01 L  repair T1   -0.3            -               +5.6            -         0      -
relief-01 P  repair T1   +3.5            0               +5.2            -         0      -
relief-01    synth T3    0 (estimate)    -               -               -         -      17,751
relief-01 L  repair T3   +10.3           0               +5.0            -         0      -
relief-01 L  signoff T3  +11.2           0               +3.5            -         -      -
relief-01 P  repair T3   +6.3            0               +5.2            -         0      -
relief-01 P  signoff T3  +9.5            0               +4.6            -         -      -
relief-01 C  repair T3   +10.9           0               +5.2            -         0      -
relief-01 C  signoff T3  +11.2           0               +4.4            -         -      -
===========  ==========  ==============  ==============  ==============  ========  =====  ===========

Run corr-01 is the flow of commit fa57e34, with the fitted wire capacitance
and the stage margins of the correlation document. Run signoff-01 is the
first whole sign-off run, on the layout of route-01's rerun, and its record
gives the checks that finished. Run signoff-02 ran on the layout of corr-01
and was stopped after its drop analysis. Its setup figure is the shift-mode
recovery miss of its record. Run eco-01 is the repair stage on that layout
(commit 6653a82), and signoff-03 is the recorded whole run on it, which gave
SIGNOFF PASS. The area is that of the standard cells and
the 25 macros. "Ideal" figures are
timed with ideal clocks and wires by fan-out, before any buffering or repair.

Runs from synth-03 on are at 4 banks, and those before it at 8. Run
place-02 is the chosen floorplan of the trials that the floorplan document
lists, on the netlist of commit 5313666. Run signoff-06 is the release run, with
the spare cells, the refitted wire capacitance and the tighter clock skew
bound, from a clean clone of commit e2fda4b. Run signoff-07 rebuilt that
layout exactly from a clean clone of commit 050eb8a (its first rows, the
configuration of release 1.0) and made the metal-only ECO of release 1.1 on
it (the metal ECO row, timed by the stage itself, and the last row, the
configuration of the ECO). The ECO adds no cell, so its area is that of
release 1.0.

Run rebuild-01 rebuilt releases 1.0 and 1.1 exactly from a clean clone of
commit 050eb8a (``make eco``, no sign-off). Run recovery-01 holds the
release 1.2 flow trials. Its base row is release 1.1's netlist through
release 1.0's scripts, and its H2 row the flow of release 1.2 (final.def
770b0faa09cf), both at the routed and repaired stage. Run signoff-08 is the
whole sign-off run of release 1.2 on that layout, from a clean clone of
commit e1b2d3a, and signoff-09 its release run, from a clean clone of
commit 51fe397, which adds signoff-08's records to the same sources.

Runs from grade-01 on are at the 1.5 GHz grade (667 ps). Run grade-01 is
the trial that sized it: a new synthesis at 667 ps through release 1.2's
flow (final.def bbd3e911e896), timed by ``signoff run --only
slack,electrical,clocks``. Run units-01 holds the unit placement trials and
its M rows the flow of release 1.3 (final.def bbff3760883b), timed by
``signoff run --only slack,electrical``. Run signoff-10 is the whole
sign-off run of release 1.3 on that layout, from a clean clone of commit
58169f9, and signoff-11 its release run, from a clean clone of commit
11bc5bc, which adds signoff-10's records to the same sources.

Runs from portrait-01 on build the portrait outline of release 1.4 from
release 1.3's netlist. Run portrait-01 is the trial through global route,
whose detailed routing failed where the tiers met. Run portrait-02 holds the
tier gap (N, timed by ``signoff run --only slack,electrical,clocks``) and
the unit region trials, of which A is the portrait of release 1.4
(final.def 7543c615391d). Run signoff-12 is the whole sign-off run of release
1.4 with both outlines side by side, from a clean clone of commit f5dbe22:
its first row is the landscape (final.def bbff3760883b) and its second the
portrait (final.def 7543c615391d). Run signoff-13 holds the release runs
of both outlines, from a clean clone of commit 5491a46, which adds
signoff-12's records to the same sources.

Runs from compact-01 on build the compact outline of release 1.5 from
release 1.3's netlist. Run compact-01 is the trial through detailed
routing, whose routing left faults at set 1's context data macros. Run
compact-02 holds the stack gap, the setup repair after the routed layout's
electrical repair and the unit region trials, of which N (no region) is
the compact of release 1.5 (final.def 3c827d38bcd5), timed by ``signoff
run --only slack,electrical,clocks``. Run signoff-14 is the whole sign-off
run of release 1.5 with the three outlines, from a clean clone of commit
028f77f, and signoff-15 holds their release runs, from a clean clone of
commit 783a6d5, which adds signoff-14's records to the same sources.

Run signoff-16 repeats the whole run of the three outlines of release 1.5
with the testbench runs of records that do not merge, from a clean clone
of commit 6167d3c, and records their figures. Run relief-01 is a trial of a
relief slot rule for records that do not
merge (``runs/relief-01.patch``), on a new netlist in all three outlines:
L, P and C are the landscape, portrait and compact, T1 and T3 the first and
the last netlist of its section 3, and its sign-off rows the timing check
alone, func mode. It met the stated throughput and missed the power
ceiling, so it was not kept.

``runs/signoff.csv`` holds the main figures of the last recorded whole run of
each configuration, by its name.
It is generated by the sign-off command (``make signoff
SIGNOFF_FLAGS=--record``), which compares every later run against it.
