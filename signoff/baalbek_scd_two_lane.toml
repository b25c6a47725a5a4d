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

# hand-off views of the part, committed and rebuilt by make two_lane-handoff
[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd.lef"
built = "build/two_lane/handoff/baalbek_scd.lef"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd_ss.lib"
built = "build/two_lane/handoff/baalbek_scd_ss.lib"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd_tt.lib"
built = "build/two_lane/handoff/baalbek_scd_tt.lib"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd_ff.lib"
built = "build/two_lane/handoff/baalbek_scd_ff.lib"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd.pins.tsv"
built = "build/two_lane/handoff/baalbek_scd.pins.tsv"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd.func.sdc"
built = "build/two_lane/handoff/baalbek_scd.func.sdc"

[[rebuilt]]
committed = "handoff/two_lane/baalbek_scd.shift.sdc"
built = "build/two_lane/handoff/baalbek_scd.shift.sdc"

# the project's own checks, each on its built files with one planted fault. The floorplan
# check reads signoff/pending, which holds the part's starting utilisation, so that it
# passes on a clean copy and the unpaired chain pin is its only miss.
[[fault]]
name = "liberty_pulse_width_credit"
build = "python3 tests/faults/drop_pulse_credit.py build/two_lane/views/baalbek_scd_ss.model.lib build/two_lane/views/baalbek_scd_ss.lib"
command = "python3 scripts/check_liberty.py build/two_lane/views/baalbek_scd.func.view.sdc --expect ss tt ff --corner ss build/two_lane/views/baalbek_scd_ss.lib build/two_lane/views/baalbek_scd_ss.ports.tsv --corner tt build/two_lane/views/baalbek_scd_tt.lib build/two_lane/views/baalbek_scd_tt.ports.tsv --corner ff build/two_lane/views/baalbek_scd_ff.lib build/two_lane/views/baalbek_scd_ff.ports.tsv"
says = "MISS pulse_high clk against clk"
needs = ["build/two_lane/views/baalbek_scd_ss.model.lib", "build/two_lane/views/baalbek_scd_ss.lib", "build/two_lane/views/baalbek_scd_tt.lib", "build/two_lane/views/baalbek_scd_ff.lib"]
release = true

[[fault]]
name = "lef_chain_pin_layer"
build = "python3 tests/faults/lef_chain_layer.py build/two_lane/views/baalbek_scd.lef"
command = "python3 scripts/check_lef_pins.py build/two_lane/views/baalbek_scd.lef --netlist build/two_lane/views/baalbek_scd.v"
says = "143 of 144 west chain pins"
needs = ["build/two_lane/views/baalbek_scd.v", "build/two_lane/views/baalbek_scd.lef"]
release = true

[[fault]]
name = "floorplan_chain_pin_unpaired"
build = "python3 tests/faults/unpair_chain_pin.py build/two_lane/layout/baalbek_scd.def"
command = "env SCD_GRADE=two_lane python3 scripts/check_floorplan.py build/two_lane/layout/baalbek_scd.def --start build/two_lane/layout/3_scan.def --chains build/two_lane/layout/scan_chains_leaf.tsv --pending signoff/pending"
says = "1 not, such as res_in_data[7]"
needs = ["build/two_lane/layout/baalbek_scd.def", "build/two_lane/layout/3_scan.def", "build/two_lane/layout/scan_chains_leaf.tsv"]
release = true

# The chain's valid register has no reset, but synthesis of the part maps the load from
# res_in_valid onto a flip-flop with a synchronous set, so its cell name differs from the
# four-lane parts'.
[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/late_clock_sink.py build/two_lane/reports/route_clock_arrivals.tsv --pin 'u_result.res_out_valid$_SDFF_PP1_/CLK'"
command = "python3 scripts/clock_report.py build/two_lane/reports/route_clock_arrivals.tsv"
says = "MISS ss skew"
needs = ["build/two_lane/reports/route_clock_arrivals.tsv"]
release = true

[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/faults/m7_reserved_track.py build/two_lane/layout/baalbek_scd.def"
command = "python3 scripts/check_m7.py build/two_lane/layout/baalbek_scd.def"
says = "none on a reserved track; 1 are"
needs = ["build/two_lane/layout/baalbek_scd.def"]
release = true

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/slvt_swap.py build/two_lane/layout/baalbek_scd.def"
command = "python3 scripts/check_slvt.py build/two_lane/layout/baalbek_scd.def --limit 25"
says = "check_slvt: MISS"
needs = ["build/two_lane/layout/baalbek_scd.def"]
release = true
