# BAALBEK-SCD sign-off configuration, two-lane part: LANES = 2 on an outline of its own

include = ["signoff/baalbek_scd_two_lane.limits.toml", "signoff/baalbek_scd.common.toml"]
design = "two_lane/design.json"
patience = 3

# modes, with the part's period from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCD_GRADE = "two_lane" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCD_GRADE = "two_lane" }

[files]
synth = "build/two_lane/synth/baalbek_scd.v"
def = "build/two_lane/layout/baalbek_scd.def"
gds = "build/two_lane/layout/baalbek_scd.gds"
