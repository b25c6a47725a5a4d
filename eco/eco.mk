# Release 1.1: the decoded-frame counter (FRAMECNT) as a functional ECO on the routed
# release 1.0 database. rtl/ and tb/ stay the frozen design; the patches of eco/ are
# applied to a copy in the build folder, and every ECO output lives under $(ECO).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_LAYOUT := $(ECO)/layout
ECO_REPORTS := $(ECO)/reports
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(sort $(wildcard tb/*)) tools/synth.tcl $(sort $(wildcard constraints/*.sdc))
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

.PHONY: eco-src eco-synth

# The patched copy: rtl/, tb/, the synthesis script and the constraints, with every patch
# of eco/ applied in name order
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

# The patched copy through the project's synthesis script, unchanged
$(ECO_NETLIST): $(ECO_SRC)/.patched
	@mkdir -p $(ECO_SYNTH)
	@rm -rf $(ECO_SYNTH)/stages
	$(call timed,eco_synth,$(GATESYN) $(ECO_SRC)/tools/synth.tcl $@ $(ECO_SYNTH)/stages $(ECO_REPORTS)/synth)

eco-synth: $(ECO_NETLIST)
