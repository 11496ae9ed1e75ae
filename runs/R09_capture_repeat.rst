.. ===========================================================================
.. R09_capture_repeat.rst    Capture-mode hold figure traced and repeated
.. ===========================================================================

==============================================
R09 Capture-mode hold, one figure a build
==============================================

1. Run
======

The R07 record gives +18.8 ps for capture-mode hold at FF, and the R08
record +24.6 ps, while every figure of the sign-off command was equal
between the two builds. The flow of ``fbdb1b7`` (the same flow inputs as
R08's ``a3009a1``) was built again from an empty ``build/``, and
``make capture-timing`` ran on it. The check was then run a second time on
the same database, at 4 threads in place of 8.

2. Cause
========

Both figures are in the one report of each build. The check writes a row
for the worst hold over every path of the capture mode and one row for
each direction of the crossings, as below (first run)::

    Paths          Corner  Check   Endpoints   Worst (ps)
    all            FF      hold            -         18.8
    core_to_ring   FF      hold           50         32.5
    ring_to_core   FF      hold           68         24.6

The R07 record quoted the first row and the R08 record the ring-to-core
row. The every-path row is set by ``scan_in[0]`` into the first stage of
the core reset synchronizer, a path that capture shares with the shift
mode (shift FF hold +18.8 ps on the same build). No input, thread count,
database or parasitics file differed. The second run at 4 threads wrote a
report equal byte for byte to the first.

3. Fix
======

The rows are now named ``every path`` and ``core_to_ring`` or
``ring_to_core``, the report notes what the every-path rows hold, and each
crossing row is followed by its three worst paths with depth, cell and
wire delay and skew (``flow/checks/path_summary.tcl``). The check prints a
PASS or FAIL line for each group. Run records quote the every-path hold as
the check's figure and give the crossing rows beside it.

=====================================  ===========  ===========
Capture-mode hold at FF, build of      R07 record   This run
``fbdb1b7`` flow
=====================================  ===========  ===========
Every path                             +18.8        +18.8
Core to ring                           not quoted   +32.5
Ring to core                           not quoted   +24.6
=====================================  ===========  ===========
