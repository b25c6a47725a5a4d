# BAALBEK-SCD modes of the 1.41 GHz part, releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
