# BAALBEK-SCD sign-off configuration, release 1.5: the error mask, in metal only on release 1.4's base

include = ["signoff/baalbek_scd_lp.limits.toml", "signoff/baalbek_scd.common.toml"]
design = "lp_eco/design.json"
patience = 3

# modes, with the revision's period from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCD_GRADE = "lp_spare" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCD_GRADE = "lp_spare" }

[files]
synth = "build/lp_eco/synth/baalbek_scd.v"
def = "build/lp_eco/layout/baalbek_scd.def"
gds = "build/lp_eco/layout/baalbek_scd.gds"

# The change is made in metal only: base layers, pins, pin order and outline stay those of
# release 1.4's routed block, whose spare cells it reconnects
[frozen]
start = "build/lp_spare/layout/baalbek_scd.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.5 is a metal-only change on release 1.4, whose base-layer masks are taken as fixed"

# hand-off views of the part, committed and rebuilt by make lp_eco-handoff
[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd.lef"
built = "build/lp_eco/handoff/baalbek_scd.lef"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd_ss.lib"
built = "build/lp_eco/handoff/baalbek_scd_ss.lib"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd_tt.lib"
built = "build/lp_eco/handoff/baalbek_scd_tt.lib"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd_ff.lib"
built = "build/lp_eco/handoff/baalbek_scd_ff.lib"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd.pins.tsv"
built = "build/lp_eco/handoff/baalbek_scd.pins.tsv"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd.func.sdc"
built = "build/lp_eco/handoff/baalbek_scd.func.sdc"

[[rebuilt]]
committed = "handoff/lp_eco/baalbek_scd.shift.sdc"
built = "build/lp_eco/handoff/baalbek_scd.shift.sdc"

# the project's own checks, each on its built files with one planted fault
[[fault]]
name = "liberty_pulse_width_credit"
build = "python3 tests/faults/drop_pulse_credit.py build/lp_eco/views/baalbek_scd_ss.model.lib build/lp_eco/views/baalbek_scd_ss.lib"
command = "python3 scripts/check_liberty.py build/lp_eco/views/baalbek_scd.func.view.sdc --expect ss tt ff --corner ss build/lp_eco/views/baalbek_scd_ss.lib build/lp_eco/views/baalbek_scd_ss.ports.tsv --corner tt build/lp_eco/views/baalbek_scd_tt.lib build/lp_eco/views/baalbek_scd_tt.ports.tsv --corner ff build/lp_eco/views/baalbek_scd_ff.lib build/lp_eco/views/baalbek_scd_ff.ports.tsv"
says = "MISS pulse_high clk against clk"
needs = ["build/lp_eco/views/baalbek_scd_ss.model.lib", "build/lp_eco/views/baalbek_scd_ss.lib", "build/lp_eco/views/baalbek_scd_tt.lib", "build/lp_eco/views/baalbek_scd_ff.lib"]
release = true

[[fault]]
name = "lef_chain_pin_layer"
build = "python3 tests/faults/lef_chain_layer.py build/lp_eco/views/baalbek_scd.lef"
command = "python3 scripts/check_lef_pins.py build/lp_eco/views/baalbek_scd.lef --netlist build/lp_eco/views/baalbek_scd.v"
says = "143 of 144 west chain pins"
needs = ["build/lp_eco/views/baalbek_scd.v", "build/lp_eco/views/baalbek_scd.lef"]
release = true

[[fault]]
name = "floorplan_chain_pin_unpaired"
build = "python3 tests/faults/unpair_chain_pin.py build/lp_eco/layout/baalbek_scd.def"
command = "python3 scripts/check_floorplan.py build/lp_eco/layout/baalbek_scd.def --start build/lp_spare/layout/3_scan.def --chains build/lp_eco/layout/scan_chains.tsv --outline-start build/layout/3_scan.def"
says = "1 not, such as res_in_data[7]"
needs = ["build/lp_eco/layout/baalbek_scd.def", "build/lp_spare/layout/3_scan.def", "build/lp_eco/layout/scan_chains.tsv", "build/layout/3_scan.def"]
release = true

[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/late_clock_sink.py build/lp_eco/reports/route_clock_arrivals.tsv"
command = "python3 scripts/clock_report.py build/lp_eco/reports/route_clock_arrivals.tsv"
says = "MISS ss skew"
needs = ["build/lp_eco/reports/route_clock_arrivals.tsv"]
release = true

[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/faults/m7_reserved_track.py build/lp_eco/layout/baalbek_scd.def"
command = "python3 scripts/check_m7.py build/lp_eco/layout/baalbek_scd.def"
says = "none on a reserved track; 1 are"
needs = ["build/lp_eco/layout/baalbek_scd.def"]
release = true

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/slvt_swap.py build/lp_eco/layout/baalbek_scd.def"
command = "python3 scripts/check_slvt.py build/lp_eco/layout/baalbek_scd.def --limit 25"
says = "check_slvt: MISS"
needs = ["build/lp_eco/layout/baalbek_scd.def"]
release = true
