Release 1.1: FRAMECNT as an ECO on the release 1.0 database
============================================================

Release 1.1 adds the decoded-frame counter ``FRAMECNT`` at 0x00C
(doc/interface.rst, section Frame count) as a functional ECO on the routed
release 1.0 block. The RTL and testbench changes are the patches ``eco/rtl.patch``
and ``eco/tb.patch``, which ``make eco-src`` applies to a copy in
``build/eco/src``. ``rtl/``, ``tb/`` and the flow scripts stay as released, so that
make rebuilds the 1.0 database.

Release 1.0 rebuilt
-------------------

From the committed files of commit ``13f90f4`` in an empty build folder on a new
machine, ``make signoff`` gave SIGNOFF PASS (30 checks) with every project check
passing, and the figures of ``runs/signoff.csv`` to the last digit (setup
0.037703 ns, hold 0.008783 ns, 51.462 mW, 61,212 synthesized cells). Its seven
hand-off views were byte for byte those committed at release 1.0 (the
``[[rebuilt]]`` check, 7 of 7). The release run's own netlist and DEF were not kept,
so these checksums of the rebuild stand for release 1.0 from now on:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - ``build/synth/baalbek_scd.v``
     - ``76ed51eb07ea46438fbc1983494ce73073664ee3229a2163148ca5c47385a96e``
   * - ``build/layout/baalbek_scd.def``
     - ``68f7d2bca611509aadc7c5813e8138c84745498cba0b9456dfa3fdb394ac64c7``
   * - ``build/views/baalbek_scd.v`` (routed netlist)
     - ``a90cc8fda4dbfde5df55b5f8d4ed570a55152c913ef96fca6a7acccef54fc1aa``

The ECO
-------

``make eco-route`` runs the stages of ``eco/eco.mk``, each on the database of the
one before:

#. The patched copy goes through the project's synthesis script unchanged
   (61,358 cells by sign-off's count, against 61,212).
#. ``eco/netlist_diff.py`` matches every net of the patched netlist to a net of
   release 1.0's routed netlist by random simulation of 2,048 patterns, and proves
   each match it uses, and each register pin of the changed units (``u_config``
   and ``u_apb``) that simulation finds unchanged, with the SMT solver z3. The
   patch is the cone of each changed or new register back to proved signals: 475
   cells (36 flip-flops and 439 gates) and 70 reconnected register pins (the 32
   ``response_data`` bits and ``response_error`` in ``u_config``, the 32
   ``read_data_q`` bits, ``error_q``, ``ready_q``, ``request`` and two state bits
   in ``u_apb``).
#. ``eco/eco_route.tcl`` reads ``build/layout/10_final.odb``, takes the fillers
   out and holds every start cell in place. ``eco/apply_patch.tcl`` adds the
   cells and nets, makes the new registers scan flip-flops, clocks each from the
   leaf net of the nearest flip-flop on the ungated ``clk`` tree (at most four new
   sinks a leaf), takes scan enable from the same neighbour and stitches each into
   the chain where it adds the least wire. New cells go halfway between their
   drivers and their loads, keep one free site on each side and are legalized
   into free sites. Repair then buffers and sizes only new cells and the nets
   that they touch, and the changed nets are routed globally and in detail.
#. ``eco/eco_repair.tcl`` repairs setup and hold on extracted wires, with the
   same cells and nets kept, and ``eco/eco_final.tcl`` fills the rows and writes
   ``build/eco/layout/10_final.odb`` and the DEF. The flow's own reports, GDS,
   picture and views then run on it by the main rules with ``BUILD=build/eco``.

A database is written after each step (``1_eco_netlist``, ``2_eco_place``,
``3_eco_route``, ``4_eco_repair``, ``10_final``). From the patched copy to the
filled database took 3 min 20 s on 8 threads.

Where the new cells stand
-------------------------

The counter joins ``stat_done`` of the result unit, at (76.2, 200.9) um, to the
32 ``response_data`` flip-flops of the configuration unit at x = 18 to 26 um,
y = 192 to 201 um, which its read value reaches through the last levels of the
read multiplexer. Its 36 flip-flops stand at x = 31 to 56 um, y = 190 to 198 um
(median 43.4, 193.5), between the two and nearer the read side, where 32 of the
counter's 33 outputs go. The 395 gates in ``u_config`` stand at x = 19 to 61 um
(median 36.2, 192.5), over the multiplexer cells that they read, which spread over
the frozen table's 1,088 flip-flops (x = 0.6 to 77 um, y = 173 to 204 um). The 60
gates in ``u_apb`` stand along the north edge (y = 201 to 204 um) beside the 32
``read_data_q`` flip-flops that they feed. Repair added 248 cells (150 BUFx2, 24
HB1 hold cells), all but three in the control band. The figures are from the
DEF of the recorded run, by a short script over ``eco_cells.tsv`` and
``start_cells.txt``.

Sign-off
--------

``signoff run signoff/baalbek_scd_eco.toml -j 8 --record``, started on commit
``50cb292`` on the ECO database of commit ``96c74c1``, gave **SIGNOFF PASS** (30
checks; faults are planted only at a release, and the record check writes the
figures to ``runs/signoff.csv``). Its ``frozen`` check kept the pins, pin order,
outline, every start cell's place and the wires of M8 and M9:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Frozen figure
     - Release 1.1
     - Goal
   * - cells added
     - 703
     - at most 900
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0
   * - nets rerouted
     - 2,736
     - at most 3,000

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off, 5% derates)
     - Release 1.0
     - Release 1.1
   * - setup slack, functional mode, SS / TT / FF
     - +37.7 / +120.3 / +162.3 ps
     - +26.3 / +118.5 / +160.3 ps
   * - hold slack, functional mode, SS / TT / FF
     - +28.0 / +16.0 / +8.8 ps
     - +28.0 / +16.0 / +8.8 ps
   * - clk insertion delay, SS / FF (``make clock-report``)
     - 282.4 / 175.5 ps
     - 282.6 / 175.6 ps
   * - clk skew, SS / FF
     - 34.7 / 25.1 ps
     - 34.7 / 25.1 ps
   * - power at TT on the sustained workload
     - 51.46 mW
     - 50.96 mW
   * - static IR drop, worst rail
     - 0.98% (6.84 mV)
     - 0.97% (6.82 mV)
   * - placed cells, cell area
     - 70,840, 9,133.8 um2
     - 71,543, 9,201.5 um2
   * - wire length, router violations
     - 441,266 um, 0
     - 453,378 um, 0
   * - mutants caught, all / control
     - 27 of 30, 20 of 20
     - 26 of 30, 19 of 20

The worst setup path of release 1.1 at SS runs from ``access_address`` through the
read multiplexer and the ECO's last levels into ``response_data``. The power falls
by 0.5 mW because the patched bench's sustained workload also reads ``FRAMECNT``
and spends its cycles differently. The release 1.0 TT and FF slacks are from
the rebuild's sign-off report.

What failed on the way
----------------------

- A difference of the two netlists by structure found 30,624 cells to add, since
  synthesis sizes and maps every unit again. Matching by simulated function and
  proof took it to 465 cells, and trying further drivers for a refuted match to
  390 (all in ``u_config``).
- The first placement packed the new cells into the few free sites of the control
  band: 3,038 router violations that stopped falling after four rounds. One free
  site on each side of a new cell, and further calls of the router while the
  count falls, gave 0.
- The 32-bit counter as one adder missed setup by 335 ps after routing, through a
  ripple of 16 gates. Counting in bytes with registered carry flags met it.
- Repair on estimated wires put 606 hold cells onto start nets and took 15 ps from
  the chain's paths. Keeping every net that no new cell touches as it is left 51.
- The read paths missed by 46 to 61 ps with weak new gates far from their loads.
  A lower price on area in repair, and new cells placed halfway between drivers and
  loads, met them.
- Repair on extracted wires moved 32 start cells by a site or two in legalizing
  (``frozen`` failed: 32 changes). Holding the start cells in that step too left 0.
- The first release 1.1 sign-off bench failed every run at 0x00C with
  ``apb_pslverr`` after 0 wait states: the bus side keeps its own map of the
  addresses that end at once with an error. The RTL patch now maps 0x00C there
  too, and the ECO changes ``u_apb`` as well.
- ``make eco-check-liberty`` failed on clk's minimum period: 587.19 ps at TT and
  438.80 ps at FF in the models against 494.98 and 378.87 ps from timing. With the
  36 new flip-flops unclocked, writer and timing agree (494.30 ps), so the model
  writer times flip-flops added to existing clock leaves apart from timing. The
  period is now written into the models from the same session's timing, and the
  check passes at all three corners. For that arc it now confirms the edit.
- The draw's survivor in the new logic, bit 2 of the top byte's increment stuck
  at 1, cannot be reached from the ports (2^24 frames). ``make proof-framecnt``
  proves the count a 32-bit counter modulo 2^32, and fails on that mutant.

Not checked
-----------

Seventy start cells in ``u_config`` and ``u_apb`` now drive nets with nothing on
them, since the ECO reconnected their loads and removes no start cell. No check
looks for them, and they still switch. The new flip-flops' clock arrivals are
judged by the clock report and sign-off, not by a tree of the ECO's own.
