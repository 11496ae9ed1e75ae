.. ===========================================================================
.. R37_release_1_6.rst    Release 1.6, both speed grades signed off
.. ===========================================================================

==========================================
R37 Release 1.6, both speed grades
==========================================

1. Runs
=======

The closing run was ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_GRADES="vrd_1200 vrd"`` on an empty build folder of a clean
checkout of ``8f4362f``, beside the locked limits, once and without a
break, at 8 threads (the Makefile's pinned count) and placer seed 1. It
built both layouts side by side, then ran each grade's own checks and
sign-off in turn, and took 64 minutes. Nothing that a build reads changed
while it ran. Every own check passed on both grades, and both sign-off
runs ended with SIGNOFF PASS, 29 checks passed, and wrote their grade's
rows of ``runs/signoff.csv`` once. The record commit ``794b0a4`` holds
those rows and changes nothing else. ``make signoff`` ended without
failure (exit 0).

::

    vrd_1200  SIGNOFF PASS vrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    vrd       SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/vrd_1200.toml --release`` and ``signoff run
signoff/vrd.toml --release`` then ran side by side on the same build from
a clean checkout of ``794b0a4``, at 7 jobs each, each with its own
``--out``. Their outcome is given in section 7.

The own checks of ``make signoff`` that passed on each grade: the
global-route correlation and the setup and hold margin tests (section 5),
the floorplan check of the spare groups on the tree stage and on the final
block, the routed targets (threshold-voltage mix, insertion, skew), the
hand-off views and their check (21 of 21), scan capture timing, the worst
paths, the equivalence proof of the routed netlist (25,772 register and
2,652 output compare points on each grade), the shift simulation of all
16 chains on the routed netlist (4,104 bits over 979 cycles, 0
mismatches), the reset-X simulation on the RTL and the routed netlist, and
the spare cells' power.

The figures of R37 are equal to those of the working run R36 (on
``6303a1e``) in every figure of both grades' sign-off reports, but the
bench's wall time. The commits between change the hand-off check's
script, documents, pictures and ``scripts/margin_builds.sh``, none of
which a layout stage reads, so the layouts are the same.

2. Before and after
===================

The figures are the sign-off command's (``build/signoff/GRADE/
report.json``) for timing, area, power and IR drop, and the flow's own
reports for the rest. Release 1.5 is its release run R30.

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``vrd_1200`` 1.6    ``vrd_1200`` 1.5    ``vrd`` 1.6         ``vrd`` 1.5
                                            R37                 R30                 R37                 R30
==========================================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF (ps)                +21.8 / +120.9 /    +14.3 / +117.6 /    +59.8 / +199.5 /    +61.3 / +197.7 /
                                            +169.8              +159.7              +271.4              +261.0
Setup shift SS / TT / FF (ps)               +4,803.4 /          +4,828.1 /          +4,799.2 /          +4,821.9 /
                                            +4,862.6 /          +4,881.4 /          +4,858.1 /          +4,873.6 /
                                            +4,895.2            +4,909.8            +4,886.7            +4,899.8
Hold func SS / TT / FF (ps)                 +40.8 / +24.0 /     +40.3 / +23.6 /     +47.5 / +30.4 /     +38.4 / +27.9 /
                                            +14.7               +13.9               +17.1               +17.6
Hold shift SS / TT / FF (ps)                +40.8 / +22.9 /     +40.3 / +23.6 /     +47.5 / +30.4 /     +38.4 / +28.3 /
                                            +10.5               +13.9               +16.4               +17.6
Capture hold FF, all / core-ring /          +10.5 / +20.9 /     +13.9 / +22.0 /     +16.6 / +25.6 /     +17.6 / +19.7 /
ring-core (ps)                              +23.7               +19.7               +21.6               +22.2
Placed cells / hold cells                   55,231 / 917        55,572 / 1,417      54,124 / 1,442      53,895 / 1,281
Spare cells / area (um2)                    554 / 66.3          0                   540 / 64.6          0
Cell area (um2)                             8,469.4             8,479.5             8,246.1             8,281.3
Wire length (um) / vias                     628,044 / 584,335   659,160 / 633,113   637,568 / 563,764   644,733 / 561,537
Power at TT (mW)                            50.54               50.69               47.54 (missed)      47.62 (missed)
IR drop                                     2.44% (17.1 mV)     2.37% (16.6 mV)     1.98% (13.9 mV)     2.15% (15.0 mV)
Clock insertion max / mean, skew (ps)       321.4 / 306.7,      340.0 / 322.6,      325.0 / 310.9,      335.4 / 320.7,
                                            23.6                33.1                24.5                35.6
SLVT share                                  3.2%                3.2%                3.1%                2.9%
Correlation p95 / bias (ps)                 15.4 / +1.7         18.1 / +0.6         17.1 / +2.2         14.1 / +3.6
Margin misses, setup / hold                 0 / 0               0 / 0               0 / 0               0 / 0
Equivalence, register / output points       25,772 / 2,652      25,772 / 2,652      25,772 / 2,652      25,772 / 2,652
Hand-off check                              21 of 21            21 of 21            21 of 21            21 of 21
Excepted / timed endpoints                  282 / 48,474        266 / 48,466        286 / 48,476        274 / 48,470
==========================================  ==================  ==================  ==================  ==================

The sign-off targets of release 1.6 are those of release 1.5, and every
one is met on both grades but ``vrd``'s power (46.5 mW), which stays a
listed miss (``tb/pending`` row ``vrd_power``). ``vrd``'s functional setup
of +59.8 ps meets its +58.5 ps target by 1.3 ps (section 4). ``vrd``'s
cell area of 8,246.1 um2 meets its 8,300 um2 target on this build; on four
of the eight margin builds of R35 it did not (8,302.9 to 8,333.0 um2).

Against release 1.5, ``vrd_1200`` gained 7.5 ps of setup at SS and its
power fell by 0.15 mW, with 500 fewer hold cells; ``vrd`` lost 1.5 ps of
setup at SS and its power fell by 0.08 mW. The tree's largest insertion
fell by 18.6 ps (``vrd_1200``) and 10.4 ps (``vrd``), and its skew by 9.5
and 11.1 ps. The worst hold at FF fell on ``vrd_1200`` by 3.4 ps, to
+10.5 ps in the shift mode at the scan input of a ring-domain chain head
(``scan_in[13]`` to ``u_cdc.ring_rect_count[0]``), and on ``vrd`` by
1.2 ps, to +16.4 ps.

3. Worst setup paths at SS
==========================

The five worst functional setup paths of each grade at SS, from sign-off's
own timing report, are in ``runs/R37/worst_setup_vrd_1200.txt`` and
``runs/R37/worst_setup_vrd.txt``, stage by stage (written by
``scripts/path_excerpt.py`` from ``build/signoff/GRADE/timing/func/SS/
setup.rpt``). The report holds five paths of each path group, so the five
worst over all groups are among them. In summary (delays in ps; the port
budget is the input delay at the port, on top of the reference register's
clock arrival):

========  ======  ================  ==================================  =====================================================
Grade     Slack   Start             End                                 Stages
========  ======  ================  ==================================  =====================================================
vrd_1200  +21.8   ``bitmap_valid``  ``u_frame_ctrl.u_start_gate`` ENA   budget 380.0, port 2.9, BUFx6f 29.6, AO21 34.0,
                                                                        BUFx6f 22.9, two hold cells HB1 35.8 + 31.6,
                                                                        load buffers 39.6 + 55.8, pin 6.8
vrd_1200  +22.1   ``scan_in[7]``    ``u_ring_node.entry_data_1[14]``    budget 333.2, port 2.9, BUFx6f 17.4, hold cells
                                    SI                                  HB3 75.8 + HB2 58.2
vrd_1200  +24.2   ``desc_ready``    ``u_desc_out.push_ready`` D         budget 475.0, port 11.4, hold cells 42.1, 37.9,
                                                                        34.1, load buffer 34.4, three gates 76.1
vrd_1200  +25.1   ``desc_ready``    ``u_desc_out.fill[0]`` D            as above to the OAI22, hold cell 36.5
vrd_1200  +26.0   ``scan_in[8]``    ``u_ring_node.reg_score_min[4]``    budget 333.2, port 1.9, hold cell HB4 104.5,
                                    SI                                  BUFx2 41.2
vrd       +59.8   ``scan_in[7]``    ``u_cdc.config_snapshot[9]`` SI     budget 380.8, port 1.0, HB1 43.3, hold cells
                                                                        HB3 84.8 + HB2 57.5
vrd       +67.6   ``scan_in[9]``    ``u_cdc.config_snapshot[56]`` SI    budget 380.8, BUFx2 38.9, hold cells 82.3 + 57.2
vrd       +70.0   ``scan_in[12]``   ``u_ring_node.entry_data_0[20]``    budget 380.8, BUFx4 51.8, hold cell HB4 112.9
                                    SI
vrd       +81.1   ``scan_in[8]``    ``u_ring_node.reg_score_min[0]``    budget 380.8, BUFx6f 21.3, hold cells 97.7 + 37.0
                                    SI
vrd       +81.2   ``scan_in[11]``   ``u_cdc.config_snapshot[7]`` SI     budget 380.8, BUFx12f 23.3, hold cells 101.7 + 37.2
========  ======  ================  ==================================  =====================================================

Every one of the ten is an input-port path, and every one carries hold
cells: the ports' minimum input delay is 0 against the reference
register's clock, so the hold repair delays each port's path at FF, and
the same cells cost two to three times as much at SS. No
register-to-register path is among the five worst of either grade; on
``vrd`` the worst endpoint other than a scan input reads +94.7 ps
extracted in the flow's own timing (section 5). In release 1.5 the worst
path of ``vrd_1200`` was a register path from the east bank's read data
to a tile scorer (+14.3 ps, R30); its slack on this build was not read.

4. Why a scan link sets ``vrd``'s functional setup figure
=========================================================

``vrd``'s functional setup figure at SS, +59.8 ps against the target of
+58.5 ps, is the path from the port ``scan_in[7]`` to the scan input (SI)
of ``u_cdc.config_snapshot[9]``. There is no launching flop: the path
starts at the port, whose input delay of 380.8 ps (40% of the period) is
counted from the clock's arrival at the reference register that
sign-off picks at SS, ``u_coincidence.line_above[796]`` (311.2 ps). The
hand-off SDC names another register of the core clock, and times the
block's endpoints within 0.57 ps of the project's constraints at SS
(hand-off check). The link is the head of chain 7: the port feeds the
first of the chain's 18 ring-domain flops (positions 0 to 17), and the
lockup latch ``scan_lockup_7_18`` passes the chain on to its first core
flop, ``u_cdc.cfg_lag_mask[7]``. The cells on the path are the port
buffer ``input77499`` (HB1xp67, 43.3 ps) and the hold cells ``hold77836``
(HB3xp67, 84.8 ps) and ``hold77837`` (HB2xp67, 57.5 ps), all RVT, and the
wire delays are under 1 ps.

Three things make a scan link the worst functional path:

- The kit's scan flop has a setup check at SI that no condition on SE
  qualifies, beside its two checks that apply with SE high. Holding
  ``scan_en`` at 0 in the functional mode therefore leaves the check at SI
  timed, from ``scan_in`` as from the chain's previous flop.
- ``config_snapshot`` is a register of the ring domain, so the path from
  ``scan_in`` (timed against ``clk``) falls under the crossing bound
  between ``clk`` and ``ring_clk``, ``set_max_delay -ignore_clock_latency``
  of one core period. The capture side gets no clock latency, while the
  launch side keeps the reference register's 311.2 ps: the path has
  952.0 - 311.2 - 380.8 - 13.5 (setup) = 246.5 ps for its cells. A scan
  input of a core flop is timed against the core clock and gets its own
  leaf's latency back, as the port paths of ``clk`` do.
- In the shift mode the ring-domain flops are clocked by ``clk`` through
  the ring branch of the clock mux, which reaches ``config_snapshot[9]``
  at 208.3 ps at FF against 177.7 ps at the flow's reference register
  (read on the closing build with the flow's shift constraints). The
  port's minimum input delay of 0 then needs delay for hold: the link
  meets hold at FF by +25.7 ps with its two hold cells, which take 55.3 ps
  there, so without them it would miss by about 30 ps. The same two hold
  cells take 142.3 ps at SS.

So the functional setup figure of ``vrd`` is set by the shift mode's hold
at a ring-domain chain head, priced through the crossing's bound. The
worst endpoint that is not a scan input reads +94.7 ps extracted in the
flow's timing of the same build (margin test, section 5), and +94.1 ps in
sign-off's report (the port ``bitmap_valid`` to a clock gate's enable).
On ``vrd_1200`` the same kind of link, ``scan_in[7]`` to the SI of
``u_ring_node.entry_data_1[14]``, is the second worst path (+22.1 ps).
The figure stays an open point with these figures (README); the closing
run was not repeated for another cause, so the flow, the chain order and
the constraints stand as they are.

5. Correlation, margins and floorplan check
===========================================

==================================  =========================  =========================
Figure                              ``vrd_1200``               ``vrd``
==================================  =========================  =========================
Correlation p95 / bias (ps)         15.4 / +1.7 (PASS)         17.1 / +2.2 (PASS)
Worst optimism / pessimism at GR    +38.1 / -22.8              +64.0 / -22.0
Extracted slack, 1,000 worst        +22.4 to +174.2            +60.4 to +272.6
Same, other than scan inputs        +22.4 to +174.5            +94.7 to +273.0
Setup margin misses, every stage    0                          0
Hold margin misses at GR            0 (worst opt. +6.1, 15)    0 (worst opt. +4.9, 20)
Scan inputs among the 1,000 worst   8                          9
Floorplan check, tree and final     PASS, 39 groups, scorer    PASS, 38 groups, scorer
                                    39.2 um (limit 45)         39.2 um (limit 45)
==================================  =========================  =========================

The full tables of each stage are in ``doc/correlation.rst``, which is now
the record of this run. The stage margins are those of R35 and were not
taken from this build.

6. Cells, power and the spares
==============================

Cells by class of the final block (``make cell-count``), spares apart:

==================================  ===============  ===============  ===============  ===============
Class                               ``vrd_1200``     ``vrd_1200``     ``vrd`` R37      ``vrd`` R30
                                    R37              R30
==================================  ===============  ===============  ===============  ===============
Function logic                      34,439           34,608           32,711           33,259
Flops                               11,560           11,560           11,560           11,560
Lockup latches                      8                4                9                6
Clock gates                         89               89               89               89
Tie cells                           228              236              228              236
Clock tree                          431              422              410              462
Port buffers                        237              237              235              240
Buffers, design repair              6,720            6,935            6,860            6,725
Buffers, setup repair               16               21               36               31
Buffers and inverters, other        32               43               4                6
Hold cells to scan inputs           268              320              883              735
Hold cells to flop data             262              570              121              194
Hold cells to logic inputs          387              527              438              352
Spare cells (groups of 14 and the   554              0                540              0
revision's 8 opposite ties)
Placed cells                        55,231           55,572           54,124           53,895
Cell area (um2)                     8,469.4          8,479.5          8,246.1          8,281.3
Of it, spare cells (um2)            66.3             0                64.6             0
==================================  ===============  ===============  ===============  ===============

Power at TT under the workload, by group, in mW (sign-off):

==================  ============  ============  ============  ============
Group               ``vrd_1200``  ``vrd_1200``  ``vrd`` R37   ``vrd`` R30
                    R37           R30
==================  ============  ============  ============  ============
Macros (SRAMs)      33.31         33.31         32.60         32.60
Sequential          10.35         10.33         9.05          9.03
Clock               5.01          5.16          4.40          4.43
Combinational       1.88          1.89          1.50          1.56
Total               50.54         50.69         47.54         47.62
Internal            18.40         18.50         16.01         16.09
Switching           4.79          4.85          4.19          4.19
Leakage             1.35          1.35          1.34          1.35
==================  ============  ============  ============  ============

The first four rows are sign-off's groups, which add up to the total. The
last three are its split by kind, given as the report gives them; they
do not add up to the total, and the report does not say how much of the
macros' power they hold.

The spare cells are tied and unclocked. ``make spare-power`` gives them
leakage only at TT: 0.0545 uW on ``vrd_1200`` (0.0041% of the block's
1.338 mW of leakage) and 0.0531 uW on ``vrd`` (0.004% of 1.331 mW), about
one millionth of each block's power. ``vrd`` misses its 46.5 mW target by
1.04 mW, of which the SRAMs draw 32.6 mW (README, open points).

7. Release runs
===============

``signoff run signoff/vrd_1200.toml --release`` and ``signoff run
signoff/vrd.toml --release`` ran side by side on the closing build from a
clean checkout of ``794b0a4``, at 7 jobs each, with their own ``--out``
(28 minutes). Both ended with SIGNOFF PASS, 30 checks passed, the faults
planted at a release caught 9 of 9 and the record 18 of 18 (the figures
of the run against the rows that ``--record`` wrote). No repeat was
needed. Their output is in ``runs/R37/release_vrd_1200.txt`` and
``runs/R37/release_vrd.txt``; the closing run's sign-off output is in
``runs/R37/signoff_GRADE.txt``.

::

    vrd_1200  SIGNOFF PASS vrd_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    vrd       SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make mutant-draws`` then ran on the same checkout at 8 jobs (the
sign-off command's design, bench and mutant checks at the default draw
and seeds 2 and 3, one RTL for both grades): 29 of 30 and 19 of 20
caught in the default draw, 28 and 19 with seed 2, and 30 and 19 with
seed 3, the figures of the release 1.6 RTL before (``doc/verification.rst``,
section 7.1). The survivors are the six of the verification record
(default 15 and 97, seed 2 27, 28 and 95, seed 3 90). Each sign-off run of
the closing run drew the default draw again, with the same survivors.

8. Capacitance of the plain nets
================================

``make ruled-cap`` on both release builds (``runs/R37/ruled_cap_GRADE.txt``,
nets of 20 um of global route and more) gives the plain nets 0.886
(``vrd``) and 0.871 (``vrd_1200``) of their extracted capacitance, and
the ruled nets 1.055 and 1.043 with the rules lifted, as the flow times
them (0.887 and 0.878 with the credit). The release builds lie within
the spread of the margin builds of R35 (plain 0.867 to 0.900, ruled
1.035 to 1.055). By layer, the plain nets run from 0.856 (M6,
``vrd_1200``) to 0.933 (M4, ``vrd``). Every plain net is thus estimated
about 12% light at global route, and only the stage margins absorb it
(the plan, section 9.3; README, open points).

9. Not checked
==============

The release runs judge nothing that ``make signoff`` did not, but the
planted faults and the record. The
correlation holds on the seed-1 builds and on 15 of the 16 margin builds
of R35 (``tb/pending`` row ``correlation_draws``). Sign-off's routing
check held the ruled nets to the technology's spacing, not to their rule.
The DRC deck ran on 120 of the die's 600 windows. The SRAMs' timing,
power and IR drop rest on their typical views and are estimates. The
global-route estimate of the plain nets stays about 12% light (the plan,
section 9.3). The ECO stage (``13_eco``) found nothing violating on
either grade (worst setup +60.4 and +22.4 ps, worst hold +17.2 and
+11.1 ps in the flow's timing) and kept the routed block as it was, so its
repair was not exercised.
