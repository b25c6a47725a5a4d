# Spare cells: the groups of the part's spare pattern (flow/spares.txt for four lanes), placed
# after the macros and the scan swap and before global placement, fixed, clear of the macros' keep-outs and the taps, with every
# input tied low by the group's own tie cell. A spare flip-flop takes the free decoder
# clock and scan_en here, and the stitching puts it into a chain like any other flop.

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/3_scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_dbu [expr {round($site_width * $dbu)}]

# Read the pattern. Its spacing and covered areas are for the pattern's check.
set kinds [dict create]
set groups {}
set tie_master ""
set reach ""
set channel [open $root/$spare_pattern]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    kind {
      if {[llength $fields] != 5} { error "spares: $spare_pattern:$number: cannot read \"$line\"" }
      lassign $fields - kind master count tag
      dict lappend kinds $kind [list $master $count $tag]
    }
    tie {
      if {[llength $fields] != 3} { error "spares: $spare_pattern:$number: cannot read \"$line\"" }
      lassign $fields - tie_master tie_tag
    }
    spacing - cover { }
    reach {
      if {[llength $fields] != 2} { error "spares: $spare_pattern:$number: cannot read \"$line\"" }
      set reach [lindex $fields 1]
    }
    group {
      if {[llength $fields] < 5} { error "spares: $spare_pattern:$number: cannot read \"$line\"" }
      lappend groups [lrange $fields 1 end]
    }
    default { error "spares: $spare_pattern:$number: cannot read \"$line\"" }
  }
}
close $channel
if {$tie_master eq "" || $reach eq "" || ![llength $groups]} {
  error "spares: $spare_pattern gives no tie cell, reach or group"
}

# A coordinate is a number of um, or a port whose pin gives it
proc coordinate {value axis} {
  if {[string is double -strict $value]} { return [expr {round($value * $::dbu)}] }
  set bterm [$::block findBTerm $value]
  if {$bterm eq "NULL"} { error "spares: no port $value" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Occupied spans of each row: fixed cells (macros, taps) and the macros' hard keep-outs.
# Soft blockages are not for cells that the placer never moves, so they count too.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
}
proc taken_spans {ylo yhi} {
  set spans {}
  foreach entry $::taken {
    lassign $entry x0 y0 x1 y1
    if {$y1 <= $ylo || $y0 >= $yhi} continue
    lappend spans [list $x0 $x1]
  }
  return $spans
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc span_free {x0 x1 spans} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} { return 0 }
  }
  return 1
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
if {$scan_en_net eq "NULL" || $clock_net eq "NULL"} { error "spares: no scan_en or clk net" }

set placed 0
set flops 0
set report [open $report_dir/spares.tsv w]
puts $report "group\tinstance\tmaster\tx\ty"
foreach group $groups {
  lassign $group name gx gy
  set group_kinds [lrange $group 3 end]
  set x [coordinate $gx x]
  set y [coordinate $gy y]

  # The group's cells, tie cell first
  set cells [list [list $tie_master "spare_${name}_$tie_tag"]]
  foreach kind $group_kinds {
    if {![dict exists $kinds $kind]} { error "spares: group $name names no kind $kind" }
    foreach entry [dict get $kinds $kind] {
      lassign $entry master count tag
      for {set i 0} {$i < $count} {incr i} {
        lappend cells [list $master "spare_${name}_$tag$i"]
      }
    }
  }
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 0]]
    if {$master eq "NULL"} { error "spares: no master [lindex $cell 0]" }
    incr width [$master getWidth]
  }

  # The free span nearest the place over every row segment, a row being cut by the macros
  set order [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
  set found ""
  foreach candidate $order {
    lassign $candidate distance ry rx0 rx1 orient row
    if {$found ne "" && $distance >= [lindex $found 3]} break
    set height [[$row getSite] getHeight]
    set spans [taken_spans $ry [expr {$ry + $height}]]
    set start [expr {$x - $width / 2}]
    set start [expr {$rx0 + (($start - $rx0) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 400} {incr step} {
      set hit ""
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site_dbu}]
        if {$x0 < $rx0 || $x0 + $width > $rx1} continue
        if {[span_free $x0 [expr {$x0 + $width}] $spans]} {
          set hit $x0
          break
        }
      }
      if {$hit ne ""} {
        set cost [expr {abs($hit + $width / 2 - $x) + $distance}]
        if {$found eq "" || $cost < [lindex $found 3]} {
          set found [list $hit $ry $orient $cost]
        }
        break
      }
    }
  }
  if {$found eq ""} { error "spares: no free row span for group $name" }
  lassign $found x0 ry orient
  set shift [expr {(abs($x0 + $width / 2 - $x) + abs($ry - $y)) / double($dbu)}]
  if {$shift > $reach} {
    error "spares: group $name stands [format %.2f $shift] um from its place, over the reach of $reach um"
  }

  # Make the cells, tie their inputs, and fix them
  set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
  set spare_insts {}
  foreach cell $cells {
    lassign $cell master_name instance
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $instance]
    $inst setOrient $orient
    $inst setLocation $x0 $ry
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr x0 [$master getWidth]
    incr placed
    puts $report "$name\t$instance\t$master_name\t[format %.3f [expr {[lindex [$inst getLocation] 0] / double($dbu)}]]\t[format %.3f [expr {$ry / double($dbu)}]]"
    if {$master_name eq $tie_master} {
      [$inst findITerm L] connect $tie_net
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT"} continue
      switch -- $pin {
        CLK { [$inst findITerm $pin] connect $clock_net; incr flops }
        SE { [$inst findITerm $pin] connect $scan_en_net }
        SI { }
        default { [$inst findITerm $pin] connect $tie_net }
      }
    }
  }
  # Repair and sizing leave spares and their ties alone; the flip-flops stay free for the
  # tree builder, which stops at a flip-flop that it may not touch
  foreach inst $spare_insts {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
}
close $report
global_connect
puts "spares: $placed cells in [llength $groups] groups, $flops flip-flops on clk, in $report_dir/spares.tsv"

write_db $layout_dir/3_spares.odb
write_def $layout_dir/3_spares.def
