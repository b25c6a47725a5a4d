# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_lef_tags $flavour]_1x_220121a.lef
}
read_lef $platform_dir/lef/$input_macro.lef
read_lef $platform_dir/lef/$lane_macro.lef
read_def $def_file

# Drop the supply wires, pins and routing obstructions from this session, so that cells show
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

save_image -width 1200 $png_file
