# Gate-level runs of the top-level testbench on the routed chip

GATESIM_DIR = $(BUILD)/gatesim/chip
GATESIM_TILE_NETLIST ?= $(TILE_DIR)/10_final.v
GATESIM_TOP_NETLIST ?= $(TOP_DIR)/10_final.v

# Two runs side by side at GATESIM_THREADS each keep the total at eight threads
GATESIM_JOBS ?= 2

# Bench files, runs, clock period and timescale
# $(call design_field,EXPRESSION)
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
GATESIM_BENCH = $(call design_field," ".join(d["bench"]["files"]))
GATESIM_PERIOD_NS = $(call design_field,d["clocks"][0]["period_ns"])
GATESIM_TIMESCALE = $(call design_field,d["bench"]["timescale"])

# $(call gate_netlist,COPY,MODULE)
# A netlist must contain its module, kit cells and scan flops, and no process
# of its own. Without these checks an RTL file given by mistake would pass.
define gate_netlist
	@grep -qE '^ *module +$(2)\b' $(1) || { echo "FAIL $@: no module $(2) in $(1)"; exit 1; }
	@grep -q '^ *[A-Za-z0-9]*_ASAP7_75t_R ' $(1) || { echo "FAIL $@: $(1) has no kit cells"; exit 1; }
	@grep -q '^ *SDFHx1_ASAP7_75t_R ' $(1) || { echo "FAIL $@: $(1) has no scan cells"; exit 1; }
	@! grep -qwE 'always|always_ff|always_comb|initial' $(1) || { echo "FAIL $@: $(1) has processes, so it is not a netlist"; exit 1; }
endef

.PHONY: chip-gatesim

# The layout outputs are required, not prerequisites, so this target never
# starts the flow. Every run of design.json goes, from X, GATESIM_JOBS at a
# time, and the target fails at the end if any of them failed.
chip-gatesim:
	@rm -rf $(GATESIM_DIR)
	@mkdir -p $(GATESIM_DIR)

	$(call simulation_netlist,$(GATESIM_TILE_NETLIST),$(GATESIM_DIR)/ttr_tile.v)
	$(call simulation_netlist,$(GATESIM_TOP_NETLIST),$(GATESIM_DIR)/ttr_top.v)
	$(call gate_netlist,$(GATESIM_DIR)/ttr_tile.v,ttr_tile)
	$(call gate_netlist,$(GATESIM_DIR)/ttr_top.v,ttr_top)

	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(GATESIM_DIR)/ttr_tile.v $(GATESIM_DIR)/ttr_top.v $(GATESIM_BENCH),$(GATESIM_DIR)/files.f)
# Top and tile from their netlist copies alone
	@for module in ttr_top ttr_tile; do \
	  sources=$$(grep -lE "^ *module +$$module\b" $$(cat $(GATESIM_DIR)/files.f) | xargs || true); \
	  test "$$sources" = "$(GATESIM_DIR)/$$module.v" \
	    || { echo "FAIL $@: $$module defined in $$sources, expected $(GATESIM_DIR)/$$module.v alone"; exit 1; }; \
	done

	python3 -c 'import json, sys; sys.stdout.writelines(run + "\n" for run in json.load(open("design.json"))["bench"]["plusargs"])' > $(GATESIM_DIR)/runs.txt
	@test -s $(GATESIM_DIR)/runs.txt || { echo "FAIL $@: design.json lists no bench runs"; exit 1; }
	@test -n "$(GATESIM_BENCH)" -a -n "$(GATESIM_PERIOD_NS)" -a -n "$(GATESIM_TIMESCALE)" \
	  || { echo "FAIL $@: no bench files, clock period or timescale in design.json"; exit 1; }

	@echo "$$(wc -l < $(GATESIM_DIR)/runs.txt) runs, $(GATESIM_JOBS) at a time, logs in $(GATESIM_DIR)"
	@bench_run() { \
	  local log=$(GATESIM_DIR)/run$$1.log start=$${EPOCHREALTIME/./} verdict tenths; \
	  if $(call simulate_bench,$(GATESIM_DIR)/files.f,ttr_tb,$(GATESIM_TIMESCALE),$$2 +period_ns=$(GATESIM_PERIOD_NS),$$log) \
	    && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  tenths=$$(( ($${EPOCHREALTIME/./} - start) / 100000 )); \
	  printf '%-4s %5d.%d s  %s\n' $$verdict $$((tenths / 10)) $$((tenths % 10)) "$$2" | tee $(GATESIM_DIR)/run$$1.result; \
	}; \
	index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  if [ $$index -gt $(GATESIM_JOBS) ]; then wait -n || true; fi; \
	  bench_run $$index "$$plusargs" & \
	done < $(GATESIM_DIR)/runs.txt; \
	wait; \
	passed=0; \
	for number in $$(seq $$index); do \
	  result=$(GATESIM_DIR)/run$$number.result; \
	  if grep -q '^pass' $$result 2>/dev/null; then passed=$$((passed + 1)); continue; fi; \
	  echo "run $$number, log $(GATESIM_DIR)/run$$number.log:"; \
	  grep -m 3 -E 'MISMATCH|FAIL|rror' $(GATESIM_DIR)/run$$number.log || tail -3 $(GATESIM_DIR)/run$$number.log; \
	done; \
	for number in $$(seq $$index); do cat $(GATESIM_DIR)/run$$number.result 2>/dev/null || true; done > $(GATESIM_DIR)/summary.txt; \
	echo "$$passed of $$index runs passed"; \
	test $$passed -eq $$index
