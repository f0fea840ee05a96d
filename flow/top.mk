# ttr_top: synthesis with the tiles as hardened blocks, to the routed, filled layout and its GDS

TOP_DIR = $(BUILD)/ttr_top
TOP_RTL ?= $(sort $(wildcard rtl/ttr_*.v))
# The model's SDC serves the views alone, so it leaves the layout steps' stamps alone.
TOP_CONSTRAINTS = $(filter-out constraints/ttr_top_model.sdc,$(wildcard constraints/ttr_top_*.sdc))
TOP_HOOKS = $(FLOW_HOOKS) tools/top_layout_hooks.tcl
TOP_SETUP = flow/top_settings.tcl flow/top_setup.tcl $(TOP_HOOKS)
TOP_STAMP = $(TOOL_VERSIONS) $(PLATFORM_DIR) $(LIBS_SS) $(DONT_USE_CELLS)
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The tile enters as its abstract and timing models
TILE_LEF = $(TILE_DIR)/views/ttr_tile.lef
TILE_LIB_SS = $(TILE_DIR)/views/ttr_tile_ss.lib
TILE_LIB_TT = $(TILE_DIR)/views/ttr_tile_tt.lib
TILE_LIB_FF = $(TILE_DIR)/views/ttr_tile_ff.lib
TILE_GDS = $(TILE_DIR)/views/ttr_tile.gds
TOP_VIEWS = $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
export TOP_DIR TOP_HOOKS TILE_LEF TILE_LIB_SS TILE_LIB_TT TILE_LIB_FF

# The router's forecast of detailed routing, run after the global route
ROUTE_HOOKS = tools/top_route_hooks.tcl
export ROUTE_HOOKS

# The tool's evening out of the tree on the global routes, its repair on the
# extracted wires after the detailed route, and its mending of the last markers
TREE_HOOKS = tools/top_tree_hooks.tcl
ROUTED_HOOKS = tools/top_routed_hooks.tcl
FINISH_HOOKS = tools/top_finish_hooks.tcl
export TREE_HOOKS ROUTED_HOOKS FINISH_HOOKS
export XT_PYTHON = $(PYTHON_EXE)

.PHONY: top top-route top-images top-check top-ci-checks top-cts top-final top-final-images top-timing top-bumps

top: $(TOP_DIR)/7_placed.odb

# Synthesis
# The tile stays a black box, timed by its SS model. That model and the SRAM's
# Liberty follow the cells, so that the cells give the units.
$(TOP_DIR)/1_synth.v: export SYNTH_TOP = ttr_top
$(TOP_DIR)/1_synth.v: export SYNTH_BLACKBOXES = ttr_tile
$(TOP_DIR)/1_synth.v: export SYNTH_RTL = $(TOP_RTL)
$(TOP_DIR)/1_synth.v: export SYNTH_INCLUDE = $(RTL_INCLUDE)
$(TOP_DIR)/1_synth.v: export SYNTH_DEFINES = $(RTL_DEFINES)
$(TOP_DIR)/1_synth.v: export SYNTH_SDC = constraints/ttr_top_func.sdc
$(TOP_DIR)/1_synth.v: export SYNTH_NETLIST = $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: export SYNTH_STAGES = $(TOP_DIR)/synth_stages
$(TOP_DIR)/1_synth.v: export SYNTH_REPORTS = $(TOP_DIR)/reports
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/1_synth
	@mkdir -p $(TOP_DIR)/logs
	rm -rf $(SYNTH_STAGES)
	LIBS_SS="$(LIBS_SS) $(TILE_LIB_SS) $(SRAM_LIB)" $(call synthesize,$(TOP_DIR)/logs/1_synth.log)
	cat $(TOP_DIR)/reports/synth_summary.txt

$(TOP_DIR)/stamps/1_synth: $(TOP_RTL) $(RTL_HEADERS) $(TILE_LIB_SS) tools/synth.tcl $(TOP_CONSTRAINTS) FORCE
	$(call content_stamp,defines=$(RTL_DEFINES) $(TOP_STAMP))

# Layout steps
# Each step starts from the checkpoint of the one before and writes its own
# database and DEF.
# $(call top_step,NAME,SCRIPT,INPUT,MORE_OUTPUTS)
define top_step
$(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def $(4) &: $(TOP_DIR)/stamps/$(1)
	@mkdir -p $(TOP_DIR)/logs
	$$(call layout,$$(firstword $(2)),$(TOP_DIR)/logs/$(1).log)

$(TOP_DIR)/stamps/$(1): $(3) $(2) $$(TOP_SETUP) $$(TOP_VIEWS) $$(TOP_CONSTRAINTS) FORCE
	$$(call content_stamp,$$(TOP_STAMP))
endef

$(eval $(call top_step,2_floorplan,flow/top_floorplan.tcl,$(TOP_DIR)/1_synth.v))
$(eval $(call top_step,3_power_grid,flow/top_power_grid.tcl,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_step,4_scan_replace,flow/top_scan_replace.tcl flow/scan_replace.tcl,$(TOP_DIR)/3_power_grid.odb))
$(eval $(call top_step,5_global_place,flow/top_global_place.tcl,$(TOP_DIR)/4_scan_replace.odb))
$(eval $(call top_step,6_scan_stitch,flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/write_netlists.tcl,\
  $(TOP_DIR)/5_global_place.odb,$(TOP_DIR)/6_scan_stitch.v $(TOP_DIR)/6_scan_stitch_equiv.v))
$(eval $(call top_step,7_placed,flow/top_detail_place.tcl flow/spares.tcl,$(TOP_DIR)/6_scan_stitch.odb,$(TOP_DIR)/7_placed.v))
$(eval $(call top_step,8_global_route,flow/top_global_route.tcl $(ROUTE_HOOKS),$(TOP_DIR)/7_placed.odb,\
  $(TOP_DIR)/8_global_route.guide $(TOP_DIR)/reports/crowded.txt))

top-route: $(TOP_DIR)/8_global_route.odb

# Clock tree, routing and fill, timed at SS and FF, whose Liberty counts by content
TOP_TREE = flow/top_clock.tcl
$(eval $(call top_step,8_cts,flow/top_cts.tcl flow/xtalk_rules.tcl $(TOP_TREE),$(TOP_DIR)/7_placed.odb $(LIBS_FF)))
$(eval $(call top_step,9_route,flow/top_route.tcl flow/xtalk_rules.tcl $(TOP_TREE) $(TREE_HOOKS) $(ROUTED_HOOKS) $(RULE_HOOKS),$(TOP_DIR)/8_cts.odb $(LIBS_FF),\
  $(TOP_DIR)/9_route.guide))
$(eval $(call top_step,9_xtalk,flow/top_xtalk.tcl flow/xtalk_repair.tcl flow/coupled_extraction.tcl flow/xtalk_rules.tcl $(RULE_HOOKS) scripts/xtalk_windows.tcl scripts/xtalk_windowed_spef.py \
  scripts/switching_windows.py scripts/xtalk_nets.tcl scripts/xtalk_screen.py $(TOP_TREE),$(TOP_DIR)/9_route.odb $(LIBS_FF) $(TILE_KINDS)))
$(eval $(call top_step,9_close,flow/top_close.tcl flow/xtalk_repair.tcl flow/coupled_extraction.tcl flow/xtalk_rules.tcl $(RULE_HOOKS) \
  $(TOP_TREE),$(TOP_DIR)/9_xtalk.odb $(LIBS_FF)))
$(eval $(call top_step,10_final,flow/top_finish.tcl $(TOP_TREE) $(FINISH_HOOKS),$(TOP_DIR)/9_close.odb $(LIBS_FF),\
  $(TOP_DIR)/10_final.v $(TOP_DIR)/10_final.spef))

top-cts: $(TOP_DIR)/8_cts.odb
top-final: $(TOP_DIR)/10_final.gds $(TOP_DIR)/reports/9_routed_rounds.txt

# Each round of the repair on the extracted wires: what it added, whether it was
# kept, and the slacks and limit count with which it ended
$(TOP_DIR)/reports/9_routed_rounds.txt: $(TOP_DIR)/9_route.odb
	$(call repair_rounds,$(TOP_DIR)/logs/9_route.log,$@)
	@cat $@

# What the repair on the extracted wires changed: each net that it buffered or
# whose driver it resized, against the routed top before it (9_detailed), and
# the worst setup paths of the final top, stage by stage
.PHONY: top-census top-paths
top-census: $(TOP_DIR)/10_final.odb
	CENSUS_MODE=raw CENSUS_STAGE=9_detailed CENSUS_DATA=$(TOP_DIR)/reports/census_9_detailed.txt \
	  $(call layout,scripts/routed_repair_census.tcl,$(TOP_DIR)/logs/census_raw.log)
	CENSUS_MODE=final CENSUS_DATA=$(TOP_DIR)/reports/census_9_detailed.txt \
	  CENSUS_REPORT=$(TOP_DIR)/reports/routed_repair_census.csv \
	  $(call layout,scripts/routed_repair_census.tcl,$(TOP_DIR)/logs/census_final.log)
	@tail -1 $(TOP_DIR)/logs/census_final.log

top-paths: $(TOP_DIR)/10_final.odb
	PATH_REPORT=$(TOP_DIR)/reports/10_final_path_stages.txt \
	  $(call layout,scripts/path_stages.tcl,$(TOP_DIR)/logs/path_stages.log)
	@grep -v '^#' $(TOP_DIR)/reports/10_final_path_stages.txt

# GDS: the routed DEF with the kit's cells and the tile's own GDS
# The kit ships no layout for the SRAM, which stays an empty cell.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)
TOP_GDS_CELLS = $(CELL_GDS) $(TILE_GDS)

$(TOP_DIR)/10_final.gds: $(TOP_DIR)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_DIR)/10_final.def --top ttr_top --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --allow-empty fakeram7_64x256 \
	  --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/10_final.def flow/gds_merge.py $(KLAYOUT_TECH) $(TOP_GDS_CELLS) $(TOP_GDS_LEFS) FORCE
	$(call content_stamp,)

# Pictures, drawn by OpenROAD from the DEF: the placed top, and the places that the
# router's forecast finds crowded
TOP_IMAGES = $(TOP_DIR)/images/ttr_top.png $(TOP_DIR)/images/ttr_top_congestion.png

top-images: $(TOP_IMAGES)

$(TOP_IMAGES) &: $(TOP_DIR)/8_global_route.def $(TOP_DIR)/reports/crowded.txt flow/top_image.tcl flow/top_settings.tcl
	@mkdir -p $(TOP_DIR)/images $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_DIR=$(TOP_DIR)/images IMAGE_NAME=ttr_top \
	  IMAGE_CONGESTION=$(TOP_DIR)/reports/crowded.txt \
	  openroad -no_splash -exit flow/top_image.tcl > $(TOP_DIR)/logs/images.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/images.log; exit 1; }

# Pictures of the routed top, and of the places where its global route was crowded
TOP_ROUTED_IMAGES = $(TOP_DIR)/images/ttr_top_routed.png $(TOP_DIR)/images/ttr_top_routed_congestion.png

top-final-images: $(TOP_ROUTED_IMAGES)

$(TOP_ROUTED_IMAGES) &: $(TOP_DIR)/10_final.def $(TOP_DIR)/9_route.odb flow/top_image.tcl flow/top_settings.tcl
	@mkdir -p $(TOP_DIR)/images $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_DIR=$(TOP_DIR)/images IMAGE_NAME=ttr_top_routed \
	  IMAGE_CONGESTION=$(TOP_DIR)/reports/9_congestion.rpt \
	  openroad -threads $(THREADS) -no_splash -exit flow/top_image.tcl > $(TOP_DIR)/logs/images_routed.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/images_routed.log; exit 1; }

# Slack in both modes after the clock tree and on the extracted final layout
TOP_TIMING = $(foreach stage,8_cts 10_final,$(foreach mode,func shift,$(TOP_DIR)/reports/$(stage)_$(mode).txt))

top-timing: $(TOP_TIMING)

$(TOP_DIR)/reports/%_func.txt $(TOP_DIR)/reports/%_shift.txt &: $(TOP_DIR)/%.odb flow/top_modes.tcl $(TOP_TREE) $(TOP_CONSTRAINTS)
	STAGE=$* MODE=func $(call layout,flow/top_modes.tcl,$(TOP_DIR)/logs/$*_func.log)
	STAGE=$* MODE=shift $(call layout,flow/top_modes.tcl,$(TOP_DIR)/logs/$*_shift.log)
	@head -3 $(TOP_DIR)/reports/$*_func.txt $(TOP_DIR)/reports/$*_shift.txt

# The sign-off configuration's bump feed points against the M9 straps of the final DEF
top-bumps: $(TOP_DIR)/10_final.def
	tclsh scripts/top_bump_sources.tcl $< signoff/ttr_top.common.toml

# Floorplan and scan targets
top-check: $(TOP_DIR)/7_placed.odb
	CHECK_DB=$< $(call layout,scripts/check_top_layout.tcl,$(TOP_DIR)/logs/check_7_placed.log)

# Constraint, macro and supply checks in both modes, on the placed database
top-ci-checks: $(TOP_DIR)/7_placed.odb
	MODE=func $(call layout,flow/top_ci_checks.tcl,$(TOP_DIR)/logs/ci_checks_func.log)
	MODE=shift $(call layout,flow/top_ci_checks.tcl,$(TOP_DIR)/logs/ci_checks_shift.log)
	cat $(TOP_DIR)/reports/ci_checks_func.txt $(TOP_DIR)/reports/ci_checks_shift.txt
