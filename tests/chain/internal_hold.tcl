# Hold at the endpoints inside one copy

# Write the worst hold path to every endpoint whose name begins with the prefix, among the
# paths that a register or register file of the same copy launches. Paths from ports are
# left out, since the two setups constrain the ports differently.
proc write_internal_hold {file prefix} {
  set launch [all_registers -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    lappend launch {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ *clk"]
  }
  set launch [lmap pin $launch { expr {[string match $prefix* [get_full_name $pin]] ? $pin : [continue]} }]
  if {![llength $launch]} {
    error "chain: internal hold, no register clock pin under '$prefix'"
  }
  set paths [find_timing_paths -path_delay min -from $launch -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1000]
  set table [open $file w]
  puts $table "endpoint\thold_ps\tstartpoint\tclock"
  set count 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match $prefix* $end] || [get_property [get_property $path endpoint] is_port]} continue
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    puts $table [join [list [string range $end [string length $prefix] end] [format %.3f [get_property $path slack]] \
      [string range $start [string length $prefix] end] $clock] "\t"]
    incr count
  }
  close $table
  puts "chain: internal hold at $count endpoints under '$prefix' from [llength $launch] clock pins, in $file"
}
