# Checks of the two-lane part

# These read the part's layout as it stands, which two_lane-layout makes, so that a check
# never starts a layout of its own.
TWO_LANE_PLACED := $(TWO_LANE)/layout/$(DESIGN).place.def
TWO_LANE_ROUTED := $(TWO_LANE)/layout/$(DESIGN).def
TWO_LANE_CHAINS := $(TWO_LANE)/layout/scan_chains.tsv
TWO_LANE_ROUTED_CHAINS := $(TWO_LANE)/layout/scan_chains_leaf.tsv
TWO_LANE_VERIF := $(TWO_LANE)/verif
TWO_LANE_SPARE_CHECK := SCD_GRADE=two_lane $(PYTHON) scripts/check_spares.py --pattern flow/spares_two_lane.txt
TWO_LANE_SPARE_INPUTS := scripts/check_spares.py flow/spares_two_lane.txt flow/settings.tcl flow/settings_two_lane.tcl

.PHONY: two_lane-check-spares two_lane-check-spares-broken two_lane-check-spares-placed

# Check the pattern on the placed and on the routed part, both before failing
two_lane-check-spares: $(TWO_LANE_PLACED) $(TWO_LANE_ROUTED) $(TWO_LANE_CHAINS) $(TWO_LANE_ROUTED_CHAINS) \
  $(TWO_LANE_SPARE_INPUTS)
	@status=0; \
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_PLACED) --chains $(TWO_LANE_CHAINS) || status=1; \
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_ROUTED) --chains $(TWO_LANE_ROUTED_CHAINS) || status=1; \
	exit $$status

# The pattern on the placed part alone, for CI
two_lane-check-spares-placed: two_lane-place
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_PLACED) --chains $(TWO_LANE_CHAINS)

# Check a copy without group l1m0_2 and a copy with one cell released and moved
two_lane-check-spares-broken: $(TWO_LANE_PLACED) $(TWO_LANE_CHAINS) $(TWO_LANE_SPARE_INPUTS) \
  tests/faults/drop_spare_group.py tests/faults/move_spare_cell.py
	@mkdir -p $(TWO_LANE_VERIF)
	$(PYTHON) tests/faults/drop_spare_group.py $(TWO_LANE_PLACED) $(TWO_LANE_VERIF)/spares_dropped.def --group l1m0_2
	$(call run_broken,$(TWO_LANE_VERIF)/check_spares_dropped.log,MISS group l1m0_2: 0 of its 12 cells,\
	  $(TWO_LANE_SPARE_CHECK) $(TWO_LANE_VERIF)/spares_dropped.def --chains $(TWO_LANE_CHAINS))
	$(PYTHON) tests/faults/move_spare_cell.py $(TWO_LANE_PLACED) $(TWO_LANE_VERIF)/spares_moved.def \
	  --cell spare_l0m0_3_nand2_0 --move 10
	$(call run_broken,$(TWO_LANE_VERIF)/check_spares_moved.log,MISS group l0m0_3 within 6.0 um,\
	  $(TWO_LANE_SPARE_CHECK) $(TWO_LANE_VERIF)/spares_moved.def --chains $(TWO_LANE_CHAINS))
	@grep -m 1 "MISS every spare cell FIXED" $(TWO_LANE_VERIF)/check_spares_moved.log
	@echo "$@: the check failed on every broken copy"

# Each change's spare against the slack that it joins and the distance to its group, on the
# routed part, as make spare-budget does for release 1.4
.PHONY: two_lane-spare-budget
two_lane-spare-budget: spare-reach $(TWO_LANE)/layout/10_final.odb $(TWO_LANE)/layout/$(DESIGN).spef
	$(call spare_run,spare_block,two_lane)
	@test -s $(SPARE_PLAN)/two_lane/spare_endpoints.tsv || { echo "$@: no endpoints written"; exit 1; }
	$(PYTHON) scripts/spare_budget.py --reach $(SPARE_PLAN)/spare_reach.tsv \
	  --endpoints $(SPARE_PLAN)/two_lane/spare_endpoints.tsv --branches $(SPARE_PLAN)/two_lane/spare_read_branches.tsv \
	  --output $(SPARE_PLAN)/two_lane/spare_budget.tsv

# The floorplan check without the pending list must fail on the part's utilisation, and the
# 1.41 GHz part's check, whose utilisation passes, must fail on a row kept for it
.PHONY: two_lane-check-floorplan-broken
two_lane-check-floorplan-broken: $(TWO_LANE_PLACED) $(PLACED_DEF) scripts/check_floorplan.py
	@mkdir -p $(TWO_LANE_VERIF)
	$(call run_broken,$(TWO_LANE_VERIF)/check_floorplan_unlisted.log,MISS starting utilisation 62.50%,\
	  SCD_GRADE=two_lane $(PYTHON) scripts/check_floorplan.py $(TWO_LANE_PLACED) --start $(TWO_LANE)/layout/3_scan.def \
	  --chains $(TWO_LANE_CHAINS))
	echo "base_starting_utilisation  a row kept after its check passes" > $(TWO_LANE_VERIF)/pending_stale
	$(call run_broken,$(TWO_LANE_VERIF)/check_floorplan_stale.log,lists base_starting_utilisation$(unloaded_comma) but its check passes,\
	  SCD_GRADE=base $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --start $(LAYOUT)/3_scan.def \
	  --chains $(LAYOUT)/scan_chains.tsv --pending $(TWO_LANE_VERIF)/pending_stale)
	@echo "$@: the check failed on both broken inputs"

# The workload with a stripe's west traffic, which sign-off's bench, held to twelve runs,
# leaves out: on the part's RTL, and on a copy whose chain register lets an own beat
# override a west beat, which must fail
TWO_LANE_WEST_PLUSARGS := +test=workload_west +seed=11
TWO_LANE_WEST_BENCH = $(PYTHON) tests/bench/run_locked.py --design two_lane/design.json --sim "$(BENCH_SIM_CMD)" \
  --plusargs "$(TWO_LANE_WEST_PLUSARGS)" --period 0.709
TWO_LANE_WEST_OVERRIDE := scd_result.sv::res_out_data <= res_in_valid ? res_in_data : head_data;::res_out_data <= \
  own_waiting ? head_data : res_in_data;

.PHONY: two_lane-workload-west two_lane-workload-west-netlist two_lane-workload-west-broken
two_lane-workload-west: two_lane-src
	$(TWO_LANE_WEST_BENCH) --out $(TWO_LANE)/bench_west

# The same run on the part's routed netlist
two_lane-workload-west-netlist: two_lane-views
	$(TWO_LANE_WEST_BENCH) --netlist $(TWO_LANE)/views/$(DESIGN).v --out $(TWO_LANE)/bench_west_netlist

two_lane-workload-west-broken: two_lane-src
	$(call run_broken,$(TWO_LANE)/bench_west_broken.log,did not pass through one register,\
	  $(TWO_LANE_WEST_BENCH) --out $(TWO_LANE)/bench_west_broken --edit "$(TWO_LANE_WEST_OVERRIDE)")

# The part's bench with its bound checks on copies of the part's RTL with one survivor of
# its own mutant draw each, which the named check must catch. No run at the ports sees
# these survivors (tb/README.rst, section Known misses).
TWO_LANE_MUTANTS := $(TWO_LANE)/mutants
TWO_LANE_BENCH_RUNNER := $(TWO_LANE_SRC)/tb/run_bench.py

# Build and run one copy, which must fail with the message: two_lane_must_fail(name, run,
# FILE::OLD::NEW, message)
define two_lane_must_fail
	@mkdir -p $(TWO_LANE_MUTANTS)
	@echo "two_lane-mutant-checks: $(1) on $(2)"
	@if $(PYTHON) $(TWO_LANE_BENCH_RUNNER) --cases tests/cases --folder $(TWO_LANE_MUTANTS)/$(1) --only "$(2)" \
	  --edit "$(3)" > $(TWO_LANE_MUTANTS)/$(1).log 2>&1; then \
	  tail -5 $(TWO_LANE_MUTANTS)/$(1).log; echo "two_lane-mutant-checks: $(1) passed the bench"; exit 1; fi
	@grep -h -m 1 -F "$(4)" $(TWO_LANE_MUTANTS)/$(1)/*.log || \
	  (tail -5 $(TWO_LANE_MUTANTS)/$(1).log; echo "two_lane-mutant-checks: $(1) failed, but not with '$(4)'"; exit 1)
	@echo "two_lane-mutant-checks: $(1) caught"
endef

.PHONY: two_lane-mutant-checks
two_lane-mutant-checks: two_lane-src
	$(call two_lane_must_fail,write_clock,test=stalls,rtl/scd_ram_128x64.sv::.wclk      (clk)::.wclk      (~clk),before the rising edge that writes it)
	$(call two_lane_must_fail,psum_word13,test=ramp,rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}})::((sums[q] & {4{~clear}}) ^ ((q == 13) ? 4'b0001 : 4'b0000)),but the decisions folded since its clear give)
	$(call two_lane_must_fail,psum_word3,test=ramp,rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}})::((sums[q] & {4{~clear}}) ^ ((q == 3) ? 4'b1000 : 4'b0000)),but the decisions folded since its clear give)
	$(call two_lane_must_fail,release_type,test=ramp,rtl/scd_lane_ctrl.sv::(right_stage1 & ~quick_type);::right_stage1;,released a step while the controller was not waiting)

# Proofs on the part's own files
include two_lane/proofs.mk

# The lane load check judges from the edge after the first reset edge. The error mask run
# from twelve random start states must pass, and the same runs with the check judging from
# the first edge, and the ramp run on a lane that stays idle when claimed, must fail with
# the check's message.
TWO_LANE_LOAD_CHECK := $(TWO_LANE)/load_check
TWO_LANE_START_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
TWO_LANE_START_RUNS := $(foreach n,$(TWO_LANE_START_SEEDS),--plusargs "+test=errmask +seed=10 +verilator+rand+reset+2 +verilator+seed+$(n)")
TWO_LANE_LOAD_MESSAGE := load write to a lane that is idle

.PHONY: two_lane-load-check two_lane-load-check-broken

two_lane-load-check: two_lane-src
	@mkdir -p $(TWO_LANE_LOAD_CHECK)
	@echo "$@: +test=errmask from $(words $(TWO_LANE_START_SEEDS)) random start states, with the bound checks"
	@$(PYTHON) $(TWO_LANE_BENCH_RUNNER) --cases tests/cases --folder $(TWO_LANE_LOAD_CHECK)/start $(TWO_LANE_START_RUNS) \
	  > $(TWO_LANE_LOAD_CHECK)/start.log 2>&1 || (cat $(TWO_LANE_LOAD_CHECK)/start.log; echo "$@: failed"; exit 1)
	@test `grep -c "^pass " $(TWO_LANE_LOAD_CHECK)/start.log` -eq $(words $(TWO_LANE_START_SEEDS)) || \
	  (cat $(TWO_LANE_LOAD_CHECK)/start.log; echo "$@: not every run passed"; exit 1)
	@echo "$@: every random start passed"

two_lane-load-check-broken: two_lane-src
	@mkdir -p $(TWO_LANE_LOAD_CHECK)
	@echo "$@: the same runs with the check judging from the first edge"
	@if $(PYTHON) $(TWO_LANE_BENCH_RUNNER) --cases tests/cases --folder $(TWO_LANE_LOAD_CHECK)/early $(TWO_LANE_START_RUNS) \
	  --edit "tb/scd_load_check.sv::if (started && load_we::if (load_we" > $(TWO_LANE_LOAD_CHECK)/early.log 2>&1; then \
	  tail -5 $(TWO_LANE_LOAD_CHECK)/early.log; echo "$@: the early check passed every random start"; exit 1; fi
	@grep -h -m 1 "^\[0\] .*$(TWO_LANE_LOAD_MESSAGE)" $(TWO_LANE_LOAD_CHECK)/early/*.log || \
	  (tail -5 $(TWO_LANE_LOAD_CHECK)/early.log; echo "$@: the early check failed, but not at 0 ns with its message"; exit 1)
	@echo "$@: the ramp run on a lane that stays idle when claimed"
	@if $(PYTHON) $(TWO_LANE_BENCH_RUNNER) --cases tests/cases --folder $(TWO_LANE_LOAD_CHECK)/idle_lane --only "test=ramp" \
	  --edit "rtl/scd_lane_result.sv::lane_idle <= 1'b0;::lane_idle <= lane_idle;" > $(TWO_LANE_LOAD_CHECK)/idle_lane.log 2>&1; then \
	  tail -5 $(TWO_LANE_LOAD_CHECK)/idle_lane.log; echo "$@: the idle lane passed"; exit 1; fi
	@grep -h -m 1 -F "$(TWO_LANE_LOAD_MESSAGE)" $(TWO_LANE_LOAD_CHECK)/idle_lane/*.log || \
	  (tail -5 $(TWO_LANE_LOAD_CHECK)/idle_lane.log; echo "$@: the idle lane failed, but not with the check's message"; exit 1)
	@echo "$@: both copies failed as they must"

# Every run of the part's bench, at the ports alone as sign-off runs it, on copies with one
# survivor each. An edit changes every instance of its line, so a copy holds the survivor in more
# places than the draw does. Every copy must pass, as the testbench README's section Known
# misses says. A copy that fails means that a run at the ports now sees the survivor, which
# belongs in design.json and in that section.
TWO_LANE_SURVIVORS := $(TWO_LANE)/survivors
TWO_LANE_EDIT_17 := rtl/scd_ram_128x64.sv::.wclk      (clk)::.wclk      (~clk)
TWO_LANE_EDIT_18 := rtl/scd_lane_ctrl.sv::$(subst ",,$(CHILD_ADDRESS_OLD))::$(subst ",,$(CHILD_ADDRESS_NEW))
TWO_LANE_EDIT_25 := rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}}) ^ (decision & {4{contain[q]}});::((sums[q] & \
  {4{~clear}}) ^ (decision & {4{contain[q]}})) ^ ((WORDS == 32 && q == 13) ? 4'b0001 : 4'b0000);
TWO_LANE_EDIT_30 := rtl/scd_lane_ctrl.sv::(right_stage1 & ~quick_type);::right_stage1;
TWO_LANE_EDIT_32 := rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}}) ^::((sums[q] & {4{~clear}}) ^ ((WORDS == 4 && \
  q == 3) ? 4'b1000 : 4'b0000)) ^
TWO_LANE_EDIT_WORD0 := rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}}) ^ (decision & {4{contain[q]}});::((sums[q] & \
  {4{~clear}}) ^ (decision & {4{contain[q]}})) ^ ((WORDS == 32 && q == 0) ? 4'b0001 : 4'b0000);

# Run every run of the runner on one copy at the ports: two_lane_ports(name, edit)
define two_lane_ports
	@mkdir -p $(TWO_LANE_SURVIVORS)
	@echo "$@: $(1), every run at the ports alone"
	@$(PYTHON) $(TWO_LANE_BENCH_RUNNER) --cases tests/cases --folder $(TWO_LANE_SURVIVORS)/$(1) --ports-only --edit "$(2)" \
	  > $(TWO_LANE_SURVIVORS)/$(1).log 2>&1; echo "exit $$?" >> $(TWO_LANE_SURVIVORS)/$(1).log
	@grep "^FAIL\|failed, total\|build failed" $(TWO_LANE_SURVIVORS)/$(1).log || true
endef

.PHONY: two_lane-survivors-unseen two_lane-survivors-unseen-broken

two_lane-survivors-unseen: two_lane-src
	$(call two_lane_ports,survivor17,$(TWO_LANE_EDIT_17))
	$(call two_lane_ports,survivor18,$(TWO_LANE_EDIT_18))
	$(call two_lane_ports,survivor25,$(TWO_LANE_EDIT_25))
	$(call two_lane_ports,survivor30,$(TWO_LANE_EDIT_30))
	$(call two_lane_ports,survivor32,$(TWO_LANE_EDIT_32))
	@status=0; for name in survivor17 survivor18 survivor25 survivor30 survivor32; do \
	  if grep -q "^0 failed, total" $(TWO_LANE_SURVIVORS)/$$name.log && grep -q "^exit 0" $(TWO_LANE_SURVIVORS)/$$name.log; then \
	    echo "$@: $$name unseen in `grep -c '^pass ' $(TWO_LANE_SURVIVORS)/$$name.log` runs at the ports"; \
	  elif grep -q "^FAIL " $(TWO_LANE_SURVIVORS)/$$name.log; then \
	    echo "$@: $$name is seen at the ports:"; grep -A1 "^FAIL " $(TWO_LANE_SURVIVORS)/$$name.log; status=1; \
	  else tail -5 $(TWO_LANE_SURVIVORS)/$$name.log; echo "$@: $$name did not run"; status=1; fi; \
	done; exit $$status

# The partial-sum change on word 0, which the g step reads one update early, must fail at
# the ports on a wrong result beat.
two_lane-survivors-unseen-broken: two_lane-src
	$(call two_lane_ports,word0,$(TWO_LANE_EDIT_WORD0))
	@grep -q "^FAIL " $(TWO_LANE_SURVIVORS)/word0.log && grep -q "expected .* differs in" $(TWO_LANE_SURVIVORS)/word0/*.log || \
	  (tail -5 $(TWO_LANE_SURVIVORS)/word0.log; echo "$@: word 0 was not seen at the ports"; exit 1)
	@grep -m 1 -A 1 "^FAIL " $(TWO_LANE_SURVIVORS)/word0.log
	@echo "$@: word 0 failed at the ports as it must"

# Current through each M9 supply pin in the part's last whole sign-off run, and a run script
# without M9 sources, which must stop it
TWO_LANE_IR := $(BUILD)/signoff/$(DESIGN)_two_lane/ir
.PHONY: two_lane-pin-current two_lane-pin-current-broken
two_lane-pin-current:
	$(PYTHON) scripts/pin_current.py $(TWO_LANE_IR)/VDD.current.csv $(TWO_LANE_IR)/VSS.current.csv

two_lane-pin-current-broken:
	@mkdir -p $(TWO_LANE_VERIF)/pin_current
	sed 's/"M9"/"M8"/g' $(TWO_LANE_IR)/VDD.tcl > $(TWO_LANE_VERIF)/pin_current/VDD.tcl
	cp $(TWO_LANE_IR)/VDD.current.csv $(TWO_LANE_VERIF)/pin_current/VDD.current.csv
	$(call run_broken,$(TWO_LANE_VERIF)/pin_current.log,no M9 source,\
	  $(PYTHON) scripts/pin_current.py $(TWO_LANE_VERIF)/pin_current/VDD.current.csv)
