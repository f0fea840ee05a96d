# Simulator calls of the project's own checks (flow/checks.mk)

# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
# Poppy runs four-state, every register starting at X. The kit's cell models
# are read without their specify blocks, whose delays are all zero anyway, and
# the seed is fixed so that a run repeats.
define simulate
	$(call run_poppy,$(1),$(2),$(3),$(4))
endef

# $(call simulate_random_start,FILE_LIST,TOP,LOG,PLUSARGS,MODULE,START)
# Every register of MODULE starts at a random 0 or 1 drawn from START, and the
# run is two-state. This shows what an RTL run from X hides, because an
# unknown if condition takes its else branch.
define simulate_random_start
	$(call run_poppy,$(1),$(2),$(3),$(4) --two-state=random:$(6) --two-state-module $(5))
endef

define run_poppy
	@echo "poppy sim -f $(1) --top $(2) $(4) > $(3)"
	@poppy sim -f $(1) --top $(2) -nospecify --seed 1 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(3) || tail -20 $(3); echo "FAIL $@: simulation of $(2) failed, log $(3)"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(3)
endef

# $(call simulate_roots,FILE_LIST,ROOTS,LOG,PLUSARGS,PARAMETERS)
# The locked testbench with more than one root module (the first is the
# testbench), PARAMETERS (NAME=VALUE) set on the roots that declare them, the
# timescale that the testbench expects, four-state, seed fixed.
define simulate_roots
	@echo "poppy sim -f $(1) $(addprefix --top ,$(2)) $(addprefix -G,$(5)) $(4) > $(3)"
	@poppy sim -f $(1) $(addprefix --top ,$(2)) $(addprefix -G,$(5)) --timescale 1ns/1ps -nospecify --seed 1 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1 \
	  || { tail -5 $(3); echo "FAIL $@: simulation of $(firstword $(2)) failed, log $(3)"; exit 1; }
endef
