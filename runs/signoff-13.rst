.. ============================================================================
.. signoff-13.rst : release 1.4 release runs, both outlines
.. ============================================================================

=================================================
signoff-13: release 1.4, release runs
=================================================

1. Run
======

A clean clone of commit 5491a46, the release commit, was made beside the
project checkout with its build folder linked to an empty folder. The
commit adds the records of signoff-12 to the sources, whose build inputs
differ from signoff-12's commit f5dbe22 only in the make rules that run the
two outlines side by side. ``make signoff SIGNOFF_FLAGS="--release -j 4"``
synthesized the RTL, ran both outlines side by side to ``final.def``
bbff3760883b (landscape) and 7543c615391d (portrait), the same layouts to
the byte, built the views of each (both abstracts equal to the committed
ones), ran the sign-off command with the release bars for each
configuration and then the own checks. ``.ci/run`` ran beside it with an
empty HOME on another clean clone of the same commit, passed in 24.5
minutes and rebuilt both layouts to the byte.

::

    landscape (signoff/lamphuna_maa.toml)
    PASS  slack        42 of 42 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 3325 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 30 passed; not applicable: frozen, antenna, levels, faults

    portrait (signoff/lamphuna_maa_portrait.toml)
    PASS  slack        42 of 42 items passed, 1509 s
    PASS  mutants      2 of 2 items passed, 3463 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_portrait: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives ``release`` true and an empty list of checks not run. The
record check compared 21 figures of each configuration with its rows of
``runs/signoff.csv`` from signoff-12 and found every one within its bound.
The figures equal those of signoff-12: setup +10.7 and +8.2 ps at func SS,
hold +7.2 and +5.3 ps at FF in both modes, port register skew 18.7 and
17.0 ps, 85.98 and 84.97 mW at the workload, 1.01% and 0.71% worst drop,
coverage 99.76% of lines and 96.99% of branches, and 28 of 30 and 19 of 20
mutants caught, with the same three survivors, for the landscape and the
portrait.

2. Own checks
=============

The own checks ran after each sign-off run on the same build and gave the
figures of signoff-12 to the digit for both outlines: all 13 rows with a
limit pass, and the rows of leakage (49.79 and 60.43 uW) and idle power
(4.931 and 4.855 mW) report without a limit. The whole target took 82
minutes.

3. Not checked in full
======================

As in signoff-12: the DRC deck on the 66 windows that the command samples,
with the stock markers of 17 rules unjudged, the clock trunks' nets held to
the LEF's spacing, LVS by tracing metal to the cells' pins, and the SRAMs'
timing and power from their typical-only views and stated power.
