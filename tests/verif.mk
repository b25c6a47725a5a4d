# Checks of the netlists beyond the top-level testbench

include tools/checks.mk

PYTHON ?= python3
OPENROAD ?= openroad
VERIF := build/verif
SYNTH_NETLIST ?= build/synth/baalbek_scd.v
SYNTH_STAGES ?= build/synth/stages
ROUTED_DEF ?= build/layout/baalbek_scd.def
SCAN_CHAINS ?= build/layout/scan_chains.tsv
ROUTED_NETLIST := $(VERIF)/baalbek_scd.routed.v

.PHONY: routed-netlist scan-sim scan-sim-broken xcheck xcheck-rtl xcheck-synth xcheck-routed xcheck-broken \
  equiv equiv-broken verif

verif: scan-sim xcheck equiv

# Routed netlist, written from the routed DEF without the fill and tap cells
$(ROUTED_NETLIST): $(ROUTED_DEF) tests/netlist/routed_netlist.tcl
	@mkdir -p $(VERIF)
	ROUTED_DEF=$(ROUTED_DEF) ROUTED_NETLIST=$@ $(OPENROAD) -no_init -exit tests/netlist/routed_netlist.tcl \
	  > $(VERIF)/routed_netlist.log 2>&1 || (tail -20 $(VERIF)/routed_netlist.log; exit 1)

routed-netlist: $(ROUTED_NETLIST)

# Scan shift through every chain of the routed netlist
scan-sim: $(ROUTED_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) tests/scan/run_scan.py --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(VERIF)/scan --sim "$(SCAN_SIM_CMD)"

# A check that must fail, and for the reason given: run_broken(log, reason, command)
define run_broken
	@mkdir -p $(VERIF)
	@if $(3) > $(1) 2>&1; then tail -5 $(1); echo "$@: the broken input passed"; exit 1; fi
	@grep -m 1 "$(2)" $(1) || (tail -5 $(1); echo "$@: failed, but not with '$(2)'"; exit 1)
	@echo "$@: failed as it must, see $(1)"
endef

# The same on a copy with one stage of chain 5 bypassed
scan-sim-broken: $(ROUTED_NETLIST) $(SCAN_CHAINS)
	$(call run_broken,$(VERIF)/scan_broken.log,chain 5: the first known bit,$(PYTHON) tests/scan/run_scan.py \
	  --netlist $(ROUTED_NETLIST) --chains $(SCAN_CHAINS) --out $(VERIF)/scan_broken --sim "$(SCAN_SIM_CMD)" \
	  --break-chain 5)

# Four states from X through both resets, on the RTL and the synthesized netlist
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl:
	$(PYTHON) tests/xcheck/run_xcheck.py --out $(VERIF)/xcheck/rtl --sim "$(XCHECK_SIM_CMD)"

xcheck-synth: $(SYNTH_NETLIST)
	$(PYTHON) tests/xcheck/run_xcheck.py --netlist $(SYNTH_NETLIST) --out $(VERIF)/xcheck/synth \
	  --sim "$(XCHECK_SIM_CMD)"

xcheck-routed: $(ROUTED_NETLIST)
	$(PYTHON) tests/xcheck/run_xcheck.py --netlist $(ROUTED_NETLIST) --out $(VERIF)/xcheck/routed \
	  --sim "$(XCHECK_SIM_CMD)"

# A copy of the RTL whose lane clock gate ignores the reset
xcheck-broken:
	$(call run_broken,$(VERIF)/xcheck_broken.log,clock gate not enabled in reset,$(PYTHON) tests/xcheck/run_xcheck.py \
	  --out $(VERIF)/xcheck/broken --sim "$(XCHECK_SIM_CMD)" --edit "rtl/scd_lane_ctrl.sv::load_claim | rst;::load_claim;")

# The routed netlist, scan stitched, proved equal to the RTL
EQUIV_ARGS = --netlist $(ROUTED_NETLIST) --stages $(SYNTH_STAGES) --ref-cmd "$(EQUIV_REF_CMD)" \
  --check-cmd "$(EQUIV_CHECK_CMD)" --job $(EQUIV_JOB) $(addprefix --lib ,$(EQUIV_LIBS)) \
  --drop-port scan_out --budget $(EQUIV_BUDGET_S)

equiv: $(ROUTED_NETLIST)
	$(PYTHON) tests/equiv/run_equiv.py $(EQUIV_ARGS) --out $(VERIF)/equiv

# The same with one XOR of the copy made an XNOR
equiv-broken: $(ROUTED_NETLIST)
	$(call run_broken,$(VERIF)/equiv_broken.log,FAIL not equivalent,$(PYTHON) tests/equiv/run_equiv.py $(EQUIV_ARGS) \
	  --out $(VERIF)/equiv_broken --swap-cell XOR2xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L)
