# Flow settings

# Design and kit
set design baalbek_scd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set thread_count 8
set dont_use_cells {*HB* DFFHQx4_* DFFHQN* DFFL* DFFASR* SDFL* DHL* DLL* ICG*}

# Speed grade: the decoder clock period and the cells' threshold-voltage flavours
source [file join [file dirname [info script]] .. constraints grades.tcl]
set vt_flavours [dict get $scd_grades $scd_grade flavours]
set slvt_limit [dict get $scd_grades $scd_grade slvt_limit]
set grade_setup_margin [dict get $scd_grades $scd_grade setup_margin]
proc grade_flag {name} {
  set grade [dict get $::scd_grades $::scd_grade]
  return [expr {[dict exists $grade $name] ? [dict get $grade $name] : 0}]
}
set grade_spares [grade_flag spares]
set grade_gate_place [grade_flag gate_place]
set grade_gate_sizing [grade_flag gate_sizing]
set grade_settings [grade_flag settings]
set vt_lef_tags {LVT L SLVT SL RVT R}

# SLVT cells stay barred but in setup repair, which takes them where a path needs them.
# Flip-flops, clock gates and delay cells stay LVT, so that scan, clock and hold rules see
# one cell of each kind.
set slvt_cells {*_ASAP7_75t_SL}
set slvt_sequential {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  *HB*_ASAP7_75t_SL}

# Floorplan: outline, columns and strips, written by scripts/outline.py --update from the netlist
set target_utilisation 0.62
set die_width 101.952
set die_height 204.660
set core_margin_x 0.540
set core_margin_y 0.270
set outer_column_sites 415
set outer_foot_sites 410
set inner_column_sites 519
set lane_count 4
set input_strip_rows 135
set control_strip_rows 86

# Floorplan: units by instance name, and the bands that hold them
set unit_patterns {
  input   {u_llr_in.*}
  lanes   {g_lane*}
  control {u_config.* u_result.* u_apb.*}
}
set band_density_limit 0.64
set top_cell_room {8.64 2.7}

# Floorplan: macros
set input_macro fakeregfile_128x64
set lane_macro fakeregfile_64x64
set macro_halo 1.08
set hold_room 2.7
set pin_column_keepout 0.072
set lane_stack_pitch 28.08
set macro_grid_x 0.432
set macro_grid_y 2.16

# Floorplan: pins
set chain_layers {M4 M6}
set chain_pin_pitch 0.192
set llr_pin_pitch 0.288
set north_pin_pitch 0.384
set edge_pin_layer M5

# Floorplan: routing layers and the reserved M7 tracks
set min_routing_layer M2
set max_routing_layer M7
set m7_pitch 0.064
set m7_offset 0.016
set m7_reserved_phase 0

# Floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: rails and straps
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m5_offset 1.08
set m6_width 0.544
set m6_pitch 10.8
set m6_offset 2.7
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 12.744
set m9_offset 3.24
set m7_stack_every 8
set via_cut_pitch_m6 {0.34 0.08}
set via_cut_pitch_m8 0.114
set edge_stub_pitch 5.4

# Spare cells
set spare_pattern flow/spares.txt

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQNx1_ASAP7_75t_L
set clk_chains 16
set apb_chain 16
set scan_en_buffer BUFx4_ASAP7_75t_L
set scan_en_fanout 24

# Placement
set place_density 0.72
set setup_margin $grade_setup_margin

# Clock tree: trunks on M5 and M6, large buffers, the skew bound below the 60 ps target
set clock_routing_layers M5-M6
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 25
set macro_clock_pins {rclk wclk}
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Timing repair after the tree
set leaf_stitch 0
set hold_cells {*HB*_ASAP7_75t_L}
set hold_margin 5
set cts_setup_margin $grade_setup_margin

# Routing: capacity kept back on every layer for the detailed router, and fill
set routing_adjustment 0.10
set grt_setup_margin $grade_setup_margin
set route_setup_margin $grade_setup_margin
set route_end_iteration 64
set filler_cells {}
foreach flavour $vt_flavours {
  set tag [dict get $vt_lef_tags $flavour]
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# A part on an outline of its own takes its floorplan, grid and spare values from its own file
if {$grade_settings ne "0"} {
  source [file join [file dirname [info script]] settings_$grade_settings.tcl]
}
