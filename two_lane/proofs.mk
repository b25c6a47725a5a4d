# Proofs of the two-lane part

# The proofs of tests/proofs on the part's own files. Each target writes a copy of the
# released task file whose file list names the part's copy of the RTL, with absolute paths,
# so that the model checker reads no file of release 1.0 or 1.1.
TWO_LANE_PROOFS := $(TWO_LANE)/proofs
TWO_LANE_PROOF_ROOT := $(CURDIR)/$(TWO_LANE_PROOFS)
TWO_LANE_SRC_ROOT := $(CURDIR)/$(TWO_LANE_SRC)
TWO_LANE_CHILD_SECONDS ?= 900
TWO_LANE_FRAMECNT_SECONDS ?= 300

# The survivor's stuck bit on the arm that serves compute_level 4, whose child words are
# written into level 3. Unlike the survivor, it changes enabled write addresses.
TWO_LANE_CHILD_WRITING := "assign child_address = (3'(compute_level - 3'd1) == 3'd3) ? {2'b10, compute_word[3], 1'b1, compute_word[1:0]} : buffer_address(compute_level - 3'd1, compute_word);"

.PHONY: two_lane-proofs two_lane-proof-child-address two_lane-proof-child-address-broken \
  two_lane-proof-framecnt two_lane-proof-framecnt-broken

two_lane-proofs: two_lane-proof-child-address two_lane-proof-child-address-broken two_lane-proof-framecnt \
  two_lane-proof-framecnt-broken

# Task file of the child address proof for one folder, whose changed_ctrl.sv it reads:
# two_lane_child_task(folder)
define two_lane_child_task
	sed -e 's|^tests/proofs/|$(CURDIR)/tests/proofs/|' -e 's|^proof: tests/proofs/|proof: $(CURDIR)/tests/proofs/|' \
	  -e 's|^rtl/|$(TWO_LANE_SRC_ROOT)/rtl/|' -e 's|^tb/kit_cells.v|$(TWO_LANE_SRC_ROOT)/tb/kit_cells.v|' \
	  -e 's|^proof: changed_ctrl.sv .*|proof: changed_ctrl.sv $(TWO_LANE_PROOF_ROOT)/$(1)/changed_ctrl.sv|' \
	  tests/proofs/child_address.sby > $(TWO_LANE_PROOFS)/$(1)/child_address.sby
	@! grep -n "^\(proof: \)\?\(rtl\|tb\|build\)/" $(TWO_LANE_PROOFS)/$(1)/child_address.sby || \
	  (echo "$@: the task file still names a released file"; exit 1)
endef

# The part's lane with the survivor (compute_word[2] stuck at 1 on the default arm)
# against the part's lane, by k-induction
two_lane-proof-child-address: two_lane-src
	@echo "$@: the part's lane with survivor 18 against the part's lane, by k-induction"
	@mkdir -p $(TWO_LANE_PROOFS)/child_address
	$(PYTHON) tests/proofs/edit_copy.py $(TWO_LANE_SRC)/rtl/scd_lane_ctrl.sv $(TWO_LANE_PROOFS)/child_address/changed_ctrl.sv \
	  --replace $(CHILD_ADDRESS_OLD) $(CHILD_ADDRESS_NEW)
	$(call two_lane_child_task,child_address)
	TMPDIR=/tmp timeout $(TWO_LANE_CHILD_SECONDS) $(SBY) -f $(TWO_LANE_PROOFS)/child_address/child_address.sby \
	  --prefix $(TWO_LANE_PROOFS)/child_address/miter proof > $(TWO_LANE_PROOFS)/child_address.sby.log 2>&1 || \
	  (tail -5 $(TWO_LANE_PROOFS)/child_address.sby.log; echo "$@: not proved, see $(TWO_LANE_PROOFS)/child_address.sby.log"; exit 1)
	@grep -q "successful proof by k-induction" $(TWO_LANE_PROOFS)/child_address.sby.log && \
	  grep -q "DONE (PASS, rc=0)" $(TWO_LANE_PROOFS)/child_address.sby.log || (echo "$@: not proved"; exit 1)
	@grep "DONE" $(TWO_LANE_PROOFS)/child_address.sby.log
	@echo "$@: proved"

# The same proof on the part's lane with the stuck bit on the arm that writes. The base case
# passes, since the first enabled write to level 3 lies far beyond its depth, and the
# induction step must fail on same_lane.
two_lane-proof-child-address-broken: two_lane-src
	@mkdir -p $(TWO_LANE_PROOFS)/child_address_broken
	$(PYTHON) tests/proofs/edit_copy.py $(TWO_LANE_SRC)/rtl/scd_lane_ctrl.sv \
	  $(TWO_LANE_PROOFS)/child_address_broken/changed_ctrl.sv --replace $(CHILD_ADDRESS_OLD) $(TWO_LANE_CHILD_WRITING)
	$(call two_lane_child_task,child_address_broken)
	@if TMPDIR=/tmp timeout $(TWO_LANE_CHILD_SECONDS) $(SBY) -f $(TWO_LANE_PROOFS)/child_address_broken/child_address.sby \
	  --prefix $(TWO_LANE_PROOFS)/child_address_broken/miter proof > $(TWO_LANE_PROOFS)/child_address_broken.sby.log 2>&1; then \
	  echo "$@: the lane with the stuck bit on a writing arm passed"; exit 1; fi
	@grep -q "returned FAIL for induction" $(TWO_LANE_PROOFS)/child_address_broken.sby.log && \
	  grep -q "failed assertion .*same_lane" $(TWO_LANE_PROOFS)/child_address_broken.sby.log && \
	  grep -q "DONE (\(FAIL\|UNKNOWN\)" $(TWO_LANE_PROOFS)/child_address_broken.sby.log || \
	  (tail -5 $(TWO_LANE_PROOFS)/child_address_broken.sby.log; echo "$@: the induction step did not fail on same_lane"; exit 1)
	@grep "failed assertion\|DONE" $(TWO_LANE_PROOFS)/child_address_broken.sby.log
	@echo "$@: failed as it must, on same_lane"

# Task file of the frame count proof on the part's scd_config, with a copy of the proof
# module for the part's two lanes and its renamed error output: two_lane_framecnt_task(folder)
define two_lane_framecnt_task
	$(PYTHON) tests/proofs/edit_copy.py tests/proofs/framecnt_proof.sv $(TWO_LANE_PROOFS)/$(1)/framecnt_proof.sv \
	  --replace ".LANES (4)" ".LANES (2)" --replace ".lane_idle       (lane_idle)," ".lane_idle       (lane_idle[1:0])," \
	  --replace ".cfg_node        (cfg_node)," ".cfg_node        (cfg_node[1:0])," \
	  --replace ".stat_err        ()," ".stat_err_out    (),"
	sed -e 's|build/eco/src/|$(TWO_LANE_SRC_ROOT)/|' -e 's|build/proofs/framecnt_broken/|$(TWO_LANE_PROOF_ROOT)/framecnt_broken/|' \
	  -e 's|^tests/proofs/framecnt_proof.sv|$(TWO_LANE_PROOF_ROOT)/$(1)/framecnt_proof.sv|' \
	  -e 's|^tests/proofs/|$(CURDIR)/tests/proofs/|' tests/proofs/framecnt.sby > $(TWO_LANE_PROOFS)/$(1)/framecnt.sby
	@! grep -n "^\(proof: \)\?\(rtl\|tb\|build\)/" $(TWO_LANE_PROOFS)/$(1)/framecnt.sby || \
	  (echo "$@: the task file still names a released file"; exit 1)
endef

# The part's frame count against a plain 32-bit count, by k-induction
two_lane-proof-framecnt: two_lane-src
	@echo "$@: the part's frame count against a 32-bit count, by k-induction"
	@mkdir -p $(TWO_LANE_PROOFS)/framecnt
	$(call two_lane_framecnt_task,framecnt)
	TMPDIR=/tmp timeout $(TWO_LANE_FRAMECNT_SECONDS) $(SBY) -f $(TWO_LANE_PROOFS)/framecnt/framecnt.sby \
	  --prefix $(TWO_LANE_PROOFS)/framecnt/count proof > $(TWO_LANE_PROOFS)/framecnt.sby.log 2>&1 || \
	  (tail -5 $(TWO_LANE_PROOFS)/framecnt.sby.log; echo "$@: not proved, see $(TWO_LANE_PROOFS)/framecnt.sby.log"; exit 1)
	@grep -q "successful proof by k-induction" $(TWO_LANE_PROOFS)/framecnt.sby.log && \
	  grep -q "DONE (PASS, rc=0)" $(TWO_LANE_PROOFS)/framecnt.sby.log || (echo "$@: not proved"; exit 1)
	@grep "DONE" $(TWO_LANE_PROOFS)/framecnt.sby.log
	@echo "$@: proved"

# The same proof on a copy of the part's scd_config with survivor 97. The fault lies 2^24
# count steps from reset, so the base case passes, and the induction step must fail on
# the top byte and on nothing else.
two_lane-proof-framecnt-broken: two_lane-src
	@mkdir -p $(TWO_LANE_PROOFS)/framecnt_broken
	$(PYTHON) tests/proofs/edit_copy.py $(TWO_LANE_SRC)/rtl/scd_config.sv $(TWO_LANE_PROOFS)/framecnt_broken/scd_config.sv \
	  --replace $(FRAMECNT_TOP_OLD) $(FRAMECNT_TOP_NEW)
	$(call two_lane_framecnt_task,framecnt_broken)
	@if TMPDIR=/tmp timeout $(TWO_LANE_FRAMECNT_SECONDS) $(SBY) -f $(TWO_LANE_PROOFS)/framecnt_broken/framecnt.sby \
	  --prefix $(TWO_LANE_PROOFS)/framecnt_broken/count broken > $(TWO_LANE_PROOFS)/framecnt_broken.sby.log 2>&1; then \
	  echo "$@: the count with the stuck top byte bit passed"; exit 1; fi
	@grep -q "returned FAIL for induction" $(TWO_LANE_PROOFS)/framecnt_broken.sby.log && \
	  test "`grep -c 'failed assertion' $(TWO_LANE_PROOFS)/framecnt_broken.sby.log`" -eq 1 && \
	  grep -q "failed assertion .*count_top_byte" $(TWO_LANE_PROOFS)/framecnt_broken.sby.log || \
	  (tail -5 $(TWO_LANE_PROOFS)/framecnt_broken.sby.log; echo "$@: did not fail on count_top_byte alone"; exit 1)
	@grep "failed assertion" $(TWO_LANE_PROOFS)/framecnt_broken.sby.log
	@echo "$@: failed as it must, on the top byte"
