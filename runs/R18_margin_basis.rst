.. ===========================================================================
.. R18_margin_basis.rst    Builds that the margins of release 1.1 rest on
.. ===========================================================================

==============================================
R18 Margin basis
==============================================

1. Runs
=======

The flow of ``eabaa28`` ran from synthesis to the extracted final block
twice, with the placer's seeds 2 and 3 (``make flow PLACE_SEED=2`` and
``3``) at 8 threads. Its setup and hold margins were trial values, taken
from the builds before it. The margins of release 1.1 are the largest
worst optimism of each stage over both builds, rounded up to 5 ps, and
were written in ``9151c19`` (plan, sections 9.4 and 9.5). The sign-off
build uses seed 1, so none of its layouts is among these.

Three pairs of builds at the same seeds came before, each with one change
to the wire estimates. The correlation of each is given in the table below.

===================================  =======================  =======================
Estimate of signal wire capacitance  Seed 2: p95, bias (ps)   Seed 3: p95, bias (ps)
===================================  =======================  =======================
Neighbours at two pitches            29.0, -8.4               24.6, -8.7
(``2fd2c14``)
Neighbours at three pitches          26.8, +8.5               20.1, +7.3
(``5bcd69f``)
Neighbours at two and a half         20.5, +5.8               19.2, +5.4
pitches (``32caefa``)
Two pitches, scaled by 0.96          17.9, +3.9               15.5, -1.3
(``eabaa28``)
===================================  =======================  =======================

The estimate's error is mostly in the long M6 wires of the bank read
paths (run R17, section 3), so it moves with the capacitance per um of the
upper layers. The factor of 0.96 lies where the mean error of the two
builds crosses zero.

2. Figures
==========

The figures of both builds are given in the table below. Setup is the
flow's extracted figure at SS, hold its extracted figure at FF over the
functional and both test modes.

==================================  ========  ========
Figure                              Seed 2    Seed 3
==================================  ========  ========
Placed cells                        52,777    52,483
Hold cells                          794       575
Cell area (um2)                     7,896.7   7,759.4
Setup WNS, extracted (ps)           +78.4     +88.9
Hold WNS, extracted (ps)            +11.0     +8.6
Scan links within one clock leaf    10,420    10,357
                                    of 11,091 of 11,091
Hold cells on short branches,       39, 1     22, 1
tree and global route
Global-route p95, bias (ps)         17.9,     15.5,
                                    +3.9      -1.3
==================================  ========  ========

The stage errors over the 1,000 worst extracted endpoints other than scan
inputs are given in the table below, as bias, p95 and worst optimism in
ps, with the margins taken from them.

==================  ====================  ====================  ======
Stage               Seed 2                Seed 3                Margin
==================  ====================  ====================  ======
Synthesis           -145, 252, +65        -73, 195, +117        120
Floorplan           +96, 190, +273        +165, 303, +371       375
Global placement    -30, 151, +135        -15, 109, +155        155
Detailed placement  -28, 139, +130        -7, 77, +147          150
Clock tree          -35, 138, +63         -24, 94, +45          65
Global route        +4, 18, +34           -1, 16, +28           35
Clock tree, hold    +0.1, 2.3, +45.0      +0.1, 1.8, +37.4      10
Global route, hold  +0.0, 1.7, +5.6       +0.0, 1.7, +4.1       10
==================  ====================  ====================  ======

The tree stage's hold errors of 37 to 45 ps are endpoints whose paths
global route repaired for setup or routed anew. Their hold is repaired
again at global route, so the tree stage takes the global route's margin
and is not tested.

3. Not checked
==============

Neither build ran the sign-off command in full. The margins of the trial
values failed the test on two endpoints of seed 3 at detailed placement
(145 ps against a worst optimism of 147.2 ps), which is why that build's
flow stopped before the count of cells. The count was then run by hand on
its layouts. With the written margins both builds pass the margin test.
