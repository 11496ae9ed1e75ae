.. ===========================================================================
.. R30_release_1_5.rst    Release 1.5, both speed grades signed off
.. ===========================================================================

==========================================
R30 Release 1.5, both speed grades
==========================================

1. Runs
=======

The closing run was ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_GRADES="vrd_1200 vrd"`` on an empty build of a clean clone of
``6ec8c6c``, once and without a break, at 8 threads. It built both
layouts side by side, then ran each grade's own checks and sign-off in
turn, and took 70 minutes. Every own check passed on both grades, the
correlation and the margin test among them, and both sign-off runs ended
with SIGNOFF PASS, 29 checks passed, and wrote their grade's rows of
``runs/signoff.csv`` once. The record commit ``274c772`` holds them and
changes nothing else that a build reads. ``make signoff`` ended without
failure.

``signoff run signoff/vrd_1200.toml --release`` and ``signoff run
signoff/vrd.toml --release`` then ran side by side on the same build from
a checkout of ``274c772``, at 7 jobs each (31 minutes). ``vrd_1200`` passed,
but ``vrd`` ended with SIGNOFF FAIL, 29 checks passed and the fault check
at 8 of 9:

::

    fail slow_ring_branch: the command exited with 0 and did not print
    'FAIL core_to_ring hold at FF'

The tree of this ``vrd`` build feeds the ring domain from two buffers at
the clock mux, and the fault swapped only the last one found, which
drives a single leaf, so capture hold stayed met. The fault now swaps
every buffer behind the mux (``44cb700``), which changes nothing that a
build reads. Both release runs were repeated side by side on the same
build from a checkout of ``44cb700`` (26 minutes), and both ended with
SIGNOFF PASS, 30 checks passed, faults 9 of 9 and record 18 of 18.

::

    vrd_1200  SIGNOFF PASS vrd_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    vrd       SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2. Results
==========

The figures of both grades are given in the README's target table and
in ``doc/correlation.rst``. The lines below are from the reports.

::

    vrd_1200  SIGNOFF PASS vrd_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
              setup/func/SS  0.014334 ns, u_bank_east.rd_bank_q[53] to
                             u_scorer.g_tile[3].u_tile_scorer.history_d[19]
              hold/func/FF   0.013928 ns
              power          50.69 mW on the run test=workload +period_ns=0.833, corner TT
              correlation    p95 18.1 ps, bias +0.6 ps; margins 0 misses
    vrd       SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
              setup/func/SS  0.061291 ns, a scan input of the ring node
              hold/func/FF   0.017644 ns
              power          47.62 mW on the run test=workload, corner TT
              correlation    p95 14.1 ps, bias +3.6 ps; margins 0 misses

The before-and-after figures against release 1.4 (R27) and release 1.3
(R24) are given in the table below.

=====================================  ====================  ====================  ====================  ====================  ====================
Figure                                 ``vrd_1200`` 1.5      ``vrd_1200`` 1.4      ``vrd`` 1.5           ``vrd`` 1.4           ``vrd`` 1.3
=====================================  ====================  ====================  ====================  ====================  ====================
Setup, func SS/TT/FF (ps)              +14.3/+117.6/+159.7   +15.5/+110.4/+155.9   +61.3/+197.7/+261.0   +73.8/+209.2/+270.8   +85.0/+215.9/+284.9
Setup, shift SS (ps)                   +4,828.1              +4,812.9              +4,821.9              +4,816.5              +4,823.5
Hold SS/TT/FF, every mode (ps)         +40.3/+23.6/+13.9     +30.8/+20.8/+7.4      +38.4/+27.9/+17.6     +45.8/+29.7/+17.4     +47.3/+30.4/+18.1
Placed cells / hold cells              55,572 / 1,417        55,136 / 876          53,895 / 1,281        54,004 / 1,178        53,682 / 1,505
Cell area (um2)                        8,479.5               8,301.1               8,281.3               8,256.6               7,943.7
Power (mW)                             50.69                 50.58                 47.62                 47.59                 46.72
IR drop                                2.37%                 2.49%                 2.15%                 2.20%                 1.72%
Insertion max / skew (ps)              340.0 / 33.1          326.8 / 21.7          335.4 / 35.6          320.2 / 20.8          318.3 / 19.2
SLVT                                   3.2%                  3.4%                  2.9%                  2.8%                  3.3%
Correlation p95 / bias (ps)            18.1 / +0.6           25.1 / +3.8           14.1 / +3.6           23.1 / +5.0           15.5 / +3.0
Margin misses                          0                     2                     0                     0                     0
Hand-off check                         21 of 21              not run               21 of 21              20 of 21              21 of 21
Cells resized DP / CTS / GR sizing     10,121 / 3,681 / 3    287 / 6,722 / 941     8,874 / 2,805 / 428   8,099 / 3,332 / 369   0 / 0 / 2,319
=====================================  ====================  ====================  ====================  ====================  ====================

The faster grade's cells and area rose against release 1.4 (+436 cells,
+178 um2). The repair after detailed placement resized 10,121 cells where
it had resized 287: with the clock gates' leads it times the enables as
the tree will, and it sizes every path under its target. Its power rose
by 0.11 mW to 50.69 mW, 0.006 mW under the target. The clock tree's
insertion and skew rose by 13 to 15 ps on both grades. The global-route
correlation and the margin test now hold on both grades' release builds,
and the worst optimism at global route fell from +70.4 to +33.0 ps
(``vrd_1200``) and from +54.7 to +33.2 ps (``vrd``).

3. Not checked
==============

The correlation limits hold on the release builds and on no margin build
(run R29). ``vrd`` misses its power target after three attempts (README,
open points). The release runs judged nothing that ``make signoff`` had
not, but the faults and the record. Sign-off's routing check held the
ruled nets to the technology's spacing, not to the late-net rule. Global
route of ``vrd_1200`` ended with 266 gcell edges over the adjusted
capacity, all with free tracks (run R28).
