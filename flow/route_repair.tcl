# Repair on extracted wires, final route and fill

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/9_route.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Repair setup and hold on the extracted wires, with the delay cells freed. The estimates
# before routing see a slower clock tree than extraction does, which leaves hold misses
# that only show here. The repair and the routing of its changes are the tool's own step
# (tools/hooks/route_repair.tcl).
allow_slvt 1
unset_dont_use $hold_cells
source $::env(FLOW_HOOKS)/route_repair.tcl
set_dont_use $hold_cells
allow_slvt 0

# Fill the rows. Fillers carry only the rails, so they go in after routing.
filler_placement $filler_cells
global_connect
check_placement

report_slvt_share 10_final

# Write the routed block before any extraction, which drops the router's patches
write_db $layout_dir/10_final.odb
write_def $layout_dir/$design.def
