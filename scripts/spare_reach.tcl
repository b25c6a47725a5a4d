# Spare cell reach

set timing_corners {ss}
source [file join [file dirname [info script]] .. flow load.tcl]
set_thread_count 4
set out_dir $::env(SPARE_PLAN_DIR)
file mkdir $out_dir

# Spare kinds from the pattern, then the detours in um
set spare_masters {}
set channel [open $root/flow/spares.txt]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "kind" && [lindex $fields 2] ni $spare_masters} {
    lappend spare_masters [lindex $fields 2]
  }
}
close $channel
if {![llength $spare_masters]} { error "spare reach: flow/spares.txt names no kind" }
set detours {0 10 20 30 40 50 60 80}

# The net that a spare joins is driven by the block's most common logic cell and loads two
# of them, whose outputs go to capture flops
set driver NOR2xp33_ASAP7_75t_L
set load NOR2xp33_ASAP7_75t_L
set flop DFFHQNx1_ASAP7_75t_L

# Input pins of each logic spare (the flip-flop is timed as a register, not here)
proc input_pins {master_name} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}
proc output_pin {master_name} {
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "spare reach: $master_name has no output"
}

# Write the bench: one case a kind, input pin and detour, and one case without a spare
set cases {}
lappend cases [list base - - 0]
foreach master $spare_masters {
  if {[string match SDF* $master]} continue
  foreach pin [input_pins $master] {
    foreach detour $detours {
      lappend cases [list case$master.$pin.$detour $master $pin $detour]
    }
  }
}
set verilog [open $out_dir/spare_reach.v w]
puts $verilog "module spare_reach (input clk);"
set index 0
foreach case $cases {
  lassign $case name master pin detour
  set c c$index
  puts $verilog "  wire ${c}_q, ${c}_a, ${c}_b, ${c}_d0, ${c}_d1, ${c}_q0, ${c}_q1;"
  puts $verilog "  $flop ${c}_launch (.CLK(clk), .D(${c}_q), .QN(${c}_q));"
  puts $verilog "  $driver ${c}_driver (.A(${c}_q), .Y(${c}_a));"
  if {$master eq "-"} {
    set load_net ${c}_a
  } else {
    puts $verilog "  $master ${c}_spare (.${pin}(${c}_a), .[output_pin $master](${c}_b));"
    set load_net ${c}_b
  }
  foreach k {0 1} {
    puts $verilog "  $load ${c}_load$k (.A($load_net), .Y(${c}_d$k));"
    puts $verilog "  $flop ${c}_capture$k (.CLK(clk), .D(${c}_d$k), .QN(${c}_q$k));"
  }
  incr index
}
puts $verilog "endmodule"
close $verilog
puts "spare reach: [llength $cases] cases of [llength $spare_masters] kinds in $out_dir/spare_reach.v"

# Place each case on a row of its own, driver and loads at the west end and the spare half
# the detour east of them
read_verilog $out_dir/spare_reach.v
link_design spare_reach
set rows [expr {[llength $cases] + 2}]
set height [expr {($rows + 2) * $row_height}]
initialize_floorplan -die_area [list 0 0 120 $height] -core_area [list 1 $row_height 119 [expr {$height - $row_height}]] \
  -site $site
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc put {name x y} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "spare reach: no instance $name" }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
set index 0
foreach case $cases {
  lassign $case name master pin detour
  set c c$index
  set y [expr {($index + 1) * $row_height}]
  put ${c}_launch 2.0 $y
  put ${c}_driver 4.0 $y
  put ${c}_load0 4.5 $y
  put ${c}_load1 4.8 $y
  put ${c}_capture0 5.5 $y
  put ${c}_capture1 7.0 $y
  if {$master ne "-"} {
    put ${c}_spare [expr {4.5 + $detour / 2.0}] $y
  }
  incr index
}
make_tracks
place_pin -pin_name clk -layer M5 -location {1.0 0.5} -pin_size {0.024 0.024}

# Time at SS with the constraints' clock, derate and wire estimate
create_clock -name clk -period $clk_period [get_ports clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc worst_slack {c} {
  set worst ""
  foreach k {0 1} {
    set slack [get_property [get_pins ${c}_capture$k/D] slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set base [worst_slack c0]
puts "spare reach: bench without a spare keeps [format %.1f $base] ps at $clk_period ps"

# Added delay of each kind and detour: the bench's slack without a spare less the case's,
# through the spare's slowest input
set added [dict create]
set index 0
foreach case $cases {
  lassign $case name master pin detour
  if {$master ne "-"} {
    set delay [expr {$base - [worst_slack c$index]}]
    set key [list $master $detour]
    if {![dict exists $added $key] || $delay > [dict get $added $key]} {
      dict set added $key $delay
    }
  }
  incr index
}

set table [open $out_dir/spare_reach.tsv w]
puts $table "master\t[join [lmap detour $detours {string cat detour_ $detour um}] \t]"
foreach master $spare_masters {
  if {[string match SDF* $master]} continue
  set line [list $master]
  foreach detour $detours {
    lappend line [format %.1f [dict get $added [list $master $detour]]]
  }
  puts $table [join $line \t]
  puts "spare reach: $master [join [lrange $line 1 end] { }] ps"
}
close $table
puts "spare reach: added delay in ps for detours of $detours um in $out_dir/spare_reach.tsv"
