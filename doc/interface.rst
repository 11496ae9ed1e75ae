.. ===========================================================================
.. interface.rst    Ports, registers, messages and descriptors of vrd
.. ===========================================================================

======================================
Malahide-VRD interface specification
======================================

1. Overview
===========

The block ``vrd`` receives one dirty bitmap per desktop frame from the
damage tracker and returns a list of 48-bit descriptors, one for each
screen rectangle that shows film-rate video. Its registers are reached
over a daisy-chained register ring. Everything below is observable at the
ports. The reference model ``model/vrd_model_pkg.sv`` implements
revision 3 exactly, its release 1.6 version revision 2, and its release
1.1 version revision 1.
Where two requests can meet on one resource, the outcome is given in
section 9.

Two clocks are used. ``clk`` is the core clock, 0.952 ns in the 1.05 GHz
grade ``vrd`` and 0.833 ns in the 1.2 GHz grade ``vrd_1200``, which share
one RTL and behave alike at the ports cycle for cycle. ``ring_clk`` is the
register-ring clock (8 ns), asynchronous to ``clk``. In test mode
(``test_mode`` = 1) the ring domain is clocked from ``clk``.

The block exists in three revisions, which software tells apart by the
``ID`` register (section 7.2). They differ only in the neighbor minimum
of section 4.3 and the sticky error flag ``ERROR_SEEN`` of section 7.3,
as the table below gives, and in two rules of the configuration
handover. In revisions 1 and 2 the core takes an open handover only in a
cycle with no frame in flight and no first beat accepted, never in the
cycle in which a frame ends (section 8), and the ring side sees a core
reset only from the core's reset itself, so a core reset shorter than a
``ring_clk`` cycle can escape it (section 10). Every other rule of this
document holds for all three. Both grades carry revision 3 from release
1.7 on.

==========  ============  ==============  ===================================  ==========================
Revision    Releases      ``ID``          Neighbor minimum                     ``STATUS`` bit 18
==========  ============  ==============  ===================================  ==========================
1           1.0, 1.1      ``0x56524401``  fixed at 2                           reads 0
2           1.2 to 1.6    ``0x56524402``  set by ``NEIGHBOR_MIN``, 2 at reset  reads 0
3           1.7           ``0x56524403``  as revision 2                        ``ERROR_SEEN``, sticky
==========  ============  ==============  ===================================  ==========================

2. Ports
========

All ports are listed in the table below. Directions are seen from the
block. Every data port is sampled or launched on the rising edge of the
clock in the last column.

=====================  =====  =======  ==========  ==========================================
Port                   Dir    Width    Clock       Function
=====================  =====  =======  ==========  ==========================================
``clk``                in     1                    Core clock
``rst_n``              in     1        async       Core reset, active low
``bitmap_valid``       in     1        clk         Bitmap beat offered
``bitmap_ready``       out    1        clk         Bitmap beat accepted when valid
``bitmap_data``        in     64       clk         Bitmap beat, bit 0 first
``bitmap_last``        in     1        clk         Last beat of the frame
``desc_valid``         out    1        clk         Descriptor offered
``desc_ready``         in     1        clk         Descriptor accepted when valid
``desc_data``          out    48       clk         Descriptor (section 6)
``ring_clk``           in     1                    Register-ring clock
``ring_rst_n``         in     1        async       Ring reset, active low
``ring_in_valid``      in     1        ring_clk    Ring message offered
``ring_in_ready``      out    1        ring_clk    Ring message accepted when valid
``ring_in_data``       in     48       ring_clk    Ring message (section 7)
``ring_out_valid``     out    1        ring_clk    Ring message offered downstream
``ring_out_ready``     in     1        ring_clk    Downstream accepts the message
``ring_out_data``      out    48       ring_clk    Ring message (section 7)
``test_mode``          in     1        static      Test mode, ring domain on ``clk``
``scan_en``            in     1        clk         Scan shift enable
``scan_in``            in     16       clk         Scan chain inputs
``scan_out``           out    16       clk         Scan chain outputs
=====================  =====  =======  ==========  ==========================================

Both streaming links follow the usual valid/ready rule. A transfer happens
on a rising edge where valid and ready are both high. Once valid is high
the sender holds valid and data until the transfer. The block never lowers
``desc_valid`` or changes ``desc_data`` before the transfer, and
``ring_out_valid`` and ``ring_out_data`` behave alike. ``bitmap_ready``
and ``ring_in_ready`` may fall without a transfer.

The data outputs are defined in every cycle. While ``desc_valid`` is low,
``desc_data`` holds the last descriptor transferred, or 0 if none has been
transferred since the core reset. The ring node keeps its two messages in
two places that are used in turn, and ``ring_out_data`` always shows the
place that sends next. While ``ring_out_valid`` is low, it therefore shows
the last message but one that has left the node since the ring reset, or 0
if fewer than two have left. Section 10 gives both outputs during the
resets.

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` at 1 the ring ports are sampled and launched on ``clk``, and
``ring_clk`` is ignored. ``test_mode`` may change only while both
``rst_n`` and ``ring_rst_n`` are held low and both clocks are low, and both
resets must stay low for at least four ``clk`` cycles after the change. The
ring domain's clock changes source with it through a plain mux, which is
not glitch-free, so a change at any other time leaves both domains in an
undefined state. In RTL simulation ``scan_out`` is constant 0.
The scan chains exist only in the netlist after scan insertion.

3. Frame geometry
=================

The desktop is ``COLS`` x ``ROWS`` tiles of 64 x 64 pixels, with
``COLS`` from 4 to 120 and ``ROWS`` from 2 to 68. The geometry rules of
the table below hold for every unit.

===============================  ==============================================  ===============
Item                             Rule                                            120 x 68
===============================  ==============================================  ===============
Bitmap bit of tile (r, c)        ``r*COLS + c``, bit 0 of the first beat first   0 to 8,159
Beats in a frame, ``NB``         ``ceil(ROWS*COLS / 64)``                        128
Tile group ``(r, j)``            tiles (r, 4j) to (r, 4j+3) of one row           
Groups per row, ``G``            ``ceil(COLS / 4)``                              30
Group index ``n``                ``r*G + j``                                     0 to 2,039
History bank of group n          ``n mod 8``, word address ``n div 8``           0 to 254
Video map bit of tile (r, c)     ``r*COLS + c`` within the frame's half          0 to 8,159
Video map word                   bit ``div 64``, plus 128 in odd frames          0 to 255
===============================  ==============================================  ===============

A group whose columns pass ``COLS - 1`` holds fewer than four tiles. Its
missing tiles are out of frame: their dirty bits are 0 and they are never
video. The bits of the last beat past tile ``ROWS*COLS - 1`` are ignored.

4. Detection
============

4.1 History and scoring
-----------------------

Each tile keeps a 56-bit change history ``h`` (bit 0 is the newest frame)
and an 8-bit cadence state. For each frame the new history is
``h' = {h[54:0], d}``, where ``d`` is the tile's dirty bit. When the frame
restarts the histories (section 5.4), ``h`` and the cadence state are taken
as 0 for every tile.

The score of lag ``k`` (1 to 16) counts the frames of a 40-frame window in
which the tile changed both then and ``k`` frames earlier:

.. code-block:: text

   S[k]    = popcount over i = 0..39 of ( h'[i] & h'[i+k] )
   best    = max over k of S[k]
   period  = smallest k with S[k] + SCORE_TOL >= best
   changes = popcount of h'[39:0]

The tolerance ``SCORE_TOL`` keeps the true period when one change of a
film frame is missed. With a tolerance of 0, a 30 fps tile whose missed
change is two frames old scores 18 at lag 2 and 19 at lag 4, and would be
taken as period 4.

The phase is the rotation of the newest history that gives the smallest
16-bit window:

.. code-block:: text

   V[r]  = h'[r+15 : r]   (bit j of V[r] is h'[r+j]),  r = 0..period-1
   phase = smallest r with V[r] = min over r' < period of V[r']

Two tiles of the same period have equal phases exactly when their newest
periods of history are equal. Tiles whose changes fall on different frames
of the period, such as 24 fps tiles changing on frames 0 and 2 and on 2
and 4 of five, therefore never match.

4.2 Cadence state and candidates
--------------------------------

The cadence state holds the period that won in the previous frame and how
many frames in a row it has won. Its encoding is given by the table below.

======  =============  =====================================================
Bits    Field          Meaning
======  =============  =====================================================
4:0     ``period``     winning period of the last frame, 0 after a restart
7:5     ``stable``     consecutive earlier wins of that period, 0 to 7
======  =============  =====================================================

The new state is ``period`` = this frame's period and ``stable`` =
``min(stable + 1, 7)`` if the period equals the stored one, else 0. A
tile is a candidate in this frame when all of the following hold, with the
new ``stable``:

* bit ``period - 1`` of ``LAG_MASK`` is set,
* ``S[period] >= SCORE_MIN``,
* ``CHANGES_MIN <= changes <= CHANGES_MAX``,
* ``stable >= STABLE_MIN``.

4.3 Neighbor coincidence
------------------------

A tile is video when it is a candidate and at least ``minimum`` of its
in-frame eight neighbors are candidates with the same period and the same
phase. Neighbors outside the frame (beyond row 0, row ``ROWS - 1``, column
0 or column ``COLS - 1``) never count.

In revision 1 the minimum is always 2. From revision 2 on it is set by the
field ``NEIGHBOR_MIN`` of ``SCORE`` (section 7.2). The field value 0,
which is its reset value, selects 2, the rule of revision 1, and the
values 1 to 7 select themselves. A corner tile has three in-frame
neighbors and an edge tile five, so at a minimum of 4 or more no corner
tile is video, and at 6 or more no edge tile. The field reaches the core
in the configuration snapshot with the other fields (section 8), so a
new value takes effect at the first frame that starts after its
handover.

A minimum of 2 keeps a strip one tile high that changes at a steady
cadence, such as an animated progress bar or a news ticker, because each
inner tile of the strip has two matching neighbors. On large desktops,
where a video window is many tiles high, software can raise the minimum
to 3 to drop such strips. No value serves every case. At 3 a player two
tiles high is dropped too, and at 1 a strip is kept and so is a pair of
adjacent carets. The choice is left to software.

4.4 Rectangle growth
--------------------

A run is a maximal horizontal sequence of video tiles in one row,
``(y, x0, x1)``. Runs are taken from the finished video map in row order,
and from left to right within a row. The rectangle table has 32 entries
``(x0, y0, x1, y1)``, inclusive, each valid or free, all free at the start
of a frame. Each run is handled in turn:

1. An entry matches the run when it is valid, ``y1 + 1 >= y``,
   ``x0 <= run.x1`` and ``x1 >= run.x0``.
2. If any entry matches, the lowest-numbered one grows to
   ``x0 = min(x0, run.x0)``, ``x1 = max(x1, run.x1)`` and ``y1 = y``.
3. Otherwise the lowest-numbered free entry takes ``(run.x0, y, run.x1,
   y)``.
4. With no free entry the run is dropped and the frame's dropped-run count
   rises by one, saturating at 255.

When every run has been handled, overlaps are settled. For each entry
``i`` from 0 to 31 in turn, while ``i`` is valid and some other valid
entry overlaps it, the lowest-numbered such entry ``j`` is merged into
``i`` (``i`` becomes the bounding box of both) and ``j`` becomes free. Two
entries overlap when they share at least one tile. After this pass no two
valid entries overlap.

4.5 Verification
----------------

Each valid entry is then verified, in index order. ``area`` is its tile
count, ``cur`` the number of video tiles inside it in this frame's map, and
``prev`` the number inside it in the previous frame's map. ``prev`` is 0
when this frame restarted the histories. The entry passes when

.. code-block:: text

   8*cur  >= area * CUR_EIGHTHS     and
   8*prev >= area * PREV_EIGHTHS

Every passing entry leaves as a rectangle descriptor.

5. Frame sequencing
===================

5.1 Normal frame
----------------

One frame is in flight at a time. The first accepted beat opens a frame
and takes the configuration held by the core at that edge, which every unit
uses until the frame ends. The beats are buffered and scored as they
arrive. When the video map of the frame is complete, the header descriptor
is sent. The rectangles are then grown, verified and sent, and the list
closes with the end-of-list descriptor. The frame ends in the cycle after
the edge at which its end-of-list descriptor is transferred.

``bitmap_ready`` is high while the core is out of reset, holds a
configuration (section 8) and either has no frame in flight or has not yet
accepted the frame's ``bitmap_last`` beat. It is low in all other cycles,
and also in any cycle in which the bitmap buffer is read (section 9). The
buffer is read in at most two cycles in a row. ``bitmap_ready`` is thus
low in the cycle in which a frame ends and, unless the buffer is read,
high from the next cycle on.

A configuration handover that is open when a frame ends is taken in the
cycle in which the frame ends (section 8), so the next frame uses it,
whenever its first beat is accepted. A handover that the ring side opens
less than two ``clk`` cycles before the end-of-list descriptor is
transferred may be seen by the core only after that cycle. The next frame
then uses it unless its first beat is accepted at the first edge at which
``bitmap_ready`` is high again, and otherwise the frame after it does.

5.2 Beat count
--------------

A frame is expected to have ``NB`` beats, the last with ``bitmap_last``.

* Early end: ``bitmap_last`` on beat ``m < NB``. The missing words are
  taken as 0 and the frame is completed at once.
* Late end: beat ``NB`` without ``bitmap_last``. The frame is completed
  with the first ``NB`` beats. Further beats are accepted and dropped until
  the beat with ``bitmap_last``, which is also dropped.

Either case marks the frame in error. An error frame is scored and its map
is written, its header and end-of-list carry the error flag, and its list
holds no rectangle. Its end-of-list gives 0 dropped runs, as does
``STATUS`` bits 31:24 after it. Its end-of-list is sent only after its ``bitmap_last``
beat has been accepted, so one bitmap always gives one descriptor list.

5.3 Cycle figures
-----------------

For a full 120 x 68 frame with ``bitmap_valid`` and ``desc_ready`` held
high, the header is sent at most 2,200 cycles after the first beat, and the
end-of-list at most 16,000 cycles after it. The derivation of the bounds is
in the plan, section 4.

5.4 History restart
-------------------

A frame restarts the histories when it is the first frame after a core
reset, when its ``COLS`` or ``ROWS`` differ from those of the previous
frame, or when the previous frame was in error. A restart frame scores
every tile from an empty history, and its verification uses ``prev`` = 0.

5.5 Frame number
----------------

The frame number counts frames from 0 after a core reset and wraps at
65,535. Even frames write video map words 0 to 127 and odd frames words
128 to 255.

6. Descriptors
==============

Each frame sends one header descriptor, zero to 32 rectangle descriptors in
table order, and one end-of-list descriptor. Bits 47:46 give the kind. All
bits not named are 0. The three layouts are given in the table below.

==========  =============  ==========================================================
Kind        Bits           Field
==========  =============  ==========================================================
Header      47:46          ``2'b00``
Header      45             frame in error
Header      44             frame restarted the histories
Header      31:16          frame number
Header      14:8           ``ROWS`` of the frame
Header      6:0            ``COLS`` of the frame
Rectangle   47:46          ``2'b01``
Rectangle   45:32          ``cur``, video tiles inside the rectangle
Rectangle   30:24          ``y1``, last row
Rectangle   22:16          ``x1``, last column
Rectangle   14:8           ``y0``, first row
Rectangle   6:0            ``x0``, first column
End         47:46          ``2'b10``
End         45             frame in error
End         31:16          frame number
End         15:8           dropped runs, saturating at 255
End         5:0            rectangle count of the list
==========  =============  ==========================================================

7. Register ring
================

7.1 Messages
------------

A ring message is 48 bits wide, as the table below gives.

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
47:46    ``kind``     0 read request, 1 write request, 2 read response,
                      3 write response
45:40    ``node``     node number
39:32    ``addr``     register address
31:0     ``data``     write data, or the register value in a response
=======  ===========  ===================================================

The node number of the block is the parameter ``RING_NODE`` (default 1).
A request whose ``node`` equals ``RING_NODE`` is answered. A response
carries the ``node`` and ``addr`` of its request. A read request
leaves as a read response with the register value in ``data``. A write
request writes the register and leaves as a write response with the
register value after the write. Every other message leaves unchanged.
Messages leave in the order in which they arrived. The node holds up to
two messages, so ``ring_in_ready`` is low only when both places are full.

7.2 Registers
-------------

The registers are listed in the table below. Addresses not listed read 0
and ignore writes. Writes to read-only registers are ignored.

=======  ================  ====  ================  ======================================================
Addr     Name              Type  Reset             Fields
=======  ================  ====  ================  ======================================================
0x00     ``ID``            RO    ``0x56524403``    block identifier, ``0x56524401`` in revision 1,
                                                   ``0x56524402`` in revision 2
0x01     ``GEOMETRY``      RW    ``0x00004478``    6:0 ``COLS``, 14:8 ``ROWS``
0x02     ``LAG_MASK``      RW    ``0x00000812``    15:0, bit ``k-1`` enables period ``k``
0x03     ``SCORE``         RW    ``0x00010108``    5:0 ``SCORE_MIN``, 13:8 ``SCORE_TOL``,
                                                   18:16 ``STABLE_MIN``, 22:20 ``NEIGHBOR_MIN``
                                                   (revisions 2 and 3)
0x04     ``CHANGES``       RW    ``0x00002008``    5:0 ``CHANGES_MIN``, 13:8 ``CHANGES_MAX``
0x05     ``VERIFY``        RW    ``0x00000404``    3:0 ``CUR_EIGHTHS``, 11:8 ``PREV_EIGHTHS``
0x10     ``STATUS``        RO    0                 15:0 last frame number, 16 error, 17 restart,
                                                   18 ``ERROR_SEEN`` (revision 3 only),
                                                   31:24 dropped runs
0x11     ``STATUS_GEOM``   RO    0                 6:0 ``COLS`` in use, 14:8 ``ROWS`` in use,
                                                   21:16 rectangle count of the last frame
=======  ================  ====  ================  ======================================================

Unnamed bits of a register read 0. A ``GEOMETRY`` write outside the legal
range is clamped: ``COLS`` to 4..120 and ``ROWS`` to 2..68, and the
register reads back the clamped value. The defaults give periods 2, 5 and
12, which are 30, 24 and 25 fps content on a 60 Hz desktop.

A ``SCORE`` write keeps the bits of the write mask ``0x00773F3F`` from
revision 2 on and ``0x00073F3F`` in revision 1, and the reset value is
the same in all. Bit 23 reads 0, as do bits 22:20 in revision 1. Software
written for revision 1 writes ``SCORE`` with bits 22:20 clear, so on
revisions 2 and 3 it keeps the minimum of 2 and sees no change apart from
``ID`` and, in revision 3, ``STATUS`` bit 18.

``STATUS`` and ``STATUS_GEOM`` show the core's last status snapshot
(section 8). ``COLS`` and ``ROWS`` in use are those of the configuration
that the core holds, which can differ from ``GEOMETRY`` until a handover
completes.

7.3 Error flag of revision 3
----------------------------

``STATUS`` bit 16 shows the error flag of the last frame only, so
software that reads ``STATUS`` less often than once a frame cannot see an
error frame that a good frame followed. Revision 3 adds ``ERROR_SEEN``
in bit 18, which records every error frame until software reads
``STATUS``. Its reset value is 0, and it follows four rules.

1. It is set when the ring side loads a status snapshot that carries a
   new error, that is, the end of a frame in error that no earlier
   snapshot carried (section 8). A snapshot sent after a configuration
   handover repeats the last frame's bit 16 but carries no new error,
   so it never sets the flag.
2. A read request of ``STATUS`` clears it in the ring cycle in which the
   node accepts the request, and the read response carries the value
   from before the clear. If a snapshot with a new error is loaded in
   that same cycle, the set wins. The response then carries the old
   value of every ``STATUS`` bit, and the flag is 1 afterwards, so no
   error frame is lost.
3. A write request to ``STATUS`` changes nothing, and its write response
   shows the flag.
4. A ring reset clears it. A snapshot with a new error that the ring
   side loads after the ring reset ends sets it again. A core reset alone
   leaves the flag as it is, and drops the core's record of an error
   frame whose status has not yet been loaded into a snapshot.

The flag and the other ``STATUS`` bits change at the same ring clock
edge, the one that ends the cycle in which the ring side takes the
status handover. A read accepted in that cycle returns the old
``STATUS``, and a read accepted in the next cycle the new one. Every
read of ``STATUS`` clears the flag, a debug read included.

8. Configuration and status crossing
====================================

The configuration registers (addresses 0x01 to 0x05) reach the core as one
held snapshot, by a four-phase handshake between a request in the ring
domain and an acknowledge in the core domain.

1. The ring side opens a handover when none is open, it is out of reset,
   and either a configuration register has been written since the last
   handover opened or the core asks for a snapshot. It loads the snapshot
   from the registers and raises the request.
2. The core takes an open handover in the cycle in which a frame ends,
   or in any cycle with no frame in flight other than one in which a
   first beat is accepted. It loads its configuration from the snapshot
   and raises the acknowledge. It sees the request two or three ``clk``
   edges after the ring side raises it.
3. The ring side lowers the request when it sees the acknowledge, and the
   core lowers the acknowledge when it sees the request low. The snapshot
   cannot change until the acknowledge has been seen low.

From revision 2 on the snapshot carries ``NEIGHBOR_MIN`` in three more bits
at its top, 68 bits against the 65 of revision 1, so every field of
revision 1 keeps its place in it.

Status crosses the other way in the same manner. The core opens a status
handover after taking a configuration and after each end-of-list
descriptor, or as soon as the open one closes. The ring side loads
``STATUS`` and ``STATUS_GEOM`` from it.

In revision 3 the status snapshot carries one more bit at its top, the
new error, 47 bits against 46, so no other bit moves. The core keeps a
record of the end of a frame in error from the cycle in which it sends
that frame's status until a status snapshot is loaded. A snapshot that is
loaded in the cycle of that send, or while the record is held, carries
the new error, and the load drops the record. A status send that follows
a configuration handover adds nothing to the record. The new error
therefore reaches the ring side in exactly one snapshot for each error
frame, unless a core reset drops the record first (section 10).

A handover needs about two clock periods of each domain for each phase,
so a configuration reaches the core about 40 ns after the write response
leaves the ring node.

9. Shared resources
===================

The table below gives the outcome wherever two requests can meet on one
resource.

==================================  =====================================================================
Meeting                             Outcome
==================================  =====================================================================
Bitmap buffer, beat write against   The read wins. ``bitmap_ready`` is low in the read cycle, so no beat
tile read                           is lost and the tracker holds its beat one cycle longer.
History bank, read against          Cannot meet. The write-back of a group lands ``L`` advancing cycles
write-back                          after its read, with ``L`` not a multiple of 8, so the bank written is
                                    never the bank read.
Video map halves                    The frame writes its own half and reads the other. Only one frame is
                                    in flight, so the halves never meet.
Ring write against configuration    The handover carries the snapshot taken when it opened. A write made
handover                            while one is open is carried by the next handover, which opens when
                                    this one closes.
Register write against ring read    Messages are served in arrival order, so a read after a write returns
                                    the written value.
Descriptor back-pressure            Descriptors wait in order. The next frame cannot start, since
                                    ``bitmap_ready`` stays low until its end-of-list is transferred.
Configuration write during a frame  The frame keeps the configuration taken at its first beat. The core
                                    takes the handover in the cycle in which the frame ends, so the next
                                    frame uses it. If the core sees the request only after that cycle, the
                                    next frame uses it unless its first beat is accepted in the first
                                    cycle in which ``bitmap_ready`` is high, and otherwise the frame after
                                    it does (section 5.1).
``STATUS`` read against a status    Revision 3. The set wins over the clear of ``ERROR_SEEN``. The read
load with a new error               response carries the ``STATUS`` from before the load, with bit 18 as
                                    it was, and the flag is 1 afterwards.
``STATUS`` write against a status   Revision 3. The write changes nothing and the load takes place. The
load                                write response carries the ``STATUS`` from before the load.
Error frame end against an open     Revision 3. The core keeps its record of the new error until the next
status handover                     snapshot is loaded, which carries it.
==================================  =====================================================================

10. Resets
==========

Each reset input passes a two-flop synchronizer in its own domain, so a
reset takes effect at the second rising edge of that domain's clock after
the input falls and ends at the second edge after it rises. The outputs
that the table below names low are low in every cycle from the edge at
which the reset takes effect to the edge at which it ends, the first of
these cycles included.

The data registers are cleared one edge later. ``desc_data`` and
``ring_out_data`` are 0 from the second cycle of the reset of their
domain. In the first cycle, ``desc_data`` still shows either its value of
section 2 or a descriptor that the reset drops, and ``ring_out_data``
shows the oldest message held in the node, which the reset drops, or its
value of section 2 when the node holds none.

The outcome of each reset is given in the table below.

===================  ====================================  ==============================================
Case                 During the reset                      First cycle after it ends
===================  ====================================  ==============================================
Core reset alone     ``bitmap_ready`` and ``desc_valid``   ``bitmap_ready`` stays low until the core has
                     low. The frame in flight and every    taken a fresh configuration handover. The
                     queued descriptor are dropped. The    configuration is the default until then. The
                     configuration returns to the          next frame is frame 0 and restarts the
                     defaults.                             histories.
Ring reset alone     ``ring_in_ready`` and                 ``ring_in_ready`` is high, and a message
                     ``ring_out_valid`` low. Messages      offered in that cycle is accepted. The core
                     held in the node are dropped.         keeps the configuration that it holds and
                     Registers return to their defaults.   starts no new handover.
Both resets          As both rows above.                   No handover is open. The core asks for a
                                                           snapshot, which holds the defaults.
===================  ====================================  ==============================================

Each reset input must be held low for at least three cycles of its own
domain's clock while that clock runs. While both inputs are held low,
either clock may stop low and ``clk`` may change its period. Both inputs
are low together from power-up, and can then be released in either order.

A core reset and a ring reset count as a reset of both domains when both
of the following hold. The two inputs are low together at a rising edge
of ``clk``; and ``rst_n`` falls at least three ``clk`` cycles before the
last rising edge of ``ring_clk`` at which ``ring_rst_n`` is low. At
power-up, ``ring_rst_n`` must stay low until a rising edge of ``ring_clk``
at least three ``clk`` cycles after the first rising edge of ``clk``. Both
inputs held low from power-up then meet both conditions, from any state of
the block's flip-flops, even when ``rst_n`` is released before the first
``ring_clk`` edge. The two sides act as follows.

* The core side clears its acknowledge, its status request and its status
  snapshot in every cycle of its reset in which it sees the ring domain in
  reset. It sees that from ``ring_rst_n``, synchronized on ``clk``, and
  from the ring domain's own reset, which outlasts the input by two
  ``ring_clk`` cycles.
* The core asks for a snapshot from its reset until it takes one, and it
  takes none while it sees the ring domain in reset. The ring side clears
  its request and its status acknowledge, and loads the defaults into the
  configuration snapshot, in every cycle of its reset in which it sees
  that the core asks. It sees the core's request two or three
  ``ring_clk`` edges after the core raises it, so a core reset shorter
  than a ``ring_clk`` cycle, or one that ended before the first
  ``ring_clk`` edge, is still seen.

A ring reset that starts after a core reset alone, before the core has
taken its configuration, therefore also clears the ring side's half.

A handover that is open when one domain is reset alone completes with the
snapshot that it holds, since neither reset changes the request, the
acknowledge or the snapshot while a handover is open. After a ring reset
alone the core can thus still take a snapshot written before the reset.
``STATUS`` and ``STATUS_GEOM`` read their reset value 0 after a ring reset
until the ring side loads the core's next status snapshot, after the
core's next end-of-list descriptor or configuration handover.
``STATUS_GEOM`` then shows which geometry the core uses.

The status that the core sends after taking its first configuration after
a core reset holds 0 in its frame fields: ``STATUS`` bits 15:0, 16, 17
and 31:24, and the rectangle count of ``STATUS_GEOM``. ``COLS`` and
``ROWS`` in use are those of the configuration taken.

In revision 3 a ring reset alone clears ``ERROR_SEEN``, and a read of
``STATUS`` in the first ring cycle after the reset ends returns it as 0,
unless a snapshot with a new error is loaded in that cycle, which sets it
for the next read. A snapshot with a new error that was open across the
ring reset sets it once it is loaded. A core reset alone leaves
``ERROR_SEEN`` as it is, and a read in the first ring cycle after the
core reset ends returns its value from before the reset. The core reset
drops the core's record of an error frame whose status has not yet been
loaded into a snapshot, so that frame does not set the flag. A reset of
both domains clears the flag and the record.

``NEIGHBOR_MIN`` follows the same rules as every other field. After a
ring reset alone ``SCORE`` reads the field as 0, but the core keeps the
minimum that it holds until the next handover, which software opens by
writing a configuration register. After a core reset alone the register
keeps its value, and the core takes it again by the fresh snapshot that
it asks for before its next frame.
