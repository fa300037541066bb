# Sign-off of every level

SIGNOFF_CORES ?= 4
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

SIGNOFF_CONFIGS := $(LEVELS)

.PHONY: signoff $(addprefix signoff/,$(SIGNOFF_CONFIGS)) own_checks check/lpm_partition check/takahe_lpm

# Every level to GDS, the sign-off command on each configuration, the own checks and the
# hand-off views
# The top's sign-off reads the partition's report, so the partition goes first. One sign-off
# runs at a time: two tops side by side needed more memory than the machine's 47 GB.
signoff:
	@$(MAKE) --no-print-directory -k signoff/takahe_lpm; \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k own_checks handoff || status=1; \
	  for config in $(SIGNOFF_CONFIGS); do tail -1 $(BUILD)/signoff/$$config/verdict.txt 2>/dev/null || echo "$$config: no verdict"; done; \
	  test $$status -eq 0

signoff/lpm_partition: lpm_partition/finish lpm_partition/views
	@mkdir -p $(BUILD)/signoff/lpm_partition
	@echo "sign-off of lpm_partition"
	@signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/lpm_partition.toml > $(BUILD)/signoff/lpm_partition.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff/lpm_partition.log | tee $(BUILD)/signoff/lpm_partition/verdict.txt; test $$status -eq 0

signoff/takahe_lpm: takahe_lpm/finish signoff/lpm_partition
	@mkdir -p $(BUILD)/signoff/takahe_lpm
	@echo "sign-off of takahe_lpm"
	@signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/takahe_lpm.toml > $(BUILD)/signoff/takahe_lpm.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff/takahe_lpm.log | tee $(BUILD)/signoff/takahe_lpm/verdict.txt; test $$status -eq 0

# Own checks on the final layouts
own_checks: takahe_lpm/finish lpm_partition/finish
	@$(MAKE) --no-print-directory -k measure MEASURE_STAGE=final scan_shift SCAN_STAGE=final simulations check check/lpm_partition check/takahe_lpm lpm_partition/hold_classes

# Floorplan and scan targets of the final partition
# Its chains are ordered on the clock tree, so they pass between domains as routed.
check/lpm_partition: $(BUILD)/lpm_partition/final.odb
	DATABASE=$< DESIGN=lpm_partition BUILD_DIR=$(BUILD)/lpm_partition $(call layout,scripts/check_floorplan.tcl)

# Floorplan and scan targets of the final top, on the routed partition's view
# The top's chains are ordered on the clock tree, so they are checked as routed.
check/takahe_lpm: $(BUILD)/takahe_lpm/final.odb
	DATABASE=$< DESIGN=takahe_lpm BUILD_DIR=$(BUILD)/takahe_lpm SDC=constraints/takahe_lpm.func.sdc \
	  PARTITION_LEF=$(BUILD)/lpm_partition/views/lpm_partition.lef \
	  PARTITION_LIB=$(BUILD)/lpm_partition/views/lpm_partition_ss.lib \
	  $(call layout,scripts/check_floorplan.tcl)
