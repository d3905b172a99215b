.. ============================================================================
.. integration.rst : hard macro datasheet for chip integration
.. ============================================================================

=================================
Lamphuna-MAA Integration Notes
=================================

1. Design
=========

``lamphuna_maa`` is handed to chip integration as one hard macro on ASAP7. It
is clocked by ``clk`` (714 ps) and ``tick_clk`` (10 ns), runs in the modes
``func`` and ``shift``, and holds 25 SRAM macros. Its function and ports are
given in the Lamphuna-MAA Block Specification and in Lamphuna-MAA Port and
Register Behaviour.

The block is being resized from 8 banks to 4, and the 4-bank layout has not
been routed yet. Every figure below that comes from a layout is marked
``8-bank:`` and is taken from the last routed 8-bank layout (``final.def``
with content hash be2327c86410, the layout of run signoff-03). These figures
only show what each view and table holds, and they are to be replaced from
the 4-bank layout by the commands of section 12. Figures without the mark
come from the specification and hold at either size.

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
it. The ``shift`` view has no arc that the ``func`` view lacks (8-bank: 0 arcs
added, 2 arcs of ``rst_n`` and ``tick_rst_n`` in ``func`` only).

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
figures are given below.

===========================  ==============================
Item                         Value
===========================  ==============================
Die                          8-bank: 267.84 x 179.28 um
Core                         8-bank: 263.52 x 174.96 um
Core margin on every edge    2.16 um
===========================  ==============================

3.2 Pin map
-----------

Every signal pin is a 0.024 um wide rectangle that reaches 0.084 um into the
outline from its edge. Pins on the west and east edges are on M4, pins on the
north and south edges on M5, on a pitch of 0.096 um (two tracks) within a
group. Positions count along the edge from the south or west corner. The
groups are listed below, and ``lamphuna_maa.pins.tsv`` gives every pin.

====================================  =====  =====  =====  ============================
Ports                                 Edge   Layer  Pins   Stretch along the edge
====================================  =====  =====  =====  ============================
``request_*``                         west   M4     100    8-bank: 16.524 to 48.396 um
``replicate_*``                       west   M4     98     8-bank: 139.500 to 161.676 um
``lane0_*``                           south  M5     35     8-bank: 91.116 to 94.380 um
``lane1_*``                           south  M5     35     8-bank: 114.924 to 118.188 um
``lane2_*``                           south  M5     35     8-bank: 135.084 to 138.348 um
``lane3_*``                           south  M5     35     8-bank: 173.484 to 176.748 um
``reply_*``                           north  M5     48     8-bank: 129.612 to 134.124 um
``clk``, resets, ``scan_en``,         east   M4     24     8-bank: 46.188 to 48.396 um
``test_mode``, ``scan_*`` [0:7]
and [16]
``scan_*`` [8:15]                     east   M4     16     8-bank: 145.740 to 147.180 um
====================================  =====  =====  =====  ============================

3.3 Obstructions
----------------

The block routes its signals on M1 to M7 and its supply straps on M8 and M9.
The LEF therefore closes M1 to M7 and the cuts V1 to V7 over the whole
outline. On M4 and M5 the closed area leaves a keep-out of 0.072 um around
each pin, the spacing of both layers to a wide shape, because the router
takes an obstruction as wide. The chip router then reaches a pin along its
layer from outside the outline. ``make views-route`` routes a parent that
holds only the block from its edges to every pin and fails on any router
marker (8-bank: 426 nets, 0 markers). With a keep-out of 0.04 um the same
parent left 8-bank: 112 markers at the pins. M8 and M9 carry no
obstruction, since they hold only the supply pins, and are left to the chip
grid. With chip signals on M1 to M7, as the technology set-up has them, no
chip signal can cross the block, and feedthroughs must go around it.

4. Power
========

4.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's top straps, 1.6 um wide
on a pitch of 10.8 um for each net. The straps are listed below, with
positions from the block's origin.

=====  =====  ==========  ============================  ============================
Net    Layer  Direction   Straps                        Extent
=====  =====  ==========  ============================  ============================
VDD    M9     vertical    8-bank: 24, x = 6.66 + 10.8k  8-bank: y 2.151 to 177.129
VSS    M9     vertical    8-bank: 25, x = 4.06 + 10.8k  8-bank: y 2.151 to 177.129
VDD    M8     horizontal  8-bank: 16, y = 6.66 + 10.8k  8-bank: x 2.16 to 265.68
VSS    M8     horizontal  8-bank: 16, y = 4.06 + 10.8k  8-bank: x 2.16 to 265.68
=====  =====  ==========  ============================  ============================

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
is shared between the block and the chip, since their drops add. The
figures are listed below.

=====  ======================  ======================  =======================
Net    Drop in the block       Share of the 3% limit   Left for the chip grid
=====  ======================  ======================  =======================
VDD    8-bank: 1.13%, 7.9 mV   8-bank: 38%             8-bank: 1.87%, 13.1 mV
VSS    8-bank: 1.22%, 8.5 mV   8-bank: 41%             8-bank: 1.78%, 12.5 mV
=====  ======================  ======================  =======================

The worst point is at the east end of the macro field (8-bank: beside the
NACK macro of bank 7). At that power the block draws 8-bank: 91.8 mW, of
which 8-bank: 46.0 mW are the macros' stated power (an estimate).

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
``clk`` mean arrival, all registers       8-bank: 382.2    8-bank: 289.8    8-bank: 236.7
``clk`` mean arrival, port registers      8-bank: 403.3    8-bank: 303.8    8-bank: 246.9
``clk`` skew of the port registers        8-bank: 18.3     8-bank: 11.5     8-bank: 10.7
``clk`` clock tree path, shortest         8-bank: 340.1    8-bank: 256.5    8-bank: 208.7
``clk`` clock tree path, longest          8-bank: 491.9    8-bank: 364.3    8-bank: 291.4
``tick_clk`` mean arrival, all registers  8-bank: 87.7     8-bank: 68.5     8-bank: 57.6
``tick_clk`` clock tree path              8-bank: 81.3     8-bank: 63.4     8-bank: 53.2
                                          to 94.2          to 73.6          to 62.0
========================================  ===============  ===============  ===============

All figures are in ps, at a clock pin slew of 0 ps. The longest ``clk`` path
ends at an SRAM clock pin. The shortest paths include the early derate and
the longest the late derate.

5.2 Balancing
-------------

The chip must deliver ``clk`` to the block's pin earlier than to the chip
registers that exchange data with the block, by the block's mean arrival
(8-bank: 382 ps at SS). The block's tree is built from LVT buffers
(``BUFx4`` to ``BUFx16f``), and the chip's tree to those registers should use
the same flavour so that the two track over the corners. A tree builder
that reads the clock tree arcs of a macro can balance against the views
directly. ``tick_clk`` is asynchronous to ``clk`` inside the block and needs
no balance against it. The scan ports on ``tick_clk`` (``scan_in[16]`` and
``scan_out[16]``) are timed against its mean arrival (8-bank: 88 ps at SS).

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
asynchronous, bounded to 714 ps from the pin to the reset synchronizers and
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
``tick_clk``.

==============  =====  =========  ==============  ==============  ==============  ==============  ==============  ==============
Port            Edge   Check      SS view         SS block        TT view         TT block        FF view         FF block
==============  =====  =========  ==============  ==============  ==============  ==============  ==============  ==============
request_valid   west   setup      8-bank: -146.2  8-bank: -146.2  8-bank: -131.6  8-bank: -131.6  8-bank: -120.1  8-bank: -120.1
request_valid   west   hold       8-bank: 265.6   8-bank: 265.6   8-bank: 212.8   8-bank: 212.8   8-bank: 184.8   8-bank: 184.8
request_ready   west   max delay  8-bank: 677.6   8-bank: 677.1   8-bank: 497.3   8-bank: 496.9   8-bank: 396.0   8-bank: 395.4
request_ready   west   min delay  8-bank: 583.6   8-bank: 583.6   8-bank: 431.3   8-bank: 431.6   8-bank: 342.9   8-bank: 343.1
lane0_data[32]  south  setup      8-bank: -172.1  8-bank: -172.1  8-bank: -153.3  8-bank: -153.3  8-bank: -132.5  8-bank: -132.5
lane0_data[32]  south  hold       8-bank: 273.2   8-bank: 273.2   8-bank: 220.8   8-bank: 220.8   8-bank: 190.7   8-bank: 190.7
lane3_ready     south  max delay  8-bank: 553.1   8-bank: 552.4   8-bank: 409.1   8-bank: 409.0   8-bank: 328.3   8-bank: 327.9
lane3_ready     south  min delay  8-bank: 473.2   8-bank: 473.4   8-bank: 355.2   8-bank: 355.4   8-bank: 286.4   8-bank: 286.7
reply_ready     north  setup      8-bank: -85.8   8-bank: -85.8   8-bank: -81.4   8-bank: -81.4   8-bank: -73.0   8-bank: -73.0
reply_ready     north  hold       8-bank: 304.8   8-bank: 304.8   8-bank: 235.0   8-bank: 235.0   8-bank: 195.5   8-bank: 195.5
reply_data[45]  north  max delay  8-bank: 559.6   8-bank: 558.9   8-bank: 409.5   8-bank: 409.2   8-bank: 325.2   8-bank: 324.8
reply_data[45]  north  min delay  8-bank: 476.0   8-bank: 476.2   8-bank: 352.5   8-bank: 352.6   8-bank: 281.2   8-bank: 281.3
scan_in[0]      east   setup      8-bank: -146.3  8-bank: -146.3  8-bank: -134.7  8-bank: -134.7  8-bank: -124.3  8-bank: -124.3
scan_in[0]      east   hold       8-bank: 250.4   8-bank: 250.4   8-bank: 209.5   8-bank: 209.5   8-bank: 185.2   8-bank: 185.2
scan_out[16]    east   max delay  8-bank: 342.1   8-bank: 341.8   8-bank: 239.7   8-bank: 239.6   8-bank: 182.3   8-bank: 182.2
scan_out[16]    east   min delay  8-bank: 291.5   8-bank: 291.7   8-bank: 206.7   8-bank: 206.7   8-bank: 157.0   8-bank: 157.0
==============  =====  =========  ==============  ==============  ==============  ==============  ==============  ==============

All figures are in ps. The inputs agree exactly. The outputs differ by up to
8-bank: 0.7 ps, always in the safe direction, because the views' delay tables
have few load points around the 4 fF load. ``make
views-compare`` fails when a difference exceeds 2 ps.

6.3 Loads and drivers
---------------------

The block was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and a
load of 4 fF on every output. Every switching port has a buffer of its own
inside the block. The pin capacitances of the SS view are listed below.

===============================  =============================
Ports                            Capacitance at SS
===============================  =============================
data and handshake inputs        8-bank: 0.67 to 2.88 fF
``request_data[29]``             8-bank: 16.86 fF
``clk``, ``tick_clk``            8-bank: 3.85 fF, 3.39 fF
``rst_n``, ``tick_rst_n``        8-bank: 3.71 fF, 0.72 fF
``scan_en``, ``test_mode``       8-bank: 3.50 fF, 11.03 fF
outputs, own pin                 8-bank: 0.19 to 3.97 fF
===============================  =============================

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
of 256 cycles at 4 banks (128 at 8). No port is ready, and no output is
valid, while ``rst_n`` is low or the sweep runs. A timer reset alone touches
no port and no context. The core time holds until the timer counts again.

7.2 Modes
---------

The block has two modes, set by the pins below, and is timed in these two
only.

=========  =========  ===========  =====================  =====================
Mode       ``clk``    ``scan_en``  ``test_mode``          ``rst_n``,
                                                          ``tick_rst_n``
=========  =========  ===========  =====================  =====================
func       714 ps     0            0                      free
shift      10 ns      1            1                      held at 1
=========  =========  ===========  =====================  =====================

With ``test_mode`` at 1 the reset pins bypass their synchronizers and reach
every asynchronous pin directly. That path is timed in neither mode, and
reads 720 ps at SS from ``rst_n`` to the farthest pin (layout of commit
fa57e34, 8 banks). A tester must allow that time between a reset release in
test mode and the first capture.

8. Scan
=======

Scan is mux-D with 17 chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` high and both resets held at 1. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 hold the ``clk`` flops and
are shifted by ``clk``, and chain 16 holds the timer's flops and is shifted
by ``tick_clk``. The chains are listed below.

========  ============  =====================  ==================  ================
Chains    Clock         Flops a chain          Pins on the east    Inverts
                                               edge
========  ============  =====================  ==================  ================
0 to 7    ``clk``       8-bank: 1,864 or       beside the south    8-bank: those of
                        1,865                  band                odd length
8 to 15   ``clk``       8-bank: 1,864 or       beside the north    8-bank: those of
                        1,865                  band                odd length
16        ``tick_clk``  8-bank: 33             beside the south    8-bank: yes
                                               band
========  ============  =====================  ==================  ================

Every scan flop captures the inverse of its scan input, so a chain of odd
length inverts. A load takes as many cycles as the longest chain (8-bank:
1,865, or 18.65 us at 10 ns). The 1,681 flops with an asynchronous reset
(8-bank count), the synchronizers' first stages and the reset synchronizers
are in no chain. ``build/flow/scan_chains.tsv`` lists every chain in shift order.

9. Idle power
=============

With no traffic and no open context only the timer, the synchronizers, the
input port registers of the request and lane ports and the clock gate
enables are clocked. Every other register sits behind a clock gate (8-bank:
94.9% of the flops), whose test enable is ``scan_en``. The figures below are
those of the standard cells at the typical corner, with the testbench's
workload and an idle window of the same length.

==================  ====================  ====================
Item                Full load             Idle
==================  ====================  ====================
Standard cells      8-bank: 50.2 mW       8-bank: 6.8 mW
Idle share                                8-bank: 13.6% (limit 15%)
==================  ====================  ====================

The SRAM macros' power is left out of the share. The kit's views declare
about 7.7 mW for each 1R1W macro whatever its activity (8-bank: 161.7 mW of
macros at full load and 161.5 mW idle), so that figure measures neither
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

No port's path passes through a macro, so the port arcs of the views do not
rest on them.

11. Known limitations
=====================

The known limitations at hand-off are listed below.

==============================================  ================================================
Limitation                                      Figure
==============================================  ================================================
Figures of this document are of the 8-bank      4-bank layout not yet routed or signed off
layout
Test-mode reset bypass untimed                  720 ps from ``rst_n`` at SS (commit fa57e34)
SRAM timing and power are estimates             typical views, 10% derate, 2 and 1.5 mW
SPEF files of the three corners are one         one process corner in the kit's rules
extraction
Views' output delays rest on a derate scaling   0.95 and 1.05, within 8-bank: 0.7 ps of the
                                                block
``scan_en`` and ``test_mode`` have no arcs      held in both modes
One input with a long wire to its buffer        ``request_data[29]``, 8-bank: 16.86 fF
No chip signal can cross the block              M1 to M7 closed, M8 and M9 supply only
Scanner interval at 4 banks                     above 128 ticks a timeout can be missed by up
                                                to one wrap of the time (Lamphuna-MAA Block
                                                Specification, section 6.3)
Throughput at 4 banks                           about three records per cycle, against four
                                                at 8 banks
==============================================  ================================================

12. Sources of the figures
==========================

Each layout figure above is regenerated from the routed layout by the
commands below, run from the repository's root after ``make finish``.

==========================================  ===================================================
Figures                                     Command and file
==========================================  ===================================================
routing to the pins                         ``make views-route``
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
idle share, cell power                      ``make own-power``
gated flops                                 ``make own-gating``
chain lengths                               ``build/flow/scan_chains.tsv``
==========================================  ===================================================
