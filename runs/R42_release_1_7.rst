.. ===========================================================================
.. R42_release_1_7.rst    Release 1.7, both speed grades signed off
.. ===========================================================================

==========================================
R42 Release 1.7, both speed grades
==========================================

1. Runs
=======

The closing run was ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_GRADES="vrd_1200 vrd"`` on an empty build folder of a clean
checkout of ``0500f8c``, beside the locked limits, once and without a
break, at 8 threads (the Makefile's pinned count) and placer seed 1. It
built both layouts side by side, then ran each grade's own checks and
sign-off in turn. Nothing that a build reads changed while it ran. Both
sign-off runs ended with SIGNOFF PASS, 29 checks passed, and wrote their
grade's rows of ``runs/signoff.csv`` once. The record commit
``3b21721`` holds those rows and changes nothing else. ``make signoff``
ended with failure (exit 2), since ``vrd``'s hand-off check failed 3 of
its 21 items; every other own check passed on both grades.

::

    vrd_1200  SIGNOFF PASS vrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    vrd       SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks of ``make signoff`` that passed on both grades: the
global-route correlation and the setup and hold margin tests, the
floorplan check of the spare groups on the tree stage and on the final
block, the routed targets (threshold-voltage mix, insertion, skew), scan
capture timing, the worst paths, the equivalence proof of the routed
netlist (25,780 register and 2,652 output compare points on each grade),
the shift simulation of all 16 chains on the routed netlist (4,100 bits
over 979 cycles, 0 mismatches), the reset-X simulation on the RTL and the
routed netlist, the power-up test from 16 random start states, and the
spare cells' power. The hand-off check passed 21 of 21 on ``vrd_1200``
and 18 of 21 on ``vrd`` (section 5).

The layout of ``vrd`` is that of the working run R39, file for file (the
final DEF and netlist have the same checksums): the commits between
change ``vrd``'s build only in scripts whose result is the same on it.
The layout of ``vrd_1200`` differs from the trial build of R40 by the
scan order of chain 6, which R41 showed broken (``545f839``).

2. Before and after
===================

The figures are the sign-off command's (``build/signoff/GRADE/
report.json``) for timing, area, power and IR drop, and the flow's own
reports for the rest. Release 1.6 is its release run R37.

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``vrd_1200`` 1.7    ``vrd_1200`` 1.6    ``vrd`` 1.7         ``vrd`` 1.6
                                            R42                 R37                 R42                 R37
==========================================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF (ps)                +10.5 / +125.1 /    +21.8 / +120.9 /    +81.2 / +212.9 /    +59.8 / +199.5 /
                                            +167.4              +169.8              +266.4              +271.4
Setup shift SS / TT / FF (ps)               +4,826.5 /          +4,803.4 /          +4,835.5 /          +4,799.2 /
                                            +4,877.3 /          +4,862.6 /          +4,887.9 /          +4,858.1 /
                                            +4,903.9            +4,895.2            +4,913.2            +4,886.7
Hold func SS / TT / FF (ps)                 +39.1 / +23.2 /     +40.8 / +24.0 /     +46.3 / +26.9 /     +47.5 / +30.4 /
                                            +11.8               +14.7               +11.8               +17.1
Hold shift SS / TT / FF (ps)                +39.1 / +23.2 /     +40.8 / +22.9 /     +46.3 / +26.8 /     +47.5 / +30.4 /
                                            +11.8               +10.5               +11.7               +16.4
Capture hold FF, all / core-ring /          +11.8 / +22.3 /     +10.5 / +20.9 /     +12.8 / +26.8 /     +16.6 / +25.6 /
ring-core (ps)                              +23.6               +23.7               +22.6               +21.6
Timed / excepted endpoints                  62,659 / 276        48,474 / 282        62,659 / 276        48,476 / 286
Placed cells / hold cells                   54,730 / 744        55,231 / 917        54,219 / 1,221      54,124 / 1,442
Spare cells / groups / area (um2)           540 / 38 / 64.6     554 / 39 / 66.3     540 / 38 / 64.6     540 / 38 / 64.6
Cell area (um2)                             8,437.9             8,469.4             8,206.5             8,246.1
Wire length (um) / vias                     625,957 / 584,159   628,044 / 584,335   649,847 / 581,234   637,568 / 563,764
Power at TT (mW)                            50.42               50.54               47.40 (missed)      47.54 (missed)
IR drop, worse rail                         2.39% (16.7 mV)     2.44% (17.1 mV)     1.90% (13.3 mV)     1.98% (13.9 mV)
Clock buffers (tree stage)                  419                 428                 406                 not kept
Clock insertion max / mean, skew (ps)       342.9 / 328.4,      321.4 / 306.7,      326.8 / 311.2,      325.0 / 310.9,
                                            25.1                23.6                27.3                24.5
SLVT share                                  3.2%                3.2%                2.9%                3.1%
Correlation p95 / bias (ps)                 13.3 / +0.5         15.4 / +1.7         16.3 / +2.3         17.1 / +2.2
Margin misses, setup / hold                 0 / 0               0 / 0               0 / 0               0 / 0
Equivalence, register / output points       25,780 / 2,652      25,772 / 2,652      25,780 / 2,652      25,772 / 2,652
Hand-off check                              21 of 21            21 of 21            18 of 21 (missed)   21 of 21
==========================================  ==================  ==================  ==================  ==================

Every target of release 1.7 is met on ``vrd_1200``. On ``vrd`` every one
is met but power (46.5 mW, ``tb/pending`` row ``vrd_power``) and the
hand-off check (``vrd_handoff_check``). The timed endpoints rose by
about 14,180 on both grades, since the shift mode now times ``scan_en`` to every
scan flop and clock gate, and the exceptions by one, the new
synchronizer's bound on ``ring_rst_n``. The shift mode's worst hold is
that of the functional mode on both grades, since the capture paths now
stand in it.

Against release 1.6, ``vrd_1200`` lost 11.3 ps of setup at SS and its
power fell by 0.12 mW, with 9 fewer clock buffers and 173 fewer hold
cells; ``vrd`` gained 21.4 ps of setup and its power fell by 0.14 mW.
The tree of ``vrd_1200`` is later (mean insertion +21.7 ps), from the
cluster size of 64 (R40), and the worst path of both grades is a scan
link whose budget counts from the mean arrival (section 3).

3. Worst setup paths at SS
==========================

The five worst functional setup paths of each grade at SS, from sign-off's
own timing report, are in ``runs/R42/worst_setup_vrd_1200.txt`` and
``runs/R42/worst_setup_vrd.txt``, stage by stage (written by
``scripts/path_excerpt.py`` from ``build/signoff/GRADE/timing/func/SS/
setup.rpt``). Each grade's sign-off output, correlation report and, for
``vrd``, hand-off check are beside them. In summary (delays in ps):

========  ======  ===================  ==========================================  ==========================================
Grade     Slack   Start                End                                         Kind
========  ======  ===================  ==========================================  ==========================================
vrd_1200  +10.5   ``scan_in[7]``       ``u_ring_node.entry_data_0[25]`` SI         scan link to a ring-domain chain head, four
                                                                                   hold and port cells
vrd_1200  +18.1   ``scan_in[5]``       ``u_ring_node.entry_data_1[37]`` SI         as above
vrd_1200  +19.2   ``bitmap_data[51]``  bitmap buffer write data                    port path with three hold cells
vrd_1200  +20.3   ``bitmap_valid``     the bitmap buffer's clock gate enable       port path with hold cells
vrd_1200  +21.3   ``scan_in[8]``       ``u_cdc.ring_frame[6]`` SI                  scan link, as the first
vrd       +81.2   ``scan_in[11]``      ``u_ring_node.entry_data_1[19]`` SI         scan link to a ring-domain chain head
vrd       +84.9   ``scan_in[9]``       ``u_ring_node.reg_lag_mask[7]`` SI          as above
vrd       +90.8   ``scan_in[8]``       ``u_ring_node.entry_data_1[32]`` SI         as above
vrd       +94.0   ``scan_in[7]``       ``u_ring_node.entry_data_0[11]`` SI         as above
vrd       +100.8  ``scan_in[10]``      ``u_cdc.ring_frame[15]`` SI                 as above
========  ======  ===================  ==========================================  ==========================================

Every one of the ten is an input-port path that carries hold cells, as in
release 1.6 (R37, section 4): the kit's scan flop keeps a setup check at
SI with ``scan_en`` held at 0, the link falls under the crossing bound of
one core period, which gives the capture side no clock latency, and its
budget counts from the mean clock arrival, so a later tree takes from
these paths one for one.

The worst register-to-register path at SS, from the flow's own timing of
the extracted block (``make worst-paths``), runs on ``vrd_1200`` from
``u_scorer.read_group[10]`` to the address of the east bank 2 (+94.2 ps,
8 cells, 90.6 ps of clock skew against it, the macro's clock lead), and on
``vrd`` from ``u_grower.probe[23]`` to ``u_grower.settle_read[3]``
(+169.6 ps, 18 cells).

4. Chains
=========

Both grades have 16 chains, of 722 flops (chains 0, 4, 8 and 12) and 723
flops (the others), 11,564 scan flops and 5 lockup latches in all. The
data at ``scan_out`` is true on the chains of 722 and inverted on those of
723, since every scan flop inverts. The chain lists are
``build/GRADE/reports/scan_chains.tsv``, and the integration notes give
the table (section 18).

5. Hand-off check of ``vrd``
============================

The hand-off check of ``vrd`` failed 3 of 21 items, as in R39::

    FAIL sdc_shift_slack   38020 endpoints at each corner, setup and hold within SS 2.43 and 2.37, TT 0.01 and 0.05,
                           FF 0.00 and 0.08 ps of the project's constraints (limit 2.0)
    FAIL ports_SS          view looser by at most 2.58 ps (ring_in_data[45] setup), tighter by at most 10.40 ps
    FAIL ports_TT          view looser by at most 1.83 ps (ring_in_data[47] setup), tighter by at most 7.35 ps

The hand-off shift SDC names ``history_s5[35]`` of tile scorer 0, within
0.04 ps of the registers that the hand-off script takes for sign-off's at
each corner (``history_s5[46]`` at SS). A session of the project's shift
constraints at SS alone, on this build, picked ``history_s5[46]`` too, but
the check's own session of them picked ``u_video_map.word_index[1]``,
2.4 ps away; the difference between the two sessions was not found. The
views' optimism on the setup of ``ring_in_data`` was not traced. Both are
under 3 ps against port slacks of 3.6 ns and more. On the trial build of
R40 the same checks passed on ``vrd``, and on ``vrd_1200`` the functional
constraints missed by 0.27 ps on the ``ring_clk`` ports (R40, section 3).

6. Power by group
=================

Power at TT under the workload, by group, in mW (sign-off):

==================  ============  ============  ============  ============
Group               ``vrd_1200``  ``vrd_1200``  ``vrd`` R42   ``vrd`` R37
                    R42           R37
==================  ============  ============  ============  ============
Macros (SRAMs)      33.31         33.31         32.60         32.60
Sequential          10.35         10.35         9.05          9.05
Clock               4.92          5.01          4.33          4.40
Combinational       1.84          1.88          1.42          1.50
Total               50.42         50.54         47.40         47.54
Internal            18.29         18.40         15.94         16.01
Switching           4.78          4.79          4.12          4.19
Leakage             1.35          1.35          1.34          1.34
==================  ============  ============  ============  ============

The spare cells draw 0.0531 uW of leakage at TT on each grade (``make
spare-power``), 0.004% of each block's leakage.

7. Release runs
===============

``signoff run signoff/vrd_1200.toml --release`` and ``signoff run
signoff/vrd.toml --release`` then ran side by side on the closing build
from a checkout of the record commit ``3b21721``, at 7 jobs each, each
with its own ``--out`` (40 minutes). Both ended with SIGNOFF PASS, 30
checks passed, the faults planted at a release caught 9 of 9 and the
record 18 of 18. No repeat was needed. Their output is in
``runs/R42/release_vrd_1200.txt`` and ``runs/R42/release_vrd.txt``. The
commits between ``0500f8c`` and the record commit change documents, run
records and the text of rows of ``tb/pending`` without a colon, which the
sign-off command does not read as pending items.

::

    vrd_1200  SIGNOFF PASS vrd_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    vrd       SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make mutant-draws`` ran on the RTL and bench of release 1.7 before the
closing run: 29 of 30 and 19 of 20 in the default draw, 28 and 19 with
seed 2, and 29 and 19 with seed 3, with the seven known survivors
(``doc/verification.rst``, section 10).

8. Not checked
==============

The release runs judge nothing that ``make signoff`` did not, but the
planted faults and the record. No correlation record was written for the
documents (``doc/correlation.rst`` stays that of R37), and no margin
builds were made of the release 1.7 flow; the stage margins are those of
R35. Sign-off's routing check held the ruled nets to the technology's
spacing, not to their rule. The DRC deck ran on a fifth of the die's
windows. The SRAMs' timing, power and IR drop rest on their typical views
and are estimates. The short core reset inside a ring reset is tested at
one phase of the two clocks only (``doc/verification.rst``, section 10).
