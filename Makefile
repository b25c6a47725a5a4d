# BAALBEK-SCD build

include tools/tools.mk
include tests/verif.mk
include tests/stripe/stripe.mk
include tests/proofs/proofs.mk
include tests/chain/chain.mk
include tests/grade/grade.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow scripts, whose asap7 platform holds the PDK views)
endif

DESIGN := baalbek_scd
BUILD ?= build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
export FLOW_BUILD_DIR := $(abspath $(BUILD))

# Speed grade, from constraints/grades.tcl: base is the 1.41 GHz part
GRADE ?= base
export SCD_GRADE := $(GRADE)

RTL = $(sort $(wildcard $(SYNTH_ROOT)/rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) /opt/signoff/sdc.tcl

# Register file views: the kit's typical view without its placeholder power tables, so
# that power and IR drop take each macro at the specification's figure, and slow and fast
# views derived from it by the kit cells' own corner ratios
MACROS := fakeregfile_64x64 fakeregfile_128x64
MACRO_VIEWS := $(foreach macro,$(MACROS),$(addprefix $(BUILD)/macro_views/$(macro),.lib _ss.lib _ff.lib))
# A part on an outline of its own (settings NAME in constraints/grades.tcl) adds its settings
# file and spare pattern
GRADE_SETTINGS := $(shell sed -n 's/^ *$(GRADE) .*settings \([a-z0-9_]*\).*/\1/p' constraints/grades.tcl)
SPARE_PATTERN := flow/spares$(if $(GRADE_SETTINGS),_$(GRADE_SETTINGS)).txt
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(if $(GRADE_SETTINGS),flow/settings_$(GRADE_SETTINGS).tcl) $(MACRO_VIEWS)
NETLIST := $(SYNTH)/$(DESIGN).v
PLACED_DEF := $(LAYOUT)/$(DESIGN).place.def
ROUTED_DEF := $(LAYOUT)/$(DESIGN).def
GDS := $(LAYOUT)/$(DESIGN).gds

.PHONY: all synth outline floorplan pdn scan place check-floorplan cts route gds layout worst-paths picture \
  clock-report check-m7 ci-flow clean FORCE test-model test-lane signoff-function signoff-early \
  signoff ci check-slvt check-lef-pins

all: place

# Write a stamp of the inputs' hashes, touching it only when a hash changes, so that a
# stage is redone when the content of its inputs changes and not when their dates do.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a command under a log and note its wall time. The recipe fails with the command.
define timed
	@mkdir -p $(LOGS)
	@start=$$(date +%s); $(2) 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	@rm -rf $(SYNTH)/stages
	$(call timed,synth,$(SYNTH_CMD) $@ $(SYNTH)/stages $(REPORTS)/synth)

synth: $(NETLIST)

outline: $(NETLIST)
	$(PYTHON) scripts/outline.py $(NETLIST)

# Layout stages: each reads the previous database and writes its own.
# pnr_stage(database, script, input, extra inputs)
define pnr_stage
$(STAMPS)/$(1).sha: $(3) $(4) $(FLOW_COMMON) FORCE
	$$(call stamp,$(3) $(4) flow/$(2).tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha
	$$(call timed,$(2),$(PNR_CMD) flow/$(2).tcl)
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call pnr_stage,2_pdn,pdn,$(LAYOUT)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan,scan_swap,$(LAYOUT)/2_pdn.odb))
# A grade with spares (constraints/grades.tcl) places them between the scan swap and
# global placement
GRADE_SPARES := $(shell sed -n 's/^ *$(GRADE) .*spares 1.*/1/p' constraints/grades.tcl)
ifeq ($(GRADE_SPARES),1)
$(eval $(call pnr_stage,3_spares,spares,$(LAYOUT)/3_scan.odb,$(SPARE_PATTERN)))
$(eval $(call pnr_stage,4_global,global_place,$(LAYOUT)/3_spares.odb,flow/gate_place.tcl))
else
$(eval $(call pnr_stage,4_global,global_place,$(LAYOUT)/3_scan.odb,flow/gate_place.tcl))
endif
$(eval $(call pnr_stage,5_stitch,stitch,$(LAYOUT)/4_global.odb))
$(eval $(call pnr_stage,6_place,detail_place,$(LAYOUT)/5_stitch.odb))

$(eval $(call pnr_stage,7_cts,cts,$(LAYOUT)/6_place.odb,flow/modes.tcl flow/clock_arrivals.tcl flow/leaf_stitch.tcl))
$(eval $(call pnr_stage,8_grt,global_route,$(LAYOUT)/7_cts.odb,flow/modes.tcl))
$(eval $(call pnr_stage,9_route,detail_route,$(LAYOUT)/8_grt.odb,flow/modes.tcl))
$(eval $(call pnr_stage,10_final,route_repair,$(LAYOUT)/9_route.odb,flow/modes.tcl $(ROUTE_HOOKS)))

$(LAYOUT)/3_scan.def $(LAYOUT)/scan_chains.tsv: ;
$(LAYOUT)/3_scan.def: $(LAYOUT)/3_scan.odb
$(LAYOUT)/scan_chains.tsv: $(LAYOUT)/5_stitch.odb
$(LAYOUT)/scan_chains_leaf.tsv: $(LAYOUT)/7_cts.odb ;
$(PLACED_DEF): $(LAYOUT)/6_place.odb
$(ROUTED_DEF) $(REPORTS)/route_drc.rpt: $(LAYOUT)/10_final.odb ;
$(REPORTS)/route_clock_arrivals.tsv: $(REPORTS)/flow_checks.txt ;
$(REPORTS)/cts_clock_arrivals.tsv: $(LAYOUT)/7_cts.odb ;

# Pictures of the placed and the routed layout
$(REPORTS)/$(DESIGN).%.png: $(LAYOUT)/$(DESIGN).%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LOGS)/image.$*.log 2>&1

$(REPORTS)/$(DESIGN).route.png: $(ROUTED_DEF) flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LOGS)/image.route.log 2>&1

# GDS from the routed DEF, with the kit's cells as instances. The register files have no
# layout in the kit and stay empty cells, black boxes to sign-off.
$(STAMPS)/gds.sha: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) flow/gds.py flow/settings.tcl)

$(GDS): $(STAMPS)/gds.sha
	$(call timed,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@)

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
scan: $(LAYOUT)/3_scan.odb
place: $(LAYOUT)/6_place.odb $(REPORTS)/$(DESIGN).place.png
cts: $(LAYOUT)/7_cts.odb
route: $(LAYOUT)/10_final.odb $(REPORTS)/flow_checks.txt $(REPORTS)/$(DESIGN).route.png
gds: $(GDS)
layout: route gds

# Insertion delay and skew of the decoder clock after the tree and after routing
clock-report: $(REPORTS)/cts_clock_arrivals.tsv $(REPORTS)/route_clock_arrivals.tsv
	$(PYTHON) scripts/clock_report.py $(REPORTS)/cts_clock_arrivals.tsv
	$(PYTHON) scripts/clock_report.py $(REPORTS)/route_clock_arrivals.tsv

# No M7 shape on a reserved track in the routed block
check-m7: $(ROUTED_DEF)
	$(PYTHON) scripts/check_m7.py $(ROUTED_DEF)

# Timing on extracted wires and the checks of the routed block, in a session of their own
$(REPORTS)/flow_checks.txt: $(LAYOUT)/10_final.odb flow/route_report.tcl flow/clock_arrivals.tcl \
  flow/modes.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call timed,route_report,$(PNR_CMD) flow/route_report.tcl)

# The flow at full size through detailed routing, held to its checks. A miss fails unless
# signoff/pending lists its key (scripts/flow_checks.py names the keys).
ci-flow: $(REPORTS)/flow_checks.txt
	$(PYTHON) scripts/flow_checks.py $(REPORTS)/flow_checks.txt --log $(LOGS)/route_report.log \
	  --drc $(REPORTS)/route_drc.rpt --pending signoff/pending

# Floorplan and scan targets of the placed block
check-floorplan: $(LAYOUT)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --start $(LAYOUT)/3_scan.def \
	  --chains $(LAYOUT)/scan_chains.tsv $(if $(OUTLINE_START),--outline-start $(OUTLINE_START)) \
	  --pending signoff/pending

# Hand-off views of the routed block
VIEWS := $(BUILD)/views
HANDOFF := $(BUILD)/handoff
SPEF := $(LAYOUT)/$(DESIGN).spef
VIEW_CORNERS := ss tt ff
VIEW_SDC := $(VIEWS)/$(DESIGN).func.view.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
PORT_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).ports.tsv)

.PHONY: views handoff handoff-commit check-liberty check-lef-pins check-slvt check-views-broken

$(SPEF): $(REPORTS)/flow_checks.txt ;

# Abstract, netlist, pin order and constraints in one session, timing views one corner a session
$(VIEW_SDC): $(LAYOUT)/10_final.odb flow/views.tcl flow/modes.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	$(call timed,views,$(PNR_CMD) flow/views.tcl)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pins.tsv $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc: $(VIEW_SDC) ;

$(VIEWS)/$(DESIGN).lef: $(VIEW_SDC) scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py $(VIEWS)/$(DESIGN).merged.lef $(VIEWS)/$(DESIGN).exact.lef -o $@

# Write each corner's model, then put in the clock pulse widths that the same session
# timed with the clock reconvergence credit, which the model writer leaves out, and the
# clocks' least periods
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SDC) $(SPEF) flow/timing_view.tcl scripts/liberty_pulse_width.py \
  scripts/check_liberty.py $(FLOW_COMMON)
	$(call timed,timing_view_$*,VIEW_CORNER=$* $(PNR_CMD) flow/timing_view.tcl)
	$(PYTHON) scripts/liberty_pulse_width.py $(VIEWS)/$(DESIGN)_$*.model.lib $(VIEWS)/$(DESIGN)_$*.pulse.tsv \
	  --periods $(VIEWS)/$(DESIGN)_$*.period.tsv -o $@

views: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS)

# Every arc of each corner's model against timing on the routed block at that corner
$(VIEWS)/$(DESIGN)_%.ports.tsv: $(VIEW_SDC) $(SPEF) flow/port_timing.tcl $(FLOW_COMMON)
	$(call timed,port_timing_$*,VIEW_CORNER=$* $(PNR_CMD) flow/port_timing.tcl)

check-liberty: $(VIEW_LIBS) $(PORT_REPORTS)
	$(PYTHON) scripts/check_liberty.py $(VIEW_SDC) --expect $(VIEW_CORNERS) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/$(DESIGN)_$(corner).lib \
	    $(VIEWS)/$(DESIGN)_$(corner).ports.tsv)

# Chain pins paired across the abstract, and the SLVT share of the routed block
check-lef-pins: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v
	$(PYTHON) scripts/check_lef_pins.py $(VIEWS)/$(DESIGN).lef --netlist $(VIEWS)/$(DESIGN).v

check-slvt: $(ROUTED_DEF)
	$(PYTHON) scripts/check_slvt.py $(ROUTED_DEF) --limit 25

# The same checks on copies with one fault each, which they must find
SPOILED := $(VIEWS)/spoiled

define must_fail
	@if $(2) > $(1) 2>&1; then tail -5 $(1); echo "$@: the spoiled copy passed"; exit 1; fi
	@grep -m 1 -F "$(3)" $(1) || (tail -5 $(1); echo "$@: failed, but not with '$(3)'"; exit 1)
endef

check-views-broken: views $(PORT_REPORTS) $(ROUTED_DEF)
	@mkdir -p $(SPOILED)
	$(PYTHON) scripts/spoil_views.py liberty $(VIEWS)/$(DESIGN)_tt.lib $(SPOILED)/$(DESIGN)_tt.lib
	$(call must_fail,$(SPOILED)/check_liberty.log,$(PYTHON) scripts/check_liberty.py $(VIEW_SDC) \
	  --expect tt --corner tt $(SPOILED)/$(DESIGN)_tt.lib $(VIEWS)/$(DESIGN)_tt.ports.tsv,\
	  MISS delay_max res_out_data[5] against clk (rise))
	$(PYTHON) scripts/spoil_views.py lef $(VIEWS)/$(DESIGN).lef $(SPOILED)/$(DESIGN).lef
	$(call must_fail,$(SPOILED)/check_lef_pins.log,$(PYTHON) scripts/check_lef_pins.py \
	  $(SPOILED)/$(DESIGN).lef --netlist $(VIEWS)/$(DESIGN).v,143 of 144 west chain pins)
	$(PYTHON) scripts/spoil_views.py def $(ROUTED_DEF) $(SPOILED)/$(DESIGN).def
	$(call must_fail,$(SPOILED)/check_slvt.log,$(PYTHON) scripts/check_slvt.py $(SPOILED)/$(DESIGN).def \
	  --limit 25,MISS)
	@echo "$@: every check failed on its spoiled copy"

# Hand-off. The views go to chip integration and are also committed in handoff/, each
# with a header that names its make target and scripts. The netlist, parasitics and GDS
# stay build outputs, since the repository holds no netlist, SPEF or GDS.
HANDOFF_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN).pins.tsv \
  $(DESIGN).func.sdc $(DESIGN).shift.sdc
HANDOFF_BUILT := $(VIEWS)/$(DESIGN).v $(SPEF) $(GDS)
HANDOFF_PART ?= $(GRADE)

handoff: $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF_BUILT) scripts/head_view.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for name in $(HANDOFF_VIEWS); do $(PYTHON) scripts/head_view.py $(VIEWS)/$$name $(HANDOFF)/$$name \
	  $(if $(filter-out base,$(HANDOFF_PART)),--grade $(HANDOFF_PART)) || exit 1; done
	cp $(HANDOFF_BUILT) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) $(notdir $(HANDOFF_BUILT)) > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_VIEWS) $(HANDOFF_BUILT)) files in $(HANDOFF)"

# Refresh the committed views from the hand-off just built
handoff-commit: handoff
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) handoff/
	@echo "handoff-commit: $(words $(HANDOFF_VIEWS)) views copied into handoff/"

# Reference model and its vectors
test-model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) -m model.schedule

# Lane testbench over every vector case
test-lane:
	$(PYTHON) tb/run_lane.py

# Sign-off's function checks on the RTL and bench, and its early checks on the placed block
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Register file views
$(BUILD)/macro_views/%_ss.lib: $(BUILD)/macro_views/%.lib scripts/derive_macro_views.py
	$(PYTHON) scripts/derive_macro_views.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --typical $< \
	  --corner ss --out $@

$(BUILD)/macro_views/%_ff.lib: $(BUILD)/macro_views/%.lib scripts/derive_macro_views.py
	$(PYTHON) scripts/derive_macro_views.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --typical $< \
	  --corner ff --out $@

$(BUILD)/macro_views/%.lib: scripts/macro_power_view.py
	$(PYTHON) scripts/macro_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

macro-views: $(MACRO_VIEWS)

signoff-function: $(MACRO_VIEWS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff_function

signoff-early: $(LAYOUT)/6_place.odb $(MACRO_VIEWS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Whole sign-off of every configuration, SIGNOFF_PARALLEL runs side by side, then the project's
# own checks on each build. The runs read only built files, so they start once every layout
# and hand-off stands; the checks share make's stages and run one after another.
signoff: layout handoff eco-handoff g1550-handoff lp-handoff lp_spare-handoff lp_eco-handoff two_lane-handoff \
  $(MACRO_VIEWS)
	$(MAKE) check-released
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-runs
	$(MAKE) check-floorplan check-m7 clock-report check-slvt check-lef-pins check-liberty check-unloaded verif \
	  grade-stop-broken
	$(MAKE) -k proof-child-address proof-child-address-broken
	$(MAKE) -k eco-checks eco-check-unloaded eco-chain-timing chain-timing
	$(MAKE) -k g1550-checks g1550-chain-timing framecnt-periods framecnt-periods-broken g1550-check-unloaded
	$(MAKE) -k lp-signoff-function lp-signoff-early lp-checks lp-checks-broken lp-chain-timing lp-chain-mixed \
	  lp-chain-mixed-broken lp-check-unloaded lp-lockstep lp-lockstep-broken lp-gate-checks lp-gate-checks-broken
	$(MAKE) -k lp_spare-checks lp_spare-checks-broken lp_spare-chain-timing lp_spare-chain-mixed \
	  lp_spare-chain-mixed-broken lp_spare-check-unloaded lp_spare-check-spares lp_spare-check-spares-broken \
	  lp_spare-gate-distance spare-budget
	$(MAKE) -k lp_eco-checks lp_eco-checks-broken lp_eco-chain-timing lp_eco-chain-mixed lp_eco-chain-mixed-broken \
	  lp_eco-check-unloaded lp_eco-check-unloaded-broken lp_eco-check-spares lp_eco-check-spares-broken
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff/$(DESIGN)_eco
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff/$(DESIGN)_lp
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff/$(DESIGN)_lp_spare
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff/$(DESIGN)_lp_eco
	$(MAKE) -k two_lane-signoff-early two_lane-checks two_lane-checks-broken two_lane-check-floorplan-broken \
	  two_lane-check-spares two_lane-check-spares-broken two_lane-spare-budget two_lane-check-unloaded \
	  two_lane-chain-timing two_lane-workload-west two_lane-workload-west-netlist two_lane-workload-west-broken \
	  two_lane-mutant-checks two_lane-hold-breakdown two_lane-hold-breakdown-broken two_lane-internal-hold \
	  two_lane-internal-hold-broken two_lane-pin-current two_lane-pin-current-broken two_lane-load-check \
	  two_lane-load-check-broken two_lane-survivors-unseen two_lane-survivors-unseen-broken two_lane-proofs
	$(MAKE) power-breakdown POWER_RUN=$(BUILD)/signoff/$(DESIGN)_two_lane

# Release 1.0's, release 1.1's, the speed grade's, release 1.3's, release 1.4's and release
# 1.6's netlists and DEFs, rebuilt, against the release runs' own
.PHONY: check-released
check-released: $(NETLIST) $(ROUTED_DEF) $(VIEWS)/$(DESIGN).v
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory g1550-views
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory lp_spare-views
	$(MAKE) --no-print-directory two_lane-views
	cd $(BUILD) && sha256sum -c $(abspath runs/released.sha256)

# The layout picture of runs/, scaled down from the routed block's
picture: $(REPORTS)/$(DESIGN).route.png
	convert $< -resize 300x runs/$(DESIGN)_route.png

# The worst paths of each configuration's last whole sign-off run, for runs/. WORST_RUN names
# the run in the excerpt's title where it was not the recorded run.
worst-paths:
	$(PYTHON) scripts/path_excerpts.py $(BUILD)/signoff/$(DESIGN) \
	  --command '$(or $(WORST_RUN),signoff run $(SIGNOFF_CONFIG) -j 8 --record)' -o runs/worst_paths.txt

# Continuous integration
ci: test-model test-lane signoff-function mutant-checks proof-loader-idle proof-loader-idle-broken \
  proof-framecnt proof-framecnt-broken \
  stripe-bench stripe-bench-broken layout ci-flow check-floorplan check-m7 clock-report check-slvt \
  check-lef-pins check-views-broken signoff-early scan-sim scan-sim-broken xcheck xcheck-broken equiv \
  check-unloaded check-unloaded-broken eco-signoff-function eco-layout eco-check-floorplan eco-equiv \
  eco-equiv-broken eco-check-unloaded g1550-signoff-function g1550-signoff-early framecnt-periods \
  framecnt-periods-broken lp_spare-signoff-function lp_spare-signoff-early lp-lockstep lp-lockstep-broken \
  lp-gate-checks lp-gate-checks-broken lp_spare-check-spares-placed lp_eco-signoff-function \
  grade-stop-broken two_lane-signoff-function two_lane-signoff-early two_lane-check-spares-placed \
  two_lane-workload-west two_lane-workload-west-broken

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(REPORTS) $(STAMPS) $(LOGS) $(BUILD)/eco

# Release 1.1 ECO
include eco/eco.mk
include eco/checks.mk

# 1.55 GHz speed grade
include grade/g1550.mk
include tests/netlist/unloaded.mk

# Low-power revision
include lp/lp.mk

# Release 1.4: the low-power revision with spare cells
include lp_spare/lp_spare.mk

# Release 1.5: the error mask, in metal only on release 1.4's base
include lp_eco/lp_eco.mk

# Two-lane part on an outline of its own
include two_lane/two_lane.mk

# Rules of the parts laid out anew in release 1.1's outline
include grade/parts.mk
include scripts/power.mk

# Sign-off runs of every configuration, defined once the parts' make files have named them
SIGNOFF_PARALLEL ?= 3
SIGNOFF_JOBS ?= 5
SIGNOFF_RUNS := $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG) $(G1550_SIGNOFF_CONFIG) $(LP_SIGNOFF_CONFIG) \
  $(LP_SPARE_SIGNOFF_CONFIG) $(LP_ECO_SIGNOFF_CONFIG) $(TWO_LANE_SIGNOFF_CONFIG)

.PHONY: signoff-runs $(addprefix signoff-run/,$(SIGNOFF_RUNS))

signoff-runs: $(addprefix signoff-run/,$(SIGNOFF_RUNS))

$(addprefix signoff-run/,$(SIGNOFF_RUNS)): signoff-run/%:
	@mkdir -p $(LOGS)
	@echo "signoff: $* started"
	@$(SIGNOFF) run $* -j $(SIGNOFF_JOBS) > $(LOGS)/signoff_$(basename $(notdir $*)).log 2>&1; \
	  status=$$?; tail -3 $(LOGS)/signoff_$(basename $(notdir $*)).log; exit $$status
