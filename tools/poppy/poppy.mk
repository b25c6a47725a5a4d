# Simulator commands of the netlist checks

POPPY ?= poppy

# Scan shift and the four-state run after reset. The runners add the file list and the
# plusargs. Netlists run from X with the kit's cell models and without their specify blocks.
SCAN_SIM_CMD = $(POPPY) sim -nospecify --top scan_shift_tb -f
XCHECK_SIM_CMD = $(POPPY) sim -nospecify --top xcheck_tb -f

# Twelve abutted copies of the RTL from a random two-state start. The runner puts each
# run's seed in place of {seed}.
STRIPE_SIM_CMD = $(POPPY) sim --top stripe_tb --two-state-module baalbek_scd --two-state=random:{seed} -f

# One run of the top-level testbench on the RTL or a netlist. The runner adds the file list,
# the run's plusargs and +period_ns.
BENCH_SIM_CMD = $(POPPY) sim -nospecify --threads 4 --top baalbek_scd_tb -f

# The same from a random two-state start of the design, drawn from the run's seed in place
# of {seed}
RANDOM_BENCH_SIM_CMD = $(POPPY) sim -nospecify --threads 4 --top baalbek_scd_tb --two-state-module baalbek_scd \
  --two-state=random:{seed} -f
