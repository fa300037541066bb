../../../rtl/lpm_pkg.sv
../../../rtl/lpm_clock_gate.sv
../../models/ICGx2_ASAP7_75t_R.sv
../../../rtl/lpm_credit_queue.sv
../../../rtl/lpm_crossbar.sv
tb_crossbar.sv
