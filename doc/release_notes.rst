.. ============================================================================
.. release_notes.rst : releases of the block
.. ============================================================================

================================
Lamphuna-MAA Release Notes
================================

1. Release 1.5
==============

1.1 Release
-----------

Release 1.5 adds a compact outline of release 1.3's block for the switch's
next revision, whose slot is 205.20 um wide and 138.24 um tall (28,367 um2,
12.9% less than release 1.3's die), with the replication engine still to
the west, the egress port groups to the south and the reply path to the
north. It is the block's area recovery: the slot sets the outline, so the
compact starts at 71.5% utilization, while the landscape and the portrait
keep 62%. The netlist, function, ports, registers, memories, clocks, modes,
port constraints in picoseconds and the 1.5 GHz grade (667 ps at SS) are
release 1.3's, and ``ID`` reads 0x4D410204. ``OUTLINE=compact`` builds
``final.def`` 3c827d38bcd5 in ``build/compact/``, while the landscape
default still builds release 1.3's layout (bbff3760883b) and
``OUTLINE=portrait`` release 1.4's (7543c615391d), both to the byte.

The release was signed off by the whole run signoff-14
(``runs/signoff-14.rst``): ``make signoff SIGNOFF_FLAGS="--record -j 4"``
from a clean clone of commit 028f77f beside the project checkout, with an
empty build folder, built the three layouts two at a time, rebuilt each to
the byte and gave SIGNOFF PASS for each configuration, 29 checks passed,
with every own check passing on all three, in 94 minutes. The release runs
signoff-15 (``runs/signoff-15.rst``), ``make signoff SIGNOFF_FLAGS="--release
-j 4"`` from a clean clone of commit 783a6d5, which adds signoff-14's records
to the same sources, rebuilt the three layouts to the byte and gave SIGNOFF
PASS with the release bars for each configuration, 30 checks passed and
nothing open. Commit 783a6d5 is the release commit.

1.2 Change
----------

No RTL, model, testbench, constraint or synthesis file changed, and the
landscape's and portrait's layouts and views are those of releases 1.3 and
1.4. The changes are in the flow, the hand-off Liberty, the sign-off
configuration and the own checks.

- ``flow/lamphuna_maa/compact.tcl`` replaces the landscape settings that
  differ: core, utilization, die goal, set order, stack gap, pins, top
  strap pitches, spare reach and the routed setup repair.
- The sets of each bank are staggered (set 1 stacks context data, NACK and
  pending from south to north), so that no two context data macros face
  each other and every row piece is tapped (R31), and set 1's context data
  macros keep 0.288 um to the NACK macro on them, since abutted they left
  16 router faults (run compact-01).
- The top straps are re-pitched to the compact core (M7 on 22.32 um, M8 and
  M9 on 11.16 um); the landscape and portrait keep their pitches.
- The repair stage on the routed layout may repair setup once more after
  its electrical repair (``eco_setup_repair``). In the compact that repair
  had buffered and downsized the core reset's path to bank 0's coalescer,
  which took it from +98 to -11.8 ps (run compact-02).
- No unit gets a region in the compact: each of four regions cost 1.0 to
  1.3 mW at full load (run compact-02, R32). The reply and re-replication
  arbiters were added to the units that a trial may steer.
- The hand-off Liberty takes the minimum period of the functional mode,
  since the shift clock runs at 10 ns and the compact's longest scan link
  needs 703.7 ps; the landscape's and portrait's views are unchanged.
- A trial may report global-route overflow and go on
  (``ROUTE_OVERFLOW=report``); a build stops on it (R34). ``make
  congestion-map`` gives the usage by gcell and layer from a stage's route
  guides.
- ``make signoff`` and the CI layout run the three outlines, the layouts two
  at a time with each router at its own 8 threads (R35). The floorplan
  check holds each outline to its own utilization, set order and die goal,
  reports every row piece, and refuses the unstaggered compact.

1.3 Targets
-----------

The targets of release 1.3 hold for all three outlines. The table gives
them for the compact against the landscape, from the whole run signoff-14
and its own checks.

=============================================  ==============  ===========  ===========  =======
Figure                                         Target          Landscape    Compact      Verdict
=============================================  ==============  ===========  ===========  =======
worst setup, func at SS (sign-off)             at least +5     +10.7 ps     +6.0 ps      met
hold at FF, both modes (sign-off)              at least 0      +7.2 ps      +6.0 ps      met
SLVT share of instances (own check)            at most 35%     2.1%         3.3%         met
cell power at full load, workload at 667 ps    at most 45.2    44.85 mW     44.18 mW     met
idle against full-load cell power (own check)  at most 15%     11.0%        10.7%        met
repair cells of the breakdown                  at most 12,000  11,456       10,805       met
hold buffers on shift paths                    at most 500     306          268          met
port register skew (own check)                 at most 30 ps   18.5 ps      16.0 ps      met
clock-tree slew at SS (own check)              at most 80 ps   58.2 ps      65.5 ps      met
global-route WNS against sign-off WNS          within 25 ps    1.1 ps       4.0 ps       met
estimated against extracted capacitance        within 10%      8.6% (M7)    6.3% (M2)    met
gated flip-flops (own check)                   at least 90%    93.7%        93.7%        met
static drop per rail (sign-off)                at most 3%      1.01%        0.96%        met
detailed-route violations                      0               0            0            met
die area (slot goal of the compact)            at most 28,400  -            28,367 um2   met
=============================================  ==============  ===========  ===========  =======

No target was missed, so the compact's default period is 667 ps and the
README offers it at the 1.5 GHz grade, in the slot. Its setup figure keeps
1.0 ps over the +5 ps goal: the worst end is the lane input port
``lane2_data[24]`` into its port register (+6.0 ps), and the next four are
reads of bank 0's set 0 pending macro (+7.9 to +9.2 ps). Its worst hold
path is the input port ``request_data[18]`` into the ingress port register
(+6.0 ps in both modes). Leakage has no ceiling of its own: it is 54.4 uW
at the workload's cell states and 62.6 uW averaged over states in the
compact, with SLVT cells holding 33.8 uW. The portrait's figures are those
of release 1.4, which signoff-14 gave again.

1.4 Repair cells, power and leakage
-----------------------------------

The repair cells by cause and the power and leakage by group and threshold
of the compact, against the landscape, are in the Lamphuna-MAA Floorplan,
section 14.7, with the routed wire length by layer. The compact draws
0.67 mW less at full load than the landscape (44.18 against 44.85 mW), most
of it in a clock tree of 1,167 buffers against 1,282 over the smaller
field. Its routed wires are 2.9% longer, not shorter, since the narrower
bands and channels send more of the long runs up to M5 and M7, and its
leakage is 54.4 uW at the workload's cell states against 42.9 uW, because
the denser rows needed more SLVT cells in repair.

1.5 Hand-off files
------------------

``make OUTLINE=compact views`` builds the compact's views into
``build/compact/handoff/`` with the files and checks of section 6.4, named
``lamphuna_maa_compact``: GDS, LEF abstract, Liberty at SS, TT and FF (each
corner in a session of its own), the netlist with scan, SPEF and the
boundary SDC of each mode. It fails unless its abstract equals the
committed ``views/lamphuna_maa_compact.lef`` but for the first line. The
compact's LEF and Liberty views are committed beside the other two
outlines', and every whole run proves each set equal to those it built.
The Lamphuna-MAA Integration Notes, section 17, give the compact's outline,
pins, supply pins, blockages, clocks and port timing.

1.6 Rebuilding
--------------

Release 1.5 is rebuilt from a clone of its release commit 783a6d5:
``make finish`` gives the landscape (``final.def`` bbff3760883b), ``make
OUTLINE=portrait finish`` the portrait (``final.def`` 7543c615391d) and
``make OUTLINE=compact finish`` the compact (``final.def`` 3c827d38bcd5);
``make signoff`` runs the three whole sign-off runs. Older releases are
rebuilt as section 3.7 gives.

1.7 What was run
----------------

For release 1.5, the trial of run compact-01 ran through detailed routing,
whose faults stopped it before extraction, with its endpoint table,
congestion map and power read at global route. Run compact-02 took the
stack gap and the routed setup repair through the repaired layout, and the
region variants A to D each through the repaired layout with the own power
and repair checks; N was also timed by ``signoff run --only
slack,electrical,clocks``. The whole sign-off run signoff-14 with the three
outlines' own checks ran on a clean clone of commit 028f77f, and
``.ci/run`` with an empty HOME on another clone of that commit, beside it
at first (34.6 minutes, the three layouts rebuilt to the byte). A first CI
run on commit d0e963f failed on the portrait's route check (-22.7 ps),
since the new unit of the arbiters had moved the portrait's control region
(run compact-02), and was fixed before signoff-14. The release runs signoff-15 ran on a
clean clone of the release commit 783a6d5. Their first attempt, with a CI run
of the same commit at low priority beside it, stopped when the disk filled
with the build folders of earlier runs, and was run again alone after they
were removed; that CI run was not repeated, since the release commit
changes no build input of 028f77f.
After the release the testbench gained runs of records that do not merge
(known limitations, section 6.7), and the whole run signoff-16
(``runs/signoff-16.rst``) on a clean clone of commit 6167d3c rebuilt the
three layouts to the byte and gave SIGNOFF PASS for each configuration
with the new figures recorded.
Not run for release 1.5: a DRC of every window (the command samples them),
a combination of unit regions, which each cost power and repair cells
alone, a placement of the long vertical buses by hand, and a larger
outline, which the grade did not need.

2. Release 1.4
==============

2.1 Release
-----------

Release 1.4 adds a portrait outline of release 1.3's block for the switch's
16-port derivative, whose slot is 149.04 um wide and 218.70 um tall, with
the replication engine still to the west, the egress port groups to the
south and the reply path to the north. The netlist, function, ports,
registers, memories, clocks, modes, port constraints in picoseconds and the
1.5 GHz grade (667 ps at SS) are release 1.3's, and ``ID`` reads 0x4D410204.
The outline is one build setting, ``OUTLINE``: ``landscape`` (the default)
builds release 1.3's layout, ``final.def`` bbff3760883b, to the byte, and
``portrait`` builds ``final.def`` 7543c615391d in ``build/portrait/``.

The release was signed off by the whole run signoff-12
(``runs/signoff-12.rst``): ``make signoff SIGNOFF_FLAGS="--record -j 4"``
from a clean clone of commit f5dbe22 beside the project checkout, with an
empty build folder, ran both outlines side by side, rebuilt both layouts to
the byte and gave SIGNOFF PASS for each configuration, 29 checks passed,
with every own check passing on both. The release runs signoff-13
(``runs/signoff-13.rst``), ``make signoff SIGNOFF_FLAGS="--release -j 4"``
from a clean clone of commit 5491a46, which adds signoff-12's records to
the same sources, rebuilt both layouts and gave SIGNOFF PASS with the
release bars for each configuration, 30 checks passed and nothing open.
Commit 5491a46 is the release commit.

2.2 Change
----------

No RTL, model, testbench, constraint or synthesis file changed, and the
landscape's layout and views are those of release 1.3. The changes are in
the flow, the sign-off configuration and the own checks.

- ``OUTLINE`` selects the outline's settings: the portrait's file
  ``flow/lamphuna_maa/portrait.tcl`` replaces the landscape settings that
  differ (core, tiers, pins, spare sets, unit regions). Synthesis is shared,
  and each outline has its own build folder, views, own checks and sign-off
  configuration (``signoff/lamphuna_maa.toml`` and
  ``signoff/lamphuna_maa_portrait.toml``, which include the locked limits
  and the shared settings of ``signoff/lamphuna_maa.common.toml``, with the
  goals of the 1.5 GHz grade).
- The floorplan stacks the bank sets in tiers, 0.288 um apart, since
  abutted tiers left 18 router faults at the lowest pins of the upper
  pending macros (run portrait-01).
- The portrait takes its pins from the landscape abstract and moves each
  run of pins with what it serves, so every edge holds the same pins in the
  same order (Lamphuna-MAA Floorplan, section 13.3).
- The spare sites follow each bank's own sets, with four sets in each band
  and six in each channel of the portrait (32 sets).
- The ingress, configuration and scanner get a region at the west end of
  the south band in the portrait, which saved 0.82 mW at full load (run
  portrait-02). The landscape keeps no region.
- ``make signoff`` and the CI layout run both outlines side by side. The
  floorplan check holds the tiers, the pin order along every edge and the
  die goal, and refuses a bad portrait case.

2.3 Targets
-----------

The targets of release 1.3 hold for both outlines. The table gives them
against the figures of the whole run signoff-12 and its own checks.

=============================================  ==============  ===========  ===========  =======
Figure                                         Target          Landscape    Portrait     Verdict
=============================================  ==============  ===========  ===========  =======
worst setup, func at SS (sign-off)             at least +5     +10.7 ps     +8.2 ps      met
hold at FF, both modes (sign-off)              at least 0      +7.2 ps      +5.3 ps      met
SLVT share of instances (own check)            at most 35%     2.1%         2.9%         met
cell power at full load, workload at 667 ps    at most 45.2    44.85 mW     43.71 mW     met
idle against full-load cell power (own check)  at most 15%     11.0%        11.1%        met
repair cells of the breakdown                  at most 12,000  11,456       11,250       met
hold buffers on shift paths                    at most 500     306          107          met
port register skew (own check)                 at most 30 ps   18.5 ps      15.3 ps      met
clock-tree slew at SS (own check)              at most 80 ps   58.2 ps      60.6 ps      met
global-route WNS against sign-off WNS          within 25 ps    1.1 ps       6.8 ps       met
estimated against extracted capacitance        within 10%      8.6% (M7)    4.9% (M7)    met
gated flip-flops (own check)                   at least 90%    93.7%        93.5%        met
static drop per rail (sign-off)                at most 3%      1.01%        0.71%        met
die area (locked goal)                         at most 32,600  32,579 um2   32,595 um2   met
=============================================  ==============  ===========  ===========  =======

No target was missed, so the portrait's default period is 667 ps and the
README offers it at the 1.5 GHz grade. The worst setup path of the
portrait runs from bank 2's completion read pointer into the reply
arbiter's data select in the north band (+8.2 ps), and its worst hold path
is a shift path in bank 2's pipeline (+5.3 ps). Leakage has no ceiling of
its own: it is 53.6 uW at the workload's cell states and 60.4 uW averaged
over states in the portrait, with SLVT cells holding 32.3 uW.

2.4 Repair cells, power and leakage
-----------------------------------

The repair cells by cause and the power and leakage by group and threshold of
the portrait, against the landscape, are in the Lamphuna-MAA Floorplan,
section 13.7. The portrait's clock tree has 821 buffers against 1,282 and
takes 1.61 mW less at full load, while its setup, slew and fanout repair,
which drives the longer wires between the tiers, takes 0.60 mW more. Its
hold buffers between registers fell from 1,219 to 658 and on shift paths
from 306 to 107. The longer buses that the review feared (R27) did not
raise the full-load power: the trial read 43.86 mW at global route against
the landscape's 45.40 mW by the same method (run portrait-01).

2.5 Hand-off files
------------------

``make OUTLINE=portrait views`` builds the portrait's views into
``build/portrait/handoff/`` with the files and checks of section 6.4,
named ``lamphuna_maa_portrait``: GDS, LEF abstract, Liberty at SS, TT and FF
(each corner in a session of its own), the netlist with scan, SPEF and the
boundary SDC of each mode. It fails unless its abstract equals the
committed ``views/lamphuna_maa_portrait.lef`` but for the first line. The
portrait's LEF and Liberty views are committed beside the landscape's, and
signoff-12 proved both sets equal to those it built. The landscape's views
are release 1.3's. The Lamphuna-MAA Integration Notes, section 16, give the
portrait's outline, pins, supply pins, blockages, clocks and port timing.

2.6 Rebuilding
--------------

Release 1.4 is rebuilt from a clone of its release commit 5491a46:
``make finish`` gives the landscape (``final.def`` bbff3760883b) and ``make
OUTLINE=portrait finish`` the portrait (``final.def`` 7543c615391d); ``make
signoff`` runs both whole sign-off runs. Older releases are rebuilt as
section 3.7 gives.

2.7 What was run
----------------

For release 1.4, the trial of run portrait-01 ran through global route and
into a failed detailed route, and the layouts N and A to F of run
portrait-02 through the repaired layout (D stopped at global route), each
with the own power and repair checks; N was also timed by ``signoff run
--only slack,electrical,clocks``. The whole sign-off run signoff-12 with
both outlines' own checks ran on a clean clone of commit f5dbe22, the
release runs signoff-13 with their own checks on a clean clone of commit
5491a46, and ``.ci/run`` with an empty HOME on another clone of that commit
(24.5 minutes, both layouts rebuilt), as on commit 5670d38 before it
(24.4 minutes).
Not run for release 1.4: a DRC of every window (the command samples them),
a unit region for the lanes, crossbar and bank 3's coalescer, which the
trials showed to cost power near the ceiling, and a placement of the long
vertical buses by hand on the upper layers, which the router already put
there for most of their length (run portrait-01).

3. Release 1.3
==============

3.1 Release
-----------

Release 1.3 is the 1.5 GHz speed grade of ``lamphuna_maa``: ``clk`` runs at
667 ps at SS (0.63 V, 100 C), with the function, ports, registers, memories,
outline and pins of release 1.2, so the chip takes it in the same place with
new timing and power views. ``ID`` still reads 0x4D410204. The layout is
``final.def`` with content hash bbff3760883b, a new layout from a synthesis
at 667 ps, built by ``make finish`` from the release commit.

The release was signed off by the whole run signoff-10
(``runs/signoff-10.rst``): ``make signoff SIGNOFF_FLAGS="--record -j 4"``
from a clean clone of commit 58169f9 beside the project checkout, with an
empty build folder, rebuilt the layout to the byte and gave SIGNOFF PASS
with 29 checks passed and every own check passing. The release run
signoff-11 (``runs/signoff-11.rst``), ``make signoff SIGNOFF_FLAGS="--release
-j 4"`` from a clean clone of commit 11bc5bc, which adds signoff-10's
records to the same sources, rebuilt the same layout and gave SIGNOFF PASS
with the release bars, 30 checks passed and nothing open. Commit
11bc5bc is the release commit.

3.2 Change
----------

Against release 1.2 the change is in the constraints and the flow. No RTL,
model or testbench file changed, and the tick clock, the shift clock, the
uncertainty (21 ps setup, 8 ps hold), the 5% OCV, the 10% derate of the
typical-only macros, the corners and the port budgets in picoseconds stay.

- The core period is one build setting, ``CORE_PERIOD_PS``, 667 ps by
  default, which the constraints (the clock and the one-period bound of the
  crossings and reset inputs), synthesis, the flow's stage stamps, the
  testbench runs and the own power check read. The sign-off command runs
  the testbench at ``design.json``'s period, now 0.667 ns.
- The netlist is synthesized at 667 ps, which is what closed the grade (run
  grade-01). Release 1.2's layout timed at 667 ps had 2,388 failing ends in
  every unit.
- The setup margins of placement and global route are 45 and 10 ps, from
  the drift measured at 667 ps (Lamphuna-MAA Correlation and Margins,
  section 5).
- The unit placement of the plan was tried with regions and is not kept
  (run units-01, Lamphuna-MAA Floorplan, section 2.7). The script that
  finds the units stays, so ``make UNIT_REGIONS=...`` repeats a trial.
- The own check recovery holds the release 1.3 targets, and the power
  check records the period of the activity it read. The configuration's
  goals are the period (at most 0.667 ns), setup at SS at least +5 ps,
  hold at FF at least 0 in both modes and port register skew at most 30 ps.

No clock arrival was moved on a register group, threshold and size were left
to the flow's repair steps and release 1.2's threshold recovery, and no RTL
changed, since the layout closed without them (Lamphuna-MAA Design Review,
R23 to R26).

3.3 Targets
-----------

The targets of release 1.3 (667 ps) are given below against release 1.2
(714 ps, signoff-08) and the figures of signoff-10 and its own checks.

=============================================  ===========  ==============  ===========  =======
Figure                                         Release 1.2  Target          Release 1.3  Verdict
=============================================  ===========  ==============  ===========  =======
worst setup, func at SS (sign-off)             +13.6 ps     at least +5     +10.7 ps     met
hold at FF, both modes (sign-off)              +4.5 ps      at least 0      +7.2 ps      met
SLVT share of instances (own check)            1.6%         at most 35%     2.1%         met
cell power at full load, workload at 667 ps    41.57 mW     at most 45.2    44.85 mW     met
idle against full-load cell power (own check)  11.1%        at most 15%     11.0%        met
repair cells of the breakdown                  10,390       at most 12,000  11,456       met
hold buffers on shift paths                    109          at most 500     306          met
port register skew (own check)                 13.9 ps      at most 30 ps   18.5 ps      met
clock-tree slew at SS (own check)              65.9 ps      at most 80 ps   58.2 ps      met
global-route WNS against sign-off WNS          5.2 ps       within 25 ps    1.1 ps       met
estimated against extracted capacitance        6.5% (M7)    within 10%      8.6% (M7)    met
=============================================  ===========  ==============  ===========  =======

The power of release 1.2 was read with its workload at 714 ps. The 7.1%
more clock edges a second take it to 44.50 mW by themselves, and the larger
setup repair of the grade adds 0.35 mW. Leakage has no ceiling of its own
(review finding R24): it is 42.8 uW at the workload's cell states and 49.8
uW averaged over states, with SLVT cells holding 21.4 uW.

3.4 Repair cells and power by cause
-----------------------------------

The repair cells by cause and the power and leakage by group and threshold
against release 1.2 are in the Lamphuna-MAA Floorplan, sections 11 and 12.
The setup repair of the grade added about 500 setup buffers and remapped
cells, the hold buffers grew with the faster paths, and the slew,
capacitance and fanout buffers fell from 4,089 to 3,797.

3.5 Figures
-----------

The sign-off figures of release 1.3 are compared below with release 1.2
(signoff-08).

====================================  ====================  ===================  ===================
Figure                                Limit                 Release 1.2          Release 1.3
====================================  ====================  ===================  ===================
layout, ``final.def``                 -                     770b0faa09cf         bbff3760883b
core clock period                     714 ps, 667 ps (1.3)  714 ps               667 ps
setup slack, func at SS               0 ps                  +13.6 ps             +10.7 ps
setup slack, shift at SS              0 ps                  +475.8 ps            +432.0 ps
hold slack at FF, both modes          0 ps                  +4.5 ps              +7.2 ps
port register skew at SS              5% of period          14.0 ps              18.7 ps
clock pin slew at TT                  60 ps                 29.1 ps              31.9 ps
power at the workload (TT)            -                     83.05 mW             85.98 mW
leakage at the workload (TT)          -                     0.035 mW             0.043 mW
static drop, VDD and VSS              3%                    0.99%, 0.93%         1.01%, 0.94%
records, contexts per cycle           3, 1                  4.000, 1.000         4.000, 1.000
ACK/NACK in to reply out              12 cycles             11 cycles            11 cycles
synthesized cells                     -                     65,251               65,310
placed cells without fill             -                     76,592               77,591
cell area                             -                     12,553 um2           12,669 um2
wire length, vias                     -                     596,572 um, 866,772  600,079 um, 878,628
coverage, lines and branches          -                     99.76%, 96.99%       99.76%, 96.99%
mutants, all and control              85%, 70%              28/30, 19/20         28/30, 19/20
SLVT share, final, synthesis (own)    35%                   1.6%, 3.6%           2.1%, 4.5%
gated flops (own)                     at least 90%          93.7%                93.7%
idle power share (own)                15%                   11.1%                11.0%
capacitance error, worst layer (own)  10%                   6.5% (M7)            8.6% (M7)
global-route drift (own)              25 ps                 5.2 ps               1.1 ps
port register skew (own)              30 ps                 13.9 ps              18.5 ps
clock-tree slew at SS (own)           80 ps                 65.9 ps              58.2 ps
scan shift, chains and flops (own)    17 chains             17 of 17, 17,265     17 of 17, 17,265
====================================  ====================  ===================  ===================

The sign-off power includes the macros at their stated 46 mW, and its
leakage is read at the workload's cell states. The worst setup path at SS
runs from the ``replicate_ready`` input into the re-replication arbiter's
``buffer_busy`` flop, and the worst hold path at FF from bank 1's coalescer
into a lane 0 FIFO data register.

3.6 Hand-off files
------------------

``make views`` builds the hand-off views of release 1.3 into
``build/handoff/`` with the files and checks of section 6.4: GDS, LEF
abstract, Liberty at SS, TT and FF (each corner in a session of its own),
the netlist with scan, SPEF and the boundary SDC of each mode. The LEF and
Liberty views are committed in ``views/``, and signoff-10 proved them equal
to those it built. The LEF equals release 1.1's but for its first line, and
the Liberty views differ in timing and power (Lamphuna-MAA Integration
Notes, section 15).

3.7 Rebuilding
--------------

Each release is rebuilt from a clone of its release commit, as follows.

===========  =======  ================================================
Release      Commit   Command and result
===========  =======  ================================================
1.3          11bc5bc  ``make finish``: ``final.def`` bbff3760883b;
                      ``make signoff``: the whole sign-off run
1.2          51fe397  ``make finish``: ``final.def`` 770b0faa09cf
1.1          050eb8a  ``make eco``: release 1.0's layout, then the ECO
                      layout ``final.def`` aadccc3dbc8e (run rebuild-01)
1.0          e2fda4b  ``make finish``: ``final.def`` 359bf40afb02
===========  =======  ================================================

Releases 1.0 to 1.2 run at 714 ps and have no period setting. Setting
``CORE_PERIOD_PS=714`` on release 1.3's commit builds the current flow at
714 ps, which is not release 1.2's layout.

3.8 What was run
----------------

For release 1.3, the whole sign-off run signoff-10 with its own checks ran
on the clean clone of commit 58169f9, the release run signoff-11 with its
own checks on a clean clone of commit 11bc5bc, and ``.ci/run`` with an
empty HOME on another clone of that commit (18.2 minutes, ``final.def``
bbff3760883b rebuilt). The trial of run grade-01 and the layout M of run
units-01 were timed by ``signoff run --only slack,electrical`` (with
``clocks`` for the trial), and those two with E, F and FM were measured
with the own power check and the breakdown. Not run
for release 1.3: a DRC of every window (the command samples them), a clock
arrival moved on a register group and lock-up latches, which no failing path
or shift step called for, and a placement of the units in the bands where
the plan puts them, which the trials of run units-01 showed to cost power
or routability.

4. Release 1.2
==============

4.1 Release
-----------

Release 1.2 is the next full mask set of ``lamphuna_maa`` for the same
chip. Its RTL, model and testbench carry the function of release 1.1, the
scanner pause and revision 0x02 in ``ID`` (0x4D410204), and its layout
recovers the repair cells and leakage that the repair steps of release 1.0
left behind, within release 1.1's boundary. No unit, port, register,
memory, clock or mode changes. The layout is ``final.def`` with content hash
770b0faa09cf, built by ``make finish`` from the release commit.

The release was signed off by the whole run signoff-08
(``runs/signoff-08.rst``): ``make signoff SIGNOFF_FLAGS="--record -j 4"``
from a clean clone of commit e1b2d3a beside the project checkout, with an
empty build folder, rebuilt the layout to the byte and gave SIGNOFF PASS
with 29 checks passed. The own check recovery fails on the two power
targets, which stay open with their attempts (section 4.3), and every other
own check passes. The release run signoff-09 (``runs/signoff-09.rst``),
``make signoff SIGNOFF_FLAGS="--release -j 4"`` from a clean clone of commit
51fe397, which adds signoff-08's records to the same sources, rebuilt the
same layout and gave SIGNOFF PASS with the release bars, 30 checks passed
and nothing open. Commit 51fe397 is the release commit.

4.2 Change
----------

Against release 1.1, the change is in the sources and the flow. The
function of release 1.1, which lived as patches applied to a copy, is now in
``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, and release 1.1's ECO
stage and configuration have left the current commit. The flow changes are
these, each with its reason in the Lamphuna-MAA Floorplan:

- After the clock tree, each scan chain keeps its flops and ends and takes
  its flops leaf by leaf (section 6.3), so the shift paths need almost no
  hold padding.
- Hold repair pads only the ends that miss hold, and the routed stage
  buffers each end left under 5 ps (sections 7.3 and 8.4).
- Ties serve the loads of a 10 um square, up to 16, and are kept whole
  against later repair (section 2.6).
- Leakage is given back after setup repair at the tree and at global route,
  and thresholds are raised on the routed layout where 12 ps of setup slack
  stays (section 8.4).
- The floorplan places every pin as the committed abstract of release 1.1
  has it, and ``make views`` fails unless the abstract it builds equals that
  one but for its first line (section 4).

The own check recovery holds the targets of the release that the sign-off
command does not measure, and the configuration holds the others as its own
goals: setup at SS at least +10 ps, hold at FF at least 0 in both modes and
leakage at TT at most 0.059 mW.

4.3 Targets
-----------

The targets of release 1.2 are given below against release 1.0 (signoff-06,
``final.def`` 359bf40afb02) and the figures of signoff-08.

===============================================  ============  ==============  ============  =======
Figure                                           Release 1.0   Target          Release 1.2   Verdict
===============================================  ============  ==============  ============  =======
repair cells of the breakdown, all causes        15,015        at most 10,500  10,390        met
hold buffers on shift paths                      2,100         at most 500     109           met
standard-cell leakage at TT (breakdown)          73.8 uW       at most 59.0    42.2 uW       met
standard-cell power at full load (own check)     42.2 mW       at most 40.0    41.57 mW      missed
standard-cell power at idle (own check)          4.6 mW        not above 4.6   4.611 mW      missed
idle share of full load (own check)              10.9%         at most 15%     11.1%         met
worst setup, func at SS (sign-off)               +17.4 ps      at least +10    +13.6 ps      met
hold at FF, both modes (sign-off)                +10.1 ps      at least 0      +4.5 ps       met
===============================================  ============  ==============  ============  =======

The power of release 1.0 and 1.1 was 42.2 and 4.61 mW. Both power targets
were missed by three attempts, each a whole flow measured with the own power
check (run recovery-01, section 5): the release flow (41.57 and 4.611 mW),
the flow with the placer's own repair dropped (42.02 and 4.613 mW), and a
clock tree of RVT buffers (42.21 and 5.188 mW). The clock pins of the
17,286 scan flops at 1.4 GHz (22.0 mW) and the clock tree (12.3 mW) take
34.4 of the 41.6 mW, and no layout step reaches them. A layout whose pins
the placer chose gave 4.51 mW at idle, so the idle figure moves by about
0.1 mW between placements. Both misses stand in ``signoff/pending``.

4.4 Repair cells and power by cause
-----------------------------------

The repair cells by cause and the power and leakage by group, before and
after, are in the Lamphuna-MAA Floorplan, sections 11 and 12, and the runs
that led to them in run recovery-01. In short, shift-path hold buffers fell
from 2,100 to 109, ties from 1,463 to 212, hold buffers between registers
from 1,622 to 889 and at input ports from 904 to 612, and the repair cells'
leakage from 26.4 to 14.1 uW. The slew, capacitance and fanout buffers
(4,089) and the clock tree buffers (1,259) are as many as before.

4.5 Figures
-----------

The sign-off figures of release 1.2 are compared below with release 1.1
(signoff-07).

========================================  ====================  =====================  =====================
Figure                                    Limit                 Release 1.1            Release 1.2
========================================  ====================  =====================  =====================
layout, ``final.def``                     -                     aadccc3dbc8e           770b0faa09cf
setup slack, func at SS                   0 ps                  +14.7 ps               +13.6 ps
setup slack, shift at SS                  0 ps                  +481.6 ps              +475.8 ps
hold slack at FF, both modes              0 ps                  +10.1 ps               +4.5 ps
port register skew at SS                  35.7 ps               23.8 ps                14.0 ps
clock pin slew at TT                      60 ps                 33.0 ps                29.1 ps
power at the workload (TT)                -                     83.57 mW               83.05 mW
leakage at the workload (TT)              -                     0.064 mW               0.035 mW
static drop, VDD and VSS                  3%                    0.99%, 0.90%           0.99%, 0.93%
records, contexts per cycle               3, 1                  4.000, 1.000           4.000, 1.000
ACK/NACK in to reply out                  12 cycles             11 cycles              11 cycles
synthesized cells                         -                     65,251                 65,251
placed cells without fill                 -                     80,827                 76,592
cell area                                 -                     12,859 um2             12,553 um2
wire length, vias                         -                     590,486 um, 871,214    596,572 um, 866,772
coverage, lines and branches              -                     99.76%, 96.99%         99.76%, 96.99%
mutants, all and control                  85%, 70%              28/30, 19/20           28/30, 19/20
SLVT share, final, synthesis (own)        35%                   4.3%, 3.6%             1.6%, 3.6%
gated flops (own)                         at least 90%          93.7%                  93.7%
idle power share (own)                    15%                   10.9%                  11.1%
capacitance error, worst layer (own)      10%                   7.5% (M2)              6.5% (M7)
global-route drift (own)                  25 ps                 3.6 ps                 5.2 ps
port register skew (own)                  30 ps                 23.4 ps                13.9 ps
clock-tree slew at SS (own)               80 ps                 71.8 ps                65.9 ps
scan shift, chains and flops (own)        17 chains             17 of 17, 17,265       17 of 17, 17,265
========================================  ====================  =====================  =====================

The sign-off power includes the macros at their stated 46 mW, and its
leakage is read at the workload's cell states. The surviving mutants are
the three of releases 1.0 and 1.1 (Lamphuna-MAA Verification Plan, section
7). The worst setup path at SS runs inside bank 0's coalescer, from an entry's
row register through the row match and the entry select into an entry's
valid flop, behind its scan mux.

4.6 Hand-off files
------------------

``make views`` builds the hand-off views of release 1.2 into
``build/handoff/`` with the files and checks of section 6.4: GDS, LEF
abstract, Liberty at SS, TT and FF (each corner in a session of its own),
the netlist with scan, SPEF and the boundary SDC of each mode. The LEF and
Liberty views are committed in ``views/``, and signoff-08 proved them equal
to those it built. The LEF equals release 1.1's but for its first line, and
the Liberty views differ in timing and power (Lamphuna-MAA Integration
Notes, section 14).

4.7 Rebuilding
--------------

Each release is rebuilt from a clone of its release commit, as follows.

===========  =======  ================================================
Release      Commit   Command and result
===========  =======  ================================================
1.2          51fe397  ``make finish``: ``final.def`` 770b0faa09cf;
                      ``make signoff``: the whole sign-off run
1.1          050eb8a  ``make eco``: release 1.0's layout, then the ECO
                      layout ``final.def`` aadccc3dbc8e (run rebuild-01)
1.0          e2fda4b  ``make finish``: ``final.def`` 359bf40afb02
===========  =======  ================================================

A sign-off run of an old commit compares the lock of today, whose testbench
is release 1.1's in ``tb/``, so the lock check fails on commits 050eb8a and
e2fda4b, which hold release 1.0's testbench (run rebuild-01).

4.8 What was run
----------------

For release 1.2, the whole sign-off run signoff-08 with its own checks ran
on the clean clone of commit e1b2d3a, the release run signoff-09 with its
own checks on a clean clone of commit 51fe397, and ``.ci/run`` with an
empty HOME on another clone of that commit (18.7 minutes). Run rebuild-01
rebuilt release 1.1 from its commit without sign-off. The power and leakage by
group were measured on release 1.1's layout and on the flow's layouts of run
recovery-01. Not run for release 1.2: a DRC of every window (the command
samples them), a placement of the units in the bands where the plan puts
them (Lamphuna-MAA Floorplan, section 11), and lock-up latches at the
steps between leaves of a chain, which the few remaining shift hold buffers
did not call for.

5. Release 1.1
==============

5.1 Release
-----------

Release 1.1 of ``lamphuna_maa`` is commit 050eb8a. It adds a pause of the
timeout scanner and a new revision in the ``ID`` register, made in the metal
layers alone on the spare cells of release 1.0, whose base layers are taken
as taped out. The change is the script ``flow/lamphuna_maa/metal_eco.tcl``
run by ``make eco`` on the routed database of release 1.0. The RTL, model,
testbench and case changes are the patches in ``eco/``, which make applies
to a copy, so the committed sources and flow scripts are still those of
release 1.0 and ``make finish`` still rebuilds its ``final.def``
359bf40afb02. The ECO layout is ``final.def`` with content hash
aadccc3dbc8e. Later commits add the run records, the documents, the unit
picture and its make target, and one more self-test in continuous
integration, and change no input of either layout.

The release was signed off by the whole run signoff-07
(``runs/signoff-07.rst``): ``make signoff`` from a clean clone of commit
050eb8a beside the project checkout, with an empty build folder, rebuilt
release 1.0 exactly, built the ECO on it, and ran both sign-off
configurations and both sets of own checks, in 174 minutes. Both
configurations gave SIGNOFF PASS (release 1.0 with 29 checks passed,
release 1.1 with 30, the frozen check among them), the mask compare passed,
and all ten own checks passed on each layout. ``signoff run --release -j 4`` on the configuration of the ECO, in the same
clone and on the same build, then gave SIGNOFF PASS with 31 checks passed
and nothing open, the lock, record, rebuilt, frozen and goals checks among
them, in 70 minutes. Release 1.0's configuration passed its own run in
signoff-07.

5.2 Change
----------

The registers that differ between the releases are listed below. Every
other register, counter, port and packet is unchanged.

======================================  ====================  ==========================================
Item                                    Release 1.0           Release 1.1
======================================  ====================  ==========================================
``SCAN_INTERVAL`` written with data     clamped to 3          stored as 0, which pauses the scanner and
bits [15:0] all zero                                          holds the core time
``SCAN_INTERVAL`` written with any      bits [15:9] dropped,  unchanged (0x200 and 0x400 still give 3)
other value                             then clamped to 3 to
                                        64
``ID``                                  0x4D410104            0x4D410204
======================================  ====================  ==========================================

During a pause no context times out, loses a retry or has its age wrap, so
the switch firmware can hold re-replication off through a fabric
reconfiguration. A write of 0 no longer clamps to 3. A driver of release
1.0 that writes 0, or any value whose bits [15:0] are all zero (0x10000,
say), now stops timeouts until it writes a nonzero interval or the core is
reset. The pause and its corner cases are in the Lamphuna-MAA Block
Specification, section 6.4, and the review findings R20 to R22 that shaped
it are in the Lamphuna-MAA Design Review, section 4.

5.3 ECO
-------

The change uses 24 spare cells from three sets near the changed logic and
moves 15 pins of existing cells. It routes 57 nets (24 new and 33 whose pins
changed) and leaves the wiring of every other net as it was, which the stage
proves by comparing every net of the two DEF files. The spare cells used are
listed below by set.

========  ===========================================  ===============================================
Set       Cells used                                   Function
========  ===========================================  ===============================================
bank0_0   2 NAND2, 1 NOR2, 1 BUF                       write data bits [15:0] all zero, buffered for
                                                       the 85 um to the interval register
bank1_1   4 NAND2, 4 NOR2, 1 OAI21, 1 AOI21            interval equal to 0 (pause), the pause write
                                                       into interval bits 0 and 1, and the scanner
                                                       step enable
bank1_2   3 NOR2, 2 NAND2, 4 INV, 1 AOI21              core time hold at bit 0's carry and at
                                                       ``time_step``, and ``ID`` bits 8 and 9
========  ===========================================  ===============================================

The existing pins that were moved are the functional selects of the scan
muxes of interval bits 0 and 1 and of ``time_step``, the step enable of the
scanner, bit 0's inputs of the core time's carry terms, and the reply-word
bits 8 and 9 of the four configuration reply queue entries. No cell was
added, removed, moved or resized, no register was added or renamed, and
no flip-flop was needed. The sign-off check of the frozen layout gave
cells added, removed, moved and resized all 0 and 57 nets rerouted. Of the
792 spare cells, 768 are left (88 of them flip-flops), and every set but
bank0_0, bank1_1 and bank1_2 is untouched.

5.4 Figures
-----------

The figures of release 1.1 are compared below with those of release 1.0
(signoff-06). Both columns come from signoff-07, whose
release 1.0 part gave the figures of signoff-06 to the last digit, since it
rebuilt the same layout. Figures that involve the SRAMs rest on their
typical-only views, and power and drop on the stated macro powers, so those
are estimates.

========================================  ====================  =====================  =====================
Figure                                    Limit                 Release 1.0            Release 1.1
========================================  ====================  =====================  =====================
layout, ``final.def``                     -                     359bf40afb02           aadccc3dbc8e
setup slack, func at SS                   0 ps                  +17.4 ps               +14.7 ps
setup slack, shift at SS                  0 ps                  +481.6 ps              +481.6 ps
hold slack at FF, both modes              0 ps                  +10.1 ps               +10.1 ps
port register skew at SS                  35.7 ps               23.7 ps                23.8 ps
clock pin slew at TT                      60 ps                 33.0 ps                33.0 ps
power at the workload (TT)                -                     83.56 mW               83.57 mW
static drop, VDD and VSS                  3%                    0.99%, 0.90%           0.99%, 0.90%
records, contexts per cycle               3, 1                  4.000, 1.000           4.000, 1.000
ACK/NACK in to reply out                  12 cycles             11 cycles              11 cycles
synthesized cells                         -                     65,034                 65,251 (reference only)
placed cells without fill                 -                     80,827                 80,827
spare cells left                          -                     792                    768
wire length, vias                         -                     590,011 um, 870,928    590,486 um, 871,214
coverage, lines and branches              -                     99.76%, 96.98%         99.76%, 96.99%
mutants, all and control                  85%, 70%              28/30, 19/20           28/30, 19/20
cells added, removed, moved, resized      0                     -                      0, 0, 0, 0
nets rerouted                             -                     -                      57
SLVT share, final, synthesis (own)        35%                   4.3%, 3.8%             4.3%, 3.6%
gated flops (own)                         at least 90%          93.7%                  93.7%
idle power share (own)                    15%                   10.9%                  10.9%
capacitance error, worst layer (own)      10%                   7.6% (M2)              7.5% (M2)
global-route drift (own)                  25 ps                 6.3 ps                 3.6 ps
port register skew (own)                  30 ps                 23.3 ps                23.4 ps
clock-tree slew at SS (own)               80 ps                 71.8 ps                71.8 ps
scan shift, chains and flops (own)        17 chains             17 of 17, 17,265       17 of 17, 17,265
========================================  ====================  =====================  =====================

The synthesized cells of release 1.1 are those of the patched copy, which is
synthesized only as the reference of the ECO netlist's proof and of the
sign-off equivalence check. The worst setup path of release 1.1 at SS runs
from the address bits of the ingress's packet register through the
configuration read decode and the new ``ID`` logic into a reply queue
entry. It has 2.7 ps less slack than release 1.0's worst path, a counter's
carry chain, which the ECO leaves as it was. The surviving mutants are release 1.0's
three (Lamphuna-MAA Verification Plan, section 7). The draw placed one
mutant on the changed logic (``scan_paused`` stuck at 1), and the latency
run caught it.

5.5 Mask set
------------

The GDS of the two releases were compared layer by layer (``make
eco-masks``, run signoff-07). The layers that differ are the mask set of
the ECO.

The compare lists the layers below, with the changed shapes counted in the
top cell and in the via cells.

===========  ===============  ========  ===============
Layer        GDS layer        Shapes    XOR area (um2)
===========  ===============  ========  ===============
M1           19/0             216       0.0000
V1           21/0             216       0.0700
M2           20/0             1,398     2.1082
V2           25/0             534       0.1730
M3           30/0             1,460     5.4863
V3           35/0             328       0.1417
M4           40/0             767       5.4448
V4           45/0             136       0.0783
M5           50/0             380       6.3178
V5           55/0             67        0.0515
M6           60/0             244       19.1800
V6           65/0             91        0.0932
M7           70/0             139       6.8286
===========  ===============  ========  ===============

M1 differs only in the via cells of the new V1 cuts, whose M1 pads lie on
pin metal that is already there, so its XOR area is zero and the M1 mask is
unchanged. The mask set of the ECO is therefore 12 layers, V1 and M2 to M7
with the cuts between them.

No layer below M1 and none of V7, M8, V8 or M9 differs, so the cell,
contact and supply masks of release 1.0 are kept.

5.6 Hand-off files
------------------

``make eco-views`` builds the hand-off views of release 1.1 from the ECO
layout into ``build/eco/handoff/``, with the same files and checks as
section 6.4 gives for release 1.0. The LEF and Liberty views are committed
in ``eco/views/``, and the sign-off run of the ECO proves them equal to
those it builds. The LEF abstract equals that of release 1.0 but for its
first line, so the boundary is unchanged. The Liberty views differ in their
numbers only. The largest change is the minimum period of ``clk`` at SS,
from 700.7 to 707.6 ps, because the changed logic leaves less slack inside
the block. At TT and FF no value moves by more than 0.23 ps.
``doc/integration.rst`` lists what changes for the chip.

5.7 Rebuilding
--------------

Release 1.1 is rebuilt from a clone of its release commit 050eb8a, whose
make rules are listed below. A clean clone of that commit rebuilt both
layouts exactly with ``make eco`` in run rebuild-01
(``runs/rebuild-01.rst``). Its sign-off configurations compare the lock of
today, whose testbench is release 1.1's in ``tb/``, so their lock check now
fails on that commit, where the testbench of release 1.1 is a patch.

=====================================  ============================================
Command                                Result
=====================================  ============================================
``make finish``                        release 1.0's ``build/flow/final.def``
                                       (359bf40afb02) and its GDS
``make views``                         the views of release 1.0
``make eco``                           the ECO layout in ``build/eco/flow/``
                                       (aadccc3dbc8e), its GDS, netlist, SPEF
                                       and the change report
``make eco-source``                    the patched copy in ``build/eco/source/``
``make eco-synth``, ``eco-equiv``      the synthesized patched copy, and the
                                       proof of the ECO netlist against the
                                       patched RTL
``make eco-sim``                       every testbench run on the patched copy
``make eco-views``                     the views of release 1.1
``make eco-masks``                     the layer-by-layer compare of the GDS
``make signoff``                       all of the above from a clean checkout,
                                       then both sign-off configurations and
                                       both sets of own checks
=====================================  ============================================

5.8 What was run for release 1.1
--------------------------------

The whole run signoff-07 ran every check of the sign-off command on the
configuration of release 1.1: the testbench's sign-off runs on the patched
RTL and on the synthesized and routed netlists from random starts, coverage
and mutants on the patched RTL, the proofs of the ECO netlist against the
synthesized patched copy and against the patched RTL, the frozen check
against release 1.0's layout, crossings, placement, the macros, the grid,
routing, power and static drop, DRC and LVS, timing in both modes at SS, TT
and FF, the constraints and their exceptions, the committed views of
``eco/views/``, the goals and the lock. It ran the same on release 1.0's
configuration, and the ten own checks on both layouts. ``make eco`` compared
every net of the two layouts, ``make eco-equiv`` proved the ECO netlist
equal to the patched RTL, ``make eco-masks`` compared the GDS, and ``make
eco-sim`` ran all 18 runs of the patched testbench, the full-length pauses
among them.

The following was not run or not checked in full:

* antenna rules, which the kit does not have
* DRC on the whole die: the deck ran on 66 of the 330 windows. The stage's
  own router check over the whole ECO layout found no marker. In the
  sampled windows the ECO adds 13 markers to three of the 16 rules that
  stock blocks break too and that the command does not judge (6 in
  M4.S.5, 2 in M5.S.5 and 5 in V5.M6.AUX.2)
* the wider spacing rule of the clock trunks, which the sign-off routing
  check holds to the LEF's spacing only. The stage's change check measures
  every touched wire against it and found none too close
* the drift and correlation own checks on the ECO layout, which read
  release 1.0's placement, clock-tree and global-route reports, since the
  ECO has none of those stages
* the pauses past the 16-bit time range in the sign-off runs, whose budget
  allows 3,990 ticks. They run under ``make eco-sim``
* the bad case of the ECO netlist's proof, which searches for about 16
  minutes and stays out of CI. Run once on release 1.0's netlist against
  the patched RTL, it refused it with no answer (exit 2) and 11,468 points
  that differ
* the test-mode reset bypass, timed in neither mode, and the relief-slot
  mutant, caught only by the bank probe, as at release 1.0

6. Release 1.0
==============

Release 1.0 is kept as it was released. Its notes follow.

6.1 Release
-----------

Release 1.0 of ``lamphuna_maa`` is commit e2fda4b. The block is one flat
level on ASAP7 with 4 banks and 25 SRAM macros, clocked at 714 ps. It was
signed off by the whole run signoff-06 (``runs/signoff-06.rst``), made by
``make signoff`` from a clean clone of that commit beside the project
checkout, with an empty build folder. The run gave SIGNOFF PASS with the
lock check passed in it, and every own check passed. ``signoff run
--release`` on the same layout then gave SIGNOFF PASS with nothing open. The
layout is ``final.def`` with content hash 359bf40afb02.

6.2 Figures
-----------

The targets of the specification and the figures of signoff-06 are listed
below. Figures that involve the SRAMs rest on their typical-only views, and
power and drop on the stated macro powers, so those are estimates.

========================================================  ====================  =====================
Target                                                    Limit                 Measured
========================================================  ====================  =====================
Core clock at SS, setup in func and shift                 714 ps                +17.4 ps slack
Hold at FF, both modes                                    0 ps                  +10.1 ps slack
Port budgets west, south, north                           285, 390, 320 ps      met, worst +20.3 ps
                                                                                (north)
Records per cycle, four lanes                             at least 3            4.000
New contexts per cycle                                    at least 1            1.000
ACK/NACK in to reply out                                  at most 12 cycles     11 cycles
SLVT share of instances                                   at most 35%           4.3%
Idle against full-load cell power                         at most 15%           10.9%
Flip-flops behind a clock gate                            at least 90%          93.7%
Static IR drop per rail                                   at most 3%            0.99% (VDD)
Estimated against extracted capacitance, nets over 20 um  within 10% per layer  7.6% (M2)
Global-route WNS against sign-off WNS                     within 25 ps          6.3 ps
Die area (goal of the locked limits)                      at most 32,600 um2    32,579 um2
========================================================  ====================  =====================

The block's size is given below.

==================================  ==================================
Item                                Figure (signoff-06)
==================================  ==================================
Synthesized cells                   65,034 (17,286 flip-flops)
Instances with the 25 macros        65,059 after synthesis
Placed cells, fill and taps aside   80,827, of which 792 spare cells
Die                                 218.592 x 149.04 um (32,579 um2)
Core                                214.272 x 144.720 um
Standard-cell area                  12,859 um2
==================================  ==================================

6.3 Changes since signoff-05
----------------------------

The changes of this release against the layout of signoff-05 are these.

* 22 sets of 36 spare cells (792, 1% of the placed cells) stand across the
  bands and the bank channels, tied low and kept from repair
  (Lamphuna-MAA Floorplan, section 10).
* The layer capacitance of the placement and global-route estimates was
  refitted to extraction of the 4-bank layout, since the M2 estimate had
  drifted to +11.5% on the spare-cell layout (Lamphuna-MAA Correlation and Margins,
  section 4.4).
* The clock tree's skew bound went from 25 to 20 ps, since two leaves at the
  west end put five port registers 34 to 36 ps after the mean arrival on the
  refitted layout.
* The outline joined the locked limits as a goal on die area.
* The bank probe checks that no update passes its own open, and a directed
  case reaches the relief slot as an open is written
  (Lamphuna-MAA Verification Plan, sections 1 and 5).
* ``make views`` fails on any port path that starts or ends at a macro, and
  ``make buffer-causes`` breaks the repair cells down by cause.

The RTL is that of the freeze (commit 5313666) with the changes for the
review findings R15, R16 and R18 that the specification lists. This release
changed no RTL.

6.4 Hand-off files
------------------

``make views`` builds every hand-off view from the routed block into
``build/handoff/``. The LEF and Liberty views are also committed in
``views/``, and the sign-off run proves them equal to those it builds.

==============================  ============================================  ===========
File                            Contents                                      Committed
==============================  ============================================  ===========
``lamphuna_maa.gds``            layout merged with the kit's cell layouts     no
``lamphuna_maa.lef``            abstract: outline, pins, obstructions         ``views/``
``lamphuna_maa_ss.lib``         timing view at SS, 0.63 V, 100 C              ``views/``
``lamphuna_maa_tt.lib``         timing view at TT, 0.70 V, 25 C               ``views/``
``lamphuna_maa_ff.lib``         timing view at FF, 0.77 V, 0 C                ``views/``
``lamphuna_maa.v``              routed netlist with scan chains and spares    no
``lamphuna_maa_ss.spef``,       parasitics of each corner                     no
``_tt.spef``, ``_ff.spef``
``lamphuna_maa_func.sdc``,      boundary constraints of each mode             no
``lamphuna_maa_shift.sdc``
``lamphuna_maa.pins.tsv``       pin map: edge, layer, position                no
==============================  ============================================  ===========

``doc/integration.rst`` is the datasheet for chip integration: outline, pins,
supply, clocks, port timing, resets, scan, spare cells and idle power.

6.5 Rebuilding the views
------------------------

Every view is rebuilt from the committed files alone, with the installed
tools that ``tools/README.rst`` names and the ``signoff`` command, as follows.

=====================================  ============================================
Command                                Result
=====================================  ============================================
``make synth``                         netlist at the slow corner
``make finish``                        floorplan to the routed and repaired
                                       block, ``build/flow/final.def`` and the
                                       merged GDS
``make views``                         every file of section 6.4 in
                                       ``build/handoff/``, checked against the
                                       block's own port timing (2 ps), routed to
                                       from a parent, and checked for port paths
                                       at a macro
``make views-commit``                  the LEF and Liberty views copied into
                                       ``views/``
``make signoff``                       all of the above from a clean checkout,
                                       then the sign-off command and the own
                                       checks
=====================================  ============================================

The flow is deterministic at its pinned thread counts: a clean clone of
e2fda4b rebuilt ``final.def`` 359bf40afb02 exactly.

6.6 What was run
----------------

The whole run signoff-06 ran every check of the sign-off command: the
testbench on the RTL and on both netlists from random starts, coverage,
mutants, the proofs of the routed netlist against the synthesized netlist
and the RTL, crossings, placement, the macros, the grid, routing, power and
static drop, DRC and LVS, timing in both modes at SS, TT and FF, the
constraints and their exceptions, the committed views, the goals and the
lock. It also ran the ten own checks: SLVT share on the synthesized and the
final netlist, gated flops, idle power, capacitance correlation per layer,
global-route drift, port register skew, clock-tree transition, the
four-state reset run and the scan shift through all 17 chains.

The following was not run or not checked in full:

* antenna rules, which the kit does not have
* DRC on the whole die: the command's deck ran on 66 of the die's 330
  windows, and 63,456 markers in 16 rules that stock blocks break too are
  not judged
* LVS with a device deck: the kit has none, so the GDS's metal and vias were
  traced to the cells' pins
* the SRAMs' layout, which the kit does not have: DRC and LVS saw their LEF
  pins
* the test-mode reset bypass, which is timed in neither mode
* the relief-slot mutant in the sign-off mutant check, which the bank probe
  catches outside the sign-off runs (``make sim-relief-mutant``)

6.7 Known limitations
---------------------

The known limitations at release are listed below.

==============================================  ================================================
Limitation                                      Figure or reason
==============================================  ================================================
SRAM timing and power are estimates             typical-only views with a 10% derate, and the
                                                stated 2 and 1.5 mW per macro
DRC on a sample of windows                      66 of 330 windows
Test-mode reset bypass untimed                  662 ps at SS from ``rst_n`` to the farthest
                                                asynchronous pin
Placement margin set above its drift            placement repair ends 20 to 31 ps above its
                                                margin, so its drift measures that overshoot
SPEF files of the three corners are one         one process corner in the kit's rules
extraction
Views' output delays rest on a derate scaling   0.95 and 1.05, within 0.72 ps of the block
Three surviving mutants                         reasons in the verification plan, section 7
Throughput when records do not merge            below the stated 3.0 records per cycle (2.8 at
                                                the shortest scanner interval): 2.974 and 2.767
                                                at 667 ps with the IDs in pairs per bank, and a
                                                backlog after a reply stall does not drain at
                                                2.8 (Lamphuna-MAA Block Specification, section
                                                1); the 4.0 records and 1.0 new contexts per
                                                cycle hold for records of a context that
                                                arrive within the coalescer's residence
==============================================  ================================================

The integration notes (section 11) list the limitations that concern the
chip: ports without arcs, the ``test_mode`` pin, the closed routing layers
and the scanner's overrun.
