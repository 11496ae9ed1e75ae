.. ===========================================================================
.. R07_signoff_third.rst    Third whole sign-off run, SIGNOFF PASS
.. ===========================================================================

==========================================
R07 Third whole sign-off run
==========================================

1. Run
======

``signoff run signoff/vrd.toml --record`` ran on the build of ``c45cc8f``
(both modes, SS, TT and FF), in 23 minutes, after ``make flow handoff
routed-targets capture-timing ci-flow scan-shift sim-reset-x`` had built
and checked that same build at 8 threads. The run wrote
``runs/signoff.csv``. Its closing lines were::

    PASS  crossings    7 of 7 items passed, 177 s
    PASS  slack        33 of 33 items passed, 586 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1364 s
            note: 42459 markers lie in 13 rules that stock blocks break too,
            and are not judged
    SIGNOFF PASS vrd: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``record`` is not applicable in a run that writes the record. The run of
the same checks from a clean checkout by ``make signoff`` compares the
figures with it.

2. Figures
==========

The figures of the run are given in the table below. Power and IR drop
rest on the typical-only macro views and the stated macro power, so both
are estimates.

==============================  ==============================
Figure                          Value
==============================  ==============================
Setup slack, func SS            +52.4 ps
Setup slack, shift SS           +4,848 ps
Hold slack, func FF             +21.3 ps
Hold slack, shift FF            +21.3 ps
Clock latency, skew             281.3 ps, 19.3 ps
Clock slew at TT                35.9 ps
Port skew                       6.2 ps
Power (workload run)            46.0 mW, 32.5 mW of it macros
Static IR drop                  1.98% (13.9 mV)
DRC, router violations          0, 0
Die                             291.7 x 196.0 um, 57,170 um2
Core                            287.3 x 191.7 um, 55,082 um2
Utilisation                     56.9%
Synthesized cells               42,492
Placed cells                    55,348
==============================  ==============================

3. Project checks on the same build
===================================

The project's own checks gave the figures in the table below.

=====================================  ==============================
Check                                  Result
=====================================  ==============================
Correlation, global route              p95 17.2 ps, bias 0.0 ps, PASS
Insertion at SS, extracted             315.3 ps max, PASS
Spread at SS, extracted                20.4 ps, PASS
SLVT share of logic cells              3.0%, PASS
Capture-mode hold at FF                +18.8 ps, PASS
Scan shift, 16 chains                  4,108 bits, 0 mismatches, PASS
Reset unknowns                         PASS
Floorplan and scan targets             PASS
Equivalence of the stitched netlist    PASS
=====================================  ==============================

4. Not checked
==============

The DRC deck ran on 120 of the die's 600 windows, as the command draws
them. The macros are black boxes in DRC and LVS, since the kit has no
layout for them. LVS traces metal to pins and extracts no device, since
the kit has no LVS deck. Glitch power is left out.
