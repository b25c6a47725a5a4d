Worst paths
===========

``runs/worst_paths.txt`` lists the five worst setup paths at SS and hold paths at FF
of each mode from the whole sign-off run recorded in runs/README.rst. It is written
by ``make worst-paths`` (``scripts/path_excerpts.py``) from that run's timing
reports. The notes below say what bounds each group and what would be tried next.

Setup at SS, functional mode
----------------------------

The worst five are port paths, 37.7 to 38.9 ps positive. ``llr_valid`` reaches the
``llr_ready`` register through a hold buffer (HB1, 23 ps), an input buffer and
eight gates of the framer's ready logic, inside the 364 ps that the 320 ps input budget
leaves. ``res_in_valid`` selects between a passing and an inserted beat in all 144
chain registers, and its input buffer and fanout tree (six buffers and inverters,
up to BUFx12f) take 159 ps of the 334 ps that the 350 ps budget leaves. The chain register
stands at the middle of the width, so the net from the west pins is about 50 um long.

Next, on ``res_in_valid``: split its tree in two, one per half of the chain
register, placed closer to the west edge, or move the chain register's select
into a register of its own if the chain's one-register rule allowed it (it does
not, so the tree is the lever). On ``llr_valid``: the hold buffer exists because
the input's minimum delay is 0 ps. A minimum input delay from the chip would let
repair drop it and give back about 20 ps.

Hold at FF, both modes
----------------------

The worst five are 8.8 to 9.4 ps positive, above the flow's 5 ps hold margin. Two
are the back-to-back flip-flops of the APB reset synchronisers, which have no logic
between them by design. Three are scan-chain neighbours (QN of one flip-flop
straight into SI of the next) within the loader's beat registers and a lane's
result register, whose clocks come from sibling leaves of the same gate. The
shift mode gives the same paths because the scan input arcs are timed in both.

Next: raise the flow's hold margin from 5 to 10 ps if chip-level flat timing shows
the 4 to 6 ps that a block inside a top can lose. A few hold buffers on the scan
inputs would cover it.

Setup at SS, shift mode
-----------------------

The worst paths are the request fields between ``apb_clk`` and ``clk``, bounded to
709 ps by their path delay exception, with more than 480 ps to spare. The shift
clocks run at 10 ns, so nothing in this mode is near its limit and nothing is
planned.
