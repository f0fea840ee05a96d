# Gate-level runs of the top-level testbench with the routed tile in every tile instance

GATESIM_DIR = $(BUILD)/gatesim/tile
GATESIM_TILE_NETLIST ?= $(TILE_DIR)/10_final.v
GATESIM_TOP_RTL = $(filter-out $(filter-out rtl/ttr_clock_gate.v,$(TILE_RTL)),$(sort $(wildcard rtl/ttr_*.v)))
GATESIM_BENCH = model/ttr_model.sv tb/ttr_link_if.sv tb/ttr_bench_pkg.sv tb/ttr_tb.sv

# Bench runs, clock period and timescale
# $(call design_field,EXPRESSION)
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
GATESIM_PERIOD_NS = $(call design_field,d["clocks"][0]["period_ns"])
GATESIM_TIMESCALE = $(call design_field,d["bench"]["timescale"])

.PHONY: tile-gatesim

# Sign-off's own gate-level runs of the routed tile stop at time 0, because
# its simulator keeps waking the path from scan_en to scan_out, which joins
# two members of the testbench's interface. These runs stand in for them.
# Every run of design.json goes, from X, and the target fails at the end if
# any of them failed.
tile-gatesim:
	@mkdir -p $(GATESIM_DIR)
	$(call simulation_netlist,$(GATESIM_TILE_NETLIST),$(GATESIM_DIR)/ttr_tile.v)
	@grep -q '^ *SDFHx1_ASAP7_75t_R ' $(GATESIM_DIR)/ttr_tile.v \
	  || { echo "FAIL $@: $(GATESIM_TILE_NETLIST) has no scan cells"; exit 1; }
	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(GATESIM_TOP_RTL) $(GATESIM_DIR)/ttr_tile.v $(GATESIM_BENCH),$(GATESIM_DIR)/files.f)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATESIM_DIR)/runs.txt
	@test -n "$(GATESIM_PERIOD_NS)" -a -n "$(GATESIM_TIMESCALE)" \
	  || { echo "FAIL $@: no clock period or timescale in design.json"; exit 1; }
	@status=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); \
	  log=$(GATESIM_DIR)/run$$index.log; \
	  if $(call simulate_bench,$(GATESIM_DIR)/files.f,ttr_tb,$(GATESIM_TIMESCALE),$$plusargs +period_ns=$(GATESIM_PERIOD_NS),$$log) \
	    && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$plusargs"; \
	  else \
	    grep -m 3 -E 'MISMATCH|FAIL|rror' $$log; echo "FAIL $$plusargs, log $$log"; status=1; \
	  fi; \
	done < $(GATESIM_DIR)/runs.txt; \
	test $$index -gt 0 || { echo "FAIL $@: design.json lists no bench runs"; exit 1; }; \
	exit $$status
