# Metal-only ECO of a routed level: make tile-eco ECO=NAME, make top-eco ECO=NAME
# The patch is eco/NAME/patch.tcl. Each starts from the level's routed database
# as the flow builds it here, and writes a level folder of its own under
# build/eco/NAME, with the final database, DEF, GDS, netlist, parasitics and views.

ECO ?=
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_PATCH = eco/$(ECO)/patch.tcl
ECO_TILE_DIR = $(ECO_DIR)/ttr_tile
ECO_TOP_DIR = $(ECO_DIR)/ttr_top

.PHONY: tile-eco top-eco

define require_eco
	@test -n "$(ECO)" -a -f "$(ECO_PATCH)" || { echo "FAIL $@: give ECO=NAME with a patch in eco/NAME/patch.tcl"; exit 1; }
endef

# Tile
ECO_TILE_VIEWS = $(addprefix $(ECO_TILE_DIR)/views/ttr_tile,.lef .sdc .v .gds) \
  $(foreach corner,$(TILE_CORNERS),$(addprefix $(ECO_TILE_DIR)/views/ttr_tile_$(call lower,$(corner)),.lib .spef))

tile-eco:
	$(call require_eco)
	$(MAKE) --no-print-directory $(TILE_DIR)/10_final.gds
	$(MAKE) --no-print-directory $(ECO_TILE_VIEWS)

$(ECO_TILE_DIR)/10_final.odb $(ECO_TILE_DIR)/10_final.def $(ECO_TILE_DIR)/10_final.v $(ECO_TILE_DIR)/10_final.spef &: \
  $(ECO_TILE_DIR)/stamps/eco
	@mkdir -p $(ECO_TILE_DIR)/logs $(ECO_TILE_DIR)/reports
	TILE_DIR=$(ECO_TILE_DIR) ECO_BASE_DIR=$(TILE_DIR) ECO_PATCH=$(ECO_PATCH) \
	  $(call layout,flow/tile_eco.tcl,$(ECO_TILE_DIR)/logs/eco.log)

$(ECO_TILE_DIR)/stamps/eco: $(TILE_DIR)/10_final.odb $(TILE_DIR)/10_final.spef $(ECO_PATCH) flow/tile_eco.tcl flow/eco.tcl \
  $(TILE_SETUP) flow/tile_corners.tcl $(TILE_CONSTRAINTS) $(LIBS_FF) FORCE
	$(call content_stamp,$(TILE_STAMP))

$(ECO_TILE_DIR)/10_final.gds: $(ECO_TILE_DIR)/stamps/gds
	$(call merge_gds,$(ECO_TILE_DIR)/10_final.def,ttr_tile,$(TECH_LEF) $(CELL_LEFS),$(CELL_GDS),$@,$(ECO_TILE_DIR)/logs/gds.log)

$(ECO_TILE_DIR)/stamps/gds: $(ECO_TILE_DIR)/10_final.def flow/gds_merge.py $(KLAYOUT_TECH) $(CELL_GDS) FORCE
	$(call content_stamp,$(TECH_LEF) $(CELL_LEFS))

$(ECO_TILE_DIR)/views/ttr_tile.lef $(ECO_TILE_DIR)/views/ttr_tile.sdc &: $(ECO_TILE_DIR)/stamps/abstract
	@mkdir -p $(ECO_TILE_DIR)/views
	TILE_DIR=$(ECO_TILE_DIR) $(call layout,flow/tile_abstract.tcl,$(ECO_TILE_DIR)/logs/abstract.log)

$(ECO_TILE_DIR)/stamps/abstract: $(ECO_TILE_DIR)/10_final.odb $(ECO_TILE_DIR)/10_final.spef flow/tile_abstract.tcl \
  $(TILE_SETUP) $(TILE_CONSTRAINTS) FORCE
	$(call content_stamp,$(TILE_STAMP))

$(ECO_TILE_DIR)/views/ttr_tile.v: $(ECO_TILE_DIR)/10_final.v
	@mkdir -p $(ECO_TILE_DIR)/views
	cp $< $@

$(ECO_TILE_DIR)/views/ttr_tile.gds: $(ECO_TILE_DIR)/10_final.gds
	@mkdir -p $(ECO_TILE_DIR)/views
	cp $< $@

define eco_tile_model
$(ECO_TILE_DIR)/views/ttr_tile_$(call lower,$(1)).lib $(ECO_TILE_DIR)/views/ttr_tile_$(call lower,$(1)).spef &: \
  $(ECO_TILE_DIR)/stamps/model_$(1)
	@mkdir -p $(ECO_TILE_DIR)/views
	TILE_DIR=$(ECO_TILE_DIR) CORNER=$(1) $$(call layout,flow/tile_timing_model.tcl,$(ECO_TILE_DIR)/logs/model_$(1).log)

$(ECO_TILE_DIR)/stamps/model_$(1): $(ECO_TILE_DIR)/10_final.odb flow/tile_timing_model.tcl $$(TILE_SETUP) $$(TILE_CONSTRAINTS) FORCE
	$$(call content_stamp,$$(TILE_STAMP) $$(LIBS_$(1)))
endef
$(foreach corner,$(TILE_CORNERS),$(eval $(call eco_tile_model,$(corner))))

# The top on a tile ECO's views: its own layout stays, and its GDS takes the
# new tile's GDS
ECO_CHIP_DIR = $(ECO_DIR)/chip

tile-eco: $(ECO_CHIP_DIR)/ttr_top.gds

$(ECO_CHIP_DIR)/ttr_top.gds: $(ECO_CHIP_DIR)/stamps/gds
	@mkdir -p $(ECO_CHIP_DIR)/logs
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_DIR)/10_final.def --top ttr_top --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS) $(ECO_TILE_DIR)/views/ttr_tile.gds) \
	  --allow-empty fakeram7_64x256 --out $@ > $(ECO_CHIP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_CHIP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_CHIP_DIR)/logs/gds.log

$(ECO_CHIP_DIR)/stamps/gds: $(TOP_DIR)/10_final.def $(ECO_TILE_DIR)/views/ttr_tile.gds flow/gds_merge.py \
  $(KLAYOUT_TECH) $(CELL_GDS) $(TOP_GDS_LEFS) FORCE
	$(call content_stamp,)

# Flat timing and the chip netlist run on a tile ECO's views, beside the base's
.PHONY: tile-eco-checks
tile-eco-checks:
	$(call require_eco)
	status=0; \
	$(MAKE) --no-print-directory hier-checks HIER_DIR=$(ECO_CHIP_DIR)/hier \
	  HIER_TILE_NETLIST=$(ECO_TILE_DIR)/views/ttr_tile.v HIER_TILE_SPEF=$(ECO_TILE_DIR)/views/ttr_tile_%.spef || status=1; \
	$(MAKE) --no-print-directory chip-gatesim GATESIM_DIR=$(ECO_CHIP_DIR)/gatesim \
	  GATESIM_TILE_NETLIST=$(ECO_TILE_DIR)/10_final.v || status=1; \
	exit $$status

# Top
ECO_TOP_VIEWS = $(ECO_TOP_DIR)/views/ttr_top.lef \
  $(foreach corner,SS TT FF,$(addprefix $(ECO_TOP_DIR)/views/ttr_top_$(call lower,$(corner)),.lib .spef))

top-eco:
	$(call require_eco)
	$(MAKE) --no-print-directory $(TOP_DIR)/10_final.gds
	$(MAKE) --no-print-directory $(ECO_TOP_DIR)/10_final.gds $(ECO_TOP_VIEWS)

$(ECO_TOP_DIR)/10_final.odb $(ECO_TOP_DIR)/10_final.def $(ECO_TOP_DIR)/10_final.v $(ECO_TOP_DIR)/10_final.spef &: \
  $(ECO_TOP_DIR)/stamps/eco
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	TOP_DIR=$(ECO_TOP_DIR) ECO_BASE_DIR=$(TOP_DIR) ECO_PATCH=$(ECO_PATCH) \
	  $(call layout,flow/top_eco.tcl,$(ECO_TOP_DIR)/logs/eco.log)

$(ECO_TOP_DIR)/stamps/eco: $(TOP_DIR)/10_final.odb $(TOP_DIR)/10_final.spef $(ECO_PATCH) flow/top_eco.tcl flow/eco.tcl \
  $(TOP_SETUP) $(TOP_TREE) $(TOP_VIEWS) $(TOP_CONSTRAINTS) $(LIBS_FF) FORCE
	$(call content_stamp,$(TOP_STAMP))

$(ECO_TOP_DIR)/10_final.gds: $(ECO_TOP_DIR)/stamps/gds
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_TOP_DIR)/10_final.def --top ttr_top --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --allow-empty fakeram7_64x256 \
	  --out $@ > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/gds.log

$(ECO_TOP_DIR)/stamps/gds: $(ECO_TOP_DIR)/10_final.def flow/gds_merge.py $(KLAYOUT_TECH) $(TOP_GDS_CELLS) $(TOP_GDS_LEFS) FORCE
	$(call content_stamp,)

$(ECO_TOP_DIR)/views/ttr_top.lef: $(ECO_TOP_DIR)/stamps/abstract
	@mkdir -p $(ECO_TOP_DIR)/views
	TOP_DIR=$(ECO_TOP_DIR) $(call layout,flow/top_abstract.tcl,$(ECO_TOP_DIR)/logs/abstract.log)

$(ECO_TOP_DIR)/stamps/abstract: $(ECO_TOP_DIR)/10_final.odb flow/top_abstract.tcl $(TOP_SETUP) FORCE
	$(call content_stamp,$(TOP_STAMP))

define eco_top_model
$(ECO_TOP_DIR)/views/ttr_top_$(call lower,$(1)).lib $(ECO_TOP_DIR)/views/ttr_top_$(call lower,$(1)).spef &: \
  $(ECO_TOP_DIR)/stamps/model_$(1)
	@mkdir -p $(ECO_TOP_DIR)/views
	TOP_DIR=$(ECO_TOP_DIR) CORNER=$(1) $$(call layout,flow/top_timing_model.tcl,$(ECO_TOP_DIR)/logs/model_$(1).log)

$(ECO_TOP_DIR)/stamps/model_$(1): $(ECO_TOP_DIR)/10_final.odb $(TILE_LIB_$(1)) flow/top_timing_model.tcl $(TOP_MODEL_SDC) $$(TOP_SETUP) FORCE
	$$(call content_stamp,$$(TOP_STAMP) $$(LIBS_$(1)) $$(SRAM_LIB))
endef
$(foreach corner,SS TT FF,$(eval $(call eco_top_model,$(corner))))

# The crosstalk check on an ECO's layout, after the ECO's sign-off runs, which
# leave their extractions in build/signoff/NAME. A tile ECO is checked in the
# tile alone, in the top on its views, and flat with its netlist; a top ECO in
# the top alone and flat, with the base tile.
.PHONY: tile-eco-xtalk top-eco-xtalk
tile-eco-xtalk:
	$(call require_eco)
	$(MAKE) --no-print-directory xtalk XTALK_DIR=$(ECO_CHIP_DIR)/xtalk XTALK_BASE=$(BUILD)/xtalk/reports \
	  XTALK_TILE_DB=$(ECO_TILE_DIR)/10_final.odb XTALK_TILE_NETLIST=$(ECO_TILE_DIR)/10_final.v \
	  XTALK_TILE_SPEF=$(BUILD)/signoff/ttr_tile-eco-$(ECO)/parasitics/%.spef \
	  XTALK_TOP_SPEF=$(BUILD)/signoff/ttr_top-eco-$(ECO)/parasitics/%.spef \
	  HIER_TILE_NETLIST=$(ECO_TILE_DIR)/views/ttr_tile.v \
	  TILE_LIB_SS=$(ECO_TILE_DIR)/views/ttr_tile_ss.lib TILE_LIB_FF=$(ECO_TILE_DIR)/views/ttr_tile_ff.lib

top-eco-xtalk:
	$(call require_eco)
	$(MAKE) --no-print-directory xtalk XTALK_DIR=$(ECO_DIR)/xtalk XTALK_BASE=$(BUILD)/xtalk/reports \
	  XTALK_TOP_DB=$(ECO_TOP_DIR)/10_final.odb XTALK_TOP_NETLIST=$(ECO_TOP_DIR)/10_final.v \
	  XTALK_TOP_SPEF=$(BUILD)/signoff/ttr_top-eco-$(ECO)/parasitics/%.spef \
	  HIER_TOP_NETLIST=$(ECO_TOP_DIR)/10_final.v

# The rule spacing check on an ECO's DEF, judged on the base's reports of
# make rule-spacing: a violating shape that the base's report lacks fails it.
# A tile ECO is checked in its tile, a top ECO in its top.
RULE_SPACING_BASE ?= $(RULE_SPACING_DIR)

# $(call eco_rule_spacing,LEVEL,LEVEL_DIR,LEFS)
define eco_rule_spacing
	@mkdir -p $(2)/rule_spacing
	$(call rule_spacing,$(1),$(2)/10_final.def,$(3),$(2)/rule_spacing/$(1)) || true
	$(PYTHON_EXE) scripts/rule_spacing_base.py $(RULE_SPACING_BASE)/$(1).txt $(2)/rule_spacing/$(1).txt \
	  | tee $(2)/rule_spacing/base.txt
endef

.PHONY: tile-eco-rule-spacing top-eco-rule-spacing
tile-eco-rule-spacing:
	$(call require_eco)
	$(call eco_rule_spacing,ttr_tile,$(ECO_TILE_DIR),$(RULE_SPACING_CELL_LEFS))

top-eco-rule-spacing:
	$(call require_eco)
	$(call eco_rule_spacing,ttr_top,$(ECO_TOP_DIR),$(RULE_SPACING_TOP_LEFS))
