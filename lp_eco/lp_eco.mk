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

$(LP_ECO_LAYOUT)/$(DESIGN).def $(LP_ECO_LAYOUT)/scan_chains.tsv $(LP_ECO_REPORTS)/eco_connections.tsv: \
  $(LP_ECO_LAYOUT)/10_final.odb ;

lp_eco-route: $(LP_ECO_LAYOUT)/10_final.odb
