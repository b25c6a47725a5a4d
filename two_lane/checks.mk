# Checks of the two-lane part

# These read the part's layout as it stands, which two_lane-layout makes, so that a check
# never starts a layout of its own.
TWO_LANE_PLACED := $(TWO_LANE)/layout/$(DESIGN).place.def
TWO_LANE_ROUTED := $(TWO_LANE)/layout/$(DESIGN).def
TWO_LANE_CHAINS := $(TWO_LANE)/layout/scan_chains.tsv
TWO_LANE_VERIF := $(TWO_LANE)/verif
TWO_LANE_SPARE_CHECK := SCD_GRADE=two_lane $(PYTHON) scripts/check_spares.py --pattern flow/spares_two_lane.txt
TWO_LANE_SPARE_INPUTS := scripts/check_spares.py flow/spares_two_lane.txt flow/settings.tcl flow/settings_two_lane.tcl

.PHONY: two_lane-check-spares two_lane-check-spares-broken two_lane-check-spares-placed

# Check the pattern on the placed and on the routed part, both before failing
two_lane-check-spares: $(TWO_LANE_PLACED) $(TWO_LANE_ROUTED) $(TWO_LANE_CHAINS) $(TWO_LANE_SPARE_INPUTS)
	@status=0; \
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_PLACED) --chains $(TWO_LANE_CHAINS) || status=1; \
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_ROUTED) --chains $(TWO_LANE_CHAINS) || status=1; \
	exit $$status

# The pattern on the placed part alone, for CI
two_lane-check-spares-placed: two_lane-place
	$(TWO_LANE_SPARE_CHECK) $(TWO_LANE_PLACED) --chains $(TWO_LANE_CHAINS)

# Check a copy without group l1m1_2 and a copy with one cell released and moved
two_lane-check-spares-broken: $(TWO_LANE_PLACED) $(TWO_LANE_CHAINS) $(TWO_LANE_SPARE_INPUTS) \
  tests/faults/drop_spare_group.py tests/faults/move_spare_cell.py
	@mkdir -p $(TWO_LANE_VERIF)
	$(PYTHON) tests/faults/drop_spare_group.py $(TWO_LANE_PLACED) $(TWO_LANE_VERIF)/spares_dropped.def --group l1m1_2
	$(call run_broken,$(TWO_LANE_VERIF)/check_spares_dropped.log,MISS group l1m1_2: 0 of its 12 cells,\
	  $(TWO_LANE_SPARE_CHECK) $(TWO_LANE_VERIF)/spares_dropped.def --chains $(TWO_LANE_CHAINS))
	$(PYTHON) tests/faults/move_spare_cell.py $(TWO_LANE_PLACED) $(TWO_LANE_VERIF)/spares_moved.def \
	  --cell spare_l0m0_3_nand2_0 --move 10
	$(call run_broken,$(TWO_LANE_VERIF)/check_spares_moved.log,MISS group l0m0_3 within 6.0 um,\
	  $(TWO_LANE_SPARE_CHECK) $(TWO_LANE_VERIF)/spares_moved.def --chains $(TWO_LANE_CHAINS))
	@grep -m 1 "MISS every spare cell FIXED" $(TWO_LANE_VERIF)/check_spares_moved.log
	@echo "$@: the check failed on every broken copy"
