# Metal-only trial on spare cells

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. .. flow load.tcl]
if {[info exists ::env(TRIAL_THREADS)]} {
  set_thread_count $::env(TRIAL_THREADS)
}
read_db $::env(TRIAL_BASE_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Database names keep the DEF's escapes of bus brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "trial: cell $name is not in the database" }
  return $inst
}

proc distance {point inst} {
  lassign $point x y
  lassign [$inst getLocation] u v
  expr {abs($x - $u) + abs($y - $v)}
}

# Record every cell as the base has it
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "trial: [dict size $base_cells] cells in $::env(TRIAL_BASE_DB)"

# Read the plan of lp_spare/trial/find_status_term.py
set signals [dict create]
set gates {}
set reconnects {}
set target_register ""
set channel [open $::env(TRIAL_PLAN)]
while {[gets $channel line] >= 0} {
  set words [split $line "\t"]
  switch [lindex $words 0] {
    register { lassign [lrange $words 1 2] target_register target_pin }
    signal { dict lappend signals [lindex $words 1] [lrange $words 2 3] }
    gate { lappend gates [list [lindex $words 1] [lindex $words 2] {*}[split [lindex $words 3] " "]] }
    reconnect { lappend reconnects [list [find_inst [lindex $words 1]] {*}[lrange $words 2 3]] }
    default { error "trial: unread plan line: $line" }
  }
}
close $channel
if {$target_register eq "" || ![llength $reconnects] || ![llength $gates]} {
  error "trial: the plan names no register, gate or pin to move"
}
set register_inst [find_inst $target_register]

# Collect the free spares of each group: output open, every input on one tie net, whose
# name (spare_GROUP_tie) gives the group
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(p[0-9]+|[0-9]+f?)_} $master -> function]} continue
  if {[string match TIE* $function] || [string match SDF* $function]} continue
  set ties {}
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set unused 0 }
    } elseif {$net eq "NULL" || ![regexp {^spare_(.+)_tie$} [$net getName] -> group]} {
      set unused 0
    } else {
      lappend ties $group
    }
  }
  if {$unused && [llength [lsort -unique $ties]] == 1} { dict lappend free $group [list $function $inst] }
}
puts "trial: [dict size $free] spare groups with free cells"

# Take the group nearest the moved pins and the drivers of the signals that the gates
# read, among those that hold a free cell of every function. Each signal is then taken
# from its driver nearest that group.
set needed [dict create]
foreach gate $gates { dict incr needed [lindex $gate 0] }
set ranking {}
dict for {group cells} $free {
  set counts [dict create]
  foreach cell $cells { dict incr counts [lindex $cell 0] }
  set enough 1
  dict for {function count} $needed {
    if {![dict exists $counts $function] || [dict get $counts $function] < $count} { set enough 0 }
  }
  if {!$enough} continue
  set x 0
  set y 0
  foreach cell $cells {
    lassign [[lindex $cell 1] getLocation] u v
    incr x $u
    incr y $v
  }
  set centre [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  set cost 0
  foreach entry $reconnects {
    incr cost [distance $centre [lindex $entry 0]]
  }
  set chosen [dict create]
  dict for {role candidates} $signals {
    set nearest ""
    foreach candidate $candidates {
      lassign $candidate net driver
      set d [distance $centre [find_inst $driver]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        dict set chosen $role $net
      }
    }
    incr cost $nearest
  }
  lappend ranking [list $group $cost $chosen]
}
set ranking [lsort -integer -index 1 $ranking]
set best [lindex $ranking 0]
foreach entry [lrange $ranking 0 2] {
  puts "trial: group [lindex $entry 0] [format %.1f [expr {[lindex $entry 1] / double($dbu)}]] um"
}
if {$best eq ""} { error "trial: no spare group has a free cell of each of [dict keys $needed]" }
lassign $best group cost chosen
puts "trial: group $group, [format %.1f [expr {$cost / double($dbu)}]] um from the moved pins and the drivers"

# Give each gate a free cell of its function
set cells [dict get $free $group]
set taken {}
set gate_cells {}
foreach gate $gates {
  set function [lindex $gate 0]
  set index [lsearch -index 0 $cells $function]
  set inst [lindex $cells $index 1]
  set cells [lreplace $cells $index $index]
  lappend taken $inst
  lappend gate_cells [list {*}$gate $inst]
}

# Worst setup slack at SS and hold slack at FF of the paths that a report_checks option
# names (-to PIN, -through NET), each path written to the timing report
proc slacks {option object file} {
  set result {}
  foreach {scene delay} {ss max ff min} {
    report_checks -scenes $scene -path_delay $delay $option $object -fields {slew cap fanout} >> $file
    with_output_to_variable text {report_checks -scenes $scene -path_delay $delay $option $object -format end}
    if {![regexp {(-?[0-9.]+)\s+\(?(VIOLATED|MET)\)?} $text -> slack]} { set slack unread }
    lappend result $slack
  }
  return $result
}

# Time the register's data pin on the base's own extracted wires
set data_pin [plain_name [$register_inst getName]]/$target_pin
set timing $report_dir/trial_timing.txt
file delete $timing
read_spef $::env(TRIAL_BASE_SPEF)
lassign [slacks -to [get_pins [db_name $data_pin]] $timing] base_setup base_hold
puts "trial: base slack at $data_pin, setup $base_setup ps (SS), hold $base_hold ps (FF)"

# Open the incremental route before any edit, so that the touched nets are routed again
global_route -start_incremental

# Connect the spares: a new net for each gate output, the inputs off the tie net
set nets [dict create]
dict for {role net_name} $chosen {
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} { error "trial: net $net_name is not in the database" }
  dict set nets $role $net
}
set tie [$block findNet spare_${group}_tie]
set touched [list $tie {*}[dict values $nets]]
$tie setDoNotTouch 0
set report [open $report_dir/trial_connections.tsv w]
puts $report "cell\tmaster\tpin\tnet"
foreach entry $gate_cells {
  lassign $entry function output
  set inputs [lrange $entry 2 end-1]
  set inst [lindex $entry end]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block trial_$output]
  dict set nets $output $net
  lappend touched $net
  [$inst findITerm Y] connect $net
  puts $report "[$inst getName]\t[[$inst getMaster] getName]\tY\t[$net getName]"
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]]
  if {[llength $pins] != [llength $inputs]} { error "trial: [$inst getName] has pins $pins for inputs $inputs" }
  foreach input_pin $pins input $inputs {
    set iterm [$inst findITerm $input_pin]
    $iterm disconnect
    $iterm connect [dict get $nets $input]
    puts $report "[$inst getName]\t[[$inst getMaster] getName]\t$input_pin\t[plain_name [[dict get $nets $input] getName]]"
  }
  $inst setDoNotTouch 1
}
$tie setDoNotTouch 1

# Move the pins of existing cells onto the gate outputs
foreach entry $reconnects {
  lassign $entry inst pin signal
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $signal]
  lappend touched $old_net
  puts $report "[plain_name [$inst getName]]\t[[$inst getMaster] getName]\t$pin\t[[dict get $nets $signal] getName]"
  puts "trial: [plain_name [$inst getName]]/$pin moved from [plain_name [$old_net getName]] to [[dict get $nets $signal] getName]"
}
close $report
puts "trial: [llength $taken] spares of group $group connected"

# Take the wires off every touched net, so that each is routed whole again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trial: [llength $touched] nets to route: [lmap net $touched { plain_name [$net getName] }]"
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion.rpt

# Route in detail. A pin that the router can't reach can stop it on a net that no edit
# touched (DRT-1231), so the wires of the nets that it names are taken off too and the
# route is run again.
set tries 0
while 1 {
  incr tries
  if {![catch {detailed_route -output_drc $report_dir/trial_route_drc.rpt -bottom_routing_layer $min_routing_layer \
                 -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1} message]} break
  if {$tries >= 3 || ![string match *DRT-1231* $message]} { error "trial: detailed route failed: $message" }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $word {'",.:;()}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend stuck $net }
  }
  if {![llength $stuck]} { error "trial: DRT-1231 names no routed net: $message" }
  foreach net $stuck { odb::dbWire_destroy [$net getWire] }
  puts "trial: DRT-1231, the wires of [llength $stuck] more nets taken off, try [expr {$tries + 1}]"
}
set violations [detailed_route_num_drvs]
set faults [check_wiring]
puts "trial: $violations router violations and $faults wiring faults after $tries calls"

# Compare every cell with the base: the same cells, masters, places and orientations
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
set count [llength [$block getInsts]]
if {$count != [dict size $base_cells]} { lappend changed "[dict size $base_cells] cells in the base, $count now" }
puts "trial: [llength $changed] cells added, moved, resized or turned [lrange $changed 0 4]"

# Write the routed block before any extraction, which drops the router's patches
write_db $layout_dir/10_final.odb
write_def $layout_dir/$design.def

# Time the changed paths on the trial's extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$design.spef
read_spef $layout_dir/$design.spef
lassign [slacks -to [get_pins [db_name $data_pin]] $timing] data_setup data_hold
set net_slacks {}
foreach gate $gates {
  set net_name trial_[lindex $gate 1]
  lappend net_slacks "net_setup_ss_hold_ff $net_name [slacks -through [get_nets $net_name] $timing]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/trial_electrical.txt
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
regexp {worst slack max (\S+)} $setup -> setup
regexp {worst slack min (\S+)} $hold -> hold

set summary [open $report_dir/trial_summary.txt w]
puts $summary "group $group"
puts $summary "spares_taken [llength $taken] [lmap inst $taken { $inst getName }]"
puts $summary "nets_routed [llength $touched]"
puts $summary "route_calls $tries"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "cells_changed [llength $changed] [lindex $changed 0]"
puts $summary "setup_slack $setup"
puts $summary "hold_slack $hold"
puts $summary "register_setup_ss $base_setup $data_setup"
puts $summary "register_hold_ff $base_hold $data_hold"
puts $summary [join $net_slacks "\n"]
close $summary
puts "trial: worst setup $setup ps, hold $hold ps; at $data_pin setup $base_setup to $data_setup ps (SS),\
  hold $base_hold to $data_hold ps (FF)"

# Fail on a router violation, a changed cell, or a changed path that misses or was not timed
set misses {}
foreach figure [concat $data_setup $data_hold {*}[lmap line $net_slacks { lrange $line 2 3 }]] {
  if {![string is double -strict $figure] || $figure < 0} { lappend misses $figure }
}
if {$violations || $faults || [llength $changed] || [llength $misses]} {
  error "trial: $violations router violations, $faults wiring faults, [llength $changed] changed cells,\
    [llength $misses] changed-path slacks missed or unread ([join [lsort -unique $misses] {, }])"
}
