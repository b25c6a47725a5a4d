# Clock tree and repair

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
read_db $layout_dir/6_place.odb
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Estimate clock wires as M5, where the trunks run. The platform's clock value is about
# three times M5's resistance and would make the tree look slower than it routes.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the register files' clock pins off their nets while the tree is built. The tree
# builder would otherwise clock them from a macro tree of their own, apart from the flops.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins held out of the tree"

# Build the trees from the clk and apb_clk pins
# Let the tree builder size and copy the clock gates of a grade that asks for it. Without
# that, each ICGx1 drives a buffer of its branch, and the whole tree waits for the slowest.
set cts_options {}
if {$grade_gate_sizing} {
  unset_dont_use $clock_gate_sizes
  lappend cts_options -clone_clock_gates
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$cts_options
if {$grade_gate_sizing} {
  set_dont_use $clock_gate_sizes
}
report_cts -out_file $report_dir/cts_tree.txt

# Collect the nets at the bottom of a branch: those below a net, through the tree's
# buffers alone, that clock at least one flop
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
                ![string match ICG* [$master getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} { lappend leaves $net }
  }
  return $leaves
}

# Clock each register file from a leaf buffer of its own, driven from the same net as the
# leaf buffer of its branch that stands nearest, so that its pins arrive with the flops of
# that branch. Hung on a leaf net itself, the two pins would slow that leaf by about as
# much as forty flops do. The new buffer is one size above its neighbour, since its load
# is still the larger.
set dbu [$block getDefUnits]
set clones 0
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  if {[info exists macro_leaf($inst)]} {
    $iterm connect $macro_leaf($inst)
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $leaf [$driver getInst]]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$net getName] clocks a flop, for [$inst getName]"
  }
  lassign $best distance leaf driver
  set master [$driver getMaster]
  if {![string match BUF* [$master getName]]} {
    set macro_leaf($inst) $leaf
    $iterm connect $leaf
    continue
  }
  set size [lsearch $clock_buffers [$master getName]]
  if {$size >= 0 && $size + 1 < [llength $clock_buffers]} {
    set master [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$clones"]
  set output [odb::dbNet_create $block "clknet_macro_$clones"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set reach [expr {round(($macro_halo + 0.5) * $dbu)}]
  $buffer setLocation [expr {$x + $side * $reach}] $y
  $buffer setPlacementStatus PLACED
  set macro_leaf($inst) $output
  incr clones
}
detailed_placement
puts "cts: $clones leaf buffers added for the register files"

# Stitch the chains again by clock leaf
if {$leaf_stitch} {
  source [file join [file dirname [info script]] leaf_stitch.tcl]
}

# Time the built tree. The port budgets now count from the mean clock arrival, so both
# modes are read again.
set ::clock_tree_built 1
read_sdc -mode func $root/constraints/func.sdc
read_sdc -mode shift $root/constraints/shift.sdc
set_mode func
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_before_repair.txt

# Repair slew, load and setup with the delay cells barred
repair_design
allow_slvt 1
repair_timing -setup -setup_margin $cts_setup_margin
allow_slvt 0
detailed_placement

# Repair hold at every corner of both modes, with the delay cells freed for it alone. The
# register files need 50 ps of hold on every input, which the margin keeps after routing.
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Report timing, the tree, cells and area
estimate_parasitics -placement
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 > $report_dir/cts_setup_$scene.txt
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 > $report_dir/cts_hold_$scene.txt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_hold_paths.txt
report_worst_slack -max > $report_dir/cts_wns.txt
report_worst_slack -min > $report_dir/cts_hold_wns.txt
report_tns > $report_dir/cts_tns.txt
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_design_area > $report_dir/cts_area.txt
report_cell_usage > $report_dir/cts_cells.txt
foreach file {cts_wns cts_hold_wns cts_tns cts_skew cts_area} {
  puts [string trim [read [set channel [open $report_dir/$file.txt]]]][close $channel]
}
set clock_arrival_file $report_dir/cts_clock_arrivals.tsv
source $root/flow/clock_arrivals.tcl

report_slvt_share 7_cts

write_db $layout_dir/7_cts.odb
