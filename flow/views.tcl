# Hand-off views of the routed block

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]
set_thread_count 4
set view_dir $build_dir/views
file mkdir $view_dir
read_db $layout_dir/10_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Write the abstract twice. The merged one is compact but closes all of M7, so
# scripts/abstract_lef.py takes M7 from the second, which keeps every shape as drawn.
write_abstract_lef $view_dir/$design.merged.lef

# Remove the blockages on the reserved M7 tracks from this session's copy before the
# second abstract. They keep the block's own router off those tracks, and the chip must
# see the tracks open.
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "views: $removed M7 blockages left out of the abstract"
write_abstract_lef -bloat_factor 0 $view_dir/$design.exact.lef

# Write the netlist without fill, decap and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/$design.v

# Write the pin order: each signal pin's edge, layer and offset along its edge, from the
# south-west corner, in order along each edge
set die [$block getDieArea]
set pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 == [$die xMin]} {
        set edge west
        set offset [expr {($y0 + $y1) / 2.0}]
      } elseif {$x1 == [$die xMax]} {
        set edge east
        set offset [expr {($y0 + $y1) / 2.0}]
      } elseif {$y0 == [$die yMin]} {
        set edge south
        set offset [expr {($x0 + $x1) / 2.0}]
      } elseif {$y1 == [$die yMax]} {
        set edge north
        set offset [expr {($x0 + $x1) / 2.0}]
      } else {
        error "pin [$port getName] touches no edge of the die"
      }
      lappend pins [list $edge $offset [$port getName] [[$box getTechLayer] getName]]
    }
  }
}
set channel [open $view_dir/$design.pins.tsv w]
puts $channel "port\tedge\tlayer\toffset"
foreach edge {south east north west} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge offset name layer
    puts $channel "$name\t$edge\t$layer\t[format %.3f [expr {$offset / $dbu}]]"
  }
}
close $channel
puts "views: [llength $pins] signal pins in $view_dir/$design.pins.tsv"

# Write each mode's constraints as resolved on the routed block, port budgets included
set ::clock_tree_built 1
source $root/flow/modes.tcl
foreach mode {func shift} {
  write_sdc -mode $mode $view_dir/$design.$mode.sdc
}

# Copy the functional constraints without the driving cells for the timing views, since
# the model writer would count the clock driver into every arc
set source [open $view_dir/$design.func.sdc]
set target [open $view_dir/$design.func.view.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    if {[string index $line end] eq "\\"} {
      error "a driving cell runs on over several lines in $view_dir/$design.func.sdc"
    }
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views: $dropped driving cells left out of $view_dir/$design.func.view.sdc"
