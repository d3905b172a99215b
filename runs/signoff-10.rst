.. ============================================================================
.. signoff-10.rst : release 1.3 whole sign-off run
.. ============================================================================

==========================================
signoff-10: release 1.3, whole run
==========================================

1. Run
======

A clean clone of commit 58169f9 was made beside the project checkout, where
the sign-off command finds the locked limits, with its build folder linked
to an empty folder. ``make signoff SIGNOFF_FLAGS="--record -j 4"`` then
synthesized the RTL at 667 ps, ran the flow to ``final.def`` bbff3760883b,
the layout of run units-01's row M to the byte, built the views, ran the
sign-off command in full and then the own checks. The layout's abstract
equalled release 1.1's (``views-boundary: abstract equals
views/lamphuna_maa.lef``), and the committed Liberty views equalled those
built (check ``rebuilt``). The run wrote the rows of ``lamphuna_maa`` in
``runs/signoff.csv``. The whole target took 66 minutes.

The sign-off command's verdict is shown below, with the slowest checks.

::

    PASS  slack        42 of 42 items passed, 697 s
    PASS  bench        16 of 16 items passed, 1476 s
    PASS  clocks       16 of 16 items passed, 1487 s
    PASS  gatesim      24 of 24 items passed, 2344 s
    PASS  drc          3 of 3 items passed, 2526 s
    PASS  mutants      2 of 2 items passed, 2811 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lamphuna_maa: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The main figures are compared below with release 1.2's run signoff-08.

================================  ==================  ==================
Figure                            signoff-08 (1.2)    signoff-10 (1.3)
================================  ==================  ==================
core clock period                 714 ps              667 ps
setup, func at SS                 +13.6 ps            +10.7 ps
setup, shift at SS                +475.8 ps           +432.0 ps
hold at FF, func and shift        +4.5 ps             +7.2 ps
port register skew                14.0 ps             18.7 ps
clock pin slew at TT              29.1 ps             31.9 ps
power at the workload             83.05 mW            85.98 mW
leakage at the workload           0.035 mW            0.043 mW
static drop VDD, VSS              0.99%, 0.93%        1.01%, 0.94%
placed cells                      76,592              77,591
cell area                         12,553 um2          12,669 um2
wire length                       596,572 um          600,079 um
coverage, lines and branches      99.76%, 96.99%      99.76%, 96.99%
mutants, all and control          28/30, 19/20        28/30, 19/20
================================  ==================  ==================

The goals of the configuration passed: period 0.667 ns (at most 0.667),
setup at SS +10.7 ps (at least +5), hold at FF +7.2 ps in both modes (at
least 0) and port register skew 18.7 ps (at most 30), besides the locked
goals on throughput (4 records and 1 context per cycle), latency (11
cycles) and die area. The worst setup path at func SS runs from the
``replicate_ready`` input (285 ps outside) into the re-replication
arbiter's ``buffer_busy`` flop. The next are bank 1's and bank 2's context
data macros into S3 pending and NACK row registers. The worst hold path at
FF, +7.2 ps in both modes, ends at a lane FIFO data register of lane 0
(``lanes[0].port.fifo_data[3][9]``), launched from bank 1's coalescer. The
flow's routed stage had read +8.1 ps of setup and +8.0 ps of hold.

The surviving mutants are those of releases 1.0 to 1.2: the first stage of
the time synchronizer never reset, ``s4_kind != KIND_INIT`` stuck at 1 in
the reservation release, and the relief-slot compare stuck at 0, whose
reasons the verification plan gives (section 7).

3. Own checks
=============

The own checks ran after the sign-off command on the same build. All 13
rows with a limit pass, and the two rows without a limit report leakage
and idle power.

::

    check                  figure                                 limit                     verdict
    slvt_share             2.1%                                   <= 35%                    pass
    slvt_share_synthesis   4.5%                                   <= 35%                    pass
    gated_flops            93.7%                                  >= 90%                    pass
    idle_power_pct         11.0%, activity at 0.667 ns            <= 15%                    pass
    repair_cells           11456                                  <= 12000                  pass
    shift_hold_buffers     306                                    <= 500                    pass
    cell_leakage_uw        49.79 uW                               none, reported            n/a
    full_load_power_mw     44.850 mW, workload at 0.667 ns        <= 45.2 mW                pass
    idle_power_mw          4.931 mW                               none, reported            n/a
    capacitance_error_pct  8.6% worst layer                       <= 10%                    pass
    route_wns_drift_ps     1.1 ps                                 <= 25 ps                  pass
    port_register_skew_ps  18.5 ps                                <= min(5% period, 30 ps)  pass
    clock_tree_slew_ps     58.2 ps                                <= 80 ps                  pass
    four_state_reset       0 unknown after reset                  0, bench passes           pass
    scan_shift             17 of 17 chains, 17265 flops, 0 loose  all 17, none loose        pass

The worst capacitance error is on M7 (+8.6% in placement), and the
global-route estimate (+11.8 ps) lies 1.1 ps above the sign-off slack. All
17 chains shift through their flops in the scan shift simulation, with the
306 shift-path hold buffers in place.

4. Not checked in full
======================

The DRC deck ran on 66 of the die's 330 windows, as the command samples
them, and 64,322 markers lie in 17 rules that stock blocks break too, which
the command does not judge. The routing check holds the clock trunks' nets
to the LEF's spacing, not to their non-default rule. LVS traces the GDS's
metal and vias to the cells' pins, since the kit has no device deck, and the
SRAMs are black boxes with their LEF pins. Timing through the SRAMs rests
on their typical-only views, the macros' power on their stated figures, and
the activity on a run without cell delays, so glitch power is left out.
