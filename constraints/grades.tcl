# Speed grades

# Decoder clock period in ps, threshold-voltage flavours of the layout's cells, the
# largest SLVT share in percent and the setup slack that repair aims for in ps, for
# each grade. A part laid out with spare cells (flow/spares.txt) has spares 1, one whose clock
# gates are placed beside their registers gate_place 1, and one whose gates the tree builder
# may size and copy gate_sizing 1. A part on an outline of its own names its settings file
# (flow/settings_NAME.tcl) by settings NAME. GRADE in
# make, or SCD_GRADE in the environment, picks one; the 1.41 GHz part is the grade base, lp
# is its low-power revision at the same clock, lp_spare that revision with spares, and
# two_lane the part with LANES = 2 on its own outline.
set scd_grades {
  base     {period 709 flavours {LVT} slvt_limit 25 setup_margin 0}
  lp       {period 709 flavours {LVT} slvt_limit 25 setup_margin 0}
  lp_spare {period 709 flavours {LVT} slvt_limit 25 setup_margin 15 spares 1 gate_place 1 gate_sizing 1}
  g1550    {period 645 flavours {LVT SLVT} slvt_limit 25 setup_margin 10}
  two_lane {period 709 flavours {LVT} slvt_limit 25 setup_margin 15 spares 1 gate_place 1 gate_sizing 1 settings two_lane}
}
set scd_grade base
if {[info exists ::env(SCD_GRADE)] && $::env(SCD_GRADE) ne ""} {
  set scd_grade $::env(SCD_GRADE)
}
if {![dict exists $scd_grades $scd_grade]} {
  error "grades: no speed grade named $scd_grade"
}
set clk_period [dict get $scd_grades $scd_grade period]

# Decoder-clock port budgets keep the requirements' share of the 709 ps period, in
# whole ps, since the chip's own logic runs at the grade's clock too
proc clk_budget {budget_at_709} {
  return [expr {floor($::clk_period * $budget_at_709 / 709.0)}]
}
