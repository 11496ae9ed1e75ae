.. ===========================================================================
.. R12_margins_and_limits.rst    Margins as targets, fan-out and slew limits
.. ===========================================================================

==============================================
R12 Margins as repair targets, net limits
==============================================

1. Runs
=======

Five builds ran from synthesis to the extracted final block at 8 threads.
The first two add a fan-out limit to the flow of R10. The last three use
the margins of ``3553914``, taken from R10 (synthesis 185 ps as
uncertainty, 160 ps at detailed placement, 110 ps after the tree, 40 ps
after global route, as repair targets), alone and with a fan-out or a slew
limit. The margin test counts the endpoints of the 1,000 worst that miss
their stage's margin.

=================================  ===========  ==========  =================  ==================  ========
Build                              GR p95 (ps)  GR bias     DP p95, worst opt  Margin misses       Ext. WNS
=================================  ===========  ==========  =================  ==================  ========
R10 flow, fan-out 24               25.5         +2.1        82, +173           not tested          +44.9
R10 flow, fan-out 16               21.8         +3.7        109, +195          not tested          +40.3
``3553914``                        37.6         +10.7       175, +246          DP 114, GR 38,      +39.5
                                                                               floorplan 5
``3553914``, fan-out 16            26.1         +7.0        158, +218          DP 47, GR 6, CTS 1, +59.7
                                                                               floorplan 5
``3553914``, slew 120 ps           16.7         +0.8        140, +227          DP 39               +57.1
=================================  ===========  ==========  =================  ==================  ========

2. Findings
===========

The slew limit brought global-route correlation inside its limit (16.7 ps
at p95, +0.8 ps bias), because the long nets that had missed most are now
driven strongly enough that their wire errors move little delay. With the
margins as targets, detailed placement missed its margin on 39 endpoints
of the scorer, for example::

    u_scorer.g_tile[2].u_tile_scorer.phase_index_s7[3]
    global placement 167.5, detailed placement 360.2, clock tree 138.5,
    global route 124.8, extracted 133.1 ps

The repair at detailed placement, aiming at 160 ps, sized these paths up
by about 200 ps, and the repair after the tree, which resized every cell
for slack and area, gave it back. Global placement had read them within
35 ps. The next build (R13) therefore lets every setup repair change only
the cells of paths under its target.

The margin test's fault was checked by hand on the tables of the last
build: with the detailed-placement margin set to 1 ps it printed ``FAIL
margins: 994 misses``.
