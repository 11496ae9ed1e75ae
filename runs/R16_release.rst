.. ===========================================================================
.. R16_release.rst    Release 1.0: sign-off from an empty build and --release
.. ===========================================================================

==============================================
R16 Release 1.0
==============================================

1. Run
======

``make signoff`` ran on a clean clone of commit ``a1d66da``, beside the
locked limits, with an empty ``build/`` and 8 threads. It rebuilt the
block from synthesis, ran the project's own checks and then ``signoff run
signoff/vrd.toml``. ``signoff run signoff/vrd.toml --release`` followed on
the same build. The commit is tagged ``v1.0``.

It took 45 minutes, 24 of them in the sign-off command. The closing
lines of ``make signoff`` were::

    PASS  drc          3 of 3 items passed, 1408 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt,
    levels

The lock check passed, with the locked limits beside the clone. Every
figure of the sign-off command equals those of R14 and R15 but the
simulator's run time, and the project's reports (correlation, capture
timing, routed targets, floorplan targets, worst paths, hand-off check)
equal R14's byte for byte.

``signoff run signoff/vrd.toml --release`` then ran on the same build in
29 minutes and ended::

    PASS  faults       8 of 8 items passed, 36 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt,
    levels

The release planted all eight faults of the configuration (floorplan
targets, scan balance, scan shift, reset unknowns, Vt mix, insertion and
skew, capture timing and the stage margins) in copies of the project and
its build, and each was caught. Its rtl check left 846 of 36,588 compare
points to random cycles, all of them register next states that the
project's register-paired proof of the routed netlist proved in the same
build. The DRC deck ran on 120 of the die's 600 windows, with the SRAMs as
black boxes, and 41,681 markers in 14 rules that stock blocks break too
were not judged.

2. Figures
==========

Setup and hold slack by mode and corner, from the sign-off command, are
given in the table below in ps. TNS is 0 in every mode and corner.

========  =========  ========  ========  ========
Mode      Check      SS        TT        FF
========  =========  ========  ========  ========
func      setup      +58.5     +200.6    +270.8
func      hold       +51.7     +33.7     +21.7
shift     setup      +4,848.3  +4,890.8  +4,913.2
shift     hold       +51.7     +33.3     +20.4
========  =========  ========  ========  ========

The project's checks on the same build are given in the table below.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Correlation, global route              p95 15.8 ps, bias -1.7 ps, PASS
Stage margins                          0 misses at every stage, PASS
Floorplan and scan targets             start 54.2%, 16 chains of 712 to 713, PASS
Insertion and skew at SS, extracted    324.5 ps max, 310.5 ps mean, 24.7 ps, PASS
SLVT share                             3.0% of 70,581 logic cells, PASS
Capture-mode hold at FF                +17.8 ps every path, +26.7 ps core to ring,
                                       +27.4 ps ring to core, PASS
Scan shift, 16 chains                  4,108 bits, 0 mismatches, PASS
Reset unknowns                         PASS
Equivalence, routed netlist            25,444 points register by register and
                                       2,652 at outputs and macro pins, PASS
Hand-off views                         21 of 21 items, PASS
=====================================  ==============================================

3. Worst paths
==============

The five worst setup paths at SS in the functional mode are given in the
table below (``make worst-paths``). Depth counts the cells after the
launching register, cells and wires are their delays in ps, and skew is
the capture clock's delay with pessimism removal less the launch clock's.

=======  =====  =====  =====  =====  ==================================================
Slack    Depth  Cells  Wires  Skew   Start and end
=======  =====  =====  =====  =====  ==================================================
+58.6    17     808.9  7.8    -13.5  tile 2 ``history_d[26]`` to ``low_s1[58]``
+59.8    2      175.4  1.1    0.0    ``scan_in[9]`` to ``u_ring_node.entry_data_1[39]``
                                     scan input
+66.1    3      152.7  4.3    0.0    ``scan_in[13]`` to ``u_cdc.ring_dropped[2]`` scan
                                     input
+67.1    2      165.5  0.8    0.0    ``scan_in[8]`` to ``u_cdc.config_snapshot[27]``
                                     scan input
+73.5    17     798.4  3.5    -13.2  tile 2 ``history_d[36]`` to ``high_s1[33]``
=======  =====  =====  =====  =====  ==================================================

The worst hold paths at FF are +21.7 ps in the functional mode (tile 1
``cadence_s2[5]`` to the scan input of tile 0 ``history_s7[22]``, one cell)
and +21.5 ps in shift (``scan_in[12]`` to the scan input of
``u_cdc.ring_rect_count[2]``, two cells). In scan capture the worst
crossing paths are +26.7 ps core to ring (``u_cdc.status_snapshot[22]`` to
``u_cdc.ring_dropped[2]``) and +27.4 ps ring to core
(``u_cdc.config_snapshot[30]`` to ``u_cdc.cfg_score_min[1]``), with setup
over 9.6 ns in both directions at the 10 ns capture clock.

The period is limited by the first stage of the tile scorers, whose
20-bit change counts are trees of full adders 17 cells deep. Of the
809 ps of cell delay on the worst path, 124 ps are two hold buffers on the
output of ``history_d[26]``, which also feeds a short path, and about
100 ps are hold buffers that the setup repair took as plain buffers. Wire
delay is under 8 ps, and skew takes 13.5 ps. The scan-input paths come
next, because the functional mode still times ``scan_in`` against the
functional period with a 40% budget, and hold repair put 100 to 150 ps
on them. For a faster speed grade the first changes would be to keep hold
buffers out of setup repair and put hold repair on the short branch
rather than the shared net, which together free about 200 ps on this
path, and then to split the count tree over two pipeline stages, which
adds one cycle of latency to a frame of 2,093 cycles against the 2,200 of
the plan.
