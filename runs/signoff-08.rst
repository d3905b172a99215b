.. ============================================================================
.. signoff-08.rst : release 1.2 whole sign-off run
.. ============================================================================

==========================================
signoff-08: release 1.2, whole run
==========================================

1. Run
======

A clean clone of commit e1b2d3a was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 4"`` then
synthesized the RTL, ran the flow to ``final.def`` 770b0faa09cf, the layout
of run recovery-01's row H2 to the byte, built the views, ran the sign-off
command in full and then the own checks. The layout's abstract equalled
release 1.1's (``views-boundary: abstract equals views/lamphuna_maa.lef``).
The run wrote the rows of ``lamphuna_maa`` in ``runs/signoff.csv``.

The sign-off command's verdict is shown below.

::

    PASS  slack        42 of 42 items passed, 1230 s
    PASS  bench        16 of 16 items passed, 1485 s
    PASS  gatesim      24 of 24 items passed, 3228 s
    PASS  drc          3 of 3 items passed, 3280 s
    PASS  mutants      2 of 2 items passed, 3646 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The main figures are compared below with release 1.1's run signoff-07.

================================  ==================  ==================
Figure                            signoff-07 (1.1)    signoff-08 (1.2)
================================  ==================  ==================
setup, func at SS                 +14.7 ps            +13.6 ps
setup, shift at SS                +481.6 ps           +475.8 ps
hold at FF, func and shift        +10.1 ps            +4.5 ps
port register skew                23.8 ps             14.0 ps
clock pin slew at TT              33.0 ps             29.1 ps
power at the workload             83.57 mW            83.05 mW
leakage at the workload           0.064 mW            0.035 mW
static drop VDD, VSS              0.99%, 0.90%        0.99%, 0.93%
placed cells                      80,827              76,592
cell area                         12,859 um2          12,553 um2
wire length                       590,486 um          596,572 um
coverage, lines and branches      99.76%, 96.99%      99.76%, 96.99%
mutants, all and control          28/30, 19/20        28/30, 19/20
================================  ==================  ==================

The goals of the configuration passed: setup at SS +13.6 ps (at least
+10), hold at FF +4.5 ps in both modes (at least 0), leakage 0.035 mW (at
most 0.059), besides the locked goals on throughput, latency and die area.
The worst setup path runs inside bank 0's coalescer, from an entry's row
register through the row match and the entry select into an entry's valid
flop. The worst hold path at FF, +4.5 ps in both modes, runs from bank 2's
staged sequence register in the coalescer to an S4 pending row register of
its pipeline. The routed stage had read +5.2 ps. Hold came down from
+10.1 ps, since hold repair now pads only the ends that miss hold and the
routed stage keeps each end at 5 ps or more by its own estimate.

The surviving mutants are those of release 1.1: the first stage of the
time synchronizer never reset, ``s4_kind != KIND_INIT`` stuck at 1 in the
reservation release, and the relief-slot compare stuck at 0, whose reasons
the verification plan gives (section 7).

3. Own checks
=============

The own checks ran after the sign-off command on the same build. Thirteen
of the fifteen rows pass, and the two power targets of release 1.2 fail, as
``signoff/pending`` lists with their attempts, so ``make signoff`` ended
with a failure for them alone. The whole target took 87 minutes.

::

    check                  figure                                 limit                     verdict
    slvt_share             1.6%                                   <= 35%                    pass
    slvt_share_synthesis   3.6%                                   <= 35%                    pass
    gated_flops            93.7%                                  >= 90%                    pass
    idle_power_pct         11.1%                                  <= 15%                    pass
    repair_cells           10390                                  <= 10500                  pass
    shift_hold_buffers     109                                    <= 500                    pass
    cell_leakage_uw        42.18 uW                               <= 59.0 uW                pass
    full_load_power_mw     41.573 mW                              <= 40.0 mW                FAIL
    idle_power_mw          4.611 mW                               <= 4.6 mW                 FAIL
    capacitance_error_pct  6.5% worst layer                       <= 10%                    pass
    route_wns_drift_ps     5.2 ps                                 <= 25 ps                  pass
    port_register_skew_ps  13.9 ps                                <= min(5% period, 30 ps)  pass
    clock_tree_slew_ps     65.9 ps                                <= 80 ps                  pass
    four_state_reset       0 unknown after reset                  0, bench passes           pass
    scan_shift             17 of 17 chains, 17265 flops, 0 loose  all 17, none loose        pass

The worst capacitance error is on M7 (+6.5%), and the global-route
estimate (+8.4 ps) lies 5.2 ps under the sign-off slack. All 17 chains
shift through their reordered flops in the scan shift simulation.

4. Not checked in full
======================

The DRC deck ran on 66 of the die's 330 windows, as the command samples
them, and 65,415 markers lie in 15 rules that stock blocks break too, which
the command does not judge. The routing check holds the clock trunks' nets
to the LEF's spacing, not to their non-default rule. LVS traces the GDS's
metal and vias to the cells' pins, since the kit has no device deck, and the
SRAMs are black boxes with their LEF pins. Timing through the SRAMs rests
on their typical-only views.
