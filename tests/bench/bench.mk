# Locked testbench on the speed grade

G1550_BENCH = $(G1550)/bench
G1550_BENCH_ROUTED = $(G1550)/views/$(DESIGN).v
FRAMECNT_PLUSARGS = +test=framecnt +seed=9
LOCKED_BENCH = $(PYTHON) tests/bench/run_locked.py --design grade/design.json --sim "$(BENCH_SIM_CMD)" \
  --plusargs "$(FRAMECNT_PLUSARGS)"

# The bench's FRAMECNT sweep needs four apb_clk periods in a row that each span the same
# number of clk edges. That holds at 709 ps and never at the grade's 645 ps (8, 8, 8 and 7
# edges), so the grade's RTL and netlists run the framecnt test at 709 ps. The netlists
# simulate without delays, so the period moves only the bench's stimulus.
FRAMECNT_PERIOD_NS = 0.709
G1550_PERIOD_NS = 0.645

.PHONY: g1550-framecnt g1550-framecnt-rtl g1550-framecnt-synth g1550-framecnt-routed g1550-framecnt-645

g1550-framecnt: g1550-framecnt-rtl g1550-framecnt-synth g1550-framecnt-routed

g1550-framecnt-rtl: eco-src
	$(LOCKED_BENCH) --period $(FRAMECNT_PERIOD_NS) --out $(G1550_BENCH)/framecnt_rtl

g1550-framecnt-synth: eco-src
	$(LOCKED_BENCH) --period $(FRAMECNT_PERIOD_NS) --netlist $(G1550_NETLIST) --out $(G1550_BENCH)/framecnt_synth

g1550-framecnt-routed: eco-src
	$(LOCKED_BENCH) --period $(FRAMECNT_PERIOD_NS) --netlist $(G1550_BENCH_ROUTED) --out $(G1550_BENCH)/framecnt_routed

# The same run at the grade's period must fail in the sweep and nowhere else
G1550_FRAMECNT_645_LOG = $(G1550_BENCH)/framecnt_645.log

g1550-framecnt-645: eco-src
	@mkdir -p $(G1550_BENCH)
	@echo "$@: $(FRAMECNT_PLUSARGS) at $(G1550_PERIOD_NS) ns on the RTL, log in $(G1550_FRAMECNT_645_LOG)"
	@if $(LOCKED_BENCH) --period $(G1550_PERIOD_NS) --out $(G1550_BENCH)/framecnt_645 > $(G1550_FRAMECNT_645_LOG) 2>&1; \
	  then tail -5 $(G1550_FRAMECNT_645_LOG); echo "$@: the run passed at the grade's period"; exit 1; fi
	@grep "^bench: [0-9]* x " $(G1550_FRAMECNT_645_LOG) || true
	@grep -q "^bench: FAIL .*: the bench failed with" $(G1550_FRAMECNT_645_LOG) || \
	  (tail -5 $(G1550_FRAMECNT_645_LOG); echo "$@: the bench gave no verdict"; exit 1)
	@grep -q "^bench: [0-9]* x framecnt: no start gives offset" $(G1550_FRAMECNT_645_LOG) || \
	  (echo "$@: failed, but not in the sweep"; exit 1)
	@if grep "^bench: [0-9]* x " $(G1550_FRAMECNT_645_LOG) | grep -vq " x framecnt: no start gives offset"; then \
	  echo "$@: failed in more than the sweep"; exit 1; fi
	@echo "$@: failed in the sweep alone, as it must"
