Stripe bench
============

The stripe reset rule of the integration notes (section Stripe reset) had been
derived from the chain's structure only. The stripe bench (tests/README.rst,
section Stripe bench) now simulates twelve abutted copies of the frozen RTL.
Both targets were run from the project root on commit ``2e06ad6``, and gave the
same lines on the bench's first commit, ``8d3f865``::

    make stripe-bench
    make stripe-bench-broken

with ``STRIPE_SIM_CMD`` given on the make command line, in the form that tools/
is to define, because tools/ did not define it yet. Each run draws the random
start state of the copies and the bench's own traffic from the seed in the
table.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 14 22 22

   * - Run
     - Seed
     - ``rst_n`` low
     - Time
     - Beats at the east end during the stripe resets
     - Checked at the east end
   * - ``stripe_shift_late``
     - 1
     - 150 ns, 15 edges
     - 0.8 s
     - 11 (random start), 15 (mid-traffic)
     - 72 frames, 576 own beats, 1,158 west beats
   * - ``stripe_shift``
     - 2
     - 150 ns, 15 edges
     - 0.6 s
     - 9, 14
     - 72 frames, 576 own beats, 1,162 west beats
   * - ``stripe_func_late``
     - 3
     - 22.84 ns, 32 edges
     - 0.9 s
     - 11, 15
     - 72 frames, 576 own beats, 1,149 west beats
   * - ``single_func``
     - 4
     - 22.84 ns, 32 edges
     - 1.0 s
     - 8
     - 193 frames, 1,573 own beats, 6,299 west beats

All four passed, 3.5 s for the target. After every stripe reset the first beat
at the east end was a decoded one, 618 or 619 edges after ``rst_n`` rose at the
shift clocks and 1,915 at the functional clocks, most of it the programming of
the copies over APB. In the mid-traffic stripe resets, 48 frames were in flight
and dropped, and none of their beats left after ``rst_n`` rose. The 15 beats
that left during the reset with late synchronisers are the 12 west beats in
flight and 3 own beats of copy 0, inserted on the first three edges. With
synchronisers on the second edge it was 12 and 2.

The resets of one copy alone in ``single_func`` gave:

.. code-block:: text

   copy 0: rst_n rose after 32 clk edges, 23 beats from the west passed it meanwhile
   copy 0: its 8 cut frames gave 3 more beats in order, the last inserted on edge 3 after rst_n fell
   copy 6: rst_n rose after 32 clk edges, 14 beats from the west passed it meanwhile
   copy 6: its 4 cut frames gave 2 more beats in order, the last inserted on edge 2 after rst_n fell
   copy 11: rst_n rose after 32 clk edges, 9 beats from the west passed it meanwhile
   copy 11: its 7 cut frames gave 3 more beats in order, the last inserted on edge 3 after rst_n fell

Copies 0 and 11 had late synchronisers and copy 6 did not. No beat of another
copy and no west beat was lost or repeated, and each reset copy decoded its
next three frames whole after it was programmed again.

One edge short
--------------

``make stripe-bench-broken`` runs ``stripe_shift_late`` with both stripe resets
at 140 ns, 14 edges. It failed as it must:

.. code-block:: text

   ERROR at 23325.000 ns (clk cycle 2333): stale beat at the east end 1 edges after
   rst_n rose, before any decoded beat: tag 0030 (instance 0, frame 6, beat 0),
   no such frame is outstanding (stale, repeated or foreign)
   stripe-bench-broken: failed as it must, see build/stripe/shortened.log

Beat 0 of frame 6 of copy 0 was inserted on the third edge, when a synchroniser
resolves late, and was still in the register of copy 11 when ``rst_n`` rose.
The runs below were made by hand with ``+shorten_edges`` and ``+late_sync`` on
the same file list. They show that the rule of 15 edges is exact for the third
edge that the specification allows, and has one edge of margin in the RTL,
whose synchroniser always asserts the reset on the second:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``rst_n`` low (shift clocks)
     - Reset on the second edge
     - Reset on the third edge (late)
   * - 15 edges
     - pass (seed 2)
     - pass (seeds 1, and 11 to 30)
   * - 14 edges
     - pass (seed 2)
     - stale beat (seed 1)
   * - 13 edges
     - stale beat (seed 2)
     - stale beat (seed 1)

The mid-traffic reset leaked at these lengths on every one of seeds 1 to 30,
because copy 0 holds own beats behind a full chain. The random start alone leaked at 14 edges
with late synchronisers in 4 of 30 seeds, and at 13 edges without them in 7 of
30, so a run from the random start alone would not show the fault reliably. At
the functional clocks the minimum of 22.84 ns is 32 or 33 edges, and one edge
less (31) still passed. ``+reset_ps`` below that minimum showed the same limit
of 15 edges there (14 edges fail, 15 pass, seed 3).

Seeds 11 to 30 also passed ``stripe_shift_late``, the stripe runs with a random
choice of late synchronisers at both clock sets, and ``single_func``.

Checks of the bench
-------------------

Copies of ``scd_result.sv`` outside the repository, with one change each, were
run through the bench to see that its checks fail. West beats dropped while the
copy is in reset failed ``single_func`` at the next west beat due. The chain
insertion no longer masked by the reset failed ``stripe_shift_late`` with a
stale beat and ``single_func`` with a beat past the insertion window. A
simulator command without the random start failed every run at the start with
"the start state is not random".

Not covered
-----------

Netlists, ``scan_en`` at 1, a reset of ``apb_rst_n`` alone in the stripe, the
status outputs, frame errors on the LLR streams and ``LANES`` below 4 were not
simulated on the stripe. The beats that leave the east end while ``rst_n`` is
low are not judged, and the logic that takes the chain must ignore them.
