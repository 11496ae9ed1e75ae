.. ===========================================================================
.. R01_first_synthesis.rst    First synthesis, cell count and tiles per cycle
.. ===========================================================================

===========================================
R01 First synthesis and tiles per cycle
===========================================

1. Run
======

The first synthesis and placement of the whole block ran at 0.952 ns with
``TILES_PER_CYCLE`` = 4, on the working tree before the grower and
verifier were final (``make ci-flow flow``, 8 threads). It was repeated on
the committed RTL of ``90bc75a`` (``make final``, 8 threads).

2. Figures
==========

The counts of both runs are given in the table below.

==============================  =================  =================
Figure                          Working tree       ``90bc75a``
==============================  =================  =================
Synthesized cells               40,955             43,617
Registers                       11,219             11,396
Synthesized area with macros    28,873 um2         29,111 um2
Placed standard cells           45,502             about 45,500
Taps and end caps               5,890              5,890
Placed instances                51,402             51,464
Setup at SS, detailed placement +91.6 ps           met
==============================  =================  =================

The synthesizer's own report (``build/vrd/synth/reports/results.txt``)
reads::

    cells 43617
    registers 11396
    area 29111.207

3. Choice
=========

The scorer with its four tile scorers is the largest unit, at about 27,600
cells in a trial synthesis, and every other unit together adds about
16,000. At four tiles per cycle the block has about 51,500 placed
instances (45,500 standard cells), near the planned 50,000. Eight tiles per
cycle would double the scorer and the line-buffer width and land near
80,000 instances. ``TILES_PER_CYCLE`` therefore stays at 4.

The RTL does not build eight tiles per cycle: the coincidence unit would
need two groups per step across row boundaries. An assertion in
``vrd_scorer`` fails on the first clock at that setting. This is listed as
open in the README.
