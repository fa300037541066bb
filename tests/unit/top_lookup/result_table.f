../../../rtl/lpm_pkg.sv
../../../rtl/lpm_clock_gate.sv
../../models/ICGx2_ASAP7_75t_R.sv
../../../rtl/lpm_credit_queue.sv
../../../rtl/lpm_secded_encode.sv
../../../rtl/lpm_secded_decode.sv
../../../rtl/lpm_result_ram.sv
../../../rtl/lpm_result_table.sv
fakeram7_2048x39.sv
tb_result_table.sv
