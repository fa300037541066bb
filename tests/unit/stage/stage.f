../../../rtl/lpm_pkg.sv
../../../rtl/lpm_clock_gate.sv
../../../tests/models/ICGx2_ASAP7_75t_R.sv
../../../rtl/lpm_node_ram.sv
../../../rtl/lpm_stage_index_fifo.sv
../../../rtl/lpm_bank_bid.sv
../../../rtl/lpm_node_eval.sv
../../../rtl/lpm_stage.sv
fakeram_256x64.sv
stage_tb.sv
