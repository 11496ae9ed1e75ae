.. ===========================================================================
.. R06_signoff_second.rst    Second whole sign-off run
.. ===========================================================================

==========================================
R06 Second whole sign-off run
==========================================

1. Run
======

``signoff run signoff/vrd.toml`` ran on the build of ``2e84460`` (R05),
both modes, SS, TT and FF, in 25 minutes. The verdict was::

    SIGNOFF FAIL vrd (not signed off): 26 passed; failed: structure,
    crossings, record

Every check that the trunk's name clash had stopped in R04 now ran and
passed: gatesim on both netlists, equiv, rtl, power, ir and parasitics.
``electrical`` passed with the port buffers.

2. Failures and causes
======================

``structure`` found the scan lockup latches, which the configuration did
not list::

    fail latch: 7 latches not listed under [[allow]] what = "latch":
    scan_lockup_10_690, scan_lockup_11_691, ...

``crossings`` found 127 crossings without an entry, and two faults of the
stitching behind them. A synchronizer's first stage fed a lockup latch, and
seven chains ended on ring-domain flops, so their scan outputs were driven
from ``ring_clk`` while timed against ``clk``::

    u_cdc.status_ack (ring_clk) to scan_out[9] (clk)
    stage 1 of 2 (u_cdc.u_status_ack_sync.meta) must feed one flip-flop
    of its own clock and nothing else, and feeds scan_lockup_9_660, ...

The stitching now opens each chain with its ring-domain flops and never
puts a synchronizer's first stage ahead of a latch or a scan output
(``c45cc8f``). The configuration lists the latches, the reset
synchronizers, the handshake synchronizers and the held snapshots.
``record`` needs ``runs/signoff.csv``, which R07 writes.

3. Figures
==========

The main figures of the run are given in the table below.

============================  ==============================
Figure                        Value
============================  ==============================
Setup slack, func SS          +102.2 ps
Hold slack, func FF           +15.0 ps
Hold slack, shift FF          +14.9 ps
Clock latency, skew           287.0 ps, 21.5 ps
Power (workload run)          46.1 mW, 32.5 mW of it macros
Static IR drop                1.93% (13.5 mV)
DRC, router violations        0, 0
Utilisation                   57.0%
============================  ==============================

The macros' power and the IR drop rest on the typical-only macro views and
the stated 3.0 and 1.0 mW per macro, so both are estimates.
