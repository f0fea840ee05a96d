# Spacing of the nets under a non-default rule, on the routed layouts of both levels

RULE_SPACING_DIR ?= $(CHECKS_DIR)/rule_spacing
RULE_SPACING_TILE_DEF ?= $(TILE_DIR)/10_final.def
RULE_SPACING_TOP_DEF ?= $(TOP_DIR)/10_final.def
RULE_SPACING_TILE_LEF ?= $(TILE_LEF)
RULE_SPACING_CELL_LEFS = $(CELL_LEFS)
RULE_SPACING_TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(RULE_SPACING_TILE_LEF)

.PHONY: rule-spacing rule-spacing-tile rule-spacing-top rule-spacing-selftest

# $(call rule_spacing,LEVEL,DEF,LEFS,REPORT)
define rule_spacing
	$(PYTHON_EXE) scripts/check_rule_spacing.py --level $(1) --def $(2) --tech-lef $(TECH_LEF) --lef $(3) \
	  --report $(4).txt --exempt $(4)_tapered.txt
endef

# Both levels and the selftest run even after one has failed, and
# scripts/rule_spacing_summary.py judges both reports: a spacing item that
# signoff/pending lists (key rule-spacing:LEVEL:RULE) is open.
rule-spacing:
	@mkdir -p $(RULE_SPACING_DIR)
	@status=0; \
	$(MAKE) --no-print-directory rule-spacing-tile || true; \
	$(MAKE) --no-print-directory rule-spacing-top || true; \
	$(MAKE) --no-print-directory rule-spacing-selftest > $(RULE_SPACING_DIR)/selftest.txt 2>&1 || status=1; \
	grep -A1 -E "^(PASS|FAIL) rule-spacing-selftest" $(RULE_SPACING_DIR)/selftest.txt; \
	$(PYTHON_EXE) scripts/rule_spacing_summary.py signoff/pending $(RULE_SPACING_DIR)/ttr_tile.txt \
	  $(RULE_SPACING_DIR)/ttr_top.txt | tee $(RULE_SPACING_DIR)/summary.txt || status=1; \
	exit $$status

rule-spacing-tile:
	@mkdir -p $(RULE_SPACING_DIR)
	$(call rule_spacing,ttr_tile,$(RULE_SPACING_TILE_DEF),$(RULE_SPACING_CELL_LEFS),$(RULE_SPACING_DIR)/ttr_tile)

rule-spacing-top:
	@mkdir -p $(RULE_SPACING_DIR)
	$(call rule_spacing,ttr_top,$(RULE_SPACING_TOP_DEF),$(RULE_SPACING_TOP_LEFS),$(RULE_SPACING_DIR)/ttr_top)

# $(call rule_spacing_base_selftest,REPORT,OUT)
# The comparison with a base must pass REPORT on itself and fail it on a copy
# of REPORT with one violating shape left out.
define rule_spacing_base_selftest
	{ $(PYTHON_EXE) scripts/rule_spacing_base.py $(1) $(1) > $(2)_same.log \
	  || { echo "FAIL rule-spacing-selftest: the comparison with a base failed a report on itself"; false; }; } && \
	$(PYTHON_EXE) scripts/rule_spacing_selftest.py drop $(1) $(2).txt && \
	if $(PYTHON_EXE) scripts/rule_spacing_base.py $(2).txt $(1) > $(2).log; then \
	  echo "FAIL rule-spacing-selftest: the comparison with a base passed a shape that the base lacks"; false; \
	else \
	  echo "PASS rule-spacing-selftest: the comparison with a base failed on the shape left out of it:"; \
	  grep -h -A1 "^FAIL rule-spacing-base" $(2).log | sed 's/^/  /'; \
	fi
endef

# The check seen to fail on bad copies of the tile's DEF: one rule net's wire
# moved one pitch towards plain signal wires, which must fail that rule's
# spacing item and leave every other item as the good DEF has it, a line that
# the check cannot read, and a missing file. The last two must fail on inputs.
# The good DEF's own verdicts are the reference, whichever they are. The moved
# wire's report then serves the comparison with a base.
RULE_SPACING_SELFTEST_DIR = $(RULE_SPACING_DIR)/selftest
rule-spacing-selftest:
	@mkdir -p $(RULE_SPACING_SELFTEST_DIR)
	@rm -f $(RULE_SPACING_SELFTEST_DIR)/*
	$(PYTHON_EXE) scripts/rule_spacing_selftest.py move $(RULE_SPACING_TILE_DEF) $(TECH_LEF) \
	  $(RULE_SPACING_SELFTEST_DIR)/moved.def $(RULE_SPACING_SELFTEST_DIR)/moved.expect $(RULE_SPACING_CELL_LEFS)
	$(PYTHON_EXE) scripts/rule_spacing_selftest.py garble $(RULE_SPACING_TILE_DEF) $(RULE_SPACING_SELFTEST_DIR)/garbled.def
	@status=0; \
	$(call rule_spacing,ttr_tile,$(RULE_SPACING_TILE_DEF),$(RULE_SPACING_CELL_LEFS),$(RULE_SPACING_SELFTEST_DIR)/good) \
	  > $(RULE_SPACING_SELFTEST_DIR)/good.log 2>&1 || true; \
	if $(call rule_spacing,ttr_tile,$(RULE_SPACING_SELFTEST_DIR)/moved.def,$(RULE_SPACING_CELL_LEFS),$(RULE_SPACING_SELFTEST_DIR)/moved) \
	    > $(RULE_SPACING_SELFTEST_DIR)/moved.log 2>&1; then \
	  echo "FAIL rule-spacing-selftest: the check passed the moved wire"; status=1; \
	else \
	  $(PYTHON_EXE) scripts/rule_spacing_selftest.py judge $(RULE_SPACING_SELFTEST_DIR)/good.txt \
	    $(RULE_SPACING_SELFTEST_DIR)/moved.txt $(RULE_SPACING_SELFTEST_DIR)/moved.expect || status=1; \
	  $(call rule_spacing_base_selftest,$(RULE_SPACING_SELFTEST_DIR)/moved.txt,$(RULE_SPACING_SELFTEST_DIR)/dropped) || status=1; \
	fi; \
	for bad in garbled missing; do \
	  if $(call rule_spacing,ttr_tile,$(RULE_SPACING_SELFTEST_DIR)/$$bad.def,$(RULE_SPACING_CELL_LEFS),$(RULE_SPACING_SELFTEST_DIR)/$$bad) \
	      > $(RULE_SPACING_SELFTEST_DIR)/$$bad.log 2>&1; then \
	    echo "FAIL rule-spacing-selftest: the check passed the $$bad DEF"; status=1; \
	  elif grep -q "^FAIL ttr_tile inputs" $(RULE_SPACING_SELFTEST_DIR)/$$bad.txt; then \
	    echo "PASS rule-spacing-selftest: the check failed the $$bad DEF:"; \
	    grep -h "^FAIL ttr_tile inputs" $(RULE_SPACING_SELFTEST_DIR)/$$bad.txt | sed 's/^/  /'; \
	  else \
	    echo "FAIL rule-spacing-selftest: the $$bad DEF failed, but not on inputs"; status=1; \
	  fi; \
	done; \
	exit $$status
