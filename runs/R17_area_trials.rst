.. ===========================================================================
.. R17_area_trials.rst    Trial builds of the area recovery
.. ===========================================================================

==============================================
R17 Area recovery trials
==============================================

1. Starting point
=================

Release 1.0 (``a1d66da``, run R16) has 70,581 placed cells against about
50,000 planned. ``make cell-count`` on its build gives the classes by
stage in the table below. The step of each added cell is taken from the
stage that added it, since that flow listed no steps.

=============================  =========  =========  ==========  =======  ==========
Class                          Synthesis  Placement  Tree        Global   Final
                                                                 route
=============================  =========  =========  ==========  =======  ==========
Function logic                 32,548     32,082     32,082      32,082   32,082
Flops and lockup latches       11,396     11,396     11,402      11,402   11,402
Clock gates and tie cells      91         325        325         325      325
Clock tree                     0          0          425         425      425
Buffers, placement and design  0          12,203     12,203      12,487   12,487
repair
Port buffers (BUFx2)           0          0          0           67       67
Hold cells                     23         3,908      13,412      13,744   13,744
Placed cells                   44,058     59,914     69,895      70,581   70,581
=============================  =========  =========  ==========  =======  ==========

Placement added 12,203 buffers and inverters (6,069 and 6,134), all of
them from the placer's own timing passes, which buffer for slew, load and
fanout at an overflow of about 0.3 and keep what they put in. The design
repair after placement then added 1,276 more. The 120 ps slew limit is
one of the limits those passes meet, but they also buffer for load and
fanout, so the earlier figure of about 12,000 buffers from the slew limit
alone was wrong. The 3,885 hold cells at placement are buffers that the
placer's passes took as the smallest at hand, and 251 more are the port
buffers. Hold repair after the tree and at global route added 9,852.

2. Trial builds
===============

Each trial ran from synthesis to the extracted final block at 8 threads
in the work tree. The figures are the flow's own (extracted setup at SS,
global-route correlation over the 1,000 worst endpoints), given in the
table below.

=====  ============================================  ======  ======  =====  ========  ======  ======
Build  Change                                        Placed  Hold    WNS    GR p95    GR      Area
                                                     cells   cells   (ps)   (ps)      bias    (um2)
=====  ============================================  ======  ======  =====  ========  ======  ======
E1     hold cells barred outside hold repair, no     53,611  2,217   +79.0  39.6      -11.1   not
       placer buffering, hold margin 5 ps                                                     kept
E2     E1 with the placer's passes below overflow    not     not     +75.2  22.8      -4.0    not
       0.25 kept, scan links by clock leaf           kept    kept                             kept
E3     E1 at density 0.50, scan links by clock leaf  52,696  835     +97.4  18.4      -4.7    7,856
E4     E3 with the shift mode in hold repair         52,715  757     +66.3  26.7      -6.3    7,802
E5     E4 without the 120 ps slew limit              not     not     +32.8  41.0      -13.4   not
                                                     kept    kept                             kept
=====  ============================================  ======  ======  =====  ========  ======  ======

Barring the hold cells from every step but hold repair and giving the
placer no buffering of its own took the count from 70,581 to about
53,000. E2 kept the placer's passes below an overflow of 0.25, and both
still ran below it, so it kept 1,200 um2 of buffers as v1.0 did. Ordering
each chain's links by clock leaf after the tree put 10,387 of 11,091 core
links within one leaf, and the hold cells fell from 2,217 to 835. E5 shows
that the slew limit is still needed: without it the global-route error
doubled, because the longest nets behind the weakest drivers are those
whose estimate errs most.

3. Correlation
==============

The trials left the global-route correlation on the edge. In E1 and E4
the worst endpoints were the tile scorers' inputs from the bank read
registers, whose paths run through chains of 5 to 8 slew buffers on long
M6 wires. Global routing read those nets 11% heavier in capacitance than
extraction (887 against 795 fF over the 83 buffers on the 40 worst
paths), and each stage's delay 5 to 10 ps longer. Over every net the
estimate and the extraction agree (ratio 1.00 of 8,073 nets driven by
repair buffers), and their per-layer wire lengths agree (598,600 against
600,500 um in E4), so the error belongs to these nets: global routing
takes 40% more length on the lower layers at their ends than the router
draws (68 against 48 um on one of them).

Three further changes were tried on this error, each on the placement of
seed 3, where it was largest:

- Layer adjustments of half and of twice the flow's: p95 30.1 and 27.6 ps
  against 28.9 ps with the flow's own, bias -5.9 and -6.7 ps.
- The layout tool's forecast of extraction from the rules in place of the
  per-layer RC: p95 55.6 ps, bias -21.8 ps on E4's global route.
- A slew limit of 100 ps: p95 15.0 ps and bias -4.0 ps with seed 2, but
  29.2 ps and -8.2 ps with seed 3, for about 1,000 more buffers.

None was kept. The builds that passed had none of the scorer's capture
registers (``u_scorer.captured``) among the 1,000 worst endpoints. In those
that failed, 108 to 141 of them were, with a mean error of -15 to -20 ps.

4. Hold in the flow and in sign-off
===================================

On R16's final block the flow's extracted hold at FF equalled sign-off's
func FF figure at every endpoint within 0.03 ps at the 95th percentile.
The 8 to 10 ps by which sign-off read hold worse than the flow in R04
came from the modes: the flow then timed neither scan capture nor scan
shift. Capture was added in R05, but shift still was not. On E3, sign-off's
shift mode read +6.1 ps at the scan input of ``u_cdc.config_snapshot[43]``,
a ring-domain flop that the core clock reaches through the clock mux in
shift only, where the flow read +12.5 ps. The shift mode now joins capture
in every hold repair after the tree and in the ECO.

Two faults were found in the trials and fixed. The ECO and the extracted
tables read the parasitics only into the SS and FF scenes, so the test
modes' scenes were timed without wires and read hold up to 65 ps worse
than it is. And hold repair at global route put two ``HB1xp67`` at the
data pin of ``history_d[53]`` in tile 3, on a path whose setup slack was
85 ps, where the short path joins the long one one gate before. Hold
cells now go first on the input of the path with the most setup slack.

5. Not checked
==============

The trials ran no sign-off command. Their hold figures before the fix of
the scene parasitics, and E1's cell count, which was read from the
netlist before the count by class existed, are not used elsewhere.
