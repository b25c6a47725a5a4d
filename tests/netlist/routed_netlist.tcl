# Routed netlist from the routed DEF

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set def_file $::env(ROUTED_DEF)
set netlist_file $::env(ROUTED_NETLIST)

# Read the technology, the cells of each flavour of the speed grade and the register files
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set physical_cells [list $tap_cell]
foreach flavour $vt_flavours {
  set tag [dict get $vt_lef_tags $flavour]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical_cells ${cell}_ASAP7_75t_$tag
  }
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def_file

# Write the logic alone. Fill, tap and decap cells have no function and no model.
write_verilog -remove_cells $physical_cells $netlist_file
puts "netlist: $netlist_file from $def_file"
