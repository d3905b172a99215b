.. ============================================================================
.. floorplan.rst : lamphuna_maa floorplan and power grid
.. ============================================================================

=====================================
Lamphuna-MAA Floorplan
=====================================

1. Outline
==========

The block is one flat level with a 1.5:1 core, wider than tall. The core was
sized by the flow from the netlist: the cells (with their scan flops and scan
multiplexers), the taps and the macros make up 62% of the core area. That
size, 214.272 x 144.720 um from the netlist of commit eee1a31, is now fixed
in the block settings (``core_size``), so the die stays put as the netlist
changes by a few cells, and the floorplan check holds the core to it. The
flow still prints the size that the netlist would give. The core width
is a multiple of 0.432 um (8 placement sites, 9 M5 tracks) and its height a
multiple of 2.16 um (8 rows, 45 M4 tracks), so that rows, tracks and macros
share one origin. A margin of 2.16 um separates the core from the die edge.

The figures below are those of the first sizing, on the netlist of commit
5313666 (4 banks, 64,550 instances, 17,232 of them flip-flops, 10,185 um2 of
standard cells before the scan swap), and of the fixed outline on the
netlist of commit 0ff3f27 (65,059 instances, with the scan multiplexers).

=================================  ====================  ====================
Item                               First sizing          Fixed outline
=================================  ====================  ====================
Standard cells with scan cells     11,347.5 um2          11,620.9 um2
Macros (25)                        7,485.7 um2           7,485.7 um2
Taps and endcaps                   130.9 um2 (4,488)     132.6 um2 (4,546)
Core                               214.704 x 142.560 um  214.272 x 144.720 um
Aspect ratio                       1.506                 1.481
Utilization at floorplan           61.96%                62.04%
Die                                219.024 x 146.880 um  218.592 x 149.040 um
=================================  ====================  ====================

2. Macro field
==============

2.1 Banks and sets
------------------

Each of the four banks holds two macro sets, chosen by the low row bit, and
each set is one pending, one NACK and one context data macro. The flow finds
the sets by instance name (the bank index after ``banks``, the set index after
``g_macro``) and stacks each set's macros from south to north in the order
pending, NACK, context data.

The eight sets form a field across the middle of the core, banks 0 to 3 from
west to east. Set 0 of a bank stands on the bank's west side mirrored (MY),
so that its pins face east, and set 1 stands on the east side unmirrored
(R0), with its pins facing west. The bank's pipeline sits in the channel
between its two sets, where every pin of its six macros is. Neighbouring
banks meet back to back, where no pins are.

The macros of one set are listed below.

==================  ======================  ===============  ===========
Memory              Macro                   Size (um)        Position
==================  ======================  ===============  ===========
pending bitmap      ``fakeregfile_128x64``  8.36 x 33.60     south
NACK bitmap         ``fakeregfile_128x64``  8.36 x 33.60     middle
context data        ``fakeram7_128x64``     16.72 x 21.60    north
==================  ======================  ===============  ===========

2.2 Channel width
-----------------

The banks fill the core width and the field stands flush with the west and
east core edges. With core width *W*, context macro width *w*\ :sub:`c` and
bitmap width *w*\ :sub:`b`, a bank is *W*/4 wide, and its channel is

    *c* = *W*/4 - 2 *w*\ :sub:`c`

beside the context macros and *c* + 2 (*w*\ :sub:`c` - *w*\ :sub:`b`) beside
the bitmaps, since the macros of a set share their back edge. A row piece
beside a macro gets taps only when it is at least 14 um long. A channel
therefore needs *c* of at least 14 um plus the two keep-outs of 2.16 um,
18.32 um, which holds for any core wider than 207.04 um. A gap at the west and
east ends of the field would need 16.16 um (14 um and one keep-out) to carry
tapped rows, which would take about 8 um from each channel, so the field has
none.

The channel widths of the floorplan are given below.

=================================  ==========
Item                               Value
=================================  ==========
Bank width                         53.676 um
Channel beside context macros      20.236 um
Channel beside bitmap macros       36.956 um
Row piece beside context macros    15.916 um
Row area of one channel            2,537 um2
=================================  ==========

At placement a bank's pipeline takes about 1,135 um2 and its coalescer about
1,350 um2, 2,485 um2 in all, against 1,780 um2 that a channel holds at the
placement density of 0.70. The channel therefore takes the pipeline's stages
S0 to S4 and part of the coalescer, and the bands take the rest (section 2.3).

2.3 Bands and reply queue
-------------------------

The field stands 55% of the remaining height from the south edge of the core.
The south band holds the lane ports and FIFOs, the crossbar, the bank lane
FIFOs and the south ends of the coalescers. The north band holds the
completion FIFOs, the re-replication buffers and both arbiters, the
re-replication arbiter at its west end beside its pins. The ingress stands
in bank 0's channel, the configuration unit and the scanner in the upper
part of bank 1's, and the timer in the north band towards its pins on the
east edge, since the placer draws each of them towards the banks it feeds.

The reply queue macro (``fakeregfile_32x46``, 6.08 x 16.80 um, R0) stands
against the north core edge at the middle, with the reply arbiter to its
west and the reply pins beside it. On the field's north edge, below 7 um of
rows, it filled most of the north band's height at the middle, where the
completion FIFOs of the four banks pass to the arbiter, and the tightest
gcell of the global route stood at its corner (section 2.5).

The bands and the queue are placed as follows.

=================================  ======================
Item                               Value
=================================  ======================
Field                              y 31.728 to 120.528 um
South band                         29.568 um
North band                         24.192 um
Reply queue                        x 106.512 to 112.592 um,
                                   y 127.824 to 144.624 um
=================================  ======================

The regions hold the cells below after placement (3_place of the chosen
floorplan, without taps and macros).

=================  ===============  ===============  ==========
Region             Rows (um2)       Cells (um2)      Share
=================  ===============  ===============  ==========
South band         6,117            3,384            55%
Channels (4)       10,148           6,238            61%
North band         4,776            2,124            44%
=================  ===============  ===============  ==========

2.4 Grid
--------

Every macro is placed with its pins on the M4 tracks (0.048 um pitch) and its
pin column on an M5 track, so its origin lies on the 0.001 um manufacturing
grid and moves by less than one track from the derived position. The field's
south edge is rounded up to the track grid.

2.5 Placement and global route
------------------------------

The floorplan was judged at placement and global route, before detailed
routing, on the netlist of commit 5313666 and four threads. Each trial ran
the stages 1_floorplan to 5_global_route, and its figures are those of
5_global_route at SS with the global-route parasitics. Setup and hold met
with about 10 ps to spare in every trial, which is the margin that repair
works to, and no gcell was used above its capacity. The worst setup paths
end inside a bank's channel, at the macro write and chip enables and the S3
pending and NACK rows, where logic depth rather than distance sets them, and
at the lane port registers, within the south port budget.

The trials differ in the share of the die above what the detailed router can
fill, as estimated by the global router, and in where the placer put the
units.

=============================  ========  ========  =========  ======  ==========  =========
Trial                          WNS (ps)  TNS (ps)  Hold (ps)  Usage   Above 100%  Instances
=============================  ========  ========  =========  ======  ==========  =========
Queue on field, density 0.62   +10.3     0         +10.3      22.06%  1.7%        83,750
South band 62%, density 0.62   +11.6     0         +10.3      22.21%  1.5%        82,531
Queue on field, density 0.70   +10.4     0         +10.1      21.19%  0.5%        83,321
South band 62%, density 0.70   +9.4      0         +10.2      21.09%  0.7%        83,709
Queue on north edge, 0.70      +11.9     0         +10.1      21.48%  0.5%        83,503
Same, reply pins beside queue  +10.0     0         +10.0      20.83%  0.4%        83,470
=============================  ========  ========  =========  ======  ==========  =========

At a placement density of 0.62, the core utilization, the placer spread every
unit over the whole core, and 1.7% of the die came out above 100%. At 0.70
each bank's pipeline stays in its own channel and that share falls to 0.5%.
A south band of 33.3 um (62% of the height left) changed neither the figures
nor the placement of the coalescers, so the band share stays at 55%. With the
queue on the field's north edge the tightest gcell (120%) stood at the
queue's south-west corner, and with the queue against the north core edge it
moved to the pins of bank 3's west NACK macro at 117%. Pin placement then put all 48 reply pins over
the queue, at the middle of their stretch, so their wires had to leave along
the die margin. With that stretch kept free the pins stand just west of the
queue, next to the reply arbiter, and the share above 100% falls to 0.4%.
The floorplan therefore takes a density of 0.70, the queue on the north edge
and the reply pins beside it (last row).

The chosen floorplan at global route is shown below, with each unit in its
own colour, the macros outlined and named and the pins marked on the edges
(``make placement-image``). A cell that synthesis left without a
hierarchical name takes the unit of the named nets and cells around it.
Bank 2's coalescer stands partly in the north
band east of the queue, since the south band under bank 2 is taken by the
crossbar and the lane FIFOs. Its records pass the crossbar register and
the bank lane FIFO on the way, and no path into it is among the twenty worst
of the stage, which end in the bank pipelines (S3 rows and macro enables)
and the lane port registers, all at 10.0 to 13.1 ps.

.. image:: placement.png
   :width: 700

2.6 Tie cells
-------------

Repair gives every constant pin a tie cell of its own. Of the 1,365 tied
pins, 1,278 are the unused set or reset pins of flops with an asynchronous
reset, which stand together by register. After repair at placement the
flow lets the loads in each square of 10 um share one tie, up to 16 loads,
and marks each shared tie and its net dont_touch, since later repair would
otherwise give every load its own tie again (it added 1,181 back in a
trial). 212 ties are left where release 1.0 had 1,463, and the spare cells
keep their own.

2.7 Unit placement
------------------

``flow/lamphuna_maa/units.tcl`` finds each unit of the south band by query,
with the logic in the input cones of its registers, and gives each a box
from the macro field and the lane pins: the lanes and crossbar along the
lane pins at the south edge, the ingress, configuration and scanner at the
west end of the band, and each coalescer in the band under its bank with a
reach up its channel for the rest of its area, every box at 62%. A unit
named in its list gets an inclusive region for global placement, which is
taken off before repair and legalization (``flow/lib/units.tcl``). The
reasons for each unit, from the trials of run units-01 at 667 ps, are as
follows.

=======================  ===============================================================
Unit                     Placement and reason
=======================  ===============================================================
lanes and crossbar       left to the placer, which keeps them at the middle of the south
                         edge by their pins. Held in their box with the other units they
                         left the clock and repair buffers no room (-154 ps at the tree)
ingress, configuration,  left to the placer (north ends of the bank 0 and bank 1
scanner                  channels). In the band's west end they read best at global route
                         but added about 2,000 repair cells and 1.1 mW, over the targets
coalescers 0, 1 and 3    left to the placer, which puts them in the south band beside the
                         crossbar already. With all four in their boxes the first global
                         route left 206 gcells over capacity
coalescer 2              left to the placer (north-east band). In its box it read 45.6 mW
                         with the margins of 667 ps, over the 45.2 mW ceiling, against
                         44.9 mW without the region
=======================  ===============================================================

The records of bank 2's coalescer pass the crossbar register and the bank
lane FIFO on their way from the south edge, so its distance from the
crossbar is spread over register stages that the plan already has. On release
1.3's routed layout (``make endpoint-table`` on ``final.def``
bbff3760883b) its worst end, an entry's ``tail_select`` at +10.2 ps, is
the 17th of the block, and its paths from the crossbar's registers, up to
156 um long, meet setup by +12.1 ps or more, against +11.4 ps for bank 0's
coalescer beside the crossbar.

3. Keep-outs and taps
=====================

The rows are cut around every macro with a keep-out of 2.16 um to the east and
west and 1.08 um to the north and south, so that no cell stands next to a
macro pin. The macros of one set abut each other, and the back edges of two
neighbouring banks are 0.072 um apart, so no row remains between them.

Tap cells (``TAPCELL_ASAP7_75t_R``) stand every 50 um in each row, staggered
by 25 um from row to row, with an endcap at each end of a row piece. Along
each well a tap therefore follows every 25 um, and no cell is more than about
12.5 um from one. The limit of the kit is 30 um along both wells.

4. Pins
=======

Pins on the west and east edges use M4, pins on the north and south edges
M5. The field covers the west edge from y 31.7 to 120.5 um, so the west pins
stand in the west ends of the two bands. They are placed by edge as follows.

===========================================  ======  =============================================
Ports                                        Edge    Stretch
===========================================  ======  =============================================
``request_*``                                west    beside the south band
``replicate_*``                              west    beside the north band
``lane0_*`` to ``lane3_*``                   south   middle 60% of the core, one quarter a lane,
                                                     lane 0 westmost
``reply_*``                                  north   middle 30% of the core, clear of the reply
                                                     queue and its keep-out
``clk``, ``rst_n``, ``tick_clk``,            east    beside the south band
``tick_rst_n``, ``scan_en``, ``test_mode``
``scan_in``, ``scan_out`` [0:7] and [16]     east    beside the south band, in chain order
``scan_in``, ``scan_out`` [8:15]             east    beside the north band, in chain order
===========================================  ======  =============================================

From release 1.2 on, the floorplan stage places every signal pin exactly
where the committed abstract ``views/lamphuna_maa.lef`` has it, which is the
boundary of release 1.1 in the chip. The pin placer follows the netlist
within the stretches above, and with the logic of release 1.1 it moved the
lane pins by up to 3.3 um. ``make views`` fails when the abstract it builds
differs from the committed one in anything but its title line.

5. Power grid
=============

The grid runs from the M1 and M2 rails to straps on M8 and M9, which are the
block's supply pins. Signals are routed on M2 to M7, the clock on M4 to M7.

The layers of the grid are listed below. Above M2 each pitch holds one VDD
and one VSS strap.

=====  ===========  ==========  ==========  =====================================
Layer  Direction    Width (um)  Pitch (um)  Use
=====  ===========  ==========  ==========  =====================================
M1     horizontal   0.018       row         rails on the row edges
M2     horizontal   0.018       row         rails on the row edges
M5     vertical     0.120       2.16        straps, also across every macro
M6     horizontal   0.288       4.32        straps
M7     vertical     0.544       21.6        straps to M8
M8     horizontal   1.600       10.8        straps and block pins
M9     vertical     1.600       10.8        straps and block pins
=====  ===========  ==========  ==========  =====================================

Every macro has its supplies on M4 stripes, which the M5 straps cross and
join by V4 vias in a grid of their own over each macro. All 25 macros get
that grid, the 24 of the field and the reply queue, and the grid check finds
every shape of VDD and VSS connected. The vias between M6 and M7 have a cut
pitch of 0.34 um by 0.08 um, and those between M8 and M9 of 0.114 um, since
the default via arrays break the cut spacing rules of the kit there. The kit
gives M8 and M9 no resistance, so every stage of the flow sets the values of
the extraction rules (8.4e-3 and 8.9e-3 in the units of the kit's layer
settings) before any drop analysis.

6. Scan
=======

6.1 Scan cells
--------------

Scan is mux-D. After the netlist is read, every flip-flop with a scan twin in
the library (``DFFHQN`` to ``SDFH``, ``DFFLQN`` to ``SDFL``, both with the QN
output) is swapped for it, and its scan enable is tied to ``scan_en``.

No scan flop of the kit has an asynchronous reset, so each flip-flop with a
reset or set pin (``DFFASRHQNx1``) keeps its cell and gets a scan mux ahead
of D. The mux is an ``AO22x1`` that gives ``D & ~scan_en | SI & scan_en``.
The low phase of the enable comes from one inverter on ``scan_en`` (net
``scan_enable_low``), whose net placement repair buffers like that of
``scan_en``. With ``scan_en`` at 0 the mux passes D unchanged, which the
equivalence proof of the routed netlist relies on, since it holds
``scan_en`` at 0. The muxed flop keeps its QN output, so it inverts its scan
input like the scan twins do.

In shift mode the constraints hold ``test_mode``, ``rst_n`` and
``tick_rst_n`` at 1. Each reset synchronizer drives its domain with stage 2
OR (``test_mode`` AND the reset pin), so every asynchronous reset stays
inactive while the chains shift, whatever the synchronizer holds. With
``test_mode`` at 1 and ``scan_en`` at 0, the reset pins reach the flops
directly and can be used in capture.

6.2 Flops off the chains
------------------------

Two groups of flip-flops stay plain and off the chains, matched by name in
the block settings (``scan_keep``), and the spare flip-flops of section 10
stay off the chains too. They are listed below.

=======================================  =====  ==============================================
Group                                    Flops  Reason
=======================================  =====  ==============================================
``timer.gray_sync.stage1``,              17     First synchronizer stages of the tick count and
``timer.running_sync.stage1``                   of the timer's reset state. They sample
                                                ``tick_clk`` data in ``clk`` and may go
                                                metastable, so no chain passes or ends there.
``core_reset_sync``,                     4      Reset synchronizer stages, reset by the raw pin.
``timer_reset_sync`` (stages 1 and 2)           A scan value there would drive the asynchronous
                                                resets of a whole domain in capture.
``spare_*`` (``SDFHx1``)                 88     Spare flops, every input and the clock tied
                                                low. They are inserted after the chains are
                                                stitched and take no part in any mode.
=======================================  =====  ==============================================

Every other flip-flop is on a chain, and the scan shift check fails on any
flip-flop of the netlist that is neither on a chain nor in these groups.

6.3 Chains
----------

After global placement the ``clk`` flops, swapped and muxed alike, are cut
into 16 bands of equal count from south to north, one chain a band. A chain
runs west through the lower half of its band and back east through the upper
half, so that both ends lie near its pins on the east edge. Chain 16 holds
the ``tick_clk`` flops. The placement lists the chains in
``scan_chains_placed.tsv`` of the flow's output.

The chains of the 4-bank netlist (64,550 instances, 17,232 flip-flops) are
summarized below.

=================================  ====================
Item                               Value
=================================  ====================
Flops swapped for a scan twin      15,947
Flops behind a scan mux            1,264
Flops off the chains               21
Chains 0 to 15 (``clk``)           1,073 or 1,074 flops
Muxed flops in one ``clk`` chain   15 to 275
Chain 16 (``tick_clk``)            33 flops
Scan muxes                         1,264 ``AO22``, 165.9 um2
Cells on ``scan_enable_low`` only  57, 4.8 um2
=================================  ====================

Once the clock tree stands, each chain keeps its flops and both of its ends,
and the flops of each leaf net follow one another in the order of the first
walk (``flow/lib/scan_order.tcl``). A flop and the next on a chain then
share their clock up to the leaf, so the shift path between them needs no
hold padding, and only the steps from one leaf to the next are left to hold
repair. The stitching by location alone put the two flops of 846 of the 864
shift paths under 10 ps of hold slack on different leaves, 1.4 um apart on
average. The order is taken from the placement's list every time, so a new
tree gives the order of a clean build. The final order is written to
``scan_chains.tsv`` and the placement's to ``scan_chains_placed.tsv``.

7. Clock tree
=============

7.1 Structure
-------------

``clk`` enters on the east edge and feeds one buffered tree of LVT clock
buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with ``BUFx16f`` at the root),
routed on M4 to M7 and estimated with the resistance and capacitance of M5
(19 ohm/um against the kit's 51 ohm/um for clock wires). The skew of the
tree is bounded at 20 ps, and every net of the tree is aimed at 60 ps or
less at SS with placement estimates, against the limit of section 7.2. The
bound was 25 ps until the release layout, where it let two leaves at the
west end put five port registers 34 to 36 ps after the mean arrival at SS
(final.def 95846472945e). At 20 ps the worst port register is 23.3 ps from
the mean, and the mean insertion is 21 ps longer. The
builder places a buffer at least every 120 um along the upper levels, since
the far end of a long net is where its slew grows and a larger driver no
longer helps.

The clock gates stay where placement put them, beside their registers, and
no gate drives the root. Each gate's branch is balanced against the ungated
registers, so the gates themselves are clocked up to about 200 ps ahead of
the registers. That time is lost only on the gate enables, which come
straight from registers.

The macros' clock pins (``clk``, ``wclk`` and ``rclk``, 42 pins on 25 macros)
are taken off the clock before the tree is built, since the tree builder
would otherwise give them a tree of their own and clock them well ahead of
the registers. Once the tree stands, each macro gets a copy of the nearest
leaf buffer of the ungated tree, fed from the same net and placed beside its
clock pins outside the keep-out, so that a macro is clocked at the latency
of the registers around it. The slew repair of section 7.3 then sizes each
copy for its macro, since a register file has two clock pins of 25 fF. In
the run below the 17 register files end on ``BUFx16f`` and the 8 context
memories on ``BUFx8``.

The tree of the 4-bank netlist is summarized below (SS, global-route
parasitics).

=================================  ====================
Item                               Value
=================================  ====================
Registers and gates on ``clk``     17,197 and 93
Clock buffers                      1,212, and 25 for macros
Latency, mean of the registers     350.2 ps
Latency at the flops               336.5 to 368.1 ps
Latency at port registers          342.9 to 363.6 ps
Port registers from the mean       -7.3 to +13.4 ps
Latency at the macros              354.8 to 376.3 ps
Gate farthest from its registers   26.1 um from their centre
=================================  ====================

7.2 Transition limit
--------------------

Both constraint files set a transition limit of 80 ps on every pin of the
clock trees (``set_max_transition -clock_path``), which holds at every corner
and in both modes. The kit's figures behind it are given below (LVT tree
buffers, RVT flops and gates).

=============================================  ==========================================
Item                                           Value
=============================================  ==========================================
Clock-pin slew range of flops and gates        5 to 320 ps, table points at 40, 80, 160
Clock-pin slew range of the macro views        9 to 227 ps, no timing arc depends on it
``SDFHx1`` clock to QN at SS                   90.9, 101.5 and 116.5 ps at 40, 80 and
                                               160 ps of clock slew
Tree buffer output slew, SS over TT            1.45 to 1.51 at the same load
Load for 80 ps at the output at SS             ``BUFx4`` 25 fF, ``BUFx8`` 48 fF,
                                               ``BUFx12`` 69 fF, ``BUFx16f`` 88 fF
Macro clock pin                                25 fF, two on each register file
=============================================  ==========================================

Sign-off bounds the slew at register clock pins at 60 ps at the typical
corner. The tree buffers are 1.45 to 1.51 times slower at SS than at TT, so
that bound is 87 to 90 ps at SS, and 80 ps keeps every pin of the tree, not
only the register pins, about 10% inside it at the slow corner. The limit is
also a table point of every flop and gate clock pin, where the tables are
still dense. Beyond it they step to 160 ps.

The flops' clock-to-output time grows by 0.27 ps for each ps of clock slew
between 40 and 80 ps at SS. A leaf at the limit against one at 40 ps, the
slew of most register nets, therefore costs about 11 ps that the tree's
balance does not see, which is more than half of the 20 ps skew bound.

The limit then sets the drive of the tree. A ``BUFx4`` reaches 80 ps at
25 fF, so it cannot clock a register file, while a ``BUFx16f`` drives its
50 fF of clock pins and about 200 um of M5 (0.161 fF/um) within the limit.
The last layout of 8 banks (``final.def`` be2327c86410) read 161.8 ps at
``clock_macro_10_buffer/Y`` at SS. That buffer was a ``BUFx4`` copy of a
leaf buffer, hung on the two clock pins of a ``fakeregfile_128x64``, whose
pins read 121.5 ps. Ten macro buffers of that layout, all ``BUFx4``, read
159.7 to 161.8 ps, and the worst tree buffer input read 90.7 ps.

The own clock check reads the slew at every pin of each tree (buffers,
gates, register clock pins and macro clock pins) at SS, TT and FF in both
modes, and fails where a pin is over the limit, where a pin has no slew, or
where a mode's constraints set no limit. The worst slews of the 4-bank tree
by kind of pin are listed below (global-route parasitics, both modes alike).

======  ========  ========  ========  ========  ==============================
Corner  Buffers   Gates     Flops     Macros    Worst pin
======  ========  ========  ========  ========  ==============================
SS      64.3 ps   64.1 ps   48.9 ps   43.6 ps   ``clkbuf_2_1__f_clk/A``
TT      60.7 ps   42.0 ps   34.2 ps   32.9 ps   ``clkbuf_2_1__f_clk/A``
FF      60.3 ps   38.9 ps   27.1 ps   27.7 ps   ``clkbuf_2_1__f_clk/A``
======  ========  ========  ========  ========  ==============================

The worst pin is the input of a buffer of the second level, at the end of a
long net, so its slew hardly changes with the corner.

On the routed and extracted layout of signoff-05 (``final.def``
d13053f7cba9) the own check read the slews below, the same in both modes.

======  ========  ========  ========  ========  ==============================
Corner  Buffers   Gates     Flops     Macros    Worst pin
======  ========  ========  ========  ========  ==============================
SS      61.3 ps   61.3 ps   40.8 ps   39.4 ps   ``clkbuf_0__018890_/A``
TT      48.1 ps   39.8 ps   28.0 ps   28.5 ps   ``clkbuf_2_0_0_clk/A``
FF      46.9 ps   29.0 ps   22.0 ps   23.0 ps   ``clkbuf_2_0_0_clk/A``
======  ========  ========  ========  ========  ==============================

7.3 Repair after the tree
-------------------------

Ahead of the tree every switching port gets a buffer of its own
(``BUFx2``), the cell that the constraints assume outside, since repair had
left seven ports straight on logic or on a flop.

Once the tree and the macro buffers stand, long clock wires are buffered,
and every tree buffer whose net reads over the aim of 60 ps anywhere (at its
output, a buffer, a gate or a macro pin) is sized up the clock buffer list,
up to ``BUFx16f``, until the net meets the aim. The builder bounds the slew
at register pins alone, so this step is what holds the macro buffers and the
upper levels. A net still over the aim with a ``BUFx16f`` is logged, since
only its wire can then be shortened. Global routes read up to a quarter
slower than the placement estimate on the long upper nets of the tree
(61.6 ps against 75.6 ps at one buffer input in a trial without the buffer
distance), which the aim leaves room for.

The constraints are then read again, so that every port budget counts from
the mean clock arrival of the registers. Setup is repaired with a margin of
15 ps at SS. Setup repair spends leakage on every path it touches, and on a
placement it aims past its margin, so a recovery step then gives the slack
beyond the margin back by threshold and size, before hold repair sees the
cells. Hold is repaired with the slow and the fast corner loaded and every
macro's Liberty in both. Its margin is just under 0 (-1 ps), so that it pads
only the ends that miss hold. At 0 and above the repair also pads every end
that meets hold narrowly, to about 10 ps, at 5 ps as at 10 ps (2,666 and
2,692 buffers after the tree). The routed stage then buffers each end left
under 5 ps (section 8.4), which keeps the 4 to 6 ps that hold at a parent
level reads worse than the block alone. Hold repair keeps the setup margin of
its stage, so that it does not spend the slack that setup repair made. The macro inputs need 50 ps of hold (55 ps with the 10% derate on their
typical view), which the repair meets with buffers beside the macro pins.

The case analysis on ``scan_en`` is lifted for the hold repair, so that the
shift paths into the scan inputs and the scan muxes are padded too. Setup
from ``scan_en`` is cut for that step. The enable is static in this mode, and
its paths into the ``tick_clk`` flops see only 4 ps between the two clocks'
edges, so a repair that tried to meet them rebuilt and slowed the functional
paths (setup fell from +22 to -150 ps in a trial).

The figures of the layout of release 1.2 at SS (the flow of commit e1b2d3a,
which made final.def 770b0faa09cf) are listed below, with release 1.0's
(commit e2fda4b, final.def 359bf40afb02) beside them.

================================  ==============  ==============  ==============  ==============
Item                              1.0 after tree  1.0 global      1.2 after tree  1.2 global
                                                  route                           route
================================  ==============  ==============  ==============  ==============
Worst setup slack                 +18.7 ps        +11.1 ps        +17.2 ps        +8.4 ps
Worst hold slack                  +10.0 ps        +10.0 ps        +1.0 ps         +3.8 ps
Hold buffers inserted             3,833           1,565           1,721           658
Global-route overflow                             0 gcells                        0 gcells
================================  ==============  ==============  ==============  ==============

7.4 Release 1.3
---------------

The tree of release 1.3 is built with the same settings at 667 ps. It holds
1,282 clock buffers (1,259 on release 1.2), and its slew repair sized up 61
buffers and left one net at 64.9 ps against the 60 ps aim at placement.
The own clock check read the routed, extracted layout (``final.def``
bbff3760883b) as below, the same in both modes.

======  ============  ==============  ========  ========  ========  ========  ===========================
Corner  ``clk`` mean  Port registers  Buffers   Gates     Flops     Macros    Worst pin
        arrival       from the mean
======  ============  ==============  ========  ========  ========  ========  ===========================
SS      334.5 ps      -10.3 to +18.5  58.2 ps   58.2 ps   41.0 ps   39.3 ps   ``clkbuf_0__018888_/A``
TT      248.0 ps      -4.6 to +14.8   47.5 ps   37.9 ps   29.6 ps   28.4 ps   ``clkbuf_3_3__f_clk/A``
FF      198.4 ps      -2.4 to +11.8   45.8 ps   30.6 ps   24.4 ps   22.8 ps   ``clkbuf_3_3__f_clk/A``
======  ============  ==============  ========  ========  ========  ========  ===========================

The port registers (532 on ``clk``) lie within 18.5 ps of the mean arrival,
against the 30 ps bound of the release 1.3 targets, and the worst tree pin
reads 58.2 ps at SS, the input of the ``BUFx16f`` that drives a gated
branch, against the 80 ps limit. No register group's arrival was moved for timing, since no
path failed at global route (run grade-01), so every leaf stays on the
balanced tree.

8. Routing
==========

Signals are routed on M2 to M7 and the clock on M4 to M7. M8 and M9 carry
the supply alone.

8.1 Global routing
------------------

A share of each layer's capacity is held back for the detailed router, as
listed below. Only the vertical layers keep one, since the north band is
short of horizontal tracks where the reply and re-replication buses cross it
under the M7 straps. On the floorplan of section 2 (5_global_route, netlist
of commit 5313666) the global route after repair uses 20.8% of the tracks on M2 to M7, no gcell is used above its
capacity, and 0.4% of the die is above what the detailed router can fill,
the tightest gcell at 119% over the back-to-back NACK macros of banks 2
and 3.

=====  ==========  ==========
Layer  Direction   Held back
=====  ==========  ==========
M2     horizontal  0
M3     vertical    20%
M4     horizontal  0
M5     vertical    10%
M6     horizontal  0
M7     vertical    10%
=====  ==========  ==========

The global route must end with no gcell used above its capacity, or the
stage stops. The router also lists gcells that are exactly full, which are
counted in the log but do not stop it.
Slew, capacitance, setup (margin 5 ps) and hold (margin 10 ps) are repaired on
the global routes, and the changed nets are routed again. Slew and
capacitance are repaired with the case on ``scan_en`` lifted, because hold
repair adds buffers to its tree, which repair would otherwise pass by.

8.2 Macro pins
--------------

Every macro has its signal pins on M4 at its west edge (east edge when
mirrored), 24 nm wide, at a pitch of three M4 tracks. The supply stripes of
the macro end 24 nm from each pin on the same track. The RAM macro's M4
obstruction covers its pins too, so that the router enters each pin along
M4 from outside, and its pins route clean. The register file macros stop
their obstruction 0.1 um inside the edge, so the router dropped vias onto
their pins and left about 300 spacing faults at each. The routing stages
therefore widen the M4 obstruction of the register file macros over their
pins in the session's library. The kit's LEF is left unchanged, so the
sign-off checks see the macros as the kit draws them.

8.3 Fill and detailed routing
-----------------------------

Decap and filler cells of all three thresholds fill every gap in the rows
ahead of detailed routing, so that no wire comes too close to the decap
cells' M1 shapes. The taps stay. The detailed router runs on 8 threads, a
count that is fixed because its result follows it.

8.4 Repair on the routed layout
-------------------------------

Extraction of the routed layout finds a few nets over the 320 ps slew limit
of the slow corner that the global-route estimate had met (15 pins of
8 nets, up to 410 ps, on the layout of commit fa57e34). The stage
``7_eco`` repairs them on the routed database. It reads the routed stage's
extraction, locks every placed cell, buffers or resizes the drivers of the
failing nets with a margin of 10 ps and 10%, legalizes only the new and
resized cells, and routes again only the nets on those cells. A repaired net
can make a short scan path faster, so every end that then has less than
5 ps of hold slack gets one hold buffer ahead of its pin. A general hold
repair is not used there, because it padded about 2,400 ends that already
met the margin. The stage ends with its own extraction and report, which
the final stage takes over. On the 4-bank layout of signoff-04 the stage
found one slew violation and changed one cell and two nets.

Before that repair, the stage raises thresholds where the extracted layout
has slack (``flow/lib/threshold_recovery.tcl``). Every SLVT and LVT cell
outside the clock tree is moved to RVT, or an SLVT cell to LVT where RVT
fails, if the setup slack at each of its pins stays at 12 ps or more, SLVT
cells first, since one leaks about ten times as much as an RVT cell. A
raised cell also loads its driver a little more, which slows the other loads
of that net, so a path that falls under 12 ps afterwards gets its raised
cells back. A cell of another threshold has the same outline and pins, so no
wire changes, and the stage routes no net again for it. The repair command's
own recovery took every move back on the routed layout, which is why the
stage does this with its own script. Sign-off read setup about 5 ps better
than the routed stage on release 1.0, so the margin of 12 ps leaves the
10 ps that a later metal-only change needs. Global route runs the repair
command's recovery after its setup repair with the stage's own margin of
5 ps, as the tree stage does.

9. Checks
=========

``scripts/check_floorplan.py`` holds the placed block to this floorplan in CI.
It fails on any of the following:

* utilization at floorplan more than 1 point from 62%
* a port on an edge other than that of section 4, or on a layer above M7
* signal or clock layers above M7 in the technology set-up
* a request or re-replication pin outside its band, or a lane or reply pin
  outside the middle of its edge
* a macro set that is incomplete, mirrored other than its set index asks
  (set 0 MY, set 1 R0), out of stacking order or off its back edge, sets out
  of the west-to-east order of bank and set, a field more than 0.5 um from
  the west or east core edge, a channel under 18.32 um beside the context
  macros, or the reply queue away from the north middle of the core
* a cell inside a macro keep-out
* a cell more than 30 um from a tap along either well, or on a row piece
  shorter than 14 um
* fewer than 17 chains, an empty chain, core chains that differ by more than
  one flop, or a synchronizer stage in a chain
* a point of the bands or channels more than 30 um from a spare cell, or a
  spare flop on a chain

``make check-floorplan-selftest`` shows the check refusing two hand-written
cases: a lane pin on the north edge, and a macro field with a set 0 macro
unmirrored, the sets of bank 1 swapped, bank 3's east set off the core edge,
the reply queue at the west end, a request pin beside the north band, a
cell in a keep-out and spare cells in the south-west corner alone.

``scripts/check_route.py`` holds the routed block to the last routing
stage's own reports (``7_eco.wiring.rpt`` and ``7_eco.rpt``). It fails on an unrouted
net or a router marker unless ``signoff/pending`` lists the block's routing
item, on negative setup or hold slack unless it lists the slack item, and on
a slew, capacitance or fanout violator unless it lists the electrical item.
A report that is missing or cannot be read fails the check. ``make
check-route-selftest`` shows it refusing a hand-written case with one unrouted
net, two markers, a setup miss and a slew violator.

10. Spare cells
===============

A later fix in the metal layers alone needs cells already placed near the
logic that it changes. The block carries 22 sets of spare cells, 792 cells
in all, which is 1% of the 80,094 placed cells of signoff-05.

10.1 Mix
--------

A metal fix most often inverts or gates a condition, changes a select or an
enable, adds a register stage, or drives a rerouted net. Each set therefore
holds the cells listed below. The kit has no multiplexer cell, so an
``AO22x1`` with a spare inverter on its select serves as one, as in the scan
muxes of section 6.1.

====================  =====  ==============================================
Cell                  Count  Use
====================  =====  ==============================================
``INVx2``             8      inversion, and the select of a multiplexer
``BUFx4``             2      a rerouted long net, or hold on a changed path
``NAND2x1``           4      two-input conditions
``NOR2x1``            4      two-input conditions
``AOI21x1``           2      a condition added to an enable
``OAI21x1``           2      a condition added to an enable
``AOI22x1``           2      a changed select
``OAI22x1``           2      a changed select
``AO22x1``            2      a 2:1 multiplexer
``SDFHx1``            4      a register stage or a state bit
``TIELOx1``           4      ties of the set's 84 inputs, 21 each at most
====================  =====  ==============================================

Every input, the flops' clock and scan pins included, is tied low, and every
output is left open, so the spares never switch. The flops are off the clock
tree and the chains. A fix connects a spare flop's clock pin to the nearest
leaf net of the tree and its scan enable to ``scan_en``. The cells and their
tie nets are marked don't-touch, so no repair step resizes, moves or
removes them. The placement log notes their tie nets as held in that way.

10.2 Sites
----------

Each band holds 5 sets, spread across the core width at a pitch of 42.9 um,
and each bank channel holds 3 sets, spread up the field at a pitch of
29.6 um. A point of a band is then at most 21.4 um across and half the
band's height (15.4 um in the south, 12.6 um in the north) from a set, and
a point of a channel at most 14.8 um along and 10 to 18 um across. The
middle site of the north band falls on the reply queue and moves to its
west side. The sets are placed after global placement and scan stitching,
centred on their sites in rows of 12 cells, and legalized with the rest.
On final.def 359bf40afb02 the floorplan check finds every point of the
bands and channels within 25.0 um of a spare cell (the worst is in the north
band beside the reply queue), against the 30 um that the check allows.

10.3 Use in release 1.1
-----------------------

The change of release 1.1 (``flow/lamphuna_maa/metal_eco.tcl``) took 24
spare cells from three sets. The configuration unit, the scanner and the
core time's increment stand at the north end of the bank 1 channel
(section 2.3), so sets ``bank1_1`` and ``bank1_2`` lie within 15 um of
the interval register, the scanner's step logic, the core time's carry
terms and the reply queue entries. The decode of the write data lies beside the
ingress's packet register, 85 um away, and set ``bank0_0`` next to it takes
that part, with a spare buffer for the long net. The longest new net is
that buffered one (83 um), and every other new net is shorter than 20 um.
The sets used and the cells left in them are listed in the integration
notes, section 13.

11. Repair cells by cause
=========================

Every repair step of the flow records the cells that it leaves in
(``reports/STAGE.repairs.tsv``), and ``make buffer-causes`` traces each
repair cell of the final layout to its step. A hold buffer is sorted by the
pins that its chain of buffers finally reaches: a macro input, a scan input
(an ``SI`` pin or the scan input of a scan mux), or else a register, and the
last are split by whether the chain starts at an input port. A tie cell
counts as a tie whichever step put it in, and the script fails on a repair
cell of no listed cause. Leakage is that of the typical views, averaged over
the cells' states, the figure of the release 1.2 targets.

The breakdown of release 1.3 (final.def bbff3760883b, 77,591 placed cells
without fill and taps, 12,669 um2, 49.8 uW of cell leakage at TT) is given
below against release 1.2 (final.def 770b0faa09cf, 76,592 cells, 12,554
um2, 42.2 uW) and release 1.0 (final.def 359bf40afb02, 80,827 cells,
12,859 um2, 73.8 uW).

==============================================  =========  =========  =========  ==========  ==========
Cause                                           1.0 cells  1.2 cells  1.3 cells  1.2 leak.   1.3 leak.
                                                                                 nW          nW
==============================================  =========  =========  =========  ==========  ==========
hold at macro inputs                            736        771        931        136         173
hold of shift paths                             2,100      109        306        18          48
hold at input ports (minimum external delay 0)  904        612        728        126         134
hold between registers                          1,622      889        1,219      154         212
setup, buffers and inverters                    1,566      1,312      1,709      1,573       2,605
setup, remapped logic                           845        722        847        1,795       2,403
slew, capacitance and fanout, buffers           4,112      4,089      3,797      4,290       5,158
ties added for fanout                           1,463      212        218        0           0
port buffers                                    419        415        419        97          101
clock tree buffers                              1,248      1,259      1,282      5,918       6,240
all                                             15,015     10,390     11,456     14,106      17,072
==============================================  =========  =========  =========  ==========  ==========

At 667 ps the setup repair of every stage works to a shorter clock and to
the larger placement and global-route margins of 667 ps, which added about
500 setup buffers and remapped cells and their leakage. The hold buffers
grew with them, because the faster paths that setup repair makes need more
padding at FF, and the shift-path hold buffers rose from 109 to 306 as the
chains still step between leaves where the tree spreads. All stay within
the release 1.3 targets (12,000 repair cells, 500 shift-path hold buffers).

In release 1.2 each cause was fixed where it arises, as run recovery-01
records. The shift
paths lost their padding when the chains were put in leaf order after the
tree (section 6.3). Hold repair now pads only the ends that miss hold
(section 7.3), which took the hold buffers between registers and at the
ports down. Shared ties are kept whole against later repair (section 2.6).
Leakage came down by the recovery after setup repair at the tree and at
global route, and by the threshold recovery on the routed layout (section
8.4). The slew, capacitance and fanout buffers are the placer's own, and
615 of them are the buffer tree of ``scan_en``, which is static in the
functional mode. With the placer's repair switched off, repair after
placement put in 1,700 buffers instead of about 4,200, but setup repair put
in 1,100 more, hold between registers doubled and the routed slack fell by
8 ps, so the placer keeps its repair. The port registers were also clocked
a buffer stage ahead of the mean, which took 15 to 20 ps off the port ends'
hold deficit, but their own loads (lane FIFO and packet registers behind a
single mux) then needed the padding, and the hold buffers between registers
rose by 1,450. The taps were taken out.

The placer still puts some units away from where the plan has them: on
release 1.3's layout, as on release 1.2's, the coalescer of bank 2 fills
the north band east of the reply queue, and the ingress, configuration and
scanner stand at the north ends of the bank 0 and bank 1 channels. Release
1.3 tried the plan's placement with unit regions, and section 2.7 gives why
none was kept. The picture of the units (``doc/units.png``) counts every
cell that synthesis did not name as a repair cell, so its figure also holds
the scan muxes and the remapped logic.

12. Power and leakage by group
==============================

``make power-groups`` splits the standard-cell power of the own power check
(typical corner, the workload and idle activity of the testbench on the
routed netlist, extracted parasitics) by group, with the repair cells by
cause as in section 11, and the leakage by threshold. The figures of
release 1.3 (final.def bbff3760883b, workload at 667 ps) are given below
against release 1.2 (final.def 770b0faa09cf, workload at 714 ps).

=====================================  ===========  ===========  =========  =========  ==========  ==========
Group                                  1.2 full     1.3 full     1.2 idle   1.3 idle   1.2 leak.   1.3 leak.
                                       load mW      load mW      mW         mW         uW          uW
=====================================  ===========  ===========  =========  =========  ==========  ==========
clock tree buffers                     12.32        13.54        2.78       2.96       3.54        3.76
clock gates                            0.21         0.23         0.04       0.05       0.03        0.03
flip-flops                             22.04        23.51        1.76       1.88       10.49       11.75
combinational logic of synthesis       3.17         3.36         0.02       0.03       15.03       18.34
hold buffers, four causes              0.43         0.50         0.00       0.00       0.36        0.46
setup buffers and remapped logic       0.71         0.95         0.00       0.01       2.65        4.07
slew, capacitance and fanout buffers   2.60         2.64         0.01       0.01       3.41        4.26
ties, port buffers and spare cells     0.09         0.11         0.00       0.00       0.18        0.18
all standard cells                     41.57        44.85        4.61       4.93       35.68       42.85
=====================================  ===========  ===========  =========  =========  ==========  ==========

The clock gives 7.1% more edges a second at 667 ps, which alone takes
41.57 mW to 44.50 mW. The rest, 0.35 mW, is the larger setup repair of the
grade (section 11). The idle share is 11.0%, against 11.1% on release 1.2.
The clock tree, its gates and the flip-flops take 37.3 of the 44.9 mW at the
workload and 4.89 of the 4.93 mW at idle.

The leakage in this table is read at the cells' states in the workload,
which the timer takes from the activity, so it is lower than the average
over states of section 11 (49.8 uW on release 1.3, 42.2 uW on release 1.2).
By threshold, the 2,723 SLVT cells of the layout (fill and decap among
them) hold 21.4 of the 42.8 uW, the 12,369 LVT cells 11.4 uW and the RVT
cells 10.0 uW. Release 1.3 has no leakage target of its own: the SLVT share
and the full-load power, leakage included, bound it (Lamphuna-MAA Design
Review, R24).

13. Portrait outline
====================

The switch's 16-port derivative gives the block a slot 149.04 um wide and
218.70 um tall, with the replication engine still to the west, the egress
port groups to the south and the reply path to the north. The portrait is a
second build of the same netlist (``OUTLINE=portrait``), whose settings in
``flow/lamphuna_maa/portrait.tcl`` replace those of the landscape that
differ. The figures below are those of ``final.def`` 7543c615391d.

13.1 Outline and field
----------------------

The outline keeps the landscape's core margin and its starting utilization.
One more row would take the die over the specification's goal of
32,600 um2, so the outline is fixed and the field is fitted to it.

===================================  ==============================
Item                                 Value
===================================  ==============================
Die                                  149.04 x 218.70 um, 32,595 um2
Core                                 144.720 x 214.380 um, 2,680 sites by 794 rows
Utilization at floorplan             62.13%
Field                                y 20.406 to 198.336 um, two tiers
Gap between the tiers                0.288 um
Channel beside the context macros    38.920 um
Channel beside the bitmaps           55.640 um
Row area of one channel              about 4,150 um2
South band                           18.246 um tall, 2,572 um2 of rows
North band                           18.204 um tall, 2,358 um2 of rows
Reply queue                          x 71.520 to 77.600 um, y 199.680 to 216.480 um
===================================  ==============================

Eight sets side by side would leave about 11 um for the four channels, so
the field is two tiers of two banks: banks 0 and 1 in the south tier and
banks 2 and 3 directly above them. Each bank is built as in section 2.1,
its set 0 mirrored on the west side of its channel and its set 1 on the
east side, and the two banks of a tier meet back to back at the middle.
The channels of banks 0 and 2 form a west column and those of banks 1 and 3
an east column, each about twice as wide as a landscape channel. The upper
tier stands 0.288 um above the lower one. Abutted, the lowest pins of the
upper pending macros lay 48 nm from the lower context macros' obstruction,
and the router left 18 spacing faults there (run portrait-01).

The reply queue stands against the north core edge at the middle, in the
north band, with keep-outs of 1.08 um to the south and 2.16 um to the east
and west, where its pins are, and none to the north (Lamphuna-MAA Design
Review, R29). The floorplan check holds the queue within 0.5 um of the north
core edge and every cell outside the keep-outs.

13.2 Unit placement
-------------------

The units stand as listed below in the release layout. Run portrait-02 gave
each unit that stood away from the plan's place a region by query, and
judged it at global route, after repair and by the own power check.

=========================  ====================================================
Unit                       Placement and reason
=========================  ====================================================
lane registers, crossbar   in bank 1's channel, about y 50 to 90 um, left to
                           the placer. A region along the south edge gained
                           8.2 ps at global route but cost 0.59 mW (45.12 mW,
                           0.09 mW under the ceiling)
coalescer of bank 0        in the lower half of its channel, above the control
                           units, which take the west half of the south band
coalescer of bank 1        at the south end of its channel, spreading into the
                           east half of the south band, as the plan places it
coalescer of bank 2        at the foot of its own channel, reaching down into
                           bank 0's, as the plan places it
coalescer of bank 3        in the upper half of its channel, left to the
                           placer. A region at the channel's foot gained
                           9.8 ps at global route but cost 0.62 mW
completion FIFOs           at the north ends of the channels, in each bank's
                           pipeline
ingress, configuration,    at the west end of the south band, beside the
scanner                    request pins, by a region that steers global
                           placement and is taken off before repair. Without
                           it they stood in bank 2's channel, and the region
                           saved 0.82 mW at full load (43.71 against
                           44.53 mW) and gained 3.1 ps after repair, for 811
                           more repair cells
reply arbiter and queue    in the north band beside the queue
re-replication arbiter     at the west end of the north band, beside its pins
=========================  ====================================================

13.3 Pins
---------

Each edge holds the same pins as the landscape's, in the same order. The
flow takes them from the landscape abstract ``views/lamphuna_maa.lef`` and
moves each run of pins by a whole number of tracks with what it serves. The
west and east runs keep their distance to the field edge they stand beside,
each lane keeps its distance to the east end of its quarter of the lane
stretch (the middle 60% of the south edge), and the replies keep their
distance to the middle of the north edge. The floorplan check compares the
order along every edge with the landscape abstract. The integration
datasheet, section 16.2, gives the stretches.

13.4 Power grid
---------------

The grid keeps the layers, widths, pitches and offsets of section 5, laid
over the portrait core, so the straps per micron, and the current each strap
carries per micron of the block, are those of the landscape. The portrait
holds 13 VDD and 14 VSS straps on M9 and 20 of each on M8, against 20 and
20, 13 and 14 in the landscape. The drop is counted from the M8 and M9
supply pins with ideal supplies there (Lamphuna-MAA Design Review, R30); the
whole run signoff-12 read 0.65% on VDD and 0.71% on VSS (4.55 and 4.94 mV), against 1.01% and 0.94% in the landscape.

13.5 Spare cells
----------------

The bands are about 30% narrower and the channels about twice as wide as in
the landscape, so each band takes four sets and each channel six, in two
columns of three over its own bank's sets, 32 sets and 1,152 cells in all
(1.5% of the placed cells). Every point of the bands and channels lies
within 22.0 um of a spare cell, under the 25 um of the spare rule, by the
floorplan check of release 1.5, which counts each channel out to its
narrower macros (19.3 um by that of release 1.4, which counted it between
the context data macros alone). The mix and the naming are those of
section 10.1.

13.6 Clock tree
---------------

The tree is built from the same root at the east edge, and the chains are
reordered by clock leaf after it (6,025 steps between leaves before and
1,010 after). Of the 94 clock gates, the one farthest from its registers is
the reply queue's, 83.8 um from their centre, since the queue's registers
are spread along the north band. Four clock nets stay over the 60 ps aim
after sizing, the worst at 64.9 ps, under the 80 ps limit. The insertion at
SS is 389.9 ps for ``clk`` and 183.0 ps for ``tick_clk`` in the Liberty
views (356.2 and 207.5 ps in the landscape).

13.7 Repair cells and power by group
------------------------------------

The repair cells of the portrait by cause are given below against the
landscape's (``make buffer-causes``).

==============================================  ===========  ===========
Cause                                           Portrait     Landscape
==============================================  ===========  ===========
hold at macro inputs                            802          931
hold of shift paths                             107          306
hold at input ports (minimum external delay 0)  701          728
hold between registers                          658          1,219
setup, buffers and inverters                    1,984        1,709
setup, remapped logic                           1,002        847
slew, capacitance and fanout, buffers           4,532        3,797
fanout of tie cells, added ties                 227          218
port buffers                                    416          419
clock tree buffers                              821          1,282
all                                             11,250       11,456
==============================================  ===========  ===========

``make OUTLINE=portrait power-groups`` splits the own power check's
standard-cell power of the portrait by group, as in section 12. The figures
below are those of ``final.def`` 7543c615391d against the landscape's of
section 12 (bbff3760883b), both with the workload at 667 ps.

=====================================  ===========  ===========  =========  =========  ==========  ==========
Group                                  Landscape    Portrait     Landscape  Portrait   Landscape   Portrait
                                       full mW      full mW      idle mW    idle mW    leak. uW    leak. uW
=====================================  ===========  ===========  =========  =========  ==========  ==========
clock tree buffers                     13.54        11.93        2.96       2.86       3.76        2.97
clock gates                            0.23         0.23         0.05       0.05       0.03        0.03
flip-flops                             23.51        23.42        1.88       1.89       11.75       13.17
combinational logic of synthesis       3.36         3.36         0.03       0.03       18.34       20.66
hold buffers, four causes              0.50         0.47         0.00       0.00       0.46        0.37
setup buffers and remapped logic       0.95         1.15         0.01       0.02       4.07        10.50
slew, capacitance and fanout buffers   2.64         3.04         0.01       0.01       4.26        5.69
ties, port buffers and spare cells     0.11         0.11         0.00       0.00       0.18        0.23
all standard cells                     44.85        43.71        4.93       4.86       42.85       53.61
=====================================  ===========  ===========  =========  =========  ==========  ==========

The portrait draws 1.14 mW less at full load than the landscape. Its clock
tree has 821 buffers against 1,282 and takes 1.61 mW less, while its setup,
slew and fanout repair, which drives the longer wires between the tiers,
takes 0.60 mW more. The region of the control units decided the tree
(section 13.2): without it the portrait's tree had 1,210 buffers and
13.11 mW, and the block 44.53 mW. The idle share is 11.1%. By threshold,
the 2,260 SLVT cells outside fill and decap hold 32.3 of the 53.6 uW of
leakage at the workload's cell states, the LVT cells 11.3 uW and the RVT
cells 10.0 uW; the setup repair of the longer paths holds most of the rise
against the landscape. Leakage stays under 0.2% of the full-load power.

14. Compact outline
===================

The switch's next revision gives the block a landscape slot of 205.20 um by
138.24 um, 12.9% less area than release 1.3's die, with the replication
engine still to the west, the egress port groups to the south and the
reply path to the north. The compact is a third build of the same netlist
(``OUTLINE=compact``), whose settings in ``flow/lamphuna_maa/compact.tcl``
replace those of the landscape that differ. The slot sets the outline, so
the starting utilization follows from it. The figures below are those of
``final.def`` 3c827d38bcd5 (run compact-02, run N).

14.1 Outline and field
----------------------

The outline keeps the landscape's core margin. The floorplan check holds
the compact to its own utilization of 71.5% and to the slot's goal of
28,400 um2.

===================================  ==============================
Item                                 Value
===================================  ==============================
Die                                  205.20 x 138.24 um, 28,367 um2
Core                                 200.880 x 133.920 um, 3,720 sites by 496 rows
Utilization at floorplan             71.60%
Field                                y 26.818 to 115.920 um, one tier of four banks
Gap above set 1's context macros     0.288 um
Narrowest channel, facing macros     24.984 um (context data beside a bitmap)
Channel between the bitmaps          33.500 um
Shortest row piece                   20.57 um, every piece tapped
South band                           24.658 um tall
North band                           20.160 um tall
Reply queue                          x 99.600 to 105.680 um, y 119.184 to 135.984 um
===================================  ==============================

Each bank is 50.22 um wide. With both sets stacked as in section 2.1, the
context data macros of a bank would face each other across 16.6 um, whose
row pieces (12.3 um) are too short to tap. The sets are therefore
staggered: set 0 stands mirrored on the west side of its channel with
pending, NACK and context data from south to north, and set 1 unmirrored
on the east side with context data, NACK and pending from south to north,
so that a context data macro always faces a bitmap. Neighbouring banks meet
back to back and the field is flush with the west and east core edges.
Each context data macro of set 1 keeps 0.288 um to the NACK macro on it,
since abutted its highest pins lay 48 nm from that macro's obstruction and
the router left 16 faults there (run compact-01). The reply queue stands
against the north core edge at the middle, with the portrait's keep-outs.
The floorplan check reports every row piece and refuses one under 14 um or
one without a tap.

The rows outside the macros and keep-outs, and the cells on them after
repair, are listed below against the landscape's of section 2 (own count on
the two ``final.def`` files).

=============  ============  ===========  ============  ===========
Region         Compact rows  Compact      Landscape     Landscape
               (um2)         density      rows (um2)    density
=============  ============  ===========  ============  ===========
south band     4,830         72.5%        6,481         57.9%
north band     3,715         73.0%        5,028         50.9%
each channel   2,200         73.1-74.0%   2,493         60.8-69.5%
all rows       17,353        73.2%        21,480        59.6%
=============  ============  ===========  ============  ===========

14.2 Unit placement
-------------------

No unit has a region. Run compact-02 gave a region by query to each unit
that stood away from the data flow of the plan, and every region cost
between 1.0 and 1.3 mW at full load and 680 to 1,760 repair cells, which
took three of the four over the power ceiling and three over the repair
ceiling. The units stand as listed below in the release layout.

=========================  ====================================================
Unit                       Placement and reason
=========================  ====================================================
lane registers, crossbar   in the south band from x 90 to 170 um and at the
                           middle of bank 2's channel. A region along the
                           south edge gained 4.1 ps at global route but lost
                           1.5 ps after repair and cost 1.16 mW
coalescers of banks 0, 1   at the south ends of their channels and in the
and 3                      south band below them, as the plan places them
coalescer of bank 2        in the north band east of the reply queue and the
                           upper half of its channel. A region at its
                           channel's foot cost 1.10 mW
completion FIFOs           at the north ends of the channels, in each bank's
                           pipeline
ingress, configuration,    at the west end of the north band and the top of
scanner                    bank 0's channel. A region at the west end of the
                           south band cost 1.31 mW, 1,755 repair cells and
                           7.2 ps after repair
reply and re-replication   at the north-west corner, about 80 um west of the
arbiters                   reply queue. A region about the queue gained
                           10.1 ps at global route, not after repair, and
                           cost 0.99 mW and 1,332 repair cells
=========================  ====================================================

14.3 Pins
---------

Each edge holds the same pins as the landscape's, in the same order, moved
by whole tracks with what they serve, as in section 13.3. The west edge is
10.8 um shorter than the landscape's, all of it from the bands, where the
request pins take 9.5 um of the south band and the re-replication pins
9.3 um of the north band. The integration datasheet, section 17.2, gives
the stretches.

14.4 Power grid
---------------

The grid keeps the layers and strap widths of section 5, re-pitched to the
compact core so that each top layer holds a whole number of pitches with a
strap half a pitch from each core edge: nine M7 straps of each net on a
22.32 um pitch, and 18 M9 and 12 M8 straps of each net on 11.16 um. The M5
and M6 pitches (2.16 and 4.32 um) already divide the core. The drop is
counted from the M8 and M9 supply pins (Lamphuna-MAA Design Review, R30);
section 17.3 of the integration datasheet gives the straps and the drop of
the whole run.

14.5 Spare cells
----------------

The spare rule of section 10 holds with five sets in each band and three
up each channel, 22 sets and 792 cells (1.0% of the placed cells), the
landscape's count. Every point of the bands and channels lies within
23.3 um of a spare cell (the worst in the north band, where the second set
moves west of the reply queue), under the 25 um of the rule. The mix and
the naming are those of section 10.1.

14.6 Clock tree
---------------

The tree is built from the same root at the east edge, and the chains are
reordered by clock leaf after it (7,383 steps between leaves before and
1,657 after). The clock gate farthest from its registers is bank 3's
coalescer stage gate, 20.0 um from their centre. One clock net stays over
the 60 ps aim after sizing, at 71.0 ps, under the 80 ps limit. The
insertion at SS is 388.2 ps for ``clk`` and 225.1 ps for ``tick_clk`` in
the Liberty views.

14.7 Repair cells and power by group
------------------------------------

The repair cells of the compact by cause are given below against the
landscape's (``make OUTLINE=compact buffer-causes``).

==============================================  ===========  ===========
Cause                                           Compact      Landscape
==============================================  ===========  ===========
hold at macro inputs                            748          931
hold of shift paths                             268          306
hold at input ports (minimum external delay 0)  650          728
hold between registers                          558          1,219
setup, buffers and inverters                    1,775        1,709
setup, remapped logic                           1,153        847
slew, capacitance and fanout, buffers           3,852        3,797
fanout of tie cells, added ties                 219          218
port buffers                                    415          419
clock tree buffers                              1,167        1,282
all                                             10,805       11,456
==============================================  ===========  ===========

``make OUTLINE=compact power-groups`` splits the own power check's
standard-cell power of the compact by group, as in section 12, against the
landscape's, both with the workload at 667 ps.

=====================================  ===========  ===========  =========  =========  ==========  ==========
Group                                  Landscape    Compact      Landscape  Compact    Landscape   Compact
                                       full mW      full mW      idle mW    idle mW    leak. uW    leak. uW
=====================================  ===========  ===========  =========  =========  ==========  ==========
clock tree buffers                     13.54        12.77        2.96       2.72       3.76        3.45
clock gates                            0.23         0.23         0.05       0.05       0.03        0.03
flip-flops                             23.51        23.55        1.88       1.91       11.75       14.35
combinational logic of synthesis       3.36         3.43         0.03       0.03       18.34       25.46
hold buffers, four causes              0.50         0.46         0.00       0.00       0.46        0.30
setup buffers and remapped logic       0.95         1.05         0.01       0.01       4.07        6.00
slew, capacitance and fanout buffers   2.64         2.56         0.01       0.01       4.26        4.65
ties, port buffers and spare cells     0.11         0.12         0.00       0.00       0.18        0.20
all standard cells                     44.85        44.18        4.93       4.73       42.85       54.42
=====================================  ===========  ===========  =========  =========  ==========  ==========

The compact draws 0.67 mW less at full load than the landscape, 1.02 mW
under the ceiling. Its clock tree has 1,167 buffers against 1,282 and takes
0.77 mW less over the smaller field, while the logic and repair draw about
the same. The routed wires do not shrink with the die, as the table below
shows (the router's totals on the two ``final.def`` files): the narrower
bands and channels send more of the long runs up to M5 and M7, and the
total is 2.9% longer.

=======  ============  ============
Layer    Compact (um)  Landscape (um)
=======  ============  ============
M2       82,568        86,093
M3       152,093       148,450
M4       129,686       140,632
M5       107,926       90,710
M6       95,556        98,006
M7       49,440        36,184
all      617,269       600,075
=======  ============  ============

The idle share is 10.7%. By threshold, the 2,494 SLVT cells outside fill
and decap hold 33.8 of the 54.4 uW of leakage at the workload's cell
states, the LVT cells 10.8 uW and the RVT cells 9.8 uW. The denser rows
needed more SLVT cells in repair than the landscape's, and leakage stays
under 0.2% of the full-load power.
