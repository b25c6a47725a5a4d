# Spare cells on the routed block

# Read the block as the flow's own checks do, at SS and FF
set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
set_thread_count 4
set out_dir $::env(SPARE_PLAN_DIR)
file mkdir $out_dir

read_db $::env(SPARE_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set scene ss
read_spef $::env(SPARE_SPEF)
report_parasitic_annotation

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Find the spares by name and sort them into groups
set spares [lsort [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set inst
}]]
# A block without spares (release 1.3) gives only the slacks of the changes
set have_spares [llength $spares]
set groups [dict create]
foreach inst $spares {
  # Group names may hold an underscore, so the tag is matched from the end
  if {![regexp {^spare_(.+)_(tielo|[a-z0-9]+_[0-9]+)$} [$inst getName] -> group]} {
    error "spare block: cannot read the group of [$inst getName]"
  }
  dict lappend groups $group $inst
}
puts "spare block: [llength $spares] spares in [dict size $groups] groups"

# Count and area of the spares among the standard cells, and the fill of the core
set counts {spare 0 other 0}
set areas {spare 0.0 other 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set class [expr {[string match spare_* [$inst getName]] ? "spare" : "other"}]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells [expr {[dict get $counts spare] + [dict get $counts other]}]
set cell_area [expr {[dict get $areas spare] + [dict get $areas other]}]
set summary [open $out_dir/spare_block.tsv w]
puts $summary "item\tvalue"
puts $summary "spare_cells\t[dict get $counts spare]"
puts $summary "standard_cells\t$cells"
puts $summary "spare_cell_share_percent\t[format %.3f [expr {100.0 * [dict get $counts spare] / $cells}]]"
puts $summary "spare_area_um2\t[format %.2f [dict get $areas spare]]"
puts $summary "standard_cell_area_um2\t[format %.2f $cell_area]"
puts $summary "spare_area_share_percent\t[format %.3f [expr {100.0 * [dict get $areas spare] / $cell_area}]]"
puts $summary "macro_area_um2\t[format %.2f [dict get $areas macro]]"
puts $summary "core_area_um2\t[format %.2f $core_area]"
puts $summary "spare_fill_percent\t[format %.3f [expr {100.0 * [dict get $areas spare] / $core_area}]]"
puts $summary "fill_percent\t[format %.3f [expr {100.0 * ($cell_area + [dict get $areas macro]) / $core_area}]]"
puts "spare block: [dict get $counts spare] spares of $cells standard cells,\
  [format %.2f [dict get $areas spare]] of [format %.2f $cell_area] um2, core $core_area um2"

# Place, width and tie net of each group
set centres [dict create]
set tie_report [open $out_dir/spare_groups.tsv w]
puts $tie_report "group\tcells\tx_um\ty_um\twidth_um\ttie_loads\ttie_span_um\ttie_wire_um\tflops"
foreach group [dict keys $groups] {
  set x0 ""
  set x1 ""
  set y ""
  set flops 0
  set logic 0
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr flops }
    if {[string match AND2x2* $master]} { incr logic }
  }
  set kind [expr {$logic ? "logic" : "chain"}]
  dict set centres $group [list [expr {($x0 + $x1) / 2}] $y $kind $flops]

  set tie_net [$block findNet spare_${group}_tie]
  if {$tie_net eq "NULL"} { error "spare block: group $group has no tie net" }
  set loads 0
  set tx0 ""
  set tx1 ""
  set ty0 ""
  set ty1 ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    lassign [$iterm getAvgXY] found px py
    if {!$found} { error "spare block: no place for a pin of [$tie_net getName]" }
    foreach {low high value} [list tx0 tx1 $px ty0 ty1 $py] {
      if {[set $low] eq "" || $value < [set $low]} { set $low $value }
      if {[set $high] eq "" || $value > [set $high]} { set $high $value }
    }
  }
  set wire [$tie_net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
  puts $tie_report [join [list $group [llength [dict get $groups $group]] [format %.3f [um [expr {($x0 + $x1) / 2}]]] \
    [format %.3f [um $y]] [format %.3f [um [expr {$x1 - $x0}]]] $loads \
    [format %.3f [um [expr {$tx1 - $tx0 + $ty1 - $ty0}]]] [format %.3f $length] $flops] \t]
}
close $tie_report
puts "spare block: wrote $out_dir/spare_groups.tsv"

# Nearest group of a kind, by Manhattan distance from a point to the group's centre
proc nearest {x y {need logic} {flops 0}} {
  if {!$::have_spares} { return [list - 0.0] }
  set best ""
  dict for {group centre} $::centres {
    lassign $centre gx gy kind count
    if {$kind ne $need || $count < $flops} continue
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
  }
  if {$best eq ""} { error "spare block: no group of kind $need" }
  return [list [lindex $best 0] [um [lindex $best 1]]]
}

# Group of a kind that adds the least wire to a net from one point to another, when a spare
# of it goes between them, and that wire
proc detour {x0 y0 x1 y1 {need logic} {flops 0}} {
  if {!$::have_spares} { return [list - 0.0] }
  set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best ""
  dict for {group centre} $::centres {
    lassign $centre gx gy kind count
    if {$kind ne $need || $count < $flops} continue
    set added [expr {abs($gx - $x0) + abs($gy - $y0) + abs($x1 - $gx) + abs($y1 - $gy) - $direct}]
    if {$best eq "" || $added < [lindex $best 1]} { set best [list $group $added] }
  }
  if {$best eq ""} { error "spare block: no group of kind $need" }
  return [list [lindex $best 0] [um [lindex $best 1]]]
}

# Distance from a point to a group's centre
proc distance_to {group x y} {
  if {$group eq "-"} { return 0.0 }
  lassign [dict get $::centres $group] gx gy
  return [um [expr {abs($x - $gx) + abs($y - $gy)}]]
}

# Areas that the pattern covers, in database units
set cover {}
set channel [open $root/$spare_pattern]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "cover"} continue
  if {[llength $fields] != 5} { error "spare block: cannot read \"$line\" in $spare_pattern" }
  lappend cover [lmap value [lrange $fields 1 end] { expr {round($value * $dbu)} }]
}
close $channel
if {$have_spares && ![llength $cover]} { error "spare block: $spare_pattern covers no area" }

# Percentiles and farthest cell of a set of distances
proc distance_summary {key entries} {
  if {![llength $entries]} { error "spare block: no cell for $key" }
  set entries [lsort -real -index 4 $entries]
  set total [llength $entries]
  foreach share {50 90 99 100} {
    set index [expr {min($total - 1, int(ceil($share / 100.0 * $total)) - 1)}]
    puts $::summary "${key}_p${share}_um\t[format %.2f [lindex $entries $index 4]]"
  }
  lassign [lindex $entries end] name x y group distance
  puts $::summary "${key}_cells\t$total"
  puts $::summary "${key}_farthest\t$name at [format %.2f [um $x]] [format %.2f [um $y]] um,\
    [format %.2f $distance] um from $group"
  puts "spare block: $key, $total cells, farthest $name [format %.2f $distance] um from group $group"
}

# Distance from every logic cell to the nearest logic group, over the block and inside the
# covered areas
if {$have_spares} {
  set everywhere {}
  set covered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set entry [list [$inst getName] $x $y {*}[nearest $x $y]]
    lappend everywhere $entry
    foreach area $cover {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend covered $entry
        break
      }
    }
  }
  distance_summary cell_distance $everywhere
  distance_summary covered_distance $covered
}

# Slack and added wire of each register that a change joins. The term joins the net from
# the last logic gate ahead of the register, found back from D through hold cells and
# buffers, which repair may have put between them. The spare goes on the register's own
# branch of that net, so the register's slack counts.
proc join_pin {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { return $pin }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_sequential]} { return $pin }
    if {![string match {HB*} [get_property $cell ref_name]] && ![string match {BUF*} [get_property $cell ref_name]]} {
      return $driver
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} { return $driver }
  }
}
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "spare block: no place for [get_full_name $pin]" }
  return [list $x $y]
}
set changes {
  2 {u_config.enable* u_config.instance_number*} logic 1
  3 {g_lane*.u_lane.u_ctrl.*} logic 0
  4 {u_llr_in.frame_error*} logic 0
}
set endpoints [open $out_dir/spare_endpoints.tsv w]
puts $endpoints "change\tregister\tjoin\tslack_ps\tjoin_slack_ps\tx_um\ty_um\tgroup\tdistance_um\tdetour_um"
foreach {change patterns need flops} $changes {
  set worst ""
  set far ""
  set count 0
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      if {![get_property $cell is_sequential]} continue
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      set join_at [join_pin $pin]
      lassign [pin_place $join_at] x0 y0
      lassign [pin_place $pin] x1 y1
      lassign [detour $x0 $y0 $x1 $y1 $need $flops] group added
      set distance [distance_to $group $x0 $y0]
      puts $endpoints [join [list $change [get_full_name $cell] [get_full_name $join_at] [format %.1f $slack] \
        [format %.1f [get_property $join_at slack_max]] [format %.2f [um $x0]] [format %.2f [um $y0]] $group \
        [format %.2f $distance] [format %.2f $added]] \t]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$far eq "" || $added > [lindex $far 0]} { set far [list $added [get_full_name $cell] $group $slack] }
      incr count
    }
  }
  if {!$count} { error "spare block: change $change matches no register ($patterns)" }
  puts $summary "change_${change}_registers\t$count"
  puts $summary "change_${change}_worst_slack_ps\t[format %.1f $worst]"
  puts $summary "change_${change}_longest_detour\t[format %.2f [lindex $far 0]] um, [lindex $far 1] by [lindex $far 2], slack [format %.1f [lindex $far 3]] ps"
  puts "spare block: change $change, $count registers, worst slack [format %.1f $worst] ps,\
    longest detour [format %.2f [lindex $far 0]] um ([lindex $far 1])"
}

# Read branches of the first free bits of CTRL (1) and STATUS (4). A new register bit's term
# joins the read mux where the ERRCNT and FRAMECNT reads of the bit join it, so every gate
# input on the worst path from those registers is listed with the worst slack through it
# and the wire that a spare adds on the net into it.
set branches [open $out_dir/spare_read_branches.tsv w]
puts $branches "bit\tstage\tpin\tcell\tslack_ps\tx_um\ty_um\tgroup\tdistance_um\tdetour_um"
foreach bit {1 4} {
  set path [find_timing_paths -scenes $scene -path_delay max \
    -from [get_pins "u_config.error_count\[$bit\]*/CLK u_config.frame_count\[$bit\]*/CLK"] \
    -to [get_pins "u_config.response_data\[$bit\]*/D"]]
  if {![llength $path]} { error "spare block: no read path into response_data\[$bit\]" }
  set stage 0
  set from ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lassign [pin_place $pin] x y
    if {[get_property $pin direction] ne "input"} {
      set from [list $x $y]
      continue
    }
    if {$from eq ""} { error "spare block: the read path into response_data\[$bit\] starts at an input" }
    incr stage
    set cell [get_cells -of_objects $pin]
    lassign [detour {*}$from $x $y] group added
    set distance [distance_to $group $x $y]
    puts $branches [join [list $bit $stage [get_full_name $pin] [get_property $cell ref_name] \
      [format %.1f [get_property $pin slack_max]] [format %.2f [um $x]] [format %.2f [um $y]] $group \
      [format %.2f $distance] [format %.2f $added]] \t]
  }
}
close $branches
puts "spare block: wrote $out_dir/spare_read_branches.tsv"

# Change 5: paths from the chain's valid input, and the west pin's distance to the chain group
set port [$block findBTerm res_in_valid]
set box [$port getBBox]
lassign [nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] chain] group distance
set ends [find_timing_paths -scenes $scene -from [get_ports res_in_valid] -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1]
if {![llength $ends]} { error "spare block: no path from res_in_valid" }
set worst [get_property [lindex $ends 0] slack]
foreach end $ends {
  puts $endpoints [join [list 5 [get_full_name [get_property $end endpoint]] res_in_valid \
    [format %.1f [get_property $end slack]] [format %.1f [get_property $end slack]] [format %.2f [um [$box xMin]]] \
    [format %.2f [um [$box yMin]]] $group [format %.2f $distance] [format %.2f [expr {2 * $distance}]]] \t]
}
close $endpoints
puts $summary "change_5_endpoints\t[llength $ends]"
puts $summary "change_5_worst_slack_ps\t[format %.1f $worst]"
puts $summary "change_5_farthest\t[format %.2f $distance] um, res_in_valid to $group"
puts "spare block: change 5, [llength $ends] endpoints from res_in_valid, worst slack [format %.1f $worst] ps"

# Change 5 on the placement estimate: chain spares put between the valid port and its first
# cell, or in place of that cell, and the worst slack from the port compared with the block
# as it is. Each trial is undone before the next.
if {$have_spares} {
  proc port_slack {} {
    estimate_parasitics -placement
    set path [find_timing_paths -scenes $::scene -from [get_ports res_in_valid] -path_delay max]
    return [get_property $path slack]
  }
  set port_net [$port getNet]
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} { error "spare block: res_in_valid drives [llength $port_loads] pins, not one" }
  set first [[lindex $port_loads 0] getInst]
  set first_input [lindex $port_loads 0]
  set first_output ""
  foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal]} { set first_output $iterm }
  }
  set first_master [[$first getMaster] getName]
  set inverting [string match INV* $first_master]
  set base [port_slack]
  puts "spare block: change 5, first cell [$first getName] ($first_master), [format %.1f $base] ps on the estimate"

  # A trial names the spares in signal order, each entered by its pin A, and whether they go
  # ahead of the first cell or take its place. A spare whose other inputs stay tied low
  # would give a constant output (AND, NAND), so those inputs go to an open net.
  set trials [list \
    [list insert {or2_0}] [list insert {and2_0}] [list insert {nor2_0 inv_0}] [list insert {nand2_0 inv_0}] \
    [list replace [expr {$inverting ? {nor2_0} : {or2_0}}]] [list replace [expr {$inverting ? {nand2_0} : {and2_0}}]]]
  set trial_report [open $out_dir/spare_chain_trial.tsv w]
  puts $trial_report "trial\tspares\tslack_ps\tadded_ps"
  puts $trial_report "none\t-\t[format %.1f $base]\t0.0"
  set open_net [odb::dbNet_create $block spare_trial_open]
  foreach trial $trials {
    lassign $trial mode tags
    set undo {}
    set chain {}
    foreach tag $tags {
      set inst [$block findInst spare_ch0_$tag]
      if {$inst eq "NULL"} { error "spare block: no chain spare spare_ch0_$tag" }
      $inst setDoNotTouch 0
      lappend chain $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
        lappend undo [list $iterm $net]
        $iterm disconnect
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "A" && [string match {*AND*} [[$inst getMaster] getName]]} { $iterm connect $open_net }
        if {$pin ne "A" && ![string match {*AND*} [[$inst getMaster] getName]]} { $iterm connect $net }
      }
    }
    # Wire the chain from the port net
    set source $port_net
    set made {}
    foreach inst $chain {
      [$inst findITerm A] connect $source
      set source [odb::dbNet_create $block spare_trial_[llength $made]]
      lappend made $source
      [$inst findITerm Y] connect $source
    }
    set first_output_net [$first_output getNet]
    $first_input disconnect
    if {$mode eq "insert"} {
      $first_input connect $source
    } else {
      $first_output disconnect
      foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect; $iterm connect $first_output_net } }
    }
    set slack [port_slack]
    puts $trial_report "$mode\t[join $tags +]\t[format %.1f $slack]\t[format %.1f [expr {$base - $slack}]]"
    puts "spare block: change 5, $mode [join $tags +]: [format %.1f $slack] ps, [format %.1f [expr {$base - $slack}]] ps added"

    # Undo the trial
    foreach inst $chain {
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
      [$inst findITerm A] disconnect
    }
    foreach net $made { odb::dbNet_destroy $net }
    if {$mode eq "replace"} { $first_output connect $first_output_net }
    $first_input disconnect
    $first_input connect $port_net
    foreach entry $undo {
      lassign $entry iterm net
      $iterm disconnect
      if {$net ne "NULL"} { $iterm connect $net }
    }
  }
  close $trial_report
  set check [port_slack]
  if {abs($check - $base) > 0.05} { error "spare block: the block did not return to its own slack after the trials" }
}
close $summary
puts "spare block: wrote $out_dir/spare_block.tsv and spare_endpoints.tsv"
