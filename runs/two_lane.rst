Two-lane part, first pass
=========================

The two-lane part is the block with ``LANES = 2`` on an outline of its own
(grade ``two_lane``, ``make two_lane-layout``, build folder ``build/two_lane``).
The plan's section Two-lane part derives its outline and floorplan. This record
gives the first synthesis, the outline as fixed, the three layouts, the sign-off
runs and the project's checks, and what is still open. The part is not signed
off.

.. image:: baalbek_scd_two_lane_route.png
   :width: 200

First synthesis
---------------

``make two_lane-synth`` on commit ``f6a99ff`` gave 32,644 cells, 7,141 of them
registers, and 6,877.8 um2 (synthesis report ``results.txt``). Its estimate of
the layout missed the 709 ps clock by 23 ps, on the path from ``llr_ready``'s
register to its port, as on four lanes. Placement met it with +51 ps.
``scripts/outline.py`` counts the cells by unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Four lanes, release 1.5
     - Estimate for two lanes
   * - ``scd_llr_in``
     - 2,162
     - 2,193
     - 3,000
   * - ``scd_lane``, both lanes
     - 23,088
     - 46,272
     - 29,000
   * - ``scd_config``
     - 5,573
     - 7,511
     - 6,000
   * - ``scd_result``
     - 1,481
     - 1,787
     - 3,000
   * - ``scd_apb``
     - 292
     - 290
     - 1,000
   * - top level
     - 48
     - 42
     -

Outline
-------

``SCD_GRADE=two_lane python3 scripts/outline.py build/two_lane/synth/baalbek_scd.v
--spares flow/spares_two_lane.txt --update`` wrote the outline into
``flow/settings_two_lane.tcl``::

    outline: cells 4790.0 + macros 2715.3 = 7505.3 um2
    outline: core at 62% = 12105.3 um2; a 1:2 rectangle of it is 77.799 um wide, nearest multiple 45 x 1.728 = 77.760 um
    outline: chosen W 79.488 um and 586 rows: outer columns 726 sites, 190 beside the input strip, inner columns 0 sites
    outline: die 79.488 x 158.220 um = 12576.6 um2 (1 : 1.990), 584 rows, core 12363.4 um2, starting utilisation 7505.3 / 12363.4 = 60.71% (60.50% over the full height)

At 77.76 um no height between 1.99 and 2.01 times the width holds the cells at
62%, so the die is one step wider and starts at 60.71%. ``make
two_lane-check-floorplan`` misses its utilisation rule (60.28% before the
spares, against 62% within 0.25 points) and holds the miss as listed in
``signoff/pending`` (row ``two_lane_starting_utilisation``).

Layouts
-------

Every layout placed and routed at the first try, in about 90 s on 8 threads, with no router violation and no overflow after global routing's
repair. The figures are the flow's own (extracted) unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Layout
     - Placed (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - 1, first floorplan (``f6a99ff``)
     - +50.99
     - +39.5, sign-off +45.19
     - +9.39, sign-off +9.16
     - 250.7 / 160.4
     - 40.1 / 30.8
   * - 2, the framing's spare group beside ``frame_error`` (``750f546``)
     - +52.49
     - +45.46, sign-off +50.26
     - +6.02, sign-off +4.25
     - 244.3 / 154.7
     - 38.6 / 30.5
   * - 3, hold repaired to 10 ps (``00c65ec``)
     - +52.49
     - +36.97, sign-off +41.46
     - +11.8, sign-off +9.74
     - 243.9 / 154.4
     - 38.5 / 29.7

Layout 2 differs from layout 1 in one spare group. Design review row T2 showed
that the group for change 4 (a term of the framing's drop condition) stood at
its four-lane place shifted with the strip, about 22 um from the drop logic,
because lane 0's inner stack covers the top of the input strip there. It now
stands at (12.5, 27.0) beside ``frame_error``, and ``make
two_lane-spare-budget`` finds every change within its slack (change 4: 4.41 um
from its group, 29.8 ps added, 66.6 ps left on layout 2 and 24.9 ps on layout 3).

Sign-off read layout 2's hold at +4.25 ps at FF, at an address pin of lane 0's
slice 2 macro, 1.8 ps below the flow's own figure. A chip's flat timing reads a
block's hold some 5 ps lower than the block alone, so layout 3 repairs hold to
10 ps in place of 5 (``hold_margin`` in ``flow/settings_two_lane.tcl``). Hold
repair then inserts 4,256 delay cells against 2,388, setup at SS falls from
+50.26 to +41.46 ps, and power rises by 0.05 mW.

Global routing of layout 2 first left 1,821 tracks of overflow on 1,407 gcell
edges, which its repair cleared, and its final congestion report shows no
overflow on any layer. The tightest area, 119% of what detailed routing can
fill, lies at (31.9, 73.0) to (34.2, 75.2) um, on the pin column of lane 0's
slice 3 macro, and detailed routing left no violation there. On layout 3 it lies
at (43.3, 74.1) to (45.6, 76.4) um over lane 1's inner stack, also at 119%. The
tree has 303 buffers on ``clk`` and 11 leaf buffers for the register files. The
routed layout 2 holds 2,998 delay cells, layout 3 4,938. The layout
picture above shows the input macros along the south edge, each lane's two
stacks of two with the inner stacks back to back, and the control strip across
the top.

Sign-off
--------

Run 1 (``signoff run signoff/baalbek_scd_two_lane.toml -j 8 --out
build/two_lane/signoff_first``, layout 1) ran release 1.5's bench, unpatched,
on the two-lane RTL. Its workload failed (``frames 0 and 4 completed 1168
cycles apart on one lane (limit 768)``, frames k and k + 4 on one lane) and so
did ``+test=apb``, whose buffered old frames were decoded under new tables. The
bench, coverage, mutants, gate-level simulation, power, drop and goals failed
with them, and every check of the layout passed. ``two_lane/tb.patch`` then
made the bench follow two lanes.

Run 2 (``signoff run signoff/baalbek_scd_two_lane.toml -j 8``, layout 2,
commit ``e871c7e``) gave::

    FAIL  mutants      1 of 2 items passed, 716 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file handoff/two_lane/baalbek_scd.lef
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_cycles_per_frame=284 bench_lane_interval_max=584 ... power_mw=26.014 period_ns=0.709 setup_slack_ns=0.050257 hold_slack_ns=0.004251
    SIGNOFF FAIL baalbek_scd_two_lane (not signed off): 27 passed; failed: mutants, rebuilt, record

The hand-off views were committed after it. No run at the ports can see the
mutant draw's five survivors (``tb/README.rst`` of the patched bench, section
Known misses), so the bench patch adds a check bound into each lane controller,
``make two_lane-mutant-checks`` requires copies with four of the survivors to
fail on the bound checks, and signoff/pending lists the miss with its figure.

Run 3, recorded (``signoff run signoff/baalbek_scd_two_lane.toml -j 8
--record``, layout 3, commit ``00c65ec``, rows ``baalbek_scd_two_lane`` of
``runs/signoff.csv``)::

    OPEN  mutants      1 of 2 items passed, 627 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_frame=284 ... power_mw=26.06 period_ns=0.709 setup_slack_ns=0.041463 hold_slack_ns=0.009735
    SIGNOFF OPEN baalbek_scd_two_lane (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 3)
     - SS
     - FF
   * - worst setup slack, functional mode
     - +41.46 ps
     - +166.83 ps
   * - worst hold slack, functional and shift modes
     - +30.85 ps
     - +9.74 ps
   * - throughput on the workload
     - 284 cycles a frame (goal 384)
     -
   * - power on the workload at TT
     - 26.06 mW, 16.00 mW of it in the register files
     -
   * - static drop
     - 0.86% on ``VDD``, 0.66% on ``VSS``
     -

In run 2 the worst setup paths were the f/g row's one-cycle step, from a
slice's operand register to its result register (+50.3 ps, 17 stages), and the
hand-off of a 64-node's results to the unrolled stage (+51.7 ps), as on four
lanes, and the worst hold path (+4.3 ps) ended at an address pin of lane 0's
slice 2 macro. In run 3 the worst setup path is the chain's insert decision,
from ``res_in_valid`` at its 350 ps budget to ``res_out_data[35]`` (+41.5 ps, 10
stages), followed by a repetition decoder's decision (+44.5 ps), and the worst
hold paths run from the LLR pins to the beat register (+9.7 ps).
``runs/worst_paths_two_lane.txt`` gives the five worst paths of each mode and
corner of run 3.

``signoff run signoff/baalbek_scd_two_lane.toml --early
build/two_lane/layout/baalbek_scd.place.def`` (``make two_lane-signoff-early``)
passed its five checks on the placed database (SIGNOFF PARTIAL).

Project checks
--------------

``make -k two_lane-checks two_lane-checks-broken two_lane-check-floorplan-broken
two_lane-check-spares two_lane-check-spares-broken two_lane-spare-budget
two_lane-check-unloaded two_lane-chain-timing two_lane-workload-west
two_lane-workload-west-netlist two_lane-workload-west-broken
two_lane-signoff-early`` and ``make two_lane-mutant-checks`` on layout 3 passed
every check and every broken twin failed as it must:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - floorplan and scan rules
     - pass, with the utilisation miss listed in signoff/pending
   * - reserved M7 tracks
     - 414 of 414 blocked, no shape on one
   * - clock, after routing
     - 243.9 / 154.4 ps insertion, 38.5 / 29.7 ps skew (SS / FF)
   * - SLVT share
     - 0 of 40,481 cells
   * - LEF chain pins
     - 144 of 144 at their partner's offset and layer, on M4 and M6
   * - Liberty against the routed block
     - every arc within 0.54 ps at SS, TT and FF
   * - scan shift
     - 17 chains, 7,147 flip-flops
   * - four-state check
     - pass on the RTL and the synthesized netlist
   * - equivalence
     - routed netlist equal to the two-lane RTL (5 s); differs from release
       1.4's RTL at two lanes, as it must
   * - spare pattern
     - 54 groups, 654 cells, on the placed and the routed part; every change
       within its slack (``make two_lane-spare-budget``, least left 24.9 ps)
   * - unloaded outputs
     - 600, of them 588 spare outputs and 12 allowed
   * - chain between two abutted copies
     - ``clk`` offsets from -237.38 to +73.03 ps, hold binds at FF
   * - workload with west traffic
     - 284 cycles a frame, lane interval at most 660 cycles, 1,936 west beats,
       on the RTL and the routed netlist
   * - mutant survivors with the bound checks
     - four of four copies caught
   * - early sign-off on the placed part
     - 5 checks passed

Clean checkout
--------------

``make signoff`` on a clean checkout of ``c12789d`` with an empty build folder
(``runs/two_lane_make_signoff.txt``) rebuilt every part in 7,105 s, beside a CI
run. The released parts matched their 15 checksums and gave SIGNOFF PASS, the
two-lane part's netlist, DEF and routed netlist equal those of run 3 byte for
byte, its configuration gave SIGNOFF OPEN with the same figures (record 20 of
20), and every project check passed with every broken twin failing, as above.
CI (``.ci/run``, empty ``HOME``) passed on clean clones of ``817dfbe`` in 1,722
s and of ``1ab1ac1`` in 2,064 s with the machine to itself, and of ``c12789d``
in 3,138 s at lower priority beside that run. The part's additions (function
checks, placement with early sign-off, the spare check and the west-traffic
runs) bring CI to about 34 minutes.

What is open
------------

* The mutant draw catches 25 of 30 (83.3%, at least 85% needed), and no run
  at the ports can catch the survivors. Two of them rest on proofs run on the
  part's files by hand, which have no make target for the part.
* The rows start at 60.71% against 62% (the outline rule's step).
* The part's hand-off views carry the first pass, and the part has no release
  run, no ``--release`` run and no recorded die area in its locked limits yet.
* Sign-off's bench takes twelve runs, so ``+test=workload_west`` runs in the
  project's checks only.
* The part's chain is timed only against copies of itself.
