.. ============================================================================
.. signoff-09.rst : release 1.2 release run
.. ============================================================================

==========================================
signoff-09: release 1.2, release run
==========================================

1. Run
======

A clean clone of commit 51fe397 was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. Commit 51fe397 holds the sources, flow and views of
commit e1b2d3a, on which run signoff-08 ran, with signoff-08's rows in
``runs/signoff.csv``, its records and the pending list. ``make signoff
SIGNOFF_FLAGS="--release -j 4"`` then synthesized the RTL, ran the flow to
``final.def`` 770b0faa09cf again, built the views, whose abstract equalled
release 1.1's (``views-boundary: abstract equals views/lamphuna_maa.lef``),
ran the sign-off command with the release bars and then the own checks. The
target took 69 minutes.

The sign-off command's verdict is shown below, with the last checks to
finish.

::

    PASS  gatesim      24 of 24 items passed, 2586 s
    PASS  drc          3 of 3 items passed, 2651 s
    PASS  mutants      2 of 2 items passed, 2963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run, with no check left out, and
nothing is open: the pending list holds only the project's own rows of the
two power targets, which the command does not judge. The record check
compared the run's figures with signoff-08's rows and found all 21 within
their bounds.

2. Figures
==========

Every figure equals signoff-08's, since the layout is the same to the byte:
setup at SS +13.6 ps in func and +475.8 ps in shift, hold at FF +4.5 ps in
both modes, port register skew 14.0 ps, clock pin slew at TT 29.1 ps, power
at the workload 83.05 mW with leakage 0.035 mW, static drop 0.99%, 76,592
placed cells on 12,553 um2, 596,572 um of wire and 866,772 vias, coverage
99.76% of lines and 96.99% of branches, mutants 28 of 30 and 19 of 20 with
the survivors of releases 1.0 and 1.1. The goals of the configuration (8 of
8) passed, those of release 1.2 among them.

3. Own checks
=============

The own checks ran after the sign-off command on the same build and gave
the figures of signoff-08: 13 of 15 rows pass, and the power at full load
(41.573 mW against 40.0 mW) and at idle (4.611 mW against 4.6 mW) fail, as
``signoff/pending`` lists with their attempts. ``make signoff`` therefore
ended with a failure for those two rows alone.

4. Not checked in full
======================

As in signoff-08: the DRC deck ran on 66 of the die's 330 windows, as the
command samples them, and 65,415 markers lie in 15 rules that stock blocks
break too, which the command does not judge. The routing check holds the
clock trunks' nets to the LEF's spacing, not to their non-default rule. LVS
traces the GDS's metal and vias to the cells' pins, since the kit has no
device deck, and the SRAMs are black boxes with their LEF pins. Timing and
power through the SRAMs rest on their typical-only views and stated power.
No fault is configured, so the faults check had nothing to plant.

5. Continuous integration
=========================

A second clean clone of commit 51fe397 ran ``.ci/run`` with an empty HOME
beside this run. It passed in 18.7 minutes and rebuilt ``final.def``
770b0faa09cf exactly.
