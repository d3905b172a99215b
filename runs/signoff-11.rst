.. ============================================================================
.. signoff-11.rst : release 1.3 release run
.. ============================================================================

==========================================
signoff-11: release 1.3, release run
==========================================

1. Run
======

A clean clone of commit 11bc5bc, the release commit, was made beside the
project checkout with its build folder linked to an empty folder. The
commit adds the records of signoff-10 to the sources of 58169f9. ``make
signoff SIGNOFF_FLAGS="--release -j 4"`` synthesized the RTL, ran the flow
to ``final.def`` bbff3760883b, the same layout to the byte, built the views
(abstract equal to release 1.1's), ran the sign-off command with the
release bars and then the own checks. ``.ci/run`` ran beside it with an
empty HOME on another clean clone of the same commit, passed in 18.2
minutes and rebuilt the same ``final.def``.

::

    PASS  slack        42 of 42 items passed, 718 s
    PASS  bench        16 of 16 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 2998 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release`` true and an empty list of checks not run. The
record check compared 21 figures with ``runs/signoff.csv`` of signoff-10
and found every one within its bound. The figures equal those of
signoff-10: setup +10.7 ps at func SS, hold +7.2 ps at FF in both modes,
port register skew 18.7 ps, 85.98 mW at the workload, 1.01% drop on VDD,
coverage 99.76% of lines and 96.99% of branches, and 28 of 30 and 19 of 20
mutants caught, with the same three survivors.

2. Own checks
=============

The own checks ran after the sign-off command on the same build and gave
the figures of signoff-10 to the digit: all 13 rows with a limit pass, and
the rows of leakage (49.79 uW) and idle power (4.931 mW) report without a
limit. The whole target took 71 minutes.

3. Not checked in full
======================

As in signoff-10: the DRC deck on the 66 windows that the command samples,
with the stock markers of 17 rules unjudged, the clock trunks' nets held to
the LEF's spacing, LVS by tracing metal to the cells' pins, and the SRAMs'
timing and power from their typical-only views and stated power.
