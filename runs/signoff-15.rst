.. ============================================================================
.. signoff-15.rst : release 1.5 release runs, three outlines
.. ============================================================================

======================================
signoff-15: release 1.5, release runs
======================================

1. Run
======

A clean clone of commit 783a6d5, the release commit, was made beside the
project checkout with its build folder linked to an empty folder. The
commit adds the records of signoff-14 to the sources of commit 028f77f and
changes no build input. ``make signoff SIGNOFF_FLAGS="--release -j 4"``
synthesized the RTL, built the three layouts two at a time to ``final.def``
bbff3760883b (landscape), 7543c615391d (portrait) and 3c827d38bcd5
(compact), the same layouts to the byte, built the views of each (each
abstract equal to the committed one), ran the sign-off command with the
release bars for each configuration side by side and then the own checks.
The whole target took 89 minutes.

::

    landscape (signoff/lamphuna_maa.toml)
    PASS  slack        42 of 42 items passed, 1243 s
    PASS  mutants      2 of 2 items passed, 3530 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 30 passed; not applicable: frozen, antenna, levels, faults

    portrait (signoff/lamphuna_maa_portrait.toml)
    PASS  slack        42 of 42 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 3598 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_portrait: 30 passed; not applicable: frozen, antenna, levels, faults

    compact (signoff/lamphuna_maa_compact.toml)
    PASS  slack        42 of 42 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 3341 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives ``release`` true and an empty list of checks not run. The
record check compared the figures of each configuration with its rows of
``runs/signoff.csv`` from signoff-14 and found every one within its bound.
The figures equal those of signoff-14: setup +10.7, +8.2 and +6.0 ps at
func SS, hold +7.2, +5.3 and +6.0 ps at FF in both modes, 85.98, 84.97 and
85.39 mW at the workload, 1.01%, 0.70% and 0.96% worst drop, coverage
99.76% of lines and 96.99% of branches, and 28 of 30 and 19 of 20 mutants
caught, with the same three survivors, for the landscape, the portrait and
the compact.

The first attempt at these runs, with a CI run of the same commit
at low priority beside it, stopped about 50 minutes in when the disk filled
with the build folders of earlier runs, and its logs were cut short. The
folders were removed and the runs were started again alone on a new clone;
the CI run was not repeated, since the release commit changes no build
input of commit 028f77f, whose CI run passed.

2. Own checks
=============

The own checks ran after each sign-off run on the same build and gave the
figures of signoff-14 to the digit for the three outlines: all 13 rows with
a limit pass, and the rows of leakage (49.79, 60.43 and 62.59 uW) and idle
power (4.931, 4.855 and 4.728 mW) report without a limit. The run left
``runs/signoff.csv`` unchanged.

3. Not checked in full
======================

As in signoff-14: the DRC deck ran on a sample of windows (66 of 330 for
the landscape and portrait, 59 of 294 for the compact) and the markers of
17 rules that stock blocks break too are not judged, the routing check
holds the clock trunks' nets to the LEF's spacing, LVS traces metal to the
cells' pins, and timing and power through the SRAMs rest on their
typical-only views and stated power.
