# Simulation of twelve abutted copies

PYTHON ?= python3
STRIPE := build/stripe
STRIPE_RUN = $(PYTHON) tests/stripe/run_stripe.py --sim "$(STRIPE_SIM_CMD)"

.PHONY: stripe-bench stripe-bench-broken

stripe-bench:
	$(STRIPE_RUN) --out $(STRIPE)/runs

# The stripe reset one clk edge shorter than its minimum must let a stale beat out.
stripe-bench-broken:
	@mkdir -p $(STRIPE)
	@if $(STRIPE_RUN) --out $(STRIPE)/shortened --shortened > $(STRIPE)/shortened.log 2>&1; then \
	  tail -5 $(STRIPE)/shortened.log; echo "$@: the shortened stripe reset passed"; exit 1; fi
	@grep -m 1 "ERROR.*stale beat at the east end" $(STRIPE)/shortened.log || \
	  (tail -5 $(STRIPE)/shortened.log; echo "$@: failed, but not with a stale beat"; exit 1)
	@echo "$@: failed as it must, see $(STRIPE)/shortened.log"
