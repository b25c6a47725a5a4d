# Spare cells and clock gates of the part with spares

# These read the part's layout as it stands, which lp_spare-layout makes, so that a check
# never starts a layout of its own.
LP_SPARE_PLACED := $(LP_SPARE)/layout/$(DESIGN).place.def
LP_SPARE_ROUTED := $(LP_SPARE)/layout/$(DESIGN).def
LP_SPARE_CHAINS := $(LP_SPARE)/layout/scan_chains.tsv
LP_SPARE_VERIF := $(LP_SPARE)/verif
LP_PLACED := $(LP)/layout/$(DESIGN).place.def
SPARE_CHECK := $(PYTHON) scripts/check_spares.py
SPARE_INPUTS := scripts/check_spares.py flow/spares.txt flow/settings.tcl

.PHONY: lp_spare-check-spares lp_spare-check-spares-broken lp_spare-gate-distance

# Check the pattern on the placed and on the routed block, both before failing
lp_spare-check-spares: $(LP_SPARE_PLACED) $(LP_SPARE_ROUTED) $(LP_SPARE_CHAINS) $(SPARE_INPUTS)
	@status=0; \
	$(SPARE_CHECK) $(LP_SPARE_PLACED) --chains $(LP_SPARE_CHAINS) || status=1; \
	$(SPARE_CHECK) $(LP_SPARE_ROUTED) --chains $(LP_SPARE_CHAINS) || status=1; \
	exit $$status

# Check a copy without group l1m0_4, a copy with one cell released and moved, and release
# 1.3's block, which has no spares
lp_spare-check-spares-broken: $(LP_SPARE_PLACED) $(LP_SPARE_CHAINS) $(LP_PLACED) $(SPARE_INPUTS) \
  tests/faults/drop_spare_group.py tests/faults/move_spare_cell.py
	@mkdir -p $(LP_SPARE_VERIF)
	$(PYTHON) tests/faults/drop_spare_group.py $(LP_SPARE_PLACED) $(LP_SPARE_VERIF)/spares_dropped.def --group l1m0_4
	$(call run_broken,$(LP_SPARE_VERIF)/check_spares_dropped.log,MISS group l1m0_4: 0 of its 12 cells,\
	  $(SPARE_CHECK) $(LP_SPARE_VERIF)/spares_dropped.def --chains $(LP_SPARE_CHAINS))
	$(PYTHON) tests/faults/move_spare_cell.py $(LP_SPARE_PLACED) $(LP_SPARE_VERIF)/spares_moved.def \
	  --cell spare_l2m0_3_nand2_0 --move 10
	$(call run_broken,$(LP_SPARE_VERIF)/check_spares_moved.log,MISS group l2m0_3 within 6.0 um,\
	  $(SPARE_CHECK) $(LP_SPARE_VERIF)/spares_moved.def --chains $(LP_SPARE_CHAINS))
	@grep -m 1 "MISS every spare cell FIXED" $(LP_SPARE_VERIF)/check_spares_moved.log
	$(call run_broken,$(LP_SPARE_VERIF)/check_spares_lp.log,MISS group l0f0_0: 0 of its 12 cells,\
	  $(SPARE_CHECK) $(LP_PLACED) --chains $(LP)/layout/scan_chains.tsv)
	@echo "$@: the check failed on every broken copy"

# Distance from each clock gate to its registers, in release 1.3's block and in this part.
# Where the 1.41 GHz part's placed block exists, the revision's own gates are also given apart.
GATE_BASE := $(wildcard $(LAYOUT)/$(DESIGN).place.def)
lp_spare-gate-distance: $(LP_PLACED) $(LP_SPARE_PLACED) scripts/gate_distance.py
	@mkdir -p $(LP_SPARE)/reports
	$(PYTHON) scripts/gate_distance.py $(LP_PLACED) --out $(LP_SPARE)/reports/gate_distance_lp.tsv \
	  $(if $(GATE_BASE),--new-since $(GATE_BASE))
	$(PYTHON) scripts/gate_distance.py $(LP_SPARE_PLACED) --out $(LP_SPARE)/reports/gate_distance.tsv \
	  $(if $(GATE_BASE),--new-since $(GATE_BASE))
