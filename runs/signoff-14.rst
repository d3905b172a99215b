.. ============================================================================
.. signoff-14.rst : release 1.5 whole sign-off run, three outlines
.. ============================================================================

========================================================
signoff-14: release 1.5, whole run of the three outlines
========================================================

1. Run
======

A clean clone of commit 028f77f was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 4"``
synthesized the RTL at 667 ps and built the macro views once, built the
three layouts and their views two at a time, each router at its own 8
threads, and then ran the sign-off command in full with each outline's
configuration and the own checks side by side, each outline in its own
build folder. The whole target took 94 minutes, at low priority
beside the CI run of the same commit for its first 35 minutes.

The landscape rebuilt ``final.def`` bbff3760883b, release 1.3's layout, the
portrait ``final.def`` 7543c615391d, release 1.4's, and the compact
``final.def`` 3c827d38bcd5, run N of compact-02, each to the byte, and each
abstract equalled the committed one of its outline. Each run proved the
committed LEF and Liberty views of its outline equal to those it built
(check ``rebuilt``) and wrote the rows of its configuration in
``runs/signoff.csv`` (``lamphuna_maa`` and ``lamphuna_maa_portrait``
unchanged, ``lamphuna_maa_compact`` new).

The verdicts are shown below, with the slowest checks.

::

    landscape (signoff/lamphuna_maa.toml)
    PASS  slack        42 of 42 items passed, 1509 s
    PASS  clocks       16 of 16 items passed, 2304 s
    PASS  gatesim      24 of 24 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 3180 s
    PASS  mutants      2 of 2 items passed, 3540 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record

    portrait (signoff/lamphuna_maa_portrait.toml)
    PASS  slack        42 of 42 items passed, 1307 s
    PASS  clocks       16 of 16 items passed, 2263 s
    PASS  gatesim      24 of 24 items passed, 3025 s
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  mutants      2 of 2 items passed, 3651 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_portrait: 29 passed; not applicable: frozen, antenna, levels, faults, record

    compact (signoff/lamphuna_maa_compact.toml)
    PASS  slack        42 of 42 items passed, 1665 s
    PASS  clocks       16 of 16 items passed, 2473 s
    PASS  gatesim      24 of 24 items passed, 2910 s
    PASS  drc          3 of 3 items passed, 3076 s
    PASS  mutants      2 of 2 items passed, 3398 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS lamphuna_maa_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The main figures of the three outlines are listed below. The landscape's
and portrait's equal those of signoff-12 to the digit.

================================  ====================  ====================  ====================
Figure                            Landscape             Portrait              Compact
================================  ====================  ====================  ====================
layout, ``final.def``             bbff3760883b          7543c615391d          3c827d38bcd5
die                               218.592 x 149.04 um   149.04 x 218.70 um    205.20 x 138.24 um
core clock period                 667 ps                667 ps                667 ps
setup, func at SS                 +10.7 ps              +8.2 ps               +6.0 ps
setup, shift at SS                +432.0 ps             +424.6 ps             +415.1 ps
hold at FF, func and shift        +7.2 ps               +5.3 ps               +6.0 ps
port register skew                18.7 ps               17.0 ps               14.5 ps
clock pin slew at TT              31.9 ps               35.4 ps               32.7 ps
clock arrival at SS (mean)        316.7 ps              349.0 ps              365.5 ps
power at the workload             85.98 mW              84.97 mW              85.39 mW
leakage at the workload           0.043 mW              0.053 mW              0.054 mW
static drop VDD, VSS              1.01%, 0.94%          0.65%, 0.70%          0.96%, 0.83%
placed cells                      77,591                77,801                76,712
cell area                         12,669 um2            12,686 um2            12,584 um2
wire length, vias                 600,079 um, 878,628   631,836 um, 889,672   617,272 um, 873,456
DRC markers in unjudged rules     64,322                67,567                56,048
coverage, lines and branches      99.76%, 96.99%        99.76%, 96.99%        99.76%, 96.99%
mutants, all and control          28/30, 19/20          28/30, 19/20          28/30, 19/20
================================  ====================  ====================  ====================

The goals of the three configurations passed: period 0.667 ns, setup at SS
at least +5 ps, hold at FF at least 0 in both modes, port register skew at
most 30 ps, and the locked goals on throughput (4 records and 1 context per
cycle), latency (11 cycles) and die area (at most 32,600 um2). The
compact's own goal of at most 28,400 um2 passed with 28,367 um2.

The worst setup path of the compact at func SS, +6.0 ps, runs from the
input port ``lane2_data[24]`` into its port register
``lanes[2].port.port_data[24]``, through two hold buffers and the port's
input buffer, and the next four are reads of bank 0's set 0 pending macro
into ``s3_pending`` (+7.9 to +9.2 ps). The worst hold path at FF, +6.0 ps in
both modes, is the input port ``request_data[18]`` into
``ingress.port_data[18]`` with its minimum outside delay of 0. The worst
drop is 6.69 mV on VDD and 5.80 mV on VSS, both in bank 3's channel near
x 164 um, y 58 to 66 um. The landscape's and portrait's worst paths are
those of signoff-12.

The surviving mutants are those of releases 1.0 to 1.4 in all three runs,
whose reasons the verification plan gives (section 7).

3. Own checks
=============

The own checks ran after each sign-off run on the same build. All 13 rows
with a limit pass for the three outlines, and the two rows without a limit
report leakage and idle power.

::

    check                  landscape              portrait               compact                limit
    slvt_share             2.1%                   2.9%                   3.3%                   <= 35%
    slvt_share_synthesis   4.5%                   4.5%                   4.5%                   <= 35%
    gated_flops            93.7%                  93.5%                  93.7%                  >= 90%
    idle_power_pct         11.0%                  11.1%                  10.7%                  <= 15%
    repair_cells           11456                  11250                  10805                  <= 12000
    shift_hold_buffers     306                    107                    268                    <= 500
    cell_leakage_uw        49.79 uW               60.43 uW               62.59 uW               none, reported
    full_load_power_mw     44.850 mW              43.709 mW              44.178 mW              <= 45.2 mW
    idle_power_mw          4.931 mW               4.855 mW               4.728 mW               none, reported
    capacitance_error_pct  8.6% (M7)              4.9% (M7)              6.3% (M2)              <= 10%
    route_wns_drift_ps     1.1 ps                 6.8 ps                 4.0 ps                 <= 25 ps
    port_register_skew_ps  18.5 ps                15.3 ps                16.0 ps                <= 30 ps
    clock_tree_slew_ps     58.2 ps                60.6 ps                65.5 ps                <= 80 ps
    four_state_reset       0 unknown after reset  0 unknown after reset  0 unknown after reset  0
    scan_shift             17 of 17 chains        17 of 17 chains        17 of 17 chains        all 17

The power rows read the workload and idle runs at 0.667 ns. The compact's
global-route estimate (+10.0 ps) lies 4.0 ps above its sign-off slack.

4. Not checked in full
======================

The DRC deck ran on 66 of the 330 windows of the landscape and the portrait
and on 59 of the compact's 294, as the command samples them, and the
markers of 17 rules that stock blocks break too (64,322, 67,567 and 56,048)
are not judged. The routing check holds the clock trunks' nets to the LEF's
spacing, not to their non-default rule. LVS traces the GDS's metal and vias
to the cells' pins, since the kit has no device deck, and the SRAMs are
black boxes with their LEF pins. Timing through the SRAMs rests on their
typical-only views, the macros' power on their stated figures, and the
activity on a run without cell delays, so glitch power is left out.
