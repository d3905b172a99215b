.. ============================================================================
.. grade-01.rst : trial of the 1.5 GHz grade through global route
.. ============================================================================

============================================
Run grade-01: The 1.5 GHz Grade, Measured
============================================

1. Release 1.2 at 667 ps
========================

Release 1.2's routed layout (final.def 770b0faa09cf) was timed at 667 ps
with its own extraction, at SS, by ``make endpoint-table`` (the worst late
path of every end under 120 ps). The flow's extraction reads this layout
+8.2 ps at 714 ps, 5.4 ps below sign-off's +13.6 ps. At 667 ps it reads
-38.8 ps, with 2,388 ends under 0 and 2,578 under the grade's +5 ps. The
ends under +5 ps are listed below by the unit of their end register and by
cause.

A cause is taken in this order: a port or a macro at either end, a capture
clock more than 20 ps ahead of the launch (on this tree mostly the 5% OCV on
the 200 ps below the common point, as the CRPR of the stage reports shows),
wire and repeaters over a quarter of the path, and else the logic.

====================  ====  =========  =============  ===========  ===========  =====
Unit                  Port  Macro arc  Clock arrival  Wire length  Logic depth  All
====================  ====  =========  =============  ===========  ===========  =====
bank 0 coalescer      0     0          100            9            3            112
bank 0 pipeline       0     69         128            66           2            265
bank 1 coalescer      0     0          144            0            4            148
bank 1 pipeline       0     89         199            21           7            316
bank 2 coalescer      0     0          87             4            6            97
bank 2 pipeline       0     137        121            0            10           268
bank 3 coalescer      0     0          62             2            36           100
bank 3 pipeline       0     57         234            0            7            298
configuration         0     0          176            2            29           207
crossbar              0     0          43             3            22           68
ingress               0     0          0              0            1            1
lanes                 1     0          219            59           9            288
ports (outputs)       2     0          0              0            0            2
replicate_arbiter     56    0          119            0            0            175
reply_arbiter         152   0          42             0            2            196
scanner               0     0          2              0            17           19
timer                 0     0          16             0            2            18
all                   211   352        1,692          166          157          2,578
====================  ====  =========  =============  ===========  ===========  =====

The slack of the same layout at the two periods is spread as follows. The
whole histogram moves by the 47 ps between the periods, since the port
budgets are fixed in picoseconds and every other path is counted in
periods.

==============  ===============  ===============
Slack (ps)      at 667 ps        at 714 ps
==============  ===============  ===============
-40 to -20      1,499            0
-20 to -10      511              0
-10 to -5       161              0
-5 to 0         217              0
0 to 5          190              0
5 to 10         151              4
10 to 20        359              880
20 to 40        884              1,229
40 to 60        708              694
60 and more     3,355            2,394
==============  ===============  ===============

The worst ends are a coalescer's lane read pointer into its staging
registers, 80 um away across bank 0's south band (8 gates, 73 ps of wire and
94 ps of repeaters), the reply counts of the banks into the reply arbiter,
and ``reply_ready`` into the reply queue's pointers (320 ps outside, 52 ps
of clock arrival). As review finding R23 expected, the deficit is not
confined to the worst paths: 2,388 ends of every unit fail, most by 20 to
40 ps, which release 1.2's recovery left just above its 12 ps margin at
714 ps.

2. New synthesis at 667 ps
==========================

The RTL was synthesized at 667 ps (``CORE_PERIOD_PS`` of 667) and laid out
by release 1.2's flow scripts unchanged. Synthesis gave 65,310 cells
(17,286 flip-flops, 10,323 um2 of standard cells, 4.5% SLVT) and met 667
ps by its own estimate with 1 ps to spare. The flow then reads as follows.

===============  ==========  ==========  ===========
Stage            Setup (ps)  Hold (ps)   Overflow
===============  ==========  ==========  ===========
placement        +48.6       -4.7        -
clock tree       +15.0       +5.8        -
global route     +9.5        -0.0        0
routed           +5.1        +2.3        -
repaired         +4.0        +5.2        -
===============  ==========  ==========  ===========

At global route no end is under +5 ps. The same table as in section 1 for
this stage is empty, and its histogram is below.

==============  ===============  ===============
Slack (ps)      at 667 ps        at 714 ps
==============  ===============  ===============
5 to 10         1                0
10 to 20        145              0
20 to 40        892              0
40 to 60        835              2
60 and more     2,415            2,300
==============  ===============  ===============

The worst end at global route is ``configuration.open_change`` into
``open_count[10]`` (+9.7 ps, 14 gates, 38 ps of clock arrival), then bank 2's
S1 byte counts into the S2 quarter counts (+12.2 ps) and bank 1's stale
backlog counter (+13.1 ps). ``signoff run --only slack,electrical,clocks``
on the repaired layout (final.def bbd3e911e896) passed every item, with
+10.4 ps at func SS (bank 3's ``replicate_valid`` into the re-replication
arbiter's buffer) and +2.8 ps of hold at func FF (bank 0's S3 row into a
pending macro). The own power check read 44.29 mW at full load with the
workload at 667 ps and 10.8% at idle, and the breakdown 10,451 repair cells
with 163 shift-path hold buffers. SLVT cells are 2.1% of the cells.

3. Sizing
=========

The release 1.2 layout cannot be repaired to the grade: 2,388 ends spread
over every unit fail by up to 39 ps. A new synthesis at the grade's period
and release 1.2's flow close it by themselves, with every target of release
1.3 met at sign-off on this trial. The levers of the plan were therefore
each judged against this trial at global route for what they give beyond
it, in timing, repair cells and power (run units-01), and the stage margins
were taken again from the drift of this run (Lamphuna-MAA Correlation and
Margins, section 5).

4. Not run
==========

The trial was not put through the whole sign-off run. DRC, LVS, drop, the
bench on its netlist and the equivalence proof were not run on it.
