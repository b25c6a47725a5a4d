# Spare cells and unloaded outputs of the change

# The spares that the change takes are known from the stage's own connection record. The
# routed netlist is the change's view, which lp_eco-views writes, so that a check never
# starts the views of its own.
LP_ECO_DEF := $(LP_ECO_LAYOUT)/$(DESIGN).def
LP_ECO_CHAINS := $(LP_ECO_LAYOUT)/scan_chains.tsv
LP_ECO_RECORD := $(LP_ECO_REPORTS)/eco_connections.tsv
LP_ECO_VIEW_NETLIST := $(LP_ECO)/views/$(DESIGN).v
LP_ECO_SPARE_OUTPUTS := $(LP_ECO_REPORTS)/spare_outputs_free.tsv
LP_ECO_FREE_GATE := spare_ct5_1_nand2_0

.PHONY: lp_eco-check-spares lp_eco-check-spares-broken lp_eco-check-unloaded lp_eco-check-unloaded-broken

# Check the pattern on the routed block, the taken spares as the record lists them
lp_eco-check-spares: $(LP_ECO_DEF) $(LP_ECO_CHAINS) $(LP_ECO_RECORD) $(SPARE_INPUTS)
	$(SPARE_CHECK) $(LP_ECO_DEF) --chains $(LP_ECO_CHAINS) --used $(LP_ECO_RECORD)

# Check a copy in which a spare of group ct5_1, which the change leaves free, is connected
# outside the record, and the change's block without its record
lp_eco-check-spares-broken: $(LP_ECO_DEF) $(LP_ECO_CHAINS) $(LP_ECO_RECORD) $(SPARE_INPUTS) tests/faults/use_spare.py
	@mkdir -p $(LP_ECO_VERIF)
	$(PYTHON) tests/faults/use_spare.py $(LP_ECO_DEF) $(LP_ECO_VERIF)/spares_used.def --cell $(LP_ECO_FREE_GATE) \
	  --pin A --net rst_n
	$(call run_broken,$(LP_ECO_VERIF)/check_spares_used.log,MISS $(LP_ECO_FREE_GATE) connected but not in the record,\
	  $(SPARE_CHECK) $(LP_ECO_VERIF)/spares_used.def --chains $(LP_ECO_CHAINS) --used $(LP_ECO_RECORD))
	$(call run_broken,$(LP_ECO_VERIF)/check_spares_unrecorded.log,MISS .* flops: 0 taken as the record gives,\
	  $(SPARE_CHECK) $(LP_ECO_DEF) --chains $(LP_ECO_CHAINS))
	@echo "$@: the check failed on every broken input"

# List the spare gates that the change leaves free, each of which must drive nothing
$(LP_ECO_SPARE_OUTPUTS): flow/spares.txt scripts/spare_outputs.py $(LP_ECO_RECORD)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_outputs.py flow/spares.txt $@ --used $(LP_ECO_RECORD)

# Judge the change's routed netlist against the free spares, and list the dead cells
lp_eco-check-unloaded: $(LP_ECO_VIEW_NETLIST) $(LP_ECO_SPARE_OUTPUTS) scripts/check_unloaded.py
	$(PYTHON) scripts/check_unloaded.py $(LP_ECO_VIEW_NETLIST) --allowed $(UNLOADED_ALLOWED) \
	  --spares $(LP_ECO_SPARE_OUTPUTS) --cone $(LP_ECO_REPORTS)/unloaded_cells.tsv

# Run the same with every spare gate listed as free: the taken gates drive nets, so their
# entries match nothing
LP_ECO_UNLOADED_ALL = $(PYTHON) scripts/check_unloaded.py $(LP_ECO_VIEW_NETLIST) --allowed $(UNLOADED_ALLOWED) \
  --spares $(LP_ECO_VERIF)/spare_outputs_all.tsv

lp_eco-check-unloaded-broken: $(LP_ECO_VIEW_NETLIST) scripts/check_unloaded.py scripts/spare_outputs.py
	@mkdir -p $(LP_ECO_VERIF)
	$(PYTHON) scripts/spare_outputs.py flow/spares.txt $(LP_ECO_VERIF)/spare_outputs_all.tsv
	$(call must_fail,$(LP_ECO_VERIF)/check_unloaded_all.log,$(LP_ECO_UNLOADED_ALL),ECO or spare entries not matched once)
	@echo "$@: failed as it must, see $(LP_ECO_VERIF)/check_unloaded_all.log"
