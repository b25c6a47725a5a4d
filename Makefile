# BAALBEK-SCD build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the flow scripts, whose asap7 platform holds the PDK views)
endif

DESIGN := baalbek_scd
BUILD := build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD ?= openroad
PYTHON ?= python3

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOW_COMMON := flow/load.tcl flow/settings.tcl
NETLIST := $(SYNTH)/$(DESIGN).v
PLACED_DEF := $(LAYOUT)/$(DESIGN).place.def

.PHONY: all synth outline floorplan pdn scan place check-floorplan clean FORCE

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
$(STAMPS)/$(1).sha: $(3) FORCE
	$$(call stamp,$(3) $(4) flow/$(2).tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha
	$$(call timed,$(2),$(PNR_CMD) flow/$(2).tcl)
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call pnr_stage,2_pdn,pdn,$(LAYOUT)/1_floorplan.odb))
$(eval $(call pnr_stage,3_scan,scan_swap,$(LAYOUT)/2_pdn.odb))
$(eval $(call pnr_stage,4_global,global_place,$(LAYOUT)/3_scan.odb))
$(eval $(call pnr_stage,5_stitch,stitch,$(LAYOUT)/4_global.odb))
$(eval $(call pnr_stage,6_place,detail_place,$(LAYOUT)/5_stitch.odb))

$(LAYOUT)/3_scan.def $(LAYOUT)/scan_chains.tsv: ;
$(LAYOUT)/3_scan.def: $(LAYOUT)/3_scan.odb
$(LAYOUT)/scan_chains.tsv: $(LAYOUT)/5_stitch.odb
$(PLACED_DEF): $(LAYOUT)/6_place.odb

# Picture of the placed layout
$(REPORTS)/$(DESIGN).place.png: $(PLACED_DEF) flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LOGS)/image.log 2>&1

floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
scan: $(LAYOUT)/3_scan.odb
place: $(LAYOUT)/6_place.odb $(REPORTS)/$(DESIGN).place.png

# Floorplan and scan targets of the placed block
check-floorplan: $(LAYOUT)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --start $(LAYOUT)/3_scan.def \
	  --chains $(LAYOUT)/scan_chains.tsv

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(REPORTS) $(STAMPS) $(LOGS)
