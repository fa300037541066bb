// Simulation sources
rtl/lpm_pkg.sv
rtl/lpm_axi_slave.sv
rtl/lpm_bank_bid.sv
rtl/lpm_bid_queue.sv
rtl/lpm_clock_divider.sv
rtl/lpm_clock_gate.sv
rtl/lpm_clock_mux.sv
rtl/lpm_control.sv
rtl/lpm_counter.sv
rtl/lpm_credit_queue.sv
rtl/lpm_crossbar.sv
rtl/lpm_exit_queue.sv
rtl/lpm_inflight.sv
rtl/lpm_key_input.sv
rtl/lpm_node_eval.sv
rtl/lpm_node_ram.sv
rtl/lpm_partition.sv
rtl/lpm_partition_clocks.sv
rtl/lpm_queue.sv
rtl/lpm_result_ram.sv
rtl/lpm_result_table.sv
rtl/lpm_return.sv
rtl/lpm_root_lookup.sv
rtl/lpm_root_ram.sv
rtl/lpm_secded_decode.sv
rtl/lpm_secded_encode.sv
rtl/lpm_stage.sv
rtl/lpm_stage_index_fifo.sv
rtl/lpm_sync.sv
rtl/lpm_table_access.sv
rtl/lpm_top_clocks.sv
rtl/lpm_update_engine.sv
rtl/lpm_update_fifo.sv
rtl/takahe_lpm.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tests/models/ICGx2_ASAP7_75t_R.sv
