# Takahe-LPM build

include tools/tools.mk

BUILD := build
LEVELS := lpm_partition takahe_lpm
STAGES := synth floorplan scan pdn place
RTL := rtl/lpm_pkg.sv $(sort $(filter-out rtl/lpm_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: all ci early check pictures scan_shift handoff clean FORCE $(LEVELS) $(addprefix early/,$(LEVELS)) $(foreach level,$(LEVELS),$(addprefix $(level)/,$(STAGES) abstract equivalence scan_shift handoff))
.DELETE_ON_ERROR:
# No file is intermediate, so every checkpoint is kept. make would otherwise look through an
# intermediate stamp to its FORCE prerequisite and run the stage behind it again.
.NOTINTERMEDIATE:

all: $(LEVELS)

# Own measurements
include scripts/measure.mk

# Clock tree, routing and finish
include flow/backend.mk
include flow/backend_takahe_lpm.mk

# Sign-off of every level
include flow/signoff.mk

# Hand-off views
include flow/handoff.mk

# Own simulations
include tests/simulations.mk

# Functional ECO on the routed top
include flow/eco.mk

# Levels and stages
lpm_partition takahe_lpm: %: %/place
$(addsuffix /synth,$(LEVELS)): %/synth: $(BUILD)/%/synth.v
$(addsuffix /floorplan,$(LEVELS)): %/floorplan: $(BUILD)/%/floorplan.odb
$(addsuffix /scan,$(LEVELS)): %/scan: $(BUILD)/%/scan.odb
$(addsuffix /pdn,$(LEVELS)): %/pdn: $(BUILD)/%/pdn.odb
$(addsuffix /place,$(LEVELS)): %/place: $(BUILD)/%/place.odb
lpm_partition/abstract: $(BUILD)/lpm_partition/abstract/lpm_partition.lef
lpm_partition/equivalence: $(BUILD)/lpm_partition/equivalence/passed

# Stamp a stage's inputs by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage runs again
# only when a script, a setting or the checkpoint before it has new content. Each make
# hashes into a file of its own, because the CI steps check the same stamps side by side.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$@: inputs changed"; fi
endef

# Environment of every layout step
level_environment = DESIGN=$* BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc \
  PARTITION_LEF=$(BUILD)/lpm_partition/abstract/lpm_partition.lef \
  PARTITION_LIB=$(BUILD)/lpm_partition/abstract/lpm_partition_ss.lib

# Synthesis
# The top takes the partition as a black box. Its placed view times the pipe ports against
# the core clock, which would make synthesis relax every clock of the top.
$(BUILD)/%/synth.inputs: $(RTL) constraints/%.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/lpm_partition/synth.v: $(BUILD)/lpm_partition/synth.inputs
	@echo "synthesis of lpm_partition"
	@$(call synthesize,lpm_partition,$(RTL),,,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep "FLOW-040" $(@D)/synth.log
$(BUILD)/takahe_lpm/synth.v: $(BUILD)/takahe_lpm/synth.inputs
	@echo "synthesis of takahe_lpm"
	@$(call synthesize,takahe_lpm,$(RTL),lpm_partition,,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep "FLOW-040" $(@D)/synth.log

# Partition views at the top
# The top's layout steps take the routed partition's views, named in its back-end rules.

# Floorplan
$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v flow/floorplan_%.tcl flow/setup.tcl flow/settings/%.tcl flow/check_macros.tcl flow/strict_sdc.tcl constraints/%.func.sdc FORCE
	$(stamp)
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	@echo "floorplan of $*"
	@$(level_environment) $(call layout,flow/floorplan_$*.tcl) > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; false)

# Scan flop swap
$(BUILD)/%/scan.inputs: $(BUILD)/%/floorplan.odb flow/scan_swap.tcl flow/setup.tcl FORCE
	$(stamp)
$(BUILD)/%/scan.odb: $(BUILD)/%/scan.inputs
	@echo "scan of $*"
	@$(level_environment) $(call layout,flow/scan_swap.tcl) > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; false)
	@grep "scan swap" $(@D)/scan.log

# Power grid
$(BUILD)/%/pdn.inputs: $(BUILD)/%/scan.odb flow/pdn.tcl flow/setup.tcl flow/settings/%.tcl FORCE
	$(stamp)
$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.inputs
	@echo "pdn of $*"
	@$(level_environment) $(call layout,flow/pdn.tcl) > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; false)

# Placement
$(BUILD)/%/place.inputs: $(BUILD)/%/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/setup.tcl flow/settings/%.tcl flow/strict_sdc.tcl constraints/%.func.sdc FORCE
	$(stamp)
# The top takes the placer's spare buffers out in a script of its own.
$(BUILD)/takahe_lpm/place.inputs: flow/placer_buffers.tcl
$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	@echo "place of $*"
	@$(level_environment) $(call layout,flow/place.tcl) > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	@grep -A1 "^tns max" $(@D)/place.log

# Partition views for the top, one session for each corner
$(BUILD)/lpm_partition/abstract.inputs: $(BUILD)/lpm_partition/place.odb flow/abstract.tcl flow/setup.tcl constraints/lpm_partition.func.sdc FORCE
	$(stamp)
$(BUILD)/lpm_partition/abstract/lpm_partition.lef $(BUILD)/lpm_partition/abstract/lpm_partition_ss.lib &: $(BUILD)/lpm_partition/abstract.inputs
	@mkdir -p $(BUILD)/lpm_partition/abstract
	@echo "views of lpm_partition"
	@$(foreach corner,ss tt ff,DESIGN=lpm_partition BUILD_DIR=$(BUILD)/lpm_partition SDC=constraints/lpm_partition.func.sdc TIMING_VIEW=1 CORNER=$(corner) \
	  $(call layout,flow/abstract.tcl) > $(BUILD)/lpm_partition/abstract/$(corner).log 2>&1 || (tail -20 $(BUILD)/lpm_partition/abstract/$(corner).log; false);)

# Equivalence of the placed partition to its RTL
$(BUILD)/lpm_partition/equivalence/passed: $(BUILD)/lpm_partition/place.odb $(RTL) flow/netlist.tcl tools/equivalence.sh tools/tools.mk
	@$(call equivalence,lpm_partition,$(RTL),$(BUILD)/lpm_partition)
	@touch $@

# Sign-off of constraints and taps before routing
# The top's configuration names the partition's views, so they come first.
SIGNOFF_CORES ?= 4
early: $(addprefix early/,$(LEVELS))
early/lpm_partition: $(BUILD)/lpm_partition/place.def
	signoff run -j $(SIGNOFF_CORES) signoff/lpm_partition.toml --early $<
early/takahe_lpm: $(BUILD)/lpm_partition/abstract/lpm_partition.lef $(BUILD)/takahe_lpm/synth.v
	signoff run -j $(SIGNOFF_CORES) signoff/takahe_lpm.toml -D partition_views=$(BUILD)/lpm_partition/abstract --early $(BUILD)/takahe_lpm/synth.v
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# Floorplan and scan targets
check: $(BUILD)/lpm_partition/place.odb
	DESIGN=lpm_partition BUILD_DIR=$(BUILD)/lpm_partition $(call layout,scripts/check_floorplan.tcl)

# Scan shift simulation
# Cell models are written from the slow corner's Liberty, in which flops and latches become
# nonblocking processes, so that buffers on a clock cause no races in a run without delays.
SCAN_TESTBENCH := tests/scan/scan_flush.sv
SCAN_MEMORIES := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram_256x64.v fakeram7_256x32.v fakeram7_2048x39.v)
scan_shift: lpm_partition/scan_shift takahe_lpm/scan_shift
$(BUILD)/scan_cells.v: tools/tools.mk
	@mkdir -p $(@D)
	@echo "cell models for the scan shift simulation"
	@TMPDIR=/tmp yosys -q -p "$(foreach library,$(CELL_LIBS),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@"
# The netlist comes from the placed database unless SCAN_STAGE names a later one (final).
SCAN_STAGE ?= place
$(BUILD)/%/scan_shift/netlist.v: $(BUILD)/%/$(SCAN_STAGE).odb tests/scan/netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $* for the scan shift simulation"
	@$(level_environment) DATABASE=$< NETLIST=$@ $(call layout,tests/scan/netlist.tcl) > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)
lpm_partition/scan_shift: $(BUILD)/lpm_partition/scan_shift/netlist.v $(BUILD)/scan_cells.v
	@echo "scan shift simulation of lpm_partition"
	@$(simulate) $(BUILD)/scan_cells.v $(GATE_MODEL) $(SCAN_MEMORIES) $< $(SCAN_TESTBENCH) tests/scan/lpm_partition_scan_tb.sv \
	  --top lpm_partition_scan_tb --seed 1 +chains=$(BUILD)/lpm_partition/scan_chains.txt > $(BUILD)/lpm_partition/scan_shift/sim.log 2>&1; \
	  status=$$?; grep "^scan shift" $(BUILD)/lpm_partition/scan_shift/sim.log; test $$status -eq 0
takahe_lpm/scan_shift: $(BUILD)/takahe_lpm/scan_shift/netlist.v $(BUILD)/lpm_partition/scan_shift/netlist.v $(BUILD)/scan_cells.v
	@echo "scan shift simulation of takahe_lpm"
	@$(simulate) $(BUILD)/scan_cells.v $(GATE_MODEL) $(SCAN_MEMORIES) $< $(BUILD)/lpm_partition/scan_shift/netlist.v $(SCAN_TESTBENCH) tests/scan/takahe_lpm_scan_tb.sv \
	  --top takahe_lpm_scan_tb --seed 1 +chains=$(BUILD)/takahe_lpm/scan_chains.txt +partition_chains=$(BUILD)/lpm_partition/scan_chains.txt \
	  > $(BUILD)/takahe_lpm/scan_shift/sim.log 2>&1; \
	  status=$$?; grep "^scan shift" $(BUILD)/takahe_lpm/scan_shift/sim.log; test $$status -eq 0

# Layout pictures
pictures: runs/lpm_partition_placed.png runs/takahe_lpm_placed.png
runs/%_placed.png: $(BUILD)/%/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(level_environment) BUILD_DIR=$(BUILD)/$* IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$*/image.log 2>&1 || (tail -20 $(BUILD)/$*/image.log; false)

# Continuous integration
# Every step runs to its end, and a failed one fails the goal after the summary.
CI := $(BUILD)/ci
CI_JOBS ?= 4
CI_STEPS := model unit $(addprefix bench_,$(LEVELS)) place views equivalence $(addprefix early_,$(LEVELS)) check
.PHONY: $(addprefix ci/,$(CI_STEPS))

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci/,$(CI_STEPS)); status=$$?; \
	  echo "ci: summary"; \
	  for step in $(CI_STEPS); do cat $(CI)/$$step.result 2>/dev/null || echo "$$step not run"; done; \
	  echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	  exit $$status

# Run one step with its own log, and record its result and time
# $(1) step, $(2) command
ci_step = @echo "ci: $(1) started"; \
  start=$$(date +%s); \
  $(2) > $(CI)/$(1).log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ]; then result=pass; else result=FAIL; tail -30 $(CI)/$(1).log; fi; \
  echo "$(1) $$result $$seconds s" > $(CI)/$(1).result; \
  echo "ci: $(1) $$result in $$seconds s"; \
  test $$status -eq 0

# Model tests
ci/model:
	$(call ci_step,model,python3 -m unittest discover -s model)

# Unit testbenches
ci/unit:
	+$(call ci_step,unit,$(MAKE) --no-print-directory unit)

# Sign-off of the design, the bench, its coverage and its mutants at each level
CI_CHECKS := lock,design,bench,coverage,mutants
$(addprefix ci/bench_,$(LEVELS)): ci/bench_%:
	$(call ci_step,bench_$*,signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/signoff-ci/$*)

# Partition through placement, its views and the top's synthesis
ci/place:
	+$(call ci_step,place,$(MAKE) --no-print-directory lpm_partition/place)
ci/views: ci/place
	+$(call ci_step,views,$(MAKE) --no-print-directory lpm_partition/abstract takahe_lpm/synth)

# Equivalence, early sign-off and floorplan check of the placed partition
ci/equivalence: ci/place
	+$(call ci_step,equivalence,$(MAKE) --no-print-directory lpm_partition/equivalence)
ci/early_lpm_partition: ci/place
	+$(call ci_step,early_lpm_partition,$(MAKE) --no-print-directory early/lpm_partition)
ci/early_takahe_lpm: ci/views
	+$(call ci_step,early_takahe_lpm,$(MAKE) --no-print-directory early/takahe_lpm)
ci/check: ci/place
	+$(call ci_step,check,$(MAKE) --no-print-directory check)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
