.. ===========================================================================
.. runs.rst    Table of the runs of vrd
.. ===========================================================================

================
vrd run record
================

1. Runs
=======

Every run that decided something is listed in the table below, with its
record. Setup (WNS, TNS) is at SS and hold at FF, in ps, on the parasitics
of the last stage reached. Overflow counts global-route edges over the
adjusted capacity, and DRC the router's violations. Area is the cell area
without macros.

=====  ===========  ======================  =======  =====  ======  ========  =====  ===========  ===================================
Run    Commit       Stage reached           WNS      TNS    Hold    Overflow  DRC    Area (um2)   Record
=====  ===========  ======================  =======  =====  ======  ========  =====  ===========  ===================================
R01    work tree    detailed placement      +91.6    0      -45.4   not run   -      not kept     ``R01_first_synthesis.rst``
R02    ``90bc75a``  extraction              +61.1    0      +11.1   1         0      7,560        ``R02_first_route.rst``
R03    ``eed7ed5``  extraction              +75.1    0      +13.2   not kept  0      not kept     ``R03_rc_from_rules.rst``
R04    ``90bc75a``  sign-off, FAIL          +61.2    0      +1.9    1         0      7,560        ``R04_signoff_first.rst``
R05    ``2e84460``  extraction              +102.1   0      +14.9   0         0      7,811        ``R05_first_findings_closed.rst``
R06    ``2e84460``  sign-off, FAIL          +102.2   0      +14.9   0         0      7,811        ``R06_signoff_second.rst``
R07    ``c45cc8f``  sign-off, PASS          +52.4    0      +21.3   0         0      7,785        ``R07_signoff_third.rst``
R08    ``a3009a1``  sign-off, PASS          +52.4    0      +21.3   0         0      7,785        ``R08_signoff_clean.rst``
R09    ``fbdb1b7``  extraction, capture     +56.1    0      +18.8   0         0      not kept     ``R09_capture_repeat.rst``
R10    ``2b693f6``  extraction              +53.7    0      +16.1   not kept  0      not kept     ``R10_estimates_before_tree.rst``
R11    work tree    extraction, 5 trials    +37.2    0      not     not kept  0      not kept     ``R11_repair_after_tree.rst``
                                            to                kept
                                            +56.5
R12    work tree    extraction, 5 builds    +39.5    0      not     not kept  0      not kept     ``R12_margins_and_limits.rst``
                                            to                kept
                                            +59.7
R13    ``d5f8730``  extraction              +58.6    0      +21.7   2         0      not kept     ``R13_margins_hold.rst``
R14    ``da14da3``  sign-off, PASS          +58.5    0      +20.4   2         0      8,946        ``R14_signoff_record.rst``
R15    ``851efc0``  sign-off, PASS          +58.5    0      +20.4   2         0      8,946        ``R15_signoff_clean.rst``
R16    ``a1d66da``  release, PASS           +58.5    0      +20.4   2         0      8,946        ``R16_release.rst``
R17    work tree    extraction, 5 trials    +32.8    0      not     not kept  0      7,802 to     ``R17_area_trials.rst``
                                            to              kept                     7,856
                                            +97.4
R18    ``2637ac1``  extraction, 4 builds    +14.5    0      +2.8    7 to 21   0      7,771 to     ``R18_margin_basis.rst``
                                            to              to                       7,785
                                            +103.1          +10.3
R19    ``a5c3a72``  release, PASS           +72.5    0      +17.6   12        0      7,846        ``R19_release_1_1.rst``
R20    work tree    ECO sign-off, FAIL      +71.3    0      +15.8   not kept  0      7,859        ``R20_eco_first.rst``
R21    ``e9ff6ab``  ECO release, PASS       +71.2    0      +17.6   not kept  0      7,859        ``R21_release_1_2.rst``
R22    ``ddcd9ff``  extraction, 24 builds   -1.0     -1.0   not     not kept  0      7,863 to     ``R22_margin_builds.rst``
       to                                   to       to     kept                     8,031
       ``2b3be67``                          +156.5   to 0
R23    ``3531faf``  sign-off, PASS          +86.3    0      +17.9   2         0      7,892        ``R23_release_1_3.rst``
R24    ``5c70e08``  release, PASS           +85.0    0      +18.1   2         0      7,944        ``R23_release_1_3.rst``
R25    ``0c5a20e``  extraction, 2 builds,   +17.3    0      not     13, 25    0      8,238 and    ``R25_speed_grade_placement.rst``
                    trials                  and             kept                     8,403
                                            +55.7
R26    ``687d7b5``  extraction, 16 builds   +3.9     0      +11.0   not kept  0      8,148 to     ``R26_margin_builds.rst``
       and                                  to              to                       8,491
       ``2a946c8``                          +134.8          +18.3
R27    ``ecda615``  sign-off, PASS (both    +15.5    0      +7.4    20, 17    0      8,301 and    ``R27_release_1_4.rst``
                    grades)                 and             and                      8,257
                                            +73.8           +17.4
R28    ``5f613a9``  extraction, 2 builds    +14.4    0      not     35, 266   0      not kept     ``R28_correlation_trace.rst``
       to           and 5 trials            and             kept
       ``7a0d150``                          +58.3
R29    ``85eae2f``  extraction, 16 builds   +3.7     0      +11.3   not kept  0      not kept     ``R29_margin_builds.rst``
                                            to              to
                                            +98.3           +18.2
R30    ``6ec8c6c``  release, PASS (both     +14.3    0      +13.9   266, 25   0      8,480 and    ``R30_release_1_5.rst``
                    grades)                 and             and                      8,281
                                            +61.3           +17.6
R31    ``629710d``  extraction, 4 builds    +14.4    0      not     25 to     0      not kept     ``R31_correlation_trace.rst``
       and          and 8 trials            to              kept    266
       ``f98d88c``                          +72.9
R32    ``a6c619b``  extraction, 2 builds    +20.0    0      +11.6   not kept  0      8,455 and    ``R32_spares_first.rst``
                    with spares             and             and                      8,229
                                            +68.0           +18.7
R33    ``467f508``  extraction, 16 builds   +2.2     0      +7.9    not kept  0      8,235 to     ``R33_margin_builds.rst``
                                            to              to                       8,480
                                            +83.3           +18.2
R34    ``467f508``  extraction, 4 trial     +4.8     0      +11.1   15 to 21  0      8,246 to     ``R34_ruled_estimate.rst``
       and          builds                  to              to                       8,482
       ``3e09663``                          +73.2           +17.2
R35    ``18324e5``  extraction, 16 builds   +1.7     0      +10.2   5 to 22   0      8,220 to     ``R35_margin_builds.rst``
                                            to              to                       8,501
                                            +83.6           +18.2
R36    ``6303a1e``  sign-off without        +21.8    0      +10.5   not kept  0      8,469 and    ``R36_signoff_working.rst``
                    record, FAIL (record    and             and                      8,246
                    only, both grades)      +59.8           +16.4
R37    ``8f4362f``  release, PASS (both     +21.8    0      +10.5   25, 25    0      8,469 and    ``R37_release_1_6.rst``
       and          grades)                 and             and                      8,246
       ``794b0a4``                          +59.8           +16.4
R38    ``ec0b5d0``  metal ECO sign-off,     +20.7    0      +10.7   -         0      8,469 and    ``R38_metal_eco_working.rst``
                    FAIL (revision 3:       and             and                      8,246
                    electrical, goals,      +61.0           +16.4
                    record)
R39    ``8f06e3c``  sign-off without        +1.8     0      +14.5   33, 8     0      8,479 and    ``R39_release_1_7_working.rst``
                    record, FAIL (sdc,      and             and                      8,206
                    record, both grades)    +81.2           +11.7
R40    ``7bf016c``  extraction, tree        +12.0    0      +10.0   28, 28    0      not kept     ``R40_clock_clusters.rst``
                    trials, 2 trial builds  and             and
                                            +41.1           +17.7
R41    ``103c264``  sign-off, stopped       not      -      not     not kept  0      not kept     ``R41_closing_stopped.rst``
                    (lock, crossings on     kept            kept
                    ``vrd_1200``)
R42    ``0500f8c``  release, PASS (both     +10.5    0      +11.8   34, 8     0      8,438 and    ``R42_release_1_7.rst``
       and          grades)                 and             and                      8,206
       ``3b21721``                          +81.2           +11.7
R43    ``49abbf7``  metal ECO, goals and    not      -      not     not kept  not    not kept     ``R43_metal_tool_rows.rst``
                    frozen only             run             run               kept
=====  ===========  ======================  =======  =====  ======  ========  =====  ===========  ===================================

Runs R20 and R21 are those of the functional ECO of release 1.2, whose
figures are those of the ECO block (``build/vrd_eco``) as the sign-off
command read them. Its overflow is not kept, since the ECO routes only the
changed nets incrementally. R21 also rebuilt release 1.1, with the figures
of R19.

R34 to R36 are the work of release 1.6 after its first builds with spares
(R32, R33): the estimate of ruled nets and its trials, the margin builds of
the final flow, and a working sign-off run without ``--record``. R37 signs
both grades off: the closing run on ``8f4362f`` and the release runs on its
record commit ``794b0a4``.

R38 is the first working run of release 1.7: both release 1.6 blocks
rebuilt and signed off against R37, and both revision 3 metal ECOs, whose
figures the row gives. The ECO routes only the touched nets, so no
overflow is kept.

R39 to R42 are the work of release 1.7 as laid out anew from its RTL:
the first working run, the trials of the tree's clusters with trial
builds of both grades at a cluster size of 64 (whose figures the row
gives, ``vrd_1200`` first), a first closing run that was stopped on two
failed checks, and the closing run.

R43 rebuilds both release 1.6 blocks and their revision 3 metal ECOs at
``49abbf7`` and runs only the sign-off groups ``frozen`` and ``goals``,
to try the two ``tool:`` rows of the metal ECO again.

R25 and R26 build both speed grades of release 1.4, and R27 signs both off. The figures of R25
and R26 span both grades, whose periods differ (0.833 and 0.952 ns). R28
and R29 do the same for release 1.5, and R30 signs both off. The setup of R28 is that of the
seed-1 builds of its last trial.

R22 holds the builds of revision 2 that led to the flow of release 1.3.
R23 was a first closing run, whose power missed its target and whose
release run the machine's memory stopped. R24 is the release run of 1.3.
Both are recorded in ``R23_release_1_3.rst``.

2. Stage margins
================

The setup margin of each stage, from synthesis to global route, and the
hold margin of global route are derived in the plan (sections 9.4, 9.5
and 12.5), since release 1.5 from the builds of R29 for each grade, and
stand in ``flow/grades/GRADE.tcl``. Release 1.0
took its margins from builds R10 and R13. ``make correlation`` tests every stage against it
on the final block's extraction, and writes the figures to
``build/GRADE/reports/margins.rst``. The figures of the closing run are
given in its record.

3. RTL freeze
=============

The RTL is frozen as it stands since ``3612663``, with
``TILES_PER_CYCLE`` = 4, and the freeze is declared with the layout of
``c45cc8f``. Its synthesis gave 42,502 cells and 11,396 registers (42,492
in sign-off's count), and 54% starting utilization at 1.5:1 gives the
outline in the table below (sign-off run R07).

=============  ==================
Figure         Value
=============  ==================
Core           287.3 x 191.7 um
Core area      55,082 um2
Die            291.7 x 196.0 um
Die area       57,170 um2
=============  ==================

After the freeze, an RTL change needs a reason from a report, a review or
a failing test.
