# 1.55 GHz speed grade

# Release 1.1's function, the patched copy of eco/, laid out anew at the grade's period by
# the same rules, in a build folder of its own. The stamps there see the copy's RTL.
G1550 := $(BUILD)/g1550
G1550_MAKE = $(MAKE) --no-print-directory GRADE=g1550 BUILD=$(G1550) SYNTH_ROOT=$(ECO_SRC)
G1550_SIGNOFF_CONFIG := signoff/$(DESIGN)_g1550.toml

.PHONY: g1550-synth g1550-place g1550-layout g1550-views g1550-handoff g1550-handoff-commit \
  g1550-signoff-function g1550-signoff-early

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

# Cells whose outputs drive nothing, in the grade's routed netlist
.PHONY: g1550-check-unloaded
g1550-check-unloaded: g1550-views
	$(G1550_MAKE) check-unloaded

# Hand-off views of the grade into handoff/g1550
g1550-handoff-commit: g1550-handoff
	mkdir -p handoff/g1550
	cp $(addprefix $(G1550)/handoff/,$(HANDOFF_VIEWS)) handoff/g1550/
	@echo "g1550-handoff-commit: $(words $(HANDOFF_VIEWS)) views of the speed grade copied into handoff/g1550/"

include grade/checks.mk

# Sign-off's function checks on the grade's RTL and bench, and its early checks on the placed grade
g1550-signoff-function: eco-src $(MACRO_VIEWS)
	$(SIGNOFF) run $(G1550_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(G1550)/signoff_function

g1550-signoff-early: g1550-place $(MACRO_VIEWS)
	$(SIGNOFF) run $(G1550_SIGNOFF_CONFIG) --early $(G1550)/layout/$(DESIGN).place.def --out $(G1550)/signoff_early

include grade/paths.mk

# The grade's layout picture for runs/, and the worst paths of its last whole sign-off run
.PHONY: g1550-picture g1550-worst-paths
g1550-picture: g1550-layout
	convert $(G1550)/reports/$(DESIGN).route.png -resize 300x runs/$(DESIGN)_g1550_route.png

g1550-worst-paths:
	$(PYTHON) scripts/path_excerpts.py $(BUILD)/signoff/$(DESIGN)_g1550 \
	  --command '$(or $(WORST_RUN),signoff run $(G1550_SIGNOFF_CONFIG) -j 8 --record)' -o runs/worst_paths_g1550.txt
include tests/bench/bench.mk
