.. ===========================================================================
.. R08_signoff_clean.rst    make signoff from an empty build, SIGNOFF PASS
.. ===========================================================================

==============================================
R08 Sign-off from an empty build
==============================================

1. Run
======

``make signoff`` ran on commit ``a3009a1`` with an empty ``build/`` and
8 threads: the flow from synthesis to the routed, extracted GDS, the
hand-off views, the project's own checks and then ``signoff run
signoff/vrd.toml`` (signoff 1.6d, both modes, SS, TT and FF). It took
37 minutes from the first command to the verdict, about 29 of them in the
sign-off command. The closing lines were::

    PASS  slack        33 of 33 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1746 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vrd: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

``record`` compared this run's figures with ``runs/signoff.csv``, written
by R07, and passed. Every figure that the command printed equals R07's:
setup slack 0.052408 ns, hold slack 0.021295 ns, cell area 7,784.9 um2,
wire length 515,270 um, power 45.965 mW, synthesized cells 42,492, die
57,170 um2. The flow at a fixed thread count repeats exactly.

2. Project checks on the same build
===================================

=====================================  ==============================
Check                                  Result
=====================================  ==============================
Correlation, global route              p95 17.2 ps, bias 0.0 ps, PASS
Insertion at SS, extracted             315.3 ps max, 303.9 ps mean, PASS
Spread at SS, extracted                20.4 ps, PASS
SLVT share of logic cells              3.0% of 55,348, PASS
Capture-mode hold at FF                +24.6 ps ring to core, +32.5 ps
                                       core to ring, PASS
Scan shift, 16 chains                  4,108 bits, 0 mismatches, PASS
Reset unknowns                         PASS
=====================================  ==============================

The capture-mode hold figure differs from the +18.8 ps that the R07
record gives, while every sign-off figure is equal. The cause of the
difference was not traced; the check's own log
(``build/vrd/logs/capture_timing.log``) gives the figures above.

3. Not checked
==============

As in R07: the DRC deck ran on 120 of the die's 600 windows, the macros
are black boxes in DRC and LVS, the kit has no device-level LVS deck, and
power and IR drop rest on the typical-only macro views. The equivalence
check left 845 of 36,586 compare points to 20,000 random cycles, and
compared with scan_en = 0 and test_mode = 0 only.
