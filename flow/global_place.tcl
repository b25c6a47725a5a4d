# Global placement

source [file join [file dirname [info script]] load.tcl]
# A part with spares starts from the stage that placed them
read_db $layout_dir/[expr {$grade_spares ? "3_spares" : "3_scan"}].odb
read_sdc $root/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
allow_slvt 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Leave scan_en unbuffered until the chains are stitched
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# Place for timing with ideal clocks. The netlist stays as it is here, since new
# buffers would find no room outside the bands' regions.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
report_design_area

# Release the bands, so that stitching and repair place their cells where they are needed
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Put each clock gate beside the registers that it clocks
if {$grade_gate_place} {
  source $root/flow/gate_place.tcl
}

write_db $layout_dir/4_global.odb
