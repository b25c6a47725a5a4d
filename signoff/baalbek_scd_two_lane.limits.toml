# BAALBEK-SCD sign-off limits, two-lane part at 1.41 GHz
#
# The block with LANES = 2, the lane count that the requirements accept at the
# low end, on an outline of its own for a chip whose stripe abuts twelve two-lane
# copies. Every target of the requirements holds as for four lanes. Its planned
# size is about 46,000 cells as placed: the four-lane estimate of 78,000 less two
# lanes of about 16,000 cells each.

kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.709

# decoder clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

# APB clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# clock ports
[[timing.port]]
name = ["clk", "apb_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

# LLR stream
[[timing.port]]
name = "llr_ready"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.320]

# result chain
[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# other ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.6

# sustained throughput of two lanes: each finishes a frame in at most 768 cycles
[[goal]]
figure = "bench_cycles_per_frame"
max = 384

# outline fixed from the part's first netlist: 7,505.3 um2 of cells, spares and
# macros need a 12,105 um2 core at 62%, a 1:2 rectangle 77.80 um wide. On the
# 1.728 um width grid and whole 0.270 um rows within 1.99 to 2.01 times the
# width, the start nearest 62% is 45 x 1.728 = 77.760 um by 578 rows = 156.060 um
# (1 : 2.007), 12,135.2 um2, whose 576 core rows start at 62.94%. One step wider
# (79.488 um, 586 rows) starts at 60.71%, further from 62% and 441 um2 larger.
[[goal]]
figure = "die_area_um2"
max = 12136
