.. ============================================================================
.. compact-01.rst : compact trial through detailed routing
.. ============================================================================

====================================================
Run compact-01: Compact Trial through Detailed Route
====================================================

1. Run
======

Release 1.3's netlist (``lamphuna_maa.v`` 54da3a067c65, synthesized at
667 ps) was taken through release 1.3's flow on the compact outline
(``make OUTLINE=compact ROUTE_OVERFLOW=report finish``, commit d12d3d4
without the stack gap): die 205.20 x 138.24 um, core 200.880 x 133.920 um,
the sets of each bank staggered (set 0 pending, NACK and context data from
south to north, set 1 context data, NACK and pending), the landscape
abstract's pins moved onto the compact edges, the top straps re-pitched to
the core, 22 spare sets and no unit region. The floorplan came out at
71.60%, with the field from y 26.976 to 115.776 um, bands of 24.816 and
20.304 um, the narrowest channel 24.98 um between facing macros and the
shortest row piece 20.57 um. The flow would have reported overflow at
global route and gone on, but there was none.

The global-route database was then read by ``make OUTLINE=compact
endpoint-table`` and ``make OUTLINE=compact congestion-map``, and beside it
the landscape's of the same netlist and flow. Its netlist was written from
the database, and the own power check ran on it with the global route's own
parasitics and the workload at 667 ps, as run portrait-01 did for the
landscape and the portrait.

2. Endpoints and slack
======================

No end lies under +5 ps at 667 ps in either outline, so the table by unit
and cause is empty for both. The histogram counts each end under 120 ps by
its worst late path, from the flow's estimate at global route (landscape
figures from run portrait-01).

==================  =============  =============  ===============  ===============
Slack (ps)          Compact, 667   Compact, 714   Landscape, 667   Landscape, 714
==================  =============  =============  ===============  ===============
under +5            0              0              0                0
5 to 10             13             0              0                0
10 to 20            98             0              33               0
20 to 40            221            0              833              0
40 to 60            322            33             953              0
60 and over         2,545          1,115          2,318            2,239
ends listed         3,199          1,148          4,137            2,239
==================  =============  =============  ===============  ===============

The ten worst ends of the compact are lane input ports into their port
registers (+5.8 to +8.9 ps), each with its register's clock arriving about
60 ps late against the port's 390 ps outside delay. The flow's stage report
gave +10.2 ps setup and +0.9 ps hold at global route, against +11.8 and
+6.9 ps for the landscape.

Set 1's context data macros now stand at the south end of their channels,
so their reads run north to the completion FIFOs. Of the ends under 120 ps
that start at a context data macro, those below come from each set.

======  ====  ==========  ====================================  ================
Set     Ends  Worst (ps)  Worst end                             Mean distance
======  ====  ==========  ====================================  ================
0       67    +55.7       bank 3 ``s3_pending[24]``, 24 um      33.9 um
1       8     +37.4       bank 1 ``s3_pending[24]``, 68 um      63.0 um
======  ====  ==========  ====================================  ================

The reads of set 1 are about 30 um longer than those of set 0, as the plan
foresaw, and stay 37 ps clear of the period.

3. Congestion
=============

The global route left no gcell over capacity on any layer, before or after
repair. Its tightest area was at (158.5, 86.6) um, in bank 3's channel, at
120% of what detailed routing can fill, and 2.3% of the die was above 100%
(landscape 2.1%). The usage by layer below is the global router's own; the
shares above 100% come from the congestion map's estimate from the route
guides, which counts a net once in every gcell that its guides cover.

======  ================  ================  ==================  ==================
Layer   Compact usage     Landscape usage   Compact over 100%   Landscape over 100%
======  ================  ================  ==================  ==================
M2      17.4%             14.0%             0.16%               0.14%
M3      38.7%             30.0%             0.81%               0.52%
M4      34.9%             30.7%             0.01%               0.01%
M5      20.3%             14.9%             0.00%               0.00%
M6      29.6%             26.3%             0.01%               0.01%
M7      21.9%             15.6%             0.00%               0.00%
======  ================  ================  ==================  ==================

The global routes total 797,100 um against 766,600 um in the landscape
(4% more in 12.9% less area). In the map (``doc/congestion_compact.png``,
the highest usage over M2 to M7 in each 0.57 um gcell) the channels are the
hot areas,
above all M3 beside the NACK macros, and M6 runs across the upper macros of
each pair. The bands stay under 80% but for short stretches at the channel
mouths.

4. Units
========

The unit picture (``make OUTLINE=compact placement-image``) was read at
global route. The coalescers of banks 0, 1 and 3 stand at the south ends of
their channels and in the south band below them, and bank 2's spreads into
the north band east of the reply queue. The lane registers and crossbar
stand in the south band from x 90 to 170 um and at the middle of bank 2's
channel. The ingress, configuration, scanner and timer stand at the west
end of the north band and the top of bank 0's channel, not beside the
request pins in the south band. The reply and re-replication arbiters stand
at the north-west corner, 80 um west of the reply queue.

5. Power
========

At global route, before the routed layout's threshold recovery, the own
power check read 45.69 mW at full load (idle 5.19 mW, 11.4%) against
45.40 mW (idle 5.06 mW) for the landscape at the same stage, with the same
workload and method. The compact's wires are longer, not shorter, because
the narrower bands and channels detour them, so its switching power is
0.29 mW higher before recovery.

6. What failed
==============

Detailed routing left 16 router faults on M4 after two rounds, 8 spacing
and 8 shorts, four at each bank at y 48.58 to 48.65 um, where set 1's
context data macro meets the NACK macro stacked on it. The context data
macro's highest pins lay 48 nm below the NACK macro's obstruction, as the
portrait's lower context macros did below the upper pending macros. The
extraction then refused the layout (4 nets touching another net's metal),
so the trial has no routed timing, repaired netlist or routed power. The
fix is a 0.288 um gap above set 1's context data macros (``stack_gaps``),
taken in run compact-02.

======================  ================  ================
Router faults           Layer             Macros
======================  ================  ================
8 spacing, 8 shorts     M4 (all)          ``g_macro[1].context_memory`` and
                                          ``g_macro[1].nack_memory`` of
                                          banks 0 to 3, 4 each
======================  ================  ================
