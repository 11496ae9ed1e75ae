.. ===========================================================================
.. R04_signoff_first.rst    First whole sign-off run
.. ===========================================================================

==========================================
R04 First whole sign-off run
==========================================

1. Run
======

``signoff run signoff/vrd.toml`` ran on the routed block of R02
(``90bc75a``, both modes, SS, TT and FF), in 22 minutes. The verdict was::

    SIGNOFF FAIL vrd (not signed off): 19 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, parasitics, electrical, record

2. Failures and causes
======================

Eight of the failures have one cause. The trunk buffers of the clock tree
had the names of the trunk nets, and the sign-off netlist reader stops on
the clash::

    ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same
    name was already created

Every check that reads the final netlist (gatesim on it, equiv, rtl,
structure, crossings, power and ir) could not run, and the four trunk nets
had no parasitics. The buffers are now named ``clock_trunk_buffer_N``
(``318124a``).

``electrical`` failed on the ports::

    fail port_buffers: 91 ports meet logic with no buffer or pad between:
    bitmap_ready, bitmap_valid, desc_valid, ring_in_data[0], ...

The flow inserts no port buffers yet. ``record`` failed because
``runs/signoff.csv`` did not exist yet.

3. What passed
==============

The figures that the run measured are given in the table below.

============================  ==============================
Figure                        Value
============================  ==============================
Setup slack, func SS          +61.2 ps
Setup slack, shift SS         +4,833 ps
Hold slack, func FF           +3.4 ps
Hold slack, shift FF          +1.9 ps
Clock latency, skew           278.6 ps, 34.7 ps
Port skew                     17.4 ps
Utilisation                   56.5%
Die area                      57,202 um2
Synthesized cells             43,607
Wire length                   524,271 um
============================  ==============================

lock, design, bench, coverage, mutants, size, grid, lvs, drc, routing,
clocks, corners, slack, constrained, sdc and goals passed. The hold slack
is positive in every mode and corner but thin at FF, so the flow's hold
margin is raised in the next build.
