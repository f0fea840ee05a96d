# Olivine-TTR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules --no-builtin-variables

BUILD := build
THREADS ?= 6
# Walk segments: rtl/ttr_segments.vh gives the count that both levels read (16).
# WALK_SEGMENTS=N synthesizes both levels at N instead, by the RTL's define;
# sign-off reads the RTL at its own count.
WALK_SEGMENTS ?=
RTL_INCLUDE = rtl
RTL_HEADERS = rtl/ttr_segments.vh
RTL_DEFINES = $(if $(WALK_SEGMENTS),TTR_WALK_SEGMENTS=$(WALK_SEGMENTS))

.PHONY: help
help:
	@echo "make tile           tile from RTL to the placed, scan-stitched database"
	@echo "make tile-views     abstract LEF and SS, TT, FF timing models of the placed tile"
	@echo "make tile-check     placed tile against its floorplan and scan targets"
	@echo "make ci-tile        CI part of the tile: flow to scan stitching, checks, equivalence"
	@echo "make tile-sizes     tile cell counts for several WALK_SEGMENTS values"
	@echo "make tile-final     tile through clock tree, routing, fill and GDS"
	@echo "make top            top from RTL to the placed, scan-stitched database"
	@echo "make top-final      top through clock tree, routing, fill and GDS"
	@echo "make top-census     nets that the top's repair on extracted wires changed"
	@echo "make top-paths      worst setup paths of the routed top, stage by stage"
	@echo "make views          hand-off views of both levels in build/views, and their check"
	@echo "make views-check    read-back check of build/views, into build/views/check.txt"
	@echo "make checks         own checks: scan shift, four-state reset, walk segments, SLVT share"
	@echo "make chip-gatesim   every bench run on the routed top and tile netlists"
	@echo "make carried-check  both levels' netlists, layouts and views against release 1.6's build"
	@echo "make xtalk          crosstalk bound, skew under it, glitch screen and census (after sign-off)"
	@echo "make rule-spacing   spacing of the nets under a non-default rule on both routed layouts"
	@echo "make xtalk-stages   stage by stage arrivals and coupling of the pins in STAGE_SINKS and STAGE_ENDS"
	@echo "make tile-eco-rule-spacing ECO=NAME, make top-eco-rule-spacing ECO=NAME"
	@echo "                    rule spacing of an ECO's layout, failing on shapes that the base lacks"
	@echo "make test           the CI checks"
	@echo "make signoff        both levels to GDS, sign-off, own checks and views"
	@echo "WALK_SEGMENTS=$(or $(WALK_SEGMENTS),the RTL's) THREADS=$(THREADS)"

# PDK
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner (SS, TT, FF), LVT first
VT_FAMILIES = LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_FAMILIES),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SS = $(strip $(call corner_libs,SS))
LIBS_TT = $(strip $(call corner_libs,TT))
LIBS_FF = $(strip $(call corner_libs,FF))

# Cells kept out of synthesis and repair
# Registers take LVT DFFHQNx1 alone, which scan replacement swaps for SDFHx1.
# The kit's full and half adders are too slow for the clock, the fractional
# drives crowd the routing, and the clock gates stay ICGx1 as instantiated.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* FAx1* HA* \
  SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* \
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

export PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE_CELLS THREADS

# Content stamps
# A stage runs again when the content of its inputs or its settings change, not
# their dates. The stamp is rewritten only when the hash differs, and make
# reads its date again after the rule, so an unchanged stamp stops the chain.
# $(call content_stamp,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Sign-off: both levels from a clean checkout to GDS, the sign-off command on
# each at the release bars, the own checks, and the hand-off views with their
# read-back check. Every step runs, and the target fails at the end if any of
# them failed.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory tile-final tile-views || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/ttr_tile.toml || status=1; \
	$(MAKE) --no-print-directory top-final || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/ttr_top.toml || status=1; \
	$(MAKE) --no-print-directory -k tile-check top-check checks hier-checks chip-gatesim rule-spacing || status=1; \
	$(MAKE) --no-print-directory xtalk || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# CI: sign-off's function checks of the top (the bench with the tile where it
# stands, its coverage and mutants), the tile's flow to scan stitching with its checks
# and equivalence, the RTL reset and walk segment checks, and early sign-off runs on both levels
# (the top's on its synthesized netlist, which needs the tile's views)
.PHONY: test
test:
	signoff run signoff/ttr_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_function
	$(MAKE) --no-print-directory ci-tile
	signoff run signoff/ttr_tile.toml --early $(BUILD)/ttr_tile/6_scan_stitch.def --out $(BUILD)/signoff/ci_tile_early
	$(MAKE) --no-print-directory tile-views $(BUILD)/ttr_top/1_synth.v
	signoff run signoff/ttr_top.toml --early $(BUILD)/ttr_top/1_synth.v --out $(BUILD)/signoff/ci_top_early
	$(MAKE) --no-print-directory fourstate-rtl reset-random walk-segments


include tools/tools.mk
include tools/checks_tools.mk
include tools/hier_tools.mk
include tools/gatesim_tools.mk
include flow/tile.mk
include flow/top.mk
include flow/checks.mk
include flow/hier.mk
include flow/gatesim.mk
include flow/views.mk
include flow/power.mk
include flow/eco.mk
include flow/xtalk.mk
include flow/rule_spacing.mk
