.. ===========================================================================
.. R38_metal_eco_working.rst    Revision 3 metal ECO, first working runs
.. ===========================================================================

==================================================
R38 Revision 3 metal ECO, first working runs
==================================================

1. Runs
=======

The working run was ``make signoff SIGNOFF_GRADES="vrd_1200 vrd"``,
without ``--record``, on an empty build folder of a clean checkout of
``ec0b5d0``, beside the locked limits, at 8 threads and placer seed 1. It
rebuilt both release 1.6 blocks, ran their own checks and sign-off, then
made each grade's metal ECO, ran its own checks and signed off the
revision 3 configuration. It took 2 hours 12 minutes (02:08 to 04:20),
the two layouts 10 minutes side by side, each release 1.6 sign-off about
15 minutes and each revision 3 grade about 30 minutes. Nothing that the
build read changed while it ran. The last lines of every sign-off run
are in ``runs/R38/signoff_runs.txt``.

::

    vrd_1200        SIGNOFF PASS vrd_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    vrd             SIGNOFF PASS vrd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    vrd_1200_metal  SIGNOFF FAIL (not signed off): 27 passed; failed: electrical, record; open: goals
    vrd_metal       SIGNOFF FAIL (not signed off): 27 passed; failed: electrical, record; open: goals

Both release 1.6 rebuilds passed every own check and their sign-off,
whose record check compared 18 of 18 figures with the rows of R37 and
found every one equal but for rounding. Each revision 3 configuration
failed three checks:

- ``record``: no rows yet, as intended until the closing run.
- ``goals``: ``cells_added`` and ``cells_removed`` read 1 each, which the
  rows ``*_metal:goals:cells_added`` and ``cells_removed`` of
  ``tb/pending`` hold open as a limit of the sign-off command (section 4).
- ``electrical``: two pins over the slew limit of 320 ps at SS on each
  grade (section 6), a real miss.

Among the own checks of revision 3, the equivalence of the ECO netlist
(``make eco-checks``) failed on both grades, and with it the reset-X run
of the patched copy, which ``eco-checks`` runs after it, did not run
(section 5). Every other own check passed on both grades: the base
digests, the round's targets, the floorplan check with the used spares
(revision 0x03), routed targets, capture timing, worst paths, the
hand-off views and their check (21 of 21), the scan shift of all 16
chains, and the ECO estimate report.

Before the working run, on the copy of the release 1.6 build in
``/var/cache``, the stages were run one by one, and ``signoff run
signoff/vrd_1200_metal.toml`` on an earlier binding gave 27 passed with
``rtl``, ``goals`` and ``record`` failing (run T1 below). Its ``rtl``
failure led to the polarity of section 5.

2. Base identity
================

Each rebuild of R38 was compared with its grade's committed base-layer
digest before the ECO started (``runs/R38/GRADE_base_digest.txt``): all
770,964 components of ``vrd`` and 764,713 of ``vrd_1200``, 2,232 rows and
the die were equal, in about 6 s a grade. ``make base-digest-fault``, which
moves ``u_bank_east.rd_bank_q[0]`` one site west in a copy, failed the
compare on that cell alone, naming its old and new place, on both grades.
Sign-off's ``[frozen]`` check of both revision 3 blocks found 0 changes in
``base_layers``, ``pins``, ``pin_order``, ``outline`` and the layers M8,
M9, V7 and V8.

3. The patch
============

The cone step (``runs/R38/GRADE_eco_cones.txt``) found the same six
changed registers on both grades: the four new flops
``u_cdc.cfg_taken_last``, ``u_cdc.error_unsent``,
``u_cdc.status_snapshot[46]`` and ``u_cdc.error_seen``, and bit 18 of
``u_ring_node.entry_data_0`` and ``entry_data_1``. It proved 417
registers of the two units unchanged and 69 other ends, with no solver
pair undecided, and moved revision bit 0 to ``spare_revision_0_tiehi``.
The table below gives the rest, from ``runs/R38/GRADE_eco_spares.txt``.

=============================================  =================================  =================================
Item                                           ``vrd_1200``                       ``vrd``
=============================================  =================================  =================================
Cells copied from the cones / cuts             18 / 21                            24 / 26
Spare gates bound                              26: 8 NAND2, 7 NOR2, 8 INV,        30: 10 NAND2, 6 NOR2, 9 INV,
                                               2 AOI22, 1 OAI22                   3 AOI22, 1 OAI22, 1 AO22
Spare flops bound                              4                                  4
Cells used by group                            ``strip_4`` 6, ``strip_5`` 9,      ``strip_4`` 2, ``strip_5`` 8,
                                               ``strip_6`` 4, ``control_1`` 4,    ``strip_6`` 8, ``strip_7`` 1,
                                               ``control_3`` 5, ``scorer_3`` 2    ``control_0`` 9, ``scorer_3`` 6
Weighted wire length of the cones, um          2,445 nearest, 1,965 moved         3,700 nearest, 3,048 moved
Start gates with opened outputs                1 (``_52331_``)                    1 (``_52088_``)
Nets touched (and rerouted)                    69                                 76
=============================================  =================================  =================================

The new flops of ``vrd_1200`` joined chain 10 (``u_cdc.cfg_taken_last``
between ``u_bank_east.rd_bank_q[5]`` and ``[4]``), chain 9
(``u_cdc.error_seen`` after ``u_ring_node.read_slot``, whose link keeps
its hold cell ``hold67043`` between the new flop and
``reg_stable_min[0]``, on another leaf), chain 9 (``error_unsent``) and
chain 14 (``status_snapshot[46]`` between two flops of the snapshot, on
its gated leaf). The chain lengths are given in the integration notes,
section 18.

4. Frozen figures and the tool's count of cells
===============================================

Sign-off read ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 69 and 76, equal to the touched nets of the patch
records. It read ``cells_added`` 1 and ``cells_removed`` 1 on both grades.
Its frozen check (``frozen.py`` of the installed command) counts as cells
only the instances with a connected pin: the opposite tie
``spare_revision_0_tiehi`` has none in release 1.6 and one after the
change, and the original tie ``u_ring_node.u_revision/_01_`` the other
way round. No cell is added or removed: the components, places and
masters of the revision 3 DEF equal those of the start, and
``base_layers`` shows 0 changes. The command counts the plan's revision
move as one cell added and one removed, so the two goals stay at 0 and
open with a ``tool:`` reason, the base digest and ``base_layers`` standing
in. While they are open no revision 3 configuration can reach SIGNOFF
PASS, and ``--release`` cannot pass.

5. Equivalence and the spare flops' polarity
============================================

The kit's scan flop has only QN. In T1 each spare flop held its
register's value and its QN net, which carries the inverse, took the
register's name for the crossing entry of ``u_cdc.status_snapshot``.
Sign-off's proof against the RTL then paired the renamed flops as inverse
and found all six changed registers different. From ``ec0b5d0`` each
spare flop holds its register's inverse, so that its QN net carries the
register's value under its name (plan, section 14.3). On R38's blocks
sign-off's ``rtl`` (7 of 7), ``equiv`` (6 of 6), ``crossings`` (7 of 7)
and ``gatesim`` (24 of 24) passed on both grades.

The project's own proof pairs registers by name in the same polarity, so
it then found the six registers different on both grades in R38. It now
reads a flop marked as holding its register's inverse with an inverter on
D and on QN (``f64eca9``). Run on R38's two revision 3 netlists with that
script, it proved 25,780 register points (11,653 registers paired) and
2,652 output points on each grade. The planted fault ``tie_left_input``,
built by ``make eco-fault-layout`` on the working copy of ``vrd_1200``,
left ``spare_strip_5_oai22/A1`` on ``spare_strip_5_low``, and the proof
failed at ``u_ring_node.entry_data_0[18]``, naming the spare's
neighbour ``spare_strip_5_inv_1``.

6. Timing, electrical rules and power
=====================================

The table below gives sign-off's figures of both grades' release 1.6
rebuild and revision 3 block, and the flow's rounds.

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``vrd_1200`` 1.6    ``vrd_1200`` rev 3  ``vrd`` 1.6         ``vrd`` rev 3
==========================================  ==================  ==================  ==================  ==================
Setup func at SS, sign-off, ps              +21.8               +20.7               +59.8               +61.0
Hold, sign-off, ps                          +10.5               +10.7               +16.4               +16.4
Round 0 setup at SS, flow, ps               \-                  +22.7               \-                  +60.3
Round 0 hold, every mode at FF, flow, ps    \-                  +10.9               \-                  +17.2
Power, mW                                   50.540              50.548              47.539              47.544
Cell area, um2                              8,469.4             8,469.4             8,246.1             8,246.1
Wire length, um                             628,044             628,824             637,568             638,844
Clock insertion mean / max, ps              306.7 / 321.4       306.8 / 321.7       310.9 / 325.0       310.9 / 326.9
Clock skew, ps                              23.6                23.6                24.5                26.7
Slew over 320 ps at SS, pins                0                   2                   0                   2
==========================================  ==================  ==================  ==================  ==================

The targets of setup, hold, insertion, skew and power of revision 3 are
met on both grades, power within 0.01 mW of R37. The worst setup path of
``vrd`` stays the scan link into ``u_cdc.config_snapshot[9]``, now 1.2 ps
better; the five worst functional setup paths of each grade are those of
release 1.6, with the same starts and ends, all from ``scan_in`` ports
(``runs/R38/GRADE_metal_worst_paths_func.txt``). The worst
register-to-register setup path at SS of ``vrd_1200`` is unchanged by the
ECO: +80.3 ps on the rebuild and +80.1 ps on revision 3, from
``u_scorer.side_q[27]`` to ``u_scorer.g_tile[3].u_tile_scorer.history_d[27]``,
13 cells, 602.1 ps of cell delay and 63.3 ps of wire. On ``vrd`` it moves
from +163.6 ps (``u_grower.probe[4]`` to ``u_grower.settle_read[13]``, 15
cells, 668.2 and 31.2 ps) to +132.0 ps on the ECO's own path from
``u_core_reset_sync.q`` to ``spare_scorer_3_flop_0/D``
(``u_cdc.error_unsent``): 8 spare and start cells, 689.3 ps of cell delay
and 51.3 ps of wire.
No round met a real violation: round 0 met the targets on both grades.

The electrical check found two pins over 320 ps of slew at SS on each
grade. On ``vrd_1200`` a branch of the start net ``_14820_``, 57 um from
its driver ``_51571_`` (AOI211x1) to ``spare_control_3_nor2_0``, took its
pins to 362 ps; on ``vrd`` ``spare_control_0_aoi22`` drives a long net to
``spare_scorer_3_nand2_0`` (346 ps). The groups near the crossing hold two
NAND2 and two NOR2 each, and the cones need eight to ten of each, so the
binding reaches further groups over long wires of the weakest cells. The
binding now weighs a branch of a start net beyond 20 um steeply
(``8f5e1d0``); rebound on the working copy, ``vrd_1200`` kept two pins
over, at 352 ps, and the round judge reads no slew yet. The miss stands in
``tb/pending`` as ``*_metal:electrical:slew/*``.

7. ECO estimate, hold rounds and margins
========================================

The placement estimate of the patched block against round 0's extraction
at the patch's endpoints (``runs/R38/GRADE_eco_estimate.txt``) was
optimistic by +20.6 ps on average and up to +78.7 ps in setup on
``vrd_1200`` (13 endpoints), +23.2 and +50.4 ps on ``vrd`` (14), and
within -3.6 to -14.3 ps in hold. The largest errors are the core-domain
cones, whose spare gates drive long wires.

The hold rounds were tested on the working copy of ``vrd_1200`` with the
hold target raised to 20 ps, where 842 ends lay under it. Round 1 put 23
spare buffers within 30 um in front of 23 ends whose setup slack could pay
for them: their hold rose by 17.9 to 44.8 ps (mean 33.3 ps) and their
setup fell by 37 to 105 ps, and the worst setup of the block stayed at
+22.1 ps. Round 2 found no free buffer within reach and stopped the
stage, listing the misses. An earlier test without the 30 um limit took
buffers up to 312 um away and left an end 674 ps short of setup; one with
a buffer before a scan input of 22.7 ps setup slack left it at -18.0 ps,
which set the 60 ps setup guard.

The margin test took the scan inputs from the stitch on
(``runs/R38/GRADE_margin_scan_inputs.txt``): 9 on ``vrd`` and 8 on
``vrd_1200``, none missing the margins of the tree stage or global route.
At detailed placement they read 361 to 449 ps above extraction, over the
margin, and are reported, not counted, since their slack there has neither
the scan ports' clock arrival nor the hold cells. The correlation and the
margin test passed on both rebuilds.

8. Bench and mutants
====================

The sign-off bench passed 16 of 16 items on both revision 3
configurations, with the cycle figures of release 1.6 (2,093, 2,698 and
14,452). The mutant check on the patched copy passed in the default draw
(survivors 15 and 97) and with seeds 2 (27, 28 and 95) and 3 (24 and 90),
on the working copy. Survivor 24 was traced to no difference at the
ports (verification plan, section 9).

9. Not run or open
==================

- The equivalence of the ECO netlists passed only after the run, with
  the fixed script on R38's netlists; no ``make signoff`` has run with
  ``f64eca9`` or ``8f5e1d0``.
- The reset-X run of the patched copy did not run in R38 (``eco-checks``
  stopped at the equivalence); the sign-off bench's own runs passed.
- Slew on both grades (section 6) is not met.
- ``cells_added`` and ``cells_removed`` stay open as a tool limit
  (section 4), so no revision 3 configuration can pass sign-off as the
  goals stand.
- The held nets' rule spacing is not kept to the new wires; the router
  treats them as fixed shapes.
- The planted fault was caught by the project's own proof on
  ``vrd_1200`` only; sign-off's fault check runs it at ``--release``.
- No ``--release`` run was made.
