Closure at 62%
==============

The first signed-off block (commit ``e6e4f9e``) stood in 103.680 x 207.090 um and
started at 60.23%, one width step above the die that 62% gives. Its M9 straps ended
9 nm past the south and north edges, every corner timed the register files with
their one typical view, and the timing models' clk pulse width was 18.9 ps (SS) and
14.7 ps (TT) above the block's own check. This run closed all four on one layout.

Outline
-------

``scripts/outline.py`` now takes the smallest die whose core width and full height
hold the 12,797.6 um2 of cells and macros at 62%: 59 x 1.728 um by 758 rows. The
old rule that no band may start above 62% made that step impossible and is
replaced by a ceiling of 64%. An empty row along the south and north edges keeps the
edge rails and their vias inside the die, which costs 0.15 points:

.. code-block:: text

   outline: die 101.952 x 204.660 um = 20865.5 um2 (1 : 2.007), 756 rows, core 20590.0 um2,
            starting utilisation 12797.6 / 20590.0 = 62.15% (61.99% over the full height)
   check_floorplan: ok   lane 0 column density 62.3% at the start (at most 64%), 63.7% placed
   check_floorplan: ok   control strip density 61.3% at the start (at most 64%), 65.4% placed

The input macros moved up to the first macro-grid line inside the core (y = 2.16 um),
so the input strip grew to 36.72 um and the lane stacks start there.

Shapes outside the die
----------------------

The floorplan and M7 checks gained a test for any wire, via or pin outside the die.
On the routed block of the old outline it failed:

.. code-block:: text

   check_m7: MISS 481241 supply and 2629727 signal shapes, none outside the die;
             931 are, such as VDD M9 (100.180 -0.009) (101.780 207.099)

Besides the 32 M9 strap ends, the rest were the top rail's M1 and M2, the M2 to M5
via stacks on it and the M5 strap ends, up to 23 nm past the edge. With the empty
edge rows and the strap clipping in ``flow/pdn.tcl``, the new block gives
``460287 supply and 2656917 signal shapes, none outside the die``.

Register-file corners
---------------------

The derived slow view raises the register files' clock-to-output from 218 to 316 ps,
their setup from 50 to 62 ps and their hold from 50 to 71 ps. A first timing of the old routed block
with it, before any repair, left the worst macro write at +39 ps and the worst read at
+264 ps at SS, so no RTL change was needed. The new layout was repaired with the
derived views at both corners from the start.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``e6e4f9e``
     - This run
   * - die (um2)
     - 21,471.1
     - 20,865.5
   * - starting utilisation
     - 60.23%
     - 62.15%
   * - setup slack at SS (ps)
     - +15.3
     - +37.7
   * - hold slack at FF (ps)
     - +9.1
     - +8.8
   * - clock insertion SS / FF (ps)
     - 261.4 / 162.0
     - 282.4 / 175.5
   * - clock skew SS / FF (ps)
     - 30.9 / 17.3
     - 34.7 / 25.1
   * - power (mW), IR drop
     - 50.8, 0.81%
     - 51.5, 0.98%
   * - placed cells
     - 69,701
     - 70,840
   * - clk pulse width against STA, SS (ps)
     - +18.9
     - 0.0

The worst setup paths of this run are port paths (``llr_valid`` and
``res_in_valid``), not register-file paths (runs/worst_paths.rst). The flow's own final report gave +35.7 ps and +8.4 ps.
Sign-off figures are from the whole run named in runs/README.rst. A rebuild from the
committed files in an empty build folder gave the same netlist and DEF byte for
byte, and a GDS that differs only in the time stamps of its library and cell
records.
