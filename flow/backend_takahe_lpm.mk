# Top level back-end stages

# The top builds its own trunk before the clock tree stage, so its clock tree stage starts
# from the trunk's checkpoint and runs a script of its own, and its GDS takes in the
# partition's. These rules stand ahead of the pattern rules of the other back-end stages.

.PHONY: takahe_lpm/trunk
takahe_lpm/trunk: $(BUILD)/takahe_lpm/trunk.odb

# Routed partition views
# Every layout step of the top reads the routed partition's LEF and its timing view for each
# corner. The setting is private, so that a partition step started from here keeps its own.
PARTITION_VIEWS := $(BUILD)/lpm_partition/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/lpm_partition.lef $(VIEW_CORNERS:%=$(PARTITION_VIEWS)/lpm_partition_%.lib) $(VIEW_CORNERS:%=$(PARTITION_VIEWS)/lpm_partition_%_clock.txt)
$(BUILD)/takahe_lpm/%: private level_environment = DESIGN=takahe_lpm BUILD_DIR=$(BUILD)/takahe_lpm \
  SDC=constraints/takahe_lpm.func.sdc PARTITION_LEF=$(PARTITION_VIEWS)/lpm_partition.lef \
  PARTITION_LIB=$(PARTITION_VIEWS)/lpm_partition_ss.lib
$(addprefix $(BUILD)/takahe_lpm/,floorplan.inputs place.inputs trunk.inputs cts.inputs route.inputs finish.inputs): $(PARTITION_VIEW_FILES)

# Clock trunk
$(BUILD)/takahe_lpm/trunk.inputs: $(BUILD)/%/trunk.inputs: $(BUILD)/%/place.odb flow/trunk_takahe_lpm.tcl $(BACKEND_COMMON) FORCE
	$(stamp)
$(BUILD)/takahe_lpm/trunk.odb: $(BUILD)/%/trunk.odb: $(BUILD)/%/trunk.inputs
	@echo "clock trunk of $*"
	@$(level_environment) $(call layout,flow/trunk_takahe_lpm.tcl) > $(@D)/trunk.log 2>&1 || (tail -20 $(@D)/trunk.log; false)
	@cat $(@D)/trunk.summary

# Clock tree
$(BUILD)/takahe_lpm/cts.inputs: $(BUILD)/%/cts.inputs: $(BUILD)/%/trunk.odb flow/cts_takahe_lpm.tcl flow/gate_balance.tcl flow/scan_restitch.tcl tools/layout_hooks.tcl $(BACKEND_COMMON) FORCE
	$(stamp)
$(BUILD)/takahe_lpm/cts.odb: $(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	@echo "clock tree of $*"
	@$(level_environment) $(call layout,flow/cts_takahe_lpm.tcl) > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; false)
	@grep "^clock tree: partition registers" $(@D)/cts.log
	@cat $(@D)/cts.summary

# Hold ECO on the routed top
$(BUILD)/takahe_lpm/eco.inputs: $(PARTITION_VIEW_FILES)
$(BUILD)/takahe_lpm/finish.inputs: $(BUILD)/takahe_lpm/eco.odb

# GDS with the partition's
$(BUILD)/takahe_lpm/final.gds: $(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream_gds_takahe_lpm.py $(BUILD)/lpm_partition/final.gds $(PARTITION_VIEWS)/lpm_partition.lef
	@echo "GDS of $*"
	@$(PYTHON_EXE) flow/stream_gds_takahe_lpm.py --def $< --partition-lef $(PARTITION_VIEWS)/lpm_partition.lef \
	  --partition-gds $(BUILD)/lpm_partition/final.gds --out $@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)
	@tail -2 $(@D)/gds.log

# Routed picture
runs/takahe_lpm_routed.png: $(BUILD)/takahe_lpm/final.def $(PARTITION_VIEWS)/lpm_partition.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=takahe_lpm PARTITION_LEF=$(PARTITION_VIEWS)/lpm_partition.lef DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/takahe_lpm/routed_image.log 2>&1 || (tail -20 $(BUILD)/takahe_lpm/routed_image.log; false)
