# Worst path of every endpoint

set corner $::env(PATHS_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set_thread_count 4

# Read the routed block and both modes
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
puts "path classes: reading the constraints of grade $scd_grade, $clk_period ps"
source $root/flow/modes.tcl

# The shift scene that modes.tcl defines first takes the place of the default scene, so with
# one corner the functional mode has no scene until it is given one here.
set scene func_$corner
define_scene $scene -mode func -liberty [dict get $corner_libraries $corner]

# Read the extracted wires
read_spef $::env(PATHS_SPEF)
report_parasitic_annotation

# Setup at the slow corner, hold at the fast one
set check [dict get {ss max ff min tt max} $corner]
set clock_arrival [dict get {max arrival_max_rise min arrival_min_rise} $check]
set ends [find_timing_paths -scenes $scene -path_delay $check -group_path_count 100000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "path classes: $corner, [llength $ends] path ends ($check)"

# Cell names and pin positions, read once for each
set masters [dict create]
proc master_of {pin} {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  if {![dict exists $::masters $name]} {
    dict set ::masters $name [get_property $instance ref_name]
  }
  return [dict get $::masters $name]
}
proc position_of {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}
set dbu [[ord::get_db_block] getDefUnits]

# Split each path's data delay into cell, wire and register-file time, and list its SLVT
# cells. The launching arc (clock to output) counts as a cell or as the register file's
# access time. A path delay bound here ignores clock latency, so its launch counts from zero.
set worst [dict create]
foreach end $ends {
  set points [get_property $end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set end_pin [get_property $end endpoint]
  set start_arrival [get_property $first arrival]
  set cell 0.0
  set wire 0.0
  set regfile 0.0
  set largest_delay 0.0
  set largest_cell -
  set stages 0
  set slvt_instances {}
  if {[get_property $start_pin is_port]} {
    set start_cell port
    set launch -
  } else {
    set start_cell [master_of $start_pin]
    # The path's pins run from the endpoint back to the clock source
    set clock_pin [lindex [[$end path] pins] [llength $points]]
    if {[$end is_path_delay] || $clock_pin eq ""} {
      set launch 0.0
    } else {
      set launch [get_property $clock_pin $clock_arrival]
    }
    set delay [expr {$start_arrival - $launch}]
    if {[string match fakeregfile* $start_cell]} {
      set regfile [expr {$regfile + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
    set largest_delay $delay
    set largest_cell $start_cell
    incr stages
    if {[string match $::slvt_cells $start_cell]} {
      lappend slvt_instances [get_full_name [get_property $start_pin instance]]
    }
  }
  set previous $start_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $delay}]
      continue
    }
    set master [master_of $pin]
    if {[string match fakeregfile* $master]} {
      set regfile [expr {$regfile + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
    incr stages
    if {[string match $::slvt_cells $master]} {
      lappend slvt_instances [get_full_name [get_property $pin instance]]
    }
    if {$delay > $largest_delay} {
      set largest_delay $delay
      set largest_cell $master
    }
  }
  set end_cell [expr {[get_property $end_pin is_port] ? "port" : [master_of $end_pin]}]
  lassign [position_of $start_pin] x0 y0
  lassign [position_of $end_pin] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set clock [get_property $end endpoint_clock]
  set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
  set slack [get_property $end slack]
  set endpoint [get_full_name $end_pin]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
  dict set worst $endpoint [list $slack [join [list [get_full_name $start_pin] $endpoint $start_cell $end_cell \
    [$end path_group_name] $clock [format %.2f $slack] [format %.2f [get_property $end arrival]] \
    [format %.2f [get_property $end required]] \
    [expr {$launch eq "-" ? "-" : [format %.2f $launch]}] [format %.2f $capture] \
    [format %.2f $start_arrival] [format %.2f $cell] [format %.2f $wire] [format %.2f $regfile] \
    $stages $largest_cell [format %.2f $largest_delay] [format %.1f $distance] [llength $slvt_instances] \
    [expr {[llength $slvt_instances] ? [join $slvt_instances ,] : "-"}]] \t]]
}

# Write one row an endpoint
set table [open $::env(PATHS_OUT) w]
puts $table "# grade $scd_grade, clk period $clk_period ps, corner $corner, check $check, scene $scene"
puts $table [join {startpoint endpoint start_cell end_cell group clock slack arrival required launch capture
  start_arrival cell wire regfile stages largest_cell largest_delay distance slvt_cells slvt_instances} \t]
foreach {endpoint row} $worst {
  puts $table [lindex $row 1]
}
close $table
puts "path classes: [dict size $worst] endpoints written to $::env(PATHS_OUT)"
