.. ===========================================================================
.. R10_estimates_before_tree.rst    First build with pre-tree allowances
.. ===========================================================================

==============================================
R10 Allowances for the tree before it is built
==============================================

1. Run
======

The flow of ``2b693f6`` ran from synthesis to the extracted final block at
8 threads. It adds the allowances of the plan, section 9.2 (skew and
derates at the registers, the macros' clock lead, hold buffers on the bank
addresses and the bitmap data), holds the frozen outline whatever the
netlist's area, and keeps the repair targets of R08 (20 ps after the tree,
10 ps after global route, none at detailed placement).

2. Findings
===========

On the trial tree of ``fbdb1b7`` the stage estimates had lain 250 to
450 ps above extraction at the macros' inputs and at the scan inputs, for
the reasons given in the plan. With the allowances, the macro inputs of
detailed placement came within 10 ps on average (bitmap write data +0.3 ps
mean, p95 +17 ps). The register endpoints stayed the widest: some scorer
paths read 281 ps at detailed placement and 60 ps after extraction,
because the placement repair had sized them up to SLVT and the repair after
the tree sized them down again for area. Global-route correlation missed
its limit on this build. The figures over the 1,000 worst endpoints other
than scan inputs are given in the table below, in ps (``make correlation``
with the margins set to zero).

==================  ======  =========  ===============
Stage               Bias    P95 |err|  Worst optimism
==================  ======  =========  ===============
Synthesis           -124.3  264.4      +181.1
Floorplan           +135.9  252.1      +342.3
Global placement    +73.5   180.1      +223.3
Detailed placement  +37.5   105.7      +157.3
Clock tree          +8.9    69.4       +108.7
Global route        +1.7    22.6       +39.4
==================  ======  =========  ===============

::

    95th percentile of |estimate - extracted|   22.6 ps (limit 20)
    mean bias of estimate - extracted          +1.6 ps (limit 5)
    FAIL correlation

Worst extracted setup slack was +53.7 ps and hold +16.1 ps at FF (ECO
stage report). Synthesis gave 43,249 cells (42,502 before the allowances),
and the frozen outline starts at 54.1% utilization.

3. What followed
================

The worst global-route errors sat on long nets of the scorer's history
path, driven by weak inverters at slews near 200 ps. The trials of R11 and
R12 followed, and the first extraction-table run of this flow stopped on
carry outputs without a net, which ``extracted_timing.tcl`` now passes
over.
