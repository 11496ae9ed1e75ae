.. ===========================================================================
.. plan.rst    Malahide-VRD specification, floorplan and clocking
.. ===========================================================================

=================================
Malahide-VRD design specification
=================================

1. Design
=========

Malahide-VRD (block ``vrd``) finds the screen regions of a remote desktop
that show film-rate video. After each frame the damage tracker sends a
dirty bitmap with one bit for each 64 x 64-pixel tile of a desktop of up to
7680 x 4320 pixels (120 x 68 tiles). The block keeps a 56-frame change
history for each tile, scores lags 1 to 16, keeps a tile as video only when
two of its eight neighbors share its cadence, grows rectangles from runs of
video tiles, verifies them against this frame's and the previous frame's
video map, and sends each passing rectangle to the codec router as a 48-bit
descriptor. Registers are reached over a daisy-chained ring on a 125 MHz
clock.

The block is one flat layout on the ASAP7 kit with ten SRAM macros, and
closes at 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C. What is seen at the
ports is specified in the interface specification. This document gives the
internal organisation, the sizes and budgets derived from the targets, the
floorplan and the clocking.

The targets of the block are given in the table below.

============================  ===================================================
Target                        Value
============================  ===================================================
Core clock                    1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C
Hold                          closed at FF as well
Uncertainty                   30 ps setup, 8 ps hold, on every clock
Ring clock                    125 MHz (8 ns), asynchronous to the core
Scan shift                    100 MHz (10 ns) on the core clock pin
Scan                          16 chains, balanced within 2% in flop count
Clock tree                    core insertion at most 350 ps, skew at most 80 ps
Bitmap budget                 380 ps input and output delay
Descriptor budget             475 ps input and output delay
Ring budget                   3.6 ns input and output delay
Classification                header within 2,200 cycles of the first beat
Descriptor list               end-of-list within 16,000 cycles of the first beat
Floorplan                     1.5:1 outline, 54% starting utilization
Vt mix                        SLVT at most 28% of instances
Static IR drop                at most 3% on each rail
Correlation                   95th percentile within 20 ps, mean bias under 5 ps
============================  ===================================================

2. Parameters and sizes
=======================

The design parameters are given in the table below.

=====================  =========  ===========================================================
Parameter              Value      Rule
=====================  =========  ===========================================================
``TILES_PER_CYCLE``    4          tiles scored per cycle, 4 or 8, set from the first synthesis
``RING_NODE``          1          node number on the register ring
``WRITEBACK_L``        11         advancing cycles from a bank read to its write-back
=====================  =========  ===========================================================

Two tiles per cycle is not offered, since scoring alone would take 4,080
cycles against the 2,200-cycle classification target. The first synthesis
at four tiles per cycle gave about 51,500 placed instances, near the
planned 50,000, so the parameter stays at 4. The RTL builds only that
setting: at eight tiles per cycle an assertion in ``vrd_scorer`` fails on
the first clock, because the coincidence unit does not yet take two groups
per step.

The history storage follows from the geometry. A full frame has 8,160
tiles, or 2,040 groups of four. Each tile needs 56 history bits and 8
cadence bits, 64 in all, so one 256-bit word holds one group. Group ``n``
lives in bank ``n mod 8`` at address ``n div 8``, so the eight 256 x 256
banks hold up to 2,048 groups. Consecutive groups fall in consecutive
banks, which alternate between the west (even) and east (odd) bank groups.

The write-back of group ``n`` lands ``L`` advancing cycles after its read.
At four tiles per cycle the bank written is ``(n + L) mod 8`` groups behind
the bank read, so ``L`` must not be a multiple of 8. At eight tiles per
cycle two groups are read each cycle (``2t`` and ``2t+1``, one on each
side), and ``L`` must not be a multiple of 4. ``L = 11`` satisfies both and
leaves the scorer eight pipeline stages between the read data and the
write-back.

The memories are given in the table below.

================  ====================  ======  ======================================
Instance          Macro                 Count   Contents
================  ====================  ======  ======================================
bitmap buffer     ``fakeram7_128x64``   1       one frame's bitmap, 128 beats
history banks     ``fakeram7_256x256``  8       histories and cadence states
video map         ``fakeram_256x64``    1       video bits, two frame halves
================  ====================  ======  ======================================

The macros have typical-only Liberty views, so every figure that depends on
their timing or power is an estimate.

3. Units
========

3.1 Data flow
-------------

Every unit is a module in a file of its own. The table below lists them in
data-flow order.

=====================  ==========  ===================================================================
Unit                   Domain      Function
=====================  ==========  ===================================================================
``vrd_bitmap_in``      clk         Accepts beats, writes the bitmap buffer, checks the beat count
``vrd_tile_reader``    clk         Reads buffer words and delivers one group of dirty bits per cycle
``vrd_bank_group``     clk         Four history banks of one side, with read select and write steering
``vrd_scorer``         clk         ``TILES_PER_CYCLE`` tile scorers, bank addressing and write-back
``vrd_tile_scorer``    clk         History update, lag scores, period, phase, candidate flag
``vrd_coincidence``    clk         Two row line buffers and the neighbor rule
``vrd_video_map``      clk         Packs video bits into words, owns the video map and its read port
``vrd_grower``         clk         Run extraction, the 32-entry rectangle table, overlap settling
``vrd_verifier``       clk         Counts video tiles of each rectangle in both halves, passes or drops
``vrd_desc_out``       clk         Descriptor queue and the registered output stage
``vrd_frame_ctrl``     clk         Frame state, frame number, restart rule, header and end-of-list
``vrd_ring_node``      ring_clk    Ring protocol and the register file
``vrd_cdc``            both        Configuration and status handshakes
=====================  ==========  ===================================================================

The wrappers ``vrd_sram_128x64``, ``vrd_sram_256x256``,
``vrd_sram_256x64``, ``vrd_clock_gate``, ``vrd_clock_mux`` and
``vrd_sync`` hold every macro, clock gate, clock mux and synchronizer.
Each SRAM wrapper gates its macro's clock with the access enable, and holds
the chip enable off while ``scan_en`` is high, so that shifting never
writes a memory.

3.2 Scoring pipeline
--------------------

The bitmap reader, the bank reads, the scorers and the write-back advance
together under one enable, ``advance``. It is high when the dirty bits of
the next group are available, or when every group of the frame has been
read and the pipeline is draining. A gap on the bitmap link therefore
stalls the whole pipeline, and the write-back distance holds in advancing
cycles. Read data that returns in a stalled cycle is held in a capture
register, because the macros drive unknown data in cycles without an
access.

The scorer pipeline is organised as the table below gives. A stage is one
clock cycle.

=======  ==============================================================
Stage    Work
=======  ==============================================================
R        bank address and chip enable, from the group counter
D        read data captured, restart mask applied, new history formed
S1-S3    40-bit AND and population count for 16 lags, change count
S4-S5    maximum score, period choice with tolerance
S6-S7    16-bit windows, phase minimum, cadence state, candidate flag
W        write-back of history and cadence state, candidate to the
         neighbor stage
=======  ==============================================================

3.3 Unit boundaries
-------------------

The core-domain signals between the units are listed in the table below.
All are registered at their source unless marked as a pulse decoded from
registers.

====================================  ==============  =============  =========================================
Signal                                From            To             Meaning
====================================  ==============  =============  =========================================
``cfg_*``                             vrd_cdc         all            configuration held by the core
``cfg_fresh``                         vrd_cdc         frame_ctrl     a handover was taken since the reset
``cfg_take_ok``                       frame_ctrl      vrd_cdc        a handover may be taken this cycle
``cfg_taken``                         vrd_cdc         frame_ctrl     pulse: a handover was taken
``link_open``                         frame_ctrl      bitmap_in      beats may be accepted
``beat_first``, ``beat_last``         bitmap_in       frame_ctrl     pulse: first beat, ``bitmap_last`` beat
``count_error``                       bitmap_in       frame_ctrl     the frame's beat count is wrong
``frame_restart``, ``frame_half``     frame_ctrl      datapath       restart rule and map half of the frame
``map_done``                          video_map       frame_ctrl     pulse: the frame's map is written
``grow_start``, ``grow_done``         frame_ctrl,     grower,        pulse: start and end of growth
                                      grower          frame_ctrl
``verify_start``, ``verify_done``     frame_ctrl,     verifier,      pulse: start and end of verification
                                      verifier        frame_ctrl
``dropped_runs``, ``rect_count``      grower,         frame_ctrl     figures for the end-of-list descriptor
                                      verifier
``map_rd_en``, ``map_rd_addr``        grower,         video_map      video map read, data in the next cycle
                                      verifier
``push_valid``, ``push_data``         frame_ctrl,     desc_out       descriptor into the queue
                                      verifier
``push_ready``, ``desc_idle``         desc_out        frame_ctrl,    queue has room; queue and output empty
                                                      verifier
====================================  ==============  =============  =========================================

The configuration changes only while no frame is in flight, so it serves as
the frame's configuration without a copy. ``vrd_frame_ctrl`` refuses a
handover in the cycle in which a first beat is accepted.

4. Cycle budget
===============

The budget below is for a full 120 x 68 frame at four tiles per cycle,
with ``bitmap_valid`` and ``desc_ready`` held high, counted from the first
beat.

The bitmap arrives at 64 tiles per cycle and is scored at four, so after
the first word the reader is never starved. The first group is read about
four cycles after the first beat and scored eight stages later. The 2,040
groups take 2,040 cycles. The last row is decided when the flush of the
line buffers has passed it, about 30 cycles later, and the last map word is
then written. The header therefore leaves about 2,090 cycles after the
first beat, within the 2,200-cycle target.

The worst case of growth and verification is bounded step by step in the
table below.

==============================  =====================================================  ============
Step                            Bound                                                  Cycles
==============================  =====================================================  ============
Runs                            at most ``ceil(COLS/2)`` per row: 60 x 68 = 4,080,     8,160
                                two cycles each
Row fetch                       at most 3 map words per row and 2 of latency, 68 rows  340
Overlap settling                at most 32 checks and 31 merges, two cycles each       126
Verification reads              both halves, at most ``k + 2`` words per row for       4,624
                                ``k`` rectangles in the row: 2 x 68 x 34
Verification set-up             about 6 cycles per rectangle, 32 rectangles            192
Descriptors                     header, 32 rectangles, end                             34
==============================  =====================================================  ============

The steps add up to 13,476 cycles after the header, so the end-of-list
leaves at most about 15,570 cycles after the first beat, within the
16,000-cycle target. The bound rests on the grower taking a run every two
cycles without a bubble and the verifier reading one word every cycle.
Vertical one-column stripes reach the run bound, and the testbench runs
that pattern.

5. Clocks, resets and modes
===========================

The block has two clocks, given in the table below.

=============  =========================  ==================================  ==================================
Clock          Period                     Source                              Loads
=============  =========================  ==================================  ==================================
``clk``        0.952 ns (func), 10 ns     pin at the southwest corner         core flops and all ten macros
               (shift)
``ring_clk``   8 ns                       pin on the south edge               ring node and register file
=============  =========================  ==================================  ==================================

The two modes are given in the table below.

========  ===========  =========  ===========================================
Mode      test_mode    scan_en    Timed
========  ===========  =========  ===========================================
func      0            0          clk at 0.952 ns, ring_clk at 8 ns
shift     1            1          clk at 10 ns, which also clocks the ring
                                  domain
========  ===========  =========  ===========================================

In test mode ``vrd_clock_mux`` gives the ring domain the core clock, so
every flop shifts on the core clock pin. Clock gates take ``scan_en`` on
their test enable. No flop has an asynchronous reset. Each domain's reset
input passes a two-flop ``vrd_sync`` whose output resets that domain
synchronously, so every flop has a scan equivalent.

The configuration crosses into the core by a four-phase handshake that
holds the whole configuration as one snapshot (interface specification,
section 8). The data is held stable from before the request rises until
the acknowledge has been seen, so only the request and the acknowledge
pass synchronizers. The request, acknowledge and snapshot flops are reset
only when both domains are in reset. The ring side learns of a core reset
from the core's request for a snapshot; the core side learns of a ring
reset from ``ring_rst_n``, synchronized on ``clk``, and from the ring
domain's own reset (section 15.2).

Both modes are timed with 5% on-chip variation, early and late, on cells
and nets, and 10% on the typical-only macros. The flow's constraints leave
``scan_en`` and ``test_mode`` free, so that shift paths through the clock
gates' test enables are timed and repaired for hold. The sign-off modes
hold them by case analysis.

6. Floorplan
============

The die is 1.5:1, wider than tall, at 54% starting utilization (cells,
taps and macros over the core). The macros take 23,408 um2: eight banks of
33.25 x 84 um, the bitmap buffer of 16.72 x 21.6 um and the video map of
16.72 x 42 um. The first estimate of about 7,000 um2 of cells gave a core
of about 290 x 194 um. The floorplan stage recomputes the outline from the
synthesized area of cells, macros and taps. For the frozen RTL this gives
a core of 287.3 x 191.7 um (55,082 um2) inside a die of 57,170 um2.

.. code-block:: text

                      north edge: bitmap pins over the centre
 +-------+------+-------+----------------------+-------+------+-------+
 | W1    |  CW  | W2    | bitmap buffer        | E2    |  CE  | E1    |
 | bank  |      | bank  | tile reader          | bank  |      | bank  |
 | (MY)  | bank | (R0)  | scorer array         | (MY)  | bank | (R0)  |
 +-------+ group+-------+ coincidence          +-------+ group+-------+
 | W1    | logic| W2    | grower, video map    | E2    | logic| E1    |
 | bank  |      | bank  | verifier             | bank  |      | bank  |
 | (MY)  |      | (R0)  |                      | (MY)  |      | (R0)  |
 +-------+------+-------+----------------------+-------+------+-------+
 | south strip: clock trunk, ring node, scan heads and tails,         |
 | descriptor output stage                                            |--> east pins
 +--------------------------------------------------------------------+
  clk (SW corner)        ring and scan pins on the south edge

The macros have every pin on one vertical face on M4. The four banks of
each side stand in two columns of two, flush with the north core edge,
with their pin faces turned toward a shared channel of about 24 um. The
channel holds that side's ``vrd_bank_group``, so the 2,100 wires of its
four banks stay inside it, and about 530 wires cross the inner bank on M6
to the centre. The centre holds the data path in flow order, from the
bitmap buffer at the north to the video map, grower and verifier at the
south. The south strip carries the clock trunk and the ring node. The
descriptor pins sit on the east edge within the strip.

Signals route on M1 to M7. M8 and M9 carry the power grid, with M5 straps
over each macro to its M4 supply pins, and the block is fed at its M9 pins.
The power check adds 3.0 mW to each bank's Liberty power and 1.0 mW to
each other macro's, so the straps and via stacks over the banks are sized
for about 6 mW a bank.

7. Clock tree
=============

The clock pin is far from the banks and the centre, so the tree has a
planned trunk. A buffered trunk with a non-default rule (double width and
spacing) on M6 and M7 runs from the southwest pin along the south strip to
a tap near the sink centroid. A conventional tree grows from that tap into
the centre and both channels. The budget is 350 ps of insertion at SS,
about 100 ps for the trunk and 240 ps below the tap, and 80 ps of skew.
The farthest sinks lie about 435 um from the pin, so clock buffers and
clock gates are LVT or SLVT. The macro clock pins are hung on the register
tree beside their own flops. The ring clock has a small local tree in the
south strip.

8. Test
=======

The block has full scan in 16 muxed-D chains balanced within 2% in flop
count. Flops are swapped for scan flops after the floorplan and stitched by
placement after global placement, with heads and tails on the south edge.
Once the clock tree is built, each chain keeps its flops, but its core
flops are put in order of their clock leaf, so that about 94% of the links
join two flops of one leaf net. Such a link meets hold by the flop's own
clock-to-output, and only the links between leaves and the ring-domain
head need hold cells.
The kit's scan flop has only an inverted output, so a chain with an odd
number of flops inverts (the 713-flop chains), and the shift simulation
allows for it. A chain that crosses between the core
tree and the ring branch of ``vrd_clock_mux`` passes a lockup latch.

Scan capture runs with ``test_mode`` = 1 and ``scan_en`` = 0, so one pulse
of ``clk`` clocks both sides of ``vrd_cdc``. Neither signed-off mode times
hold between the two domains in that state, since ``func`` treats them as
asynchronous and ``shift`` disables the functional paths. A capture-mode
timing check of the project's own (``clk`` at 10 ns, the crossings timed as
ordinary paths) is therefore run at SS and FF on the extracted parasitics.
The flow's hold repairs after the tree, at global route and in the ECO time
both test modes at FF beside the functional one: capture for the crossings,
and shift for the chain links of the ring domain, which the core clock
reaches through the clock mux only in test mode.

9. Timing correlation and margins
=================================

9.1 Stage slack
---------------

Every stage of the flow writes the setup slack of every endpoint at SS in
one format (``build/vrd/slack/STAGE.tsv``): synthesis, floorplan, global
placement, detailed placement, clock tree, global route and detailed
route, and the extracted final block. Register data pins, macro inputs and
output ports are endpoints. Stages before the tree time ideal clocks with
estimated wires, stages from the tree on the propagated tree, and the
final block the OpenRCX parasitics. Wire estimates use the per-layer RC of
the generated technology set-up, which comes from the kit's extraction
rules.

9.2 Estimates before the tree
-----------------------------

Ideal clocks see neither the skew and derates of the tree, nor the lead of
the macros' clocks, nor the hold buffers that repair adds once the tree is
built. Each is given to synthesis, floorplan and placement as an allowance
in ``flow/constraints/flow.sdc``, as measured on the trial tree of the
build of ``fbdb1b7`` (the R08 layout). The allowances are listed in the
table below.

=============================  =========  ===========================================================
Allowance                      Value      Measured on the trial tree
=============================  =========  ===========================================================
Register clock pins            +15 ps     mean loss of setup slack at the registers from ideal to
                                          propagated clocks, with derates and reconvergence (p95 30)
Macro clock pins               +80 ps     the macros' clocks arrive 46 to 54 ps before the register
                                          mean, plus the derates on their branches
Bank macros, hold buffers      +60 ps     hold buffers on the bank addresses, 70 to 100 ps where
                                          they were needed
Bitmap data input              +180 ps    hold buffers on ``bitmap_data`` to the bitmap buffer's
                                          write data, 250 to 290 ps at SS
Bitmap valid input             +130 ps    hold buffers on ``bitmap_valid`` to the bitmap buffer's
                                          enable, 132 ps at SS
=============================  =========  ===========================================================

The first three are setup uncertainty on the clock or on the macros' clock
pins, the last two input delays. Latency stays zero, so that synthesis does
not count the port budgets from the clock source. Scan-input paths exist
only from scan stitching on and have no allowance. Before the tree their
slack counts neither the clock arrival that the scan ports' budget starts
from nor the hold buffers that repair puts on them, so detailed placement
reads them 360 to 450 ps above extraction on the builds of release 1.6,
more than its margin. The margin test therefore reports them at detailed
placement and counts their misses from the tree stage on (section 9.6).
An allowance for them would change the constraints of every stage, and
so the layout of release 1.6, which a metal-only change must keep.

Five rules of the flow keep the later stages from undoing what the
earlier ones measured, and the block from cells it does not need.

- Slew is held to 120 ps. Long nets behind weak drivers had reached
  200 ps, where the wire estimates' errors moved a path by up to 60 ps
  against extraction. Without the limit the global-route error doubled in
  the build of run R17 (p95 41.0 ps against 26.7 ps).
- Each setup repair from detailed placement on changes only the cells of
  paths under its target. A repair that resized every cell for slack and
  area gave back, after the tree, up to 220 ps that placement had counted.
- The placer keeps none of the buffers of its own timing passes, which it
  puts in at a rough placement. Design repair on the spread placement
  needs about half as many.
- Hold cells (``HB1xp67`` to ``HB4xp67``) serve hold repair alone. Every
  other step, synthesis included, is barred from them.
- Where a short path and a long one end on the same pin, the hold cells
  go first on the input of the path with the most setup slack, where that
  input keeps its setup margin with the cells' delay at SS. The rest is
  left to the layout tool's hold repair.

9.3 Wire estimates
------------------

The per-layer RC of the estimates comes from the kit's extraction rules,
for a wire with a neighbour on every second track on each side and the
layers above and below half filled, and the signal wires' capacitance is
then scaled by 0.97. The routed layers of the block are 7 to 25% filled.
Unscaled, global route read the long M6 wires of the bank read paths
about 10% heavier than extraction, and its slack missed the correlation
by a mean bias of -8.5 ps on two placements. The factor was taken where
the mean error of the placements crossed zero (run R18, section 1). It is
a fit to this block's routing, and a block routed much more densely would
need it taken again. The assumption of a free track holds on average but
not on the long buses, which the router packs on adjacent tracks. Since
release 1.5 the long nets of the latest paths are given a rule that keeps
the next track free (section 12.7).

Since release 1.6 every estimate from the global routes times a ruled net
at the plain layer values. The layout tool's estimate credits a net that
carries a spacing rule with the free track beside it and takes about 14%
off its wire capacitance, and extraction does not give that back: over the
nets of 20 um of global route and more of the sixteen margin builds of run
R33, the ruled nets were estimated at 0.886 of their extracted
capacitance with the credit and at 1.032 without it, and the plain nets at
0.889 (``make ruled-cap``, run R34). The late paths carry most of the
ruled nets, so the credit made global route optimistic where it matters:
it set the mean bias of the correlation, +6.0 ps on the seed-1 build of
``vrd`` with spares (R32) and up to +8.3 ps on the margin builds (R33).

========  =======  =======  ===============  ============  ==========
Class     Layer    Nets     Route (um)       Extracted     Estimate /
                                             fF per um     extracted,
                                             of route      credited /
                                                           lifted
========  =======  =======  ===============  ============  ==========
ruled     all      31,144   2,666,957        0.0730        0.886 / 1.032
ruled     M3       1,913    119,300          0.0854        0.872 / 0.998
ruled     M4       2,458    150,083          0.0936        0.893 / 1.031
ruled     M5       1,217    84,950           0.0947        0.876 / 0.983
ruled     M6       2,516    174,252          0.0955        0.923 / 1.109
ruled     mixed    22,469   2,101,637        0.0677        0.882 / 1.028
plain     all      185,081  10,817,828       0.1067        0.889 / 0.889
========  =======  =======  ===============  ============  ==========

A net counts under the layer that holds half its global route or more
(``mixed`` otherwise; M2 and M7 hold under 600 ruled nets and are left
out of the table). The route length sums the nets' guides, one gcell wide,
so the capacitance per um is a measure of this table only. The basis is
one class: the spread by layer (0.98 to 1.11) and by build (1.021 to
1.048) is smaller than the credit.

The plain nets are a standing weakness of the estimate, beside the fitted
factor of 0.97 above. The global-route estimate gives them 0.889 of their
extracted capacitance over the builds of R33 (0.872 to 0.912 by build,
R34, section 2) and 0.878 over the sixteen margin builds of the final flow
(0.867 to 0.900 by build, R35, section 5), and 0.886 (``vrd``) and 0.871
(``vrd_1200``) on the release builds of release 1.6 (R37, section 8), so
every plain net is estimated about 12% light, while the ruled nets, timed
at the plain layer values, are now estimated 3 to 5% heavy (1.032 in R34,
1.045 in R35, 1.055 and 1.043 in R37). Nothing in
the flow corrects the plain nets: their lightness is absorbed only by the
stage margins of section 12.5, which the margin builds take anew, and it
is part of the correlation's mean bias. Raising the plain layers' values
was timed statically in R34 (estimates C and D, every net scaled by the
plain nets' lightness or forecast from the rules): on the two worst
builds of R33 it turned the bias to -2.8 to -6.3 ps, pessimistic, and was
not taken (R34, section 3). The factor of 0.97 is a fit, and the plain
nets' lightness a measure, of this block's routing; both are to be taken
again on any change of density or layer use.

Setting a rule makes the tool estimate the net again, and inside an
incremental route also route it again: putting the rules back inside the
update at the end of the repairs routed 1,676 nets again on ``vrd`` seed
6 (R34, first trial). The rules are therefore lifted before the repairs'
incremental route begins and put back after it ends, and each routed
stage is written with its rules before its slack is read with them
lifted. A ruled net that a repair touched is routed again by the update
without its rule and gets it back for the detailed router.

9.4 Setup margins
-----------------

Each stage's setup margin is the largest worst optimism of its slack over
the extracted slack of the same endpoint, taken over the 1,000 worst
extracted setup endpoints other than scan inputs in four builds, and
rounded up to 5 ps. The four builds run the flow with the placer's seeds 2
to 5. The sign-off build uses seed 1, so none of its layouts is among them,
and every stage's test on it can fail. Synthesis and the floorplan stage
time nearly the same netlist in all of them, but the extracted slack that
they are held against differs.

The margins of synthesis, the floorplan, global placement and the tree come
from the builds of run R18. Those of detailed placement and global route
were raised in run R22 to the builds of the flow of ``e6bc83a``, which
added the resizing repair at global route (section 9.7), where detailed
placement read up to +124.2 ps and global route up to +54.8 ps. The four
builds were then repeated once with the raised margins (``2b3be67``, run
R22, round 5), and every stage of all four stayed within its margin. The
flow that release 1.3 signs off (``5c70e08``) differs from that one only
in keeping each cell's threshold voltage in the resizing repair. Its four
builds (run R22, round 6) are the basis of the table below, which gives
the worst optimism of each in ps. Every stage stayed within its margin but
detailed placement in seed 5, which went over it by 5.0 ps at two
endpoints. That margin was not raised again. The repair behind detailed
placement changes no cell (below), so the margin is a test only.

==================  ======  ======  ======  ======  ======
Stage               Seed 2  Seed 3  Seed 4  Seed 5  Margin
==================  ======  ======  ======  ======  ======
Synthesis           +98     +151    +153    +73     205
Floorplan           +306    +281    +312    +326    460
Global placement    +105    +107    +103    +134    145
Detailed placement  +92     +87     +92     +130    125
Clock tree          +77     +74     +96     +51     115
Global route        +27     +45     +40     +38     55
==================  ======  ======  ======  ======  ======

The margins stand in the grade's file under ``flow/grades`` as
``setup_margin(STAGE)``, and those of release 1.5 are derived in section
12.5. Up to release 1.4 synthesis added its margin to the setup
uncertainty and the repairs took theirs as the slack to reach, so a
raised margin changed the next builds. Since release 1.5 the repairs take
targets of their own (``setup_target(STAGE)``, section 12.6), and the
margins are tested only. Up to release 1.3 the repairs after detailed
placement and after the tree changed a few cells at a time, and on
placement wires they changed none (run R22). Since release 1.4 they
resize cells over every endpoint under the target (section 12.3). Global
route repairs to the block's setup goal of 60 ps, the sign-off figure of
release 1.0 rounded up, plus the 60 ps of optimism that the stage may
keep. Floorplan and global placement repair no timing.
Synthesis times unbuffered nets by fan-out with ideal clocks, and the
floorplan stage times the netlist before placement with almost no wire,
which is why both lie so far from extraction.

9.5 Hold margins
----------------

The flow's hold slack was compared with sign-off's on the same extracted
block. On release 1.0 they agreed within 0.03 ps at the 95th percentile
in the functional mode at FF. Sign-off had read hold 8 to 10 ps worse
than the flow on the first routed block because the flow then timed only
the functional mode. Scan capture joined hold repair at once, and scan
shift joins it now (section 8). With both test modes timed, the flow's
extracted hold at FF reads no more than 0.11 ps better than sign-off's
over sign-off's 1,000 worst hold endpoints of a seed-2 build of the flow
of ``eabaa28`` (run R18, section 1), every mode and corner (``signoff run
--only slack``, worst hold +11.06 ps against the flow's +11.0 ps). The ECO therefore repairs with no hold
margin.

The hold margin of global route is taken as the setup margins are: the
largest worst optimism of its hold slack at FF, over every mode, against
the extracted hold slack of the routed block before the ECO, over its
1,000 worst hold endpoints in the four builds of run R18, rounded up to
5 ps. The tree stage takes the same margin. Its hold is repaired again at
global route, and the larger errors that it shows come from the setup
repair and the routes of that stage, not from its estimate. The figures
of R18 and of the four builds of the signed flow (run R22, round 6) are
given in the table below, in ps.

=========================  ======  ======  ======  ======  ======
Stage, hold                Seed 2  Seed 3  Seed 4  Seed 5  Margin
=========================  ======  ======  ======  ======  ======
Clock tree, R18            +45.2   +32.9   +29.2   +29.3   20
Global route, R18          +9.7    +10.1   +15.1   +4.8    20
Clock tree, R22 round 6    +31.8   +22.3   +39.4   +26.8   20
Global route, R22 round 6  +9.9    +8.7    +5.6    +5.9    20
=========================  ======  ======  ======  ======  ======

Scan inputs make up most of the 1,000 worst hold endpoints (886 and 936
in the two builds of ``eabaa28``), and all of the 20 worst. Paths into the
macros read up to 11.8 ps optimistic at global route over all 2,275 macro
inputs in those builds, within the margin, and their hold stayed far from
failing (+16.1 ps at the least). No class is given a margin of its own.

9.6 Tests
---------

Over the 1,000 worst extracted setup endpoints, scan inputs included, the
global-route estimate and the extraction must agree within 20 ps at the
95th percentile, with a mean bias under 5 ps. The margin test then takes
each stage in turn: for every one of the 1,000 worst extracted endpoints
other than scan inputs, and from the tree stage on for the scan inputs in
the same range of slack, the extracted slack must be at least the stage's
slack less the stage's written margin. The scan inputs' figures at
detailed placement are reported beside it and not counted. An endpoint that fails this
at the placement stage would be one that met its placement margin and
failed after extraction. The hold
test does the same for the global-route stage over the 1,000 worst hold
endpoints of the routed block before the ECO, every mode at FF, and
reports the tree stage beside it. The test reads the margins from the
settings and never derives them from the build under test, so it can fail
on a block that meets timing. ``make correlation`` runs both tests on the
final block's extraction (``build/vrd/reports/correlation.txt``), and
``make margin-test`` runs them on the tables at hand. ``make flow`` fails
when either test fails. The hand-off takes the margin table once the
margin test has passed, and ``make signoff`` goes on where only the
correlation missed its limits, and names that miss.

The correlation is a criterion of the sign-off build, which the release
run judges. On other placer seeds it has not held since release 1.4. Over
the five builds of the flow of release 1.3 it met its limits in all five
(p95 15.5 to 18.5 ps, bias +2.2 to +4.8 ps, run R22, round 6). Over the
sixteen margin builds of release 1.5 it met them in none (``vrd`` p95 18.3
to 28.3 ps and bias +2.3 to +7.5 ps, ``vrd_1200`` p95 22.2 to 31.6 ps, run
R29), and the two worst of those came to 20.3 and 19.7 ps at p95 with the
detours of section 12.7 removed, with the bias above 5 ps (run R31). The
miss stands in the open items.

9.7 Repair at global route
--------------------------

Global route repairs setup twice, both times to its margin plus the setup
goal. The first repair changes a few cells at a time, each timed, as in
release 1.1. A second repair then resizes cells, each within its
threshold voltage, wherever the first left an endpoint under the target.
It adds no cell. A placement of revision 2 with the sign-off seed left the
tile scorers' paths from the bank-group select ``side_q`` 300 ps short
after the tree. The first repair brought them only to -44 ps, and the
second met the target with 2,319 cells resized (run R22, round 6). Where the first
repair meets the target, the second changes nothing. Repairs with every
move met the target too, but then buffered on against a scan input port
that no move can mend, and added up to 2,500 cells.

10. Sign-off
============

The level is ``vrd``, configured in ``signoff/vrd.toml``, which includes
the locked ``signoff/vrd.limits.toml``. The mode names are ``func`` and
``shift``. The project's own scripts measure what the sign-off command does
not: utilization, insertion delay and skew, the Vt mix, scan balance and a
shift simulation, a four-state reset simulation, and correlation and
margins.

11. Functional ECO
==================

Release 1.2 brought the block to revision 2, which adds the neighbor
minimum (``NEIGHBOR_MIN``, bits 22:20 of ``SCORE``, interface
specification, section 4.3) and the ``ID`` value ``0x56524402``. The
change was made as a functional ECO on the routed, signed-off block of
release 1.1. The released layout was kept, and only the fan-in cones of
the registers whose next state changed were copied into it from a
synthesis of the patched RTL. The functional ECO is not the flow's timing
ECO stage (``13_eco``), which it leaves as it is.

Release 1.3 takes revision 2 into the RTL and builds it through the whole
flow, so main holds no patch. The stage stays for the next ECO on the
signed-off block, whose patches are placed in ``eco/``. While ``eco/``
holds none, every target below stops with a plain message. The stage last
ran for release 1.2 (commit ``3afc69f``), which builds from its own
commit.

The steps are run by the make targets in the table below, in the order
given. Each target first makes what it needs of the targets above it.

===========================  ==============================================================
Target                       Produces
===========================  ==============================================================
``make eco-source``          the patched copy of the RTL, model, testbench and design
                             description in ``build/eco/src``
``make eco-synth``           the netlist of the patched copy, ``build/vrd_eco/synth/vrd.v``
``make eco-patch``           the patch (``build/vrd_eco/eco/patch.tcl`` and
                             ``patch.json``) and its report ``reports/eco_cones.txt``
``make eco-layout``          one database, DEF, netlist and extraction a round
                             (``build/vrd_eco/eco_N``), and the met round as
                             ``build/vrd_eco/final`` with its GDS, its picture and
                             the pictures of the ECO's cells
``make eco-checks``          the reports of the project's own checks on the ECO block,
                             and the four-state reset simulation of the patched copy
``make eco-sim``             the testbench runs of the patched copy in the four-state
                             simulator (``build/eco/sim``)
``make eco-sim-verilator``   the same runs in Verilator
``make eco-fault-layout``    the ECO block with release 1.2's planted fault
                             ``old_decision_cone``
===========================  ==============================================================

11.1 Frozen start
-----------------

The start is the signed-off database of the release as the unchanged flow
rebuilds it (``build/vrd/final``). Its RTL, testbench, reference model and
scripts stay as released, and the patches never touch them. Its own
sign-off (``signoff/vrd.toml``) must keep passing on it, with its run
record unchanged. The ECO reads from the start its netlist,
its placed DEF, its database and its scan chain list
(``build/vrd/reports/scan_chains.tsv``). The cells and nets of the start
are called start cells and start nets below.

11.2 Patched copy and synthesis
-------------------------------

The changes stand in patches in ``eco/``. In release 1.2 the patch
``rtl.patch`` held the RTL of revision 2, ``model.patch`` the reference
model, ``tb.patch`` the testbench run of the neighbor minimum, and
``design.patch`` the design description, which it pointed at the copy.
``make eco-source`` copies ``rtl``, ``model``, ``tb`` and ``design.json``
to ``build/eco/src`` and applies the patches there in name order. The copy
is made again whenever a patch or a copied source changes.

``make eco-synth`` synthesizes the copy with the frozen synthesis script
and settings into ``build/vrd_eco/synth``. This netlist is the ECO
configuration's synthesized netlist (``files.synth``) and the source of
every copied cone.

11.3 Patch
----------

``make eco-patch`` runs ``flow/scripts/eco_cones.py`` on the netlist of
the start and the netlist of the patched copy. Both are simulated over
8,192 random patterns. Registers, latches, clock gates, macro pins and
ports are free variables, named alike in both netlists, so every net of
either netlist has a value over the same inputs.

In release 1.2 the RTL changed in ``vrd_ring_node``, ``vrd_cdc`` and
``vrd_coincidence``, and in the wiring of ``vrd``, which holds no register
of its own. Only the registers of the three units could therefore take a
new next state, and the script names these units. A register of these units whose next state differs in
simulation has changed. One whose next state agrees on every pattern is
proved unchanged by the SMT solver (z3), or else counted as changed. An
undecided pair also counts as changed, which only makes the patch larger.
A register that exists only in the new netlist is a new flop. The
registers of the other units have the same RTL, and are compared in
simulation only. The equivalence of the routed ECO netlist to the patched
RTL proves them later.

The fan-in cone of each changed register is copied from the new netlist.
A cone ends at registers and at nets of the frozen block with the same
simulated value, where that value is not rare. A rare value takes one of
the two values in fewer than 24 patterns, and cannot be told from a
constant or from another rare function. Among equal frozen nets, the one
whose driver is placed nearest the register is taken. Every cut is then
proved equal by the solver. A refuted or undecided cut is barred, and the
cones are drawn again until every cut holds. The frozen gates that only
the old next states read are removed.

Each new flop becomes the scan flop of the flow's scan-swap table
(``scan_swap`` in ``flow/settings.tcl``). It is placed beside the frozen
flop on the same clock net whose name has the longest start in common
with its own, which is called its neighbour below. The report
``reports/eco_cones.txt`` of the ECO build counts the changed, new and
rewired registers, the copied cells, the cuts and the removed cells. It
lists the changed registers, the new flops with their neighbours, the
copied cells by master and the removed cells.

11.4 Layout rounds
------------------

``make eco-layout`` runs ``flow/scripts/eco_round.tcl`` in rounds 0 to 4.
Round 0 starts from the frozen database, and every later round from the
database of the round before.

Round 0 records the start cells and nets, removes the fillers and applies
the patch. Copied gates are placed at the register whose cone holds them,
or at the neighbour of a new flop. New flops are placed at their
neighbour, on its clock leaf and its scan enable. Each new flop is
linked into its neighbour's scan chain after it, and the chain list of
the ECO build is rewritten to match. Every start cell, and every start net
whose pins the patch did not change, is kept out of repair (dont-touch),
and the start cells are locked during legalization. Clock nets are always
kept. The round then repairs design rules, repairs setup to the flow's
60 ps goal and hold to the 20 ps global-route margin, and legalizes. The
wires of every net whose pins changed, or that reaches a new or moved
cell, are destroyed and those nets are routed incrementally. The fillers
are then placed again.

Each round is extracted with OpenRCX, as the flow's final block is. The
next round reads that extraction. Where the worst setup at SS and FF is
at least the 60 ps goal and the worst hold at least 0 over every scene,
the targets are met and the round changes nothing. Otherwise it repairs
setup and hold on the extraction in the same way, and routes the changed
nets again. Round 4
only reads the extraction of round 3, and fails the build when the
targets are still missed. The round whose extraction met the targets
becomes ``build/vrd_eco/final``. Its GDS and picture are made from it, and
two pictures mark the ECO's cells against the start cells, on the whole
block and on the region of the ring node, the crossing and the
coincidence unit.

11.5 Checks and testbench
-------------------------

``make eco-checks`` runs the project's own checks in the ECO build by the
frozen block's rules. These are the routed targets, the capture-mode
timing, the worst paths, the equivalence of the routed ECO netlist to the
patched RTL, the hand-off views and their check, and the scan shift with
the rewritten chain list. The final views are taken as they stand, so no
check remakes the layout. The hand-off takes the frozen block's margin
table, because the ECO repeats no correlation. The correlation and margin
tests are therefore not run on the ECO block, and neither are the
floorplan targets and the scan balance (``make check``). The target also
runs the four-state reset simulation of the patched copy.

``make eco-sim`` and ``make eco-sim-verilator`` run the testbench runs of
the patched copy. In release 1.2 these were the twelve runs of release 1.1
and ``test=neighbor_min``, whose checks release 1.3 moved into the twelve
(Malahide-VRD verification plan, section 4).

11.6 Sign-off configuration
---------------------------

The ECO of release 1.2 was signed off by ``signoff/vrd_eco.toml`` (commit
``3afc69f``), and a later ECO writes a configuration of its own on that
pattern. It included the locked limits unchanged, and took the patched
copy's design description, bench and macro models, and the ECO build's
synthesized netlist, DEF and GDS. The testbench holds twelve runs at most,
and the twelve of release 1.1 stayed. The run of the neighbor minimum was
therefore an extra bench of the same top, which counts for mutants and
coverage in every run but a release.

Its ``[frozen]`` table named the start (``build/vrd/final/vrd.def``) and
what the ECO must keep of it: the ports, pins, pin order, outline,
placement and clock tree, and the layers M8, M9, V7 and V8. Its
``except`` list held the removed frozen cells, with its reason. The
goals required that no start cell was moved or resized, and bounded the
added cells to twice the copied cones. They also held the functional
setup at SS to the sign-off figure of release 1.0, the bench's cycle
figures to those of release 1.1 exactly, and bounded the placed cells and
the power.

The planted fault ``old_decision_cone`` is built by
``make eco-fault-layout``. It leaves the old cone of the first decision
bit of the neighbor rule (``u_coincidence.decision_video[0]``) in place,
so that this bit keeps the minimum of revision 1, and the equivalence
had to catch it. Like the other planted faults, it is planted by the
sign-off command in a copy of the project, and only at a release.

In release 1.2, ``make signoff`` ran the sign-off of the frozen block,
then ``make eco-checks`` and ``make eco-sim``, and then the sign-off
command on ``signoff/vrd_eco.toml``. Since release 1.3 it signs off
``signoff/vrd.toml`` alone, and an ECO's configuration is run on the ECO
build by the sign-off command after ``make eco-checks``.

11.7 Limits
-----------

The ECO adds no clock-tree cell and repairs no tree, because the frozen
clock tree admits only the added sinks. It never resizes or moves a start
cell. A frozen driver that gains load from a copied cone is buffered on
the new net instead. It never touches M8 and M9, which carry the power
grid. The patch script stops where a clock-gate enable, a macro input or
an output port that no changed register drives would change, and where a
frozen register is missing from the new netlist, because such a change
needs more than the cones of registers. The figures of the ECO of
release 1.2 are given in its run record.

12. Speed grade 1.2 GHz
=======================

The block is also closed for a 1.2 GHz core clock, as the speed grade
``vrd_1200``, from the same revision 2 RTL, in the same frozen outline
with the same macros, pins, ring and scan clocks. The 1.05 GHz grade
``vrd`` stays and is built from the same RTL. Port budgets stay in
nanoseconds, since the tracker and the router do not get faster with the
part.

12.1 Period and budgets
-----------------------

Every port budget is given against the mean arrival of its clock at the
registers, as in section 9.2. The table below gives what each port class
leaves inside the block in the functional mode of each grade.

===============================  =====================  ===============  ===============
Port class                       External delay         Inside, 0.952    Inside, 0.833
===============================  =====================  ===============  ===============
Bitmap link (``bitmap_*``)       380 ps                 572 ps           453 ps
Descriptor link (``desc_*``)     475 ps                 477 ps           358 ps
Scan data, functional mode       40% of the period      571 ps           500 ps
Scan data, shift mode            40% of 10 ns           6.0 ns           6.0 ns
Register ring                    3.6 ns of 8 ns         4.4 ns           4.4 ns
Core reset ``rst_n``             bounded to a period    952 ps           833 ps
Crossings ``clk``, ring          bounded to a period    952 ps           833 ps
===============================  =====================  ===============  ===============

The setup uncertainty of 30 ps and hold uncertainty of 8 ps stay. The
scan ports lose 71 ps in the functional mode, because their budget is a
share of the period (333 ps at 0.833 ns). The cycle budgets of section 4
stay in cycles, so 2,200 and 16,000 cycles are 1.83 us and 13.3 us at the
faster clock.

12.2 RTL changes
----------------

Both grades take one RTL. One change was made on placed timing. A second was made and taken out
again, and a third was left out because placed timing did not call for it.

1. Read selects. In release 1.3 the worst paths after detailed placement
   started at the read select of a bank group (``rd_bank_q``) or of the
   scorer (``side_q``), whose decoded net ran through a chain of up to 17
   repeaters across the read bus to the mux cells of every lane (-231 ps
   at 0.952 ns after detailed placement, run R25). Each select now has one
   copy per byte lane, 32 in each bank group and 32 in the scorer, and each
   copy drives only its own lane's mux cells. Synthesis keeps the copies
   apart, since registers are kept by name. After the change the worst
   functional endpoint after detailed placement is +114.2 ps at 0.952 ns and
   +26.6 ps at 0.833 ns (run R25).
2. Port reset gating. ``desc_valid`` and ``bitmap_ready`` go quiet at the
   edge at which the core sees its synchronized reset, one cycle before
   their registers are cleared. Both are gated by the one flop
   ``u_core_reset_sync.q``, which lies between two pins 300 um apart. A
   copy of that stage for each port, fed from the first stage, was built
   and met the faster clock with room (``desc_valid`` +55.5 ps,
   ``bitmap_ready`` +81.7 ps after extraction, run R25), but sign-off's
   crossing check requires the first stage of a synchronizer to feed one
   flop alone, and failed it. The copies were taken out again. The one
   flop is placed by the timing-driven placer among its loads, and both
   ports are reported at every stage and at sign-off. They meet the faster
   clock on every build of the grade (section 12.5).
3. Bitmap write path. The buffer is single-port and the reader takes the
   port on the edge after an accepted beat, so a registered write would have
   to stay pending through every read edge. The write data and the
   buffer's clock-gate enable met the faster clock after extraction on the
   first build, so the path is unchanged.

The grower's merge loop stays a two-cycle recurrence with the whole table
compared in one cycle, because the run bound of section 4 rests on it.
Its worst slack at each stage is given in the run records.

12.3 Flow
---------

Both grades run the same scripts and settings. The build variable
``GRADE`` selects the grade, and each grade builds in its own folder
(``build/vrd``, ``build/vrd_1200``). The constraints take the grade's
period from the build (``flow/constraints/vrd_timing.sdc``), and the
sign-off configuration of the faster grade names
``flow/constraints/func_1200.sdc``. Each grade's stage margins and setup
goal stand in its own file, ``flow/grades/vrd.tcl`` or
``flow/grades/vrd_1200.tcl``, with its repair targets.

The setup repairs after detailed placement and after the tree now resize
cells, each within its threshold voltage, over every endpoint under the
stage's target. The earlier repair changed a few cells at a time and went
by the worst endpoint. Where that endpoint could not be mended a cell at a
time it changed nothing: in release 1.3 the select chain, after the select
copies the clock-gate enables, which the placer times against the tree to
come. Each stage writes the cells that every repair resized and added to
``reports/STAGE.repairs.txt``.

The enables of the integrated clock gates are endpoints of every stage's
slack table, so that the correlation and the margin test count them as
sign-off's gating checks do.

12.4 Power target
-----------------

The power target of the faster grade scales only the power that moves
with the clock. Of the 1.05 GHz grade's 46.5 mW target, 26.0 mW is the
fixed macro power of the limits and about 1.3 mW is leakage. The other
19.2 mW scales by 0.952/0.833 to 21.9 mW, and 3% is added for the larger
cells of the faster grade, which gives 50.7 mW.

12.5 Stage margins of both grades
---------------------------------

The margins of each grade rest on eight builds of the signed flow
(``85eae2f``, whose build inputs differ from the release's only in the
margins), with placer seeds 2 to 9,
at 2 threads, one work tree each (run R29). Seeds 2 to 5 were built first.
Since no build reads a margin (section 12.6), building them again would
have repeated them exactly, so the second round took seeds 6 to 9. Each
build's worst optimism per stage is taken as the margin test takes it,
over the 1,000 worst extracted setup endpoints other than scan inputs,
clock-gate enables included, and at global route over the routed block's
1,000 worst hold endpoints in every mode at FF.

The largest of a few builds is no bound for the next few. In release 1.4
every repeat build of ``vrd`` went over a margin taken that way (run R26).
Each margin is therefore the one-sided normal tolerance bound of the
eight builds, the mean plus 3.188 standard deviations, which covers 95%
of further builds with 95% confidence. It is never below the largest
build, and it is rounded up to 5 ps (``flow/checks/margin_basis.py``). The
tables below give the worst optimism of each build in ps, first for
``vrd`` and then for ``vrd_1200``.

==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======
Stage               Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Seed 9  Mean  S.d.  Margin
==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======
Synthesis           +257    +220    +210    +217    +207    +215    +135    +122    +198  46    345
Floorplan           +379    +324    +332    +341    +327    +323    +260    +271    +319  38    445
Global placement    +206    +170    +198    +160    +180    +163    +126    +155    +170  25    250
Detailed placement  +189    +166    +207    +182    +173    +166    +172    +143    +175  19    240
Clock tree          +155    +142    +180    +148    +178    +142    +119    +58     +140  39    265
Global route        +35     +57     +52     +50     +35     +39     +41     +33     +43   9     75
Global route, hold  +5      +5      +5      +6      +8      +8      +5      +6      +6    1     15
==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======

==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======
Stage               Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8  Seed 9  Mean  S.d.  Margin
==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======
Synthesis           +103    +170    +137    +140    +168    +210    +154    +206    +161  36    275
Floorplan           +219    +290    +259    +259    +286    +319    +280    +316    +279  33    385
Global placement    +184    +143    +167    +128    +151    +130    +147    +160    +151  19    215
Detailed placement  +199    +202    +180    +163    +192    +196    +166    +167    +183  16    235
Clock tree          +118    +156    +179    +144    +188    +191    +150    +194    +165  28    255
Global route        +40     +52     +40     +34     +28     +39     +30     +35     +37   8     65
Global route, hold  +6      +5      +8      +4      +5      +5      +5      +6      +6    1     10
==================  ======  ======  ======  ======  ======  ======  ======  ======  ====  ====  ======

The clock-gate leads (section 12.6) took the enables out of the largest
optimisms after placement, but the margins before the tree stayed wide.
Synthesis times unbuffered nets, the floorplan stage has almost no wire,
and placement times long nets with the M2 and M3 average wire, so these
stages remain coarse predictors. Global route's margin of 75 ps on
``vrd`` lies above the 60 ps that its repair target allows for, so an
endpoint may end up to 15 ps below the goal of 60 ps. The sign-off
target of +58.5 ps is then held by the sign-off run itself, not by the
margin. The hold margins are the tree's as well. The tree's hold is
repaired again at global route, so it is reported but not tested.

Every build of ``vrd_1200`` met 0 ps after extraction, by +3.7 ps at the
least (seed 7). The correlation limits held on the seed-1 build of each
grade (section 12.7), and on none of the sixteen margin builds: p95 of
18.3 to 28.3 ps and bias of +2.3 to +7.5 ps on ``vrd``, and 22.2 to
31.6 ps and -2.5 to +2.9 ps on ``vrd_1200`` (run R29).

The spares of section 13 move the placement, so the margins were taken
again, by the same basis, from eight builds of each grade's flow with
spares (run R33). ``vrd`` now has 255, 480, 220, 215, 150 and 70 ps from
synthesis to global route and 20 ps of hold margin, and ``vrd_1200`` 195,
375, 220, 220, 180 and 85 ps and 15 ps. Global route's margin of
``vrd`` is now 10 ps above the 60 ps that its repair target allows for.
The correlation held on four of the eight ``vrd`` builds and six of the
eight ``vrd_1200`` builds, and every ``vrd_1200`` build met 0 ps after
extraction, by +2.2 ps at the least (seed 4).

Release 1.6 times the ruled nets at the plain values at global route
(section 9.3) and places the scorer's optional points (section 13.2), so
the margins were taken a third time from eight builds of each grade
(run R35, ``bcd3099`` to ``18324e5``). ``vrd`` now has 290, 495, 235,
220, 210 and 100 ps from synthesis to global route and 20 ps of hold
margin, and ``vrd_1200`` 170, 360, 240, 250, 225 and 70 ps and 15 ps.
Global route's margin of ``vrd`` rose from 70 to 100 ps: the bias fell
on every build, but seeds 4 and 7 read a worst optimism of +72.3 and
+65.0 ps at single endpoints, so an endpoint of a further build may end
up to 40 ps below the goal of 60 ps; the sign-off target of +58.5 ps is
held by the sign-off run. The correlation held on seven of the eight
``vrd`` builds (seed 6 read a p95 of 25.8 ps at a bias of +2.5 ps, run
R34, section 5) and on all eight ``vrd_1200`` builds, and every
``vrd_1200`` build met 0 ps after extraction, by +1.7 ps at the least
(seed 4).

12.6 Clock-gate enables and repair targets
------------------------------------------

The built tree reaches each integrated clock gate ahead of the registers
behind it, by the gate's delay and the buffer levels below it. Placement
timed the enables with an ideal clock, so its stage tables read them up
to 164 ps better than extraction. The layout tool's own repairs time
enables against a tree to come, but the slack that it reports does not,
so the tables and the repairs disagreed. Until the tree is built, each
gate's clock pin therefore takes a latency of its own, the mean lead of
its class on the seed-1 trees of both grades (run R28), as listed in the
table below. Both the repairs and the tables read it, and the tree stage
removes it before it builds the tree.

========================  =================  ===========================
Registers behind a gate   Lead (latency)     Measured, both grades
========================  =================  ===========================
Up to 64                  65 ps              33 to 97 ps, mean 65 to 70
65 to 300                 95 ps              90 to 126 ps, mean 97 to 98
More than 300             125 ps             120 to 132 ps, mean 126 to 128
========================  =================  ===========================

The repairs take targets (``setup_target(STAGE)`` and
``hold_target(STAGE)``) that are set apart from the stage margins, so a
margin no longer moves the builds that test it. The targets are release
1.4's margins. Targets after detailed placement and after the tree of the
setup goal plus the stage's 95th-percentile optimism were tried (run R28,
130 and 95 ps for ``vrd``). The sizing repair after detailed placement
then resized nearly as many cells (7,936 against 8,099), since it takes
every endpoint under its target and most lay far under either, and power
fell by only 0.05 mW. The hold repair after the tree then spent the scan
paths' setup slack, and the functional paths ended 60 ps lower. What the
later stages need is therefore the slack of release 1.4's targets. Global
route keeps its target of the setup goal plus 60 ps, because it is the
last repair before routing and the routed ECO repairs only to 0 ps.

12.7 Late long nets
-------------------

The wire estimates take a neighbour on every second track (section 9.3).
The detailed router packs parallel nets on adjacent tracks, and the buses
from the lane muxes over the inner banks to the scorer, and within the
scorer, are parallel by nature. Nets of 40 um and more on M4 to M7 carried
up to 75% more capacitance after extraction than in the estimate, nearly
all of it coupling, and three quarters of the error of the 50 worst
endpoints lay on them (run R28).

At global route, after the first route, every signal net of 20 um or more
between its pins, with no rule of its own, whose driver lies on a path no
better than the 2,000th worst endpoint, gets a rule that triples the
spacing on M2 to M7, which keeps the next track free. The block is routed
again with the rule before the repairs. Nets that the repairs add or make
late get it before their routes are brought up to date at the end of the
repair. The rule spans M2 and M3 too, because with those left plain the
global router took the ruled nets there with detours, where the detailed
router did not (run R28, trial T1). About 1,600 nets of ``vrd`` and 2,500
of ``vrd_1200`` get the rule. The thresholds come from the tables of run
R28 and were set once.

A ruled net takes two tracks of the global router. Over the inner bank
columns M6 is the only layer that crosses, since the macros block M1 to M4
and M5 and M7 run vertically. On some placements more late nets cross a
column than its M6 tracks can hold with the rule, and the router sent
them round the column. The incremental update at the end of the repair
then sent the nets beside them round as well, 1,076 nets across the
columns on seed 4 of ``vrd_1200`` (run R31). A ruled net whose route with
the rule is longer than 1.25 times its plain route plus 10 um therefore
loses the rule, and the block is routed once more before the repairs.
The nets that the repairs add or make late get the rule only where their
pins do not lie on both sides of a macro.

13. Spare cells and metal revision
==================================

A later change to the block after tape-out is made in metal only. The
base layers therefore hold spare cell groups and a revision byte whose
bits a metal change can set. Neither changes the function, the outline,
the macros, the pins or the budgets.

13.1 Spare groups
-----------------

Each group holds the cells of the table below, in the threshold voltage of
the surrounding logic (RVT). One or two groups build a typical fix: an
inverted or missing term, a changed compare, a mux select, a new status
flop or a hold delay. The xp33 sizes of the kit are barred from the block
for their drive, so the gates take the smallest sizes in use, and a group
comes to 1.69 um2 in two rows of 6.3 um of sites in all.

==================  =====  ==========================  =======================================
Cell                Count  Master                      Use in a fix
==================  =====  ==========================  =======================================
Scan flop           2      ``SDFHx1_ASAP7_75t_R``      new state bit (output QN only)
NAND2               2      ``NAND2xp5_ASAP7_75t_R``    two-input function with an inverter
NOR2                2      ``NOR2xp67_ASAP7_75t_R``    two-input function with an inverter
Inverter            2      ``INVxp67_ASAP7_75t_R``     polarity, a constant 1
AOI22               1      ``AOI22xp5_ASAP7_75t_R``    and-or terms, enables
OAI22               1      ``OAI22xp5_ASAP7_75t_R``    and-or terms, enables
AO22                1      ``AO22x1_ASAP7_75t_R``      2:1 multiplexer with one inverter
XOR2                1      ``XOR2xp5_ASAP7_75t_R``     compare, parity
Buffer              1      ``BUFx4_ASAP7_75t_R``       longer reconnect, hold delay
Tie-low             1      ``TIELOx1_ASAP7_75t_R``     ties the group's inputs
==================  =====  ==========================  =======================================

Every input of a group, the flops' clock, scan enable and scan input
included, is tied low by the group's own tie cell, and every output is
left open, so a group draws leakage only and no clock reaches it. The
cells are named ``spare_<region>_<index>_<function>`` and their tie net
``spare_<region>_<index>_low``, apart from the tie cell's name
``spare_<region>_<index>_tie``, since a Verilog module holds nets and
instances in one name space (a net named as its tie cell made the first
sign-off run's netlist unreadable, R36). Cells and tie nets are ``dont_touch``
from creation to the GDS, so no repair, resizing, buffering or re-tying
uses them. The tree builder stops on a ``dont_touch`` flop, so the tree
stage clears the attribute on the spare flops just before the tree is
built and sets it again before its repairs. The scan stitch skips every
spare by name, and the scan target counts the chained flops without them.
A spare flop used by a change joins the nearest chain of its own clock
domain by metal (a ring-domain flop joins the ring part of a chain,
behind its lockup latch), or is listed as unscanned. One group gives about
34 ps of hold delay at FF, so a hold fix at a macro input takes two.

13.2 Placement by region
------------------------

Groups are created after global placement and design repair, where the
logic is known, and are fixed before the scan stitch and detailed
placement, which legalizes the logic round them. A single 30 um grid does
not suit the floorplan, because the bank channels are 20 um wide and most
phases of such a grid fall on the banks' halos. The groups are therefore
laid out by region, each found from the floorplan: the macros with their
halos, the south strip, and the trunk's planned path from the clock pin
along the strip and north to the mean of the clock sinks. Each point is
searched for free sites within 15 um, and a group keeps 6 um from the
planned trunk, twice the 3 um that the check holds it to, because the tap
moves a little between global placement and the tree. A point without
room in reach is dropped and reported. On some draws the tap falls so
near the video map's halo that the centre point between them is dropped.

The table below gives each region's layout, with the counts and the
largest Manhattan distance from a site of the region to the nearest group
on the first builds with spares (run R32, placer seed 1). Centre points
are classed by the units whose cells are most numerous within 15 um. The
scorer array and the coincidence line buffers are wide data paths, where
no fix fits in spares, and they hold the critical paths of ``vrd_1200``,
so their points are kept in a checkerboard, every second one.

Since release 1.6 the other points of the checkerboard are optional. Once
the other groups are placed, each optional point is placed where a site
of its tile, on the check's own 1 um grid, would lie more than 40 um from
every group, 5 um inside the region's limit. On four of the sixteen
margin builds of R33 the same tile, the north-west corner of the centre
grid at (107, 180) um, was a scorer tile without its point and lay
50.4 um from every group, against the limit of 45 um, and the next
largest tile lay 39.2 um away; no tile changed its unit between
global placement and the tree on those builds (run R34). A tile whose unit
changed would be judged by the other unit's limit, 35 um for control.

===================  =====================================  ==============  ===========  =====
Region               Layout                                 Groups          Largest      Limit
                                                            vrd / vrd_1200  distance um  um
===================  =====================================  ==============  ===========  =====
West bank channel    line down the middle, 27.6 um apart    6 / 6           23.4         30
East bank channel    line down the middle, 27.6 um apart    6 / 6           23.3         30
South strip          row 9 um below the trunk, 28.7 um      10 / 10         30.9         40
                     apart
Centre, control      grid of 25.6 x 27.6 um, points on      7 / 9           26.4, 26.6   35
                     macros or halos dropped
Centre, scorer       the same grid, every second point      9 / 8           39.2         45
===================  =====================================  ==============  ===========  =====

Both grades come to 38 and 39 groups, 532 and 546 cells and 64.3 and
66.0 um2 of groups, and with the revision's eight opposite ties 540 and
554 spare cells of 64.6 and 66.3 um2, under the cap of 600 cells and
80 um2 (run R32). The strip's limit is wider, since its row lies 9 um
below the trunk and the strip's upper edge 13 um above it.

13.3 Metal revision
-------------------

The revision byte of ``ID`` (bits 7 to 0, 0x02) comes from the module
``vrd_revision``, instance ``u_ring_node.u_revision``. Synthesis keeps it
with its ports and a ``dont_touch`` instance, so no constant crosses its
border, and gives each output bit a tie cell of its own (seven tie-low
and one tie-high). The floorplan names each bit's net ``revision_bit_N``
from the module of the netlist, sets the eight ties and their nets
``dont_touch`` before global placement, and adds beside each an opposite
tie, ``spare_revision_N_tiehi`` or ``_tielo``, with its output open. After
global placement each tie is fixed where the placer put it, next to the
ring node's read logic, with its opposite in the next sites of the same
row. A metal change sets a bit by moving the bit's loads from one tie to
the other. The bench and the reference model see the same ``ID`` as
before.

13.4 Checks
-----------

The floorplan check (``make spare-check``, ``flow/checks/spares.tcl``)
runs on the tree stage and on the final block. It holds each group to its
14 cells, masters, tie net and open outputs, every cell fixed and
``dont_touch``, the count and largest distance of each region against the
limits above, the cap, no spare in a macro halo or within 3 um of the
built trunk, the spare flops counted again after the tree (two a group,
``dont_touch``, clocked by their tie), and the revision: eight ties for
bits 0 to 7, each driving its own ``dont_touch`` net read by logic outside
the module, with its opposite tie within 2 um. ``make spare-check-fault``
removes the east channel's groups and moves bit 1's read logic onto bit
0's tie in a copy of the tree stage, and passes only when the check fails
on both.

On a block after a metal change the check also takes the list of used
spares. A listed spare need not be tied or open, but keeps every other
rule of its group, and fails where all its inputs are still on the tie
net, an input or its output is open, or a flop's clock stays on the tie.
A spare off the list that has left its tie still fails. Each bit of the
revision is read from the tie that drives its net, the module's own tie
or the opposite spare, and the two ties of a bit stay within 2 um with
one driving the net and the other open. The report lists each used spare
with its master, group, the register or logic it became and its output
net, counts them by group and master, and prints the revision byte, which
must equal the expected one where it is given. ``make eco-spare-check``
runs the check on the routed ECO block with the ECO's list of used spares
and the revision of its RTL. On the patched block of revision 3 on ``vrd``
it passes with 29 used spares in five groups and bit 0 on its opposite
tie, and reads 0x03.

The equivalence proof reads a copy of the netlist without the spare cells,
since they have no partner in the RTL. A cell comes off that copy only if
its name begins with ``spare_``, every input is held by a spare tie cell
and nothing reads its outputs. Any other ``spare_`` cell stops the proof.
The revision ties stay in and are proved with the ``ID`` read.

13.5 Area and power
-------------------

Cell area counts every placed cell but taps and fill, spares included.
``vrd`` came to 8,229.1 um2 with 64.6 um2 of spares and ``vrd_1200`` to
8,455.1 um2 with 66.3 um2 (run R32), under 8,300 and 8,700 um2, so no
area had to be recovered on these builds. Two attempts to recover area on
``vrd`` were measured on its tree stage: the repair's power recovery
lowered the flow's power estimate by 1% and added 9.5 um2, and the
repair's slack spending on sizing added 25 to 42 um2. Neither is taken.
Power binds ``vrd_1200`` (50.694 mW against 50.7 mW in release 1.5). The
same power recovery after its hold repair changed no cell, since the
worst setup of its tree stage stays under the target, and was taken out
again. The spares add leakage only: ``make spare-power`` gives 0.0531 uW
on ``vrd`` and 0.0545 uW on ``vrd_1200`` at TT, 0.004% of each block's
leakage, and release 1.6 signed off at 47.54 mW on ``vrd`` and
50.54 mW on ``vrd_1200`` with the spares (run R37, as in the working run
R36). On the sign-off draw ``vrd`` came to 8,246.1 um2 of cells with 64.6 um2 of
spares; its margin builds spread from 8,219.5 to 8,333.0 um2, over the
target on four of eight (run R35), which the README lists as a weakness.

14. Metal ECO
=============

A metal ECO changes the function of a signed-off block in metal only,
from its spare cells and revision ties, so that every base layer that was
taped out stays. This section gives the method, so that a later metal
change can follow it. The functional ECO of section 11 placed new cells
and serves a change that may take new base layers.

The method was made for revision 3, which adds the sticky error flag
``ERROR_SEEN`` in ``STATUS`` and the ``ID`` value ``0x56524403``
(interface specification, sections 7.3 and 8), on the blocks of release
1.6. It ran at commit ``49abbf7`` (run R38), with the patches of
``eco/revision3``, and left two slew misses on each grade. Revision 3 was
then taken into the RTL with the handover mends of section 15 and laid
out anew as release 1.7, so no metal ECO is pending, ``eco/`` holds no
patch at its top, and neither ``make signoff`` nor CI runs the stages of
this section. The base-layer digests of ``flow/base`` are those of
release 1.6.

The steps are run by the make targets of the table below, for each grade
(``GRADE=vrd`` or ``GRADE=vrd_1200``), in the order given. Each target
first makes what it needs of the targets above it.

===========================  ==============================================================
Target                       Produces
===========================  ==============================================================
``make base-digest``         the compare of the grade's block with its committed base-layer
                             digest (``flow/base/GRADE.digest``)
``make eco-source``          the patched copy of the RTL, model, testbench and design
                             description in ``build/eco/src``
``make eco-synth``           the netlist of the patched copy, ``build/GRADE_metal/synth``
``make eco-cones``           the changed registers and their cones (``eco/patch.json``,
                             report ``reports/eco_cones.txt``)
``make eco-map``             the cones synthesized onto the spare masters (``eco/mapped.v``)
``make eco-bind``            the metal patch (``eco/metal.json`` and ``metal.tcl``), the used
                             spares (``eco/used.txt``), the rewritten chain list and the report
                             ``reports/eco_spares.txt``
``make eco-patch``           the patch applied to the start (``eco_patched.odb``, ``.def``)
``make eco-route``           the touched nets routed and spliced into the patched DEF
                             (``eco_0.def``)
``make eco-layout``          the database, extraction, timing and target report of the
                             round, the final block in ``build/GRADE_metal/final`` with its
                             GDS and the pictures of the used spares
``make eco-checks``          the project's own checks on the revision 3 block
``make eco-spare-check``     the floorplan check of section 13.4 with the used spares and
                             the revision byte 0x03
``make eco-fault-layout``    the ECO with the planted fault ``tie_left_input``
===========================  ==============================================================

14.1 Start and base identity
----------------------------

The start of each grade is its block of release 1.6 as the unchanged flow
rebuilds it (``build/GRADE/final``). The sources of release 1.6 stay as
released, and the changes of revision 3 stand as patches in ``eco/``,
applied to a copy as in section 11.2. The record check of the sign-off
command compares summary figures and reads no placement, so each rebuild
is also compared with a base-layer digest of the grade before the ECO
starts. ``flow/checks/base_digest.py`` lists the die, every row and every
component with its master, placement status, place and orientation, fill
and taps included, in one canonical form and hashes it. The digests in
``flow/base`` were taken once from the closing build of run R37, whose
sign-off wrote the rows of release 1.6. The compare fails on any
difference and names the differing components by their bucket. ``make
base-digest-fault`` moves one logic cell by one site in a copy of the DEF
and passes only where the compare fails on that cell alone.

14.2 Cones
----------

``flow/scripts/eco_cones.py`` finds the changed registers and their fan-in
cones as in section 11.3, over the units ``u_ring_node`` and ``u_cdc``.
Before the comparison, each revision bit whose value differs in the new
RTL moves to its opposite tie (bit 0 to ``spare_revision_0_tiehi``), so
the comparison sees the new byte and the revision adds no cone. The start
netlist holds 540 or 554 spare cells that no synthesis of the patched copy
has. The cone script and the equivalence proof therefore share one spare
filter (``tools/spare_cells.py``). A spare that is fully tied and unread is
dropped, a spare that the patch record lists as used is kept, and any
other ``spare_`` cell stops the step. In the proof, a used spare flop takes
the name of its register, so that registers pair by name.

The ``STATUS`` read decode is true in about one random pattern in 65,000,
which the simulation cannot tell from a constant. A net whose signature
hides such a term is refuted by the solver as a cut. A net refuted twice
is never cut again, and its driver is copied instead. Revision 3 changes
six registers: four new flops (``u_cdc.cfg_taken_last``,
``u_cdc.error_unsent``, ``u_cdc.status_snapshot[46]`` and
``u_cdc.error_seen``) and bit 18 of both queue entries of the ring node.

14.3 Mapping and binding
------------------------

The copied cones are written as one module of assignments over their cut
nets and the new flops' outputs, and synthesized onto the masters of the
spare groups alone (NAND2, NOR2, INV, AOI22, OAI22, AO22, XOR2, BUF), every
other cell of the libraries barred. Each mapped gate is then bound to a
free spare of its master. Gates are first bound to the spare nearest the
mean place of their known neighbours, then moved and swapped among free
spares of their master while the wire length of the cones falls. Nets of
the core domain's cones count four times, since the core clock leaves
them a tenth of the ring clock's period. A bound spare leaves its group's
tie net pin by pin. The mapping uses every input of each gate, and the
script refuses a constant input, so no AND side stays on the tie-low net.
A branch of a start net longer than 20 um counts steeply, since its
start driver is sized for its own loads: a 57 um branch of an AOI211x1
broke the slew limit of 320 ps at SS (run R38). The spare gates are the
kit's weakest sizes, and the groups near the crossing hold two NAND2 and
two NOR2 each against eight to ten of each that the cones need, so long
nets of spare gates remain, and two pins of each grade were over the
limit in R38. Repeaters from spare buffers and a slew target in the round
judge are not made yet.

No start cell is removed, moved or resized. A start gate whose output
loses every load keeps its inputs and has its output opened, and the
report lists it.

Each new flop takes a spare flop, placed with the gates. The kit's scan
flop has only the output QN, and a register is known to the sign-off
command's proofs and crossing entries by its instance or its output net.
Each spare flop therefore holds the inverse of its register, and its QN
net, which carries the register's value, takes the register's name
(``u_cdc.status_snapshot[46]``, say): the cones are synthesized with the
flop's next state inverted and its output inverted back. With the value's
inverse on a net of the register's name, the proof against the RTL found
all six changed registers different (run R38). The flop joins a link
between two consecutive flops of its own domain in a scan chain, never at
a chain head or tail and never beside a synchronizer's stage. The link
whose flops share a clock leaf with a register of the new flop's clock,
nearest the spare, is preferred, and the new flop joins that leaf, so its
scan links need no hold cells of their own. Where the link's flops sit on
different leaves, the link's existing hold cells stay between the new flop
and the flop off its leaf. The flop's scan enable joins the ``scan_en``
net of the link's second flop, and the chain list is rewritten. Each
inserted flop inverts, so the chain's polarity after it changes, which the
scan-shift test reads from the list.

14.4 Routing by splice
----------------------

``flow/scripts/eco_metal.tcl`` applies the patch to the start database,
clears ``dont_touch`` on each spare and revision tie while its pins move
and sets it again, destroys the wires of every touched net and writes the
patched DEF, with the ``dont_touch`` marks beside it. A plain incremental
route also moves neighbouring nets and clock trunks, and the arrival of
the core trunk sets ``vrd``'s worst setup path. Only the touched nets are
therefore routed. ``flow/scripts/eco_hold_wires.py`` writes a scratch DEF
in which every other net is special wiring with its shapes,
``flow/scripts/eco_route.tcl`` routes the regular nets of that DEF alone,
and ``flow/scripts/eco_splice.py`` splices their wiring into the patched
DEF. The splice fails where a touched net stays unrouted or any other net,
special net or cell differs from the patched DEF. The router keeps a
touched clock net's non-default rule. It does not keep a held net's rule
spacing to new wires, which it treats only as fixed shapes.

14.5 Rounds and targets
-----------------------

The routed patch is read into a database with its ``dont_touch`` marks,
extracted with OpenRCX and timed at every corner and mode
(``extracted_timing.tcl``). ``flow/checks/eco_targets.py`` then holds the
round to the targets of revision 3: setup at SS of at least +58.5 ps on
``vrd`` and 0 on ``vrd_1200``, and hold of at least 0 in every mode at FF.
A round that meets them becomes the final block. Round 0 met them on both
grades, and no hold repair was needed (run R38).

Otherwise the next round (``flow/scripts/eco_hold.tcl``) takes every end
under the hold target in any mode at FF, the worst first, and puts the
nearest free spare buffer in front of it on a net of its own, where the
end's setup slack at SS can pay for the buffer (60 ps). The round's nets
are routed by splice, extracted and judged in the same way, for up to
four rounds, and the stage fails with the last round's misses where none
meets the targets. The spare buffers taken join the list of used spares.
A test of the rounds with the hold target raised on ``vrd_1200`` is
recorded in run R38. A spare buffer and its wires took 41 ps of setup at
SS on a scan input there, so an end whose setup slack is under 60 ps is
left and listed. Inverter pairs are not taken.

14.6 Checks and sign-off
------------------------

``make eco-checks`` runs the routed targets, the capture-mode timing, the
worst paths, the equivalence of the ECO netlist to the patched RTL with
the used spares, the hand-off views and their check, and the scan shift
with the rewritten chain list on the ECO build, and the four-state reset
simulation of the patched copy. ``make eco-spare-check`` runs the
floorplan check with the used spares and reads the revision byte from its
ties. The hand-off takes the margin table of the grade's release 1.6
block, since the ECO repeats no correlation.

``signoff/vrd_metal.toml`` and ``signoff/vrd_1200_metal.toml`` include the
locked limits of their names and take the patched copy's design
description, bench and macro models, the ECO build's synthesized netlist,
DEF and GDS. Their ``[frozen]`` table starts from the grade's release 1.6
DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``,
with the layers M8, M9, V7 and V8. Their goals hold the cells added,
removed, moved and resized at 0, the rerouted nets to the touched nets of
the patch record, the functional setup at SS, the bench's cycle figures
of release 1.6 exactly, and the power to 0.01 mW above release 1.6.

The planted fault ``tie_left_input`` (``make eco-fault-layout``) leaves the
first input of the first bound spare on its group's tie net, which the
equivalence must catch. ``moved_cell`` moves one logic cell of the start by
one site, which the base-layer compare must catch.

At commit ``49abbf7``, ``make signoff`` rebuilds both release 1.6 blocks,
compares their digests among their own checks, signs them off with
``signoff/vrd.toml`` and ``signoff/vrd_1200.toml``, then runs the metal
ECO of each grade with its own checks and signs off the revision 3
configurations. ``METAL_SIGNOFF_ARGS=--record`` writes the rows of the
revision 3 configurations alone, so that the rows of release 1.6 are read
and never renewed. The ``metal-signoff-grade`` target still runs one
grade's ECO, its checks and its sign-off, once ``eco/`` holds patches.

15. Release 1.7
===============

Release 1.7 is revision 3 of the block in both grades, laid out anew from
its RTL with the flow of release 1.6, spare groups and revision ties
included. Its RTL holds the sticky error flag of revision 3 (section 14)
and two mends of the configuration handover, and its shift mode times
``scan_en``.

15.1 Handover at a frame's end
------------------------------

The core may take a handover in the cycle in which a frame ends, as well
as in an idle cycle without a first beat (``cfg_take_ok`` of
``vrd_frame_ctrl``). The link is closed in that cycle, so no first beat
can be accepted in it, and the configuration is loaded at the edge that
opens the link. Before, a tracker that offered its next first beat early
had it accepted in the first cycle of the open link, which kept the take
out at every frame boundary, so the block could run the old configuration
for as long as such frames came. The status send of the take follows the
one of the frame end by one cycle, so the new-error record of revision 3
tells them apart as before.

15.2 Resets of both domains
---------------------------

Each side clears its half of the two handshakes only in a reset of both
domains, so that a handover open across a reset of one domain completes
(interface specification, section 10). Each side must therefore see the
other's reset, and a synchronized level of the other domain's reset is
not enough: a core reset of three ``clk`` cycles can fall between two
``ring_clk`` edges, and at power-up the core's reset can end before the
ring clock's first edge, while the ring domain's flops still hold their
power-up values.

The ring side takes the core's request for a snapshot (``config_need``)
as its sign of a core reset. A core reset raises it, only the core's next
take lowers it, and the core takes nothing while it sees the ring domain
in reset, so the request stands through every ring cycle of a ring reset
that overlaps the core reset or follows it before the take. The ring side
then clears its request and status acknowledge and loads the defaults
into the snapshot.

The core side sees the ring reset from the ring reset input, synchronized
on ``clk`` (``u_ring_reset_core_sync``), and from the ring domain's own
reset, synchronized as before. The input shows a ring reset from its first
``clk`` cycles, before ``ring_clk`` has run. Neither side clears its half
without ``clk`` edges in the ring reset, so at power-up ``ring_rst_n``
must stay low until a ``ring_clk`` edge at least three ``clk`` cycles
after the first rising edge of ``clk`` (interface specification,
section 10). At power-up the ring domain's
first edge acts on power-up values, since its reset synchronizer holds
them too, and it can raise a request with a snapshot of power-up values.
The ring reset acts from the second edge on and clears both, while the
core, which sees the input low, takes nothing until the ring reset has
ended. The core then takes the fresh snapshot of the register defaults.

No crossing is added apart from the new synchronizer, and the ring
domain's synchronizer of the core reset is removed, since the request for
a snapshot carries what it did.

15.3 Scan enable in the shift mode
----------------------------------

The shift mode's constraints hold ``test_mode`` at 1 and leave ``scan_en``
free, so sign-off times ``scan_en`` to the scan flops and to the clock
gates' test enables at the 10 ns shift period, setup at SS and hold at
FF, with the shift and capture paths of both domains as paths of ``clk``.
The flow's shift scene at FF reads the same constraints, so hold repair
covers those paths. The hand-off ``vrd_shift.sdc`` follows from them.

15.4 Layout
-----------

Both grades take the flow of release 1.6, with one change at the tree
stage. On the placement of release 1.7 the tree builder's leaf clusters
of ``vrd_1200`` stopped near 50 sinks, where release 1.6 had filled many
to 64, and the 27 extra buffers took 0.21 mW, which put the grade over
its 50.7 mW target (run R39). The tree of ``vrd_1200`` is therefore built
with a cluster size of 64, which gave 419 buffers and 50.41 mW on the
trial build. On ``vrd`` the same size made the tree later and cost 40 ps
of setup on the scan links whose budget counts from the mean arrival, so
``vrd`` keeps the builder's default (run R40).
