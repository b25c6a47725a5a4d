# Flat timing of the result chain between two abutted copies

PYTHON ?= python3
CHAIN := build/chain
CHAIN_VIEWS ?= build/views
CHAIN_NETLIST ?= $(CHAIN_VIEWS)/baalbek_scd.v
CHAIN_SPEF ?= build/layout/baalbek_scd.spef
CHAIN_MACRO_VIEWS ?= build/macro_views
CHAIN_OUT ?= $(CHAIN)
CHAIN_STA_CMD ?= $(PNR_CMD)

# Copy 1, east of copy 0, from the same build unless given its own
CHAIN_EAST_VIEWS ?= $(CHAIN_VIEWS)
CHAIN_EAST_NETLIST ?= $(if $(filter $(CHAIN_VIEWS),$(CHAIN_EAST_VIEWS)),$(CHAIN_NETLIST),$(CHAIN_EAST_VIEWS)/baalbek_scd.v)
CHAIN_EAST_SPEF ?= $(CHAIN_SPEF)
CHAIN_EAST_MACRO_VIEWS ?= $(CHAIN_MACRO_VIEWS)

CHAIN_RUN = $(PYTHON) tests/chain/run_chain.py --views $(CHAIN_VIEWS) --netlist $(CHAIN_NETLIST) \
  --spef $(CHAIN_SPEF) --macro-views $(CHAIN_MACRO_VIEWS) --east-views $(CHAIN_EAST_VIEWS) \
  --east-netlist $(CHAIN_EAST_NETLIST) --east-spef $(CHAIN_EAST_SPEF) --east-macro-views $(CHAIN_EAST_MACRO_VIEWS) \
  --tool "$(CHAIN_STA_CMD)" --threads 4

# Offset of copy 1's clk after copy 0's, in ps, and one beyond the hold side of the window
CHAIN_OFFSET ?= 0
CHAIN_BROKEN_OFFSET ?= 80

.PHONY: chain-timing chain-timing-offset chain-timing-broken

chain-timing:
	$(CHAIN_RUN) --out $(CHAIN_OUT)

chain-timing-offset:
	$(CHAIN_RUN) --out $(CHAIN_OUT)/offset --offset $(CHAIN_OFFSET)

# Copy 1's clk that late must leave a hold path between the copies short.
chain-timing-broken:
	@mkdir -p $(CHAIN_OUT)
	@if $(CHAIN_RUN) --out $(CHAIN_OUT)/broken --offset $(CHAIN_BROKEN_OFFSET) > $(CHAIN_OUT)/broken.log 2>&1; then \
	  tail -5 $(CHAIN_OUT)/broken.log; echo "$@: $(CHAIN_BROKEN_OFFSET) ps passed"; exit 1; fi
	@grep -m 1 "FAIL negative hold slack" $(CHAIN_OUT)/broken.log || \
	  (tail -5 $(CHAIN_OUT)/broken.log; echo "$@: failed, but not with a negative hold slack"; exit 1)
	@echo "$@: failed as it must, see $(CHAIN_OUT)/broken.log"

# Copy 0's hold at its own endpoints in the flat setup against the block timed alone with its
# own constraints, at SS and FF
CHAIN_INTERNAL_BUDGET ?= 5
.PHONY: chain-internal-hold chain-internal-hold-broken

chain-internal-hold:
	$(CHAIN_RUN) --methods netlist --internal-hold --internal-budget $(CHAIN_INTERNAL_BUDGET) --out $(CHAIN_OUT)/internal

# A SPEF that keeps the chain nets and one other net in ten must stop the block alone.
chain-internal-hold-broken:
	@mkdir -p $(CHAIN_OUT)/internal_broken
	$(PYTHON) tests/faults/thin_spef.py $(CHAIN_SPEF) $(CHAIN_OUT)/internal_broken/thin.spef
	@if $(MAKE) --no-print-directory chain-internal-hold CHAIN_SPEF=$(CHAIN_OUT)/internal_broken/thin.spef \
	  CHAIN_OUT=$(CHAIN_OUT)/internal_broken > $(CHAIN_OUT)/internal_broken.log 2>&1; then \
	  tail -5 $(CHAIN_OUT)/internal_broken.log; echo "$@: the thinned SPEF passed"; exit 1; fi
	@grep -m 1 "leaves .* drivers without parasitics" $(CHAIN_OUT)/internal_broken.log || \
	  (tail -5 $(CHAIN_OUT)/internal_broken.log; echo "$@: failed, but not on the missing parasitics"; exit 1)
	@rm -f $(CHAIN_OUT)/internal_broken/thin.spef
	@echo "$@: failed as it must, see $(CHAIN_OUT)/internal_broken.log"
