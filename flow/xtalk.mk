# Crosstalk: timing under switching windows and under the window-less bound at
# each level and flat, skew through the hierarchy under both, and the glitch
# screen and coupling census of each level, all on sign-off's own extraction
# of the final layouts
# (doc/plan.rst, "Crosstalk")

XTALK_DIR ?= $(BUILD)/xtalk
XTALK_MODES = func shift
XTALK_CORNERS = SS FF

# Inputs. A % stands for the corner (SS, FF). The check reads what the flows
# and sign-off have left in build/ and never starts them, so a level without
# its sign-off run fails here for a missing file.
XTALK_TOP_SPEF ?= $(BUILD)/signoff/ttr_top/parasitics/%.spef
XTALK_TILE_SPEF ?= $(BUILD)/signoff/ttr_tile/parasitics/%.spef
XTALK_TOP_DB ?= $(TOP_DIR)/10_final.odb
XTALK_TILE_DB ?= $(TILE_DIR)/10_final.odb
XTALK_TOP_NETLIST ?= $(TOP_DIR)/10_final.v
XTALK_TILE_NETLIST ?= $(TILE_DIR)/10_final.v
XTALK_TOP_DEF ?= $(TOP_DIR)/10_final.def
XTALK_TILE_DEF ?= $(TILE_DIR)/10_final.def
XTALK_TILE_ABSTRACT ?= $(TILE_DIR)/views/ttr_tile.lef
XTALK_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# An ECO's reports are judged on its base's glitch bars (XTALK_BASE, the base's
# reports folder): a judged net over the bar that the base has under it fails.
XTALK_BASE ?=

# Glitch bar as a share of VDD, and the driver that the constraints put on
# each input port
XTALK_BAR ?= 0.25
XTALK_PORT_DRIVER ?= BUFx2_ASAP7_75t_R:Y
XTALK_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

.PHONY: xtalk xtalk-timing xtalk-skew xtalk-screen xtalk-layers xtalk-selftest

# Every part runs even after one has failed, and scripts/xtalk_summary.py then
# judges all their reports: a target item that signoff/pending lists (key
# xtalk:LEVEL:ITEM) is open, anything else that failed fails the check. The
# targets are judged under switching windows, and the bound without windows
# is reported beside them.
xtalk:
	-@$(MAKE) --no-print-directory xtalk-timing
	-@$(MAKE) --no-print-directory xtalk-skew
	-@$(MAKE) --no-print-directory xtalk-screen
	@mkdir -p $(XTALK_DIR)/reports
	@status=0; \
	$(MAKE) --no-print-directory xtalk-layers || status=1; \
	$(MAKE) --no-print-directory xtalk-selftest > $(XTALK_DIR)/reports/selftest.txt 2>&1 || status=1; \
	grep "xtalk-selftest" $(XTALK_DIR)/reports/selftest.txt; \
	$(PYTHON_EXE) scripts/xtalk_summary.py $(XTALK_DIR)/reports signoff/pending $(XTALK_DIR)/reports/summary.txt \
	  $(if $(XTALK_BASE),--base $(XTALK_BASE)) || status=1; \
	exit $$status

# $(call xtalk_sessions,LEVEL)
# Setup at SS and hold at FF under the bound, both modes, one session each
define xtalk_sessions
	@mkdir -p $(XTALK_DIR)/reports $(XTALK_DIR)/logs $(XTALK_DIR)/windowed
	@status=0; \
	for mode in $(XTALK_MODES); do \
	  for corner in $(XTALK_CORNERS); do \
	    report=$(XTALK_DIR)/reports/timing_$(1)_$${mode}_$${corner}.txt; \
	    log=$(XTALK_DIR)/logs/timing_$(1)_$${mode}_$${corner}.log; \
	    lower=$$(tr A-Z a-z <<< $$corner); \
	    rm -f $$report; \
	    echo "crosstalk timing $(1): $$mode $$corner, log $$log"; \
	    XT_LEVEL=$(1) HIER_MODE=$$mode HIER_CORNER=$$corner HIER_REPORT=$$report \
	    XT_WINDOWED_DIR=$(XTALK_DIR)/windowed XT_PYTHON=$(PYTHON_EXE) \
	    XT_TOP_SPEF=$(subst %,$$corner,$(XTALK_TOP_SPEF)) XT_TILE_SPEF=$(subst %,$$corner,$(XTALK_TILE_SPEF)) \
	    XT_TOP_NETLIST=$(XTALK_TOP_NETLIST) XT_TILE_NETLIST=$(XTALK_TILE_NETLIST) \
	    HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) \
	    HIER_SDC=$(subst %,$${mode},$(HIER_SDC)) \
	    $(call time_flat,scripts/xtalk_timing.tcl,$$log) || status=1; \
	  done; \
	done; \
	tclsh scripts/hier_summary.tcl "$(1): timing under the crosstalk bound (slack in ps)" $(XTALK_DIR)/reports/timing_$(1).txt \
	  $(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(XTALK_DIR)/reports/timing_$(1)_$(mode)_$(corner).txt)) \
	  || status=1; \
	exit $$status
endef

xtalk-timing:
	@status=0; \
	$(MAKE) --no-print-directory xtalk-timing-tile || status=1; \
	$(MAKE) --no-print-directory xtalk-timing-top || status=1; \
	$(MAKE) --no-print-directory xtalk-timing-flat || status=1; \
	exit $$status

.PHONY: xtalk-timing-tile xtalk-timing-top xtalk-timing-flat
xtalk-timing-tile:
	$(call xtalk_sessions,tile)
xtalk-timing-top:
	$(call xtalk_sessions,top)
xtalk-timing-flat:
	$(call xtalk_sessions,flat)

# Skew through the hierarchy: the hierarchy's skew sessions on sign-off's
# extraction, read under windows (the flat timing sessions' SPEFs) and, for
# the record, under the bound. The summary judges the windowed sessions.
xtalk-skew:
	-@$(MAKE) --no-print-directory hier-skew HIER_DIR=$(XTALK_DIR)/skew_bound HIER_PARASITICS=bound \
	  HIER_TOP_SPEF=$(XTALK_TOP_SPEF) HIER_TILE_SPEF=$(XTALK_TILE_SPEF) HIER_SPEF_CORNER_CASE=upper
	@status=0; \
	$(MAKE) --no-print-directory hier-skew HIER_DIR=$(XTALK_DIR)/skew HIER_PARASITICS=windowed \
	  HIER_WINDOWED_DIR=$(XTALK_DIR)/windowed \
	  HIER_TOP_SPEF=$(XTALK_TOP_SPEF) HIER_TILE_SPEF=$(XTALK_TILE_SPEF) HIER_SPEF_CORNER_CASE=upper || status=1; \
	mkdir -p $(XTALK_DIR)/reports; \
	cp $(XTALK_DIR)/skew/reports/hier_skew.txt $(XTALK_DIR)/reports/skew.txt || status=1; \
	cp $(XTALK_DIR)/skew_bound/reports/hier_skew.txt $(XTALK_DIR)/reports/skew_bound.txt || status=1; \
	exit $$status

# $(call xtalk_table,LEVEL,CORNER,DB,SPEF,SDC)
define xtalk_table
	XT_LEVEL=$(1) XT_CORNER=$(2) XT_DB=$(3) XT_SPEF=$(subst %,$(2),$(4)) XT_SDC=$(5) \
	  XT_TABLE=$(XTALK_DIR)/tables/$(1)_$(2).tsv \
	  $(call layout,scripts/xtalk_nets.tcl,$(XTALK_DIR)/logs/nets_$(1)_$(2).log)
endef

# $(call xtalk_screen,LEVEL,SPEF,OPTIONS)
define xtalk_screen
	$(PYTHON_EXE) scripts/xtalk_screen.py --level $(1) --spef $(subst %,SS,$(2)) \
	  --table-ss $(XTALK_DIR)/tables/$(1)_SS.tsv --table-ff $(XTALK_DIR)/tables/$(1)_FF.tsv \
	  --libs-ss $(LIBS_SS) $(XTALK_SRAM_LIB) $(if $(filter top,$(1)),$(TILE_LIB_SS)) \
	  --libs-ff $(LIBS_FF) $(XTALK_SRAM_LIB) $(if $(filter top,$(1)),$(TILE_LIB_FF)) \
	  --windows $(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(mode):$(corner):$(XTALK_DIR)/windowed/windows_$(1)_$(mode)_$(corner).tsv)) \
	  --rule-spacing $(XTALK_RULE_SPACING_$(1)) \
	  --port-driver $(XTALK_PORT_DRIVER) --bar $(XTALK_BAR) $(3) --report $(XTALK_DIR)/reports/screen_$(1).txt
endef

# Spacing of each level's rules, in times the layer's (flow/tile_route.tcl,
# flow/top_settings.tcl), for the census's count of the tracks they take
XTALK_RULE_SPACING_tile = xtalk_clock=3 xtalk_quiet=3
XTALK_RULE_SPACING_top = xtalk_clock=5 xtalk_clock_leaf=3 xtalk_quiet=3

xtalk-screen:
	@mkdir -p $(XTALK_DIR)/reports $(XTALK_DIR)/logs $(XTALK_DIR)/tables
	@rm -f $(XTALK_DIR)/reports/screen_*.txt $(XTALK_DIR)/tables/*
	@status=0; \
	for corner in $(XTALK_CORNERS); do \
	  $(call xtalk_table,tile,$$corner,$(XTALK_TILE_DB),$(XTALK_TILE_SPEF),constraints/ttr_tile_func.sdc) || status=1; \
	  $(call xtalk_table,top,$$corner,$(XTALK_TOP_DB),$(XTALK_TOP_SPEF),constraints/ttr_top_func.sdc) || status=1; \
	done; \
	$(call xtalk_screen,tile,$(XTALK_TILE_SPEF),--write-kinds $(XTALK_DIR)/tables/tile_kinds.txt) || status=1; \
	$(call xtalk_screen,top,$(XTALK_TOP_SPEF),--tile-kinds $(XTALK_DIR)/tables/tile_kinds.txt \
	  --write-candidates $(XTALK_DIR)/tables/top_candidates.tsv) || status=1; \
	exit $$status

# Clock coupling split into the part from neighbours on the wire's own layer,
# estimated from the routed DEF and the extraction rules, and the rest, which
# comes from the layers above and below
# $(call xtalk_layers,LEVEL,DEF,SPEF,RULES,REPORT)
define xtalk_layers
	$(PYTHON_EXE) scripts/xtalk_layers.py --level $(1) --def $(2) --spef $(subst %,SS,$(3)) \
	  --tech-lef $(TECH_LEF) --block-lef $(XTALK_TILE_ABSTRACT) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  --rules $(4) --report $(5)
endef

xtalk-layers:
	@mkdir -p $(XTALK_DIR)/reports
	@status=0; \
	$(call xtalk_layers,tile,$(XTALK_TILE_DEF),$(XTALK_TILE_SPEF),$(XTALK_RULES),$(XTALK_DIR)/reports/layers_tile.txt) || status=1; \
	$(call xtalk_layers,top,$(XTALK_TOP_DEF),$(XTALK_TOP_SPEF),$(XTALK_RULES),$(XTALK_DIR)/reports/layers_top.txt) || status=1; \
	exit $$status

# The layer census seen to fail on a bad input: the tile's DEF with every
# clock wire moved one track onto its neighbours, rules without M5 (metal 5,
# where most of the tile's clock wire runs), and a missing DEF. Each run must
# fail, and on the item that its input breaks.
xtalk-selftest-layers:
	@mkdir -p $(XTALK_DIR)/selftest
	$(PYTHON_EXE) scripts/xtalk_bad_layers.py shift-clock $(XTALK_TILE_DEF) $(TECH_LEF) $(XTALK_DIR)/selftest/shifted.def
	$(PYTHON_EXE) scripts/xtalk_bad_layers.py drop-metal $(XTALK_RULES) 5 $(XTALK_DIR)/selftest/no_m5.rules
	@rm -f $(XTALK_DIR)/selftest/missing.def
	@status=0; \
	for case in "shifted.def:$(XTALK_RULES):clock wires" "$(XTALK_TILE_DEF):$(XTALK_DIR)/selftest/no_m5.rules:inputs" \
	    "missing.def:$(XTALK_RULES):inputs"; do \
	  def=$${case%%:*}; rest=$${case#*:}; rules=$${rest%%:*}; item=$${rest#*:}; \
	  [[ $$def = /* ]] || def=$(XTALK_DIR)/selftest/$$def; \
	  report=$(XTALK_DIR)/selftest/layers_$$(basename $$def .def)_$$(basename $$rules .rules).txt; \
	  if $(call xtalk_layers,tile,$$def,$(XTALK_TILE_SPEF),$$rules,$$report) > $$report.log 2>&1; then \
	    echo "FAIL xtalk-selftest: the layer census passed $$def with $$rules"; status=1; \
	  elif grep -q "^FAIL tile $$item" $$report; then \
	    echo "PASS xtalk-selftest: the layer census failed $$(basename $$def) with $$(basename $$rules):"; \
	    grep -h "^FAIL tile $$item" $$report | sed 's/^/  /'; \
	  else \
	    echo "FAIL xtalk-selftest: the layer census failed $$def with $$rules, but not on $$item"; status=1; \
	  fi; \
	done; \
	exit $$status

# The screen seen to fail on a bad input: a copy of the tile's SPEF in which
# the clock root net's coupling capacitances are raised fiftyfold, a copy with
# every coupling capacitance grounded, a missing file, and the top's windows
# with one neighbour's window moved onto the edge of a held net (the screen's
# candidates, scripts/xtalk_bad_windows.py). Each run must fail, and on the
# item that the bad input breaks. No single neighbour puts a held net of
# release 1.4 over the bar of 25%, so the moved case runs at a bar halfway
# between the net's windowed glitch and its glitch with the move, and a
# control run at that bar with the windows as they are must not fail it.
XTALK_SELFTEST_NET ?= clknet_0_clk
.PHONY: xtalk-selftest-layers
xtalk-selftest:
	@mkdir -p $(XTALK_DIR)/selftest
	@$(MAKE) --no-print-directory xtalk-selftest-layers
	$(PYTHON_EXE) scripts/xtalk_bad_spef.py raise $(XTALK_SELFTEST_NET) 50 $(subst %,SS,$(XTALK_TILE_SPEF)) $(XTALK_DIR)/selftest/raised.spef
	$(PYTHON_EXE) scripts/xtalk_bad_spef.py ground - 0 $(subst %,SS,$(XTALK_TILE_SPEF)) $(XTALK_DIR)/selftest/grounded.spef
	@rm -f $(XTALK_DIR)/selftest/missing.spef
	@status=0; \
	for case in "raised:glitch clock:" "grounded:coupling present:" "missing:inputs:"; do \
	  bad=$${case%%:*}; item=$${case#*:}; \
	  if $(PYTHON_EXE) scripts/xtalk_screen.py --level tile --spef $(XTALK_DIR)/selftest/$$bad.spef \
	      --table-ss $(XTALK_DIR)/tables/tile_SS.tsv --table-ff $(XTALK_DIR)/tables/tile_FF.tsv \
	      --libs-ss $(LIBS_SS) $(XTALK_SRAM_LIB) --libs-ff $(LIBS_FF) $(XTALK_SRAM_LIB) \
	      --windows $(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(mode):$(corner):$(XTALK_DIR)/windowed/windows_tile_$(mode)_$(corner).tsv)) \
	      --port-driver $(XTALK_PORT_DRIVER) --bar $(XTALK_BAR) --report $(XTALK_DIR)/selftest/screen_$$bad.txt \
	      > $(XTALK_DIR)/selftest/screen_$$bad.log 2>&1; then \
	    echo "FAIL xtalk-selftest: the screen passed the $$bad SPEF"; status=1; \
	  elif grep -q "^FAIL tile $$item" $(XTALK_DIR)/selftest/screen_$$bad.txt; then \
	    echo "PASS xtalk-selftest: the screen failed the $$bad SPEF:"; grep -h "^FAIL tile $$item" $(XTALK_DIR)/selftest/screen_$$bad.txt | sed 's/^/  /'; \
	  else \
	    echo "FAIL xtalk-selftest: the $$bad SPEF failed, but not on $$item"; status=1; \
	  fi; \
	done; \
	if ! moved=$$(XTALK_BAR=$(XTALK_BAR) $(PYTHON_EXE) scripts/xtalk_bad_windows.py $(XTALK_DIR)/tables/top_candidates.tsv \
	    $(XTALK_DIR)/windowed top $(XTALK_DIR)/selftest/windows); then \
	  echo "FAIL xtalk-selftest: no bad windows written: $$moved"; status=1; \
	else \
	  IFS=$$'\t' read -r kind victim neighbour bar where <<< "$$moved"; \
	  for case in moved:selftest/windows control:windowed; do \
	    $(PYTHON_EXE) scripts/xtalk_screen.py --level top --spef $(subst %,SS,$(XTALK_TOP_SPEF)) \
	      --table-ss $(XTALK_DIR)/tables/top_SS.tsv --table-ff $(XTALK_DIR)/tables/top_FF.tsv \
	      --libs-ss $(LIBS_SS) $(XTALK_SRAM_LIB) $(TILE_LIB_SS) --libs-ff $(LIBS_FF) $(XTALK_SRAM_LIB) $(TILE_LIB_FF) \
	      --tile-kinds $(XTALK_DIR)/tables/tile_kinds.txt \
	      --windows $(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(mode):$(corner):$(XTALK_DIR)/$${case#*:}/windows_top_$(mode)_$(corner).tsv)) \
	      --port-driver $(XTALK_PORT_DRIVER) --bar $$bar --report $(XTALK_DIR)/selftest/screen_$${case%%:*}.txt \
	      > $(XTALK_DIR)/selftest/screen_$${case%%:*}.log 2>&1 || true; \
	  done; \
	  if grep -q "^OVER top $$kind: $$victim " $(XTALK_DIR)/selftest/screen_moved.txt \
	      && grep -q "^FAIL top glitch $$kind:" $(XTALK_DIR)/selftest/screen_moved.txt \
	      && grep -q "^END " $(XTALK_DIR)/selftest/screen_control.txt \
	      && ! grep -q "^OVER top $$kind: $$victim " $(XTALK_DIR)/selftest/screen_control.txt; then \
	    echo "PASS xtalk-selftest: at a bar of $$bar the screen failed $$victim ($$kind) with $$neighbour moved onto its edge ($$where), and not without:"; \
	    grep -h "^OVER top $$kind: $$victim \|^FAIL top glitch $$kind:" $(XTALK_DIR)/selftest/screen_moved.txt | sed 's/^/  /'; \
	  else \
	    echo "FAIL xtalk-selftest: with $$neighbour moved onto the edge of $$victim ($$kind, $$where), the screen at a bar of $$bar did not fail on it alone"; status=1; \
	  fi; \
	fi; \
	exit $$status

# Wire values of the clock rule at each level, fitted to sign-off's
# extraction of its final layout (the clock tree steps hold release 1.4's)
CLOCK_RULE_DIR ?= $(BUILD)/clock_rule_rc
clock_rule_inputs = --def $(BUILD)/$(1)/10_final.def --spef $(BUILD)/signoff/$(1)/parasitics/SS.spef

.PHONY: clock-rule-rc clock-rule-rc-selftest

clock-rule-rc:
	@mkdir -p $(CLOCK_RULE_DIR)
	$(foreach level,ttr_tile ttr_top,$(PYTHON_EXE) scripts/clock_rule_rc.py --level $(level) \
	  $(call clock_rule_inputs,$(level)) > $(CLOCK_RULE_DIR)/$(level).txt && cat $(CLOCK_RULE_DIR)/$(level).txt &&) true

# The fit seen to fail on a SPEF cut after its first thousand nets and on a
# missing file
clock-rule-rc-selftest:
	@mkdir -p $(CLOCK_RULE_DIR)/selftest
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(BUILD)/signoff/ttr_tile/parasitics/SS.spef > $(CLOCK_RULE_DIR)/selftest/cut.spef
	@rm -f $(CLOCK_RULE_DIR)/selftest/missing.spef
	@status=0; \
	for case in "cut:lacks" "missing:cannot read"; do \
	  bad=$${case%%:*}; message=$${case#*:}; \
	  if $(PYTHON_EXE) scripts/clock_rule_rc.py --level ttr_tile --def $(BUILD)/ttr_tile/10_final.def \
	      --spef $(CLOCK_RULE_DIR)/selftest/$$bad.spef > $(CLOCK_RULE_DIR)/selftest/$$bad.log 2>&1; then \
	    echo "FAIL clock-rule-rc-selftest: the fit passed the $$bad SPEF"; status=1; \
	  elif grep -q "$$message" $(CLOCK_RULE_DIR)/selftest/$$bad.log; then \
	    echo "PASS clock-rule-rc-selftest: the fit failed the $$bad SPEF: $$(tail -1 $(CLOCK_RULE_DIR)/selftest/$$bad.log)"; \
	  else \
	    echo "FAIL clock-rule-rc-selftest: the $$bad SPEF failed, but not with '$$message'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Stage by stage reading of the worst windowed skew pair and of chosen data
# paths, flat at SS in the functional mode: nominal and windowed arrivals of
# each point beside its net's coupling (scripts/stage_reading.tcl,
# scripts/stage_coupling.py). STAGE_SINKS and STAGE_ENDS name the pins.
STAGE_SINKS ?=
STAGE_ENDS ?=
STAGE_DIR ?= $(XTALK_DIR)/stages
.PHONY: xtalk-stages
xtalk-stages:
	@mkdir -p $(STAGE_DIR)
	@for parasitics in nominal windowed; do \
	  echo "stage reading: $$parasitics, log $(STAGE_DIR)/$$parasitics.log"; \
	  HIER_MODE=func HIER_CORNER=SS HIER_REPORT=$(STAGE_DIR)/session_$$parasitics.txt \
	  HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) \
	  HIER_TOP_SPEF=$(subst %,SS,$(XTALK_TOP_SPEF)) HIER_TILE_SPEF=$(subst %,SS,$(XTALK_TILE_SPEF)) \
	  HIER_PARASITICS=$$parasitics HIER_WINDOWED_DIR=$(XTALK_DIR)/windowed HIER_SDC=constraints/ttr_top_func.sdc \
	  STAGE_SINKS='$(STAGE_SINKS)' STAGE_ENDS='$(STAGE_ENDS)' STAGE_TABLE=$(STAGE_DIR)/$$parasitics.tsv \
	  $(call time_flat,scripts/stage_reading.tcl,$(STAGE_DIR)/$$parasitics.log) || { tail -5 $(STAGE_DIR)/$$parasitics.log; exit 1; }; \
	done
