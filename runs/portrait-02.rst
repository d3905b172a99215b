.. ============================================================================
.. portrait-02.rst : portrait tier gap and unit placement
.. ============================================================================

===================================================
Run portrait-02: Portrait Tier Gap and Unit Regions
===================================================

1. Tier gap
===========

Run portrait-01 could not be routed where the tiers meet (18 router faults
on M4 at y 109.4 um). The upper tier now stands 0.288 um above the lower
one (``macro_tier_gap``), enough for the router to reach the lowest pins of
the upper pending macros, and the field runs from y 20.406 to 198.336 um
(bands of 18.246 and 18.204 um). Run N below is the trial flow with the gap
and no unit region. It routed without a fault in one round, and every own
check with a limit passed on it (``final.def`` 1afbc4534a7c): 44.525 mW at
full load, 10,439 repair cells, 176 shift hold buffers, idle 10.8%, port
register skew 20.4 ps, clock-tree slew 57.7 ps, capacitance error 7.0%.
``signoff run --only slack,electrical`` passed on it.

2. Unit regions
===============

Run portrait-01 found three units away from the plan's places: the ingress,
configuration and scanner in bank 2's channel instead of the west end of the
south band, the lane registers and crossbar in bank 1's channel instead of
along the south edge, and bank 3's coalescer in the upper half of its
channel instead of its foot. Each was given a region found by query in
``flow/lamphuna_maa/units.tcl`` (a unit's named cells and the logic of its
registers' input cones, held at 62% in its boxes), steering global
placement alone and taken off before repair, as the landscape's run
units-01 did. Each run below started from the same floorplan and went on
to the routed, repaired layout, and the own power and repair checks ran on
it, since power decided the landscape's trials.

=====  ==================================  ======  =====  ======  ======  ======  ======  ======  ======  =====
Run    Regions                             Place   Tree   Global  Routed  Repair  Hold    Power   Repair  Shift
                                           (ps)    (ps)   (ps)    (ps)    (ps)    (ps)    (mW)    cells   hold
=====  ==================================  ======  =====  ======  ======  ======  ======  ======  ======  =====
N      none                                +52.1   +15.0  +10.0   +5.4    +5.5    +6.7    44.525  10,439  176
A      control (ingress, configuration,    +48.5   +12.6  +15.0   +13.8   +8.6    +5.6    43.709  11,250  107
       scanner), west end of south band
B      lanes and crossbar, south edge      +62.2   +15.3  +18.2   +16.0   +10.3   +5.0    45.115  10,777  193
C      bank 3's coalescer, channel foot    +56.9   +15.9  +19.8   +15.7   +9.4    +5.0    45.145  11,219  202
D      A, B and C together                 +27.7   -4.4   +9.6    -       -       -       -       -       -
E      B and C                             +55.2   +14.8  +15.7   +9.1    +8.7    +5.2    45.326  12,066  161
F      A and B                             +46.6   +10.9  +20.0   +21.5   +8.5    +5.0    45.626  11,923  200
=====  ==================================  ======  =====  ======  ======  ======  ======  ======  ======  =====

The slacks are the flow's own at each stage, with the stage margins of
release 1.3 (45 ps at placement, 15 at the tree, 10 at global route), and
the repair column is after threshold recovery, which spends slack down to
its 12 ps margin. Every global route left no gcell over capacity; the
share of the die above what detailed routing can fill was 0.2% for N and
0.4 to 0.7% for A, B, C, E and F, and 1.4% for D.

- A: the control units stood at the west end of the south band, beside the
  request pins, in the unit picture read after placement. It cost 811
  repair cells and gained 3.1 ps after repair. Full-load power fell by
  0.82 mW to 43.709 mW, although its global routes were 13,700 um longer
  (796,400 against 782,700 um). Kept.
- B and C each gained slack at global route (+8.2 and +9.8 ps) and about
  1 to 4 ps after repair, but raised the power by 0.59 and 0.62 mW, to
  within 0.09 and 0.06 mW of the 45.2 mW ceiling. Not kept.
- D: the three regions together pushed the pipelines out of the south
  channels, and the tree read -4.4 ps. Stopped after global route.
- E and F: each pair went over the power ceiling (45.326 and 45.626 mW),
  and E over the 12,000 repair cells too. Not kept.

3. Result
=========

The portrait flow gives the control units their region by default
(``unit_regions`` in ``flow/lamphuna_maa/portrait.tcl``), and leaves the
lanes, crossbar and coalescers to the placer. The release layout of the
portrait, rebuilt from the committed settings, is ``final.def``
7543c615391d, the same file to the byte as run A. The lanes stay in bank
1's channel and bank 3's coalescer in the upper half of its channel; the
floorplan document gives the reason for each unit's place.

The power by group (``make power-groups``) traced A's saving to the clock
tree: with the control units gathered at the south-west corner, the tree
had 821 buffers and 11.93 mW against N's 1,210 buffers and 13.11 mW, while
A's setup, slew and fanout repair took 0.49 mW more. The floorplan document,
section 13.7, gives A's groups against the landscape's.

4. Endpoints on the release layout
==================================

``make OUTLINE=portrait endpoint-table`` read the routed release layout
(``final.odb`` of ``final.def`` 7543c615391d, with the flow's own
extraction). No end lies under +5 ps, so the table by unit and cause is
empty, as it was at the trial's global route (run portrait-01). The
histogram of the ends under 120 ps follows, beside the trial's.

==================  ================  ================  ================  ================
Slack (ps)          Trial GR, 667     Trial GR, 714     Release, 667      Release, 714
==================  ================  ================  ================  ================
under +5            0                 0                 0                 0
5 to 10             0                 0                 4                 0
10 to 20            83                0                 1,465             0
20 to 40            334               0                 1,741             0
40 to 60            840               6                 1,236             191
60 and over         2,731             1,752             3,514             4,896
ends listed         3,988             1,758             7,960             5,087
==================  ================  ================  ================  ================

The release layout holds more ends between +10 and +40 ps than the trial at
global route, because threshold recovery on the routed layout raised
thresholds until paths fell to its 12 ps margin. Its worst end, +8.6 ps
with the flow's extraction, runs inside the reply arbiter from
``priority_index[2]`` to ``arbiter_data[13]``, 186 um across the north
band; sign-off read +8.2 ps on bank 2's completion read pointer into the
same arbiter (run signoff-12).
