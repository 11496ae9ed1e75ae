.. ===========================================================================
.. R19_release_1_1.rst    Release 1.1: area recovered, signed off again
.. ===========================================================================

==============================================
R19 Release 1.1
==============================================

1. Runs
=======

A first sign-off build ran on a clean clone of ``9151c19``, whose margins
came from two builds of seeds 2 and 3. Its flow stopped at the
correlation check. The global-route bias read +5.8 ps (limit 5), and the
margin test missed at one endpoint each: the tree's margin of 65 ps by
19.8 ps (``history_d[27]`` of tile 3) and the global route's of 35 ps by
2.3 ps (``history_d[40]`` of tile 0). Two builds had been too few to bound
the tree stage's error, and the wire estimate's factor of 0.96 too low.
The factor went to 0.97 and the margins were taken again from four builds
(run R18).

``make signoff SIGNOFF_ARGS=--record`` then ran on a clean clone of
``a5c3a72``, beside the locked limits, with an empty ``build/`` and 8
threads. It rebuilt the block from synthesis with the placer's seed 1, ran
the project's own checks and then ``signoff run signoff/vrd.toml
--record``. The record was renewed because the figures moved (cells, area, slack),
and the new ``runs/signoff.csv`` was committed in the commit tagged
``v1.1``, which changes no flow input of ``a5c3a72``. ``signoff run
signoff/vrd.toml --release`` followed on the same build, from a checkout
of that commit.

It took 43 minutes, 20 of them in the sign-off command. The closing lines of ``make signoff`` were::

    PASS  drc          3 of 3 items passed, 1169 s
            note: 42551 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/vrd.toml --release`` ended::

    PASS  faults       9 of 9 items passed, 140 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt,
    levels

It took 25 minutes. All nine faults of the configuration were planted in
copies of the project and its build, the eight of release 1.0 and the
global-route hold margin, and each was caught. The record check passed
against the record that the first run wrote.

2. Before and after
===================

The figures of release 1.0 (run R16) and release 1.1 (this run) are given
in the table below. Cell counts are ``make cell-count`` on the final
netlist, timing and power the sign-off command's.

===============================  ==================  ==================
Figure                           v1.0, R16           v1.1, R19
===============================  ==================  ==================
Placed cells                     70,581              53,810
Function logic                   32,082              32,841
Flops and lockup latches         11,402              11,402
Clock gates and tie cells        325                 325
Clock tree                       425                 399
Port buffers (not hold cells)    67                  238
Design repair buffers and        12,487              7,137
inverters
Setup repair cells               49                  31
Hold cells                       13,744              1,437
Cell area (um2, sign-off)        8,946.1             7,845.6
Setup, func SS / TT / FF (ps)    +58.5 / +200.6 /    +72.5 / +208.4 /
                                 +270.8              +279.2
Setup, shift SS / TT / FF (ps)   +4,848.3 /          +4,842.6 /
                                 +4,890.8 /          +4,886.7 /
                                 +4,913.2            +4,908.7
Hold, func SS / TT / FF (ps)     +51.7 / +33.7 /     +46.5 / +30.1 /
                                 +21.7               +17.6
Hold, shift SS / TT / FF (ps)    +51.7 / +33.3 /     +46.5 / +30.1 /
                                 +20.4               +17.6
TNS, every mode and corner       0                   0
Capture-mode hold at FF (ps)     +17.8               +17.6
Power at TT, workload (mW)       46.5                46.3
Static IR drop, worst rail       1.80%               1.70%
Clock latency, skew (sign-off)   287.3, 27.3 ps      285.2, 19.1 ps
Global-route p95, bias (ps)      15.8, -1.7          18.5, -0.4
Margin misses                    0 (setup)           0 (setup and hold)
SLVT share                       3.0%                3.5%
===============================  ==================  ==================


The cells of this run by class and stage (``make cell-count``) are given
in the table below.

============================  =========  ================  ==============  ==================  ==========  ============  ==============  ==========
Class                         Synthesis  Global placement  Scan stitching  Detailed placement  Clock tree  Global route  Detailed route  ECO, final
============================  =========  ================  ==============  ==================  ==========  ============  ==============  ==========
Function logic                   32,857            32,857          32,841              32,841      32,841        32,841          32,841      32,841
Flops                            11,396            11,396          11,396              11,396      11,396        11,396          11,396      11,396
Lockup latches                        0                 0               6                   6           6             6               6           6
Clock gates                          89                89              89                  89          89            89              89          89
Tie cells                             2               236             236                 236         236           236             236         236
Clock tree                            0                 0               0                   0         399           399             399         399
Port buffers                          0                 0               0                 248         245           238             238         238
Buffers, design repair                0             6,118           6,118               6,118       6,118         7,137           7,137       7,137
Inverters, design repair              0                 0               0                   0           0             0               0           0
Buffers, setup repair                 0                 0               0                   0           2            29              29          29
Inverters, setup repair               0                 0               0                   0           0             0               0           0
Logic, setup repair                   0                 0               0                   0           0             0               0           0
Buffers and inverters, other          0                 0               0                   0           2             2               2           2
Hold cells to scan inputs             0                 0               0                   0         730           877             877         877
Hold cells to flop data               0                 0               0                   0          22            90              90          90
Hold cells to macro pins              0                 0               0                   0           0             0               0           0
Hold cells to output ports            0                 0               0                   0           0             0               0           0
Hold cells to logic inputs            0                 0               0                   0         379           470             470         470
Placed cells                     44,344            50,696          50,686              50,934      52,465        53,810          53,810      53,810
Hold cells                            0                 0               0                   0       1,131         1,437           1,437       1,437
Cell area (um2)                 6,165.6           7,551.1         7,551.2             7,569.3     7,752.4       7,845.6         7,845.6     7,845.6
Taps                                  0             5,917           5,917               5,917       5,917         5,917           5,917       5,917
Fill                                  0                 0               0                   0           0             0         724,817     724,817
============================  =========  ================  ==============  ==================  ==========  ============  ==============  ==========

3. Causes
=========

Placement no longer keeps the buffers of the placer's own timing passes,
which in release 1.0 came to 12,203 buffers and inverters put in at a
rough placement. Design repair on the spread placement adds 6,118, and
1,019 more at global route, for the slew limit of 120 ps and the load
limits. The slew limit stays, because without it the global-route error
doubled (run R17).

The hold cells fell from 13,744 to 1,437 for four reasons. Setup repair,
design repair and port buffering no longer take them as buffers (3,885
and 251 in release 1.0). The scan links are ordered by clock leaf, so
10,372 of the 11,091 core links join two flops of one leaf and need none.
The hold margin rests on the flow's own error (20 ps at global route,
where release 1.0 added a flat 25 ps), and the shift mode that sign-off
times is now in the flow's hold repair. 877 hold cells remain on scan
inputs, mostly at links between leaves and at the ring-domain heads, 90 on
flop data and 470 on logic inputs. 262 of them went on the short branch
of a path that shares its end with a long one.

4. Checks
=========

The project's own checks on the same build are given in the table below.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Correlation, global route              p95 18.5 ps, bias -0.4 ps, PASS
Setup and hold margins                 0 misses at every stage, PASS
Floorplan and scan targets             start 54.2%, 16 chains of 712 to 713, PASS
Insertion and skew at SS, extracted    318.2 ps max, 308.1 ps mean, 19.2 ps, PASS
SLVT share                             3.5% of 53,810 logic cells, PASS
Capture-mode hold at FF                +17.6 ps every path, +22.9 ps core to ring,
                                       +19.1 ps ring to core, PASS
Scan shift, 16 chains                  4,108 bits, 0 mismatches, PASS
Reset unknowns                         PASS
Equivalence, routed netlist            25,444 points register by register and
                                       2,652 at outputs and macro pins, PASS
Hand-off views                         21 of 21 items, PASS
=====================================  ==============================================


5. Worst paths
==============

The five worst setup paths of the functional mode at SS are all scan
inputs (+70.7 to +88.0 ps), timed against the functional period with a
40% budget and delayed by the hold cells that their minimum input delay
of 0 ps needs. The worst functional endpoints follow at about +100 ps:
the ``desc_valid`` output (+99.5 ps) and the history input of tile 3 from
the bank reads (+100.3 ps). The count trees of the tile scorers, which set
the period of release 1.0 with 224 ps of hold cells on them, no longer
lead. The worst
hold paths at FF are scan links between clock leaves (+17.6 ps), where
hold repair stopped at the margin of 20 ps.

6. Not checked
==============

The sign-off rtl check left 825 of 36,585 compare points to 20,000
random cycles, all of them register next states that the project's
register-paired proof of the same routed netlist proved. The DRC deck ran
on 120 of the die's 600 windows, with the SRAMs as black boxes, and
42,551 markers in 14 rules that stock blocks break too were not judged.
The ECO stage found nothing to repair, so its repair path is still not
exercised on a real violation. Power, IR drop and the timing through the
SRAMs rest on their typical views and are estimates. The placement of
seed 1 is one draw: the builds of R18 show how far others spread.
