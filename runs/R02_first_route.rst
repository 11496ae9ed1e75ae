.. ===========================================================================
.. R02_first_route.rst    First routed block and the correlation miss
.. ===========================================================================

==========================================
R02 First routed block
==========================================

1. Run
======

The flow of ``90bc75a`` took the block from RTL through the clock tree,
global and detailed routing, fill, OpenRCX extraction and the ECO stage
(``make final``, 8 threads, about 2.5 minutes).

2. Figures
==========

The stage results are given in the table below. Setup is at SS and hold at
FF, in ps.

=====================  ===============  =======  =======  ==========================
Stage                  Parasitics       Setup    Hold     Notes
=====================  ===============  =======  =======  ==========================
Tree, before repair    placement        -80.5    -54.3    TNS -1,417 and -4,946
Tree, after repair     placement        +46.4    +14.5    1,421 hold buffers
Global route           global route     +38.6    +15.0    848 more hold buffers
Detailed route         global route     +38.6    +15.0    0 router violations
Extraction             OpenRCX          +61.1    +11.1
ECO stage              OpenRCX          +61.1    +11.1    nothing to repair
=====================  ===============  =======  =======  ==========================

Global route left one gcell edge on M4 one track over the adjusted
capacity, with free tracks below it, and detailed routing closed with no
violation. The clock tree at SS had 337.1 ps of insertion and 23.1 ps of
spread on the estimates.

3. Correlation
==============

The correlation check failed::

    Worst 1000 setup endpoints at SS, 10_groute against 12_extracted
      95th percentile of |estimate - extracted|   29.3 ps (limit 20)
      mean bias of estimate - extracted         -16.8 ps (limit 5)
      worst optimism +1.4 ps, worst pessimism -118.5 ps

The estimate was pessimistic almost everywhere. The per-layer R and C came
from the platform's hand-fitted values, whose capacitance is above what
OpenRCX extracts with the kit's own rules: 1.15 times on signal nets and
1.29 times on clock nets, whose double spacing the per-layer values do not
see. On the worst endpoint the clock arrived 34 ps late at launch and 25 ps
late at capture in the estimate. R03 takes the per-layer values from the
extraction rules instead.
