================
BAALBEK-SCD plan
================

BAALBEK-SCD is a successive-cancellation decoder for polar codes of length 1024,
hardened on ASAP7 as one flat block that twelve copies abut side by side in the
chip's channel-decoding stripe. Four lanes decode one frame each, so the block
takes a new frame every 192 cycles of the 1.41 GHz decoder clock, about 7.5 Gb/s
of coded bits. Channel LLRs enter on a 192-bit stream at the south edge and wait
in a shared input buffer. A loader copies each frame into the memory of the next
lane in turn, the lane walks the decoding tree, and its result beats join the
result chain that runs from the west edge to the east edge. The frozen set and
the node types are written over APB.

This document is the specification of the algorithm, the memories, the schedule,
the clocks and resets, the floorplan and the budgets. What you see at the ports
and in the registers is specified in the interface document (BAALBEK-SCD
interface).
The targets come from the requirements, section Targets.

Algorithm
=========

The RTL, the reference model (model/scd_model.py) and the expected results in
tests/cases/ agree bit for bit on the following rules.

Decoding tree
-------------

The root node holds the 1024 channel LLRs. A node of n LLRs alpha[0..n-1] has a
left child with alpha_L[j] = f(alpha[j], alpha[j + n/2]) and a right child with
alpha_R[j] = g(alpha[j], alpha[j + n/2], beta_L[j]), for j = 0 to n/2 - 1. The
left child is decoded first. The node's decisions are beta[j] = beta_L[j] xor
beta_R[j] and beta[j + n/2] = beta_R[j]. The walk stops at the 64 nodes of 16
LLRs (16-nodes), numbered k = 0 to 63 from left to right. 16-node k yields the
message bits u[16k] to u[16k + 15].

Arithmetic
----------

A channel LLR is a 6-bit two's complement code. The code -32 is taken as -31,
and the value is then sign-extended to 8 bits. Every LLR inside the block is 8-bit
two's complement and lies in -127 to +127.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - f(a, b)
     - sign(a) * sign(b) * min(abs(a), abs(b)), where sign(x) is -1 for x < 0
       and +1 otherwise. f(0, b) is 0.
   * - g(a, b, u)
     - sat(b + a) for u = 0 and sat(b - a) for u = 1, where sat clamps to
       -127 to +127.
   * - hd(x)
     - 1 for x < 0 and 0 otherwise, so a zero LLR decides 0.

Constituent decoders
--------------------

The node-type table selects the decoder of each 16-node from its LLRs l[0..15].
The frozen set plays no part in the decisions.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Type
     - Decoder
     - Decisions beta[0..15]
   * - 0
     - rate-0
     - all 0
   * - 1
     - rate-1
     - beta[i] = hd(l[i])
   * - 2
     - repetition
     - every beta[i] = 1 if S < 0, else 0, where S is the exact sum of the 16
       LLRs (-2032 to +2032, never saturated). A zero sum decides 0.
   * - 3
     - single parity check
     - beta[i] = hd(l[i]). If the xor of all 16 is 1, beta[m] is inverted,
       where m is the position of the smallest abs(l[i]), the lowest such
       position on a tie.

Message bits
------------

The message bits of 16-node k come from its decisions through the 16-bit polar
transform, x = beta * F^(x)4 with F = [[1, 0], [1, 1]]. It is computed in place
by four butterfly stages, for s = 1, 2, 4 and 8: for every i with bit s of i at
0, x[i] = x[i] xor x[i + s]. Index 0 is the first position of the node, that is
the lowest LLR index and the lowest u index. Every position whose frozen bit is
1 is then forced to 0, and u[16k + i] = x[i]. The transform is its own inverse,
and the model uses the same function to encode its test frames.

Data path
=========

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Cells (estimate)
   * - ``baalbek_scd``
     - top, parameter ``LANES`` (4, accepted 2 to 4)
     -
   * - ``scd_llr_in``
     - stream interface, framing, input buffer, loader
     - 3,000
   * - ``scd_lane`` (per lane)
     - controller, memory slices, f/g row, 32-node stage, constituent decoders,
       partial sums, result assembly
     - 14,500
   * - ``scd_config``
     - registers and tables in the ``clk`` domain, one table read port per lane,
       the ``clk`` half of the APB handshake
     - 6,000
   * - ``scd_result``
     - result FIFO, lane arbitration, chain register
     - 3,000
   * - ``scd_apb``
     - APB slave and its half of the handshake
     - 1,000
   * - wrappers
     - ``scd_ram_128x64``, ``scd_ram_64x64``, ``scd_clock_gate``,
       ``scd_sync``, ``scd_reset_sync``
     -

The estimates add up to about 71,000 cells. The first synthesis of the
committed RTL gave 61,212 cells, and the routed block holds 69,701 logic cells
after the clock tree and repair, both counted by sign-off. ``LANES`` is 4, and
the floorplan below is derived for 4.

Input buffer and loader
-----------------------

The input buffer is three ``fakeregfile_128x64`` macros behind
``scd_ram_128x64``. Macro k holds ``llr_data[64k+63:64k]`` of every beat at
address {slot[1:0], beat[4:0]}, so the buffer holds four frames. The stream
writes one beat per cycle into the slot of the frame it receives.

The loader takes the oldest complete frame while ``CTRL.enable`` is 1 and the
next lane in turn (0, 1, 2, 3, 0 and so on) is idle. It pulses that lane's claim
one cycle before its first write, reads the beats in the order 0, 16, 1, 17 and
so on up to 15, 31, and after each pair b, b + 16 writes lane words 2b and
2b + 1 as full words. That is 32 reads and 32 writes. On the way each LLR is
clamped and widened as in Arithmetic. Frame numbers count claims from 0 after
reset, modulo 256.

Lane memory
-----------

Each lane has four ``fakeregfile_64x64`` macros behind ``scd_ram_64x64``,
forming 64 words of 256 bits. Position p (0 to 31) of a word is bits
[8p+7:8p], positions 0 to 15 are the low half and 16 to 31 the high half. Slice m
(macro m) holds positions 4m to 4m + 3 in its bits [31:0] and positions
16 + 4m to 16 + 4m + 3 in its bits [63:32]. A row step pairs position i of the
low half with position i of the high half, so each group of four f/g units reads
and writes only its own slice.

A node of n LLRs uses n/32 words of its level buffer. Word w holds
alpha[16w..16w + 15] in the low half and alpha[n/2 + 16w..n/2 + 16w + 15] in the
high half. For the root this makes word 2b hold LLRs 32b to 32b + 15 (low) and
512 + 32b to 512 + 32b + 15 (high), and word 2b + 1 hold the next 16 of each.
The right child's LLRs overwrite the left child's in the same buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level buffer
     - Words
     - Addresses
   * - channel frame (1024)
     - 32
     - 0 to 31
   * - 512
     - 16
     - 32 to 47
   * - 256
     - 8
     - 48 to 55
   * - 128
     - 4
     - 56 to 59
   * - 64
     - 2
     - 60 to 61
   * - spare
     - 2
     - 62 to 63

A read of a word on the edge that writes it returns the old word, and the
behavioural models in rtl/models/ do the same. The schedule never reads a word
before the edge after its write.

Lane schedule
-------------

A row step on a node of n LLRs issues n/32 reads, one per cycle. A read issued at
edge k is captured at k + 1, its f or g results are registered at k + 2 and
written at k + 3, so a dependent read issues at k + 4 at the earliest. The 32
results of a 64-node step go to registers instead, and the 32-node stage works
them: f32 in one cycle, the left decoder, g32 in one cycle and the right decoder.
Rate-0 and rate-1 decoders take one cycle, repetition and single parity check
take two, because the sum and the minimum search are split over two stages.
Decisions are registered, and the xor network and the g operand select fit in
the next cycle. A row g step's first read issues on the edge that registers the
left child's last decisions.

The reference model counts the cycles of this schedule exactly, from the claim
pulse (edge 0) to the transfer of beat 7 to the result FIFO, with
``python3 -m model.schedule``. It prints:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the worst case (every 16-node repetition or SPC)
     - Cycles
   * - claim to first row read
     - 36
   * - further row reads
     - 319
   * - waits for a parent's writes (first read of each 64-node f step)
     - 32
   * - hand-off of 64-node steps to the 32-node stage
     - 64
   * - f32 and g32
     - 64
   * - constituent decoders
     - 128
   * - row g steps whose first read shares a decision edge
     - -31
   * - last decisions to beat 7
     - 4
   * - total
     - 616

The best case (every 16-node rate-0 or rate-1) is 552 cycles. If the g operand
select cannot share the cycle of the read, each of the 31 row g steps waits one
cycle more, and ``python3 -m model.schedule --g-select 1`` gives 583 and 647.
The budget of a lane is the model's worst case for the variant that the RTL
builds, 616 or 647 cycles, against the 768 of the requirements. The RTL builds
the first variant. The lane testbench (``tb/run_lane.py``) measures 548 to 612
cycles per frame without stalls, 4 under the model's 552 to 616. Four lanes in
turn then take a frame every 154 (or 162) cycles, and the sustained bench run
must report at most 192. The loader is shared. A load writes the frame's last
word into its lane on the 36th edge after it starts, and it frees the frame's
slot on the 32nd, so the next load can start 33 edges after the last and the
loader limits the block to one frame per 33 cycles, well clear of either.

Results
-------

Eight 16-nodes give one 128-bit result beat, so beat b holds u[128b] to
u[128b + 127]. A lane hands its beats to ``scd_result`` by a valid and ready
pair and stalls while the beat is not taken. ``scd_result`` takes the lanes in
turn into a result FIFO of four entries, and the chain register inserts the
oldest entry in a cycle without a west beat. A lane is idle again once its beat
7 has been taken.

From release 1.1 the configuration unit counts the block's decoded frames in
``FRAMECNT``. It takes ``stat_done`` from the result unit, which follows the
insertion of each own beat 7 by two edges, so that the result unit and its chain
paths stay as released. The count is four bytes with a registered flag on each of
the lower three that marks it at 0xff, so a carry crosses at most one byte in a
cycle. A 32-bit adder in one cycle missed the clock by 335 ps in the first ECO
(``runs/eco_1.1.rst``). A write clears the count and drops the one ``stat_done``
pulse that can still be on its way from a frame inserted before it. The APB side
keeps its own map of the addresses that end at once with an error, and it maps
0x00C from release 1.1 on.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 709 ps (1.41 GHz)
     - 10 ns
     - everything except the APB slave
   * - ``apb_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - ``scd_apb`` and its half of the handshake

The two clocks are asynchronous. Their only crossings are the APB handshake and
the reset flags described below.

Reset synchronisers
-------------------

Each reset port enters an ``scd_reset_sync`` in its own domain. Two
``DFFASRHQNx1`` flip-flops assert at once and release on the second edge, and
two scan flip-flops follow them, so the domain's reset (``rst`` or ``apb_rst``,
active high) asserts and releases on clock edges. A reset that asserted
asynchronously at the pins of ``llr_ready``, ``apb_pready`` or the chain
insertion could leave those flip-flops metastable, which the two extra stages
avoid. The cost is that the reset asserts two or three edges after the port
falls, and the interface document gives the resulting windows. A third
``scd_reset_sync``, clocked by ``apb_clk`` and driven by ``rst_n``, tells the APB
side within three of its edges that the ``clk`` domain is in reset. The six ``DFFASRHQNx1``
flip-flops are the only flip-flops outside the scan chains, since the kit's scan
flip-flops have no asynchronous reset.

Every other flip-flop is a scan flip-flop with a synchronous reset from its
domain's reset, or none. Registers that only hold data may go without a reset.
The handshake's address, write data and read data registers must have none, so
that a reset of either side never changes them while the other side samples
them.

The domain's reset masks ``llr_ready``, ``apb_pready`` and the insertion of own
beats, so no port accepts a transfer while the logic behind it is in reset.

Minimum reset lengths
---------------------

The interface document, section Resets, gives the minimum low time of each
port. For ``rst_n`` the four ``apb_clk`` periods let the APB side raise its view
of the ``clk`` reset, end a request in flight and drop the request, and the four
``clk`` periods let the ``clk`` side see the dropped request through its
synchroniser while it is still in reset. Independently of the length, the
``clk`` side of the handshake ignores the request after a reset until it has
seen it low once. Together these keep a request raised before the reset from
being carried out after it. For ``apb_rst_n`` the four ``apb_clk`` periods hold
the request low long enough for the ``clk`` side to drop its acknowledge before
the APB side can raise a new request. Both lengths also exceed the two edges that
the clock gates need to open and pass a reset edge to the registers behind them.

Stripe reset
------------

The chain registers have no reset, so a stripe of abutted copies needs a
longer ``rst_n`` than one block in the shift mode. The integration notes
(BAALBEK-SCD integration notes), section Stripe reset, give the rule.

Handshake
---------

An APB access to a register crosses into the ``clk`` domain by a four-phase
request and acknowledge handshake, with a two-stage ``scd_sync`` on each of the
two signals. The APB side holds the access type, address and write data stable
while the request is high, and the ``clk`` side holds the read data and the error
flag stable while the acknowledge is high. The APB side raises a new request
only after it has seen the acknowledge of the previous one low. It also sees the
``clk`` reset through the third reset synchroniser ORed with a synchronised copy
of ``rst``, so that it keeps seeing the reset until the ``clk`` logic is out of
it. While it sees the reset it ends every mapped access at once with an error,
and it ends a request in flight the same way.

Clock gating
------------

``scd_clock_gate`` wraps the kit's ``ICGx1`` with its test enable on
``scan_en``. Gates stop idle lanes, the table registers between writes and the
partial-sum levels between updates. The enable of every gate whose registers
have a reset is its functional enable ORed with its domain's reset, so that a
synchronous reset reaches every gated register even when the gate was closed at
power-up. The low-power revision adds gates to registers without a reset
(section Low-power revision). A lane's gate opens with the
loader's claim pulse, one cycle before the first write into the lane memory.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. There are 17 scan chains, 0 to 15 on ``clk`` and 16 on
``apb_clk``. No chain mixes the two clocks, and no chain ends on the first stage
of a synchroniser, so that no ``scan_out`` pin follows a flip-flop that samples
the other domain. Chains 0 to 15 are balanced to within one flip-flop. The
chains are stitched after the first global placement, by location.

Release 1.1 adds the 36 flip-flops of ``FRAMECNT`` to ``scd_config`` as an ECO
on the routed release 1.0 block, and stitches each of them into the ``clk``
chain where it adds the least wire. The ECO keeps every cell and net of release
1.0 as it is, and rebalancing would restitch scan inputs across the whole block
and route their nets again. The chains that pass through the control strip
therefore take the new flip-flops (in the ECO build of commit 96c74c1, chains 14
and 15 took 19 and 17 and reached 710 and 708 flip-flops, so a shift takes 19
cycles more). For release 1.1 ``make eco-check-floorplan`` reads the ECO's list
of new cells. Every scan flip-flop that is not in the release 1.0 floorplan must
be on that list, and without the listed flip-flops chains 0 to 15 must still be
balanced to within one.

Floorplan
=========

Outline
-------

The outline was fixed at RTL freeze from the first synthesis of the committed
RTL, 61,212 cells. ``python3 scripts/outline.py build/synth/baalbek_scd.v``
prints the arithmetic below from that netlist, with every plain flip-flop
counted at the size of the scan flip-flop that replaces it (812.2 um2 more).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - standard cells of ``scd_llr_in``
     - 441.3
   * - standard cells of the four lanes
     - 6,325.3
   * - standard cells of ``scd_config``, ``scd_result`` and ``scd_apb``
     - 1,436.9
   * - standard cells of the top level
     - 6.2
   * - 16 lane macros, 16 x 8.36 x 28.0
     - 3,745.3
   * - 3 input macros, 3 x 8.36 x 33.6
     - 842.7
   * - total
     - 12,797.6

At 62% this needs 20,641 um2. The width must be a multiple of 1.728 um, the
least common multiple of the 0.054 um site and three 0.064 um M7 pitches, so that
the rows and the reserved M7 tracks (every third) continue unbroken from one
abutted copy to the next. The height must be a whole number of 0.270 um rows
between 1.99 and 2.01 times the width. The core leaves 0.54 um (10 sites) free
on the west and east, so that the standard cells of neighbouring copies stay
1.08 um apart, and one empty row on the south and north. There the rows' edge rails, the
vias that land on them and the ends of the straps would otherwise reach up to
23 nm past the die, where a neighbouring block or the chip's grid would see
them. ``make check-floorplan`` and ``make check-m7`` fail on any wire, via or pin
outside the die.

Of the outlines in that window, ``scripts/outline.py`` keeps the one whose
rows start nearest 62%, above or below it, counting the rows between the two
empty ones. That is 59 x 1.728 um wide and 758 rows high, whose 756 rows of core
start at 62.15%. The other heights at that width start between 62.24% and
62.65%, the widths one step narrower at 64.26% or more and one step wider at
60.55% or less. Its area is the sign-off goal ``die_area_um2`` of at most 20,866
um2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - 101.952 x 204.660 um (59 x 1.728 um, 758 rows, 1 : 2.007), 20,865.5 um2
   * - core
     - x 0.54 to 101.412, y 0.27 to 204.39, 1,868 sites, 756 rows, 20,590.0 um2
   * - starting utilisation
     - 12,797.6 / 20,590.0 = 62.15% (61.99% over the full height)

Bands
-----

From south to north the block has three bands: the input strip, the lane
columns and the control strip. The input macros stand on the first line of the
macro grid inside the core (y = 2.16 um), and the input strip ends on the grid
line above them (135 rows, up to y = 36.72 um). A full-width strip would be only
a third full, so the outer lane columns are L-shaped. They are 410 sites wide
beside the input strip and 415 sites above it, and the inner columns are 519
sites wide. The control strip is the top 86 rows. ``scripts/outline.py`` chooses
these widths from the netlist so that the fullest band is as empty as it can be.

Bands start at about the whole block's density. A band may start a little
above it where the data flow puts more logic, up to 64%, as long as placement
and global routing converge. A band's starting density is the area of its own
units' cells after the scan swap plus the macros in it, over the band's area.
``make check-floorplan`` judges that density and prints the density after
placement, which is not judged because repair and the clock tree add cells of
neighbouring nets to a band. The figures are from that check on the placed
block of commit 4ab5464.

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 12 12

   * - Band
     - x (um)
     - y (um)
     - At the start
     - Placed
   * - input strip
     - 22.68 to 79.272
     - 0.27 to 36.72
     - 62.2%
     - 64.1%
   * - lane 0 column
     - 0.54 to 22.68, and 0.54 to 22.95 above the strip
     - 0.27 to 181.17
     - 62.3%
     - 63.7%
   * - lane 1 column
     - 22.95 to 50.976
     - 36.72 to 181.17
     - 62.2%
     - 63.4%
   * - lane 2 column
     - 50.976 to 79.002
     - 36.72 to 181.17
     - 62.2%
     - 63.5%
   * - lane 3 column
     - 79.272 to 101.412, and 79.002 to 101.412 above the strip
     - 0.27 to 181.17
     - 62.3%
     - 63.5%
   * - control strip
     - 0.54 to 101.412
     - 181.17 to 204.39
     - 61.3%
     - 65.4%

The placer fences each unit into its band. A room of 8.64 x 2.7 um at the middle
of the north edge, beside the clock and reset pins, is left to the top level's
own cells. ``scripts/outline.py`` counts those cells in the control strip, which
gives it 61.6% there. In each lane column, slice m's f/g units, its registers and
its quarter of the row-level partial sums sit beside macro m. The 32-node stage,
the constituent decoders, the remaining partial sums, the controller and the
result assembly fill the column above the macros. The control strip holds
``scd_result`` with the chain register at the middle of the width, and
``scd_config`` and ``scd_apb`` beside it.

Macros
------

Every macro has its pins on its west edge, on M4. A macro is placed with its
origin on a grid of 0.432 um in x (the least common multiple of the site and the
0.048 um M5 pitch) and 2.16 um in y (the least common multiple of the row and
the 0.048 um M4 pitch), so that its pins lie on tracks.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 28

   * - Macros
     - x (um)
     - Orientation
     - y (um)
     - Pins face
   * - input buffer slice k, k = 0 to 2
     - 32.832, 51.84, 70.848
     - R0
     - 2.16
     - the slice's write and read logic to the west
   * - lane 0, slice m = 0 to 3
     - 14.256
     - R0
     - 36.72 + 28.08m
     - lane 0 logic (west)
   * - lane 1, slice m
     - 23.328
     - MY
     - 36.72 + 28.08m
     - lane 1 logic (east)
   * - lane 2, slice m
     - 70.416
     - R0
     - 36.72 + 28.08m
     - lane 2 logic (west)
   * - lane 3, slice m
     - 79.056
     - MY
     - 36.72 + 28.08m
     - lane 3 logic (east)

The three input macros stand along the south edge at the east end of each third
of the input strip, below the LLR pins of their slice. Each lane's four macros are
stacked from the top of the input strip on the side next to its neighbour, so
lanes 0 and 1 and lanes 2 and 3 stand back to back. The stack pitch of 28.08 um
(104 rows) leaves 0.08 um between macros.

Each macro has a keep-out of 1.08 um for other cells, and a soft blockage 2.7 um
wider along its pin edge keeps global placement out so that hold buffers find
room there later. Signal wires on M5 are kept out of a 0.144 um column over
every macro pin edge. Wires that crossed the macro there took the tracks that
the pins' vias need, and the router then left shorts at the pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layer
     - Placement
   * - south
     - M5
     - over the input strip from west to east: ``llr_valid``, ``llr_last``,
       ``llr_ready``, then ``llr_data[0]`` to ``llr_data[191]``, all 0.288 um
       apart (6 tracks), so that bits 64k to 64k + 63 lie roughly over the
       third of the strip that holds input slice k
   * - west
     - M4 and M6
     - over the control strip from south to north: ``res_in_valid``,
       ``res_in_tag[0]`` to ``[14]``, ``res_in_data[0]`` to ``[127]``,
       alternating M4 and M6 from M4, 0.192 um apart on each layer (4 M4 tracks,
       3 M6 tracks), centred on the strip and spanning 13.7 um
   * - east
     - M4 and M6
     - ``res_out_*`` at exactly the offsets and layers of their west partners
   * - north
     - M5
     - ``clk`` on the track nearest the middle (50.988 um) with ``rst_n`` next
       to it, the APB pins to the west, the status and scan pins to the east,
       0.384 um apart (8 tracks)

Signals route on M2 to M7. Every third M7 track, at x = 0.016 + 0.192i um,
carries a routing blockage across the whole block and stays empty for the chip's
buses. The reserved tracks line up across abutted copies because the width is a
multiple of 0.192 um. ``make check-floorplan`` also holds the pins to their
edges and layers, the chain pins to their partners, the routing layers and the
reserved tracks.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 52

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - rails along the row edges
   * - M5
     - vertical
     - 0.12
     - 2.16
     - down to the M1 rails and to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.544
     - 10.8
     - joins the M5 straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - lies over every second M6 strap, across the full width
   * - M9
     - vertical
     - 1.6
     - 12.744
     - eight pairs per copy, carrying the ``VDD`` and ``VSS`` pins

The pitch of each layer is that of one supply. VDD and VSS straps alternate at
half the pitch. The M5 pitch puts at least three straps of each supply over
every 8.36 um macro. The M8 straps sit at the same height in every copy, so they
abut. They join the M6 straps by V6 and V7 stacks whose M7 pads sit only on
unreserved M7 tracks, and ``make check-m7`` finds any M7 shape, signal or
supply, on a reserved track of the routed block. The M9 pitch is an eighth of
the width, so the straps of a whole stripe form one uniform grid for the chip's
grid to land on. The supply pins are on M8 and M9 only.

The rails of the south and north rows of the core join the next rail of their
net by M3 stubs, because the straps end one row inside the core and one rail
segment between two input macros was otherwise cut off. The grid builder ends
the M9 straps 9 nm past the die, so ``flow/pdn.tcl`` clips every strap and supply
pin to the die after building the grid. With the empty rows on the south and
north, nothing else of the grid reaches the die's edge.

Clock tree
==========

The ``clk`` tree starts at the ``clk`` pin in the middle of the north edge, runs
its wires on M5 and M6 and uses large buffers. At the SS and FF corners the
insertion delay must be at most 380 ps and the skew at most 60 ps, over every
flip-flop and every macro clock pin. Each macro's two clock pins take one gated
clock from its wrapper. The macro clock pins get no offset from the flip-flops.
The ``apb_clk`` tree starts at its north pin and serves the control strip only.

Timing
======

The setup uncertainty is 25 ps and the hold uncertainty 8 ps. Cells and nets get
5% derates, early and late, and the macros 10% because their corner views are
derived rather than characterised. At most 25% of the cells may be SLVT. LVT is
unrestricted.

Register file corners
---------------------

The kit gives each register file one view, at 0.7 V and 25 C, with a
clock-to-output of 218 ps and 50 ps of setup and hold. Its own cells are about
45% slower at SS (0.63 V, 100 C) than at TT, so that view would be optimistic
at SS. ``scripts/derive_macro_views.py`` therefore writes a slow and a fast view
of each register file at run time (``make macro-views``), scaling the typical
view by ratios that it measures from the kit's SS/TT and FF/TT Liberty of
``DFFHQNx1`` and ``BUFx4``, each the ratio of the table means:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ratio
     - Source
     - SS / TT
     - FF / TT
   * - clock-to-output, minimum period
     - ``DFFHQNx1`` CLK to QN
     - 1.449
     - 0.731
   * - output transition
     - ``DFFHQNx1`` QN transition
     - 1.492
     - 0.734
   * - setup
     - ``DFFHQNx1`` D setup
     - 1.247
     - 1.144
   * - hold
     - ``DFFHQNx1`` D hold
     - 1.416
     - 0.776
   * - cell delay and transition (for comparison)
     - ``BUFx4`` A to Y
     - 1.397, 1.467
     - 0.755, 0.749

A hold constraint is scaled only upwards and never falls below the typical
view's 50 ps, so the fast view keeps 50 ps and the slow view has 70.8 ps. At SS
the clock-to-output becomes 316 ps, and 347 ps with the 10% derate. Every stage of
the flow, the timing views and sign-off read the slow view at SS, the typical
view at TT and the fast view at FF. Synthesis, which fixed the netlist at RTL
freeze, read the typical view.

A macro read leaves about 340 ps of the 709 ps period after its derated slow
clock-to-output, so read data is only registered. An f/g unit has one
full cycle. The repetition sum and the parity decoder's minimum search take two
stages each. The loop from a decision register through the xor network and the
g operand select back to a register sets the clock.

Every input port is captured by a register before it fans out, and every output
port comes straight from a register, with only the reset mask after it on
``llr_ready`` and ``apb_pready``. The chain has exactly one register from
``res_in_*`` to ``res_out_*``. Port budgets count from the mean clock arrival at
the registers, and every register on a port path is clocked within 30 ps of that
mean.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``llr_valid``, ``llr_last``, ``llr_data``
     - ``clk``
     - 320 ps in
     - 364 ps to the register
   * - ``llr_ready``
     - ``clk``
     - 320 ps out
     - 364 ps from the register
   * - ``res_in_*``
     - ``clk``
     - 350 ps in
     - 334 ps to the chain register
   * - ``res_out_*``
     - ``clk``
     - 360 ps out
     - 324 ps from the chain register
   * - ``apb_p*``
     - ``apb_clk``
     - 2.5 ns in and out
     - 2.475 ns
   * - ``stat_*``, ``scan_*``
     - own clock
     - half the period
     - half the period less 25 ps

Every path between ``clk`` and ``apb_clk`` ends in a synchroniser or carries data
held stable behind a synchronised request. Each is bounded to 709 ps without
clock latency and has no hold check. The reset ports have the same bound to their
synchronisers.

The macros need 50 ps of hold at every corner on their 2,704 input pins (16 x
142 and 3 x 144), which a scan flip-flop alone does not give at FF. The kit's HB
delay cells are kept for hold repair only, with one per pin in the cell budget.

Power and IR drop
=================

The analysis takes 1.2 mW for each 64x64 macro and 1.6 mW for each 128x64
macro, 24.0 mW for the 19 register files, in place of the power tables of the
kit's register file views. The views keep the kit's leakage of 128.9 uW for each
macro, and sign-off's power analysis also prices their pins' switching, so the
register files count 26.84 mW in the sign-off figure: 24.0 mW from the
specification, 2.45 mW of view leakage and 0.39 mW of pin switching (power report
of the release 1.0 sign-off run). That is 2.84 mW, or 12%, over the
specification's figure. The drop analysis is fed the same 51.5 mW in all (its
logs give 5.15e-02 W on each rail), so its figures carry the extra 2.84 mW and
are slightly pessimistic. No correction is made for it. The block is the only level of the hierarchy, so the whole static drop
limit of 2% of the supply on each rail is its own. The analysis feeds the grid
at the block's M9 supply pins, where the chip's grid joins it. The integration
notes give the power, the current per pin, the power density and the drop from
the sign-off run, so that the chip can budget its own share.

1.55 GHz speed grade
====================

The speed grade g1550 is release 1.1's block, function and ``FRAMECNT``
included, closed with a 645 ps decoder clock at SS, 0.63 V, 100 C for stripes
that need more throughput per copy. It drops into the same stripe as release
1.1: ports, outline, pin shapes, pin order and supply pins are the same, so a
chip picks a grade without changing its floorplan. Every other target stands.
The decoder-clock port budgets keep their share of the period, since the chip's
own logic runs at the faster clock too, and APB keeps its budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 1.41 GHz
     - g1550
   * - ``clk`` period at SS
     - 709 ps
     - 645 ps
   * - ``llr_*`` in, ``llr_ready`` out
     - 320 ps
     - 291 ps
   * - ``res_in_*`` in
     - 350 ps
     - 318 ps
   * - ``res_out_*`` out
     - 360 ps
     - 327 ps
   * - ``stat_*`` and clock-domain scan ports
     - 354.5 ps
     - 322.5 ps
   * - bound on crossings and reset ports
     - 709 ps
     - 645 ps

``constraints/grades.tcl`` holds each grade's period, cell flavours and SLVT
limit, and the constraints take the budgets from the period (the 1.41 GHz
figures scaled and rounded down to whole ps), so the grades cannot drift apart.
``make GRADE=g1550`` or the ``g1550-*`` targets build the grade in
``build/g1550`` by the same stage scripts, from the patched copy of ``rtl/`` that
release 1.1 synthesizes.

Paths of release 1.1 at 645 ps
------------------------------

Release 1.1's routed ECO database and its flow-extracted SPEF were timed at the
grade's period with ``make path-classes PATHS_GRADE=g1550`` and, for
calibration, at the released period with ``make path-classes PATHS_GRADE=base``.
The rule times setup at SS and hold at FF in separate sessions, on the
functional mode with propagated clocks, the 5% derates of the constraints and
10% on the register files. It writes the worst path of every endpoint of ``clk``
and ``apb_clk`` (25,163 at SS and 25,157 at FF) and sorts them into classes by
start and end names. No slack bound was applied. The database was release 1.1's
ECO as its release run built it from commit ``51d292e``, and the figures below
are from that run (``build/paths/g1550`` and ``build/paths/base``).

At 709 ps the same run gives +3.2 ps of setup and +8.4 ps of hold, where sign-off
gave +26.3 ps and +8.8 ps. The worst setup path is the same in both (the APB read
mux from ``u_config.access_address[2]`` to ``u_config.response_data[14]``), and
the clock arrivals, reconvergence credit and setup time agree within 3 ps. Its
data delay is 644.8 ps here and 622.0 ps in sign-off, because sign-off runs its
own extraction and its loads are lower (3.70 fF against 4.04 fF on the
``NOR5xp2`` output, for example). You should therefore read the figures below as
about 20 ps pessimistic on the longest paths. Hold does not depend on the period.

.. list-table:: Setup at SS, 645 ps, and hold at FF
   :header-rows: 1
   :widths: 24 10 9 11 11 14 9

   * - Class
     - Endpoints
     - Failing
     - Worst slack (ps)
     - TNS (ps)
     - Cell / wire / register file (%)
     - Hold (ps)
   * - Partial-sum loop
     - 8,105
     - 0
     - +2.4
     - 0
     - 97 / 3 / 0
     - +10.9
   * - Lane memory read to the f/g row
     - 3,056
     - 100
     - -22.6
     - -644.8
     - 100 / 0 / 0
     - +12.0
   * - 32-node stage
     - 2,047
     - 280
     - -28.3
     - -2,122.6
     - 100 / 0 / 0
     - +11.7
   * - Constituent decoders
     - 876
     - 93
     - -25.0
     - -703.5
     - 100 / 0 / 0
     - +11.3
   * - Result chain and ports
     - 2,800
     - 1
     - -1.6
     - -1.6
     - 92 / 8 / 0
     - +9.7
   * - LLR input and loader
     - 2,346
     - 1
     - -1.3
     - -1.3
     - 99 / 1 / 0
     - +9.0
   * - Configuration and APB response
     - 3,024
     - 75
     - -60.8
     - -1,845.7
     - 98 / 2 / 0
     - +8.4
   * - Register file input pins
     - 2,228
     - 25
     - -8.2
     - -129.2
     - 94 / 6 / 0
     - +11.1
   * - Other
     - 681
     - 0
     - +25.6
     - 0
     - 98 / 2 / 0
     - +9.0

In total 575 endpoints fail setup at 645 ps, with a TNS of -5,448.7 ps, and every
endpoint meets hold at FF. The shares are those of the worst path of each class.

Partial-sum loop
   The loop from the decision registers through the xor network and the g operand
   select meets 645 ps with +2.4 ps. Its worst path starts at the controller's
   ``fetch_word`` register and crosses 65 um to a ``beta`` register, so the
   selection address, not the xor network, is the longest part, and it is almost
   all cell delay.

Lane memory read to the f/g row
   The macro's read is not the limit. Every endpoint whose worst path starts at a
   register file has at least +194 ps, although the derated access time is 347 ps. The 100 failing
   endpoints are ``result`` registers fed from ``operands`` through the min-sum
   f/g unit, a local path of about 4 um whose delay is entirely in cells.

32-node stage
   This is the largest failing class. Its 280 endpoints are ``u_node32.leaf``
   registers, reached from the f/g row's ``result`` registers (201) and from
   ``low_half`` (79), so the f32 or g32 step in one cycle is too long. The wire
   share is under 1%.

Constituent decoders
   All 93 failing endpoints are the parity decoder's ``group_min`` registers,
   fed from ``u_node32.leaf``. The first stage of the minimum search is the
   limit, and it is a short local path made of cells.

Result chain and ports
   Only ``res_in_valid`` to ``u_result.res_out_tag[0]`` fails, by 1.6 ps. The path
   runs 85 um across the block and has the largest wire share of any class (8%),
   inside the chain's input budget of 318 ps. The class also holds the lanes'
   result assembly registers, which all pass.

LLR input and loader
   Only ``llr_valid`` to ``llr_ready`` fails, by 1.3 ps, a path through 26 um of
   logic within the 291 ps port budget. The fan-out of the input bus to the four
   lanes has positive slack.

Configuration and APB response
   This class holds the worst path of the block. Of its 75 failing endpoints, 30
   are the APB read data (``response_data``), whose mux grew with release 1.1's
   ``FRAMECNT`` and whose worst stage is a ``NOR5xp2`` of 123 ps. Another 29 are
   the frozen-set table read (``cfg_frozen``) addressed by the lanes' ``cfg_node``
   registers, and 16 are ``frame_count`` itself.

Register file input pins
   The 25 failing pins are write masks of lane memories, driven by the controller's
   ``state`` and ``write_high`` registers over up to 50 um. Wire is 6% of the
   worst path, and its largest stage is a ``BUFx6f`` of 87 ps that drives the
   mask toward the macro.

Other
   This class holds the lane controllers' own registers (``u_ctrl``), the reset
   synchronisers, the lanes' clock gates and the ``scan_out`` ports. None fails.
   The worst path is ``left_done`` to ``level`` inside a controller.

Means chosen
------------

The register files and the wires between units limit none of the classes, so
the grade keeps release 1.1's floorplan whole: outline, bands, macro places and
pins. The misses are local cell delay in four lanes and in the configuration
unit, which a netlist shaped for 645 ps and faster cells can close. The RTL is
not changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Means
   * - Configuration and APB response
     - Synthesis to 645 ps. The APB read mux and ``FRAMECNT`` enter a new layout
       whole, instead of as ECO logic placed between fixed cells.
   * - f/g row, 32-node stage, constituent decoders
     - Synthesis to 645 ps, then SLVT cells and sizing by setup repair on the
       paths that still miss.
   * - Register file input pins
     - Buffering and sizing of the write-mask nets by repair. The macros stay
       where they are, since their read path has over 190 ps in hand.
   * - Result chain and LLR ports
     - SLVT and sizing on the few cells between the port and its register. The
       port registers stay in the bands beside their edges.
   * - Partial-sum loop
     - None beyond repair. It meets 645 ps with 2.4 ps on the flow's pessimistic
       extraction.

SLVT cells go only where setup repair needs them. Synthesis maps to LVT alone,
every stage keeps the SLVT cells barred but during its setup repair, and
flip-flops, clock gates, clock buffers and hold cells stay LVT. The flow counts
the SLVT share over all standard cells after placement, the tree, global routing
and the final repair (``build/g1550/reports/slvt_*.txt``) against the 25% limit.
Faster cells shorten hold paths too, so hold is repaired and judged at FF after
each stage, as in the 1.41 GHz part. No clock latency is set by hand at launch
or capture. The clock tree is built as before, with its skew bound of 25 ps.

Every setup repair of the grade aims 10 ps beyond the clock (the grade's
``setup_margin``), because the first layout, repaired to 0 ps, met sign-off with
only 4.7 ps on the result chain's input paths. ``runs/g1550.rst`` compares the
outcome with the table above class by class.

Low-power revision
==================

The low-power revision is release 1.1's block, function and ``FRAMECNT``
included, at the same 709 ps decoder clock, with less power on the testbench's
sustained workload. It drops into release 1.1's place in the stripe: ports,
outline, pin shapes, pin order and supply pins are release 1.1's, so a chip
takes it without changing its floorplan. Every target of the 1.41 GHz part
stands, and sign-off's power on the workload must be at most 47.5 mW.

``lp/rtl.patch`` applies to the patched copy of ``rtl/`` that release 1.1
synthesizes, and ``make GRADE=lp`` or the ``lp-*`` targets build the revision in
``build/lp`` by the same stage scripts, in a new layout. The grade ``lp`` in
``constraints/grades.tcl`` has the base grade's period, cell flavours and
margins, and the testbench is release 1.1's.

Where the power goes
--------------------

``make power-breakdown POWER_RUN=FOLDER`` reads the power table of a sign-off
run and splits it by class, by unit and by register group. A flip-flop's clock
pin share is the clock pin's internal energy from the kit's tables times the
pin's transitions in the workload's activity. The rest of the flip-flop's power
is its data share. The clock tree is every buffer and inverter that the clock
nets pass through from the clock ports. A register group's load rate is the
share of ``clk`` cycles in which any of its flip-flops changes, counted on the
same netlist and workload by a probe, for one copy of the group (one lane, slice
or FIFO entry). A load that writes the value already held is not counted, so the
rate is a lower bound on the cycles in which the group needs its clock.

Release 1.1's sign-off power on the workload is 50.96 mW (power check of
``signoff/baalbek_scd_eco.toml`` on its routed block):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Class
     - Cells
     - mW
   * - Register files (24.00 mW of the specification, 2.45 mW of view
       leakage, 0.38 mW of pin switching)
     - 19
     - 26.83
   * - Flip-flop clock pins
     - 11,183
     - 7.89
   * - Flip-flop data
     - 11,183
     - 3.11
   * - Clock tree
     - 670
     - 6.43
   * - Clock gates
     - 89
     - 0.08
   * - Data logic
     - 42,922
     - 3.45
   * - Data buffers and inverters
     - 16,679
     - 3.10
   * - Leakage of all standard cells
     -
     - 0.06

The register files stay, so the 47.5 mW must come from the standard cells'
24.13 mW, a saving of 3.46 mW or 14%. Flip-flop clock pins and the clock tree
hold 14.3 mW of it, and the register groups with the most clock pin power take
new data in a minority of cycles:

.. list-table::
   :header-rows: 1
   :widths: 44 10 13 13 10

   * - Register group
     - Flops
     - mW
     - Clock pins mW
     - Load rate
   * - ``g_lane[*].u_lane.g_slice[*].u_slice.operands`` and ``beta``
     - 1,088
     - 2.37
     - 1.39
     - 44%
   * - ``g_lane[*].u_lane.g_slice[*].u_slice.result``
     - 512
     - 1.28
     - 0.66
     - 44%
   * - ``g_lane[*].u_lane.u_node32.leaf``
     - 512
     - 1.21
     - 0.66
     - 52%
   * - ``u_result.entry_data``, ``entry_frame``, ``entry_beat``
     - 556
     - 0.92
     - 0.91
     - 4%
   * - ``g_lane[*].u_lane.u_result.res_data``
     - 512
     - 0.71
     - 0.67
     - 9%
   * - ``g_lane[*].u_lane.u_node32.low_half``
     - 512
     - 0.70
     - 0.66
     - 4%
   * - ``g_lane[*].u_lane.u_decoder`` stage registers (``group_sum``,
       ``group_min``, ``hard``, ``group_index``, ``parity``, ``spc_leaf``)
     - 376
     - 0.75
     - 0.48
     - 52%
   * - ``u_llr_in.load_data``
     - 256
     - 0.48
     - 0.42
     - 17%
   * - ``u_result.res_out_data``
     - 128
     - 0.23
     - 0.21
     - 9%
   * - ``g_lane[*].u_lane.u_result.frozen_held``
     - 64
     - 0.09
     - 0.08
     - 4%

The leaf and the decoder's stage registers load in every cycle of a decode in
release 1.1, so their measured rate counts data that is never read. The
schedule reads them in 64 cycles of the 572 that a lane takes for a frame on
the workload (143 cycles a frame for the block), that is 11%.

Clock gates
-----------

The revision puts each such group behind a gate of its own, with the group's
load condition as the enable. An enable mux on the same register is dropped,
since the gate does its work.

.. list-table::
   :header-rows: 1
   :widths: 36 9 33 22

   * - Register group (per lane unless named)
     - Flops (all)
     - Load condition
     - Loads
   * - ``g_slice[m].u_slice.operands`` and ``beta``, gate
       ``u_operand_gate`` in each slice
     - 1,088
     - ``fetch_valid``, the fetch stage of the row pipeline
     - one a row read, 320 a frame
   * - ``g_slice[m].u_slice.result``, gate ``u_result_gate`` in each slice
     - 512
     - ``result_load`` (``compute_valid``), as before
     - 320 a frame
   * - ``u_node32.low_half``, gate ``u_low_gate``
     - 512
     - ``node32_low_load``, as before
     - 32 a frame
   * - ``u_node32.leaf``, gate ``u_leaf_gate``
     - 512
     - ``node32_full`` or ``left_done``, the cycles of an f32 and a g32
     - 64 a frame
   * - ``u_decoder`` stage registers, gate ``u_stage_gate``
     - 376
     - ``first_stage``
     - 64 a frame
   * - ``u_result.frozen_held``, gate ``u_frozen_gate``
     - 64
     - ``first_stage``, as before
     - 64 a frame
   * - ``u_result.res_data``, gate ``u_data_gate``
     - 512
     - ``decision_valid``, as before
     - 64 a frame
   * - ``u_result.entry_*[e]`` of the block's result FIFO, gate
       ``g_entry[e].u_gate``
     - 556
     - a push into entry e
     - 8 beats a frame over four entries

Each lane gate takes the free clock, and its enable is the load condition ANDed
with the lane gate's own enable (``lane_enable``), so that a stall or an idle
lane stops it as it stops the lane clock. With its gate beside the lane gate
instead of below it, a gated branch has one gate between the clock port and its
flip-flops, as the lane clock's branch has. The first layout had the gates below
the lane gate (``runs/lp.rst``).

Every load condition is a register of the lane controller, an OR of two, or
for the FIFO a push (a lane's valid and the registered grant) decoded with the
write pointer. ``lane_enable`` comes from registers of the lane and the
registered grant of the result unit, through the stall term. The gate latches
its enable while its clock is low, so the enable must settle before the gate's
clock rises, which comes earlier than its flip-flops' clock by the branch below
it. Sign-off times every gate's enable as a setup and hold check. The longest
enables start at the result unit's grant register (``res_ready``): a FIFO
entry's push and, through the stall term, a lane gate's ``lane_enable``. In the
recorded run they keep 88.9 ps and 90.5 ps of setup slack at SS, and every
enable keeps at least 91.1 ps of hold slack at FF.

The decoder reads the leaf only in the cycle after an f32 or g32, and its second
stage reads the stage registers only in the cycle after the first, so loading
them in those cycles alone leaves every decision as before. The operands and
partial-sum bits are used only in the compute cycle that follows the fetch, and
the row results only by the 32-node stage and the write port after a compute.
The decision register stays on the lane clock, because the partial sums take
it through the fold in the cycle of ``decision_valid``. A FIFO entry is written
only by a push and read only while counted.

None of the newly gated registers has a reset, and none needs one. Each is read
only behind a valid bit or a state that a reset clears, as in release 1.1, so
the new gates take no reset term. A reset in mid-frame clears the controller,
which drops every load condition from the next edge. In ``shift`` the test enable
opens every gate with ``scan_en``, so every scan flip-flop shifts. In capture
(``scan_en`` 0) a gated register captures only when its enable is 1, as the
mux-enabled register of release 1.1 did. ``FRAMECNT``, the table registers and
their gates are unchanged, and no new group takes table data in a cycle of its
own.

The clock tree is built by the same rules. Gated branches with their gates on
them are balanced against the ungated flip-flops and the register files' pins
to the same skew bound.

Mixed stripes
-------------

The revision's flip-flops are clocked later than release 1.1's, because its
tree has more gated branches to balance. The result chain between abutted
copies then has a narrower window of ``clk`` offsets where a release 1.1 copy
stands west of a revision copy. The integration notes give each pair's window
(section Result chain), from flat timing of two abutted copies with
``make lp-chain-timing`` and ``make lp-chain-mixed``.

Other means
-----------

Operand isolation of the 256-bit load bus: the loader changes the bus only while
it copies a frame, 36 cycles of every 143 on the workload, and its registers are
``u_llr_in.load_data`` (0.48 mW at a 17% load rate). The lanes that do not load
see the bus toggle into the write-data mux of their memory port. Gating the
loader's register saves at most its clock pins' 0.42 mW times 83%, and isolating
the lanes' inputs saves part of the bus's switching. Both are left, because the
gates above meet the goal with margin. The chain register ``u_result.res_out_*``
stays ungated, because it drives the output ports in every cycle.

Recovery of oversized buffers on paths with slack: the layout's repair sizes
cells for timing and leaves the rest at the size synthesis chose, and data
buffers and inverters take 3.10 mW. A tenth of that is small beside the gates,
and downsizing on a routed block costs slack, so no recovery step is added.

Threshold-voltage swaps are not used. The standard cells' leakage is 0.06 mW at
the typical corner of the power analysis, so no swap can save a measurable
share.

Expected saving
---------------

From release 1.1's breakdown, the gates remove the clock pin power of each
group in the cycles that it does not load: 1.39 x 0.44 (operands), 0.66 x 0.44
(results), 0.66 x 0.89 (leaf), 0.66 x 0.94 (low half), 0.48 x 0.89 (stage),
0.67 x 0.89 (beat data), 0.08 x 0.89 (frozen flags) and 0.91 x 0.99 (FIFO
entries), about 4.1 mW. The leaf buffers of the gated branches stop with them.
They serve 37% of the flip-flops, and with half of the tree's 6.43 mW at the
leaves, about 0.9 mW more. The 56 new gates cost about 0.1 mW. The expected
figure is therefore about 46 mW. ``runs/lp.rst`` compares the outcome class by
class.

Spare cells
===========

Release 1.4 is the low-power revision laid out anew with spare cells in its
base layers (grade ``lp_spare``, ``make GRADE=lp_spare``, build folder
``build/lp_spare``). Its RTL is the revision's as released, and every target of
the revision stands. A chip that takes it can have one later fix made in metal
only, by reconnecting spares, while its base-layer masks stay. The fix is one
of the five changes below, and which one is not known yet. Sign-off's
``[frozen]`` table with ``base_layers`` judges it, so the fix may add no cell.

``scripts/spare_pattern.py`` writes the pattern into ``flow/spares.txt``
(section Pattern below), and ``flow/spares.tcl`` places it in the stage
``3_spares``, after the scan swap and before global placement. Every spare is
placed fixed, clear of the macros' keep-outs and the taps, and repair and sizing
leave the spares and their tie nets alone.

Changes served
--------------

Each change joins an existing path of the block. The slack of that path sets
how far the spares may stand from it, and the logic of the change sets the kinds
and counts in a group. The slacks are the flow's extracted timing at SS in the
functional mode on release 1.3's routed revision (``build/lp``, ``make
spare-plan``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Change
     - Logic of the change
     - Spares (cells)
     - Path joined, slack
   * - 1, read-only bit of ``STATUS``
     - ``status_select`` ANDed with the signal, ORed into the read mux of bit 4
     - AND2x2 and OR2x2 (2), or AO22x1 (1)
     - read branch of bit 4, 268.0 ps
   * - 2, writable bit of ``CTRL``
     - register with D = ``~rst & (write ? data : Q)`` and its read-back into
       bit 1
     - SDFHx1, two NOR2xp33 and AOI21xp5 for D, INVx1, AND2x2 and OR2x2 for the
       read-back (7)
     - read branch of bit 1, 110.0 ps, and the ``CTRL`` write enable, 170.4 ps
   * - 3, term of a lane controller condition
     - one more term in a condition, in each lane
     - AND2x2 or OR2x2 on the condition, with NAND2xp5, NOR2xp33 or INVx1 for the
       term (2 or 3 a lane, 8 to 12 in all)
     - ``u_ctrl`` registers, 90.1 ps (``g_lane[3]``)
   * - 4, term of the framing's drop condition
     - one more term in ``frame_drop`` of ``u_llr_in``
     - AND2x2 or OR2x2, with NAND2xp5, NOR2xp33 or INVx1 for the term (1 or 2)
     - ``frame_error``, 78.3 ps
   * - 5, term of the insert condition
     - one more term on ``res_in_valid`` where it enters ``u_result``
     - AND2x4 (or NAND2x2) in place of the port's first cell, INVx3 for the term
       (1 or 2)
     - ``res_in_valid`` to ``u_result.res_out_*``, 19.2 ps (sign-off +25.5 ps)

A new bit of ``STATUS`` or ``CTRL`` is read through the bit's read mux. Its term
joins the mux on the branch that already carries the bit's ``ERRCNT`` and
``FRAMECNT`` reads, after the gate where the select joins them, and not on the
branch of the table read, which is the block's critical read path (57.2 ps). The
spare flip-flop of change 2 reads back through ``INVx1`` because ``SDFHx1`` has
only ``QN``.

Groups
------

A logic group holds one cell of each kind below, two of NAND2xp5 and NOR2xp33,
and its tie cell, 12 cells in a row 3.294 um wide. A group of the control strip
adds one SDFHx1 (13 cells, 4.644 um). The chain group ``ch0`` holds the fast
gates of change 5 (6 cells, 2.484 um).

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Kind
     - Count
     - Use
   * - TIELOx1
     - 1
     - holds every input of its own group low
   * - NAND2xp5, NOR2xp33
     - 2, 2
     - the term's own gates and its polarity, off the joined net. Change 2 needs
       two NOR2xp33.
   * - AND2x2, OR2x2
     - 1, 1
     - the gate on the joined net, which keeps its polarity and costs least
       beyond a 10 um detour
   * - AOI21xp5, OAI21xp5
     - 1, 1
     - change 2's write mux, and three-input terms
   * - AO22x1
     - 1
     - a term ORed into a mux branch in one cell (change 1)
   * - INVx1
     - 1
     - polarity, and change 2's read-back
   * - BUFx4f
     - 1
     - repeats a term brought from another unit, such as change 5's term from a
       register of ``u_result``
   * - SDFHx1 (control strip)
     - 1
     - change 2's register
   * - NAND2x2, NOR2x2, AND2x4, OR2x4, INVx3 (``ch0``)
     - 1 each
     - change 5 at the west pins

Reach of a spare
----------------

A spare goes on the joined net alone. The net's driver then drives a wire to the
group and the spare drives a wire back, so the added wire (the detour) is about
twice the distance from the net to the spare. ``scripts/spare_reach.tcl`` (``make
spare-reach``) times every kind at SS in a placed bench on the platform's wire
estimate, with the constraints' 5% late derate. The driver is a NOR2xp33, the
block's most common logic cell, and the load is two NOR2xp33 inputs. The added
delay is taken through the spare's slowest input.

.. list-table:: Added delay (ps) against the detour
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10

   * - Spare
     - 0 um
     - 10 um
     - 20 um
     - 30 um
     - 40 um
     - 60 um
   * - NAND2xp5
     - 9.5
     - 39.3
     - 68.3
     - 97.0
     - 125.6
     - 183.1
   * - NOR2xp33
     - 13.2
     - 50.3
     - 87.4
     - 122.3
     - 158.0
     - 229.9
   * - AND2x2
     - 20.7
     - 41.4
     - 60.9
     - 80.1
     - 98.3
     - 135.5
   * - OR2x2
     - 23.4
     - 43.3
     - 62.0
     - 80.2
     - 97.9
     - 141.7
   * - AOI21xp5
     - 11.8
     - 41.8
     - 73.0
     - 103.5
     - 133.5
     - 196.2
   * - OAI21xp5
     - 12.4
     - 42.3
     - 72.8
     - 103.5
     - 133.6
     - 196.5
   * - AO22x1
     - 27.2
     - 50.9
     - 72.4
     - 93.5
     - 117.3
     - 166.2
   * - INVx1
     - 5.9
     - 31.9
     - 57.8
     - 83.0
     - 108.8
     - 159.6
   * - BUFx4f
     - 26.2
     - 43.4
     - 60.3
     - 76.5
     - 92.9
     - 126.5
   * - NAND2x2
     - 28.7
     - 47.6
     - 69.0
     - 91.3
     - 113.5
     - 157.6
   * - NOR2x2
     - 37.2
     - 58.9
     - 81.2
     - 103.9
     - 125.9
     - 171.6
   * - AND2x4
     - 29.5
     - 47.3
     - 65.0
     - 81.9
     - 99.0
     - 133.4
   * - OR2x4
     - 34.3
     - 53.3
     - 71.8
     - 90.0
     - 107.4
     - 144.6
   * - INVx3
     - 21.2
     - 40.5
     - 60.4
     - 81.0
     - 100.5
     - 141.3

Most of the cost is the weak driver charging the wire to the spare. The detour
costs about 2.9 ps per um with a NAND2xp5 as the spare and 1.9 ps per um with
AND2x2 or OR2x2, whose own delay is larger. A change therefore puts AND2x2 or
OR2x2 on the joined net, and the weak gates on the term's side.

Each change keeps back 10 ps of its slack, because its routes are longer than
the Manhattan distance and because the flow's extraction and sign-off's differ
(by 6.3 ps on the chain's input paths of release 1.3). The rest is the budget of
the spare on the joined net, and the table above gives the longest detour within
it. The cells of a logic group lie up to 1.6 um from its centre, so the distance
from the joined net to the centre of the group is half the detour less 1.6 um.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Change
     - Slack (ps)
     - Budget (ps)
     - Spare
     - Longest detour (um)
     - Group centre within (um)
   * - 1, ``STATUS`` bit
     - 268.0
     - 258.0
     - OR2x2
     - over 80
     - over 38
   * - 2, ``CTRL`` bit, read-back
     - 110.0
     - 100.0
     - OR2x2
     - 40.9
     - 18.8
   * - 3, lane controllers
     - 90.1
     - 80.1
     - AND2x2
     - 30.0
     - 13.4
   * - 4, framing
     - 78.3
     - 68.3
     - AND2x2
     - 23.9
     - 10.3

A lane controller may be placed anywhere in its lane's band, which for lanes 0
and 3 reaches down beside the input strip. Its registers lie from there to the
top of the lane (y = 23.2 to 180.6 um in lane 0 of the layout of commit
``832bb39``), and ``u_config`` and ``u_result`` fill the control strip.
Every site of the lane logic and of the control strip must therefore lie within
13.4 um of the centre of a logic group. The framing registers and the gates
ahead of them stand together at the top of the input strip, at x = 43 to
47 um. The rest of the input strip holds the loader, which no change touches,
so it needs no group.

Pattern
-------

``scripts/spare_pattern.py`` writes ``flow/spares.txt``. If you change an area
or the spacing, run it again and commit both files. For each area below the
script takes the fewest columns and rows of groups that leave no point of the
area farther than 13.4 um (Manhattan) from a group's place. It divides the area into equal
cells, one group at the centre of each, so a cell w wide and h high meets the
rule when w/2 + h/2 is at most 13.4 um. Each area is written as a ``cover``
line and the rule as ``spacing 13.4``, and the pattern check reads both. The
lane logic beside the macro stacks of lanes 1 and 2 is wider than that of lanes
0 and 3, so it takes more rows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 18 10

   * - Area
     - x (um)
     - y (um)
     - Columns x rows
     - Groups
   * - ``l0f``
     - 0.54 to 22.68
     - 0.27 to 36.72
     - 2 x 3
     - 6
   * - ``l0m``
     - 0.54 to 13.176
     - 36.72 to 149.04
     - 1 x 8
     - 8
   * - ``l0t``
     - 0.54 to 22.95
     - 149.04 to 181.17
     - 2 x 3
     - 6
   * - ``l1m``
     - 32.768 to 50.976
     - 36.72 to 149.04
     - 1 x 14
     - 14
   * - ``l1t``
     - 22.95 to 50.976
     - 149.04 to 181.17
     - 2 x 3
     - 6
   * - ``l2m``
     - 50.976 to 69.336
     - 36.72 to 149.04
     - 1 x 14
     - 14
   * - ``l2t``
     - 50.976 to 79.002
     - 149.04 to 181.17
     - 2 x 3
     - 6
   * - ``l3f``
     - 79.272 to 101.412
     - 0.27 to 36.72
     - 2 x 3
     - 6
   * - ``l3m``
     - 88.496 to 101.412
     - 36.72 to 149.04
     - 1 x 9
     - 9
   * - ``l3t``
     - 79.002 to 101.412
     - 149.04 to 181.17
     - 2 x 3
     - 6
   * - ``ct`` (control strip, each group with a flip-flop)
     - 0.54 to 101.412
     - 181.17 to 204.39
     - 7 x 2
     - 14
   * - ``in1`` (framing)
     - 46.0
     - 18.5
     - single
     - 1
   * - ``ch0`` (chain)
     - beside the ``res_in_valid`` pin
     - the pin's row
     - single
     - 1

The 97 groups hold 1,172 cells: 1,061 gates, 14 flip-flops and 97 tie cells.
A group is named after its area, column and row (``l0m0_5`` is the sixth group
up in the one column of ``l0m``). The areas with ``m`` end at the 1.08 um
keep-out of their macro stack, and lanes 0 and 3 reach down beside the input
strip (``l0f``, ``l3f``).

``flow/spares.tcl`` puts each group into the free span nearest its place over
every row segment, the rows being cut by the macros, and a group may stand up to
6.0 um from its place. ``make lp_spare-check-spares`` measures the rule against
the placed groups. It samples every covered site every 0.108 um on the placed
and the routed DEF.

The first layout with spares had 32 groups, one column per lane at a pitch of
24.3 um, and missed the rule: a logic cell stood up to 31.9 um from a group, and
change 3 fell 10.5 ps short of its budget. This led to the generated pattern.

Coverage
--------

From here on, a figure that names no other layout is from the layout of
commit ``832bb39`` (``build/lp_spare``), made by ``make spare-plan``
unless another target is named. On that layout ``make lp_spare-check-spares``
passes on both DEFs. The farthest covered site lies
13.31 um from the centre of ``l0m0_5``, at (13.12, 121.09), and no group stands
more than 0.30 um from its place.

.. list-table:: Distance from a cell's centre to the centre of the nearest logic group (um)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Cells
     - Count
     - Median
     - 90th percentile
     - 99th percentile
     - Most
   * - in the covered areas
     - 64,168
     - 5.97
     - 9.42
     - 11.80
     - 13.10
   * - in the whole block
     - 68,484
     - 6.16
     - 10.18
     - 20.41
     - 29.24

The cells farthest from a group are the loader's, in the middle of the input
strip (29.24 um at (61.51, 0.41)).

Budgets
-------

``make spare-budget`` holds every layout of the part to the budgets. For each
register that change 3 or 4 joins, it finds the last logic gate ahead of the
register, through hold cells and buffers, and the group that adds the least wire
between them. For changes 1 and 2 it takes the best net of the bit's read branch.
It fails when a change's spare would take more than the register's slack less
10 ps. It passes on this layout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 14 18

   * - Change
     - Group
     - Slack (ps)
     - Detour (um)
     - Added (ps)
     - Left (ps)
   * - 1 (bit 4, ``u_config._09869_``)
     - ``ct5_1``
     - 236.4
     - 8.62
     - 40.6
     - +185.8
   * - 2 (bit 1, ``u_config._09785_``, after the branch's long wire)
     - ``ct2_1``
     - 90.5
     - 3.78
     - 30.9
     - +49.6
   * - 3 (worst of 332 registers, ``g_lane[0]`` ``level[2]``)
     - ``l0m0_1``
     - 78.3
     - 13.54
     - 48.3
     - +20.0
   * - 4 (``frame_error``)
     - ``l1m0_0``
     - 67.6
     - 11.73
     - 44.8
     - +12.8

This layout keeps less slack than release 1.3 on the joined paths: the lane
controllers 78.3 ps against 90.1 ps, the framing 67.6 ps against 78.3 ps and the
read branch of bit 1 90.5 ps against 110.0 ps. The spacing was derived from
release 1.3's slacks, so the pattern alone does not ensure the budgets, and the
check runs on every layout. Change 4 takes ``l1m0_0`` rather than ``in1``.
Its register stands at y = 36.45 um, above the drop gate at (43.35, 29.57), so
the lowest group of lane 1 lies nearly on the way, while ``in1`` stands 11 um
below the gate.

Ties
----

Each group has its own TIELOx1, placed at its west end, and its tie net
(``spare_GROUP_tie``) joins every spare input of that group and nothing else.
SE, SI and CLK of a spare flip-flop are not tied. A tie net therefore spans its
group only. Its pins lie within 2.76 um of each other in a logic group, 3.55 um
in a group of the control strip and 1.94 um in ``ch0``, and its routed wire is
2.1 to 4.6 um. A logic group's tie drives 24 inputs, a control-strip group's 25
and ``ch0``'s 9, and sign-off's electrical check finds no slew, capacitance or
fanout violation on this layout. A change cuts the inputs that it uses from the tie net, and the
tie holds the others.

Spare flip-flops
----------------

Each of the 14 groups of the control strip holds one SDFHx1. Its CLK takes the
free decoder clock ``clk``, behind no clock gate, so the tree builder balances it
as any other sink. Its SE takes ``scan_en``, and the stitching stage puts it into
a ``clk`` chain by location like every other scan flip-flop (chains 12 to 15).
Its D is tied low.

The kit's scan flip-flops have no asynchronous reset, and the spare needs none.
At power-up it holds an unknown value until the first functional edge, which
loads 0 from the tied D. Its ``QN`` drives only the next flip-flop's SI, which is
selected only while ``scan_en`` is 1, so no output of the block depends on it. A
change 2 builds the register's synchronous reset from spare gates (the NOR2xp33
with ``rst`` above), as every register of ``scd_config`` resets synchronously,
and the block keeps full scan because the register is already in a chain.

Cost
----

Power is at TT, the corner of sign-off's power check, on the flow's extracted
wires, with every spare input held by its tie and the spare flip-flops' outputs
still (``scripts/spare_power.tcl``). Cell counts and areas are of the routed
block.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Spares
     - Share
   * - cells
     - 1,172 (97 groups)
     - 1.683% of 69,656 standard cells
   * - standard-cell area
     - 91.15 um2
     - 1.008% of 9,046.64 um2 (1.079% of 8,451.9 um2 on the placed block)
   * - fill of the core (20,590.0 um2)
     - 0.443 points
     - the start of 62.15% (section Outline) becomes 62.59%
   * - leakage at TT
     - 0.87 uW
     -
   * - clock pins of the 14 flip-flops at 1.41 GHz, TT
     - 23.35 uW
     -
   * - power in all
     - 24.22 uW
     - 0.055% of release 1.3's 43.91 mW, against 3.59 mW left below 47.5 mW

The outline stays release 1.1's. Sign-off's power check on this layout gives
43.34 mW on the workload, and its table gives the spares 25.6 uW of it, 24.8 uW
in the flip-flops.

Spares in the checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Check
     - What it sees
     - Result
   * - equivalence of the routed netlist with the RTL
     - extra cells. The logic spares have tied inputs and no loads, and the spare
       flip-flops feed only the next SI, so with ``scan_en`` held at 0 and
       ``scan_out`` left out nothing of them is observable.
     - equivalent on this layout and on the first layout with spares
   * - four-state check
     - nothing. It runs on the RTL and the synthesized netlist, which have no
       spares, so the spare flip-flops' unknown power-up value is not simulated.
       It can reach no control output, because ``QN`` drives only an SI.
     - passed on both, which do not contain the spares
   * - scan shift (``make lp_spare-scan-sim``)
     - the 14 spare flip-flops in their chains, shifted like any other
     - passed on this layout: 17 chains, 11,191 flip-flops (11,177 and 14
       spares)
   * - LVS
     - every spare and tie net, which are in the routed DEF, the GDS and the
       routed netlist
     - sign-off's check passed on this layout and on the first layout with
       spares
   * - power table
     - the leakage of every spare and the clock pins of the flip-flops
     - all 1,172 spares listed in sign-off's table of this layout, and its
       power check passed
   * - unloaded outputs (``scripts/check_unloaded.py``)
     - the spare gates' outputs, from the listing that
       ``scripts/spare_outputs.py`` writes from ``flow/spares.txt``. Each entry
       must match exactly once, and a dead cell that is not a spare must be
       named in the check's own listing.
     - passed on this layout, with each of the 1,061 spare outputs matched
       once

Sign-off's structure, equivalence, RTL, LVS and power checks passed with the
spares in on both layouts, and its whole run on this layout gave PASS.

Names
-----

Every spare is named ``spare_GROUP_TAGi``, such as ``spare_l2m0_3_nand2_0``, its
tie cell ``spare_GROUP_tielo`` and its tie net ``spare_GROUP_tie``. A script
finds them with ``get_cells spare_*``, or by name in the database, and
``reports/spares.tsv`` of a build lists each with its group, master and place.

Making a change
---------------

``make spare-budget`` names the group for changes 1 to 4 on the layout at hand.
The groups below are this layout's.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Change
     - Group
     - Cells and connections
   * - 1
     - the control-strip group nearest the read branch of the bit (``ct5_1``
       for bit 4)
     - AND2x2 of ``status_select`` and the signal, OR2x2 on the branch net after
       the gate where the ``ERRCNT`` and ``FRAMECNT`` reads join. AO22x1 can do
       both in one cell.
   * - 2
     - one control-strip group, the one that the read branch of the bit passes
       (``ct2_1`` for bit 1)
     - SDFHx1 whose D is a NOR2xp33 of ``rst`` and an AOI21xp5, which takes the
       write enable ANDed with the data and a NOR2xp33 of the write enable and
       ``QN``. The read-back is INVx1 on ``QN``, AND2x2 with ``ctrl_select`` and
       OR2x2 on the branch net.
   * - 3
     - in each lane, the group nearest the condition's gate
     - AND2x2 or OR2x2 between that gate and its register, and NAND2xp5,
       NOR2xp33 or INVx1 to form the term
   * - 4
     - ``l1m0_0``
     - AND2x2 or OR2x2 between the drop gate and the net to ``frame_error``,
       before its hold cells
   * - 5
     - ``ch0``
     - AND2x4 in place of the port's first cell, from ``res_in_valid`` and the
       term, driving that cell's output net (NAND2x2 where that cell is an
       inverter), with INVx3 for the term's polarity

Change 5 timing
---------------

The chain's input paths are among the worst of the block. ``res_in_valid``
enters at the west edge (x = 0, y = 186.05 um), and ``ch0`` stands beside it, its
centre 2.06 um from the pin. ``scripts/spare_block.tcl`` makes each way of
joining the term, times the paths from ``res_in_valid`` on the placement
estimate and undoes it. The term's own input is left open, so the figures are
the added delay on ``res_in_valid`` alone.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spares on ``res_in_valid``
     - Added (ps)
     - Fits this layout
   * - AND2x4 in place of the first cell
     - 9.5
     - yes
   * - AND2x4 ahead of the first cell
     - 20.5
     - yes, by 1.0 ps
   * - NOR2x2 and INVx3 ahead of the first cell
     - 23.6
     - no
   * - NAND2x2 and INVx3 ahead of the first cell
     - 26.9
     - no
   * - OR2x4 in place of the first cell
     - 27.7
     - no
   * - OR2x4 ahead of the first cell
     - 36.8
     - no

This layout keeps 31.5 ps on these paths on the flow's extraction, so the budget
is 21.5 ps. A term ANDed with ``res_in_valid`` should take the place of the
port's first cell, because the spare then adds no stage and 12.0 ps are left.
The margin depends on the layout. With release 1.3's 19.2 ps the budget would be
9.2 ps, which even that case misses by 0.3 ps, so ``make spare-plan`` times the
trials again on every layout. A term ORed with ``res_in_valid`` does not fit. The term itself must come from a register, which
leaves it most of the cycle even across the control strip (BUFx4f of a
control-strip group can repeat it). A term decoded from the chain's own inputs,
such as ``res_in_tag``, adds its gates to this path and does not fit. The first
cell on ``res_in_valid`` is a BUFx12f on this layout. In release 1.3 it is an
INVx8, which NAND2x2 would replace, and that case was not timed because release
1.3 has no spares.

Error mask in metal only
========================

Release 1.5 (part ``lp_eco``, build folder ``build/lp_eco``) adds the error mask
of ``CTRL`` bit 1 (BAALBEK-SCD interface, section Error mask) to release 1.4 in
metal only. Release 1.4's base-layer masks are fixed, so the change reconnects
spare cells of release 1.4's routed block and adds, removes, moves or resizes
no cell. It is change 2 of section Spare cells, with a second spare flip-flop
for the ``stat_err`` port.

Function
--------

The RTL change is ``lp_eco/rtl.patch`` over the revision's RTL. In
``scd_config`` the register ``err_mask`` loads ``access_data[1]`` on a ``CTRL``
write, beside the enable and the instance number, and clears on ``rst``. It reads
back in ``CTRL`` bit 1. The sticky register keeps its name (``stat_err``), so
``STATUS`` bit 2, ``ERRCNT`` and the sticky error are untouched. The ``stat_err``
port comes from a register of its own, ``error_output_n``, which loads
``~(stat_err_next & ~err_mask_next)`` from the next values of the two registers
and is set on ``rst``. The port is its inverse. The register is held inverted
because the spare flip-flop that holds it has only ``QN``, so the port comes
straight from ``QN`` as every output port of the block comes from a register
(section Timing). ``make lp_eco-src`` applies the patches of ``lp_eco/`` to a
copy of the revision's source tree, and ``rtl/`` and ``lp/rtl.patch`` stay as
released.

The mask's next value is ``~rst & (write_enable ? access_data[1] : err_mask)``,
with ``write_enable = access_pending & access_write & ctrl_select``. It takes
effect on the edge that takes the write, and the output register loads the
masked sticky error on that same edge, so the port follows the mask with no
further edge. The mask takes no new clock-domain crossing, because
``access_data`` is already a register of the ``clk`` domain, loaded under the
request handshake.

The first form of the change put an AND2 of the sticky error and the mask's
``QN`` in front of the port buffer (one spare fewer). Review row M1 showed that
the port could then pulse on the edge of a ``clk`` reset with both at 1 and on
a mask write that meets a new error, and it broke the rule that output ports
come from a register. The output register replaced it.

Finding the nets
----------------

``lp_eco/find_mask_nets.py`` (``make lp_eco-plan``) reads release 1.4's routed
netlist and finds each signal that the change reads by function, never by a
generated name. For each signal it simulates every combination of the registers
that the signal depends on and lists every net within 12 gates of them that
equals it. Output ports are left out. On release 1.4 the block has no net of
``ctrl_select`` or of the write enable alone, so the change builds them from
``access_pending``, ``access_write`` and the inverted select (``u_config._03548_``,
the only net of ``~ctrl_select``). The sticky error's next value is the data pin
of its register, found by query, whose synchronous reset is folded into it.
The finder then checks the two places where the change joins the block:

* the driver of ``response_data[1]``'s data pin must compute
  ``~(G & (pending | held))``, with the pending flag on one input, the register's
  own inverted output on another and ``G`` any function of the rest (an
  OAI22xp5 on release 1.4, side inputs B2 and B1);
* the cell that drives the ``stat_err`` port must be a buffer whose input is the
  sticky error (a BUFx2 on release 1.4).

The finder fails when a register, a signal or either of these forms is missing
(``make lp_eco-plan-broken`` gives it a copy whose port buffer is an inverter).

Spares taken
------------

``lp_eco/mask_eco.tcl`` (``make lp_eco-route``) takes the free spare flip-flop
nearest the three pins that move for the mask, and the one nearest the port
buffer for the output register. It puts each gate on the free spare of its
function nearest its place. A gate stands beside a flip-flop, beside the pin
that it drives, or beside the driver of a late signal. Each signal is then taken
from its candidate net whose driver stands nearest the gate. On release 1.4 the
stage takes the flip-flops of ``ct2_1`` and ``ct3_1`` and ten gates of
``ct2_1``, ``ct3_1`` and ``ct4_1``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - Spare
     - Group
     - Function
     - Reads
   * - ``spare_ct2_1_flop_0`` (SDFHx1)
     - ``ct2_1``
     - ``err_mask``, QN = ``~err_mask``
     - D from the NOR2 below
   * - ``spare_ct3_1_flop_0`` (SDFHx1)
     - ``ct3_1``
     - ``error_output_n``, QN drives the port buffer
     - D from the NAND2 below
   * - BUFx4f
     - ``ct4_1``
     - copy of ``~ctrl_select``
     - ``u_config._03548_``
   * - NAND2xp5
     - ``ct4_1``
     - ``~(access_pending & access_write)``
     - the two flags
   * - OR2x2
     - ``ct4_1``
     - ``~write_enable``
     - the two above
   * - INVx1
     - ``ct2_1``
     - ``write_enable``
     - the OR2
   * - AO22x1
     - ``ct2_1``
     - ``~mask next, before the reset``: ``write_enable & ~data | ~write_enable & ~mask``
     - INVx1, OR2, ``access_data[1]``'s inverted output, the mask's QN
   * - NOR2xp33
     - ``ct2_1``
     - mask D = ``~rst & mask next``
     - ``rst`` (the nearest net of the reset tree), AO22
   * - NAND2xp5
     - ``ct3_1``
     - output D = ``~(sticky next & ~mask next)``
     - the sticky register's D, AO22. In reset the sticky error's next value is
       0, so the output register is set without ``rst``.
   * - NOR2xp33
     - ``ct2_1``
     - ``ctrl_select & mask``
     - BUFx4f, the mask's QN
   * - AOI21xp5
     - ``ct2_1``
     - ``access_pending & ~(ctrl_select & mask & ~access_write)``, to side input B2
     - ``~access_write``, NOR2, ``~access_pending``
   * - AND2x2
     - ``ct2_1``
     - ``held & ~access_pending``, to side input B1
     - the response register's inverted output, ``~access_pending``

Both flip-flops keep CLK on ``clk``, SE on ``scan_en``, SI and QN in chain 14, so
the block keeps full scan. With the side inputs so joined, the data pin of
``response_data[1]`` loads the old read value ORed with ``ctrl_select & mask``
on a read and still holds the register when no access is pending. The read
branch of bit 1 keeps its wire, so the table read, the block's critical read
path, is not touched.

The stage routes the 26 touched nets again between ``global_route
-start_incremental`` and ``-end_incremental`` and then in detail. It writes the
connections into ``build/lp_eco/reports/eco_connections.tsv``, which the spare
check reads, and the flip-flops with the registers that they hold into
``eco_flops.tsv``. It fails on a router violation, a wiring fault, any cell
added, removed, moved, resized or turned, a flip-flop whose clock, scan enable,
scan input or chain output changed, a changed path that misses setup at SS or
hold at FF, and any path of the block that misses either. ``make
lp_eco-stage-broken`` runs the stage with a spare moved after it is connected
and with the spares taken farthest from their places, and each must stop it.
The router's own counts are not planted: the same target adds one wiring fault
and one router violation to the counts that the router gave, which shows the
stop and not the router's detection.

Timing budget
-------------

The figures are the flow's extracted timing before and after the change, from
the stage's summary. The first try put the write enable's gates beside their
inputs in three groups. The inverted select then drove a NOR2xp33 about 15 um
away, and three ``CTRL`` and ``STATUS`` reads of ``response_data[9]`` to
``[11]`` missed by up to 115.6 ps, although no changed path did. The select now
has one added load, a BUFx4f beside its driver, and the stage checks every path
of the block.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - mask flip-flop D (review row S11)
     - tied
     - +144.30
     - tied
     - +67.53
   * - output register D
     - tied
     - +119.89
     - tied
     - +45.25
   * - ``response_data[1]`` D (read-back)
     - +90.50
     - +87.48
     - +40.92
     - +51.21
   * - ``stat_err`` port
     - +148.59
     - +198.04
     - +48.50
     - +30.92
   * - worst path of the block
     - +22.18
     - +22.18
     - +5.02
     - +5.02

Hold is met without new cells. The shortest paths into the new flip-flops run
from the mask's own ``QN`` through the AO22 (+45.25 ps at FF into the output
register). The port now starts at a flip-flop beside its buffer, so its setup
slack grows. The sticky register's data pin gains the NAND2 as a second load
and keeps more than 200 ps.

What the base keeps
-------------------

The change uses 12 of the 1,172 spares. Group ``ct2_1`` keeps its two NAND2xp5,
OR2x2, OAI21xp5 and BUFx4f, ``ct3_1`` all but its flip-flop and one NAND2xp5,
and ``ct4_1`` all but its BUFx4f, one NAND2xp5 and its OR2x2. The other 94
groups and 12 of the 14 spare flip-flops are as release 1.4 placed them, so
changes 1, 3, 4 and 5 of section Spare cells keep their groups, and a second
``CTRL`` or ``STATUS`` bit can take the flip-flop and gates of another
control-strip group. Bit 1 of the read path now has its side inputs taken, so a
later bit 1 term would have to join another level of that read branch.

Checks of the change
--------------------

* The change's whole sign-off run (``signoff/baalbek_scd_lp_eco.toml``), with
  release 1.3's limits, the ``frozen`` check with ``base_layers``, ``pins``,
  ``pin_order`` and ``outline`` against release 1.4's routed DEF, the
  crossings, port and timing checks, and the hand-off views rebuilt from the
  routed block.
* ``make lp_eco-equiv``: the routed netlist proved equal to the patched RTL,
  without the patched synthesis's stages as hints, since they describe another
  netlist than release 1.4's and the checker gave no answer with them. ``make
  lp_eco-equiv-broken`` checks the same netlist against the revision's RTL, which
  must differ at ``apb_prdata[1]``, and at ``stat_err`` once the read data is
  left out.
* Sign-off's bench runs the patched bench (``lp_eco/tb.patch`` over release
  1.1's bench) on the patched RTL and on the routed netlist at 709 ps. The
  released bench, unpatched, still runs on every released part.
* ``make lp_eco-scan-sim`` shifts every chain of the routed netlist with both
  used flip-flops in chain 14, and ``make lp_eco-xcheck`` runs the four-state
  check on the routed netlist, which holds the new flip-flops, so that
  ``stat_err`` must be known after reset.
* The project's floorplan, M7, clock, SLVT, LEF, Liberty and chain checks, the
  unloaded-output check and the spare check, which read the stage's own
  connection record (``make lp_eco-checks``, ``make lp_eco-check-spares``).

The checks know which spares the change takes from the stage's own connection
record (``build/lp_eco/reports/eco_connections.tsv``), not from a list kept by
hand. ``make lp_eco-check-spares`` runs the pattern check with ``--used`` on
that record. Every spare that the record names must be connected exactly as the
record lists, pin by pin. Every other spare must be as release 1.4 placed it:
its inputs on its group's tie net, its output on no net, and a flip-flop's QN
driving only the next stage of its chain. The check fails on a record line that
the DEF does not show, on a spare connected outside the record, and on a record
that cannot be read (``make lp_eco-check-spares-broken`` connects
``spare_ct5_1_nand2_0`` outside the record, and runs the check on the change's
block without its record). For the unloaded-output check,
``scripts/spare_outputs.py --used`` leaves the gates that the record takes out
of the listing of spare outputs, and ``make lp_eco-check-unloaded`` matches
each of the other 1,051 exactly once on the routed netlist. The three moved
pins leave no existing cell without a load, so the 27 allowed outputs are
release 1.4's.

Two-lane part
=============

The two-lane part is the block with ``LANES = 2`` on an outline of its own
(grade ``two_lane``, ``make GRADE=two_lane``, build folder ``build/two_lane``),
for a chip whose stripe abuts twelve two-lane copies at the same 1.41 GHz and
needs about half the throughput of a four-lane copy. Its function is release
1.5's: FRAMECNT, the low-power revision's clock gates and the error mask of
``CTRL`` bit 1 are in its RTL. Its base layers hold spare groups designed as in
section Spare cells. It abuts other two-lane copies and never a four-lane one.
Every target of the requirements applies to it as to four lanes, and each lane
still finishes a frame in at most 768 cycles, so two lanes sustain one frame per
384 cycles. Its sign-off configuration is ``signoff/baalbek_scd_two_lane.toml``,
which includes the part's own locked limits (the four-lane timing and port
budgets, at most 92,000 cells, the goal of 384 cycles a frame, and the outline
below as the goal ``die_area_um2`` of at most 12,136 um2).

Source
------

``make two_lane-src`` copies release 1.5's source tree (``build/lp_eco/src``)
to ``build/two_lane/src`` and applies the patches of ``two_lane/`` in name
order. ``two_lane/rtl.patch`` sets the default of ``LANES`` to 2, and
``two_lane/tb.patch`` sets the bench's lane count and its throughput goal of 384
cycles, so that every run of the bench runs with two lanes. The patch also keeps
one old frame a lane in ``+test=apb``, where buffered frames beyond the lanes
would be decoded under the new tables, and checks in ``+test=nodes`` that
exactly two frames decode at once and that every corner-case frame passes
through both lanes, so that a bench and design whose lane counts differ fail.
``rtl/``, ``tb/`` and every released patch stay as released.

Every unit already takes ``LANES``. The loader's turn order runs over lanes 0
and 1 alternately, the configuration store has one read port a lane, so two,
and the result FIFO arbitrates between two lanes in the same round-robin order
as between four. The order of frames and beats on the result chain is the one
that the BAALBEK-SCD interface states for any lane count.

Cells
-----

The first synthesis of the two-lane tree (``make two_lane-synth``) gives 32,644
cells. ``scripts/outline.py`` prints them by unit, beside the estimate of
section Data path scaled to two lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Estimate
     - Two lanes
     - Four lanes (release 1.5)
   * - ``scd_llr_in``
     - 3,000
     - 2,162
     - 2,193
   * - ``scd_lane``, all lanes
     - 29,000
     - 23,088
     - 46,272
   * - ``scd_config``
     - 6,000
     - 5,573
     - 7,511
   * - ``scd_result``
     - 3,000
     - 1,481
     - 1,787
   * - ``scd_apb``
     - 1,000
     - 292
     - 290
   * - top level
     -
     - 48
     - 42
   * - total
     - 42,000
     - 32,644
     - 58,095

A lane takes 11,544 cells, against 11,568 in four lanes. The configuration
store loses two of its four read ports, 969 cells each. The spare pattern adds
654 cells (section Spare groups below), so the part starts at 33,298 cells
against the 42,000 of the estimate, or 46,000 once placed.

Outline
-------

The outline is derived as the four-lane outline is (section Outline), from the
first netlist with its spare cells. ``SCD_GRADE=two_lane python3
scripts/outline.py build/two_lane/synth/baalbek_scd.v --spares
flow/spares_two_lane.txt`` prints the arithmetic and, with ``--update``, writes
the result into ``flow/settings_two_lane.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - standard cells of ``scd_llr_in``
     - 437.4
   * - standard cells of the two lanes
     - 3,104.6
   * - standard cells of ``scd_config``, ``scd_result`` and ``scd_apb``
     - 1,241.5
   * - standard cells of the top level
     - 6.4
   * - 8 lane macros, 8 x 8.36 x 28.0
     - 1,872.6
   * - 3 input macros, 3 x 8.36 x 33.6
     - 842.7
   * - total, spare cells (52.2) included
     - 7,505.3

At 62% this needs 12,105 um2, a 1:2 rectangle 77.80 um wide. The width must be
a multiple of 1.728 um and the height a whole number of rows between 1.99 and
2.01 times the width, and of those outlines the one whose rows start nearest 62%
is kept, the rule that gives the four-lane outline (section Outline).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Width
     - Rows
     - Height (um)
     - Starting utilisation
   * - 44 x 1.728 = 76.032 um
     - 561 to 566
     - 151.47 to 152.82
     - 66.35% to 65.76%
   * - 45 x 1.728 = 77.760 um
     - 574 to 578
     - 154.98 to 156.06
     - 63.38% to 62.94%
   * - 46 x 1.728 = 79.488 um
     - 586 to 591
     - 158.22 to 159.57
     - 60.71% to 60.19%

The die is therefore 45 x 1.728 um wide and 578 rows high, 0.94 points above
62%, against 1.29 points below it for the 79.488 um die of the first pass. It is
no wider than the 77.80 um of a 1:2 rectangle at 62%, so a stripe of twelve
copies is 933.1 um wide in place of 953.9 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - 77.760 x 156.060 um (45 x 1.728 um, 578 rows, 1 : 2.007), 12,135.2 um2
   * - core
     - x 0.54 to 77.22, y 0.27 to 155.79, 1,420 sites, 576 rows, 11,925.3 um2
   * - starting utilisation
     - 7,505.3 / 11,925.3 = 62.94% (62.72% over the full height)

A 1.728 um step of the width changes the core by about 4.4%, and the window of
the height spans 1%, so no outline of the rule starts between 60.71% and 62.94%
for this netlist. The floorplan check's utilisation rule (within 0.25 points of
62%) therefore misses on this part (62.50% before the spares, which the check
leaves out), and signoff/pending lists it.

Floorplan
---------

A four-lane column stacks its lane's four macros 112 um high above the 36.7 um
input strip. On a 156 um die that would leave 7 um for the control strip, which
needs 26 um, and the lane's logic would have to reach 112 um along one stack.
Each lane therefore stands its four macros in two stacks of two, one against
each side of its column with the pin edges facing in, so that the slices reach
56 um up and the lane's logic lies between its stacks and above them. The inner
stacks of lanes 0 and 1 stand back to back at the middle of the width, as the
lanes of a four-lane pair do.

.. list-table::
   :header-rows: 1
   :widths: 16 36 36 12

   * - Band
     - x (um)
     - y (um)
     - At the start
   * - input strip
     - 10.962 to 66.798
     - 0.27 to 36.72
     - 62.9%
   * - lane 0 column
     - 0.54 to 10.962, and 0.54 to 38.88 above the strip
     - 0.27 to 129.87
     - 63.0%
   * - lane 1 column
     - 66.798 to 77.22, and 38.88 to 77.22 above the strip
     - 0.27 to 129.87
     - 63.0%
   * - control strip
     - 0.54 to 77.22
     - 129.87 to 155.79
     - 62.8%

The columns are 710 sites wide, half the core, and 193 sites beside the input
strip. The input strip keeps its 135 rows and the control strip takes the top
96 rows. ``scripts/outline.py`` chose the feet and the control strip so that
the bands start at the same density.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - Macros
     - x (um)
     - Orientation
     - y (um)
     - Pins face
   * - input buffer slice k, k = 0 to 2
     - 21.168, 39.744, 58.32
     - R0
     - 2.16
     - the slice's logic (west)
   * - lane 0, slices 0 and 1
     - 0.864
     - MY
     - 36.72, 64.8
     - lane 0 logic (east)
   * - lane 0, slices 2 and 3
     - 30.24
     - R0
     - 36.72, 64.8
     - lane 0 logic (west)
   * - lane 1, slices 2 and 3
     - 38.88
     - MY
     - 36.72, 64.8
     - lane 1 logic (east)
   * - lane 1, slices 0 and 1
     - 68.688
     - R0
     - 36.72, 64.8
     - lane 1 logic (west)

The stacks end at y = 92.88 um. Between a lane's stacks lie 18.9 um of rows
outside the keep-outs in lane 0 and 19.3 um in lane 1, 13.5 and 13.9 um of them
outside the hold rooms, for the four slices' f/g units and partial sums (19.7
and 20.2 um on the first pass's wider die). The lane's 32-node stage,
constituent decoders, controller and result assembly lie across its column from
y = 92.88 um to the control strip at 129.87 um. The keep-outs, hold rooms and M5
pin columns are those of section Macros.

Pins
----

The pin rules of section Pins stand. The 195 pins of the LLR stream take 55.9
um at 0.288 um, centred on the input strip (x = 10.956 to 66.828 um, against
the strip's 10.962 to 66.798). The north edge holds 123 pins at 0.384 um:
``clk`` on the M5 track nearest the middle (38.892 um), 83 APB pins to the west
down to x = 7.020 um, and ``rst_n``, the status and scan pins, 39 in all, to the
east up to x = 53.868 um. The 144 chain pins of each side take 13.7 um from y =
136.10 um, centred between the control strip's lower edge and the die's north
edge (129.87 to 156.06 um), as on four lanes. The strip holds the chain register
of ``scd_result``. Every third M7 track is reserved over the whole die as in
section Pins, 405 of the 1,215 tracks of the 77.76 um width.

The chain register stands about 39 um from each chain edge instead of 51, so the
chain's port budgets (350 ps in, 360 ps out) keep more margin than on four
lanes.

Power grid
----------

The grid is that of section Power grid, with the M9 pitch at an eighth of the
width, 9.720 um, so that eight pairs of straps fall on every copy and a stripe
of copies forms one uniform grid. The M8 straps keep their 21.6 um pitch and
their heights, and the M5 pitch puts three straps of each supply over every
macro as before. The 11 macros draw 14.4 mW of the part's power at the
specification's figures, against 24 mW for the 19 macros of four lanes, over a
die 58% as large, so the power density is that of four lanes. The current
through each M9 pin is about 0.6 of four lanes', since both have eight pairs,
and the finer pitch (9.720 against 12.744 um) shortens the path from a strap to
a cell, so the drop is at most that of four lanes. The integration notes give
the measured current per pin.

Clock tree
----------

The tree is built as in section Clock tree, from the ``clk`` pin at the middle
of the north edge. Hold is repaired to 5 ps, as on four lanes. The first pass
repaired to 10 ps on the assumption that a chip's flat timing reads a block's
hold lower than the block alone, but timing copy 0 of two abutted copies flat
and the block alone gave the same worst hold at its own endpoints to 0.01 ps at
SS and FF (``make two_lane-internal-hold``), so that margin had no measured
reason. The die is 48.6 um lower and 24.2 um narrower than four lanes, so
the farthest sinks (the flip-flops in the lane feet, 194 um from the root in x
plus y, against 255 um on four lanes) are nearer the root, and the insertion
delay is expected below the four-lane part's. The ``apb_clk`` tree
serves the control strip only.

Scan
----

The 17 chains are stitched as on four lanes, 16 on ``clk`` in a serpentine over
the die and chain 16 on ``apb_clk``. The 7,135 flip-flops of ``clk`` and the 12
spare flip-flops give chains of about 447 stages, against about 700 on four lanes.
Once the tree is built, each chain is stitched again with the flip-flops of one
clock leaf next to each other, its first and last flip-flop in place
(``flow/leaf_stitch.tcl``). A shift path between two leaves meets the clock
derate on both branches below their common net and needs delay cells, where one
within a leaf needs none: on the first pass such links held 3,152 of the 4,938
delay cells. The order of the routed part is written to
``scan_chains_leaf.tsv``, which its scan-shift simulation and spare check read.

Spare groups
------------

The spare groups keep the kinds, counts, reach (6.0 um) and spacing (13.4 um) of
section Spare cells, which serve the same five representative changes.
``scripts/spare_pattern.py --part two_lane`` writes
``flow/spares_two_lane.txt`` from the areas of this floorplan that the changes
reach: each lane's foot beside the input strip, the logic between its stacks
and its column above them, and the control strip (logic and flip-flop groups),
with the single groups of the framing's drop logic and the chain's input pins.
That gives 54 groups and 654 cells, 12 of them flip-flops. The group of the
framing's drop logic stands at (12.5, 32.5), beside ``frame_error``, which
placement puts at the top of the strip's west end under lane 0's outer stack.
The nearest lane group stands about 14 um from that register, against about 4
um for ``in1``. ``make
two_lane-spare-budget`` works each change's spare against the slack that it
joins on the routed part, as ``make spare-budget`` does for release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Area
     - x, y (um)
     - Groups
     - Kinds
   * - lane feet
     - 0.54 to 10.962 and 66.798 to 77.22, 0.27 to 36.72
     - 1 x 3 each
     - logic
   * - between the stacks
     - 10.304 to 29.16 and 48.32 to 67.608, 36.72 to 92.88
     - 1 x 8 each
     - logic
   * - above the stacks
     - 0.54 to 38.88 and 38.88 to 77.22, 92.88 to 129.87
     - 3 x 3 each
     - logic
   * - control strip
     - 0.54 to 77.22, 129.87 to 155.79
     - 6 x 2
     - logic and flip-flop
   * - single groups
     - (12.5, 32.5), and at ``res_in_valid``
     - 2
     - logic, chain

Throughput
----------

Each lane takes a frame at most every 768 cycles, so two lanes take one at most
every 384 cycles. Release 1.5's four lanes measured 143 cycles a frame on the
sustained workload, so two lanes are expected near 290. The bench measures it on
the workload run, and sign-off's goal ``bench_cycles_per_frame`` holds it to 384.

The block inserts a beat only in a cycle with no beat from the west, and a lane
is free once its eighth beat has entered the result FIFO of four entries. The
chip feeds each copy of a stripe at most one frame per 384 cycles on average,
the stripe's share of its rate, so at the east end of a stripe of twelve copies
the other eleven send at most 88 beats in 384 cycles, and they may come back to
back. The integration notes give this as a condition of the stripe. A lane's
schedule takes at most 616 cycles (section Lane schedule). If both lanes finish
in the same cycle, the second lane's eighth beat enters the FIFO once 12 beats
have left it, so a frame waits at most 88 + 12 cycles, a lane takes at most 616
+ 100 = 716 cycles and two lanes at most 358 cycles a frame, within 384. The two-lane bench
checks the bound on a workload run with one burst of 88 west beats every 384
cycles (``+test=workload_west``), which ``make two_lane-workload-west`` runs on
the RTL and ``make two_lane-workload-west-netlist`` on the routed netlist.
Sign-off's bench runs at most twelve runs, so it leaves this one out.
