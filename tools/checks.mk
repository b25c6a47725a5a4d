# Tool commands of the netlist checks in tests/verif.mk

include tools/poppy/poppy.mk
include tools/eqcheck/eqcheck.mk
