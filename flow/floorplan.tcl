# Floorplan with macros and pins

source [file join [file dirname [info script]] load.tcl]

# Read the netlist and constraints
read_verilog $synth_dir/$design.v
link_design $design
read_sdc $root/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
allow_slvt 0

# Set the outline and rows
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "floorplan: die $die_width x $die_height um, core x $core_margin_x to $core_right, y $core_margin_y to $core_top"

# Derive the column edges and strips. Two lanes have only the outer columns.
set edges [list $core_margin_x]
set column_sites [list $outer_column_sites $inner_column_sites $inner_column_sites $outer_column_sites]
if {$lane_count == 2} {
  set column_sites [list $outer_column_sites $outer_column_sites]
}
foreach sites $column_sites {
  lappend edges [expr {[lindex $edges end] + $sites * $site_width}]
}
set strip_top [expr {$core_margin_y + $input_strip_rows * $row_height}]
set control_bottom [expr {$core_top - $control_strip_rows * $row_height}]
puts "floorplan: column edges [lmap edge $edges {format %.3f $edge}], input strip up to $strip_top, control strip from $control_bottom"
if {abs([lindex $edges end] - $core_right) > 0.001} {
  error "floorplan: the columns do not fill the core"
}

# Narrow the outer columns beside the input strip, so that the strip is wider than the
# two inner columns and both it and the outer lanes stay within their density
set foot_west [expr {$core_margin_x + $outer_foot_sites * $site_width}]
set foot_east [expr {$core_right - $outer_foot_sites * $site_width}]
if {$outer_foot_sites > $outer_column_sites} {
  error "floorplan: the outer columns must be narrower beside the input strip than above it"
}
puts "floorplan: input strip from x [format %.3f $foot_west] to [format %.3f $foot_east]"

# Find the macros by master, and each lane's by its instance path
set input_macros {}
set lane_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $input_macro} {
    lappend input_macros $name
  } elseif {$master eq $lane_macro} {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      error "floorplan: $name is a $lane_macro outside any lane"
    }
    dict lappend lane_macros $lane $name
  }
}
set input_macros [lsort -dictionary $input_macros]
set lanes [lsort -integer [dict keys $lane_macros]]
puts "floorplan: [llength $input_macros] input macros, [llength $lanes] lanes"
set lane_numbers {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lane_numbers $lane
}
if {[llength $input_macros] != 3 || $lanes ne $lane_numbers} {
  error "floorplan: the floorplan is derived for three $input_macro and $lane_count lanes"
}

# Round down or up to the macro grid, on which the pins meet the M4 and M5 tracks
proc grid_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc grid_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
set macro_width [[[ord::get_db] findMaster $lane_macro] getWidth]
set macro_width [expr {$macro_width / double($dbu)}]

# Stand each input slice at the east end of its third of the strip, pins to the west,
# on the first line of the macro grid inside the core
set third [expr {($foot_east - $foot_west) / 3}]
set input_bottom [grid_up $core_margin_y $macro_grid_y]
set slice 0
foreach name $input_macros {
  set east_end [expr {$foot_west + ($slice + 1) * $third}]
  set x [grid_down [expr {$east_end - $macro_width}] $macro_grid_x]
  place_macro -macro_name $name -location [list $x $input_bottom] -orientation R0
  incr slice
}

# Stack each lane's memories from the top of the input strip, back to back with its
# neighbour, so that the pin edges face the lane's own logic. The outer lanes' feet
# beside the strip hold logic only. Each stack lists its slices from the bottom. Two
# lanes stand each lane's memories in two stacks of two, one on each side of its column
# with the pins facing in, so that the four slices reach 56 um up instead of 112 and the
# lane's logic lies between them. The inner stacks stand back to back.
if {$lane_count == 2} {
  set stacks [dict create \
    0 [list [list [grid_up $core_margin_x $macro_grid_x] MY {0 1}] \
            [list [grid_down [expr {[lindex $edges 1] - $macro_width}] $macro_grid_x] R0 {2 3}]] \
    1 [list [list [grid_up [lindex $edges 1] $macro_grid_x] MY {2 3}] \
            [list [grid_down [expr {[lindex $edges 2] - $macro_width}] $macro_grid_x] R0 {0 1}]]]
} else {
  set stacks [dict create \
    0 [list [list [grid_down [expr {[lindex $edges 1] - $macro_width}] $macro_grid_x] R0 {0 1 2 3}]] \
    1 [list [list [grid_up [lindex $edges 1] $macro_grid_x] MY {0 1 2 3}]] \
    2 [list [list [grid_down [expr {[lindex $edges 3] - $macro_width}] $macro_grid_x] R0 {0 1 2 3}]] \
    3 [list [list [grid_up [lindex $edges 3] $macro_grid_x] MY {0 1 2 3}]]]
}
foreach lane $lanes {
  set names [lsort -dictionary [dict get $lane_macros $lane]]
  foreach stack [dict get $stacks $lane] {
    lassign $stack x orient slices
    set level 0
    foreach slice $slices {
      set y [expr {$strip_top + $level * $lane_stack_pitch}]
      place_macro -macro_name [lindex $names $slice] -location [list $x $y] -orientation $orient
      incr level
    }
  }
}

# Fix the macros and keep other cells off them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set left [expr {round($core_margin_x * $dbu)}]
  set right [expr {round($core_right * $dbu)}]
  set top [expr {round($die_height * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, $left)}] [expr {max([$box yMin] - $halo, 0)}] \
    [expr {min([$box xMax] + $halo, $right)}] [expr {min([$box yMax] + $halo, $top)}]

  # Keep a strip along the pin edge free in global placement, so that hold buffers
  # find room there later.
  set room [expr {round(($macro_halo + $hold_room) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set soft [odb::dbBlockage_create $block [expr {max([$box xMin] - $room, $left)}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set soft [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {min([$box xMax] + $room, $right)}] [$box yMax]]
  }
  $soft setSoft

  # Keep signal wires on M5 off the column above the pins. Wires that cross the macro there
  # take the tracks that the pins' vias need, and the router then leaves shorts at the pins.
  set keepout [expr {round($pin_column_keepout * $dbu)}]
  set pin_edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {$pin_edge - $keepout}] [$box yMin] \
    [expr {$pin_edge + $keepout}] [$box yMax]
  puts "floorplan: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}

# Hold each unit inside its band for global placement: the loader in the input strip,
# each lane in its column and the result, configuration and bus units in the control
# strip. The placer fences other cells out of every region, so a room at the middle of
# the north edge, by the reset pins, stays free for the top level's own cells.
set right_edge [lindex $edges end]
set room_x0 [expr {$die_width / 2 - [lindex $top_cell_room 0] / 2}]
set room_x1 [expr {$die_width / 2 + [lindex $top_cell_room 0] / 2}]
set room_y0 [expr {$die_height - [lindex $top_cell_room 1]}]
if {$lane_count == 2} {
  set regions [list \
    input [list [list $foot_west 0 $foot_east $strip_top]] {u_llr_in.} \
    lane0 [list [list [lindex $edges 0] 0 $foot_west $strip_top] \
                [list [lindex $edges 0] $strip_top [lindex $edges 1] $control_bottom]] {g_lane[0].} \
    lane1 [list [list $foot_east 0 [lindex $edges 2] $strip_top] \
                [list [lindex $edges 1] $strip_top [lindex $edges 2] $control_bottom]] {g_lane[1].}]
} else {
  set regions [list \
    input [list [list $foot_west 0 $foot_east $strip_top]] {u_llr_in.} \
    lane0 [list [list [lindex $edges 0] 0 $foot_west $strip_top] \
                [list [lindex $edges 0] $strip_top [lindex $edges 1] $control_bottom]] {g_lane[0].} \
    lane1 [list [list [lindex $edges 1] $strip_top [lindex $edges 2] $control_bottom]] {g_lane[1].} \
    lane2 [list [list [lindex $edges 2] $strip_top [lindex $edges 3] $control_bottom]] {g_lane[2].} \
    lane3 [list [list $foot_east 0 [lindex $edges 4] $strip_top] \
                [list [lindex $edges 3] $strip_top [lindex $edges 4] $control_bottom]] {g_lane[3].}]
}
lappend regions control [list [list [lindex $edges 0] $control_bottom $room_x0 $die_height] \
                              [list $room_x0 $control_bottom $room_x1 $room_y0] \
                              [list $room_x1 $control_bottom $right_edge $die_height]] {u_config. u_result. u_apb.}
set members [dict create]
foreach {band boxes prefixes} $regions {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  dict set members $band [list [odb::dbGroup_create $region $band] $prefixes]
}
set grouped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict for {band member} $members {
    lassign $member group prefixes
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        $group addInst $inst
        incr grouped
        break
      }
    }
  }
}
puts "floorplan: $grouped cells held in their bands"

# Snap a coordinate to the nearest track of a layer
set track_offset {M4 0.012 M5 0.012 M6 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064}
proc on_track {value layer} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Place the result chain pins west and east at the same offsets and layers,
# alternating M4 and M6 over the control strip
set chain_in [list res_in_valid]
for {set bit 0} {$bit < 15} {incr bit} {
  lappend chain_in "res_in_tag\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend chain_in "res_in_data\[$bit\]"
}
set step [expr {$chain_pin_pitch / 2}]
set chain_start [expr {($control_bottom + $die_height) / 2 - ([llength $chain_in] - 1) * $step / 2}]
set index 0
foreach west $chain_in {
  set east [string map {res_in_ res_out_} $west]
  set layer [lindex $chain_layers [expr {$index % 2}]]
  set y [on_track [expr {$chain_start + $index * $step}] $layer]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}
puts "floorplan: $index chain pins a side from y [format %.3f $chain_start]"

# Place the LLR stream over the input strip, west to east
set south [list llr_valid llr_last llr_ready]
for {set bit 0} {$bit < 192} {incr bit} {
  lappend south "llr_data\[$bit\]"
}
set middle [expr {($foot_west + $foot_east) / 2}]
set x [on_track [expr {$middle - ([llength $south] - 1) * $llr_pin_pitch / 2}] $edge_pin_layer]
foreach name $south {
  place_pin -pin_name $name -layer $edge_pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $llr_pin_pitch}]
}

# Put clk on the track nearest the middle of the north edge, rst_n beside it,
# the APB pins to the west and the status and scan pins to the east
set west_pins [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend west_pins "apb_paddr\[$bit\]"
}
foreach bus {apb_pwdata apb_prdata} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
set east_pins [list rst_n stat_busy stat_done stat_err scan_en]
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clock_x [on_track [expr {$die_width / 2}] $edge_pin_layer]
place_pin -pin_name clk -layer $edge_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary
set offset 1
foreach name $west_pins {
  set x [expr {$clock_x - $offset * $north_pin_pitch}]
  place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $die_height] -force_to_die_boundary
  incr offset
}
set offset 1
foreach name $east_pins {
  set x [expr {$clock_x + $offset * $north_pin_pitch}]
  place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $die_height] -force_to_die_boundary
  incr offset
}

# Every port must now have its pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# Block every third M7 track over the whole die for the buses above the array
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set track_count [expr {int(($die_width - $m7_offset) / $m7_pitch) + 1}]
set reserved 0
for {set track 0} {$track < $track_count} {incr track} {
  if {$track % 3 != $m7_reserved_phase} continue
  set x [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved of $track_count M7 tracks reserved"

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $layout_dir/1_floorplan.odb
