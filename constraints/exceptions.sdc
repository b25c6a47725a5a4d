# Asynchronous inputs and clock crossings

# The reset ports assert the synchronisers' first two stages asynchronously and are released
# through them, so only the wire and buffer delay to those pins is bounded, at one decoder period.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
# A hold check on an asynchronous assertion has no meaning, and the bound above keeps the setup side.
set_false_path -hold -from $reset_inputs

# clk and apb_clk are asynchronous. Every crossing enters a two-stage synchroniser or is data held
# stable behind a synchronised request, so the path delay is bounded at one decoder period instead.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The two edges have no fixed phase, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
