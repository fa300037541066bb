# Functional ECO on the released top's routed database

# The rules of release 1.2's ECO of the error capture, kept for the next change. That change
# is now part of the RTL and the bench, so eco/ holds no patch, and its sign-off configuration
# is retired: release 1.2's commit holds both. A next change puts its patches in eco/ (rtl.patch
# for rtl/, bench.patch for tb/) and its configuration in signoff/takahe_lpm_eco.toml, then
# runs make eco eco/checks and hands off with handoff_checkpoint.takahe_lpm=change.

# Patched sources
# The RTL and the bench stay as released. The change is applied to copies, which the ECO's
# synthesis, its sign-off configuration and its simulations read.
ECO := $(BUILD)/eco
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))
ECO_BENCH := $(ECO)/tb/lpm_bench_pkg.sv $(ECO)/tb/takahe_lpm_tb.sv
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)

.PHONY: eco/sources
eco/sources: $(ECO)/sources.f

$(ECO)/sources.inputs: $(RTL) tb/lpm_bench_pkg.sv tb/takahe_lpm_tb.sv tb/sources.f $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO)/sources.f: $(ECO)/sources.inputs
	@echo "patched sources of the ECO"
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)/rtl $(ECO)/tb
	@cp $(RTL) $(ECO)/rtl/
	@cp tb/lpm_bench_pkg.sv tb/takahe_lpm_tb.sv $(ECO)/tb/
	@for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 -d $(ECO) < $$patch || exit 1; fi; \
	done
	@sed 's#^rtl/#$(ECO)/rtl/#' tb/sources.f > $@

# Synthesis of the patched RTL
$(ECO)/synth.inputs: $(ECO)/sources.f constraints/takahe_lpm.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(ECO)/synth.v: $(ECO)/synth.inputs
	@echo "synthesis of the patched takahe_lpm"
	@$(call synthesize,takahe_lpm,$(ECO_RTL),lpm_partition,,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep "FLOW-040" $(@D)/synth.log

# Fan-in cones of the changed registers
ECO_VIEWS := PARTITION_LEF=$(PARTITION_VIEWS)/lpm_partition.lef PARTITION_LIB=$(PARTITION_VIEWS)/lpm_partition_ss.lib
$(ECO)/cones.inputs: $(ECO)/synth.v flow/eco_cones.tcl flow/setup.tcl flow/settings/takahe_lpm.eco.tcl $(PARTITION_VIEW_FILES) FORCE
	$(stamp)
$(ECO)/cones.tcl: $(ECO)/cones.inputs
	@echo "cones of the changed registers"
	@DESIGN=takahe_lpm NETLIST=$(ECO)/synth.v CONES=$@ $(ECO_VIEWS) \
	  $(call layout,flow/eco_cones.tcl) > $(ECO)/cones.log 2>&1 || (tail -20 $(ECO)/cones.log; false)
	@grep "^eco: " $(ECO)/cones.log

# ECO on the released top's routed database
# The released top's final database is the start. The changed database, DEF and GDS stand
# beside it in the level's folder as change.*.
.PHONY: eco eco/checks eco/scan_shift eco/check eco/simulations eco/measure
eco: $(BUILD)/takahe_lpm/change.gds
$(BUILD)/takahe_lpm/change.inputs: $(BUILD)/takahe_lpm/final.odb $(ECO)/cones.tcl flow/eco_change.tcl flow/settings/takahe_lpm.eco.tcl tools/layout_hooks.tcl \
  flow/corners.tcl flow/stage_report.tcl flow/settings/takahe_lpm.tcl flow/settings/takahe_lpm.backend.tcl \
  constraints/takahe_lpm.func.sdc constraints/takahe_lpm.shift.sdc $(PARTITION_VIEW_FILES) FORCE
	$(stamp)
$(BUILD)/takahe_lpm/change.odb: $(BUILD)/takahe_lpm/change.inputs
	@echo "ECO of takahe_lpm"
	@$(level_environment) START=$(BUILD)/takahe_lpm/final.odb CONES=$(ECO)/cones.tcl ECO_DIR=$(@D) \
	  $(call layout,flow/eco_change.tcl) > $(@D)/change.log 2>&1 || (tail -20 $(@D)/change.log; false)
	@grep "^eco: " $(@D)/change.log
	@cat $(@D)/change.summary
$(BUILD)/takahe_lpm/change.def: $(BUILD)/takahe_lpm/change.odb ;
$(BUILD)/takahe_lpm/change.gds: $(BUILD)/takahe_lpm/change.def flow/stream_gds_takahe_lpm.py $(BUILD)/lpm_partition/final.gds $(PARTITION_VIEWS)/lpm_partition.lef
	@echo "GDS of the changed takahe_lpm"
	@$(PYTHON_EXE) flow/stream_gds_takahe_lpm.py --def $< --partition-lef $(PARTITION_VIEWS)/lpm_partition.lef \
	  --partition-gds $(BUILD)/lpm_partition/final.gds --out $@ > $(@D)/change_gds.log 2>&1 || (tail -20 $(@D)/change_gds.log; false)
	@tail -2 $(@D)/change_gds.log

# Changed picture
runs/takahe_lpm_change.png: $(BUILD)/takahe_lpm/change.def $(PARTITION_VIEWS)/lpm_partition.lef flow/image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=takahe_lpm PARTITION_LEF=$(PARTITION_VIEWS)/lpm_partition.lef DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/takahe_lpm/change_image.log 2>&1 || (tail -20 $(BUILD)/takahe_lpm/change_image.log; false)

# Own checks of the changed top
# The partition's netlist and parasitics are those of the release, measured at its final stage.
eco/checks: eco
	@$(MAKE) --no-print-directory -k eco/measure eco/scan_shift eco/simulations eco/check SCAN_STAGE=final
eco/measure: $(BUILD)/measure/final/lpm_partition.v $(BUILD)/measure/final/lpm_partition.spef
	@$(MAKE) --no-print-directory -k measure MEASURE_STAGE=change \
	  PARTITION_NETLIST=$(BUILD)/measure/final/lpm_partition.v PARTITION_SPEF=$(BUILD)/measure/final/lpm_partition.spef
$(BUILD)/takahe_lpm/scan_shift_change/netlist.v: $(BUILD)/takahe_lpm/change.odb tests/scan/netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of the changed takahe_lpm for the scan shift simulation"
	@$(level_environment) DATABASE=$< NETLIST=$@ $(call layout,tests/scan/netlist.tcl) > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)
eco/scan_shift: $(BUILD)/takahe_lpm/scan_shift_change/netlist.v $(BUILD)/lpm_partition/scan_shift/netlist.v $(BUILD)/scan_cells.v
	@echo "scan shift simulation of the changed takahe_lpm"
	@$(simulate) $(BUILD)/scan_cells.v $(GATE_MODEL) $(SCAN_MEMORIES) $< $(BUILD)/lpm_partition/scan_shift/netlist.v $(SCAN_TESTBENCH) tests/scan/takahe_lpm_scan_tb.sv \
	  --top takahe_lpm_scan_tb --seed 1 +chains=$(BUILD)/takahe_lpm/change_scan_chains.txt +partition_chains=$(BUILD)/lpm_partition/scan_chains.txt \
	  > $(BUILD)/takahe_lpm/scan_shift_change/sim.log 2>&1; \
	  status=$$?; grep "^scan shift" $(BUILD)/takahe_lpm/scan_shift_change/sim.log; test $$status -eq 0
eco/simulations: $(ECO)/sources.f
	@$(MAKE) --no-print-directory -k simulations SIM_SOURCES=$(ECO)/sources.f BENCH_FILES="$(ECO_BENCH)" SIMULATION_DIR=$(BUILD)/simulation_change
eco/check: $(BUILD)/takahe_lpm/change.odb
	DATABASE=$< DESIGN=takahe_lpm BUILD_DIR=$(BUILD)/takahe_lpm SDC=constraints/takahe_lpm.func.sdc $(ECO_VIEWS) \
	  $(call layout,scripts/check_floorplan.tcl)

# Frozen exceptions of the ECO's sign-off configuration
.PHONY: eco/except
eco/except: $(BUILD)/takahe_lpm/change.odb
	$(PYTHON_EXE) scripts/eco_except.py --cells $(BUILD)/takahe_lpm/change_cells.txt --registers $(ECO)/cones.tcl --config signoff/takahe_lpm_eco.toml

# Picture of the change: kept cells grey, added red, removed blue
runs/takahe_lpm_change_cells.png: $(BUILD)/takahe_lpm/change.def $(BUILD)/takahe_lpm/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --start $(BUILD)/takahe_lpm/final.def --changed $(BUILD)/takahe_lpm/change.def \
	  --cells $(BUILD)/takahe_lpm/change_cells.txt --out $@
