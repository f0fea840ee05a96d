# Power of each level by group of nets
# power-groups reads the per-instance power of each level's last sign-off run
# (build/signoff/NAME/power/instances.tsv) with its routed database.
# power-estimate prices one saved step of the top or the tile at TT on the
# activity of a sign-off run's workload, so that a layout can be judged at
# placement or global route: make power-estimate LEVEL=top STAGE=7_placed
# WIRES=placement ACTIVITY=build/signoff/ttr_top/activity/activity.tcl

POWER_DIR ?= $(BUILD)/power
LEVEL ?= top
STAGE ?= 7_placed
WIRES ?= placement
ACTIVITY ?= $(BUILD)/signoff/ttr_$(LEVEL)/activity/activity.tcl

.PHONY: power-groups power-estimate

power-groups:
	@mkdir -p $(POWER_DIR)/logs
	@for file in $(TOP_DIR)/10_final.odb $(TILE_DIR)/10_final.odb \
	  $(BUILD)/signoff/ttr_top/power/instances.tsv $(BUILD)/signoff/ttr_tile/power/instances.tsv; do \
	  test -f $$file || { echo "FAIL $@: missing $$file"; exit 1; }; \
	done
	GROUP_LEVEL=top GROUP_DB=$(TOP_DIR)/10_final.odb GROUP_POWER=$(BUILD)/signoff/ttr_top/power/instances.tsv \
	  GROUP_REPORT=$(POWER_DIR)/groups_top.txt $(call layout,scripts/power_groups.tcl,$(POWER_DIR)/logs/groups_top.log)
	GROUP_LEVEL=tile GROUP_DB=$(TILE_DIR)/10_final.odb GROUP_POWER=$(BUILD)/signoff/ttr_tile/power/instances.tsv \
	  GROUP_REPORT=$(POWER_DIR)/groups_tile.txt $(call layout,scripts/power_groups.tcl,$(POWER_DIR)/logs/groups_tile.log)

power-estimate:
	@mkdir -p $(POWER_DIR)/logs
	@test -f $(ACTIVITY) || { echo "FAIL $@: missing $(ACTIVITY)"; exit 1; }
	CORNER=TT ESTIMATE_LEVEL=$(LEVEL) ESTIMATE_STAGE=$(STAGE) ESTIMATE_WIRES=$(WIRES) ESTIMATE_ACTIVITY=$(ACTIVITY) \
	  ESTIMATE_REPORT=$(POWER_DIR)/estimate_$(LEVEL)_$(STAGE).txt \
	  GROUP_LEVEL=$(LEVEL) GROUP_REPORT=$(POWER_DIR)/estimate_$(LEVEL)_$(STAGE)_groups.txt \
	  $(call layout,scripts/power_estimate.tcl,$(POWER_DIR)/logs/estimate_$(LEVEL)_$(STAGE).log)
	@cat $(POWER_DIR)/estimate_$(LEVEL)_$(STAGE).txt
