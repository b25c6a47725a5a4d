# Release 1.4: the low-power revision with spare cells

# Release 1.3's revision, its RTL as released (the lp source tree), laid out anew with the
# spare groups of flow/spares.txt and with each clock gate placed beside its registers, by
# the same rules at the same clock in a build folder of its own.
PARTS += lp_spare
LP_SPARE := $(BUILD)/lp_spare
LP_SPARE_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_spare.toml
lp_spare_SRC = $(LP_SRC)
lp_spare_SIGNOFF_CONFIG = $(LP_SPARE_SIGNOFF_CONFIG)
lp_spare_FUNCTION_CHECKS = lock,design,bench

# The same netlist against release 1.0's RTL, which has neither FRAMECNT nor the gates
lp_spare_EQUIV_BROKEN_RTL = rtl

.PHONY: lp_spare-src
lp_spare-src: lp-src

include lp_spare/chain.mk
include lp_spare/checks.mk
include lp_spare/plan.mk

# The pattern on the placed block alone, for CI
.PHONY: lp_spare-check-spares-placed
lp_spare-check-spares-placed: lp_spare-place
	$(SPARE_CHECK) $(LP_SPARE_PLACED) --chains $(LP_SPARE_CHAINS)
include lp_spare/trial/trial.mk
