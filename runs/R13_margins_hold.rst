.. ===========================================================================
.. R13_margins_hold.rst    Repairs that keep placement's slack, margins met
.. ===========================================================================

==============================================
R13 Margins that hold
==============================================

1. Runs
=======

Two builds ran from synthesis to the extracted final block at 8 threads,
both with the slew limit of 120 ps and a hold allowance of 130 ps on
``bitmap_valid``, whose path to the bitmap buffer's enable had taken
132 ps of hold buffers. The first lets only the repairs after the tree
change just the cells of paths under their target, the second every setup
repair from detailed placement on. The second is the flow of ``d5f8730``.

========================================  ===========  ==========  =================  ========  ==========
Build                                     GR p95 (ps)  GR bias     DP p95, worst opt  Ext. WNS  SLVT share
========================================  ===========  ==========  =================  ========  ==========
Few-cells repairs after the tree          18.4         +3.4        86, +154           +38.6     5.0%
Few-cells repairs from detailed           15.8         -1.7        68, +107           +58.6     2.8%
placement on (``d5f8730``)
========================================  ===========  ==========  =================  ========  ==========

2. Findings
===========

The second build met every written margin but the floorplan's, whose
worst optimism read 407.0 ps against 345 ps on 46 endpoints. The
floorplan stage times the netlist with almost no wire and repairs nothing,
so its margin was raised to 410 ps, the largest worst optimism of R10 and
R13, as every margin is now taken (plan, section 9.3). The other margins
were already at least as large as R13's figures, so none of the repair
targets changed. The figures of the second build over the 1,000 worst
endpoints other than scan inputs are given in the table below, in ps.

==================  ======  =========  ===============  ======  ======
Stage               Bias    P95 |err|  Worst optimism   Margin  Misses
==================  ======  =========  ===============  ======  ======
Synthesis           -17.5   115.5      +171.5           185     0
Floorplan           +222.6  343.1      +407.0           345     46
Global placement    +14.7   70.1       +102.4           225     0
Detailed placement  +0.2    68.3       +107.0           160     0
Clock tree          -14.9   79.8       +47.3            110     0
Global route        -1.6    15.8       +36.6            40      0
==================  ======  =========  ===============  ======  ======

What detailed placement still misses most is hold buffers after the tree
on register paths that also have a short branch, for example 124 ps of hold
buffers behind ``history_d[26]`` of scorer tile 2 on its way to
``high_s1[12]``. Global route left 2 gcell edges over the adjusted
capacity, each with free tracks, and detailed routing ended with no
violation. Worst extracted hold was +21.7 ps at FF in the flow's timing.

3. Floorplan taken from the masters
===================================

From ``dcd4510`` on, the floorplan reads every macro's size, pin edge and
pin pitch from the masters in the database in place of typed figures. It
was checked before this run on the build of ``3db0527``: the floorplan
rebuilt with the new script gave a ``2_floorplan.def`` and ``.odb``
identical byte for byte to the old ones, and the stages rebuilt from them
through detailed placement gave identical DEF and databases and the same
scan chains. R13 and later builds therefore carry the floorplan of R08 but
for the frozen outline, which also equals it.
