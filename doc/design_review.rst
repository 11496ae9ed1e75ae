.. ===========================================================================
.. design_review.rst    Findings of the plan review and their cover
.. ===========================================================================

==========================
Malahide-VRD design review
==========================

1. Scope
========

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the
plan added the cases R-13 to R-16. Each row of the table below gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. The bench runs named are those of the top-level
testbench (``+test=NAME``).

2. Findings
===========

The findings are listed in the table below.

=====  ===========================================  ========  =============================================  ==============================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ==============================================
R-1    A toggle handshake whose request and         serious   The configuration crosses as one held          ``test=resets``: each reset alone after an odd
       acknowledge are reset by different                     snapshot. Request, acknowledge and snapshot    and an even number of handovers, and a ring
       domains: a reset of one side alone starts              are cleared only by a reset of both domains.   reset inside an open handover, each followed by
       a false handover or leaves the core on the             A core reset alone asks for a fresh snapshot   a frame at the written size.
       defaults, and a ring reset tears the held              and keeps ``bitmap_ready`` low until it
       word.                                                  arrives.
R-2    Two tiles per cycle take 4,080 cycles to     serious   ``TILES_PER_CYCLE`` is 4 or 8 only.            ``test=workload`` figures classify_cycles and
       score a full frame, against 2,200.                                                                    descriptor_cycles; ``test=worst_grower``.
R-3    Buffering the next bitmap early delays its   serious   ``bitmap_ready`` stays low from the last beat  ``test=workload`` sends frames back to back and
       scoring until the previous list is done,               until the end-of-list is transferred.          measures each frame from its own first beat.
       which breaks both cycle targets.
R-4    At eight tiles per cycle both words of a     moderate  Even banks west, odd banks east, and the       The bank conflict assertion in the RTL, active
       cycle would need one side's read bus.                  write-back distance is not a multiple of 4     in every run.
                                                              or 8.
R-5    A configuration taken while two frames are   moderate  One frame in flight, handovers only between    ``test=backpressure``: a size write during long
       in flight decodes a buffered bitmap or a               frames, and every unit uses the                descriptor back-pressure.
       stalled verifier with the wrong size.                  configuration taken at the first beat.
R-6    A gap on the bitmap link moves a read onto   moderate  The reader, bank reads, scorer and             ``test=gaps`` with random gaps and the bank
       the bank being written back.                           write-back advance under one enable.           conflict assertion.
R-7    A core reset at beat 60 makes the block      moderate  ``bitmap_last`` delimits the frame. A wrong    ``test=beat60``, and ``test=count`` with an early
       count beat 60 as beat 0 and commit to a                beat count completes the frame at once with    and a late ``bitmap_last``.
       frame that the tracker never sent.                     zeros for missing words and an error flag.
R-8    Holding ``scan_en`` at 1 in the flow's       moderate  The flow's constraints leave ``scan_en`` and   Shift-mode hold at FF in the whole sign-off run,
       shift constraints stops every clock gate,              ``test_mode`` free, the sign-off modes hold    and the shift simulation through every chain.
       so shift hold behind gates is never                    them by case analysis.
       repaired.
R-9    The clock tree needs more than 200 ps        moderate  About 100 ps for the trunk and 240 ps below    The insertion and skew script on the trial tree
       below the tap, and about 410 ps in all                 the tap, LVT or SLVT clock cells, a            and on every routed run.
       with RVT clock cells.                                  non-default rule, and a trial tree.
R-10   The power check adds 3.0 mW on top of each   moderate  None to the limit, which bounds the stated     The IR drop of the whole sign-off run.
       bank's Liberty power, about 6 mW a bank in             figure from above. Straps over the banks are
       all.                                                   sized for 6 mW a bank, and each macro's clock
                                                              is gated by its access enable.
R-11   The line buffers overwrite an upper          minor     Entries displaced at a group boundary are      ``test=small`` with video window edges at every
       neighbor before the last tile of a group               held one more cycle.                           column position modulo 4.
       is decided.
R-12   The cell ceiling admits 150,000              minor     None to the limit. The first synthesis         The cell count in the runs record.
       synthesized cells, which sign-off cannot               reports its count, and ``TILES_PER_CYCLE`` is
       run on this machine.                                   chosen from it.
R-13   One missed change makes the scorer pick a    serious   The period is the smallest lag whose score is  ``test=cadence``: a 30 fps tile with one missed
       multiple of the true period, so real video             within ``SCORE_TOL`` (default 1) of the        change keeps period 2.
       is dropped for up to 14 frames.                        highest.
R-14   A bitmap with extra beats outlasts its own   moderate  The end-of-list of a frame is sent only after  ``test=count``: a 128-beat bitmap at 8 x 8 gives
       list, which either hangs the link or                   its ``bitmap_last`` beat is accepted, and      one error list, and the next bitmap is
       starts a false frame.                                  extra beats are dropped until then.            accepted.
R-15   A phase counted from the newest change       serious   The phase is the rotation of the newest        ``test=cadence``: 24 fps tiles changing on
       repeats within a period, so tiles of                   period of history that gives the smallest      frames 0 and 2 and on 2 and 4 of five never
       different cadences pass the neighbor test.             16-bit window.                                 match.
R-16   Scan capture clocks both domains from        moderate  A capture-mode timing check (``test_mode`` 1,  ``make capture-timing`` on the routed block.
       ``clk``, but no signed-off mode times hold             ``scan_en`` 0, ``clk`` at 10 ns, paths         Its first run failed by 1.2 ps of hold on a
       between them.                                          between the domains active) at SS and FF on    ring input, and the flow now repairs hold in
                                                              extracted parasitics, and flow repair of       that mode as well.
                                                              those paths.
=====  ===========================================  ========  =============================================  ==============================================

3. Review of the neighbor-minimum ECO
=====================================

Release 1.2 adds the programmable neighbor minimum of revision 2 as a
functional ECO on the routed block of release 1.1. The ECO plan was
reviewed the same way, by working cases through it, before the change was
made. The review read the requirements, the plan, the ECO plan, and the
specification, RTL, flow and last run of release 1.1. Each row of the
table below gives a failing case that the review showed, its fix in the
ECO plan and the specification, and the run of release 1.2 that covers
it. Every cover passed in the release run R21, where the ECO's sign-off
ran the bench runs, the frozen check and the goals, and ``make
eco-checks`` the capture timing. The checks of ER-2 and ER-3 ran there in
a run of their own. They are now part of ``test=cadence`` and
``test=reset`` (Malahide-VRD verification plan, section 4.2), which pass
in sign-off's bench step.

=====  ===========================================  ========  =============================================  ==============================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ==============================================
ER-1   Software of release 1.1 writes ``SCORE``     serious   The field value 0 selects the minimum of 2,    The twelve bench runs of release 1.1 on the
       with bits 22:20 clear. With the field read             and 1 to 7 select themselves. ``SCORE``        patched design, with their cycle figures
       as the minimum itself, the core takes 0 and            still resets to ``0x00010108``.                unchanged (2,093 classification cycles, 2,698
       every candidate is video.                                                                             and 14,452 descriptor cycles).
ER-2   A one-tile-high strip has two matching       serious   The specification states the case the field    ``test=cadence``: the strip and pair frames of
       neighbors per inner tile and a two-tile                serves (3 against one-tile-high strips on      its neighbor-minimum sweep at the minimums 1,
       player one per tile, so no minimum drops               large desktops) and leaves the choice to       2 and 3.
       the one and keeps the other.                           software.
ER-3   After a write of 7 is taken, a ring reset    serious   A ring reset alone restores the register       ``test=reset``: a ring reset alone after a
       alone returns the register to 0 but opens              only. The core keeps its value until the       write of 7, a frame, then a ``SCORE`` write
       no handover, so the core keeps 7. The                  next handover, as for every other field.       and a frame.
       first plan's test expected 2 and would
       fail on a correct design.
ER-4   The timing ECO stage repairs only negative   serious   Setup is repaired to the 60 ps goal and hold   The ECO's sign-off run (configuration
       slack, so a copied path at +20 ps stays                to the 20 ps global-route margin on new and    ``vrd_eco``), and the capture-mode timing check
       under the +58.5 ps target, and a new scan              changed nets. Extraction and timing follow     on the ECO database.
       link repaired to +1 ps of hold can fail                the last route, and the round repeats until
       after its own reroute.                                 the targets hold.
ER-5   A copied cone cut at a frozen net loads its  serious   Every cell of the released layout is locked    The ECO's sign-off run, its frozen check
       frozen driver, which design repair upsizes             and kept out of repair. A frozen driver that   (``cells_moved`` and ``cells_resized`` 0).
       for the 120 ps slew limit and legalization             gains load is buffered on the new net.
       moves, so the frozen check fails.
=====  ===========================================  ========  =============================================  ==============================================

Three lesser points were fixed in the ECO plan as well. No clock tree
repair is allowed, because the frozen clock tree admits only the added
flops. The new snapshot bits go at the top of the snapshot, so no
existing register is renamed. The chain lengths and polarities of the
integration notes change with the new flops, and are taken from the scan
shift simulation of the ECO netlist.

4. Review of the 1.2 GHz speed grade
====================================

The plan of the 1.2 GHz grade (plan, section 12) was reviewed the same
way before the grade's RTL and flow were changed. The review read the
requirements, the plan, the grade's plan, both limits files, the
specification, RTL, flow and last runs of release 1.3, and the flow's
extracted timing of a rebuild of release 1.3. Each row of the table below
gives a failing case that it showed, the fix, and the run or test of
release 1.4 that covers it. The outcome of each cover is given in the
record of run R27.

=====  ===========================================  ========  =============================================  ==============================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ==============================================
SG-1   A registered bitmap write would lose a       serious   The write path stays as it is unless placed    The write path is unchanged: its data and the
       beat: the reader takes the single-port                 timing calls for a change, and a change must   buffer's clock-gate enable met 0.833 ns on
       buffer on the edge after an accepted beat,             keep the write pending through every read      every build of seeds 1 to 5 (runs R26 and
       so a write held one cycle meets a read and             edge and count a word only once written.       R27). The full-frame bench runs, which read on
       is dropped, about nine times a frame.                                                                 the edge after a beat at every word, pass on
                                                                                                             the RTL of release 1.4.
SG-2   The worst scorer paths start at the bank     serious   Both selects, ``rd_bank_q`` in each bank       The placement-stage slack tables of seeds 1 to
       groups' ``rd_bank_q``, not at ``side_q``.              group and ``side_q`` in the scorer, are        5 of both grades, and setup at 0.833 ns on
       Copying ``side_q`` alone leaves a 407 ps               copied per byte lane.                          every seed (runs R25 to R27).
       select net, and another draw can put it
       120 ps short.
SG-3   One reset flop gates both ``desc_valid``     serious   Copies of the last synchronizer stage were     ``desc_valid`` and ``bitmap_ready`` in every
       and ``bitmap_ready``, whose pins lie 300 um            built and taken out, since sign-off's          stage's slack table and at sign-off, on seeds
       apart. Moved beside one pin, the flop                  crossing check requires a first stage to       1 to 5 (runs R26 and R27); the bench's reset
       leaves the other 58 ps short at 0.833 ns.              feed one flop. The one flop stays, placed by   runs and the four-state reset runs on the RTL
                                                              the timing-driven placer among its loads.      and on each grade's routed netlist.
SG-4   The power target scaled the fixed macro      serious   50.7 mW: only the 19.2 mW that moves with the  The grade's sign-off power figure (run R27).
       power and leakage with the clock, 5.5 mW               clock is scaled, plus 3%.
       looser than the clock accounts for.
SG-5   The flow's slack tables hold no clock-gate   serious   Every integrated clock gate's enable is an     The correlation and margin test of both
       enable, so the placement report, the                   endpoint of every stage's slack table, so      grades' builds, with gating endpoints counted
       correlation and the margin test never see              the correlation and the margin test count      (runs R26 and R27).
       the bitmap buffer's gate (+7.8 ps at                   it.
       0.833 ns on the rebuild).
SP-1   One 30 um grid misses a bank channel or      serious   Groups by region: a line down each 20 um       ``make spare-check``: count and largest
       breaks the cap: both west columns fall                 bank channel, a row 9 um below the trunk, a    distance by region on both grades' builds
       on bank halos, a half-pitch shift loses                grid over the centre at half density on the    (run R32); ``make spare-check-fault`` fails
       the east channel, and a half-pitch row in              scorer array, limits by region in Manhattan    it on a copy without the east channel's
       the strip lies on the trunk.                           distance, trunk and branch kept clear.         groups.
SP-2   ``dont_touch`` spare flops stop the tree     serious   The tree stage clears ``dont_touch`` on the    Both grades' builds through the tree, with the
       builder, so no build passes the tree                   spare flops just before the tree and sets it   check's count of spare flops after it (run
       stage.                                                 again before its repairs.                      R32: 76 and 78 flops, all ``dont_touch``).
SP-3   ``vrd`` met its cell area only with the      serious   The targets stay on the figures that the       Cell area and count of both grades' builds
       spares out of the count (8,281.3 of                    checks use, spares included, within a cap of   (run R32: 8,229.1 and 8,455.1 um2, spares
       8,300 um2, and 40 groups add 65 to                     600 cells and 80 um2; ``vrd`` recovers area    64.6 and 66.3 um2); sign-off's figures at the
       76 um2).                                               or lists the overrun.                          closing run.
SP-4   The revision byte does not survive           serious   ``vrd_revision`` kept with its ports and a     ``make spare-check`` (eight ties, byte 0x02,
       synthesis and placement as eight ties:                 ``dont_touch`` instance, one tie per bit;      opposite ties within 2 um) on both grades;
       one tie cell per value, constants                      ties and nets ``dont_touch`` from the          ``make spare-check-fault`` fails it where bit
       passed over kept ports, and ties                       floorplan; an opposite tie beside each.        1 reads bit 0's tie; the equivalence proof of
       re-made by the design repair.                                                                         the routed netlist.
=====  ===========================================  ========  =============================================  ==============================================

The lesser points were fixed in the grade's plan as well. The scan-in
paths are hold cells sized for FF, so placing their flops nearer the pins
gains nothing and they are unchanged. The 32 ps between release 1.1's and
release 1.3's ``desc_valid`` is placement spread, not a sign-off offset.

5. Review of revision 3, the metal ECO
======================================

The plan of revision 3 (plan, section 14) was reviewed before the patches
and scripts were written. The review read the requirements, the plan of
revision 3, the spare cell plan (plan, section 13), the specification and
plan of release 1.6, the RTL of the ring node, the crossing and the
revision module, the ECO and equivalence scripts, the record of run R37
and the sign-off command's manual, and worked cases through the plan.
Each row of the table below gives a failing case that it showed, the fix,
and the test or run that covers it. The outcome of each cover is given in
the record of run R38.

=====  ===========================================  ========  =============================================  ==============================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ==============================================
MR-1   A configuration handover sets                serious   The status snapshot carries a new-error bit    Bench runs of the patched copy (``test=count``
       ``ERROR_SEEN`` again from an old frame:                at its top, set only by the end of a frame in  and ``test=reset``): error frame, clearing
       the core sends status again after the                  error that no earlier snapshot carried and     read, configuration write and take, read
       take, and the snapshot still holds the                 kept on the core side until a snapshot is      returns 0; the same after a ring reset alone
       last frame's error, so a read after a                  loaded. Only that bit sets the flag.           and the rewrite of the registers, against the
       clearing read returns 1 with no new error                                                             model, in both simulators. A copy of the RTL
       frame. The same after a ring reset alone.                                                             whose take sets the flag fails both cases.
MR-2   The spare cells of release 1.6 stop both     serious   One spare filter serves the cone script and    The cone step and the equivalence of both
       the cone script, which finds their flops               the equivalence: fully tied and unread         grades' revision 3 blocks, every point proved
       in no netlist of the patched copy, and the             spares are dropped, spares that the patch      (run R38); the planted fault
       equivalence, which stops on any spare that             record lists as used are kept, the flops       ``tie_left_input``, a bound spare's input left
       is not tied and unread.                                under their registers' names, and any other    on its tie net, which the equivalence must
                                                              ``spare_`` cell stops the step.                fail on.
MR-3   The record check compares 18 summary         serious   A committed base-layer digest per grade        ``make base-digest`` on both grades' rebuilds
       figures within 2% and reads no placement,              (die, rows, every component with master,       in the working and closing runs (run R38);
       so a rebuild one site off still passes,                status, place and orientation, fill and taps   ``make base-digest-fault`` and the planted
       and the metal masks would fit a base that              included), taken once from the closing build   fault ``moved_cell`` move one logic cell by one
       the wafers do not carry. ``--record`` on               of run R37 and compared before the ECO.        site, which the compare fails on.
       every configuration would overwrite the                ``--record`` goes to the revision 3
       rows of release 1.6.                                   configurations alone.
MR-4   The ECO's incremental route moves            serious   Only the touched nets are routed, in a         The ``[frozen]`` figures and the functional
       neighbouring nets and the clock trunk,                 scratch block that holds every other net as    setup at SS of both grades' revision 3
       whose arrival sets ``vrd``'s worst setup               special wiring, and their wiring is spliced    sign-off against release 1.6 (run R38); the
       path, 1.3 ps over its target at release                into the patched DEF; the splice fails where   splice's own compare of every other net,
       1.6.                                                   any other net differs. ``nets_rerouted`` is    which fails on a held net moved by 36 nm.
                                                              bounded by the touched nets of the patch.
=====  ===========================================  ========  =============================================  ==============================================

The lesser points were fixed in the plan as well. No spare flop is linked
after a synchronizer's first stage, or beside any synchronizer stage. A
spare flop joins the clock leaf of its link's flops where it can, so its
links need no hold cells. The read clears the flag in the accept cycle,
where the answer is built. An unused input on an AND side would take a
used input or an inverter, and the mapping leaves none unused. The
``STATUS`` read decode is too rare for a random-pattern cut, so a net that
hides it is refuted, barred and copied whole.

6. Faults of the configuration handover
=======================================

Two faults of the configuration handover were found in the RTL of
release 1.6 and of the revision 3 patches, by working cases at the ports
against the specification, and one gap in the sign-off modes. Each row of
the table below gives the case, the fix and the test or run that covers
it. The fixes are part of release 1.7 (plan, section 15).

=====  ===========================================  ========  =============================================  ==============================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ==============================================
HF-1   A tracker that offers the next first beat    serious   The core also takes a handover in the cycle    ``test=sizewrite`` (``handover_verify``,
       before a frame ends has it accepted in the             in which a frame ends, when the link is        ``handover_geometry`` and the sweep), which
       first cycle of the open link, which keeps              closed.                                        failed on the RTL before the fix.
       the take out at every frame boundary, so
       a configuration write is never used.
HF-2   A core reset shorter than a ``ring_clk``     serious   The ring side takes the core's request for a   ``test=midreset`` (``handover_short_reset``)
       cycle inside a ring reset escapes the                  snapshot as its sign of a core reset, and the  and ``make sim-powerup`` from 16 random start
       ring side, which keeps its request and an              core sees the ring reset input on its own      states, which failed on the RTL before the
       old snapshot; at power-up the core can                 clock and takes nothing while it sees either   fix (7 of 7 resets, 5 of 16 start states).
       take a snapshot of power-up values. The                reset.
       core then runs a configuration that the
       registers do not show.
HF-3   ``scan_en`` is held by case analysis in      moderate  The shift mode leaves ``scan_en`` free, so     The sign-off slack items of the shift mode at
       both sign-off modes, so its paths to the               sign-off and the shift hand-off constraints    SS and FF and the hand-off check of both
       scan flops and the clock gates' test                   time it at the shift period, setup and hold.   grades (runs R39 and R40).
       enables are timed by no sign-off run.
=====  ===========================================  ========  =============================================  ==============================================
