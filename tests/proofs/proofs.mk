# Proofs and checks that answer the surviving mutants of sign-off

PYTHON ?= python3
YOSYS ?= yosys
SBY ?= sby
PROOFS := build/proofs
PROOF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROOF_LIBS = $(PROOF_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(PROOF_LIB_DIR)/fakeregfile_128x64.lib
PROOF_SBY_SECONDS ?= 300
PROOF_SBY_JOBS ?= 4
PROOF_JOB ?= $(dir $(EQUIV_JOB))proof_job.yaml.in
proof_comma := ,
proof_space := $(subst ,, )
PROOF_LIB_LIST = $(subst $(proof_space),$(proof_comma) ,$(patsubst %,'%',$(PROOF_LIBS)))

.PHONY: proofs proof-loader-idle proof-loader-idle-broken proof-child-address proof-child-address-broken proof-framecnt \
  proof-framecnt-broken mutant-checks

proofs: proof-loader-idle proof-loader-idle-broken proof-child-address proof-child-address-broken proof-framecnt \
  proof-framecnt-broken mutant-checks

# Generic gate netlist of one top: proof_netlist(top, sources, netlist)
define proof_netlist
	@mkdir -p $(dir $(3))
	TMPDIR=/tmp $(YOSYS) -q -l $(3).log -p "read_verilog -sv -lib tests/proofs/macro_stubs.sv tb/kit_cells.v; \
	  read_slang --top $(1) $(2); synth -flatten -top $(1); write_verilog -noexpr -noattr $(3)"
endef

# Register-by-register equivalence of in/golden.v and in/candidate.v: proof_job(folder, golden top,
# candidate top) writes the job, and proof_equiv(folder, golden top, candidate top) also runs it.
define proof_job
	sed -e "s|@GOLDEN_TOP@|$(2)|" -e "s|@CANDIDATE_TOP@|$(3)|" -e "s|@LIBS@|$(PROOF_LIB_LIST)|" $(PROOF_JOB) > $(1)/in/job.yaml
endef

define proof_equiv
	$(call proof_job,$(1),$(2),$(3))
	cd $(1) && $(EQUIV_CMD) in/job.yaml > check.out 2>&1; status=$$?; grep -i -m 3 "verdict\|found difference" check.out; exit $$status
endef

LOADER_SOURCES := rtl/scd_clock_gate.sv rtl/scd_ram_128x64.sv
LOADER_FLAGS := tests/proofs/loader_flags.sv
CONFIG_SOURCES := rtl/scd_sync.sv rtl/scd_clock_gate.sv rtl/scd_config.sv tests/proofs/config_flags.sv

# The idle flag of the loader without its load write term (sign-off's mutant
# '|load_we stuck at 0'). Three steps, each of which must pass:
# 1. the changed loader equals the original once both flags are masked during load writes,
# 2. the configuration block ignores both flags while any lane is busy,
# 3. no lane is idle while a load write for it is in flight (lanes and loader, from reset).
proof-loader-idle:
	@echo "proof-loader-idle: 1. the changed loader outside load writes"
	@mkdir -p $(PROOFS)/loader_idle/loader/in
	$(PYTHON) tests/proofs/edit_copy.py rtl/scd_llr_in.sv $(PROOFS)/loader_idle/loader/changed.sv --replace " | (|load_we) | " " | "
	$(call proof_netlist,scd_llr_in_flags,$(LOADER_SOURCES) rtl/scd_llr_in.sv $(LOADER_FLAGS),$(PROOFS)/loader_idle/loader/in/golden.v)
	$(call proof_netlist,scd_llr_in_flags,$(LOADER_SOURCES) $(PROOFS)/loader_idle/loader/changed.sv $(LOADER_FLAGS),$(PROOFS)/loader_idle/loader/in/candidate.v)
	$(call proof_equiv,$(PROOFS)/loader_idle/loader,scd_llr_in_flags,scd_llr_in_flags)
	@echo "proof-loader-idle: 2. the configuration block with the flags masked while a lane is busy"
	@mkdir -p $(PROOFS)/loader_idle/config/in
	$(call proof_netlist,scd_config,$(CONFIG_SOURCES),$(PROOFS)/loader_idle/config/in/golden.v)
	$(call proof_netlist,scd_config_masked,$(CONFIG_SOURCES),$(PROOFS)/loader_idle/config/in/candidate.v)
	$(call proof_equiv,$(PROOFS)/loader_idle/config,scd_config,scd_config_masked)
	@echo "proof-loader-idle: 3. no load write to an idle lane, by k-induction for each lane"
	@mkdir -p $(PROOFS)/loader_idle
	TMPDIR=/tmp timeout $(PROOF_SBY_SECONDS) $(SBY) -f -j $(PROOF_SBY_JOBS) tests/proofs/loader_idle.sby --prefix $(PROOFS)/loader_idle/invariant \
	  lane0 lane1 lane2 lane3 > $(PROOFS)/loader_idle.sby.log 2>&1 || (grep "DONE\|failed assertion" $(PROOFS)/loader_idle.sby.log; exit 1)
	@test `grep -c "successful proof by k-induction" $(PROOFS)/loader_idle.sby.log` -eq 4 || \
	  (echo "proof-loader-idle: not every lane was proved"; exit 1)
	@grep "DONE" $(PROOFS)/loader_idle.sby.log
	@echo "proof-loader-idle: proved"

# Step 1 on a loader without the 'loading' term, which is not redundant, must fail, and so
# must step 3 on a loader that never claims a lane, with a trace that ends in a load write
# to the idle lane.
proof-loader-idle-broken:
	@mkdir -p $(PROOFS)/loader_broken/in
	$(PYTHON) tests/proofs/edit_copy.py rtl/scd_llr_in.sv $(PROOFS)/loader_broken/changed.sv --replace "~(loading | " "~("
	$(call proof_netlist,scd_llr_in_flags,$(LOADER_SOURCES) rtl/scd_llr_in.sv $(LOADER_FLAGS),$(PROOFS)/loader_broken/in/golden.v)
	$(call proof_netlist,scd_llr_in_flags,$(LOADER_SOURCES) $(PROOFS)/loader_broken/changed.sv $(LOADER_FLAGS),$(PROOFS)/loader_broken/in/candidate.v)
	$(call proof_job,$(PROOFS)/loader_broken,scd_llr_in_flags,scd_llr_in_flags)
	@if (cd $(PROOFS)/loader_broken && $(EQUIV_CMD) in/job.yaml > check.out 2>&1); then \
	  echo "$@: the loader without 'loading' passed"; exit 1; fi
	@grep -q "Found difference for PO: loader_idle" $(PROOFS)/loader_broken/check.out || \
	  (echo "$@: failed, but not on loader_idle"; exit 1)
	@echo "$@: step 1 failed as it must, on loader_idle"
	@mkdir -p $(PROOFS)/loader_idle_broken
	$(PYTHON) tests/proofs/edit_copy.py rtl/scd_llr_in.sv $(PROOFS)/loader_idle_broken/scd_llr_in.sv \
	  --replace "load_claim[held_lane] <= 1'b1;" "load_claim[held_lane] <= 1'b0;"
	@if TMPDIR=/tmp timeout $(PROOF_SBY_SECONDS) $(SBY) -f tests/proofs/loader_idle.sby --prefix $(PROOFS)/loader_idle_broken/invariant broken \
	  > $(PROOFS)/loader_idle_broken.sby.log 2>&1; then echo "$@: the loader without its claim passed step 3"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOFS)/loader_idle_broken.sby.log && grep -q "Assert failed.*no_idle_write" $(PROOFS)/loader_idle_broken.sby.log || \
	  (tail -5 $(PROOFS)/loader_idle_broken.sby.log; echo "$@: step 3 did not fail on no_idle_write"; exit 1)
	@echo "$@: step 3 failed as it must, with a load write to an idle lane"

# The child address with bit 2 stuck at 1 on the default arm of buffer_address (sign-off's
# mutant 'compute_word[2] stuck at 1' in child_address), which serves only compute_level 0.
PROOF_CHILD_SECONDS ?= 900
CHILD_ADDRESS_OLD := "assign child_address = buffer_address(compute_level - 3'd1, compute_word);"
CHILD_ADDRESS_NEW := "assign child_address = (3'(compute_level - 3'd1) <= 3'd3) ? buffer_address(compute_level - 3'd1, compute_word) : {1'b0, compute_word[4:3], 1'b1, compute_word[1:0]};"

define child_address_copy
	@mkdir -p $(PROOFS)/child_address
	$(PYTHON) tests/proofs/edit_copy.py rtl/scd_lane_ctrl.sv $(PROOFS)/child_address/changed_ctrl.sv --replace $(CHILD_ADDRESS_OLD) $(CHILD_ADDRESS_NEW)
endef

# The changed lane equals the original at every port, register and register file pin,
# except a write address while its write enable is 0, by k-induction from reset.
proof-child-address:
	@echo "proof-child-address: the changed lane against the original, by k-induction"
	$(child_address_copy)
	TMPDIR=/tmp timeout $(PROOF_CHILD_SECONDS) $(SBY) -f tests/proofs/child_address.sby --prefix $(PROOFS)/child_address/miter proof \
	  > $(PROOFS)/child_address.sby.log 2>&1 || (grep "DONE\|failed assertion" $(PROOFS)/child_address.sby.log; exit 1)
	@grep -q "successful proof by k-induction" $(PROOFS)/child_address.sby.log || \
	  (echo "proof-child-address: not proved"; exit 1)
	@grep "DONE" $(PROOFS)/child_address.sby.log
	@echo "proof-child-address: proved"

# The same comparison with each write address shown whatever its enable must fail,
# with a trace in which the two lanes differ.
proof-child-address-broken:
	$(child_address_copy)
	@mkdir -p $(PROOFS)/child_address_broken
	$(PYTHON) tests/proofs/edit_copy.py tests/proofs/child_address_pins.sv $(PROOFS)/child_address_broken/child_address_pins.sv \
	  --replace "macro_write_enable[m] ? address : 6'd0" "address"
	@if TMPDIR=/tmp timeout $(PROOF_CHILD_SECONDS) $(SBY) -f tests/proofs/child_address.sby --prefix $(PROOFS)/child_address_broken/miter broken \
	  > $(PROOFS)/child_address_broken.sby.log 2>&1; then echo "$@: the unmasked write address passed"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOFS)/child_address_broken.sby.log && grep -q "Assert failed.*same_lane" $(PROOFS)/child_address_broken.sby.log || \
	  (tail -5 $(PROOFS)/child_address_broken.sby.log; echo "$@: did not fail on same_lane"; exit 1)
	@echo "$@: failed as it must, on the idle write address"

# Release 1.1's frame count against a plain 32-bit count (sign-off's mutant 'bit 2 of
# frame_count[31:24] + 8'd1 stuck at 1', which no bench reaches in 2^24 frames). The proof
# reads the patched copy of the RTL in $(ECO_SRC), which framecnt.sby names.
FRAMECNT_TOP_OLD := "frame_count[31:24] <= frame_count[31:24] + 8'd1;"
FRAMECNT_TOP_NEW := "frame_count[31:24] <= (frame_count[31:24] + 8'd1) | 8'h04;"

proof-framecnt: eco-src
	@echo "proof-framecnt: the patched frame count against a 32-bit count, by k-induction"
	@mkdir -p $(PROOFS)/framecnt
	TMPDIR=/tmp timeout $(PROOF_SBY_SECONDS) $(SBY) -f tests/proofs/framecnt.sby --prefix $(PROOFS)/framecnt/count proof \
	  > $(PROOFS)/framecnt.sby.log 2>&1 || (grep "DONE\|failed assertion" $(PROOFS)/framecnt.sby.log; exit 1)
	@grep -q "successful proof by k-induction" $(PROOFS)/framecnt.sby.log || \
	  (echo "proof-framecnt: not proved"; exit 1)
	@grep "DONE" $(PROOFS)/framecnt.sby.log
	@echo "proof-framecnt: proved"

# The same proof on a copy with the survivor's fault. The fault is 2^24 frames from reset,
# so the base case passes, and the induction step must fail on the top byte and on
# nothing else.
proof-framecnt-broken: eco-src
	@mkdir -p $(PROOFS)/framecnt_broken
	$(PYTHON) tests/proofs/edit_copy.py $(ECO_SRC)/rtl/scd_config.sv $(PROOFS)/framecnt_broken/scd_config.sv \
	  --replace $(FRAMECNT_TOP_OLD) $(FRAMECNT_TOP_NEW)
	@if TMPDIR=/tmp timeout $(PROOF_SBY_SECONDS) $(SBY) -f tests/proofs/framecnt.sby --prefix $(PROOFS)/framecnt_broken/count broken \
	  > $(PROOFS)/framecnt_broken.sby.log 2>&1; then echo "$@: the count with the stuck top byte bit passed"; exit 1; fi
	@grep -q "returned FAIL for induction" $(PROOFS)/framecnt_broken.sby.log && \
	  test "`grep -c 'failed assertion' $(PROOFS)/framecnt_broken.sby.log`" -eq 1 && \
	  grep -q "failed assertion .*count_top_byte" $(PROOFS)/framecnt_broken.sby.log || \
	  (tail -5 $(PROOFS)/framecnt_broken.sby.log; echo "$@: did not fail on count_top_byte alone"; exit 1)
	@grep "failed assertion" $(PROOFS)/framecnt_broken.sby.log
	@echo "$@: failed as it must, on the top byte"

# Bench runs on copies of the RTL with one survivor each, which the bench's own
# checks must catch: bench_must_fail(name, run, FILE::OLD::NEW, message)
define bench_must_fail
	@mkdir -p $(PROOFS)/bench
	@if $(PYTHON) tb/run_bench.py --folder $(PROOFS)/bench/$(1) --only "$(2)" --edit "$(3)" > $(PROOFS)/bench/$(1).log 2>&1; then \
	  tail -5 $(PROOFS)/bench/$(1).log; echo "mutant-checks: $(1) passed the bench"; exit 1; fi
	@grep -h -m 1 -F "$(4)" $(PROOFS)/bench/$(1)/*.log || \
	  (tail -5 $(PROOFS)/bench/$(1).log; echo "mutant-checks: $(1) failed, but not with '$(4)'"; exit 1)
	@echo "mutant-checks: $(1) caught"
endef

mutant-checks:
	$(call bench_must_fail,psum_term,test=ramp,rtl/scd_lane_psum_level.sv::(sums[q] & {4{~clear}})::((sums[q] & {4{~clear}}) ^ 4'b0001),but the decisions folded since its clear give)
	$(call bench_must_fail,psum_register,test=ramp,rtl/scd_lane_psum_level.sv::(decision & {4{contain[q]}})::(decision & {4{contain[q]}}) ^ ((q == 0) ? 4'b0100 : 4'b0000),but the decisions folded since its clear give)
	$(call bench_must_fail,write_clock,test=stalls,rtl/scd_ram_128x64.sv::.wclk      (clk)::.wclk      (~clk),before the rising edge that writes it)
	$(call bench_must_fail,pready_mask,test=reset_handshake,rtl/scd_apb.sv::ready_q & ~apb_rst;::ready_q;,after apb_rst_n fell early)
	$(call bench_must_fail,idle_lane_load,test=ramp,rtl/scd_lane_result.sv::lane_idle <= 1'b0;::lane_idle <= lane_idle;,load write to a lane that is idle)
