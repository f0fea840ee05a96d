# ttr_tile: synthesis to the routed, filled layout and its GDS, views and checks

TILE_DIR = $(BUILD)/ttr_tile
TILE_RTL = $(addprefix rtl/,ttr_tile.v ttr_gain_multiply.v ttr_walk_select.v ttr_walk_correct.v \
  ttr_cell_combine.v ttr_tower_profile.v ttr_clock_gate.v)
TILE_CONSTRAINTS = $(wildcard constraints/ttr_tile_*.sdc)
TILE_SETUP = flow/tile_settings.tcl flow/tile_setup.tcl $(FLOW_HOOKS)
TILE_STAMP = $(TOOL_VERSIONS) $(PLATFORM_DIR) $(LIBS_SS) $(DONT_USE_CELLS)
export TILE_DIR

.PHONY: tile tile-cts tile-route tile-final tile-image tile-views tile-check ci-tile tile-sizes

tile: $(TILE_DIR)/7_placed.odb
tile-cts: $(TILE_DIR)/8_cts.odb
tile-route: $(TILE_DIR)/9_route.odb
tile-final: $(TILE_DIR)/10_final.gds
tile-image: $(TILE_DIR)/ttr_tile.png

# Synthesis
$(TILE_DIR)/1_synth.v: export SYNTH_TOP = ttr_tile
$(TILE_DIR)/1_synth.v: export SYNTH_RTL = $(TILE_RTL)
$(TILE_DIR)/1_synth.v: export SYNTH_INCLUDE = $(RTL_INCLUDE)
$(TILE_DIR)/1_synth.v: export SYNTH_DEFINES = $(RTL_DEFINES)
$(TILE_DIR)/1_synth.v: export SYNTH_SDC = constraints/ttr_tile_func.sdc
$(TILE_DIR)/1_synth.v: export SYNTH_NETLIST = $(TILE_DIR)/1_synth.v
$(TILE_DIR)/1_synth.v: export SYNTH_STAGES = $(TILE_DIR)/synth_stages
$(TILE_DIR)/1_synth.v: export SYNTH_REPORTS = $(TILE_DIR)/reports
$(TILE_DIR)/1_synth.v: $(TILE_DIR)/stamps/1_synth
	@mkdir -p $(TILE_DIR)/logs
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(TILE_DIR)/logs/1_synth.log)
	cat $(TILE_DIR)/reports/synth_summary.txt

$(TILE_DIR)/stamps/1_synth: $(TILE_RTL) $(RTL_HEADERS) tools/synth.tcl $(TILE_CONSTRAINTS) FORCE
	$(call content_stamp,defines=$(RTL_DEFINES) $(TILE_STAMP))

# Layout steps
# Each step starts from the checkpoint of the one before and writes its own
# database and DEF.
# $(call tile_step,NAME,SCRIPT,INPUT,MORE_OUTPUTS)
define tile_step
$(TILE_DIR)/$(1).odb $(TILE_DIR)/$(1).def $(4) &: $(TILE_DIR)/stamps/$(1)
	@mkdir -p $(TILE_DIR)/logs
	$$(call layout,$$(firstword $(2)),$(TILE_DIR)/logs/$(1).log)

$(TILE_DIR)/stamps/$(1): $(3) $(2) $$(TILE_SETUP) $$(TILE_CONSTRAINTS) FORCE
	$$(call content_stamp,$$(TILE_STAMP))
endef

$(eval $(call tile_step,2_floorplan,flow/tile_floorplan.tcl,$(TILE_DIR)/1_synth.v))
$(eval $(call tile_step,3_power_grid,flow/tile_power_grid.tcl,$(TILE_DIR)/2_floorplan.odb))
$(eval $(call tile_step,4_scan_replace,flow/tile_scan_replace.tcl flow/scan_replace.tcl,$(TILE_DIR)/3_power_grid.odb))
$(eval $(call tile_step,5_global_place,flow/tile_global_place.tcl,$(TILE_DIR)/4_scan_replace.odb))
$(eval $(call tile_step,6_scan_stitch,flow/tile_scan_stitch.tcl flow/scan_stitch.tcl flow/write_netlists.tcl,\
  $(TILE_DIR)/5_global_place.odb,$(TILE_DIR)/6_scan_stitch.v $(TILE_DIR)/6_scan_stitch_equiv.v))
$(eval $(call tile_step,7_placed,flow/tile_detail_place.tcl flow/spares.tcl flow/tile_report_paths.tcl,$(TILE_DIR)/6_scan_stitch.odb,$(TILE_DIR)/7_placed.v))

# Clock tree and routing, timed at SS and FF, whose Liberty counts by content
# RULE_HOOKS: the layout tool's settings for the nets under the crosstalk rules
RULE_HOOKS = tools/rule_hooks.tcl
export RULE_HOOKS
$(eval $(call tile_step,8_cts,flow/tile_cts.tcl flow/tile_corners.tcl flow/xtalk_rules.tcl,$(TILE_DIR)/7_placed.odb $(LIBS_FF)))
$(eval $(call tile_step,9_route,flow/tile_route.tcl flow/tile_corners.tcl flow/xtalk_rules.tcl $(RULE_HOOKS),$(TILE_DIR)/8_cts.odb $(LIBS_FF)))
$(eval $(call tile_step,9_xtalk,flow/tile_xtalk.tcl flow/tile_corners.tcl flow/xtalk_repair.tcl flow/coupled_extraction.tcl \
  flow/xtalk_rules.tcl $(RULE_HOOKS) scripts/xtalk_windows.tcl scripts/xtalk_windowed_spef.py scripts/switching_windows.py \
  scripts/xtalk_nets.tcl scripts/xtalk_screen.py,\
  $(TILE_DIR)/9_route.odb $(LIBS_FF)))
$(eval $(call tile_step,10_final,flow/tile_finish.tcl flow/tile_corners.tcl scripts/xtalk_windows.tcl,$(TILE_DIR)/9_xtalk.odb $(LIBS_FF),\
  $(TILE_DIR)/10_final.v $(TILE_DIR)/10_final.spef $(TILE_DIR)/10_final_windows.tsv))

# Kinds of the tile's port nets, for the top's glitch screen in its crosstalk
# step: the screen of the routed tile on its own extraction, which exits 1
# when a net is over the bar, so the kinds file alone is judged here
TILE_KINDS = $(TILE_DIR)/views/ttr_tile_kinds.txt
export TILE_KINDS

$(TILE_KINDS): $(TILE_DIR)/10_final.odb $(TILE_DIR)/10_final.spef $(TILE_DIR)/10_final_windows.tsv \
  scripts/xtalk_nets.tcl scripts/xtalk_screen.py
	@mkdir -p $(TILE_DIR)/views $(TILE_DIR)/reports
	rm -f $@
	for corner in SS FF; do \
	  XT_LEVEL=tile XT_CORNER=$$corner XT_DB=$(TILE_DIR)/10_final.odb XT_SPEF=$(TILE_DIR)/10_final.spef \
	    XT_SDC=constraints/ttr_tile_func.sdc XT_TABLE=$(TILE_DIR)/reports/kinds_nets_$$corner.tsv \
	    $(call layout,scripts/xtalk_nets.tcl,$(TILE_DIR)/logs/kinds_nets_$$corner.log) || exit 1; \
	done
	-$(PYTHON_EXE) scripts/xtalk_screen.py --level tile --spef $(TILE_DIR)/10_final.spef \
	  --table-ss $(TILE_DIR)/reports/kinds_nets_SS.tsv --table-ff $(TILE_DIR)/reports/kinds_nets_FF.tsv \
	  --libs-ss $(LIBS_SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	  --libs-ff $(LIBS_FF) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	  --windows func:SS:$(TILE_DIR)/10_final_windows.tsv func:FF:$(TILE_DIR)/10_final_windows.tsv \
	  --write-kinds $@ --report $(TILE_DIR)/reports/kinds_screen.txt > /dev/null
	@test -s $@ || { echo "FAIL: no port kinds in $@"; exit 1; }

tile-views: $(TILE_KINDS)

# GDS: the routed DEF with the kit's cells
# $(call merge_gds,DEF,TOP,LEFS,GDS_FILES,OUTPUT,LOG)
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define merge_gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(1) --top $(2) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(3)) $(addprefix --gds ,$(4)) --out $(5) > $(6) 2>&1 \
	  || { tail -20 $(6); exit 1; }
	@tail -1 $(6)
endef

$(TILE_DIR)/10_final.gds: $(TILE_DIR)/stamps/gds
	$(call merge_gds,$(TILE_DIR)/10_final.def,ttr_tile,$(TECH_LEF) $(CELL_LEFS),$(CELL_GDS),$@,$(TILE_DIR)/logs/gds.log)

$(TILE_DIR)/stamps/gds: $(TILE_DIR)/10_final.def flow/gds_merge.py $(KLAYOUT_TECH) $(CELL_GDS) FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS))

# Picture of the routed tile, drawn by OpenROAD from the DEF
$(TILE_DIR)/ttr_tile.png: $(TILE_DIR)/10_final.def flow/tile_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	  openroad -threads $(THREADS) -no_splash -exit flow/tile_image.tcl > $(TILE_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/image.log; exit 1; }

# Equivalence of the stitched netlist with the RTL, scan_en held at 0
$(TILE_DIR)/equiv.pass: $(TILE_DIR)/stamps/equiv
	$(call prove_equivalent,ttr_tile,$(TILE_RTL),$(RTL_DEFINES),$(TILE_DIR)/6_scan_stitch_equiv.v,$(TILE_DIR)/synth_stages,$(TILE_DIR)/equiv,$(RTL_INCLUDE))
	touch $@

$(TILE_DIR)/stamps/equiv: $(TILE_DIR)/6_scan_stitch_equiv.v $(TILE_RTL) $(RTL_HEADERS) tools/tools.mk FORCE
	$(call content_stamp,defines=$(RTL_DEFINES) $(TILE_STAMP))

# Floorplan and scan targets
# $(call check_tile_layout,DATABASE)
define check_tile_layout
	CHECK_DB=$(1) $(call layout,scripts/check_tile_layout.tcl,$(TILE_DIR)/logs/check_$(basename $(notdir $(1))).log)
	cat $(TILE_DIR)/reports/check_$(basename $(notdir $(1))).txt
endef

tile-check: $(TILE_DIR)/4_scan_replace.odb $(TILE_DIR)/7_placed.odb
	$(call check_tile_layout,$(TILE_DIR)/4_scan_replace.odb)
	$(call check_tile_layout,$(TILE_DIR)/7_placed.odb)

# Views for the top, from the routed tile: abstract, netlist, constraints, and
# timing models and parasitics at SS, TT and FF
TILE_CORNERS = SS TT FF
lower = $(shell echo $(1) | tr A-Z a-z)
TILE_VIEWS = $(addprefix $(TILE_DIR)/views/ttr_tile,.lef .sdc .v .gds) \
  $(foreach corner,$(TILE_CORNERS),$(addprefix $(TILE_DIR)/views/ttr_tile_$(call lower,$(corner)),.lib .spef))

tile-views: $(TILE_VIEWS)

$(TILE_DIR)/views/ttr_tile.lef $(TILE_DIR)/views/ttr_tile.sdc &: $(TILE_DIR)/stamps/abstract
	@mkdir -p $(TILE_DIR)/views
	$(call layout,flow/tile_abstract.tcl,$(TILE_DIR)/logs/abstract.log)

$(TILE_DIR)/stamps/abstract: $(TILE_DIR)/10_final.odb $(TILE_DIR)/10_final.spef flow/tile_abstract.tcl $(TILE_SETUP) $(TILE_CONSTRAINTS) FORCE
	$(call content_stamp,$(TILE_STAMP))

$(TILE_DIR)/views/ttr_tile.v: $(TILE_DIR)/10_final.v
	@mkdir -p $(TILE_DIR)/views
	cp $< $@

$(TILE_DIR)/views/ttr_tile.gds: $(TILE_DIR)/10_final.gds
	@mkdir -p $(TILE_DIR)/views
	cp $< $@

define tile_model
$(TILE_DIR)/views/ttr_tile_$(call lower,$(1)).lib $(TILE_DIR)/views/ttr_tile_$(call lower,$(1)).spef &: $(TILE_DIR)/stamps/model_$(1)
	@mkdir -p $(TILE_DIR)/views
	CORNER=$(1) $$(call layout,flow/tile_timing_model.tcl,$(TILE_DIR)/logs/model_$(1).log)

$(TILE_DIR)/stamps/model_$(1): $(TILE_DIR)/10_final.odb flow/tile_timing_model.tcl $$(TILE_SETUP) $$(TILE_CONSTRAINTS) FORCE
	$$(call content_stamp,$$(TILE_STAMP) $$(LIBS_$(1)))
endef
$(foreach corner,$(TILE_CORNERS),$(eval $(call tile_model,$(corner))))

# CI: the flow to scan stitching, its constraint, macro and supply checks in
# both modes, the floorplan and scan targets, and equivalence with the RTL
ci-tile: $(TILE_DIR)/6_scan_stitch.odb $(TILE_DIR)/equiv.pass
	MODE=func $(call layout,flow/tile_ci_checks.tcl,$(TILE_DIR)/logs/ci_checks_func.log)
	MODE=shift $(call layout,flow/tile_ci_checks.tcl,$(TILE_DIR)/logs/ci_checks_shift.log)
	cat $(TILE_DIR)/reports/ci_checks_func.txt $(TILE_DIR)/reports/ci_checks_shift.txt
	$(call check_tile_layout,$(TILE_DIR)/4_scan_replace.odb)
	$(call check_tile_layout,$(TILE_DIR)/6_scan_stitch.odb)

# Cell counts for other walk-curve sizes, each synthesized in a folder of its own
TILE_SIZES = 16 12 8
tile-sizes:
	@mkdir -p $(TILE_DIR)/reports
	for segments in $(TILE_SIZES); do \
	  $(MAKE) --no-print-directory WALK_SEGMENTS=$$segments TILE_DIR=$(BUILD)/ttr_tile_sizes/$$segments \
	    $(BUILD)/ttr_tile_sizes/$$segments/1_synth.v; \
	done
	for segments in $(TILE_SIZES); do \
	  echo "WALK_SEGMENTS $$segments: $$(grep -h '^cells ' $(BUILD)/ttr_tile_sizes/$$segments/reports/synth_summary.txt)"; \
	done | tee $(TILE_DIR)/reports/tile_sizes.txt
