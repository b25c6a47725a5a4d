# Error mask in metal only

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
set_thread_count $::env(LP_ECO_THREADS)
read_db $::env(LP_ECO_BASE_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fault [expr {[info exists ::env(LP_ECO_FAULT)] ? $::env(LP_ECO_FAULT) : ""}]
if {$fault ne ""} {
  puts "eco: planting fault $fault"
}

# Database names keep the DEF's escapes of bus brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# Record every cell as the base has it, and the pins of every spare flip-flop
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $base_cells] cells in $::env(LP_ECO_BASE_DB)"

# Read the plan of lp_eco/find_mask_nets.py
set signals [dict create]
set gates {}
set reconnects {}
set flops {}
set endpoints {}
set channel [open $::env(LP_ECO_PLAN)]
while {[gets $channel line] >= 0} {
  set words [split $line "\t"]
  switch [lindex $words 0] {
    signal { dict lappend signals [lindex $words 1] [lrange $words 2 3] }
    gate { lappend gates [list [lindex $words 1] [lindex $words 2] [split [lindex $words 3] " "] [lindex $words 4]] }
    reconnect { lappend reconnects [list [find_inst [lindex $words 1]] {*}[lrange $words 2 3]] }
    flop { lappend flops [lrange $words 1 5] }
    endpoint { lappend endpoints [lrange $words 1 2] }
    default { error "eco: unread plan line: $line" }
  }
}
close $channel
if {![llength $reconnects] || ![llength $gates] || ![llength $flops] || ![llength $endpoints]} {
  error "eco: the plan names no gate, pin to move, flip-flop or endpoint"
}

# Collect the free spares: output open, or only on a scan chain for a flip-flop, and every
# data input on its group's tie net (spare_GROUP_tie)
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(p[0-9]+|[0-9]+f?)_} $master -> function]} continue
  if {[string match TIE* $function]} continue
  set flop [string match SDF* $function]
  set groups {}
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$flop && $pin in {CLK SE SI QN}} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set unused 0 }
    } elseif {$net eq "NULL" || ![regexp {^spare_(.+)_tie$} [$net getName] -> group]} {
      set unused 0
    } else {
      lappend groups $group
    }
  }
  if {$unused && [llength [lsort -unique $groups]] == 1} {
    lappend free [list $function $inst [lindex $groups 0]]
  }
}
puts "eco: [llength $free] free spare cells"

# Take for each flip-flop the free spare flip-flop nearest the pins that move, or the pins that
# its QN drives. Its clock, scan enable, scan input and chain output must not change.
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] u v
    incr x $u
    incr y $v
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set flop_insts [dict create]
set nets [dict create]
foreach flop $flops {
  lassign $flop name source signal place register
  switch $place {
    pins { set anchor [middle [lmap entry $reconnects { lindex $entry 0 }]] }
    sink {
      set sinks {}
      foreach entry $reconnects {
        if {[lindex $entry 2] eq $signal} { lappend sinks [lindex $entry 0] }
      }
      if {![llength $sinks]} { error "eco: nothing that moves reads $signal" }
      set anchor [middle $sinks]
    }
    default { error "eco: flip-flop $name has no place ($place)" }
  }
  set chosen ""
  foreach cell $free {
    lassign $cell function inst group
    if {$function ne "SDFH"} continue
    set d [distance $anchor [centre $inst]]
    if {$fault eq "far_spares"} { set d [expr {-$d}] }
    if {$chosen eq "" || $d < $best} {
      set best $d
      set chosen $cell
    }
  }
  if {$chosen eq ""} { error "eco: no free spare flip-flop for $name" }
  lassign $chosen function inst group
  set free [lsearch -all -inline -not -exact -index 1 $free $inst]
  set chain {}
  foreach pin {CLK SE SI QN} {
    lappend chain $pin [[[$inst findITerm $pin] getNet] getName]
  }
  dict set flop_insts $name [list $inst $group $source $signal $register $chain]
  dict set nets $signal [[$inst findITerm QN] getNet]
  puts "eco: flip-flop $name on [$inst getName] of group $group, [um [expr {abs($best)}]] um from its place ($place)"
}

proc flop_inst {name} {
  lindex [dict get $::flop_insts $name] 0
}

# The place that a gate serves: the pin that it drives, the flip-flop, or else the place of
# the gate that reads it
proc sink_point {output} {
  foreach entry $::reconnects {
    if {[lindex $entry 2] eq $output} { return [centre [lindex $entry 0]] }
  }
  dict for {name flop} $::flop_insts {
    if {[lindex $flop 2] eq $output} { return [centre [lindex $flop 0]] }
  }
  foreach gate $::gates {
    if {$output in [lindex $gate 2]} { return [sink_point [lindex $gate 1]] }
  }
  error "eco: nothing reads $output"
}

# The driver of a signal that stands nearest a point
proc nearest_driver {role point} {
  set nearest ""
  foreach candidate [dict get $::signals $role] {
    set driver [lindex $candidate 1]
    if {$driver eq ""} continue
    set place [centre [find_inst $driver]]
    if {$nearest eq "" || [distance $place $point] < [distance $nearest $point]} {
      set nearest $place
    }
  }
  if {$nearest eq ""} { error "eco: no cell drives $role" }
  return $nearest
}

# Place each gate on the free cell of its function nearest the place that the plan gives it
set gate_cells {}
foreach gate $gates {
  lassign $gate function output inputs place
  foreach input $inputs {
    if {![dict exists $nets $input] && ![dict exists $signals $input] && [lsearch -index 1 $gates $input] < 0} {
      error "eco: gate $output reads $input, which is neither a signal nor a gate"
    }
  }
  switch -glob -- $place {
    flop:* { set point [centre [flop_inst [string range $place 5 end]]] }
    sink { set point [sink_point $output] }
    near:* { set point [nearest_driver [string range $place 5 end] [centre [flop_inst [lindex $flops 0 0]]]] }
    default { error "eco: gate $output has no place ($place)" }
  }
  set choice -1
  set index 0
  foreach cell $free {
    if {[lindex $cell 0] eq $function} {
      set d [distance $point [centre [lindex $cell 1]]]
      if {$fault eq "far_spares"} { set d [expr {-$d}] }
      if {$choice < 0 || $d < $best} {
        set best $d
        set choice $index
      }
    }
    incr index
  }
  if {$choice < 0} { error "eco: no free spare of function $function for $output" }
  lassign [lindex $free $choice] function inst group
  set free [lreplace $free $choice $choice]
  lappend gate_cells [list $function $output $inputs $inst $group]
  puts "eco: $output on [$inst getName], [um [expr {abs($best)}]] um from its place ($place)"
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

proc endpoint_pin {entry} {
  lassign $entry cell pin
  if {$pin eq ""} { return [get_ports $cell] }
  return [get_pins [db_name $cell]/$pin]
}

# Time the endpoints on the base's own extracted wires
set timing $report_dir/eco_timing.txt
file delete $timing
read_spef $::env(LP_ECO_BASE_SPEF)
set base_slacks {}
foreach entry $endpoints {
  lappend base_slacks [slacks -to [endpoint_pin $entry] $timing]
}
with_output_to_variable text {report_worst_slack -max -digits 2}
regexp {worst slack max (\S+)} $text -> base_setup
with_output_to_variable text {report_worst_slack -min -digits 2}
regexp {worst slack min (\S+)} $text -> base_hold
puts "eco: base worst setup $base_setup ps, hold $base_hold ps"

# Open the incremental route before any edit, so that the touched nets are routed again
global_route -start_incremental

# Connect the spares: a new net for each gate output, the inputs off the tie net. Each signal
# comes from its candidate net whose driver stands nearest the gate.
set touched [dict values $nets]
set record [open $report_dir/eco_connections.tsv w]
puts $record "cell\tmaster\tgroup\tpin\tnet"
foreach entry $gate_cells {
  lassign $entry function output inputs inst group
  set tie [$block findNet spare_${group}_tie]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  lappend touched $tie
  set net [odb::dbNet_create $block eco_$output]
  dict set nets $output $net
  lappend touched $net
  [$inst findITerm Y] connect $net
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$group\tY\t[$net getName]"
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]]
  if {[llength $pins] != [llength $inputs]} { error "eco: [$inst getName] has pins $pins for inputs $inputs" }
  foreach input_pin $pins input $inputs {
    if {[dict exists $nets $input]} {
      set input_net [dict get $nets $input]
    } else {
      set input_net ""
      foreach candidate [dict get $signals $input] {
        lassign $candidate name driver
        if {$driver eq ""} continue
        set d [distance [centre [find_inst $driver]] [centre $inst]]
        if {$input_net eq "" || $d < $best} {
          set best $d
          set input_net [$block findNet [db_name $name]]
          if {$input_net eq "NULL"} { error "eco: net $name is not in the database" }
        }
      }
      lappend touched $input_net
    }
    set iterm [$inst findITerm $input_pin]
    $iterm disconnect
    $iterm connect $input_net
    puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$group\t$input_pin\t[plain_name [$input_net getName]]"
  }
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
}

# Give each flip-flop its data
set flop_list [open $report_dir/eco_flops.tsv w]
puts $flop_list "cell\tregister"
dict for {name flop} $flop_insts {
  lassign $flop inst group source signal register
  set tie [$block findNet spare_${group}_tie]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  set iterm [$inst findITerm D]
  $iterm disconnect
  $iterm connect [dict get $nets $source]
  lappend touched $tie
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$group\tD\t[[dict get $nets $source] getName]"
  puts $record "[$inst getName]\t[[$inst getMaster] getName]\t$group\tQN\t[plain_name [[dict get $nets $signal] getName]]"
  puts $flop_list "[$inst getName]\t$register"
}
close $flop_list

# Move the pins of existing cells onto the gate outputs
foreach entry $reconnects {
  lassign $entry inst pin signal
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $signal]
  lappend touched $old_net
  puts $record "[plain_name [$inst getName]]\t[[$inst getMaster] getName]\t\t$pin\t[[dict get $nets $signal] getName]"
  puts "eco: [plain_name [$inst getName]]/$pin moved from [plain_name [$old_net getName]] to [[dict get $nets $signal] getName]"
}
close $record

# Plant a cell change for the stage's own check to find
if {$fault eq "moved_cell"} {
  set victim [lindex $gate_cells 0 3]
  lassign [$victim getLocation] u v
  $victim setPlacementStatus PLACED
  $victim setLocation [expr {$u + 54}] $v
}

# Take the wires off every touched net, so that each is routed whole again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $touched] nets to route: [lmap net $touched { plain_name [$net getName] }]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Route in detail. A pin that the router can't reach can stop it on a net that no edit
# touched (DRT-1231), so the wires of the nets that it names are taken off too and the
# route is run again.
set tries 0
while 1 {
  incr tries
  if {![catch {detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
                 -top_routing_layer $max_routing_layer -droute_end_iter $route_end_iteration -verbose 1} message]} break
  if {$tries >= 3 || ![string match *DRT-1231* $message]} { error "eco: detailed route failed: $message" }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $word {'",.:;()}]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend stuck $net }
  }
  if {![llength $stuck]} { error "eco: DRT-1231 names no routed net: $message" }
  foreach net $stuck { odb::dbWire_destroy [$net getWire] }
  puts "eco: DRT-1231, the wires of [llength $stuck] more nets taken off, try [expr {$tries + 1}]"
}
set violations [detailed_route_num_drvs]
set faults [check_wiring]
if {$fault eq "wiring"} { incr faults }
if {$fault eq "router"} { incr violations }
puts "eco: $violations router violations and $faults wiring faults after $tries calls"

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
puts "eco: [llength $changed] cells added, removed, moved, resized or turned [lrange $changed 0 4]"

# Check that the flip-flops kept their clock and chain
set chain_kept 1
dict for {name flop} $flop_insts {
  set chain_now {}
  foreach pin {CLK SE SI QN} {
    lappend chain_now $pin [[[[lindex $flop 0] findITerm $pin] getNet] getName]
  }
  if {$chain_now ne [lindex $flop 5]} { set chain_kept 0 }
}

# Write the routed block before any extraction, which drops the router's patches
write_db $layout_dir/10_final.odb
write_def $layout_dir/$design.def

# Time the endpoints and every new net on the change's extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$design.eco.spef
read_spef $layout_dir/$design.eco.spef
set summary [open $report_dir/eco_summary.txt w]
set misses {}
foreach entry $endpoints base $base_slacks {
  set now [slacks -to [endpoint_pin $entry] $timing]
  puts $summary "endpoint_setup_ss_hold_ff [join $entry /] $base $now"
  puts "eco: [join $entry /] setup [lindex $base 0] to [lindex $now 0] ps (SS), hold [lindex $base 1] to\
    [lindex $now 1] ps (FF)"
  lappend misses {*}$now
}
dict for {name flop} $flop_insts {
  set inst [lindex $flop 0]
  set flop_slacks [slacks -to [get_pins [db_name [$inst getName]]/D] $timing]
  puts $summary "endpoint_setup_ss_hold_ff [$inst getName]/D - - $flop_slacks"
  puts "eco: [$inst getName]/D setup [lindex $flop_slacks 0] ps (SS), hold [lindex $flop_slacks 1] ps (FF)"
  lappend misses {*}$flop_slacks
  set net_name [plain_name [[[$inst findITerm QN] getNet] getName]]
  set net_slacks [slacks -through [get_nets $net_name] $timing]
  puts $summary "net_setup_ss_hold_ff $net_name $net_slacks"
  lappend misses {*}$net_slacks
}
foreach gate $gates {
  set net_name eco_[lindex $gate 1]
  set net_slacks [slacks -through [get_nets $net_name] $timing]
  puts $summary "net_setup_ss_hold_ff $net_name $net_slacks"
  lappend misses {*}$net_slacks
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
regexp {worst slack max (\S+)} $setup -> setup
regexp {worst slack min (\S+)} $hold -> hold
lappend misses $setup $hold
set misses [lsearch -all -inline -not -regexp $misses {^[0-9.]+$}]

dict for {name flop} $flop_insts {
  puts $summary "flop $name [[lindex $flop 0] getName] [lindex $flop 1]"
}
puts $summary "spares_taken [expr {[llength $gate_cells] + [dict size $flop_insts]}]"
puts $summary "nets_routed [llength $touched]"
puts $summary "route_calls $tries"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $faults"
puts $summary "cells_changed [llength $changed] [lindex $changed 0]"
puts $summary "chain_kept $chain_kept"
puts $summary "setup_slack $base_setup $setup"
puts $summary "hold_slack $base_hold $hold"
close $summary
puts "eco: worst setup $base_setup to $setup ps, hold $base_hold to $hold ps"

# Fail on a router violation, a wiring fault, a changed cell, a lost chain, or a changed
# path or any path of the block that misses or was not timed
if {$violations || $faults || [llength $changed] || !$chain_kept || [llength $misses]} {
  error "eco: FAIL $violations router violations, $faults wiring faults, [llength $changed] changed cells,\
    chain kept $chain_kept, [llength $misses] changed-path slacks missed or unread ([join [lsort -unique $misses] {, }])"
}
puts "eco: PASS"
