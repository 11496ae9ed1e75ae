.. ===========================================================================
.. verification.rst    Testbench runs, mutants and the project's own checks
.. ===========================================================================

==============================
Malahide-VRD verification plan
==============================

1. Testbench
============

The top-level testbench ``vrd_tb`` drives both clock domains of ``vrd``
and compares every descriptor and every ring message, in order, with the
reference model ``vrd_model_pkg``. Both were written from the interface
specification alone. The bench also checks the port rules: valid and data
held until the transfer, ``bitmap_ready`` low from the last beat until the
end-of-list is transferred, quiet ports during each reset, the first cycle
after each reset, and no unknown control output once reset has acted. A
watchdog ends a hung run.

The twelve runs are listed in the table below. Sign-off runs them in
Verilator. ``make sim`` runs them in the four-state simulator and
``make sim-verilator`` in Verilator.

======================  ==================================================================
Run                     Content
======================  ==================================================================
``test=workload``       64 back-to-back 120 x 68 frames: film windows at 30, 24 and 25 fps,
                        typing, scrolling, a caret and a spinner. Prints the cycle figures.
``test=small`` (2)      register accesses, then six small geometries with window edges at
                        every column position modulo 4
``test=reset``          each reset alone in mid-traffic after odd and even handover counts,
                        a ring reset inside an open handover, both resets
``test=midreset``       a core reset at beat 60 of 128, and core resets swept over every
                        phase of a frame, including each of the 40 cycles before the header
``test=count``          early and late ``bitmap_last``, a 128-beat bitmap at 8 x 8
``test=stress`` (2)     gaps on the bitmap link, back-pressure on both outputs, random
                        ring traffic and resets
``test=sizewrite``      a geometry write while 20 rectangles are held back
``test=table``          a full rectangle table, growth that narrows inside an entry, and
                        settling merges into high entries
``test=stripes``        one-column stripes at 120 x 68, the grower's worst case
``test=cadence``        a missed change at 30 fps, 24 fps tiles two frames apart, and
                        windows whose scores sit at the candidate bounds
======================  ==================================================================

2. Mutants and coverage
=======================

Sign-off draws 30 mutants over all modules and 20 in control logic. In the
run of ``f6804b6`` the benches caught 29 of 30 and 19 of 20, and covered
99.8% of the RTL's lines and 99.5% of its branches. The two survivors are
listed in the table below with the reason that no input can reveal them.

========================================  =========================================================
Survivor                                  Reason
========================================  =========================================================
``vrd_video_map.sv`` line 81, reset of    Only a one-cycle reset on the last decision leaves
``finishing`` ignored                     ``finishing`` set. The stray ``map_done`` then comes in
                                          the third cycle after the reset, while the frame
                                          controller is still idle, and the idle state ignores it.
                                          The earliest first beat is in that same cycle. The reset
                                          sweep of ``test=midreset`` produces this case.
``vrd_frame_ctrl.sv`` line 203, reset     ``last_cols`` is read only when a first beat is accepted.
value of ``last_cols`` inverted           The first frame after a core reset always restarts the
                                          histories, whatever ``last_cols`` holds, and then
                                          overwrites it.
========================================  =========================================================

3. The project's own checks
===========================

The checks that the sign-off command does not make are listed in the table
below. Each was seen to fail once on a bad input.

==========================  ============================  ==============================================
Check                       Target                        Bad input that failed it
==========================  ============================  ==============================================
Floorplan and scan targets  ``make check``                a bank turned, a pin moved, a cell in a halo,
                                                          a chain cut, the grid removed
Flow checks                 ``make ci-flow``              an unmatched query, clocks only, overlapping
                                                          macros, a disconnected supply pin
Equivalence                 ``make equivalence``          an AND gate swapped for an OR gate
Scan shift                  ``make scan-shift``           a chain link cut, a chain one flop short
Reset unknowns              ``make sim-reset-x``          a control flop without its reset
Capture-mode timing         ``make capture-timing``       a tightened capture clock
Routed targets              ``make routed-targets``       the first routed block (insertion 350.3 ps)
Correlation and margins     ``make correlation``          a slack that is no number
==========================  ============================  ==============================================

4. Not covered
==============

Eight tiles per cycle is not built and not tested. The bench does not
check ``desc_data`` and ``ring_out_data`` while their valid is low, and
does not require ``bitmap_ready`` to be high in any cycle. Exact latency is
not specified and not checked, apart from the two cycle bounds.
