# Scan shift mode constraints

source [file join [file dirname [info script]] grades.tcl]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Hold scan_en at 1, so that every scan flop and clock gate takes its test input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Decoder clock ports, half the shift period
set clk_inputs [concat $llr_inputs $chain_inputs $clk_scan_inputs]
set clk_outputs [concat [get_ports llr_ready] $chain_outputs $status_outputs $clk_scan_outputs]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# APB clock ports, half the shift period
set apb_inputs [concat $apb_inputs $apb_scan_input]
set apb_outputs [concat $apb_outputs $apb_scan_output]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source [file join [file dirname [info script]] exceptions.sdc]
