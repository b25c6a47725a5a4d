# Lock-step runs of the low-power revision against release 1.1

LOCKSTEP := $(LP)/lockstep
LOCKSTEP_PERIOD = 0.709

LOCKSTEP_RUN = $(PYTHON) tests/lockstep/run_lockstep.py --reference $(ECO_SRC)/rtl --revision $(LP_SRC)/rtl \
  --design eco/design.json --models $(ECO_SRC)/rtl/models --sim "$(BENCH_SIM_CMD)" \
  --random-sim "$(RANDOM_BENCH_SIM_CMD)" --period $(LOCKSTEP_PERIOD) --seeds 4 --jobs 4 --cpus 4

.PHONY: lp-lockstep lp-lockstep-broken

# Every bench run of the design description and four more seeds of each random test
lp-lockstep: eco-src lp-src
	$(LOCKSTEP_RUN) --out $(LOCKSTEP)/revision

# The twin misses one leaf load in lane 0 and must fail on a lock-step difference in the ramp run
lp-lockstep-broken: eco-src lp-src
	@mkdir -p $(LOCKSTEP)
	@if $(LOCKSTEP_RUN) --twin --only "+test=ramp" --out $(LOCKSTEP)/twin > $(LOCKSTEP)/twin.log 2>&1; then \
	  tail -5 $(LOCKSTEP)/twin.log; echo "$@: the twin passed"; exit 1; fi
	@grep -m 1 "^lockstep: FAIL .*lock-step difference; first in +test=ramp: LOCKSTEP DIFFERENCE at .*: res_out_data is " \
	  $(LOCKSTEP)/twin.log || (tail -5 $(LOCKSTEP)/twin.log; echo "$@: the twin failed, but not on a lock-step difference"; exit 1)
	@echo "$@: failed as it must, see $(LOCKSTEP)/twin.log"
