# Clock gates beside their registers

# Move each clock gate to the centre of the flip-flops and macro clock pins on its gated
# clock, so that the tree below it is short. Detailed placement legalises it later. The
# distances before and after go to reports/gate_place.tsv.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $report_dir/gate_place.tsv w]
puts $report "gate\tsinks\tbefore_um"
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "gate_place: [$inst getName] clocks nothing" }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { error "gate_place: [$inst getName] clocks nothing" }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set before [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)) / double($dbu)}]
  $inst setLocation [expr {$cx - $w / 2}] [expr {$cy - $h / 2}]
  puts $report "[$inst getName]\t[llength $xs]\t[format %.2f $before]"
  incr moved
}
close $report
puts "gate_place: $moved clock gates moved to the centres of their registers"
