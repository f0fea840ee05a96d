# Checks of ttr_top across its tiles: flat timing of the whole design, the enable and the broadcast, clock skew

HIER_DIR ?= $(BUILD)/hier
HIER_MODES = func shift
HIER_CORNERS = SS FF

# Inputs from the layout
# The checks read what the flows have left in build/ and never start them, so
# a level that has not been built fails here for a missing file. A % in the
# SPEF stands for the corner (ss, ff; SS, FF with HIER_SPEF_CORNER_CASE=upper),
# in the SDC for the mode. HIER_PARASITICS=bound reads the SPEFs under the
# crosstalk bound, and HIER_PARASITICS=windowed those that the crosstalk check
# windowed in HIER_WINDOWED_DIR (flow/xtalk.mk).
HIER_TOP_NETLIST ?= $(TOP_DIR)/10_final.v
HIER_TOP_SPEF ?= $(TOP_DIR)/10_final.spef
HIER_TILE_NETLIST ?= $(TILE_DIR)/views/ttr_tile.v
HIER_TILE_SPEF ?= $(TILE_DIR)/views/ttr_tile_%.spef
HIER_SDC ?= constraints/ttr_top_%.sdc
HIER_SPEF_CORNER_CASE ?= lower
HIER_PARASITICS ?= nominal
HIER_WINDOWED_DIR ?=

# Slack that the whole design must keep in flat timing (ps)
HIER_SETUP_TARGET ?= 30
HIER_HOLD_TARGET ?= 5

.PHONY: hier-checks hier-flat hier-skew

hier-checks: hier-flat hier-skew

# $(call hier_sessions,SCRIPT,NAME,TITLE)
# One timer session for each mode and corner. Every session runs even after
# one has failed, and the summary then judges them all, so that a session
# that stopped early or left no report fails too.
define hier_sessions
	@mkdir -p $(HIER_DIR)/reports $(HIER_DIR)/logs
	@status=0; \
	for mode in $(HIER_MODES); do \
	  for corner in $(HIER_CORNERS); do \
	    report=$(HIER_DIR)/reports/$(2)_$${mode}_$${corner}.txt; \
	    log=$(HIER_DIR)/logs/$(2)_$${mode}_$${corner}.log; \
	    lower=$$(tr A-Z a-z <<< $$corner); \
	    spef_corner=$$lower; [ "$(HIER_SPEF_CORNER_CASE)" = upper ] && spef_corner=$$corner; \
	    rm -f $$report; \
	    echo "$(2): $$mode $$corner, log $$log"; \
	    HIER_MODE=$$mode HIER_CORNER=$$corner HIER_REPORT=$$report \
	    HIER_SETUP_TARGET=$(HIER_SETUP_TARGET) HIER_HOLD_TARGET=$(HIER_HOLD_TARGET) \
	    HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TOP_SPEF=$(subst %,$$spef_corner,$(HIER_TOP_SPEF)) \
	    HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) HIER_TILE_SPEF=$(subst %,$$spef_corner,$(HIER_TILE_SPEF)) \
	    HIER_PARASITICS=$(HIER_PARASITICS) HIER_WINDOWED_DIR=$(HIER_WINDOWED_DIR) \
	    HIER_SDC=$(subst %,$${mode},$(HIER_SDC)) \
	    $(call time_flat,$(1),$$log) || status=1; \
	  done; \
	done; \
	tclsh scripts/hier_summary.tcl "$(3)" $(HIER_DIR)/reports/$(2).txt \
	  $(foreach mode,$(HIER_MODES),$(foreach corner,$(HIER_CORNERS),$(HIER_DIR)/reports/$(2)_$(mode)_$(corner).txt)) \
	  || status=1; \
	exit $$status
endef

# The whole design, and the enable and broadcast groups, flat across all eight tiles
hier-flat:
	$(call hier_sessions,scripts/flat_timing.tcl,flat_timing,flat timing of the whole design and of the enable and broadcast groups (slack in ps))

# Clock insertion delay and skew through the hierarchy
hier-skew:
	$(call hier_sessions,scripts/hier_skew.tcl,hier_skew,clock skew through the hierarchy (ps))

# Cells, area and wire of the registered enable and the table broadcast, on
# the routed database of each level
HIER_COST_TOP_DB ?= $(TOP_DIR)/10_final.odb
HIER_COST_TILE_DB ?= $(TILE_DIR)/10_final.odb

.PHONY: hier-cost

hier-cost:
	@mkdir -p $(HIER_DIR)/reports $(HIER_DIR)/logs
	@for file in $(HIER_COST_TOP_DB) $(HIER_COST_TILE_DB); do \
	  test -f $$file || { echo "FAIL $@: missing $$file"; exit 1; }; \
	done
	COST_LEVEL=top COST_DB=$(HIER_COST_TOP_DB) COST_REPORT=$(HIER_DIR)/reports/enable_cost_top.txt \
	  $(call layout,scripts/enable_broadcast_cost.tcl,$(HIER_DIR)/logs/enable_cost_top.log)
	COST_LEVEL=tile COST_DB=$(HIER_COST_TILE_DB) COST_REPORT=$(HIER_DIR)/reports/enable_cost_tile.txt \
	  $(call layout,scripts/enable_broadcast_cost.tcl,$(HIER_DIR)/logs/enable_cost_tile.log)
	@sed -n '/^totals/,$$p' $(HIER_DIR)/reports/enable_cost_top.txt
	@tail -1 $(HIER_DIR)/reports/enable_cost_tile.txt
