.. ===========================================================================
.. R05_first_findings_closed.rst    Ports, trunk, capture hold and repair
.. ===========================================================================

==============================================
R05 First sign-off findings closed in the flow
==============================================

1. Changes
==========

The findings of R04 and of the project's own checks were fixed at their
causes in ``2e84460``. The table below gives each finding with its cause
and fix.

==============================  ==========================================  ==========================================
Finding                         Cause                                       Fix
==============================  ==========================================  ==========================================
91 ports without a buffer       the flow inserted no port buffers           a buffer on each switching port after
                                                                            stitching
Insertion 350.3 ps (limit 350)  the tree builder added its own root buffer  the extra root buffer is taken out, and
                                ahead of the trunk, and the trunk had a     the trunk buffers are spaced along the
                                buffer at its corner 30 um from the next    path
Capture hold -1.2 ps            ring ports in test mode are timed against   capture is a second mode in the hold
                                ``clk`` and were never repaired there       repair after the tree and at global route
Hold +1.9 ps in sign-off        sign-off read hold 8 to 10 ps worse than    hold margin 25 ps instead of 15
                                the flow
==============================  ==========================================  ==========================================

2. Correlation trials
=====================

Two further changes were tried for the correlation and dropped, since both
moved the estimate further from extraction. The table below gives the
global-route figures of each build (full builds at 8 threads).

=====================================================  ==============  ==============
Build                                                  p95 error       Mean bias
=====================================================  ==============  ==============
R03, per-layer RC from the rules                       22.9 ps         +1.6 ps
Layout tool's own rule-based estimate, wire limit 60   35.3 ps         -11.0 ps
Wire limit 60 um, hold buffers allowed in repair       93.5 ps         +25.1 ps
Wire limit 60 um, hold buffers kept out of repair      44.4 ps         +5.6 ps
No wire limit, hold buffers kept out (``2e84460``)     19.8 ps         -2.4 ps
=====================================================  ==============  ==============

The third build showed why. Design repair had used the slow hold buffers
as the smallest buffers at hand on the long bank write-data wires::

    max_length22186/Y (HB1xp67_ASAP7_75t_R)   252.2 slew  154.4 delay
    max_length22187/Y (HB1xp67_ASAP7_75t_R)   247.8 slew  177.7 delay

Weak drivers on long wires are where the estimate strays most. With the
hold buffers kept out, the wire limit still split the write-data nets into
the crowded pin faces of the inner banks, where the detailed route detours
and extraction read 80 ps worse than the estimate on ``wd_in`` and
``addr_in``.

3. Result
=========

The figures of the build of ``2e84460`` are given in the table below.

====================================  ====================  ==============
Figure                                Value                 Limit
====================================  ====================  ==============
Setup at SS, extracted                +102.1 ps
Hold at FF, extracted                 +14.9 ps
Correlation p95, mean bias            19.8 ps, -2.4 ps      20 ps, 5 ps
Insertion at SS, extracted            322.4 ps max          350 ps
Spread at SS, extracted               24.1 ps              80 ps
Capture hold at FF                    +14.9 ps
SLVT share of logic cells             4.1%                  28%
Router violations                     0
====================================  ====================  ==============

The stage margins that the correlation data give are in the runs table.
Up to detailed placement they are over 250 ps, because hold repair and the
clock latencies only exist from the tree on: paths into the macros take
hold buffers after the tree, and the ideal clock of the early stages does
not see the macros' clocks arriving 55 to 67 ps before the registers'.
