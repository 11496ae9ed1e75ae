.. ===========================================================================
.. R33_margin_builds.rst    Margin builds of the flow with spares
.. ===========================================================================

==========================================
R33 Margin builds of the flow with spares
==========================================

1. Runs
=======

``scripts/margin_builds.sh`` built each grade on placer seeds 2 to 9 from
a clean copy of ``467f508``, with ``make -k flow`` at 2 threads, eight
builds side by side, ``vrd`` first and ``vrd_1200`` after it. A first
round on ``7e5139e`` was stopped, because global placement stopped on
seeds 2, 3 and 5 of ``vrd`` and 4 of ``vrd_1200`` with no legal place for
a centre point at (158.6, 42.0) um, between the video map's halo and the
trunk's branch. The search for free sites now reaches 15 um, and a point
without room is dropped and reported (``467f508``); no build of this run
dropped one. The flow then differs from that of the R32 builds only in
the search reach and the tree stage's power recovery, which changed no
cell there. Each grade's basis is kept in ``runs/R33/``.

The make runs ended with failure where a check of ``make flow`` failed:
the correlation, or the floorplan check on four builds (section 3).

2. Builds
=========

The table below gives each build's figures, the flow's own. Setup is the
worst extracted slack at SS in ps over every endpoint and over those other
than scan inputs, hold the worst extracted hold at FF over every mode, and
the correlation the global-route p95 error and bias over the 1,000 worst
endpoints.

=============  =======  ========  ======  ============  ======  ========  =========
Build          Setup    Setup,    Hold    Correlation   Groups  Placed    Cell area
               every    no scan           p95 / bias            cells     um2
=============  =======  ========  ======  ============  ======  ========  =========
vrd s2         +74.3    +134.5    +12.7   15.6 / +6.0   37      54,397    8,299.0
vrd s3         +78.5    +108.0    +12.1   19.3 / +4.9   37      54,127    8,341.0
vrd s4         +62.9    +62.9     +17.7   15.1 / +3.0   38      54,028    8,310.1
vrd s5         +81.2    +121.6    +18.2   14.8 / +4.5   37      54,096    8,235.0
vrd s6         +71.1    +98.3     +13.3   22.1 / +8.3   37      54,218    8,271.5
vrd s7         +83.3    +97.6     +17.1   16.5 / +3.4   37      54,242    8,311.1
vrd s8         +64.9    +106.4    +18.2   19.2 / +6.1   36      54,057    8,270.3
vrd s9         +78.6    +105.0    +18.1   20.7 / +6.0   37      53,831    8,264.5
vrd_1200 s2    +19.4    +36.3     +12.9   17.3 / +4.8   35      55,069    8,345.4
vrd_1200 s3    +4.5     +11.8     +11.4   13.9 / +2.5   36      54,778    8,430.1
vrd_1200 s4    +2.2     +11.0     +14.9   21.2 / +4.9   38      55,438    8,438.9
vrd_1200 s5    +13.6    +34.7     +13.6   19.2 / +3.3   37      55,175    8,432.2
vrd_1200 s6    +7.3     +10.4     +13.5   19.3 / +4.5   38      55,300    8,375.6
vrd_1200 s7    +19.2    +19.2     +14.1   18.8 / +4.5   37      55,125    8,355.1
vrd_1200 s8    +14.6    +14.6     +7.9    19.5 / +3.5   37      55,733    8,479.9
vrd_1200 s9    +23.0    +27.2     +12.1   23.2 / +5.6   37      55,103    8,439.9
=============  =======  ========  ======  ============  ======  ========  =========

The correlation met both limits on four builds of ``vrd`` and six of
``vrd_1200``, against none of sixteen in run R29. The misses of ``vrd``
are mostly in the bias (+6.0 to +8.3 ps), which run R31 put down to the
layout tool's estimate of ruled nets. Every ``vrd_1200`` build met 0 ps
after extraction. Every ``vrd`` build met its +58.5 ps sign-off target in
the flow's extraction, scan inputs included. Three ``vrd`` builds ended
over 8,300 um2 of cell area with their spares (8,310.1 to 8,341.0 um2),
so ``vrd``'s area is met on some draws only.

3. Floorplan check
==================

The floorplan check failed on one ``vrd`` build (s8) and three
``vrd_1200`` builds (s2, s3, s5), each at the scorer region:

::

    FAIL region scorer    10 groups, largest distance  50.4 um (limit 45 um)

On these draws the centre's classes by unit fell so that a scorer tile
whose checkerboard point was left out has no kept neighbour within 45 um.
Every other item of the check passed on all sixteen builds. The cause is
in the region layout and stays open.

4. Margins
==========

Each grade's margins are the tolerance bound of its eight builds (mean
plus 3.188 standard deviations), never below the largest, rounded up to
5 ps, as in the plan, section 12.5. The table below gives them against
those of release 1.5 (run R29). Two stages of ``vrd_1200`` had one build
over release 1.5's margin (global route, seed 5 at +67.8 ps against 65,
and its hold, seed 8 at +11.2 ps against 10).

===================  ===============  ===============  ===============  ===============
Stage                vrd 1.6 (R33)    vrd 1.5 (R29)    vrd_1200 1.6     vrd_1200 1.5
===================  ===============  ===============  ===============  ===============
Synthesis            255              345              195              275
Floorplan            480              445              375              385
Global placement     220              250              220              215
Detailed placement   215              240              220              235
Clock tree           150              265              180              255
Global route         70               75               85               65
Global route, hold   20               15               15               10
===================  ===============  ===============  ===============  ===============

With these margins the seed-1 builds of run R32 miss none (``make
margin-test``), and the correlation of ``vrd``'s R32 build still misses
(21.4 ps, +6.0 ps).

5. Not checked
==============

The margin builds ran ``make flow`` only. Sign-off, power, the hand-off
views and the other own checks were not run on them.
