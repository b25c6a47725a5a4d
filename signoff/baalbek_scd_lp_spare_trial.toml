# BAALBEK-SCD sign-off configuration, trial of a metal-only change on the lp_spare block (not released)

include = ["signoff/baalbek_scd_lp.limits.toml", "signoff/baalbek_scd.common.toml"]
design = "lp_spare/trial/design.json"
patience = 3

# The routed block that the trial starts from; make's TRIAL_BASE gives it with -D base=
[vars]
base = "build/lp_spare"

# modes, with the part's period from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCD_GRADE = "lp_spare" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCD_GRADE = "lp_spare" }

[files]
synth = "build/lp_spare_trial/synth/baalbek_scd.v"
def = "build/lp_spare_trial/layout/baalbek_scd.def"
gds = "build/lp_spare_trial/layout/baalbek_scd.gds"

# A metal-only change: the spare cells take the new logic, so every cell, fill included,
# stays where the routed lp_spare block has it, and only wires and vias change
[frozen]
start = "$base/layout/baalbek_scd.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the change is made as it would be on a block whose base layers are already on masks, by reconnecting the spare cells on metal alone, and the block keeps its place in the stripe"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
