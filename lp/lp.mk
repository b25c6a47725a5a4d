# Low-power revision of the 1.41 GHz part

# Release 1.1's patched copy with the revision's RTL patches on top, laid out anew by the
# same rules at the same clock in a build folder of its own. The testbench stays release
# 1.1's, so the patches touch rtl/ alone.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp.toml
PARTS += lp
lp_SRC = $(LP_SRC)
lp_SIGNOFF_CONFIG = $(LP_SIGNOFF_CONFIG)
lp_FUNCTION_CHECKS = lock,design,bench

# The revision's netlist against release 1.0's RTL, which has no FRAMECNT. Against release
# 1.1's RTL the checker finds no relation between the gated registers and gives no answer,
# so the lock-step runs compare the two RTLs instead.
lp_EQUIV_BROKEN_RTL = rtl

.PHONY: lp-src

# Copy release 1.1's patched tree and apply every patch of lp/ in name order
$(STAMPS)/lp_src.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(LP_PATCHES) eco/eco.mk lp/lp.mk)

$(LP_SRC)/.patched: $(STAMPS)/lp_src.sha $(ECO_SRC)/.patched
	rm -rf $(LP_SRC)
	mkdir -p $(LP)
	cp -r $(ECO_SRC) $(LP_SRC)
	rm $(LP_SRC)/.patched
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/.patched
include tests/gates/gates.mk
include tests/chain/mixed.mk
include tests/lockstep/lockstep.mk
