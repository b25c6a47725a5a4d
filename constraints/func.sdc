# Functional mode constraints

source [file join [file dirname [info script]] grades.tcl]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

# Hold scan_en at 0, since functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# LLR stream
set_input_delay {*}$clk_outside -max [clk_budget 320] $llr_inputs
set_input_delay {*}$clk_outside -min 0 $llr_inputs
set_output_delay {*}$clk_outside -max [clk_budget 320] [get_ports llr_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports llr_ready]

# Result chain
set_input_delay {*}$clk_outside -max [clk_budget 350] $chain_inputs
set_input_delay {*}$clk_outside -min 0 $chain_inputs
set_output_delay {*}$clk_outside -max [clk_budget 360] $chain_outputs
set_output_delay {*}$clk_outside -min 0 $chain_outputs

# Status, half the decoder period
set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $status_outputs
set_output_delay {*}$clk_outside -min 0 $status_outputs

# Scan chains 0 to 15, half the decoder period
set_input_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# APB, half its period
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chain 16, half the APB period
set_input_delay {*}$apb_outside -max 2500 $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max 2500 $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

source [file join [file dirname [info script]] exceptions.sdc]
