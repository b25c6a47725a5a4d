# Endpoint slack by path class

# Release 1.1's routed block by default, timed at the grade's clock. PATHS_VIEWS is linked
# into the output folder, which load.tcl reads as its build folder.
PATHS_DB ?= $(ECO_LAYOUT)/10_final.odb
PATHS_SPEF ?= $(ECO_LAYOUT)/$(DESIGN).spef
PATHS_VIEWS ?= $(ECO)/macro_views
PATHS_GRADE ?= $(GRADE)
PATHS_DIR ?= $(BUILD)/paths/$(PATHS_GRADE)
PATHS_TABLES := $(PATHS_DIR)/endpoints_ss.tsv $(PATHS_DIR)/endpoints_ff.tsv

.PHONY: path-classes

# Time one corner a session: setup at SS, hold at FF. The database is not a prerequisite,
# so that timing it never starts a layout run, and the tables are written anew each time.
$(PATHS_DIR)/endpoints_%.tsv: FORCE
	@test -f $(PATHS_DB) && test -f $(PATHS_SPEF) || { echo "path classes: $(PATHS_DB) or $(PATHS_SPEF) is missing"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	@rm -f $@
	ln -sfn $(abspath $(PATHS_VIEWS)) $(PATHS_DIR)/macro_views
	FLOW_BUILD_DIR=$(abspath $(PATHS_DIR)) SCD_GRADE=$(PATHS_GRADE) PATHS_CORNER=$* \
	  PATHS_DB=$(abspath $(PATHS_DB)) PATHS_SPEF=$(abspath $(PATHS_SPEF)) PATHS_OUT=$(abspath $@) \
	  $(PNR_CMD) flow/path_classes.tcl 2>&1 | tee $(PATHS_DIR)/path_classes_$*.log
	@test -f $@ || { echo "path classes: the $* session wrote no table (see $(PATHS_DIR)/path_classes_$*.log)"; exit 1; }

path-classes: $(PATHS_TABLES)
	$(PYTHON) scripts/path_classes.py --setup $(PATHS_DIR)/endpoints_ss.tsv --hold $(PATHS_DIR)/endpoints_ff.tsv \
	  --out $(PATHS_DIR)/classes

# Standard and SLVT cells by unit in a routed DEF, held to the flow's own count after the
# same stage where SLVT_SHARE_REPORT names one
SLVT_DEF ?= $(G1550)/layout/$(DESIGN).def
SLVT_SHARE_REPORT ?= $(G1550)/reports/slvt_10_final.txt
SLVT_OUT ?= $(BUILD)/paths/slvt_by_unit/$(notdir $(patsubst %/layout/$(DESIGN).def,%,$(SLVT_DEF)))
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: slvt-by-unit
slvt-by-unit:
	@mkdir -p $(dir $(SLVT_OUT))
	$(PYTHON) scripts/slvt_by_unit.py $(SLVT_DEF) --out $(SLVT_OUT) \
	  $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeregfile_64x64, \
	    --lef $(KIT_LEF)/$(lef).lef) \
	  $(if $(SLVT_SHARE_REPORT),--share-report $(SLVT_SHARE_REPORT))
