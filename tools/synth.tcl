# Synthesis of baalbek_scd

lassign $argv netlist_file stages_dir report_dir
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

set_thread_count 8

# Read the LVT cells at the slow corner, then the register files
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Bar flip-flops without a scan twin, latches and the delay cells.
# Delay cells are freed later for hold repair only. Clock gates and the reset
# synchronisers' flops stay where the RTL instantiates them.
set_dont_use {*HB* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, so that every cell's name begins with its unit's path and the
# floorplan can hold it in its band
foreach unit {scd_llr_in scd_lane scd_config scd_result scd_apb} {
  if {[file exists $root/rtl/$unit.sv]} {
    set_keep_hierarchy $unit
  }
}

# Read the RTL, without the behavioural macro models
set sources [lsort [glob $root/rtl/*.sv]]
if {[info exists ::env(LANES)]} {
  read_rtl -top baalbek_scd -parameter LANES=$::env(LANES) {*}$sources
} else {
  read_rtl -top baalbek_scd {*}$sources
}
link_design baalbek_scd
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Stop on a grade that this tree's table lacks, or on constraints without clk. read_sdc
# takes a line that fails as a warning (SDC-002), and synthesis would go on unclocked.
if {[catch {source $root/constraints/grades.tcl} message]} {
  error "synth: stopped before synthesis, $root/constraints/grades.tcl: $message"
}
if {[llength [get_clocks -quiet clk]] == 0} {
  error "synth: stopped before synthesis, $root/constraints/func.sdc creates no clock clk"
}

# Build
synthesize -stages $stages_dir
write_netlist -flat -paths $netlist_file

# Report cells, area and timing
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_results
