# BAALBEK-SCD sign-off configuration, release 1.0

include = ["signoff/baalbek_scd.limits.toml", "signoff/baalbek_scd.modes.toml", "signoff/baalbek_scd.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/baalbek_scd.v"
def = "build/layout/baalbek_scd.def"
gds = "build/layout/baalbek_scd.gds"

# the project's own checks, each on its built files with one planted fault
[[fault]]
name = "liberty_pulse_width_credit"
build = "python3 tests/faults/drop_pulse_credit.py build/views/baalbek_scd_ss.model.lib build/views/baalbek_scd_ss.lib"
command = "python3 scripts/check_liberty.py build/views/baalbek_scd.func.view.sdc --expect ss tt ff --corner ss build/views/baalbek_scd_ss.lib build/views/baalbek_scd_ss.ports.tsv --corner tt build/views/baalbek_scd_tt.lib build/views/baalbek_scd_tt.ports.tsv --corner ff build/views/baalbek_scd_ff.lib build/views/baalbek_scd_ff.ports.tsv"
says = "MISS pulse_high clk against clk"
needs = ["build/views/baalbek_scd_ss.model.lib", "build/views/baalbek_scd_ss.lib", "build/views/baalbek_scd_tt.lib", "build/views/baalbek_scd_ff.lib"]
release = true

[[fault]]
name = "lef_chain_pin_layer"
build = "python3 tests/faults/lef_chain_layer.py build/views/baalbek_scd.lef"
command = "python3 scripts/check_lef_pins.py build/views/baalbek_scd.lef --netlist build/views/baalbek_scd.v"
says = "143 of 144 west chain pins"
needs = ["build/views/baalbek_scd.v"]
release = true

[[fault]]
name = "floorplan_chain_pin_unpaired"
build = "python3 tests/faults/unpair_chain_pin.py build/layout/baalbek_scd.place.def"
command = "python3 scripts/check_floorplan.py build/layout/baalbek_scd.place.def --start build/layout/3_scan.def --chains build/layout/scan_chains.tsv"
says = "1 not, such as res_in_data[7]"
needs = ["build/layout/baalbek_scd.place.def", "build/layout/3_scan.def"]
release = true

[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/late_clock_sink.py build/reports/route_clock_arrivals.tsv"
command = "python3 scripts/clock_report.py build/reports/route_clock_arrivals.tsv"
says = "MISS ss skew"
needs = ["build/reports/route_clock_arrivals.tsv"]
release = true

[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/faults/m7_reserved_track.py build/layout/baalbek_scd.def"
command = "python3 scripts/check_m7.py build/layout/baalbek_scd.def"
says = "none on a reserved track; 1 are"
needs = ["build/layout/baalbek_scd.def"]
release = true

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/slvt_swap.py build/layout/baalbek_scd.def"
command = "python3 scripts/check_slvt.py build/layout/baalbek_scd.def --limit 25"
says = "check_slvt: MISS"
needs = ["build/layout/baalbek_scd.def"]
release = true
