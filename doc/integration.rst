.. ===========================================================================
.. integration.rst    Datasheet of vrd for integration into the encoder
.. ===========================================================================

=================================
Malahide-VRD integration notes
=================================

1. Block
========

``vrd`` is one flat hard block on the ASAP7 kit. It holds its ten SRAM
macros, its clock trees and its own power grid up to M9. The outline is
291.654 x 196.020 um (57,170 um2), with a core of 287.3 x 191.7 um. Signals
are routed on M2 to M7, and M8 and M9 carry only the grid. The top may
route over the block on M8 and M9 only, clear of the block's straps, which
the LEF obstructs on those layers (about 15% of the area). The block is
built in two speed grades from one RTL, ``vrd`` at 1.05 GHz and
``vrd_1200`` at 1.2 GHz, with the pins, outline, grid and modes of release
1.0 (run R16).

The release handed over is 1.7 (section 18), signed off in both grades by
the closing run R42, which was built from a clean checkout with an empty
build. The figures of sections 4, 5, 7 and 10 are those of R42 for each
grade, from its sign-off reports, hand-off views and own checks. Sections
3, 9 and 11 give those of run R19 (release 1.1) where they name it, since
the pins, the chain structure and the hand-off check have not changed
since, and sections 12 to 18 those of the release that each describes.

2. Hand-off views
=================

``make handoff`` writes the views into ``build/vrd/handoff/`` from the
signed-off block in ``build/vrd/final/``. Each Liberty view is written in a
session of its own, with that corner's libraries and SPEF only, and from
constraints without port drivers, since a driver would be counted into
every arc. ``MANIFEST.txt`` in the same folder gives each file's size,
checksum, source and making. The views are listed in the table below.

=====================  ========================================================================
File                   Contents and making
=====================  ========================================================================
``vrd.gds``            Signed-off GDS, streamed by KLayout from the final DEF with the kit's
                       drawn cells. The three SRAM masters are empty cells (section 10).
``vrd.lef``            Abstract with pins, supply pins and obstructions on M1 to M9, written
                       by the layout tool from the final database.
``vrd.v``              Routed netlist with the scan chains, without fill, taps or supplies.
``vrd.SS.spef``,       OpenRCX extraction of the final DEF. The kit's extraction rules hold
``vrd.TT.spef``,       one model, so the three files hold the same extraction and differ
``vrd.FF.spef``        only in their date line.
``vrd_SS.lib``,        Timing model of the functional mode at each corner, written by the
``vrd_TT.lib``,        layout tool on the final database with that corner's libraries and
``vrd_FF.lib``         SPEF. Section 5 describes what it holds.
``vrd_func.sdc``,      Stand-alone constraints of each sign-off mode (section 5).
``vrd_shift.sdc``
``tech/``              Technology set-up of the build: ``tech.tcl`` (views, libraries,
                       clock cells, layers), ``rc.tcl`` (RC of each layer and via),
                       ``dont_use.txt`` (barred cells with reasons) and ``cells.tcl``
                       (don't-use, clock, hold, port, scan, tap and fill cells and layers).
``margins.rst``        Stage margins of the flow, copied once ``make correlation`` passes.
=====================  ========================================================================

``make handoff-check`` then reads and times the views with the open tools,
as the top would (section 11).

3. Pins and budgets
===================

The pin sides follow the neighbors of the block. The positions in the table
below are read from the LEF of R19, in um from the lower left
corner of the outline.

===================================  ======  =====  ====================================
Pins                                 Edge    Layer  Position
===================================  ======  =====  ====================================
``bitmap_*``                         north   M5     x 134.4 to 160.8
``desc_*``                           east    M4     y 13.2 to 21.5, within the south strip
``clk``, ``rst_n``                   south   M5     x 5.1 and 7.2, at the southwest corner
``scan_in[k]``, ``scan_out[k]``      south   M5     one pair every 18 um from x 10.1 to 281.5
``ring_*``, ``test_mode``            south   M5     x 153.9 to 178.9
``scan_en``                          south   M5     x 154.3
``VDD``, ``VSS``                     top     M9     straps over the whole block (section 7)
===================================  ======  =====  ====================================

The budgets in the table below are the times that the top may take outside
the block. They count from the mean arrival of the port's clock at the
block's registers, which each SDC names as a reference pin. In the block's
sign-off every input is driven by ``BUFx4_ASAP7_75t_R``.

==================  ============  ============  ============  ======
Interface           Input delay   Output delay  Clock         Load
==================  ============  ============  ============  ======
Bitmap              380 ps        380 ps        ``clk``       5 fF
Descriptors         475 ps        475 ps        ``clk``       10 fF
Register ring       3.6 ns        3.6 ns        ``ring_clk``  5 fF
Scan data           40% of the    40% of the    ``clk``       5 fF
                    period        period
Scan enable         40% of the    none          ``clk``       none
                    shift period
==================  ============  ============  ============  ======

Every budget has a minimum of 0 ps, so each side must hold its data until
the clock edge at the block's mean arrival has passed. The scan budget is
4.0 ns at the 10 ns shift period. ``scan_en`` is held at 0 in the
functional mode and timed in the shift mode alone. In shift mode the ring
ports are timed on ``clk``.

4. Clocks
=========

``clk`` runs at up to 1.05 GHz (952 ps) on ``vrd`` and 1.2 GHz (833 ps) on
``vrd_1200``, and ``ring_clk`` at 125 MHz (8 ns),
with no phase relation. In test mode (``test_mode`` = 1) the ring domain is
clocked from ``clk``, and scan shift runs at 100 MHz on ``clk``.

The insertion delay from the ``clk`` pin to the registers, as each check
measured it in R42, is given in the table below.

=========================================  ==============================  ==============================  ==========================
Figure                                     ``vrd_1200``                    ``vrd``                         Source
=========================================  ==============================  ==============================  ==========================
Clock latency and skew in sign-off         304.4 ps, 33.8 ps               288.1 ps, 27.7 ps               sign-off, SS
Insertion at SS with the 5% late derate,   328.4 ps mean, 342.9 ps max,    311.2 ps mean, 326.8 ps max,    ``make routed-targets``
``clk`` driven by ``BUFx4_ASAP7_75t_R``    25.1 ps spread, 11,270          27.3 ps spread, 11,270
                                           registers                       registers
SRAM clock pins, as above                  262.1 to 274.9 ps               243.0 to 258.5 ps               as above
=========================================  ==============================  ==============================  ==========================

The Liberty views carry the insertion as clock-tree-path arcs on ``clk``
and ``ring_clk``. Their values for a rising edge at a clock slew of 0 ps,
without derates, are given in the table below (R42). The pin
capacitance of ``clk`` is 3.9 fF at SS on both grades.

========  ==========================  ==========================  ==========================  ==========================
Corner    ``vrd_1200`` ``clk``        ``vrd_1200`` ``ring_clk``   ``vrd`` ``clk``             ``vrd`` ``ring_clk``
          min / max                   min / max                   min / max                   min / max
========  ==========================  ==========================  ==========================  ==========================
SS        226.5 / 313.2 ps            142.0 / 173.3 ps            208.4 / 297.8 ps            147.2 / 174.8 ps
TT        181.3 / 245.6 ps            106.4 / 129.5 ps            166.3 / 233.3 ps            110.2 / 131.4 ps
FF        157.4 / 212.3 ps            86.5 / 106.1 ps             142.6 / 198.3 ps            90.5 / 107.8 ps
========  ==========================  ==========================  ==========================  ==========================

The port budgets count from the block's registers, not from its pin, so the
top must balance its own registers on the bitmap and descriptor links
against the block's mean register arrival and not against the pin. That
arrival is 304.4 ps (``vrd_1200``) and 288.1 ps (``vrd``) after the pin in
sign-off at SS, and 328.4 and 311.2 ps at SS with the late derate in the
project's own check. A clock tree builder that reads the views'
clock-tree-path arcs balances against them by itself. The ring link needs
the same for ``ring_clk``, although its 8 ns period leaves ample room. The
top's skew between its link registers and the block's mean arrival comes
out of the budgets of section 3.

5. Timing views and constraints
===============================

Each SDC holds one sign-off mode and stands alone. It was written in
OpenROAD after the mode's project constraints had been read on the final DEF
with the SPEF of all three corners and propagated clocks, so every port
budget is a number with a reference pin, and the file holds no ``source``
line and no procedure call. Sign-off reads the project's constraints one
corner at a time and picks, at each corner, the register nearest the mean
arrival. The reference pin of each clock in the hand-off SDC is the
register whose early and late arrivals lie nearest those of sign-off's
register at all three corners, since a hold budget counts from the early
arrival and a setup budget from the late one. The hand-off check compares
every endpoint at SS, TT and FF with the project's constraints read as
sign-off reads them (section 11). Each driver names the cell
alone, so that each corner's library supplies it. The contents of the two
files are given in the table below.

==================  ===================================================  ======================================
Item                ``vrd_func.sdc``                                     ``vrd_shift.sdc``
==================  ===================================================  ======================================
``clk``             952 ps (``vrd``) or 833 ps (``vrd_1200``),           10 ns, propagated
                    propagated
``ring_clk``        8 ns, propagated                                     8 ns, unused: the clock mux gives the
                                                                         ring domain ``clk``
Uncertainty         30 ps setup, 8 ps hold                               30 ps setup, 8 ps hold
Case analysis       ``test_mode`` = 0, ``scan_en`` = 0                   ``test_mode`` = 1; ``scan_en`` free
Reference pins      a register of each clock, chosen per grade (R42:     one register of ``clk``, also for the
                    ``updated[7]`` of tile scorer 1 and                  ring ports (R42: ``history_s8[6]`` of
                    ``u_cdc.config_req`` on ``vrd_1200``,                tile scorer 1 on ``vrd_1200``,
                    ``history_s5[1]`` of tile scorer 0 and               ``history_s5[35]`` of tile scorer 0 on
                    ``u_ring_node.entry_data_0[35]`` on ``vrd``)         ``vrd``)
Resets              max delay of one ``clk`` period (``rst_n``) and      max delay 10 ns on both, latency
                    8 ns (``ring_rst_n``), latency ignored, no hold      ignored, no hold check
                    check
Crossings           ``clk`` to ``ring_clk`` and back: max delay of one   none, one clock
                    ``clk`` period, latency ignored, no hold check
Derates             5% early and late on cells and nets, 10% on the      as func
                    SRAMs
==================  ===================================================  ======================================

The Liberty views hold the functional mode only. Shift timing at the top is
done with ``vrd.v``, the SPEF and ``vrd_shift.sdc``, which leaves
``scan_en`` free from release 1.7 on, so that its paths to the scan flops
and to the clock gates' test enables are timed with the shift and capture
paths, as in sign-off.

The views were compared with the routed netlist under ``vrd_func.sdc`` with
its 5% derates applied on both sides, so the top must read them with the
same derates on cells and nets. A Liberty arc counts from the clock pin, so
the bounds that leave the clock latency out (the resets and the crossings
of the table above) have no form in the views. The setup arcs on ``rst_n``
and ``ring_rst_n`` credit the clock's insertion, and the top must bound
both resets by its own constraints. A view may be tighter than the block,
since each arc takes the worst path from its port. In R19 the views were
more than 1 ps tighter on some of the ring ports, by up to 9.98 ps (hold
of ``ring_out_ready`` at SS), and the cause was not traced.

6. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters
a two-flop synchronizer of its own domain (``u_core_reset_sync``,
``u_ring_reset_sync``), which resets that domain synchronously.
``ring_rst_n`` also enters one on ``clk`` (``u_ring_reset_core_sync``), so
that the core sees a ring reset even before ``ring_clk`` has run. Each
reset must be held low for at least three cycles of its domain's clock
while that clock runs.

Both resets are asserted together at power-up. ``ring_rst_n`` must stay
low until a rising edge of ``ring_clk`` at least three ``clk`` cycles
after the first rising edge of ``clk``; the two can then be released in
either order, ``rst_n`` even before the first ``ring_clk`` edge. Two
resets whose inputs are low together at a ``clk`` edge, with ``rst_n``
falling at least three ``clk`` cycles before the last ``ring_clk`` edge
of the ring reset, count as a reset of both domains and leave the core on
the defaults. A reset of one domain alone leaves an open handover to
complete with the snapshot it holds (interface specification, section 10).
``bitmap_ready`` rises only after both resets have ended and the core has
taken its first configuration, about 40 ns later (interface
specification, section 8).

7. Power
========

The grid runs from the M1 and M2 rails to VDD and VSS pins on M9. The top
must connect to these M9 straps, because the kit has no metal above M9.
The straps of the grid are given in the table below.

=======  ==========  ========  ========  ====================================
Layer    Direction   Width     Pitch     Use
=======  ==========  ========  ========  ====================================
M1, M2   horizontal  0.018 um  row       rails over the standard-cell rows
M5       vertical    0.12 um   10.8 um   core straps; 5.4 um over the SRAMs,
                                         down to their M4 supply pins
M6       horizontal  0.288 um  10.8 um   core straps
M7       vertical    0.544 um  21.6 um   core straps
M8       horizontal  1.6 um    32.4 um   core straps
M9       vertical    1.6 um    32.4 um   nine VDD and nine VSS pins, y 2.15
                                         to 193.87 um
=======  ==========  ========  ========  ====================================

The first VSS pin lies at x 5.36 to 6.96 um and the first VDD pin at x 8.56
to 10.16 um, each repeating every 32.4 um (LEF of R19). The power at TT in
the workload run and the static IR drop of R42 are given in the table
below, with every M9 strap fed as an ideal supply, which is sign-off's
default.

=====================================  ======================  ======================
Figure                                 ``vrd_1200``            ``vrd``
=====================================  ======================  ======================
Power at TT, workload                  50.42 mW                47.40 mW
Of it in the SRAMs                     33.31 mW                32.60 mW
IR drop on VDD                         2.39% (16.7 mV)         1.84% (12.9 mV)
IR drop on VSS                         2.22% (15.6 mV)         1.90% (13.3 mV)
Left to the top of the 3%              0.61% (4.3 mV)          1.10% (7.7 mV)
=====================================  ======================  ======================

The static IR drop limit of the specification is 3% on each rail, from the
supply to the cells. The top has for its drop from the bumps to these pins
what the block leaves on its worse rail, since the two drops add. A top
grid that feeds the straps at a few points only also raises the drop
inside the block above these figures.

8. Bring-up
===========

After both resets, the block loads the register defaults into the core
by itself and then raises ``bitmap_ready``. Software writes ``GEOMETRY``
for the desktop in use and, if needed, the detection registers. Every
frame returns a header and an end-of-list descriptor, so the codec router
can count lists without reading registers.

The first frame after a geometry change restarts every tile's history, so
video is found again only after some frames of film content. The table
below gives, for the default registers, the desktop frames from the
restart up to and including the first list that holds a film region, over
every phase of the content, and what follows. The figures were measured on
the reference model by ``make film-latency`` (a 4 x 3 tile region on a
16 x 8 desktop, 120 frames for each phase).

=========  ===============  =====================================================
Content    Found after      Afterwards
=========  ===============  =====================================================
30 fps     18 or 19         stays in the list
24 fps     24 to 26         stays in the list
25 fps     26 to 34         can leave the list for up to five frames at a time
                            until it settles at period 12, 48 to 50 frames after
                            the restart
=========  ===============  =====================================================

25 fps content is first found at period 2 or 5. Each change of a tile's
period clears its stable count, so the tile drops out of the list for two
frames, and longer while its lag-2 score stays under ``SCORE_MIN``. Once
the period has settled, the region stays in the list.

9. Test
=======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, with 11,396 scan flops and six lockup latches. With
``test_mode`` and ``scan_en`` high every flop shifts on ``clk``, and the
memories are held off. A bit driven into a chain of n flops leaves it n
cycles later. Every scan flop passes its bit inverted, because the kit's
scan flop has an inverted output only, so the chains of 713 flops return
their data inverted and those of 712 return it true. The shift bench on
the netlist of R19 checked all 16 chains this way, with 4,108 bits over
969 cycles of 10 ns and no mismatch. The core flops of each chain are in
order of their clock leaf, and 10,372 of the 11,091 links between core
flops join two flops of one leaf.

Chains 8 to 13 open with flops of the ring domain, which in test mode hang
on the ring branch of the clock mux. A lockup latch passes each of them on
to the core flops, and every chain ends on a core flop. The chains of R19
are given in the table below.

=====  =====  =======================================================  =======================================================  =====================
Chain  Flops  Head (behind ``scan_in``)                                Tail (ahead of ``scan_out``)                             Lockup latch
=====  =====  =======================================================  =======================================================  =====================
0      712    ``u_scorer.g_tile[0].u_tile_scorer.high_s1[30]``         ``u_scorer.g_tile[0].u_tile_scorer.high_s1[27]``
1      712    ``u_scorer.g_tile[1].u_tile_scorer.updated[5]``          ``u_scorer.g_tile[0].u_tile_scorer.history_s2[22]``
2      712    ``u_scorer.g_tile[0].u_tile_scorer.high_s1[48]``         ``u_scorer.g_tile[0].u_tile_scorer.phase_value_s7[19]``
3      713    ``u_scorer.captured[93]``                                ``u_scorer.g_tile[0].u_tile_scorer.history_d[33]``
4      712    ``u_scorer.g_tile[0].u_tile_scorer.changes_high_s1[1]``  ``u_cdc.cfg_score_tol[5]``
5      712    ``u_scorer.g_tile[1].u_tile_scorer.changes_low_s1[0]``   ``u_scorer.g_tile[0].u_tile_scorer.history_d[52]``
6      712    ``u_scorer.g_tile[0].u_tile_scorer.changes_s5[3]``       ``u_video_map.write_data_q[0]``
7      713    ``u_scorer.g_tile[0].u_tile_scorer.cadence_s1[5]``       ``u_video_map.write_data_q[33]``
8      712    ``u_cdc.config_snapshot[43]``                            ``u_verifier.stage2_tag[9]``                             ``scan_lockup_8_112``
9      712    ``u_ring_node.entry_data_1[8]``                          ``u_cdc.cfg_rows[3]``                                    ``scan_lockup_9_62``
10     712    ``u_cdc.config_snapshot[3]``                             ``u_verifier.stage3_count[0][0]``                        ``scan_lockup_10_42``
11     713    ``u_ring_node.entry_data_1[47]``                         ``u_grower.dropped_runs[1]``                             ``scan_lockup_11_36``
12     712    ``u_cdc.ring_dropped[1]``                                ``u_verifier.row_base[10]``                              ``scan_lockup_12_27``
13     712    ``u_cdc.ring_frame[11]``                                 ``u_verifier.rect_push_data[22]``                        ``scan_lockup_13_10``
14     712    ``u_frame_ctrl.status_rect_count[4]``                    ``u_verifier.area[3]``
15     713    ``u_verifier.area[10]``                                  ``u_desc_out.g_slot[3].entry[22]``
=====  =====  =======================================================  =======================================================  =====================

Synthesis added a suffix to each register name (``$_DFF_P_``), which the
table leaves out. The latch ``scan_lockup_k_p`` stands ahead of flop p of
chain k, the first core flop of that chain. ``scan_out[k]`` lies 2 um east
of ``scan_in[k]`` on the south edge.

10. Estimates and views of limited scope
========================================

The kit gives the SRAMs (``fakeram7_256x256``, ``fakeram7_128x64``,
``fakeram_256x64``) a typical Liberty view, a LEF and no drawing. The
following are therefore estimates or incomplete:

* timing through the SRAMs at every corner, which uses the typical view
  with a 10% derate,
* the power and the IR drop of section 7 (R42), which rest on the stated
  SRAM power of 3.0 mW for each history bank and 1.0 mW for each other
  macro,
* the GDS, whose SRAM cells are empty, so the top must stream the SRAM
  drawings in under the master names,
* DRC and LVS of R42, which treated the SRAMs as black boxes and
  ran the DRC deck on a fifth of the die's windows.

The Liberty views model the functional mode alone and leave out the bounds
that ignore clock latency (section 5).

11. Check of the views
======================

``make handoff-check`` reads the views with OpenROAD, OpenSTA and KLayout
only, writes ``build/vrd/reports/handoff_check.txt`` and fails on any miss.
On the views of R19 all 21 items passed, with the results given in the
table below.

==================================  ==============================================================
Item                                Result
==================================  ==============================================================
Files                               17 of 17 present
SPEF                                SS, TT and FF equal but for the date; every net with a load
                                    annotated at each corner. 154 drivers of one-pin nets have
                                    none, since nothing is wired to them.
LEF                                 read without warnings; macro of class BLOCK, 291.654 x
                                    196.020 um, every port a pin, VDD and VSS on M9
GDS                                 one top cell ``vrd`` inside the LEF outline, empty cells
                                    only for the three SRAM masters
SDC, both modes                     783 statements (func) and 778 (shift), no Tcl, every budget
                                    a number, every input budgeted or held, read on ``vrd.v``
                                    without warnings or unmatched objects
SDC against the project's           same statements but for the reference pins; each of the
                                    36,795 endpoints at SS within 0.89 ps (setup) and 1.40 ps
                                    (hold) in func, and 0.00 ps in shift
Liberty, each corner                read without warnings, 255 pins, at the voltage and
                                    temperature of the kit's cells of that corner
Ports, each corner                  setup, hold and clock-to-output of every port at input slews
                                    of 0 and 40 ps (1,452 figures) against ``vrd.v`` with that
                                    corner's SPEF: views at most 0.30, 0.19 and 0.15 ps looser
                                    and 9.98, 7.02 and 5.79 ps tighter at SS, TT and FF
==================================  ==============================================================

The view may be at most 1 ps looser than the block and 15 ps tighter. The
check was seen to fail on a planted fault in the views of the build of
``fbdb1b7``: ``make handoff-fault`` lowers the SS view's setup tables of
``bitmap_valid`` by 40 ps in a copy of the views, and the check reported
that port 39.97 ps looser than the block and failed. The fault was not
planted in the views of R19. Not checked by it are the LEF pin shapes
against the GDS, antenna data, the views' power, a second extraction, and
DRC and LVS, which are sign-off's.

12. Release 1.2
===============

Release 1.2 is revision 2 of the block, made as a functional ECO on the
routed database of release 1.1. Its outline, pins, pin order, grid (M8,
M9 and their vias), clock tree and the places and sizes of every cell of
release 1.1 are unchanged, so the hand-off views differ from those of
release 1.1 only by the cells and wires of the patch. The register change
is given in the table below. The specification (``doc/interface.rst``)
describes both revisions.

=========================  ========================  ========================
Register                   Revision 1 (1.0, 1.1)     Revision 2 (1.2)
=========================  ========================  ========================
``ID`` (0x00)              0x56524401                0x56524402
``SCORE`` (0x03) fields    5:0, 13:8, 18:16          5:0, 13:8, 18:16 and
                                                     22:20 ``NEIGHBOR_MIN``
``SCORE`` reset value      0x00010108                0x00010108
``SCORE`` write mask       0x00073F3F                0x00773F3F
Neighbor minimum           2                         ``NEIGHBOR_MIN``, where
                                                     0 selects 2
=========================  ========================  ========================

Software written for revision 1 writes ``SCORE`` with bits 22:20 clear and
gets the behaviour of release 1.1. The field reaches the core with the
other configuration fields in the snapshot, and a ring reset alone leaves
the core on the minimum it holds until the next handover.

The nine new flops are scan flops in the chains of their neighbours, with
no new lockup latch. The ring node's three (``reg_neighbor_min``) follow
``reg_score_min[0]`` and the crossing's three core flops
(``cfg_neighbor_min``) follow ``cfg_changes_max[0]`` in chain 8. The three
new snapshot bits (``config_snapshot[67:65]``) follow
``config_snapshot[60]`` in chain 9. The chains of the ECO netlist, as its
scan shift simulation found them in run R21, are given in the table
below. A chain returns its data inverted when it holds an odd number of
flops.

=====  =====  ==============  =====  =====  ==============
Chain  Flops  Data out        Chain  Flops  Data out
=====  =====  ==============  =====  =====  ==============
0      712    true            8      718    true
1      712    true            9      715    inverted
2      712    true            10     712    true
3      713    inverted        11     713    inverted
4      712    true            12     712    true
5      712    true            13     712    true
6      712    true            14     712    true
7      713    inverted        15     713    inverted
=====  =====  ==============  =====  =====  ==============

The chains hold 11,405 scan flops in all, from 712 to 718 a chain (0.8%
apart, within the 2% of the specification). Chain 9 now returns its
data inverted, where it returned it true in release 1.1, and every other
chain keeps its polarity. The shift
bench of R21 checked every chain with 4,179 bits over 974 cycles of 10 ns
and no mismatch.

13. Release 1.3
===============

Release 1.3 is revision 2 built from its own RTL through the whole flow,
so its layout is a new one and shares no placement with releases 1.1 and
1.2. Its registers and ports are those of release 1.2 (section 12), and
software tells the two releases apart from revision 1 by ``ID`` alone.
The chains were stitched anew, so the places of the nine flops of
section 12 in them are not kept. The chains of the routed netlist, as its
scan shift simulation found them in run R24, are given in the table
below.

=====  =====  ==============  =====  =====  ==============
Chain  Flops  Data out        Chain  Flops  Data out
=====  =====  ==============  =====  =====  ==============
0      712    true            8      713    inverted
1      713    inverted        9      713    inverted
2      713    inverted        10     712    true
3      713    inverted        11     713    inverted
4      713    inverted        12     713    inverted
5      712    true            13     713    inverted
6      713    inverted        14     713    inverted
7      713    inverted        15     713    inverted
=====  =====  ==============  =====  =====  ==============

The chains hold 11,405 scan flops in all, 712 or 713 a chain. The shift
bench of R24 checked every chain with 4,099 bits over 969 cycles of 10 ns
and no mismatch. The hand-off's margin table (``margins.rst``) is that of
R24's own build, whose correlation and margin test passed.

14. Release 1.4
===============

Release 1.4 is revision 2 in two speed grades from one RTL: ``vrd`` with
``clk`` at 0.952 ns and ``vrd_1200`` at 0.833 ns. Both have the outline,
pins, macros, port budgets in nanoseconds, ring and shift clocks, resets
and registers of release 1.3, and software cannot tell them apart. Each
grade's views are built into its own folder, ``build/vrd/handoff/`` and
``build/vrd_1200/handoff/``, with the same file names. The views of
``vrd_1200`` are timed at 0.833 ns, so its Liberty arcs and its
``vrd_func.sdc`` serve only a top that clocks the block at 1.2 GHz. The
``vrd`` views serve 1.05 GHz and any slower clock. The power of the
faster grade is given in the README and in run R27.

The RTL copies the read selects per byte lane, 160 flops more, so both
grades hold 11,560 scan flops. The chains of the routed netlists of run
R27, as the scan shift simulation found them, are given in the table
below.

=====  ==============  ==============  =====  ==============  ==============
Chain  ``vrd_1200``    ``vrd``         Chain  ``vrd_1200``    ``vrd``
=====  ==============  ==============  =====  ==============  ==============
0      722, true       722, true       8      720, true       722, true
1      723, inverted   723, inverted   9      724, true       723, inverted
2      722, true       722, true       10     723, inverted   722, true
3      723, inverted   723, inverted   11     723, inverted   723, inverted
4      722, true       722, true       12     722, true       722, true
5      723, inverted   723, inverted   13     723, inverted   723, inverted
6      722, true       722, true       14     722, true       722, true
7      723, inverted   723, inverted   15     723, inverted   723, inverted
=====  ==============  ==============  =====  ==============  ==============

The shift bench of R27 checked every chain with no mismatch, 4,120 bits
over 980 cycles of 10 ns on ``vrd_1200`` and 4,104 bits over 979 cycles
on ``vrd``. The hand-off of ``vrd`` carries the margin table of its own
sign-off build, whose margin test passed. The hand-off of ``vrd_1200``
was not written, because its margin test missed at global route (README,
open points). The correlation of both builds missed its limits, so the
global-route figures of the tables are less exact than the limits aim
for.

15. Release 1.5
===============

Release 1.5 keeps the RTL, outline, pins, macros, port budgets and
registers of release 1.4 in both grades, and the views keep their file
names. Both grades' hand-offs are written now, each with the margin table
of its own release build, whose correlation and margin test passed (run
R30). ``make handoff-check`` passed all 21 items on each grade. The
stand-alone SDCs match the project's constraints, read as sign-off reads
them, within the figures of the table below, in ps at SS, TT and FF.

=================  ===================================  ===================================
View               ``vrd_1200``, setup and hold         ``vrd``, setup and hold
=================  ===================================  ===================================
``vrd_func.sdc``   0.65/0.71, 0.63/0.77, 0.55/0.28      0.37/0.09, 0.23/0.42, 0.36/0.45
``vrd_shift.sdc``  0.64/0.85, 0.06/0.24, 0.89/0.63      0.55/0.24, 0.02/0.02, 0.53/0.49
=================  ===================================  ===================================

The reference registers of the two files are given in the table below.
Sign-off picks its own at each corner, and the check names them in its
report.

=========================  ====================================================  ====================================================
Clock                      ``vrd_1200``                                          ``vrd``
=========================  ====================================================  ====================================================
``clk``, func              ``u_scorer.g_tile[2].u_tile_scorer.history_d[39]``    ``u_scorer.g_tile[2].u_tile_scorer.period_s5[11]``
``ring_clk``, func         ``u_cdc.ring_frame[15]``                              ``u_cdc.config_snapshot[13]``
``clk``, shift             ``u_verifier.verify_done``                            ``u_grower.settle_read[13]``
=========================  ====================================================  ====================================================

The chains of both grades have 722 or 723 flops, true and inverted in
turn from chain 0 (true), and the shift bench of R30 checked 4,104 bits
over 979 cycles of 10 ns on each with no mismatch. The ports' Liberty
arcs of ``vrd`` were at most 0.23 ps looser and 13.19 ps tighter than the
netlist at SS, within the check's 1 ps and 15 ps.

16. Metal-only changes
======================

From release 1.6 the base layers of both grades hold spare cell groups and
a metal-programmable revision byte (the plan, section 13). A change made
in metal only can use the resources of the table below. No spare is in a
scan chain, on a clock tree or in any view's timing, and the views of a
released block do not change when a later metal change uses a spare,
until that change is itself released with new views.

==========================  ============================================  ===================================================
Resource                    Where                                         Use
==========================  ============================================  ===================================================
Spare groups                38 groups on each grade in release 1.7 (39    2 scan flops, 2 NAND2, 2 NOR2, 2 inverters, AOI22,
                            on ``vrd_1200`` in 1.6), by region,           OAI22, AO22, XOR2, a 4x buffer and a tie-low each
                            ``spare_<region>_<index>_*``
Spare flops                 2 a group, RVT ``SDFHx1``, output QN only     a new state bit, linked by metal into the nearest
                                                                          chain of its clock domain or listed as unscanned
Hold delay                  a group's buffer and two inverters            about 34 ps at FF; a macro input needs two groups
Revision byte of ``ID``     ties ``revision_bit_0`` to ``_7`` beside the  one connection moved from a bit's tie to the
                            ring node's read logic, each with an          opposite tie ``spare_revision_N_tiehi`` or
                            opposite tie within 2 um                      ``_tielo`` sets that bit
==========================  ============================================  ===================================================

A group has no tie-high, so a constant 1 takes one of its inverters.
Every spare input is tied low by the group's own tie cell, which a change
disconnects pin by pin, and every spare output is open. The spare cells
and their tie nets are ``dont_touch`` in the layout database, so the
change must clear the attribute on the cells it takes. The largest
Manhattan distance from any site to the nearest group is 23 to 31 um in
the bank channels, the strip and the control units, and 39 um over the
scorer array (run R32).

17. Release 1.6
===============

Release 1.6 keeps the function, outline, pins, macros and port budgets of
release 1.5 in both grades, and the views keep their file names; the
netlist, LEF, GDS and SPEF now hold the spare groups and revision ties of
section 16, and ``ID`` still reads 0x56524402. Both grades' hand-offs
were written by the closing run R37, each with the margin table of its
own release build, and ``make handoff-check`` passed all 21 items on each
grade. The spare cells' outputs are on no net; the check counts them
apart (515 pins on ``vrd_1200`` and 502 on ``vrd``) and finds every loaded
net annotated in each SPEF. The stand-alone SDCs match the project's
constraints, read as sign-off reads them, within the figures of the table
below, in ps at SS, TT and FF.

=================  ===================================  ===================================
View               ``vrd_1200``, setup and hold         ``vrd``, setup and hold
=================  ===================================  ===================================
``vrd_func.sdc``   0.38/0.17, 0.22/0.37, 0.37/0.32      0.57/0.13, 0.58/0.74, 0.77/0.21
``vrd_shift.sdc``  0.16/0.12, 1.17/1.26, 1.35/1.25      0.62/0.49, 0.91/0.86, 0.75/0.44
=================  ===================================  ===================================

The ports' Liberty arcs were at most 0.54 ps looser and 9.27 ps tighter
than the netlist at SS on ``vrd_1200`` (``ring_in_data[7]`` setup,
``ring_out_ready`` hold), and at most 0.51 ps looser and 6.71 ps tighter on
``vrd`` (``ring_in_data[3]`` and ``ring_in_data[43]`` hold), within the
check's 1 ps and 15 ps. The chains of both grades have 722 or 723 flops,
and the shift bench of R37 checked 4,104 bits over 979 cycles of 10 ns on
each routed netlist with no mismatch.

The worst functional setup path of ``vrd`` at SS (+59.8 ps) and the
second worst of ``vrd_1200`` (+22.1 ps) run from a ``scan_in`` port to
the scan input of a ring-domain chain head. The kit's scan flop keeps a
setup check at SI with ``scan_en`` held at 0, and the path falls under
the bound of one core period between ``clk`` and ``ring_clk``, so an
integrator's own timing of the functional mode will show these paths
too; they carry the hold cells that the shift mode's hold at FF needs
(record of R37, section 4).

18. Release 1.7
===============

Release 1.7 is revision 3 of the block in both grades, laid out anew
from its RTL (plan, section 15), with the outline, pins, macros, grid and
port budgets of release 1.6 and the view files of the same names. At the
ports it differs from release 1.6 in four points.

* ``ID`` reads 0x56524403, and ``STATUS`` bit 18 holds the sticky error
  flag ``ERROR_SEEN`` (interface specification, sections 7.3 and 8).
* The core takes a configuration handover in the cycle in which a frame
  ends, so a tracker that offers its next bitmap early no longer keeps a
  configuration write out (interface specification, sections 5.1 and 8).
* A reset of both domains leaves the core on the defaults whenever the
  two inputs overlap as section 6 gives. At power-up it does so from any
  state of the flip-flops once ``ring_rst_n`` stays low until a
  ``ring_clk`` edge at least three ``clk`` cycles after the first rising
  edge of ``clk`` (interface specification, section 10).
* ``vrd_shift.sdc`` leaves ``scan_en`` free, with the scan data's budget
  of 40% of the shift period, so the top times it to the scan flops and
  to the clock gates' test enables (section 5).

Software that reads ``STATUS`` less often than once a frame should test
bit 18 rather than bit 16. Bit 16 holds the error flag of the last frame
only, while bit 18 stays 1 from the first error frame after the last read
of ``STATUS``. Each read of ``STATUS`` returns the flag and clears it, so a
driver should read ``STATUS`` from one place and pass the flag on, and a
debug read of ``STATUS`` (from a monitor or a register dump) takes the
flag from the driver. A write to ``STATUS`` changes nothing. A ring reset
clears the flag, and a core reset alone keeps it but drops an error frame
whose status had not yet reached the ring side. Software tells revision 3
from revision 2 by ``ID`` alone, and on revision 2 bit 18 reads 0.

Both grades' hand-offs were written by the closing run R41. The chains of
both grades have 722 or 723 flops, as the table below gives, with the data
at ``scan_out`` true where a chain is even and inverted where it is odd,
since every scan flop inverts. The shift bench of R41 checked all 16
chains of each routed netlist with no mismatch.

=====  ===============  =====  ===============
Chain  Both grades      Chain  Both grades
=====  ===============  =====  ===============
0      722, true        8      722, true
1      723, inverted    9      723, inverted
2      723, inverted    10     723, inverted
3      723, inverted    11     723, inverted
4      722, true        12     722, true
5      723, inverted    13     723, inverted
6      723, inverted    14     723, inverted
7      723, inverted    15     723, inverted
=====  ===============  =====  ===============

``make handoff-check`` passed all 21 items on ``vrd_1200`` and 18 of 21
on ``vrd`` in R42. The stand-alone SDCs match the project's constraints,
read as sign-off reads them, within the figures of the table below, in ps
at SS, TT and FF, against a tolerance of 2.0 ps.

=================  ===================================  ===================================
View               ``vrd_1200``, setup and hold         ``vrd``, setup and hold
=================  ===================================  ===================================
``vrd_func.sdc``   0.21/0.49, 0.48/1.64, 0.15/1.43      0.12/0.04, 0.06/0.05, 0.22/0.23
``vrd_shift.sdc``  0.87/0.97, 0.24/0.21, 0.01/0.39      **2.43/2.37**, 0.01/0.05, 0.00/0.08
=================  ===================================  ===================================

The ports' Liberty arcs were at most 0.12 ps looser and 9.60 ps tighter
than the netlist at SS on ``vrd_1200``, within the check's 1 ps and
15 ps. On ``vrd`` they were up to 2.58 ps looser at SS and 1.83 ps looser
at TT on the setup of ``ring_in_data``, over the 1 ps, and 0.84 ps looser
at FF. Where the shift constraints of ``vrd`` differ from the project's
by 2.43 ps, the top times the shift-mode ports of ``vrd`` up to 2.43 ps
optimistic at SS, and the ring inputs' setup arcs of its views up to
2.58 ps optimistic; both are far inside the ports' budgets, whose slacks
are 3.6 ns and more on the ring ports and 9.2 ns on the shift ports. The
causes were not found (README, open points).
