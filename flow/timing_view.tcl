# Timing view of the routed block at one corner

# Load one corner alone. With several in one session the model takes the slow corner's
# clock to output at every corner.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] load.tcl]
set_thread_count 4
set view_dir $build_dir/views

# Read the routed block with the view constraints, which have no driving cells
read_db $layout_dir/10_final.odb
read_sdc $view_dir/$design.func.view.sdc

# Read the extracted wires. The kit's extraction rules hold one process corner, so the
# flow's own extraction serves every corner.
read_spef $layout_dir/$design.spef
report_parasitic_annotation

# Write the model
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "timing_view: wrote $view_dir/${design}_$corner.lib"
