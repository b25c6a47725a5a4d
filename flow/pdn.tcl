# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/1_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the supply pins on M9. The rails are doubled on M2, which the
# stacked vias from M5 land on; a direct M1 to M5 stack leaves the rails unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
  -spacing [expr {$m6_pitch / 2 - $m6_width}]

# M8 straps lie centred over every other pair of M6 straps and run across the full width,
# so that abutted copies join.
set m8_offset [expr {$m6_offset + $m6_width / 2 - $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m6_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8

# Reach the register files' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $input_macro $lane_macro]
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid. Until the stacks below join M6 to M8, pdngen reports the lower grid
# as cut off from the M9 pins; check_power_grid at the end judges the finished grid.
pdngen

# Join M8 to M6 by V6 and V7 stacks. pdngen would fill the whole overlap of the two
# parallel straps with M7, so the stacks are drawn here, each on one unreserved M7 track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half_track [expr {[$m7 getWidth] / 2}]
set cut_step [expr {round([lindex $via_cut_pitch_m6 1] * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m6} { lappend m6_boxes $box }
      if {[$box getTechLayer] eq $m8} { lappend m8_boxes $box }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach upper $m8_boxes {
    foreach lower $m6_boxes {
      set y0 [expr {max([$upper yMin], [$lower yMin])}]
      set y1 [expr {min([$upper yMax], [$lower yMax])}]
      if {$y1 - $y0 < 3 * $cut_step} continue
      set x0 [expr {max([$upper xMin], [$lower xMin])}]
      set x1 [expr {min([$upper xMax], [$lower xMax])}]
      set middle [expr {($y0 + $y1) / 2}]
      set open 0
      for {set track 0} {1} {incr track} {
        set x [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
        if {$x + $half_track > $x1} break
        if {$x - $half_track < $x0 + $dbu} continue
        if {$track % 3 == $m7_reserved_phase} continue
        if {[incr open] % $m7_stack_every != 0} continue
        odb::dbSBox_create $swire $m7 [expr {$x - $half_track}] $y0 [expr {$x + $half_track}] $y1 STRIPE
        foreach step {-1 0 1} {
          set y [expr {$middle + $step * $cut_step}]
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          odb::dbSBox_create $swire $via78 $x $y STRIPE
        }
        incr stacks
      }
    }
  }
}
puts "pdn: $stacks V6 and V7 stacks between M6 and M8"

# Join the rails on the south and north edges of the core to the next rail of their net
# by short M3 stubs. The M5 straps end one row inside the core, and where no strap is
# stretched down to an edge rail, the cells of that row would have no supply.
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set via23 [$tech findVia VIA23]
set core_bottom [[$block getCoreArea] yMin]
set core_top [[$block getCoreArea] yMax]
set row_pitch [expr {round(2 * $row_height * $dbu)}]
set stub_half [expr {[$m3 getWidth] / 2}]
set stub_reach [expr {round(0.014 * $dbu)}]
set stub_step [expr {round($edge_stub_pitch * $dbu)}]
set m3_offset [expr {round(0.009 * $dbu)}]
set m3_pitch [expr {round(0.036 * $dbu)}]
set stubs 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2} { lappend rails $box }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {$y == $core_bottom} {
      set inner [expr {$y + $row_pitch}]
    } elseif {$y == $core_top} {
      set inner [expr {$y - $row_pitch}]
    } else {
      continue
    }
    set x0 [expr {[$rail xMin] + $stub_step / 4}]
    set x1 [expr {[$rail xMax] - $stub_step / 4}]
    for {set x $x0} {$x <= $x1} {incr x $stub_step} {
      set track [expr {$m3_offset + round(double($x - $m3_offset) / $m3_pitch) * $m3_pitch}]
      set joined 0
      foreach other $rails {
        if {[$other yMin] < $inner && [$other yMax] > $inner &&
            [$other xMin] < $track - $stub_reach && [$other xMax] > $track + $stub_reach} {
          set joined 1
        }
      }
      if {!$joined} continue
      odb::dbSBox_create $swire $m3 [expr {$track - $stub_half}] [expr {min($y, $inner) - $stub_reach}] \
        [expr {$track + $stub_half}] [expr {max($y, $inner) + $stub_reach}] STRIPE
      odb::dbSBox_create $swire $via23 $track $y STRIPE
      odb::dbSBox_create $swire $via23 $track $inner STRIPE
      incr stubs
    }
  }
}
puts "pdn: $stubs M3 stubs join the edge rails"

# Clip every strap to the die. The grid builder ends the M9 straps 9 nm past the south
# and north edges, where an abutted neighbour would see a short or a spacing fault.
set die [$block getDieArea]
set clipped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      incr clipped
    }
  }
}
puts "pdn: $clipped strap ends clipped to the die"

# Keep the supply pins on M8 and M9. The grid builder also makes a pin of any strap
# that it stretches to the die edge while it joins parts of the grid.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M8 M9}} {
          incr dropped
          continue
        }
        set inside [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
        if {$inside ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr dropped
        }
        lappend kept [list $layer {*}$inside]
      }
      if {!$dropped} continue
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
      puts "pdn: $dropped $net_name pin shapes below M8 or past the die dropped or clipped"
    }
  }
}

# Check that every shape and supply pin reaches the M9 pins
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "pdn: the $net_name grid is not connected"
  }
}

write_db $layout_dir/2_pdn.odb
