.. ===========================================================================
.. R26_margin_builds.rst    Margin builds of both speed grades
.. ===========================================================================

=========================================
R26 Margin builds of both speed grades
=========================================

1. Runs
=======

Each grade was built with ``make -k flow`` on placer seeds 2 to 5, at 2
threads, one work tree and build folder per build, eight builds side by
side (peak about 4.8 GB each). Round 1 ran the flow of ``687d7b5`` with
the margins of release 1.3 in both grades' files. The margins were raised
to round 1's basis (``83735ee``), and round 2 repeated the four builds of
each grade once on ``2a946c8``.

2. Round 1
==========

The worst optimism of each stage over the 1,000 worst extracted setup
endpoints other than scan inputs, clock-gate enables included, is given
in the table below in ps, with the number of endpoints over the margin of
release 1.3 in brackets. Hold is the global-route hold optimism over the
routed block's 1,000 worst hold endpoints.

==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Stage               1200 s2     1200 s3     1200 s4     1200 s5     vrd s2      vrd s3      vrd s4      vrd s5
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Synthesis           +140.3      +128.6      +103.5      +169.7      +173.4      +169.0      +166.4      +207.3 (1)
Floorplan           +356.2      +344.0      +306.8      +363.7      +387.8      +372.8      +381.1      +402.3
Global placement    +121.0      +129.4      +154.3      +153.9      +180.2 (1)  +140.1      +167.4 (2)  +141.8
Detailed placement  +161.8      +144.9      +166.2      +222.3      +178.8 (9)  +127.8 (2)  +195.4 (7)  +154.0 (5)
Clock tree          +74.7       +89.9       +170.2      +107.8      +117.1 (1)  +82.6       +112.7      +63.3
Global route        +43.9       +42.4       +47.8       +58.7       +56.2 (1)   +47.4       +58.5 (1)   +57.1 (3)
Global route, hold  +13.0       +5.6        +5.1        +3.7        +7.5        +5.7        +5.3        +4.3
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The misses of ``vrd_1200`` against release 1.3's margins were 1, 1, 22
and 50. The clock-gate enables account for most of the optimism at global
and detailed placement, because placement times them with ideal clocks
while the tree reaches a gate well ahead of its registers (the bitmap
buffer's and the descriptor queue's gates, the bank gates). The margins
written from this round are given in the plan, section 12.5.

The figures of the builds are given in the table below. Slack is the
worst extracted setup at SS, in ps, over every endpoint and over those
other than scan inputs. Detailed placement is the stage's worst
functional setup other than at scan inputs.

===================================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                               1200 s2   1200 s3   1200 s4   1200 s5   vrd s2    vrd s3    vrd s4    vrd s5
===================================  ========  ========  ========  ========  ========  ========  ========  ========
Extracted setup, every endpoint      +7.4      +11.1     +3.9      +9.5      +41.4     +98.9     +91.2     +68.9
Extracted setup, no scan inputs      +7.4      +21.8     +22.6     +20.3     +71.0     +132.5    +134.8    +93.3
Detailed placement, no scan inputs   -6.5      -11.1     -14.0     -7.5      +102.9    +133.0    +61.3     +115.0
``desc_valid``, extracted            +50.2     +45.7     +54.6     +32.5     +140.7    +157.4    +147.4    +145.0
``bitmap_ready``, extracted          +85.1     +85.0     +71.8     +78.5     +147.5    +201.8    +181.1    +166.9
Hold, extracted, every mode at FF    +13.2     +18.3     +15.2     +17.2     +16.0     +17.8     +16.1     +17.8
Placed cells                         56,075    56,075    55,942    56,051    53,840    54,344    53,767    53,686
Cell area (um2)                      8,148.4   8,389.4   8,400.4   8,490.5   8,334.1   8,278.7   8,216.6   8,260.0
Correlation p95 (ps)                 31.1      23.2      23.4      30.3      29.6      26.1      30.1      33.7
Correlation bias (ps)                +8.4      +5.5      +5.3      +7.8      +6.8      +3.8      +7.3      +7.6
===================================  ========  ========  ========  ========  ========  ========  ========  ========

3. Round 2
==========

With the raised margins the four builds of ``vrd_1200`` gave the figures
below.

===================================  ========  ========  ========  ========
Figure                               Seed 2    Seed 3    Seed 4    Seed 5
===================================  ========  ========  ========  ========
Synthesis optimism (margin 170)      +120.7    +172.3    +148.9    +165.1
Floorplan optimism (margin 365)      +330.1    +381.2    +342.2    +362.2
Global placement (margin 155)        +130.1    +145.7    +122.7    +147.0
Detailed placement (margin 225)      +141.8    +153.2    +146.5    +129.3
Clock tree (margin 175)              +128.9    +88.9     +114.9    +118.4
Global route (margin 60)             +55.0     +47.2     +46.3     +53.0
Global route, hold (margin 15)       +5.3      +3.3      +5.5      +9.1
Margin misses                        0         3         0         0
Extracted setup, every endpoint      +26.8     +13.5     +23.8     +16.6
Extracted setup, no scan inputs      +38.0     +24.3     +42.3     +27.9
Detailed placement, no scan inputs   -69.5     +12.6     -71.6     +14.6
Hold, extracted, every mode at FF    +11.0     +13.8     +14.2     +12.9
Placed cells                         54,970    55,337    55,312    55,393
Cell area (um2)                      8,435.7   8,385.5   8,395.1   8,441.8
Correlation p95 / bias (ps)          26.1 /    28.7 /    22.3 /    23.5 /
                                     +4.3      +7.5      +1.5      +3.5
===================================  ========  ========  ========  ========

Every build meets 0 ps of setup in the flow's extracted timing, and hold.
Seed 3 exceeds the synthesis margin by 2.3 ps at one endpoint and the
floorplan margin by 16.2 ps at two. The margins were raised once, as the
rule allows, and are not raised again, so the miss stands. Synthesis and
the floorplan repair no timing, and their margins only test the estimate.
The lower hold margin (15 ps against 20) took the hold cells from about
1,900 to 800 to 1,100 a build. After detailed placement two builds read
about -70 ps at the bitmap buffer's enable, whose path the placement times
with the clock-gate allowance of section 9.2.

The correlation missed its limits on every build of both rounds, p95 22.3
to 33.7 ps against 20 ps and a bias of +1.5 to +8.4 ps against 5 ps. The
cause is given in run R25: long nets between the lane muxes and the tile
scorers read about a third more capacitance after extraction than in the
global-route estimate.

With the raised margins the four builds of ``vrd`` gave the figures below.

===================================  ========  ========  ========  ========
Figure                               Seed 2    Seed 3    Seed 4    Seed 5
===================================  ========  ========  ========  ========
Synthesis optimism (margin 210)      +174.6    +141.9    +173.2    +192.2
Floorplan optimism (margin 405)      +380.4    +350.9    +379.3    +398.8
Global placement (margin 185)        +179.3    +132.5    +214.2    +191.2
Detailed placement (margin 200)      +177.7    +162.0    +201.1    +212.0
Clock tree (margin 120)              +147.7    +87.9     +77.0     +104.0
Global route (margin 60)             +51.2     +61.2     +59.4     +46.6
Global route, hold (margin 20)       +6.8      +4.9      +6.2      +9.0
Margin misses                        2         2         2         2
Extracted setup, every endpoint      +62.5     +56.5     +48.2     +63.3
Extracted setup, no scan inputs      +85.0     +136.3    +133.7    +107.9
Detailed placement, no scan inputs   +131.2    +112.7    +155.3    +107.2
Hold, extracted, every mode at FF    +13.3     +17.8     +17.3     +15.8
Placed cells                         54,593    54,048    54,179    55,100
Cell area (um2)                      8,369.1   8,215.2   8,228.4   8,270.1
Correlation p95 / bias (ps)          26.6 /    32.4 /    28.5 /    28.2 /
                                     +7.5      +7.7      +5.7      +6.5
===================================  ========  ========  ========  ========

Every build of ``vrd`` exceeds a margin at two endpoints: seed 2 the
tree's by 27.7 ps, seed 3 global route's by 1.2 ps, seed 4 global
placement's by 29.2 ps and detailed placement's by 1.1 ps, and seed 5
those two by 6.2 and 12.0 ps. Raising a margin raises the repair target
of its stage, which moves the next builds' optimism with it, and the rule
allows one raise, so these misses stand as the open points of the margins
(README). The worst extracted setup of the four builds, +48.2 to +63.3 ps,
is at scan inputs of the ring node and the crossing, whose paths are hold
cells, and two builds read under the +58.5 ps that the sign-off build must
keep. Seed 5 placed 55,100 cells, over the 55,000 that the sign-off build
must keep.
