# 1.55 GHz grade checks

G1550_LAYOUT := $(G1550)/layout
G1550_VERIF := $(G1550)/verif
G1550_CHAIN := $(G1550)/chain
G1550_NETLIST := $(G1550)/synth/$(DESIGN).v
G1550_STAGES := $(G1550)/synth/stages
G1550_ROUTED_DEF := $(G1550_LAYOUT)/$(DESIGN).def
G1550_ROUTED_NETLIST := $(G1550_VERIF)/$(DESIGN).routed.v
G1550_CHAINS := $(G1550_LAYOUT)/scan_chains.tsv

# Threshold-voltage flavours of the grade's cells, from constraints/grades.tcl
G1550_FLAVOURS = $(shell sed -n 's/^ *g1550 .*flavours {\([^}]*\)}.*/\1/p' constraints/grades.tcl)

# Copy 1's clk offset beyond the hold side of the grade's chain window
G1550_CHAIN_BROKEN_OFFSET ?= 100

.PHONY: g1550-checks g1550-checks-broken g1550-route g1550-check-floorplan g1550-check-m7 g1550-clock-report \
  g1550-check-slvt g1550-check-lef-pins g1550-check-liberty g1550-routed-netlist g1550-verif g1550-scan-sim \
  g1550-scan-sim-broken g1550-xcheck g1550-xcheck-rtl g1550-xcheck-synth g1550-equiv g1550-equiv-broken \
  g1550-chain-timing g1550-chain-timing-broken

g1550-checks: g1550-check-floorplan g1550-check-m7 g1550-clock-report g1550-check-slvt g1550-check-lef-pins \
  g1550-check-liberty g1550-verif

g1550-checks-broken: g1550-scan-sim-broken g1550-equiv-broken g1550-chain-timing-broken

# Floorplan and scan targets of the placed block against the grade's own start, insertion
# delay and skew after the tree and after routing, reserved M7 tracks, SLVT share, chain pins
# of the abstract, and the Liberty models against timing on the routed block, by the flow's
# own rules in the grade's build folder
g1550-check-m7 g1550-clock-report g1550-check-slvt: g1550-%: eco-src
	$(G1550_MAKE) $*

# The grade keeps release 1.1's outline, which release 1.0's netlist fixed at RTL freeze, so
# the starting utilisation is judged on that start and the grade's own is told beside it
g1550-check-floorplan: eco-src $(LAYOUT)/3_scan.def
	$(G1550_MAKE) check-floorplan OUTLINE_START=$(LAYOUT)/3_scan.def

g1550-check-lef-pins g1550-check-liberty: g1550-%: g1550-views
	$(G1550_MAKE) $*

# The routed DEF, chains and synthesized netlist, brought up to date in the grade's build
# folder. Only that make knows the grade's stages, so the routed netlist is written again on
# every run.
g1550-route: eco-src
	$(G1550_MAKE) $(G1550_ROUTED_DEF) $(G1550_CHAINS) $(G1550_NETLIST)

# Netlist checks
g1550-verif: g1550-scan-sim g1550-xcheck g1550-equiv

$(G1550_ROUTED_NETLIST): g1550-route tests/netlist/routed_netlist.tcl
	@mkdir -p $(G1550_VERIF)
	SCD_GRADE=g1550 ROUTED_DEF=$(G1550_ROUTED_DEF) ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit \
	  tests/netlist/routed_netlist.tcl > $(G1550_VERIF)/routed_netlist.log 2>&1 || \
	  (tail -20 $(G1550_VERIF)/routed_netlist.log; exit 1)

g1550-routed-netlist: $(G1550_ROUTED_NETLIST)

# Scan shift through every chain of the grade's routed netlist, and through a copy with one
# stage of chain 5 bypassed
g1550-scan-sim: $(G1550_ROUTED_NETLIST)
	$(PYTHON) tests/scan/run_scan.py --netlist $(G1550_ROUTED_NETLIST) --chains $(G1550_CHAINS) \
	  --out $(G1550_VERIF)/scan --sim "$(SCAN_SIM_CMD)"

g1550-scan-sim-broken: $(G1550_ROUTED_NETLIST)
	$(call run_broken,$(G1550_VERIF)/scan_broken.log,chain 5: the first known bit,$(PYTHON) tests/scan/run_scan.py \
	  --netlist $(G1550_ROUTED_NETLIST) --chains $(G1550_CHAINS) --out $(G1550_VERIF)/scan_broken \
	  --sim "$(SCAN_SIM_CMD)" --break-chain 5)

# Four states from X through both resets, on the patched RTL and the grade's synthesized netlist
g1550-xcheck: g1550-xcheck-rtl g1550-xcheck-synth

g1550-xcheck-rtl: eco-src
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(ECO_SRC)/rtl --out $(G1550_VERIF)/xcheck/rtl --sim "$(XCHECK_SIM_CMD)"

g1550-xcheck-synth: g1550-route
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(ECO_SRC)/rtl --netlist $(G1550_NETLIST) \
	  --out $(G1550_VERIF)/xcheck/synth --sim "$(XCHECK_SIM_CMD)"

# The grade's routed netlist, scan stitched, proved equal to the patched RTL, with the stages
# of the grade's synthesis as hints and the Liberty of every flavour that the grade places
g1550-equiv g1550-equiv-broken: EQUIV_FLAVOURS = $(G1550_FLAVOURS)

G1550_EQUIV_ARGS = --netlist $(G1550_ROUTED_NETLIST) --stages $(G1550_STAGES) --ref-cmd "$(EQUIV_REF_CMD)" \
  --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --drop-port scan_out --budget $(EQUIV_BUDGET_S)

g1550-equiv: $(G1550_ROUTED_NETLIST)
	@test -n "$(G1550_FLAVOURS)" || (echo "$@: constraints/grades.tcl gives no flavours for g1550"; exit 1)
	$(PYTHON) tests/equiv/run_equiv.py $(G1550_EQUIV_ARGS) --rtl $(ECO_SRC)/rtl --out $(G1550_VERIF)/equiv

# The same netlist against release 1.0's RTL, which has no FRAMECNT
g1550-equiv-broken: $(G1550_ROUTED_NETLIST)
	@test -n "$(G1550_FLAVOURS)" || (echo "$@: constraints/grades.tcl gives no flavours for g1550"; exit 1)
	$(call run_broken,$(G1550_VERIF)/equiv_broken.log,FAIL not equivalent,$(PYTHON) tests/equiv/run_equiv.py \
	  $(G1550_EQUIV_ARGS) --rtl rtl --out $(G1550_VERIF)/equiv_broken)

# The result chain timed flat between two abutted copies of the grade's block, and with copy
# 1's clk beyond the hold side of the window
G1550_CHAIN_ARGS = CHAIN_VIEWS=$(G1550)/views CHAIN_NETLIST=$(G1550)/views/$(DESIGN).v \
  CHAIN_SPEF=$(G1550_LAYOUT)/$(DESIGN).spef CHAIN_MACRO_VIEWS=$(G1550)/macro_views CHAIN_OUT=$(G1550_CHAIN)

g1550-chain-timing: g1550-views
	$(MAKE) chain-timing $(G1550_CHAIN_ARGS)

g1550-chain-timing-broken: g1550-views
	$(MAKE) chain-timing-broken $(G1550_CHAIN_ARGS) CHAIN_BROKEN_OFFSET=$(G1550_CHAIN_BROKEN_OFFSET)
