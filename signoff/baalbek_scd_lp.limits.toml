# BAALBEK-SCD sign-off limits, low-power revision of the 1.41 GHz part
#
# The same block, function, outline and pins as release 1.1, closed at the same
# 0.709 ns decoder clock with every figure of the requirements, and with less power
# on the testbench's sustained workload. Release 1.1's sign-off power is 50.96 mW:
# 26.84 mW of register files (the requirements' 24.0 mW, view leakage and pin
# switching), which stay, and 24.1 mW of standard cells, about two thirds of it in
# flip-flop clock pins and the clock tree. The goal takes 3.46 mW, or one seventh,
# off the cells' share.

kind = "block"
kit = "asap7"
cells = 156000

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

# sustained throughput of four lanes
[[goal]]
figure = "bench_cycles_per_frame"
max = 192

# release 1.1's outline: the revision drops into the same stripe
[[goal]]
figure = "die_area_um2"
max = 20866

# power on the sustained workload
[[goal]]
figure = "power_mw"
max = 47.5
