Runs
====

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - First full synthesis and placement (``2468464``)
     - detailed placement
     - +41.9 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 13,434 (63%)
   * - First route (``7435580``)
     - GDS
     - +11.5 (flow, extracted)
     - 0
     - +5.4
     - 0
     - 0
     - 13,659 (64%)
   * - Port buffers, L-shaped bands (``0fad1d8``)
     - GDS, sign-off
     - +15.3 (sign-off)
     - 0
     - +9.1
     - 0
     - 0
     - 9,026 cells + 4,588 macros
   * - Scan enable names, macro power (``e6e4f9e``)
     - GDS, SIGNOFF PASS
     - +15.3 (sign-off)
     - 0
     - +9.1
     - 0
     - 0
     - 9,026 cells + 4,588 macros

   * - Outline at 62%, derived register-file corners (layout ``4ab5464``, sign-off
       on ``7cd8b03``)
     - GDS, SIGNOFF PASS
     - +37.7 (sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 9,134 cells + 4,588 macros

   * - Release 1.1 ECO: FRAMECNT on the 1.0 database (ECO of ``96c74c1``,
       sign-off started on ``50cb292``)
     - GDS, SIGNOFF PASS
     - +26.3 (sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 9,202 cells + 4,588 macros

   * - Speed grade g1550, run 1: repair to 0 ps (``684e063``)
     - GDS, sign-off
     - +4.7 (sign-off)
     - 0
     - +6.0
     - 0
     - 0
     - 9,136 cells + 4,588 macros
   * - Speed grade g1550, run 2: repair to +10 ps (``6fa9aeb``, sign-off on
       ``51e30a3``)
     - GDS, sign-off (OPEN)
     - +9.3 (sign-off)
     - 0
     - +7.8
     - 0
     - 0
     - 9,233 cells + 4,588 macros
   * - Speed grade g1550, run 2's layout with the mended frame-count sweep
       (sign-off on ``ab34a81``, release run on ``b02ae02``)
     - GDS, SIGNOFF PASS
     - +9.3 (sign-off)
     - 0
     - +7.8
     - 0
     - 0
     - 9,233 cells + 4,588 macros

   * - Low-power revision, run 1: gates below the lane gate (patch of
       ``ec3abaa``)
     - GDS, sign-off
     - +11.2 (sign-off)
     - 0
     - +5.4
     - 0
     - 0
     - 9,072 cells + 4,588 macros
   * - Low-power revision, run 2: gates beside the lane gate (patch of
       ``b639287``, recorded sign-off on ``78df535``)
     - GDS, SIGNOFF PASS
     - +23.6 (sign-off)
     - 0
     - +9.1
     - 0
     - 0
     - 9,103 cells + 4,588 macros
   * - Spares, layout 2: 32 groups, gates sized by the tree builder (working tree
       after ``8a0272c``)
     - GDS, sign-off
     - +28.8 (sign-off)
     - 0
     - +8.1
     - 0
     - 0
     - 9,027 cells + 4,588 macros
   * - Spares, layout 3: 97 groups (layout of ``832bb39``, recorded sign-off in
       ``0ccdef3``)
     - GDS, SIGNOFF PASS
     - +29.2 (sign-off)
     - 0
     - +5.2
     - 0
     - 0
     - 9,047 cells + 4,588 macros
   * - Error mask in metal only on layout 3 (``4601d21``, recorded sign-off in
       ``99dc01d``)
     - GDS, SIGNOFF PASS
     - +29.15 (sign-off)
     - 0
     - +5.19
     - 0
     - 0
     - 9,047 cells + 4,588 macros, 12 spares used
   * - Two-lane part, layout 1: first floorplan (``f6a99ff``)
     - GDS, sign-off (bench unpatched)
     - +45.2 (sign-off)
     - 0
     - +9.2
     - 0
     - 0
     - 5,334 cells + 2,715 macros
   * - Two-lane part, layout 2: framing spare group moved (``750f546``,
       sign-off run 2 on ``e871c7e``)
     - GDS, sign-off FAIL (mutants)
     - +50.3 (sign-off)
     - 0
     - +4.3
     - 0
     - 0
     - 5,304 cells + 2,715 macros
   * - Two-lane part, layout 3: hold repaired to 10 ps (``00c65ec``, recorded
       sign-off)
     - GDS, SIGNOFF OPEN (mutants)
     - +41.5 (sign-off)
     - 0
     - +9.7
     - 0
     - 0
     - 5,418 cells + 2,715 macros
   * - Two-lane part, layout 4: the 77.760 x 156.060 um outline (``c075198``)
     - GDS, not signed off
     - +38.5 (flow)
     - 0
     - +11.3 (flow)
     - 0
     - 0
     - 5,518 cells (flow's area) + 2,715 macros
   * - Two-lane part, layout 5: chains stitched by clock leaf, hold margin 5 ps
       (``612c050``, recorded sign-off on ``1c44b1d``)
     - GDS, SIGNOFF OPEN (mutants)
     - +22.5 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 5,276 cells + 2,715 macros

The release 1.1 row comes from ``signoff run signoff/baalbek_scd_eco.toml -j 8
--record`` (``runs/signoff.csv``, rows ``baalbek_scd_eco``) and is described in
``runs/eco_1.1.rst``, with what failed on the way. The 1.0 row before it
comes from ``signoff run signoff/baalbek_scd.toml -j 8
--record`` on commit ``7cd8b03`` (``runs/signoff.csv``,
``runs/signoff_report_excerpt.txt``) and the layout is that of commit ``4ab5464``,
which a rebuild from a clean checkout reproduced (netlist and DEF byte for byte,
the GDS but for its time stamps). Records of the
runs that decided something are in ``runs/*.rst``: ``signoff_first.rst`` (the
first whole sign-off), ``closure_62.rst`` (the outline at 62%, the strap ends and
the register-file corners), ``worst_paths.rst`` (the worst paths of the recorded run), ``eco_1.1.rst`` (release
1.1's ECO),
``stripe_bench.rst`` (twelve abutted copies), ``unloaded_cells.rst`` (cells
whose outputs drive nothing) and ``g1550.rst`` (the 1.55 GHz speed grade, whose
rows come from its runs and, for run 2, from ``signoff run
signoff/baalbek_scd_g1550.toml -j 8 --record``, rows ``baalbek_scd_g1550`` of
``runs/signoff.csv``). Release 1.2's release run on a clean checkout of ``1820b12`` rebuilt
all three builds and gave the same figures for each configuration as
``runs/signoff.csv`` (``runs/release_1.2.txt``).

Release 1.2.1 changed the testbench's frame-count sweep and no layout
(``framecnt_sweep.rst``). Its recorded run of the grade, ``signoff run
signoff/baalbek_scd_g1550.toml -j 8 --record`` on commit ``ab34a81``, gave
SIGNOFF PASS and left ``runs/signoff.csv`` unchanged. Its release run on a clean
checkout of ``b02ae02`` is excerpted in ``runs/release_1.2.1.txt``.

Release 1.3 adds the low-power revision (``lp.rst``: its two layouts, the power
breakdown before and after, the checks of its function and its chain windows
with release 1.1). Run 2's row comes from ``signoff run
signoff/baalbek_scd_lp.toml -j 8 --record`` (rows ``baalbek_scd_lp`` of
``runs/signoff.csv``, 43.9 mW on the workload), run 1's from an unrecorded whole
sign-off run on its build, which passed every check but the record. Release 1.3's release run on a clean checkout of ``4d1f505`` rebuilt all
four builds, gave the same figures for each configuration as ``runs/signoff.csv``
and SIGNOFF PASS with ``--release`` on the revision (``release_1.3.txt``).

Release 1.4 adds the part lp_spare, the revision with spare cells
(``lp_spare.rst``: its layouts, the work on its clock tree and its chain windows
beside releases 1.1 and 1.3). Layout 3's row comes from ``signoff run
signoff/baalbek_scd_lp_spare.toml -j 8 --record`` (rows ``baalbek_scd_lp_spare``
of ``runs/signoff.csv``, 43.3 mW on the workload), layout 2's from an unrecorded
whole sign-off run on its build, which failed only on its record and on hand-off
views not yet copied. ``worst_paths_lp_spare.txt`` holds layout 3's worst paths.
``trial_1.4.rst`` records the trial of a metal-only change on a copy of layout
3, which is not released. Release 1.4's release run on a clean checkout of ``d06bd62`` rebuilt all
five builds, gave SIGNOFF PASS on all five configurations and on
``--release`` of release 1.4's part, and rebuilt its netlist, DEF and routed
netlist byte for byte (``release_1.4.txt``).

Release 1.5 adds the part lp_eco, the error mask of ``CTRL`` bit 1 made in metal
only on release 1.4's routed block (``lp_eco.rst``: the spares taken, the
timing of every changed path, the frozen report, the chain windows and what
failed on the way). Its row comes from ``signoff run
signoff/baalbek_scd_lp_eco.toml -j 8 --record`` (rows ``baalbek_scd_lp_eco`` of
``runs/signoff.csv``, 43.3 mW on the workload), and ``worst_paths_lp_eco.txt``
holds its worst paths.

The two-lane part (``two_lane.rst``: first synthesis, outline, the layouts, the
sign-off lines and the project checks) is released in 1.6 but not signed off. Layout
1's row comes from ``signoff run signoff/baalbek_scd_two_lane.toml -j 8 --out
build/two_lane/signoff_first``, which ran release 1.5's bench unpatched, layout
2's from run 2, ``signoff run signoff/baalbek_scd_two_lane.toml -j 8``, and
layout 3's from ``signoff run signoff/baalbek_scd_two_lane.toml -j 8 --record``
(26.1 mW on the workload). Release 1.6 puts the part on its 77.760 x 156.060 um
outline: layout 4's row is the flow's own, and layout 5's comes from ``signoff
run signoff/baalbek_scd_two_lane.toml -j 6 --record`` (rows
``baalbek_scd_two_lane`` of ``runs/signoff.csv``, 25.9 mW on the workload).
``worst_paths_two_lane.txt`` holds layout 5's worst paths, and ``two_lane.rst``
the outline change, the hold breakdown and the mutant attempts.
