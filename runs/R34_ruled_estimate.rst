.. ===========================================================================
.. R34_ruled_estimate.rst    Estimate of ruled nets, and the scorer region
.. ===========================================================================

==================================================
R34 Estimate of ruled nets, and the scorer region
==================================================

1. Runs
=======

The sixteen margin builds of R33 (``467f508``, placer seeds 2 to 9) were
read with ``make ruled-cap`` (``flow/checks/ruled_cap.tcl`` and
``ruled_cap.py``, committed in ``18324e5``), which writes every signal
net's class and global route by layer from ``10_groute.odb``, estimates
the block from the global routes twice, with the routing rules on the nets
and with them lifted, and joins both with the extracted SPEF of
``11_route``. The tables are in ``runs/R34/ruled_cap_R33.txt``.

The two worst builds of R33 for correlation, ``vrd`` seed 6 (22.1 ps,
+8.3 ps) and ``vrd_1200`` seed 9 (23.2 ps, +5.6 ps), were then timed
again as routed, with four estimates, against their final extraction
(section 3). The trials of section 4 rebuilt those two from global route
on their own flow (``467f508``) with the new global-route and
detailed-route scripts, at 2 threads, and the seed-1 builds of both grades
from synthesis on ``3e09663`` with the same scripts, at 4 threads (the
layout does not depend on the thread count, R32). None of the trial
builds has the scorer change of section 6; the margin builds of R35 have
both.

2. Ruled nets in the estimate and in extraction
===============================================

Over the nets of 20 um of global route and more, the estimate with the
rules on the nets gives the ruled nets 0.886 of their extracted
capacitance (0.878 to 0.898 by build), and the plain nets 0.889 (0.872 to
0.912). With the rules lifted, the ruled nets get 1.032 (1.021 to 1.048).
The layout tool's estimate takes about 14% off a ruled net for the track
that the rule keeps free, 14.0% on the 1,994 ruled nets of the R32 seed-1
build of ``vrd`` (spacing 3 times the layer's), none at 1 times, and 17%
at 5 times. The layer values of the estimate already hold a neighbour on
every second track (plan, section 9.3), which is what the rule ensures, so
the credit is taken twice. Both classes are then light by about the same
share, and the plain nets' lightness is part of the stage margins; the
ruled nets' share of it is what the late paths, which carry the ruled
nets, add to the bias. The table by layer is in the plan, section 9.3.

3. Static timing with four estimates
====================================

The routed stage (``11_route``) of the two worst builds was timed with
each estimate below, without any repair, and its slack on the 1,000 worst
extracted endpoints compared with the final extracted slack
(``13_eco_extracted``), as the correlation does.

==================================================  ===============  ===============
Estimate                                            vrd s6           vrd_1200 s9
                                                    p95 / bias ps    p95 / bias ps
==================================================  ===============  ===============
A  as built, rules credited                         21.5 / +7.9      22.4 / +5.8
B  rules lifted                                     16.0 / +1.5      17.6 / +0.2
C  rules credited, M2 to M7 capacitance x 1.127      17.6 / -2.8      14.1 / -3.6
D  the layout tool's estimate from the extraction   18.8 / -6.3      15.4 / -5.8
   rules
==================================================  ===============  ===============

C scales every net by the plain nets' lightness and D predicts every net
from the rules; both move the plain nets too and turn the bias
pessimistic. B changes only the ruled nets and leaves the stage margins
of the plain nets as they were, and it was taken.

4. Trials
=========

- T1 lifted the rules around the repairs and put them back inside the
  incremental route, before its end. The update then routed all the ruled
  nets again one by one, 1,676 on ``vrd`` seed 6 against 305 before, as
  R31 found such updates do. It was stopped at global route.
- T1b lifted the rules before the incremental route began and put them
  back after it ended only on nets whose guides had kept their length.
  The guides of nearly all lifted nets changed (1,176 of 1,316 on ``vrd``
  seed 6), so most ruled nets went to the detailed router plain: p95 and
  bias 18.0 / +4.3 ps on ``vrd`` s6, 24.0 / +5.2 on ``vrd_1200`` s9, 15.1 /
  +3.2 on ``vrd`` s1 and 25.0 / +4.9 on ``vrd_1200`` s1. Not taken.
- T2 puts every lifted rule back after the incremental route has ended,
  on all the nets that still exist (1,316, 1,748, 1,487 and 1,544 rules,
  none removed by the repairs), and writes each routed stage with its
  rules before reading its slack with them lifted. Nothing is routed
  again between the rules going back and the detailed router. It was
  committed as ``bcd3099``.

The table gives each build before (R33 for seeds 6 and 9, R32 for seed 1)
and after T2. Setup is the worst extracted slack at SS over every endpoint
and over those other than scan inputs, hold the worst extracted hold over
every mode, all from the flow's own tables.

================  ==============  ======  ============  ======  ======  =========  ========
Build             Setup (ps)      Hold    Correlation   Placed  Hold    Cell area  Overflow
                  every / no      (ps)    p95 / bias    cells   cells   um2        edges
                  scan                    (ps)
================  ==============  ======  ============  ======  ======  =========  ========
vrd s1, R32       +68.0 / +88.7   +18.7   21.4 / +6.0   54,121  1,439   8,229.1    not kept
vrd s1, T2        +60.4 / +94.7   +17.2   17.1 / +2.2   54,124  1,442   8,246.1    21
vrd_1200 s1, R32  +20.0 / +27.3   +11.6   16.6 / +4.2   55,247  923     8,455.1    not kept
vrd_1200 s1, T2   +22.4 / +22.4   +11.1   15.4 / +1.7   55,231  917     8,469.4    17
vrd s6, R33       +71.1 / +98.3   +13.3   22.1 / +8.3   54,218  --      8,271.5    not kept
vrd s6, T2        +73.2 / +97.8   +15.4   25.8 / +2.5   54,211  1,487   8,254.9    15
vrd_1200 s9, R33  +23.0 / +27.2   +12.1   23.2 / +5.6   55,103  --      8,439.9    not kept
vrd_1200 s9, T2   +4.8 / +11.0    +13.1   13.4 / +1.6   55,087  759     8,481.8    21
================  ==============  ======  ============  ======  ======  =========  ========

The bias fell on all four builds, by 2.5 to 5.8 ps, and p95 on three.
Every T2 build routed with 0 violations. The worst endpoints of ``vrd``
s1 and ``vrd_1200`` s9 are scan inputs, whose paths are hold cells and
short wires; ``vrd`` s1's worst, ``u_cdc.config_snapshot[9]`` at +60.4 ps,
read +75.6 ps on R32, and the worst without scan inputs rose by 6.0 ps.
``vrd_1200`` s9 lost 18.2 ps at its worst scan input and 16.2 ps without
scan inputs, and stays above 0.

5. What is left on vrd seed 6
=============================

T2 misses p95 on ``vrd`` s6 (25.8 ps) with a bias of +2.5 ps: 52 of the
1,000 endpoints read 20 to 40 ps optimistic. ``make net-error`` puts the
worst of the error on nets under 20 um, which are never ruled: +16.3 ps of
the +27.8 ps mean error of the 50 worst endpoints, against +1.3 ps over
all 1,000 (``runs/R34/net_error_vrd_s6_T2.txt``). The first net,
``_14338_``, driven by an ``AND5x1`` in the south strip at (158, 14) um,
lies on 46 of the 1,000 paths with +12.5 ps each: its global route of
14 um on M4 to M7 became 19 um on M6 and M7, with 3.22 fF extracted against
1.51 fF estimated. Its cause in the router was not traced; it is a plain
net and outside this fix.

``make ruled-moves`` (``flow/checks/ruled_moves.py``) joins the nets of the
1,000 worst paths with their class: on T2 of ``vrd`` s6, 16 of the 366
ruled nets of 20 um and more were moved down by the detailed router, 20
points or more further onto M2 and M3 than their global routes, and 6 of
52 plain nets. The moved ruled nets account for +0.11 ps of error per
endpoint (``runs/R34/ruled_moves_vrd_s6_T2.txt``), against +2.1 ps on the
worst 75 endpoints of R31's T1. Why the router moves them was not found
(R31, section 3); it is not fixed here.

6. Scorer region
================

On the four R33 builds whose floorplan check failed (``vrd`` s8,
``vrd_1200`` s2, s3 and s5), the tile at the north-west corner of the
centre grid, (107, 180) um, was a scorer tile whose checkerboard point
was left out, and its farthest site lay 50.4 um from every group. Read on
every R33 build with the check's own site grid, no other tile lay farther
than 39.2 um, and no tile changed unit between global placement and the
tree. The checkerboard's points are now optional and placed only where a
site of their tile would lie more than 40 um from every group
(``a40f6c6``, plan section 13.2). A trial of global placement of ``vrd``
seed 8 on R33's flow with the change placed 1 of its 10 optional points,
37 groups and 518 group cells.

7. Not checked
==============

The trials ran ``make flow`` only: no sign-off, power, hand-off views or
equivalence. The trial builds of section 4 do not have the scorer change.
The static timing of section 3 had no repair, so it shows the direction of
each estimate and not the layout that each would give. The plain nets'
lightness of 0.889 and the short net of section 5 are left as they are.
