# ECO fill and write-out

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]
read_db $layout_dir/4_eco_repair.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Fill the rows again, as the flow does after routing
filler_placement $filler_cells
global_connect
check_placement

# Write the ECO's routed block under the flow's names, so that the flow's reports and
# views read it as they read release 1.0's
write_db $layout_dir/10_final.odb
write_def $layout_dir/$design.def
