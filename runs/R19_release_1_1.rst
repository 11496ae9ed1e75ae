.. ===========================================================================
.. R19_release_1_1.rst    Release 1.1: area recovered, signed off again
.. ===========================================================================

==============================================
R19 Release 1.1
==============================================

1. Runs
=======

A first sign-off build ran on a clean clone of ``9151c19``, whose margins
came from two builds of seeds 2 and 3. Its flow stopped at the
correlation check. The global-route bias read +5.8 ps (limit 5), and the
margin test missed at one endpoint each: the tree's margin of 65 ps by
19.8 ps (``history_d[27]`` of tile 3) and the global route's of 35 ps by
2.3 ps (``history_d[40]`` of tile 0). Two builds had been too few to bound
the tree stage's error, and the wire estimate's factor of 0.96 too low.
The factor went to 0.97 and the margins were taken again from four builds
(run R18).

``make signoff SIGNOFF_ARGS=--record`` then ran on a clean clone of
``a5c3a72``, beside the locked limits, with an empty ``build/`` and 8
threads. It rebuilt the block from synthesis with the placer's seed 1, ran
the project's own checks and then ``signoff run signoff/vrd.toml
--record``. The record was renewed because the figures moved (cells, area,
slack), and the new ``runs/signoff.csv`` was committed as ``@CSV@``, which
changes nothing else. ``signoff run signoff/vrd.toml --release`` followed
on the same build, from a checkout of ``@CSV@``, which is tagged ``v1.1``.

It took @TIME@. The closing lines of ``make signoff`` were::

@CLOSE@

``signoff run signoff/vrd.toml --release`` ended::

@RELEASE@

2. Before and after
===================

The figures of release 1.0 (run R16) and release 1.1 (this run) are given
in the table below. Cell counts are ``make cell-count`` on the final
netlist, timing and power the sign-off command's.

@BEFORE_AFTER@

The cells of this run by class and stage (``make cell-count``) are given
in the table below.

@COUNT@

3. Causes
=========

Placement no longer keeps the buffers of the placer's own timing passes,
which in release 1.0 came to 12,203 buffers and inverters put in at a
rough placement. Design repair on the spread placement adds 6,118, and
1,019 more at global route, for the slew limit of 120 ps and the load
limits. The slew limit stays, because without it the global-route error
doubled (run R17).

The hold cells fell from 13,744 to 1,437 for four reasons. Setup repair,
design repair and port buffering no longer take them as buffers (3,885
and 251 in release 1.0). The scan links are ordered by clock leaf, so
10,372 of the 11,091 core links join two flops of one leaf and need none.
The hold margin rests on the flow's own error (20 ps at global route,
where release 1.0 added a flat 25 ps), and the shift mode that sign-off
times is now in the flow's hold repair. 877 hold cells remain on scan
inputs, mostly at links between leaves and at the ring-domain heads, 90 on
flop data and 470 on logic inputs. 262 of them went on the short branch
of a path that shares its end with a long one.

4. Checks
=========

The project's own checks on the same build are given in the table below.

@CHECKS@

5. Worst paths
==============

The five worst setup paths of the functional mode at SS are all scan
inputs (+70.7 to +88.0 ps), timed against the functional period with a
40% budget and delayed by the hold cells that their minimum input delay
of 0 ps needs. The worst functional endpoints follow at about +100 ps:
the ``desc_valid`` output (+99.5 ps) and the history input of tile 3 from
the bank reads (+100.3 ps). The count trees of the tile scorers, which set
the period of release 1.0 with 224 ps of hold cells on them, no longer
lead. The worst
hold paths at FF are scan links between clock leaves (+17.6 ps), where
hold repair stopped at the margin of 20 ps.

6. Not checked
==============

@NOTCHECKED@
