.. ============================================================================
.. signoff-12.rst : release 1.4 whole sign-off run, both outlines
.. ============================================================================

=======================================================
signoff-12: release 1.4, whole run of both outlines
=======================================================

1. Run
======

A clean clone of commit f5dbe22 was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 4"``
synthesized the RTL at 667 ps and built the macro views once, and then ran
both outlines side by side, each in its own build folder: the flow to
``final.def``, the views, the sign-off command in full with the outline's
configuration, and the own checks. The whole target took 83 minutes.

The landscape rebuilt ``final.def`` bbff3760883b, release 1.3's layout, to
the byte, and its abstract equalled release 1.1's. The portrait rebuilt
``final.def`` 7543c615391d, the layout A of run portrait-02, to the byte,
and its abstract equalled ``views/lamphuna_maa_portrait.lef``. Each run
proved the committed LEF and Liberty views of its outline equal to those it
built (check ``rebuilt``) and wrote the rows of its configuration in
``runs/signoff.csv`` (``lamphuna_maa`` unchanged, ``lamphuna_maa_portrait``
new).

The verdicts are shown below, with the slowest checks.

::

    landscape (signoff/lamphuna_maa.toml)
    PASS  slack        42 of 42 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 2075 s
    PASS  gatesim      24 of 24 items passed, 2968 s
    PASS  drc          3 of 3 items passed, 3142 s
    PASS  mutants      2 of 2 items passed, 3498 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record

    portrait (signoff/lamphuna_maa_portrait.toml)
    PASS  slack        42 of 42 items passed, 933 s
    PASS  clocks       16 of 16 items passed, 2030 s
    PASS  gatesim      24 of 24 items passed, 3136 s
    PASS  drc          3 of 3 items passed, 3290 s
    PASS  mutants      2 of 2 items passed, 3625 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lamphuna_maa_portrait: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The main figures of both outlines are listed below. The landscape's equal
those of signoff-10 to the digit.

================================  ====================  ====================
Figure                            Landscape             Portrait
================================  ====================  ====================
layout, ``final.def``             bbff3760883b          7543c615391d
die                               218.592 x 149.04 um   149.04 x 218.70 um
core clock period                 667 ps                667 ps
setup, func at SS                 +10.7 ps              +8.2 ps
setup, shift at SS                +432.0 ps             +424.6 ps
hold at FF, func and shift        +7.2 ps               +5.3 ps
port register skew                18.7 ps               17.0 ps
clock pin slew at TT              31.9 ps               35.4 ps
clock arrival at SS (mean)        316.7 ps              349.0 ps
power at the workload             85.98 mW              84.97 mW
leakage at the workload           0.043 mW              0.053 mW
static drop VDD, VSS              1.01%, 0.94%          0.65%, 0.71%
placed cells                      77,591                77,801
cell area                         12,669 um2            12,686 um2
wire length, vias                 600,079 um, 878,628   631,836 um, 889,672
DRC markers in unjudged rules     64,322                67,567
coverage, lines and branches      99.76%, 96.99%        99.76%, 96.99%
mutants, all and control          28/30, 19/20          28/30, 19/20
================================  ====================  ====================

The goals of both configurations passed: period 0.667 ns, setup at SS at
least +5 ps, hold at FF at least 0 in both modes, port register skew at
most 30 ps, and the locked goals on throughput (4 records and 1 context per
cycle), latency (11 cycles) and die area (32,579 and 32,595 um2, at most
32,600).

The worst setup path of the portrait at func SS, +8.2 ps, runs from bank
2's ``reply_read_pointer[2]`` into the reply arbiter's ``arbiter_data[23]``
in the north band: a completion of an upper-tier bank into the arbiter's
priority select. The worst hold path at FF, +5.3 ps in both modes, is a
shift path in bank 2's pipeline (``s1_row[2]`` to the scan input of
``s2_row[5]``). The portrait's worst drop is on VSS, 4.94 mV at a clock
buffer of the bank 1 macros (x 86.2, y 52.4 um), and on VDD 4.55 mV at one
of bank 3's (x 85.8, y 174.2 um). The landscape's worst paths are those of
signoff-10.

The surviving mutants are those of releases 1.0 to 1.3 in both runs, whose
reasons the verification plan gives (section 7).

3. Own checks
=============

The own checks ran after each sign-off run on the same build. All 13 rows
with a limit pass for both outlines, and the two rows without a limit
report leakage and idle power.

::

    check                  landscape (bbff3760883b)         portrait (7543c615391d)          limit
    slvt_share             2.1%                             2.9%                             <= 35%
    slvt_share_synthesis   4.5%                             4.5%                             <= 35%
    gated_flops            93.7%                            93.5%                            >= 90%
    idle_power_pct         11.0%                            11.1%                            <= 15%
    repair_cells           11456                            11250                            <= 12000
    shift_hold_buffers     306                              107                              <= 500
    cell_leakage_uw        49.79 uW                         60.43 uW                         none, reported
    full_load_power_mw     44.850 mW                        43.709 mW                        <= 45.2 mW
    idle_power_mw          4.931 mW                         4.855 mW                         none, reported
    capacitance_error_pct  8.6% (M7)                        4.9% (M7)                        <= 10%
    route_wns_drift_ps     1.1 ps                           6.8 ps                           <= 25 ps
    port_register_skew_ps  18.5 ps                          15.3 ps                          <= 30 ps
    clock_tree_slew_ps     58.2 ps                          60.6 ps                          <= 80 ps
    four_state_reset       0 unknown after reset            0 unknown after reset            0
    scan_shift             17 of 17 chains, 17265 flops     17 of 17 chains, 17265 flops     all 17

The power rows read the workload and idle runs at 0.667 ns. The portrait's
global-route estimate (+15.0 ps) lies 6.8 ps above its sign-off slack.

4. Not checked in full
======================

For both outlines the DRC deck ran on 66 of the die's 330 windows, as the
command samples them, and the markers of 17 rules that stock blocks break
too (64,322 and 67,567) are not judged. The routing check holds the clock
trunks' nets to the LEF's spacing, not to their non-default rule. LVS
traces the GDS's metal and vias to the cells' pins, since the kit has no
device deck, and the SRAMs are black boxes with their LEF pins. Timing
through the SRAMs rests on their typical-only views, the macros' power on
their stated figures, and the activity on a run without cell delays, so
glitch power is left out.
