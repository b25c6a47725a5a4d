Two-lane part
=============

The two-lane part is the block with ``LANES = 2`` on an outline of its own
(grade ``two_lane``, ``make two_lane-layout``, build folder ``build/two_lane``).
The plan's section Two-lane part derives its outline and floorplan. Release 1.6
puts it on the outline whose rows start nearest 62%, 77.760 x 156.060 um, halves
its hold repair by stitching the scan chains again by clock leaf, and records
its sign-off and release runs. The part is released but not signed off: its
sign-off gives SIGNOFF OPEN, open only on the mutant draw. The first pass, on
79.488 x 158.220 um, is recorded in the last section.

.. image:: baalbek_scd_two_lane_route.png
   :width: 200

Outline
-------

The first pass kept the smallest die that holds the cells at 62%, which on the
1.728 um width grid gave 79.488 x 158.220 um, starting at 60.71%.
``scripts/outline.py`` now keeps the outline of the 1.99 to 2.01 window whose
rows start nearest 62%, on either side. On the part's first netlist with its
spares it prints::

    outline:   W   77.760 (45 x 1.728)  578 rows  H  156.060  1 : 2.007  utilisation 62.94%  fullest band 62.98% (outer 710 sites, 193 beside the strip, inner 0, control 96 rows)
    outline:   W   79.488 (46 x 1.728)  586 rows  H  158.220  1 : 1.990  utilisation 60.71%  fullest band 60.77% (outer 726 sites, 190 beside the strip, inner 0, control 97 rows)
    outline: die 77.760 x 156.060 um = 12135.2 um2 (1 : 2.007), 576 rows, core 11925.3 um2, starting utilisation 7505.3 / 11925.3 = 62.94% (62.72% over the full height)

On the four-lane netlist the same rule gives the released outline (101.952 x
204.660 um, 62.15%), so no released part changes. The lock now holds the outline
as the goal ``die_area_um2 <= 12136``. The floorplan check's rule of 62% within
0.25 points still misses (62.50% before the spares), and signoff/pending keeps
the row ``two_lane_starting_utilisation`` with the arithmetic.

The floorplan follows from the same scripts at the new width: columns of 710
sites, 193 beside the input strip, a control strip of 96 rows, the lane stacks
at x = 0.864, 30.24, 38.88 and 68.688 um, the input slices at 21.168, 39.744 and
58.32 um, M9 pairs at 9.720 um, 405 reserved M7 tracks and ``clk`` at 38.892 um.
The spare areas follow the new column edges (54 groups, 654 cells), and ``in1``
moves to (12.5, 32.5) beside ``frame_error``, which placement now puts at the top
of the strip's west end.

Layouts
-------

Each layout placed and routed at the first try in about 2 minutes on 8
threads, with no router violation and no overflow after global routing's
repair. The figures are the flow's own (extracted) unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 30 12 15 15 10 18

   * - Layout
     - Placed (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Delay cells
     - Insertion / skew SS (ps)
   * - 3, first pass, hold margin 10 ps (``00c65ec``)
     - +52.49
     - +36.97, sign-off +41.46
     - +11.8, sign-off +9.74
     - 4,938
     - 243.9 / 38.5
   * - 4, the new outline, hold margin 10 ps (``c075198``)
     - +52.16
     - +38.46
     - +11.28
     - 4,884
     - 237.5 / 39.6
   * - 5, chains stitched again by clock leaf, hold margin 5 ps (``612c050``)
     - +58.99
     - +19.95, sign-off +22.48
     - +8.87, sign-off +9.31
     - 2,583
     - 255.6 / 41.1

Layout 5 is the release. Its worst setup path is the chain's insert decision,
from ``res_in_valid`` at its 350 ps budget to ``res_out_data[91]`` (sign-off
+22.48 ps at SS). Hold repair put two delay cells (48 ps) at the data pin of
each such register for the ``res_in_data`` hold path, which shares that pin, so
the path keeps less slack than on layout 4 (+38.46 ps, a 32-node register).
Global routing first left 3,111 tracks of overflow on 2,002 gcell edges, which
its repair cleared; the tightest area, 116% of what detailed routing can fill,
lies over lane 1's inner stack at (44.5, 75.2) to (46.7, 77.5) um.

Hold repair
-----------

``make two_lane-hold-breakdown`` (``scripts/hold_breakdown.tcl``) reads a routed
database and its SPEF at FF and classes every hold-repair cell by the endpoint
of the worst hold path through it, by unit. On layout 3 shift paths took 61% of
the cells:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Layout 3
     - Layout 4
     - Layout 5
     - Cause
   * - scan shift (flop SI)
     - 3,152
     - 3,319
     - 272
     - links between clock leaves
   * - register-file input pins
     - 1,380
     - 1,160
     - 1,508
     - the macros' 50 ps hold
   * - from input ports
     - 410
     - 397
     - 833
     - minimum input delay 0
   * - register to register
     - 190
     - 227
     - 202
     -
   * - all repair cells (delay cells)
     - 5,132 (4,938)
     - 5,103 (4,884)
     - 2,815 (2,583)
     -
   * - their area
     - 337.5 um2
     - 336.9 um2
     - 204.7 um2
     -

Shift paths. The chains were stitched by location before the tree was built,
so a chain's neighbours often hang on different leaves. Such a link meets the
5% clock derate on both branches below their common net, and the path from one
flop's QN to the next one's SI is short. Of layout 3's 7,130 links, 3,182 stay
within one leaf and need no delay cell; 2,651 of the 3,948 that cross leaves
carried all 3,152 cells, most with a skew within 5 ps. ``flow/leaf_stitch.tcl``
(setting ``leaf_stitch`` in ``flow/settings_two_lane.tcl``) now stitches each
chain again after the tree, with each leaf's flops together and each chain's
first and last flop in place, and writes the order to ``scan_chains_leaf.tsv``.
On layout 5 the links between leaves fall from 3,884 to 466 and the shift class
from 3,319 cells to 272.

Register-file pins. Every register-file input has 50 ps of hold at every
corner, 68 ps with the uncertainty and the margin, and the macros' clock
arrives on average 14 ps after their launching flops' (3 to 25 ps). One means
was tried: moving each macro's clock pin one buffer up the tree brought lane 0's
and the input macros' clocks 10 to 15 ps earlier, but lane 1's barely moved
behind its clock gate. The class fell by 110 cells, the port class rose by 201
and setup at SS fell to +24.88 ps, so it was not taken. The class stands.

Input ports. The minimum input delay of 0 counts from the outside clock at the
mean arrival, while capture takes the late arrival. Most of these cells serve
the LLR bus into the beat register, and on layout 5 the chain inputs. The
minimum input delays are the chip's interface contract, shared by every part,
so they stay; the class moves from layout to layout with the tree (397 to 833
cells) and was not fixed.

The margin. ``make two_lane-internal-hold`` times copy 0's own endpoints flat
beside copy 1 (both netlists, each copy's SPEF) and the same block alone with
its own constraints. On layout 3 and on layout 5 the worst hold is the same in
both to 0.01 ps at FF and SS (layout 5: 9.70 ps at FF and 30.36 ps at SS, at
``u_rst_sync.u_stage2``), so the 10 ps margin of the first pass had no measured
reason, and the part takes the flow's 5 ps. Note that both copies' ``clk`` pins
are ideal in that run, so it does not model the chip's own tree.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial on layout 4's placement
     - Delay cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Repair cells (um2)
   * - layout 4, hold margin 10 ps
     - 4,884
     - +38.46
     - +11.28
     - 336.9
   * - hold margin 5 ps
     - 3,354
     - +34.98
     - +5.40
     - 244.2
   * - leaf stitching, hold margin 10 ps
     - 2,217
     - +32.91
     - +10.05
     - 176.3
   * - macro clock one buffer up
     - 5,008
     - +24.88
     - +11.81
     - 346.4
   * - leaf stitching, hold margin 5 ps
     - 2,214
     - +34.67
     - +7.77
     - 175.8

The trials ran in a build of their own from layout 4's placed database. With
the chains stitched by leaf the margin costs almost nothing (3 cells). Power at
TT on the workload went from 26.06 mW (layout 3, sign-off) to 25.89 mW (layout
5).

Mutant survivors
----------------

The draw catches 25 of 30 against the bar of 26. ``mutants.csv`` gives every
survivor the verdict ``survived``; the proof logs beside it separate them.
Sign-off's own proof was refuted for #17 (a difference at a register-file pin
that the proof cuts) and #18 (at the idle write address), and stopped undecided
at its limit of 8 frames for #25, #30, #32 and #97.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Attempt
     - What
     - Outcome
   * - 1, bound checks (first pass)
     - ``make two_lane-mutant-checks``: copies with #17, #25, #30 and #32 against
       the bench's bound checks
     - four of four caught; sign-off does not count them
   * - 2, proofs on the part's files
     - ``make two_lane-proof-child-address`` (#18, k-induction, 371 s) and ``make
       two_lane-proof-framecnt`` (#97), each with a broken copy (the stuck bit on
       an arm that writes, and #97 itself)
     - both proved; both broken copies fail; sign-off does not count proofs
   * - 3, runs that vary the arguments' assumptions
     - ``+test=type_stalls`` (every pair of leaf types under result stalls, west
       bursts of 1 to 38 beats), ``+test=reset_sweep`` (``rst_n`` at 40 points
       through a decode), ``+test=slot_reuse`` (input slots reused with gaps of
       1 to 12 cycles and resets with a full buffer); ``make
       two_lane-survivors-unseen`` runs all 16 runs at the ports on copies with
       #17, #18, #25, #30 and #32
     - no copy fails, so no run can join the bench list; the broken twin (the
       same change on word 0) fails 15 of 16 runs

The miss stands, and signoff/pending gives the figure, each attempt and why no
run at the ports reaches the survivors.

The bench's lane load check now judges from the edge after the first reset
edge. Release 1.5's runner failed ``+test=errmask`` at 0 ns for random-start
seeds 2, 5, 9, 12, 13, 18, 19 and 20 (run by hand). ``make two_lane-load-check``
runs it from twelve random starts, all passing, and ``make
two_lane-load-check-broken`` fails on a copy that judges from the first edge
and on one whose claimed lane stays idle.

Sign-off
--------

The recorded run (``signoff run signoff/baalbek_scd_two_lane.toml -j 6
--record`` on layout 5 at commit ``1c44b1d``, rows ``baalbek_scd_two_lane`` of
``runs/signoff.csv``) gave::

    PASS  slack        42 of 42 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 463 s
    PASS  bench        16 of 16 items passed, 550 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  gatesim      24 of 24 items passed, 712 s
    OPEN  mutants      1 of 2 items passed, 885 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_frame=284 ... die_area_um2=12135 ... power_mw=25.887 period_ns=0.709 setup_slack_ns=0.02248 hold_slack_ns=0.009309
    SIGNOFF OPEN baalbek_scd_two_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (recorded run)
     - SS
     - FF
   * - worst setup slack, functional mode
     - +22.48 ps
     - +153.31 ps
   * - worst hold slack, functional and shift modes
     - +29.54 ps
     - +9.31 ps
   * - clock insertion and skew (``make two_lane-clock-report``)
     - 255.6 ps, 41.1 ps
     - 165.0 ps, 31.6 ps
   * - throughput on the workload
     - 284 cycles a frame (goal 384)
     -
   * - power on the workload at TT
     - 25.89 mW, 15.99 mW of it in the register files
     -
   * - static drop
     - 0.77% on ``VDD``, 0.69% on ``VSS``
     -
   * - die area
     - 12,135.2 um2 (goal at most 12,136)
     -

The worst setup paths are the chain's insert decisions (+22.5 to +24.8 ps), and
the worst hold path at FF is the reset synchroniser's second stage (+9.3 ps).
``runs/worst_paths_two_lane.txt`` gives the five worst paths of each mode and
corner.

Project checks
--------------

On layout 5 every project check passed and every broken twin failed as it must
(``make -k two_lane-checks two_lane-checks-broken two_lane-check-floorplan-broken
two_lane-check-spares two_lane-check-spares-broken two_lane-spare-budget
two_lane-check-unloaded two_lane-chain-timing two_lane-internal-hold
two_lane-internal-hold-broken two_lane-hold-breakdown-broken``, then the mutant,
load-check, survivor and proof targets):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - floorplan and scan rules
     - pass, with the utilisation miss (62.50%) listed in signoff/pending
   * - reserved M7 tracks
     - 405 of 405 blocked, no shape on one
   * - clock, after routing
     - 255.6 / 165.0 ps insertion, 41.1 / 31.6 ps skew (SS / FF)
   * - SLVT share
     - 0 of 38,184 cells
   * - LEF chain pins
     - 144 of 144 at their partner's offset and layer, on M4 and M6
   * - Liberty against the routed block
     - every arc within 0.68 ps at SS, TT and FF
   * - scan shift
     - 17 chains, 7,147 flip-flops, in the leaf order
   * - four-state check
     - pass on the RTL and the synthesized netlist
   * - equivalence
     - routed netlist equal to the two-lane RTL (8 s); differs from release
       1.4's RTL at two lanes, as it must
   * - spare pattern
     - 54 groups, 654 cells, on the placed and the routed part; every change
       within its slack (``make two_lane-spare-budget``, least left 37.2 ps)
   * - unloaded outputs
     - 613, of them 588 spare outputs and 25 allowed
   * - chain between two abutted copies
     - ``clk`` offsets from -233.91 to +88.58 ps, hold binds at FF
   * - internal hold, flat against alone
     - 0.00 ps apart at SS and FF
   * - M9 pin current
     - mean 4.62 mA, largest 6.13 mA
   * - mutant survivors with the bound checks
     - four of four copies caught

Release run
-----------

``make signoff`` on a clean checkout of ``7c54ca7`` with an empty build folder
(``runs/release_1.6.txt``, 8,631 s) rebuilt every part. The released parts
matched their 15 checksums and gave SIGNOFF PASS. The part's netlist, DEF and
routed netlist equal those of the recorded run byte for byte, its configuration
gave SIGNOFF OPEN with the same figures (record 20 of 20), and every project
check passed with every broken twin failing. The workload under west traffic
gave 283.07 cycles a frame with a lane interval of at most 660 cycles (1,936
west beats in 8,209 cycles) on the RTL and on the routed netlist.

``signoff run signoff/baalbek_scd_two_lane.toml --release -j 8`` then failed on
two checks::

    FAIL  mutants      1 of 2 items passed, 662 s
    ERROR faults       5 of 6 items passed, 45 s
            error clock_sink_late: the fault's build failed, which is no catch (...): late_clock_sink: u_result.res_out_valid$_DFF_P_/CLK found 0 times at ss, not once

The fault's build named the four-lane parts' chain valid register. The part's
chain register has no reset, as on four lanes, but synthesis of the part maps
the load from ``res_in_valid`` onto a flip-flop with a synchronous set, so its
cell is ``res_out_valid$_SDFF_PP1_``. Commit
``d09e497`` names that register, and the same ``--release`` on a clean checkout
of it, against the release run's build folder, gave::

    FAIL  mutants      1 of 2 items passed, 673 s
    PASS  faults       6 of 6 items passed, 37 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL baalbek_scd_two_lane (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, levels

All six faults of the released parts apply to the part. The floorplan fault
(an unpaired chain pin) runs the floorplan check with ``signoff/pending``, so
that the listed utilisation miss leaves the unpaired pin as its only new miss.
The part is released and not signed off, on the mutant draw alone. Its three
checksums joined ``runs/released.sha256`` (18 in all) in ``41e0b1e``.

CI (``.ci/run``, empty ``HOME``) passed on clean clones of ``171d0fa`` in 1,724
s and of ``41e0b1e`` in 1,665 s, both beside other runs, and of ``009cd02`` in
1,590 s (26.5 minutes) with the machine to itself. A profile of ``make
ci`` on ``c075198`` (2,401 s at lower priority) gave the child-address proof of
release 1.0 245 s and its twin 24 s, and ``make signoff`` now runs them
instead. The part's new bound, load-check, survivor, proof and report targets
run in ``make signoff`` only.

What was not run
----------------

* No layout varied the port class of hold repair at its cause, since the
  minimum input delays are the chip's contract; it moved from 397 to 833 cells
  between layouts 4 and 5.
* The flat hold comparison drives both copies' ``clk`` pins ideally and so does
  not model the chip's own tree.
* The part's child-address proof's broken twin fails by an induction step that
  does not hold (undecided), not by a trace from reset.
* The power figures of the hold breakdown use the timer's default activity and
  are not workload power; the before-and-after power above is sign-off's.

First pass
----------

The first pass ran on 79.488 x 158.220 um with a hold margin of 10 ps. Its
figures stand as recorded then.

First synthesis
~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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

Open after the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~

* The mutant draw catches 25 of 30 (83.3%, at least 85% needed), and no run
  at the ports can catch the survivors. Two of them rest on proofs run on the
  part's files by hand, which have no make target for the part.
* The rows start at 60.71% against 62% (the outline rule's step).
* The part's hand-off views carry the first pass, and the part has no release
  run, no ``--release`` run and no recorded die area in its locked limits yet.
* Sign-off's bench takes twelve runs, so ``+test=workload_west`` runs in the
  project's checks only.
* The part's chain is timed only against copies of itself.
