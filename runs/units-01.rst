.. ============================================================================
.. units-01.rst : unit placement and stage margins at 667 ps
.. ============================================================================

=================================================
Run units-01: Unit Placement and Stage Margins
=================================================

1. Unit placement
=================

The plan places each coalescer at the south end of its channel beside the
crossbar, and the ingress, configuration and scanner at the west end of the
south band. Release 1.2's placer put bank 2's coalescer in the north-east
band and the other three mostly in the south band, with the control units
at the north ends of the bank 0 and bank 1 channels. These placements were
tried against the trial of run grade-01 (netlist of the 667 ps synthesis,
release 1.2's flow, global route +9.5 ps) with the unit regions of
``flow/lamphuna_maa/units.tcl``. A unit's cells are its named cells and the
logic in the input cones of its registers, found by tracing the netlist
(about 7,400 cells and 1,300 um2 a coalescer, 3,600 cells and 615 um2 for
the control units, 2,400 cells and 523 um2 for the lanes and crossbar). Each
box holds its unit at 62%.

Every run below starts from the same floorplan. A dash marks a stage that
the run did not reach. The unit picture (``make placement-image``) was read
after placement for A, B and C and at global route for the trial and D,
before the next run was set up. Power is the own power check at full load with the
workload at 667 ps, and repair cells are those of the breakdown.

=====  ==========================================  =====  ======  ======  ======  ======  =====  ===========
Run    Regions                                     Place  Tree    Global  Routed  Repair  Power  Repair
                                                   (ps)   (ps)    (ps)    (ps)    (ps)    (mW)   cells
=====  ==========================================  =====  ======  ======  ======  ======  =====  ===========
trial  none                                        +48.6  +15.0   +9.5    +5.1    +4.0    44.29  10,451
A      coalescers and control, kept                -137   -       -       -       -       -      -
B      A with the lanes, the band tiled, kept      -50.6  -154    -       -       -       -      -
C      B, taken off after global placement         +19.9  -12.5   (206)   -       -       -      -
D      control and bank 2's coalescer              -31.6  +7.1    +5.9    -       -       -      -
E      control                                     +28.5  +10.4   +12.1   +15.5   +9.5    45.42  12,478
F      bank 2's coalescer                          +54.7  +14.9   +7.8    +13.0   +9.4    43.88  11,333
=====  ==========================================  =====  ======  ======  ======  ======  =====  ===========

- A: the regions held out every other cell. The lanes and crossbar, which
  the plan puts at the middle of the south edge, were pushed up into the
  bank 1 to bank 3 channels and the pipelines into the north band (picture
  read at placement), with 20% of the die above routing capacity near bank
  1's channel. Stopped at the tree.
- B: the lanes got a region along their pins and the south band was tiled.
  Placement was as the plan draws it, but repair and clock buffers, which
  join no group, were legalized at the region edges: 212 clock nets over
  the slew aim (worst 240 ps) and -154 ps at the tree. Stopped.
- C: the regions steered global placement alone and were taken off before
  repair and legalization. The tree recovered to -12.5 ps, but the first
  global route left 206 gcells over capacity, and the stage stopped.
- D, E, F: C's method with fewer regions. The control region alone (E)
  reads best at global route and routed, but its repair added about 2,000
  cells (12,478 of the breakdown, over the 12,000 target) and its power was
  45.42 mW, over the 45.2 mW ceiling. Which nets took the added buffers
  was not traced. Bank 2's
  coalescer alone (F) lost 1.7 ps of worst slack at global route but moved
  most near-critical ends up (56 ends between 10 and 20 ps against 145, 368
  between 20 and 40 against 892) and lowered the power to 43.88 mW.

Of these, only F stayed within the release 1.3 targets, and it was taken
on to the stage margins below.

2. Stage margins
================

The drift of the trial to its sign-off slack (+10.4 ps, ``signoff run
--only slack,electrical,clocks``) and to its own routed slack (+4.0 ps)
gives the margins below by the rule of the correlation document (section 3).

================  ===========  ==============  ============  ==================
Stage             WNS (ps)     To sign-off     To routed     Margin (ps), was
================  ===========  ==============  ============  ==================
Placement         +48.6        +38.2           +44.6         45, was 40
Clock tree        +15.0        +4.6            +11.0         15
Global route      +9.5         -0.9            +5.5          10, was 5
Routed            +4.0         -6.4
Sign-off          +10.4
================  ===========  ==============  ============  ==================

With these margins and no region (M), and with the regions of E and F (EM,
FM), the flow reads as follows.

=====  ==========================  =====  ======  ======  ======  ======  =====  ===========
Run    Regions                     Place  Tree    Global  Routed  Repair  Power  Repair
                                   (ps)   (ps)    (ps)    (ps)    (ps)    (mW)   cells
=====  ==========================  =====  ======  ======  ======  ======  =====  ===========
M      none                        +64.6  +15.6   +11.8   +9.1    +8.1    44.85  11,456
EM     control                     +54.2  +14.8   +9.2    +12.5   +9.0    -      -
FM     bank 2's coalescer          +60.4  +16.1   +14.7   +17.1   +7.4    45.60  11,570
DM     control and bank 2's        +1.0   -13.2   +7.2    +17.0   +2.2    -      -
       coalescer
=====  ==========================  =====  ======  ======  ======  ======  =====  ===========

No run overflowed at global route after C. The hold slack after the repair
stage lay between +4.9 and +8.0 ps in every run that reached it. EM was not
measured for power, since E had already shown the control region's cost.

3. Choice
=========

With the margins that the drift at 667 ps calls for, bank 2's region (FM)
read 45.60 mW at full load, over the 45.2 mW ceiling, with 11,570 repair
cells and 321 shift-path hold buffers. Its combinational power rose by 1.7
mW against F, in the repair added by the larger placement and global-route
margins, where M, on the placer's own arrangement, rose by 0.6 mW against
the trial. M is therefore the flow of release 1.3: the measured margins and
no region. ``flow/lamphuna_maa/units.tcl`` keeps the units and their boxes,
found by query, so that ``make UNIT_REGIONS="coalescer_2"`` (or ``control``
and the others) repeats a trial, and the floorplan document (section 2.7)
gives the reason for each unit.

None of these layouts went through a whole sign-off run. The trial and M
were timed by ``signoff run --only slack,electrical,clocks``, and only the
trial, E, F, M and FM were measured by the own power check and the
breakdown. The differences of 2 to 4 ps between runs at global route are
within what a new draw of the placer gives, so they decided nothing alone.
The power and repair cell counts decided.
