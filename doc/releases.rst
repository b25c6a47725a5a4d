===========================
BAALBEK-SCD release history
===========================

BAALBEK-SCD is released as a series of parts that share one outline and one set
of ports. Release 1.0 is the routed block at 1.41 GHz, and release 1.1 adds a
register to it by an ECO. Later releases add parts that a chip can place instead
of release 1.1 without changing its floorplan. Each part's figures against the
specification's limits are in the README, section Targets and results.

Releases
========

A release is named by its commits. The release run is ``make signoff`` and then
``signoff run <configuration> --release`` on a clean checkout of the release-run
commit with an empty build folder. Later commits of a release change only
documents and the records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Release
     - Release run
     - Last commit
     - What changed
   * - 1.0
     - ``5ea7e18``
     - ``13f90f4``
     - The routed block at the 62% outline, signed off with
       ``signoff/baalbek_scd.toml`` (``runs/release_1.0.txt``). A rebuild of its
       committed files on a new machine gave the same figures and hand-off views
       (``runs/eco_1.1.rst``).
   * - 1.1
     - ``51d292e``
     - ``1f609ec``
     - ``FRAMECNT`` at 0x00C by the patches of ``eco/`` and an ECO on release
       1.0's routed database, signed off with ``signoff/baalbek_scd_eco.toml``
       (same limits, ``[frozen]`` on the 1.0 DEF). ``handoff/`` holds release
       1.1's views. Release 1.0's stay in the history at its last commit.
   * - 1.2
     - ``1820b12``
     - ``c363a97``
     - The speed grade g1550, release 1.1's function at 645 ps in release 1.1's
       outline and pins, judged by ``signoff/baalbek_scd_g1550.toml`` (the
       grade's locked limits, ``[frozen]`` on release 1.1's DEF). Not signed
       off: SIGNOFF OPEN on the testbench's framecnt run. ``handoff/g1550``
       holds its views, and ``handoff/`` still holds release 1.1's.
   * - 1.2.1
     - ``b02ae02``
     - ``51de0ee``
     - The testbench patch's frame-count sweep runs at any decoder period, so
       the grade is signed off. Its netlists, DEF and ``handoff/g1550`` views
       are release 1.2's, which ``make check-released`` and ``[[rebuilt]]``
       compare.
   * - 1.3
     - ``4d1f505``
     - ``8c08e26``
     - The low-power revision lp, release 1.1's function with 56 clock gates
       (``lp/rtl.patch``) laid out anew at 709 ps in release 1.1's outline and
       pins, judged by ``signoff/baalbek_scd_lp.toml`` (release 1.1's limits and
       a power goal of 47.5 mW, ``[frozen]`` on release 1.1's DEF). It draws
       43.9 mW. ``handoff/lp`` holds its views. Releases 1.0, 1.1 and g1550 are
       unchanged and rebuild to their checksums.
   * - 1.4
     - ``d06bd62``
     - ``56c3ac7``
     - The part lp_spare, which is the revision's RTL as released, laid out
       anew with 97 groups of spare cells (``flow/spares.txt``) for one later
       metal-only fix, its clock gates placed beside their registers and sized
       by the tree builder. It is judged by
       ``signoff/baalbek_scd_lp_spare.toml`` (the revision's limits and power
       goal, ``[frozen]`` on release 1.1's DEF) and gives 43.3 mW and an
       insertion delay of 274.7 ps at SS. ``handoff/lp_spare`` holds its
       views. Releases 1.0, 1.1, g1550 and 1.3 are unchanged and rebuild to
       their checksums.
   * - 1.5
     - ``29ae81a``
     - ``0b025d3``
     - The part lp_eco, in which ``CTRL`` bit 1 becomes an error mask for
       ``stat_err``. It is made in metal only on release 1.4's routed block by
       a scripted stage (``make lp_eco-route``) that reconnects two spare
       flip-flops and ten spare gates, and judged by
       ``signoff/baalbek_scd_lp_eco.toml`` (the revision's limits and power
       goal, ``[frozen]`` with ``base_layers`` on release 1.4's DEF). The RTL
       and bench changes are patches in ``lp_eco/``. ``handoff/lp_eco`` holds
       its views. Releases 1.0 to 1.4 are unchanged and rebuild to their 15
       checksums.
   * - 1.6
     - ``7c54ca7``, ``--release`` on ``d09e497``
     - ``d09e497``, then documents and records only
     - The two-lane part two_lane (``LANES = 2``, ``two_lane/rtl.patch`` on
       release 1.5's RTL) on its own 77.760 x 156.060 um outline, the start
       nearest 62% of the width grid and 1:2 window, with its chains stitched
       again by clock leaf after the tree. It is judged by
       ``signoff/baalbek_scd_two_lane.toml`` (the part's locked limits with the
       die area goal of 12,136 um2) and is released but not signed off: SIGNOFF
       OPEN on the mutant draw alone. ``handoff/two_lane`` holds its views.
       Releases 1.0 to 1.5 are unchanged and rebuild to their 15 checksums.

No release rests on a tag.

Release 1.1
===========

Release 1.1 adds the decoded-frame counter ``FRAMECNT`` at 0x00C as a
functional ECO on the routed release 1.0 block (``runs/eco_1.1.rst``). Its
figures in the targets table are those of its release run on a clean checkout
of commit ``51d292e`` with an empty build folder (``runs/release_1.1.txt``).

Open items of release 1.1
-------------------------

- Some mutants of sign-off's draw cannot be seen by the bench. In release 1.1's draw,
  which the grade's sign-off gives too (26 of 30 caught, 19 of 20 in control
  logic), they are the inverted write clock of a register file, two partial-sum
  bits and ``compute_word[2]`` in the lane controller's child address, as in
  release 1.0, and bit 2 of the top byte of ``FRAMECNT``'s increment, which counts
  only after 2^24 frames. The first two kinds are caught by checks bound into the
  design (``make mutant-checks``), which sign-off's bench may not contain. The
  child address is proved to change only a write address while its write enable
  is 0 (``make proof-child-address``), and the counter is proved a 32-bit counter
  modulo 2^32 (``make proof-framecnt``), both in CI with failing twins.
- Seventy release 1.0 cells in ``u_config`` and ``u_apb`` drive nets with no load
  since release 1.1's ECO, because an ECO removes no start cell. ``make
  eco-check-unloaded`` lists them, and they take 0.083 uW in release 1.1's power
  report, with 247 cells that drive only them taking another 1.19 uW
  (``runs/unloaded_cells.rst``). The grade has none.
- The ECO's flip-flops hang on existing clock leaves, so release 1.1 has no tree
  of its own to judge. Their arrivals are within the clock report's skew.
- The spoiled-copy twins of the view checks (``make check-views-broken``) run on
  release 1.0's build only. On release 1.1's and the grade's builds the same
  checks meet their planted faults in the release run.
- The stripe bench simulates release 1.0's RTL, and the offsets of the chain's
  window were tried on release 1.0's views only. Copies of release 1.1 and of
  g1550 abutted in one stripe were not timed, so they are not meant to be mixed.

Releases 1.2 and 1.2.1
======================

Release 1.2 adds the speed grade g1550. It is release 1.1's function laid out
anew at 1.55 GHz (645 ps at SS), with release 1.1's ports, outline, pin shapes,
pin order and supply pins, so that a chip picks a grade without changing its
floorplan (``doc/plan.rst``, section 1.55 GHz speed grade, and
``runs/g1550.rst``). Its views are in ``handoff/g1550``.

Release 1.2.1 mends the testbench's frame-count sweep so that it runs at any
decoder period (``runs/framecnt_sweep.rst``), and the grade is signed off with
the same design and views. Release 1.2.1's checks on the grade, the frame-count
runs at five periods among them, pass as before.

The grade's figures come from ``signoff run signoff/baalbek_scd_g1550.toml -j 8
--record`` on commit ``51e30a3`` (``runs/signoff.csv``) and from the project's
checks on the same layout (``runs/g1550.rst``). The grade's design has not
changed since. Release 1.2.1's recorded run on commit ``ab34a81`` and its
release run on a clean checkout of commit ``b02ae02``
(``runs/release_1.2.1.txt``) gave the same figures with SIGNOFF PASS.

Release 1.3
===========

Release 1.3 adds the low-power revision lp. It is release 1.1's function at
709 ps with clock gates on the register groups that load in few cycles, laid out
anew as a drop-in for release 1.1. It draws 43.9 mW on the workload against
release 1.1's 51.0 mW (``doc/plan.rst``, section Low-power revision, and
``runs/lp.rst``). Its views are in ``handoff/lp``.

The revision's figures come from ``signoff run signoff/baalbek_scd_lp.toml -j 8
--record`` on commit ``78df535`` (``runs/signoff.csv``) and from the project's
checks on the same layout (``runs/lp.rst``, ``doc/integration.rst``).

Every project check passes on the revision's build (``runs/lp.rst``):

- floorplan and scan rules, M7 reservation, and clock insertion and skew at SS
  and FF
- SLVT share, LEF chain pins, and Liberty against STA at SS, TT and FF
- scan shift through all 17 chains and the four-state check after reset
- equivalence of the routed netlist with the revision's RTL
- flat chain timing of two abutted revision copies and of a revision copy on
  either side of a release 1.1 copy
- cells with unloaded outputs

The lock-step runs compare the revision's RTL with release 1.1's at every output
port in 31 runs, and the gate checks count every new gate's openings in 413
frames (``runs/lp.rst``).

Release 1.3's release run on a clean checkout of commit ``4d1f505`` with an
empty build folder (``runs/release_1.3.txt``) rebuilt all four builds with
``make signoff``. It rebuilt the revision's netlist and DEF and gave the same
figures as the recorded run. ``make check-released`` found release 1.0's,
release 1.1's and the grade's netlists and DEFs equal to their release runs'
(``runs/released.sha256``). All four configurations gave SIGNOFF PASS, with
``frozen`` and the die-area goal. The revision's passed with its power goal
(43.9 mW against at most 47.5 mW) and its bench, coverage, mutant and
gate-level runs. Every project check on the four builds passed, with each
broken twin failing as it must. ``signoff run signoff/baalbek_scd_lp.toml
--release`` then gave SIGNOFF PASS with 32 checks, its six planted faults among
them. The revision's netlist, DEF and routed netlist were equal byte for byte to
those of its recorded run. CI passed on a clean clone of ``4d1f505`` with an
empty ``HOME`` in 33 minutes, while the release run used the same machine.

Open items of release 1.3
-------------------------

- Release 1.3's revision clocks its flip-flops about 27 ps later than release
  1.1 at SS (insertion delay 318.7 ps against 282.6 ps), because its tree
  balances 56 more gated branches. Where a release 1.1 copy stands west of a
  revision copy, the east copy's ``clk`` may be at most 48.9 ps late, against
  73.2 ps between two release 1.1 copies (``doc/integration.rst``, section
  Result chain). Release 1.4's part brings its insertion delay to 274.7 ps by
  sizing the gates, but release 1.3's revision stays as released, and a release
  1.4 copy west of a release 1.3 copy keeps 34.5 ps on its hold side.
- The revision's branch coverage in sign-off is 97.87% against release 1.1's
  97.96% (shown as 98.0%), with the same five uncovered branches. The gates took
  over ten covered branches, the enable conditions of the registers that they
  now clock, and the testbench is locked for this release. Lines are 98.20%
  against 98.21%. Mutants are caught as in release 1.1 (26 of 30, 19 of 20).
- A fault that holds one of the revision's gates open changes no port, so
  sign-off's bench cannot see it. ``make lp-gate-checks`` counts each new gate's
  openings per frame in a check bound into the design, which sign-off's bench
  may not contain, and ``make lp-gate-checks-broken`` shows it catching five
  such faults that the testbench passes. The counts are per frame, so a fault
  that moves an opening within a frame without changing the count is left to
  the testbench. No such mutant was in sign-off's draw.
- Release 1.3's revision has no step that places its new clock gates beside the
  groups that they gate, and it stays as released. Read by ``make
  lp_spare-gate-distance``, its gates stand a median 21.4 um from the centres of
  their sinks (30.6 um for the 56 new ones) and one 128.5 um away. The median of
  28 um that ``runs/lp.rst`` gives could not be reproduced from the same placed
  block. Release 1.4's part places every gate within 0.72 um of that centre.
- The equivalence checker proves the revision's routed netlist equal to the
  revision's RTL, but gave no answer against release 1.1's RTL (no relation
  between the gated registers after 711 s). The two RTLs are compared by the
  lock-step runs of ``make lp-lockstep`` instead, which compare ``res_out_tag``
  and ``res_out_data`` only while ``res_out_valid`` is 1, as the interface
  leaves them undefined otherwise, and start comparing after both resets.

Release 1.4
===========

Release 1.4 adds the part lp_spare. It is the revision's RTL as released, laid
out anew with 97 groups of spare cells in its base layers, so that a chip can
take one later fix in metal only. Its clock gates are placed beside their
registers and sized so that its clock arrives as early as release 1.1's
(``doc/plan.rst``, section Spare cells, ``runs/lp_spare.rst`` and the trial of
a metal-only change in ``runs/trial_1.4.rst``). Its views are in
``handoff/lp_spare``.

The part's figures come from ``signoff run signoff/baalbek_scd_lp_spare.toml -j
8 --record`` on the layout of commit ``832bb39`` (rows ``baalbek_scd_lp_spare``
of ``runs/signoff.csv``, recorded in commit ``0ccdef3``) and from the project's
checks on the same layout (``runs/lp_spare.rst``).

At release 1.4, every target of the table was met by all four parts then
offered (release 1.1, g1550, lp and lp_spare). Release 1.4's part meets them
with its spares in, brings its clock insertion delay at SS to 274.7 ps against
release 1.1's 282.6 ps, and places every clock gate within 0.72 um of the centre
of its registers. Its spare pattern check, its chain timing beside releases 1.1
and 1.3 and the trial of a metal-only change pass (``runs/lp_spare.rst``,
``runs/trial_1.4.rst``).

Release 1.4 moved the revision's sign-off function checks and early sign-off
(``make lp-signoff-function lp-signoff-early``) from CI to ``make signoff``,
since release 1.4's part has the same RTL and bench.

Release 1.4's release run on a clean checkout of commit ``d06bd62`` with an
empty build folder (``runs/release_1.4.txt``) rebuilt all five builds with
``make signoff``. It rebuilt the part's netlist and DEF and gave the same
figures as the recorded run. ``make check-released`` found release 1.0's,
release 1.1's, the grade's and release 1.3's netlists, DEFs and routed netlists
equal to their release runs' (12 of 12, ``runs/released.sha256``). All five
configurations gave SIGNOFF PASS, three runs at a time, and every project check
on the five builds passed, with each broken twin failing as it must. ``signoff
run signoff/baalbek_scd_lp_spare.toml --release`` then gave SIGNOFF PASS with
its six planted faults. Release 1.4's netlist, DEF and routed netlist were equal
byte for byte to those of its recorded run. CI passed on clean clones with an
empty ``HOME``, each while the release run used the same machine: of
``494a6f0`` in 34 minutes, and of ``d06bd62`` in 58 minutes at a lower
priority.

Open items of release 1.4
-------------------------

- Release 1.4's part keeps +5.2 ps of hold slack at FF, against +9.1 ps in
  release 1.3. Its worst hold paths are two-stage register-to-register paths in
  the lanes and ``u_config`` (``runs/worst_paths_lp_spare.txt``).
- The spare pattern's spacing of 13.4 um comes from release 1.3's slacks, and the
  part keeps less slack on some joined paths (lane controllers 78.3 ps against
  90.1 ps, the framing 67.6 ps against 78.3 ps). ``make spare-budget`` therefore
  times each change's spare against each joined register on the layout itself,
  and passes with 12.8 ps left at least (change 4). Since release 1.5 it is part
  of ``make signoff``, on release 1.4's layout and release 1.3's. It is not in
  CI, and it does not run on release 1.5's block, so the budgets of the changes
  still open after the error mask rest on the counts of free spares (design
  review row M5).
- The input-strip group ``in1`` is not the best group for change 4 on this
  layout. The budget takes ``l1m0_0`` above the framing's register, and ``in1``
  would leave the change about 6 ps short by the plan's estimate. It stays in the
  base, which no later change can alter.
- Change 5 fits only as an AND-type term from a register near the control strip,
  with the AND2x4 of group ``ch0`` taking the place of the port's first cell on
  ``res_in_valid``, which adds 9.5 ps against 31.5 ps of slack on this layout. An
  OR-type term, or one decoded from ``res_in_tag`` or ``res_in_data``, would not
  fit (design review row S5, high, open for a later base). The change's own term
  path and its figures on extracted wires were not timed (rows S6 and S7).
- Other rows of the spare review stay open (``doc/design_review.rst``). The
  terms' own paths are not budgeted (S15), though release 1.5's stage times the D
  side of change 2 (S11). A controller term must join ahead of the reset or hold
  logic (S14), no net that a change joins is kept through synthesis (S21), ``make
  spare-budget`` judges from a bench rather than extracted wires (S22), and the
  groups have no tie-high cell (S25).
- On release 1.4 the four-state check runs on the RTL and the synthesized
  netlist, which has no spares, so the spare flip-flops' X at power-up is not
  simulated there. Their D is tied low, so they read 0 after the first clock
  edge. Release 1.5's check runs on its routed netlist and judges its two used
  spares as the RTL registers that they hold.
- The trial of change 1 (``runs/trial_1.4.rst``) is not released. Its patched RTL
  would fail the locked testbench, which requires ``STATUS`` bits 31 to 4 to read
  0, so a release of it needs a testbench patch and a new field in the interface
  document. DRC, LVS, IR drop, power and the scan simulation were not run on the
  trial's layout.

Release 1.5
===========

Release 1.5 adds the part lp_eco. It keeps release 1.4's base layers and makes
``CTRL`` bit 1 an error mask for the ``stat_err`` output in new metal only, by a
scripted stage that reconnects two spare flip-flops and ten spare gates of the
routed block (``doc/interface.rst``, section Error mask, ``doc/plan.rst``,
section Error mask in metal only, and ``runs/lp_eco.rst``). Its views are in
``handoff/lp_eco``.

The part's figures come from ``signoff run signoff/baalbek_scd_lp_eco.toml -j 8
--record`` on commit ``4601d21`` (rows ``baalbek_scd_lp_eco`` of
``runs/signoff.csv``) and from the project's checks on the same layout
(``runs/lp_eco.rst``).

Release 1.5's release run on a clean checkout of commit ``29ae81a`` with an
empty build folder (``runs/release_1.5.txt``) rebuilt all six builds with
``make signoff`` in 107 minutes. ``make check-released`` found the netlists,
DEFs and routed netlists of releases 1.0, 1.1, g1550, 1.3 and 1.4 equal to their
release runs' (15 of 15, ``runs/released.sha256``). All six configurations gave
SIGNOFF PASS, three runs at a time. Every project check on the six builds
passed, with each broken twin failing as it must, release 1.5's finder and stage
stops among them, and ``make spare-budget`` passed on releases 1.3 and 1.4.

``signoff run signoff/baalbek_scd_lp_eco.toml --release`` then gave SIGNOFF PASS
with 32 checks, its six planted faults caught and its record within 2%.
``frozen`` reported 0 changes of base layers, pins, pin order and outline
against release 1.4's DEF. Release 1.5's netlist, DEF and routed netlist were
equal byte for byte to those of its recorded run. CI passed on a clean clone of
``29ae81a`` with an empty ``HOME`` in 69 minutes, at a lower priority while the
release run used the same machine, and on another clean clone of the same commit
in 28 minutes with the machine to itself. Release 1.5 meets every target of the
table, with the ``stat_err`` output budget, and keeps release 1.4's base layers.

Open items of release 1.5
-------------------------

- Release 1.5's equivalence proof runs without the patched synthesis's stages as
  hints, with which the checker gave no answer twice. Sign-off's own ``equiv``
  and ``rtl`` checks of the change passed with their hints.
- Release 1.5's stage is seen to stop on a moved spare and on spares far from
  their places, but its stop on a router violation or a wiring fault is shown
  only by adding one to the router's own counts, not by a fault that the router
  finds.
- Release 1.5 takes its stage and its project checks in ``make signoff`` only.
  CI runs its lock, design and bench checks.

Release 1.6
===========

Release 1.6 adds the two-lane part two_lane: the block with ``LANES = 2`` on an
outline of its own, 77.760 x 156.060 um, for a stripe of twelve copies that
needs about half the throughput of four lanes (``doc/plan.rst``, section
Two-lane part, and ``runs/two_lane.rst``). Its function is release 1.5's. It
takes the outline whose rows start nearest 62% within the width grid and 1:2
window (62.94%), the same rule that gives the four-lane outline, and stitches its
scan chains again by clock leaf after the tree, which halves its hold repair
(4,938 delay cells on the first pass, 2,583 now). Its views are in
``handoff/two_lane``, and it never abuts a four-lane part.

The part's figures come from ``signoff run signoff/baalbek_scd_two_lane.toml -j
6 --record`` on commit ``1c44b1d`` (rows ``baalbek_scd_two_lane`` of
``runs/signoff.csv``) and from the project's checks on the same layout
(``runs/two_lane.rst``).

Release 1.6's release run on a clean checkout of commit ``7c54ca7`` with an
empty build folder (``runs/release_1.6.txt``) rebuilt all seven builds with
``make signoff`` in 144 minutes. ``make check-released`` found the netlists,
DEFs and routed netlists of releases 1.0, 1.1, g1550, 1.3 and 1.4 equal to their
release runs' (15 of 15). The six four-lane configurations gave SIGNOFF PASS and
the two-lane configuration SIGNOFF OPEN, open only on the mutant draw (25 of 30,
85% needed), with its record within 2% (20 of 20). Every project check on the
seven builds passed, with each broken twin failing as it must, the part's
bound mutant checks, load check, survivor runs and proofs among them. The
part's netlist, DEF and routed netlist were equal byte for byte to those of its
recorded run, and ``runs/released.sha256`` now holds them too (18 sums).

``signoff run signoff/baalbek_scd_two_lane.toml --release`` then failed on the
mutant draw, and also on the planted fault ``clock_sink_late``, whose build
named the four-lane parts' chain valid register, which synthesis of the part
maps to another cell (a flip-flop with a synchronous set). Commit ``d09e497``
names the part's register, and the same ``--release`` on a clean checkout of
it, against the release run's build folder, gave SIGNOFF FAIL on the mutant draw alone: 29 checks passed, its six
planted faults caught and its record within 2%. The part is therefore released
and not signed off, on that check alone. CI passed on a clean clone of
``41e0b1e`` with an empty ``HOME`` in 28 minutes, beside the release run's last
checks, and on a clean clone of ``009cd02`` in 26.5 minutes with the machine to
itself.

Open items of release 1.6
-------------------------

- The mutant draw of the part catches 25 of 30 (83.3%, at least 85%), so the
  part is released but not signed off, and ``--release`` fails on that check
  alone. Bound checks, proofs on the part's files and three runs that vary the
  survivors' assumptions were tried, and no run at the ports reaches them
  (``signoff/pending``).
- The part's rows start at 62.94% against the floorplan check's 62% +- 0.25
  points, the nearest start that the width grid and 1:2 window allow.
- Hold repair keeps 1,508 delay cells at register-file pins and 833 on input
  port paths, whose causes (the macros' 50 ps hold, the minimum input delay of
  0) stand. Two of them sit on each chain insert path, the part's worst setup
  path (+22.5 ps at SS).
- The part's bound checks, load check, survivor runs, proofs, hold breakdown,
  flat hold and pin current run in ``make signoff`` only.
