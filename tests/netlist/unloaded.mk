# Cells whose outputs drive nothing

UNLOADED_ALLOWED := tests/netlist/unloaded_allowed.tsv
UNLOADED_ECO ?=
unloaded_comma := ,
UNLOADED_SPARES = $(if $(filter 1,$(GRADE_SPARES)),$(REPORTS)/spare_outputs.tsv)
UNLOADED_ARGS = --allowed $(UNLOADED_ALLOWED) $(if $(UNLOADED_ECO),--eco $(UNLOADED_ECO)) \
  $(if $(UNLOADED_SPARES),--spares $(UNLOADED_SPARES))

.PHONY: check-unloaded check-unloaded-broken eco-check-unloaded

# Judge the routed netlist of this build, and list the dead cells with the cells behind them
check-unloaded: $(VIEWS)/$(DESIGN).v scripts/check_unloaded.py $(UNLOADED_SPARES)
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/check_unloaded.py $(VIEWS)/$(DESIGN).v $(UNLOADED_ARGS) --cone $(REPORTS)/unloaded_cells.tsv

# List the spare gates of a grade with spares, each of which must drive nothing
$(REPORTS)/spare_outputs.tsv: $(SPARE_PATTERN) scripts/spare_outputs.py
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/spare_outputs.py $(SPARE_PATTERN) $@

# Run the same on a copy in which one buffer drives nothing
check-unloaded-broken: $(VIEWS)/$(DESIGN).v scripts/check_unloaded.py tests/faults/unload_net.py
	@mkdir -p $(SPOILED)
	$(PYTHON) tests/faults/unload_net.py $(VIEWS)/$(DESIGN).v $(SPOILED)/$(DESIGN).unloaded.v
	$(call must_fail,$(SPOILED)/check_unloaded.log,$(PYTHON) scripts/check_unloaded.py \
	  $(SPOILED)/$(DESIGN).unloaded.v $(UNLOADED_ARGS),$(unloaded_comma) 1 not listed)
	@echo "$@: failed as it must, see $(SPOILED)/check_unloaded.log"

# Release 1.1 takes the start cells that its ECO left unloaded as a listing of their own
eco-check-unloaded: eco-route
	$(ECO_MAKE) check-unloaded UNLOADED_ECO=eco/unloaded_1.1.tsv
