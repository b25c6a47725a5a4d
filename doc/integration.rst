==================================
BAALBEK-SCD integration notes
==================================

Twelve copies of the block abut side by side in the channel-decoding stripe. This
page gives what you need at chip level. The hand-off files are described in
``doc/handoff.rst``.

Abutment
========

The result chain enters on the west edge and leaves on the east edge at identical
offsets and layers (M4 and M6), with exactly one register between, so the east pins
of one copy meet the west pins of the next. ``make check-lef-pins`` holds the LEF
to this. The tag carries the instance number, which you set in ``CTRL`` over APB,
so give every copy its own number. The LLR stream enters on the south edge. APB,
status, scan, the clocks and the resets sit on the north edge.

Every third M7 track is left empty across the whole block for the chip's buses,
and M8 and M9 carry the grid. M8 straps run horizontally at a pitch that every copy
shares, and M9 straps at a pitch of 12.96 um carry the VDD and VSS pins. Note that
the M9 straps reach 9 nm past the south and north edges of the outline, which a
neighbour above or below would see.

Stripe reset
============

The chain register has no reset and passes west beats during reset. To clear the
stripe, you must hold every copy's ``rst_n`` low together for at least 12 ``clk``
edges beyond the synchroniser delay, with the westmost ``res_in_valid`` low, so
that no stale or random beat leaves the east end. The single-block minimum of four
``apb_clk`` periods and four ``clk`` periods (22.8 ns with functional clocks)
covers this. In shift mode, where both clocks run at 100 MHz, that minimum is only
eight periods, so hold ``rst_n`` for at least 16 periods (160 ns) there. No
simulation of twelve copies was run.

Clock
=====

The clock tree's root is the ``clk`` pin at the middle of the north edge. After
routing, ``python3 scripts/clock_report.py build/reports/route_clock_arrivals.tsv``
gives an insertion delay of 261.4 ps and a skew of 30.9 ps at SS, and 162.0 ps and
17.3 ps at FF, over every flip-flop and register-file clock pin (build of commit
``af9f3f9``). Balance the chip's tree to these figures.

Power
=====

Sign-off's power run (``--only power,ir`` on the build of commit ``f571592``, TT,
the bench's workload at 709 ps) gives 50.8 mW, of which the register files take
26.9 mW at the specification's 1.2 mW and 1.6 mW each. On the 21,471 um2 die that
is 2.37 W/mm2. The block's own static drop, fed at its eight M9 pin shapes per rail,
is 0.81% (5.7 mV). At 0.7 V the block draws about 73 mA, about 9 mA for each of the
eight pin shapes of a rail. These figures rest on typical-only register-file views
and are estimates.
