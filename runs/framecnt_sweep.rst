Frame-count sweep at any decoder period
=======================================

Release 1.2's sign-off of the speed grade stopped on one run of the testbench,
``test=framecnt,seed=9``. At 645 ps its edge sweep found no start for most of
its offsets and failed before it judged a count (before, from ``make
g1550-framecnt-645`` in release 1.2's release run)::

   bench: 3 x framecnt: no start gives offset -4
   bench: 1 x framecnt: no start gives offset 0
   bench: 3 x framecnt: no start gives offset 12
   bench: 1 x framecnt: no start gives offset 16
   bench: 3 x framecnt: no start gives offset 4
   bench: 1 x framecnt: no start gives offset 8
   bench: FAIL +test=framecnt +seed=9 +period_ns=0.645: the bench failed with 12 failure(s)

Cause
-----

The sweep starts each access on an ``apb_clk`` edge after which the next four
``apb_clk`` edges come known numbers of ``clk`` edges later, so that the offset
between a frame's event and the edge that takes the access is the same whichever
of those edges starts the crossing. The rule asked for each of the four periods
to span floor(5000 / T) ``clk`` edges. At 709 ps the remainder of one period is
37 ps, so most starts qualify. At 645 ps it is 485 ps, one period spans 7 or 8
edges and four periods span 31 or 32, so four spans of 7 never occur and no start
qualifies.

Fix
---

The apb_clk edge m periods after a start comes floor(m x 5000 / T) ``clk`` edges
later, plus one where the remainder of m x 5000 over T exceeds the time from the
start to its next ``clk`` edge. The remainders for m = 1 to 4 split the ``clk``
period into windows of that time, each with its own spans. The sweep now takes
its starts from the widest window, and its search for a start looks 128 ``clk``
cycles ahead instead of 64, since a window can hold a quarter of the ``apb_clk``
edges. At 709 ps the widest window is the one that the old rule chose, so the
search finds the same starts.

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 36

   * - Period
     - Remainders, m = 1 to 4 (ps)
     - Starts taken (ps to next ``clk`` edge)
     - Spans of the next four periods (``clk`` edges)
   * - 709 ps
     - 37, 74, 111, 148
     - 148 to 709
     - 7, 14, 21, 28
   * - 645 ps
     - 485, 325, 165, 5
     - 485 to 645
     - 7, 15, 23, 31

Only the sweep changed in ``eco/tb.patch`` (commit ``75eb5b8``): the start rule,
the search length and the testbench's description of the sweep.

Trials before and after
-----------------------

The sweep at 709 ps gave the same 30 trials, line for line, before (release 1.2's
``make g1550-framecnt-rtl``) and after (``make framecnt-periods``). Offsets are
``clk`` edges from the first ``clk`` edge after the access's setup edge to the
frame's event.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Trial
     - 709 ps, before and after
     - 645 ps, after
   * - ``STATUS`` read, not busy
     - -5, 0, 1, 2
     - -5, 0, 1, 2
   * - ``STATUS`` read, busy
     - 3, 4, 9, 13, 15, 19, 24, 28, 32
     - 3, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40
   * - ``FRAMECNT`` read, includes the frame
     - -4, 0
     - -4, 0
   * - ``FRAMECNT`` read, misses the frame
     - 1, 2, 3, 4, 13, 19, 28
     - 1, 2, 3, 4, 12, 20, 28, 36
   * - ``FRAMECNT`` write, loses the frame
     - -4, 1, 2
     - -4, 1, 2
   * - ``FRAMECNT`` write, keeps the frame
     - 3, 4, 12, 20, 28
     - 3, 4, 12, 20, 28, 36

Both periods place the edge that takes an access at offset 3, and every trial
meets the rules of the interface document's section Frame count. The 645 ps
sweep runs to offset 40, because the access spans more ``clk`` edges there.

Periods and failing copies
--------------------------

``make framecnt-periods`` runs the frame-count run on the patched RTL at five
periods whose ratios to 5000 ps have different fractional parts. Every run
passed:

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 18 38

   * - Period
     - 5000 / T
     - Sweep trials
     - Edge that takes an access
     - ``FRAMECNT`` reads, exact and bounded
   * - 625 ps
     - 8.000
     - 34
     - 3
     - 68 and 21
   * - 645 ps
     - 7.752
     - 34
     - 3
     - 70 and 20
   * - 667 ps
     - 7.496
     - 29
     - 3
     - 65 and 18
   * - 690 ps
     - 7.246
     - 33
     - 3
     - 70 and 18
   * - 709 ps
     - 7.052
     - 30
     - 3
     - 67 and 19

``make framecnt-periods-broken`` runs the same test on two copies of the patched
RTL. In the first, ``frame_done`` passes one more register, so a frame enters
the count one edge late. In the second, the clear is taken from
``access_start``, so it lands one edge early. Each copy failed in the sweep at
both periods, with the same lines at 645 and 709 ps::

   late count:  framecnt: a FRAMECNT read taken 3 edges after the frame's event misses the frame (expected: includes the frame)
                framecnt: a FRAMECNT write taken 1 edges after the frame's event keeps the frame (expected: loses the frame)
   early clear: framecnt: a FRAMECNT write taken 1 edges after the frame's event keeps the frame (expected: loses the frame)

Release 1.1's configuration with the mended patch, ``signoff run
signoff/baalbek_scd_eco.toml -j 8 --only bench,coverage,mutants``, passed with
the same figures as before: 98.2% of lines, 98.0% of branches, 26 of 30 mutants
and 19 of 20 in control logic, with the same survivors. The record was not
renewed.

What was not run
----------------

The frame-count run at periods other than 645 and 709 ps was made on the RTL
only. Gate-level runs at 645 ps are sign-off's, on the grade's synthesized and
routed netlists.
