.. ===========================================================================
.. R32_spares_first.rst    First builds of both grades with spare groups
.. ===========================================================================

==========================================
R32 First builds with spares, both grades
==========================================

1. Runs
=======

Both grades were built with ``make -k GRADE=... THREADS=6 flow`` at placer
seed 1, side by side, in a work tree holding the flow of ``a6c619b``: the
spare groups and revision ties (``e1cf007``), the kept revision module
(``132386c``, ``b733986``), the global-route change of run R31
(``f98d88c``) and the tree stage of ``7e5139e``. That tree stage also ran
the layout tool's power recovery after hold repair on ``vrd_1200``; it
changed no cell there, since the worst setup of the stage stayed under the
target, and ``20725c4`` took it out again. ``vrd`` ran without it.

The thread count does not change the layout. Seed 1 of ``vrd`` built at 2
threads from a clean clone of ``6ec8c6c`` gave a netlist and DEFs of every
stage, from the floorplan to ``13_eco.def``, equal byte for byte to those
of the 8-thread release build of run R30. The margin builds at 2 threads
and the sign-off build at 8 are therefore draws of the same flow.

2. Spares
=========

The floorplan check passed on the tree stage and on the final block of
both grades. Its report on ``vrd``'s tree stage:

::

    PASS groups           38 groups of 14 cells
    PASS region west       6 groups, largest distance  23.4 um (limit 30 um)
    PASS region east       6 groups, largest distance  23.3 um (limit 30 um)
    PASS region strip     10 groups, largest distance  30.9 um (limit 40 um)
    PASS region control    7 groups, largest distance  26.4 um (limit 35 um)
    PASS region scorer     9 groups, largest distance  39.2 um (limit 45 um)
    PASS cap              540 spare cells (cap 600), 64.62 um2 (cap 80 um2)
    PASS halos            0 spare cells in a macro halo
    PASS trunk            0 spare cells within 3.0 um of the trunk, nearest 5.0 um
    PASS spare flops      76 spare flops for 38 groups
    PASS revision         8 ties, byte 0x02, 8 opposite ties

``vrd_1200`` has 39 groups (9 control, 8 scorer), 554 spare cells of
66.31 um2, and its nearest spare 5.5 um from the trunk. ``make
spare-check-fault`` on ``vrd``'s tree stage removed the 84 cells of the
east channel and moved bit 1's read logic onto bit 0's tie, and the check
failed as it must::

    FAIL region east       0 groups, largest distance  96.2 um (limit 30 um)
    FAIL revision         8 ties, byte 0x02, 8 opposite ties {bit 1: no read logic}

The first version of the fault script stopped on the ``dont_touch`` of
the cells it removes, and now clears it first. The first version of the
scan target counted the spare flops as missing from the chains, and the
first cell count stopped on the revision module of the netlist; both were
mended (``a6c619b``).

3. Results
==========

The table below sets the builds against the release builds of run R30.
R30's figures are sign-off's; those of R32 are the flow's own, extracted
at SS and FF, since sign-off was not run.

==============================  ==============  ==============  ==============  ==============
Figure                          vrd R32         vrd R30         vrd_1200 R32    vrd_1200 R30
==============================  ==============  ==============  ==============  ==============
Setup SS, every end (ps)        +68.0           +61.3           +20.0           +14.3
Setup SS, no scan input (ps)    +88.7           not kept        +27.3           not kept
Hold FF, every mode (ps)        +18.7           +17.6           +11.6           +13.9
Correlation p95 / bias (ps)     21.4 / +6.0     14.1 / +3.6     16.6 / +4.2     18.1 / +0.6
Worst GR optimism (ps)          +46.1           +33.2           +38.9           +33.0
Margin misses                   0               0               0               0
Placed cells                    54,121          53,895          55,247          55,572
Hold cells                      1,439           1,281           923             1,417
Spare cells                     540             0               554             0
Cell area (um2)                 8,229.1         8,281.3         8,455.1         8,479.5
Spare area (um2)                64.6            0               66.3            0
Insertion max / spread (ps)     292.4 / 20.5    335.4 / 35.6    293.4 / 22.6    340.0 / 33.1
Router violations               0               0               0               0
==============================  ==============  ==============  ==============  ==============

Both grades meet their cell area with the spares in it, ``vrd`` by
70.9 um2, so no area had to be recovered on this draw. The insertion
figures are the flow's at the tree stage, before the repairs, and not
sign-off's. The correlation of ``vrd`` missed both limits on this build,
where the release build of R30 met them. The spares and the global-route
change of R31 make a new draw, and R31 measured the same rise of the bias
on the seed-1 build of ``vrd`` (+3.6 to +5.0 ps).

After the last flow change (``43f6a5d``), ``vrd`` was built again at seed 1
and 8 threads in the work tree, to ``make equivalence-final``. Its worst
extracted setup read +68.0 ps again. The routed netlist was proved
against the RTL with the 540 spare cells taken off the register-paired
copy: 25,772 register points and 2,652 output points, every one proved.

4. Not checked
==============

Sign-off, power, IR drop, the hand-off views and their check, the capture
timing, the scan shift and the reset runs on the routed netlists were not
run, nor the routed-netlist proof of ``vrd_1200``. The equivalence proof of the scan-stitched netlist of ``vrd`` failed
with the script of release 1.5: the 76 spare flops had no partner in the
RTL (``registers: unpaired registers is [0, 76], not [0, 0]``).
