# Routed netlist from the routed DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(ROUTED_DEF)
set netlist_file $::env(ROUTED_NETLIST)

# Read the technology, the cells and the register files
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $def_file

# Write the logic alone. Fill, tap and decap cells have no function and no model.
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
  DECAPx10_ASAP7_75t_L} $netlist_file
puts "netlist: $netlist_file from $def_file"
