.. ===========================================================================
.. verification.rst    Testbench runs, mutants and the project's own checks
.. ===========================================================================

==============================
Malahide-VRD verification plan
==============================

1. Testbench
============

The top-level testbench ``vrd_tb`` drives both clock domains of ``vrd``
and compares every descriptor and every ring message, in order, with the
reference model ``vrd_model_pkg``. Both were written from the interface
specification alone. The bench also checks the port rules: valid and data
held until the transfer, ``bitmap_ready`` low from the last beat until the
end-of-list is transferred, quiet ports during each reset, the first cycle
after each reset, and no unknown control output once reset has acted. A
watchdog ends a hung run.

The twelve runs are listed in the table below. Sign-off runs them in
Verilator. ``make sim`` runs them in the four-state simulator and
``make sim-verilator`` in Verilator.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``test=workload``       64 back-to-back 120 x 68 frames: film windows at 30, 24 and 25 fps,
                        typing, scrolling, a caret and a spinner. Prints the cycle figures.
``test=small`` (2)      register accesses with the ``ID`` value and the ``SCORE`` readback
                        after all ones, then six small geometries with window edges at
                        every column position modulo 4
``test=reset``          each reset alone in mid-traffic after odd and even handover counts,
                        a ring reset inside an open handover, both resets, then the
                        neighbor minimum across a ring reset alone and a core reset alone
``test=midreset``       a core reset at beat 60 of 128, and core resets swept over every
                        phase of a frame, including each of the 40 cycles before the header
``test=count``          early and late ``bitmap_last``, a 128-beat bitmap at 8 x 8
``test=stress`` (2)     gaps on the bitmap link, back-pressure on both outputs, random
                        ring traffic and resets
``test=sizewrite``      a geometry write while 20 rectangles are held back
``test=table``          a full rectangle table, growth that narrows inside an entry, and
                        settling merges into high entries
``test=stripes``        one-column stripes at 120 x 68, the grower's worst case
``test=cadence``        a missed change at 30 fps, 24 fps tiles two frames apart, and
                        windows whose scores sit at the candidate bounds, then the
                        neighbor-minimum sweep on six shapes and a write in mid-frame
======================  ==================================================================

2. Mutants and coverage
=======================

Sign-off draws 30 mutants over all modules and 20 in control logic, and
``--seed N`` draws others. ``make mutant-draws`` runs the check at the
default draw and with seeds 2 and 3. The figures of each draw before and
after the checks added in release 1.3 are given in the table below. The
draws before ran on the revision 2 bench with the neighbor-minimum checks
still in a run of their own. The draws after ran on the new checks before
they were merged with the neighbor-minimum checks of section 4 in
``d5bc3ec``.

=========  ========================  ========================  ========================
Draw       All modules, before       All modules, after        Control, before / after
=========  ========================  ========================  ========================
default    29 of 30                  29 of 30                  19 / 19 of 20
seed 2     23 of 30 (fails the bar)  28 of 30                  19 / 19 of 20
seed 3     25 of 30 (fails the bar)  29 of 30                  16 / 19 of 20
=========  ========================  ========================  ========================

The checks added to the runs are given in the table below. Together they
catch the survivors 1, 19, 22, 26 and 31 of seed 2 and 0, 8, 29, 30, 97,
100 and 107 of seed 3. Which check catches which survivor was not
recorded.

===================================  ===============================
Check                                Run
===================================  ===============================
``desc_data`` and ``ring_out_data``  every run
in every cycle (interface
specification, sections 2 and 10)
Ring ports in test mode, on ``clk``  ``test=reset``
Status across short core resets      ``test=reset``
Long cadence periods (15 and 16)     ``test=cadence``
Staircase of table entries           ``test=table``
A full queue at the frame's close    ``test=sizewrite``
===================================  ===============================

The survivors of the three draws after the new checks are given in the
table below, each with the reason, read from the RTL, that no input at
the ports can reveal it. No test was run to show it.

========================================  =========================================================
Survivor                                  Reason
========================================  =========================================================
default 97, ``vrd_video_map.sv`` line     Only a one-cycle reset on the last decision leaves
81, reset of ``finishing`` ignored        ``finishing`` set. The stray ``map_done`` then comes in
                                          the third cycle after the reset, while the frame
                                          controller is still idle, and the idle state ignores it.
                                          The earliest first beat is in that same cycle. The reset
                                          sweep of ``test=midreset`` produces this case.
default 15, ``vrd_frame_ctrl.sv`` line    ``last_cols`` is read only when a first beat is accepted.
203, reset value of ``last_cols``         The first frame after a core reset always restarts the
inverted                                  histories, whatever ``last_cols`` holds, and then
                                          overwrites it.
seed 2: 27, ``vrd_grower.sv`` line 345,   ``row_above`` of row 0 is only compared with ``y0``. The
``row_y == 0`` stuck at 0                 only entries present when a run of row 0 is probed come
                                          from earlier runs of row 0, which lie to its left, so
                                          no entry matches either way.
seed 2: 28, ``vrd_grower.sv`` line 279,   The bit changes only on the step to idle. No read
``fetch_count[1]`` inverted on return     follows it, and the start of growth or a reset clears
to idle                                   it.
seed 2: 95, ``vrd_bitmap_in.sv`` line     Within a frame the check repeats one already made with
96, ``check_valid`` stuck at 1 in         the same beat count, and the count error stays set once
``late_end``                              set. What it sets between frames is cleared by the next
                                          first beat before the frame controller reads it.
seed 3: 24, ``vrd_verifier.sv`` line      The stray count's tag is never the first or the last,
338, reset value of ``stage1_valid``      and both totals restart at the first real read, at
inverted                                  least four cycles later.
seed 3: 90, ``vrd_verifier.sv`` line      ``pending`` is always low already when ``verify_start``
449, ``verify_start`` stuck at 0 in       rises.
the clear of ``pending``
========================================  =========================================================

Coverage on that bench was 99.8% of the RTL's lines (1,098
of 1,100) and 99.5% of its branches (420 of 422), as in release 1.2. The
lines not reached are two of ``vrd_frame_ctrl``.

3. The project's own checks
===========================

The checks that the sign-off command does not make are listed in the table
below with their make targets. The layout checks read the placed database
(``8_detail_place``) or the final block. ``make recheck``,
``make recheck-routed-targets`` and ``make recheck-capture-timing`` rerun
them on the stages as built, without remaking any stage, and print their
verdict lines.

==========================  ==========================================  ======================
Check                       Target                                      Fault
==========================  ==========================================  ======================
Floorplan targets           ``make check``, ``make recheck``            ``turned_bank``
Scan balance                ``make check``, ``make recheck``            ``uneven_chains``
Scan shift                  ``make scan-shift``                         ``cut_scan_link``
Reset unknowns              ``make sim-reset-x``                        ``unreset_fill``
Vt mix                      ``make routed-targets``,                    ``slvt_swap``
                            ``make recheck-routed-targets``
Clock insertion and skew    ``make routed-targets``,                    ``slow_clock_leaf``
                            ``make recheck-routed-targets``
Capture-mode timing         ``make capture-timing``,                    ``slow_ring_branch``
                            ``make recheck-capture-timing``
Flow checks                 ``make ci-flow``                            none
Equivalence                 ``make equivalence``,                       none, planted by hand
                            ``make equivalence-final``
Correlation and margins     ``make correlation``,                       ``low_placement_margin``,
                            ``make margin-test``                        ``low_route_hold_margin``
==========================  ==========================================  ======================

Each fault is planted by the sign-off command in a copy of the project and
its build. The check must pass on the clean copy, and fail on the planted
copy with the text given in the sign-off configuration. A layout fault is
planted by a script of ``tests/faults`` through ``make plant-fault``, and
the faults that read a built layout are planted only at a release. The
planted inputs are listed in the table below.

==========================  ===========================================================  ======================================
Fault                       Planted input                                                Printed on failure
==========================  ===========================================================  ======================================
``turned_bank``             The inner west bank mirrored in place in the placed          ``west bank 1 pins face east,
                            database, so that its pins face the centre.                  not west``
``uneven_chains``           Fifteen flops from the middle of chain 0 spliced into        ``FAIL scan_chains``
                            chain 1 in the placed database, by three scan inputs
                            moved to other nets. Every flop stays on a chain.
``cut_scan_link``           The scan input of the middle flop of chain 5 tied low in     ``chain 5 cycle``
                            the routed netlist.
``unreset_fill``            The reset of the fill count of ``vrd_desc_out`` removed      ``BENCH FAIL desc_valid unknown``
                            from the RTL by a patch.
``slvt_swap``               RVT logic cells of the routed database swapped for their     ``FAIL vt_mix``
                            SLVT twins until SLVT is five points over its limit.
``slow_clock_leaf``         The clock buffer that drives the most registers (64)         ``FAIL clock_insertion``
                            swapped for ``HB1xp67_ASAP7_75t_R`` in the routed database.
``slow_ring_branch``        Every buffer behind the ring clock mux swapped for           ``FAIL core_to_ring hold at FF``
                            ``HB1xp67_ASAP7_75t_R``, so that the ring registers are
                            clocked late in scan capture.
``low_placement_margin``    The detailed-placement margin in ``flow/settings.tcl``       ``FAIL margins``
                            set to 1 ps, far below the stage's measured optimism.
``low_route_hold_margin``   The global-route hold margin in ``flow/settings.tcl`` set    ``FAIL margins``
                            to 2 ps, below the stage's measured hold optimism.
==========================  ===========================================================  ======================================

The flow checks and equivalence have no fault entry. The flow checks were
seen to fail once by hand, on an unmatched query, on clocks only, on
overlapping macros and on a disconnected supply pin, and those runs cannot
be repeated. Equivalence is planted by hand with
``tests/faults/swapped_gate.py``, which turns the AND gate before
``u_scorer.g_tile[0].u_tile_scorer.low_s1[0]`` into an OR gate in the
stitched or the routed netlist. ``make equivalence`` and ``make
equivalence-final`` each failed on it in 15 s, naming that register, and
passed again on the restored netlists. A job cut short by its time budget
and a report edited to show one open, undecided or uncompared point failed
as well. It has no entry in the sign-off configuration because the make
targets would rebuild the planted netlist in a copy that lacks the large
built files. The margin test was run by hand with the planted margin on the
tables of R12's last build: 994 of the 1,000 endpoints missed the 1 ps
margin at detailed placement, and the test printed ``FAIL margins: 994
misses``.

The hold-margin fault was run by hand on the tables of the seed-3 build
of run R18: 25 of the 1,000 worst hold endpoints missed the 2 ps margin at
global route, and the test printed ``FAIL margins: 25 misses``, where the
written margins left none.

The seven faults were run on the build of ``3db0527`` with the checks of
``33de7ae``. All seven were caught, every check passed on the clean copy,
and the run took 108 s. The figures of the clean and planted copies are
given in the table below.

=====================  ==================================  ==========================================
Fault                  Clean copy                          Planted copy
=====================  ==================================  ==========================================
``turned_bank``        every bank faces its channel        west bank 1 faces east
``uneven_chains``      16 chains of 712 to 713 flops       16 chains of 697 to 727 flops
``cut_scan_link``      4,108 bits, no mismatch             chain 5 mismatches from cycle 713
``unreset_fill``       no unknown control output           ``desc_valid`` unknown after reset
``slvt_swap``          SLVT 3.0% (limit 28%)               SLVT 33.0%
``slow_clock_leaf``    insertion 315.3 ps, skew 20.4 ps    insertion 637.2 ps (limit 350),
                                                           skew 342.3 ps (limit 80)
``slow_ring_branch``   core to ring hold 32.5 ps at FF     core to ring hold -42.3 ps at FF,
                                                           all hold -56.0 ps at FF
=====================  ==================================  ==========================================

The sign-off command refuses ``--only`` together with ``--release``, and
without ``--release`` it plants ``unreset_fill`` alone (caught in 13 s).
The six release faults were therefore planted by ``--only faults`` on a
copy of the configuration without their release flags. The release run
R16 (commit ``a1d66da``) then planted all eight faults, the seven above and
``low_placement_margin``, and caught each (``PASS faults 8 of 8 items
passed``). The release run of release 1.1 (run R19, commit
``d35671b``) planted all nine, with ``low_route_hold_margin``, and caught
each (``PASS faults 9 of 9 items passed``).

4. Revision 2
=============

4.1 Testbench of revision 2
---------------------------

The RTL, reference model and testbench hold revision 2, whose neighbor
minimum is set by bits 22:20 of ``SCORE`` (Malahide-VRD interface
specification, section 4.3). Its checks are part of three of the twelve
runs of section 1, and no run is added. In ``test=small`` they are part of
the register checks, and in ``test=reset`` and ``test=cadence`` they follow
every other step of the run. ``test=workload`` and ``test=stripes`` are
unchanged and run at the field value 0. In ``test=workload`` the header
leaves 2,093 cycles after the first beat and the end-of-list 2,698 cycles
after it, and in ``test=stripes`` the end-of-list leaves 14,452 cycles
after it. The goals of the ECO's sign-off hold these three figures
exactly.

In sign-off's bench step the twelve runs take 10.7 s together in
Verilator. ``test=reset`` is the longest at 2.0 s, followed by
``test=workload`` at 1.8 s and ``test=cadence`` at 1.7 s. Sign-off's bench
and coverage steps pass, and the twelve runs cover 99.8% of the RTL's
lines (1,098 of 1,100) and 99.5% of its branches (420 of 422). The
four-state reset simulation (``test=resetx``) passes in the simulator.

4.2 The neighbor-minimum checks
-------------------------------

One 120 x 68 scene at the default settings holds six shapes of one 30 fps
cadence, 31 candidate tiles in all. The shapes lock in 22 frames, which
``test=cadence`` and ``test=reset`` each run before their own steps. The
shapes are given in the table below with the video tiles expected of each
at the field values 0 to 7.

==========  =====================================  =====  ============================
Shape       Tiles                                  Count  Video tiles at values 0 to 7
==========  =====================================  =====  ============================
lone        column 40, row 30                      1      0 0 0 0 0 0 0 0
pair        columns 79 to 80, row 30               2      0 2 0 0 0 0 0 0
strip       columns 114 to 119, row 1              6      4 6 4 0 0 0 0 0
L           column 60, rows 65 to 67, and          5      3 5 3 2 0 0 0 0
            columns 61 to 62, row 67
corner      columns 0 to 2, rows 0 to 2            9      9 9 9 9 5 5 1 1
notched     columns 117 to 119, rows 65 to 67,     8      8 8 8 8 5 3 1 1
            without column 117, row 65
==========  =====================================  =====  ============================

The strip ends at the right edge, the L lies on the bottom edge, the full
block fills the top-left corner, and the notched block the bottom-right
corner without its own top-left tile. A shape with video tiles gives one
rectangle, except the L at the value 3, which gives two. Each checked frame
is matched shape by shape against this table, which is the bench's own and
independent of the model, besides the bench's comparison of every
descriptor with the model. A checked frame also fails if its candidate
count is not 31 or if any rectangle falls outside the shapes. After the
sweep, ``test=cadence`` fails if the values 0 and 2 give different maps,
or if any two neighbouring values from 1 and 2 up to 5 and 6 give the
same map.

The checks are given in the table below with the run that holds each.

====================  =====================  ==============================================================
Step                  Run                    Checked
====================  =====================  ==============================================================
Identity              ``test=small`` (2)     ``ID`` reads ``0x56524402`` with the defaults, and after an
                                             all-ones write ``SCORE`` reads ``0x00773F3F`` with bit 23 clear
Sweep                 ``test=cadence``       every field value from 0 to 7 in turn
Write in mid-frame    ``test=cadence``       a write of 1 while a frame is held after 40 beats. That frame
                                             still follows 7, the last value of the sweep, and the frame
                                             after the handover follows 1.
Ring reset alone      ``test=reset``         after a write of 7 and a frame, ``SCORE`` reads
                                             ``0x00010108``, the next frame still follows 7, and a
                                             ``SCORE`` write of 3 then takes effect
Core reset alone      ``test=reset``         ``SCORE`` still holds the field value 3, and once the shapes
                                             have locked again the frames follow 3
====================  =====================  ==============================================================

Two frames are run after each handover. The first is checked against the
model only, because its rectangles are verified against the map of the
frame before, which followed the previous value. The second is also
matched against the table.

4.3 Faults of the neighbor minimum
----------------------------------

Each fault in the table below was made by hand in a scratch copy of the
RTL, and of the model as well for the third, and the twelve runs were run
on it in Verilator. Every fault failed ``test=cadence`` and
``test=reset``, and the reset value of 7 failed four more runs. Verilator
ends a run at its first failure, so the table gives the first failure of
each failed run, in the order of the runs. Every other run passed.

=============================================  ======================  ==========================================================
Fault                                          Runs failed             First failure
=============================================  ======================  ==========================================================
``>= 2`` restored in ``vrd_coincidence``       ``test=cadence``,       descriptor mismatch at the value 1 of the sweep, and in
                                               ``test=reset``          the first frame after the write of 7
``NEIGHBOR_MIN`` reset to 7                    ``test=small`` (2),     ring message mismatch at the first ``SCORE`` read, which
                                               ``test=reset``,         gives ``0x00710108``, and at the ``SCORE`` read after the
                                               ``test=workload``,      ring reset, descriptor mismatch in frame 17, and ring
                                               ``test=stress`` seed 1  message mismatch at a ``SCORE`` read
``>= 2`` in both the RTL and the model         ``test=cadence``,       the shape table alone: at the value 1 of the sweep the pair
                                               ``test=reset``          has no rectangle, and at 7 before the ring reset the strip
                                                                       has one of 4 tiles
Ring register fed to the coincidence directly  ``test=cadence``,       descriptor mismatch at the frame held in mid-write, and in
                                               ``test=reset``          the first frame after the ring reset
Snapshot without the field                     ``test=cadence``,       descriptor mismatch at the value 1 of the sweep, and in
                                               ``test=reset``          the first frame after the write of 7
Field bit 0 stuck at 0 in ``vrd_coincidence``  ``test=cadence``,       descriptor mismatch at the value 1 of the sweep, and in
                                               ``test=reset``          the second frame after the ``SCORE`` write of 3
=============================================  ======================  ==========================================================

4.4 Mutants and coverage of the patched copy
--------------------------------------------

Sign-off of the patched copy with
``--only lock,design,bench,mutants,coverage`` passed in every group. The
all-modules draw caught 29 of 30 mutants and the control draw 19 of 20.
The survivors are mutant 15 (the reset of ``last_cols`` in
``vrd_frame_ctrl``) and mutant 97 (the reset of ``finishing`` in
``vrd_video_map``), the same two as in release 1.1 (section 2). Every
mutant drawn in the patched units (``vrd_ring_node``, ``vrd_cdc``,
``vrd_coincidence`` and ``vrd``, eleven in all) was caught or set aside.
No mutant of the default draw fell on the neighbor-minimum logic itself,
so the test strength of that logic rests on the faults of section 4.3.
The benches covered 99.8% of the lines (1,098 of 1,100) and 99.5% of the
branches (420 of 422).

5. Release 1.4
==============

Release 1.4 changes the RTL of revision 2 only by the read-select copies
of the plan, section 12.2, which leave every port cycle as it was. The
locked bench and model of release 1.3 were run on it unchanged: the
twelve runs pass in the four-state simulator (``make sim``) and in
Verilator (``make sim-verilator``), and sign-off's bench step passes in
CI on the same RTL. The cycle figures are those of release 1.3, 2,093
classification cycles and 2,698 and 14,452 descriptor cycles, for both
grades, since both take one RTL. At 0.833 ns they are 1.74 us, 2.25 us
and 12.0 us.

``make mutant-draws`` on the RTL of ``687d7b5`` caught 29 of 30 and 19
of 20 mutants in the default draw, 28 and 19 with seed 2, and 29 and 19
with seed 3, with the same seven survivors as release 1.3 (section 2).
CI's coverage step on the same RTL read 99.8% of lines (1,104 of 1,106)
and 99.5% of branches (420 of 422).

The four-state reset check of the locked bench (``+test=resetx``) now
also runs on each grade's routed netlist, with the kit's cell models as
in the scan shift run (``make sim-reset-x-netlist``). On the routed
netlist of release 1.3 it passed with the RTL run's figures, and it was
seen to fail on a copy of that netlist in which the flop of
``u_desc_out.output_valid`` held its own output instead of its next state
(``BENCH FAIL desc_valid unknown``). A copy with only that flop's reset
cut still passed, because the fill count's reset clears the flop through
its next-state logic before the check starts. That copy is no test of the
check, and no fault of ``signoff/*.toml`` plants either.

6. Release 1.5
==============

Release 1.5 leaves the RTL, the locked bench and the model of release 1.4
as they were. On ``7147d9b`` the twelve runs pass in the four-state
simulator (``make sim``) and in Verilator (``make sim-verilator``), with
the cycle figures of release 1.4. ``make mutant-draws`` caught 29 of 30
and 19 of 20 mutants in the default draw, 28 and 19 with seed 2, and 30
and 19 with seed 3. Six mutants survive: numbers 15 and 97 of the default
draw, 27, 28 and 95 of seed 2, and 90 of seed 3, the survivors of section
2. The seventh survivor of release 1.4, number 24 of seed 3 (a constant
bit inverted in the verifier's reset of ``stage1_valid``), was set aside
this time by the sign-off command's own rule for mutants that change only
a RAM's idle pins, unused reads, the order of words or scan mode, and
another was drawn. Its reasoning in section 2 stands. The coverage
step of the closing run read 99.8% of lines and 99.5% of branches.

The scan shift run and the four-state reset check passed on the routed
netlist of each grade in the closing run (run R30).

The first release run of ``vrd`` in R30 failed the fault check at
``slow_ring_branch``: the capture-timing recheck passed on the planted
copy. The tree of that build feeds the ring domain from two buffers at
the clock mux, and the fault had swapped only the last one found, which
drives one leaf. The fault now swaps every buffer behind the mux
(``44cb700``). On a copy of that build the recheck then reported core to
ring hold at -74.2 ps at FF and failed, and both grades' release runs
were repeated with it.

7. Revision byte
================

7.1 Bench and mutants
---------------------

Bits 7:0 of ``ID`` come from the module ``vrd_revision`` (instance
``u_ring_node.u_revision``), which synthesis keeps with one tie cell for
each bit, so that a metal change can set another revision. The register
still reads ``0x56524402``, and the locked bench and model are unchanged.
The figures of the RTL with the module are given in the table below.

===================================  ===================================================
Check                                Result
===================================  ===================================================
``make sim``                         12 of 12 runs pass, with 2,093, 2,698 and 14,452
                                     cycles
``make sim-verilator``               12 of 12 runs pass
Sign-off lock, design, bench and     pass, 99.8% of lines (1,104 of 1,106) and 99.5% of
coverage                             branches (420 of 422)
``make mutant-draws``, default       29 of 30 and 19 of 20
``make mutant-draws``, seed 2        28 of 30 and 19 of 20
``make mutant-draws``, seed 3        30 of 30 and 19 of 20
===================================  ===================================================

The survivors are the six of section 6. No draw placed a mutant in
``vrd_revision``. With its value changed to ``8'h03`` in a scratch copy of
the RTL, ``test=small`` (seed 1) and ``test=workload`` failed in the
four-state simulator at the first ring message that carries ``ID``
(``ID reads 56524403``).

The stitched netlist of the 1.05 GHz grade with the module, and a routed
netlist of the release 1.5 RTL, were each proved against the RTL with the
module, with every point proved in both jobs of the equivalence step
(25,772 and 2,652 points).

7.2 Spare cells in the equivalence proof
----------------------------------------

The layout places spare cells after global placement that are part of no
function. Each group of spare gates and scan flops (``spare_REGION_INDEX_*``)
has one tie cell that holds every input of the group, and beside each tie
of ``vrd_revision`` stands a spare tie of the other value
(``spare_revision_BIT_tiehi`` or ``_tielo``). Every output of a spare is
open. The equivalence checker cannot pair a spare flop with any register
of the RTL, so the register-paired job reads a copy of the routed netlist
without the spares. A cell comes off that copy only if its name begins
with ``spare_``, each of its inputs is tied by a spare tie cell, and no
other cell reads its outputs. Any other ``spare_`` cell fails the step.
The outputs job reads the netlist with the spares in place.

``tests/faults/spare_cells.py`` adds two groups and the eight revision
spares to a copy of a routed netlist, and with ``--drive-real`` moves an
input of a real gate onto the output of a spare inverter. On a routed
netlist of the release 1.5 RTL, the first copy passed both jobs with
every point proved, and the second failed the step before the proof.
On the release builds of release 1.6 (run R37) the rule met real spare
groups, 554 cells on ``vrd_1200`` and 540 on ``vrd``, and both jobs
proved every point on each grade (section 8).

8. Release 1.6
==============

Release 1.6 keeps the locked bench and model, and its RTL is that of
section 7 (``vrd_revision``). In the closing run R37, on an empty build
of ``8f4362f``, every check of this record that ``make signoff`` runs
passed on both grades:

=========================================  =========================================================
Check                                      Result on ``vrd_1200`` and ``vrd``
=========================================  =========================================================
Sign-off bench, coverage and mutants       16 of 16 bench items; 99.8% of lines and 99.5% of
                                           branches; 29 of 30 and 19 of 20 mutants (default draw)
``make equivalence-final``                 25,772 register points (11,649 registers paired) and
                                           2,652 output points proved on each routed netlist, with
                                           the spare cells in place in the outputs job
``make scan-shift``                        16 chains of 722 and 723 flops, 4,104 bits over 979
                                           cycles of 10 ns, 0 mismatches, on each routed netlist
``make sim-reset-x``,                      passed on the RTL and on each grade's routed netlist
``make sim-reset-x-netlist``
=========================================  =========================================================

``make mutant-draws`` on ``794b0a4`` caught 29 of 30 and 19 of 20 mutants
in the default draw, 28 and 19 with seed 2, and 30 and 19 with seed 3,
as in section 7.1, with the six survivors of section 6. The sign-off
command's gate-level check passed 24 of 24 items on each grade. Neither
``make sim`` nor ``make sim-verilator`` was run on its own in R37; the
sign-off bench check passed its 16 items on both grades.

9. Revision 3
=============

Revision 3 (interface specification, sections 7.3 and 8) changed the
bench and the model, written from the specification, first as patches to
a copy for the metal ECO (``eco/revision3``) and, from release 1.7, in
the bench and model themselves. The model keeps
``ERROR_SEEN`` on the ring side and the core's record of an error frame
not yet loaded, and compares every ``STATUS`` read and write response
with it, bit 18 included wherever the flag is certain. The bench still
holds the twelve runs, and the new checks stand at the end of
``test=count`` and before the test-mode step of ``test=reset``, so the
earlier stimulus and the cycle figures of ``test=workload`` (2,093 and
2,698 cycles) are unchanged. They are listed in the table below.

====================================  ===============================================================
Check                                 Stimulus and expected result
====================================  ===============================================================
``ID``                                reads 0x56524403
Error frames                          an early-end and a late-end error frame each set the flag; a
                                      read returns 1 and the next 0; two good frames after an error
                                      frame leave it set; writes of 0x00040000 and all ones to
                                      ``STATUS`` leave it set and their responses show it
Configuration take (MR-1)             error frame, clearing read, ``GEOMETRY`` write and its take:
                                      the next read returns bit 16 set and bit 18 clear; the same
                                      after a ring reset alone and the registers rewritten
Read in the cycle of the load         two ``STATUS`` reads in consecutive ring cycles, stepped over
                                      40 error frames from 0 to 39 core cycles after the end-of-list;
                                      a hit is a first read with the old frame number and flag 0 and
                                      a second with the new number and flag 1, and a third read 0;
                                      the run fails without a hit (7 of 40 at 0.952 ns, 9 of 40 at
                                      0.833 ns), from the ports alone
Resets alone                          with the flag set and frames running, a read accepted in the
                                      first ring cycle after a ring reset returns 0, and after a core
                                      reset alone 1, then 0
====================================  ===============================================================

Each check was seen to fail on a copy of the RTL with a fault: the flag
never set (``test=count`` and ``test=reset``), a read that does not clear
it (both), a clear that wins over the set (``test=count``), a take that
sets the flag (``test=count``), a ring reset that does not clear it
(``test=reset``), and a status load eight ring cycles late, which the
stepped read then never meets (``test=count``). The twelve runs of the
patched copy pass in both simulators. The bench of release 1.6 fails 7 of
its 12 runs on the patched RTL, on ``ID`` and on ``STATUS`` bit 18, as it
must. The sign-off command's mutant check on the patched copy
(``signoff/vrd_metal.toml``) met both bars in the default draw and with
seeds 2 and 3 (run R38, commit ``49abbf7``). The survivors are 15 and 97, then 27, 28 and 95,
then 24 and 90, all of them mutants of units that revision 3 leaves alone
and known from the draws of release 1.6, whose reasoning in section 2
stands. Survivor 24 of seed 3, a verifier count pipeline made valid for
one cycle after each verify start, was set aside by rule in the draws of
release 1.6. A trace of the twelve runs with it applied by hand showed
ports and verification decisions equal to the unchanged copy in every
run: the stray count carries neither the first nor the last mark, and the
first real count rewrites both totals before any decision. The gate-level runs of
the sign-off command take the patched bench on each grade's revision 3
netlist (run R38).

A core reset that lands between an error frame's end-of-list and its
status load is timing-dependent and not aimed at; the bench takes the
flag as unknown after such a reset. The meeting of a ``STATUS`` write with
a status load has no check of its own and rests on the model compare.

10. Handover mends of release 1.7
=================================

The mends of the configuration handover (interface specification,
sections 5.1, 8 and 10; plan, section 15) are checked by the parts of the
bench in the table below. The sign-off command allows twelve runs, so the
parts stand at the end of two of them, where the earlier stimulus and the
cycle figures of ``test=workload`` stay as they were. The power-up test
needs a random start state, which neither the four-state start from X nor
Verilator's start from zeros gives, so it runs outside the twelve, by
``make sim-powerup`` in CI and among the own checks of ``make signoff``.

=============================  =====================================================================
Part                           Stimulus and expected result
=============================  =====================================================================
``handover_verify``            16 x 8 frames with four film windows; the next frame is held after
(``test=sizewrite``)           its first beat while ``VERIFY`` 0x00000909 is written, then 12 frames
                               run back to back with the next bitmap waiting and ``desc_ready``
                               high: every frame after the write is 16 x 8 without error and with
                               no rectangle, and the next first beat is accepted two cycles after
                               the end-of-list
``handover_geometry``          the same hold, a ``GEOMETRY`` write of 32 x 8 and eight 32 x 8
(``test=sizewrite``)           bitmaps behind it: all eight run at 32 x 8 without error
``handover_geometry_sweep``    44 steps, the write posted across a 16 x 8 frame, the last 32 one
(``test=sizewrite``)           cycle apart around its end, with three 32 x 8 bitmaps queued: the
                               frame after next and the one after it are 32 x 8, and the next one
                               too where the write response left 40 ns or more before the
                               end-of-list
``handover_short_reset``       the core holds 16 x 8, a frame held by ``desc_ready`` low, a
(``test=midreset``)            ``GEOMETRY`` write of 40 x 16 open, then a ring reset of eight
                               cycles with a three-cycle ``rst_n`` pulse after ring edge k, for k
                               = 1 to 7: ``GEOMETRY`` reads 0x00004478, the next 120 x 68 frame runs
                               at 120 x 68 without error, ``STATUS_GEOM`` shows 120 and 68, and
                               ``STATUS`` bits 16 and 18 are 0
``test=powerup``               both resets low and ``clk`` running from time 0, ``rst_n`` released
(``make sim-powerup``)         after three ``clk`` cycles and before the first ``ring_clk`` edge,
                               ``ring_rst_n`` after six ring cycles, from 16 random start states of
                               every flop:
                               ``GEOMETRY`` reads 0x00004478, the first frame runs at 120 x 68
                               without error, and ``STATUS_GEOM`` and ``STATUS`` agree
=============================  =====================================================================

On the RTL before the mend, ``test=sizewrite`` and ``test=midreset`` failed
in both simulators (every frame after the ``VERIFY`` write used the old
value, all eight 32 x 8 bitmaps ran at 16 x 8 in error, and each of the
seven short resets left the core at 40 x 16 in error), and the power-up
test failed from 5 of the 16 start states in ``make sim-powerup`` (frame 0 at 49 x 126
in error from the first) and from 3 of 16 in ``make sim-powerup-verilator``. On the mended RTL
all twelve runs pass in both simulators, and the power-up test from all
16 start states in both. The checks that the old RTL also meets (the
guards on the stimulus, the read of ``GEOMETRY`` and the first beat two
cycles after the end-of-list) were each seen to fail on an edited bench
or a faulty copy of the RTL. In the sweep, 39 of the 44 steps served the
next frame and 5 the frame after, and a write response 1.2 ns before the
end-of-list still served the next frame, so the 40 ns bound of the check
is loose. The short core reset always starts about one ``clk`` cycle
after a ring edge, at one phase of the two clocks, and the ring reset is
always eight cycles long.

The RTL of revision 3 with these mends is the delivered RTL of release
1.7, and CI runs the sign-off command's mutant and coverage checks on it.
``make mutant-draws`` on it caught 29 of 30 and 19 of 20 in the default
draw, 28 and 19 with seed 2, and 29 and 19 with seed 3. The survivors are
the seven of section 2 and of revision 3's patched copy (default 15 and
97, seed 2 27, 28 and 95, seed 3 24 and 90), and no new one. The closing
run R42 measured 99.6% of lines and 99.3% of branches in sign-off's
coverage check on both grades.

11. Not covered
===============

Eight tiles per cycle is not built and not tested. The bench does not
require ``bitmap_ready`` to be high in any cycle. Exact latency is not
specified and not checked, apart from the two cycle bounds.

Seven survivors of the three draws stand on reasoning from the RTL that no
input can reveal them (section 2), not on a test. Each draw meets both
bars. ``check_status_across_reset`` catches two of the survivors of seed 3
in only some of its 32 resets, since the fault shows in a window of about
six reads, so a change of timing could lose them. The bench changes
``test_mode`` only while both resets are held, which the interface
specification requires since release 1.4 (section 2). ``make mutant-draws`` repeated the three
draws on the merged bench of ``3531faf`` (run R23), with the same figures
and the same survivors.
