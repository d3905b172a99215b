.. ============================================================================
.. signoff-05.rst : whole sign-off run with the new stage margins
.. ============================================================================

==================================================
signoff-05: whole run with the new stage margins
==================================================

1. Run
======

The drift of signoff-04 set the stage setup margins to 40 ps at placement,
15 ps after the clock tree and 5 ps at global route (the correlation
document, section 4). A clean clone with an empty build folder first ran
``make finish views`` on the commit with the new margins (34bf13e), which
took 13 minutes. The Liberty views that it built differ from the committed
ones, so they were committed (1bfd2eb) and pulled into the clone. ``make
signoff SIGNOFF_FLAGS="--record -j 4"`` then ran in the same clone. Its
stages before the sign-off command were found up to date, since their inputs
had not changed, and it ran the sign-off command in both modes at SS, TT and
FF and the own checks in 70 minutes. The run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own checks: 10 passed, 0 failed, 0 without a limit

As in signoff-04 the clone lay outside the folder of the locked limits, so
the lock check was run on its own in the repository and passed, 2 of 2
items.

2. Before and after
===================

The margins moved the layout (``final.def`` d13053f7cba9 against
5a6f86c1ab1f). The two runs compare as follows.

================================  ======================  ======================
Figure                            signoff-04              signoff-05
================================  ======================  ======================
margins: place, tree, route       30, 20, 10 ps           40, 15, 5 ps
flow slack after routing          +11.3 ps                +14.6 ps
setup slack, func SS              +17.4 ps                +18.3 ps
hold slack, FF                    +10.2 ps                +10.0 ps
port register skew, SS            23.0 ps                 14.3 ps
port register skew (own)          23.1 ps                 14.0 ps
clock pin slew, TT                34.2 ps                 28.6 ps
placed cells without fill         79,242                  80,094
standard-cell area                12,684 um2              12,769 um2
power at the workload             82.4 mW                 83.6 mW
static drop, worst rail           0.98% (VDD)             0.99% (VDD)
router violations, DRC            0, 0                    0, 0
coverage, lines and branches      99.8%, 97.0%            99.8%, 97.0%
mutants, all and control          28/30, 19/20            28/30, 19/20
SLVT share (own)                  7.5%                    5.8%
idle power share (own)            11.4%                   10.9%
gated flops (own)                 94.1%                   94.1%
capacitance error (own)           9.0% (M2)               9.5% (M2)
global-route drift (own)          3.5 ps                  7.4 ps
clock-tree slew, SS (own)         64.2 ps                 61.3 ps
================================  ======================  ======================

Power and drop hold the macros' stated 46.0 mW, and paths through the SRAMs
are timed on their typical-only views, so these figures are estimates. The
DRC deck ran on 66 of the die's 330 windows, and its 63,054 markers lie in
the 17 rules that stock blocks break too.

3. Notes
========

The larger placement margin left more slack for the tree, which then needed
fewer repairs, and the port registers' skew fell by a third. The drift of
this run is within the new margins after the clock tree and at global route
(the correlation document, section 4.3), so the margins stay. The three
surviving mutants are those of signoff-04.

4. Release run
==============

``signoff run signoff/lamphuna_maa.toml --release -j 4`` ran afterwards in
the same clone on the same layout, in 55 minutes. It found nothing open:

.. code-block:: text

   SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check compared the run's 21 figures with ``runs/signoff.csv`` of
signoff-05 and passed. Lock was not applicable there for the reason above.
