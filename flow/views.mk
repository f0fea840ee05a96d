# Hand-off views of both levels, from their signed-off databases, and their read-back check

VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_check
VIEW_LEVELS = ttr_tile ttr_top
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_NAMES = $(foreach level,$(VIEW_LEVELS),$(level).gds $(level).lef $(level).v $(level)_physical.v $(level)_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))

.PHONY: views views-check

views: $(VIEWS_DIR)/manifest.txt
	$(MAKE) --no-print-directory views-check

# Top abstract
$(TOP_DIR)/views/ttr_top.lef: $(TOP_DIR)/stamps/abstract
	@mkdir -p $(TOP_DIR)/views
	$(call layout,flow/top_abstract.tcl,$(TOP_DIR)/logs/abstract.log)

$(TOP_DIR)/stamps/abstract: $(TOP_DIR)/10_final.odb flow/top_abstract.tcl $(TOP_SETUP) FORCE
	$(call content_stamp,$(TOP_STAMP))

# Top timing models and parasitics, one corner a session
# Each corner's session links the tiles by their own model of that corner.
TOP_MODEL_SDC = constraints/ttr_top_model.sdc

define top_model
$(TOP_DIR)/views/ttr_top_$(call lower,$(1)).lib $(TOP_DIR)/views/ttr_top_$(call lower,$(1)).spef &: $(TOP_DIR)/stamps/model_$(1)
	@mkdir -p $(TOP_DIR)/views
	CORNER=$(1) $$(call layout,flow/top_timing_model.tcl,$(TOP_DIR)/logs/model_$(1).log)

$(TOP_DIR)/stamps/model_$(1): $(TOP_DIR)/10_final.odb $(TILE_LIB_$(1)) flow/top_timing_model.tcl $(TOP_MODEL_SDC) $$(TOP_SETUP) FORCE
	$$(call content_stamp,$$(TOP_STAMP) $$(LIBS_$(1)) $$(SRAM_LIB))
endef
$(foreach corner,SS TT FF,$(eval $(call top_model,$(corner))))

# Netlists with physical cells, spare cell tables, and the constraints of
# each mode as timed on the routed level
# $(call level_views,LEVEL,DIR,STAMP,SETUP)
define level_views
$(2)/views/ttr_$(1)_physical.v: $(2)/stamps/physical_netlist
	@mkdir -p $(2)/views
	LEVEL=$(1) $$(call layout,flow/physical_netlist.tcl,$(2)/logs/physical_netlist.log)

$(2)/stamps/physical_netlist: $(2)/10_final.odb flow/physical_netlist.tcl $(4) FORCE
	$$(call content_stamp,$(3))

$(2)/views/ttr_$(1)_spares.csv: $(2)/stamps/spare_table
	@mkdir -p $(2)/views $(2)/logs
	SPARE_DB=$(2)/10_final.odb SPARE_TABLE=$$@ $$(call layout,scripts/spare_table.tcl,$(2)/logs/spare_table.log)

$(2)/stamps/spare_table: $(2)/10_final.odb scripts/spare_table.tcl FORCE
	$$(call content_stamp,$(3))

$(foreach mode,$(VIEW_MODES),
$(2)/views/ttr_$(1)_$(mode).sdc: $(2)/stamps/constraints_$(mode)
	@mkdir -p $(2)/views
	LEVEL=$(1) MODE=$(mode) $$(call layout,flow/mode_constraints.tcl,$(2)/logs/constraints_$(mode).log)

$(2)/stamps/constraints_$(mode): $(2)/10_final.odb $(2)/10_final.spef flow/mode_constraints.tcl constraints/ttr_$(1)_$(mode).sdc $(4) FORCE
	$$(call content_stamp,$(3))
)
endef
$(eval $(call level_views,tile,$(TILE_DIR),$(TILE_STAMP),$(TILE_SETUP) $(TILE_CONSTRAINTS)))
$(eval $(call level_views,top,$(TOP_DIR),$(TOP_STAMP),$(TOP_SETUP) $(TOP_VIEWS) $(TOP_CONSTRAINTS)))

# The hand-off folder
level_dir = $(if $(filter tile,$(1)),$(TILE_DIR),$(TOP_DIR))

# $(call view_copy,NAME,SOURCE)
define view_copy
$(VIEWS_DIR)/$(1): $(2)
	@mkdir -p $(VIEWS_DIR)
	cp $$< $$@
endef
$(foreach level,tile top,\
  $(eval $(call view_copy,ttr_$(level).gds,$(call level_dir,$(level))/10_final.gds))\
  $(eval $(call view_copy,ttr_$(level).v,$(call level_dir,$(level))/10_final.v))\
  $(foreach name,ttr_$(level).lef ttr_$(level)_physical.v ttr_$(level)_spares.csv $(foreach corner,$(VIEW_CORNERS),ttr_$(level)_$(corner).lib \
      ttr_$(level)_$(corner).spef) $(foreach mode,$(VIEW_MODES),ttr_$(level)_$(mode).sdc),\
    $(eval $(call view_copy,$(name),$(call level_dir,$(level))/views/$(name)))))

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) scripts/views_manifest.tcl
	tclsh scripts/views_manifest.tcl write $@ $(VIEW_FILES)

# Read-back check
# It reads only what build/views holds and never starts the flow. Every
# session runs even after one has failed, and the summary judges them all,
# so that a session that stopped early or left no report fails too.
VIEWS_SESSION_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB)

# $(call views_session,NAME,SCRIPT,SETTINGS)
define views_session
	echo "views check: $(1)"; \
	( $(VIEWS_SESSION_ENV) VIEWS_REPORT=$(VIEWS_WORK)/$(1).txt $(3) \
	  $(call layout,$(2),$(VIEWS_WORK)/$(1).log) ) || status=1;
endef

# $(call level_sessions,LEVEL)
# The SS and FF sessions also time the netlist under the functional SDC, for
# the comparison with the models of those corners. The SDC views are read in
# sessions of their own.
define level_sessions
	$(foreach corner,ss ff,$(call views_session,$(1)_$(corner),scripts/views_netlist.tcl,VIEWS_LEVEL=$(1) VIEWS_CORNER=$(corner) \
	  VIEWS_NETLIST=$(1).v VIEWS_SPEF=$(1)_$(corner).spef VIEWS_SLACKS=$(VIEWS_WORK)/$(1)_$(corner)_netlist_slacks.txt \
	  VIEWS_FUNC_SDC=constraints/$(1)_func.sdc)) \
	$(call views_session,$(1)_tt,scripts/views_netlist.tcl,VIEWS_LEVEL=$(1) VIEWS_CORNER=tt VIEWS_NETLIST=$(1).v \
	  VIEWS_SPEF=$(1)_tt.spef VIEWS_SDC=$(1)_func.sdc) \
	$(call views_session,$(1)_physical,scripts/views_netlist.tcl,VIEWS_LEVEL=$(1) VIEWS_CORNER=ss \
	  VIEWS_NETLIST=$(1)_physical.v VIEWS_SDC=$(1)_shift.sdc) \
	$(foreach corner,ss ff,$(call views_session,$(1)_$(corner)_model,scripts/views_model.tcl,VIEWS_LEVEL=$(1) VIEWS_CORNER=$(corner) \
	  VIEWS_SLACKS=$(VIEWS_WORK)/$(1)_$(corner)_netlist_slacks.txt VIEWS_FUNC_SDC=constraints/$(1)_func.sdc))
endef

VIEWS_REPORTS = files read gds spares $(foreach level,$(VIEW_LEVELS),$(foreach session,ss ff tt physical ss_model ff_model,$(level)_$(session)))

views-check:
	@rm -rf $(VIEWS_WORK) && mkdir -p $(VIEWS_WORK)
	@status=0; \
	echo "views check: files"; \
	tclsh scripts/views_manifest.tcl check $(VIEWS_DIR)/manifest.txt $(VIEWS_WORK)/files.txt $(VIEW_NAMES) || status=1; \
	$(call views_session,read,scripts/views_read.tcl,) \
	echo "views check: gds"; \
	$(PYTHON_EXE) scripts/views_gds.py --views $(VIEWS_DIR) --report $(VIEWS_WORK)/gds.txt > $(VIEWS_WORK)/gds.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/gds.log; status=1; }; \
	echo "views check: spares"; \
	tclsh scripts/views_spares.tcl $(VIEWS_DIR) $(VIEWS_WORK)/spares.txt $(VIEW_LEVELS) || status=1; \
	$(foreach level,$(VIEW_LEVELS),$(call level_sessions,$(level))) \
	tclsh scripts/views_summary.tcl $(VIEWS_DIR)/check.txt $(addprefix $(VIEWS_WORK)/,$(addsuffix .txt,$(VIEWS_REPORTS))) \
	  || status=1; \
	exit $$status

# The spare tables come with each level's final layout, since sign-off holds
# the committed copies in doc/spares to them
tile-final: $(TILE_DIR)/views/ttr_tile_spares.csv
top-final: $(TOP_DIR)/views/ttr_top_spares.csv
