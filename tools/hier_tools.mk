# Timer calls of the hierarchy checks (flow/hier.mk)

# laypnr times a netlist linked from Liberty alone, without LEFs, and takes
# about ten seconds for the flat top where OpenSTA takes over three minutes
# with the same numbers to 0.2 ps. HIER_TIMER=sta runs the same scripts there.
HIER_TIMER ?= laypnr
HIER_THREADS ?= 4

# $(call time_flat,SCRIPT,LOG)
define time_flat
$(HIER_TIMER) -threads $(HIER_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef
