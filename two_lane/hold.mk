# Hold repair of the two-lane part

# The breakdown and the flat comparison read a layout as it stands, by default the part's
# own. Give HOLD_LAYOUT (10_final.odb and the SPEF) and HOLD_VIEWS for another one.
HOLD_LAYOUT ?= $(TWO_LANE)/layout
HOLD_VIEWS ?= $(TWO_LANE)/views
HOLD_CORNER ?= ff
HOLD_OUT ?= $(TWO_LANE)/hold
HOLD_RUN = SCD_GRADE=two_lane FLOW_BUILD_DIR=$(abspath $(TWO_LANE)) HOLD_OUT=$(HOLD_OUT)
HOLD_BREAKDOWN = $(PNR_CMD) scripts/hold_breakdown.tcl

.PHONY: two_lane-hold-breakdown two_lane-hold-breakdown-broken two_lane-internal-hold two_lane-internal-hold-broken \
  two_lane-macro-views

# The register-file views of the part's build, which every timing session here reads
two_lane-macro-views:
	$(MAKE) --no-print-directory GRADE=two_lane BUILD=$(TWO_LANE) SYNTH_ROOT=$(TWO_LANE_SRC) macro-views

# Count, area and power of the delay cells by the endpoint class and unit that each serves
two_lane-hold-breakdown: two_lane-macro-views
	@mkdir -p $(HOLD_OUT)
	$(HOLD_RUN) HOLD_CORNER=$(HOLD_CORNER) HOLD_DATABASE=$(HOLD_LAYOUT)/10_final.odb \
	  HOLD_SPEF=$(HOLD_LAYOUT)/$(DESIGN).spef $(HOLD_BREAKDOWN) 2>&1 | tee $(HOLD_OUT)/breakdown_$(HOLD_CORNER).log

# A layout without its SPEF, and a corner that the part has no libraries for, must stop it
two_lane-hold-breakdown-broken: two_lane-macro-views
	@mkdir -p $(HOLD_OUT)/broken
	$(call run_broken,$(HOLD_OUT)/broken/no_spef.log,$(HOLD_OUT)/broken/$(DESIGN).spef is missing,\
	  $(HOLD_RUN) HOLD_CORNER=ff HOLD_DATABASE=$(HOLD_LAYOUT)/10_final.odb HOLD_SPEF=$(HOLD_OUT)/broken/$(DESIGN).spef \
	  $(HOLD_BREAKDOWN))
	$(call run_broken,$(HOLD_OUT)/broken/corner.log,unknown corner 'tt',\
	  $(HOLD_RUN) HOLD_CORNER=tt HOLD_DATABASE=$(HOLD_LAYOUT)/10_final.odb HOLD_SPEF=$(HOLD_LAYOUT)/$(DESIGN).spef \
	  $(HOLD_BREAKDOWN))
	@echo "$@: the breakdown stopped on both broken inputs"

# Copy 0's hold at its own endpoints, flat beside copy 1, against the part timed alone
HOLD_CHAIN_ARGS = CHAIN_VIEWS=$(HOLD_VIEWS) CHAIN_NETLIST=$(HOLD_VIEWS)/$(DESIGN).v \
  CHAIN_SPEF=$(HOLD_LAYOUT)/$(DESIGN).spef CHAIN_MACRO_VIEWS=$(TWO_LANE)/macro_views CHAIN_OUT=$(HOLD_OUT)/chain

two_lane-internal-hold: two_lane-macro-views
	$(MAKE) --no-print-directory chain-internal-hold $(HOLD_CHAIN_ARGS)

two_lane-internal-hold-broken: two_lane-macro-views
	$(MAKE) --no-print-directory chain-internal-hold-broken $(HOLD_CHAIN_ARGS)
