.. ===========================================================================
.. R29_margin_builds.rst    Margin builds of release 1.5, both grades
.. ===========================================================================

==========================================
R29 Margin builds of release 1.5
==========================================

1. Runs
=======

``scripts/margin_builds.sh OUT SEED...`` builds each grade on each seed
from a clean copy of the committed flow, with ``make -k flow`` at 2
threads in a work tree and build folder of its own, eight builds side by
side. It then writes each grade's basis with ``flow/checks/margin_basis.py``.
Round 1 ran seeds 2 to 5 on ``85eae2f`` and round 2 seeds 6 to 9 on
``0fed22c``, which changes only the script's status file. Both rounds
tested the margins of release 1.4, which no build reads. The margins
written from both rounds (``6ec8c6c``) are derived in the plan, section
12.5, which gives every build's worst optimism per stage. Each build's
own report (``build/GRADE/reports/correlation.txt``) gives the same figures
with its misses.

A first round 1 on ``7a0d150`` was set aside after
its builds ended. Seed 4 of ``vrd`` read -149.1 ps at ``desc_valid`` after
extraction, against +115 to +140 ps on the other seeds. Every port budget
of that build counted from the clock source. The flow's constraints set
the budgets against ``u_cdc.cfg_changes_max[0]``, a core register nearest
the mean clock arrival, and only then cut the clock mux's core-clock leg.
With the leg cut afterwards, the timer left the reference register's
latency out. With the leg cut first (``85eae2f``), the same build read
+136.9 ps at ``desc_valid``. Sign-off's modes hold ``test_mode`` by case
analysis and were not affected. All eight builds were run again.

2. Builds
=========

The table below gives each build's figures. Setup is the worst extracted
slack at SS in ps, over every endpoint and over those other than scan
inputs. Hold is the worst extracted hold slack at FF over every mode.
Correlation is the global-route p95 error and bias over the 1,000 worst
endpoints.

===========  ==============  ==============  =======  ============  ==========
Build        Setup, every    Setup, no scan  Hold     Corr. p95     Corr. bias
===========  ==============  ==============  =======  ============  ==========
vrd s2       +68.6           +84.9           +17.0    18.3          +6.3
vrd s3       +75.7           +99.0           +17.8    24.2          +7.1
vrd s4       +48.3           +80.5           +17.4    21.4          +2.3
vrd s5       +67.3           +67.3           +17.5    24.8          +7.5
vrd s6       +98.3           +110.3          +15.6    18.6          +6.1
vrd s7       +69.0           +84.4           +17.4    18.7          +5.0
vrd s8       +62.1           +112.2          +16.5    28.3          +4.9
vrd s9       +50.2           +88.4           +18.2    20.4          +6.2
1200 s2      +25.1           +25.1           +11.3    22.2          +2.2
1200 s3      +18.0           +18.0           +14.3    23.2          +2.9
1200 s4      +35.4           +38.4           +11.6    31.6          -0.3
1200 s5      +26.5           +26.5           +15.0    22.7          +1.5
1200 s6      +25.7           +30.6           +14.6    26.3          -0.7
1200 s7      +3.7            +3.7            +14.8    24.2          -0.4
1200 s8      +22.3           +42.0           +13.8    27.1          +1.2
1200 s9      +4.6            +4.6            +13.8    30.2          -2.5
===========  ==============  ==============  =======  ============  ==========

Every ``vrd_1200`` build met 0 ps after extraction. The global-route
correlation met its limits on none of them. On ``vrd`` the bias stays
near +5 to +7 ps on six seeds, and on ``vrd_1200`` the p95 runs 22 to
32 ps, with a pessimistic tail: seed 9 has 37 endpoints whose estimate
reads more than 40 ps below extraction. The tables of seed 3 of ``vrd``
(``make net-error``) put the remaining error on ruled nets that the
detailed router took partly onto M2 and M3 or round a detour, and on
nets that the global router sent the long way (``net72006``: 275 um in
the estimate, 126 um routed, 73.4 against 12.8 ps of wire delay). The
worst scan-input paths of ``vrd`` read +48.3 and +50.2 ps on seeds 4 and 9,
under the grade's sign-off target of +58.5 ps. They run from a scan-in
port through hold cells to the first ring flop of a chain, and no repair
can shorten them.

3. Ruled nets held to M4 to M7
==============================

A trial (T5) also held the ruled nets to M4 to M7, where the detailed
router takes them, by the layout tool's per-net layer range. On seed 1 the
pessimism of ``vrd`` fell from -46 to -27 ps at p95 16.3 ps and bias
+4.3 ps, but the bias of ``vrd_1200`` rose from +0.6 to +4.5 ps (p95
18.8 ps). Seed 3 of ``vrd`` read 22.2 ps and +6.6 ps (24.2 ps and +7.1 ps
without it), and seed 4 of ``vrd_1200`` read 27.8 ps (31.6 ps). It was
not taken, since it brought no build within the limits that was not
already, and it moved the faster grade's sign-off build towards its bias
limit.

4. Not checked
==============

The margin builds ran ``make flow`` only. Sign-off, the hand-off views,
power and the own checks beyond the flow's were not run on them.
