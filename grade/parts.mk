# Parts laid out anew by the stage scripts, in release 1.1's outline or one of their own

# Each part in PARTS names its source tree (NAME_SRC, made by NAME-src), its grade in
# constraints/grades.tcl (the part's own name), its sign-off configuration and the
# reference RTL that its netlist must differ from (NAME_EQUIV_BROKEN_RTL). The part
# builds in $(BUILD)/NAME by the same stage scripts as the 1.41 GHz part.
PART_MAKE = $(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* SYNTH_ROOT=$($*_SRC)
part_targets = $(addsuffix -$(1),$(PARTS))

.PHONY: $(foreach step,synth place layout views handoff handoff-commit signoff-function signoff-early \
  check-unloaded picture worst-paths checks checks-broken route check-floorplan check-m7 clock-report \
  check-slvt check-lef-pins check-liberty routed-netlist verif scan-sim scan-sim-broken xcheck xcheck-rtl \
  xcheck-synth equiv equiv-broken chain-timing chain-timing-broken,$(call part_targets,$(step)))

$(call part_targets,synth): %-synth: %-src
	$(PART_MAKE) synth

$(call part_targets,place): %-place: %-src
	$(PART_MAKE) place

$(call part_targets,layout): %-layout: %-src
	$(PART_MAKE) layout ci-flow

$(call part_targets,views): %-views: %-layout
	$(PART_MAKE) views

$(call part_targets,handoff): %-handoff: %-layout
	$(PART_MAKE) handoff

# Cells whose outputs drive nothing, in the part's routed netlist
$(call part_targets,check-unloaded): %-check-unloaded: %-views
	$(PART_MAKE) check-unloaded

# Hand-off views of the part into handoff/NAME
$(call part_targets,handoff-commit): %-handoff-commit: %-handoff
	mkdir -p handoff/$*
	cp $(addprefix $(BUILD)/$*/handoff/,$(HANDOFF_VIEWS)) handoff/$*/
	@echo "$@: $(words $(HANDOFF_VIEWS)) views of $* copied into handoff/$*/"

# Sign-off's function checks on the part's RTL and bench, and its early checks on the placed part
$(call part_targets,signoff-function): %-signoff-function: %-src $(MACRO_VIEWS)
	$(SIGNOFF) run $($*_SIGNOFF_CONFIG) --only $($*_FUNCTION_CHECKS) -j 4 --out $(BUILD)/$*/signoff_function

$(call part_targets,signoff-early): %-signoff-early: %-place $(MACRO_VIEWS)
	$(SIGNOFF) run $($*_SIGNOFF_CONFIG) --early $(BUILD)/$*/layout/$(DESIGN).place.def --out $(BUILD)/$*/signoff_early

# The part's layout picture for runs/, and the worst paths of its last whole sign-off run
$(call part_targets,picture): %-picture: %-layout
	convert $(BUILD)/$*/reports/$(DESIGN).route.png -resize 300x runs/$(DESIGN)_$*_route.png

$(call part_targets,worst-paths): %-worst-paths:
	$(PYTHON) scripts/path_excerpts.py $(BUILD)/signoff/$(DESIGN)_$* \
	  --command '$(or $(WORST_RUN),signoff run $($*_SIGNOFF_CONFIG) -j 8 --record)' -o runs/worst_paths_$*.txt

# Threshold-voltage flavours of the part's cells, from constraints/grades.tcl
part_flavours = $(shell sed -n 's/^ *$(1) .*flavours {\([^}]*\)}.*/\1/p' constraints/grades.tcl)

# Copy 1's clk offset beyond the hold side of the part's chain window
PART_CHAIN_BROKEN_OFFSET ?= 100

$(call part_targets,checks): %-checks: %-check-floorplan %-check-m7 %-clock-report %-check-slvt %-check-lef-pins \
  %-check-liberty %-verif ;

$(call part_targets,checks-broken): %-checks-broken: %-scan-sim-broken %-equiv-broken %-chain-timing-broken ;

# Floorplan and scan targets of the placed block against the part's own start, insertion
# delay and skew after the tree and after routing, reserved M7 tracks, SLVT share, chain pins
# of the abstract, and the Liberty models against timing on the routed block, by the flow's
# own rules in the part's build folder
define part_flow_checks
$(1)-check-m7 $(1)-clock-report $(1)-check-slvt: $(1)-%: $(1)-src
	$$(MAKE) --no-print-directory GRADE=$(1) BUILD=$$(BUILD)/$(1) SYNTH_ROOT=$$($(1)_SRC) $$*
endef
$(foreach part,$(PARTS),$(eval $(call part_flow_checks,$(part))))

# A part keeps release 1.1's outline, which release 1.0's netlist fixed at RTL freeze, so the
# starting utilisation is judged on that start and the part's own is told beside it. A part
# on an outline of its own (NAME_OWN_OUTLINE = 1) is judged on its own start.
$(call part_targets,check-floorplan): %-check-floorplan: %-src $(LAYOUT)/3_scan.def
	$(PART_MAKE) check-floorplan $(if $($*_OWN_OUTLINE),,OUTLINE_START=$(LAYOUT)/3_scan.def)

$(call part_targets,check-lef-pins): %-check-lef-pins: %-views
	$(PART_MAKE) check-lef-pins

$(call part_targets,check-liberty): %-check-liberty: %-views
	$(PART_MAKE) check-liberty

# The routed DEF, chains and synthesized netlist, brought up to date in the part's build
# folder. Only that make knows the part's stages, so the routed netlist is written again on
# every run.
$(call part_targets,route): %-route: %-src
	$(PART_MAKE) $(BUILD)/$*/layout/$(DESIGN).def $(BUILD)/$*/layout/scan_chains.tsv $(call part_routed_chains,$*) \
	  $(BUILD)/$*/synth/$(DESIGN).v

# Netlist checks
$(call part_targets,verif): %-verif: %-scan-sim %-xcheck %-equiv ;

part_routed_netlist = $(BUILD)/$(1)/verif/$(DESIGN).routed.v

# Chain order of the routed part: NAME_ROUTED_CHAINS where the tree stage stitches the
# chains again
part_routed_chains = $(or $($(1)_ROUTED_CHAINS),$(BUILD)/$(1)/layout/scan_chains.tsv)

$(call part_targets,routed-netlist): %-routed-netlist: %-route tests/netlist/routed_netlist.tcl
	@mkdir -p $(BUILD)/$*/verif
	SCD_GRADE=$* ROUTED_DEF=$(BUILD)/$*/layout/$(DESIGN).def ROUTED_NETLIST=$(call part_routed_netlist,$*) \
	  $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl > $(BUILD)/$*/verif/routed_netlist.log 2>&1 || \
	  (tail -20 $(BUILD)/$*/verif/routed_netlist.log; exit 1)

# Scan shift through every chain of the part's routed netlist, and through a copy with one
# stage of chain 5 bypassed
$(call part_targets,scan-sim): %-scan-sim: %-routed-netlist
	$(PYTHON) tests/scan/run_scan.py --netlist $(call part_routed_netlist,$*) \
	  --chains $(call part_routed_chains,$*) --out $(BUILD)/$*/verif/scan --sim "$(SCAN_SIM_CMD)"

$(call part_targets,scan-sim-broken): %-scan-sim-broken: %-routed-netlist
	$(call run_broken,$(BUILD)/$*/verif/scan_broken.log,chain 5: the first known bit,$(PYTHON) tests/scan/run_scan.py \
	  --netlist $(call part_routed_netlist,$*) --chains $(call part_routed_chains,$*) \
	  --out $(BUILD)/$*/verif/scan_broken --sim "$(SCAN_SIM_CMD)" --break-chain 5)

# Four states from X through both resets, on the part's RTL and synthesized netlist
$(call part_targets,xcheck): %-xcheck: %-xcheck-rtl %-xcheck-synth ;

$(call part_targets,xcheck-rtl): %-xcheck-rtl: %-src
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $($*_SRC)/rtl --out $(BUILD)/$*/verif/xcheck/rtl --sim "$(XCHECK_SIM_CMD)"

$(call part_targets,xcheck-synth): %-xcheck-synth: %-route
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $($*_SRC)/rtl --netlist $(BUILD)/$*/synth/$(DESIGN).v \
	  --out $(BUILD)/$*/verif/xcheck/synth --sim "$(XCHECK_SIM_CMD)"

# The part's routed netlist, scan stitched, proved equal to its RTL, with the stages of the
# part's synthesis as hints and the Liberty of every flavour that the part places
part_equiv_args = --netlist $(call part_routed_netlist,$(1)) --stages $(BUILD)/$(1)/synth/stages \
  --ref-cmd "$(EQUIV_REF_CMD)" --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB) \
  $(addprefix --lib ,$(EQUIV_LIBS)) --drop-port scan_out --budget $(EQUIV_BUDGET_S)

$(call part_targets,equiv) $(call part_targets,equiv-broken): EQUIV_FLAVOURS = $(call part_flavours,$(firstword $(subst -, ,$@)))

$(call part_targets,equiv): %-equiv: %-routed-netlist
	@test -n "$(call part_flavours,$*)" || (echo "$@: constraints/grades.tcl gives no flavours for $*"; exit 1)
	$(PYTHON) tests/equiv/run_equiv.py $(call part_equiv_args,$*) --rtl $($*_SRC)/rtl --out $(BUILD)/$*/verif/equiv

# The same netlist against an RTL that it must differ from
$(call part_targets,equiv-broken): %-equiv-broken: %-routed-netlist
	@test -n "$(call part_flavours,$*)" || (echo "$@: constraints/grades.tcl gives no flavours for $*"; exit 1)
	$(call run_broken,$(BUILD)/$*/verif/equiv_broken.log,FAIL not equivalent,$(PYTHON) tests/equiv/run_equiv.py \
	  $(call part_equiv_args,$*) --rtl $($*_EQUIV_BROKEN_RTL) --out $(BUILD)/$*/verif/equiv_broken)

# The result chain timed flat between two abutted copies of the part's block, and with copy
# 1's clk beyond the hold side of the window
part_chain_args = CHAIN_VIEWS=$(BUILD)/$(1)/views CHAIN_NETLIST=$(BUILD)/$(1)/views/$(DESIGN).v \
  CHAIN_SPEF=$(BUILD)/$(1)/layout/$(DESIGN).spef CHAIN_MACRO_VIEWS=$(BUILD)/$(1)/macro_views CHAIN_OUT=$(BUILD)/$(1)/chain

$(call part_targets,chain-timing): %-chain-timing: %-views
	$(MAKE) chain-timing $(call part_chain_args,$*)

$(call part_targets,chain-timing-broken): %-chain-timing-broken: %-views
	$(MAKE) chain-timing-broken $(call part_chain_args,$*) CHAIN_BROKEN_OFFSET=$(PART_CHAIN_BROKEN_OFFSET)
