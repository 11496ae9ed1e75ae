.. ===========================================================================
.. R35_margin_builds.rst    Margin builds of the flow of release 1.6
.. ===========================================================================

=============================================
R35 Margin builds of the flow of release 1.6
=============================================

1. Runs
=======

``scripts/margin_builds.sh /var/cache/m5 2 3 4 5 6 7 8 9`` built each
grade on placer seeds 2 to 9 from a clean copy of ``18324e5`` (the flow of
``bcd3099`` and ``a40f6c6``: ruled nets estimated with their rules lifted,
optional scorer points), with ``make -k flow ruled-cap`` at 2 threads, all
sixteen side by side. The machine's memory stopped four ``vrd_1200``
builds (seeds 3, 5, 6 and 7) in the tree stage (exit 137); those four were
continued from their stamps, four side by side, and ended without
failure. Make ended with failure on ``vrd`` seed 4 (the margin test
against the margins of R33) and seed 6 (the correlation). The margin
basis of each grade (``flow/checks/margin_basis.py``) and the capacitance
table (``flow/checks/ruled_cap.py``) were then written over all eight
builds of each grade; they are in ``runs/R35/``.

2. Builds
=========

Setup is the worst extracted slack at SS in ps over every endpoint and
over those other than scan inputs, hold the worst extracted hold over
every mode, the correlation the global-route p95 error and bias over the
1,000 worst endpoints, and groups the spare groups in the scorer region
(all regions in section 3). Every build routed with 0 violations, with 5
to 22 gcell edges over the adjusted capacity at the end of global route,
all with free tracks.

=============  ==============  ======  ============  ======  ======  ======  =========
Build          Setup (ps)      Hold    Correlation   Scorer  Placed  Hold    Cell area
               every / no      (ps)    p95 / bias    groups  cells   cells   um2
               scan                    (ps)
=============  ==============  ======  ============  ======  ======  ======  =========
vrd s2         +73.7 / +132.1  +12.4   16.5 / +3.6   9       54,427  1,572   8,302.9
vrd s3         +76.7 / +76.7   +10.6   14.5 / +2.1   10      54,129  1,359   8,333.0
vrd s4         +55.5 / +60.4   +17.7   17.0 / +1.3   9       54,030  1,394   8,311.6
vrd s5         +81.5 / +107.8  +17.1   16.0 / -0.5   9       54,109  1,364   8,219.5
vrd s6         +73.2 / +97.8   +15.4   25.8 / +2.5   9       54,211  1,487   8,254.9
vrd s7         +83.6 / +108.9  +17.6   16.4 / +0.8   9       54,246  1,487   8,312.4
vrd s8         +77.9 / +77.9   +18.2   15.9 / +1.7   11      54,115  1,419   8,256.9
vrd s9         +82.2 / +109.2  +15.3   15.9 / +1.5   9       53,836  1,269   8,264.5
vrd_1200 s2    +14.1 / +16.1   +14.5   12.8 / +1.2   10      55,173  892     8,376.2
vrd_1200 s3    +7.1 / +10.4    +15.1   16.6 / +0.5   10      54,813  717     8,439.9
vrd_1200 s4    +1.7 / +13.2    +14.6   19.8 / +0.8   9       55,353  909     8,438.3
vrd_1200 s5    +16.8 / +23.4   +13.7   14.8 / +2.5   9       55,019  867     8,431.9
vrd_1200 s6    +7.6 / +8.6     +13.8   11.7 / +0.0   10      55,278  969     8,376.6
vrd_1200 s7    +22.2 / +22.2   +13.5   15.4 / -0.6   10      55,122  711     8,370.0
vrd_1200 s8    +10.6 / +10.6   +10.2   14.8 / -0.7   9       55,736  1,303   8,500.9
vrd_1200 s9    +4.8 / +11.0    +13.1   13.4 / +1.6   9       55,087  759     8,481.8
=============  ==============  ======  ============  ======  ======  ======  =========

The correlation held on seven of the eight ``vrd`` builds and on all
eight ``vrd_1200`` builds, against four and six in R33; the bias lies
between -0.7 and +3.6 ps on every build, against +2.5 to +8.3 ps in R33.
``vrd`` seed 6 misses by p95 alone; its tail is traced in R34, section 5.
Every ``vrd_1200`` build met 0 ps after extraction, by +1.7 ps at the
least, and every ``vrd`` build by +55.5 ps at the least. ``vrd``'s cell
area is over 8,300 um2 on four builds (8,302.9 to 8,333.0 um2), against
three in R33. The builds of seeds 6 and 9 of ``vrd_1200`` and 6 of
``vrd`` equal the T2 trials of R34, which had no optional scorer point to
place.

3. Floorplan check by region
============================

``make spare-check`` passed on every build, on the tree stage and on the
final block. The table gives its final-block figures: groups and the
largest distance in um of each region (limits 30, 30, 40, 35 and 45 um),
and the spare cells with the revision's opposite ties (cap 600).

=============  =========  =========  =========  =========  =========  =====  ===========
Build          West       East       Strip      Control    Scorer     Cells  Optional
                                                                             points placed
=============  =========  =========  =========  =========  =========  =====  ===========
vrd s2         6 / 23.4   6 / 23.3   10 / 30.9  6 / 28.6   9 / 39.2   526    0 of 9
vrd s3         6 / 23.4   6 / 23.3   10 / 30.9  5 / 28.6   10 / 39.2  526    0 of 9
vrd s4         6 / 23.4   6 / 23.3   10 / 30.9  7 / 26.6   9 / 39.2   540    0 of 8
vrd s5         6 / 23.4   6 / 23.3   10 / 30.9  6 / 29.6   9 / 39.2   526    0 of 9
vrd s6         6 / 23.4   6 / 23.3   10 / 32.3  6 / 29.2   9 / 39.2   526    0 of 9
vrd s7         6 / 23.4   6 / 23.3   10 / 30.9  6 / 28.9   9 / 39.2   526    0 of 9
vrd s8         6 / 23.4   6 / 23.3   10 / 30.9  4 / 26.4   11 / 39.2  526    1 of 10
vrd s9         6 / 23.4   6 / 23.3   10 / 30.9  6 / 26.6   9 / 39.2   526    0 of 9
vrd_1200 s2    6 / 23.4   6 / 23.3   10 / 30.9  4 / 26.6   10 / 39.2  512    1 of 11
vrd_1200 s3    6 / 23.4   6 / 23.3   10 / 30.9  5 / 26.4   10 / 39.2  526    1 of 10
vrd_1200 s4    6 / 23.4   6 / 23.3   10 / 30.9  7 / 28.9   9 / 39.2   540    0 of 8
vrd_1200 s5    6 / 23.4   6 / 23.3   10 / 30.9  7 / 26.6   9 / 39.2   540    1 of 9
vrd_1200 s6    6 / 23.4   6 / 23.3   10 / 30.9  6 / 26.6   10 / 39.2  540    0 of 8
vrd_1200 s7    6 / 23.4   6 / 23.3   10 / 30.9  5 / 27.6   10 / 39.2  526    0 of 9
vrd_1200 s8    6 / 23.4   6 / 23.3   10 / 30.9  6 / 27.7   9 / 39.2   526    0 of 9
vrd_1200 s9    6 / 23.4   6 / 23.3   10 / 30.9  6 / 30.0   9 / 39.2   526    0 of 9
=============  =========  =========  =========  =========  =========  =====  ===========

The four builds that placed an optional point are those whose check
failed in R33, at the same tile.

4. Stage margins
================

The worst optimism of each stage and the bound of eight builds are in
``runs/R35/vrd.basis.txt`` and ``runs/R35/vrd_1200.basis.txt``; the
margins written from them are given in the plan, section 12.5. Against
the margins of R33, one ``vrd`` build missed at global route (seed 4,
+72.3 ps against 70 ps); the new margins are bounds over all eight.

5. Capacitance of ruled nets
============================

Over the nets of 20 um of global route and more of all sixteen builds
(``runs/R35/ruled_cap.txt``), the estimate with the rules lifted, as the
flow now times them, gives the ruled nets 1.045 of their extracted
capacitance (1.035 to 1.055 by build) and the plain nets 0.878; with the
rules credited they would read 0.877. The basis of R34 (1.032 and 0.889
on the builds of R33) holds on the builds of the new flow.

6. Not checked
==============

No sign-off, power, IR drop, hand-off views or equivalence ran on these
builds; ``make flow`` ran its own checks (the correlation, the margin
test, the target and scan checks, the cell count and the floorplan
check). The trace of the worst optimism at global route of ``vrd`` seeds
4 and 7 was not made.
