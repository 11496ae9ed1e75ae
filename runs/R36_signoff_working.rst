.. ===========================================================================
.. R36_signoff_working.rst    Working sign-off runs of release 1.6
.. ===========================================================================

=============================================
R36 Working sign-off runs of release 1.6
=============================================

1. Runs
=======

``make signoff SIGNOFF_GRADES="vrd_1200 vrd"`` ran without ``--record``
from an empty build folder, at placer seed 1, twice: on ``8bf82f4`` at 4
threads, and after the fixes of section 2 on ``6303a1e`` at 8 threads.
Each builds both grades side by side, then runs every own check of ``make
signoff`` and ``signoff run signoff/GRADE.toml`` for each grade in turn.
They are working runs before the closing run: no record was written, and
neither is a release.

2. First run and its fixes
==========================

The first run stopped at ``vrd_1200``'s sign-off, which failed nine
checks, and was then ended. Each group's tie net had been named as its
tie cell (``spare_<region>_<index>_tie``), and a Verilog module holds nets
and instances in one name space: the sign-off command's reader refused
the routed netlist, so its rtl, structure, crossings, equivalence, power,
IR and gate-level checks could not run, its parasitics check found the 39
tie nets without parasitics, and the reset-X run of the routed netlist
warned on each and failed. The tie nets are now named
``spare_<region>_<index>_low`` (``509582e``), and the floorplan check
holds that no net is named as an instance; it fails on the first run's
``13_eco`` with 39 such nets, and its planted fault renames one tie net
back.

The hand-off check's SPEF test also failed on both runs: it counted an
output pin on no net at all, as the spare cells' open outputs are, as a
driver whose loads lack parasitics (515 pins on ``vrd_1200`` and 502 on
``vrd``). It now counts such pins apart and fails only on a driver with
loads and no parasitics, or on a line it cannot read (section 4).

3. Second run
=============

Every own check passed on both grades but the hand-off check's SPEF test
of section 2, which ``make handoff-check`` then passed on both grades
with the corrected check. ``signoff run`` passed 29 checks on each grade
and failed only ``record``, which compares a run's figures with the rows
that the last ``--record`` wrote (release 1.5, R30): the excepted
endpoints (282 against 266 on ``vrd_1200``, 286 against 274 on ``vrd``)
and, on ``vrd_1200``, the wire length (628,044 against 659,160 um) have
moved with the spares and the new estimate. A run with ``--record``
writes them anew.

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``vrd_1200`` R36    ``vrd_1200`` 1.5    ``vrd`` R36         ``vrd`` 1.5
                                                                R30                                     R30
==========================================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF (ps)                +21.8 / +120.9 /    +14.3 / +117.6 /    +59.8 / +199.5 /    +61.3 / +197.7 /
                                            +169.8              +159.7              +271.4              +261.0
Setup shift SS (ps)                         +4,803.4            +4,828.1            +4,799.2            +4,821.9
Hold func SS / TT / FF (ps)                 +40.8 / +24.0 /     +40.3 / +23.6 /     +47.5 / +30.4 /     +38.4 / +27.9 /
                                            +14.7               +13.9               +17.1               +17.6
Hold shift FF (ps)                          +10.5               --                  +16.4               --
Capture hold FF, all / core-ring /          +10.5 / +20.9 /     +13.9 / +22.0 /     +16.6 / +25.6 /     +17.6 / +19.7 /
ring-core (ps)                              +23.7               +19.7               +21.6               +22.2
Placed cells / hold cells                   55,231 / 917        55,572 / 1,417      54,124 / 1,442      53,895 / 1,281
Spare cells / area (um2)                    554 / 66.3          0                   540 / 64.6          0
Cell area (um2)                             8,469.4             8,479.5             8,246.1             8,281.3
Power (mW)                                  50.54               50.69               47.54 (missed)      47.62 (missed)
Spare cells' power at TT                    0.0545 uW           --                  0.0531 uW           --
IR drop                                     2.44%               2.37%               1.98%               2.15%
Clock insertion max / mean, skew (ps)       321.4 / 306.7,      340.0 / 322.6,      325.0 / 310.9,      335.4 / 320.7,
                                            23.6                33.1                24.5                35.6
SLVT share                                  3.2%                3.2%                3.1%                2.9%
Correlation p95 / bias (ps)                 15.4 / +1.7         18.1 / +0.6         17.1 / +2.2         14.1 / +3.6
Margin misses                               0                   0                   0                   0
Equivalence, register / output points       25,772 / 2,652      25,772 / 2,652      25,772 / 2,652      25,772 / 2,652
==========================================  ==================  ==================  ==================  ==================

The figures of R36 are the sign-off command's (``build/signoff/GRADE/
report.json``) for timing, area, power and IR drop, and the flow's own
reports for the rest. The spare cells are tied and unclocked: ``make
spare-power`` gives them leakage only, 0.004% of each block's leakage and
about one millionth of its power. ``vrd_1200``'s power fell by 0.15 mW
against release 1.5, with 500 fewer hold cells. ``vrd``'s setup of
+59.8 ps lies 1.3 ps above its sign-off target of +58.5 ps, at the scan
input of ``u_cdc.config_snapshot[9]``; its power stays missed.

4. The corrected SPEF test
==========================

``make handoff-check`` passed on both grades with the corrected test
(21 of 21): 140 and 138 drivers of one-pin nets and 515 and 502 output
pins on no net without parasitics, every loaded net annotated. Run on a
copy of ``vrd_1200``'s views whose SS SPEF lacks one net of two loads
(``handoff_check.py --handoff`` on the copy), it failed ``spef_SS`` with
``driver u_ring_node.entry_data_1[0]$_DFF_P_/QN has 2 loads and no
parasitics``, and with it the checks that time the views on that SPEF
(``spef_corners``, ``sdc_func_same``, ``sdc_func_slack``, ``ports_SS``).

5. Not checked
==============

No ``--record`` and no ``--release`` run was made; those belong to the
closing run. The first run's own checks after ``vrd_1200``'s sign-off did
not run. The build of the second run at seed 1 equals the trial builds of
R34 at seed 1 in every figure of the table that both have.
