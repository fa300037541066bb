# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
SDC_HELPER := /opt/signoff/sdc.tcl

handoff: $(addsuffix /handoff,$(LEVELS))
$(addsuffix /handoff,$(LEVELS)): %/handoff: $(HANDOFF)/%/readback.rpt

# Files of a level
handoff_timing_files = $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _physical.v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))
handoff_sdc_files = $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc)
handoff_files = $(call handoff_timing_files,$(1)) $(call handoff_sdc_files,$(1)) $(HANDOFF)/$(1)/$(1).gds

# Environment of a hand-off session
# Stamps, logs and the read-back's parts stay in the level's build folder, apart from the
# views. The top's views are written with the routed partition views that its layout was
# made with, and read back with the partition's hand-off views.
# Each level is handed off from its final database. A functional ECO on the routed top
# (flow/eco.mk) hands the top off from its change database instead: make handoff
# handoff_checkpoint.takahe_lpm=change.
handoff_checkpoint.lpm_partition := final
handoff_checkpoint.takahe_lpm := final
handoff_work = $(BUILD)/$(1)/handoff
handoff_environment = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) CHECKPOINT=$(handoff_checkpoint.$(1)) \
  PARTITION_LEF=$(PARTITION_VIEWS)/lpm_partition.lef PARTITION_LIB=$(PARTITION_VIEWS)/lpm_partition_ss.lib
readback_environment = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) CHECKPOINT=$(handoff_checkpoint.$(1)) READBACK_DIR=$(call handoff_work,$(1))/readback SDC_HELPER=$(SDC_HELPER) \
  PARTITION_LEF=$(HANDOFF)/lpm_partition/lpm_partition.lef PARTITION_LIB=$(HANDOFF)/lpm_partition/lpm_partition_ss.lib

# Run one hand-off session with its own log, and show the log's end if it fails
# $(1) command, $(2) log
handoff_session = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Rules of one level
# $(1) level, $(2) partition views that the level reads, $(3) partition GDS that its GDS holds
define handoff_level

# Timing views, abstract, netlists and parasitics, one session for each corner
# Each corner's timing view is written alone, because with several corners loaded the fast
# view takes the slow clock-to-output.
$(call handoff_work,$(1))/views.inputs: $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).odb flow/handoff_views.tcl flow/setup.tcl constraints/$(1).func.sdc $(2) FORCE
	$$(stamp)
$(call handoff_timing_files,$(1)) &: $(call handoff_work,$(1))/views.inputs
	@mkdir -p $(HANDOFF)/$(1)
	@echo "hand-off views of $(1)"
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(call handoff_environment,$(1)) SDC=constraints/$(1).func.sdc \
	  TIMING_VIEW=1 CORNER=$(corner) $(call layout,flow/handoff_views.tcl),$(call handoff_work,$(1))/views_$(corner).log);)

# Constraints of each mode, read at all three corners
$(call handoff_work,$(1))/sdc.inputs: $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).odb flow/handoff_sdc.tcl flow/corners.tcl $(HANDOFF_MODES:%=constraints/$(1).%.sdc) $(SDC_HELPER) $(2) FORCE
	$$(stamp)
$(call handoff_sdc_files,$(1)) &: $(call handoff_work,$(1))/sdc.inputs
	@mkdir -p $(HANDOFF)/$(1)
	@echo "hand-off constraints of $(1)"
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(call handoff_environment,$(1)) CORNERS="$(HANDOFF_CORNERS)" \
	  MODE=$(mode) $(call layout,flow/handoff_sdc.tcl),$(call handoff_work,$(1))/sdc_$(mode).log);)

# GDS
$(call handoff_work,$(1))/gds.inputs: $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).gds flow/handoff_gds.py $(3) FORCE
	$$(stamp)
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_work,$(1))/gds.inputs
	@mkdir -p $(HANDOFF)/$(1)
	@echo "hand-off GDS of $(1)"
	@$(call handoff_session,$(PYTHON_EXE) flow/handoff_gds.py --level $(1) --gds $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).gds \
	  $(if $(3),--partition-gds $(3)) --out $(HANDOFF)/$(1)/$(1).gds,$(call handoff_work,$(1))/gds.log)

# Read-back of every view in fresh sessions
# The top's timing view is also held to the routed top at its ports, at each corner.
$(call handoff_work,$(1))/readback.inputs: $(call handoff_files,$(1)) $(if $(2),$(call handoff_files,lpm_partition) flow/handoff_compare.tcl) \
  $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).odb $(BUILD)/$(1)/$(handoff_checkpoint.$(1)).def flow/handoff_readback.tcl flow/handoff_gds.py flow/setup.tcl $(SDC_HELPER) FORCE
	$$(stamp)
$(HANDOFF)/$(1)/readback.rpt: $(call handoff_work,$(1))/readback.inputs
	@rm -rf $(call handoff_work,$(1))/readback $(HANDOFF)/$(1)/readback.rpt
	@mkdir -p $(call handoff_work,$(1))/readback
	@echo "read-back of $(1)"
	@$(call handoff_session,$(PYTHON_EXE) flow/handoff_gds.py --level $(1) --gds $(HANDOFF)/$(1)/$(1).gds \
	  $(if $(3),--partition-gds $(HANDOFF)/lpm_partition/lpm_partition.gds) --report $(call handoff_work,$(1))/readback/gds.txt,$(call handoff_work,$(1))/readback_gds.log)
	@$(call handoff_session,$(call readback_environment,$(1)) SESSION=layout $(if $(2),,ROUTED_VIEWS=$(PARTITION_VIEWS)) \
	  $(call layout,flow/handoff_readback.tcl),$(call handoff_work,$(1))/readback_layout.log)
	@$(call handoff_session,$(call readback_environment,$(1)) SESSION=netlist CORNER=ss \
	  $(call layout,flow/handoff_readback.tcl),$(call handoff_work,$(1))/readback_netlist.log)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(call readback_environment,$(1)) \
	  SESSION=timing MODE=$(mode) CORNER=$(corner) $(call layout,flow/handoff_readback.tcl),$(call handoff_work,$(1))/readback_$(mode)_$(corner).log);))
	@$(if $(2),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,routed model,$(call handoff_session,$(call readback_environment,$(1)) \
	  SDC=constraints/$(1).func.sdc TIMING_VIEW=1 CORNER=$(corner) SIDE=$(side) $(call layout,flow/handoff_compare.tcl),$(call handoff_work,$(1))/compare_$(side)_$(corner).log);)))
	@{ echo "Read-back of the $(1) hand-off views"; \
	  cat $(call handoff_work,$(1))/readback/gds.txt $(call handoff_work,$(1))/readback/layout.txt $(call handoff_work,$(1))/readback/netlist.txt \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,$(1))/readback/timing_$(mode)_$(corner).txt)); \
	  $(if $(2),echo "== Timing view against the routed top (ps)"; cat $(HANDOFF_CORNERS:%=$(call handoff_work,$(1))/readback/compare_%.txt);) \
	} > $(HANDOFF)/$(1)/readback.rpt
	@grep -c "^== " $(HANDOFF)/$(1)/readback.rpt | sed "s/^/$(1): read-back sections /"

endef

$(eval $(call handoff_level,lpm_partition,,))
$(eval $(call handoff_level,takahe_lpm,$(PARTITION_VIEW_FILES),$(BUILD)/lpm_partition/final.gds))
