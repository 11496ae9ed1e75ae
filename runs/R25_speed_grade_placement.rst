.. ===========================================================================
.. R25_speed_grade_placement.rst    First builds of both speed grades
.. ===========================================================================

======================================================
R25 First builds of both speed grades, placed repairs
======================================================

1. Runs
=======

The RTL with the read selects copied per byte lane and the core reset's
last stage copied per port (``0c5a20e``) was built with ``make flow`` on
the flow of ``8716ed6``, placer seed 1, once for each grade: ``vrd`` at 7
threads and ``vrd_1200`` at 8, side by side. Before that, the repairs after
detailed placement were tried on the detailed-placement input of release
1.3's sign-off build (R24) and of the first ``vrd_1200`` build, each in a
session of its own at 2 threads. Sign-off's power check was run alone on
the ``vrd`` build, and its crossing and structure checks on the
``vrd_1200`` build.

2. Repairs after detailed placement
===================================

On release 1.3's placement the worst path after detailed placement ran
from ``u_bank_west.rd_bank_q[1]`` through a NAND2, an OR2 and 17 slew
buffers of the decoded select to the mux cells of every lane (-231.1 ps
at 0.952 ns). The trials of the table below repaired that placement to
the stage's margin of 125 ps.

=============================================  =======  =======  ==========
Repair                                         Resized  Added    Worst after
=============================================  =======  =======  ==========
few cells at a time (the flow of 1.3)          0        0        -231.1
few cells, target 0                            0        0        -231.1
few cells, only ends within reach              0        0        -231.1
few cells, close reachable ends                0        0        -231.1
every move                                     16,255   7,921    +127.9
sizing alone, within each Vt                   9,041    0        +24.2
=============================================  =======  =======  ==========

The few-cells repair goes by the worst endpoint and, where that endpoint
cannot be mended a cell at a time, changes nothing at all. With the
selects copied, the worst endpoint in its own table is a clock-gate enable
(``u_video_map.u_pending_gate``, -80 ps against the target), which the
placer times against the tree to come, and the repair still changed no
cell at 0.833 ns (worst -59.2 ps). Sizing alone over every endpoint under
the target reached +26.1 ps with 8,773 cells resized and none added,
while the repair with every move added 9,070 buffers. The repairs after
detailed placement and after the tree therefore size alone (``8716ed6``).

3. Results
==========

The table below gives the first builds against release 1.3 (R24, seed 1
at 8 threads). Slack is the worst functional setup at SS other than at
scan inputs, from the flow's own tables, in ps.

==================================  ==================  ==================  ==================
Figure                              1.3, 0.952 ns       vrd, 0.952 ns       vrd_1200, 0.833 ns
==================================  ==================  ==================  ==================
After detailed placement            -231.1              +114.2              +26.6
After the tree                      -297.8              +55.4               +0.1
After global route                  +117.3              +97.7               +8.2
Extracted, worst (scan inputs too)  +86.1               +55.7               +17.3
Grower, extracted                   +154.7              +168.2              +75.7
``desc_valid``, extracted           +131.3              +149.2              +55.5
``bitmap_ready``, extracted         +164.3              +178.8              +81.7
Cells resized after placement       0                   8,064               8,773
Cells resized after the tree        0                   3,249               3,602
Cells resized at global route       2,319               743                 933
Placed cells                        53,682              53,653              55,871
Cell area (um2)                     7,943.7             8,237.5             8,402.5
Correlation p95 / bias (ps)         15.5 / +3.0         39.7 / +9.8         24.7 / +2.7
==================================  ==================  ==================  ==================

The worst endpoint of ``vrd`` after extraction is a scan input of the ring
node, whose path is the port buffer and two hold cells (137 ps) from the
mean clock arrival to the functional period. The core tree's latency rose
from 254 to 325 ps to 286 to 352 ps after the tree, with 155 more sinks
and 9% more wire, and that path lost the difference.

Sign-off's power check read 47.47 mW on the ``vrd`` build, against 46.72 mW
in R24. By instance, the flops rose by 0.33 mW (the 160 select copies),
slew buffers by 0.44 mW, the synthesized gates by 0.22 mW (the select
decode of every lane), and the clock buffers fell by 0.22 mW. Against
release 1.2 (R21) the 0.37 mW of release 1.3 were clock buffers
(+0.24 mW) and slew buffers (+0.10 mW), while the gates that the
global-route resizing touched moved by 0.01 mW. The resizing was thus not
the cause of release 1.3's rise. ``repair_timing -recover_power 100`` on
the ``vrd`` build's global routes resized 13,286 cells and lowered the
flow's power estimate at default activity by 1.6%, most of it in
combinational cells, which carry 1.7 mW of the workload's power, so about
0.1 mW. It was not taken into the flow.

4. Failures
===========

Sign-off's crossing check failed the port copies of the reset
synchronizer:

::

    fail reset/rst_n: rst_n to u_core_reset_sync.meta: stage 1 of 2
    (u_core_reset_sync.meta) must feed one flip-flop of its own clock and
    nothing else, and feeds u_core_reset_sync.q, u_core_reset_sync.q_desc,
    u_core_reset_sync.q_link

The copies were taken out (``687d7b5``), and the one flop gates both ports
again. The power check of ``vrd_1200`` failed because the workload ran the
core clock at 0.952 ns, and ``signoff/vrd_1200.toml`` now runs it at
0.833 ns. The correlation missed its limits on both builds, and the margin
test failed on ``vrd`` (35 misses) and ``vrd_1200`` (7 misses), where the
margins were still those of release 1.3. A scorer path of ``vrd``, for
example, read +204.9 ps at global route and +155.9 ps extracted: three
long nets from the lane mux to the tile scorer carried 35 to 42% more
capacitance after extraction than in the global-route estimate. The
kit's extraction rules as the estimate (the layout tool's forecast) moved the bias
to -5.3 ps (``vrd``) and -9.1 ps (``vrd_1200``) with a p95 error of 25.5
and 37.3 ps, and were not taken.
