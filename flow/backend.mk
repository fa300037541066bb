# Back-end stages

BACKEND_STAGES := cts route eco finish
PYTHON_EXE ?= python3
BACKEND_COMMON := flow/corners.tcl flow/stage_report.tcl flow/settings/%.tcl flow/settings/%.backend.tcl constraints/%.func.sdc constraints/%.shift.sdc

.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)/,$(BACKEND_STAGES))) lpm_partition/views

# Levels and stages
$(addsuffix /cts,$(LEVELS)): %/cts: $(BUILD)/%/cts.odb
$(addsuffix /route,$(LEVELS)): %/route: $(BUILD)/%/route.odb
$(addsuffix /eco,$(LEVELS)): %/eco: $(BUILD)/%/eco.odb
$(addsuffix /finish,$(LEVELS)): %/finish: $(BUILD)/%/final.gds
lpm_partition/views: $(BUILD)/lpm_partition/views/lpm_partition.lef

# Clock tree
$(BUILD)/%/cts.inputs: $(BUILD)/%/place.odb flow/cts.tcl flow/scan_restitch.tcl $(BACKEND_COMMON) FORCE
	$(stamp)
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	@echo "clock tree of $*"
	@$(level_environment) $(call layout,flow/cts.tcl) > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; false)
	@cat $(@D)/cts.summary

# Routing
$(BUILD)/%/route.inputs: $(BUILD)/%/cts.odb flow/route.tcl $(BACKEND_COMMON) FORCE
	$(stamp)
$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	@echo "routing of $*"
	@$(level_environment) $(call layout,flow/route.tcl) > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; false)
	@cat $(@D)/global_route.summary $(@D)/route.summary

# Hold ECO on the routed database
# Hold is repaired again on the extracted wires, and finish starts from here.
$(BUILD)/%/eco.inputs: $(BUILD)/%/route.odb flow/eco.tcl flow/backend.mk tools/layout_hooks.tcl $(BACKEND_COMMON) FORCE
	$(stamp)
#
# Each level repairs hold in a second session with the fast corner alone. With both corners
# in one session, the ports' budgets, which count from the registers' mean clock arrival, read
# that arrival with the two corners mixed, and the repair put delay on link outputs that
# sign-off, one corner at a time, finds in no need. A last session with both corners puts
# buffers on the outputs that the hold repair left on delay cells.
ECO_HOLD_CORNERS_lpm_partition := ff
ECO_HOLD_CORNERS_takahe_lpm := ff
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs
	@echo "hold ECO of $*"
	@$(level_environment) $(if $(ECO_HOLD_CORNERS_$*),ECO_STEPS=setup ECO_OUTPUT=eco_setup) $(call layout,flow/eco.tcl) > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; false)
	$(if $(ECO_HOLD_CORNERS_$*),@$(level_environment) ECO_STEPS=hold ECO_INPUT=eco_setup ECO_OUTPUT=eco_hold CORNERS="$(ECO_HOLD_CORNERS_$*)" $(call layout,flow/eco.tcl) > $(@D)/eco_hold.log 2>&1 || (tail -20 $(@D)/eco_hold.log; false))
	@$(level_environment) ECO_STEPS=outputs ECO_INPUT=$(if $(ECO_HOLD_CORNERS_$*),eco_hold,eco) $(call layout,flow/eco.tcl) > $(@D)/eco_outputs.log 2>&1 || (tail -20 $(@D)/eco_outputs.log; false)
	@grep -h "^eco: " $(@D)/eco.log $(if $(ECO_HOLD_CORNERS_$*),$(@D)/eco_hold.log) $(@D)/eco_outputs.log
	@cat $(if $(ECO_HOLD_CORNERS_$*),$(@D)/eco_setup.summary $(@D)/eco_hold.summary) $(@D)/eco.summary

# Fill, final checks and layout files
# The database and DEF are written by the layout step, and the GDS is merged from the DEF and
# the cells' own GDS by KLayout. The DEF follows the database in a rule of its own, because
# make 4.4 remakes a grouped pattern target whose two files are both asked for in one run,
# even when both are up to date.
$(BUILD)/%/finish.inputs: $(BUILD)/%/eco.odb flow/finish.tcl flow/stream_gds.py $(BACKEND_COMMON) FORCE
	$(stamp)
$(BUILD)/%/final.odb: $(BUILD)/%/finish.inputs
	@echo "finish of $*"
	@$(level_environment) $(call layout,flow/finish.tcl) > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; false)
	@cat $(@D)/final.summary
$(LEVELS:%=$(BUILD)/%/final.def): $(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream_gds.py
	@echo "GDS of $*"
	@$(PYTHON_EXE) flow/stream_gds.py --def $< --out $@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)
	@tail -1 $(@D)/gds.log

# Routed partition views, one session for each corner
# Each corner's timing view is written alone, because with several corners loaded the fast
# view takes the slow clock-to-output.
VIEW_CORNERS := ss tt ff
$(BUILD)/lpm_partition/views.inputs: $(BUILD)/lpm_partition/final.odb flow/abstract.tcl flow/setup.tcl constraints/lpm_partition.func.sdc FORCE
	$(stamp)
$(BUILD)/lpm_partition/views/lpm_partition.lef $(VIEW_CORNERS:%=$(BUILD)/lpm_partition/views/lpm_partition_%.lib) $(VIEW_CORNERS:%=$(BUILD)/lpm_partition/views/lpm_partition_%_clock.txt) &: $(BUILD)/lpm_partition/views.inputs
	@mkdir -p $(BUILD)/lpm_partition/views
	@echo "routed views of lpm_partition"
	@$(foreach corner,$(VIEW_CORNERS),DESIGN=lpm_partition BUILD_DIR=$(BUILD)/lpm_partition SDC=constraints/lpm_partition.func.sdc \
	  TIMING_VIEW=1 CORNER=$(corner) CHECKPOINT=final VIEW_DIR=$(BUILD)/lpm_partition/views \
	  $(call layout,flow/abstract.tcl) > $(BUILD)/lpm_partition/views/$(corner).log 2>&1 || { tail -20 $(BUILD)/lpm_partition/views/$(corner).log; exit 1; };)

# Routed picture
runs/%_routed.png: $(BUILD)/%/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(level_environment) DEF=$< IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/$*/routed_image.log 2>&1 || (tail -20 $(BUILD)/$*/routed_image.log; false)
