.. ============================================================================
.. signoff-16.rst : whole sign-off run with the unmerged-records runs
.. ============================================================================

==============================================================
signoff-16: whole run of the three outlines, new testbench runs
==============================================================

1. Run
======

The testbench of commit 0ecc083 measures records that do not merge and the
completion order within a bank, so the whole run was repeated for the three
outlines of release 1.5 on a clean clone of commit 6167d3c beside the
project checkout, with its build folder linked to an empty folder: ``make
signoff SIGNOFF_FLAGS="--record -j 4"``. It took 126 minutes, beside a
CI run of the same commit at low priority (48 minutes, pass). The RTL,
constraints, flow and views are release 1.5's, and the three layouts were
rebuilt to the byte: landscape ``final.def`` bbff3760883b, portrait
7543c615391d and compact 3c827d38bcd5. Each run wrote the rows of its
configuration in ``runs/signoff.csv``, the three new bench figures among
them.

A first attempt on the relief slot trial (run relief-01) gave no verdict:
the command refuses ``--release`` and ``--record`` together and stopped
before its first check.

The verdicts are shown below, with the slowest checks.

::

    landscape (signoff/lamphuna_maa.toml)
    PASS  slack        42 of 42 items passed, 1840 s
    PASS  clocks       16 of 16 items passed, 3139 s
    PASS  gatesim      24 of 24 items passed, 3845 s
    PASS  drc          3 of 3 items passed, 4461 s
    PASS  mutants      2 of 2 items passed, 4822 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record

    portrait (signoff/lamphuna_maa_portrait.toml)
    PASS  slack        42 of 42 items passed, 1696 s
    PASS  clocks       16 of 16 items passed, 3002 s
    PASS  gatesim      24 of 24 items passed, 4144 s
    PASS  drc          3 of 3 items passed, 4652 s
    PASS  mutants      2 of 2 items passed, 5034 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_portrait: 29 passed; not applicable: frozen, antenna, levels, faults, record

    compact (signoff/lamphuna_maa_compact.toml)
    PASS  slack        42 of 42 items passed, 1902 s
    PASS  clocks       16 of 16 items passed, 3204 s
    PASS  gatesim      24 of 24 items passed, 3898 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  mutants      2 of 2 items passed, 4687 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

Every figure of the layouts equals signoff-14's to the digit: setup at func
SS +10.7, +8.2 and +6.0 ps, hold at FF +7.2, +5.3 and +6.0 ps, port register
skew 18.7, 17.0 and 14.5 ps, power at the workload 85.98, 84.97 and 85.39
mW, static drop on VDD 1.01, 0.65 and 0.96% (landscape, portrait and
compact). Coverage stays at 99.76% of lines and 96.99% of branches, and the
mutant check caught 28 of 30 and 19 of 20 in each run, with the survivors
of release 1.0 (verification plan, section 7).

The new bench figures are the same in the three runs, since they come from
the RTL: ``bench_unmerged_records_per_cycle`` 2.974,
``bench_unmerged_records_shortest`` 2.767 and ``bench_backlog_drain_cycles``
999999 (the backlog did not drain), beside the stated 3.0 and 2.8 records
per cycle, which stay missed (README, section 1).

3. Own checks
=============

The own checks ran after each sign-off run on the same build. All 13 rows
with a limit pass for the three outlines, and the two rows without a limit
report leakage and idle power. The figures equal signoff-14's.

::

    check                  landscape                              portrait                               compact
    slvt_share             2.1%                                   2.9%                                   3.3%
    slvt_share_synthesis   4.5%                                   4.5%                                   4.5%
    gated_flops            93.7%                                  93.5%                                  93.7%
    idle_power_pct         11.0%, activity at 0.667 ns            11.1%, activity at 0.667 ns            10.7%, activity at 0.667 ns
    repair_cells           11456                                  11250                                  10805
    shift_hold_buffers     306                                    107                                    268
    cell_leakage_uw        49.79 uW                               60.43 uW                               62.59 uW
    full_load_power_mw     44.850 mW, workload at 0.667 ns        43.709 mW, workload at 0.667 ns        44.178 mW, workload at 0.667 ns
    idle_power_mw          4.931 mW                               4.855 mW                               4.728 mW
    capacitance_error_pct  8.6% worst layer                       4.9% worst layer                       6.3% worst layer
    route_wns_drift_ps     1.1 ps                                 6.8 ps                                 4.0 ps
    port_register_skew_ps  18.5 ps                                15.3 ps                                16.0 ps
    clock_tree_slew_ps     58.2 ps                                60.6 ps                                65.5 ps
    four_state_reset       0 unknown after reset                  0 unknown after reset                  0 unknown after reset
    scan_shift             17 of 17 chains, 17265 flops, 0 loose  17 of 17 chains, 17265 flops, 0 loose  17 of 17 chains, 17265 flops, 0 loose
