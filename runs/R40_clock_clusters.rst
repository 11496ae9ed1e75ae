.. ===========================================================================
.. R40_clock_clusters.rst    Clock tree clusters of vrd_1200, trials
.. ===========================================================================

==============================================
R40 Clock tree clusters of release 1.7
==============================================

1. Cause
========

On the layout of R39, ``vrd_1200`` missed its 50.7 mW power target by
0.028 mW, and the whole rise over release 1.6 was in the clock tree
(R39, section 3). The tree builder's log gives the cause. For the same
11,578 sinks, release 1.6 (R37's flow, rebuilt to the tree stage from
``794b0a4``) had 369 leaf buffers, 29 of them driving 64 sinks, and R39
391, with two at 64 and most between 47 and 55. The leaf clusters of the
new placement stopped short of the builder's 64 sinks, which added 27
buffers, 644 um of clock wire and 15.5 ps of mean insertion.

2. Trials at the tree stage
===========================

The tree stage of ``vrd_1200`` was run again on R39's detailed placement,
in scratch folders at 4 threads, where the unchanged options repeated
R39's tree exactly. Each trial added one option of the tree builder to
``-max_skew 80``.

=======================================  ========  ==================  =========
Option                                   Buffers   Latency (ps)        Skew (ps)
=======================================  ========  ==================  =========
none (R39)                               455       265.9 to 343.3      77.4
``-sink_clustering_max_diameter 60``     535       255.7 to 332.7      77.0
``-sink_clustering_max_diameter 80``     494       251.9 to 325.3      73.4
``-sink_clustering_max_diameter 120``    505       261.2 to 329.6      68.3
``-sink_buffer_max_cap_derate 0.9``      455       265.9 to 343.3      77.4
``-sink_clustering_size 64``             419       282.0 to 343.5      61.4
=======================================  ========  ==================  =========

A bound on the cluster span only split the clusters further, and the
leaf buffers' load share changed nothing. Naming the cluster size of 64
filled the clusters, with 36 buffers fewer than R39 and 9 fewer than
release 1.6, and a later but narrower tree.

3. Trial builds
===============

Both grades were then built from ``7bf016c`` with ``-sink_clustering_size
64`` (4 threads, which repeat the 8-thread placement: the tree came out
as in section 2), with their correlation, margin and hand-off checks and
``signoff run --only power,slack,sdc,electrical``.

=========================  ==================  ==================  ==================  ==================
Figure                     ``vrd_1200`` R39    ``vrd_1200`` 64     ``vrd`` R39         ``vrd`` 64
=========================  ==================  ==================  ==================  ==================
Clock buffers              455                 419                 406                 384
Setup func SS (ps)         +1.8                +12.0               +81.2               +41.1, missed
Hold, worst (ps)           +14.5               +10.0               +11.7               +17.7
Power (mW)                 50.728, missed      50.409              47.403, missed      47.285, missed
Correlation and margins    passed              passed              passed              passed
Hand-off check             21 of 21            20 of 21            18 of 21            21 of 21
=========================  ==================  ==================  ==================  ==================

On ``vrd_1200`` the cluster size of 64 met the power target with 0.29 mW
to spare and gained 10.2 ps of setup. On ``vrd`` it moved the tree later,
and the worst scan link, whose budget counts from the mean arrival, fell
to +41.1 ps against the +58.5 ps target, so ``vrd`` keeps the default.
The tree builder takes the cluster size on ``vrd_1200`` alone from
``103c264``.

The hand-off check of the ``vrd_1200`` trial build failed one item: its
functional constraints met the project's within 2.27 ps at SS (limit 2.0),
on the ports of ``ring_clk``. Sign-off picks the ring register nearest the
mean arrival at each corner, ``u_ring_node.reg_changes_min[0]`` at SS and
``u_cdc.ring_cols[5]`` at TT and FF, and no single register of the ring
domain lies within 2 ps of both. Two changes of the hand-off script were
tried on that build and not taken: with the tree's buffer outputs as
candidates the best pin came within 2.00 ps; with one pin for the
``-max`` and one for the ``-min`` budgets the setup error fell to 0.54 ps,
but the output hold error rose to 2.68 ps, as if the timer kept one
reference pin per port.

4. Not run
==========

The trial builds ran no full sign-off, equivalence, scan shift or DRC.
