# Release 1.4 trial of a metal-only change

# The STATUS change of lp_spare/trial/status.patch made on a copy of the routed lp_spare
# block by reconnecting its spare cells, in a build folder of its own. TRIAL_BASE names the
# block that it starts from, and TRIAL_FIND_ARGS can ask the finder for another form of
# the term (--at-data-pin, --decode-select). The trial is not released.
TRIAL := $(BUILD)/lp_spare_trial
TRIAL_BASE ?= $(BUILD)/lp_spare
TRIAL_SRC := $(TRIAL)/src
TRIAL_SYNTH := $(TRIAL)/synth
TRIAL_LAYOUT := $(TRIAL)/layout
TRIAL_REPORTS := $(TRIAL)/reports
TRIAL_VERIF := $(TRIAL)/verif
TRIAL_PATCH := lp_spare/trial/status.patch
TRIAL_PLAN := $(TRIAL)/plan.tsv
TRIAL_BASE_NETLIST := $(TRIAL)/base/$(DESIGN).routed.v
TRIAL_NETLIST := $(TRIAL_VERIF)/$(DESIGN).routed.v
TRIAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_spare_trial.toml
TRIAL_THREADS ?= 4
TRIAL_FIND_ARGS ?=
$(TRIAL)/%: LOGS = $(TRIAL)/logs

.PHONY: trial-src trial-synth trial-plan trial-layout trial-gds trial-equiv trial-equiv-broken \
  trial-signoff-frozen trial

# Copy the lp source tree and apply the patch. The copy is made again when the content of
# the tree or of the patch changes, and not when the lp tree is only copied anew.
$(STAMPS)/trial_src.sha: $(LP_SRC)/.patched FORCE
	$(call stamp,$$(find $(LP_SRC) -type f ! -name .patched | sort) $(TRIAL_PATCH) lp_spare/trial/trial.mk)

$(TRIAL_SRC)/.patched: $(STAMPS)/trial_src.sha
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL)
	cp -r $(LP_SRC) $(TRIAL_SRC)
	rm $(TRIAL_SRC)/.patched
	patch -p1 --no-backup-if-mismatch -d $(TRIAL_SRC) < $(TRIAL_PATCH)
	touch $@

trial-src: $(TRIAL_SRC)/.patched

# The patched copy through the project's synthesis script, for the equivalence check's
# hints and sign-off's netlist
$(TRIAL_SYNTH)/$(DESIGN).v: $(TRIAL_SRC)/.patched
	@mkdir -p $(TRIAL_SYNTH)
	@rm -rf $(TRIAL_SYNTH)/stages
	$(call timed,trial_synth,SCD_GRADE=lp_spare $(SYNTH_TOOL) $(TRIAL_SRC)/tools/synth.tcl $@ $(TRIAL_SYNTH)/stages \
	  $(TRIAL_REPORTS)/synth)

trial-synth: $(TRIAL_SYNTH)/$(DESIGN).v

# The nets that the new term reads, found by function in the base's routed netlist
$(TRIAL_BASE_NETLIST): $(TRIAL_BASE)/layout/$(DESIGN).def tests/netlist/routed_netlist.tcl
	@mkdir -p $(@D)
	SCD_GRADE=lp_spare ROUTED_DEF=$< ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(TRIAL)/base/routed_netlist.log 2>&1 || (tail -20 $(TRIAL)/base/routed_netlist.log; exit 1)

# Keep the finder's options in a file that changes only with them, so that new options
# remake the plan
$(TRIAL)/find_args: FORCE
	@mkdir -p $(@D)
	@echo '$(TRIAL_FIND_ARGS)' | cmp -s - $@ || echo '$(TRIAL_FIND_ARGS)' > $@

$(TRIAL_PLAN): $(TRIAL_BASE_NETLIST) $(TRIAL)/find_args lp_spare/trial/find_status_term.py eco/netlist_diff.py
	$(call timed,trial_plan,$(PYTHON) lp_spare/trial/find_status_term.py $< $(TRIAL_FIND_ARGS) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) -o $@)

trial-plan: $(TRIAL_PLAN)

# Connect the spares and route the touched nets on a copy of the base database
$(TRIAL)/macro_views/%: $(BUILD)/macro_views/%
	@mkdir -p $(@D)
	cp $< $@

TRIAL_BASE_FILES := $(addprefix $(TRIAL_BASE)/layout/,10_final.odb $(DESIGN).def $(DESIGN).spef)
TRIAL_FLOW := flow/load.tcl flow/settings.tcl flow/modes.tcl $(CONSTRAINTS) $(patsubst $(BUILD)/%,$(TRIAL)/%,$(MACRO_VIEWS))

$(TRIAL_LAYOUT)/10_final.odb: $(TRIAL_PLAN) $(TRIAL_BASE_FILES) lp_spare/trial/trial_eco.tcl $(TRIAL_FLOW)
	@mkdir -p $(TRIAL_LAYOUT) $(TRIAL_REPORTS)
	$(call timed,trial_eco,FLOW_BUILD_DIR=$(abspath $(TRIAL)) SCD_GRADE=lp_spare TRIAL_THREADS=$(TRIAL_THREADS) \
	  TRIAL_BASE_DB=$(abspath $(TRIAL_BASE))/layout/10_final.odb \
	  TRIAL_BASE_SPEF=$(abspath $(TRIAL_BASE))/layout/$(DESIGN).spef TRIAL_PLAN=$(abspath $(TRIAL_PLAN)) \
	  $(PNR_CMD) lp_spare/trial/trial_eco.tcl)

$(TRIAL_LAYOUT)/$(DESIGN).def: $(TRIAL_LAYOUT)/10_final.odb ;

trial-layout: $(TRIAL_LAYOUT)/$(DESIGN).def

$(TRIAL_LAYOUT)/$(DESIGN).gds: $(TRIAL_LAYOUT)/$(DESIGN).def flow/gds.py
	$(call timed,trial_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@)

trial-gds: $(TRIAL_LAYOUT)/$(DESIGN).gds

# The trial's routed netlist proved equal to the patched RTL, and the same netlist
# against the unpatched lp RTL, which must fail
$(TRIAL_NETLIST): $(TRIAL_LAYOUT)/$(DESIGN).def tests/netlist/routed_netlist.tcl
	@mkdir -p $(TRIAL_VERIF)
	SCD_GRADE=lp_spare ROUTED_DEF=$< ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(TRIAL_VERIF)/routed_netlist.log 2>&1 || (tail -20 $(TRIAL_VERIF)/routed_netlist.log; exit 1)

TRIAL_EQUIV_ARGS = --netlist $(TRIAL_NETLIST) --stages $(TRIAL_SYNTH)/stages --ref-cmd "$(EQUIV_REF_CMD)" \
  --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --drop-port scan_out --budget $(EQUIV_BUDGET_S) --threads $(TRIAL_THREADS)

trial-equiv: $(TRIAL_NETLIST) $(TRIAL_SYNTH)/$(DESIGN).v
	$(PYTHON) tests/equiv/run_equiv.py $(TRIAL_EQUIV_ARGS) --rtl $(TRIAL_SRC)/rtl --out $(TRIAL_VERIF)/equiv

trial-equiv-broken: $(TRIAL_NETLIST) $(TRIAL_SYNTH)/$(DESIGN).v
	$(call run_broken,$(TRIAL_VERIF)/equiv_broken.log,FAIL not equivalent,$(PYTHON) tests/equiv/run_equiv.py \
	  $(TRIAL_EQUIV_ARGS) --rtl $(LP_SRC)/rtl --out $(TRIAL_VERIF)/equiv_broken)

# Sign-off's frozen check against the base DEF: the same cells in the same places
trial-signoff-frozen: $(TRIAL_LAYOUT)/$(DESIGN).def $(TRIAL_LAYOUT)/$(DESIGN).gds $(TRIAL_SYNTH)/$(DESIGN).v
	$(SIGNOFF) run $(TRIAL_SIGNOFF_CONFIG) --only frozen -j 4 -D base=$(TRIAL_BASE) --out $(TRIAL)/signoff_frozen

trial: trial-signoff-frozen trial-equiv trial-equiv-broken
