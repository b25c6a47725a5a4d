# Stops on an unknown grade or a missing clk

GRADE_STOP = $(BUILD)/grade_stop
GRADE_STOP_TREE = $(GRADE_STOP)/no_clk
GRADE_STOP_RUN = $(GRADE_STOP)/run
GRADE_STOP_UNKNOWN := no_such_grade
GRADE_STOP_SYNTH_GRADE := synth: stopped before synthesis.*no speed grade named $(GRADE_STOP_UNKNOWN)
GRADE_STOP_SYNTH_CLK := synth: stopped before synthesis.*func.sdc creates no clock clk
GRADE_STOP_STAGE_GRADE := floorplan.tcl.*grades: no speed grade named $(GRADE_STOP_UNKNOWN)
GRADE_STOP_STAGE_CLK := load: stopped.*func.sdc creates no clock clk

.PHONY: grade-stop-broken

# Synthesis and the floorplan stage under a grade that constraints/grades.tcl lacks, and on
# a copy of the tree whose func.sdc creates no clk. Each run must stop with its own message,
# synthesis before its long step. The stage takes this build's netlist and register-file
# views through links.
grade-stop-broken:
	$(MAKE) --no-print-directory $(NETLIST) $(MACRO_VIEWS)
	rm -rf $(GRADE_STOP_TREE) $(GRADE_STOP_RUN)
	mkdir -p $(GRADE_STOP_TREE)/tools $(GRADE_STOP_RUN)
	cp -r rtl constraints flow $(GRADE_STOP_TREE)/
	cp tools/synth.tcl $(GRADE_STOP_TREE)/tools/
	sed -i '/create_clock.* -name clk /d' $(GRADE_STOP_TREE)/constraints/func.sdc
	@if grep -n -- '-name clk ' $(GRADE_STOP_TREE)/constraints/func.sdc; then \
	  echo "$@: the copy of func.sdc still creates clk"; exit 1; fi
	ln -s $(abspath $(SYNTH)) $(GRADE_STOP_RUN)/synth
	ln -s $(abspath $(BUILD)/macro_views) $(GRADE_STOP_RUN)/macro_views
	@echo "$@: synthesis under grade $(GRADE_STOP_UNKNOWN)"
	$(call run_broken,$(GRADE_STOP)/synth_unknown_grade.log,$(GRADE_STOP_SYNTH_GRADE),\
	  SCD_GRADE=$(GRADE_STOP_UNKNOWN) $(SYNTH_TOOL) tools/synth.tcl $(GRADE_STOP)/synth_unknown/$(DESIGN).v \
	  $(GRADE_STOP)/synth_unknown/stages $(GRADE_STOP)/synth_unknown/reports)
	@echo "$@: synthesis of the copy without clk"
	$(call run_broken,$(GRADE_STOP)/synth_no_clk.log,$(GRADE_STOP_SYNTH_CLK),\
	  $(SYNTH_TOOL) $(GRADE_STOP_TREE)/tools/synth.tcl $(GRADE_STOP)/synth_no_clk/$(DESIGN).v \
	  $(GRADE_STOP)/synth_no_clk/stages $(GRADE_STOP)/synth_no_clk/reports)
	@echo "$@: floorplan stage under grade $(GRADE_STOP_UNKNOWN)"
	$(call run_broken,$(GRADE_STOP)/floorplan_unknown_grade.log,$(GRADE_STOP_STAGE_GRADE),\
	  SCD_GRADE=$(GRADE_STOP_UNKNOWN) FLOW_BUILD_DIR=$(abspath $(GRADE_STOP_RUN)) $(PNR_CMD) flow/floorplan.tcl)
	@echo "$@: floorplan stage of the copy without clk"
	$(call run_broken,$(GRADE_STOP)/floorplan_no_clk.log,$(GRADE_STOP_STAGE_CLK),\
	  FLOW_BUILD_DIR=$(abspath $(GRADE_STOP_RUN)) $(PNR_CMD) $(GRADE_STOP_TREE)/flow/floorplan.tcl)
	@echo "$@: synthesis and the floorplan stage stopped on each input"
