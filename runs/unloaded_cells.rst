Unloaded cells
==============

Release 1.1 was made by an ECO on release 1.0's routed database, which adds cells
and reconnects register pins but removes no start cell. Cells whose loads the ECO
took away stay in the block and still switch. ``make check-unloaded`` finds them
in the routed netlist of a build (``views/baalbek_scd.v`` under ``BUILD``).

The check
---------

``scripts/check_unloaded.py`` takes the pin directions from the kit's Liberty
(the LVT and SLVT cells at TT and the two register files) and reports every output
pin, or bit of a bus output, whose net has no input pin and no output port, or that
is left unconnected. A cell is dead when none of its outputs has a load, and spare
when another of its outputs has one. Every finding must match an entry of
``tests/netlist/unloaded_allowed.tsv``, each of which carries a reason. An entry
with a pattern in its instance name matches spare outputs only, so a dead cell
must be named. ``make eco-check-unloaded`` also gives the check
``eco/unloaded_1.1.tsv``, in which each entry must match exactly one finding. Any
other finding fails, and so does an unread netlist line, a missing file or a cell
with no Liberty.

The check also follows the dead cells back through the cells that drive nothing
else and writes both sets to ``reports/unloaded_cells.tsv`` under ``BUILD``. Those
further cells are counted but not judged.

You run it with::

    make check-unloaded
    make eco-check-unloaded
    make check-unloaded-broken

The runs below were made on the release builds, whose routed netlists have the
released checksums (``a90cc8fd`` for 1.0, ``e193e55e`` for 1.1). The netlist was
given to make as old (``-o``) so that the layout was not remade from the working
tree, and release 1.1 was run as ``make check-unloaded BUILD=build/eco
UNLOADED_ECO=eco/unloaded_1.1.tsv``, which is the call that ``eco-check-unloaded``
makes after ``eco-route``. ``eco-check-unloaded`` itself was not run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Netlist and listings
     - Unloaded outputs
     - Allowed
     - ECO listing
     - Not listed
     - Result
   * - Release 1.0
     - 20
     - 20
     - not given
     - 0
     - PASS
   * - Release 1.1 with its ECO listing
     - 90
     - 20
     - 70
     - 0
     - PASS
   * - Release 1.1 without it
     - 90
     - 20
     - not given
     - 70
     - MISS
   * - Release 1.0 with the 1.1 listing
     - 20
     - 20
     - 0
     - 0
     - MISS, 70 entries match nothing
   * - Failing copy of release 1.0
     - 21
     - 20
     - not given
     - 1
     - MISS, as required
   * - Failing copy of release 1.1
     - 91
     - 20
     - 70
     - 1
     - MISS, as required

The speed grade g1550, a new layout, was checked by ``make g1550-check-unloaded``
on its routed netlist of commit ``6fa9aeb``: 24 unloaded outputs, all of them
allowed spare carries, no dead cell and none left by an ECO (PASS).

Release 1.0 has no dead cell. Its 20 findings are spare carries (``CON``) of full
adders, five in each lane. Synthesis used the adder's sum as a three-input XOR,
three times in the result unit's polar transform (into ``res_data`` bits 112, 114
and 120) and twice in the decoder's single-parity-check parity. Every register
file data-out bit, tie cell and scan-out driver has a load.

Release 1.1 adds the 70 dead start cells that its ECO left, 33 in ``u_config`` and
37 in ``u_apb``. They are the last gates of the old read paths and drove exactly
the 70 register pins that the ECO reconnected (the 32 ``response_data`` bits and
``response_error``, the 32 ``read_data_q`` bits, ``error_q``, ``ready_q``,
``request`` and two state bits). Behind them, 247 further cells drive only dead
cells (188 in ``u_config``, 19 in ``u_apb`` and 40 repair buffers), which is the
rest of the old read multiplexer. Two of them (``rebuffer31354`` and
``rebuffer31358``) are neither start cells nor patch cells, so the ECO's own repair
added buffers that feed only dead logic.

The failing twin takes the input of one buffer off its net in a copy of the
netlist. On both builds the check then reported::

    unloaded: MISS    dead  clkbuf_6_0__f_clk BUFx12f_ASAP7_75t_L Y: drives clknet_6_0__f_clk; not listed

Power of the unloaded cells
---------------------------

The figures are sums over the per-instance power table of sign-off's power check
in ``make signoff`` of release 1.1's release run (commit ``51d292e``,
configuration ``signoff/baalbek_scd_eco.toml``). That check ran at TT on the TT
parasitics with the activity of the bench's sustained workload on 100% of 274,479
pins, and gave 50.96 mW for the block. No power was computed anew.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Cells
     - Count
     - Internal (uW)
     - Switching (uW)
     - Leakage (uW)
     - Total (uW)
   * - Dead, in the ECO listing
     - 70
     - 0.035
     - 0
     - 0.048
     - 0.083
   * - Driving only dead cells
     - 247
     - 0.212
     - 0.706
     - 0.273
     - 1.191
   * - Both
     - 317
     - 0.247
     - 0.706
     - 0.321
     - 1.274

Together they take 0.0025% of the block's power. The largest are the repair
buffers ``load_slew22382`` (BUFx6f, 0.191 uW) and ``load_slew21462`` (BUFx3,
0.108 uW), ``u_config._09615_`` (INVx3, 0.087 uW) and ``load_slew22069`` (BUFx3,
0.086 uW). Among the dead cells, ``u_apb._413_`` (AO21x1, 0.011 uW) and
``u_apb._422_`` (AO331x1, 0.005 uW) take the most, and 52 of the 70 show leakage
only because their inputs did not change in the workload. The workload writes the
configuration and reads few registers, so a bench that polls registers will give
these paths more activity. In the same run's table for release 1.0 (51.46 mW), the
70 cells took 0.066 uW and 245 of the 247 behind them, which are start cells,
0.925 uW.

What the check does not see
---------------------------

- Cells whose loads are themselves dead are counted, not judged.
- A load counts whatever its cell does with it. A register whose output goes only
  to the next scan input, or logic whose value is masked downstream, passes.
- Inputs left open and nets with no driver or with two drivers are not looked
  for. The failing copy leaves ``clkbuf_leaf_24_clk``'s input open, and only its
  driver is reported.
- Only the routed netlist is read. Fill, tap and decap cells are not in it, and the
  DEF is taken to match it.
- RVT and SRAM-flavour cells have no Liberty in the check's set and fail it as
  unknown cells.
