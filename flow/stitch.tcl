# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/4_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk apb_clk}} {
    error "scan: the clock of [$inst getName] does not come from clk or apb_clk"
  }
  dict lappend flops $port $inst
}
foreach port {clk apb_clk} {
  if {![dict exists $flops $port]} { dict set flops $port {} }
  puts "scan: [llength [dict get $flops $port]] flops on $port"
}

# True where a flop captures from the other clock within a few gates, as a synchroniser's
# first stage does. Such a flop must not end a chain, since scan_out would then carry it.
proc captures_across {inst own_port} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL"} { set clock [$driver findITerm rclk] }
        if {$clock ne "NULL"} {
          if {[clock_port [$clock getNet]] ne $own_port} { return 1 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Order flops in a serpentine over bands of the die, so that neighbours in a chain stand close
set band_height [expr {round(10.0 * $dbu)}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Cut the clk flops into balanced chains and give apb_clk its own
set chains {}
set ordered [serpentine [dict get $flops clk] $band_height]
set count [llength $ordered]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list apb_clk [serpentine [dict get $flops apb_clk] $band_height]]

# Move a capturing flop away from the end of its chain
set reordered {}
foreach item $chains {
  lassign $item port members
  for {set tries 0} {$tries < [llength $members]} {incr tries} {
    if {![captures_across [lindex $members end] $port]} break
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  if {$tries == [llength $members]} {
    error "scan: every flop of a $port chain captures from the other clock"
  }
  lappend reordered [list $port $members]
}
set chains $reordered

# Find or make a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch QN to SI, from scan_in to scan_out. The SDFH flops store the inverse on QN,
# so every stage inverts the shifted bit.
set chain_file [open $layout_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"
set index 0
foreach item $chains {
  lassign $item port members
  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$index\t$position\t$port\t[string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Replace the tie cell on scan_out by the last flop
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    $out disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts "scan: chain $index on $port, $position flops"
  incr index
}
close $chain_file

# Collect the scan enable pins, taking out any buffers that placement put on the net
set scan_en_net [[$block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set loads {}
set pending [list $scan_en_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { lappend pending $out }
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $scan_en_net} {
    foreach iterm $loads {
      if {[$iterm getNet] eq $net} { $iterm disconnect }
    }
    odb::dbNet_destroy $net
  }
}
foreach iterm $loads {
  if {[$iterm getNet] eq "NULL"} { $iterm connect $scan_en_net }
}
puts "scan: [llength $loads] scan enable pins"

# Build a buffer tree for scan_en, clustered by place. Repair leaves it alone, since
# the net is constant under case analysis in both modes and would lose its buffers.
set buffer_master [$db findMaster $scan_en_buffer]
set tree {}
set level 0
while {[llength $loads] > $scan_en_fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set inputs {}
  for {set start 0} {$start < [llength $sorted]} {incr start $scan_en_fanout} {
    set group [lrange $sorted $start [expr {$start + $scan_en_fanout - 1}]]
    set index "${level}_[expr {$start / $scan_en_fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$index"]
    set net [odb::dbNet_create $block "scan_en_net_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_en_net
    lappend inputs [$buffer findITerm A]
    lappend tree $buffer $net
  }
  puts "scan: scan_en tree level $level, [llength $inputs] buffers"
  set loads $inputs
  incr level
}
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect

write_db $layout_dir/5_stitch.odb
