# Timing modes at every corner

# Read both modes. The corners' own scenes time the functional mode, and each corner gets
# a scene of the shift mode, so that repair sees the scan paths too.
read_sdc -mode func $root/constraints/func.sdc
read_sdc -mode shift $root/constraints/shift.sdc
foreach corner $timing_corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func
