.. ===========================================================================
.. R20_eco_first.rst    First build and sign-off of the ECO
.. ===========================================================================

==============================================
R20 First build and sign-off of the ECO
==============================================

1. Runs
=======

The ECO of release 1.2 was first built on the release 1.1 block of R19,
which the unchanged flow had left in ``build/vrd`` (``make flow`` found
nothing to redo). The patched copy was synthesized in 77 s with the frozen
script, to 44,192 cells against 44,344 for release 1.1. Synthesis mapped
the whole copy afresh, so gate and net names of the two netlists do not
correspond and only register names do.

The first cone search took the register's next state as changed only where
the simulated values differed. It found 15 changed registers and missed the
ID bits and bits 21 and 22 of the ring node's response, because the
address decode that selects them is true in about one of 32,768 patterns,
and none of the 8,192 drawn hit it. It also cut at constant nets of the
frozen block wherever a new net was always 0 in simulation. The search now
proves every register of the three patched units with the SMT solver and
cuts only at nets that take each value often enough, each cut proved. It
then found the 23 registers that the RTL change implies (9 new flops, the
four decision bits of the coincidence unit and bits 0, 1, 20, 21 and 22 of
both response entries of the ring node), in 21 s::

    registers proved unchanged   2514
    registers outside the units  8868 (agree in simulation, proved by the final equivalence)
    other ends proved unchanged  70
    solver pairs undecided       0
    cuts proved, rounds          177, 2 (4 refuted)
    registers changed            23
      of them new flops          9
      rewired frozen registers   14
    cells copied from the cones  171
    frozen cells removed         95

Round 0 of ``make eco-layout`` patched, repaired and routed in about a
minute. Design repair added 47 buffers on the patch's nets for the slew
limit, and hold repair 7 hold cells, on the new scan links and the ring
node's new register. Setup repair found only frozen endpoints below the
60 ps goal (tile scorer history bits at +60.9 ps in the placement
estimate), which it cannot touch. The router ended with no violation. The
extraction of round 0 read a worst setup slack of +70.4 ps and a worst
hold slack of +17.6 ps, so round 1 found the targets met and changed
nothing. The ECO's repair rounds on an extraction were therefore not
exercised.

``make eco-checks`` passed on this block in 15 minutes: Vt mix, insertion
and skew, capture timing, worst paths, the register-paired equivalence of
the routed ECO netlist to the patched RTL (25,462 points), the hand-off
views and their check, the scan shift of all 16 chains with the new chain
list (4,179 bits, 0 mismatches) and the four-state reset simulation of the
patched copy.

2. Sign-off
===========

``signoff run signoff/vrd_eco.toml`` on this build took 38 minutes and
failed::

    FAIL  parasitics   0 of 3 items passed, 598 s
            fail SS: 27 of 58513 loaded nets have no or partial parasitics (unrouted or open?):
            _000097_, _000349_, _010424_, clknet_0__013575_, clknet_leaf_1__013582_ and 22 more
    ERROR power        0 of 1 items passed, 1385 s
            error run: the parasitics do not fit the layout (net u_ring_node.reg_neighbor_min\[1\]$_DFF_P_ not found)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vrd_eco: run once with --record, and commit it
    SIGNOFF FAIL vrd_eco (not signed off): 25 passed; failed: power, ir, parasitics, goals, record

Every net of the list touches one of the nine new flops. The round had
created them under their netlist names, with plain brackets, while the
frozen block's bus registers carry escaped brackets in the layout. The
DEF then named the flops one way in its components and the sign-off
extraction another way at their pins, so their nets came out open there.
The round now gives new flops the escaped names and fails on any loaded
driver without extracted parasitics, which the first round had not
checked. ``goals`` failed only on the missing power figure, and ``ir`` on
the missing power.

The other checks passed, among them ``frozen`` (11 items, the 9 added
sinks and the 95 removed gates under ``except``), ``equiv``, ``rtl``,
``gatesim``, ``mutants``, ``drc``, ``lvs``, ``routing`` and ``slack``,
with +71.3 ps of setup slack and +15.8 ps of hold slack over every mode
and corner. No further fix was made before the closing run R21.
