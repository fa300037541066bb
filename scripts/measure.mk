# Own measurements

# Stage and folder
# A placed level has no clock tree, so its clocks stay ideal and its wires are estimated.
MEASURE_STAGE ?= final
MEASURE := $(BUILD)/measure/$(MEASURE_STAGE)
MEASURE_PARASITICS := $(if $(filter place cts,$(MEASURE_STAGE)),estimate,extract)
MEASURE_CLOCKS := $(if $(filter place,$(MEASURE_STAGE)),ideal,propagated)
MEASURE_MODES := func shift
MEASURE_CORNERS := ss ff

.PHONY: measure flat_timing clock_report crosstalk vt_share port_hold inserted_cells $(addsuffix /inserted_cells,$(LEVELS)) lpm_partition/hold_classes takahe_lpm/placer_buffers takahe_lpm/link_hold_cells link_timing

# Every measurement
# Each target fails on its own misses, so make -k gives the figures of all three.
measure: vt_share clock_report flat_timing crosstalk

# Netlist and parasitics of each level
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
PARTITION_NETLIST ?= $(MEASURE)/lpm_partition.v
PARTITION_SPEF ?= $(MEASURE)/lpm_partition.spef
TOP_NETLIST ?= $(MEASURE)/takahe_lpm.v
TOP_SPEF ?= $(MEASURE)/takahe_lpm.spef
# The top reads the partition's views of the same stage: the placed abstract before routing,
# the routed views after it.
MEASURE_VIEWS := $(BUILD)/lpm_partition/$(if $(filter place cts,$(MEASURE_STAGE)),abstract,views)
MEASURE_VIEW_FILES := $(MEASURE_VIEWS)/lpm_partition.lef $(MEASURE_CORNERS:%=$(MEASURE_VIEWS)/lpm_partition_%.lib)
measure_inputs = PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  PARTITION_LIB=$(MEASURE_VIEWS)/lpm_partition_ss.lib

$(MEASURE)/takahe_lpm.v $(MEASURE)/takahe_lpm.spef: $(MEASURE_VIEWS)/lpm_partition.lef
$(MEASURE)/%.v $(MEASURE)/%.spef: $(BUILD)/%/$(MEASURE_STAGE).odb scripts/level_parasitics.tcl
	@mkdir -p $(MEASURE)
	@echo "netlist and parasitics of $* at $(MEASURE_STAGE)"
	@$(level_environment) PARTITION_LEF=$(MEASURE_VIEWS)/lpm_partition.lef PARTITION_LIB=$(MEASURE_VIEWS)/lpm_partition_ss.lib \
	  DATABASE=$< PARASITICS=$(MEASURE_PARASITICS) NETLIST=$(MEASURE)/$*.v SPEF=$(MEASURE)/$*.spef \
	  $(call layout,scripts/level_parasitics.tcl) > $(MEASURE)/$*.parasitics.log 2>&1 || (tail -20 $(MEASURE)/$*.parasitics.log; false)

# Parasitics with their couplings by pairs of nets
# They are written beside the grounded SPEF, which the other measurements keep. COUPLED_BUILD
# names the build whose databases are extracted, so an earlier release's layouts can be read in
# place while the files go to this build.
COUPLED_BUILD ?= $(BUILD)
PARTITION_COUPLED_SPEF ?= $(MEASURE)/lpm_partition.coupled.spef
TOP_COUPLED_SPEF ?= $(MEASURE)/takahe_lpm.coupled.spef
$(MEASURE)/takahe_lpm.coupled.spef: $(MEASURE_VIEWS)/lpm_partition.lef
$(MEASURE)/%.coupled.spef: $(COUPLED_BUILD)/%/$(MEASURE_STAGE).odb scripts/level_parasitics.tcl
	@mkdir -p $(MEASURE)
	@echo "coupled parasitics of $* at $(MEASURE_STAGE)"
	@$(level_environment) PARTITION_LEF=$(MEASURE_VIEWS)/lpm_partition.lef PARTITION_LIB=$(MEASURE_VIEWS)/lpm_partition_ss.lib \
	  DATABASE=$< PARASITICS=coupled SPEF=$@ \
	  $(call layout,scripts/level_parasitics.tcl) > $(MEASURE)/$*.coupled.log 2>&1 || (tail -20 $(MEASURE)/$*.coupled.log; false)

# One measuring session
# $(1) script, $(2) run name, $(3) settings; a failed run fails the target after every run.
define measure_run
echo "$(2)"; \
$(measure_inputs) $(3) REPORT_DIR=$(MEASURE)/$(2) $(call layout,$(1)) > $(MEASURE)/$(2).log 2>&1 || status=1; \
grep -E "^(PASS|FAIL|INFO) " $(MEASURE)/$(2).log; tail -1 $(MEASURE)/$(2).log;
endef

# Share of SLVT cells at each level
vt_share: $(PARTITION_NETLIST) $(TOP_NETLIST)
	@status=0; $(call measure_run,scripts/vt_share.tcl,vt_share,CORNER=ss) exit $$status

# Clock insertion, skew and slew at each level and flat
# Flat timing in shift mode needs no constraints of its own, because the top's shift mode has
# no exception at the partition pins. The top reads the partition's mean insertion from the
# partition's session of the same mode and corner, which runs first.
flat_sdc.func := constraints/flat_takahe_lpm.func.sdc
flat_sdc.shift := constraints/takahe_lpm.shift.sdc
clock_sdc = $(if $(filter flat,$(1)),$(flat_sdc.$(2)),constraints/$(1).$(2).sdc)
partition_insertion = $(MEASURE)/clock_report.lpm_partition.$(1).$(2)/partition_insertion.rpt

clock_report: $(PARTITION_NETLIST) $(PARTITION_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(MEASURE_VIEW_FILES)
	@status=0; \
	$(foreach level,lpm_partition takahe_lpm flat,$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_run,scripts/clock_report.tcl,clock_report.$(level).$(mode).$(corner),LEVEL=$(level) MODE=$(mode) CORNER=$(corner) SDC=$(call clock_sdc,$(level),$(mode)) \
	    PARTITION_INSERTION=$(call partition_insertion,$(mode),$(corner)))))) \
	exit $$status

# Flat timing, one session for each mode and corner
flat_timing: $(PARTITION_NETLIST) $(PARTITION_SPEF) $(TOP_NETLIST) $(TOP_SPEF)
	@status=0; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_run,scripts/flat_timing.tcl,flat_timing.$(mode).$(corner),MODE=$(mode) CORNER=$(corner) CLOCKS=$(MEASURE_CLOCKS) FLAT_SDC=$(flat_sdc.$(mode)) TOP_SDC=constraints/takahe_lpm.$(mode).sdc))) \
	exit $$status

# Setup at SS and hold at FF with crosstalk counted, at each level and flat
# CROSSTALK_SDC puts one constraint file in place of every session's own, for a trial.
CROSSTALK_LEVELS ?= lpm_partition takahe_lpm flat
crosstalk: $(PARTITION_NETLIST) $(TOP_NETLIST) $(PARTITION_COUPLED_SPEF) $(TOP_COUPLED_SPEF) $(MEASURE_VIEW_FILES)
	@status=0; \
	$(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_run,scripts/crosstalk.tcl,crosstalk.$(level).$(mode).$(corner),LEVEL=$(level) MODE=$(mode) CORNER=$(corner) SDC=$(or $(CROSSTALK_SDC),$(call clock_sdc,$(level),$(mode))) \
	    PARTITION_COUPLED_SPEF=$(PARTITION_COUPLED_SPEF) TOP_COUPLED_SPEF=$(TOP_COUPLED_SPEF))))) \
	exit $$status

# Hold at the top's inputs by interface, for each mode and corner
port_hold: $(TOP_NETLIST) $(TOP_SPEF) $(MEASURE_VIEW_FILES)
	@status=0; \
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_run,scripts/port_hold.tcl,port_hold.$(mode).$(corner),LEVEL=takahe_lpm MODE=$(mode) CORNER=$(corner) SDC=constraints/takahe_lpm.$(mode).sdc))) \
	exit $$status

# Cells inserted by layout, by class
# The final checkpoint's report carries no stage in its name, and the others carry theirs.
inserted_report = $(BUILD)/measure/$(1)$(if $(filter-out final,$(MEASURE_STAGE)),_$(MEASURE_STAGE))_inserted_cells
inserted_cells: $(addsuffix /inserted_cells,$(LEVELS))
$(addsuffix /inserted_cells,$(LEVELS)): %/inserted_cells: $(BUILD)/%/$(MEASURE_STAGE).odb $(BUILD)/%/synth.v scripts/inserted_cells.tcl
	@mkdir -p $(BUILD)/measure
	@echo "inserted cells of $* at $(MEASURE_STAGE)"
	@DESIGN=$* STAGE=$(MEASURE_STAGE) DATABASE=$< NETLIST=$(BUILD)/$*/synth.v REPORT=$(call inserted_report,$*).rpt \
	  $(call layout,scripts/inserted_cells.tcl) > $(call inserted_report,$*).log 2>&1 || (tail -20 $(call inserted_report,$*).log; false)
	@tail -1 $(call inserted_report,$*).rpt

# Hold cells of the partition by class
# HOLD_BUILD names the build whose databases are read, so an earlier release's build can be
# read in place while the report goes to this build.
HOLD_BUILD ?= $(BUILD)

# The goal comes from the class reading of release 1.5's trial, whose sharper edges (70% of
# each slew limit in hand) make short paths faster. At release 1.4's core the trial's ECO
# left 781 cells: 251 at the top link inputs, 184 at the outputs, 144 on scan hops, 103 at
# the memories, 61 at the half-clock inputs and 38 more. With the same ECO on the larger
# core, another 20 cover the spread between layouts: 801, rounded to 800 (Hold cells of the
# partition by class, section Release 1.5).
HOLD_CELL_GOAL ?= 800
hold_report = $(BUILD)/measure/lpm_partition$(if $(filter-out final,$(MEASURE_STAGE)),_$(MEASURE_STAGE))_hold_classes
lpm_partition/hold_classes: $(HOLD_BUILD)/lpm_partition/$(MEASURE_STAGE).odb $(HOLD_BUILD)/lpm_partition/cts.odb scripts/hold_classes.tcl
	@mkdir -p $(BUILD)/measure
	@echo "hold cells of lpm_partition at $(MEASURE_STAGE) by class"
	@DESIGN=lpm_partition SDC=constraints/lpm_partition.func.sdc LIST_ONLY=1 DATABASE=$(HOLD_BUILD)/lpm_partition/cts.odb \
	  REPORT=$(hold_report).cts_cells.txt $(call layout,scripts/hold_classes.tcl) > $(hold_report).cts_cells.log 2>&1 \
	  || (tail -20 $(hold_report).cts_cells.log; false)
	@DESIGN=lpm_partition SDC=constraints/lpm_partition.func.sdc DATABASE=$< CTS_CELLS=$(hold_report).cts_cells.txt HOLD_CELL_GOAL=$(HOLD_CELL_GOAL) \
	  REPORT=$(hold_report).rpt $(call layout,scripts/hold_classes.tcl) > $(hold_report).log 2>&1 || (tail -20 $(hold_report).log; false)
	@tail -1 $(hold_report).log

# Global placement buffers of the top by net
# The placed top is timed with the routed partition views, on the placement estimate at SS.
takahe_lpm/placer_buffers: $(HOLD_BUILD)/takahe_lpm/place.odb $(HOLD_BUILD)/lpm_partition/views/lpm_partition.lef scripts/placer_buffers.tcl
	@mkdir -p $(BUILD)/measure
	@echo "global placement buffers of takahe_lpm by net"
	@DESIGN=takahe_lpm SDC=constraints/takahe_lpm.func.sdc CORNERS=ss DATABASE=$< \
	  PARTITION_LEF=$(HOLD_BUILD)/lpm_partition/views/lpm_partition.lef PARTITION_LIB=$(HOLD_BUILD)/lpm_partition/views/lpm_partition_ss.lib \
	  REPORT=$(BUILD)/measure/takahe_lpm_placer_buffers.rpt $(call layout,scripts/placer_buffers.tcl) \
	  > $(BUILD)/measure/takahe_lpm_placer_buffers.log 2>&1 || (tail -20 $(BUILD)/measure/takahe_lpm_placer_buffers.log; false)
	@tail -1 $(BUILD)/measure/takahe_lpm_placer_buffers.log

# Hold cells of the top by link group
# The goal comes from release 1.4's routed top timed at the fast corner alone, with the
# ECO's margins of 5 ps and 16 ps at the pipe inputs (run record Hold correlation). Each of
# the 392 pipe inputs misses by 19 to 42 ps in shift mode, which one delay cell covers up to
# about 40 ps, so the 55 below -24 ps take two: 447 cells. About 200 ends behind the top's
# other inputs miss their 11 ps by under 20 ps, and 14 others miss 5 ps, one cell each: 661.
# Another 10% covers the spread between layouts: 727, rounded to 730.
TOP_HOLD_CELL_GOAL ?= 730
takahe_lpm/link_hold_cells: $(HOLD_BUILD)/takahe_lpm/$(MEASURE_STAGE).odb scripts/link_hold_cells.tcl
	@mkdir -p $(BUILD)/measure
	@echo "hold cells of takahe_lpm by link group"
	@DESIGN=takahe_lpm DATABASE=$< REPORT=$(BUILD)/measure/takahe_lpm_link_hold_cells.rpt HOLD_CELL_GOAL=$(TOP_HOLD_CELL_GOAL) \
	  $(call layout,scripts/link_hold_cells.tcl) > $(BUILD)/measure/takahe_lpm_link_hold_cells.log 2>&1 \
	  || (cat $(BUILD)/measure/takahe_lpm_link_hold_cells.rpt; tail -3 $(BUILD)/measure/takahe_lpm_link_hold_cells.log; false)
	@cat $(BUILD)/measure/takahe_lpm_link_hold_cells.rpt
	@tail -1 $(BUILD)/measure/takahe_lpm_link_hold_cells.log

# Setup and hold of the links by group, at the top through the partition views and flat
link_timing: $(PARTITION_NETLIST) $(PARTITION_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(MEASURE_VIEW_FILES)
	@status=0; \
	$(foreach level,takahe_lpm flat,$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
	  $(call measure_run,scripts/link_timing.tcl,link_timing.$(level).$(mode).$(corner),LEVEL=$(level) MODE=$(mode) CORNER=$(corner) SDC=$(call clock_sdc,$(level),$(mode)))))) \
	exit $$status
