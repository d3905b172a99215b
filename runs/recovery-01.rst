.. ============================================================================
.. recovery-01.rst : repair-cell and leakage recovery of release 1.2
.. ============================================================================

==============================================
Run recovery-01: Repair cells and leakage
==============================================

1. Measurement
==============

Release 1.2 starts from the netlist of release 1.1's RTL, which synthesis
gives identical to the reference netlist of the release 1.1 ECO. Run base is
that netlist through release 1.0's flow scripts. Power by group was read on
release 1.1's layout (final.def aadccc3dbc8e, ``make power-groups`` on its
own-power activity), and the repair cells of run base with ``make
buffer-causes``.

The standard-cell power of release 1.1 at the workload and at idle, at TT, is
grouped below (release 1.0 differs only in rewiring).

=====================================  ======  ===========  =========  ===========
Group                                  Cells   Workload mW  Idle mW    Leakage uW
=====================================  ======  ===========  =========  ===========
clock tree buffers (LVT)               1,248   12.64        2.74       3.62
clock gates                            94      0.22         0.04       0.03
flip-flops                             17,286  22.02        1.76       10.54
combinational logic of synthesis       47,638  3.26         0.05       33.94
hold buffers, four causes              5,362   0.64         0.00       0.79
setup buffers and remapped logic       2,411   0.83         0.01       6.44
slew, capacitance and fanout buffers   4,112   2.49         0.01       9.54
ties and port buffers                  1,882   0.08         0.00       0.10
spare cells                            792     0.00         0.00       0.09
all standard cells                     80,827  42.18        4.61       65.08
=====================================  ======  ===========  =========  ===========

SLVT cells are 3.7% of the cells and hold 42.6 of the 65.1 uW of leakage.
The clock tree and the flip-flops' clock pins take 82% of the power at the
workload and 97% at idle, and the repair cells 4.0 mW (9.6%).

The causes behind the repair cells were read at the tree, before any hold
repair, from the hold slack of every register and macro input at FF with
``scan_en`` free, on run base's placement. Ends under 10 ps, and those under
0 ps, are listed by cause below.

=====================  ============  =============
Cause                  Under 10 ps   Under 0 ps
=====================  ============  =============
shift paths            864           96
macro inputs           500           338
input ports            225           218
between registers      181           24
=====================  ============  =============

- Of the 864 shift ends, 846 have their launching and capturing flops on
  different leaf nets of the tree, on average 1.4 um apart. The chains are
  stitched by location before the tree exists, so neighbours on a chain hang
  on different leaves, and most of them meet hold by 0 to 10 ps, which the
  repair margin of 10 ps then pads.
- An input port register such as ``lanes[2].port.port_data[0]`` is clocked
  through nine buffers of an ungated branch that the tree balances against
  the gated ones. Its capture edge arrives at 239.8 ps (late) against the
  input delay's reference at 211.1 ps (early), so with the 8 ps uncertainty
  and 5 ps of hold the port path needs 42 ps, which took three hold buffers
  behind the port buffer.
- Hold repair pads every end that meets hold by less than about 10 ps, not
  only the failing ones, at both the tree and the global route.
- The placer's own timing-driven repair keeps its buffers (4,077 of the
  4,112 slew, capacitance and fanout buffers of release 1.0), planned on a
  rough placement.
- Repair gives each constant pin its own tie cell (1,463 added), nearly all
  on the unused set or reset pins of flops with an asynchronous reset.
- Setup repair at every stage spends leakage on SLVT and LVT cells, and
  nothing gives it back where slack is left.

2. Runs
=======

Each run below is the full flow to the routed, repaired layout, judged with
the breakdown and the flow's own timing report. The counts of runs C to G
were read again with the breakdown script as corrected in this run (section
4).

=====  ==============================================  =======  =====  =======  ======  =====
Run    Change against the run before                   Repair   Shift  Leakage  Setup   Hold
                                                       cells    hold   uW       ps      ps
=====  ==============================================  =======  =====  =======  ======  =====
base   release 1.0 scripts                             14,075   2,024  65.84    +12.6   +10.4
C      placer keeps none of its repair, port           11,906   618    86.48    +9.8    +10.4
       registers clocked a stage early, chains by
       leaf, ties shared
D      port registers back on their leaves, recovery   12,161   631    67.09    +4.6    +10.1
       after setup repair at the tree and global
       route
D2     global-route margin 12 ps                       11,962   633    77.12    +11.0   +9.9
E      placer keeps its repair again                   12,808   627    65.16    +12.2   +10.3
G      hold margin just under 0, threshold recovery    11,311   114    54.33    +9.9    +4.9
       on the routed layout (12 ps)
H      shared ties kept whole (dont_touch)             10,454   203    40.63    +8.2    +5.4
H2     pins placed from the committed abstract         10,390   109    42.18    +8.2    +5.2
=====  ==============================================  =======  =====  =======  ======  =====

Setup and hold are the routed stage's own figures at SS and FF. Run H
(final.def 0acc916e7e0a) was built twice from empty stage folders and gave
the same layout to the last byte. Its abstract then differed from release
1.1's: the pin placer follows the netlist, and with the logic of release 1.1
it had moved the lane pins by up to 3.3 um. Run H2 places every pin as the
committed abstract has it and is the flow of the release (final.def
770b0faa09cf), whose abstract equals release 1.1's but for its title line.

3. Findings
===========

Chains by leaf. After the tree, each chain keeps its flops and both ends,
and the flops of each leaf follow one another in the order of the
placement's walk. Steps between leaves fell from 7,401 to 1,621 on run H,
and the shift-path hold buffers from 2,024 to 203. No lock-up latch was
needed, because the steps that remain seldom fail hold.

Port registers a stage early (run C). A tap fed from above each leaf clocked
the input port registers about 20 ps ahead, and the port ends improved from
-35 ps to -15 to -5 ps. But the port registers feed the lane FIFOs and the
ingress packet register through a single mux, and those ends then needed
the padding instead: hold between registers rose from 823 to 2,274 buffers.
The taps were taken out. The same tap on the macros, which would have
clocked the macros ahead of their registers, put up to 247 ps of slew on
the macro clock wires from beside the upstream buffer, and 115 ps on the net
above when the tap stood beside the macro, so the macros keep a copy of
their nearest leaf.

Placer's repair (runs C and E). With the placer's repair dropped, repair
after placement put in 1,700 slew and fanout buffers instead of 4,200, but
setup repair put in 1,100 more, the tree came out differently and the hold
between registers doubled, and the routed slack fell by 8 ps. The placer
keeps its repair.

Hold margin (run G). At a margin of 5 ps the repair padded as many ends as
at 10 ps (2,666 against 2,692 after the tree), since it pads every end that
meets hold narrowly. Just under 0 it pads only the failing ends (2,417
after the tree, none at global route), and the routed stage's own round,
which buffers each end under 5 ps, found 20 ends.

Ties. The breakdown showed 218 ties in run C, but setup repair after
placement had split every shared tie again (1,181 ties, log line
``Tie cells held too many pins or too much wire: added 1181``), and the
script had dropped those cells without a word, since no cause listed them.
Marking each shared tie and its net dont_touch keeps them whole.

Threshold recovery. Recovery by the repair command after setup repair, at
the tree and at global route, gives back most of the leakage that setup
repair spends on placement estimates (86.5 to 67.1 uW, runs C and D). On
the routed layout the same command took every move back, so the routed
stage raises thresholds by its own script: each SLVT or LVT cell outside the
clock tree goes to RVT (an SLVT cell to LVT where RVT fails) if the setup
slack at every one of its pins stays above 12 ps, and a cell on a path that
later falls under the margin is taken back. On run H it raised 1,608 SLVT
and 2,684 LVT cells and took 47 back, in about 4 minutes.

4. Breakdown script
===================

``scripts/buffer_causes.py`` dropped repair cells whose step and kind it did
not list (ties from setup repair), which made runs C to G read 1,181 to
1,401 cells low. It now counts every tie as a tie, whatever step put it in,
and fails on a repair cell of no listed cause.

5. Power
========

Three attempts were made on the power targets (at most 40.0 mW at the
workload, not above 4.6 mW at idle), each measured with the own power check
and ``make power-groups`` on its routed layout. Run H2 is the release flow.
Run I2 is run H2 with the placer's own repair dropped, which cuts the slew
and fanout buffers whose nets switch with the data. Run J is run H2 with the
clock tree built from RVT buffers, whose internal energy is 5 to 10% below
that of the LVT ones.

=====  ==========  ========  ===========  =============  =========  =========
Run    Workload    Idle mW   Clock tree   Slew, fanout   Repair     Routed
       mW                    buffers      buffers        cells      setup ps
=====  ==========  ========  ===========  =============  =========  =========
H      41.77       4.51      1,229        3,871          10,454     +8.2
H2     41.57       4.61      1,259        4,089          10,390     +8.2
I2     42.02       4.61      1,212        1,657          10,372     +10.5
J      42.21       5.19      1,385        4,089          12,185     +3.3
=====  ==========  ========  ===========  =============  =========  =========

The flip-flops take 22.0 mW at the workload in every run, which is the
clock pins of 17,286 scan flops at 1.4 GHz, and the clock tree 12.3 to
12.6 mW. Dropping the placer's repair took 2,400 slew and fanout buffers
out, but setup repair added 1,500 buffers and remapped cells whose nets
switch as well, so the workload power rose. The RVT tree needed 126 more
buffers to hold its slew aim, 18 of its nets still stood over the aim, and
the routed setup slack fell to +3.3 ps. The best layout, run H2, misses the
workload target by 1.57 mW and the idle one by 0.011 mW. Run H met the idle
target at 4.51 mW, but its pins left release 1.1's boundary, and the idle
figure moves by about 0.1 mW between placements. Both power targets are
listed as missed, with these attempts, and the release goes on with run H2.
