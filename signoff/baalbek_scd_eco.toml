# BAALBEK-SCD sign-off configuration, release 1.1 (FRAMECNT as an ECO on release 1.0)

include = ["signoff/baalbek_scd.limits.toml", "signoff/baalbek_scd.common.toml"]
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
