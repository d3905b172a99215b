.. ============================================================================
.. route-02.rst : first routed layouts at 4 banks
.. ============================================================================

=================================================
route-02: First Routed Layouts at 4 Banks
=================================================

1. Runs
=======

Three runs of ``make finish`` on 8 threads took the 4-bank netlist from the
floorplan to the repaired, routed and streamed block, each in about nine
minutes. Run A is the floorplan of commit 723b0d5 with the RTL of commit
161fdbc (65,059 cells), before the clock-path transition limit and the scan
multiplexers. Run B is commit eee1a31, which adds both, and sized the outline
at 62%. Run C is commit 0ff3f27, which fixes that outline. Runs B and C gave
the same figures, and run C's layout (``final.def`` 5a6f86c1ab1f) is the one
that a clean clone rebuilt for signoff-04, byte for byte. The floorplan itself
was chosen at global route before these runs, as the floorplan document
gives in its section on placement and global route.

2. Figures
==========

Timing is that of the flow at SS with its own parasitics of each stage. The
runs compare as follows.

==============================  ==============  ==============
Figure                          Run A           Run C
==============================  ==============  ==============
setup after placement           +56.5 ps        +50.2 ps
hold after placement (ideal)    -12.2 ps        -4.9 ps
setup after the tree            +21.2 ps        +25.3 ps
setup at global route           +14.6 ps        +13.9 ps
setup after routing             +10.5 ps        +11.3 ps
hold after routing              +9.0 ps         +10.4 ps
router violations               0               0
worst tree net after sizing     not bounded     71.1 ps (aim 60)
flops on the chains             15,951          17,265
instances without fill          -               83,813
standard-cell and macro area    20,336 um2      20,303 um2
==============================  ==============  ==============

Run C holds 76,435 fill cells, 4,546 taps, 852 clock buffers, 11,040 repair
buffers and inverters and 1,264 scan multiplexers. Without the taps the block
has 79,267 instances, against the planned 78,000.

3. Partial sign-off on run A
============================

``signoff run --only timing,layout,logic -j 4`` ran on run A's layout while
the scan and clock changes were made. Its 19 checks passed in 30 minutes,
among them slack (setup +18.8 ps, hold +8.7 ps), electrical, clocks,
crossings, equivalence, the RTL proof, the grid and the drop analysis:

::

    SIGNOFF PARTIAL lamphuna_maa (not signed off): 19 passed; not applicable:
    frozen, antenna; not run: lock, design, bench, coverage, mutants,
    gatesim, drc, lvs, rebuilt, levels, goals, faults, record

4. Not checked
==============

Run A was not checked for DRC or LVS, and its own checks were not run. The
whole sign-off run on run C's layout is signoff-04.
