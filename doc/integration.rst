=============================
BAALBEK-SCD integration notes
=============================

The channel-decoding stripe of the chip holds twelve copies of BAALBEK-SCD side
by side. Each copy is a hard macro of 101.952 x 204.660 um that takes its LLR
stream from the south, passes the result chain from its west neighbour to its
east neighbour, and is configured over APB from the north. The ports and
registers are specified in the interface document (BAALBEK-SCD interface), and
the views that you receive are described in the hand-off document (BAALBEK-SCD
hand-off views).

The figures are those of release 1.1, which adds the register ``FRAMECNT`` as an
ECO on release 1.0's routed block. Unless a figure says otherwise, it was read
from the outputs of release 1.1's release run, ``make signoff`` on a clean
checkout of commit 33ec332 with an empty build folder, which rebuilds release
1.0's routed block (``build/layout``) and the ECO database on it
(``build/eco/layout``). The final release run on commit 51d292e
(``runs/release_1.1.txt``) gave the same figures. These notes with release 1.0's
figures are those of commit 4b4afbc.

Release 1.2 adds the speed grade g1550, release 1.1's function laid out anew at
a 645 ps decoder clock, with the same ports, outline, pin shapes, pin order and
supply pins. Where the two grades differ, the tables give both. g1550's figures
come from its recorded sign-off run, ``signoff run
signoff/baalbek_scd_g1550.toml -j 8 --record`` on commit 51e30a3 (report in
``build/signoff/baalbek_scd_g1550``), and from its project checks, ``make -k
g1550-checks g1550-chain-timing g1550-check-unloaded g1550-checks-broken`` on
the same layout (``build/g1550``). Both grades are signed off. g1550's
configuration gave SIGNOFF PASS in release 1.2.1's release run on a clean
checkout of commit b02ae02 (``runs/release_1.2.1.txt``), with the same design
and figures as release 1.2, once the testbench's ``framecnt`` sweep ran at 645
ps.

Release 1.3 adds the low-power revision of the 1.41 GHz part, release 1.1's
function with clock gates added, laid out anew at 709 ps with release 1.1's
ports, outline, pin shapes, pin order and supply pins. It draws less power and
clocks its flip-flops later than release 1.1. The tables give its figures as
``lp``. They come from its recorded sign-off run, ``signoff run
signoff/baalbek_scd_lp.toml -j 8 --record`` (report in
``build/signoff/baalbek_scd_lp``), and from its project checks, ``make -k
lp-checks lp-checks-broken lp-chain-timing lp-chain-mixed lp-chain-mixed-broken
lp-check-unloaded`` on the same layout (``build/lp``). Release 1.3's release run
on a clean checkout of commit 4d1f505 (``runs/release_1.3.txt``) rebuilt the same
layout and gave the same figures, with SIGNOFF PASS also with ``--release``.

Release 1.4 adds the part lp_spare, the revision's RTL as released in release
1.3, laid out anew at 709 ps with release 1.1's ports, outline, pin shapes, pin
order and supply pins. It carries 97 groups of spare cells (1,172 cells) for a
later metal-only change, and its clock gates are sized by the tree builder and
placed beside their registers. It draws about the revision's power and clocks
its flip-flops earlier than release 1.1. The tables give its figures as
``lp_spare``. They come from its recorded sign-off run, ``signoff run
signoff/baalbek_scd_lp_spare.toml -j 8 --record`` on the layout of commit
832bb39 (report in ``build/signoff/baalbek_scd_lp_spare``, recorded in commit
0ccdef3), and from its project checks, ``make -k lp_spare-checks
lp_spare-checks-broken lp_spare-chain-timing lp_spare-chain-mixed
lp_spare-chain-mixed-broken lp_spare-check-unloaded lp_spare-check-spares
lp_spare-check-spares-broken`` on the same layout (``build/lp_spare``). Release 1.4's release run on a clean checkout of commit ``d06bd62``
(``runs/release_1.4.txt``) rebuilt the same netlist and DEF and gave SIGNOFF
PASS with ``--release``.

Release 1.5 adds the part lp_eco, lp_spare's base layers with the error mask of
``CTRL`` bit 1 made in new metal (section Error mask). Its figures come from its
recorded sign-off run, ``signoff run signoff/baalbek_scd_lp_eco.toml -j 8
--record`` on commit 4601d21, and from its project checks, ``make -k
lp_eco-checks lp_eco-checks-broken lp_eco-chain-timing lp_eco-chain-mixed
lp_eco-check-unloaded lp_eco-check-spares`` on the same layout
(``build/lp_eco``). Release 1.5's release run on a clean checkout of commit
``29ae81a`` (``runs/release_1.5.txt``) rebuilt the same netlist and DEF and gave
SIGNOFF PASS with ``--release``. Its clock arrivals, power and drop are
lp_spare's to the figures given (274.7 ps insertion at SS, 43.34 mW, 0.80%),
and its chain windows are in section Result chain.

Outline and abutment
====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - die
     - 101.952 x 204.660 um (59 x 1.728 um wide, 758 rows of 0.270 um),
       20,865.5 um2
   * - core
     - x 0.540 to 101.412 um, y 0.270 to 204.390 um
   * - west and east margins
     - 0.540 um (10 sites) without cells, so that the cells of neighbouring
       copies stay 1.080 um apart
   * - south and north margins
     - one empty row (0.270 um)

Both grades have this outline. The grade's sign-off holds its outline, ports,
pins and pin order to those of release 1.1's routed DEF (``[frozen]`` in
``signoff/baalbek_scd_g1550.toml``).

You place the copies in R0 at a pitch of exactly 101.952 um, with no gap. The
width is a multiple of 1.728 um, the least common multiple of the 0.054 um site
and three 0.064 um M7 pitches, so the rows, the reserved M7 tracks and the M9
grid continue unbroken from one copy to the next. A mirrored copy would put its
chain inputs on the east edge, so every copy must stand in R0.

Pins
====

Every signal pin sits on the die edge, and its offset is the centre of the pin
measured from the south-west corner (x on the south and north edges, y on the
west and east edges). The table is read from the pin-order file that the release
run wrote from the ECO database (``build/eco/views/baalbek_scd.pins.tsv``). It
lists the same 606 pins with the same edges, layers and offsets line for line as
the committed ``handoff/baalbek_scd.pins.tsv`` and as release 1.0's, because the
ECO keeps every pin (sign-off's ``frozen`` check). Below its header,
``handoff/g1550/baalbek_scd.pins.tsv`` has the same lines, and ``make
g1550-check-lef-pins`` reports the same 144 of 144 chain pins and PASS on the
grade's abstract.

.. list-table::
   :header-rows: 1
   :widths: 9 7 9 32 13 13 17

   * - Edge
     - Pins
     - Layer
     - Order, in increasing offset
     - First (um)
     - Last (um)
     - Pitch (um)
   * - south
     - 195
     - M5
     - ``llr_valid``, ``llr_last``, ``llr_ready``, ``llr_data[0]`` to
       ``llr_data[191]``
     - x 23.052
     - x 78.924
     - 0.288
   * - west
     - 144
     - M4 and M6, alternating from M4
     - ``res_in_valid``, ``res_in_tag[0]`` to ``[14]``, ``res_in_data[0]`` to
       ``[127]``
     - y 186.060 (M4)
     - y 199.760 (M6)
     - 0.192 on each layer
   * - east
     - 144
     - M4 and M6
     - ``res_out_*`` in the order of the west edge
     - y 186.060 (M4)
     - y 199.760 (M6)
     - 0.192 on each layer
   * - north
     - 123
     - M5
     - ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``, ``apb_paddr[11:0]`` (each
       from bit 31 or 11 down), ``apb_pslverr``, ``apb_pready``,
       ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_rst_n``,
       ``apb_clk``, ``clk``, ``rst_n``, ``stat_busy``, ``stat_done``,
       ``stat_err``, ``scan_en``, then ``scan_in[k]``, ``scan_out[k]`` for
       k = 0 to 16
     - x 19.116
     - x 65.964
     - 0.384

``clk`` is at x = 50.988 um on the north edge, on the M5 track nearest the
middle. Bits 64k to 64k + 63 of ``llr_data`` lie over the input buffer slice k
(bit 0 at x = 23.916 um, bit 64 at 42.348 um, bit 128 at 60.780 um). The pin
shapes are 0.024 x 0.084 um on M4 and M5 and 0.032 x 0.070 um on M6.

On the west and east edges the M4 pins lie at y = 186.060 + 0.192i um and the
M6 pins at y = 186.128 + 0.192i um (i = 0 to 71), so the chain takes 13.7 um of
each edge over the control strip. Every ``res_out_*`` pin has exactly the
offset and layer of its ``res_in_*`` partner, so the east pins of one copy
meet the west pins of the next without wires. ``scripts/check_lef_pins.py`` on
release 1.1's abstract (``make eco-check-lef-pins`` in the release run, on
``build/eco/views/baalbek_scd.lef``, which is the committed
``handoff/baalbek_scd.lef`` below its header) reports "144 of 144 west chain
pins at their east partner's offset and layer" and PASS. Route the chain
of the westmost copy from your own logic, take the chain of the eastmost copy
into it, and leave the pins between copies unrouted.

Result chain
============

For the four-lane parts, the chip feeds each copy at most one frame per 192
cycles on average, so the eleven copies west of the last one send it at most 88
beats in 192 cycles, and they may come back to back. The block then sustains one
frame per 192 cycles. The two-lane part's condition is in section Two-lane part
(two_lane).

The chain has exactly one register per copy from ``res_in_*`` to
``res_out_*``. Each copy is timed with the port budgets of its grade on
``res_in_*`` and ``res_out_*``, counted from the mean ``clk`` arrival at the
block's registers, with 25 ps of setup and 8 ps of hold uncertainty. What is
left inside the block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grade
     - ``clk`` period (ps)
     - ``res_in_*`` input delay (ps)
     - ``res_out_*`` output delay (ps)
     - Inside the block, in / out (ps)
   * - 1.41 GHz
     - 709
     - 350
     - 360
     - 334 / 324
   * - g1550
     - 645
     - 318
     - 327
     - 302 / 293

The other decoder-clock ports of g1550 keep the same share of the period
(``llr_*`` in and ``llr_ready`` out 291 ps, ``stat_*`` and the clock-domain scan
ports 322.5 ps), and the APB budgets are those of the 1.41 GHz part, half the
``apb_clk`` period. ``constraints/grades.tcl`` holds each grade's period, and the
constraints derive the budgets from it.

The slacks below are the worst over all 144 pins in the sign-off timing checks,
functional mode, with 5% derates. For the 1.41 GHz part they are those of the
ECO's routed block (``signoff run signoff/baalbek_scd_eco.toml -j 8`` in the
release run, reports in ``build/signoff/baalbek_scd_eco/timing/func``), which
passes with a worst setup slack of 26.3 ps at SS and a worst hold slack of 8.8
ps at FF over the whole block. For g1550 they are those of the grade's recorded
run (``build/signoff/baalbek_scd_g1550/timing/func``), whose worst setup slack
over the whole block is the chain input's 9.3 ps at SS, and whose worst hold
slack is 7.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 12 12 26

   * - Path
     - Grade
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst pin
   * - ``res_in_*`` to chain register, setup
     - 1.41 GHz
     - 35.7
     - 118.5
     - 160.3
     - ``res_in_valid``
   * -
     - g1550
     - 9.3
     - 92.0
     - 133.1
     - ``res_in_valid``
   * - ``res_in_*`` to chain register, hold
     - 1.41 GHz
     - 41.9
     - 30.1
     - 20.9
     - ``res_in_data[4]``
   * -
     - g1550
     - 67.2
     - 43.2
     - 30.4
     - ``res_in_data[45]`` (SS), ``res_in_data[98]`` (TT, FF)
   * - chain register to ``res_out_*``, setup
     - 1.41 GHz
     - 146.8
     - 205.2
     - 238.2
     - ``res_out_data[77]``
   * -
     - g1550
     - 120.5
     - 173.3
     - 204.0
     - ``res_out_data[87]``
   * - chain register to ``res_out_*``, hold
     - 1.41 GHz
     - 89.5
     - 61.2
     - 45.6
     - ``res_out_data[38]``
   * -
     - g1550
     - 90.2
     - 64.2
     - 49.8
     - ``res_out_data[10]``

At SS the 1.41 GHz part's input side uses 298 ps of its 334 ps, most of it in the
buffer tree of ``res_in_valid``, which selects between the west beat and an own
beat for all 144 bits. The output side uses 177 ps of its 324 ps. On g1550 the
input side uses 293 ps of its 302 ps, again with ``res_in_valid`` the worst pin,
and the output side 172 ps of its 293 ps.

Between two abutted copies the chain is one flat path from the chain register of
copy k to the chain register of copy k + 1. ``make chain-timing`` times that
path flat on a top of two copies whose ``clk`` pins see the clock at the same
time, and ``make eco-chain-timing`` and ``make g1550-chain-timing`` do the same
with the views, netlist and parasitics of release 1.1 and of g1550. It is timed
once with the block's timing models at SS and FF, as your timing will use them
(those of release 1.1 and g1550 match the committed views line for line below
their header). It is timed again with the routed netlist of each copy and the
block's extracted parasitics, with each chain net joined at its abutted pin. Both
take the grade's period and uncertainties and the 5% derates of the sign-off
timing, in the functional mode. The table gives the worst slack over all 144
chain bits from ``make eco-chain-timing`` (``build/eco/chain/summary.tsv``) and,
for release 1.0, from ``make chain-timing`` (``build/chain/summary.tsv``), both
run by ``make signoff`` in the release run, and for g1550 from ``make
g1550-chain-timing`` (``build/g1550/chain/summary.tsv``) in the grade's project
checks. The method is described in the chain timing notes (Chain timing between
abutted copies).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Copy k to copy k + 1
     - SS, models (ps)
     - SS, netlist (ps)
     - FF, models (ps)
     - FF, netlist (ps)
   * - setup, g1550
     - 202.27
     - 206.19
     - 379.40
     - 382.75
   * - hold, g1550
     - 175.04
     - 178.41
     - 86.77
     - 89.71
   * - setup, release 1.1
     - 238.88
     - 242.85
     - 437.63
     - 440.80
   * - hold, release 1.1
     - 139.10
     - 142.01
     - 73.24
     - 75.75
   * - setup, release 1.0
     - 241.07
     - 245.04
     - 438.85
     - 442.03
   * - hold, release 1.0
     - 138.84
     - 141.76
     - 73.06
     - 75.57

On release 1.1 the models give 4.0 ps (SS) and 3.2 ps (FF) less setup slack
than the netlist, and 2.9 ps (SS) and 2.5 ps (FF) less hold slack. Bit by bit
they give 2.8 to 7.6 ps less setup slack at both corners, and from 3.2 ps less
to 2.1 ps more hold slack. They give more hold slack than the netlist only on
``res_in_data[63]``, ``res_in_data[69]`` and ``res_in_data[76]`` at SS and on
these and ``res_in_data[29]``, ``res_in_data[32]`` and ``res_in_data[79]`` at FF,
by at most 2.1 ps (``res_in_data[63]`` at SS), and none of these bits holds the
worst path. Release 1.0 gives the same worst differences, 2.8 to 7.1 ps less
setup slack bit by bit, and more hold slack only on ``res_in_data[63]`` and
``res_in_data[76]``, by at most 1.6 ps. On g1550 the models give less slack than
the netlist on every bit, 3.72 to 4.22 ps of setup and 3.12 to 3.47 ps of hold at
SS, and 3.11 to 3.53 ps of setup and 2.74 to 3.08 ps of hold at FF.

If ``clk`` reaches copy k + 1 later than copy k, the difference adds to the
setup slack of the path and comes off its hold slack. If it arrives earlier,
the reverse applies. With the worst slack of both corners and both methods,
``clk`` at copy k + 1 may therefore arrive within these windows of ``clk`` at
copy k:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Grade
     - Earliest (ps)
     - Latest (ps)
     - Printed by
   * - g1550
     - -202.27 (setup, SS, models)
     - +86.77 (hold, FF, models)
     - ``make g1550-chain-timing``
   * - 1.41 GHz, release 1.1
     - -238.88 (setup, SS, models)
     - +73.24 (hold, FF, models)
     - ``make eco-chain-timing``
   * - release 1.0
     - -241.07
     - +73.06
     - ``make chain-timing``

Hold binds in every grade, at FF with the models. Your clock tree must keep each
copy's ``clk`` within its grade's window of its west neighbour's. The window
assumes both copies of one grade at one corner and ``clk`` at zero slew at both
pins.

The parts share their pin map, pin shapes and supply pins, but not their
timing. No run times the chain between a copy of g1550 and a copy of another
part, so g1550 is not meant to be mixed with the others in one stripe. The four
parts at 709 ps may be mixed, so a stripe can hold copies of release 1.1, the
revision (lp), lp_spare and lp_eco in any order. Each mixed pair is timed in both orders
with the method above, each copy with its own part's models, netlist and
parasitics and with ``clk`` at both pins at the same time. Two release 1.1
copies keep the window above, and every other pair has its own:

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 16 32

   * - West copy
     - East copy
     - Earliest (ps)
     - Latest (ps)
     - Printed by
   * - lp
     - lp
     - -236.39
     - +69.84
     - ``make lp-chain-timing``
   * - release 1.1
     - lp
     - -253.29
     - +48.90
     - ``make lp-chain-mixed``
   * - lp
     - release 1.1
     - -223.87
     - +97.47
     - ``make lp-chain-mixed``
   * - lp_spare
     - lp_spare
     - -249.34
     - +70.17
     - ``make lp_spare-chain-timing``
   * - release 1.1
     - lp_spare
     - -224.15
     - +71.89
     - ``make lp_spare-chain-mixed``
   * - lp_spare
     - release 1.1
     - -261.66
     - +62.97
     - ``make lp_spare-chain-mixed``
   * - lp
     - lp_spare
     - -209.48
     - +97.02
     - ``make lp_spare-chain-mixed``
   * - lp_spare
     - lp
     - -272.31
     - +34.52
     - ``make lp_spare-chain-mixed``
   * - lp_eco
     - lp_eco
     - -249.34
     - +70.17
     - ``make lp_eco-chain-timing``
   * - release 1.1
     - lp_eco
     - -224.15
     - +72.28
     - ``make lp_eco-chain-mixed``
   * - lp_eco
     - release 1.1
     - -261.66
     - +62.97
     - ``make lp_eco-chain-mixed``
   * - lp
     - lp_eco
     - -209.48
     - +97.42
     - ``make lp_eco-chain-mixed``
   * - lp_eco
     - lp
     - -272.31
     - +34.52
     - ``make lp_eco-chain-mixed``
   * - lp_spare
     - lp_eco
     - -249.34
     - +70.17
     - ``make lp_eco-chain-mixed``
   * - lp_eco
     - lp_spare
     - -249.34
     - +70.17
     - ``make lp_eco-chain-mixed``

Setup binds at SS and hold at FF in every pair, with the models except in two
pairs. With lp west of lp_spare, hold binds with the netlist (+97.02 ps against
+99.14 ps with the models), and with lp_spare west of lp, setup binds with the
netlist (-272.31 ps against -274.47 ps). The summaries are in
``build/lp/chain``, ``build/lp/chain_mixed``, ``build/lp_spare/chain`` and
``build/lp_spare/chain_mixed``. Every run took release 1.1 and lp from their
released layouts (``runs/released.sha256``) and lp_spare from the layout of its
recorded sign-off run.

In a mixed stripe, keep each copy's ``clk`` within the window of the pair that
it forms with its west neighbour. The hold side is narrowest where lp stands
east of lp_spare (34.52 ps) or of release 1.1 (48.90 ps), because lp clocks its
chain registers later than either (section Clock). A stripe of release 1.1 and
lp_spare alone keeps at least 62.97 ps on its hold side in either order.

The edges of the window were tried only on release 1.0's views, for the notes of
commit 4b4afbc. ``make chain-timing-offset CHAIN_OFFSET=73`` applies the offset
as source latency at the ``clk`` pin of copy k + 1 and passed with 0.06 ps of
hold slack, while 74 ps failed on hold at FF. On the setup side, -241 ps passed
and -242 ps failed at SS. ``make chain-timing-broken`` applies 80 ps and failed
as it must, with -6.9 ps of hold slack at FF. On g1550, ``make
g1550-chain-timing-broken`` in the grade's project checks applies 100 ps and
failed as it must, with -13.23 ps of hold slack at FF with the models
(``res_in_data[110]`` of copy k + 1). In lp_spare's project checks, ``make
lp_spare-chain-timing-broken`` applies 100 ps between two lp_spare copies and
fails with -29.83 ps (``res_in_data[125]``), and ``make
lp_spare-chain-mixed-broken`` applies 100 ps with release 1.1 west of lp_spare
and fails with -28.11 ps (``res_in_data[116]``), both on hold at FF with the
models. The release run does not run these targets, and no run of ``make
chain-timing-offset`` on the views of release 1.1, g1550, lp or lp_spare is
recorded. They take the views, netlist, parasitics and register-file views of a
release as arguments, as ``make eco-chain-timing`` and ``make
g1550-chain-timing`` pass them.

The chain carries the beats of every copy, so you must give each copy its own
instance number in ``CTRL`` bits [11:8] over APB before you set its enable. The
number appears in bits [14:11] of the tag of every beat that the copy inserts.

Clock
=====

The ``clk`` tree starts at the ``clk`` pin and reaches every flip-flop and every
register-file clock pin. Balance the chip's tree to the insertion delay of the
grade that you place. The SS and FF figures are from ``python3
scripts/clock_report.py`` on the routed arrivals that the flow writes on each
grade's routed database with its extracted parasitics. For release 1.1 that is
``build/eco/reports/route_clock_arrivals.tsv`` (``make eco-clock-report``, run by
``make signoff`` in the release run), and for g1550
``build/g1550/reports/route_clock_arrivals.tsv`` (``make g1550-clock-report`` in
the grade's project checks). Each is a late arrival with the 5% derate, from the
``clk`` port driven by the constraints' ``BUFx8`` cell, over all 11,129 sinks (38
of them register-file clock pins) in both grades and in the revision. lp_spare
has 11,143, the 14 more being its spare flip-flops. The flow writes these
arrivals at SS and FF only. Release 1.0's TT row came from an STA session of the
router outside the flow, which was not repeated for release 1.1 or g1550, so the
table gives no arrival at TT.

.. list-table::
   :header-rows: 1
   :widths: 9 11 15 14 11 20 20

   * - Corner
     - Grade
     - Insertion delay (ps)
     - Earliest sink (ps)
     - Skew (ps)
     - Chain registers (ps)
     - Model, early to late (ps)
   * - SS
     - 1.41 GHz
     - 282.6
     - 247.9
     - 34.7
     - 249.2 to 255.1
     - 207.5 to 254.7
   * -
     - g1550
     - 286.5
     - 252.9
     - 33.7
     - 260.1 to 264.3
     - 214.5 to 258.5
   * -
     - lp
     - 318.7
     - 272.3
     - 46.4
     - 277.2 to 281.1
     - 230.5 to 288.9
   * -
     - lp_spare
     - 274.7
     - 229.4
     - 45.3
     - 230.8 to 234.9
     - 191.0 to 247.6
   * - TT
     - 1.41 GHz
     - not timed
     - not timed
     - not timed
     - not timed
     - 159.3 to 195.3
   * -
     - g1550
     - not timed
     - not timed
     - not timed
     - not timed
     - 165.3 to 199.2
   * -
     - lp
     - not timed
     - not timed
     - not timed
     - not timed
     - 179.3 to 223.9
   * -
     - lp_spare
     - not timed
     - not timed
     - not timed
     - not timed
     - 147.4 to 192.5
   * - FF
     - 1.41 GHz
     - 175.6
     - 150.5
     - 25.1
     - 154.1 to 159.1
     - 130.6 to 161.7
   * -
     - g1550
     - 179.8
     - 158.4
     - 21.4
     - 168.1 to 172.9
     - 136.5 to 165.4
   * -
     - lp
     - 203.0
     - 171.0
     - 31.9
     - 178.9 to 182.1
     - 149.7 to 188.0
   * -
     - lp_spare
     - 176.0
     - 143.0
     - 33.0
     - 144.7 to 148.1
     - 122.7 to 162.0

The limits are 380 ps of insertion delay and 60 ps of skew at SS and FF. The
latest sinks are register-file clock pins at SS and FF in every part. The last
column is the ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``
(rising, at zero input slew) in the committed timing models of ``handoff/``,
``handoff/g1550/``, ``handoff/lp/`` and ``handoff/lp_spare/``. The models carry
no derate and no port driver, which the chip's timing adds. On release 1.1 the
36 flip-flops that the ECO added hang on existing clock leaves, and ``clk``
reaches them at 254.2 to 262.0 ps at SS and 156.6 to 162.9 ps at FF, inside the
range of the other sinks. g1550 was laid out anew, so its tree was built for all
of its sinks, and so were the revision's and lp_spare's. The revision clocks its
chain registers about 27 ps later than release 1.1 at SS and 24 ps later at FF,
because its tree balances 56 more gated branches. Where you mix the parts in one
stripe, balance each copy to its own part's insertion delay, and keep each copy
within the window of its pair (section Result chain).
The chain-register ranges were read from the same arrival files. For the
revision the files are ``build/lp/reports/route_clock_arrivals.tsv`` (``make
lp-clock-report``).

lp_spare's figures are from ``build/lp_spare/reports/route_clock_arrivals.tsv``
(``make lp_spare-clock-report``). The tree builder sized its clock gates, which
took a level out of the gated branches, so lp_spare clocks its chain registers
about 19 ps earlier than release 1.1 at SS and 10 ps earlier at FF, and about
46 ps and 34 ps earlier than the revision. Its 14 spare flip-flops take the free
``clk``, and ``clk`` reaches them at 232.6 to 239.6 ps at SS and 146.0 to 152.8
ps at FF, inside the range of the other sinks. The mixed windows of section
Result chain already include these differences, because each run times both
copies with their own clock trees from the same ``clk`` edge at their pins.

Sign-off's own clock figures (``clock_arrival_clk_func_*_ns`` in the report of
the grade's sign-off run) are 237.0 ps at SS, 179.8 ps at TT and 147.6 ps at FF
for release 1.1 (``signoff run signoff/baalbek_scd_eco.toml`` in the release
run), 240.6 ps at SS, 184.0 ps at TT and 151.9 ps at FF for g1550 (its recorded
run), 258.4 ps at SS, 198.5 ps at TT and 164.6 ps at FF for the revision (its
recorded run), and 222.2 ps at SS, 170.2 ps at TT and 141.2 ps at FF for
lp_spare (its recorded run). Each is the mean ``clk``
arrival at the flip-flops in sign-off's own timing, from which it counts the port
budgets, so it is not an insertion delay and does not compare with the columns
above. It is the only TT arrival that these runs give.

The ``apb_clk`` tree starts at its own north pin and serves only the control
strip, with late arrivals of 63.6 to 66.9 ps at SS and 39.0 to 41.9 ps at FF on
release 1.1, and 62.2 to 63.3 ps at SS and 38.3 to 40.0 ps at FF on g1550 (the
same arrival files), 82.5 to 84.0 ps at SS and 51.4 to 52.6 ps at FF on the
revision, and 60.7 to 63.2 ps at SS and 37.0 to 39.3 ps at FF on lp_spare.

Stripe reset
============

The chain registers have no reset, and a copy in reset still passes beats from
the west. To clear the stripe, hold every ``rst_n`` low together for at least 15
``clk`` edges and keep ``res_in_valid`` of the westmost copy at 0 throughout. A
copy can still insert a beat on the first three edges after its ``rst_n``
falls, while its synchroniser asserts the reset, and the 12 edges after that
move a beat with valid at 0 through all twelve chain registers.

At the functional clocks the single-block minimum of 4 ``apb_clk`` plus 4
``clk`` periods (22.84 ns, 32 ``clk`` edges, on the 1.41 GHz part and 22.58 ns,
35 ``clk`` edges, on g1550) already covers this. In the shift
mode both clocks run at 100 MHz and that minimum is only 80 ns, 8 ``clk``
edges, so there you must hold every ``rst_n`` low for at least 150 ns.

While ``rst_n`` is low, stale beats and beats from the random power-up state
still leave the east end (up to 15 in the stripe bench). The logic east of the
stripe must ignore ``res_out_valid`` until ``rst_n`` has risen. From the first
``clk`` edge with ``rst_n`` high, every beat at the east end is a decoded beat
of a frame sent after the reset.

``make stripe-bench`` simulates twelve abutted copies of the RTL from a random
start state with this rule at both clock sets and with the synchronisers
resolving on the third edge, and passes. ``make stripe-bench-broken`` holds
``rst_n`` low for 14 edges and lets a stale beat of copy 0 out of the east end
one edge after ``rst_n`` rises. Both runs, on commit 2e06ad6, are recorded in
the run record Stripe bench. The stripe bench simulates release 1.0's RTL. No
run of it on release 1.1's patched copy, which g1550 shares, or with ``clk`` at
645 ps is recorded.

Supply pins and grid
====================

The ``VDD`` and ``VSS`` pins are on M8 and M9 only. These shapes were read from
release 1.0's routed DEF. The ECO keeps every M8 and M9 wire (sign-off's
``frozen`` check), and the supply pins of release 1.1's abstract in the release
run are line for line those of release 1.0's. The ``VDD`` and ``VSS`` pins of
g1550's committed abstract (``handoff/g1550/baalbek_scd.lef``) are text for text
those of ``handoff/baalbek_scd.lef``, so the table holds for both grades.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 34 34

   * - Layer
     - Net
     - Width (um)
     - Position (um)
     - Extent (um)
   * - M9
     - ``VSS``
     - 1.600
     - 8 straps, centres x = 3.780 + 12.744k, k = 0 to 7
     - y 0.261 to 204.399
   * - M9
     - ``VDD``
     - 1.600
     - 8 straps, centres x = 10.152 + 12.744k, k = 0 to 7
     - y 0.261 to 204.399
   * - M8
     - ``VSS``
     - 1.600
     - 10 stubs on each of the west and east edges, centres y = 2.442 +
       21.6k, k = 0 to 9
     - x 0 to 0.040 and 101.912 to 101.952
   * - M8
     - ``VDD``
     - 1.600
     - 10 stubs on each of the west and east edges, centres y = 7.842 +
       21.6k, k = 0 to 9
     - x 0 to 0.040 and 101.912 to 101.952

The M9 pitch is an eighth of the width, and the last ``VDD`` strap of one copy
lies half a pitch (6.372 um) from the first ``VSS`` strap of the next, so the
straps of the whole stripe form one uniform grid. Connect the chip's grid to
every M9 strap. The M8 straps run across the full width at the same heights in
every copy and join their neighbours through the edge stubs. Inside the block
M8 joins M6 through V6 and V7 stacks whose M7 pads sit on unreserved tracks
only. The M9 straps end 0.261 um inside the south and north edges.

Power and IR drop
=================

Release 1.1's figures are from the same sign-off run of the release run (report
in ``build/signoff/baalbek_scd_eco``), g1550's from the grade's recorded run
(report in ``build/signoff/baalbek_scd_g1550``), the revision's from its
recorded run (report in ``build/signoff/baalbek_scd_lp``) and lp_spare's from
its recorded run (report in ``build/signoff/baalbek_scd_lp_spare``). Power is
taken on the bench's sustained workload at TT, 0.7 V, with ``clk`` at the
part's period (709 ps, 645 ps, 709 ps and 709 ps). Each register file counts at
1.2 mW (64x64) or 1.6 mW (128x64), and glitch power is left out, so the figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - 1.41 GHz, release 1.1
     - g1550
     - lp
     - lp_spare
   * - total power at TT
     - 50.96 mW, 26.83 mW of it in the register files
     - 53.07 mW, 26.84 mW of it in the register files
     - 43.91 mW, 26.85 mW of it in the register files
     - 43.34 mW, 26.83 mW of it in the register files
   * - supply current at 0.7 V
     - 72.8 mA on each of ``VDD`` and ``VSS``
     - 75.8 mA on each of ``VDD`` and ``VSS``
     - 62.7 mA on each of ``VDD`` and ``VSS``
     - 61.9 mA on each of ``VDD`` and ``VSS``
   * - current per M9 pin, mean over 8 straps
     - 9.10 mA
     - 9.48 mA
     - 7.84 mA
     - 7.74 mA
   * - current per M9 pin, largest
     - 11.77 mA (``VDD``, x = 73.872 um), 13.19 mA (``VSS``, x = 80.244 um)
     - 12.16 mA (``VDD``, x = 73.872 um), 13.52 mA (``VSS``, x = 80.244 um)
     - 10.65 mA (``VDD``, x = 73.872 um), 11.56 mA (``VSS``, x = 80.244 um)
     - 10.59 mA (``VDD``, x = 73.872 um), 11.50 mA (``VSS``, x = 80.244 um)
   * - power density over the 20,865.5 um2 die
     - 2.44 W/mm2
     - 2.54 W/mm2
     - 2.10 W/mm2
     - 2.08 W/mm2
   * - static drop on ``VDD``, fed at its M9 pins
     - 0.64% (4.49 mV), worst at x = 68.634, y = 62.640 um
     - 0.74% (5.19 mV), worst at x = 12.474, y = 62.640 um
     - 0.71% (5.00 mV), worst at x = 12.474, y = 62.640 um
     - 0.80% (5.57 mV), worst at x = 0.810, y = 193.860 um
   * - static drop on ``VSS``, fed at its M9 pins
     - 0.97% (6.82 mV), worst at x = 50.166, y = 34.290 um
     - 0.92% (6.42 mV), worst at x = 31.050, y = 34.290 um
     - 0.90% (6.33 mV), worst at x = 30.834, y = 34.290 um
     - 0.79% (5.55 mV), worst at x = 31.050, y = 34.290 um

The current per pin is the current through the V8 vias under each M9 strap in
the drop analysis's current report (``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of each part's run), which adds up to the supply current
of the total power (72.8 mA, 75.8 mA, 62.7 mA and 61.9 mA). The outermost strap
of each net carries the least, 4.76 mA on ``VDD`` and 4.82 mA on ``VSS`` on
release 1.1, 5.17 mA and 5.21 mA on g1550, 3.41 mA and 4.36 mA on the revision,
and 3.36 mA and 4.28 mA on lp_spare. Release 1.0 drew 51.46 mW and 73.5 mA in
the same run as release 1.1, and its drop was 0.66% on ``VDD`` and 0.98% on
``VSS``. The revision's drop stays close to release 1.1's although its power is
14% lower. Its worst points lie at register-file clock buffers
(``clkbuf_macro_0`` and ``clkbuf_macro_16``) near the register files, whose
power is unchanged.

lp_spare draws 0.57 mW less than the revision, because its clock tree draws
4.35 mW against 4.90 mW (``clock_power_mw`` in each report). Its 1,172 spare
cells take 25.6 uW of the total (``power/instances.tsv`` of its run). Its
``VSS`` drop is worst at ``clkbuf_macro_16``, as on the revision. Its ``VDD``
drop is worst at the input buffer of ``res_in_data[63]`` (``input19113``)
beside the west chain pins, 9.3 um from the centre of the nearest ``VDD``
strap. The revision drops 4.54 mV there (x = 0.810, y = 193.320 um in its
``ir/VDD.voltage.csv``).

The block is the only level of this design's hierarchy, so sign-off holds it to
the whole static drop limit of 2% (14 mV) on each rail, measured from its M9 pins
as ideal supplies. The block's own drop is 0.64% on ``VDD`` and 0.97% on ``VSS``
on the 1.41 GHz part, 0.74% and 0.92% on g1550, 0.71% and 0.90% on the
revision, and 0.80% and 0.79% on lp_spare. The drop of the chip's grid down to
the M9 pins adds to these figures, so the chip must keep its own drop within
what is left of its limit per rail for the part that it places.

Layers over the block
=====================

Over a copy you may draw only these:

* wires on the reserved M7 tracks, which are every third M7 track, at
  x = 0.016 + 0.192i um (i = 0 to 530, 531 tracks on this width)
* the chip's grid on M8 and M9, landing on the block's M9 straps

Every other shape on M1 to M9 over the block belongs to the block. The layout
carries a routing blockage on each reserved track over the whole height, and
``python3 scripts/check_m7.py build/eco/layout/baalbek_scd.def`` (``make
eco-check-m7`` in the release run) reports that 531 of 531 reserved tracks are
blocked and that none of the 34,560 M7 shapes of release 1.1's routed block is
on one (32,754 on release 1.0's). On g1550, ``make g1550-check-m7`` in the
grade's project checks reports the same for its 33,213 M7 shapes. The abstract keeps M7 as drawn, so your router
sees the reserved tracks open. Because 101.952 um is 531 times 0.192 um, the
reserved tracks continue at the same pitch across the boundary between copies.

Spare cells
===========

lp_spare carries 97 groups of spare cells, 1,172 cells in all: 1,061 logic
gates, 14 scan flip-flops and one tie cell per group. Every spare is named
``spare_GROUP_*`` after its group (``spare_l2m0_3_nand2_0``, for example), so
``get_cells spare_*`` finds them all. They are fixed cells in the base layers.
The inputs of each spare gate are tied low by its group's own tie cell, and
its output drives nothing. The spare flip-flops take ``clk`` and ``scan_en``,
their D is tied low, and they are stitched into scan chains 12 to 15, which
gives the part 11,191 scan flip-flops against the revision's 11,177. The
longest chain stays 694 flip-flops. A later metal-only change will reconnect
some of the spares, while the base layers stay as they are. The plan describes
the pattern, the changes that it serves and their timing (BAALBEK-SCD plan,
section Spare cells).

The spares are in the routed netlist, the parasitics and the GDS of
``make lp_spare-handoff``, and in none of the committed views. Sign-off's LVS
and DRC checks passed with them in its recorded run. On the placed and the
routed block, ``scripts/check_spares.py`` (``make lp_spare-check-spares``) finds
every spare fixed, every covered site within 13.4 um of a group (farthest
13.31 um) and no spare gate with a connected output. ``make lp_spare-equiv``
proves the routed netlist, spares included, equal to the revision's RTL with
``scan_en`` held at 0.

Error mask (lp_eco)
===================

lp_eco is lp_spare with the error mask of ``CTRL`` bit 1 made in new metal
(BAALBEK-SCD interface, section Error mask). Its base layers are lp_spare's
cell for cell, so a chip that has taped out lp_spare's base-layer masks takes
lp_eco by new metal and via masks alone. The change takes two spare
flip-flops (``spare_ct2_1_flop_0`` holds the mask, ``spare_ct3_1_flop_0`` the
``stat_err`` output register) and ten spare gates of groups ``ct2_1``, ``ct3_1``
and ``ct4_1``. Both flip-flops stay in scan chain 14. The other 1,160 spares
remain free for one more change (the plan, section Error mask in metal only).

Wire ``stat_err`` to your interrupt controller as a level interrupt, sampled on
``clk`` or through a synchronizer. It comes straight from the output register,
so it does not pulse. To poll ``ERRCNT`` with the interrupt masked, write
``CTRL`` with bit 1 set and bits 0 and 11 to 8 as they stand, since a ``CTRL``
write sets all of them. After a reset of the ``clk`` domain the mask is 0, and
a chip that never writes bit 1 sees release 1.4's behaviour.

lp_eco keeps lp_spare's clock tree, so its clock arrivals, insertion delay and
skew are lp_spare's (274.7 ps at SS, skew 45.3 ps). Its chain windows and power
are given beside lp_spare's in the sections above where they differ, and its
timing views are written anew, since the ``clk`` to ``stat_err`` arc now starts
at the output register.

Two-lane part (two_lane)
========================

two_lane is the block with two lanes (``LANES = 2``) for a stripe that needs
about half the throughput, on an outline of its own: 77.760 x 156.060 um
(12,135.2 um2, 45 x 1.728 um wide and 578 rows high). Its function is release
1.5's, with the error mask of section Error mask. It decodes one frame per 284
cycles on the bench's sustained workload, against 143 for four lanes. Its
copies abut each other and never a four-lane copy, whose outline, pins and grid
pitch differ. It is release 1.6. The figures below come from its recorded
sign-off run and the project's checks on its final layout (``runs/two_lane.rst``).

A stripe of twelve two-lane copies is 933.12 um wide. The ports, their edges
and layers and the rules of section Pins are those of four lanes, at new
offsets. The 195 LLR pins lie on M5 along the south edge from x = 10.956 to
66.828 um, over the input strip. The north pins run from x = 7.020 to 53.868 um
at 0.384 um, with ``clk`` at 38.892 um. The 144 chain pins of each side lie from
y = 136.10 to 149.83 um, alternating M4 and M6, each west pin at its east
partner's offset and layer. ``handoff/two_lane/baalbek_scd.pins.tsv`` lists every
pin. Every third M7 track is reserved as on four lanes, 405 of the 1,215 tracks,
because the width is a multiple of 1.728 um.

The M9 straps are eight pairs at a pitch of 9.720 um, ``VDD`` centred at x =
8.640 + 9.720k um and ``VSS`` at x = 3.780 + 9.720k um (k = 0 to 7), so that a
stripe of two-lane copies forms one uniform grid. The M8 straps keep the
four-lane heights and pitch. On the workload at TT the part draws 25.89 mW,
15.99 mW of it in the register files, which is 36.98 mA on each of ``VDD`` and
``VSS``, a mean of 4.62 mA per M9 pin (``make two_lane-pin-current``). The
largest are 6.13 mA (``VDD``, x = 8.640 um) and 6.02 mA (``VSS``, x = 42.660
um). The power density is 2.13 W/mm2. The block's own static drop is 0.77% on
``VDD`` (5.39 mV, at the input buffer of a west chain pin, x = 0.81, y = 146.88
um) and 0.69% on ``VSS`` (4.81 mV, at a register-file clock buffer, x = 56.54,
y = 34.29 um), so the chip's grid down to the M9 pins may add up to 1.23% of
``VDD`` within the 2% limit.

The ``clk`` insertion delay is 255.6 ps at SS and 165.0 ps at FF, with 41.1 and
31.6 ps of skew (``make two_lane-clock-report`` on the routed part), so a
two-lane copy clocks its registers about 19 ps before a four-lane copy of
release 1.4 at SS. Two abutted two-lane copies time the chain between them with
``clk`` offsets from -233.91 to +88.58 ps (``make two_lane-chain-timing``, hold
binds at FF). No run times a two-lane copy against a four-lane one, since the
two never abut.

The stripe bound on throughput holds while the chip feeds each copy at most one
frame per 384 cycles on average, so that the eleven copies west of the last one
send it at most 88 beats in 384 cycles. A lane then finishes a frame in at most
716 cycles and the part in at most 358 cycles a frame. ``make
two_lane-workload-west`` runs the workload with one burst of 88 west beats every
384 cycles on the RTL, and ``make two_lane-workload-west-netlist`` on the routed
netlist.

Hand-off files
==============

The views in ``handoff/`` are committed, and ``make handoff`` rebuilds them from
the routed database together with the files that stay build outputs. It writes
all of them to ``build/handoff`` and prints their SHA-256 sums, which it also
writes to ``build/handoff/SHA256SUMS``. Check the copies that you receive
against those sums. After a new layout, ``make handoff-commit`` copies the
rebuilt views into ``handoff/``. For release 1.1, ``make eco-handoff`` builds
them from the ECO database into ``build/eco/handoff`` in the same way, and
``make eco-handoff-commit`` copies them into ``handoff/``. For g1550, ``make
g1550-handoff`` builds them from the grade's routed database into
``build/g1550/handoff``, and ``make g1550-handoff-commit`` copies them into
``handoff/g1550/``. Take the views of one grade only, since both sets name the
cell ``baalbek_scd``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Content
     - Where
   * - ``baalbek_scd.lef``
     - abstract: outline, pins, obstructions, M7 as drawn, supply pins on M8
       and M9
     - ``handoff/``, ``handoff/g1550/``
   * - ``baalbek_scd_ss.lib``, ``baalbek_scd_tt.lib``, ``baalbek_scd_ff.lib``
     - timing models of the functional mode at SS, TT and FF
     - ``handoff/``, ``handoff/g1550/``
   * - ``baalbek_scd.pins.tsv``
     - pin order: port, edge, layer and offset
     - ``handoff/``, ``handoff/g1550/``
   * - ``baalbek_scd.func.sdc``, ``baalbek_scd.shift.sdc``
     - constraints of each mode, port budgets included
     - ``handoff/``, ``handoff/g1550/``
   * - ``baalbek_scd.v``
     - routed netlist
     - ``make handoff``, ``make g1550-handoff``
   * - ``baalbek_scd.spef``
     - extracted parasitics
     - ``make handoff``, ``make g1550-handoff``
   * - ``baalbek_scd.gds``
     - layout, with the register files as empty cells
     - ``make handoff``, ``make g1550-handoff``

The views in ``handoff/`` are release 1.1's, last changed at commit 1c5ac7e. In the
release run they were byte for byte those that ``make eco-handoff`` built from
the ECO database (the ``[[rebuilt]]`` check of ``signoff/baalbek_scd_eco.toml``,
7 of 7). g1550's views in ``handoff/g1550/`` were committed at commit 51e30a3, and
in the grade's recorded run they equal those that ``make g1550-handoff`` built
(the ``[[rebuilt]]`` check of ``signoff/baalbek_scd_g1550.toml``, 7 of 7).
Release 1.0's views stay in the history at commit 13f90f4. The timing
models cover the functional mode only, and the hand-off document gives the rules
that they follow when you time the top with them.
