.. ===========================================================================
.. R15_signoff_clean.rst    make signoff from an empty build on 851efc0
.. ===========================================================================

==============================================
R15 Sign-off from an empty build, 851efc0
==============================================

1. Run
======

``make signoff`` ran on a clean clone of commit ``851efc0`` with an empty
``build/`` and 8 threads. The flow rebuilt the block from synthesis, the
project's own checks ran (correlation and margins, floorplan targets,
hand-off views and their check, routed targets, capture timing, worst
paths, equivalence of the routed netlist, scan shift, reset unknowns), and
then ``signoff run signoff/vrd.toml``. It took 48 minutes, with a CI run
beside it for 10 of them. The closing lines were::

    PASS  drc          3 of 3 items passed, 1501 s
    PASS  ir           2 of 2 items passed, 1568 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels

Every figure of the sign-off command equals R14's (setup +58.5 ps, hold
+20.4 ps, 44,058 synthesized and 70,581 placed cells, 8,946.1 um2 of cell
area, 46.5 mW, 1.80% IR drop), and the project's reports equal R14's
byte for byte. The clone lay outside the project's usual folder, so the
lock check had no locked copy beside it and was not applicable. The ``make
ci`` run on the next commit failed in the flow checks: the constraint
check took the design's own name, which ``set_max_transition`` on
``current_design`` queries as a clock and a port, for a query that matched
nothing. ``ba6cf7f`` fixed the check, and the release run R16 was made on
the commit after it, with the lock in place.
