# Result chain between copies of release 1.1 and the low-power revision

LP_CHAIN_MIXED := $(LP)/chain_mixed
LP_CHAIN_MIXED_FILES := views/$(DESIGN).v views/$(DESIGN).func.sdc views/$(DESIGN)_ss.lib views/$(DESIGN)_ff.lib \
  layout/$(DESIGN).spef

# Make a build's views only when one of these files is missing. The views targets of both
# builds reach back to their layouts, which must not start again while their files stand.
$(addprefix $(ECO)/,$(LP_CHAIN_MIXED_FILES)) &:
	$(MAKE) eco-views

$(addprefix $(LP)/,$(LP_CHAIN_MIXED_FILES)) &:
	$(MAKE) lp-views

# Copy 0 from the first build folder and copy 1 from the second
mixed_chain_args = CHAIN_VIEWS=$(1)/views CHAIN_NETLIST=$(1)/views/$(DESIGN).v \
  CHAIN_SPEF=$(1)/layout/$(DESIGN).spef CHAIN_MACRO_VIEWS=$(1)/macro_views \
  CHAIN_EAST_VIEWS=$(2)/views CHAIN_EAST_NETLIST=$(2)/views/$(DESIGN).v \
  CHAIN_EAST_SPEF=$(2)/layout/$(DESIGN).spef CHAIN_EAST_MACRO_VIEWS=$(2)/macro_views

# Copy 1's clk offset beyond the hold side of the mixed window, though inside that of either build alone
LP_CHAIN_MIXED_BROKEN_OFFSET ?= 60

.PHONY: lp-chain-mixed lp-chain-mixed-broken

# Release 1.1 west of the revision, then the revision west of release 1.1
lp-chain-mixed: $(addprefix $(ECO)/,$(LP_CHAIN_MIXED_FILES)) $(addprefix $(LP)/,$(LP_CHAIN_MIXED_FILES))
	$(MAKE) chain-timing $(call mixed_chain_args,$(ECO),$(LP)) CHAIN_OUT=$(LP_CHAIN_MIXED)/eco_lp
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP),$(ECO)) CHAIN_OUT=$(LP_CHAIN_MIXED)/lp_eco

lp-chain-mixed-broken: $(addprefix $(ECO)/,$(LP_CHAIN_MIXED_FILES)) $(addprefix $(LP)/,$(LP_CHAIN_MIXED_FILES))
	$(MAKE) chain-timing-broken $(call mixed_chain_args,$(ECO),$(LP)) CHAIN_OUT=$(LP_CHAIN_MIXED)/eco_lp \
	  CHAIN_BROKEN_OFFSET=$(LP_CHAIN_MIXED_BROKEN_OFFSET)
