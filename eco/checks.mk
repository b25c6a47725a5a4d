# Release 1.1 checks

ECO_VERIF := $(ECO)/verif
ECO_SPOILED := $(ECO)/spoiled
ECO_ROUTED_DEF := $(ECO_LAYOUT)/$(DESIGN).def
ECO_ROUTED_NETLIST := $(ECO_VERIF)/$(DESIGN).routed.v
ECO_CHAINS := $(ECO_LAYOUT)/scan_chains.tsv
ECO_CELLS := $(ECO_LAYOUT)/eco_cells.tsv

.PHONY: eco-checks eco-checks-broken eco-check-floorplan eco-check-floorplan-broken eco-clock-report \
  eco-check-m7 eco-check-slvt eco-check-lef-pins eco-check-liberty eco-routed-netlist eco-verif eco-scan-sim \
  eco-scan-sim-broken eco-xcheck eco-xcheck-rtl eco-xcheck-synth eco-equiv eco-equiv-broken

eco-checks: eco-check-floorplan eco-check-m7 eco-clock-report eco-check-slvt eco-check-lef-pins \
  eco-check-liberty eco-verif

eco-checks-broken: eco-check-floorplan-broken eco-scan-sim-broken eco-equiv-broken

# Floorplan and scan targets of the ECO's routed block, against release 1.0's start. The
# ECO stitches its new flops into the nearest chains, so the chain rule takes its cell list.
eco-check-floorplan: $(ECO_ROUTED_DEF) $(ECO_CHAINS) $(ECO_CELLS) $(LAYOUT)/3_scan.def
	$(PYTHON) scripts/check_floorplan.py $(ECO_ROUTED_DEF) --start $(LAYOUT)/3_scan.def \
	  --chains $(ECO_CHAINS) --added-flops $(ECO_CELLS)

# The same with one new flop left off the cell list
eco-check-floorplan-broken: $(ECO_ROUTED_DEF) $(ECO_CHAINS) $(ECO_CELLS) $(LAYOUT)/3_scan.def
	@mkdir -p $(ECO_SPOILED)
	awk -F'\t' '!dropped && $$2 ~ /^SDFH/ { dropped = 1; next } 1' $(ECO_CELLS) > $(ECO_SPOILED)/eco_cells.tsv
	$(call must_fail,$(ECO_SPOILED)/check_floorplan.log,$(PYTHON) scripts/check_floorplan.py $(ECO_ROUTED_DEF) \
	  --start $(LAYOUT)/3_scan.def --chains $(ECO_CHAINS) --added-flops $(ECO_SPOILED)/eco_cells.tsv,1 not listed)
	@echo "$@: failed as it must, see $(ECO_SPOILED)/check_floorplan.log"

# Insertion delay and skew on the ECO's routed block. The ECO builds no clock tree of its
# own, so only the arrivals after routing are judged.
eco-clock-report: eco-route
	$(ECO_MAKE) $(ECO_REPORTS)/route_clock_arrivals.tsv
	$(PYTHON) scripts/clock_report.py $(ECO_REPORTS)/route_clock_arrivals.tsv

# Reserved M7 tracks, SLVT share, chain pins of the abstract, and the Liberty models against
# timing on the routed block, by the flow's own rules in the ECO's build folder
eco-check-m7 eco-check-slvt eco-check-lef-pins eco-check-liberty: eco-check-%: eco-route
	$(ECO_MAKE) check-$*

# Netlist checks
eco-verif: eco-scan-sim eco-xcheck eco-equiv

$(ECO_ROUTED_NETLIST): $(ECO_ROUTED_DEF) tests/netlist/routed_netlist.tcl
	@mkdir -p $(ECO_VERIF)
	ROUTED_DEF=$(ECO_ROUTED_DEF) ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(ECO_VERIF)/routed_netlist.log 2>&1 || (tail -20 $(ECO_VERIF)/routed_netlist.log; exit 1)

eco-routed-netlist: $(ECO_ROUTED_NETLIST)

# Scan shift through every chain of the ECO's routed netlist, and through a copy with one
# stage of a chain that took new flops bypassed
eco-scan-sim: $(ECO_ROUTED_NETLIST) $(ECO_CHAINS)
	$(PYTHON) tests/scan/run_scan.py --netlist $(ECO_ROUTED_NETLIST) --chains $(ECO_CHAINS) \
	  --out $(ECO_VERIF)/scan --sim "$(SCAN_SIM_CMD)"

eco-scan-sim-broken: $(ECO_ROUTED_NETLIST) $(ECO_CHAINS)
	$(call run_broken,$(ECO_VERIF)/scan_broken.log,chain 15: the first known bit,$(PYTHON) tests/scan/run_scan.py \
	  --netlist $(ECO_ROUTED_NETLIST) --chains $(ECO_CHAINS) --out $(ECO_VERIF)/scan_broken --sim "$(SCAN_SIM_CMD)" \
	  --break-chain 15)

# Four states from X through both resets, on the patched RTL and its synthesized netlist
eco-xcheck: eco-xcheck-rtl eco-xcheck-synth

eco-xcheck-rtl: $(ECO_SRC)/.patched
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(ECO_SRC)/rtl --out $(ECO_VERIF)/xcheck/rtl --sim "$(XCHECK_SIM_CMD)"

eco-xcheck-synth: $(ECO_NETLIST)
	$(PYTHON) tests/xcheck/run_xcheck.py --rtl $(ECO_SRC)/rtl --netlist $(ECO_NETLIST) \
	  --out $(ECO_VERIF)/xcheck/synth --sim "$(XCHECK_SIM_CMD)"

# The ECO's routed netlist, scan stitched, proved equal to the patched RTL, with the stages
# of the patched synthesis as hints
ECO_EQUIV_ARGS = --netlist $(ECO_ROUTED_NETLIST) --stages $(ECO_SYNTH)/stages --ref-cmd "$(EQUIV_REF_CMD)" \
  --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --drop-port scan_out --budget $(EQUIV_BUDGET_S)

eco-equiv: $(ECO_ROUTED_NETLIST) $(ECO_NETLIST)
	$(PYTHON) tests/equiv/run_equiv.py $(ECO_EQUIV_ARGS) --rtl $(ECO_SRC)/rtl --out $(ECO_VERIF)/equiv

# The same netlist against release 1.0's RTL, which has no FRAMECNT
eco-equiv-broken: $(ECO_ROUTED_NETLIST) $(ECO_NETLIST)
	$(call run_broken,$(ECO_VERIF)/equiv_broken.log,FAIL not equivalent,$(PYTHON) tests/equiv/run_equiv.py \
	  $(ECO_EQUIV_ARGS) --rtl rtl --out $(ECO_VERIF)/equiv_broken)
