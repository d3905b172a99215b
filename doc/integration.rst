.. ============================================================================
.. integration.rst : hard macro datasheet for chip integration
.. ============================================================================

=================================
Lamphuna-MAA Integration Notes
=================================

1. Design
=========

``lamphuna_maa`` is handed to chip integration as one hard macro on ASAP7. It
is clocked by ``clk`` (667 ps from release 1.3, 714 ps before) and
``tick_clk`` (10 ns), runs in the modes
``func`` and ``shift``, and holds 25 SRAM macros. Each of its four banks
holds two macro sets of three macros, and one more macro holds the reply
queue. Its function and ports are given in the Lamphuna-MAA Block
Specification and in Lamphuna-MAA Port and Register Behaviour.

Release 1.1 is a change in the metal layers alone on that layout. Its
boundary, supply pins and clock tree are those of release 1.0, so the
sections below hold for both releases. Section 13 lists what release 1.1
changes for the chip: the ``ID`` value, the ``SCAN_INTERVAL`` behaviour, one
Liberty value at SS and the spare cells left. Release 1.2 is a new layout of
release 1.1's function on the same boundary, and section 14 lists what it
changes for the chip, which is its Liberty timing and power. Release 1.3 is
the 1.5 GHz grade, a new layout of the same function on the same boundary,
and section 15 lists what it changes: the clock, the Liberty timing and
power, and nothing at the boundary.

The layout figures are those of the routed 4-bank layout, ``final.def`` with
content hash 359bf40afb02, built from the flow inputs of commit e2fda4b. Each
figure names the command or run that made it, and section 12 gives the
command behind each. The static drop, the block power, the clock arrival at
the port registers and the idle power come from the whole sign-off run
signoff-06 on the same layout. Figures without a source come from the
specification.

2. Hand-off views
=================

``make views`` builds every view from the routed block into
``build/handoff/``. The views are listed below.

============================  ================================  ===========
File                          Contents                          Committed
============================  ================================  ===========
``lamphuna_maa.gds``          layout merged with the kit's      no
                              cell layouts
``lamphuna_maa.lef``          abstract: outline, pins,          ``views/``
                              obstructions
``lamphuna_maa_ss.lib``       timing view at SS, 0.63 V, 100 C  ``views/``
``lamphuna_maa_tt.lib``       timing view at TT, 0.70 V, 25 C   ``views/``
``lamphuna_maa_ff.lib``       timing view at FF, 0.77 V, 0 C    ``views/``
``lamphuna_maa.v``            routed netlist with scan chains,  no
                              without fill, decap and taps
``lamphuna_maa_ss.spef``,     parasitics of each corner         no
``_tt.spef``, ``_ff.spef``
``lamphuna_maa_func.sdc``,    constraints of each mode at the   no
``lamphuna_maa_shift.sdc``    block's boundary
``lamphuna_maa.pins.tsv``     pin map: edge, layer, position    no
============================  ================================  ===========

``make views`` fails unless the Liberty views give the block's own port
timing (section 6.2) and a parent routes clean to every pin of the abstract
(section 3.3). The committed LEF and Liberty views carry a header line that
names ``make views`` as their generator. ``make views-commit`` copies the built
ones into ``views/``, and the sign-off run compares the committed views with
those just built (Liberty figures within 1% or 0.5 ps).

Each Liberty view is written in a session that loads its corner alone, from
the mode's constraints without ``set_driving_cell``, so that no corner's
clock-to-output and no outside driver enters another view. The views of both
modes are merged, and each arc is the worse of the two modes where both have
it. On final.def 359bf40afb02, ``make views`` reports the merge as follows.

* The ``shift`` view adds 4 arcs, the setup and hold of ``scan_in[13]`` and
  ``scan_in[14]``. Their chains begin at a synchronizer's second stage, which
  takes its scan input through a scan mux, and ``func`` holds that mux on D.
* Twelve arcs are in ``func`` alone. These are the setup and hold of
  ``request_valid`` and the four ``laneN_valid`` inputs, whose port registers
  take the reset asynchronously and sit behind a scan mux that ``shift``
  turns to the scan input, and the setup of ``rst_n`` and ``tick_rst_n``,
  which ``shift`` holds.
* Of the arcs that both modes have, only the minimum pulse width of ``clk``
  at SS is worse in ``shift``, and is taken from there. Every other shared
  arc is taken from ``func``.

The timer writes the clock-to-output and clock tree arcs without the 5%
derate of the constraints, while it keeps the derate in the input checks.
Those arcs are therefore scaled by the constraints' own factors (0.95 early,
1.05 late), so every arc of the views includes the derate. The chip must set
no further derate on the block's cell.

The kit's extraction rules hold one process corner, so the three SPEF files
are one extraction. The netlist is the one that the parasitics and the
Liberty views were made from. The boundary constraints keep the clocks, the
mode's held ports, the port budgets, the outside driver and load, and the
exceptions that name ports only. The exceptions on inner cells (the timer
crossing) and the derates stay in the block.

3. Outline and pins
===================

3.1 Outline
-----------

The outline is a rectangle with its origin at its lower left corner. Its
figures are given below. The die is that of the LEF abstract (``make views``
on final.def 359bf40afb02), and the core that of signoff-06 on the same
layout (check ``placement``). The core has been fixed in the flow since
commit 0ff3f27.

===========================  ==============================
Item                         Value
===========================  ==============================
Die                          218.592 x 149.04 um
Core                         214.272 x 144.720 um
Core margin on every edge    2.16 um
===========================  ==============================

3.2 Pin map
-----------

Every signal pin is a 0.024 um wide rectangle that reaches 0.084 um into the
outline from its edge. Pins on the west and east edges are on M4, pins on the
north and south edges on M5, on a pitch of 0.096 um (two tracks) within a
group. Positions count along the edge from the south or west corner, to the
pin's centre. The groups are listed below, as the abstract of ``make views``
on final.def 359bf40afb02 gives them, and ``lamphuna_maa.pins.tsv`` gives
every pin.

====================================  =====  =====  =====  ========================
Ports                                 Edge   Layer  Pins   Stretch along the edge
====================================  =====  =====  =====  ========================
``request_*``                         west   M4     100    22.284 to 31.788 um
``replicate_*``                       west   M4     98     122.892 to 132.204 um
``lane0_*``                           south  M5     35     73.836 to 77.100 um
``lane1_*``                           south  M5     35     105.996 to 109.260 um
``lane2_*``                           south  M5     35     138.156 to 141.420 um
``lane3_*``                           south  M5     35     170.220 to 173.484 um
``reply_*``                           north  M5     48     116.268 to 120.780 um
``clk``, resets, ``scan_en``,         east   M4     24     29.580 to 31.788 um
``test_mode``, ``scan_*`` [0:7]
and [16]
``scan_*`` [8:15]                     east   M4     16     127.116 to 128.556 um
====================================  =====  =====  =====  ========================

The edges hold 198 pins on the west, 140 on the south, 48 on the north and
40 on the east, 426 in all.

3.3 Obstructions
----------------

The block routes its signals on M1 to M7 and its supply straps on M8 and M9.
The LEF therefore closes M1 to M7 and the cuts V1 to V7 over the whole
outline. On M4 and M5 the closed area leaves a keep-out of 0.072 um around
each pin, the spacing of both layers to a wide shape, because the router
takes an obstruction as wide. The chip router then reaches a pin along its
layer from outside the outline. ``make views-route`` routes a parent that
holds only the block from its edges to every pin and fails on any router
marker (426 nets and 0 markers on final.def 359bf40afb02). With an abstract
written with a keep-out of 0.04 um, the same parent left 44 markers at the
pins of that layout. M8 and M9 carry no obstruction, since they hold only the
supply pins, and are left to the chip grid. With chip signals on M1 to M7, as
the technology set-up has them, no chip signal can cross the block, and
feedthroughs must go around it.

3.4 Spare cells
---------------

The block holds 22 sets of 36 spare cells for fixes in the metal layers
(Lamphuna-MAA Floorplan, section 10). Each set holds 8 ``INVx2``, 2 ``BUFx4``,
4 ``NAND2x1``, 4 ``NOR2x1``, 2 each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1`` and ``AO22x1``, 4 ``SDFHx1`` and 4 ``TIELOx1``, all RVT. Every
input is tied low, the flops' clock included, and every output is open. A
cell is named ``spare_SITE_KIND_N``, for example ``spare_bank2_1_nand2_3``,
and its tie net ``spare_SITE_low_N``. The sites are listed below with the
box that their cells cover on final.def 359bf40afb02.

=================  =======================  ===============================
Sites              Region                   Cells between (um)
=================  =======================  ===============================
``south_0`` to     south band, 5 sets       y 17.0 to 19.2, at x 21.9 to
``south_4``        west to east             28.9, 64.6 to 71.3, 107.6 to
                                            115.2, 150.3 to 157.5 and 193.8
                                            to 199.0
``north_0`` to     north band, 5 sets       y 133.7 to 136.6, at x 22.1 to
``north_4``        west to east             28.6, 64.1 to 71.6, 98.4 to
                                            103.6, 150.2 to 157.2 and 193.3
                                            to 199.1
``bankB_0`` to     channel of bank B,       x 26.6 to 34.2 (bank 0), 80.6 to
``bankB_2``        3 sets south to north    87.7 (bank 1), 133.9 to 142.2
                                            (bank 2) and 187.5 to 195.2
                                            (bank 3), at y 46.4 to 49.4,
                                            76.4 to 78.6 and 106.4 to 108.5
=================  =======================  ===============================

Every point of the bands and channels lies within 25.0 um of a spare cell.
The spare flops are on no scan chain and on no clock net. Release 1.1 uses
24 of the spare cells, in sets ``bank0_0``, ``bank1_1`` and ``bank1_2``
(section 13).

4. Power
========

4.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's top straps, 1.6 um wide
on a pitch of 10.8 um for each net. The straps are listed below, with
positions from the block's origin, as the LEF abstract of ``make views`` on
final.def 359bf40afb02 gives them.

=====  =====  ==========  ====================  ====================
Net    Layer  Direction   Straps                Extent
=====  =====  ==========  ====================  ====================
VDD    M9     vertical    20, x = 6.66 + 10.8k  y 2.151 to 146.889
VSS    M9     vertical    20, x = 4.06 + 10.8k  y 2.151 to 146.889
VDD    M8     horizontal  13, y = 6.66 + 10.8k  x 2.16 to 216.432
VSS    M8     horizontal  14, y = 4.06 + 10.8k  x 2.16 to 216.432
=====  =====  ==========  ====================  ====================

Each value is the lower or left edge of a strap. Below M8 the block's grid
runs on M7, M6 and M5 straps to the M1 and M2 rails, and M5 straps reach
every macro's M4 supply stripes (Lamphuna-MAA Floorplan, section 5).

4.2 Chip grid
-------------

ASAP7 has no routing layer above M9, so the chip grid must meet the block on
M8 and M9. Over the block, the chip's M9 and M8 straps may run only on the
block's own straps, net for net. The chip grid therefore needs a pitch of
10.8 um over the block, and the block is placed so that the offsets of
section 4.1 fall on the chip's VDD and VSS tracks. Where the chip grid cannot
follow that pitch, its straps must stop outside the outline, and each of the
block's M9 straps must be reached at the north and south edges by extensions
over the 2.16 um core margin. Every M9 strap of both nets must be fed, since
the drop of section 4.3 holds only with every M9 strap at the supply.

4.3 Static drop
---------------

The drop of the block is measured at the typical corner, with the workload
of the testbench at the signed-off period and the specification's macro
powers, and with every M9 strap held at the supply. The limit of 3% per rail
is the block's own: it is counted from the block's M8 and M9 supply pins,
with ideal supplies there, to the cells and macros. The chip's grid drops
voltage before those pins, and the chip budgets that drop separately, so
that the two add at the cells. The figures come from the ``ir`` and
``power`` checks of signoff-06 and are listed below, with the share of the
block's limit that each takes.

=====  ======================  ======================
Net    Drop in the block       Share of the 3% limit
=====  ======================  ======================
VDD    0.99%, 6.9 mV           33%
VSS    0.90%, 6.3 mV           30%
=====  ======================  ======================

The worst point of VDD is at the reply queue macro on the north edge
(x 109.3 um, y 138.5 um), and that of VSS at the NACK macro of bank 3, set 1,
near the east edge (x 212.2 um, y 83.1 um). At that workload the block draws
83.6 mW, of which 46.0 mW are the macros' stated power (an estimate).

5. Clocks
=========

5.1 Insertion delay and skew
----------------------------

Both clocks enter on the east edge and feed one tree each inside the block.
The insertion delay from the pin to the registers is given below for each
corner. The mean arrival is that of every register, midway between its early
and late arrival, and is the reference of the port budgets. The port
registers are those that a port reaches directly. The Liberty views hold the
shortest and longest path as the clock tree arcs of each clock pin.

========================================  ===============  ===============  ===============
Item                                      SS               TT               FF
========================================  ===============  ===============  ===============
``clk`` mean arrival, all registers       338.0            251.9            203.0
``clk`` port registers, farthest from     23.7             16.2             11.9
the mean of all registers
``clk`` clock tree path, shortest         303.1            224.5            179.4
``clk`` clock tree path, longest          395.5            293.6            235.7
``tick_clk`` mean arrival, all registers  85.2             66.2             55.3
``tick_clk`` clock tree path              79.2 to 91.5     61.5 to 71.0     51.3 to 59.5
========================================  ===============  ===============  ===============

All figures are in ps, at a clock pin slew of 0 ps. The mean arrivals come
from ``make views-compare`` and the clock tree paths from the Liberty views,
both of ``make views`` on final.def 359bf40afb02. The port register figures
come from the ``clocks`` check of signoff-06, in ``func``, against the
command's limit of 35.7 ps. The shortest paths include the early derate and
the longest the late derate.

Inside the block every pin of both trees is held to a transition of 80 ps at
every corner and in both modes (Lamphuna-MAA Floorplan, section 7.2). That
limit belongs to the block's own constraints and is not part of the
boundary constraints. Sign-off bounds the slew at the register clock pins
at 60 ps at TT, where signoff-06 read 33.0 ps. The own clock check read
71.8 ps at the worst tree pin at SS.

5.2 Balancing
-------------

The chip must deliver ``clk`` to the block's pin earlier than to the chip
registers that exchange data with the block, by the block's mean arrival
(338 ps at SS, ``make views`` on final.def 359bf40afb02). The block's tree is
built from LVT buffers (``BUFx4`` to ``BUFx16f``), and the chip's tree to
those registers should use the same flavour so that the two track over the
corners. A tree builder that reads the clock tree arcs of a macro can
balance against the views directly. ``tick_clk`` is asynchronous to ``clk``
inside the block and needs no balance against it. The scan ports on
``tick_clk`` (``scan_in[16]`` and ``scan_out[16]``) are timed against its
mean arrival (85 ps at SS).

6. Port timing
==============

6.1 Budgets
-----------

The port budgets are the delays allowed outside the block, counted from the
mean clock arrival at the block's registers. The block closes its own paths
against them with 21 ps of setup uncertainty, and every output is driven from
a flip-flop. The budgets of the functional mode are listed below.

=======  ===================  ===============  ========================
Edge     Ports                Outside (max)    Inside, less uncertainty
=======  ===================  ===============  ========================
west     request, replicate   285 ps           408 ps
south    lanes                390 ps           303 ps
north    reply                320 ps           373 ps
east     scan                 357 ps           336 ps
=======  ===================  ===============  ========================

The minimum delay outside is 0 ps on every port. In shift mode every port
budget is half of the 10 ns shift period. ``rst_n`` and ``tick_rst_n`` are
asynchronous, bounded to one core period (714 ps, and 667 ps from release
1.3) from the pin to the reset synchronizers and
not checked for hold. ``scan_en`` and ``test_mode`` are held in both modes
and have no arcs in the views, so the chip may change them only while
``clk`` is stopped or runs at the shift period.

6.2 Views against the block
---------------------------

The table below compares, for two ports of each edge, the setup and hold
that the Liberty views give with the block's own timing of the same paths.
Inputs show the setup and hold at the port against ``clk`` at the clock pin,
and outputs the longest and shortest delay from the clock pin. The figures
are taken with no outside delay, no clock uncertainty, an ideal input slew
and a load of 4 fF, in the ``func`` mode. ``scan_out[16]`` is timed against
``tick_clk``. The figures come from ``make views-compare`` on final.def
359bf40afb02.

==============  =====  =========  =========  =========  =========  =========  =========  =========
Port            Edge   Check      SS view    SS block   TT view    TT block   FF view    FF block
==============  =====  =========  =========  =========  =========  =========  =========  =========
request_valid   west   setup      -81.3      -81.3      -81.7      -81.7      -80.1      -80.1
request_valid   west   hold       197.8      197.8      163.9      163.9      140.0      140.0
request_ready   west   max delay  682.0      681.3      483.0      482.8      372.8      372.4
request_ready   west   min delay  580.8      581.0      418.3      418.5      323.6      323.8
lane0_data[32]  south  setup      -117.5     -117.5     -113.4     -113.4     -104.5     -104.5
lane0_data[32]  south  hold       217.8      217.8      180.2      180.2      159.4      159.4
lane3_ready     south  max delay  535.2      534.6      385.1      384.9      300.2      299.9
lane3_ready     south  min delay  453.4      453.6      331.0      331.2      260.5      260.6
reply_ready     north  setup      -21.7      -21.7      -31.0      -31.0      -28.7      -28.7
reply_ready     north  hold       251.3      251.3      187.8      187.8      153.9      153.9
reply_data[45]  north  max delay  511.7      511.1      368.7      368.5      288.1      287.8
reply_data[45]  north  min delay  435.0      435.0      315.7      315.8      248.3      248.4
scan_in[0]      east   setup      -139.8     -139.8     -117.7     -117.7     -103.8     -103.8
scan_in[0]      east   hold       234.1      234.1      185.5      185.5      157.2      157.2
scan_out[16]    east   max delay  322.7      322.4      225.6      225.5      170.7      170.6
scan_out[16]    east   min delay  273.5      273.8      193.0      193.0      146.6      146.7
==============  =====  =========  =========  =========  =========  =========  =========  =========

All figures are in ps. The inputs agree exactly. The outputs differ by up to
0.72 ps, always in the safe direction, because the views' delay tables have
few load points around the 4 fF load. ``make views-compare`` fails when a
difference exceeds 2 ps.

6.3 Loads and drivers
---------------------

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and a
load of 4 fF on every output. Every switching port has a buffer of its own
inside the block. The pin capacitances of the SS view (``make views`` on
final.def 359bf40afb02) are listed below.

===============================  =============================
Ports                            Capacitance at SS
===============================  =============================
data and handshake inputs        0.68 to 1.24 fF
``clk``, ``tick_clk``            3.23 fF, 2.79 fF
``rst_n``, ``tick_rst_n``        2.93 fF, 1.01 fF
``scan_en``, ``test_mode``       1.90 fF, 4.89 fF
outputs, own pin                 0.19 to 1.04 fF
===============================  =============================

``test_mode`` is held in both modes and has no input buffer of its own. Its
pin drives two cells placed beside it: the bypass gate of the ``tick_rst_n``
synchronizer, and a buffer inserted by timing repair, which drives the long
wire to the bypass gate of the ``rst_n`` synchronizer.

Outputs may drive up to 92 fF and every pin accepts a slew of up to 320 ps,
the limits of the views' tables.

7. Resets and test mode
=======================

7.1 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain, two cycles of its clock after the pin rises.
The minimum lengths, with both clocks running, are given below.

==============  =======================  ==========================================
Reset           Minimum length           Covers
==============  =======================  ==========================================
``rst_n``       4 ``clk`` cycles         the synchronizer and the port registers
``tick_rst_n``  2 ``tick_clk`` cycles    the timer's reset state, seen by the core
                                         through its synchronizer in every phase
==============  =======================  ==========================================

After ``rst_n`` rises, every bank clears its bitmap macros in an init sweep
of 256 cycles. No port is ready, and no output is valid, while ``rst_n`` is
low or the sweep runs. Every port becomes ready at the 264th rising edge of
``clk`` after ``rst_n`` rises. A timer reset alone touches
no port and no context. The core time holds until the timer counts again.

7.2 Modes
---------

The block has two modes, set by the pins below, and is timed in these two
only.

=========  =========  ===========  =====================  =====================
Mode       ``clk``    ``scan_en``  ``test_mode``          ``rst_n``,
                                                          ``tick_rst_n``
=========  =========  ===========  =====================  =====================
func       667 ps     0            0                      free
shift      10 ns      1            1                      held at 1
=========  =========  ===========  =====================  =====================

With ``test_mode`` at 1 the reset pins bypass their synchronizers and reach
every asynchronous pin directly. A pin at 1 then keeps its domain out of
reset whatever its synchronizer holds, and a pin at 0 resets the domain. The
flops with an asynchronous reset are on the scan chains, so both reset pins
must be held at 1 while the chains shift. With ``scan_en`` at 0 the pins can
be used in capture.

The bypass path is timed in neither mode. On final.def 359bf40afb02 it reads
662 ps at SS from ``rst_n`` to the farthest asynchronous pin, with
``test_mode`` set to 1 in the ``func`` constraints. A tester must allow that
time between a reset release in test mode and the first capture.

8. Scan
=======

Scan is mux-D with 17 chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high and both resets held at 1. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 hold the ``clk`` flops and
are shifted by ``clk``, and chain 16 holds the timer's flops and is shifted
by ``tick_clk``. The chains are listed below, with their lengths from
``scan_chains.tsv`` of the flow that made final.def 359bf40afb02.

========  ============  ===============  ==================  ========
Chains    Clock         Flops a chain    Pins on the east    Inverts
                                         edge
========  ============  ===============  ==================  ========
0 to 7    ``clk``       1,077            beside the south    yes
                                         band
8 to 15   ``clk``       1,077            beside the north    yes
                                         band
16        ``tick_clk``  33               beside the south    yes
                                         band
========  ============  ===============  ==================  ========

Every scan flop captures the inverse of its scan input, so a chain of odd
length inverts, and every chain of this layout is odd. A load takes as many
cycles as the longest chain (1,077, or 10.77 us at 10 ns).

The 1,314 flops with an asynchronous reset are on the chains, each behind a
scan mux ahead of its D input (Lamphuna-MAA Floorplan, section 6.1). Only the
21 synchronizer stages and the 88 spare flops (section 3.4) are in no chain.
The synchronizer stages are the 17 first stages of the timer's synchronizers
and the 4 stages of the two reset synchronizers.
``build/flow/scan_chains.tsv`` lists every chain in shift order.

9. Idle power
=============

With no traffic and no open context only the timer, the synchronizers, the
input port registers of the request and lane ports and the clock gate
enables are clocked. Every other register sits behind a clock gate, whose
test enable is ``scan_en``. The own gating check finds 93.7% of the flops
gated on final.def 359bf40afb02 (16,274 of 17,374, the 88 spare flops
counted as ungated).

The idle power of the standard cells is given below, at the typical corner,
for the testbench's workload and for an idle window of the same length. The
figures come from the own power check of signoff-06 on final.def
359bf40afb02.

==================  ======================  ==========================
Item                Full load               Idle
==================  ======================  ==========================
Standard cells      42.2 mW                 4.6 mW
Idle share                                  10.9% (limit 15%)
==================  ======================  ==========================

The SRAM macros' power is left out of the share. The kit's views declare
nearly the same macro power whatever the activity (161.9 mW of macros at full
load and 161.5 mW idle in the same check), so that figure measures neither
state.

10. SRAM views
==============

The block holds three macro types of the kit: ``fakeregfile_128x64``
(pending and NACK bitmaps), ``fakeram7_128x64`` (context data) and
``fakeregfile_32x46`` (reply queue). The kit gives each one a LEF abstract
and a typical Liberty view, and no layout. In the GDS they are empty cells of
the LEF's name, which the chip must replace with the memories' layout. DRC
and LVS of the block saw them as their LEF pins.

The following figures rest on these views and are estimates:

* every setup and hold figure of a path into or out of a macro, which the
  constraints derate by 10% early and late on the typical view at every
  corner
* the block's power and static drop, which take each 1R1W macro at 2 mW and
  the single-port macro at 1.5 mW

No port's path starts or ends at a macro, so the port arcs of the views do
not rest on the macros' views, and the derate scaling of section 2 holds for
every arc. ``make views`` checks this on the routed netlist in each mode, and
fails on any path from an input port to a macro pin or from a macro pin to
an output port. Its report on final.def 359bf40afb02 reads as follows.

.. code-block:: text

   func: 25 macros, 258 input ports, 166 output ports; 0 input paths end at
   a macro, 0 output paths start at one (controls: 1026 paths from inputs,
   332 to outputs)
   shift: 25 macros, 258 input ports, 166 output ports; 0 input paths end at
   a macro, 0 output paths start at one (controls: 962 paths from inputs,
   332 to outputs)

The controls are the same search without the macros, which must find paths,
so that a search that reads nothing cannot pass. The reply queue's read
address comes from a register, so ``reply_ready`` reaches the queue's read
pointer but not the macro within the cycle. ``make views-selftest`` shows the
check failing on a small netlist whose output is read straight from a reply
queue macro.

11. Known limitations
=====================

The known limitations at hand-off are listed below.

==============================================  ================================================
Limitation                                      Figure
==============================================  ================================================
Test-mode reset bypass untimed                  662 ps from ``rst_n`` at SS (final.def
                                                359bf40afb02)
SRAM timing and power are estimates             typical views, 10% derate, 2 and 1.5 mW
SPEF files of the three corners are one         one process corner in the kit's rules
extraction
Views' output delays rest on a derate scaling   0.95 and 1.05, within 0.72 ps of the block
``scan_en`` and ``test_mode`` have no arcs      held in both modes
``test_mode`` has no input buffer of its own    4.89 fF at SS, a bypass gate and a repair
                                                buffer at the pin
No chip signal can cross the block              M1 to M7 closed, M8 and M9 supply only
Scanner sweep that overruns its slack           a timeout can be missed by up to one wrap of
                                                the time, counted in ``SCAN_OVERRUNS``
                                                (Lamphuna-MAA Block Specification, section 6.3)
Throughput at 4 banks                           4.0 records and 1.0 new contexts per cycle in
                                                the workload, whose records of a context
                                                arrive within the coalescer's residence; with
                                                records that do not merge 2.974 records per
                                                cycle (2.767 at the shortest scanner interval),
                                                and a backlog after a reply stall does not
                                                drain at 2.8 (Lamphuna-MAA Block
                                                Specification, section 1)
==============================================  ================================================

12. Sources of the figures
==========================

Each layout figure above is regenerated from the routed layout by the
commands below, run from the repository's root after ``make finish``.

==========================================  ===================================================
Figures                                     Command and file
==========================================  ===================================================
routing to the pins                         ``make views-route``
markers at a keep-out of 0.04 um            ``make views-route VIEW_PIN_CLEARANCE=0.04`` on
                                            a fresh abstract
outline, pin map, supply straps             ``make views``: summary lines of ``view_lef``,
                                            ``build/handoff/lamphuna_maa.pins.tsv`` and
                                            ``lamphuna_maa.lef``
mode merge, arcs added                      ``make views``: lines of ``view_liberty``
clock tree paths, pin capacitances          ``build/handoff/lamphuna_maa_{ss,tt,ff}.lib``
mean arrival of all registers,              ``make views-compare``:
views against the block                     ``build/handoff/compare.tsv``
port register arrival and skew              ``make own-clocks``, or sign-off check
                                            ``clocks``
static drop, block power                    ``signoff run signoff/lamphuna_maa.toml --only
                                            power,ir --out build/signoff_ir``,
                                            ``report.json``
die and core size                           ``lamphuna_maa.lef`` (die), sign-off check
                                            ``placement`` (core)
test-mode reset bypass                      the timer at SS on ``build/flow/final.odb`` and
                                            its extraction, ``constraints/func.sdc`` with
                                            ``test_mode`` set to 1, ``report_checks -from
                                            rst_n`` in the asynchronous group
idle share, cell power                      ``make own-power``
gated flops                                 ``make own-gating``
chain lengths                               ``build/flow/scan_chains.tsv``
port paths at a macro                       ``make views-macro-paths``:
                                            ``build/handoff/macro_paths_{func,shift}.txt``
spare sites, cover of the bands             ``make check-floorplan``, and the spare cells
                                            of ``build/flow/final.def``
==========================================  ===================================================

13. Release 1.1
===============

Release 1.1 is a change in the metal layers alone on the layout of release
1.0 (``final.def`` aadccc3dbc8e, built by ``make eco`` from
359bf40afb02 at its release commit 050eb8a). What it changes for the chip
is listed below, from the views of that commit's ``make eco-views`` and the
whole run signoff-07.

=============================  ================================================
Item                           Release 1.1 against release 1.0
=============================  ================================================
outline, pins, layers          unchanged: the LEF abstract equals that of
                               release 1.0 but for its first line
supply pins and grid           unchanged: M8, M9 and the vias to them are
                               kept, as the frozen check shows
clocks and port timing         unchanged budgets and pins. The Liberty
                               values move by at most 0.23 ps at TT and FF.
                               At SS the minimum period of ``clk`` rises
                               from 700.7 to 707.6 ps, still below 714 ps
``ID``                         reads 0x4D410204 (0x4D410104 at release 1.0),
                               so software can tell the revisions apart
``SCAN_INTERVAL``              a write whose data bits [15:0] are all zero
                               stores 0 and pauses the scanner with the core
                               time held, where release 1.0 clamped it to 3.
                               Every other value is masked and clamped as
                               before
spare cells                    768 of 792 left, 88 of them flip-flops
setup and hold, drop, power    +14.7 ps setup at SS and +10.1 ps hold at FF
                               (+17.4 and +10.1 ps at release 1.0), 0.99% drop
                               on VDD and 83.57 mW at the workload (0.99% and
                               83.56 mW)
=============================  ================================================

A driver written for release 1.0 that writes 0 to ``SCAN_INTERVAL`` (or
0x10000 and the like) stops timeouts on release 1.1 until it writes a
nonzero interval. The firmware that pauses the scanner during a fabric
reconfiguration holds ``replicate_ready`` low for the same time. The pause
and its rules are given in the Lamphuna-MAA Block Specification, section 6.4.

The spare cells left in the three sets that the change used are listed
below. The other 19 sets are complete (section 3.4).

========  ====  ====  =====  ====  =====  =====  =====  =====  ====  ====
Set       INV   BUF   NAND2  NOR2  AOI21  OAI21  AOI22  OAI22  AO22  SDFH
========  ====  ====  =====  ====  =====  =====  =====  =====  ====  ====
bank0_0   8     1     2      3     2      2      2      2      2     4
bank1_1   8     2     0      0     1      1      2      2      2     4
bank1_2   4     2     2      1     1      2      2      2      2     4
========  ====  ====  =====  ====  =====  =====  =====  =====  ====  ====

14. Release 1.2
===============

Release 1.2 is a new layout of release 1.1's function (``final.def``
770b0faa09cf), built by ``make finish`` from the sources of the release
commit. It changes no port, register, memory, clock or mode, and ``ID``
reads 0x4D410204 as on release 1.1. What it changes for the chip is listed
below, from the views that ``make views`` builds and the whole sign-off run
of the release.

=============================  ================================================
Item                           Release 1.2 against release 1.1
=============================  ================================================
outline, pins, layers          unchanged: the floorplan places every pin from
                               the committed abstract of release 1.1, and
                               ``make views`` fails unless the abstract it
                               builds equals that one but for its first line
supply pins and grid           unchanged in pins and layers, with the grid
                               of release 1.0 drawn again on the new layout
function and registers         unchanged from release 1.1
clock insertion (Liberty)      ``clk`` 382.8 ps at SS against 395.6 ps, and
                               228.6 ps at FF against 235.7 ps; ``tick_clk``
                               209.2 ps at SS against 91.5 ps, and 130.6 ps
                               at FF against 59.5 ps
port timing (Liberty)          every arc is rebuilt from the new layout.
                               Within the budgets of section 6, the largest
                               change at a table's first point is on the
                               ``tick_clk`` scan output ``scan_out[16]``
                               (+318.6 ps at SS, in shift at 10 ns), and
                               among the ``clk`` ports on ``request_data[33]``
                               (setup +141 ps, hold -125 ps at SS)
minimum period of ``clk``      705.8 ps at SS in the Liberty view, against
                               707.6 ps
spare cells                    792 in the same 22 sets, all unused
=============================  ================================================

The ``tick_clk`` tree now crosses the block from its pin on the east edge
to the timer, whose flops the placer put at the west side of the core (x
about 20 um, y about 100 um), near the configuration unit that holds the
interval register, where release 1.1 had them by the pin (x about 208 um),
so its insertion grew. Its domain runs at 10 ns and reaches the
core only through the synchronizers, so the change shows only in the scan
ports of chain 16. A chip that balanced its ``tick_clk`` for release 1.1
must take the new insertion from the Liberty views.

15. Release 1.3
===============

Release 1.3 is the 1.5 GHz grade of release 1.2's function: ``clk`` runs at
667 ps at SS, and everything else at the boundary stays. It is a new layout
(``final.def`` bbff3760883b) from a synthesis at 667 ps, built by ``make
finish`` from the release commit, and ``ID`` reads 0x4D410204 as on
releases 1.1 and 1.2. What it changes for the chip is listed below, from
the views that ``make views`` builds and the whole sign-off run of the
release.

=============================  ================================================
Item                           Release 1.3 against release 1.2
=============================  ================================================
outline, pins, layers          unchanged: the abstract that ``make views``
                               builds equals release 1.1's but for its first
                               line
supply pins and grid           unchanged in pins and layers
function, registers, cycles    unchanged: latency, throughput, the init sweep,
                               the scanner interval and the reset lengths are
                               counted in cycles and ticks as before
``clk``                        667 ps at SS (1,500 MHz), against 714 ps. The
                               tick and shift clocks stay at 10 ns
port budgets                   unchanged in picoseconds outside the block
                               (285, 390 and 320 ps), so 361, 256 and 326 ps
                               are left inside after the 21 ps uncertainty;
                               the scan ports take half the period outside
reset inputs                   ``rst_n`` and ``tick_rst_n`` bounded to one
                               core period, 667 ps, from the pin to their
                               synchronizers
clock insertion (Liberty)      ``clk`` 356.2 ps at SS against 382.8 ps, and
                               217.5 ps at FF against 228.6 ps; ``tick_clk``
                               207.5 ps at SS against 209.2 ps, and 131.1 ps
                               at FF against 130.6 ps (longest clock tree
                               path at the first table point)
minimum period of ``clk``      658.9 ps at SS in the Liberty view, against
                               705.8 ps
port timing (Liberty)          every arc is rebuilt from the new layout
power at the workload (TT)     85.98 mW with the macros at their
                               stated 46 mW, against 83.05 mW; standard
                               cells 44.85 mW at full load and 4.93 mW at
                               idle, against 41.57 and 4.61 mW
spare cells                    792 in the same 22 sets, all unused
=============================  ================================================

A chip that balanced ``clk`` for release 1.2 must take the new insertion
from the Liberty views, 26.6 ps shorter at SS. The Liberty views hold the
block's own timing at 667 ps. A chip that runs the block at 714 ps may use
them as they are, since every arc is a delay and the block meets its own
paths with more slack at the longer period.

16. Portrait outline
====================

Release 1.4 adds a second outline of release 1.3's block for the switch's
16-port derivative, whose slot is taller than wide. The netlist, function,
ports, registers, memories, clocks, modes, port budgets in picoseconds and
``ID`` (0x4D410204) are those of release 1.3, and the chip takes either
outline. The portrait is built by ``make OUTLINE=portrait finish`` (layout
``final.def`` 7543c615391d) and its views by ``make OUTLINE=portrait views``
into ``build/portrait/handoff/``, named ``lamphuna_maa_portrait``. The cell
in every view is still ``lamphuna_maa``, so a chip holds one outline or
the other, never both.

16.1 Outline
------------

The outline is a rectangle with its origin at its lower left corner, with
the same core margin as the landscape. The die area is under the
specification's goal of 32,600 um2.

===========================  ==============================
Item                         Value
===========================  ==============================
Die                          149.04 x 218.70 um, 32,595 um2
Core                         144.720 x 214.380 um
Core margin on every edge    2.16 um
Rows and sites               794 rows of 2,680 sites
===========================  ==============================

16.2 Pin map
------------

The pins have the shape, layers and pitch of section 3.2, and each edge
holds the same pins in the same order as the landscape's. The runs of pins
stand as listed below, from the abstract of ``make OUTLINE=portrait
views``; ``lamphuna_maa_portrait.pins.tsv`` gives every pin.

====================================  =====  =====  =====  ========================
Ports                                 Edge   Layer  Pins   Stretch along the edge
====================================  =====  =====  =====  ========================
``request_*``                         west   M4     100    9.756 to 19.260 um
``replicate_*``                       west   M4     98     199.500 to 208.812 um
``lane0_*``                           south  M5     35     49.500 to 52.764 um
``lane1_*``                           south  M5     35     71.244 to 74.508 um
``lane2_*``                           south  M5     35     92.940 to 96.204 um
``lane3_*``                           south  M5     35     114.588 to 117.852 um
``reply_*``                           north  M5     48     81.516 to 86.028 um
``clk``, resets, ``scan_en``,         east   M4     24     17.052 to 19.260 um
``test_mode``, ``scan_*`` [0:7]
and [16]
``scan_*`` [8:15]                     east   M4     16     203.724 to 205.164 um
====================================  =====  =====  =====  ========================

16.3 Supply pins and drop
-------------------------

The supply pins are the top straps, 1.6 um wide on a pitch of 10.8 um for
each net, as in section 4.1. Each value below is the lower or left edge of
a strap.

=====  =====  ==========  ====================  ====================
Net    Layer  Direction   Straps                Extent
=====  =====  ==========  ====================  ====================
VDD    M9     vertical    13, x = 6.66 + 10.8k  y 2.151 to 216.549
VSS    M9     vertical    14, x = 4.06 + 10.8k  y 2.151 to 216.549
VDD    M8     horizontal  20, y = 6.66 + 10.8k  x 2.16 to 146.88
VSS    M8     horizontal  20, y = 4.06 + 10.8k  x 2.16 to 146.88
=====  =====  ==========  ====================  ====================

The 3% limit per rail is counted from these pins with ideal supplies there,
as in section 4.3, and the chip budgets the drop of its own grid to them
separately. The drop of the portrait's whole run signoff-12 is 0.65% on VDD and 0.71% on VSS (4.55 and 4.94 mV), against 1.01% and 0.94% in the landscape.

16.4 Blockages and spare cells
------------------------------

The abstract closes M1 to M7 and V1 to V7 over the whole outline but for the
0.072 um keep-out round each pin, and leaves M8 and M9 to the chip grid, as
section 3.3 gives. ``make OUTLINE=portrait views-route`` routed a parent
that holds only the portrait to all 426 pins with no router marker. The
portrait holds 32 sets of the same 36 spare cells: four sets across each
band (x 20.2, 56.4, 92.6 and 128.8 um, at y 11.3 um south and 207.4 um
north) and six in each channel, in two columns of three. No spare cell is
used.

16.5 Clocks and port timing
---------------------------

The Liberty views of the portrait give the insertion delays and periods
below, from the longest clock-tree path at the first table point, against
release 1.3's landscape views.

======================================  ==============  ==============
Item                                    Portrait        Landscape
======================================  ==============  ==============
``clk`` insertion at SS                 389.9 ps        356.2 ps
``clk`` insertion at FF                 230.9 ps        217.5 ps
``tick_clk`` insertion at SS            183.0 ps        207.5 ps
``tick_clk`` insertion at FF            113.0 ps        131.1 ps
mean ``clk`` arrival at port registers  333.7 ps (SS)   302.7 ps (SS)
minimum period of ``clk`` at SS         658.4 ps        658.9 ps
======================================  ==============  ==============

The port budgets are release 1.3's, counted from the mean clock arrival,
and every arc of the views is rebuilt from the portrait's layout.
``make OUTLINE=portrait views`` timed the eight probe ports of section 6.2
through the views and through the block at SS, TT and FF, and the largest
difference was 0.70 ps (limit 2 ps). A chip that balanced ``clk`` for the
landscape must take the portrait's insertion from its views, 33.7 ps longer
at SS.

16.6 What differs for the chip
------------------------------

The table gives what the chip sees differently in the portrait against
release 1.3's landscape.

=============================  ================================================
Item                           Portrait against the landscape
=============================  ================================================
outline                        149.04 x 218.70 um against 218.592 x 149.04 um
pins                           same edges and order; the west runs beside the
                               bands, the lanes in the middle 60% of the south
                               edge, the replies at the middle of the north
                               edge, clock, resets and scan at the east ends
                               of the bands
supply straps                  13 and 14 M9 straps, 20 and 20 M8 straps
                               (20 and 20, 13 and 14 in the landscape), on the
                               same pitch and offsets from the origin
clock insertion                section 16.5
port timing                    every arc rebuilt; budgets unchanged
power at the workload (TT)     84.97 mW with the macros at their stated 46 mW, against 85.98 mW; standard cells 43.71 mW at full load and 4.86 mW at idle, against 44.85 and 4.93 mW
spare cells                    1,152 in 32 sets, against 792 in 22
function and registers         unchanged
=============================  ================================================

17. Compact outline
===================

Release 1.5 adds a third outline of release 1.3's block for the switch's
next revision, whose slot is 205.20 um wide and 138.24 um tall. The
netlist, function, ports, registers, memories, clocks, modes, port budgets
in picoseconds and ``ID`` (0x4D410204) are those of release 1.3, and the
chip takes any one outline. The compact is built by ``make OUTLINE=compact
finish`` (layout ``final.def`` 3c827d38bcd5) and its views by ``make
OUTLINE=compact views`` into ``build/compact/handoff/``, named
``lamphuna_maa_compact``. The cell in every view is still ``lamphuna_maa``.

17.1 Outline
------------

The outline is a rectangle with its origin at its lower left corner, with
the same core margin as the landscape. The die area is under the slot's
goal of 28,400 um2.

===========================  ==============================
Item                         Value
===========================  ==============================
Die                          205.20 x 138.24 um, 28,367 um2
Core                         200.880 x 133.920 um
Core margin on every edge    2.16 um
Rows and sites               496 rows of 3,720 sites
===========================  ==============================

17.2 Pin map
------------

The pins have the shape, layers and pitch of section 3.2, and each edge
holds the same pins in the same order as the landscape's. The runs of pins
stand as listed below, from the abstract of ``make OUTLINE=compact views``;
``lamphuna_maa_compact.pins.tsv`` gives every pin.

====================================  =====  =====  =====  ========================
Ports                                 Edge   Layer  Pins   Stretch along the edge
====================================  =====  =====  =====  ========================
``request_*``                         west   M4     100    16.188 to 25.692 um
``replicate_*``                       west   M4     98     117.084 to 126.396 um
``lane0_*``                           south  M5     35     69.132 to 72.396 um
``lane1_*``                           south  M5     35     99.324 to 102.588 um
``lane2_*``                           south  M5     35     129.468 to 132.732 um
``lane3_*``                           south  M5     35     159.516 to 162.780 um
``reply_*``                           north  M5     48     109.596 to 114.108 um
``clk``, resets, ``scan_en``,         east   M4     24     23.484 to 25.692 um
``test_mode``, ``scan_*`` [0:7]
and [16]
``scan_*`` [8:15]                     east   M4     16     121.308 to 122.748 um
====================================  =====  =====  =====  ========================

17.3 Supply pins and drop
-------------------------

The supply pins are the top straps, 1.6 um wide, re-pitched to 11.16 um
for each net so that the compact core holds a whole number of pitches.
Each value below is the lower or left edge of a strap.

=====  =====  ==========  =====================  ====================
Net    Layer  Direction   Straps                 Extent
=====  =====  ==========  =====================  ====================
VDD    M9     vertical    18, x = 9.54 + 11.16k  y 2.151 to 136.089
VSS    M9     vertical    18, x = 6.94 + 11.16k  y 2.151 to 136.089
VDD    M8     horizontal  12, y = 9.54 + 11.16k  x 2.16 to 203.04
VSS    M8     horizontal  12, y = 6.94 + 11.16k  x 2.16 to 203.04
=====  =====  ==========  =====================  ====================

The 3% limit per rail is counted from these pins with ideal supplies there,
as in section 4.3, and the chip budgets the drop of its own grid to them
separately. The drop of the compact's whole run signoff-14 is 0.96% on VDD and 0.83% on VSS (6.69
and 5.80 mV), against 1.01% and 0.94% in the landscape.

17.4 Blockages and spare cells
------------------------------

The abstract closes M1 to M7 and V1 to V7 over the whole outline but for the
0.072 um keep-out round each pin, and leaves M8 and M9 to the chip grid, as
section 3.3 gives. ``make OUTLINE=compact views-route`` routed a parent that
holds only the compact to all 426 pins with no router marker. The compact
holds 22 sets of the same 36 spare cells: five sets across each band (at
y 14.5 um south and 126.0 um north) and three up each channel. No spare
cell is used.

17.5 Clocks and port timing
---------------------------

The Liberty views of the compact give the insertion delays and periods
below, from the longest clock-tree path at the first table point, against
release 1.3's landscape views.

======================================  ==============  ==============
Item                                    Compact         Landscape
======================================  ==============  ==============
``clk`` insertion at SS                 388.2 ps        356.2 ps
``clk`` insertion at FF                 230.3 ps        217.5 ps
``tick_clk`` insertion at SS            225.1 ps        207.5 ps
``tick_clk`` insertion at FF            138.2 ps        131.1 ps
mean ``clk`` arrival at port registers  338.1 ps (SS)   302.7 ps (SS)
minimum period of ``clk`` at SS         656.0 ps        658.9 ps
======================================  ==============  ==============

The minimum period in the views is that of the functional mode. The shift
mode's longest scan link in the compact needs 703.7 ps, which the 10 ns
shift clock covers, and before release 1.5 the views took the larger of the
two modes, which for the landscape and portrait was the functional one.
The port budgets are release 1.3's, counted from the mean clock arrival, and
every arc of the views is rebuilt from the compact's layout. ``make
OUTLINE=compact views`` timed the eight probe ports of section 6.2 through
the views and through the block at SS, TT and FF, and the largest
difference was 0.79 ps (limit 2 ps). A chip that balanced ``clk`` for the
landscape must take the compact's insertion from its views, 32.0 ps longer
at SS.

17.6 What differs for the chip
------------------------------

The table gives what the chip sees differently in the compact against
release 1.3's landscape.

=============================  ================================================
Item                           Compact against the landscape
=============================  ================================================
outline                        205.20 x 138.24 um against 218.592 x 149.04 um,
                               4,212 um2 (12.9%) less die area
pins                           same edges and order; the west runs 10.8 um
                               closer together in the shorter bands, the lanes
                               in the middle 60% of the south edge, the
                               replies at the middle of the north edge, clock,
                               resets and scan at the east ends of the bands
supply straps                  18 M9 and 12 M8 straps of each net on
                               11.16 um (20 and 20, 13 and 14 on 10.8 um in
                               the landscape)
clock insertion                section 17.5
port timing                    every arc rebuilt; budgets unchanged
power at the workload (TT)     85.39 mW with the macros at their stated 46 mW, against 85.98 mW; standard cells 44.18 mW at full load and 4.73 mW at idle, against 44.85 and 4.93 mW
spare cells                    792 in 22 sets, as in the landscape
function and registers         unchanged
=============================  ================================================
