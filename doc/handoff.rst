==========================
BAALBEK-SCD hand-off views
==========================

The routed block goes to chip integration as an abstract, three timing models,
a pin-order file, the constraints of each mode, the netlist, its parasitics and
the GDS. ``make handoff`` writes them all from the routed database
(``build/layout/10_final.odb``), gathers them in ``build/handoff`` and prints
their SHA-256 sums, which it also writes to ``build/handoff/SHA256SUMS``. The
tools that run each step are listed in ``tools/README.rst``.

``handoff/`` holds release 1.1's views. ``make eco-handoff`` writes them by the
same rules from the ECO database (``build/eco/layout/10_final.odb``) into
``build/eco/handoff``, and ``make eco-handoff-commit`` copies them into
``handoff/``. For release 1.1 every build path below therefore lies under
``build/eco``. Release 1.0's views stay in the history at commit 13f90f4.

Release 1.2 adds the speed grade g1550, which is release 1.1's function
(``FRAMECNT`` included) laid out anew at a 645 ps decoder clock. Its views are in
``handoff/g1550/``. ``make g1550-handoff`` writes them by the same rules from the
grade's routed database (``build/g1550/layout/10_final.odb``) into
``build/g1550/handoff``, and ``make g1550-handoff-commit`` copies them into
``handoff/g1550/``. For g1550 every build path below lies under ``build/g1550``.

Release 1.3 adds the low-power revision of the 1.41 GHz part, release 1.1's
function with clock gates added, laid out anew at 709 ps. Its views are in
``handoff/lp/``, written by ``make lp-handoff`` from
``build/lp/layout/10_final.odb`` into ``build/lp/handoff`` and copied by ``make
lp-handoff-commit``. For the revision every build path below lies under
``build/lp``.

Release 1.4 adds the part lp_spare, the revision's RTL as released in release
1.3, laid out anew at 709 ps with 97 groups of spare cells (1,172 cells) for a
later metal-only change, and with its clock gates sized by the tree builder and
placed beside their registers. Its views are in ``handoff/lp_spare/``, written
by ``make lp_spare-handoff`` from ``build/lp_spare/layout/10_final.odb`` into
``build/lp_spare/handoff`` and copied by ``make lp_spare-handoff-commit``. For
lp_spare every build path below lies under ``build/lp_spare``.

Release 1.5 adds the part lp_eco: release 1.4's base layers with the error mask
of ``CTRL`` bit 1 made in new metal from its spare cells (the interface
document, section Error mask). No cell is added, moved or resized, so the GDS
differs from release 1.4's in the metal and via layers only. Its views are in
``handoff/lp_eco/``, written by ``make lp_eco-handoff`` from
``build/lp_eco/layout/10_final.odb`` into ``build/lp_eco/handoff`` and copied by
``make lp_eco-handoff-commit``. Every view is written anew: the ``clk`` to
``stat_err`` arc now starts at the output register beside the port buffer, and
the netlist, parasitics and GDS hold the reconnected spares. The abstract, pin
order and constraints keep release 1.4's ports, pins and outline. For lp_eco
every build path below lies under ``build/lp_eco``.

Release 1.6 adds the two-lane part two_lane (``LANES = 2``) on an outline of its
own, 77.760 x 156.060 um. Its views are in ``handoff/two_lane/``, written by
``make two_lane-handoff`` from ``build/two_lane/layout/10_final.odb`` into
``build/two_lane/handoff`` and copied by ``make two_lane-handoff-commit``. The
part is released but not signed off: its sign-off gives SIGNOFF OPEN, open only
on the mutant draw, which signoff/pending lists (``runs/two_lane.rst``). For
two_lane every build path below lies under
``build/two_lane``. Take the views of the part that you place:

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - Part
     - ``clk`` at SS
     - Views
     - Sign-off configuration
   * - 1.41 GHz (release 1.1)
     - 709 ps
     - ``handoff/``
     - ``signoff/baalbek_scd_eco.toml``, SIGNOFF PASS in the release run
   * - g1550 (release 1.2, signed off in 1.2.1)
     - 645 ps
     - ``handoff/g1550/``
     - ``signoff/baalbek_scd_g1550.toml``, SIGNOFF PASS in the release run
   * - low-power revision (release 1.3)
     - 709 ps
     - ``handoff/lp/``
     - ``signoff/baalbek_scd_lp.toml``, SIGNOFF PASS in the release run
   * - lp_spare, with spare cells (release 1.4)
     - 709 ps
     - ``handoff/lp_spare/``, ``handoff/lp_eco/``
     - ``signoff/baalbek_scd_lp_spare.toml``, SIGNOFF PASS in the release run
   * - lp_eco, the error mask in metal (release 1.5)
     - 709 ps
     - ``handoff/lp_eco/``
     - ``signoff/baalbek_scd_lp_eco.toml``, SIGNOFF PASS in the release run
   * - two_lane, two lanes on their own outline (release 1.6)
     - 709 ps
     - ``handoff/two_lane/``
     - ``signoff/baalbek_scd_two_lane.toml``, SIGNOFF OPEN on the mutant draw
       alone, not signed off

The five four-lane sets have the same file names, ports, outline, pin shapes,
pin order and supply pins, and all name the cell ``baalbek_scd``, so a chip
reads one set only for each copy that it places. The two-lane set has the same
file names, ports and cell name on its own outline and pin offsets. The parts differ in power and in their clock
insertion delay (the integration notes, sections Clock and Power and IR drop).
lp_spare and lp_eco also hold their spare cells, which appear in their
netlists, parasitics and GDS but in none of the committed views (the integration
notes, section Spare cells). Both grades are signed off. Release 1.2.1 mended the testbench's
``framecnt`` sweep, which could not run at 645 ps, and changed nothing in the
grade's design. In release 1.2.1's release run on a clean checkout of commit
b02ae02 (``runs/release_1.2.1.txt``), ``make check-released`` found the grade's
netlists and DEF equal to release 1.2's, and its configuration gave SIGNOFF PASS
with the committed views rebuilt, also with ``--release``. A comparison of the
two committed abstracts finds all 608 pins, supply pins included, the same text
for text.

Files
=====

The views that you build the chip with are committed in ``handoff/`` for the
1.41 GHz part, in ``handoff/g1550/`` for g1550, in ``handoff/lp/`` for the
low-power revision, in ``handoff/lp_spare/`` for lp_spare and in
``handoff/lp_eco/`` for lp_eco, under the same names. The netlist, the parasitics and the GDS are not, because the repository
holds no netlist, SPEF or GDS. They stay build outputs of ``make handoff``
(``make g1550-handoff`` for the grade, ``make lp-handoff`` for the revision,
``make lp_spare-handoff`` for lp_spare, ``make lp_eco-handoff`` for lp_eco),
and you check the copies that you
receive against the printed sums.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Committed
   * - ``baalbek_scd.lef``
     - abstract: outline, pins as routed, obstructions, supply pins on M8
       and M9
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd_ss.lib``
     - timing model of the functional mode at SS, 0.63 V, 100 C
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd_tt.lib``
     - timing model of the functional mode at TT, 0.7 V, 25 C
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd_ff.lib``
     - timing model of the functional mode at FF, 0.77 V, 0 C
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd.pins.tsv``
     - pin order: port, edge, layer and offset in um
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd.func.sdc``, ``baalbek_scd.shift.sdc``
     - constraints of each mode as resolved on the routed block, port
       budgets included
     - ``handoff/``, ``handoff/g1550/``, ``handoff/lp/``,
       ``handoff/lp_spare/``, ``handoff/lp_eco/``
   * - ``baalbek_scd.v``
     - routed netlist without fill, decap and tap cells
     - no
   * - ``baalbek_scd.spef``
     - extracted parasitics of the routed block
     - no
   * - ``baalbek_scd.gds``
     - layout, with the register files as empty cells
     - no

Each committed view begins with a comment that says it is generated, which
scripts write it and that ``make handoff`` makes it. The views of g1550 name
``make g1550-handoff`` instead and add a line that names the speed grade, and
those of the revision name ``make lp-handoff`` and the revision. Those of
lp_spare name ``make lp_spare-handoff`` and the revision with spare cells. These
lines replace the writing tool's own first comment lines, which carry its
version. The views hold no date, path or host name, so two runs on the same
routed block give the same bytes. After a new layout, run ``make handoff-commit``
(``make eco-handoff-commit`` after a new ECO database, ``make
g1550-handoff-commit`` after a new layout of the grade), which builds the
hand-off and copies the seven views into ``handoff/`` (``handoff/g1550/``), and
commit them. Sign-off compares each committed view with the one in
``build/eco/handoff`` (the ``[[rebuilt]]`` entries of
``signoff/baalbek_scd_eco.toml``), so ``make eco-handoff`` must run before it.
Release 1.0's configuration no longer compares views, since ``handoff/`` holds
release 1.1's.

Sign-off builds nothing itself. The ``[[rebuilt]]`` entries of the grade's
configuration, ``signoff/baalbek_scd_g1550.toml``, compare each of the seven
views in ``handoff/g1550/`` with the one that ``make g1550-handoff`` wrote into
``build/g1550/handoff``, so that target must run before it. Sign-off requires
the abstract, the pin order and the constraints to be equal byte for byte, and
the timing models to agree within 1% on every figure. In the grade's recorded run on commit
51e30a3 the check passed 7 of 7 (the models with 0 entries differing), and
``cmp`` of each committed view against its rebuilt copy finds all seven equal
byte for byte. The revision's configuration, ``signoff/baalbek_scd_lp.toml``,
does the same with ``handoff/lp/`` and ``make lp-handoff``. Its recorded run
passed 7 of 7, ``cmp`` finds all seven equal to the rebuilt copies, and all 608
pins of its abstract, supply pins included, are the same text as in release
1.1's. lp_spare's configuration, ``signoff/baalbek_scd_lp_spare.toml``, compares
``handoff/lp_spare/`` with the output of ``make lp_spare-handoff`` in the same
way. Its recorded run on the layout of commit 832bb39 passed 7 of 7 (the models
with 0 entries differing), ``cmp`` finds all seven equal to the rebuilt copies
in ``build/lp_spare/handoff``, and all 608 pins of its abstract, supply pins
included, are the same text as in release 1.1's.

Abstract
========

The abstract keeps the block's pins as routed and closes M1 to M6 and the
supply straps of M8 and M9 as merged obstructions. On M7 it keeps every shape
as drawn, so that every third M7 track (x = 0.016 + 0.192i um) stays open for
the chip's buses over the stripe. The layout itself carries routing blockages
on those tracks, which the abstract leaves out. The ``VDD`` and ``VSS`` pins are
the M9 straps of each supply and short M8 stubs at the west and east edges,
where the M8 straps of neighbouring copies abut.

Pin order
=========

``baalbek_scd.pins.tsv`` has one line per signal pin after its comment lines,
which begin with ``#``. The offset is the centre of the pin along its edge,
measured from the south-west corner: x on the south and north edges, y on the
west and east edges. The lines run south, east, north and west, each edge in
order of offset. A result-chain input (``res_in_*``) on the west edge and its
output (``res_out_*``) on the east edge have the same offset and layer, so that
two copies placed side by side connect by abutment.

Timing models
=============

Each model is written in a session that loads its corner alone, from the
functional constraints without their ``set_driving_cell`` lines
(``build/views/baalbek_scd.func.view.sdc``) and with the parasitics of
``baalbek_scd.spef``. The kit's extraction rules hold one process corner, so
one extraction serves all three corners. The session reads the same cell and
register-file views as the layout flow at that corner (``flow/load.tcl``), for
g1550 the SLVT cells included.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Corner
     - Conditions
     - Register-file view
   * - SS
     - 0.63 V, 100 C
     - derived from the kit's typical view
   * - TT
     - 0.7 V, 25 C
     - the kit's typical view
   * - FF
     - 0.77 V, 0 C
     - derived from the kit's typical view

The kit gives the register files a typical view only. The slow and fast views
are that view with its tables scaled by the ratio of the kit's own SS or FF
cells to TT (``make macro-views``, ``scripts/derive_macro_views.py``). These
are the ratios that ``scripts/derive_macro_views.py --ratios`` prints:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Table of the register file
     - SS
     - FF
   * - clock to output, and the least period
     - 1.4489
     - 0.7307
   * - output transition
     - 1.4917
     - 0.7345
   * - setup
     - 1.2466
     - 1.1445
   * - hold
     - 1.4160
     - 0.7759, not applied

A hold constraint is never made smaller than the typical view's, so the FF view
keeps the typical hold. Figures that depend on the register files at SS and FF
rest on these derived views and are estimates.

The models follow these rules, which you need when you time the top with them:

* Setup and hold at the inputs include the block's 5% derates but not its
  clock uncertainty, which the top applies.
* Clock to output and the clock tree paths (``min_clock_tree_path``,
  ``max_clock_tree_path``) carry no derate, so the top derates them as cell
  delays.
* ``minimum_period`` includes the block's setup uncertainty of 25 ps, because
  paths inside the block are not timed again at the top. It is the least period
  that the routed block's own timing needs.
* The reset inputs are modelled as plain paths to their synchronisers. Their
  bound of one decoder period, without clock latency, must be set again in the
  top's constraints.
* ``min_pulse_width`` on ``clk`` and ``apb_clk`` is the pulse width that the
  routed block's own timing needs, with the clock reconvergence credit on the
  shared part of the tree.

The model writer leaves the reconvergence credit out of its pulse widths, which
then ask 13 to 21 ps more than the block needs on ``clk``. The same session
therefore sets the clock port's input slew to each point of the table's index,
reads the pulse width check of every register and macro clock pin, and writes
the widest need of each clock and level. ``scripts/liberty_pulse_width.py`` puts
those widths into the written Liberty and reads the result back. The unedited
model stays in ``build/views`` as ``baalbek_scd_<corner>.model.lib``.

The ``minimum_period`` of each clock is now written from the same session's
timing too. On release 1.1 the model writer timed the 36 flip-flops that the ECO
hung on existing clock leaves apart from timing, and asked 587.19 ps of ``clk``
at TT where timing needs 494.98 ps, and 438.80 against 378.87 ps at FF, in the
release run. The session therefore writes each clock's least period, with its
uncertainty, to ``baalbek_scd_<corner>.period.tsv`` (``flow/timing_view.tcl``),
and ``scripts/liberty_pulse_width.py`` puts it into the model. g1550 has no ECO
flip-flops, and there the model writer's least period of ``clk`` equals the
timed one at every corner (622.49 ps at SS, 444.88 ps at TT, 354.55 ps at FF, as
``scripts/liberty_pulse_width.py`` printed them in ``make g1550-handoff-commit``
for the views that commit 51e30a3 holds).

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

``check-liberty`` times the routed database in a session of its own
(``flow/port_timing.tcl``), with the same constraints and parasitics as the
model, at zero input slew and the constraints' output load of 4 fF, and reads
each model table at that point. Each clock launches the port delays in turn.
Setup, hold, the least period and the pulse widths are timed with the derates
and the delays without them, as in the models. The check fails on a missing
corner, an arc that either side lacks, or a line of a model that it cannot
read. Output slews are not compared. Note that the pulse widths and least
periods of the models come from the same timing, so for those arcs the check
confirms the edit of the model rather than the model writer.

For release 1.1, ``make eco-check-liberty``, ``make eco-check-lef-pins`` and
``make eco-check-slvt`` run the same checks on ``build/eco``, and for g1550
``make g1550-check-liberty``, ``make g1550-check-lef-pins`` and ``make
g1550-check-slvt`` run them on ``build/g1550``. ``make check-views-broken``
spoils release 1.0's views only, and no ECO or grade target runs it on
``build/eco`` or ``build/g1550``.

Sign-off plants one fault for each of the project's own checks in a copy of
the project and its build, and requires that the check passes without it and
fails with it (``[[fault]]`` in ``signoff/baalbek_scd.toml``, release runs
only). ``signoff/baalbek_scd_eco.toml`` plants the same six faults in release
1.1's build, the floorplan fault in the ECO's routed DEF, and all six were caught
in release 1.1's release run (``runs/release_1.1.txt``).
``signoff/baalbek_scd_g1550.toml`` plants them in the grade's build, and all six
were caught in release 1.2's release run (``runs/release_1.2.txt``). Each fault is a script
in ``tests/faults`` that edits one built file, and each check runs directly on
the built files, so the copy is not laid out again.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Fault
     - Expected line
   * - ``check-liberty``
     - the SS model keeps the model writer's pulse widths
       (``drop_pulse_credit.py``)
     - ``MISS pulse_high clk against clk``
   * - ``check-lef-pins``
     - ``res_out_valid`` moves to the other chain layer in the abstract
       (``lef_chain_layer.py``)
     - ``143 of 144 west chain pins``
   * - ``check-floorplan``
     - ``res_out_data[7]`` moves one track along the east edge of the placed
       DEF (``unpair_chain_pin.py``)
     - ``1 not, such as res_in_data[7]``
   * - ``clock-report``
     - one register's clock arrives 80 ps late at SS
       (``late_clock_sink.py``)
     - ``MISS ss skew``
   * - ``check-m7``
     - one M7 signal wire of the routed DEF moves onto a reserved track
       (``m7_reserved_track.py``)
     - ``none on a reserved track; 1 are``
   * - ``check-slvt``
     - every second LVT logic cell of the routed DEF turns SLVT
       (``slvt_swap.py``)
     - ``check_slvt: MISS``

Results
=======

Release 1.1's figures come from ``make eco-check-liberty``, ``make
eco-check-lef-pins`` and ``make eco-check-slvt``, which ``make -k eco-checks``
runs within ``make signoff`` of the release run, on a clean checkout of commit
51d292e with an empty build folder (``runs/release_1.1.txt``). An earlier run of
the same kind on commit 33ec332 gave the same figures. The routed block is the
ECO database that the same run built (``build/eco/layout/10_final.odb``).

g1550's figures come from ``make g1550-check-liberty``, ``make
g1550-check-lef-pins`` and ``make g1550-check-slvt``, run by ``make -k
g1550-checks g1550-chain-timing g1550-check-unloaded g1550-checks-broken`` on
the grade's layout whose views commit 51e30a3 holds
(``build/g1550/layout/10_final.odb``), the layout that the grade's recorded
sign-off run judged. g1550's rows before the edit are printed by
``scripts/liberty_pulse_width.py`` in ``make g1550-handoff-commit`` of that
layout.

Largest difference of model from timing, in ps, per arc class and corner
(model minus timing, at the arc named in the ``check-liberty`` log):

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Arc class
     - Grade
     - SS
     - TT
     - FF
   * - setup (801 values)
     - 1.41 GHz
     - +0.33
     - +0.22
     - +0.18
   * -
     - g1550
     - +1.12
     - +0.78
     - +0.63
   * - hold (798)
     - 1.41 GHz
     - -0.01
     - -0.01
     - +0.01
   * -
     - g1550
     - -0.01
     - +0.01
     - +0.01
   * - clock to output, late (398)
     - 1.41 GHz
     - +0.73
     - +0.33
     - +0.44
   * -
     - g1550
     - +0.65
     - +0.54
     - +0.44
   * - clock to output, early (398)
     - 1.41 GHz
     - -0.28
     - -0.26
     - -0.20
   * -
     - g1550
     - -0.45
     - -0.36
     - -0.18
   * - clock tree path, late and early (8)
     - 1.41 GHz
     - 0.00
     - +0.01
     - 0.00
   * -
     - g1550
     - 0.00
     - 0.00
     - 0.00
   * - least period (2)
     - 1.41 GHz
     - 0.00
     - 0.00
     - 0.00
   * -
     - g1550
     - 0.00
     - 0.00
     - 0.00
   * - pulse width, high and low (4)
     - 1.41 GHz
     - 0.00
     - 0.00
     - 0.00
   * -
     - g1550
     - 0.00
     - 0.00
     - 0.00
   * - ``clk`` pulse width before the edit, high and low
     - 1.41 GHz
     - +19.71, +20.85
     - +15.29, +17.09
     - +12.76, +14.28
   * -
     - g1550
     - +21.31, +22.07
     - +16.37, +17.53
     - +13.77, +9.66
   * - ``clk`` least period before the edit
     - 1.41 GHz
     - +3.23
     - +92.21
     - +59.93
   * -
     - g1550
     - 0.00
     - 0.00
     - 0.00

Each model of either grade holds 2,409 arc values, and ``check-liberty`` finds
no miss at any corner. On release 1.1 the closest to its limit is the late clock
to output of ``res_out_data[12]`` at SS, 0.69 ps against an allowed 11.35 ps (3%
of 378.40 ps). On g1550 it is the setup of ``apb_paddr[11]`` against
``apb_clk`` at SS, 1.12 ps against an allowed 10 ps (model 315.18 ps, timing
314.06 ps). Without the edit, release 1.1's ``clk`` pulse widths would miss at
every corner, and its ``clk`` least period at TT and FF. On g1550 the high pulse
width would miss at every corner and the low one at SS and TT, while the least
period needs no edit. The rows before the edit compare the model writer's own
model (``baalbek_scd_<corner>.model.lib``) with the same timing, at zero input
slew.

The table has no rows for the revision and lp_spare.
``scripts/check_liberty.py`` with the arguments of ``make lp-check-liberty`` and
``make lp_spare-check-liberty``, run on the views and port timing of each part's
signed-off layout (``build/lp/views`` and ``build/lp_spare/views``), finds no
miss among the 2,409 arc values at any corner. In both parts the closest to its
limit is the setup of ``apb_paddr[11]`` against ``apb_clk`` at SS, 1.42 ps on
the revision against an allowed 10 ps (model 271.83 ps, timing 270.41 ps), and
0.97 ps on lp_spare against an allowed 11.64 ps (3% of the timing's 388.05 ps,
model 389.02 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Item
     - Grade
     - Result
   * - abstract
     - 1.41 GHz
     - 101.952 x 204.66 um, 608 pins (606 signal, 2 supply), 7,431 M7
       shapes as drawn, none on a reserved track
   * -
     - g1550
     - 101.952 x 204.66 um, 608 pins (606 signal, 2 supply), 6,777 M7
       shapes as drawn, none on a reserved track
   * - chain pins
     - 1.41 GHz
     - 144 of 144 west pins at their east partner's offset and layer (M4 and
       M6)
   * -
     - g1550
     - 144 of 144 west pins at their east partner's offset and layer (M4 and
       M6)
   * - SLVT share
     - 1.41 GHz
     - 0 of 71,543 logic cells (0%)
   * -
     - g1550
     - 7,531 of 73,100 logic cells (10.30%)

The M7 shapes are counted by ``scripts/abstract_lef.py`` in ``make
eco-handoff`` of the same run, and for g1550 in ``make g1550-handoff-commit``.
The views take about 40 s, the Liberty check's timing about 10 s. The models
cover the functional mode only. The shift mode has its constraints in the
hand-off but no model.
