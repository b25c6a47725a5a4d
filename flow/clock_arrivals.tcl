# Clock arrivals at every sink

# Write the early and late rising arrival of each flop and macro clock pin at each corner
# of the functional mode, for scripts/clock_report.py. Clock gates are not sinks.
set report [open $clock_arrival_file w]
puts $report "corner\tclock\tkind\tpin\tearly\tlate"
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "macro" : "flop"}]
  foreach pin [concat CLK $macro_clock_pins] {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sinks $kind [get_pins [$inst getName]/$pin]
    }
  }
}
set missing 0
foreach corner $timing_corners {
  foreach {kind pin} $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r (\S+):(\S+) } $text -> clock early late] || $late eq "---"} {
      incr missing
      puts $report "$corner\t-\t$kind\t[get_full_name $pin]\t-\t-"
      continue
    }
    puts $report "$corner\t$clock\t$kind\t[get_full_name $pin]\t$early\t$late"
  }
}
close $report
puts "clock arrivals: [expr {[llength $sinks] / 2}] sinks at [llength $timing_corners] corners, $missing without a clock, in $clock_arrival_file"
