# BAALBEK-SCD sign-off configuration, release 1.1 (FRAMECNT as an ECO on release 1.0)

include = ["signoff/baalbek_scd.limits.toml", "signoff/baalbek_scd.common.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/baalbek_scd.v"
def = "build/eco/layout/baalbek_scd.def"
gds = "build/eco/layout/baalbek_scd.gds"
