# Release 1.5: the error mask of CTRL bit 1, made in metal only on release 1.4's base

# The revision's RTL and release 1.1's bench with the patches of lp_eco/ on top, in a copy.
# rtl/, tb/ and the lp patches stay as released. The layout is release 1.4's routed block
# with spare cells reconnected by a scripted stage, in a build folder of its own.
LP_ECO := $(BUILD)/lp_eco
LP_ECO_SRC := $(LP_ECO)/src
LP_ECO_PATCHES := $(sort $(wildcard lp_eco/*.patch))
LP_ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_eco.toml

.PHONY: lp_eco-src lp_eco-signoff-function

# Copy the lp source tree and apply every patch of lp_eco/ in name order. The copy is made
# again when the content of the tree or of a patch changes.
$(STAMPS)/lp_eco_src.sha: $(LP_SRC)/.patched FORCE
	$(call stamp,$$(find $(LP_SRC) -type f ! -name .patched | sort) $(LP_ECO_PATCHES) lp_eco/lp_eco.mk)

$(LP_ECO_SRC)/.patched: $(STAMPS)/lp_eco_src.sha
	rm -rf $(LP_ECO_SRC)
	mkdir -p $(LP_ECO)
	cp -r $(LP_SRC) $(LP_ECO_SRC)
	rm $(LP_ECO_SRC)/.patched
	for patch in $(LP_ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_ECO_SRC) < $$patch || exit 1; done
	touch $@

lp_eco-src: $(LP_ECO_SRC)/.patched

# Sign-off's function checks on the patched RTL and bench
lp_eco-signoff-function: $(LP_ECO_SRC)/.patched $(MACRO_VIEWS)
	$(SIGNOFF) run $(LP_ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(LP_ECO)/signoff_function

# The patched copy through the project's synthesis script, for the equivalence check's
# hints and sign-off's netlist
LP_ECO_SYNTH := $(LP_ECO)/synth
LP_ECO_NETLIST := $(LP_ECO_SYNTH)/$(DESIGN).v

$(STAMPS)/lp_eco_rtl.sha: $(LP_ECO_SRC)/.patched FORCE
	$(call stamp,$(LP_ECO_SRC)/rtl/*.sv $(LP_ECO_SRC)/constraints/*.sdc $(LP_ECO_SRC)/constraints/*.tcl \
	  $(LP_ECO_SRC)/tools/synth.tcl)

$(LP_ECO_NETLIST): $(STAMPS)/lp_eco_rtl.sha
	@mkdir -p $(LP_ECO_SYNTH)
	@rm -rf $(LP_ECO_SYNTH)/stages
	$(call timed,lp_eco_synth,SCD_GRADE=lp_spare $(SYNTH_TOOL) $(LP_ECO_SRC)/tools/synth.tcl $@ \
	  $(LP_ECO_SYNTH)/stages $(LP_ECO)/reports/synth)

.PHONY: lp_eco-synth lp_eco-plan lp_eco-route
lp_eco-synth: $(LP_ECO_NETLIST)

# The nets that the change joins, found by function in release 1.4's routed netlist
LP_ECO_BASE_NETLIST := $(LP_ECO)/base/$(DESIGN).routed.v
LP_ECO_PLAN := $(LP_ECO)/plan.tsv

$(LP_ECO_BASE_NETLIST): $(LP_SPARE)/layout/$(DESIGN).def tests/netlist/routed_netlist.tcl
	@mkdir -p $(@D)
	SCD_GRADE=lp_spare ROUTED_DEF=$< ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(LP_ECO)/base/routed_netlist.log 2>&1 || (tail -20 $(LP_ECO)/base/routed_netlist.log; exit 1)

$(LP_ECO_PLAN): $(LP_ECO_BASE_NETLIST) lp_eco/find_mask_nets.py eco/netlist_diff.py
	$(call timed,lp_eco_plan,$(PYTHON) lp_eco/find_mask_nets.py $< $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) -o $@)

lp_eco-plan: $(LP_ECO_PLAN)

# Connect the spares and route the touched nets on a copy of release 1.4's routed database
LP_ECO_LAYOUT := $(LP_ECO)/layout
LP_ECO_REPORTS := $(LP_ECO)/reports
LP_ECO_THREADS ?= 4
LP_ECO_BASE_FILES := $(addprefix $(LP_SPARE)/layout/,10_final.odb $(DESIGN).def $(DESIGN).spef scan_chains.tsv)
LP_ECO_FLOW := flow/load.tcl flow/settings.tcl flow/modes.tcl $(CONSTRAINTS)
LP_ECO_MACRO_VIEWS := $(patsubst $(BUILD)/%,$(LP_ECO)/%,$(MACRO_VIEWS))
LP_ECO_ENV = FLOW_BUILD_DIR=$(abspath $(LP_ECO)) SCD_GRADE=lp_spare LP_ECO_THREADS=$(LP_ECO_THREADS) \
  LP_ECO_BASE_DB=$(abspath $(LP_SPARE))/layout/10_final.odb \
  LP_ECO_BASE_SPEF=$(abspath $(LP_SPARE))/layout/$(DESIGN).spef LP_ECO_PLAN=$(abspath $(LP_ECO_PLAN))

$(LP_ECO)/macro_views/%: $(BUILD)/macro_views/%
	@mkdir -p $(@D)
	cp $< $@

$(STAMPS)/lp_eco_route.sha: $(LP_ECO_PLAN) $(LP_ECO_BASE_FILES) $(LP_ECO_MACRO_VIEWS) FORCE
	$(call stamp,$(LP_ECO_PLAN) $(LP_ECO_BASE_FILES) lp_eco/mask_eco.tcl $(LP_ECO_FLOW) $(LP_ECO_MACRO_VIEWS))

$(LP_ECO_LAYOUT)/10_final.odb: $(STAMPS)/lp_eco_route.sha
	@mkdir -p $(LP_ECO_LAYOUT) $(LP_ECO_REPORTS)
	$(call timed,lp_eco_route,$(LP_ECO_ENV) $(PNR_CMD) lp_eco/mask_eco.tcl)
	cp $(LP_SPARE)/layout/scan_chains.tsv $(LP_ECO_LAYOUT)/scan_chains.tsv

$(LP_ECO_LAYOUT)/$(DESIGN).def $(LP_ECO_LAYOUT)/scan_chains.tsv $(LP_ECO_REPORTS)/eco_connections.tsv $(LP_ECO_FLOPS): \
  $(LP_ECO_LAYOUT)/10_final.odb ;

lp_eco-route: $(LP_ECO_LAYOUT)/10_final.odb

# The flow's own reports, GDS, picture and views on the changed database, by the same rules
# in the change's build folder. The stamps of the database, the netlist and the stitching
# are given as old, so that none is remade there from the stages of a whole layout.
LP_ECO_MAKE = $(MAKE) --no-print-directory GRADE=lp_spare HANDOFF_PART=lp_eco BUILD=$(LP_ECO) SYNTH_ROOT=$(LP_ECO_SRC) \
  -o $(LP_ECO)/stamps/10_final.sha -o $(LP_ECO)/stamps/synth.sha -o $(LP_ECO_LAYOUT)/5_stitch.odb

.PHONY: lp_eco-layout lp_eco-views lp_eco-handoff lp_eco-handoff-commit lp_eco-picture lp_eco-routed-netlist

lp_eco-layout: lp_eco-route $(LP_ECO_NETLIST)
	$(LP_ECO_MAKE) ci-flow gds $(LP_ECO_REPORTS)/$(DESIGN).route.png

lp_eco-views: lp_eco-layout
	$(LP_ECO_MAKE) views

lp_eco-handoff: lp_eco-layout
	$(LP_ECO_MAKE) handoff

lp_eco-handoff-commit: lp_eco-handoff
	mkdir -p handoff/lp_eco
	cp $(addprefix $(LP_ECO)/handoff/,$(HANDOFF_VIEWS)) handoff/lp_eco/
	@echo "$@: $(words $(HANDOFF_VIEWS)) views of release 1.5 copied into handoff/lp_eco/"

lp_eco-picture: lp_eco-layout
	convert $(LP_ECO_REPORTS)/$(DESIGN).route.png -resize 300x runs/$(DESIGN)_lp_eco_route.png

# The routed netlist of the change, written from its DEF as for every part
LP_ECO_VERIF := $(LP_ECO)/verif
LP_ECO_ROUTED_NETLIST := $(LP_ECO_VERIF)/$(DESIGN).routed.v

$(LP_ECO_ROUTED_NETLIST): $(LP_ECO_LAYOUT)/$(DESIGN).def tests/netlist/routed_netlist.tcl
	@mkdir -p $(LP_ECO_VERIF)
	SCD_GRADE=lp_spare ROUTED_DEF=$< ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(LP_ECO_VERIF)/routed_netlist.log 2>&1 || (tail -20 $(LP_ECO_VERIF)/routed_netlist.log; exit 1)

lp_eco-routed-netlist: $(LP_ECO_ROUTED_NETLIST)

# The used spare flip-flops and the RTL registers that they hold, as the stage lists them
LP_ECO_FLOPS := $(LP_ECO_REPORTS)/eco_flops.tsv
lp_eco_renamed = $$(awk -F'\t' 'NR > 1 { printf " --renamed %s=%s", $$1, $$2 }' $(LP_ECO_FLOPS))
lp_eco_flop = $$(awk -F'\t' 'NR == 2 { print $$1 }' $(LP_ECO_FLOPS))

.PHONY: lp_eco-verif lp_eco-scan-sim lp_eco-scan-sim-broken lp_eco-xcheck lp_eco-xcheck-broken lp_eco-equiv \
  lp_eco-equiv-broken

lp_eco-verif: lp_eco-scan-sim lp_eco-xcheck lp_eco-equiv

# Scan shift through every chain of the change's routed netlist, the used flip-flops in
# chain 14, and through a copy with one stage of that chain bypassed
lp_eco-scan-sim: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_LAYOUT)/scan_chains.tsv
	$(PYTHON) tests/scan/run_scan.py --netlist $(LP_ECO_ROUTED_NETLIST) --chains $(LP_ECO_LAYOUT)/scan_chains.tsv \
	  --out $(LP_ECO_VERIF)/scan --sim "$(SCAN_SIM_CMD)"

lp_eco-scan-sim-broken: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_LAYOUT)/scan_chains.tsv
	$(call run_broken,$(LP_ECO_VERIF)/scan_broken.log,chain 14: the first known bit,$(PYTHON) tests/scan/run_scan.py \
	  --netlist $(LP_ECO_ROUTED_NETLIST) --chains $(LP_ECO_LAYOUT)/scan_chains.tsv --out $(LP_ECO_VERIF)/scan_broken \
	  --sim "$(SCAN_SIM_CMD)" --break-chain 14)

# Four states from X through both resets on the routed netlist, which holds the used flip-flops
# under their spare names, and on a copy whose mask flip-flop takes its own output and so
# never leaves X
lp_eco-xcheck: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_SRC)/.patched
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(LP_ECO_SRC)/rtl --netlist $(LP_ECO_ROUTED_NETLIST) \
	  $(lp_eco_renamed) --out $(LP_ECO_VERIF)/xcheck --sim "$(XCHECK_SIM_CMD)"

lp_eco-xcheck-broken: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_SRC)/.patched tests/faults/loop_flop.py
	$(PYTHON) tests/faults/loop_flop.py $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_VERIF)/$(DESIGN).looped.v --flop $(lp_eco_flop)
	$(call run_broken,$(LP_ECO_VERIF)/xcheck_broken.log,unknown after reset: spare_,$(PYTHON) tests/xcheck/run_xcheck.py \
	  --rtl $(LP_ECO_SRC)/rtl --netlist $(LP_ECO_VERIF)/$(DESIGN).looped.v $(lp_eco_renamed) \
	  --out $(LP_ECO_VERIF)/xcheck_broken --sim "$(XCHECK_SIM_CMD)")

# The routed netlist of the change proved equal to the patched RTL. The stages of the patched
# synthesis describe another netlist than release 1.4's, and with them as hints the checker
# gave no answer, so the job takes none.
LP_ECO_EQUIV_COMMON = --netlist $(LP_ECO_ROUTED_NETLIST) --stages $(LP_ECO_SYNTH)/stages \
  --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB_UNHINTED) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --drop-port scan_out --budget $(EQUIV_BUDGET_S)
LP_ECO_EQUIV_ARGS = $(LP_ECO_EQUIV_COMMON) --ref-cmd "$(EQUIV_REF_CMD)"

lp_eco-equiv: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_NETLIST)
	$(PYTHON) tests/equiv/run_equiv.py $(LP_ECO_EQUIV_ARGS) --rtl $(LP_ECO_SRC)/rtl --out $(LP_ECO_VERIF)/equiv

# The same netlist against the revision's RTL, which has no mask: it must differ at the CTRL
# read data, and at stat_err once the read data is left out
lp_eco-equiv-broken: $(LP_ECO_ROUTED_NETLIST) $(LP_ECO_NETLIST) lp-src
	$(call run_broken,$(LP_ECO_VERIF)/equiv_broken.log,Found difference for PO: apb_prdata\[1\],$(PYTHON) \
	  tests/equiv/run_equiv.py $(LP_ECO_EQUIV_ARGS) --rtl $(LP_SRC)/rtl --out $(LP_ECO_VERIF)/equiv_broken)
	$(call run_broken,$(LP_ECO_VERIF)/equiv_broken_port.log,Found difference for PO: stat_err,$(PYTHON) \
	  tests/equiv/run_equiv.py $(LP_ECO_EQUIV_COMMON) \
	  --ref-cmd "$(call equiv_ref_without,apb_prdata)" --drop-port apb_prdata --rtl $(LP_SRC)/rtl \
	  --out $(LP_ECO_VERIF)/equiv_broken_port)

# The finder on a copy of the base whose stat_err buffer is an inverter, and the stage with
# each planted fault in a build folder of its own: a spare moved after it is connected, the
# spares taken farthest from their places, and one wiring fault and one router violation added
# to the counts that the router gave. Each must stop the stage.
LP_ECO_BROKEN := $(LP_ECO)/broken
LP_ECO_FAULTS := moved_cell far_spares wiring router

.PHONY: lp_eco-plan-broken lp_eco-stage-broken $(addprefix lp_eco-stage-broken-,$(LP_ECO_FAULTS))

lp_eco-plan-broken: $(LP_ECO_BASE_NETLIST) lp_eco/find_mask_nets.py tests/faults/invert_port_driver.py
	@mkdir -p $(LP_ECO_BROKEN)
	$(PYTHON) tests/faults/invert_port_driver.py $< $(LP_ECO_BROKEN)/$(DESIGN).inverted.v --port stat_err
	$(call run_broken,$(LP_ECO_BROKEN)/plan.log,find: FAIL port stat_err is driven by,$(PYTHON) lp_eco/find_mask_nets.py \
	  $(LP_ECO_BROKEN)/$(DESIGN).inverted.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(LP_ECO_BROKEN)/plan.tsv)

lp_eco-stage-broken: $(addprefix lp_eco-stage-broken-,$(LP_ECO_FAULTS))

lp_eco_fault_says = $(or $(if $(filter moved_cell,$(1)),1 changed cells),$(if $(filter far_spares,$(1)),changed-path slacks missed),$(if $(filter wiring,$(1)),1 wiring faults),$(if $(filter router,$(1)),eco: FAIL 1 router violations))

$(addprefix lp_eco-stage-broken-,$(LP_ECO_FAULTS)): lp_eco-stage-broken-%: $(LP_ECO_PLAN) $(LP_ECO_BASE_FILES) \
  $(MACRO_VIEWS) lp_eco/mask_eco.tcl
	@mkdir -p $(LP_ECO_BROKEN)/$*/macro_views
	cp $(MACRO_VIEWS) $(LP_ECO_BROKEN)/$*/macro_views/
	$(call run_broken,$(LP_ECO_BROKEN)/$*.log,$(call lp_eco_fault_says,$*),$(LP_ECO_ENV) \
	  FLOW_BUILD_DIR=$(abspath $(LP_ECO_BROKEN)/$*) LP_ECO_FAULT=$* $(PNR_CMD) lp_eco/mask_eco.tcl)

# Checks of the change's routed block. Floorplan and scan targets against release 1.4's
# start, insertion delay and skew after routing (the change builds no tree), reserved M7
# tracks, SLVT share, chain pins of the abstract and the Liberty models, by the flow's own
# rules in the change's build folder
.PHONY: lp_eco-checks lp_eco-checks-broken lp_eco-check-floorplan lp_eco-clock-report lp_eco-check-m7 \
  lp_eco-check-slvt lp_eco-check-lef-pins lp_eco-check-liberty lp_eco-chain-timing lp_eco-chain-timing-broken \
  lp_eco-chain-mixed lp_eco-chain-mixed-broken

lp_eco-checks: lp_eco-check-floorplan lp_eco-check-m7 lp_eco-clock-report lp_eco-check-slvt lp_eco-check-lef-pins \
  lp_eco-check-liberty lp_eco-verif

lp_eco-checks-broken: lp_eco-scan-sim-broken lp_eco-xcheck-broken lp_eco-equiv-broken lp_eco-chain-timing-broken \
  lp_eco-plan-broken lp_eco-stage-broken

lp_eco-check-floorplan: $(LP_ECO_LAYOUT)/$(DESIGN).def $(LP_ECO_LAYOUT)/scan_chains.tsv $(LP_SPARE)/layout/3_scan.def \
  $(LAYOUT)/3_scan.def
	$(PYTHON) scripts/check_floorplan.py $(LP_ECO_LAYOUT)/$(DESIGN).def --start $(LP_SPARE)/layout/3_scan.def \
	  --chains $(LP_ECO_LAYOUT)/scan_chains.tsv --outline-start $(LAYOUT)/3_scan.def

lp_eco-clock-report: lp_eco-route
	$(LP_ECO_MAKE) $(LP_ECO_REPORTS)/route_clock_arrivals.tsv
	$(PYTHON) scripts/clock_report.py $(LP_ECO_REPORTS)/route_clock_arrivals.tsv

lp_eco-check-m7 lp_eco-check-slvt lp_eco-check-lef-pins lp_eco-check-liberty: lp_eco-check-%: lp_eco-layout
	$(LP_ECO_MAKE) check-$*

# The result chain between two abutted copies of the change, and beside releases 1.1, 1.3
# and 1.4 in either order
$(addprefix $(LP_ECO)/,$(LP_CHAIN_MIXED_FILES)) &:
	$(MAKE) lp_eco-views

LP_ECO_CHAIN_MIXED := $(LP_ECO)/chain_mixed
LP_ECO_CHAIN_INPUTS := $(addprefix $(ECO)/,$(LP_CHAIN_MIXED_FILES)) $(addprefix $(LP)/,$(LP_CHAIN_MIXED_FILES)) \
  $(addprefix $(LP_SPARE)/,$(LP_CHAIN_MIXED_FILES)) $(addprefix $(LP_ECO)/,$(LP_CHAIN_MIXED_FILES))

lp_eco-chain-timing: $(addprefix $(LP_ECO)/,$(LP_CHAIN_MIXED_FILES))
	$(MAKE) chain-timing $(call part_chain_args,lp_eco)

lp_eco-chain-timing-broken: $(addprefix $(LP_ECO)/,$(LP_CHAIN_MIXED_FILES))
	$(MAKE) chain-timing-broken $(call part_chain_args,lp_eco) CHAIN_BROKEN_OFFSET=$(PART_CHAIN_BROKEN_OFFSET)

lp_eco-chain-mixed: $(LP_ECO_CHAIN_INPUTS)
	$(MAKE) chain-timing $(call mixed_chain_args,$(ECO),$(LP_ECO)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/eco_lp_eco
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_ECO),$(ECO)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_eco_eco
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP),$(LP_ECO)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_lp_eco
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_ECO),$(LP)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_eco_lp
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_SPARE),$(LP_ECO)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_spare_lp_eco
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_ECO),$(LP_SPARE)) CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_eco_lp_spare

lp_eco-chain-mixed-broken: $(LP_ECO_CHAIN_INPUTS)
	$(MAKE) chain-timing-broken $(call mixed_chain_args,$(LP_SPARE),$(LP_ECO)) \
	  CHAIN_OUT=$(LP_ECO_CHAIN_MIXED)/lp_spare_lp_eco CHAIN_BROKEN_OFFSET=$(LP_SPARE_CHAIN_MIXED_BROKEN_OFFSET)

include lp_eco/checks.mk
