# Global route and repair

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/7_cts.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route on M2 to M7, around the reserved M7 tracks. An overflow stops the stage.
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/grt_wns_before_repair.txt
report_worst_slack -min > $report_dir/grt_hold_before_repair.txt

# Repair setup on the routed wires, then hold with the delay cells freed for it alone
repair_design
allow_slvt 1
repair_timing -setup -setup_margin $grt_setup_margin
allow_slvt 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalise the new cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
check_placement

# Repair antennas on the global routes
repair_antennas

# Report timing on the global routes
estimate_parasitics -global_routing
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 > $report_dir/grt_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 > $report_dir/grt_hold_$scene.txt
}
report_worst_slack -max > $report_dir/grt_wns.txt
report_worst_slack -min > $report_dir/grt_hold_wns.txt
report_tns > $report_dir/grt_tns.txt
report_design_area > $report_dir/grt_area.txt
foreach file {grt_wns_before_repair grt_hold_before_repair grt_wns grt_hold_wns grt_tns grt_area} {
  puts "$file: [string trim [read [set channel [open $report_dir/$file.txt]]]][close $channel]"
}

report_slvt_share 8_grt

write_db $layout_dir/8_grt.odb
