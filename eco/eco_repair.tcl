# ECO repair on extracted wires

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $layout_dir/3_eco_route.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Keep every start cell, and every net that no new cell touches, as it is, and hold the
# start cells in place when repair legalizes its changes
source $root/eco/keep_start.tcl
set kept [eco_keep_start $layout_dir]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Repair setup and hold on the extracted wires, routing each round again. The flow's own
# routed repair is the tool's step (tools/hooks/route_repair.tcl).
source $::env(FLOW_HOOKS)/eco_session.tcl
eco_repair_price
unset_dont_use $hold_cells
set route_setup_margin 40
source $::env(FLOW_HOOKS)/route_repair.tcl
set_dont_use $hold_cells

foreach inst $held {
  $inst setPlacementStatus PLACED
}
eco_release_start $kept
write_db $layout_dir/4_eco_repair.odb
