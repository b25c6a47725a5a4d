# Electrical, derate and port groups for both modes

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n apb_rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {llr_valid llr_last llr_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {res_in_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files' slow and fast views are derived from one typical view, so they get
# twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Port groups
set llr_inputs [get_ports {llr_valid llr_last llr_data[*]}]
set chain_inputs [get_ports {res_in_valid res_in_tag[*] res_in_data[*]}]
set chain_outputs [get_ports {res_out_valid res_out_tag[*] res_out_data[*]}]
set status_outputs [get_ports {stat_busy stat_done stat_err}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set apb_scan_input [get_ports {scan_in[16]}]
set apb_scan_output [get_ports {scan_out[16]}]
set reset_inputs [get_ports {rst_n apb_rst_n}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]
