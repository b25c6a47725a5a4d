# ECO netlist, placement and routing

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# List the start cells, which every later ECO step keeps as they are
set listing [open $layout_dir/start_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    puts $listing [string map {\\ {}} [$inst getName]]
  }
}
close $listing

# Margin for the new paths at placement, for what routing adds
set eco_setup_margin 40

# Take the fillers out, and hold every placed cell where it is, so that only the new cells
# are placed
remove_fillers
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "eco: [llength $held] placed cells held"

# Open the incremental session before the edits, so that only changed nets are routed
# again. The session is the tool's own step (tools/hooks/eco_session.tcl).
source $::env(FLOW_HOOKS)/eco_session.tcl
eco_session_open

source $root/eco/apply_patch.tcl
write_db $layout_dir/1_eco_netlist.odb

# Place the new cells in the free sites nearest their first places. The control band is
# the densest part of the block, and new cells packed into its few free sites shut in
# each other's pins, so each new cell keeps a free site on either side.
set_placement_padding -instances [lmap inst [dict values $new_insts] { $inst getName }] -left 1 -right 1
detailed_placement
set_placement_padding -instances [lmap inst [dict values $new_insts] { $inst getName }] -left 0 -right 0
check_placement

# Repair slew and load where the new cells load existing nets, with every start cell and
# every net that no new cell touches kept as it is
source $root/eco/keep_start.tcl
set kept [eco_keep_start $layout_dir]
estimate_parasitics -placement
repair_design

# Repair setup and hold on the new paths, with the delay cells freed for hold as the
# flow's own repair does. The new cells are a few hundred in a block of 70,000, so area
# is priced low against the period.
eco_repair_price
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
eco_release_start $kept
write_db $layout_dir/2_eco_place.odb

# Route the changed nets, globally and then in detail on the guides
set result [eco_session_route]
puts "eco: the global route of the changed nets gave $result"
# The router stops a call once its count no longer falls; a further call goes on from its
# wires, so call it again while that helps
set calls 0
set last -1
while {$calls < 6} {
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1
  incr calls
  set count [detailed_route_num_drvs]
  puts "eco: $count router violations after call $calls"
  if {$count == 0 || ($last >= 0 && $count >= $last)} break
  set last $count
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $layout_dir/3_eco_route.odb
