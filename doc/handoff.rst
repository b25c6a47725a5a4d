==========================
BAALBEK-SCD hand-off views
==========================

The routed block goes to chip integration as an abstract, three timing models,
a pin-order file, the netlist, its parasitics, its constraints and the GDS.
``make handoff`` writes them all from the routed database
(``build/layout/10_final.odb``) and gathers them in ``build/handoff`` with their
SHA-256 sums. The tools that run each step are listed in ``tools/README.rst``.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``baalbek_scd.lef``
     - abstract: outline, pins as routed, obstructions, supply pins on M8 and M9
   * - ``baalbek_scd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode, one per corner
   * - ``baalbek_scd.pins.tsv``
     - pin order: port, edge, layer and offset in um
   * - ``baalbek_scd.v``
     - routed netlist without fill, decap and tap cells
   * - ``baalbek_scd.spef``
     - extracted parasitics of the routed block
   * - ``baalbek_scd.func.sdc``, ``baalbek_scd.shift.sdc``
     - constraints of each mode as timed on the routed block
   * - ``baalbek_scd.gds``
     - layout, with the register files as empty cells

Abstract
========

The abstract keeps the block's pins as routed and closes M1 to M6 and the
supply straps of M8 and M9 as merged obstructions. On M7 it keeps every shape
as drawn, so that every third M7 track (x = 0.016 + 0.192i um) stays open for
the chip's buses over the stripe. The layout itself carries routing blockages
on those tracks, which the abstract leaves out. The ``VDD`` and ``VSS`` pins are
the eight M9 straps of each supply and short M8 stubs at the west and east
edges, where the M8 straps of neighbouring copies abut. Note that the M9
straps reach 9 nm past the south and north edges of the outline.

Pin order
=========

``baalbek_scd.pins.tsv`` has one line per signal pin. The offset is the centre
of the pin along its edge, measured from the south-west corner: x on the south
and north edges, y on the west and east edges. The lines run south, east,
north and west, each edge in order of offset. A result-chain input
(``res_in_*``) on the west edge and its output (``res_out_*``) on the east edge
have the same offset and layer, so that two copies placed side by side connect
by abutment.

Timing models
=============

Each model is written in a session that loads its corner alone, from the
functional constraints without their ``set_driving_cell`` lines
(``build/views/baalbek_scd.func.view.sdc``) and with the parasitics of
``baalbek_scd.spef``. The kit's extraction rules hold one process corner, so
one extraction serves all three corners. The models follow these rules, which
you need when you time the top with them:

* Setup and hold at the inputs include the block's 5% derates but not its
  clock uncertainty, which the top applies.
* Clock to output and the clock tree paths (``min_clock_tree_path``,
  ``max_clock_tree_path``) carry no derate, so the top derates them as cell
  delays.
* ``minimum_period`` includes the block's setup uncertainty of 25 ps, because
  paths inside the block are not timed again at the top.
* The reset inputs are modelled as plain paths to their synchronisers. Their
  bound of one decoder period, without clock latency, must be set again in the
  top's constraints.
* ``min_pulse_width`` on ``clk`` leaves out the clock reconvergence credit, so
  it asks for more than the block needs (see Results).

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Check
   * - ``check-lef-pins``
     - every west chain pin has its east partner at the same offset and
       layer, every signal pin lies inside the outline on one edge, every port
       of the netlist has a pin, and the supply pins are on M8 and M9 only
   * - ``check-liberty``
     - every arc of each model agrees with timing on the routed database at
       its corner within 3% or 10 ps, whichever is larger
   * - ``check-slvt``
     - SLVT cells are at most 25% of the logic cells in the routed DEF, where
       fill, decap and tap cells and the register files are not counted
   * - ``check-views-broken``
     - each of the three checks fails on a copy with one fault: one arc moved
       by 20 ps, one east chain pin moved by one track, and a third of the
       logic cells turned SLVT

``check-liberty`` times the routed database with the same constraints and
parasitics as the model, at zero input slew and the constraints' output load
of 4 fF, and reads each model table at that point. Each clock launches the
port delays in turn. Setup, hold, the least period and the pulse widths are
timed with the derates and the delays without them, as in the models. The
check fails on a missing corner, an arc that either side lacks, or a line of a
model that it cannot read. Output slews are not compared.

Results
=======

These figures come from one run of ``make views``, ``check-liberty``,
``check-lef-pins`` and ``check-slvt`` on the same routed database.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Result
   * - abstract
     - 675 kB, 608 pins (606 signal, 2 supply), 5,926 M7 obstructions,
       none on a reserved track
   * - chain pins
     - 144 of 144 west pins at their east partner's offset and layer (M4 and
       M6)
   * - arcs per model
     - 2,409 values at each corner: 801 setup, 798 hold, 398 each of late and
       early clock to output, 8 clock tree, 4 pulse width, 2 least period
   * - port arcs (setup, hold, clock to output)
     - largest difference 1.17 ps at SS, 0.82 ps at TT, 0.66 ps at FF
   * - clock tree and least period
     - largest difference 0.60 ps
   * - ``clk`` pulse width
     - model above timing by 18.9 ps at SS, 14.7 ps at TT and 9.9 ps at FF,
       so ``check-liberty`` fails at SS and TT
   * - SLVT share
     - 0 of 69,701 logic cells (0%)

The views take about 25 s and the Liberty check about 7 s. The models cover the
functional mode only. The shift mode has its constraints in the hand-off but no
model. The least period includes paths through the register files, whose
Liberty is typical only, so it is an estimate at SS and FF.
