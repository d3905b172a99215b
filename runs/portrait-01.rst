.. ============================================================================
.. portrait-01.rst : portrait trial through global route
.. ============================================================================

===============================================
Run portrait-01: Portrait Trial at Global Route
===============================================

1. Run
======

Release 1.3's netlist (``lamphuna_maa.v`` 54da3a067c65, synthesized at
667 ps) was taken through release 1.3's flow on the portrait outline
(``make OUTLINE=portrait global-route``, commit 868e994 without the tier
gap): die 149.04 x 218.70 um, core 144.720 x 214.380 um, two tiers of two
banks abutted, the landscape abstract's pins moved onto the portrait edges,
32 spare sets and no unit region. The floorplan came out at 62.13%, with the
field from y 20.550 to 198.192 um, bands of 18.390 and 18.348 um, and the
reply queue from y 199.680 to 216.480 um at the middle of the north edge.

The global-route database was then read by ``make OUTLINE=portrait
endpoint-table`` and beside it the landscape's (release 1.3's
``5_global_route.odb`` cc5e4d6c7269). Its netlist was written from the
database, and the own power check ran on it with the global route's own
parasitics and the workload at 667 ps, as it did on the landscape's.

2. Endpoints and slack
======================

No end lies under +5 ps at 667 ps in either outline, so the table by unit
and cause is empty for both. The histogram counts each end under 120 ps by
its worst late path, from the flow's estimate at global route.

==================  ==============  ==============  ===============  ===============
Slack (ps)          Portrait, 667   Portrait, 714   Landscape, 667   Landscape, 714
==================  ==============  ==============  ===============  ===============
under +5            0               0               0                0
5 to 10             0               0               0                0
10 to 20            83              0               33               0
20 to 40            334             0               833              0
40 to 60            840             6               953              0
60 and over         2,731           1,752           2,318            2,239
ends listed         3,988           1,758           4,137            2,239
==================  ==============  ==============  ===============  ===============

The worst end of the portrait is bank 0's coalescer, from
``staged_high[1]`` to ``tail_select[4]`` (+10.2 ps, 12 gates, 66 um, its
capture clock 26 ps early); the worst of the landscape is bank 2's S3
context register into a context data macro's ``ce_in`` (+13.0 ps). The
flow's stage report gave +12.2 ps setup and +7.5 ps hold at global route,
against +11.8 and +6.9 ps for the landscape. The longer paths that the plan
foresaw from the crossbar register to banks 2 and 3 (133 to 165 um) are
not among the 10 worst ends.

3. Congestion
=============

The global route left no gcell over capacity, before or after repair. The
usage by layer follows; the router's tightest gcell was at (67.3, 167.6) um,
over bank 2's east set near where the two north banks meet, at 116% of what
detailed routing can fill, and 0.2% of the die was above 100% (2.1% in the
landscape).

======  ========  =========
Layer   Portrait  Landscape
======  ========  =========
M2      13.2%     14.2%
M3      31.8%     30.1%
M4      29.8%     30.6%
M5      16.4%     14.9%
M6      23.5%     26.5%
M7      18.6%     15.7%
======  ========  =========

The global routes total 782,700 um against 770,100 um in the landscape
(12,600 um more, near the review's estimate of 17,000 um). Of the nets over
60 um, 58% of the vertical length lies on M5 and M7 in the portrait against
50% in the landscape, so the router already lifts the long vertical runs.

4. Units
========

The unit picture (``make OUTLINE=portrait placement-image``) was read at
global route. The coalescers of banks 0 and 1 stand at the south ends of
their channels and spread into the south band, and bank 2's stands at the
foot of its own channel, reaching down into bank 0's. Bank 3's coalescer
stands in the upper half of its channel. The lane registers and crossbar
stand in bank 1's channel at about y 50 to 90 um rather than along the
south edge, and the ingress, configuration and scanner in bank 2's channel
at about y 150 um, not at the west end of the south band. The re-replication
arbiter stands at the west end of the north band and the reply arbiter
beside the queue, as planned.

5. Power
========

At global route, before the routed layout's threshold recovery, the own
power check read 43.86 mW at full load (idle 5.07 mW, 11.6%) against
45.40 mW (idle 5.06 mW) for the landscape at the same stage, with the same
workload and method. The longer buses did not raise the full-load power;
the portrait's combinational power was 1.5 mW lower.

6. What failed
==============

Detailed routing of this trial (``make OUTLINE=portrait finish``) left 18
router faults on M4 after six rounds (10 spacing, 6 shorts, 2 end-of-line),
all at y 109.39 to 109.49 um, where each column's lower-tier context macro
meets the upper-tier pending macro above it. The lowest pins of the upper
pending macros lay 48 nm above the lower context macros' obstruction, and
the router could not reach them cleanly. The extraction then refused the
layout. The fix is the tier gap of run portrait-02.
