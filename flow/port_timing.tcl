# Port timing for the Liberty check

set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set_thread_count 4
set view_dir $build_dir/views

# Read the routed block with the view constraints and the flow's extracted wires
read_db $layout_dir/10_final.odb
read_sdc $view_dir/$design.func.view.sdc
read_spef $layout_dir/$design.spef
report_parasitic_annotation

# Keep the constraints as text for the exceptions and port delays below
set channel [open $view_dir/$design.func.view.sdc]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel

set table [open $view_dir/${design}_$corner.ports.tsv w]
puts $table "kind\tpin\tclock\tedge\tvalue"

# Read the least period of each clock, uncertainty included as the model has it
with_output_to_variable text {report_clock_min_period}
foreach {match name period} [regexp -all -inline {(\S+) period_min = (\S+)} $text] {
  puts $table "min_period\t$name\t$name\t-\t$period"
}

# Take off the uncertainty, which the model leaves to the top at the ports
set_clock_uncertainty 0 [all_clocks]

# Time the reset inputs as plain paths. A Liberty arc cannot carry their path delay bound,
# and the model times them against the capturing clock as it does every other input.
set bounded {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_max_delay} $line] && ![regexp -- {-to } $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend bounded $name
    }
  }
}
if {[llength $bounded]} {
  puts "port_timing: timing [join $bounded {, }] without their path delay bound"
  unset_path_exceptions -setup -from [get_ports $bounded]
}

# Remove the port delays of the constraints, so that each clock can launch its own below
set delays [dict create]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]*)\}\]$} $line -> direction clock port]} {
    dict set delays [list $direction $clock $port] 1
  }
}
foreach key [dict keys $delays] {
  lassign $key direction clock port
  unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
}
puts "port_timing: [dict size $delays] port delays removed"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [all_clocks]

# Write one row a path: setup and hold from each input, clock to output at each output.
# Each clock launches the port delays in turn, as the model writer does.
proc port_rows {table clock inputs outputs kinds} {
  set period [get_property $clock period]
  set name [get_name $clock]
  foreach port $inputs {
    foreach edge {rise fall} {
      if {"setup" in $kinds} {
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay max] {
          puts $table "setup\t[get_name $port]\t$name\t$edge\t[format %.3f [expr {$period - [get_property $end slack]}]]"
        }
      }
      if {"hold" in $kinds} {
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay min] {
          puts $table "hold\t[get_name $port]\t$name\t$edge\t[format %.3f [expr {-[get_property $end slack]}]]"
        }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      if {"delay" in $kinds} {
        foreach kind {max min} {
          foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $kind] {
            puts $table "delay_$kind\t[get_name $port]\t$name\t$edge\t[format %.3f [get_property $end arrival]]"
          }
        }
      }
    }
  }
}

# Time the checks with the derates, which the model keeps in its constraints
foreach clock $clocks {
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  port_rows $table $clock $inputs $outputs {setup hold}
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  puts "port_timing: $corner, checks against [get_name $clock] done"
}

# Read the pulse width that each clock pin needs. A register needs its own width plus
# what its tree takes from the pulse, so the port needs half the period less the slack.
with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 3}
set widths [dict create]
set clock ""
foreach line [split $text "\n"] {
  if {[regexp {^Pin: } $line]} {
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
    if {![dict exists $widths $key] || $need > [dict get $widths $key]} {
      dict set widths $key $need
    }
  }
}
dict for {key need} $widths {
  lassign $key name level
  puts $table "pulse_$level\t$name\t$name\t-\t[format %.3f $need]"
}

# Time the delays without derates. The model gives plain delays, which the top derates.
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  port_rows $table $clock {} $outputs {delay}
  unset_output_delay -clock $clock $outputs
  puts "port_timing: $corner, delays from [get_name $clock] done"
}

# Read the earliest and latest clock arrival at the registers and macros
with_output_to_variable text {report_clock_latency -digits 3}
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    puts $table "tree_min\t$clock\t$clock\t$edge\t$early"
    puts $table "tree_max\t$clock\t$clock\t$edge\t$late"
  }
}
close $table
puts "port_timing: wrote $view_dir/${design}_$corner.ports.tsv"
