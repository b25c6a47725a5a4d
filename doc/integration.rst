=============================
BAALBEK-SCD integration notes
=============================

The channel-decoding stripe of the chip holds twelve copies of BAALBEK-SCD side
by side. Each copy is a 103.680 x 207.090 um hard macro that takes its LLR
stream from the south, passes the result chain from its west neighbour to its
east neighbour, and is configured over APB from the north. The ports and
registers are specified in the interface document (BAALBEK-SCD interface), and
the views that you receive are described in the hand-off document (BAALBEK-SCD
hand-off views).

Abutment
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Layers
     - Pins
   * - west
     - M4 and M6
     - ``res_in_valid``, ``res_in_tag``, ``res_in_data``
   * - east
     - M4 and M6
     - ``res_out_valid``, ``res_out_tag``, ``res_out_data``
   * - south
     - M5
     - ``llr_valid``, ``llr_last``, ``llr_data``, ``llr_ready``
   * - north
     - M5
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``, the APB pins, the status
       pins and the scan pins

Every ``res_out_*`` pin on the east edge stands at exactly the offset and on the
layer of its ``res_in_*`` partner on the west edge, so the east pins of one copy
meet the west pins of the next without wires. Exactly one register lies between
each pair. ``make check-lef-pins`` holds the abstract to this rule. Route the
chain of the westmost copy from your own logic and take the chain of the
eastmost copy into it.

The chain carries the beats of every copy, so you must give each copy its own
instance number in ``CTRL`` bits [11:8] over APB before you set its enable. The
number appears in bits [14:11] of the tag of every beat that the copy inserts.

Stripe reset
============

The chain registers have no reset, and a copy in reset still passes beats from
the west. To clear the stripe, hold every ``rst_n`` low together for at least
15 ``clk`` edges and keep ``res_in_valid`` of the westmost copy at 0
throughout. A copy can still insert a beat on the first three edges after its
``rst_n`` falls, while its synchroniser asserts the reset, and the 12 edges
after that move a beat with valid at 0 through all twelve chain registers. No
stale or random beat then leaves the east end.

At the functional clocks the single-block minimum of 4 ``apb_clk`` plus 4
``clk`` periods (22.84 ns, 32 ``clk`` periods) already covers this. In the shift
mode both clocks run at 100 MHz and that minimum is only 80 ns, 8 ``clk``
periods, so hold every ``rst_n`` low for at least 150 ns there. The rule was
derived from the chain's structure and was not simulated on twelve copies.

Clock
=====

The ``clk`` tree starts at the ``clk`` pin in the middle of the north edge (x =
51.852 um) and reaches every flip-flop and every register-file clock pin.
Balance the chip's tree to the insertion delay below. ``make clock-report``
(``python3 scripts/clock_report.py build/reports/route_clock_arrivals.tsv``)
gives these figures on the routed block of commit 54fd4dd, the block that the
whole sign-off runs checked:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Limit (ps)
   * - SS
     - 261.4
     - 30.9
     - 380 and 60
   * - FF
     - 162.0
     - 17.3
     - 380 and 60

Both figures are taken over 11,093 clock pins, 38 of them on register files.
The ``apb_clk`` tree starts at its own north pin and serves only the control
strip, with an insertion delay of 67 to 70 ps at SS.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - At the boundary
   * - M7
     - vertical
     -
     - 0.192
     - every third track (x = 0.016 + 0.192i um) left empty for the chip's
       buses
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - straps at the same heights in every copy, with ``VDD`` and ``VSS`` pin
       stubs at the west and east edges where neighbours abut
   * - M9
     - vertical
     - 1.6
     - 12.96
     - eight ``VDD`` and eight ``VSS`` straps, all of them pins

The pitch is that of one supply, and the two supplies alternate at half of it.
The M9 pitch is an eighth of the width, so the straps of twelve copies form one
uniform grid. Connect the chip's grid to every M9 strap.

Power and IR drop
=================

These figures are from the whole sign-off run on commit e6e4f9e, which passed
every check. Power is taken on the bench's sustained workload at TT with
``clk`` at 709 ps. Each register file counts at 1.2 mW (64x64) or 1.6 mW
(128x64), and glitch power is left out, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - total power at TT
     - 50.8 mW, 26.9 mW of it in the register files
   * - supply current at 0.7 V
     - 72.5 mA
   * - current per ``VDD`` pin (8 M9 straps)
     - 9.1 mA
   * - power density over the 21,471 um2 die
     - 2.36 W/mm2 (2,365 mW/mm2)
   * - static drop of the block, fed at its M9 pins
     - 0.67% (4.7 mV) on ``VDD``, 0.81% (5.7 mV) on ``VSS``

The drop is the block's own share of the 2% limit. The drops of the chip's
grid down to the M9 pins add to it.

Hand-off files
==============

``make handoff`` writes the abstract, the three Liberty models, the pin order,
the netlist, the parasitics, the constraints and the GDS into
``build/handoff``. The hand-off document lists them with the rules that the
timing models follow.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Effect on integration
   * - ``clk`` pulse width in the SS and TT models
     - The model asks 18.9 ps (SS) and 14.7 ps (TT) more than the routed
       block needs, because the model leaves out the clock reconvergence
       credit. A check at the top with these models is pessimistic. Every
       setup, hold and clock-to-output arc agrees within 1.2 ps.
   * - M9 straps past the outline
     - The M9 straps reach 9 nm past the south and north edges of the outline.
       Keep other M9 shapes of the chip at least that far plus their spacing
       from those edges.
