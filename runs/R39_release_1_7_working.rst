.. ===========================================================================
.. R39_release_1_7_working.rst    First working run of release 1.7
.. ===========================================================================

==============================================
R39 Release 1.7, first working run
==============================================

1. Run
======

``make signoff SIGNOFF_GRADES="vrd_1200 vrd"``, without ``--record``, ran
on an empty build folder of a clean checkout of ``8f06e3c`` beside the
locked limits, at 8 threads and placer seed 1, in 88 minutes. It is the
first layout of revision 3 from its RTL, with the mends of the
configuration handover and ``scan_en`` timed in the shift mode (plan,
section 15). The bench of that commit did not yet hold the handover
checks (``fd73d46``).

::

    vrd_1200  SIGNOFF FAIL vrd_1200 (not signed off): 28 passed; failed: sdc, record
    vrd       SIGNOFF FAIL vrd (not signed off): 28 passed; failed: sdc, record

Every own check of ``vrd_1200`` passed: correlation and margins, the
floorplan check, routed targets, hand-off check 21 of 21, capture timing,
equivalence, scan shift and reset X. On ``vrd`` the hand-off check failed
3 of 21 items, and every other own check passed.

2. Failures and fixes
=====================

``sdc`` failed on both grades on one item::

    fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns against the mean clock arrival at SS)

The shift mode now leaves ``scan_en`` free, so sign-off wants a port
budget for it, which the limits give only to the scan data. The sign-off
configurations of both grades now give ``scan_en`` the scan data's budget,
40% of the shift period, in the shift mode (``51adffe``). ``signoff run
signoff/vrd_1200.toml --only sdc`` on this build with that change passed
21 of 21.

``record`` failed on four items on both grades, since the rows are those
of release 1.6 (R37) and the layout is new: the exceptions (11 against 10,
the new synchronizer's reset bound), the excepted and timed endpoints
(62,659 timed against 48,474, with ``scan_en`` now timed to every scan
flop) and the setup slack. The closing run renews the rows with
``--record``.

The hand-off check of ``vrd`` failed on the shift constraints at SS
(endpoints within 2.43 ps of the project's constraints, limit 2.0) and on
the Liberty views at SS and TT, which were 2.58 and 1.83 ps looser than
the block on the setup of ``ring_in_data`` (limit 1 ps). Both are ring-
domain or reference-register effects of this draw; the cause of the view
error was not traced.

3. Figures
==========

==========================================  ==================  ==================  ==================  ==================
Figure                                      ``vrd_1200`` R39    ``vrd_1200`` 1.6    ``vrd`` R39         ``vrd`` 1.6
                                                                R37                                     R37
==========================================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF (ps)                +1.8 / +109.7 /     +21.8 / +120.9 /    +81.2 / +212.9 /    +59.8 / +199.5 /
                                            +154.8              +169.8              +266.4              +271.4
Hold, worst (ps)                            +14.5               +10.5               +11.7               +16.4
Power at TT (mW)                            50.728 (missed)     50.54               47.403 (missed)     47.54 (missed)
Clock power (mW)                            5.22                5.01                4.33                4.40
Clock buffers at the tree stage             455                 428                 406                 not kept
Insertion max / mean, skew (ps)             342.7 / 322.2,      321.4 / 306.7,      326.8 / 311.2,      325.0 / 310.9,
                                            31.1                23.6                27.3                24.5
Cell area (um2)                             8,478.5             8,469.4             8,206.5             8,246.1
Synthesized cells                           45,883              46,114              44,395              44,386
IR drop                                     2.24%               2.44%               1.90%               1.98%
Overflow at the end of global route         33 edges            25 edges            8 edges             25 edges
==========================================  ==================  ==================  ==================  ==================

``vrd_1200`` met every timing target, but its power rose 0.19 mW over
release 1.6 and missed 50.7 mW by 0.028 mW. The whole rise is in the
clock tree: 5.22 mW against 5.01 mW, from 455 clock buffers (391 at the
leaves) against 428 (369) for the same 11,578 sinks, 644 um more clock
wire and a mean insertion 15.5 ps later. The sequential and
combinational groups are as in release 1.6. The later tree also costs
setup: the worst path, as in release 1.6, is a scan link from
``scan_in[5]`` to a ring-domain head, whose budget counts from the mean
clock arrival, at +1.8 ps. Run R40 traces the tree's clusters.

4. Not run
==========

No ``--record``, no ``--release`` run, no hand-off fault, and no
correlation record for the documents. The power-up test and the new
bench checks ran on later commits only.
