.. ===========================================================================
.. R03_rc_from_rules.rst    Per-layer RC from the kit's extraction rules
.. ===========================================================================

==========================================
R03 Per-layer RC from the extraction rules
==========================================

1. Change
=========

The technology set-up now reads the kit's extraction rules at each build
and takes for each layer the capacitance of a wire with a neighbour on
every second track, averaged over metal above and below present or not,
and the resistance from the rules' tables (``eed7ed5``). Nets compared on
the routed block of R02 showed the cause, as the table below gives (wire
capacitance without pins).

==============================  ==================  =========  =========
Net                             Route (um)          Estimate   Extracted
==============================  ==================  =========  =========
``net6468``                     M6, 42              9.52 fF    5.57 fF
``_029202_``                    M3, 16              3.40 fF    1.78 fF
``clknet_leaf_1_...``           M6 and M7, 192      34.80 fF   25.64 fF
==============================  ==================  =========  =========

2. Result
=========

The figures of a full build before and after are given in the table below.

===================================  ============  ============
Global route against extraction      Before        After
===================================  ============  ============
95th percentile error (limit 20)     29.3 ps       22.9 ps
Mean bias (limit 5)                  -16.8 ps      +1.6 ps
Worst optimism, pessimism            +1.4, -118.5  +53.4, -63.2
Setup after extraction at SS         +61.1 ps      +75.1 ps
Hold after extraction at FF          +11.1 ps      +13.2 ps
===================================  ============  ============

The bias is met. The 95th percentile still misses, because the error now
comes from single nets rather than an offset: the ratio of estimated to
extracted capacitance runs from 0.73 at the 10th percentile to 1.14 at the
90th, and a per-layer value cannot follow how many neighbours each net has.
The worst cases are weak drivers on 40 to 80 um of M6 in the scorer's
history paths.
