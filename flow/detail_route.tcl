# Detailed route

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/8_grt.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Route on the global routes' guides, up to M7
detailed_route -output_drc $report_dir/route_drc_first.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1

write_db $layout_dir/9_route.odb
