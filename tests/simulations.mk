# Own simulations

# SIM_SOURCES, BENCH_FILES and SIMULATION_DIR may name a patched copy of the RTL and bench.
SIM_SOURCES ?= tb/sources.f
BENCH_FILES ?= tb/lpm_bench_pkg.sv tb/takahe_lpm_tb.sv
UNIT_TESTS := secded counter slot_release queue axi_order crossing
GATE_TESTS := clock_gate clock_gate_verilator clock_gate_race
LOOKUP_TESTS := crossbar result_table
BENCH_RUNS := workload latency change saturate errors axi reset_core reset_half reset_update reset_together reset_sweep scan
SIMULATION_DIR ?= $(BUILD)/simulation

.PHONY: simulations phase xcheck bench $(addprefix bench/,$(BENCH_RUNS)) unit $(addprefix unit/,$(UNIT_TESTS)) unit/crossing_busy_reset $(addprefix unit/,$(GATE_TESTS)) $(addprefix unit/,$(LOOKUP_TESTS))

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
UNIT_MODULES_counter := lpm_clock_gate lpm_counter
UNIT_MODELS_counter := tests/models/ICGx2_ASAP7_75t_R.sv
UNIT_MODULES_queue := lpm_clock_gate lpm_queue
UNIT_MODELS_queue := tests/models/ICGx2_ASAP7_75t_R.sv
UNIT_MODULES_slot_release := lpm_pkg lpm_clock_gate lpm_node_ram lpm_stage_index_fifo lpm_bank_bid lpm_node_eval lpm_stage
UNIT_MODELS_slot_release := tb/models/fakeram_256x64.sv tests/models/ICGx2_ASAP7_75t_R.sv
UNIT_MODULES_axi_order := lpm_axi_slave
UNIT_MODULES_crossing := lpm_pkg lpm_sync lpm_clock_divider lpm_clock_mux lpm_top_clocks lpm_clock_gate lpm_counter \
  lpm_axi_slave lpm_control lpm_update_fifo
UNIT_MODELS_crossing := tests/models/ICGx2_ASAP7_75t_R.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# A test passes only on a clean exit whose last line is its pass line
unit: $(addprefix unit/,$(UNIT_TESTS)) unit/crossing_busy_reset $(addprefix unit/,$(GATE_TESTS)) $(addprefix unit/,$(LOOKUP_TESTS))
$(addprefix unit/,$(UNIT_TESTS)): unit/%: tests/unit/top/%_tb.sv
	@mkdir -p $(UNIT_DIR)
	@echo "unit testbench $*"
	@$(simulate) $(patsubst %,$(UNIT_RTL)/%.sv,$(UNIT_MODULES_$*)) $(UNIT_MODELS_$*) $< --top $*_tb --seed 1 > $(UNIT_DIR)/$*.log 2>&1; \
	  status=$$?; result=$$(grep -E "PASS|FAIL" $(UNIT_DIR)/$*.log | tail -1); echo "unit $*: $${result:-no pass line}"; \
	  test $$status -eq 0 && test "$$(tail -1 $(UNIT_DIR)/$*.log)" = "$$(echo $* | tr a-z A-Z) PASS" && ! grep -q "FAIL" $(UNIT_DIR)/$*.log

# Crossings with core resets in mid-access as well
# A control response that a core reset clears on a half rising edge would be answered by the
# chip and not by the RTL, so the run must also fail on such a clear.
unit/crossing_busy_reset: tests/unit/top/crossing_tb.sv
	@mkdir -p $(UNIT_DIR)
	@echo "unit testbench crossing, core resets in mid-access"
	@$(simulate) $(patsubst %,$(UNIT_RTL)/%.sv,$(UNIT_MODULES_crossing)) $(UNIT_MODELS_crossing) $< --top crossing_tb --seed 1 \
	  +busy_core_reset > $(UNIT_DIR)/crossing_busy_reset.log 2>&1; \
	  status=$$?; echo "unit crossing_busy_reset: $$(grep -E "PASS|FAIL" $(UNIT_DIR)/crossing_busy_reset.log | tail -1)"; \
	  test $$status -eq 0 && test "$$(tail -1 $(UNIT_DIR)/crossing_busy_reset.log)" = "CROSSING PASS"

# Clock gate
# A register behind the gate takes the values from before the gated edge, in the simulator and
# in a Verilator build like the sign-off's bench, with the project's model of the kit's gate.
# The same testbench must fail on a model of the gate that races (tests/unit/gate/racing_gate.sv).
GATE_MODEL := tests/models/ICGx2_ASAP7_75t_R.sv
GATE_RACING_MODEL := tests/unit/gate/racing_gate.sv
GATE_BENCH := $(UNIT_RTL)/lpm_clock_gate.sv tests/unit/gate/clock_gate_tb.sv
gate_passed = test "$$(tail -1 $(1))" = "CLOCK_GATE PASS" && ! grep -q "FAIL" $(1)
unit/clock_gate:
	@mkdir -p $(UNIT_DIR)
	@echo "unit testbench clock_gate"
	@$(simulate) $(GATE_MODEL) $(GATE_BENCH) --top clock_gate_tb --seed 1 > $(UNIT_DIR)/clock_gate.log 2>&1; \
	  status=$$?; echo "unit clock_gate: $$(grep -E "PASS|FAIL" $(UNIT_DIR)/clock_gate.log | tail -1)"; \
	  test $$status -eq 0 && $(call gate_passed,$(UNIT_DIR)/clock_gate.log)
unit/clock_gate_verilator:
	@rm -rf $(UNIT_DIR)/clock_gate_verilator
	@mkdir -p $(UNIT_DIR)/clock_gate_verilator
	@echo "unit testbench clock_gate in Verilator"
	@$(call verilate_bench,$(GATE_MODEL) $(GATE_BENCH),clock_gate_tb,$(UNIT_DIR)/clock_gate_verilator/build) \
	  > $(UNIT_DIR)/clock_gate_verilator/build.log 2>&1 || (tail -20 $(UNIT_DIR)/clock_gate_verilator/build.log; false)
	@$(UNIT_DIR)/clock_gate_verilator/build/clock_gate_tb | grep -v "^- " > $(UNIT_DIR)/clock_gate_verilator.log 2>&1; \
	  status=$$?; echo "unit clock_gate_verilator: $$(grep -E "PASS|FAIL" $(UNIT_DIR)/clock_gate_verilator.log | tail -1)"; \
	  $(call gate_passed,$(UNIT_DIR)/clock_gate_verilator.log)
unit/clock_gate_race:
	@rm -rf $(UNIT_DIR)/clock_gate_race
	@mkdir -p $(UNIT_DIR)/clock_gate_race
	@echo "unit testbench clock_gate on a racing gate, which must fail"
	@$(simulate) $(GATE_RACING_MODEL) $(GATE_BENCH) --top clock_gate_tb --seed 1 > $(UNIT_DIR)/clock_gate_race/sim.log 2>&1; \
	  $(call verilate_bench,$(GATE_RACING_MODEL) $(GATE_BENCH),clock_gate_tb,$(UNIT_DIR)/clock_gate_race/build) \
	  > $(UNIT_DIR)/clock_gate_race/build.log 2>&1 || (tail -20 $(UNIT_DIR)/clock_gate_race/build.log; false)
	@$(UNIT_DIR)/clock_gate_race/build/clock_gate_tb > $(UNIT_DIR)/clock_gate_race/verilator.log 2>&1; \
	  for log in sim verilator; do \
	    if grep -q "CLOCK_GATE FAIL" $(UNIT_DIR)/clock_gate_race/$$log.log; then echo "unit clock_gate_race: $$log fails, as it must"; \
	    else echo "unit clock_gate_race: $$log does not fail on the racing gate"; exit 1; fi; \
	  done

# Crossbar and result table
# Each runs its module against a model of its neighbours; the pass line is the last.
UNIT_MODULES_crossbar := lpm_pkg lpm_clock_gate lpm_credit_queue lpm_crossbar
UNIT_MODULES_result_table := lpm_pkg lpm_clock_gate lpm_credit_queue lpm_secded_encode lpm_secded_decode lpm_result_ram lpm_result_table
UNIT_MODELS_result_table := tests/unit/top_lookup/fakeram7_2048x39.sv
$(addprefix unit/,$(LOOKUP_TESTS)): unit/%: tests/unit/top_lookup/tb_%.sv
	@mkdir -p $(UNIT_DIR)
	@echo "unit testbench $*"
	@$(simulate) $(patsubst %,$(UNIT_RTL)/%.sv,$(UNIT_MODULES_$*)) $(GATE_MODEL) $(UNIT_MODELS_$*) $< --top tb_$* --seed 1 > $(UNIT_DIR)/$*.log 2>&1; \
	  status=$$?; echo "unit $*: $$(grep -E "PASS|FAIL" $(UNIT_DIR)/$*.log | tail -1)"; \
	  test $$status -eq 0 && test "$$(tail -1 $(UNIT_DIR)/$*.log)" = "PASS tb_$*"
