.. ===========================================================================
.. integration.rst    Notes for integrating vrd into the encoder
.. ===========================================================================

=================================
Malahide-VRD integration notes
=================================

1. Block
========

``vrd`` is one flat hard block on the ASAP7 kit. It holds its ten SRAM
macros, its own power grid up to M9 and its clock trees. Signals use M1 to
M7, and M8 and M9 carry the grid, so the parent may route over the block
on M8 and above only where it keeps clear of the block's supply straps.
The hand-off views are written by ``make handoff`` into
``build/vrd/handoff/``, as listed in the table below.

===============  ======================================================
View             Contents
===============  ======================================================
GDS              merged layout with the kit cells and macros
LEF              abstract with pins, obstructions and supply pins
Liberty          timing model at SS, TT and FF, each from its own run
Netlist          routed netlist with scan chains
SPEF             extracted parasitics at SS, TT and FF
SDC              the func and shift sign-off constraints
===============  ======================================================

2. Pins and budgets
===================

The pin sides follow the neighbors of the block. The bitmap pins sit on
the north edge over the centre, next to the damage tracker. The descriptor
pins sit on the east edge within the south strip, toward the codec router.
The clock and core reset sit at the southwest corner next to the clock
generator, and the ring and test pins on the south edge.

The parent must meet the budgets in the table below, counted from the
mean arrival of the block's clock at its registers.

==================  ==============  ===============  ===========================================
Interface           Input delay     Output delay     Conditions at the pin
==================  ==============  ===============  ===========================================
Bitmap              380 ps          380 ps           driven by ``BUFx4_ASAP7_75t_R``, 5 fF load
Descriptors         475 ps          475 ps           driven by ``BUFx4_ASAP7_75t_R``, 10 fF load
Register ring       3.6 ns          3.6 ns           on ``ring_clk``, 5 fF load
Scan data           40% of period   40% of period    on ``clk`` in shift mode
==================  ==============  ===============  ===========================================

``rst_n`` and ``ring_rst_n`` are asynchronous. Each enters only a two-flop
synchronizer, and each reset must be held low for at least three cycles of
its domain's clock while that clock runs. ``test_mode`` must be static in
functional operation.

3. Clocks
=========

``clk`` runs at up to 1.05 GHz and ``ring_clk`` at up to 125 MHz, with no
phase relation. In test mode (``test_mode`` = 1) the ring domain is
clocked from ``clk``, and scan shift runs at 100 MHz on ``clk``. The core
clock's insertion delay inside the block is given by the runs record
together with its spread, so that the parent can balance the clock
generator's other loads to it.

4. Bring-up
===========

After both resets, the block loads the register defaults into the core
by itself and then raises ``bitmap_ready``. Software writes ``GEOMETRY``
for the desktop in use and, if needed, the detection registers. The first
frame after a geometry change restarts every tile's history, so video is
found again only after 20 to 35 frames of film content, depending on its
frame rate. Every frame returns a header and an end-of-list descriptor, so
the codec router can count lists without reading registers.

5. Test
=======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. Each chain inverts, because the kit's scan flop has an
inverted output only. With ``test_mode`` and ``scan_en`` high every flop
shifts on ``clk``, and the memories are held off. The chain lengths are in
``build/vrd/reports/scan_chains.tsv``.
