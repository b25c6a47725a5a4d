# Flat timing of the chain between two copies

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set method $::env(CHAIN_METHOD)
set corner $::env(CHAIN_CORNER)
set reports $::env(CHAIN_REPORTS)
set period $::env(CHAIN_PERIOD)

# Pin the thread count. The stand-alone timer takes its count on the command line instead.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(CHAIN_THREADS)
}
set tag "$method $corner"
set start [clock milliseconds]
file mkdir $reports

# Read the block's timing model, or the kit's cells of each flavour that the netlist uses, the
# register files and the routed netlist. The cell groups are those that flow/load.tcl reads.
# Copy 1 of another build comes renamed, with its register files renamed where they differ.
if {$method eq "model"} {
  read_liberty $::env(CHAIN_MODEL)
  if {[info exists ::env(CHAIN_EAST_MODEL)]} {
    read_liberty $::env(CHAIN_EAST_MODEL)
  }
} else {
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
  if {[info exists ::env(CHAIN_EAST_NETLIST)]} {
    foreach library $::env(CHAIN_EAST_LIBRARIES) {
      read_liberty $library
    }
    read_verilog $::env(CHAIN_EAST_NETLIST)
  }
}
read_verilog $::env(CHAIN_TOP)
link_design chain_pair
puts "chain: $tag linked in [expr {([clock milliseconds] - $start) / 1000.0}] s"
puts "chain: $tag copy 0 is [get_property [get_cells copy0] ref_name], copy 1 is [get_property [get_cells copy1] ref_name]"

# Annotate each copy with the block's own extracted wires, less the chain nets of its abutted
# edge, and the top with the chain nets joined at the abutted pins (tests/chain/join_spef.py).
# Read without the join, the west half of each chain net hangs off its driver without its
# resistance, and its wire delay is lost.
if {$method eq "netlist"} {
  set spef_dir $::env(CHAIN_SPEF_DIR)
  read_spef -path copy0 $spef_dir/copy0.spef
  read_spef -path copy1 $spef_dir/copy1.spef
  read_spef $spef_dir/chain.spef
  report_parasitic_annotation
  puts "chain: $tag parasitics read in [expr {([clock milliseconds] - $start) / 1000.0}] s"

  report_parasitic_annotation -report_unannotated > $reports/annotation_${method}_$corner.txt
}

# Clock the top port with the block's own period and uncertainty. The clock is propagated, and
# the top wire from the port to both clk pins has no delay, so both pins see it at 0 ps. With
# an ideal clock the timer would take the model's own clock tree path off as negative latency.
create_clock -name clk -period $period [get_ports clk]
set clocks [get_clocks clk]

# Give copy 1 a clock of its own at its clk pin, with the offset as source latency, when one is asked for
if {[info exists ::env(CHAIN_OFFSET)]} {
  create_clock -name clk_east -period $period [get_pins copy1/clk]
  set_clock_latency -source $::env(CHAIN_OFFSET) [get_clocks clk_east]
  lappend clocks [get_clocks clk_east]
  puts "chain: $tag copy 1's clk pin later by $::env(CHAIN_OFFSET) ps"
}
set_propagated_clock $clocks
foreach from $clocks {
  foreach to $clocks {
    set_clock_uncertainty -setup $::env(CHAIN_SETUP_UNCERTAINTY) -from $from -to $to
    set_clock_uncertainty -hold $::env(CHAIN_HOLD_UNCERTAINTY) -from $from -to $to
  }
}

# Apply sign-off's on-chip variation: 5% on cells and nets, 10% on the register files
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$method eq "netlist"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
}

# Hold both copies in the functional mode
set_case_analysis 0 [get_ports {copy0_scan_en copy1_scan_en}]

# Time the paths through every chain input of copy 1 one by one, then the worst path of each kind
set pins [get_pins copy1/res_in_*]
puts "chain: $tag [llength $pins] chain pins between the copies"
set table [open $reports/bits_${method}_$corner.tsv w]
puts $table "pin\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
foreach pin $pins {
  set row [get_full_name $pin]
  foreach kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -through $pin] 0]
    if {$path eq ""} {
      puts "chain: $tag untimed [get_full_name $pin] $kind"
      lappend row - -
      continue
    }
    lappend row [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts $table [join $row "\t"]
}
close $table

set paths $reports/paths_${method}_$corner.txt
report_checks -path_delay max -through $pins -digits 2 -fields {input_pin slew cap} -format full_clock_expanded > $paths
report_checks -path_delay min -through $pins -digits 2 -fields {input_pin slew cap} -format full_clock_expanded >> $paths
foreach {kind name} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $kind -through $pins] 0]
  if {$path eq ""} {
    puts "chain: $tag no $name path between the copies"
    continue
  }
  puts "chain: $tag $name [format %.2f [get_property $path slack]] from\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Write the worst hold of every endpoint inside copy 0, when asked for
if {$method eq "netlist" && [info exists ::env(CHAIN_INTERNAL)]} {
  source [file join [file dirname [info script]] internal_hold.tcl]
  write_internal_hold $reports/internal_${method}_$corner.tsv copy0/
}
puts "chain: $tag done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
