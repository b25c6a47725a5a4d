# Timing and checks of the routed block

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/10_final.odb

# Read both modes afresh. A constraint that matches nothing is warned of here, and
# scripts/flow_checks.py counts those warnings in this stage's log.
set ::clock_tree_built 1
puts "checks: reading the constraints"
source $root/flow/modes.tcl
puts "checks: constraints read"
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $report_dir/flow_checks.txt w]

# Count the unconstrained endpoints of each mode. An input port that drives nothing (the
# APB address bits and enable that the slave does not read) has no path and is only listed.
foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set unread {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      lappend unread $name
    } else {
      lappend endpoints $name
    }
  }
  puts "checks: $mode mode, [llength $endpoints] unconstrained endpoints, unread inputs: $unread"
  puts $summary "unconstrained_$mode [llength $endpoints] [lindex $endpoints 0]"
}
set_mode func

# Hold every macro fixed, inside the core, on its grid and clear of the others
set core [$block getCoreArea]
set grid_x [expr {round($macro_grid_x * $dbu)}]
set grid_y [expr {round($macro_grid_y * $dbu)}]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  } elseif {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
    lappend illegal "[$inst getName] is off the macro grid"
  } elseif {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "[$inst getName] is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name x0 y0 x1 y1
    lassign $second other u0 v0 u1 v1
    if {$name < $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend illegal "$name overlaps $other"
    }
  }
}
puts $summary "illegal_macros [llength $illegal] [lindex $illegal 0]"

# Every supply pin on its net, and each supply grid whole
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    lappend loose "the $net_name grid"
  }
}
puts $summary "unconnected_supplies [llength $loose] [lindex $loose 0]"

# Every signal net with two or more pins has wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $summary "unrouted_nets [llength $unrouted] [lindex $unrouted 0]"

# Time both modes at both corners on extracted wires, which the timer sees once they
# are read back as SPEF. Extraction refuses a layout with shorts, and the estimate from
# the routes then stands in for it.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "checks: extraction failed ($message), timing on the routes' estimate"
  estimate_parasitics -global_routing
  set parasitics estimated
} else {
  write_spef $layout_dir/$design.spef
  read_spef $layout_dir/$design.spef
  set parasitics extracted
}
report_parasitic_annotation
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 > $report_dir/route_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 > $report_dir/route_hold_$scene.txt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_hold_paths.txt
report_tns > $report_dir/route_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt
report_cell_usage > $report_dir/route_cells.txt
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
regexp {worst slack max (\S+)} $setup -> setup
regexp {worst slack min (\S+)} $hold -> hold
puts $summary "setup_slack $setup $parasitics"
puts $summary "hold_slack $hold $parasitics"
close $summary
puts "checks: setup $setup ps, hold $hold ps ($parasitics), [string trim [read [set channel [open $report_dir/route_area.txt]]]][close $channel]"
puts "checks: wrote $report_dir/flow_checks.txt"

set clock_arrival_file $report_dir/route_clock_arrivals.tsv
source $root/flow/clock_arrivals.tcl
