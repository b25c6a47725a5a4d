# Repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/5_stitch.odb
read_sdc $root/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Legalise the stitched design before timing it
detailed_placement

# Buffer every input and output port but the clocks and scan_en, so that each port meets
# one cell whatever repair does behind it. scan_en has its own tree from the stitching.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# Repair slew, load and fanout, then setup at the slow corner
repair_design
detailed_placement
estimate_parasitics -placement
allow_slvt 1
repair_timing -setup -setup_margin $setup_margin
allow_slvt 0
detailed_placement
check_placement

# Report timing with ideal clocks, utilisation and cells
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew cap fanout} > $report_dir/place_clk_paths.txt
report_checks -path_delay max -path_group apb_clk -fields {slew cap fanout} > $report_dir/place_apb_paths.txt
report_design_area > $report_dir/place_area.txt
report_cell_usage > $report_dir/place_cells.txt
foreach file {place_wns place_tns place_area} {
  puts [string trim [read [set channel [open $report_dir/$file.txt]]]][close $channel]
}

report_slvt_share 6_place

write_db $layout_dir/6_place.odb
write_def $layout_dir/$design.place.def
