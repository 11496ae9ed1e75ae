.. ===========================================================================
.. R41_closing_stopped.rst    First closing run of release 1.7, stopped
.. ===========================================================================

==============================================
R41 Release 1.7, first closing run, stopped
==============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_GRADES="vrd_1200 vrd"`` ran
on an empty build folder of a clean checkout of ``103c264`` at 8 threads.
Both layouts came out as the trial builds of R40 had foretold: the tree
of ``vrd_1200`` took 419 buffers (latency 282.0 to 343.5 ps, skew 61.4
ps) and that of ``vrd`` 406. The run was stopped during ``vrd_1200``'s
sign-off, after two checks had failed, and ``vrd`` was not signed off.
No row of ``runs/signoff.csv`` was committed from it.

::

    FAIL  lock         3 of 4 items passed
            fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/vrd_1200.toml
    FAIL  crossings    8 of 9 items passed
            fail synchroniser/u_cdc.config_req: u_cdc.status_ack to u_cdc.u_status_ack_sync.meta: stage 1 of 2
                 (u_cdc.u_status_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds
                 scan_out[6], u_cdc.u_status_ack_sync.q

The lock check refuses ``against`` in a file that is not locked, and the
``scan_en`` budget added after R39 had set it to ``mean``, which is the
default. The key was taken out (``a6e83c3``).

The crossing failure came from the scan order that the tree stage makes
by clock leaf. The new tree put two synchronizer first stages of one leaf
at the end of chain 6, the new ``u_ring_reset_core_sync.meta`` and
``u_cdc.u_status_ack_sync.meta``. The order's rule swapped the last two
flops where the last was a first stage, which left the other one last,
driving ``scan_out[6]``. The rule now moves the last flop that is no
first stage to the end, at the tree stage and at stitching (``545f839``).
R39's tree had not put two first stages at a chain's end, so its crossing
check passed.

Own checks of ``vrd_1200`` that had run: correlation and margins passed;
the hand-off check failed 1 of 21 items (functional constraints within
2.27 ps at SS, limit 2.0 ps, on the ports of ``ring_clk``), as on the trial
build of R40.
