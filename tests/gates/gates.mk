# Clock gate checks of the low-power revision

LP_GATES := $(LP)/gates
GATE_CHECKS = $(PYTHON) tests/gates/run_gate_checks.py --design lp/design.json --rtl $(LP_SRC)/rtl \
  --sim "$(BENCH_SIM_CMD)" --period 0.709

.PHONY: lp-gate-checks lp-gate-checks-broken

lp-gate-checks: lp-src
	@mkdir -p $(LP_GATES)
	$(GATE_CHECKS) --out $(LP_GATES)/runs > $(LP_GATES)/runs.log 2>&1 || \
	  (grep "^gates: " $(LP_GATES)/runs.log | tail -30; echo "$@: FAIL, see $(LP_GATES)/runs.log"; exit 1)
	@grep "^gates: \(pass \|PASS\|.*frame(s) judged\)" $(LP_GATES)/runs.log
	@echo "$@: PASS"

# A copy with one fault that the gate checks must catch: gate_must_fail(name, run, edits, message).
# Without edits, the run itself must fail, as one that decodes no frame does.
define gate_must_fail
	@mkdir -p $(LP_GATES)/broken
	@echo "lp-gate-checks-broken: $(1), log in $(LP_GATES)/broken/$(1).log"
	@if $(GATE_CHECKS) --run "$(2)" $(3) --out $(LP_GATES)/broken/$(1) > $(LP_GATES)/broken/$(1).log 2>&1; then \
	  tail -5 $(LP_GATES)/broken/$(1).log; echo "lp-gate-checks-broken: $(1) passed the gate checks"; exit 1; fi
	@grep -m 1 -F "$(4)" $(LP_GATES)/broken/$(1).log || \
	  (grep "^gates: " $(LP_GATES)/broken/$(1).log | tail -5; \
	   echo "lp-gate-checks-broken: $(1) failed, but not with '$(4)'"; exit 1)
	@echo "lp-gate-checks-broken: $(1) caught"
endef

# Faults that hold a gate open or widen its enable
GATE_LEAF_OPEN = --edit "scd_lane_node32.sv::(leaf_enable)::(1'b1)"
GATE_OPERAND_WIDE = --edit "scd_lane_ctrl.sv::assign operand_load = fetch_valid;::assign operand_load = fetch_valid | compute_valid;"
GATE_STAGE_OPEN = --edit "scd_lane_decoder.sv::(stage_enable),::(1'b1),"
GATE_FROZEN_OPEN = --edit "scd_lane_result.sv::(stage_enable)::(1'b1)"
GATE_ENTRY_OPEN = --edit "scd_result.sv::(push & (write_pointer[1:0] == 2'(entry)))::((push & (write_pointer[1:0] == 2'(entry))) | (entry == 2))"

# A gate wrapper without the latch, whose gated clock rises when an enable rises in the
# high phase, for the enable check
GATE_NO_LATCH = --edit "scd_clock_gate.sv::ICGx1_ASAP7_75t_L u_icg (::assign gated_clk = clk & (enable | test_enable); ICGx1_ASAP7_75t_L u_icg (" \
  --edit "scd_clock_gate.sv::.GCLK (gated_clk)::.GCLK ()"

# Messages that each copy must give
GATE_LEAF_MESSAGE = gate check: u_node32.u_leaf_gate of lane 0, frame 1 (tag 0): expected 64 rising edges
GATE_OPERAND_MESSAGE = gate check: g_slice[0].u_slice.u_operand_gate of lane 0, frame 1 (tag 0): expected 320 rising edges
GATE_STAGE_MESSAGE = gate check: u_decoder.u_stage_gate of lane 0, frame 1 (tag 0): expected 64 rising edges
GATE_FROZEN_MESSAGE = gate check: u_result.u_frozen_gate of lane 0, frame 1 (tag 0): expected 64 rising edges
GATE_ENTRY_MESSAGE = gate check: g_entry[2].u_gate opened 1 time(s)
GATE_LATCH_MESSAGE = : the gated clock rose with its enable 0 and scan_en 0
GATE_IDLE_MESSAGE = gate check: no frame was judged

lp-gate-checks-broken: lp-src
	$(call gate_must_fail,leaf_open,+test=workload,$(GATE_LEAF_OPEN),$(GATE_LEAF_MESSAGE))
	$(call gate_must_fail,operand_wide,+test=workload,$(GATE_OPERAND_WIDE),$(GATE_OPERAND_MESSAGE))
	$(call gate_must_fail,stage_open,+test=workload,$(GATE_STAGE_OPEN),$(GATE_STAGE_MESSAGE))
	$(call gate_must_fail,frozen_open,+test=workload,$(GATE_FROZEN_OPEN),$(GATE_FROZEN_MESSAGE))
	$(call gate_must_fail,entry_open,+test=workload,$(GATE_ENTRY_OPEN),$(GATE_ENTRY_MESSAGE))
	$(call gate_must_fail,no_latch,+test=workload,$(GATE_NO_LATCH),$(GATE_LATCH_MESSAGE))
	$(call gate_must_fail,no_frames,+test=reset_handshake +seed=6,,$(GATE_IDLE_MESSAGE))
	@echo "$@: PASS, every copy failed with its message"
