Low-power revision with spare cells
===================================

Release 1.4 is release 1.3's low-power revision, its RTL as released
(``lp/rtl.patch``), laid out anew with spare cells in its base layers (grade
``lp_spare``, ``make lp_spare-layout``, build folder ``build/lp_spare``). The
plan's section Spare cells derives the pattern. This record gives the layouts,
the work on the clock tree, the sign-off figures and what failed on the way.

Layouts
-------

Every layout below placed and routed at the first try in about three minutes on
8 threads, with no router violation. The clock figures are the route report's
(``make lp_spare-clock-report``, flow extraction), the slacks the flow's own
extracted figures unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layout
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
   * - release 1.1 (``build/eco``)
     - 282.6 / 175.6
     - 34.7 / 25.1
     - +26.3 (sign-off)
     - +8.8 (sign-off)
     - 50.96
   * - release 1.3, lp
     - 318.7 / 203.0
     - 46.4 / 31.9
     - +23.6 (sign-off)
     - +9.1 (sign-off)
     - 43.91
   * - 1, 32 groups, gates at their registers
     - 318.2 / 203.0
     - 46.4 / 33.8
     - +3.3
     - +8.5
     - not run
   * - 2, 32 groups, gates sized by the tree builder, setup margin 15 ps
     - 276.0 / 179.5
     - 55.0 / 40.3
     - +28.8 (sign-off)
     - +8.1 (sign-off)
     - 43.71
   * - 3, 97 groups (the release)
     - 274.7 / 176.0
     - 45.3 / 33.0
     - +29.2 (sign-off)
     - +5.2 (sign-off)
     - 43.34

Layout 1 placed the first pattern of 32 groups (382 cells) and moved every clock
gate to the centre of its registers. The plan's derivation then showed that the
lane controllers' slack lets a spare stand at most 13.4 um from the path that it
joins, and ``make lp_spare-check-spares`` measured 31.99 um from the farthest
core site to a group in layout 2. Layout 3 places the pattern that
``scripts/spare_pattern.py`` generates for that spacing (97 groups, 1,172 cells,
1.08% of the standard-cell area, farthest covered site 13.31 um). Layouts 2 and
3 differ only in the pattern.

Clock insertion delay
---------------------

Release 1.3 clocks its flip-flops about 25 ps later than release 1.1 at SS
(mean late arrival 282.7 against 258.8 ps), and the register-file pins, which are
the latest sinks of both, follow. Reading the tree of release 1.3 showed every
clock gate as an ICGx1 driving a BUFx24 at the root of its branch, and the lane
gates, whose branches hold the register files, clocked at level four, so the
tree builder padded every other branch to their arrival. Three means were tried,
each judged on a full layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Means
     - Insertion SS (ps)
     - Skew SS (ps)
     - Setup SS (ps)
   * - gates moved to the centres of their registers (layout 1)
     - 318.2
     - 46.4
     - +3.3
   * - each register-file clock pin on a BUFx24 of its own
     - 320.9
     - 56.0
     - +9.8
   * - the tree builder may size (ICGx1 to ICGx5) and copy clock gates
     - 278.7
     - 44.0
     - +12.1

The second and third trials ran under grade names that the source tree's copy
of the grade table did not yet hold, so their synthesis read no clock
constraint. Since release 1.5 synthesis stops in that case (``make
grade-stop-broken``). They compare with each other, and the third means was then taken
into layouts 2 and 3 with the proper synthesis. Placement of the gates alone
changed nothing, because the gates' own branches were never the long ones. The
register-file buffers made the tree slower and its skew larger, and were
dropped. Sizing the gates took a level out of the gated branches (path depth
5 to 7, against 7 to 8 in release 1.3). No gate was copied. The release has 38
ICGx1, 16 ICGx2, 33 ICGx3, 11 ICGx4 and 47 ICGx5, and its tree has 523 buffers
against release 1.3's 697.

The insertion delay at SS is 274.7 ps, 7.9 ps under release 1.1's 282.6 ps.
Sizing cost no power. The tree's power fell from 4.90 mW in release 1.3 to
4.35 mW, and the block's from 43.91 to 43.34 mW. The setup margin of 15 ps
that the grade gives repair, as the speed grade's 10 ps does, was added after
the sized tree left +1.9 to +12.1 ps on the flow's figures and the plan's
budgets showed that the changes need slack on the controllers and on the
chain's input paths.

Clock gates beside their registers
----------------------------------

``make lp_spare-gate-distance`` reads the placed DEF of release 1.3 and of this
part and measures the Manhattan distance from each gate's centre to the centre of
its sinks, before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed block
     - Median (um)
     - Mean (um)
     - Largest (um)
   * - release 1.3, 145 gates
     - 21.44
     - 26.92
     - 128.53
   * - release 1.3, the revision's 56 gates
     - 30.63
     - 37.30
     - 128.53
   * - release 1.4, 145 gates
     - 0.21
     - 0.23
     - 0.72

The largest in release 1.3 is ``g_lane[0].u_lane.u_result.u_frozen_gate``, as
``runs/lp.rst`` says. Its median of 28 um was not measured by this script and
could not be reproduced from the same DEF.

Sign-off
--------

``signoff run signoff/baalbek_scd_lp_spare.toml -j 8 --record`` on layout 3
gave SIGNOFF PASS (30 checks; antenna, levels and faults not applicable
without ``--release``), rows ``baalbek_scd_lp_spare`` of ``runs/signoff.csv``.
``runs/worst_paths_lp_spare.txt`` has its worst paths.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  rebuilt      7 of 7 items passed
   SIGNOFF PASS baalbek_scd_lp_spare: 30 passed; not applicable: antenna, levels, faults, record

Project checks on the same layout (``make -k lp_spare-checks
lp_spare-checks-broken lp_spare-chain-timing lp_spare-chain-mixed
lp_spare-chain-mixed-broken lp_spare-check-unloaded lp_spare-check-spares
lp_spare-check-spares-broken``) all passed, and every broken twin failed as it
must. Scan shift ran through 17 chains and 11,191 flip-flops, the 14 spare
flip-flops among them. The routed netlist is proved equal to the revision's RTL
with the spares in it. The Liberty models are within 1 ps of timing on the
routed block at SS, TT and FF.

.. list-table:: Result chain windows (``make lp_spare-chain-timing lp_spare-chain-mixed``)
   :header-rows: 1
   :widths: 50 25 25

   * - Copies, west to east
     - Setup side (ps)
     - Hold side (ps)
   * - release 1.4, release 1.4
     - -249.34
     - +70.17
   * - release 1.1, release 1.4
     - -224.15
     - +71.89
   * - release 1.4, release 1.1
     - -261.66
     - +62.97
   * - release 1.3, release 1.4
     - -209.48
     - +97.02
   * - release 1.4, release 1.3
     - -272.31
     - +34.52

A stripe that mixes release 1.4 with release 1.1 keeps a hold side of 63 ps or
more, against 48.9 ps for release 1.3 beside release 1.1. Release 1.3 clocks its
chain registers about 40 ps later than release 1.4, so release 1.4 west of
release 1.3 has 34.5 ps on its hold side.

What failed on the way
----------------------

- The spare stage first took the nearest row alone, and a group in lane 3's foot
  landed 19.5 um from its place on the far side of an input macro. The stage
  refused it (reach 6.0 um), and it now takes the nearest free span over every
  row segment.
- The unloaded-output check refuses a pattern for a cell that drives nothing at
  all, so the spares' pattern entry failed for 346 gates. The spares are now
  listed one by one from the pattern (``scripts/spare_outputs.py``), each entry
  matching exactly once.
- Layout 3's setup repair rebuilt the sum of one adder of lane 3's decoder on a
  new XNOR2, which left the adder's sum pin unloaded. It is listed by name.
- The first spare pattern missed the plan's spacing, as above.

Not checked
-----------

- The four-state check runs on the RTL and the synthesized netlist, which has no
  spares. The spare flip-flops start at X and read 0 after the first edge, since
  D is tied low. No four-state run covers that.
- The hold slack at FF is +5.2 ps, against +9.1 ps in release 1.3.
