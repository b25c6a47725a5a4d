# BAALBEK-SCD sign-off configuration, 1.55 GHz speed grade (release 1.1's function laid out anew)

include = ["signoff/baalbek_scd_g1550.limits.toml", "signoff/baalbek_scd.common.toml"]
design = "grade/design.json"
patience = 3

# modes, with the grade's period from constraints/grades.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCD_GRADE = "g1550" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SCD_GRADE = "g1550" }

[files]
synth = "build/g1550/synth/baalbek_scd.v"
def = "build/g1550/layout/baalbek_scd.def"
gds = "build/g1550/layout/baalbek_scd.gds"

# The grade drops into release 1.1's place in the stripe: its ports, pin shapes, pin order
# and outline are those of release 1.1's routed block. Cells and wires inside are new.
[frozen]
start = "build/eco/layout/baalbek_scd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in for release 1.1 in the same stripe, so that a chip picks a grade without changing its floorplan"

# hand-off views of the speed grade, committed and rebuilt by make g1550-handoff
[[rebuilt]]
committed = "handoff/g1550/baalbek_scd.lef"
built = "build/g1550/handoff/baalbek_scd.lef"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd_ss.lib"
built = "build/g1550/handoff/baalbek_scd_ss.lib"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd_tt.lib"
built = "build/g1550/handoff/baalbek_scd_tt.lib"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd_ff.lib"
built = "build/g1550/handoff/baalbek_scd_ff.lib"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd.pins.tsv"
built = "build/g1550/handoff/baalbek_scd.pins.tsv"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd.func.sdc"
built = "build/g1550/handoff/baalbek_scd.func.sdc"

[[rebuilt]]
committed = "handoff/g1550/baalbek_scd.shift.sdc"
built = "build/g1550/handoff/baalbek_scd.shift.sdc"

# the project's own checks, each on its built files with one planted fault
[[fault]]
name = "liberty_pulse_width_credit"
build = "python3 tests/faults/drop_pulse_credit.py build/g1550/views/baalbek_scd_ss.model.lib build/g1550/views/baalbek_scd_ss.lib"
command = "python3 scripts/check_liberty.py build/g1550/views/baalbek_scd.func.view.sdc --expect ss tt ff --corner ss build/g1550/views/baalbek_scd_ss.lib build/g1550/views/baalbek_scd_ss.ports.tsv --corner tt build/g1550/views/baalbek_scd_tt.lib build/g1550/views/baalbek_scd_tt.ports.tsv --corner ff build/g1550/views/baalbek_scd_ff.lib build/g1550/views/baalbek_scd_ff.ports.tsv"
says = "MISS pulse_high clk against clk"
needs = ["build/g1550/views/baalbek_scd_ss.model.lib", "build/g1550/views/baalbek_scd_ss.lib", "build/g1550/views/baalbek_scd_tt.lib", "build/g1550/views/baalbek_scd_ff.lib"]
release = true

[[fault]]
name = "lef_chain_pin_layer"
build = "python3 tests/faults/lef_chain_layer.py build/g1550/views/baalbek_scd.lef"
command = "python3 scripts/check_lef_pins.py build/g1550/views/baalbek_scd.lef --netlist build/g1550/views/baalbek_scd.v"
says = "143 of 144 west chain pins"
needs = ["build/g1550/views/baalbek_scd.v", "build/g1550/views/baalbek_scd.lef"]
release = true

[[fault]]
name = "floorplan_chain_pin_unpaired"
build = "python3 tests/faults/unpair_chain_pin.py build/g1550/layout/baalbek_scd.place.def"
command = "python3 scripts/check_floorplan.py build/g1550/layout/baalbek_scd.place.def --start build/g1550/layout/3_scan.def --chains build/g1550/layout/scan_chains.tsv --outline-start build/layout/3_scan.def"
says = "1 not, such as res_in_data[7]"
needs = ["build/g1550/layout/baalbek_scd.place.def", "build/g1550/layout/3_scan.def", "build/g1550/layout/scan_chains.tsv", "build/layout/3_scan.def"]
release = true

[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/late_clock_sink.py build/g1550/reports/route_clock_arrivals.tsv"
command = "python3 scripts/clock_report.py build/g1550/reports/route_clock_arrivals.tsv"
says = "MISS ss skew"
needs = ["build/g1550/reports/route_clock_arrivals.tsv"]
release = true

[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/faults/m7_reserved_track.py build/g1550/layout/baalbek_scd.def"
command = "python3 scripts/check_m7.py build/g1550/layout/baalbek_scd.def"
says = "none on a reserved track; 1 are"
needs = ["build/g1550/layout/baalbek_scd.def"]
release = true

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/slvt_swap.py build/g1550/layout/baalbek_scd.def"
command = "python3 scripts/check_slvt.py build/g1550/layout/baalbek_scd.def --limit 25"
says = "check_slvt: MISS"
needs = ["build/g1550/layout/baalbek_scd.def"]
release = true
