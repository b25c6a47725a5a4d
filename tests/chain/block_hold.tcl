# Hold inside the block timed alone

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] internal_hold.tcl]
set corner $::env(CHAIN_CORNER)
set reports $::env(CHAIN_REPORTS)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(CHAIN_THREADS)
}
set start [clock milliseconds]

# Read the same cells, register files, netlist and wires as the flat netlist setup
set kit_tag [string toupper $corner]
foreach flavour $::env(CHAIN_FLAVOURS) {
  foreach group [list INVBUF_${flavour}_${kit_tag}_nldm_220122.lib.gz \
                      SIMPLE_${flavour}_${kit_tag}_nldm_211120.lib.gz AO_${flavour}_${kit_tag}_nldm_211120.lib.gz \
                      OA_${flavour}_${kit_tag}_nldm_211120.lib.gz SEQ_${flavour}_${kit_tag}_nldm_220123.lib] {
    read_liberty $::env(CHAIN_KIT)/asap7sc7p5t_$group
  }
}
foreach macro [list $input_macro $lane_macro] {
  read_liberty $::env(CHAIN_MACRO_VIEWS)/${macro}_$corner.lib
}
read_verilog $::env(CHAIN_NETLIST)
link_design baalbek_scd

# Stop where the wires leave more than one driver in twenty without parasitics. Those left
# are the outputs that load nothing, the spare cells' among them.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "chain: no count of unannotated drivers"
  }
  return $count
}
set drivers [unannotated_drivers]
read_spef $::env(CHAIN_SPEF)
set unannotated [unannotated_drivers]
puts "chain: alone $corner $unannotated of $drivers drivers without parasitics"
if {$unannotated * 20 > $drivers} {
  error "chain: $::env(CHAIN_SPEF) leaves $unannotated of $drivers drivers without parasitics"
}
report_parasitic_annotation -report_unannotated > $reports/annotation_alone_$corner.txt

# Time the functional mode with the block's own constraints, which hold its derates. The
# written constraints name the slow corner's library in each driving cell, so that name is
# dropped and the cell is taken from this corner's library.
set source [open $::env(CHAIN_SDC)]
set text [read $source]
close $source
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set sdc $reports/func_alone_$corner.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target
puts "chain: alone $corner library names taken off $dropped driving cells"
read_sdc $sdc
puts "chain: alone $corner read in [expr {([clock milliseconds] - $start) / 1000.0}] s"
write_internal_hold $reports/internal_alone_$corner.tsv ""
puts "chain: alone $corner done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
