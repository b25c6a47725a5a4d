# 1.55 GHz speed grade

# Release 1.1's function, the patched copy of eco/, laid out anew at the grade's period by
# the same rules, in a build folder of its own. The stamps there see the copy's RTL.
PARTS += g1550
G1550 := $(BUILD)/g1550
G1550_SIGNOFF_CONFIG := signoff/$(DESIGN)_g1550.toml
g1550_SRC = $(ECO_SRC)
g1550_SIGNOFF_CONFIG = $(G1550_SIGNOFF_CONFIG)
g1550_FUNCTION_CHECKS = lock,design,bench

# The grade's netlist against release 1.0's RTL, which has no FRAMECNT
g1550_EQUIV_BROKEN_RTL = rtl

.PHONY: g1550-src
g1550-src: eco-src

include grade/paths.mk
include tests/bench/bench.mk
