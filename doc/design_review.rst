=========================
BAALBEK-SCD design review
=========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Rows R1 to R12
come from the first review, S1 to S4 from a second review of the fixed plan,
N1 to N5 from checking the plan's numbers while the specification was written,
L1 and L2 from faults found in the layout and in sign-off that changed the
plan or the flow, L3 to L9 from reading the first signed-off layout, L10 to
L12 from reading release 1.0, and L13 to L15 from reading release 1.1 and
planning the 1.55 GHz speed grade (L15 fixed in release 1.2.1). Rows P1 to P8
come from a review of the low-power revision's plan (plan, section Low-power
revision) against the requirements, before its RTL was taken into a layout.
Rows S1 to S26 come from a review of the plan's section Spare cells against
the requirements, made on the plan alone once release 1.4's layout was in
sign-off, so the rows that need the base layers changed stay open for a later
base. Rows M1 to M12 come from a review of the plan's section Error mask in
metal only against the requirements, made on the plan alone before the change's
sign-off. Rows T1 on come from a review of the plan's section Two-lane part
against the requirements, made on the plan alone after the part's first layout
pass and before its first sign-off run. Rows U1 on come from a review of the
same section once it put the part on its 77.760 x 156.060 um outline, made on
the requirements and that section alone before the outline's sign-off run.
Every fix is part of the specification, that is the plan, the
interface document and the integration notes. The last column names what
covers each case. Sign-off figures are from the whole run named in
runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writing beat b into root word b pairs LLR 0 with LLR 16 instead of LLR
       512, so every frame decodes wrongly.
     - high
     - Root word w holds LLRs 16w to 16w + 15 and 512 + 16w to 512 + 16w + 15.
       The loader reads beats 0, 16, 1, 17 and so on and writes words 2b and
       2b + 1 from beats b and b + 16.
     - model tests ``loader_layout`` and ``ramp_case_catches_layout_faults``;
       bench run test=ramp
   * - R2
     - An idle lane's clock is gated, but the loader writes into an idle lane,
       so the frame never reaches its memory.
     - high
     - The lane's gate opens with the loader's claim, one cycle before the
       first write.
     - bench run test=ramp (first frame into each lane after reset), also on
       the routed netlist in sign-off's gate-level simulation
   * - R3
     - The cycle table added up to 652, not the 620 it stated, and its reasoning
       about bubbles was wrong.
     - medium
     - The reference model counts the schedule exactly: 552 to 616 cycles, or
       583 to 647 if the g operand select needs its own cycle, against 768.
       That count is the budget.
     - ``python3 -m model.schedule`` and model test ``schedule_counts``; bench
       run test=workload (lane interval and cycles per frame)
   * - R4
     - Synchronous resets behind clock gates that are closed at power-up never
       reach the gated registers, and stale result flags send garbage beats.
     - high
     - Every gate's enable is its functional enable ORed with the domain's
       reset.
     - bench run test=random_start; ``make xcheck``, which requires every
       clock gate's enable to be 1 during reset
   * - R5
     - The APB side cannot see the ``clk`` reset, so an access during
       ``rst_n``, or one in flight when it falls, hangs or returns a wrong value
       without an error.
     - high
     - The ``clk`` reset is synchronised into ``apb_clk``. While the APB side
       sees it, mapped accesses end at once with ``apb_pslverr``, a request in
       flight ends the same way, and a new request waits for the acknowledge to
       fall.
     - bench runs test=resets and test=reset_handshake
   * - R6
     - Rewriting the tables while only dispatch is disabled lets frames already
       in the lanes read a half-written frozen set and node-type table.
     - high
     - Table writes are refused with ``apb_pslverr`` until the block is
       drained. A frame uses the tables in force when it is claimed.
     - bench run test=apb (rewrite with frames in the lanes)
   * - R7
     - A reset that asserts through a two-stage synchroniser leaves
       ``llr_ready`` and ``apb_pready`` live for up to three cycles.
     - medium
     - The domain's reset masks ``llr_ready``, ``apb_pready`` and own-beat
       insertion. The windows in which the mask is not yet active are
       specified (see N4).
     - reset monitors in every bench run; sign-off crossings check
   * - R8
     - Without a framing rule a reset in mid-frame, or an early or late
       ``llr_last``, shifts every later frame or overwrites a waiting slot.
     - medium
     - Beats are counted from 0 after reset and after every ``llr_last``. A
       frame without ``llr_last`` on beat 31 is dropped, counted and discarded
       up to the next ``llr_last``.
     - bench runs test=framing (``llr_last`` on beats 0 to 32) and
       test=resets (``rst_n`` at every beat of a frame)
   * - R9
     - The control strip (13 um) could not hold its 10,000 cells, nor the lane
       heads their flip-flops, while the lane columns and the input strip were
       a quarter full.
     - high
     - Band sizes come from a table of unit areas with no band above 62%, the
       row-level partial sums sit in the slices, and the lane columns reach the
       control strip.
     - ``make check-floorplan`` (band densities at the start)
   * - R10
     - Hold at the 2,704 macro input pins (50 ps at every corner) needs repair
       cells that the cell budget left out, and a macro clock offset would
       spend the skew target.
     - medium
     - HB delay cells are kept for hold repair, one per pin is budgeted, and
       macro clock pins count in the skew with no offset.
     - sign-off hold slack at FF (+9.1 ps); ``make clock-report``
       (insertion delay and skew at SS and FF over flip-flops and macro
       clock pins)
   * - R11
     - The M8 straps cannot reach M6 without M7 shapes, and a full-width M7
       strap would cover reserved tracks.
     - high
     - M8 straps lie over M6 straps and join them by V6 and V7 stacks with M7
       pads on unreserved tracks only.
     - ``make check-m7`` on the routed DEF; the abstract writer refuses an M7
       obstruction on a reserved track; sign-off grid check
   * - R12
     - Feeding the IR analysis along the M9 straps hides part of the drop, and
       the chip gets no figure to budget its own share.
     - medium
     - The 2% stays the block's own. The analysis feeds at the M9 supply pins,
       and the integration notes give the current per pin and the power
       density.
     - sign-off ir check (0.81% on VSS, 0.67% on VDD); the integration notes
       give the current per pin and the power density
   * - S1
     - A reset mask that asserts asynchronously on ``res_out_valid`` or
       ``llr_ready`` can leave the flip-flops behind it metastable.
     - medium
     - Two scan flip-flops follow each reset synchroniser, so every domain
       reset asserts and releases on a clock edge.
     - bench run test=resets; sign-off crossings check
   * - S2
     - After a short ``rst_n`` a request raised before the reset can still be
       carried out after it.
     - high
     - ``rst_n`` lasts at least 4 ``apb_clk`` plus 4 ``clk`` periods, and the
       ``clk`` side ignores a request until it has seen it low after reset.
     - bench runs test=reset_handshake and test=random_start (resets at the
       minimum length)
   * - S3
     - A width that is not a multiple of 1.728 um shifts the reserved M7
       tracks from one abutted copy to the next, so the chip's buses meet
       blocked tracks.
     - high
     - The width is 60 x 1.728 = 103.680 um.
     - width check in ``scripts/check_floorplan.py`` (``make
       check-floorplan``)
   * - S4
     - The chain registers have no reset, so a stripe may pass stale or random
       beats east after a reset.
     - medium
     - Hold every ``rst_n`` of the stripe low together for at least 15 ``clk``
       edges with the westmost ``res_in_valid`` low. The single-block minimum
       (22.84 ns, 32 edges) covers this at the functional clocks, and the shift
       mode needs 150 ns. Logic east of the stripe ignores ``res_out_valid``
       while ``rst_n`` is low.
     - ``make stripe-bench`` (twelve copies of the RTL from a random start, 15
       edges at the shift clocks and 32 at the functional clocks, and resets of
       copies 0, 6 and 11 alone in mid-traffic); ``make stripe-bench-broken``
       (14 edges lets a stale beat out when a synchroniser asserts on the third
       edge)
   * - N1
     - At 62% overall, a full-width input strip of 34.56 um holds only
       1,244 um2 in 3,665 um2 (34%), so the lane columns must hold 11,506 um2 in
       16,923 um2 (68%), above the 62% limit.
     - high
     - The input strip is narrower than the full width, and the outer columns
       reach the south edge beside it (see L1).
     - ``make check-floorplan``
   * - N2
     - A read completes its handshake, and ``rst_n`` falls so that ``rst``
       clears the read data register at the edge at which the APB side samples
       it, before that side sees the reset. ``apb_prdata`` then mixes old and
       cleared bits. A reset of the APB side can corrupt the write data in the
       same way.
     - medium
     - The handshake's address, write data, read data and error registers
       have no reset.
     - bench run test=reset_handshake checks the values returned; the sampling
       hazard itself is not simulated
   * - N3
     - The APB master starts an access in the first cycle after ``apb_rst_n``
       rises. The slave's own reset lasts four or five more edges, so it never
       sees the setup phase, and a slave that starts only on a setup phase
       never raises ``apb_pready``.
     - high
     - The slave starts an access on ``apb_psel`` in any cycle in which it is
       idle and not completing one, and holds ``apb_pready`` at 0 until its
       reset releases.
     - bench run test=resets (an access in the first cycle after
       ``apb_rst_n``)
   * - N4
     - With the synchronous mask of S1, a beat with ``llr_valid`` high still
       transfers on the first two or three edges after ``rst_n`` falls, so the
       R7 check that no transfer happens while a reset port is low fails.
     - low
     - The interface document gives the edges after each reset port falls and
       rises in which transfers may still or may not yet happen, and the bench
       checks against them.
     - reset monitors in every bench run
   * - N5
     - ``STATUS.drained`` is 1 right after reset, so ``STATUS`` cannot reset to
       0 as the register map said.
     - low
     - ``STATUS`` is specified to read 0x0000_0001 after reset.
     - bench run test=apb (reset values)
   * - L1
     - With the input strip exactly as wide as the two inner lane columns, no
       split of the synthesized area kept every band at or below 62% at the
       start.
     - high
     - The outer lane columns are L-shaped: 380 sites wide beside the input
       strip and 431 above it, with the input strip wider than the inner
       columns. Every band starts at 60.4% or less.
     - ``make check-floorplan``
   * - L2
     - The scan enable tree gave a buffer and its output net one name, so
       sign-off's netlist reader refused the routed netlist and every netlist
       check failed.
     - high
     - Buffers and nets of the tree are named apart.
     - sign-off's netlist checks (parasitics, equivalence, gate-level
       simulation)
   * - L3
     - The first outline, 103.680 x 207.090 um, started at 60.23%, so each copy
       took 3% more die than 62% needs, twelve times over in the stripe. The
       plan had ruled out the step below because no band could then start at or
       below 62%, a rule of the plan and not of the specification.
     - high
     - The die is the smallest that holds the cells and macros at 62% over the
       core width and full height, 101.952 x 204.660 um (20,865.5 um2). Bands
       start at about the block's density, up to 64%. The rows start at 62.15%
       and the bands at 61.3% to 62.3%.
     - ``make check-floorplan`` (starting utilisation within 0.25 points of
       62%, band densities); sign-off goal ``die_area_um2``
   * - L4
     - The grid builder ended the M9 straps 9 nm past the south and north
       edges, and the rails of the edge rows, their via stacks and the M5 strap
       ends reached up to 23 nm past them, where a neighbour or the chip's grid
       would see a short or a spacing fault.
     - medium
     - One empty row along the south and north edges keeps the edge rails and
       their vias inside the die, and ``flow/pdn.tcl`` clips every strap and
       supply pin to the die.
     - ``make check-floorplan`` on the placed block and ``make check-m7`` on the
       routed block, both of which fail on any wire, via or pin outside the die
       (the routed block of the first outline failed with 931 such shapes)
   * - L5
     - A pending row said that the locked ``cells`` limit was unmet, when it is
       a ceiling of 156,000 that the block keeps.
     - low
     - The row is gone. The placed count is stated against the
       specification's estimate of 78,000 instead.
     - sign-off check ``size``
   * - L6
     - Every corner used the register files' one typical view with a 10% derate,
       so paths launched or captured by the 19 macros were optimistic at SS,
       where the kit's own cells are about 45% slower.
     - high
     - Slow and fast views are derived at run time from the typical view by the
       kit cells' measured corner ratios (plan, section Register file corners),
       and the flow's repair and sign-off use them, with the 10% derate kept.
       The macro paths met timing without an RTL change: the worst write
       setup has about 40 ps and the worst read 260 ps at SS.
     - sign-off check ``slack`` with the derived views; ``make check-liberty``
   * - L7
     - The timing models' clk pulse-width constraint was 18.9 ps (SS) and
       14.7 ps (TT) above the routed block's own check, because the model writer
       leaves out the clock reconvergence credit.
     - medium
     - Each corner's model is written in a session of its own, and its clock
       pulse widths are replaced by the routed block's own pulse-width check with
       that credit (``scripts/liberty_pulse_width.py``).
     - ``make check-liberty`` at SS, TT and FF, and ``make check-views-broken``
   * - L8
     - Four mutants of sign-off's draws survived the bench, with reasons but no
       test: an inverted register-file write clock, an inverted partial-sum
       level bit, ``apb_rst`` stuck at 0 in the ``apb_pready`` mask and
       ``|load_we`` stuck at 0 in the loader's idle flag.
     - medium
     - The interface document gives the exact edge at which ``apb_pready`` is
       masked for each phase of ``apb_rst_n``, and the bench checks it, so that
       mutant fails at the ports. Checks bound into the register-file models,
       the partial-sum levels and the lanes catch the write clock, the level
       bit and a load write into an idle lane in copies of the RTL, and a
       proof shows the ``|load_we`` term redundant. Sign-off's bench may not
       reach inside the design, so the write clock and level bit mutants still
       survive sign-off's draw, and the ``|load_we`` mutant still counts as a
       survivor in the draw that has it. ``compute_word[2]`` in the lane
       controller, a third survivor of the default draw, is proved to change
       only a register file's write address while its write enable is 0.
     - bench run test=reset_handshake; ``make mutant-checks``;
       ``make proof-loader-idle``, which proves the ``|load_we`` term redundant
       in the functional mode (equivalence and k-induction);
       ``make proof-child-address``
   * - L9
     - The README gave the worst slack but no path, so nobody could say what
       bounds the clock.
     - low
     - The five worst setup paths at SS and hold paths at FF of each mode are
       kept from the recorded run, each with what bounds it and what would be
       tried next.
     - ``make worst-paths``, runs/worst_paths.rst
   * - L10
     - The README said that release 1.0 is tagged ``v1.0``, but the repository
       holds the branch main and no tag, so nothing that a reader can check
       supported the sentence.
     - low
     - Every release is identified by its commits in the table of releases of
       the release history: the commit of its release run, the last commit of
       the release and what changed. No sentence rests on a tag.
     - BAALBEK-SCD release history, section Releases
   * - L11
     - The plan gave the register files 26.9 mW at 1.2 and 1.6 mW each, but
       16 x 1.2 + 3 x 1.6 = 24.0 mW, and the integration notes gave 26.84 mW.
     - low
     - Sign-off's power report of release 1.0 gives each register file the
       view's leakage of 128.9 uW and its pins' switching on top of the
       specification's figure: 24.0 + 2.45 + 0.39 = 26.84 mW, 12% over the
       specification's figure. The plan states the split, and that the drop
       analysis is fed the same power, so its figures are slightly pessimistic.
     - power report of the release 1.0 sign-off run
       (``power/instances.tsv``), doc/plan.rst, section Power and IR drop
   * - L12
     - The integration notes added each side's port slack and said the chain
       between abutted copies was not timed flat, so a neighbour's clock offset
       that the chain tolerates was not known.
     - medium
     - A top of two copies joined by abutment is timed flat at SS and FF, with
       the timing models and with the routed netlist and extracted parasitics of
       each copy. The integration notes give the clock offset window between
       neighbours from it, and the difference between the two methods.
     - ``make chain-timing``; ``make chain-timing-broken`` (an offset beyond
       the window fails)
   * - L13
     - The worst-path excerpt of runs/ came from release 1.0's configuration,
       and release 1.1's worst paths were given only as a sentence of its ECO
       record, so the paths that bound release 1.1 (the APB read multiplexer at
       +26.3 ps) had no generated record.
     - low
     - Each configuration keeps one generated excerpt of its worst paths, which
       names the sign-off run that it was read from: release 1.0, release 1.1
       from its release run, and the speed grade.
     - ``make worst-paths``, ``make eco-worst-paths``,
       ``make g1550-worst-paths``; runs/worst_paths.txt,
       runs/worst_paths_1.1.txt, runs/worst_paths_g1550.txt
   * - L14
     - Release 1.1's ECO left 70 release 1.0 cells in ``u_config`` and
       ``u_apb`` driving nets with no load, and no check looked for such cells.
     - low
     - A check of each routed netlist lists every cell output with no load. The
       cells that may have one are named with their reason (the spare carry of
       a full adder used as a three-input XOR), and release 1.1's 70 cells are
       listed as left by its ECO, with their power from its release run
       (0.083 uW). Any other fails. The speed grade, a new layout, has none.
     - ``make check-unloaded``, ``make eco-check-unloaded``,
       ``make g1550-check-unloaded``; ``make check-unloaded-broken`` (one buffer
       left without a load fails); runs/unloaded_cells.rst
   * - L15
     - At the speed grade's 645 ps, run ``test=framecnt,seed=9`` of the
       testbench stops with "framecnt: no start gives offset -4" before it judges
       a count. Its sweep took only ``apb_clk`` edges whose next four periods
       each span floor(5000 / period) ``clk`` edges, and at 5000 / 645 = 7.75 the
       spans run 8, 8, 8 and 7. Sign-off's bench, coverage, mutant and
       gate-level runs of the grade then fail on that run alone.
     - medium
     - The sweep takes its starts from the widest phase window in which the
       next four ``apb_clk`` edges come the same numbers of ``clk`` edges later
       in every trial (7, 15, 23 and 31 at 645 ps). At 709 ps that window is the
       one the earlier rule chose, so release 1.1's trials and outcomes are
       unchanged. The interface document says what the bus side can rely on
       when the ``clk`` edges of an ``apb_clk`` period vary.
     - ``make framecnt-periods`` (625, 645, 667, 690 and 709 ps);
       ``make framecnt-periods-broken`` (a count one edge late and a clear one
       edge early fail in the sweep at 645 and 709 ps); the grade's sign-off
       (bench, coverage, mutants, gatesim); runs/framecnt_sweep.rst
   * - P1
     - The new gates stood below the lane gate, so a gated branch had two gates
       from the clock port and the tree was balanced to it. The chain and port
       registers then clock later than in release 1.1, and where a release 1.1
       copy stands west of a revision copy the chain's hold side loses that
       difference (the revision's ``res_out`` clock-to-output at FF 212.9 ps
       against 182.5 ps in the first layout).
     - high
     - Each lane gate takes the free clock and the lane gate's enable ANDed
       with its load condition, so every gated branch has one gate. The
       revision still clocks its chain registers later than release 1.1
       (insertion delay at SS 318.7 ps against 282.6 ps on the flow's
       extraction), because more branches are gated. The integration notes
       give each pair's window of ``clk`` offsets, and the README lists the
       narrower mixed window.
     - ``make lp-chain-timing``, ``make lp-chain-mixed`` (both orders, SS and
       FF, Liberty models and netlists), ``make lp-chain-mixed-broken`` (east
       clock 60 ps late fails on hold); ``make lp-clock-report``; sign-off
       clocks; runs/lp.rst
   * - P2
     - The plan did not show that the gates can take 3.46 mW off. With 40% of
       the flip-flops' power in their data, the estimate came to about
       48.4 mW.
     - medium
     - The plan gives release 1.1's breakdown by class and register group from
       sign-off's power table, each group's load rate and the expected saving
       of each gate (about 5 mW in all).
     - ``make power-breakdown`` on release 1.1's and the revision's sign-off
       runs; sign-off power (43.9 mW); runs/lp.rst
   * - P3
     - The plan said that every gate's enable is ORed with its domain's reset,
       and the new gates have no reset term.
     - low
     - Only gates whose registers have a reset take the reset term. The new
       groups have no reset and are read only behind state that a reset
       clears.
     - ``make lp-lockstep`` (reset runs, random starts);
       ``make lp-gate-checks`` (frames cut by a reset are told apart)
   * - P4
     - The plan said that every new enable comes from a register or an OR of
       two. A FIFO entry's enable is a push decoded with the write pointer, a
       path of about 60 um from the lanes.
     - low
     - The plan names each enable's source and that every gate's enable is
       timed.
     - sign-off slack (clock gating checks at SS and FF)
   * - P5
     - The plan called the load bus stable for lanes that do not load. The
       loader drives it for 36 of every 143 cycles on the workload, so three
       lanes see it toggle.
     - low
     - The plan gives the loader register's power and load rate (0.48 mW at
       17%) and leaves the isolation, because the gates meet the goal with
       margin.
     - ``make power-breakdown`` (``u_llr_in.load_data``)
   * - P6
     - The power paragraph mixed the block's leakage with the register files'
       and gave the register files as 26.83 and 26.84 mW.
     - low
     - The breakdown table gives one register file figure with its parts, and
       the standard cells' leakage apart.
     - ``make power-breakdown``
   * - P7
     - ``u_result`` named both the block's result unit and each lane's result
       assembly.
     - low
     - The gate table gives each group with its lane-level or block-level
       instance and gate name.
     - ``make lp-gate-checks`` (binds by these names)
   * - P8
     - Dropping the enable muxes lowers the revision's starting utilisation in
       the fixed outline, and the plan did not say which one is judged.
     - low
     - The floorplan check judges the starting utilisation on release 1.0's
       netlist, which fixed the outline, and prints the revision's own beside
       it.
     - ``make lp-check-floorplan``
   * - S1
     - A spare flip-flop at reset, in shift and in capture: D is tied low, CLK
       is the free clock, SE and SI are in a chain, and its X at power-up
       clears before the shortest reset ends.
     - none
     - None needed.
     - ``make lp_spare-scan-sim`` (17 chains, 11,191 flip-flops, the 14 spares
       among them)
   * - S2
     - Nothing stops a spare flip-flop from ending a chain and driving
       ``scan_out``, and the four-state check never sees the spares, since it
       runs on the RTL and the synthesized netlist.
     - low
     - No spare ends a chain in the release layout (0 of 17 chain ends). A
       four-state run on the routed netlist is not made and stays open (README,
       What is open).
     - ``build/lp_spare/layout/scan_chains.tsv``; open
   * - S3
     - The plan did not give the chain lengths with the spares, nor where the
       scan simulation takes its expected data.
     - low
     - The chains hold 693 or 694 clk flip-flops with the spares counted,
       within one as the scan rules ask, and the simulation takes the chain
       order and each stage's inversion from the stitched netlist's chain
       table.
     - ``make lp_spare-check-floorplan``, ``make lp_spare-scan-sim``
   * - S4
     - Change 5 as an AND-type term from a nearby register: an AND2x4 of
       ``ch0`` in place of the port's first cell adds 9.5 ps against 31.5 ps of
       slack.
     - none
     - None needed.
     - ``make spare-block`` (change 5 trials)
   * - S5
     - Change 5 is served only as an AND-type term from a register. An OR-type
       term (27.7 or 23.6 ps added) or a term decoded from ``res_in_tag`` or
       ``res_in_data`` does not fit the 21.5 ps budget, so OR2x4, NOR2x2 and
       NAND2x2 of ``ch0`` have no use on this layout.
     - high
     - Open in release 1.4, whose base layers are fixed. A later base needs
       about 6.2 ps more slack on the chain's input paths, or a hook gate with
       one input tied as the port's first cell.
     - open (README, What is open)
   * - S6
     - The term's own path of change 5 is not timed. It must reach the AND2x4
       about 360 to 370 ps after the clock, which a register of ``u_result``
       meets and one in a lane column may not.
     - medium
     - Open: the source of change 5's term must lie in the control strip, and
       the trial of that change must time the term's path.
     - open
   * - S7
     - Change 5's 9.5 ps comes from the placement estimate with one input open,
       while its slack comes from extraction, and the replaced buffer's
       handling is not given.
     - medium
     - Open: a trial of change 5 on a copy of the routed database, with
       extracted parasitics and the replaced buffer's input moved to the
       group's tie, as ``make trial`` does for change 1.
     - open
   * - S8
     - Change 5 lengthens the chain's input arcs, so the mixed-stripe windows
       and the Liberty models would go stale.
     - medium
     - Any change reissues the timing views and the chain windows, as every
       part's sign-off and ``make PART-chain-timing`` do.
     - the change's own sign-off (``[[rebuilt]]``) and chain runs
   * - S9
     - An AND at the port's first cell gates every use of ``res_in_valid``, not
       only the insert decision.
     - low
     - Open: the fan-out of that cell decides whether a term joins there or on
       the result FIFO's side of the insert condition.
     - open
   * - S10
     - Change 2 from one control-strip group: the register's synchronous reset,
       write enable and read-back from seven spares, and full scan kept, since
       SE, SI and CLK stay.
     - none
     - None needed.
     - ``make spare-budget`` (read-back +49.6 ps)
   * - S11
     - The D side of change 2 (three weak gates and two new loads on the write
       enable) is not budgeted on the layout.
     - medium
     - Open: ``make spare-budget`` times change 2's read-back only.
     - open
   * - S12
     - Change 2's register is a new endpoint of the APB crossing, with a
       spare's name and only QN.
     - low
     - The crossing check matches by clock pair and the equivalence check maps
       renamed registers (release 1.1's ECO flip-flops were proved so). The
       change's sign-off must run both.
     - the change's own sign-off (``crossings``, ``equiv``)
   * - S13
     - Change 3 in all four lanes: each lane has 20 or 21 logic groups of its
       own, and the worst of 332 controller registers keeps +20.0 ps.
     - none
     - None needed.
     - ``make spare-budget``
   * - S14
     - For a controller register with a synchronous reset or a hold path, the
       term must join ahead of the reset or hold logic, which the budget does
       not time.
     - medium
     - Open: the budget times the net next to the register. Equivalence of a
       change's netlist with its RTL catches a wrong join.
     - open; the change's ``equiv``
   * - S15
     - Only the joined net is budgeted, not the term's own path or the
       condition's fan-out.
     - medium
     - Open.
     - open
   * - S16
     - The 13.4 um spacing comes from release 1.3's 90.1 ps, and release 1.4
       keeps 78.3 ps, so the pattern alone no longer ensures change 3.
     - low
     - ``make spare-budget`` times every joined register on the layout itself
       and passes. It is not yet in ``make signoff`` or CI.
     - ``make spare-budget``
   * - S17
     - Spares against fill, IR drop, power, M7, LVS, equivalence and unloaded
       outputs.
     - none
     - None needed.
     - sign-off (``ir``, ``power``, ``lvs``, ``equiv``), ``make lp_spare-
       check-m7``, ``make lp_spare-check-unloaded``
   * - S18
     - The plan did not say how the floorplan check counts the spares against
       the band limits.
     - low
     - The band densities are judged at the start, on the scan-swapped block
       before the spares, and printed after placement with them (control strip
       65.3% placed, not judged). The spares are placed fixed outside every
       band's fence.
     - ``make lp_spare-check-floorplan``
   * - S19
     - No procedure for routing and checking a metal-only change: M7
       reservation, M5 keep-outs, antennas and hold without new cells, and the
       project checks to run.
     - low
     - The trial's stage routes within the flow's layers and obstructions and
       fails on a new or moved cell. The checks to run on a change are listed
       as open.
     - ``make trial`` (``runs/trial_1.4.rst``); open
   * - S20
     - After a change the spare listing of the unloaded-output check and the
       spares' threshold flavour were not stated.
     - low
     - The spares are LVT, as the pattern's masters show. The listing matches
       each entry exactly once, so a used spare fails it until the change's own
       listing drops it.
     - ``make lp_spare-check-unloaded``
   * - S21
     - Nothing keeps the nets that a change joins (``status_select``,
       ``ctrl_select``, the write enable) through synthesis.
     - medium
     - Open. In the release layout ``status_select`` has a net of its own
       (``u_config._09737_``), as the trial found.
     - ``make trial``; open
   * - S22
     - ``make spare-budget`` judges from a bench with a NOR2xp33 driver on
       estimated wire, so it can pass a change that sign-off would fail.
     - medium
     - Open: the worst candidate of each change needs a trial on the routed
       database with extracted parasitics, as the trial of change 1 made.
     - ``make trial`` for change 1; open for the others
   * - S23
     - Group ``in1`` stands 11 um below the framing's drop gate and no change
       uses it, and the plan placed the framing below lane 1's macros.
     - low
     - The plan now places the framing at x = 43 to 47 um at the top of the
       input strip. ``in1`` stays in the release's base layers.
     - open (README, What is open)
   * - S24
     - The reach allowed 1.6 um from a group's centre to its cells, while a
       logic group is 3.294 um wide and a control-strip group 4.644 um.
     - low
     - With half a logic group's width the limit would be 13.35 um. The release
       layout's farthest covered site is 13.31 um from a group.
     - ``make lp_spare-check-spares``
   * - S25
     - Groups hold only tie-low cells, so AO22x1 in change 1 takes the branch
       net on both B inputs, and no change has a constant 1.
     - low
     - Open: a later base may add a tie-high cell to each group.
     - open
   * - S26
     - Release numbers and the 43.91 mW of release 1.3 had no source in the
       plan, figures named a working tree, and the text on the controller's
       placement contradicted the section Bands.
     - low
     - The section names the layout of commit ``832bb39`` and places a
       controller anywhere in its lane's band. Release 1.3's figures are those
       of the README and ``runs/lp.rst``.
     - ``doc/plan.rst``, section Spare cells
   * - M1
     - ``stat_err`` as first planned was the AND of the sticky error and the
       mask's ``QN``, and it could pulse on two edges where its inputs move in
       opposite directions while the output stays 0: an error recorded on the
       edge of a write that sets the mask, and the first reset edge of the
       ``clk`` domain with the mask and the sticky error both at 1. The second
       broke "0 while it is in reset", and a synchronizer downstream could catch
       either pulse as a spurious level interrupt. It also broke the plan's rule
       that output ports come straight from a register.
     - medium
     - Fixed before sign-off: ``stat_err`` comes from an output register of its
       own (``error_output_n``), the SDFHx1 of ``ct3_1`` with D = ~(sticky next
       & ~mask next) from a NAND2xp5 of ``ct3_1``, its ``QN`` on the port
       buffer. The AND2 stays on its tie. The port changes only on ``clk``
       edges, equals the AND after every edge and is 0 from the first reset
       edge. The interface's Status outputs and Error mask sections say so.
     - ``make lp_eco-equiv`` (the port from the output register), sign-off's
       ``clocks`` check of the change (port registers within their skew) and
       ``make lp_eco-xcheck`` (``stat_err`` known and 0 in reset)
   * - M2
     - The change moves the ``clk`` to ``stat_err`` arc, beyond the 10 ps
       tolerance of release 1.4's Liberty models, and its new flip-flops are
       port registers that the 30 ps clocking rule must hold. The plan's first
       text reissued no models and charged the setup uncertainty to the port
       path.
     - medium
     - The change's models at SS, TT and FF are written from its routed block,
       compared with its own timing and handed over in ``handoff/lp_eco``. The
       port now starts at the output register beside its buffer (+198.04 ps at
       SS against +148.59 ps in release 1.4). Sign-off's clocks check counts
       every register on a port path of the change.
     - ``make lp_eco-check-liberty``, sign-off's ``rebuilt`` and ``clocks``
       checks of the change
   * - M3
     - The plan named no case of the patched bench: a bit 1 write in the first
       access after each reset, each reset at its minimum length in each cycle
       of a mask-setting write, an error on the edge that takes a set and a
       clear, an ``ERRCNT`` write while masked, and the read-back of bit 1 beside
       bits 0 and 8 to 11.
     - medium
     - The patch over release 1.1's bench (``lp_eco/tb.patch``) adds the mask
       to the bench's register model, checks ``stat_err`` on every ``clk`` edge
       of every test, and adds ``+test=errmask`` with each of these cases. The
       edge that takes a write is not visible at the ports, so the bench takes
       the exact edge where the specification fixes it and the window
       otherwise, and the coinciding error is a sweep of the error against the
       write. Mutants of the new logic are sign-off's own draw.
     - the patched bench (sign-off's ``bench`` and ``gatesim`` on the change);
       ``+test=errmask`` fails on the revision's RTL at the first mask write
   * - M4
     - The interface said that ``stat_err`` follows the mask zero ``clk``
       edges after the write completes, because the edge that takes the write
       is no later than the last ``clk`` edge before ``apb_pready`` is sampled
       at 1. That bound lets the edge fall just before the completion, so the
       reason did not carry the claim.
     - low
     - The interface now gives the reason: ``stat_err`` follows the new mask
       from the edge that takes the write, and the acknowledge then crosses
       back through its two-stage synchronizer, so that edge comes at least one
       ``apb_clk`` period before the completion.
     - the patched bench, ``+test=errmask`` (``stat_err`` changes on the exact
       edge where that edge is known, and within the window otherwise)
   * - M5
     - The change's checks named sign-off's bench and ``frozen`` table but not
       the rest of its sign-off run, the unloaded-output check, whose listing
       fails on a used spare until it drops it (row S20), or ``make
       spare-budget``, so "What the base keeps" rests on counts.
     - low
     - The plan's list names the change's whole sign-off run, the spare check
       and the unloaded-output check, both of which read the stage's connection
       record. ``make spare-budget`` runs on release 1.4 in ``make signoff``, not
       on the change's block, so the budgets of changes 1, 3, 4 and 5 after the
       change rest on the counts of free cells and are open.
     - ``make lp_eco-check-spares``, ``make lp_eco-check-unloaded``; the spare
       budget after the change is open
   * - M6
     - A ``CTRL`` write of bit 1 in the first cycle after the ``clk`` domain's
       reset ends. The APB side sees that reset up to the eighth ``apb_clk``
       edge after ``rst_n`` rises and ends accesses at once, and the ``clk``
       side ignores a request until it has seen it low, so no write is pending
       on the first edges. Even there, D = ~rst & (write_enable ? data : mask)
       loads the written bit with ``rst`` at 0, on the edge that loads the
       enable and the instance. After ``apb_rst_n`` the write crosses as any
       other and the mask keeps its value.
     - none
     - None needed.
     - the patched bench, ``+test=errmask`` (a ``CTRL`` write with bit 1 in
       the first allowed access after ``rst_n`` alone and after both resets)
   * - M7
     - A reset during a ``CTRL`` write that sets the mask. With ``rst_n`` the
       write ends with ``apb_pslverr`` or completes first. If the ``clk`` side
       took it on the two or three edges before ``rst`` asserts, the mask holds
       ``stat_err`` at 0 for those cycles and the NOR2 on ``rst`` then clears
       it with the sticky error, so nothing of the write is left after the
       reset. With ``apb_rst_n`` alone the mask, the enable and the instance
       load from one condition on one edge, entirely or not at all. Both resets
       act as ``rst_n``. The flip-flop is on the free clock, so no gate delays
       its reset.
     - none
     - None needed. The output register is set on the first reset edge (row
       M1).
     - ``make lp_eco-equiv`` (the reset term of D); the patched bench,
       ``+test=errmask`` (each reset and both in every cycle of a
       mask-setting write, 111 resets)
   * - M8
     - A frame error on the edge of a mask write. Setting the mask, the output
       register loads 0 from both next values and ``stat_err`` is 0 after the
       edge. Clearing it, the output register loads 1 and ``stat_err`` rises on
       that edge.
       The error is counted in both cases. An ``ERRCNT`` write while masked
       clears the sticky error under a steady ``QN`` of 0, so ``stat_err``
       stays 0 without a pulse, ``STATUS`` bit 2 reads 0 and clearing the mask
       later leaves ``stat_err`` at 0.
     - none
     - None needed.
     - ``make lp_eco-equiv``; the patched bench, ``+test=errmask`` (an error
       from two edges before to two edges after a write that sets or clears the
       mask, 10 trials, ``ERRCNT`` and ``STATUS`` bit 2 after each)
   * - M9
     - The mask and the output register in scan. In shift their ``QN`` still
       drive the next SI of chain 14 and only gain load, and the new gates reach
       only D pins that shift does not select. ``stat_err`` follows the shifted
       output register, as the other status outputs follow theirs. A capture
       edge loads the functional D from the shifted state, and after scan the
       first edge with ``rst`` at 1 clears the mask and sets the output
       register. The power-up X of both reaches only logic that the same edge
       overwrites, so ``stat_err`` is known after reset.
     - none
     - None needed.
     - ``make lp_eco-scan-sim``, ``make lp_eco-xcheck``, ``make lp_eco-equiv``
       (capture loads the functional D)
   * - M10
     - The crossing. The mask's D reads ``access_pending``, ``access_write``,
       the inverted select and ``access_data[1]``, all ``clk`` registers loaded
       under the request handshake, and the mask reaches the bus side only
       through ``response_data[1]``, which still loads only while an access is
       pending and so holds while the acknowledge is high. The change adds no
       endpoint or source of the crossing, so the premise of row S12 does not
       arise.
     - none
     - None needed.
     - sign-off's ``crossings`` check on the change
   * - M11
     - The D side that row S11 left open. The write enable, built in
       ``ct4_1`` (about 29 um from the mask flip-flop), meets the mask's D with
       +144.30 ps at SS, and the output register's D keeps +119.89 ps. The
       shortest paths, from the mask's own ``QN`` through the AO22, keep
       +45.25 ps at FF without new cells. The first try's load on
       ``u_config._03548_`` broke three ``CTRL`` and ``STATUS`` reads by up to
       115.6 ps, and the BUFx4f beside the driver and the check of every path
       close that.
     - none
     - None needed.
     - the stage's path checks (``make lp_eco-route``), ``make
       lp_eco-stage-broken``
   * - M12
     - The read-back. With B1 = held & ~pending and B2 = pending &
       ~(~access_write & ctrl_select & mask), the OAI22 loads the old read
       value ORed with ~access_write & ctrl_select & mask while an access is
       pending and holds the register otherwise. Every other address and every write
       load as before, and the register still changes only while an access is
       pending. Bits 0 and 8 to 11 share only the inverted select, the block's
       worst path stays at +22.18 ps, and the read-back keeps +87.48 ps at SS
       and +51.21 ps at FF.
     - none
     - None needed.
     - ``make lp_eco-equiv`` and ``make lp_eco-equiv-broken``; the stage's
       path checks (``make lp_eco-route``)
   * - T1
     - The outline arithmetic. Read as 1% of the shape, the height window
       admits 79.488 x 157.41 um (583 rows, 1 : 1.980) at 61.02%, so the claim
       that no outline starts between 60.9% and 62.6% was wrong, and the
       section's first sentence said that every target holds while the
       utilisation misses.
     - medium
     - The section states the window that ``scripts/outline.py`` applies to
       both parts (1.99 to 2.01 times the width, 0.5%), with which the claim
       holds for 60.71% to 62.94%. The four-lane section Outline said 1% as
       well and now states the same window. The first sentence says that every
       target applies, and the utilisation miss stands in signoff/pending.
     - ``make two_lane-check-floorplan`` (misses at 60.28% before the spares,
       listed), ``scripts/outline.py`` on the part's netlist
   * - T2
     - The framing's drop logic. The single group for change 4 kept its
       four-lane place, shifted with the strip to (34.0, 18.5). The top of the
       strip there lies under lane 0's inner stack, so no lane group can serve
       the change from above, and the nearest group was about 22 um from the
       drop gate, beyond what an AND2x2 can reach in the change's slack.
     - medium
     - The group stands at (12.5, 27.0), beside ``frame_error`` at the west end
       of the strip. ``make two_lane-spare-budget`` works every change's spare
       against its slack on the routed part.
     - ``make two_lane-spare-budget`` (change 4: 4.41 um detour, 29.8 ps
       added, 24.9 ps left on layout 3; no change short), ``make
       two_lane-check-spares``
   * - T3
     - Throughput under result stalls. The 384-cycle figure rested on lanes
       that never wait for the chain. At the east end of a stripe of twelve the
       other eleven copies send up to 88 beats in 384 cycles, and a bench run
       with an idle chain would meet the goal without ever taking that path.
     - medium
     - The section derives the bound (a lane waits at most 88 + 8 cycles a
       frame, so 712 cycles a lane and 356 a frame) and the two-lane bench adds
       a workload run with west traffic that checks every west beat, the lane
       interval and the frame rate.
     - the two-lane bench's ``+test=workload_west`` on the RTL and the routed
       netlist (``make two_lane-workload-west``, ``make
       two_lane-workload-west-netlist``: 284 cycles a frame, lane interval at
       most 660 cycles, 1,936 west beats), and ``make
       two_lane-workload-west-broken`` (an own beat overriding a west beat)
   * - T4
     - The section named neither the part's sign-off configuration nor the
       limits that it needs; the four-lane goal of 192 cycles a frame and die
       area would fail it.
     - low
     - The section names ``signoff/baalbek_scd_two_lane.toml`` and the part's
       own locked limits (goal 384 cycles a frame, 92,000 cells), which the die
       area joins once the outline is fixed.
     - sign-off's ``lock`` and ``goals`` checks on the part
   * - T5
     - ``clk`` at 39.744 um, the middle of the die, lies 12 nm off the M5
       tracks (0.012 + 0.048k um), and the north pins with it.
     - low
     - The floorplan puts ``clk`` on the M5 track nearest the middle, 39.756
       um, and the pins run from 7.884 to 54.732 um; the section now says so.
     - ``make two_lane-check-floorplan`` (pins on their edges and layers),
       sign-off ``structure``
   * - T6
     - The current per M9 pin was said to be about that of four lanes. With
       eight pairs on both, the macros give 1.8 mW a pin against 3.0 mW, so the
       current is about 0.6 of four lanes'; only the power density is equal.
     - low
     - Reworded: equal density, 0.6 of the current a pin, a shorter path from
       strap to cell, so the drop is at most that of four lanes.
     - sign-off ``ir`` on the part; the integration notes' current per pin
   * - T7
     - The farthest clock sinks were named as the input macros' clock pins,
       157 to 159 um from the root. The lane-foot flip-flops are 197 um away.
     - low
     - Reworded: the lane-foot flip-flops, 197 um against 255 um on four lanes.
     - ``make two_lane-clock-report``, sign-off ``clocks``
   * - T8
     - Cell figures. The planned 46,000 had no source in the section, whose
       estimate is 42,000 synthesized. A lane was said to take as many cells as
       in four lanes (11,544 against 11,568). Only lane 0's room between its
       stacks was given, and the chain pins were said to be centred on the
       strip, whose top is 157.95 um, not on 131.76 to 158.22 um.
     - low
     - Reworded with both figures, both lanes' rooms and the span that the
       floorplan centres the pins on.
     - ``scripts/outline.py`` on the part's netlist, ``make
       two_lane-check-lef-pins``
   * - T9
     - Worked cases with no fault: the cell table sums (32,644, and 33,298 with
       654 spares of 52.2 um2); the die and core (12,363.4 um2, 60.71%); the
       bands (60.67% to 60.77%, 1,452 sites and 584 rows); every macro on the
       0.432 x 2.16 um grid inside the core, 0.08 um within a stack and 0.28 um
       between the inner stacks; 195 LLR pins over 55.872 um inside the 57.888
       um strip; 123 north pins over 46.85 um; 144 chain pins a side over
       13.73 um of the 26.19 um strip.
     - none
     - None needed.
     - ``make two_lane-check-floorplan``, ``make two_lane-check-lef-pins``
   * - T10
     - Worked cases with no fault: the chain register 39.7 um from each chain
       edge against 51 um on four lanes, which saves 11 to 17 ps each way on
       the 334 ps and 324 ps left by the 350 ps and 360 ps budgets; the loader
       claims lanes 0 and 1 in turn, a claim at least 33 cycles after the last,
       so frame n + 1 may finish first and the tags order the chain as on four
       lanes; the configuration store serves two read ports, 969 cells each.
     - none
     - None needed.
     - sign-off ``slack`` and ``constrained`` (port budgets), ``make
       two_lane-chain-timing``; the two-lane bench (every run, result order
       and tags)
   * - T11
     - Worked cases with no fault: drop with 11 macros (14.4 mW over a die 0.603
       as large, the four-lane density, eight pairs of M9 straps at 9.936 um);
       the farthest clock sink 197 um from the root against 255 um; no-stall
       throughput at most 308 cycles a frame, about 286 expected; spare cover
       at most 13.37 um from a group against the 13.4 um spacing; 446 or 447
       stages a scan chain.
     - none
     - None needed.
     - sign-off ``ir``, ``clocks`` and ``goals``; ``make two_lane-clock-report``,
       ``make two_lane-check-spares``, ``make two_lane-scan-sim``
   * - U1
     - The starting utilisation of 62.94% can never meet the floorplan check's
       62% +- 0.25 points: under the rule (1.728 um width steps, whole rows,
       1.99 to 2.01 times the width) no outline starts between 60.71% and
       62.94% for this netlist.
     - high
     - None in the outline. The requirements ask for 62% in a 1:2 rectangle,
       and the rule keeps the start nearest 62% that the kit's grid and the
       shape window allow, as for four lanes. The miss stays listed in
       signoff/pending with its arithmetic, and the plan gives the table of
       candidate outlines.
     - ``make two_lane-check-floorplan`` (62.50% before the spares, listed);
       ``scripts/outline.py``
   * - U2
     - The chosen outline is close to flipping: a netlist about 21.7 um2
       (0.29%) larger would start as far above 62% at 77.76 um as below it at
       79.488 um, and the next rule step would choose the wider die, which
       breaks the locked die area goal.
     - medium
     - The outline is fixed from the part's first netlist with its spares
       (7,505.3 um2, spares included in each unit's row), as the four-lane
       outline was fixed at RTL freeze, and ``die_area_um2`` now holds it. A
       later netlist changes the start, not the outline.
     - sign-off ``goals`` (``die_area_um2`` 12,135 against at most 12,136)
   * - U3
     - The stall bound assumed that the eleven copies west of the last send at
       most 88 beats in 384 cycles without saying why, took 88 + 8 cycles of
       waiting where two lanes finishing together wait 88 + 12, and did not
       derive the 616 cycles of a lane's schedule.
     - medium
     - The plan states the stripe condition (the chip feeds each copy at most
       one frame per 384 cycles on average), cites the schedule's 616 cycles
       and works the bound with 12 beats: 716 cycles a lane, 358 a frame. The
       integration notes give the condition.
     - ``make two_lane-workload-west`` and ``make
       two_lane-workload-west-netlist`` (one burst of 88 west beats every 384
       cycles)
   * - U4
     - 87 of the 195 LLR pins lie under an input macro, 2.16 um below its
       bottom edge, and the M5 straps over the macros cross their way north.
     - medium
     - None needed if the router reaches them. Confirmed on the routed part.
     - layout 5: global route 0 overflow after repair, detailed route 0
       violations; sign-off ``routing``, ``drc`` and ``lvs``
   * - U5
     - The LLR bus (55.872 um) is 0.036 um wider than the input strip, so the
       end pins stand 0.006 um west and 0.030 um east of it.
     - low
     - The plan gives the pins' span against the strip's.
     - ``make two_lane-check-floorplan`` (pin rules)
   * - U6
     - North M5 pins above a macro stack may meet M5 straps, and V7 stacks at
       fixed offsets may land on reserved M7 tracks.
     - low
     - None needed. The M5 straps over the macros end at the stacks, and the
       grid's vias sit only on unreserved M7 tracks.
     - ``make two_lane-check-m7`` (405 of 405 reserved tracks free), sign-off
       ``drc`` and ``lvs``
   * - U7
     - The spare group ``in1`` was placed for a reason (the inner stack above
       it) that the new floorplan no longer gives, and a single column of groups
       covers lane 1's 19.3 um between its stacks.
     - low
     - The plan gives the reason from the placed part (``frame_error`` at the
       top of the strip's west end under lane 0's outer stack) and the group
       stands at (12.5, 32.5). The spacing rule holds with one column.
     - ``make two_lane-spare-budget`` (change 4: 0.84 um detour, 37.2 ps
       left), ``make two_lane-check-spares`` (spacing over every area)
   * - U8
     - Per-pin current and the block's share of the drop were argued by ratio
       to four lanes, not measured.
     - low
     - The integration notes give the measured current per M9 pin and the
       block's own drop, and what the chip's grid may add.
     - sign-off ``ir`` (0.77% ``VDD``, 0.69% ``VSS``); ``make
       two_lane-pin-current`` (mean 4.62 mA, largest 6.13 mA)
   * - U9
     - Worked cases with no fault: the outline table and 1 : 2.007; 12,135.2
       um2 against the goal; a stripe of twelve 933.12 um wide; north pins
       7.020 to 53.868 um with ``clk`` on M5 track 810 at 38.892 um; chain pins
       136.10 to 149.83 um centred on the control strip (96 rows, 25.92 um);
       the chain register 38.9 um from each edge, so the chain budgets keep
       more margin than on four lanes; 405 of 1,215 M7 tracks reserved and in
       phase from copy to copy; eight M9 pairs at 9.720 um; farthest clock
       sink 194.1 um from the root; chains of about 447 stages.
     - none
     - The plan's wording on the chain margin is corrected (it grows).
     - sign-off ``goals``, ``clocks`` and ``slack``; ``make
       two_lane-check-lef-pins``, ``make two_lane-clock-report``, ``make
       two_lane-chain-timing``, ``make two_lane-scan-sim``
