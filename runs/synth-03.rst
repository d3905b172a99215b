.. ============================================================================
.. synth-03.rst : trial synthesis at 4 banks
.. ============================================================================

=====================================
synth-03: Trial Synthesis at 4 Banks
=====================================

1. Run
======

``make synth`` was run on the RTL of commit 818efba with ``BANKS`` set to 4
and nothing else changed, with the same script, constraints and thread count
as synth-02. It took 47 seconds. The tool reports its own steps as proved
(PROOF-001). The figures come from ``cells.txt`` of each build and from the
tool's estimate.

2. Figures
==========

The 8-bank column is the netlist of the RTL as frozen at 8 banks (commit
671d763), on which signoff-03 ran. The two sizes compare as follows.

==============================  ==========  ==========  ==========
Figure                          Plan        8 banks     synth-03
==============================  ==========  ==========  ==========
standard cells                  78,000      119,777     64,525
flip-flops                      -           31,820      17,232
flip-flops with async reset     -           1,953       1,285
gated flip-flops                90% min     94.9%       94.1%
clock gates                     -           157         93
SLVT share                      35% max     3.7%        3.4%
standard-cell area (um2)        -           18,761      10,185
estimated miss of 714 ps        -           2 ps        met, 1 ps
==============================  ==========  ==========  ==========

The count at 4 banks lies 13,475 below the plan and the count at 8 banks
41,777 above it, so 4 is the size nearest the plan. The latest path in the
estimate is the lane port's ready register:

::

    the clock of 714 ps is met with 1 ps to spare, by an estimate of the
    layout (wires, clock tree, buffers at the ports)
    the latest path runs from lanes[3].port.fifo_occupied to
    lanes[3].port.lane_ready

3. Decision
===========

``BANKS`` is set to 4 in the RTL, and the RTL freeze moves to that commit.
At 4 banks the macro set of a row was chosen by its top row bit in this run.
The changes that the 4-bank plan asks for (set by the low row bit, the relief
slot behind an open, the scanner interval bound) follow as RTL changes with
their own reasons.

4. Not checked
==============

The netlist was not proved equal to the RTL, simulated or laid out.
