# BAALBEK-SCD sign-off settings shared by release 1.0, release 1.1 and the 1.55 GHz grade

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
