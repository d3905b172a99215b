.. ============================================================================
.. rebuild-01.rst : release 1.1 rebuilt from its release commit
.. ============================================================================

==========================================
Run rebuild-01: Release 1.1 from 050eb8a
==========================================

1. Run
======

Release 1.2 takes the function of release 1.1 into the sources and drops the
ECO stage from the current commit, so release 1.1 is built from its release
commit. A clean clone of commit 050eb8a, beside the project checkout and with
an empty build folder, ran ``make eco`` alone, without sign-off. The target
synthesized the netlist, ran the release 1.0 flow to its routed database,
applied the patches of ``eco/`` to a copy and made the metal-only ECO on that
database. The run took 5 minutes 49 seconds of wall time on 8 threads, with
a second flow running beside it.

2. Result
=========

Both layouts came out with the hashes of their releases, as the table shows.

============================  ================  ================  ======
Layout                        Release hash      Rebuilt hash      Equal
============================  ================  ================  ======
release 1.0, ``final.def``    359bf40afb02      359bf40afb02      yes
release 1.1, ``final.def``    aadccc3dbc8e      aadccc3dbc8e      yes
============================  ================  ================  ======

The ECO stage's own change check passed (``metal_eco_check: PASS``), and its
timing through the changed logic read as in run signoff-07, for example a
hold slack of 10.3 ps in shift at the fast corner on the design.

3. Lock of today
================

No sign-off run was made on the rebuilt layouts. A sign-off run of an old
commit compares the lock of today, whose testbench is that of release 1.1
as committed in release 1.2. ``signoff run --only lock`` in the clean clone
of 050eb8a failed both configurations on the same three files, since that
commit holds release 1.0's testbench in ``tb/`` and release 1.1's only as a
patch::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 3 of 7 locked files are missing or changed: tb/maa_tb.sv, tb/maa_tb_pkg.sv, tb/tb.mk

The layouts and their views are unchanged, and their sign-off stands in runs
signoff-06 and signoff-07, made when the lock held release 1.0's testbench.
