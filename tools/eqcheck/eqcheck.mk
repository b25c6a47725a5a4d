# Equivalence commands of the netlist checks

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Liberty of the cells that synthesis and repair map to, in each threshold-voltage flavour of
# EQUIV_FLAVOURS, and of the register files
EQUIV_FLAVOURS ?= LVT
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavour,$(EQUIV_FLAVOURS),$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# Reference from the RTL without the scan outputs, which only the stitched netlist drives,
# and without the outputs that equiv_ref_without names besides. The runner adds the RTL files
# and runs it in the check's folder.
EQUIV_REF_CMD = $(call equiv_ref_without,)
equiv_ref_without = $(GATESYN) ref --top baalbek_scd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  $(addprefix --remove-port ,$(1)) --findings in/findings.txt -o in/ref.v

# The check itself, on the job written from the template. Only exit 0 is a proof.
EQUIV_CHECK_CMD = $(EQCHECK) --config
EQUIV_JOB = tools/eqcheck/job.yaml.in
EQUIV_BUDGET_S = 1800

# The same job without the synthesis stages as hints, for a netlist that a metal-only change
# made from another synthesis run, whose stages mislead the search (release 1.5)
EQUIV_JOB_UNHINTED = tools/eqcheck/job_unhinted.yaml.in
