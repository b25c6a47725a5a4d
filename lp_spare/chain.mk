# Result chain between copies of the part with spares and of releases 1.1 and 1.3

LP_SPARE_CHAIN_MIXED := $(LP_SPARE)/chain_mixed

$(addprefix $(LP_SPARE)/,$(LP_CHAIN_MIXED_FILES)) &:
	$(MAKE) lp_spare-views

LP_SPARE_CHAIN_INPUTS := $(addprefix $(ECO)/,$(LP_CHAIN_MIXED_FILES)) $(addprefix $(LP)/,$(LP_CHAIN_MIXED_FILES)) \
  $(addprefix $(LP_SPARE)/,$(LP_CHAIN_MIXED_FILES))

.PHONY: lp_spare-chain-mixed lp_spare-chain-mixed-broken

# Release 1.1 and release 1.3 each west of the part, then the part west of each
lp_spare-chain-mixed: $(LP_SPARE_CHAIN_INPUTS)
	$(MAKE) chain-timing $(call mixed_chain_args,$(ECO),$(LP_SPARE)) CHAIN_OUT=$(LP_SPARE_CHAIN_MIXED)/eco_lp_spare
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_SPARE),$(ECO)) CHAIN_OUT=$(LP_SPARE_CHAIN_MIXED)/lp_spare_eco
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP),$(LP_SPARE)) CHAIN_OUT=$(LP_SPARE_CHAIN_MIXED)/lp_lp_spare
	$(MAKE) chain-timing $(call mixed_chain_args,$(LP_SPARE),$(LP)) CHAIN_OUT=$(LP_SPARE_CHAIN_MIXED)/lp_spare_lp

# Copy 1's clk beyond the hold side of the window with release 1.1 to the west
LP_SPARE_CHAIN_MIXED_BROKEN_OFFSET ?= 100

lp_spare-chain-mixed-broken: $(LP_SPARE_CHAIN_INPUTS)
	$(MAKE) chain-timing-broken $(call mixed_chain_args,$(ECO),$(LP_SPARE)) CHAIN_OUT=$(LP_SPARE_CHAIN_MIXED)/eco_lp_spare \
	  CHAIN_BROKEN_OFFSET=$(LP_SPARE_CHAIN_MIXED_BROKEN_OFFSET)
