# BAALBEK-SCD sign-off configuration, release 1.1 (FRAMECNT as an ECO on release 1.0)

include = ["signoff/baalbek_scd.limits.toml", "signoff/baalbek_scd.modes.toml", "signoff/baalbek_scd.common.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/baalbek_scd.v"
def = "build/eco/layout/baalbek_scd.def"
gds = "build/eco/layout/baalbek_scd.gds"

# The ECO starts from the routed release 1.0 block: outline, pins, their order and every
# start cell stay where they are, and the grid on M8 and M9 stays as it is
[frozen]
start = "build/layout/baalbek_scd.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "release 1.1 is a functional ECO on the signed-off release 1.0 block, which abuts its neighbours in the stripe"

# ECO bounds: no start cell moved, removed or resized. The patch adds 36 flip-flops and
# 378 gates (the counter, its increment and the last levels of the read multiplexer), and
# repair adds buffers and hold cells on the new paths, about 850 cells in all; rerouted
# nets are those of the new cells, the reconnected register pins, the chain and clock
# leaves that the new flip-flops join, and neighbours that the router moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 3000

# hand-off views of release 1.1, committed and rebuilt by make eco-handoff
[[rebuilt]]
committed = "handoff/baalbek_scd.lef"
built = "build/eco/handoff/baalbek_scd.lef"

[[rebuilt]]
committed = "handoff/baalbek_scd_ss.lib"
built = "build/eco/handoff/baalbek_scd_ss.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd_tt.lib"
built = "build/eco/handoff/baalbek_scd_tt.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd_ff.lib"
built = "build/eco/handoff/baalbek_scd_ff.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd.pins.tsv"
built = "build/eco/handoff/baalbek_scd.pins.tsv"

[[rebuilt]]
committed = "handoff/baalbek_scd.func.sdc"
built = "build/eco/handoff/baalbek_scd.func.sdc"

[[rebuilt]]
committed = "handoff/baalbek_scd.shift.sdc"
built = "build/eco/handoff/baalbek_scd.shift.sdc"

# the project's own checks, each on its built files with one planted fault
[[fault]]
name = "liberty_pulse_width_credit"
build = "python3 tests/faults/drop_pulse_credit.py build/eco/views/baalbek_scd_ss.model.lib build/eco/views/baalbek_scd_ss.lib"
command = "python3 scripts/check_liberty.py build/eco/views/baalbek_scd.func.view.sdc --expect ss tt ff --corner ss build/eco/views/baalbek_scd_ss.lib build/eco/views/baalbek_scd_ss.ports.tsv --corner tt build/eco/views/baalbek_scd_tt.lib build/eco/views/baalbek_scd_tt.ports.tsv --corner ff build/eco/views/baalbek_scd_ff.lib build/eco/views/baalbek_scd_ff.ports.tsv"
says = "MISS pulse_high clk against clk"
needs = ["build/eco/views/baalbek_scd_ss.model.lib", "build/eco/views/baalbek_scd_ss.lib", "build/eco/views/baalbek_scd_tt.lib", "build/eco/views/baalbek_scd_ff.lib"]
release = true

[[fault]]
name = "lef_chain_pin_layer"
build = "python3 tests/faults/lef_chain_layer.py build/eco/views/baalbek_scd.lef"
command = "python3 scripts/check_lef_pins.py build/eco/views/baalbek_scd.lef --netlist build/eco/views/baalbek_scd.v"
says = "143 of 144 west chain pins"
needs = ["build/eco/views/baalbek_scd.v"]
release = true

[[fault]]
name = "floorplan_chain_pin_unpaired"
build = "python3 tests/faults/unpair_chain_pin.py build/eco/layout/baalbek_scd.def"
command = "python3 scripts/check_floorplan.py build/eco/layout/baalbek_scd.def --start build/layout/3_scan.def --chains build/eco/layout/scan_chains.tsv --added-flops build/eco/layout/eco_cells.tsv"
says = "1 not, such as res_in_data[7]"
needs = ["build/eco/layout/baalbek_scd.def", "build/layout/3_scan.def", "build/eco/layout/scan_chains.tsv", "build/eco/layout/eco_cells.tsv"]
release = true

[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/late_clock_sink.py build/eco/reports/route_clock_arrivals.tsv"
command = "python3 scripts/clock_report.py build/eco/reports/route_clock_arrivals.tsv"
says = "MISS ss skew"
needs = ["build/eco/reports/route_clock_arrivals.tsv"]
release = true

[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/faults/m7_reserved_track.py build/eco/layout/baalbek_scd.def"
command = "python3 scripts/check_m7.py build/eco/layout/baalbek_scd.def"
says = "none on a reserved track; 1 are"
needs = ["build/eco/layout/baalbek_scd.def"]
release = true

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/slvt_swap.py build/eco/layout/baalbek_scd.def"
command = "python3 scripts/check_slvt.py build/eco/layout/baalbek_scd.def --limit 25"
says = "check_slvt: MISS"
needs = ["build/eco/layout/baalbek_scd.def"]
release = true
