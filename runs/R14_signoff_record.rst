.. ===========================================================================
.. R14_signoff_record.rst    Sign-off of the flow with stage margins, --record
.. ===========================================================================

==============================================
R14 Sign-off with stage margins, recorded
==============================================

1. Run
======

The build of R13's flow with the floorplan margin of ``ce2bb57`` (the flow
inputs of ``da14da3``, which adds the hand-off views) was judged by
``signoff run signoff/vrd.toml --record`` (signoff 1.6d). The figures had
moved since R07 and R08 (more cells, the slew limit, new repair targets),
so the run was made with ``--record``, which wrote ``runs/signoff.csv``
in place of comparing with it. Before it, on the same build, ``make flow``,
``make handoff handoff-check``, ``make routed-targets``, ``make
capture-timing``, ``make worst-paths`` and ``make scan-shift`` had passed.
It took 24 minutes. The closing lines were::

    PASS  slack        33 of 33 items passed, 647 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, record

2. Figures
==========

The main figures against those of R08 are given in the table below.

=============================  ==============  ==============
Figure                         R08             R14
=============================  ==============  ==============
Setup slack, worst             +52.4 ps        +58.5 ps
Hold slack, worst              +21.3 ps        +20.4 ps
Synthesized cells              42,492          44,058
Placed cells                   55,348          70,581
Cell area                      7,784.9 um2     8,946.1 um2
Wire length                    515,267 um      520,517 um
Power                          45.97 mW        46.54 mW
Die area                       57,170 um2      57,170 um2
=============================  ==============  ==============

The die-area goal of the locked limits (at most 57,200 um2) passed. The
placed cells rose by 15,233, of which about 13,400 came at global
placement from the slew limit of 120 ps, and the rest from synthesis with
its margin and from hold repair. The ``faults`` check planted the one
fault that runs outside a release (``unreset_fill``) and caught it.
