.. ============================================================================
.. compact-02.rst : compact stack gap, routed repair and unit regions
.. ============================================================================

==============================================================
Run compact-02: Compact Stack Gap, Routed Repair, Unit Regions
==============================================================

1. Stack gap
============

Run compact-01 could not be routed where set 1's context data macros meet
the NACK macros stacked on them (16 router faults on M4 at y 48.6 um). Each
context data macro of set 1 now keeps 0.288 um to the macro on it
(``stack_gaps``), the gap that cleared the same fault between the
portrait's tiers, and the field runs from y 26.818 to 115.920 um (bands of
24.658 and 20.160 um). The layout then routed without a fault in one round.

2. Repair on the routed layout
==============================

The first routed layout with the gap (``final.def`` baa1670b3a9d of commit
d12d3d4) read +12.0 ps at the routed stage and -11.8 ps after its repair
stage. The worst ends were recovery checks of bank 0's coalescer from the
core reset synchronizer, which had +98.4 ps before the repair stage.

::

    Startpoint: core_reset_sync.stage2$_DFF_PN0_
    Endpoint: banks[0].coalescer.head_select[0]$_DFFE_PP1P_
              (recovery check against rising-edge clock clk)
       496.9 ^ load_slew16186/A (BUFx2_ASAP7_75t_R)
       550.8 ^ load_slew16186/Y (BUFx2_ASAP7_75t_R)
      1004.5   data arrival time
     -11.8   slack (VIOLATED)

The threshold recovery had kept the path 12 ps clear, and the electrical
repair that follows it then downsized the reset gate (AO21x2 to AO21x1) and
put a buffer behind it, as a net ahead of set and reset pins, with no look
at the slack. The repair stage now repairs setup once more after the
electrical repair when the outline asks for it (``eco_setup_repair``, 12 ps
for the compact). On the same routed layout that step resized four cells
and the stage ended at +11.0 ps (``final.def`` 3c827d38bcd5, run N below).
The landscape and portrait do not set it, so their layouts are unchanged.

3. Unit regions
===============

Run compact-01 found four units away from the data flow: the ingress,
configuration and scanner at the west end of the north band instead of
beside the request pins, the lane registers and crossbar partly in bank 2's
channel, bank 2's coalescer in the north band, and the reply and
re-replication arbiters at the north-west corner, 80 um west of the reply
queue. Each got a region found by query in ``flow/lamphuna_maa/units.tcl``
(a unit's named cells and the logic of its registers' input cones, held at
the core utilization in its boxes), steering global placement alone, as in
the landscape's run units-01 and the portrait's run portrait-02. The
arbiters' region, about the reply queue in the north band, is new to this
run. Each run went on to the repaired layout, and the own power and repair
checks ran on it.

=====  ===============================  ======  =====  ======  ======  ======  ======  ======  ======  =====
Run    Regions                          Place   Tree   Global  Routed  Repair  Hold    Power   Repair  Shift
                                        (ps)    (ps)   (ps)    (ps)    (ps)    (ps)    (mW)    cells   hold
=====  ===============================  ======  =====  ======  ======  ======  ======  ======  ======  =====
N      none                             +60.4   +18.5  +10.0   +12.0   +11.0   +6.0    44.178  10,805  268
A      control, west end of the south   +48.1   +14.8  +7.6    -5.3    +3.8    +5.1    45.491  12,560  340
       band
B      lanes and crossbar, south edge   +64.9   +14.3  +14.1   +19.0   +9.5    +5.1    45.333  12,512  300
C      bank 2's coalescer, channel      +63.1   +14.5  +10.2   +9.3    +9.7    +7.7    45.281  11,484  234
       foot and band below
D      reply and re-replication         +58.6   +15.1  +20.1   +12.4   +9.7    +5.1    45.169  12,137  173
       arbiters, about the reply queue
=====  ===============================  ======  =====  ======  ======  ======  ======  ======  ======  =====

The slacks are the flow's own at each stage with release 1.3's margins, and
the repair column is after threshold recovery and the routed setup repair.
Every global route left no gcell over capacity. The share of the die above
what detailed routing can fill was 2.5% for N, 1.3% for A and 3.0 to 3.6%
for B, C and D.

Each region cost between 1.0 and 1.3 mW at full load and 680 to 1,760
repair cells, as in the landscape. A, B and C passed the 45.2 mW ceiling,
and A, B and D the 12,000 repair cells. B and D gained at global route
(+4.1 and +10.1 ps) but not after repair. The compact therefore keeps no
region, as the landscape does, and run N's flow is the release flow.

Of the other settings that the trial could have moved, none was changed.
The band shares (0.55 of the 45.1 um to the south) and the field's place
stand, since the bands stayed under 80% in the congestion map but for the
channel mouths and the reply arbiters' corner, and the north band keeps
1.1 um of rows under the reply queue's keep-out. The placement density
(0.70) and the padding stand, since the global route had no gcell over
capacity. The long vertical runs are left to the router, which put 25% of
the compact's routed length on M5 and M7 against 21% in the landscape.

4. Sign-off of run N
====================

``signoff run --only slack,electrical,clocks`` passed on run N's layout
(42, 13 and 16 items): +6.0 ps setup at func SS and +6.0 ps hold at FF.
The five ends under +10 ps are a lane input port into its port register
(+6.0 ps, ``lane2_data[24]``) and four reads of bank 0's set 0 pending
macro into ``s3_pending`` (+7.9 to +9.2 ps). The next end lies at +31.8 ps.
The own checks of the power, repair, threshold and gating targets passed
(44.178 mW, idle 10.7%, 10,805 repair cells, 268 shift hold buffers, SLVT
3.3%, 93.7% gated flip-flops).

The endpoint table on run N's layout (``make OUTLINE=compact
endpoint-table`` on ``final.odb`` with its own extraction) is given below
beside the trial's at global route (run compact-01), both from the flow's
own timing.

==================  ===============  ===============  ===============  ===============
Slack (ps)          Trial GR, 667    Trial GR, 714    Release, 667     Release, 714
==================  ===============  ===============  ===============  ===============
under +5            0                0                0                0
5 to 10             13               0                0                0
10 to 20            98               0                1,274            0
20 to 40            221              0                1,932            0
40 to 60            322              33               1,146            134
60 and over         2,545            1,115            4,091            5,021
ends listed         3,199            1,148            8,443            5,155
==================  ===============  ===============  ===============  ===============

The threshold recovery spends slack down to its 12 ps margin, so many more
ends lie between +10 and +60 ps on the release layout, and none under
+10 ps in the flow's timing; the worst is bank 2's coalescer at +11.0 ps.
Of these ends, 114 start at a context data macro of set 1 (the worst
+11.8 ps into bank 0's ``s3_nack[8]`` over 57 um, 58.8 um on average) and
none at one of set 0.

5. What failed or was not run
=============================

Run A's routed slack was -5.3 ps before repair. No whole sign-off ran on A
to D, and no region was tried in combination, since each one alone passed
a ceiling.

The arbiters first joined the unit members in every build, with or without
a region. Since logic that feeds several units goes to the first unit to
reach it, they took cells of the input cones from the portrait's control
region, and CI on a clean clone of commit d0e963f moved the portrait's
layout (``final.def`` 9afba2d3f69f, -22.7 ps at the route check). They now
join only when a trial gives them a region, and the portrait rebuilds
``final.def`` 7543c615391d again (commit 028f77f). The landscape and the
compact, which have no region, were not moved.
