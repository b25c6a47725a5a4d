# Two-lane part settings

# Floorplan: outline, columns and strips, written by scripts/outline.py --update from the netlist
set die_width 77.760
set die_height 156.060
set outer_column_sites 710
set outer_foot_sites 193
set inner_column_sites 0
set lane_count 2
set input_strip_rows 135
set control_strip_rows 96

# Power grid: eight pairs of M9 straps a copy, at an eighth of the width
set m9_pitch 9.720

# Spare cells
set spare_pattern flow/spares_two_lane.txt

# Timing repair after the tree: chains stitched again by clock leaf, so that shift paths
# within a leaf need no delay cells
set leaf_stitch 1
