# Tool commands

# Tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Threads for each tool run
THREADS ?= 4

# Slow corner views for synthesis
# The first library sets the time unit, so the memories, whose views are in ns, come last.
LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIBRARY_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(VT_GROUPS))))
MEMORY_LIBS := $(addprefix $(LIBRARY_DIR)/,fakeram_256x64.lib fakeram7_256x32.lib fakeram7_2048x39.lib)

# Cells left out of synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and the smallest sizes crowd M1 pin access.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Synthesis of one level
# $(1) level, $(2) RTL files, $(3) black boxes, $(4) extra Liberty, $(5) output folder
synthesize = DESIGN=$(1) RTL_FILES="$(2)" BLACKBOXES="$(3)" SYNTH_LIBS="$(CELL_LIBS) $(MEMORY_LIBS) $(4)" \
  DONT_USE="$(DONT_USE)" SDC=constraints/$(1).func.sdc THREADS=$(THREADS) OUT=$(5) \
  $(SYNTH) tools/synth.tcl

# Equivalence of a placed level to its RTL
# $(1) level, $(2) RTL files, $(3) build folder
equivalence = CELL_LIBS="$(CELL_LIBS)" MEMORY_LIBS="$(MEMORY_LIBS)" THREADS=$(THREADS) \
  tools/equivalence.sh $(1) "$(2)" $(3)

# Layout step
# $(1) script; the level and folders come from the environment
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR) -threads $(THREADS) -exit $(1)

# Simulation
simulate = $(SIM) sim

# Simulation of a bench
# $(1) file list, $(2) more files, $(3) top module, $(4) plusargs
simulate_bench = $(SIM) sim -f $(1) $(2) --top $(3) --seed 1 $(4)

# Build of a bench in Verilator, as the sign-off's bench check builds it (--binary --timing)
# $(1) files, $(2) top module, $(3) build folder; the program is $(3)/$(2)
verilate_bench = $(SIM) verilate --binary --timing -Wno-fatal --top-module $(2) --Mdir $(3) -o $(2) $(1)
