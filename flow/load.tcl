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
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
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
  foreach group [list INVBUF_LVT_${tag}_nldm_220122.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
                      AO_LVT_${tag}_nldm_211120.lib.gz OA_LVT_${tag}_nldm_211120.lib.gz SEQ_LVT_${tag}_nldm_220123.lib] {
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$group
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
