# BAALBEK-SCD sign-off configuration

include = "signoff/baalbek_scd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/baalbek_scd.v"
def = "build/layout/baalbek_scd.def"
gds = "build/layout/baalbek_scd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macro_views/fakeregfile_64x64_ss.lib", typical = "build/macro_views/fakeregfile_64x64.lib", fast = "build/macro_views/fakeregfile_64x64_ff.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/macro_views/fakeregfile_128x64_ss.lib", typical = "build/macro_views/fakeregfile_128x64.lib", fast = "build/macro_views/fakeregfile_128x64_ff.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on apb_psel in its setup phase and holds apb_pready low until the access ends, so the access phase needs no separate qualifier"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_apb_sync.u_stage1", "u_core_rst_apb_sync.u_stage2", "u_rst_sync.u_stage1", "u_rst_sync.u_stage2"]
modes = ["func"]
reason = "decoder reset port, asserted at once and released through two-stage synchronisers in clk and in apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.u_stage1", "u_apb_rst_sync.u_stage2"]
modes = ["func"]
reason = "bus reset port, asserted at once and released through a two-stage synchroniser in apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.reset_out[0]"]
reason = "the decoder domain's reset, seen by the bus side as a level through a two-flop synchroniser"

# request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data"]
reason = "held stable in apb_clk while the request is high, and taken in clk only after the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_data", "u_config.response_error"]
reason = "held stable in clk while the acknowledge is high, and taken in apb_clk only after the synchronised acknowledge rises"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "handoff/baalbek_scd.lef"
built = "build/handoff/baalbek_scd.lef"

[[rebuilt]]
committed = "handoff/baalbek_scd_ss.lib"
built = "build/handoff/baalbek_scd_ss.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd_tt.lib"
built = "build/handoff/baalbek_scd_tt.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd_ff.lib"
built = "build/handoff/baalbek_scd_ff.lib"

[[rebuilt]]
committed = "handoff/baalbek_scd.pins.tsv"
built = "build/handoff/baalbek_scd.pins.tsv"

[[rebuilt]]
committed = "handoff/baalbek_scd.func.sdc"
built = "build/handoff/baalbek_scd.func.sdc"

[[rebuilt]]
committed = "handoff/baalbek_scd.shift.sdc"
built = "build/handoff/baalbek_scd.shift.sdc"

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
