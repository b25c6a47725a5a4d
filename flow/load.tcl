# Libraries and paths for every stage

source [file join [file dirname [info script]] settings.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $root/build
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set synth_dir $build_dir/synth
set layout_dir $build_dir/layout
set report_dir $build_dir/reports
file mkdir $layout_dir $report_dir

set_thread_count $thread_count

# Read the technology, cells and register files
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/$input_macro.lef
read_lef $platform_dir/lef/$lane_macro.lef

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero and
# without which the flow's own drop analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the slow corner
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform_dir/lib/NLDM/$input_macro.lib
read_liberty $platform_dir/lib/NLDM/$lane_macro.lib
