# 1.55 GHz speed grade

# Release 1.1's function, the patched copy of eco/, laid out anew at the grade's period by
# the same rules, in a build folder of its own. The stamps there see the copy's RTL.
G1550 := $(BUILD)/g1550
G1550_MAKE = $(MAKE) --no-print-directory GRADE=g1550 BUILD=$(G1550) SYNTH_ROOT=$(ECO_SRC)

.PHONY: g1550-synth g1550-place g1550-layout g1550-views g1550-handoff

g1550-synth: eco-src
	$(G1550_MAKE) synth

g1550-place: eco-src
	$(G1550_MAKE) place

g1550-layout: eco-src
	$(G1550_MAKE) layout ci-flow

g1550-views: g1550-layout
	$(G1550_MAKE) views

g1550-handoff: g1550-layout
	$(G1550_MAKE) handoff

include grade/checks.mk
include grade/paths.mk
