Release 1.5: the error mask in metal only
=========================================

Release 1.5 (part ``lp_eco``) makes ``CTRL`` bit 1 an error mask for the
``stat_err`` output (BAALBEK-SCD interface, section Error mask) on release 1.4's
routed block, by reconnecting its spare cells. The design is in the plan's
section Error mask in metal only. This record gives the spares taken, the
timing of every changed path, the sign-off figures and what failed or was not
run. Unless named otherwise, figures come from ``make lp_eco-route`` on the
layout that release 1.4's committed files rebuild (its DEF equal to release
1.4's release run, ``e518235b``), and from the recorded sign-off run
``signoff run signoff/baalbek_scd_lp_eco.toml -j 8 --record`` on commit ``4601d21`` (rows ``baalbek_scd_lp_eco`` of ``runs/signoff.csv``).

Spares and connections
----------------------

The finder (``make lp_eco-plan``) found every signal by function in release
1.4's routed netlist in 4 s, and the stage (``make lp_eco-route``) took the
flip-flops of ``ct2_1`` and ``ct3_1`` and ten gates, reconnected three pins of
existing cells and routed 26 nets at its first call of the detailed router,
with 0 violations and 0 wiring faults. No cell was added, removed, moved,
resized or turned, and both flip-flops kept their clock, scan enable and place
in chain 14. ``build/lp_eco/reports/eco_connections.tsv`` lists every pin.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Cell
     - Pins
     - Nets
   * - ``spare_ct2_1_flop_0`` (SDFHx1)
     - D, QN
     - ``eco_mask_next``; ``scan_chain_14_689`` (the mask's ``QN``, also the
       next SI)
   * - ``spare_ct3_1_flop_0`` (SDFHx1)
     - D, QN
     - ``eco_error_next_n``; ``scan_chain_14_587`` (to the port buffer and the
       next SI)
   * - ``spare_ct4_1_buf_0`` (BUFx4f)
     - A, Y
     - ``u_config._03548_`` (``~ctrl_select``); ``eco_select_copy_n``
   * - ``spare_ct4_1_nand2_1`` (NAND2xp5)
     - A, B, Y
     - ``u_config._01380_`` (``access_pending``), ``u_config._03538_``
       (``access_write``); ``eco_write_pending_n``
   * - ``spare_ct4_1_or2_0`` (OR2x2)
     - A, B, Y
     - ``eco_select_copy_n``, ``eco_write_pending_n``; ``eco_write_enable_n``
   * - ``spare_ct2_1_inv_0`` (INVx1)
     - A, Y
     - ``eco_write_enable_n``; ``eco_write_enable``
   * - ``spare_ct2_1_ao22_0`` (AO22x1)
     - A1, A2, B1, B2, Y
     - ``eco_write_enable``, ``net29745`` (``~access_data[1]``),
       ``eco_write_enable_n``, ``scan_chain_14_689``; ``eco_mask_next_n``
   * - ``spare_ct2_1_nor2_1`` (NOR2xp33)
     - A, B, Y
     - ``net20991`` (``rst``), ``eco_mask_next_n``; ``eco_mask_next``
   * - ``spare_ct3_1_nand2_1`` (NAND2xp5)
     - A, B, Y
     - ``u_config._07434_`` (the sticky register's D), ``eco_mask_next_n``;
       ``eco_error_next_n``
   * - ``spare_ct2_1_nor2_0`` (NOR2xp33)
     - A, B, Y
     - ``eco_select_copy_n``, ``scan_chain_14_689``; ``eco_mask_selected``
   * - ``spare_ct2_1_aoi21_0`` (AOI21xp5)
     - A1, A2, B, Y
     - ``u_config._01356_`` (``~access_write``), ``eco_mask_selected``,
       ``u_config._03588_`` (``~access_pending``); ``eco_pending_side``
   * - ``spare_ct2_1_and2_0`` (AND2x2)
     - A, B, Y
     - ``net22857`` (``~response_data[1]``), ``u_config._03588_``;
       ``eco_held_side``
   * - ``u_config._09786_`` (OAI22xp5, existing)
     - B2, B1
     - ``eco_pending_side`` (was ``net20042``), ``eco_held_side`` (was
       ``net22857``)
   * - ``output19386`` (BUFx2, existing port buffer of ``stat_err``)
     - A
     - ``scan_chain_14_587`` (was ``net19369``, the sticky error)

Changed paths
-------------

The flow's extracted timing before (release 1.4, the stage's own reading of its
SPEF) and after the change. The stage times every new net and fails on any
path of the block that misses.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint or net
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - mask flip-flop D
     - tied
     - +144.30
     - tied
     - +67.53
   * - output register D
     - tied
     - +119.89
     - tied
     - +45.25
   * - ``response_data[1]`` D
     - +90.50
     - +87.48
     - +40.92
     - +51.21
   * - ``stat_err`` port
     - +148.59
     - +198.04
     - +48.50
     - +30.92
   * - through the mask's ``QN`` (chain 14)
     -
     - +445.59
     -
     - +25.00
   * - through the output register's ``QN``
     -
     - +198.04
     -
     - +25.17
   * - worst path of the block
     - +22.18
     - +22.18
     - +5.02
     - +5.02

Sign-off
--------

The recorded run gave SIGNOFF PASS with 30 checks (antenna, levels, faults and
record not applicable in a recorded run). Its ``frozen`` check against release
1.4's routed DEF reads::

  PASS  frozen       4 of 4 items passed, 201 s
  base_layers: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 77

Sign-off counts 77 rerouted nets against the 26 whose wires the stage took off.
The detailed router may also move the wires of neighbouring nets, as in release
1.4's trial (11 touched, 41 counted), but the 51 others were not traced net by
net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (recorded run)
     - Release 1.5 (recorded run)
   * - setup slack at SS, hold slack at FF
     - +29.2 ps, +5.2 ps
     - +29.15 ps, +5.19 ps
   * - power on the workload at TT
     - 43.34 mW
     - 43.34 mW
   * - static drop, VDD / VSS
     - 0.80%
     - 0.795% / 0.792%
   * - clock insertion SS / FF, skew SS / FF (``make lp_eco-clock-report``)
     - 274.7 / 176.0, 45.3 / 33.0 ps
     - 274.7 / 176.0, 45.3 / 33.0 ps
   * - port registers off the mean ``clk`` arrival at SS (sign-off ``clocks``)
     -
     - 12.8 ps at most (35.45 ps allowed), 0 of 390 over
   * - Liberty against STA, SS / TT / FF (``make lp_eco-check-liberty``)
     - within 0.97 ps
     - within 0.97 ps
   * - chain window of two abutted copies (``make lp_eco-chain-timing``)
     - -249.34 to +70.17 ps
     - -249.34 to +70.17 ps
   * - bench, coverage, mutants
     - 11 runs; 98.20% lines, 97.87% branches; 26 of 30, 19 of 20
     - 12 runs; 98.23% lines, 97.92% branches; 26 of 30, 19 of 20
   * - gate-level bench on the synthesized and final netlists at 709 ps
     - pass
     - pass (``+test=errmask`` among the runs)
   * - DRC, LVS, crossings
     - pass
     - pass

The worst paths are in ``runs/worst_paths_lp_eco.txt``. The worst setup path is
release 1.4's, in a lane slice, and the worst hold path
(``u_config.access_address[5]`` to a ``FROZEN`` register) does not pass through
the change.

Project checks
--------------

``make -k lp_eco-checks lp_eco-checks-broken lp_eco-chain-timing
lp_eco-check-unloaded lp_eco-check-unloaded-broken lp_eco-check-spares
lp_eco-check-spares-broken`` on the same layout passed, every broken twin
failing as it must: floorplan and scan rules (chains of 693 or 694 flip-flops),
M7 reservation, clock insertion and skew, SLVT (0%), LEF chain pins (144 of
144), Liberty, scan shift through 17 chains and 11,191 flip-flops, the
four-state check on the routed netlist (both used spares judged as
``u_config.err_mask`` and ``u_config.error_output_n``, 1,693 reset register
bits known after reset, ``stat_err`` known), the equivalence proof (20 s), the
spare check (12 spares connected exactly as recorded) and the unloaded-output
check (1,051 free spare outputs matched once, the 27 allowed outputs as release
1.4).

``make lp_eco-chain-mixed lp_eco-chain-mixed-broken`` timed the chain with a
copy of the change beside copies of releases 1.1, 1.3 and 1.4 in both orders,
each copy with its own models, netlist and parasitics (release 1.1 and 1.3 from
their released layouts), and passed, the broken offset failing as it must. The
windows of ``clk`` at the east copy against the west copy (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - West copy
     - East copy
     - Earliest
     - Latest
   * - lp_eco
     - lp_eco
     - -249.34
     - +70.17
   * - release 1.1
     - lp_eco
     - -224.15
     - +72.28
   * - lp_eco
     - release 1.1
     - -261.66
     - +62.97
   * - lp (release 1.3)
     - lp_eco
     - -209.48
     - +97.42
   * - lp_eco
     - lp (release 1.3)
     - -272.31
     - +34.52
   * - lp_spare (release 1.4)
     - lp_eco
     - -249.34
     - +70.17
   * - lp_eco
     - lp_spare (release 1.4)
     - -249.34
     - +70.17

Beside release 1.4 the windows equal those of two release 1.4 copies: the chain
registers and their clock did not move, and the change touches no chain pin.

What failed on the way
----------------------

- The first placement put each gate beside its inputs in three groups, and the
  inverted select (``u_config._03548_``, a NAND2xp33 with five loads) drove a
  NOR2xp33 15 um away in ``ct4_1``. The mask's D then missed by 34.5 ps at SS
  and the stage stopped. With the gates placed beside the flip-flop and a
  strong OR2 beside the select, the D met by 168.9 ps, but the block's worst
  setup fell to -115.6 ps: the new load on the select slowed three ``CTRL`` and
  ``STATUS`` reads (``response_data[9]`` to ``[11]``, +83.7 ps before), which
  the check of changed paths did not see. The select now drives one BUFx4f
  beside it, and the stage checks every path of the block.
- The first form of the port term was an AND2 of the sticky error and the
  mask's ``QN`` in front of the port buffer. It passed the stage, but review
  row M1 showed that the port could pulse on a reset edge and on a mask write
  that meets an error. The patch now gives ``stat_err`` a register of its own,
  on the second spare flip-flop.
- With the stages of the patched synthesis as hints, the equivalence checker
  gave no answer twice (531 s and 491 s, "no relation between the registers was
  found"), once with the used spares under their spare names and once named
  after their registers. Without hints it proved the netlist equal in 20 s, so
  ``make lp_eco-equiv`` runs without hints.
- The first bench patch had three runs of its own, and sign-off refused more
  than 12 bench runs. The reset sweep moved into ``+test=errmask``.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Bad input and message
   * - ``make lp_eco-plan-broken``
     - the port buffer of ``stat_err`` made an inverter: ``find: FAIL port
       stat_err is driven by output19386 (INVx2_ASAP7_75t_L), not by a buffer``
   * - ``make lp_eco-stage-broken``
     - a spare moved after it is connected: ``1 changed cells`` (and the router
       found 1 violation at the moved cell); the spares taken farthest from
       their places: ``15 changed-path slacks missed``; one wiring fault and one
       router violation added to the router's counts: the stage stops. The
       last two plant the counts, not a fault that the router finds.
   * - ``make lp_eco-equiv-broken``
     - the routed netlist against the revision's RTL: ``Found difference for
       PO: apb_prdata[1]``, and with the read data left out ``Found difference
       for PO: stat_err``
   * - ``make lp_eco-xcheck-broken``
     - the mask flip-flop fed from its own QN: ``unknown after reset:
       spare_ct2_1_flop_0``
   * - ``make lp_eco-scan-sim-broken``
     - one stage of chain 14 bypassed: ``chain 14: the first known bit``
   * - ``make lp_eco-check-spares-broken``
     - ``spare_ct5_1_nand2_0`` connected outside the record, and the block
       without its record
   * - ``make lp_eco-check-unloaded-broken``
     - every spare gate listed as free: the used gates' entries match nothing
   * - the patched bench
     - on the revision's RTL, ``+test=errmask`` fails at the first mask write
       (``stat_err is 1 with the error mask set``) and ``+test=apb`` at its
       read-back of ``CTRL``

Not run
-------

- ``make spare-budget`` runs on release 1.4 and release 1.3, not on the
  change's block, so the budgets of the other changes after this one rest on
  the counts of free cells (review row M5).
- The router's own detection of a violation or a wiring fault is not exercised
  by a planted fault (above).
- No mutant of the new logic was drawn beyond sign-off's own draw of the
  patched RTL.
