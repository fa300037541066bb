# Own simulations

# SIM_SOURCES, BENCH_FILES and SIMULATION_DIR may name a patched copy of the RTL and bench.
SIM_SOURCES ?= tb/sources.f
BENCH_FILES ?= tb/lpm_bench_pkg.sv tb/takahe_lpm_tb.sv
UNIT_TESTS := secded counter slot_release
BENCH_RUNS := workload latency change saturate errors axi reset_core reset_half reset_update reset_together reset_sweep scan
SIMULATION_DIR ?= $(BUILD)/simulation

.PHONY: simulations phase xcheck bench $(addprefix bench/,$(BENCH_RUNS)) unit $(addprefix unit/,$(UNIT_TESTS))

simulations: phase xcheck bench

# Divider phase through reset, scan shift and the reset after it
phase:
	@mkdir -p $(SIMULATION_DIR)
	@echo "phase simulation"
	@$(call simulate_bench,$(SIM_SOURCES),tests/phase/lpm_phase_tb.sv,lpm_phase_tb) > $(SIMULATION_DIR)/phase.log 2>&1; \
	  status=$$?; tail -2 $(SIMULATION_DIR)/phase.log; test $$status -eq 0

# Four-state check that no control output is unknown after reset
xcheck:
	@mkdir -p $(SIMULATION_DIR)
	@echo "four-state simulation"
	@$(call simulate_bench,$(SIM_SOURCES),tests/xcheck/lpm_xcheck_tb.sv,lpm_xcheck_tb) > $(SIMULATION_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -2 $(SIMULATION_DIR)/xcheck.log; test $$status -eq 0

# Top-level bench runs in the simulator
bench: $(addprefix bench/,$(BENCH_RUNS))
$(addprefix bench/,$(BENCH_RUNS)): bench/%:
	@mkdir -p $(SIMULATION_DIR)
	@$(call simulate_bench,$(SIM_SOURCES),$(BENCH_FILES),takahe_lpm_tb,+test=$*) > $(SIMULATION_DIR)/bench_$*.log 2>&1; \
	  status=$$?; echo "bench $*: $$(tail -1 $(SIMULATION_DIR)/bench_$*.log)"; test $$status -eq 0

# Unit testbenches of single modules
# UNIT_RTL may name another copy of the RTL, for example one with a mutant applied. Memory
# models come from the bench's own folder.
UNIT_RTL ?= rtl
UNIT_DIR := $(BUILD)/unit
UNIT_MODULES_secded := lpm_pkg lpm_secded_encode lpm_secded_decode
UNIT_MODULES_counter := lpm_counter
UNIT_MODULES_slot_release := lpm_pkg lpm_node_ram lpm_stage_index_fifo lpm_bank_bid lpm_node_eval lpm_stage
UNIT_MODELS_slot_release := tb/models/fakeram_256x64.sv

# A test passes only on a clean exit whose last line is its pass line
unit: $(addprefix unit/,$(UNIT_TESTS))
$(addprefix unit/,$(UNIT_TESTS)): unit/%: tests/unit/top/%_tb.sv
	@mkdir -p $(UNIT_DIR)
	@echo "unit testbench $*"
	@$(simulate) $(patsubst %,$(UNIT_RTL)/%.sv,$(UNIT_MODULES_$*)) $(UNIT_MODELS_$*) $< --top $*_tb --seed 1 > $(UNIT_DIR)/$*.log 2>&1; \
	  status=$$?; result=$$(grep -E "PASS|FAIL" $(UNIT_DIR)/$*.log | tail -1); echo "unit $*: $${result:-no pass line}"; \
	  test $$status -eq 0 && test "$$(tail -1 $(UNIT_DIR)/$*.log)" = "$$(echo $* | tr a-z A-Z) PASS" && ! grep -q "FAIL" $(UNIT_DIR)/$*.log
