# Hold repair breakdown

set corner $::env(HOLD_CORNER)
if {$corner ni {ss ff}} {
  error "hold-breakdown: unknown corner '$corner', give ss or ff"
}
foreach name {HOLD_DATABASE HOLD_SPEF} {
  if {![file isfile $::env($name)]} {
    error "hold-breakdown: $::env($name) is missing ($name)"
  }
}
set out $::env(HOLD_OUT)
file mkdir $out

# Read the routed block and its extracted wires in both modes
set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(HOLD_DATABASE)
set ::clock_tree_built 1
source $root/flow/modes.tcl

# Check that the wires fit the database. The drivers left without parasitics are the
# outputs that load nothing, the spare cells' outputs among them.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "hold-breakdown: no count of unannotated drivers in report_parasitic_annotation"
  }
  return $count
}
set drivers [unannotated_drivers]
read_spef $::env(HOLD_SPEF)
set unannotated [unannotated_drivers]
puts "hold-breakdown: $unannotated of $drivers drivers without parasitics after read_spef"
if {$unannotated * 20 > $drivers} {
  error "hold-breakdown: $::env(HOLD_SPEF) leaves $unannotated of $drivers drivers without parasitics"
}
foreach scene [list $corner shift_$corner] {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene] 0]
  puts "hold-breakdown: worst hold slack at $scene [format %.2f [get_property $path slack]] ps,\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Find the cells that hold repair put in: every delay cell, and every buffer that the
# repair named hold<N> where it chose a plain buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *HB* $master]} {
    lappend cells $inst delay
  } elseif {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* $master]} {
    lappend cells $inst buffer
  }
}
if {![llength $cells]} {
  error "hold-breakdown: no hold-repair cell in $::env(HOLD_DATABASE)"
}
set delay_count [llength [lsearch -all -exact $cells delay]]
puts "hold-breakdown: [expr {[llength $cells] / 2}] hold-repair cells, $delay_count of them delay cells"

# Power of every such cell at the corner, with the timer's default activity
set names [lmap {inst kind} $cells {$inst getName}]
with_output_to_variable text {report_power -instances [get_cells $names] -scene $corner -digits 6}
set power [dict create]
foreach line [split $text "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    dict set power [lindex $line 4] [lindex $line 3]
  }
}
if {[dict size $power] != [llength $names]} {
  error "hold-breakdown: report_power gave [dict size $power] of [llength $names] cells"
}

with_output_to_variable text {report_power -scene $corner -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> design_power]} {
  error "hold-breakdown: no total in report_power"
}
puts "hold-breakdown: block power at $corner [format %.3f [expr {$design_power * 1e3}]] mW with the default activity"

# Name the unit of an instance from its hierarchical name
proc unit_of {name} {
  if {[regexp {^(u_llr_in|g_lane\[\d+\]|u_config|u_result|u_apb)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Classify each cell by the worst hold path through it in either mode
set table [open $out/hold_cells_$corner.tsv w]
puts $table "cell\tmaster\tkind\tarea_um2\tpower_w\tclass\tunit\tscene\tslack_ps\tstartpoint\tendpoint"
set summary [dict create]
set done 0
foreach {inst kind} $cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set path ""
  foreach scene [list $corner shift_$corner] {
    set found [lindex [find_timing_paths -path_delay min -through $input -scenes $scene] 0]
    if {$found ne "" && ($path eq "" || [get_property $found slack] < [get_property $path slack])} {
      set path $found
      set path_scene $scene
    }
  }
  if {$path eq ""} {
    set class untimed
    set unit [unit_of $name]
    set row [list untimed - - -]
  } else {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_port [expr {[get_property $start is_port] && [get_property $start direction] eq "input"}]
    set end_port [get_property $end is_port]
    set end_cell [expr {$end_port ? "" : [get_cells -of_objects $end]}]
    if {$start_port || $end_port} {
      set class [expr {$start_port ? "port_in" : "port_out"}]
      set side [expr {$end_port ? $start : $end}]
      set unit [expr {[get_property $side is_port] ? "top" : [unit_of [get_full_name [get_cells -of_objects $side]]]}]
    } else {
      set pin_name [get_property $end lib_pin_name]
      if {[[[$block findInst [get_full_name $end_cell]] getMaster] isBlock]} {
        set class register_file
      } elseif {$pin_name eq "SI"} {
        set class scan_shift
      } elseif {$pin_name eq "D"} {
        set class register
      } else {
        set class other_[regsub {\[\d+\]$} $pin_name {}]
      }
      set unit [unit_of [get_full_name $end_cell]]
    }
    set row [list $path_scene [format %.2f [get_property $path slack]] [get_full_name $start] [get_full_name $end]]
  }
  set watts [dict get $power $name]
  puts $table [join [concat [list $name [$master getName] $kind [format %.4f $area] $watts $class $unit] $row] "\t"]
  foreach key [list [list $class $unit] [list $class all] [list all all]] {
    dict update summary $key entry {
      if {![info exists entry]} { set entry {0 0.0 0.0} }
      lassign $entry count area_sum power_sum
      set entry [list [incr count] [expr {$area_sum + $area}] [expr {$power_sum + $watts}]]
    }
  }
  if {[incr done] % 1000 == 0} {
    puts "hold-breakdown: $done cells classified"
  }
}
close $table

# Write the count, area and power of each class and unit
set channel [open $out/hold_summary_$corner.tsv w]
puts $channel "class\tunit\tcells\tarea_um2\tpower_uw"
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] count area watts
  set line [join [list {*}$key $count [format %.3f $area] [format %.3f [expr {$watts * 1e6}]]] "\t"]
  puts $channel $line
  puts "hold-breakdown: $line"
}
close $channel
puts "hold-breakdown: wrote $out/hold_cells_$corner.tsv and $out/hold_summary_$corner.tsv"
