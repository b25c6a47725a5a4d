# Power breakdown of a sign-off run

POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)_eco
POWER_BREAKDOWN = $(BUILD)/power/breakdown_$(notdir $(POWER_RUN))
POWER_RUN_FILES := report.json power/instances.tsv power/power.tcl activity/activity.tcl activity/run.log \
  activity/run.log.cmd layout/final.v

.PHONY: power-breakdown

# Break down the power of a finished power check. The target starts no layout or sign-off
# run, so a missing input fails here.
power-breakdown:
	@for file in $(POWER_RUN_FILES); do \
	  if [ ! -f $(POWER_RUN)/$$file ]; then \
	    echo "$@: FAIL, $(POWER_RUN)/$$file is missing; run sign-off's power check into $(POWER_RUN) first"; exit 1; \
	  fi; \
	done
	@mkdir -p $(POWER_BREAKDOWN)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --sim "$(BENCH_SIM_CMD)" --out $(POWER_BREAKDOWN) \
	  2>&1 | tee $(POWER_BREAKDOWN)/breakdown.log
