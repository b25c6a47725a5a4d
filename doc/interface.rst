=====================
BAALBEK-SCD interface
=====================

BAALBEK-SCD takes channel LLRs of polar frames of length 1024 on a stream at its
south edge, decodes each frame in one of its lanes, and inserts the decoded bits
as eight result beats into a chain that runs through the block from west to east.
You configure it over APB. This document gives what you see at the ports and in
the registers, and it is the reference for the testbench. The algorithm, the
memories, the clocks and the floorplan are in the plan (BAALBEK-SCD plan). The number
of lanes (parameter ``LANES``, 2 to 4) changes neither the ports nor the registers.

Ports
=====

Every port that has a clock is sampled or driven on the rising edge of that
clock. The layer is that of the pin in the layout.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 22 8 12

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Layer
   * - ``clk``
     - in
     - 1
     - (decoder clock)
     - north
     - M5
   * - ``rst_n``
     - in
     - 1
     - asserts at any time, released into ``clk``
     - north
     - M5
   * - ``apb_clk``
     - in
     - 1
     - (APB clock)
     - north
     - M5
   * - ``apb_rst_n``
     - in
     - 1
     - asserts at any time, released into ``apb_clk``
     - north
     - M5
   * - ``llr_valid``
     - in
     - 1
     - ``clk``
     - south
     - M5
   * - ``llr_last``
     - in
     - 1
     - ``clk``
     - south
     - M5
   * - ``llr_data``
     - in
     - 192
     - ``clk``
     - south
     - M5
   * - ``llr_ready``
     - out
     - 1
     - ``clk``
     - south
     - M5
   * - ``res_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - M4 and M6
   * - ``res_in_tag``
     - in
     - 15
     - ``clk``
     - west
     - M4 and M6
   * - ``res_in_data``
     - in
     - 128
     - ``clk``
     - west
     - M4 and M6
   * - ``res_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - M4 and M6
   * - ``res_out_tag``
     - out
     - 15
     - ``clk``
     - east
     - M4 and M6
   * - ``res_out_data``
     - out
     - 128
     - ``clk``
     - east
     - M4 and M6
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - north
     - M5
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - north
     - M5
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - M5
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - M5
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - north
     - M5
   * - ``stat_busy``, ``stat_done``, ``stat_err``
     - out
     - 1 each
     - ``clk``
     - north
     - M5
   * - ``scan_en``
     - in
     - 1
     - none (0 in the functional mode)
     - north
     - M5
   * - ``scan_in``
     - in
     - 17
     - chains 0 to 15 on ``clk``, chain 16 on ``apb_clk``
     - north
     - M5
   * - ``scan_out``
     - out
     - 17
     - as ``scan_in``
     - north
     - M5

``scan_out`` is driven 0 in the RTL. The chains are stitched in the layout, so
only a netlist shifts data through them. Every west chain pin has an east partner
at the same offset on the same layer, so that abutted copies connect without
wires.

LLR stream
==========

A beat transfers on a rising ``clk`` edge at which ``llr_valid`` and ``llr_ready``
are both 1. ``llr_ready`` comes from a register and never depends on
``llr_valid`` in the same cycle. You may raise or drop ``llr_valid`` in any cycle.
The block reads ``llr_data`` and ``llr_last`` only in a transfer.

A beat holds 32 LLRs. LLR i (0 to 31) of the beat is ``llr_data[6i+5:6i]``, in
6-bit two's complement. A frame is 32 beats, and LLR i of beat b is channel LLR
32b + i. ``llr_last`` is 1 on beat 31 and only there. How the block uses the 64
codes is given in the plan, section Algorithm.

Framing
-------

The block counts the beats that transfer. The count starts at 0 after reset and
again after every beat that has ``llr_last`` set. A frame is good when
``llr_last`` comes with beat 31. Any other frame is dropped:

* An early ``llr_last`` (on beat 0 to 30) ends the bad frame on that beat. The
  next beat is beat 0 of a new frame.
* A missing ``llr_last`` on beat 31 drops the frame at beat 31. The block then
  accepts and discards every beat up to and including the next one that has
  ``llr_last`` set, and counts from 0 after it.

A dropped frame frees its input buffer slot, increments ``ERRCNT`` and sets the
sticky frame error (``STATUS`` bit 2 and ``stat_err``). It gets no frame number
and gives no result beats. The block records the error on the first ``clk`` edge
after the transfer of the beat that shows it (the one with the early
``llr_last``, or beat 31 without it): the sticky error, ``ERRCNT`` and
``stat_err`` (while the error mask is 0) change on that edge.

Because the count restarts after a reset, the rest of a frame that a reset of
the block cut off arrives as a short frame with an early ``llr_last``, and it is
dropped and counted like any other.

Back-pressure
-------------

The input buffer holds four frames, one per slot. Beat 0 of every frame, good or
bad, transfers only when a slot is free, and the frame keeps that slot until it
is dropped or until the loader has read its last beat. The later beats of a frame
never wait for a slot, and beats that are being discarded never wait at all.
``llr_ready`` is therefore 0 only while the ``clk`` domain is in reset (see
Resets) and while beat 0 of a frame waits for a slot, and it rises again no
later than one edge after a slot is freed. A load starts on the first ``clk``
edge at which a complete frame waits, ``CTRL.enable`` is 1, the previous load
has ended and the next lane in turn is idle. It frees the frame's slot on the
32nd edge after that, and ``llr_ready`` is 1 after that edge.

Good frames get frame numbers 0, 1, 2 and so on in the order in which their beat
31 transfers, counted from 0 after reset and modulo 256. They are decoded in
that order, one per lane in turn, while ``CTRL.enable`` is 1. With the enable at
0 good frames wait in the input buffer, and the stream stops at the fifth frame.

Result chain
============

The chain carries one beat per cycle from ``res_in_*`` to ``res_out_*`` through
exactly one register, and it has no back-pressure. On every rising ``clk`` edge:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``res_in_valid``
     - Condition
     - ``res_out_valid``, ``res_out_tag``, ``res_out_data`` take
   * - 1
     - any, in reset too
     - 1, ``res_in_tag``, ``res_in_data``
   * - 0
     - ``clk`` domain out of reset and an own beat waiting
     - 1 and the oldest waiting own beat
   * - 0
     - otherwise
     - ``res_out_valid`` 0, tag and data undefined

A beat from the west always passes, and the block inserts its own beats only in
cycles without one. Own beats wait in the result FIFO, and lanes stall when it is
full, so no beat is ever lost. The chain register has no reset, and during a
reset it keeps passing beats from the west (see Resets). After power-up its
content is undefined until the third ``clk`` edge with ``rst_n`` at 0.

A frame gives eight result beats, b = 0 to 7. Beat b carries message bit
u[128b + j] on ``res_out_data[j]``, for j = 0 to 127. Its tag is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Value
   * - ``[14:11]``
     - instance
     - ``CTRL`` bits [11:8] at the time the beat is inserted. A beat inserted
       on the edge that takes the write carries the old number.
   * - ``[10:3]``
     - frame
     - frame number (see Back-pressure)
   * - ``[2:0]``
     - beat
     - b

The beats of one frame leave in order 0 to 7. Beats of different frames may
interleave, and frames may finish out of frame-number order when their node-type
tables differ, so you must match beats to frames by their tag.

Status outputs
==============

All three are registers in the ``clk`` domain. They are 0 from the third or
fourth ``clk`` edge after ``rst_n`` falls until the domain leaves reset.
In release 1.5 and later the ``stat_err`` register loads the next value of the
sticky error ANDed with the inverse of the next value of the error mask, so it
changes on the same edges as the sticky error and the mask (section Error
mask).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Output
     - Meaning
   * - ``stat_busy``
     - 1 while at least one frame is in the block, one or two edges late. A frame
       is in the block from the transfer of its beat 0 until its beat 7 is
       inserted on the chain or until it is dropped. A frame dropped on its
       beat 0 counts as in the block for one cycle. Frames waiting for the
       enable count as in the block. ``STATUS.busy`` is the same signal.
   * - ``stat_done``
     - 1 for one cycle, the cycle after the one in which ``res_out_*`` show beat
       7 of an own frame. Two frames that end on consecutive cycles give two
       consecutive cycles at 1.
   * - ``stat_err``
     - The sticky frame error, ``STATUS`` bit 2. In release 1.5 and later, the
       sticky frame error while ``CTRL`` bit 1 (the error mask) is 0, and 0
       while the mask is 1 (section Error mask).

APB registers
=============

The slave follows APB3 with wait states and error responses, 32 bits wide. An
access starts with a setup phase (``apb_psel`` 1, ``apb_penable`` 0) and
continues with an access phase (both 1) that ends on the edge at which
``apb_pready`` is 1. ``apb_pslverr`` and ``apb_prdata`` are valid only in that
cycle. Addresses are byte addresses, and ``apb_paddr[1:0]`` is ignored.

Every register lives in the ``clk`` domain, so a mapped access crosses into it
and back by a handshake and takes wait states. The number of wait states is not
fixed, and in the functional mode every access ends within 16 ``apb_clk`` cycles
of the start of its access phase, outside resets. The accesses in the table below
end at once, with ``apb_pready`` at 1 in the first cycle of the access phase and
no crossing.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - rw
     - 0x0000_0000
     - [0] enable (dispatch of frames to lanes), [11:8] instance number. In
       release 1.5 and later also [1] error mask (1 holds the ``stat_err``
       output at 0, section Error mask). Other bits are ignored on a write and
       read 0.
   * - 0x004
     - ``STATUS``
     - ro
     - 0x0000_0001
     - [0] drained, [1] busy, [2] frame error (sticky), [3] enable (a copy of
       ``CTRL`` bit 0). Other bits read 0.
   * - 0x008
     - ``ERRCNT``
     - rw
     - 0x0000_0000
     - Read: [15:0] number of dropped frames, held at 0xFFFF once it gets
       there. Bits [31:16] read 0. A write of any value clears the count and
       the sticky frame error.
   * - 0x00C
     - ``FRAMECNT``
     - rw
     - 0x0000_0000
     - Read: [31:0] number of decoded frames whose beat 7 was inserted on the
       chain since the ``clk`` domain's reset or since the last write of
       ``FRAMECNT``, modulo 2^32 (section Frame count). A write of any value
       clears the count. Release 1.1 and later; in release 1.0 the address is
       unmapped.
   * - 0x100 + 4k, k = 0 to 31
     - ``FROZEN[k]``
     - rw
     - 0x0000_0000
     - Bit j is the frozen flag of message bit u[32k + j] (1 = frozen).
   * - 0x200 + 4k, k = 0 to 3
     - ``NODETYPE[k]``
     - rw
     - 0x0000_0000
     - Bits [2j+1:2j] are the type of 16-node 16k + j (0 rate-0, 1 rate-1,
       2 repetition, 3 single parity check).

``STATUS.drained`` is 1 when ``CTRL.enable`` is 0, every lane is idle, the loader
is idle and the result FIFO is empty. Good frames may still wait in the input
buffer while the block is drained. After a reset the block is drained, so
``STATUS`` reads 0x0000_0001.

Error responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Access
     - Wait states
     - Result
   * - any address not in the map
     - none
     - ``apb_pslverr``, reads 0, no effect
   * - write to ``STATUS``
     - none
     - ``apb_pslverr``, no effect
   * - any mapped access while the APB side sees the ``clk`` domain in reset
     - none
     - ``apb_pslverr``, reads 0, no effect
   * - write to ``FROZEN`` or ``NODETYPE`` while ``STATUS.drained`` is 0
     - yes
     - ``apb_pslverr``, no effect
   * - every other access
     - yes
     - no error

Reads are always allowed. Writes to ``CTRL``, ``ERRCNT`` and ``FRAMECNT`` are
allowed whenever the ``clk`` domain is out of reset.

Frame count
-----------

``FRAMECNT`` counts the frames that leave on the chain, so that a stripe's
firmware can balance its copies by their decoded-frame rates. In what follows,
the insertion edge of a frame is the ``clk`` edge that loads its beat 7 into the
chain register, after which ``res_out_*`` show the beat for one cycle and
``stat_done`` is 1 in the cycle after that.

* A frame enters the count on the second ``clk`` edge after its insertion edge,
  the edge at which its ``stat_done`` pulse ends.
* A read samples the count on the ``clk`` edge that takes the read in the
  ``clk`` domain (the edge that loads the response for the bus side). It
  returns the count as it stood just before that edge: every frame whose
  insertion edge is at least three edges earlier, and none later. The value then
  crosses to the bus side with the response, as for every register.
* A write clears the count on the ``clk`` edge that takes it. A frame whose
  insertion edge is that edge or a later one is counted after the clear. A frame
  inserted before that edge is not counted, even though it enters the count
  only after the clear would have let it.
* A reset of the ``clk`` domain sets the count to 0. Frames whose beat 7 leaves
  on the edges between ``rst_n`` falling and the domain's reset (section
  Entering a reset) are not counted after it. A reset of the APB side alone does
  not change the count.
* Dropped frames give no beats and are not counted. West beats that pass
  through the chain are not counted either: each copy counts its own frames.
* The count wraps from 0xFFFF_FFFF to 0 and is not held.

The edge that takes an access is not visible at the ports. You can rely on it
lying no earlier than the first ``clk`` edge that follows the rise of
``apb_psel`` and no later than the last ``clk`` edge before ``apb_pready`` is
sampled at 1, so a read returns at least the frames inserted three or more edges
before the first of these, and at most those inserted three or more edges before
the last (since the last clear in both cases). Where ``apb_psel`` was 0 for at
least two ``apb_clk`` cycles before the setup phase, the edge that takes the
access is the third ``clk`` edge after the first ``clk`` edge that follows the
setup edge (the ``apb_clk`` edge at which ``apb_psel`` is first sampled at 1),
whatever the phase of the two clocks. An access that follows the previous one
more closely can start its crossing one ``apb_clk`` cycle later.

You cannot rely on a fixed number of ``clk`` edges between two ``apb_clk``
edges. Unless the ``apb_clk`` period is a whole number of ``clk`` periods, that
number changes from one ``apb_clk`` period to the next with the phase of the two
clocks (at 645 ps an ``apb_clk`` period spans 7 or 8 ``clk`` edges, and four of
them 31 or 32). A frame event that one access sees therefore places a later
access only to within one ``clk`` edge, and a read or write that lands within
one edge of a frame's limit in the rules above can take either outcome. A
``FRAMECNT`` read on a quiet block is exact.

Error mask
----------

Release 1.5 and later. ``CTRL`` bit 1 is the error mask. It lets software mask
a ``stat_err`` interrupt at the block while it polls ``ERRCNT`` or ``STATUS``.

* The mask is read-write and reads back in ``CTRL`` bit 1. It is 0 after a
  reset of the ``clk`` domain, like the other ``CTRL`` bits, and a reset of the
  APB side alone does not change it.
* While the mask is 1 the ``stat_err`` output is 0. While it is 0, ``stat_err``
  shows the sticky frame error. ``STATUS`` bit 2, the sticky error itself and
  ``ERRCNT`` do not depend on the mask: a frame error sets the sticky error and
  is counted whatever the mask, and a write of ``ERRCNT`` clears the sticky
  error whatever the mask.
* A write of ``CTRL`` sets the mask on the ``clk`` edge that takes the write,
  the same edge at which the enable and the instance number change, and
  ``stat_err`` follows the new mask from that edge, with no further edge.
  The acknowledge then crosses back to the APB side through its two-stage
  synchronizer, so that edge comes at least one ``apb_clk`` period before the
  write completes. When the write completes, ``stat_err`` already follows the
  new mask: zero ``clk`` edges after the completion. Clearing the mask while the
  sticky error is 1 sets ``stat_err`` from that edge.
* A frame error recorded on the edge that takes a mask write sets the sticky
  error on that edge. After the edge, ``stat_err`` is 0 if the write set the
  mask and 1 if it cleared it. The error is counted in ``ERRCNT`` in both cases.
* With the mask at 0, which is its value after every reset, every port and
  register behaves as in release 1.4, so a chip that never writes bit 1 sees no
  change. Software that writes ``CTRL`` must write bit 1 as it wants the mask,
  since bit 1 was ignored before release 1.5.
* ``stat_err`` is a register of its own, so it does not pulse when the sticky
  error and the mask change on one edge, and it is 0 from the first edge of a
  ``clk`` reset.
* In scan shift the mask's flip-flop is one stage of a ``clk`` chain and takes
  the shifted data, so ``stat_err`` follows the shifted values of the mask and
  the sticky error and means nothing, as the other status outputs. A capture
  edge (``scan_en`` 0) loads the mask as a functional edge would: 0 with
  ``rst`` at 1, the written bit on a ``CTRL`` write, its own value otherwise.
  After scan test, a reset of the ``clk`` domain returns the mask to 0.

Tables and the enable
---------------------

To change the frozen set or the node types, you clear ``CTRL.enable``, poll
``STATUS`` until drained is 1, write the tables and set the enable again.
Clearing the enable stops dispatch. A frame that the loader has already claimed
is decoded and leaves on the chain, and good frames that were not claimed wait in
the input buffer. Setting the enable resumes dispatch with the oldest waiting
frame and the next lane in turn. A frame is decoded with the tables in force when
the loader claims it, so frames that waited in the input buffer across a table
change use the new tables.

Resets
======

Each reset port asserts its domain's reset at once and releases it in step with
its clock. The reset seen by the logic (``rst`` in the ``clk`` domain,
``apb_rst`` in the ``apb_clk`` domain) is a register. It is 1 from the second or
third edge of its clock after the port falls until the fourth or fifth edge after
the port rises. No port accepts a transfer while the logic behind it is in reset,
and the chain is the only path that keeps working.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The whole ``clk`` domain is reset. Every register in the map returns to
       its reset value, the input buffer, the lanes and the result FIFO are
       emptied, and the beat count, frame number and lane turn restart at 0.
       ``llr_ready`` and the status outputs are 0, and the chain passes west
       beats and inserts no own beat. The APB side is not reset. From the
       second or third ``apb_clk`` edge after ``rst_n`` falls it sees the
       ``clk`` domain in reset and ends every mapped access at once with
       ``apb_pslverr``. In the functional mode it sees the domain out of reset
       again by the eighth ``apb_clk`` edge after ``rst_n`` rises.
   * - ``apb_rst_n`` alone
     - The APB slave and its half of the handshake are reset. ``apb_pready``
       and ``apb_pslverr`` are 0. No register changes, because they all live in
       the ``clk`` domain, and the stream, the lanes, the chain and the status
       outputs carry on.
   * - both
     - Both of the above. The two resets may fall and rise in either order.

Both clocks must run during either reset. ``apb_clk`` may stop while no APB
access is in flight, except during either reset. The minimum low time of each
port is:

.. list-table::
   :header-rows: 1
   :widths: 18 40 21 21

   * - Port
     - Minimum low time
     - Functional clocks
     - Shift clocks
   * - ``rst_n``
     - 4 ``apb_clk`` periods plus 4 ``clk`` periods
     - 22.84 ns
     - 80 ns
   * - ``apb_rst_n``
     - 4 ``apb_clk`` periods
     - 20 ns
     - 40 ns

A ``rst_n`` pulse shorter than its minimum is outside the specification. A
write in flight can then take effect in the ``clk`` domain and still end with
``apb_pslverr``. The plan, section Minimum reset lengths, shows what these
lengths cover, and the integration notes (BAALBEK-SCD integration notes),
section Stripe reset, give the longer rule for a stripe of abutted copies.

Entering a reset
----------------

Between a reset port falling and its domain's reset asserting, the block still
works normally for two or three edges:

* A beat may still transfer on the first two or three ``clk`` edges after
  ``rst_n`` falls. The reset then discards it.
* Own beats may still be inserted on those edges, so a frame can leave only some
  of its beats. When its beat 7 leaves then, its ``stat_done`` may be missing.
* An APB access in flight when ``rst_n`` falls either ends with ``apb_pslverr``
  and no effect, or completes before the APB side sees the reset. A read that
  completes returns the register's value from before the reset, and a write that
  completes is then undone by the reset. Either outcome is allowed.
* An APB access in flight when ``apb_rst_n`` falls may still complete, because
  ``apb_pready`` and ``apb_pslverr`` are masked by the synchronised reset, which
  takes two edges to assert. Such an access ends as it would without the reset.
  The edge at which the mask acts depends on the phase of the fall, counted in
  rising ``apb_clk`` edges after it:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - ``apb_rst_n`` falls
       - Last edge that can complete the access
       - ``apb_pready`` and ``apb_pslverr`` are 0 at
     * - 2.5 ns (half a period) or more before the next edge
       - the second
       - the third and every later edge until the reset ends
     * - less than 2.5 ns before the next edge
       - the third
       - the fourth and every later edge until the reset ends

  The constraints bound the path from ``apb_rst_n`` to its synchroniser to
  709 ps, so a fall half a period ahead of an edge is always taken at that edge.
  A fall that meets the budget of the other APB inputs is therefore in the
  first row. The APB master is reset with the slave and must drop ``apb_psel``
  while ``apb_rst_n`` is 0. A write that does not complete takes effect entirely
  or not at all, and you must read the register back to know which.

No APB access that started before a reset, or during ``rst_n``, takes effect
after the reset ends.

Leaving a reset
---------------

* After ``rst_n``, ``llr_ready`` stays 0 up to the fourth ``clk`` edge after
  ``rst_n`` rises and is 1 by the sixth. The first beat that transfers is beat 0
  of a frame. Frames are only buffered until you set ``CTRL.enable``.
* After ``rst_n``, in the functional mode, an APB access whose setup edge (the
  ``apb_clk`` edge at which ``apb_psel`` is first sampled at 1) is the eighth
  ``apb_clk`` edge after ``rst_n`` rises or a later one is carried out normally.
  Earlier ones may still end with ``apb_pslverr``.
* After ``apb_rst_n``, an access may start in the first cycle. While
  ``apb_rst`` is still 1 the slave holds ``apb_pready`` at 0, and then it carries
  the access out normally, even when its setup phase fell inside the reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A beat from the west and an own beat in one cycle
     - The west beat passes. The own beat waits in the result FIFO.
   * - Own beats waiting behind long west traffic
     - The FIFO fills, the lanes stall, the loader stops, the input buffer fills
       and ``llr_ready`` falls at the next beat 0. Nothing is lost.
   * - Two lanes with a result beat in one cycle
     - The result FIFO takes them in turn. The order between frames is free.
   * - Beat 0 of a frame while all four slots are taken
     - ``llr_ready`` is 0 until the loader has read the last beat of a frame,
       which frees its slot. A new frame never overwrites a frame being loaded.
   * - ``llr_last`` early or late
     - The frame is dropped as in Framing.
   * - A read and a write of one macro address on one edge
     - The read returns the old word. The design never does this: the loader
       never reads the slot that the stream writes, a lane issues a read of a
       word only after the edge that writes it, and the loader writes only idle
       lanes.
   * - A write of ``FROZEN`` or ``NODETYPE`` while not drained
     - Refused with ``apb_pslverr``. The tables keep their value.
   * - A read of ``FROZEN`` or ``NODETYPE`` while frames are decoded
     - Allowed. It returns the value in force and does not disturb decoding.
   * - A write that clears ``CTRL.enable`` while frames are in flight
     - Claimed frames finish. ``STATUS.drained`` rises once they have left.
   * - A write of ``CTRL`` bits [11:8] while own beats are leaving
     - Beats inserted after the write has reached the ``clk`` domain carry the
       new instance number. A beat inserted on the edge that takes the write
       carries the old number.
   * - A write of ``ERRCNT`` on the edge at which a new frame error is recorded
     - The clear takes effect first and the new error is counted after it. The
       count reads 1 and the sticky error stays set.
   * - A write of ``CTRL`` bit 1 on the edge at which a frame error is
       recorded (release 1.5 and later)
     - The sticky error is set and the error counted. ``stat_err`` is 0 after
       the edge if the write set the mask, 1 if it cleared it (section Error
       mask).
   * - ``rst_n`` alone with the error mask at 1 (release 1.5 and later)
     - The mask, the sticky error and ``ERRCNT`` return to 0 with the ``clk``
       domain's reset, and ``stat_err`` is 0 during it. After the reset
       ``stat_err`` shows new errors until the mask is written again.
   * - A frame error while the count is 0xFFFF
     - The count stays at 0xFFFF and the sticky error is set.
   * - A write of ``FRAMECNT`` on the insertion edge of a frame
     - The clear takes effect first and that frame is counted after it. The
       count reads 1 once the frame has entered it (section Frame count).
   * - A write of ``FRAMECNT`` one or two edges after the insertion edge of a
       frame
     - The frame was inserted before the write and is not counted. The count
       reads 0.
   * - A read of ``FRAMECNT`` on the insertion edge of a frame, or on either of
       the two edges after it
     - The read returns the count without that frame. A read on the third edge
       after the insertion edge or later includes it.
   * - ``rst_n`` alone while frames leave
     - The count returns to 0 with the ``clk`` domain's reset and counts from 0
       the frames whose insertion edge follows the reset's end. A read in
       flight ends as in Entering a reset.
   * - ``apb_rst_n`` alone while frames leave
     - The count carries on. An access in flight ends as in Entering a reset.
   * - Both resets while frames leave
     - As for ``rst_n`` alone.
   * - An APB access during ``rst_n``, or in flight when it falls
     - As in Entering a reset.
