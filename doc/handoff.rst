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

Files
=====

The views that you build the chip with are committed in ``handoff/``. The
netlist, the parasitics and the GDS are not, because the repository holds no
netlist, SPEF or GDS. They stay build outputs of ``make handoff``, and you check
the copies that you receive against the printed sums.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Committed
   * - ``baalbek_scd.lef``
     - abstract: outline, pins as routed, obstructions, supply pins on M8
       and M9
     - ``handoff/``
   * - ``baalbek_scd_ss.lib``
     - timing model of the functional mode at SS, 0.63 V, 100 C
     - ``handoff/``
   * - ``baalbek_scd_tt.lib``
     - timing model of the functional mode at TT, 0.7 V, 25 C
     - ``handoff/``
   * - ``baalbek_scd_ff.lib``
     - timing model of the functional mode at FF, 0.77 V, 0 C
     - ``handoff/``
   * - ``baalbek_scd.pins.tsv``
     - pin order: port, edge, layer and offset in um
     - ``handoff/``
   * - ``baalbek_scd.func.sdc``, ``baalbek_scd.shift.sdc``
     - constraints of each mode as resolved on the routed block, port
       budgets included
     - ``handoff/``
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
scripts write it and that ``make handoff`` makes it. These lines replace the
writing tool's own first comment lines, which carry its version. The views hold
no date, path or host name, so two runs on the same routed block give the same
bytes. After a new layout, run ``make handoff-commit`` (``make
eco-handoff-commit`` after a new ECO database), which builds the hand-off and
copies the seven views into ``handoff/``, and commit them. Sign-off compares each
committed view with the one in ``build/eco/handoff`` (the ``[[rebuilt]]``
entries of ``signoff/baalbek_scd_eco.toml``), so ``make eco-handoff`` must run
before it. Release 1.0's configuration no longer compares views, since
``handoff/`` holds release 1.1's.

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
register-file views as the layout flow at that corner (``flow/load.tcl``).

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
and ``scripts/liberty_pulse_width.py`` puts it into the model.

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
``make eco-check-slvt`` run the same checks on ``build/eco``. ``make
check-views-broken`` spoils release 1.0's views only, and no ECO target runs it
on ``build/eco``.

Sign-off plants one fault for each of the project's own checks in a copy of
the project and its build, and requires that the check passes without it and
fails with it (``[[fault]]`` in ``signoff/baalbek_scd.toml``, release runs
only). ``signoff/baalbek_scd_eco.toml`` plants the same six faults in release
1.1's build, the floorplan fault in the ECO's routed DEF, and all six were caught
in release 1.1's release run (``runs/release_1.1.txt``). Each fault is a script in ``tests/faults`` that edits one built
file, and each check runs directly on the built files, so the copy is not laid
out again.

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

The figures below are release 1.1's. They come from ``make eco-check-liberty``,
``make eco-check-lef-pins`` and ``make eco-check-slvt``, which ``make -k
eco-checks`` runs within ``make signoff`` of the release run, on a clean checkout
of commit 51d292e with an empty build folder (``runs/release_1.1.txt``). An
earlier run of the same kind on commit 33ec332 gave the same figures. The routed block is the ECO database
that the same run built (``build/eco/layout/10_final.odb``).

Largest difference of model from timing, in ps, per arc class and corner
(model minus timing, at the arc named in the ``check-liberty`` log):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc class
     - SS
     - TT
     - FF
   * - setup (801 values)
     - +0.33
     - +0.22
     - +0.18
   * - hold (798)
     - -0.01
     - -0.01
     - +0.01
   * - clock to output, late (398)
     - +0.73
     - +0.33
     - +0.44
   * - clock to output, early (398)
     - -0.28
     - -0.26
     - -0.20
   * - clock tree path, late and early (8)
     - 0.00
     - +0.01
     - 0.00
   * - least period (2)
     - 0.00
     - 0.00
     - 0.00
   * - pulse width, high and low (4)
     - 0.00
     - 0.00
     - 0.00
   * - ``clk`` pulse width before the edit, high and low
     - +19.71, +20.85
     - +15.29, +17.09
     - +12.76, +14.28
   * - ``clk`` least period before the edit
     - +3.23
     - +92.21
     - +59.93

Each model holds 2,409 arc values, and ``check-liberty`` finds no miss at any
corner. The closest to its limit is the late clock to output of
``res_out_data[12]`` at SS, 0.69 ps against an allowed 11.35 ps (3% of
378.40 ps). Without the edit, the ``clk`` pulse widths would miss at every
corner, and the ``clk`` least period at TT and FF. The rows before the edit
compare the model writer's own model (``baalbek_scd_<corner>.model.lib``) with
the same timing.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Result
   * - abstract
     - 101.952 x 204.66 um, 608 pins (606 signal, 2 supply), 7,431 M7
       shapes as drawn, none on a reserved track
   * - chain pins
     - 144 of 144 west pins at their east partner's offset and layer (M4 and
       M6)
   * - SLVT share
     - 0 of 71,543 logic cells (0%)

The M7 shapes are counted by ``scripts/abstract_lef.py`` in ``make
eco-handoff`` of the same run. The views take about 40 s, the Liberty check's
timing about 10 s. The models cover the functional mode only. The shift mode has
its constraints in the hand-off but no model.
