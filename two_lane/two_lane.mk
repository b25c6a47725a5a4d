# Two-lane part: LANES = 2 on an outline of its own

# Release 1.5's tree (the lp_eco copy) with the patches of two_lane/ on top, laid out by
# the same stage scripts with the grade two_lane, whose settings give the outline, strips
# and spare pattern for two lanes. rtl/, tb/ and every released patch stay as released.
TWO_LANE := $(BUILD)/two_lane
TWO_LANE_SRC := $(TWO_LANE)/src
TWO_LANE_PATCHES := $(sort $(wildcard two_lane/*.patch))
TWO_LANE_SIGNOFF_CONFIG := signoff/$(DESIGN)_two_lane.toml
PARTS += two_lane
two_lane_SRC = $(TWO_LANE_SRC)
two_lane_SIGNOFF_CONFIG = $(TWO_LANE_SIGNOFF_CONFIG)
two_lane_FUNCTION_CHECKS = lock,design,bench

# The tree stage stitches the chains again by clock leaf (flow/leaf_stitch.tcl)
two_lane_ROUTED_CHAINS = $(TWO_LANE)/layout/scan_chains_leaf.tsv

# The same netlist against release 1.4's RTL with two lanes, which has no error mask and
# must differ at apb_prdata[1]. Against a four-lane RTL the checker finds no partner for
# the other lanes' macros and gives no answer.
two_lane_EQUIV_BROKEN_RTL = $(TWO_LANE)/broken/rtl

.PHONY: two_lane-src

# Copy release 1.5's tree and apply every patch of two_lane/ in name order. The copy is
# made again when the content of the tree or of a patch changes.
$(STAMPS)/two_lane_src.sha: $(LP_ECO_SRC)/.patched FORCE
	$(call stamp,$$(find $(LP_ECO_SRC) -type f ! -name .patched | sort) $(TWO_LANE_PATCHES) two_lane/two_lane.mk)

$(TWO_LANE_SRC)/.patched: $(STAMPS)/two_lane_src.sha
	rm -rf $(TWO_LANE_SRC)
	mkdir -p $(TWO_LANE)
	cp -r $(LP_ECO_SRC) $(TWO_LANE_SRC)
	rm $(TWO_LANE_SRC)/.patched
	for patch in $(TWO_LANE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(TWO_LANE_SRC) < $$patch || exit 1; done
	touch $@

two_lane-src: $(TWO_LANE_SRC)/.patched

# Release 1.4's RTL (the lp tree) with two_lane/rtl.patch, for the broken equivalence check
$(TWO_LANE)/broken/.patched: $(STAMPS)/lp_src.sha $(LP_SRC)/.patched two_lane/rtl.patch
	rm -rf $(TWO_LANE)/broken
	mkdir -p $(TWO_LANE)/broken
	cp -r $(LP_SRC)/rtl $(TWO_LANE)/broken/rtl
	patch -p1 --no-backup-if-mismatch -d $(TWO_LANE)/broken < two_lane/rtl.patch
	touch $@

two_lane-equiv-broken: $(TWO_LANE)/broken/.patched

# The part's own outline, fixed from its own first netlist, judges its starting utilisation
two_lane_OWN_OUTLINE = 1

include two_lane/checks.mk
include two_lane/hold.mk
