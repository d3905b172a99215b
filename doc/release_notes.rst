.. ============================================================================
.. release_notes.rst : release 1.0 of the block
.. ============================================================================

================================
Lamphuna-MAA Release 1.0 Notes
================================

1. Release
==========

Release 1.0 of ``lamphuna_maa`` is commit e2fda4b. The block is one flat
level on ASAP7 with 4 banks and 25 SRAM macros, clocked at 714 ps. It was
signed off by the whole run signoff-06 (``runs/signoff-06.rst``), made by
``make signoff`` from a clean clone of that commit beside the project
checkout, with an empty build folder. The run gave SIGNOFF PASS with the
lock check passed in it, and every own check passed. ``signoff run
--release`` on the same layout then gave SIGNOFF PASS with nothing open. The
layout is ``final.def`` with content hash 359bf40afb02.

2. Figures
==========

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

3. Changes since signoff-05
===========================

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

4. Hand-off files
=================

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

5. Rebuilding the views
=======================

Every view is rebuilt from the committed files alone, with the installed
tools that ``tools/README.rst`` names and the ``signoff`` command, as follows.

=====================================  ============================================
Command                                Result
=====================================  ============================================
``make synth``                         netlist at the slow corner
``make finish``                        floorplan to the routed and repaired
                                       block, ``build/flow/final.def`` and the
                                       merged GDS
``make views``                         every file of section 4 in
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

6. What was run
===============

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

7. Known limitations
====================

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
Throughput spread beyond the coalescer          3.0 records per cycle (2.8 at the shortest
                                                scanner interval) when no records merge
==============================================  ================================================

The integration notes (section 11) list the limitations that concern the
chip: ports without arcs, the ``test_mode`` pin, the closed routing layers
and the scanner's overrun.
