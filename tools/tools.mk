# Tool commands for the build

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis: tools/synth.tcl NETLIST STAGES_DIR REPORT_DIR, or a copy of it as SYNTH_TOOL's script.
# SYNTH_ROOT is the tree whose rtl/ and script are read: the checkout, or a patched copy of it.
SYNTH_TOOL = $(GATESYN)
SYNTH_ROOT ?= .
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_ROOT)/tools/synth.tcl
SYNTH_SCRIPTS = $(SYNTH_ROOT)/tools/synth.tcl tools/tools.mk

# Place and route: one Tcl script a stage, in OpenROAD's commands
PNR_CMD = $(LAYPNR) -exit

# Simulation and equivalence, for the targets that follow the layout
SIM_CMD = $(POPPY) sim
EQUIV_CMD = $(EQCHECK) --config

# Steps that the layout scripts leave to the place-and-route tool's own commands
export FLOW_HOOKS := $(abspath tools/hooks)
ROUTE_HOOKS := tools/hooks/route_repair.tcl
ECO_HOOKS := tools/hooks/eco_session.tcl tools/hooks/route_repair.tcl
