# Release 1.1 ECO

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_LAYOUT := $(ECO)/layout
ECO_REPORTS := $(ECO)/reports
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl tb constraints -type f | sort) tools/synth.tcl
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

.PHONY: eco-src eco-synth eco-diff

# Copy rtl/, tb/, the synthesis script and the constraints, and apply every patch of eco/
# in name order. rtl/ and tb/ stay release 1.0's, so that make still rebuilds its database.
$(STAMPS)/eco_src.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk)

$(ECO_SRC)/.patched: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl tb constraints $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# The patched copy through the project's synthesis script, unchanged. Only the copy's RTL,
# constraints and script count, so that a testbench patch leaves the netlist alone.
$(STAMPS)/eco_rtl.sha: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(ECO_SRC)/rtl/*.sv $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/constraints/*.tcl $(ECO_SRC)/tools/synth.tcl)

$(ECO_NETLIST): $(STAMPS)/eco_rtl.sha
	@mkdir -p $(ECO_SYNTH)
	@rm -rf $(ECO_SYNTH)/stages
	$(call timed,eco_synth,$(SYNTH_TOOL) $(ECO_SRC)/tools/synth.tcl $@ $(ECO_SYNTH)/stages $(ECO_REPORTS)/synth)

eco-synth: $(ECO_NETLIST)

# The netlist difference between release 1.0's routed netlist and the patched synthesized one
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef $(addsuffix .lef,$(MACROS)))
ECO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,INVBUF_LVT_SS_nldm_220122.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib)
ECO_PATCH := $(ECO)/patch.tsv

$(ECO_PATCH): $(VIEWS)/$(DESIGN).v $(ECO_NETLIST) eco/netlist_diff.py
	@mkdir -p $(ECO)
	$(call timed,eco_diff,$(PYTHON) eco/netlist_diff.py $(VIEWS)/$(DESIGN).v $(ECO_NETLIST) --units u_config u_apb \
	  --inserted-port 'scan_out*' \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) -o $(ECO)/patch.json --table $@)

eco-diff: $(ECO_PATCH)

# The ECO on the routed release 1.0 database: netlist edit, placement and routing of the
# changed nets, repair on extracted wires, fill. Each stage writes a database of its own.
ECO_ENV = FLOW_BUILD_DIR=$(abspath $(ECO)) ECO_START=$(abspath $(LAYOUT))/10_final.odb \
  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_CHAINS_IN=$(abspath $(LAYOUT))/scan_chains.tsv \
  ECO_CHAINS_OUT=$(abspath $(ECO_LAYOUT))/scan_chains.tsv
ECO_FLOW := flow/load.tcl flow/settings.tcl flow/modes.tcl eco/keep_start.tcl $(CONSTRAINTS)
ECO_MACRO_VIEWS := $(patsubst $(BUILD)/%,$(ECO)/%,$(MACRO_VIEWS))

$(ECO)/macro_views/%: $(BUILD)/macro_views/%
	@mkdir -p $(@D)
	cp $< $@

$(STAMPS)/eco_route.sha: $(ECO_PATCH) $(LAYOUT)/10_final.odb $(LAYOUT)/scan_chains.tsv $(ECO_MACRO_VIEWS) FORCE
	$(call stamp,$(ECO_PATCH) $(LAYOUT)/10_final.odb $(LAYOUT)/scan_chains.tsv eco/eco_route.tcl \
	  eco/apply_patch.tcl $(ECO_HOOKS) $(ECO_FLOW) $(ECO_MACRO_VIEWS))

$(ECO_LAYOUT)/3_eco_route.odb: $(STAMPS)/eco_route.sha
	@mkdir -p $(ECO_LAYOUT) $(ECO_REPORTS)
	$(call timed,eco_route,$(ECO_ENV) $(PNR_CMD) eco/eco_route.tcl)

$(ECO_LAYOUT)/1_eco_netlist.odb $(ECO_LAYOUT)/2_eco_place.odb $(ECO_LAYOUT)/scan_chains.tsv \
  $(ECO_LAYOUT)/eco_cells.tsv $(ECO_LAYOUT)/start_cells.txt: $(ECO_LAYOUT)/3_eco_route.odb ;

$(STAMPS)/eco_repair.sha: $(ECO_LAYOUT)/3_eco_route.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/3_eco_route.odb eco/eco_repair.tcl $(ECO_HOOKS) $(ECO_FLOW))

$(ECO_LAYOUT)/4_eco_repair.odb: $(STAMPS)/eco_repair.sha
	$(call timed,eco_repair,$(ECO_ENV) $(PNR_CMD) eco/eco_repair.tcl)

$(STAMPS)/eco_final.sha: $(ECO_LAYOUT)/4_eco_repair.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/4_eco_repair.odb eco/eco_final.tcl $(ECO_FLOW))

$(ECO_LAYOUT)/10_final.odb: $(STAMPS)/eco_final.sha
	$(call timed,eco_final,$(ECO_ENV) $(PNR_CMD) eco/eco_final.tcl)

$(ECO_LAYOUT)/$(DESIGN).def: $(ECO_LAYOUT)/10_final.odb ;

.PHONY: eco eco-route eco-layout eco-views eco-handoff eco-handoff-commit eco-signoff-function eco-chain-timing
eco-route: $(ECO_LAYOUT)/10_final.odb

# The flow's own reports, GDS, picture and views on the ECO database, by the same rules
# with the ECO's build folder. The stamps of the database and the netlist are given as
# old, so that neither is remade there from release 1.0's stages.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/stamps/10_final.sha -o $(ECO)/stamps/synth.sha \
  -o $(ECO_LAYOUT)/5_stitch.odb

eco-layout: eco-route
	$(ECO_MAKE) ci-flow gds $(ECO_REPORTS)/$(DESIGN).route.png

eco-views: eco-layout
	$(ECO_MAKE) views

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

eco: eco-handoff

# Hand-off views of release 1.1 into handoff/
eco-handoff-commit: eco-handoff
	mkdir -p handoff
	cp $(addprefix $(ECO)/handoff/,$(HANDOFF_VIEWS)) handoff/
	@echo "eco-handoff-commit: $(words $(HANDOFF_VIEWS)) views of release 1.1 copied into handoff/"

# Sign-off's function checks on the patched RTL and bench
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

eco-signoff-function: $(ECO_SRC)/.patched $(MACRO_VIEWS)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff_eco_function

# The result chain timed flat between two abutted copies of the release 1.1 block
eco-chain-timing: eco-views
	$(MAKE) chain-timing CHAIN_VIEWS=$(ECO)/views CHAIN_NETLIST=$(ECO)/views/$(DESIGN).v \
	  CHAIN_SPEF=$(ECO_LAYOUT)/$(DESIGN).spef CHAIN_MACRO_VIEWS=$(ECO)/macro_views CHAIN_OUT=$(ECO)/chain

# The layout picture of runs/, from the ECO's routed block
eco-picture: eco-layout
	$(ECO_MAKE) picture

# The worst paths of release 1.1's last whole sign-off run, for runs/
eco-worst-paths:
	$(PYTHON) scripts/path_excerpts.py $(BUILD)/signoff/$(DESIGN)_eco \
	  --command '$(or $(WORST_RUN),signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --record)' -o runs/worst_paths_1.1.txt
