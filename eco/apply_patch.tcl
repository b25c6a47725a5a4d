# ECO netlist edit

# Sourced by eco/eco_route.tcl on the routed release 1.0 database. Reads the patch table of
# eco/netlist_diff.py, adds its cells and nets, reconnects the changed register pins, makes
# the new registers scan flops on existing clock and scan enable leaves, stitches them into
# the chains and gives every new cell a first place beside the cells that it joins.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Database names keep the DEF's escapes of bus brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the database" }
  return $inst
}

# Connect to a net that layout marked dont_touch (clock and scan enable leaves), and mark
# it again
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Read the patch
set cells {}
set pins {}
set reconnects {}
set table [open $::env(ECO_PATCH)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cell { lappend cells [lrange $words 1 end] }
    pin { lappend pins [lrange $words 1 end] }
    reconnect { lappend reconnects [lrange $words 1 end] }
    default { error "eco: unread patch line: $line" }
  }
}
close $table
puts "eco: [llength $cells] cells, [llength $pins] pin connections and [llength $reconnects] reconnections in the patch"

# Create the cells. Registers become scan flops; gates take a name of their own, since
# the new netlist's gate names can be taken in the database by other gates.
set new_insts [dict create]
set new_flops {}
foreach cell $cells {
  lassign $cell name type kind
  if {$kind eq "register"} {
    set master [$db findMaster $scan_flop]
    set inst_name [db_name $name]
  } else {
    set master [$db findMaster $type]
    regsub {^(.*\.)?_?([^.]*?)_?$} $name {\1eco_\2} inst_name
    set inst_name [db_name $inst_name]
  }
  if {$master eq "NULL"} { error "eco: no cell $type" }
  if {[$block findInst $inst_name] ne "NULL"} { error "eco: $inst_name is already in the database" }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $name $inst
  if {$kind eq "register"} { lappend new_flops $inst }
}

# A new net for each net of the new netlist that a new cell drives
set new_nets [dict create]
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    regsub {^(.*\.)?_?([^.]*?)_?$} $name {\1eco_net_\2} net_name
    dict set new_nets $name [odb::dbNet_create $block [db_name $net_name]]
  }
  return [dict get $new_nets $name]
}

# An existing signal: the net on a start cell's pin, or a port's net behind its buffer
proc existing_net {kind args} {
  global block
  if {$kind eq "net"} {
    return [new_net [lindex $args 0]]
  }
  if {$kind eq "port"} {
    set net [[$block findBTerm [lindex $args 0]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  lassign $args name pin
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin has no net in the database" }
  return [$iterm getNet]
}

# Connect the new cells. A register's clock is chosen below.
foreach entry $pins {
  set name [lindex $entry 0]
  set pin [lindex $entry 1]
  set inst [dict get $new_insts $name]
  if {[$inst getMaster] eq [$db findMaster $scan_flop] && $pin eq "CLK"} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  connect_held $iterm [existing_net {*}[lrange $entry 2 end]]
}

# Reconnect the changed register pins
foreach entry $reconnects {
  set iterm [[find_inst $block [lindex $entry 0]] findITerm [lindex $entry 1]]
  $iterm disconnect
  connect_held $iterm [existing_net {*}[lrange $entry 2 end]]
}

# Place every new cell halfway between its drivers and its loads: each input counts at
# its driver, and the output at the mean of its loads with the weight of all inputs, so
# that neither side of a new gate gets the whole wire. Rounds let cells joined only to
# new cells follow their neighbours.
set unit_box [list 1e12 1e12 -1e12 -1e12]
foreach inst [$block getInsts] {
  if {![string match u_config.* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  lset unit_box 0 [expr {min([lindex $unit_box 0], $x)}]
  lset unit_box 1 [expr {min([lindex $unit_box 1], $y)}]
  lset unit_box 2 [expr {max([lindex $unit_box 2], $x)}]
  lset unit_box 3 [expr {max([lindex $unit_box 3], $y)}]
}
set placed [dict create]

proc known_location {inst} {
  global placed
  if {[$inst getPlacementStatus] eq "NONE" && ![dict exists $placed $inst]} { return {} }
  return [$inst getLocation]
}

for {set round 0} {$round < 8} {incr round} {
  dict for {name inst} $new_insts {
    set points {}
    set load_points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          set location [known_location [$other getInst]]
          if {[llength $location]} { lappend load_points $location }
        }
      } else {
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set location [known_location [$other getInst]]
          if {[llength $location]} { lappend points $location }
        }
      }
    }
    if {[llength $load_points]} {
      set x [tcl::mathop::+ {*}[lmap point $load_points { lindex $point 0 }]]
      set y [tcl::mathop::+ {*}[lmap point $load_points { lindex $point 1 }]]
      set centre [list [expr {$x / double([llength $load_points])}] [expr {$y / double([llength $load_points])}]]
      set weight [expr {max(1, [llength $points])}]
      for {set i 0} {$i < $weight} {incr i} { lappend points $centre }
    }
    if {[llength $points]} {
      set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
      set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
      $inst setLocation [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
      dict set placed $inst 1
    }
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $placed $inst]} {
    lassign $unit_box x0 y0 x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  $inst setPlacementStatus PLACED
}

# Clock each new flop from the leaf net of the nearest flop on the ungated clk tree, with
# at most a few new sinks a leaf, so that no leaf's slew or delay moves much
proc ungated_clk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  if {![info exists leaf_ok($net)]} { set leaf_ok($net) [ungated_clk $net] }
  if {$leaf_ok($net)} { lappend leaf_flops $inst }
}
set max_new_sinks 4
foreach flop $new_flops {
  set best ""
  foreach candidate $leaf_flops {
    set net [[$candidate findITerm CLK] getNet]
    if {[info exists added_sinks($net)] && $added_sinks($net) >= $max_new_sinks} continue
    set d [distance $flop $candidate]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  set net [[$best findITerm CLK] getNet]
  incr added_sinks($net)
  connect_held [$flop findITerm CLK] $net
  connect_held [$flop findITerm SE] [[$best findITerm SE] getNet]
  puts "eco: [$flop getName] clocked by [$net getName] beside [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Stitch each new flop into the clk chain where it adds the least wire: between the two
# chain neighbours whose detour through it is shortest
set chain_table [open $::env(ECO_CHAINS_IN)]
gets $chain_table header
set chains [dict create]
while {[gets $chain_table line] >= 0} {
  lassign [split $line "\t"] chain position clock name
  dict lappend chains $chain [list $clock [find_inst $block $name]]
}
close $chain_table
foreach flop $new_flops {
  set best ""
  dict for {chain members} $chains {
    if {[lindex $members 0 0] ne "clk"} continue
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
      set a [lindex $members $i 1]
      set b [lindex $members [expr {$i + 1}] 1]
      set cost [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $i]
        set best_cost $cost
      }
    }
  }
  lassign $best chain i
  set members [dict get $chains $chain]
  set next [lindex $members [expr {$i + 1}] 1]
  set si [$next findITerm SI]
  connect_held [$flop findITerm SI] [$si getNet]
  $si disconnect
  connect_held $si [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $members [expr {$i + 1}] [list clk $flop]]
  puts "eco: [$flop getName] stitched into chain $chain after [[lindex $members $i 1] getName]"
}
set chain_table [open $::env(ECO_CHAINS_OUT) w]
puts $chain_table "chain\tposition\tclock\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member clock inst
    puts $chain_table "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $chain_table

# Supply pins of the new cells
global_connect

# List the new cells by their database names
set new_cells [dict create]
set listing [open $layout_dir/eco_cells.tsv w]
puts $listing "cell\tmaster"
dict for {name inst} $new_insts {
  dict set new_cells [$inst getName] 1
  puts $listing "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}
close $listing
puts "eco: [dict size $new_insts] cells and [dict size $new_nets] nets added, [llength $new_flops] flops stitched"
