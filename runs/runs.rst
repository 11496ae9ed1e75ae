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

=====  ==========  ======================  =======  =====  ======  ========  =====  ===========  ===================================
Run    Commit      Stage reached           WNS      TNS    Hold    Overflow  DRC    Area (um2)   Record
=====  ==========  ======================  =======  =====  ======  ========  =====  ===========  ===================================
R01    work tree   detailed placement      +91.6    0      -45.4   not run   -      not kept     ``R01_first_synthesis.rst``
R02    ``90bc75a`` extraction              +61.1    0      +11.1   1         0      7,560        ``R02_first_route.rst``
R03    ``eed7ed5`` extraction              +75.1    0      +13.2   not kept  0      not kept     ``R03_rc_from_rules.rst``
R04    ``90bc75a`` sign-off, FAIL          +61.2    0      +1.9    1         0      7,560        ``R04_signoff_first.rst``
R05    ``2e84460`` extraction              +102.1   0      +14.9   0         0      7,811        ``R05_first_findings_closed.rst``
R06    ``2e84460`` sign-off, FAIL          +102.2   0      +14.9   0         0      7,811        ``R06_signoff_second.rst``
R07    ``c45cc8f`` sign-off, PASS          +52.4    0      +21.3   0         0      7,785        ``R07_signoff_third.rst``
R08    ``a3009a1`` sign-off, PASS          +52.4    0      +21.3   0         0      7,785        ``R08_signoff_clean.rst``
=====  ==========  ======================  =======  =====  ======  ========  =====  ===========  ===================================

2. Stage margins
================

The setup margin of each stage is the largest optimism of its estimate
over the 1,000 worst setup endpoints after extraction, so that an endpoint
that meets the margin at that stage meets setup after extraction. The
margins of the build of ``c45cc8f`` (``build/vrd/reports/margins.rst``,
written by ``make correlation``) are given in the table below.

==============  =======  =========  ==============  ===========
Stage           Matched  Bias (ps)  P95 error (ps)  Margin (ps)
==============  =======  =========  ==============  ===========
Synthesis           993      -89.9           350.4          363
Floorplan           993      +87.3           331.8          364
Global place       1000      +70.3           329.0        7,879
Detailed place     1000      +46.2           250.3          444
Clock tree         1000       +9.9            45.4          110
Global route       1000       -0.0            17.2           45
Detailed route     1000       -0.1            16.9           44
==============  =======  =========  ==============  ===========

No endpoint fails setup after extraction, and none that met its
detailed-placement margin does. The margins up to detailed placement are
large and say little about the design, for two reasons. Their clocks are
ideal, so the macros' clocks, which arrive 50 to 60 ps before the
registers', are not seen. Hold repair after the tree then puts delay on
the paths into the macros, which need about 50 ps of hold. Global
placement is also ahead of scan stitching, so the scan-input paths that
the stitching creates are timed at the functional period only from
stitching on, which gives the 7,879 ps figure. The first stage whose
margin can steer closure is the clock tree, at 110 ps.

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
