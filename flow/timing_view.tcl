# Timing view of the routed block at one corner

# Load one corner alone. With several in one session the model takes the slow corner's
# clock to output at every corner.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set_thread_count 4
set view_dir $build_dir/views

# Read the routed block with the view constraints, which have no driving cells
read_db $layout_dir/10_final.odb
read_sdc $view_dir/$design.func.view.sdc

# Read the extracted wires. The kit's extraction rules hold one process corner, so the
# flow's own extraction serves every corner.
read_spef $layout_dir/$design.spef
report_parasitic_annotation

# Write the model
set model $view_dir/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner $model
puts "timing_view: wrote $model"

# Time each clock's least period, uncertainty included as the model has it. The model
# writer times flip-flops that an ECO hung on existing clock leaves apart from timing, so
# scripts/liberty_pulse_width.py puts these periods into the model as well.
with_output_to_variable text {report_clock_min_period}
set table [open $view_dir/${design}_$corner.period.tsv w]
puts $table "clock\tperiod"
foreach {match name period} [regexp -all -inline {(\S+) period_min = (\S+)} $text] {
  puts $table "$name\t$period"
}
close $table
puts "timing_view: wrote $view_dir/${design}_$corner.period.tsv"

# Time the clock pulse widths again for scripts/liberty_pulse_width.py, which puts them
# into the model. The model writer leaves out the clock reconvergence credit, so its own
# widths ask more than the registers need.
proc pulse_needs {} {
  with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 3}
  set needs [dict create]
  set clock ""
  set level ""
  foreach line [split $text "\n"] {
    if {[string match "Pin: *" $line]} {
      set clock ""
      continue
    }
    if {$clock eq ""} {
      regexp {clock (\S+) \((?:rise|fall) edge\)} $line -> clock
    }
    regexp {required pulse width \((high|low)\)} $line -> level
    if {[regexp {^\s*(\S+)\s+slack } $line -> slack]} {
      set need [expr {[get_property [get_clocks $clock] period] / 2.0 - $slack}]
      set key [list $clock $level]
      if {![dict exists $needs $key] || $need > [dict get $needs $key]} {
        dict set needs $key $need
      }
    }
  }
  return $needs
}

# Read the input slews at which the model tabulates each clock pin's pulse widths
set channel [open $model]
set text [read $channel]
close $channel
set slews [dict create]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set pin [string first "pin(\"$port\")" $text]
  set start [string first "timing_type : min_pulse_width;" $text $pin]
  set next [string first "pin(" $text [expr {$pin + 1}]]
  if {$pin < 0 || $start < 0 || ($next >= 0 && $next < $start)} {
    error "timing_view: no pulse width tables on $port in $model"
  }
  set points {}
  foreach kind {rise fall} {
    regexp -start $start "${kind}_constraint\\((\\w+)\\)" $text -> template
    set at [string first "lu_table_template($template)" $text]
    set head [string range $text $at [string first "\n  \}" $text $at]]
    if {![regexp {variable_1 : related_pin_transition;\s*index_1\("([^"]*)"\);} $head -> index] ||
        [string match "*variable_2*" $head]} {
      error "timing_view: template $template of $port is not indexed by the clock slew alone"
    }
    lappend points {*}[split $index ,]
  }
  dict set slews [get_name $clock] [list $port [lsort -real -unique $points]]
}

# Sweep each clock port's slew over those points. The uncertainty comes off, since the
# model leaves it to the top, as in the port timing of the Liberty check.
set_clock_uncertainty 0 [all_clocks]
set table [open $view_dir/${design}_$corner.pulse.tsv w]
puts $table "clock\tport\tlevel\tslew\twidth"
dict for {name entry} $slews {
  lassign $entry port points
  foreach slew $points {
    set_input_transition $slew [get_ports $port]
    set needs [pulse_needs]
    foreach level {high low} {
      if {![dict exists $needs [list $name $level]]} {
        error "timing_view: no $level pulse width check on $name"
      }
      puts $table "$name\t$port\t$level\t$slew\t[format %.3f [dict get $needs [list $name $level]]]"
    }
  }
  set_input_transition 0 [get_ports $port]
  puts "timing_view: $corner, pulse widths of $name at [llength $points] slews"
}
close $table
puts "timing_view: wrote $view_dir/${design}_$corner.pulse.tsv"
