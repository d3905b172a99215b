.. ============================================================================
.. place-01.rst : first placement of the designed floorplan
.. ============================================================================

=====================================
Run place-01: Placement
=====================================

1. Run
======

``make place`` took the synthesized netlist through the floorplan, the power
grid and placement on 8 threads. The placement stage ran timing-driven and
routability-driven global placement at a target density of 0.62, stitched the
scan chains by location, repaired slew, capacitance and fanout, legalized,
repaired setup and improved the placement. Timing was read at SS (0.63 V,
100 C) with the functional SDC, ideal clocks and placement parasitics. A
global route, which is not kept, gave the congestion. The placement stage
took about 80 s. The early sign-off run on the placed DEF passed its lock,
tap, SDC, constraint and exception checks.

The placed block is shown below, with the macro field across the middle and
the pins on their edges.

.. image:: ../doc/layout.png
   :width: 600

The final figures of the run are listed below.

=================================  =======================================
Item                               Value
=================================  =======================================
Netlist                            118,801 instances, 30,848 flip-flops
Core                               258.336 x 172.800 um
Utilization at floorplan           61.98%
Utilization after placement        64.0%
WNS (clk)                          +25.7 ps
TNS                                0
Global route overflow              0 (usage 21.8%)
Tightest gcell                     120% of detailed-route capacity,
                                   at (58.1, 111.7) um
Scan chains                        16 of 1,820 or 1,821 flops, chain 16 empty
Static drop, estimate              1.22% on VDD, 1.61% on VSS
=================================  =======================================

The drop was estimated on the placed grid with the macro powers of the
specification (2 mW a 1R1W macro, 1.5 mW a single-port macro), an input
activity of 0.1 and the supply fed over the M8 and M9 straps, 56.9 mW in
all. It is an estimate only, since the activity is not that of the workload.

2. Worst paths
==============

The worst setup path runs inside the reply arbiter, from its round-robin
pointer through the choice among nine sources to the reply data register:

::

    Startpoint: reply_arbiter.priority_index[3]$_DFFE_PP0P_
    Endpoint: reply_arbiter.arbiter_data[42]$_DFFE_PP_
        625.0   data arrival time
        650.7   data required time
         25.7   slack (MET)

The next paths end at the chip and write enables of the context data macros
(25.9 to 30.9 ps), and the recovery checks of the asynchronous resets keep
145.6 ps or more.

3. Cause and fix
================

The first placement of the first netlist (118,317 instances) failed at 10,653
endpoints with a WNS of -170.9 ps and a TNS of -1,286 ns. Of those endpoints
9,752 were coalescer entries, on paths from the crossbar's broadcast register
through the lane choice, the match against the eight entries and the merge:
31 stages, with about 50 ps in wires and 70 ps in four buffers over one long
run. The path was bound by its logic, not by the placement, and the next
netlist registers the chosen record ahead of the match
(``staged_record``). The bank pipelines (-140 ps, a 64-bit count of the
ACK mask in one stage), the reply arbiter (-163 ps) and the configuration
counters (-51 ps) were also missed in that netlist and are met in this one.

The same run missed five scan outputs by up to 66.6 ps in functional mode.
The chains then ran in strips from west to east, so the chain of the
westmost strip ended 220 um from its ``scan_out`` pin on the east edge, with
an unbuffered last run of 134 ps. The chains now run in bands from south to
north, west along the lower half of a band and back east along the upper
half, and the scan pins of the northern bands stand beside the north band.
Both ends of every chain then lie within 21 um of the east core edge.

The results before and after are compared below.

=================================  ===============  ===============
Item                               First run        This run
=================================  ===============  ===============
WNS (clk)                          -170.9 ps        +25.7 ps
TNS                                -1,286 ns        0
Failing endpoints                  10,653           0
Worst ``scan_out`` slack           -66.6 ps         +118.0 ps
Utilization after placement        64.6%            64.0%
=================================  ===============  ===============

4. Open items
=============

The following were not met or not checked in this run:

* Chain 16 is empty, so the floorplan check fails. The timer's ``tick_clk``
  flops have an asynchronous reset, and no such flop has a scan twin. Of the
  30,848 flops, 29,134 are in chains, 21 synchronizer flops stay plain by
  rule, and 1,693 more stay out because of their asynchronous reset.
* Four clock gate outputs (``banks[4..7].pipeline.replicate_gate``) break
  the 320 ps slew limit by 14 ps before the clock tree is built.
* Of the sign-off command only the early run was made, which judges no
  slack, routing or power.
* The tightest gcell sits in the pocket between bank 1's NACK macro and the
  context macro above it, and 1.0% of the die lies above the detailed-route
  capacity. Detailed routing has not been tried.
* Hold, the fast and typical corners and the shift mode were not timed.
* The netlist holds 118,801 instances, above the 110,000 that the sign-off
  command fits on one level of this machine.
