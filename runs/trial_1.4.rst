Release 1.4 trial: a STATUS bit on spare cells
==============================================

This trial makes change 1 of the plan's section Spare cells, a new read-only bit
of ``STATUS``, on a copy of the routed ``lp_spare`` block in metal only. It tries
the flow of such a change and is not released. The RTL change is
``lp_spare/trial/status.patch``, which ``make trial-src`` applies to a copy of
the lp source tree in ``build/lp_spare_trial/src``. ``rtl/``, ``build/lp/src``
and the base layout stay as they are.

The change
----------

``STATUS`` bit 4 reads ``fifo_empty``, the result FIFO's empty flag
(``write_pointer == read_pointer`` in ``u_result``). It is a ``clk``-domain
input of ``u_config`` already, read there for ``drained`` and ``stat_busy``,
which fold it with the enable, the lanes, the loader and the input buffer. Read
alone, it tells software whether decoded beats are waiting for a free slot on
the result chain, which in a stripe depends on the traffic from the blocks
upstream. A block whose lanes are idle but whose results wait for the chain can
then be told from one that is still decoding. ``loader_idle`` was the other
candidate, but its driver stands in the input strip, about 170 um south of
``u_config``, while ``fifo_empty`` is made in the control strip. After a reset
the FIFO is empty, so ``STATUS`` reads 0x0000_0011 with the patch.

The stage
---------

``lp_spare/trial/trial.mk`` holds the targets, and ``make trial`` runs them all.
``TRIAL_BASE`` names the routed block to start from (``build/lp_spare`` unless
given).

#. ``make trial-synth`` synthesizes the patched copy with the project's script,
   for the equivalence check's hints and sign-off's netlist.
#. ``lp_spare/trial/find_status_term.py`` reads the base's routed netlist and
   finds each signal that the term reads by function. For each one it simulates
   every combination of the registers that the signal depends on and lists each
   net within 12 gates of them that equals it (``build/lp_spare_trial/plan.tsv``).
   It then checks that the driver of ``u_config.response_data[4]``'s D pin
   computes ``!((A1 | A2) & B)``, with ``access_pending`` on one side input and
   the register's own ``QN`` on the other.
#. ``lp_spare/trial/trial_eco.tcl`` copies the base database, takes the spare
   group nearest the pins to move and the signals' drivers among the groups with
   a free cell of each function (a group is known by its tie net), connects the
   spares and moves the two side inputs of that driver onto them. It removes the
   wires of every touched net between ``global_route -start_incremental`` and
   ``-end_incremental`` and runs ``detailed_route``. It writes the database, the
   DEF, the connections and the timing of the changed paths, and fails on a
   router violation, a wiring fault, any cell added, moved, resized or turned, or
   a changed path that misses setup at SS or hold at FF.
#. ``make trial-gds`` streams the GDS, and the routed netlist is written from the
   DEF as for every part.

The term is ``status_select & fifo_empty & !access_write``. The data pin's driver
holds the register when ``access_pending`` is 0 and loads the read value
otherwise. Its side input for ``access_pending`` now takes
``access_pending & !term`` and its side input for the held value takes
``QN & !access_pending``. The data pin then reads the old value ORed with
``access_pending & term``, and the late input (``B``, the read multiplexer's last
level) keeps its wire.

Spares and connections
----------------------

The stage ran on three bases: a snapshot of the first ``lp_spare`` layout and a
second layout, both with the 32-group spare pattern, and the layout of the
97-group pattern in ``build/lp_spare``, which is the one in the table below
(``make trial``). It took group ``ct4_1`` of the control strip, whose cells stand
at y = 198.45 um, x = 63.0 to 66.3 um, beside the data pin's driver
``u_config._09870_`` at (69.61, 201.69). The sums of the distances from a group
to the two moved pins and to the nearest driver of each signal were 74.1 um for
``ct4_1``, 101.2 um for ``ct5_1`` and 130.5 um for ``ct4_0``. On both bases of
the 32-group pattern the stage took ``ct2`` (74.8 and 95.7 um) with the same four
kinds of cell.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Cell
     - Pin
     - Net
     - Signal
   * - ``spare_ct4_1_nand2_0`` (NAND2xp5)
     - A, B
     - ``u_config._03542_``, ``net20184``
     - ``status_select``, ``fifo_empty``
   * - ``spare_ct4_1_nor2_0`` (NOR2xp33)
     - A, B
     - ``trial_select_empty_n``, ``u_config._03538_``
     - the NAND above, ``access_write``
   * - ``spare_ct4_1_nor2_1`` (NOR2xp33)
     - A, B
     - ``u_config._01351_``, ``trial_status_term``
     - ``!access_pending``, the term
   * - ``spare_ct4_1_and2_0`` (AND2x2)
     - A, B
     - ``u_config._01207_``, ``u_config._01351_``
     - the register's ``QN``, ``!access_pending``
   * - ``u_config._09870_`` (OAI21xp5)
     - A1, A2
     - ``trial_pending_side``, ``trial_held_side``
     - were ``net20176`` (``access_pending``) and ``u_config._01207_``

``status_select`` has a net of its own in every base (the AND2 ``u_config._09737_``),
so no decode from the address bits was needed. With ``--decode-select`` the
finder builds it from the address halves with an INV, a NAND2 and an OR2 more of
the same group. That form was laid out once on the snapshot and proved
equivalent (``TRIAL_FIND_ARGS=--decode-select``, setup at the data pin +38.10 ps),
and no frozen check was run on it.

Results
-------

The figures come from ``make trial`` with ``TRIAL_BASE=build/lp_spare_snapshot1``
(snapshot), on the second layout of the 32-group pattern (second) and on the
97-group pattern (final), with the flow's own extraction before and after the
change. Sign-off's figures come from ``signoff run
signoff/baalbek_scd_lp_spare_trial.toml --only slack,electrical -j 4`` on the
snapshot and final trials. ``make trial`` took 3 min 46 s to 4 min 41 s on 4
threads, of which the routing stage took about 13 s. The detailed router routed
the touched nets at its first call each time, with no DRT-1231 stop.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Snapshot
     - Second
     - Final
   * - spare group, nets touched
     - ``ct2``, 12
     - ``ct2``, 11
     - ``ct4_1``, 11
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off ``frozen``: base layers, pins, pin order, outline
     - 0 changes
     - 0 changes
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - 15
     - 57
     - 41
   * - ``response_data[4]/D`` setup SS, base to trial (ps)
     - +39.94 to +39.11
     - +32.88 to +32.62
     - +79.67 to +78.76
   * - ``response_data[4]/D`` hold FF, base to trial (ps)
     - +40.63 to +44.12
     - +27.90 to +50.76
     - +28.67 to +45.00
   * - worst path through a new net, setup SS / hold FF (ps)
     - +275.80 / +45.95
     - +272.72 / +50.76
     - +301.80 / +45.00
   * - worst setup SS / hold FF of the block, flow (ps)
     - +3.28 / +8.46, as the base
     - +19.70 / +8.41, as the base
     - +22.18 / +5.02, as the base
   * - sign-off ``slack``: worst setup SS / hold FF (ps)
     - +6.59 / +8.38
     - not run
     - +29.15 / +5.02 (base +29.15 / +5.21)
   * - sign-off ``slack``: ``response_data[4]/D`` setup SS / hold FF (ps)
     - +51.58 / +43.24
     - not run
     - +88.17 / +44.01 (base +89.49 / +28.06)
   * - sign-off ``electrical``
     - PASS, 13 items
     - not run
     - PASS, 13 items
   * - equivalence with the patched RTL, against the lp RTL
     - PASS, not equivalent
     - PASS, not equivalent
     - PASS, not equivalent

Each frozen run (``--only frozen -j 4 --out build/lp_spare_trial/signoff_frozen``,
with ``-D base=build/lp_spare_snapshot1`` for the snapshot) ended like this one
on the final base::

  PASS  frozen       4 of 4 items passed, 130 s
  base_layers: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes

Sign-off's base figures for the final trial come from the recorded ``lp_spare``
run on the same DEF (``build/signoff/baalbek_scd_lp_spare``). Its worst setup path
is unchanged. The worst hold path of the trial is the scan path from
``u_config.access_address[5]`` to ``u_config.frozen[1014]/SI``, which lost 0.2 ps
(+5.22 to +5.02 ps). It does not pass through the change, and the cause of the
loss was not traced. No sign-off timing of the snapshot itself was read.

The broken twin (``make trial-equiv-broken``, the same netlist against the
unpatched lp RTL) failed each time as not equivalent, with the difference at the
output ``apb_prdata[4]``, the changed bit.

The snapshot trial's files are in ``build/lp_spare_trial_snapshot1`` and the
final one's in ``build/lp_spare_trial``. The second trial's files were not kept.

What failed on the way
----------------------

The first form put an OR2 of the old data and the term in front of the register
(``--at-data-pin``). The read multiplexer's last gate, an OAI21xp33, then drove
12 um to group ``ct2`` and the OR2x2 added 45 ps, so the read path missed on the
snapshot::

  u_config._09870_/Y (OAI21xp33_ASAP7_75t_L)   43.54  917.39
  spare_ct2_or2_0/Y (OR2x2_ASAP7_75t_L)        44.72  962.11
  -27.73   slack (VIOLATED)

On the second base the same form missed by 25.26 ps, and the stage, which now
checks the changed paths, stopped with ``2 changed-path slacks missed or unread
(-25.26)``. The side form leaves that path alone and costs under 1 ps. The plan's
section Spare cells puts the term on the ``ERRCNT`` and ``FRAMECNT`` branch of
the multiplexer with two cells. The trial joins the last gate's side inputs
instead, because the finder can name those by function in any layout of the same
netlist, and this takes four cells.

On the 97-group pattern the stage at first found free cells in only 2 groups. It
took a group's name from the cell name up to the first underscore, and the new
groups' names hold one (``ct4_1``). It chose ``in1`` in the input strip, 1,414 um
of summed distance away, and the check of the changed paths stopped it at -299.10
ps. The group is now taken from the tie net that holds the cell's inputs.

Two early runs stopped at the timing report (STA-0511) because a loop variable
took the name of the register pin. Routing had passed in both.

Not checked
-----------

- The testbench was not run on the patched RTL. It requires ``STATUS`` bits 31:4
  to read 0 and would fail on bit 4, so a release of the change needs a bench
  patch and a new field in the ``STATUS`` row of BAALBEK-SCD interface, section
  APB registers. Neither is written.
- Sign-off ran ``frozen``, ``slack`` and ``electrical`` alone. DRC, LVS,
  antennas, the grid, IR drop, power, crossings and the function checks were not
  run on a trial, and no hand-off views were made.
- The scan chains were not simulated. The trial moves no chain pin.
- The finder's own failures and the stage's cell comparison were not seen to
  fail on a bad input. The check of the changed paths was (above).
- The DRT-1231 retry in the stage never ran.
- ``make trial-src`` depends on ``make lp-src``. The runs above passed
  ``-o build/lp/src/.patched``, since ``constraints/grades.tcl`` has changed
  since ``build/lp/src`` was made and make would otherwise have copied that tree
  anew. Since release 1.5 the trial's copy is made again by a stamp of the
  content of the lp tree and the patch, not by date. Release 1.5's own stage
  shows its finder's and cell comparison's stops on bad inputs
  (``runs/lp_eco.rst``).
