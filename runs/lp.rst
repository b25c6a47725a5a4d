Low-power revision
==================

The low-power revision is release 1.1's RTL with ``lp/rtl.patch`` on top, laid
out anew at the 709 ps decoder clock by the same stage scripts in release 1.1's
outline (``make lp-layout``, build folder ``build/lp``, grade ``lp``). The plan's
section Low-power revision gives the analysis and the means. This record gives
the runs, the breakdown before and after, and what failed on the way.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 10 10

   * - Run (commit of the patch)
     - Stage reached
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
     - Router DRC
     - Cell area (um2)
   * - 1, gates below the lane gate (``ec3abaa``)
     - GDS, sign-off
     - +11.2
     - +5.4
     - 44.90
     - 0
     - 9,071.6
   * - 2, gates beside the lane gate (``b639287``)
     - GDS, SIGNOFF PASS
     - +23.6
     - +9.1
     - 43.91
     - 0
     - 9,103.2

The figures are sign-off's (run 1 from ``signoff run
signoff/baalbek_scd_lp.toml -j 8`` on its build, which failed only on its missing
record, run 2 from the recorded run of ``runs/signoff.csv``, rows
``baalbek_scd_lp``). Both layouts were placed and routed at the first try, each
in about three minutes on 8 threads.

Run 1 put each new gate below its lane's gate, so a gated branch had two gates
between the clock port and its flip-flops. Its clock tree took 848 buffers and
inverters against release 1.1's 670, and reading it showed gated leaves behind
two gates and six buffers, with the other branches padded to match. The review
of the plan found the same from the plan alone (design review row P1). Run 2
takes each lane gate from the free clock, with the lane gate's enable ANDed with
the load condition, so every gated branch has one gate. The tree fell to 729
buffers and inverters and 4.72 mW, setup slack doubled, and the power fell by
another 1.0 mW. The lock-step runs, the gate checks and sign-off's bench passed on
both. Run 2 is the revision.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock (route report, flow extraction)
     - Release 1.1
     - Run 1
     - Run 2
   * - Insertion delay SS / FF (ps)
     - 282.6 / 175.6
     - 322.2 / 206.5
     - 318.7 / 203.0
   * - Skew SS / FF (ps)
     - 34.7 / 25.1
     - 39.6 / 32.1
     - 46.4 / 31.9

Breakdown before and after
--------------------------

``make power-breakdown`` on release 1.1's power check
(``signoff run signoff/baalbek_scd_eco.toml --only power``) and on run 2's
(``signoff run signoff/baalbek_scd_lp.toml --only power``, the same figure as the
recorded run), in mW on the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Release 1.1
     - Revision
     - Change
     - Expected
   * - Register files
     - 26.83
     - 26.85
     - +0.02
     - 0
   * - Flip-flop clock pins
     - 7.89
     - 3.77
     - -4.12
     - -4.1
   * - Flip-flop data
     - 3.11
     - 2.47
     - -0.63
     - not estimated
   * - Clock tree
     - 6.43
     - 4.72
     - -1.71
     - -0.9
   * - Clock gates (89, then 145)
     - 0.08
     - 0.18
     - +0.09
     - +0.1
   * - Data logic
     - 3.45
     - 2.95
     - -0.50
     - not estimated
   * - Data buffers and inverters
     - 3.10
     - 2.91
     - -0.20
     - not estimated
   * - Leakage of standard cells
     - 0.06
     - 0.07
     - 0
     - 0
   * - Total
     - 50.96
     - 43.91
     - -7.05
     - about -4.9

By unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.1
     - Revision
     - Change
   * - Lanes 0 to 3 (register files included)
     - 8.84, 8.57, 8.60, 8.84
     - 7.75, 7.45, 7.53, 7.69
     - -4.43 in all
   * - ``u_result``
     - 1.79
     - 0.95
     - -0.85
   * - ``u_llr_in`` (register files included)
     - 6.47
     - 6.47
     - 0
   * - ``u_config``, ``u_apb``
     - 0.43, 0.02
     - 0.43, 0.02
     - 0
   * - Top level (port buffers, shared repair cells, reset synchronisers)
     - 0.96
     - 0.89
     - -0.07
   * - Clock tree
     - 6.44
     - 4.73
     - -1.71

Each gate against the plan's expectation (clock pin power of the group, mW):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Release 1.1
     - Revision
     - Saved
     - Expected
   * - Slice operands and partial-sum bits
     - 1.39
     - 0.77
     - 0.62
     - 0.61
   * - Slice row results
     - 0.66
     - 0.36
     - 0.29
     - 0.29
   * - 32-node leaf
     - 0.66
     - 0.07
     - 0.58
     - 0.58
   * - 32-node low half
     - 0.66
     - 0.04
     - 0.62
     - 0.62
   * - Decoder stage registers
     - 0.48
     - 0.05
     - 0.43
     - 0.43
   * - Beat data
     - 0.67
     - 0.07
     - 0.59
     - 0.59
   * - Frozen flags of the leaf
     - 0.08
     - 0.01
     - 0.08
     - 0.08
   * - Result FIFO entries
     - 0.93
     - 0.01
     - 0.92
     - 0.90

The groups' whole power fell by 4.67 mW, of which 4.13 mW in their clock pins
and the rest in their data: a held register no longer reloads the same value,
and the dropped enable muxes no longer switch. The clock tree saved almost
twice the plan's estimate, because a closed gate stops its whole branch, not
only the leaf buffers. Run 2's tree has 729 buffers and inverters against
release 1.1's 670, and still draws 1.71 mW less. How much of it sits below the
new gates was not counted. The data logic saved 0.5 mW that the plan did not count:
the operands and leaf no longer change in cycles whose results are dropped, so
the f/g units and the decoder's first stage hold still.

Same function
-------------

``make lp-lockstep`` runs the locked testbench on a wrapper that holds release
1.1's RTL and the revision's side by side, drives both with every input and
compares every output port at each falling edge of ``clk`` and ``apb_clk``
(``res_out_tag`` and ``res_out_data`` while ``res_out_valid`` is 1, as the
interface leaves them undefined otherwise). Its 31 runs (the eleven of the
design description and four more seeds each of ``stalls``, ``apb``, ``resets``
and both ``random_start`` runs, the last from random two-state starts) compared
633,046 ``clk`` and 89,762 ``apb_clk`` cycles with no difference. ``make
lp-lockstep-broken`` runs a copy whose leaf gate in lane 0 misses its fifth load,
which fails at 1348.837 ns on ``res_out_data``.

The equivalence checker proves the revision's routed netlist equal to the
revision's RTL in 10 s. Against release 1.1's RTL it found no relation between
the gated registers and gave no answer after 711 s, so the lock-step runs stand
in for that comparison.

``make lp-gate-checks`` binds a check into the revision that counts each new
gate's clock edges in every decoded frame and compares them with the plan's
loads (320, 320, 32, 64, 64, 64 and 64 a lane, one opening a push for each FIFO
entry). Over 413 judged frames of four runs the counts matched exactly. ``make
lp-gate-checks-broken`` holds the leaf, stage, frozen-flag and one FIFO entry
gate open and widens the operand gate's enable, copies that the testbench
passes, and each fails the check.

Sign-off's bench, coverage and mutant runs on the revision gave 98.20% of lines,
97.87% of branches, 26 of 30 mutants and 19 of 20 control mutants, with the same
five survivors as release 1.1 (the register file's inverted write clock, two
partial-sum bits, ``compute_word[2]`` and bit 2 of ``FRAMECNT``'s top byte),
none in a new gate. Release 1.1 gives 98.21% and 97.96%. The same five branches
stay uncovered in both. The revision has ten fewer branches (the enable
conditions that the gates now do, each covered in release 1.1), so its share
is lower by 0.09 points (230 of 235 against 240 of 245). The testbench is
locked for this release, so no test was added.

Timing and clock
----------------

Sign-off's worst setup slack is +23.6 ps at SS and the worst hold slack +9.1 ps
at FF, against +26.3 ps and +8.8 ps in release 1.1 (``runs/worst_paths_lp.txt``,
from ``make lp-worst-paths``). The worst setup path is now a row step, a slice's
operand register through its f/g unit into its result register, 1.9 ps ahead of
the chain's ``res_in_valid`` paths. In release 1.1 the APB read multiplexer of
``u_config`` bound setup (``runs/worst_paths_1.1.txt``). The new gates' enables keep
at least 88.9 ps of setup slack at SS (a FIFO entry's push from the grant
register) and 91.1 ps of hold slack at FF. The revision clocks its chain
registers about 27 ps later than release 1.1 at SS, so the chain's window of
``clk`` offsets depends on the pair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - West copy to east copy
     - Earliest (ps)
     - Latest (ps)
   * - release 1.1 to release 1.1
     - -238.88
     - +73.24
   * - revision to revision
     - -236.39
     - +69.84
   * - release 1.1 to revision
     - -253.29
     - +48.90
   * - revision to release 1.1
     - -223.87
     - +97.47

The windows come from ``make eco-chain-timing``, ``make lp-chain-timing`` and
``make lp-chain-mixed``, with the worst of both corners and both methods (hold
binds at FF with the models in each). ``make lp-chain-mixed-broken`` puts the
east copy's clock 60 ps late with release 1.1 west of the revision and fails on
hold (-11.10 ps at ``res_in_data[110]``).

What failed on the way
----------------------

- Run 1's two gate levels, above, with its later clock and 1.0 mW more power.
- The four-state check after reset failed on the revision's RTL and netlist,
  because it held every clock gate to be enabled in reset, and the 56 new gates
  are not (review row P3). The check now holds only the gates ahead of a
  register with a reset, and release 1.0's twin with the lane gate's reset term
  removed still fails.
- The first broken twin of the equivalence proof took release 1.1's RTL as the
  reference that the revision must differ from. The checker gave no answer
  (above), so the twin takes release 1.0's RTL, which lacks ``FRAMECNT``.

Not done
--------

- Operand isolation of the load bus and gating of the loader's ``load_data``
  register (0.48 mW), and any buffer recovery: the goal was met without them.
- The clock tree's insertion delay was not brought back to release 1.1's. The
  mixed windows above are what a stripe must keep instead.
- The share of the revision's clock tree below the new gates was not counted.
- No floorplan step places the new gates beside their groups. Global placement
  left them a median 28 um (Manhattan) from the centre of the flip-flops that
  they gate, against 20 um for release 1.1's gates, and one frozen-flag gate
  128 um away (``g_lane[0].u_lane.u_result.u_frozen_gate``, read from run 2's
  placed DEF). Release 1.4's ``make lp_spare-gate-distance`` reads the same
  placed DEF as a median of 21.4 um over all 145 gates and 30.6 um over the 56
  new ones, with the same gate at 128.5 um. The measure behind the 28 um was not
  kept (``runs/lp_spare.rst``). The latest sinks of the tree are register-file clock pins, not
  gated flip-flops, so such a step was not expected to lower the insertion delay,
  and it was not tried.

.. image:: baalbek_scd_lp_route.png
   :width: 200
