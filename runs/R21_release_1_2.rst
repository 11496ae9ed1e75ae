.. ===========================================================================
.. R21_release_1_2.rst    Release 1.2: the neighbor minimum by ECO
.. ===========================================================================

==============================================
R21 Release 1.2
==============================================

1. Runs
=======

``make signoff ECO_SIGNOFF_ARGS=--record`` ran on a clean clone of
``3b8b3cf``, beside the locked limits, with an empty ``build/`` and 8
threads. It rebuilt release 1.1 from synthesis with the placer's seed 1,
ran the project's own checks and ``signoff run signoff/vrd.toml``, which
passed with the record of R19 unchanged::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of that run equals R19's (setup +72.5 ps func SS, hold
+17.6 ps FF, 53,810 placed cells, 7,845.6 um2, 46.35 mW, IR drop 1.70%).
That part took 56 minutes. The ECO stage then stopped at once: the cone
search wrote its report into ``build/vrd_eco/reports``, which no earlier
rule of an empty build had made. Commit ``e9ff6ab`` makes the folder in
that rule and changes nothing else. On the same build, at ``e9ff6ab``,
the rest of the recipe of ``make signoff`` ran by hand: ``make eco-checks
eco-sim`` and ``signoff run signoff/vrd_eco.toml --record``. The record of
``vrd_eco`` was written in that run, once, and committed in ``3afc69f``.
``signoff run signoff/vrd_eco.toml --release`` followed on the same build.

The ECO's steps took the times given in the table below.

==================================  ========
Step                                Time
==================================  ========
Synthesis of the patched copy       77 s
Cone search and proofs              20 s
Round 0 (patch, repair, route)      80 s
Extraction of round 0               77 s
Round 1 (targets met, no change)    30 s
GDS and pictures                    76 s
Own checks and hand-off views       9 min
Sign-off of ``vrd_eco``             21.5 min
==================================  ========

The cone search gave the figures of R20 again: 23 changed registers, 9 of
them new, 171 copied cells, 177 cuts each proved, 95 frozen cells removed,
no solver query undecided. Round 0 added 47 design-repair buffers and 7
hold cells on the patch's nets, and its extraction met the targets
(setup +70.4 ps, hold +17.6 ps), so round 1 changed nothing. The ECO's
repair rounds on an extraction were not exercised.

The ECO's sign-off ended::

    PASS  frozen       11 of 11 items passed, 487 s
            note: placement: frozen.except allows 95 changes
            note: clock_tree: frozen.except allows 9 changes
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  parasitics   3 of 3 items passed, 539 s
    PASS  slack        33 of 33 items passed, 555 s
    PASS  power        4 of 4 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/vrd_eco.toml --release`` on the same build, from
``3afc69f``, which adds the record to ``e9ff6ab``, took 33 minutes and
ended::

    PASS  mutants      2 of 2 items passed, 421 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 445 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd_eco: 31 passed; not applicable: antenna, rebuilt, levels

The fault ``old_decision_cone`` was planted in a copy of the project and
its build: ``make eco-fault-layout`` left the first decision bit of the
coincidence unit on its revision 1 cone, and ``equiv`` failed on it. The
same fault, planted by hand in the build of R20, read::

    FAIL  equiv        5 of 6 items passed, 176 s
            fail registers: 1 of 11417 registers' next states differ from the synthesised
            netlist: u_coincidence.decision_video[0]

At a release the mutants count only the design's own bench, without the
run ``test=neighbor_min``: 29 of 30 in the all-modules draw (96.7%) and 19
of 20 in control logic (95.0%), with the two survivors of release 1.1.

2. Before and after
===================

The figures of release 1.1 (the frozen block of this run, equal to R19)
and of release 1.2 (the ECO block) are given in the table below. Timing,
power and the frozen figures are the sign-off command's, the cell counts
the ECO round's own count, the clock figures ``make routed-targets``.

=================================  ==========================  ==========================
Figure                             v1.1 (frozen)               v1.2 (ECO)
=================================  ==========================  ==========================
Placed cells                       53,810                      53,951
Hold cells                         1,437                       1,431
Scan flops                         11,396                      11,405
Cells added, removed               (start)                     236, 95
Cells resized, moved               (start)                     0, 0
Nets rerouted                      (start)                     610
Cell area (um2)                    7,845.6                     7,859.3
Setup, func SS / TT / FF (ps)      +72.5 / +208.4 / +279.2     +71.2 / +208.6 / +279.0
Setup, shift SS / TT / FF (ps)     +4,842.6 / +4,886.7 /       +4,842.3 / +4,886.5 /
                                   +4,908.7                    +4,908.5
Hold, func SS / TT / FF (ps)       +46.5 / +30.1 / +17.6       +46.4 / +30.1 / +17.6
Hold, shift SS / TT / FF (ps)      +46.5 / +30.1 / +17.6       +46.4 / +30.1 / +17.6
TNS, every mode and corner         0                           0
Capture hold at FF, every path,    +17.6 / +22.9 / +19.1       +17.6 / +22.8 / +18.1
core to ring, ring to core (ps)
Clock latency, skew (sign-off)     285.2 ps, 19.1 ps           285.3 ps, 19.1 ps
Insertion max, spread (own check)  318.2 ps, 19.2 ps           318.3 ps, 19.1 ps
Power at TT, workload (estimate)   46.35 mW                    46.35 mW
Static IR drop (estimate)          1.70%                       1.70%
Scan chains                        712 to 713 flops            712 to 718 flops
=================================  ==========================  ==========================

The ECO's cells are drawn on the whole block (left) and on the region of
the ring node, the crossing and the coincidence unit (right), from the
routed ECO block of this run (``make eco-layout``).

.. image:: images/vrd_eco_cells.png
   :width: 60%

.. image:: images/vrd_eco_region.png
   :width: 30%

The frozen figures show what the check found: no start cell moved or
resized, M8, M9 and their vias unchanged, the clock tree unchanged but for
the nine added sinks, and the placement unchanged but for the 95 removed
gates. Setup at SS fell by 1.3 ps. In the flow's extracted timing
(``make worst-paths``) the worst setup path is still the scan input of
the ring node's ``entry_data_1[8]`` from ``scan_in[9]``, at +69.7 ps
against +70.7 ps in release 1.1, and the copied cone of the coincidence
unit's decision bit 3 is the third worst, at +74.0 ps through 16 cells.
The 1 ps on the scan input was not traced further. Hold at SS fell by
0.1 ps and the capture-mode hold from ring to core by 1.0 ps, both well
above 0.

3. Checks of the ECO block
==========================

The project's own checks passed on the ECO block, with the results given
in the table below.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Vt mix                                 SLVT 3.5% of 53,951 logic cells (limit 28%)
Insertion and skew                     318.3 ps max, 308.2 ps mean, 19.1 ps spread at 11,110
                                       registers
Capture timing                         hold at FF +17.6 ps every path, +22.8 ps core to ring,
                                       +18.1 ps ring to core
Equivalence, routed ECO netlist        25,462 points register by register (11,494 registers
to the patched RTL                     paired), 2,652 at outputs and macro pins
Scan shift                             16 chains of 712 to 718 flops, 4,179 bits over 974 cycles,
                                       0 mismatches
Four-state reset simulation            passed on the patched copy
Bench of the patched copy              13 runs passed in the simulator (``make eco-sim``)
Hand-off check                         21 of 21 items passed on the ECO's views
=====================================  ==========================================================

4. What failed or went unchecked
================================

The run is not one uninterrupted ``make signoff`` on one commit, as said
above. The ECO's repair on an extraction met no violation. The ECO build
repeats neither the correlation nor the margin test nor ``make check``,
and its hand-off carries the margin table of release 1.1. The run
``test=neighbor_min`` does not count at a release, since it is an extra
bench. DRC ran on 120 of the die's 600 windows with the macros as black
boxes, and the kit has no device-level LVS deck, as in every earlier
release. Power, IR drop and timing through the SRAMs are estimates on
their typical-only views.
