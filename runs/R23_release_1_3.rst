.. ===========================================================================
.. R23_release_1_3.rst    Release 1.3: revision 2 through the full flow
.. ===========================================================================

==============================================
R23 and R24 Release 1.3
==============================================

1. Runs
=======

R23 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``3531faf`` beside the locked limits, with an empty ``build/`` and 8
threads. The flow rebuilt revision 2 from synthesis with the placer's seed
1. Its global-route correlation missed its limits (p95 22.6 ps, bias
+7.4 ps), and ``make signoff`` named that miss and went on, since the
margin test had passed. The sign-off command passed (SIGNOFF PASS, 29
passed) and wrote its record, committed in ``8df4627``. Its power read
46.70 mW, over the 46.5 mW of the targets. ``signoff run signoff/vrd.toml
--release`` then ran on that build while four margin builds and a power
run shared the machine. The machine ran out of memory, the kernel stopped
one of the sign-off command's routing checks (``ERROR routing``, openroad
exited with -9), and the run was stopped. That release run is void.

The swaps to SLVT in the resizing repair at global route were then taken
out (``5c70e08``, run R22, round 6), which also brought the global-route
correlation within its limits.

R24 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``5c70e08`` in the same way, once and without a break. The closing lines
were::

    PASS  drc          3 of 3 items passed, 1390 s
    PASS  ir           2 of 2 items passed, 1487 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It took 47 minutes, 25 of them in the sign-off command, and at most 10 GB
in one process. Before the sign-off command, ``make signoff`` ran the
flow, the correlation (passed), ``make check``, the cell count, the
hand-off views and their check (21 passed), the routed targets, the
capture timing, the worst paths, the equivalence of the routed netlist,
the scan shift and the four-state reset simulation, all passing.

The record was written once, in this run, and is committed in ``2ebb4f8``,
which changes nothing else that the build reads. ``signoff run
signoff/vrd.toml --release`` followed on the same build from a checkout of
``2ebb4f8``, with nothing else running, and ended::

    PASS  drc          3 of 3 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1613 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 140 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 33 minutes. All nine faults of the configuration were planted in
copies of the project and its build, and each was caught. The record
check passed against the record that R24 wrote.

2. Before and after
===================

The figures of release 1.3 (R24), of release 1.2 (the ECO block, R21) and
of release 1.1 (R19) are given in the table below. Timing, power and IR
drop are the sign-off command's, cell counts ``make cell-count``'s.

=======================================  ======================  ======================  ======================
Figure                                   v1.3 (R24)              v1.2 (R21)              v1.1 (R19)
=======================================  ======================  ======================  ======================
Setup func SS / TT / FF (ps)             +85.0 / +215.9 /        +71.2 / +208.6 /        +72.5 / +208.4 /
                                         +284.9                  +279.0                  +279.2
Setup shift SS / TT / FF (ps)            +4,823.5 / +4,875.3     +4,842.3 / +4,886.5     +4,842.6 / +4,886.7
                                         / +4,903.0              / +4,908.5              / +4,908.7
Hold SS / TT / FF, every mode (ps)       +47.3 / +30.4 /         +46.4 / +30.1 /         +46.5 / +30.1 /
                                         +18.1                   +17.6                   +17.6
TNS, every mode and corner               0                       0                       0
Capture hold FF, every path / core to    +18.1 / +22.6 /         +17.6 / +22.8 /         +17.6 / +22.9 /
ring / ring to core (ps)                 +22.0                   +18.1                   +19.1
Placed cells / hold cells                53,682 / 1,505          53,951 / 1,431          53,810 / 1,437
Cell area (um2)                          7,943.7                 7,859.3                 7,845.6
SLVT share                               3.3%                    3.5%                    3.5%
Power (mW) / IR drop                     46.72 / 1.72%           46.35 / 1.70%           46.35 / 1.70%
Latency / skew, sign-off (ps)            282.7 / 18.3            285.3 / 19.1            285.2 / 19.1
Insertion max / mean / spread, own (ps)  318.3 / 305.2 / 19.2    318.3 / 308.2 / 19.1    318.2 / 308.1 / 19.2
Global-route overflow (gcell edges)      2                       not kept                12
Correlation p95 / bias (ps)              15.5 / +3.0             not repeated            18.5 / -0.4
Margin misses, setup and hold            0                       not repeated            0
Scan                                     16 chains, 712-713,     16 chains, 712-718,     16 chains, 712-713,
                                         4,099 bits, 0 mism.     4,179 bits, 0 mism.     4,108 bits, 0 mism.
Equivalence points (registers, outputs)  25,462 / 2,652          25,462 / 2,652          25,444 / 2,652
Mutants, default draw (all / control)    29 of 30 / 19 of 20     29 of 30 / 19 of 20     29 of 30 / 19 of 20
Coverage lines / branches                99.8% / 99.5%           99.8% / 99.5%           99.8% / 99.5%
Cycles at field value 0                  2,093 / 2,698 /         2,093 / 2,698 /         2,093 / 2,698 /
                                         14,452                  14,452                  14,452
=======================================  ======================  ======================  ======================

The power rose by 0.37 mW over release 1.2 and missed the target of 46.5
mW. Of the 46.72 mW, 32.56 mW are in the macros, 4.40 mW in the clock
network and 1.34 mW leakage. The cause of the rise was not traced
(README, open points).

3. Worst paths
==============

The worst setup paths of the functional mode at SS are the scan inputs into
the ring node, whose paths hold only the port buffer and hold cells, as in
release 1.1 (``make worst-paths``)::

      Slack  Depth   Cells  Wires   Skew  Startpoint    Endpoint
       85.1      2   158.6    2.5   +0.0  scan_in[11]   u_ring_node.entry_data_0[34]$_DFF_P_/SI
       89.2      1   149.3    2.0   +0.0  scan_in[10]   u_ring_node.entry_data_0[43]$_DFF_P_/SI

The worst endpoint other than a scan input reads +120.8 ps in the flow's
extraction, a write-data input of the bitmap buffer. The tile scorers'
paths from ``u_scorer.side_q``, which failed in round 0 of run R22 on the
same seed, are not among the worst. The worst hold paths at FF are scan
links between flops of one leaf::

      Slack  Depth   Cells  Wires   Skew  Startpoint                                   Endpoint
       18.1      0    47.3    2.1  +18.4  u_scorer.g_tile[1]...changes_s4[1]/QN       u_scorer.captured[218]/SI
       18.6      0    36.9    0.1   +2.5  u_scorer.g_tile[2]...history_s7[28]/QN      ...history_s7[24]/SI

4. Correlation and margins
==========================

The correlation and margin test of R24's build read as below
(``build/vrd/reports/correlation.txt``)::

    95th percentile of |estimate - extracted|   15.5 ps (limit 20)
    mean bias of estimate - extracted          +3.0 ps (limit 5)
    PASS correlation

    stage             matched     bias  p95 |err|  worst opt  margin  misses
    1_synth               999    -58.3      162.0     +105.0     205       0
    2_floorplan           999   +177.2      297.1     +336.7     460       0
    6_place               999    -62.3      261.9      +81.5     145       0
    8_detail_place       1000    -53.5      191.5      +94.5     125       0
    9_cts                1000    -90.3      264.1      +46.6     115       0
    10_groute            1000     +3.0       15.6      +37.0      55       0
    10_groute, hold      1000     +0.3        1.4       +9.5      20       0
    PASS margins: 0 misses

5. Layout
=========

The README's picture is the routed block of R24 (``make readme-picture``).

6. Not checked or not met
=========================

- Power is over the target of 46.5 mW (README, open points).
- The margin builds of the signed flow found one stage over its margin in
  one build (run R22, round 6).
- DRC ran on the sign-off command's windows only, the macros are black
  boxes in DRC and LVS, and power and IR drop rest on typical-only macro
  views.
- The release run of R23 is void, as said above.
- The comment on the second repair in ``tools/flow.mk`` says that the
  swaps to SLVT took the power over its limit. Round 6 of run R22 showed
  that they did not. The file is an input of the signed build, so the
  comment is left as it stands.
