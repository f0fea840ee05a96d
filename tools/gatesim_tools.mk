# Simulator call of the gate-level testbench runs (flow/gatesim.mk)

GATESIM_THREADS ?= 4

# $(call simulate_bench,FILE_LIST,TOP,TIMESCALE,PLUSARGS,LOG)
# This is a single shell command, so that a recipe can loop over the runs.
# Poppy runs four-state with every register at X and reads the kit's cell
# models without their specify blocks. It exits 1 on $fatal. Its input is
# closed because the caller reads the run list on it.
simulate_bench = poppy sim -f $(1) --top $(2) -nospecify --seed 1 --timescale $(3) \
  --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) $(4) < /dev/null > $(5) 2>&1
