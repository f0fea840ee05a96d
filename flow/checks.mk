# The project's own checks of scan shift, reset, walk segments and threshold mix

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS ?= 3

.PHONY: checks scan-sim-tile scan-sim-top fourstate fourstate-rtl fourstate-netlist reset-random vt-share \
  walk-segments carried-check carried-table

checks: scan-sim-tile scan-sim-top fourstate reset-random walk-segments vt-share

# Inputs from the layout
# The checks read what the flow has left in build/ and never start it, so a
# level that has not been built fails here for a missing file. Each level is
# taken routed where that netlist exists.
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(TILE_DIR)/10_final.v) $(TILE_DIR)/7_placed.v)
CHECK_TILE_LAYOUT ?= $(firstword $(wildcard $(TILE_DIR)/10_final.def) $(TILE_DIR)/7_placed.def)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/10_final.v) $(TOP_DIR)/7_placed.v)
CHECK_TOP_LAYOUT ?= $(firstword $(wildcard $(TOP_DIR)/10_final.def) $(TOP_DIR)/7_placed.def)
CHECK_TILE_SCAN_REPORT ?= $(TILE_DIR)/reports/scan_chains.txt
CHECK_TOP_SCAN_REPORT ?= $(TOP_DIR)/reports/scan_chains.txt

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODEL = rtl/models/fakeram7_64x256.v

# $(call require,FILES)
define require
	@for file in $(1); do \
	  test -f $$file || { echo "FAIL $@: missing $$file"; exit 1; }; \
	done
endef

# $(call simulation_netlist,NETLIST,COPY)
# The kit has behavioural models of its RVT cells only. An LVT or SLVT cell
# has the function of its RVT twin, so the copy names the twin.
define simulation_netlist
	$(call require,$(1))
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2)
endef

# $(call file_list,FILES,LIST,OPTIONS)
# OPTIONS (such as the RTL's include folder and defines) head the list.
define file_list
	$(call require,$(1))
	@printf '%s\n' $(3) $(1) > $(2)
endef

# Options of a file list that holds the RTL
RTL_LIST_OPTIONS = +incdir+$(RTL_INCLUDE) $(addprefix +define+,$(RTL_DEFINES))

# $(call expect_verdict,LOG,SUMMARY)
# The testbench ends with a summary line, so a run that stops early fails.
define expect_verdict
	@grep -q '^PASS $(2)' $(1) || { echo "FAIL $@: no passing '$(2)' line in $(1)"; exit 1; }
endef

# Scan shift through every chain
# Chain lengths and polarities come from the stitching reports. At the top,
# chains 0 to 31 run through the tile netlist in every instance.
SCAN_BENCH = tests/scan/ttr_scan_check.sv
SCAN_TILE_DIR = $(CHECKS_DIR)/scan_tile
SCAN_TOP_DIR = $(CHECKS_DIR)/scan_top

scan-sim-tile:
	@mkdir -p $(SCAN_TILE_DIR)
	tclsh scripts/scan_chain_table.tcl $(SCAN_TILE_DIR)/chains.txt $(CHECK_TILE_SCAN_REPORT)
	$(call simulation_netlist,$(CHECK_TILE_NETLIST),$(SCAN_TILE_DIR)/ttr_tile.v)
	$(call file_list,$(CELL_MODELS) $(SCAN_TILE_DIR)/ttr_tile.v $(SCAN_BENCH) tests/scan/ttr_scan_tile_tb.sv,$(SCAN_TILE_DIR)/files.f)
	$(call simulate,$(SCAN_TILE_DIR)/files.f,ttr_scan_tile_tb,$(SCAN_TILE_DIR)/run.log,+chains=$(SCAN_TILE_DIR)/chains.txt)
	$(call expect_verdict,$(SCAN_TILE_DIR)/run.log,scan shift:)

scan-sim-top:
	@mkdir -p $(SCAN_TOP_DIR)
	tclsh scripts/scan_chain_table.tcl $(SCAN_TOP_DIR)/chains.txt $(CHECK_TOP_SCAN_REPORT) $(CHECK_TILE_SCAN_REPORT) 8
	$(call simulation_netlist,$(CHECK_TILE_NETLIST),$(SCAN_TOP_DIR)/ttr_tile.v)
	$(call simulation_netlist,$(CHECK_TOP_NETLIST),$(SCAN_TOP_DIR)/ttr_top.v)
	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(SCAN_TOP_DIR)/ttr_tile.v $(SCAN_TOP_DIR)/ttr_top.v \
	  $(SCAN_BENCH) tests/scan/ttr_scan_top_tb.sv,$(SCAN_TOP_DIR)/files.f)
	$(call simulate,$(SCAN_TOP_DIR)/files.f,ttr_scan_top_tb,$(SCAN_TOP_DIR)/run.log,+chains=$(SCAN_TOP_DIR)/chains.txt)
	$(call expect_verdict,$(SCAN_TOP_DIR)/run.log,scan shift:)

# Four-state reset
# The RTL run also watches the control registers bound in by
# ttr_fourstate_binds.sv, seven of them. The netlist run has the tile netlist
# in every instance and checks the ports alone.
FOURSTATE_BENCH = tests/fourstate/ttr_fourstate_pkg.sv tests/fourstate/ttr_fourstate_tb.sv
FOURSTATE_WATCHES = tests/fourstate/ttr_register_watch.sv tests/fourstate/ttr_fourstate_binds.sv
FOURSTATE_RTL ?= $(sort $(wildcard rtl/ttr_*.v))
FOURSTATE_RTL_DIR = $(CHECKS_DIR)/fourstate_rtl
FOURSTATE_NETLIST_DIR = $(CHECKS_DIR)/fourstate_netlist

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	@mkdir -p $(FOURSTATE_RTL_DIR)
	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(FOURSTATE_RTL) $(FOURSTATE_BENCH) $(FOURSTATE_WATCHES),$(FOURSTATE_RTL_DIR)/files.f,$(RTL_LIST_OPTIONS))
	$(call simulate,$(FOURSTATE_RTL_DIR)/files.f,ttr_fourstate_tb,$(FOURSTATE_RTL_DIR)/run.log,+watches=7)
	$(call expect_verdict,$(FOURSTATE_RTL_DIR)/run.log,reset testbench:)

fourstate-netlist:
	@mkdir -p $(FOURSTATE_NETLIST_DIR)
	$(call simulation_netlist,$(CHECK_TILE_NETLIST),$(FOURSTATE_NETLIST_DIR)/ttr_tile.v)
	$(call simulation_netlist,$(CHECK_TOP_NETLIST),$(FOURSTATE_NETLIST_DIR)/ttr_top.v)
	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(FOURSTATE_NETLIST_DIR)/ttr_tile.v $(FOURSTATE_NETLIST_DIR)/ttr_top.v \
	  $(FOURSTATE_BENCH),$(FOURSTATE_NETLIST_DIR)/files.f)
	$(call simulate,$(FOURSTATE_NETLIST_DIR)/files.f,ttr_fourstate_tb,$(FOURSTATE_NETLIST_DIR)/run.log,+watches=0)
	$(call expect_verdict,$(FOURSTATE_NETLIST_DIR)/run.log,reset testbench:)

# Reset from random starts
# The same testbench on the RTL, two-state from a random start of every top
# register. The port checks catch here what the RTL's optimism about unknown
# conditions hides in the four-state run, such as a merge register that reset
# does not load.
RESET_STARTS = 1 2 3 4
RESET_RANDOM_DIR = $(CHECKS_DIR)/reset_random

reset-random: $(addprefix reset-random-,$(RESET_STARTS))

reset-random-%:
	@mkdir -p $(RESET_RANDOM_DIR)/$*
	$(call file_list,$(CELL_MODELS) $(SRAM_MODEL) $(FOURSTATE_RTL) $(FOURSTATE_BENCH),$(RESET_RANDOM_DIR)/$*/files.f,$(RTL_LIST_OPTIONS))
	$(call simulate_random_start,$(RESET_RANDOM_DIR)/$*/files.f,ttr_fourstate_tb,$(RESET_RANDOM_DIR)/$*/run.log,+watches=0,ttr_top,$*)
	$(call expect_verdict,$(RESET_RANDOM_DIR)/$*/run.log,reset testbench:)

# Walk segments below 16
# The specification allows 8 to 16 walk segments. Sign-off's bench runs the RTL
# at its own count of 16, so this check runs the locked testbench, model and
# cases on the RTL in all seven of sign-off's bench runs with the design's
# define TTR_WALK_SEGMENTS at each count of WALK_SEGMENT_CHECKS and the
# testbench's WALK_SEGMENTS set to the same count. A second root
# (tests/walk_segments) prints the count that ttr_top, its table store, each
# of the eight tiles and the testbench took; a run passes only when all took
# the count and the last line is the testbench's pass.
WALK_SEGMENT_CHECKS ?= 8 12
WALK_SEGMENT_RUNS = workload random1 random2 packets reset gaps edges
WALK_SEGMENT_DIR = $(CHECKS_DIR)/walk_segments
WALK_SEGMENT_FILES = $(CELL_MODELS) $(SRAM_MODEL) $(sort $(wildcard rtl/ttr_*.v)) model/ttr_model.sv \
  tb/ttr_link_if.sv tb/ttr_bench_pkg.sv tb/ttr_tb.sv tests/walk_segments/ttr_walk_segments.sv
walk_count = $(word 1,$(subst -, ,$*))
walk_run = $(word 2,$(subst -, ,$*))
walk_segment_plusargs = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1))
walk_segment_line = walk segments: ttr_top $(1), table store $(1), tiles $(strip $(foreach tile,0 1 2 3 4 5 6 7,$(1))), testbench $(1)

walk-segments: $(foreach segments,$(WALK_SEGMENT_CHECKS),$(addprefix walk-segments-$(segments)-,$(WALK_SEGMENT_RUNS)))
	@echo "PASS walk segments: $(words $^) runs at WALK_SEGMENTS $(WALK_SEGMENT_CHECKS)"

walk-segments-%:
	@mkdir -p $(WALK_SEGMENT_DIR)/$*
	$(call file_list,$(WALK_SEGMENT_FILES),$(WALK_SEGMENT_DIR)/$*/files.f,+incdir+$(RTL_INCLUDE) +define+TTR_WALK_SEGMENTS=$(walk_count))
	$(call simulate_roots,$(WALK_SEGMENT_DIR)/$*/files.f,ttr_tb ttr_walk_segments,$(WALK_SEGMENT_DIR)/$*/run.log,\
	  $(call walk_segment_plusargs,$(walk_run)),WALK_SEGMENTS=$(walk_count))
	@grep -qx '$(call walk_segment_line,$(walk_count))' $(WALK_SEGMENT_DIR)/$*/run.log \
	  || { grep '^walk segments:' $(WALK_SEGMENT_DIR)/$*/run.log; \
	       echo "FAIL $@: the design or the testbench did not take WALK_SEGMENTS $(walk_count), log $(WALK_SEGMENT_DIR)/$*/run.log"; exit 1; }
	@test "$$(tail -n 1 $(WALK_SEGMENT_DIR)/$*/run.log)" = "BENCH PASS" \
	  || { echo "FAIL $@: no BENCH PASS at the end of $(WALK_SEGMENT_DIR)/$*/run.log"; exit 1; }
	@echo "PASS $@"

# Comparison with release 1.6's build
# carried-check: the tile's netlists, layout and views, and the top's netlist
# and layout, are bit for bit those of release 1.6's build
# (tests/carried/release_1_6.sha256). It is not one of make signoff's checks:
# it holds only while a build gives release 1.6's layout.
CARRIED_TABLE = tests/carried/release_1_6.sha256
CARRIED_FILES = $(addprefix ttr_tile/,1_synth.v 10_final.v 10_final.def 10_final.gds 10_final.spef) \
  $(patsubst $(BUILD)/%,%,$(TILE_VIEWS)) ttr_tile/views/ttr_tile_spares.csv \
  $(addprefix ttr_top/,1_synth.v 10_final.v 10_final.def 10_final.gds)

# make carried-table BUILD=FOLDER COMMIT=HASH RUN=NAME writes the table from a
# build folder of the release's commit.
carried-table:
	@test -n "$(COMMIT)" -a -n "$(RUN)" || { echo "FAIL $@: give COMMIT and RUN, the build's commit and run"; exit 1; }
	$(call require,$(addprefix $(BUILD)/,$(CARRIED_FILES)))
	@mkdir -p $(dir $(CARRIED_TABLE))
	@{ echo "# Generated by make carried-table from the build of commit $(COMMIT), run $(RUN): sha256 of each file, paths under build/"; \
	  cd $(BUILD) && sha256sum $(CARRIED_FILES); } > $(CARRIED_TABLE)
	@echo "$(words $(CARRIED_FILES)) files into $(CARRIED_TABLE)"

carried-check:
	$(call require,$(CARRIED_TABLE))
	@listed=$$(grep -vc '^#' $(CARRIED_TABLE) || true); \
	test "$$listed" -eq $(words $(CARRIED_FILES)) \
	  || { echo "FAIL $@: $(CARRIED_TABLE) lists $$listed files, expected $(words $(CARRIED_FILES))"; exit 1; }; \
	failed=0; \
	while read -r hash file; do \
	  if [ ! -f "$(BUILD)/$$file" ]; then echo "FAIL carried: missing $(BUILD)/$$file"; failed=$$((failed + 1)); \
	  elif [ "$$(sha256sum < $(BUILD)/$$file | cut -d' ' -f1)" != "$$hash" ]; then echo "FAIL carried: $$file differs"; failed=$$((failed + 1)); \
	  else echo "same $$file"; fi; \
	done < <(grep -v '^#' $(CARRIED_TABLE)); \
	if [ $$failed -ne 0 ]; then echo "FAIL carried: $$failed of $$listed files missing or not as in $(CARRIED_TABLE)"; exit 1; fi; \
	echo "PASS carried: $$listed of $$listed files as in $(CARRIED_TABLE)"

# Threshold mix
# The specification allows SLVT in at most 35% of the cells of each level.
SLVT_CEILING = 35

vt-share:
	tclsh scripts/vt_share.tcl $(SLVT_CEILING) ttr_tile=$(CHECK_TILE_LAYOUT) ttr_top=$(CHECK_TOP_LAYOUT)
