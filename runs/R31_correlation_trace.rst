.. ===========================================================================
.. R31_correlation_trace.rst    Global-route detours round the bank columns
.. ===========================================================================

==================================================
R31 Global-route detours round the bank columns
==================================================

1. Runs
=======

The two worst margin builds of R29, ``vrd`` seed 8 and ``vrd_1200`` seed
4, were built again on ``629710d`` with ``make -k flow`` at 2 threads, each
in a work tree and build folder of its own, and so were the seed-1 builds
of both grades. Their correlation reports equal those of R29 and R30: p95
28.3 ps and bias +4.9 ps on ``vrd`` seed 8, 31.6 ps and -0.3 ps on
``vrd_1200`` seed 4, 14.1 ps and +3.6 ps and 18.1 ps and +0.6 ps on the
seed-1 builds. The trials T1 and T2 changed only
``flow/scripts/global_route.tcl``, so each build was restarted from global
route with the tree stage kept.

The error was traced with ``make net-error`` (tables in ``runs/R31/``), with
queries of the guides and wires of ``10_groute.odb`` and ``11_route.odb``,
and with the global-route stage run again in a session that measured every
net's global route after each of its routes. That session ended with the
same routes as the build on all 5,105 nets of the tables.

2. Detours round the bank columns
=================================

The macros block M1 to M4, and M5 and M7 run vertically, so a net whose
pins lie on both sides of an inner bank column (``x`` = 59 to 93 um and
199 to 232 um) can cross it on M6 alone. About 880 nets cross each column,
from the lane muxes in the channels to the scorer, and a ruled net takes
two M6 tracks. Where the crossing nets were more than the column's M6
tracks could hold with the rule, the global router sent them up or down
over the column on M5 and M7 and across at another height. The detailed
router followed most of these detours inside their guides, but took the
long runs to M7 where the global route had them on M3 in the channels and
on M5 over the macros. The worst nets of the two builds are given below,
as ``make net-error`` lists them (error, endpoints, net, driver, drive and
wire delay estimated and extracted, global route, detailed route).

::

    vrd s8     -44.4   1  net75589  BUFx2     53.3/39.3  36.1/5.7   178 um: M3 44%, M6 27%   61 um: M6 59%, M5 33%
    1200 s4    -31.9   4  net67590  BUFx12f   33.8/35.3  78.3/44.9  291 um: M3 27%, M5 26%   234 um: M7 67%, M6 32%
    1200 s4    -24.2  11  net69799  BUFx6f    20.9/21.8  79.5/54.4  311 um: M3 28%, M5 25%   256 um: M7 74%, M6 22%

Both pins of ``net69799`` lie at ``y`` = 103 um, 39.5 um apart on either
side of the east inner column. ``net75589`` spans 38.5 um the same way;
its global route went round and its detailed route straight across.

The crossing nets of ``vrd_1200`` seed 4 were measured after each route
of the stage, as given in the table below. A net counts as sent round when
its global route is longer than 1.5 times its pin span plus 10 um.

=====================================  ============  ============  ================
Route                                  Ruled, round  Plain, round  Beyond span (um)
=====================================  ============  ============  ================
First route, no rule                   85            111           10,046
Late nets ruled, whole block again     222           222           39,365
After the repairs' incremental update  611           465           113,114
=====================================  ============  ============  ================

At the end of the stage 659 nets were newly ruled, and the update, which
routes them one by one round the routes in place, left an overflow of
25,516 tracks. It then routed the nets round the overflow again, and most
of the plain crossing nets that went round were sent there. The repair
itself worked on the detours: the stage read -132.8 ps after the spaced
route (``routed, late nets spaced``). On the routed block 704 of the 1,076
crossing nets that went round did so in the detailed route too, and the
crossing nets were routed 79,475 um beyond their pin spans in all.

The layer adjustment was not the cause. With M6's 15% set to 0 in the
replayed stage, the spaced route sent as many crossing nets round (38,289
um beyond their spans), and the update still left 46,988 um. On seed 8 of ``vrd``,
ruling all 1,685 crossing nets in an incremental update of the plain route
took their routes from 158,000 um to 363,000 um.

3. Ruled nets moved down by the detailed router
===============================================

Of the nets of 20 um and more on the 1,000 worst paths of ``vrd`` seed 8
(T1), the detailed router took 28 of 287 ruled nets 20 points or more
further onto M2 and M3 than their guides, and 1 of 110 plain nets. They
lie in the south strip (11), in the scorer (13) and in the channels (4).
``net76722`` has an M4 guide from ``x`` = 254 to 288 um at ``y`` = 18.5 um
and was routed as one 33.5 um M2 wire, although that M4 row held only
three other nets on 14 tracks. With the router's timing turned off, 24 of
the 287 moved down alike, so neither timing nor room on the guide's layer
decided it. The reason inside the router was not found. On the worst 75
endpoints of T1 these nets account for +2.1 ps of the mean error.

4. Light estimate of ruled nets
===============================

The layout tool's estimate takes 13.3% off the wire capacitance of a
ruled net, whatever its spacing (300 nets: 881.97 fF ruled at 1.1, 1.5,
2 or 3 times the spacing, 1,017.22 fF plain). The layer values of the
estimate already hold a neighbour on every second track, which is what
the rule ensures. On the worst paths of ``vrd`` seed 8 (T2), ruled nets of
20 um and more read 0.108 fF/um in the estimate and 0.121 fF/um extracted,
against 0.146 and 0.154 fF/um on plain nets. Timed with the rules taken as plain, the
routed blocks of T2 read a bias lower by 4.2 to 7.3 ps, with p95 of 18.3,
22.8, 11.7 and 19.8 ps (``vrd`` s8, ``vrd_1200`` s4, ``vrd`` s1,
``vrd_1200`` s1). The detours had offset this optimism. It is not changed
here.

5. Fix and trials
=================

- T1 left every crossing net plain. The detours went, but so did the rule
  where it fitted, and the crossing nets' coupling over the banks came
  back. The seed-1 builds failed: p95 18.4 ps and bias +5.4 ps on
  ``vrd``, 22.0 ps and +4.3 ps on ``vrd_1200``. It was not taken.
- T2 keeps the rule where it fits. After the spaced route, a ruled net
  whose route is longer than 1.25 times its plain route plus 10 um loses
  the rule, and the block is routed once more before the repairs. The nets
  ruled at the end of the repair keep the rule only where their pins do
  not lie on both sides of a macro. It was committed as ``14ccd47``. The
  builds ran the same script before its comments were reworded.

On ``vrd_1200`` seed 4, T2 left 719 nets plain after the spaced route and
478 at the end of the repair. 52 ruled and 80 plain crossing nets went
round in the global route, 16,617 um beyond their spans in the detailed
route, against 611, 465 and 79,475 um before.

6. Before and after
===================

The builds before (release 1.5's flow) and after each trial are compared
in the table below. Setup is the worst extracted slack at SS over every
endpoint, then without the scan inputs. Overflow counts the gcell edges
over the adjusted capacity at the end of global route, all of them with
free tracks. DRC counts the detailed router's violations, and the cells
are the placed cells of the final block.

==============  =====  =====  ======  =======  ==============  ========  ===  ======  ===========
Build           P95    Bias   Worst   Worst    Setup (ps)      Overflow  DRC  Cells   Routed (um)
                (ps)   (ps)   opt.    pess.
==============  =====  =====  ======  =======  ==============  ========  ===  ======  ===========
vrd s8          28.3   +4.9   +41.0   -71.5    +62.1 / +112.2  117       0    53,990  661,017
vrd s8, T1      22.8   +6.6   +52.4   -16.4    +68.3 / +120.6  22        0    53,900  644,896
vrd s8, T2      20.3   +6.6   +41.3   -24.6    +62.5 / +125.6  43        0    53,923  651,540
1200 s4         31.6   -0.3   +40.3   -133.1   +35.4 / +38.4   55        0    55,856  725,007
1200 s4, T1     20.4   +5.1   +45.3   -14.5    +38.7 / +43.5   49        0    54,989  636,575
1200 s4, T2     19.7   +5.3   +40.2   -22.9    +39.4 / +39.4   39        0    55,008  643,555
vrd s1          14.1   +3.6   +33.2   -46.2    +58.4 / +114.6  25        0    53,895  645,425
vrd s1, T1      18.4   +5.4   +32.9   -8.8     +71.6 / +120.7  11        0    53,777  631,508
vrd s1, T2      15.4   +5.0   +34.9   -14.0    +72.9 / +120.8  51        0    53,799  637,392
1200 s1         18.1   +0.6   +33.0   -56.4    +14.4 / +14.4   266       0    55,572  660,039
1200 s1, T1     22.0   +4.3   +44.3   -25.0    +20.6 / +20.6   38        0    55,572  620,720
1200 s1, T2     16.2   +4.6   +34.2   -14.5    +18.5 / +18.5   59        0    55,654  626,659
==============  =====  =====  ======  =======  ==============  ========  ===  ======  ===========

T2 passes on ``vrd_1200`` seed 4 at p95 and misses by bias, and misses
both on ``vrd`` seed 8 (p95 20.3 ps). The seed-1 builds pass, ``vrd`` at
a bias of +4.96 ps, which leaves no room under the limit of 5 ps. The
margin test passed on all eight builds.

7. Not checked
==============

Sign-off, the hand-off views, power and the own checks beyond ``make
flow`` were not run on the trials. The other margin seeds were not built
again, and the stage margins were not taken anew. The thresholds of T2
(1.25 times and 10 um) were set once from the traced lengths and not
varied. The light estimate of ruled nets and the ruled nets that the
detailed router moved down remain, and with the detours gone they set the
bias. T2's seed-1 build of ``vrd`` had 51 gcell edges over the adjusted
capacity against 25 before.
