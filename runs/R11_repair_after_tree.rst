.. ===========================================================================
.. R11_repair_after_tree.rst    Trials of the repairs after the tree
.. ===========================================================================

==============================================
R11 Repairs after the tree, five trials
==============================================

1. Runs
=======

Each trial rebuilt the stages from the clock tree to the extracted final
block at 8 threads, from the placement of R10, except the first, which
started from the placement of the ``fbdb1b7`` build, before the
allowances. Each changed one thing in the work tree, as listed in the
table below with its global-route correlation over the 1,000 worst
endpoints and the detailed-placement figures against extraction.

======================================  ===========  ==========  =================  ========
Trial                                   GR p95 (ps)  GR bias     DP p95, worst opt  Ext. WNS
======================================  ===========  ==========  =================  ========
R10 as built                            22.6         +1.6        106, +157          +53.7
Few-cells repair after the tree,        22.9         +0.6        247, +279 (1)      +37.2
``fbdb1b7`` placement
No size-down and no Vt swap after       32.8         +1.3        84, +144           +56.5
the tree
Few-cells repair after the tree         46.1         -3.9        118, +148          +40.7
A full global route after the repair    28.6         +4.3        not kept           +54.3
Layer adjustment 0.05 on M4 to M7       28.3         +4.7        not kept           +54.5
======================================  ===========  ==========  =================  ========

(1) Without the allowances, so the macro inputs dominate. Its register
endpoints alone read p95 +80 ps and worst +175 ps, against +146 and +206
with the repair of R08. The tables of the last two trials were overwritten
by later trials before their stage figures were taken; only their
correlation report lines were kept.

2. Findings
===========

Repairs that stop resizing every cell after the tree narrowed the
detailed-placement errors, but every trial moved the global-route
correlation the wrong way, and none met 20 ps. The worst global-route
errors stayed on the same long, weakly driven nets in every trial, so the
next trials (R12) limited fan-out and slew instead of changing the
routing.
