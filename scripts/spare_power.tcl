# Spare cell power

# Read the block at TT, the corner of sign-off's power check
set timing_corners {tt}
source [file join [file dirname [info script]] .. flow load.tcl]
set_thread_count 4
set out_dir $::env(SPARE_PLAN_DIR)
file mkdir $out_dir

read_db $::env(SPARE_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
define_scene func_tt -mode func -liberty [dict get $corner_libraries tt]
source $platform_dir/setRC.tcl
read_spef $::env(SPARE_SPEF)

set spares [get_cells -quiet spare_*]
if {![llength $spares]} { error "spare power: no instance named spare_* in $::env(SPARE_DB)" }
# Hold the spare flip-flops' outputs still. Their D is tied low and SE stays at 0 in the
# functional mode, so only their clock pins switch.
set flops [get_cells -quiet spare_*_flop*]
if {[llength $flops]} {
  set_power_activity -pins [get_pins -of_objects $flops -filter "direction==output"] -activity 0 -duty 0
}

# Report every spare and add up the columns
report_power -scene func_tt -instances $spares -digits 4 > $out_dir/spare_power_tt.txt
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set flop_totals {internal 0.0 leakage 0.0}
set rows 0
set channel [open $out_dir/spare_power_tt.txt]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string match spare_* [lindex $fields 4]]} continue
  lassign $fields internal switching leakage total name
  foreach key {internal switching leakage total} {
    dict set totals $key [expr {[dict get $totals $key] + [set $key]}]
  }
  if {[string match *_flop* $name]} {
    foreach key {internal leakage} {
      dict set flop_totals $key [expr {[dict get $flop_totals $key] + [set $key]}]
    }
  }
  incr rows
}
close $channel
if {$rows != [llength $spares]} {
  error "spare power: the report lists $rows of [llength $spares] spares"
}

set summary [open $out_dir/spare_power_tt.tsv w]
puts $summary "item\twatts"
foreach key {internal switching leakage total} {
  puts $summary "spares_$key\t[format %.4e [dict get $totals $key]]"
}
puts $summary "spare_flops\t[llength $flops]"
puts $summary "spare_flops_internal\t[format %.4e [dict get $flop_totals internal]]"
puts $summary "spare_flops_leakage\t[format %.4e [dict get $flop_totals leakage]]"
close $summary
puts "spare power: $rows spares at TT, [format %.4e [dict get $totals total]] W in all, leakage\
  [format %.4e [dict get $totals leakage]] W, [llength $flops] flip-flops [format %.4e [dict get $flop_totals internal]] W internal"
puts "spare power: wrote $out_dir/spare_power_tt.tsv"
