# Figures of the plan's section Spare cells

SPARE_PLAN := $(BUILD)/spare_plan

.PHONY: spare-plan spare-reach spare-block spare-power spare-budget

spare-plan: spare-reach spare-block spare-power spare-budget

# Added delay of each spare kind against the detour to it, in a small placed bench at SS
spare-reach: $(MACRO_VIEWS) flow/spares.txt
	@mkdir -p $(SPARE_PLAN)
	SPARE_PLAN_DIR=$(abspath $(SPARE_PLAN)) $(PNR_CMD) scripts/spare_reach.tcl 2>&1 | tee $(SPARE_PLAN)/spare_reach.log
	@test -s $(SPARE_PLAN)/spare_reach.tsv || { echo "spare-reach: no table written"; exit 1; }

# A script run on the routed database and flow-extracted SPEF of part $(2), into $(SPARE_PLAN)/$(2)
spare_run = mkdir -p $(SPARE_PLAN)/$(2) && \
  SCD_GRADE=$(2) FLOW_BUILD_DIR=$(abspath $(BUILD)/$(2)) SPARE_PLAN_DIR=$(abspath $(SPARE_PLAN)/$(2)) \
  SPARE_DB=$(abspath $(BUILD)/$(2)/layout/10_final.odb) SPARE_SPEF=$(abspath $(BUILD)/$(2)/layout/$(DESIGN).spef) \
  $(PNR_CMD) scripts/$(1).tcl 2>&1 | tee $(SPARE_PLAN)/$(2)/$(1).log

spare_layouts = $(foreach part,lp_spare lp,$(BUILD)/$(part)/layout/10_final.odb $(BUILD)/$(part)/layout/$(DESIGN).spef)

# The spares of the part with spares, and the slacks of the changes on it and on release
# 1.3's revision, which has no spares
spare-block: $(spare_layouts)
	$(call spare_run,spare_block,lp_spare)
	$(call spare_run,spare_block,lp)
	@test -s $(SPARE_PLAN)/lp_spare/spare_chain_trial.tsv || { echo "spare-block: no chain trial written"; exit 1; }
	@test -s $(SPARE_PLAN)/lp/spare_endpoints.tsv || { echo "spare-block: no endpoints of release 1.3 written"; exit 1; }

# Power of the spares at TT
spare-power: $(spare_layouts)
	$(call spare_run,spare_power,lp_spare)

# Each change's spare against the slack that it joins and the distance to its group, on the
# part with spares; release 1.3's slacks give the longest detours alone
spare-budget: spare-reach spare-block
	$(PYTHON) scripts/spare_budget.py --reach $(SPARE_PLAN)/spare_reach.tsv \
	  --endpoints $(SPARE_PLAN)/lp/spare_endpoints.tsv --branches $(SPARE_PLAN)/lp/spare_read_branches.tsv \
	  --output $(SPARE_PLAN)/lp/spare_budget.tsv
	$(PYTHON) scripts/spare_budget.py --reach $(SPARE_PLAN)/spare_reach.tsv \
	  --endpoints $(SPARE_PLAN)/lp_spare/spare_endpoints.tsv --branches $(SPARE_PLAN)/lp_spare/spare_read_branches.tsv \
	  --output $(SPARE_PLAN)/lp_spare/spare_budget.tsv
