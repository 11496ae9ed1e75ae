.. ===========================================================================
.. R18_margin_basis.rst    Builds that the margins of release 1.1 rest on
.. ===========================================================================

==============================================
R18 Margin basis
==============================================

1. Runs
=======

The flow of ``2637ac1`` ran from synthesis to the extracted final block
four times, with the placer's seeds 2 to 5 (``make flow PLACE_SEED=N``) at
8 threads each, side by side. Its margins were trial values taken from the
builds before it. The margins of release 1.1 are the largest worst
optimism of each stage over the four builds, rounded up to 5 ps, and were
written in ``a5c3a72`` (plan, sections 9.4 and 9.5). The sign-off build
uses seed 1, so none of its layouts is among these.

Four pairs of builds with seeds 2 and 3 came before, each with one change
to the capacitance of the wire estimates. The correlation of each is given
in the table below.

===================================  =======================  =======================
Signal wire capacitance              Seed 2: p95, bias (ps)   Seed 3: p95, bias (ps)
===================================  =======================  =======================
Neighbours at two pitches            29.0, -8.4               24.6, -8.7
(``2fd2c14``)
Neighbours at three pitches          26.8, +8.5               20.1, +7.3
(``5bcd69f``)
Neighbours at two and a half         20.5, +5.8               19.2, +5.4
pitches (``32caefa``)
Two pitches, times 0.96              17.9, +3.9               15.5, -1.3
(``eabaa28``)
Two pitches, times 0.97              15.6, -3.0               21.6, -2.3
(``2637ac1``)
===================================  =======================  =======================

The estimate's error is mostly in the long M6 wires of the bank read
paths (run R17, section 3), so it moves with the capacitance per um of the
upper layers. A first sign-off build at 0.96 (run R19, section 1) read a
bias of +5.8 ps, so the factor went to 0.97, which brings the mean of the
three placements at 0.96 to about zero.

On the seed-2 build of ``eabaa28``, ``signoff run --only slack`` read a
worst hold slack of +11.06 ps, where the flow's extracted tables read
+11.0 ps. Over sign-off's 1,000 worst hold endpoints, every mode and
corner, the flow read at most 0.11 ps more hold slack than sign-off (p95
0.05 ps). 986 of those endpoints were scan inputs in the shift mode at FF.

2. Figures
==========

The figures of the four builds are given in the table below. Setup and
hold are the flow's figures on the extraction of the routed block before
the ECO, setup at SS and hold at FF over the functional and both test
modes. None of the builds needed an ECO.

==================================  ========  ========  ========  ========
Figure                              Seed 2    Seed 3    Seed 4    Seed 5
==================================  ========  ========  ========  ========
Placed cells                        53,049    52,969    52,683    52,879
Hold cells                          928       658       786       758
Cell area (um2)                     7,770.6   7,785.3   7,773.8   7,783.9
Setup WNS (ps)                      +103.1    +82.6     +65.0     +14.5
Hold WNS (ps)                       +2.8      +7.2      +9.2      +10.3
Core scan links within one leaf     10,390    10,421    10,413    10,388
(of 11,091)
Hold cells on short branches,       84, 20    17, 0     30, 6     48, 2
tree and global route
Global-route overflow (edges)       9         7         14        21
Global-route p95, bias (ps)         15.6,     21.6,     20.4,     20.9,
                                    -3.0      -2.3      -0.7      -0.1
==================================  ========  ========  ========  ========

The stage errors over the 1,000 worst extracted endpoints other than scan
inputs are given in the table below, as bias, p95 and worst optimism in
ps, with the margins taken from them.

==================  =================  =================  =================  =================  ======
Stage               Seed 2             Seed 3             Seed 4             Seed 5             Margin
==================  =================  =================  =================  =================  ======
Synthesis           -57, 176, +105     -40, 166, +111     -37, 163, +150     -3, 180, +202      205
Floorplan           +183, 321, +374    +198, 343, +378    +201, 362, +406    +232, 416, +456    460
Global placement    -3, 112, +143      -19, 153, +126     -10, 138, +101     -15, 205, +111     145
Detailed placement  +3, 83, +112       -11, 123, +98      -2, 105, +82       -7, 141, +106      115
Clock tree          -29, 105, +78      -37, 125, +82      -24, 139, +56      -32, 149, +112     115
Global route        -3, 16, +29        -2, 22, +23        -1, 20, +34        0, 21, +25         35
Clock tree, hold    +0.5, 5.2, +45.2   +0.4, 2.4, +32.9   +0.2, 2.9, +29.2   +0.2, 1.7, +29.3   20
Global route, hold  +0.7, 5.2, +9.7    +0.2, 2.4, +10.1   +0.5, 5.6, +15.1   +0.0, 1.6, +4.8    20
==================  =================  =================  =================  =================  ======

The tree stage's hold errors of 29 to 45 ps are endpoints whose paths
global route repaired for setup or routed anew. Their hold is repaired
again at global route, so the tree stage takes the global route's margin
and is not tested.

3. Findings
===========

The seeds spread the result widely. Seed 5 ended with +14.5 ps of setup
slack, on the count trees of the tile scorers (``history_d[31]`` of tile
1), which detailed placement read at -168 ps and which global route's
repair could only bring to +18 ps. The other three builds ended at +65 to
+103 ps. Three of the four builds missed the global-route p95 limit of
20 ps by up to 1.6 ps with the bias within 3 ps of zero, where at 0.96
the p95 had been met and the bias had not. The correlation criterion thus
stands within the spread of the placements, whichever factor is taken.

4. Not checked
==============

None of the builds ran the sign-off command in full, and no build of seed
5's placement was repaired further.
