# Libraries and paths for every stage

source [file join [file dirname [info script]] settings.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $root/build
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set synth_dir $build_dir/synth
set layout_dir $build_dir/layout
set report_dir $build_dir/reports
file mkdir $layout_dir $report_dir

set_thread_count $thread_count

# Read the technology, cells and register files
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_lef_tags $flavour]_1x_220121a.lef
}
read_lef $platform_dir/lef/$input_macro.lef
read_lef $platform_dir/lef/$lane_macro.lef

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero and
# without which the flow's own drop analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the slow corner, or each corner that the stage names in timing_corners. The
# register files' slow and fast views are derived from the kit's typical one at run time
# (make macro-views), and every view is read without the kit's placeholder power tables.
if {![info exists timing_corners]} {
  set timing_corners {ss}
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set corner_libraries [dict create]
foreach corner $timing_corners {
  set tag [string toupper $corner]
  set files {}
  foreach flavour $vt_flavours {
    foreach group [list INVBUF_${flavour}_${tag}_nldm_220122.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                        AO_${flavour}_${tag}_nldm_211120.lib.gz OA_${flavour}_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${tag}_nldm_220123.lib] {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  set suffix [dict get {ss _ss tt {} ff _ff} $corner]
  foreach macro [list $input_macro $lane_macro] {
    set view $build_dir/macro_views/$macro$suffix.lib
    if {![file exists $view]} {
      error "load: $view is missing (make macro-views)"
    }
    lappend files $view
  }
  foreach file $files {
    if {[llength $timing_corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
  dict set corner_libraries $corner $files
}

# Free the combinational SLVT cells for setup repair, or bar every SLVT cell again
proc allow_slvt {allow} {
  if {"SLVT" ni $::vt_flavours} {
    return
  }
  if {$allow} {
    unset_dont_use $::slvt_cells
    set_dont_use [concat $::dont_use_cells $::slvt_sequential]
  } else {
    set_dont_use $::slvt_cells
  }
}

# Count the SLVT cells among the standard cells after a stage, for the speed grade's limit
proc report_slvt_share {stage} {
  set counts {LVT 0 SLVT 0 other 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    switch -glob [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      default { dict incr counts other }
    }
  }
  set total [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
  set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
  set line [format "%s: %d SLVT of %d standard cells, %.2f%% (limit %s%%)" $stage [dict get $counts SLVT] \
    $total $share $::slvt_limit]
  puts "slvt share $line"
  set channel [open $::report_dir/slvt_$stage.txt w]
  puts $channel $line
  close $channel
}

# Stop a stage whose constraints create no clock clk. read_sdc only warns where a line
# names a missing clock, so the stage would go on unclocked. A mode of read_sdc -mode is
# checked in that mode, since get_clocks sees the current mode alone, and the mode and
# scene of commands are put back.
proc check_clock_created {command code result operation} {
  set file [lindex $command end]
  set mode_at [lsearch -exact $command -mode]
  set mode [sta::cmd_mode_name]
  set scene [sta::cmd_scene]
  if {$mode_at >= 0 && [lindex $command $mode_at+1] ne $mode} {
    set_mode [lindex $command $mode_at+1]
    set clocks [get_clocks -quiet clk]
    set_mode $mode
    sta::set_cmd_scene $scene
  } else {
    set clocks [get_clocks -quiet clk]
  }
  if {[llength $clocks] == 0} {
    error "load: stopped, $file creates no clock clk[expr {$code ? " ($result)" : ""}]"
  }
}
trace add execution read_sdc leave check_clock_created
