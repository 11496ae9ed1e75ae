.. ===========================================================================
.. R28_correlation_trace.rst    Global-route error traced to packed long nets
.. ===========================================================================

===============================================
R28 Global-route error traced to packed nets
===============================================

1. Runs
=======

Both grades were built with placer seed 1 at 8 threads on ``5f613a9``
(release 1.4's flow), and their correlation reports equal those of R27:
p95 23.1 ps and bias +5.0 ps on ``vrd``, 25.1 ps and +3.8 ps on
``vrd_1200``. The trials below were built the same way in work trees of
their own, each from synthesis, and are named T1 to T4. T4 is the flow of
``7a0d150``. Power was read with ``signoff run signoff/GRADE.toml --only
power`` on the final block of each trial.

2. Tracing
==========

``make net-error`` (``flow/checks/net_error.tcl`` and ``net_error.py``)
times the worst path to each of the 1,000 worst extracted endpoints twice
in one session of the routed stage, once on the global-route estimate and
once on the stage's extraction, and compares each stage of every path
(driver input to the next pin). It lists the 50 nets of largest stage
error, with their length and layers in both routes and the ground and
coupling parts of their capacitance. The estimate's parts are those of
the rules it was made from, a neighbour on every second track. The full
tables stand in ``runs/R28/net_error_GRADE_1_4.txt`` for release 1.4's
builds and ``net_error_GRADE_spaced.txt`` for T4. Nets under 5 um are
left out of the ranking, since a stage there differs only where the two
views take the other edge through its driver.

The error of each path, split by the routed length of its nets, is given
in the table below in ps, as the mean over all 1,000 endpoints and over
the 50 endpoints of largest slack error.

==================  ===============  ===============  ===============  ===============
Nets                vrd, all         vrd, worst 50    vrd_1200, all    vrd_1200, worst 50
==================  ===============  ===============  ===============  ===============
Under 5 um          +0.73            +3.74            +0.72            +3.91
5 to 20 um          +0.86            +1.14            +0.43            +0.95
20 to 40 um         +1.20            +3.35            +0.78            +2.10
40 um and more      +2.01            +24.16           +1.64            +18.92
Slack error         +4.72            +32.62           +3.25            +35.19
==================  ===============  ===============  ===============  ===============

Three quarters of the error at the tail lies on nets of 40 um and more.
These are repeater nets of 40 to 100 um on M4 to M7, from the bank groups'
lane muxes to the tile scorers and within the scorer. The read selects,
which lie beside their lanes' mux cells, sit from x = 53 to 136 um (west
group) and 110 to 238 um (east group), so part of the muxes lie in the
channels between the inner and outer bank columns, and their outputs cross
the inner banks on M6. Global route and detailed route put the long nets
on the same layers and lengths within a few per cent. Their capacitance
differs in its coupling part, as the lines below show for the worst nets
of ``vrd`` (estimate, then extraction, in fF as ground plus coupling).

::

    net76901  40 um  M6 89%    5.63 (2.98+2.85)   9.87 (1.51+8.36)   1.75
    net75926  51 um  M6 80%    7.73 (3.75+3.59)  12.49 (3.26+9.23)   1.62
    _032718_  44 um  M5 99%    6.00 (3.13+3.27)  10.38 (1.82+8.57)   1.73
    net76982  61 um  M6 96%    9.95 (4.50+4.27)  14.41 (2.21+12.20)  1.45

Over the 508 nets of 20 um and more on the paths of ``vrd``, the
extraction reads 0.0701 fF/um to ground and 0.0952 fF/um of coupling,
against an estimate of 0.1455 fF/um in all. The rules give 0.20 to
0.23 fF/um of coupling for a wire with a neighbour on the next track on
both sides, and 0.05 to 0.08 fF/um for the estimate's neighbour on every
second track. The worst nets therefore run beside neighbours on the next
track for most of their length. The detailed router packs parallel nets
on adjacent tracks, and the buses over the banks and through the scorer
are parallel by nature. The estimate's capacitance factor is not at fault
(plan, section 9.3). Its assumption of a free track holds on average and
fails on the long late nets, which are the ones the correlation weighs.

3. Fix and trials
=================

The long nets of the latest paths now get a non-default rule that keeps
the next track free, so the estimate's assumption holds where it counts
(plan, section 12.7). Global route picks them after its first route:
every signal net of 20 um or more between its pins, without a rule of its
own, whose driver lies on a path no better than the 2,000th worst
endpoint. It then routes the block again with the rule. The trials led to
the rule's form and the point where the repairs' nets get it.

- T1 kept the next track free on M4 to M7 only. The correlation bias
  fell to -1.8 ps (``vrd``) and -1.5 ps (``vrd_1200``), but the pessimism
  grew to -129 and -149 ps. Global route had put 83% of the ruled nets'
  length on M2 and M3, where the rule cost nothing, with detours. The
  detailed router put them on M4 to M7 (``net76120``, 200 um on M2 and M3
  in the estimate, 89 um on M6 routed, 110 against 51 ps).
- T2 spans M2 to M7 alike, which took the incentive away. It also tried
  lower repair targets (section 4).
- T3 ruled the repairs' new nets after the repair and routed the block
  again in full. The full route moved other long nets onto M3 with
  detours (pessimism -117 and -115 ps).
- T4 rules the repairs' new nets before the routes are brought up to date
  at the end of the repair, so the nets that no repair touched keep their
  routes.

The trials' figures are given in the table below. Setup is extracted at
SS, over every endpoint and over those other than scan inputs. Resized
counts the cells that the setup repairs after detailed placement and after
the tree resized, and the second, sizing repair at global route.

============  ==========  =========  ===========  ===========  ================  ========================
Build         P95 (ps)    Bias (ps)  Worst opt.   Worst pess.  Setup (ps)        Resized DP / CTS / GR
============  ==========  =========  ===========  ===========  ================  ========================
vrd, 1.4      23.1        +5.0       +54.7        -15.1        +70.7 / +122.6    8,099 / 3,332 / 369
vrd, T1       19.5        -1.8       +43.2        -129.0       +71.5 / +121.0    8,099 / 3,332 / 467
vrd, T2       18.5        +2.0       +44.7        -72.9        +54.6 / +62.2     7,936 / 2,562 / 1
vrd, T3       16.5        +3.4       +30.0        -117.0       +65.7 / +122.7    8,874 / 2,805 / 428
vrd, T4       14.0        +4.2       +22.2        -40.6        +58.3 / +115.1    8,874 / 2,805 / 428
1200, 1.4     25.1        +3.8       +70.4        -26.4        +8.2 / +17.4      287 / 6,722 / 941
1200, T1      22.9        -1.5       +34.9        -148.7       +0.8 / +33.0      287 / 6,722 / 197
1200, T2      21.9        +5.1       +37.2        -49.4        +11.1 / +16.8     10,118 / 1,855 / 1,024
1200, T3      20.6        +0.6       +41.4        -114.7       +25.0 / +25.0     10,121 / 3,681 / 3
1200, T4      18.1        +0.6       +33.0        -56.4        +14.4 / +14.4     10,121 / 3,681 / 3
============  ==========  =========  ===========  ===========  ================  ========================

T4's tables show the nets of 40 um and more on the worst paths at -0.24
to +1.27 ps a path, and the 50 worst endpoints' share on those nets fell
from +24.2 to +6.0 ps (``vrd``) and from +18.9 to +10.4 ps
(``vrd_1200``). Ruled nets read 0.11 fF/um in the estimate and 0.12 fF/um
extracted, of which 0.04 fF/um is coupling. At the end of the stage, global
route left 35 gcell edges of ``vrd`` and 266 of ``vrd_1200`` (289 tracks)
over the adjusted capacity, all with free tracks, against 11 and 14 in
release 1.4. The rise is the incremental update at the end of the repair,
which routes the newly ruled nets around the others. Detailed route ended
with no violation on both, and the routed length rose 1.8% on ``vrd``.

4. Clock-gate enables and repair targets
========================================

After the tree, each clock gate's clock pin arrives ahead of the mean of
its registers by the gate's delay and the levels below it. On the seed-1
trees of both grades the lead by class of gate was as below (ps).

=====================  =====  ==============  ==============
Registers gated        Gates  vrd min/mean/max  1200 min/mean/max
=====================  =====  ==============  ==============
1 (a macro)            10     66 / 68 / 73    63 / 66 / 69
2 to 64                66     52 / 70 / 95    33 / 65 / 97
65 to 300              8      91 / 97 / 105   90 / 98 / 126
More                   5      124 / 128 / 130 120 / 126 / 132
=====================  =====  ==============  ==============

Placement timed the enables with an ideal clock, so the stage tables read
them 66 to 164 ps better than extraction after placement on ``vrd``. The
layout tool's repairs already time enables against a tree to come, as
its log states, but the slack it reports does not, so the repairs and the
tables disagreed. Until the tree is built, each gate's clock pin now takes
its class's mean lead as a latency (65, 95, 125 ps), which both the
repairs and the tables read. In T4 no enable is among the 20 largest
optimisms after global or detailed placement, where five of the 25
largest were enables before.

T2 also set the repairs after detailed placement and after the tree to
the goal plus the stage's 95th-percentile optimism (130 and 95 ps on
``vrd``, 55 and 70 ps on ``vrd_1200``), instead of the stage margins. The
repair after detailed placement resized as many cells as before (7,936
against 8,099), since the layout tool's sizing repair takes every endpoint
under its target and most were far under either. Power moved by
-0.05 mW (47.54 against 47.595 mW). The hold repair after the tree spent
more of the setup slack of the scan paths on hold cells, and the
functional paths ended 60 ps lower (+62.2 against +122.6 ps). The targets
were therefore kept at release 1.4's values, now apart from the margins.

5. Power
========

T4 reads 47.616 mW on ``vrd`` (target 46.5 mW) and 50.694 mW on
``vrd_1200`` (target 50.7 mW). The instance report of T2 (``vrd``) splits
it as 32.6 mW in the macros, 9.03 mW in 11,566 flip-flops, 4.32 mW in 455
clock buffers, 1.13 mW in buffers and inverters, 0.40 mW in other logic
and 0.06 mW in the clock gates. The flip-flops that the workload clocks
draw about 1.0 uW each, and 8,568 of them are clocked on most cycles by
their gates (the tile scorers' 5,656 and the coincidence line buffers'
1,920 among them). The 1,407 flip-flops with an enable but no gate draw
0.86 mW, of which the select copies draw 0.34 mW. Gating all of them
could not recover the 1.1 mW that ``vrd`` misses by.

6. Before and after
===================

The seed-1 builds of release 1.4's flow (equal to R27's) and of T4 are
compared in the table below with release 1.3 (R24, ``vrd`` only). Stage
figures are each repair's worst setup after it at SS, scan inputs
included, from ``reports/STAGE.repairs.txt``. Setup and hold are the
flow's extracted figures, functional mode at SS and every mode at FF.
The trials ran no other mode or corner, and sign-off did not judge them
(R30 gives the release build's sign-off figures by mode and corner).

===============================  ==========  ==============  ==============  ==============  ==============
Figure                           vrd, R24    vrd, 1.4        vrd, T4         1200, 1.4       1200, T4
===============================  ==========  ==============  ==============  ==============  ==============
After detailed placement (ps)    not kept    +129.2          +66.1           -10.0           -46.7
After the tree (ps)              not kept    +55.4           +61.6           -92.9           -36.9
After global route (ps)          not kept    +62.7           +54.5           +0.8            +28.0
Setup extracted (ps)             +85.0 [#]_  +70.7           +58.3           +8.2            +14.4
Hold extracted, FF (ps)          +18.1 [#]_  +17.3           +17.6           +12.9           +13.9
Correlation p95 / bias (ps)      15.5/+3.0   23.1/+5.0       14.0/+4.2       25.1/+3.8       18.1/+0.6
Worst global-route optimism      not kept    +54.7           +22.2           +70.4           +33.0
Resized DP / CTS / GR sizing     0/0/2,319   8,099/3,332/    8,874/2,805/    287/6,722/      10,121/3,681/3
                                             369             428             941
Power (mW)                       46.72       47.595          47.616          50.58 (R27)     50.694
===============================  ==========  ==============  ==============  ==============  ==============

.. [#] sign-off figures of R24.
.. [#] sign-off figure of R24 at FF.

7. Not checked
==============

Seeds other than 1 were not traced. The rule's thresholds (20 um, the
2,000 worst endpoints) were set once from the tables and not varied. The
hand-off views, sign-off and the remaining own checks were not run on the
trials.
