# BAALBEK-SCD sign-off limits, 1.55 GHz speed grade
#
# The speed grade is the same block, function, outline and pins as the 1.41 GHz
# part, closed at a 0.645 ns decoder clock at SS, 0.63 V, 100 C. Every other figure
# of the requirements stands. The chip runs its own logic at the faster clock too,
# so the decoder-clock port budgets keep their share of the period:
#   LLR stream input   320 ps of 709 -> 291 ps of 645
#   llr_ready output   320 ps of 709 -> 291 ps of 645
#   result chain input 350 ps of 709 -> 318 ps of 645
#   result chain output 360 ps of 709 -> 327 ps of 645 (input and output still
#   add up to one period, as abutment needs)
# APB keeps its 200 MHz clock and half-period budgets. Uncertainty, insertion
# delay, skew, SLVT share, IR drop, layers and outline are the requirements' own.

kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.645

# decoder clock, speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.645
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
output_ns = [0.0, 0.291]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.291]

# result chain
[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.0, 0.318]

[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [0.0, 0.327]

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

# sustained throughput of four lanes, in cycles as at 1.41 GHz
[[goal]]
figure = "bench_cycles_per_frame"
max = 192

# the 1.41 GHz part's outline: the grade drops into the same stripe
[[goal]]
figure = "die_area_um2"
max = 20866
