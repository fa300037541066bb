// Takahe-LPM top level

module takahe_lpm
  import lpm_pkg::*;
(
  // Clocks, resets and phase
  input  logic                        core_clk,
  input  logic                        scan_clk,
  input  logic                        core_rst_n,
  input  logic                        half_rst_n,
  input  logic                        update_rst_n,
  input  logic [1:0]                  clk_phase,

  // Scan
  input  logic                        scan_mode,
  input  logic                        scan_en,
  // The top's own chains 32 to 35 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // Pipe 0
  input  logic                        pipe0_key_valid,
  output logic                        pipe0_key_ready,
  input  logic [31:0]                 pipe0_key_dst,
  input  logic [TAG_W-1:0]            pipe0_key_tag,
  output logic                        pipe0_res_valid,
  output logic [TAG_W-1:0]            pipe0_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe0_res_data,
  output logic [1:0]                  pipe0_res_status,

  // Pipe 1
  input  logic                        pipe1_key_valid,
  output logic                        pipe1_key_ready,
  input  logic [31:0]                 pipe1_key_dst,
  input  logic [TAG_W-1:0]            pipe1_key_tag,
  output logic                        pipe1_res_valid,
  output logic [TAG_W-1:0]            pipe1_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe1_res_data,
  output logic [1:0]                  pipe1_res_status,

  // Pipe 2
  input  logic                        pipe2_key_valid,
  output logic                        pipe2_key_ready,
  input  logic [31:0]                 pipe2_key_dst,
  input  logic [TAG_W-1:0]            pipe2_key_tag,
  output logic                        pipe2_res_valid,
  output logic [TAG_W-1:0]            pipe2_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe2_res_data,
  output logic [1:0]                  pipe2_res_status,

  // Pipe 3
  input  logic                        pipe3_key_valid,
  output logic                        pipe3_key_ready,
  input  logic [31:0]                 pipe3_key_dst,
  input  logic [TAG_W-1:0]            pipe3_key_tag,
  output logic                        pipe3_res_valid,
  output logic [TAG_W-1:0]            pipe3_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe3_res_data,
  output logic [1:0]                  pipe3_res_status,

  // Pipe 4
  input  logic                        pipe4_key_valid,
  output logic                        pipe4_key_ready,
  input  logic [31:0]                 pipe4_key_dst,
  input  logic [TAG_W-1:0]            pipe4_key_tag,
  output logic                        pipe4_res_valid,
  output logic [TAG_W-1:0]            pipe4_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe4_res_data,
  output logic [1:0]                  pipe4_res_status,

  // Pipe 5
  input  logic                        pipe5_key_valid,
  output logic                        pipe5_key_ready,
  input  logic [31:0]                 pipe5_key_dst,
  input  logic [TAG_W-1:0]            pipe5_key_tag,
  output logic                        pipe5_res_valid,
  output logic [TAG_W-1:0]            pipe5_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe5_res_data,
  output logic [1:0]                  pipe5_res_status,

  // Pipe 6
  input  logic                        pipe6_key_valid,
  output logic                        pipe6_key_ready,
  input  logic [31:0]                 pipe6_key_dst,
  input  logic [TAG_W-1:0]            pipe6_key_tag,
  output logic                        pipe6_res_valid,
  output logic [TAG_W-1:0]            pipe6_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe6_res_data,
  output logic [1:0]                  pipe6_res_status,

  // Pipe 7
  input  logic                        pipe7_key_valid,
  output logic                        pipe7_key_ready,
  input  logic [31:0]                 pipe7_key_dst,
  input  logic [TAG_W-1:0]            pipe7_key_tag,
  output logic                        pipe7_res_valid,
  output logic [TAG_W-1:0]            pipe7_res_tag,
  output logic [NEXT_HOP_W-1:0]       pipe7_res_data,
  output logic [1:0]                  pipe7_res_status,

  // AXI4-Lite control (half clock)
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  // Byte offsets, protection types and byte strobes are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 axi_awaddr,
  input  logic [2:0]                  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                 axi_araddr,
  input  logic [2:0]                  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,

  // Route update stream (update clock)
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [95:0]                 upd_data
);

  logic clk;
  logic half_clk;
  logic update_clk;
  logic half_phase;
  logic [1:0] update_phase;
  logic core_reset_n;
  logic core_reset_half_view_n;
  logic core_reset_update_view_n;
  logic half_reset_n;
  logic update_reset_n;
  logic control_reset_n;
  logic [STAGES-1:0] partition_core_rst_n;
  logic [STAGES-1:0] partition_half_rst_n;
  logic [STAGES-1:0] partition_div_phase;

  logic [STAGES-1:0][RING_LANES-1:0] ring_valid;
  logic [STAGES-1:0][RING_LANES*LOOKUP_W-1:0] ring_data;
  logic [STAGES-1:0][CREDIT_W-1:0] ring_credit;

  logic [STAGES-1:0] bid_valid;
  logic [STAGES*3-1:0] bid_stage;
  logic [STAGES*LOOKUP_W-1:0] bid_data;
  logic [STAGES-1:0] bid_credit;
  logic [STAGES*2-1:0] inj_valid;
  logic [STAGES*2*LOOKUP_W-1:0] inj_data;
  logic [STAGES*2-1:0] inj_credit;

  logic [STAGES-1:0] exit_valid;
  logic [STAGES*EXIT_W-1:0] exit_data;
  logic [STAGES-1:0] exit_credit;
  logic [STAGES-1:0] ret_valid;
  logic [STAGES*RESULT_LINK_W-1:0] ret_data;
  logic [STAGES-1:0] event_valid;
  logic [STAGES*2-1:0] event_kind;
  logic [STAGES*PTR_W-1:0] event_ptr;

  logic [STAGES-1:0] tbl_valid;
  logic [1:0] tbl_op;
  logic [BANK_W-1:0] tbl_bank;
  logic [INDEX_W-1:0] tbl_index;
  logic [NODE_W-1:0] tbl_wdata;
  logic tbl_epoch;
  logic [STAGES-1:0] tbl_rvalid;
  logic [STAGES*NODE_W-1:0] tbl_rdata;
  logic [STAGES*2-1:0] epoch_empty;

  logic access_valid;
  logic access_write;
  logic access_all_banks;
  logic [PTR_W-1:0] access_ptr;
  logic [RESULT_W-1:0] access_wdata;
  logic access_rvalid;
  logic [RESULT_W-1:0] access_rdata;

  logic inject_write;
  logic [3:0] inject_value;
  logic [3:0] inject;
  logic read_start;
  logic [1:0] read_kind;
  logic [2:0] read_stage;
  logic [BANK_W-1:0] read_bank;
  logic [INDEX_W-1:0] read_index;
  logic [PTR_W-1:0] read_ptr;
  logic read_busy;
  logic read_valid;
  logic [NODE_W-1:0] read_data;
  logic fence_pending;
  logic engine_idle;
  logic rejected;
  logic fence_done;

  // Clocks and resets
  lpm_top_clocks u_clocks (
    .core_clk             (core_clk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .core_rst_n           (core_rst_n),
    .half_rst_n           (half_rst_n),
    .update_rst_n         (update_rst_n),
    .clk_phase            (clk_phase),
    .clk                  (clk),
    .half_clk             (half_clk),
    .update_clk           (update_clk),
    .half_phase           (half_phase),
    .update_phase         (update_phase),
    .core_reset_n         (core_reset_n),
    .core_reset_half_view_n (core_reset_half_view_n),
    .core_reset_update_view_n (core_reset_update_view_n),
    .half_reset_n         (half_reset_n),
    .update_reset_n       (update_reset_n),
    .partition_core_rst_n (partition_core_rst_n),
    .partition_half_rst_n (partition_half_rst_n),
    .partition_div_phase  (partition_div_phase)
  );

  // Partition 0
  lpm_partition u_part0 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[0]),
    .half_rst_n      (partition_half_rst_n[0]),
    .div_phase       (partition_div_phase[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .pipe_key_valid  (pipe0_key_valid),
    .pipe_key_ready  (pipe0_key_ready),
    .pipe_key_dst    (pipe0_key_dst),
    .pipe_key_tag    (pipe0_key_tag),
    .pipe_res_valid  (pipe0_res_valid),
    .pipe_res_tag    (pipe0_res_tag),
    .pipe_res_data   (pipe0_res_data),
    .pipe_res_status (pipe0_res_status),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_data    (ring_data[7]),
    .ring_in_credit  (ring_credit[7]),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .ring_out_credit (ring_credit[0]),
    .bid_valid       (bid_valid[0]),
    .bid_stage       (bid_stage[2:0]),
    .bid_data        (bid_data[0*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[0]),
    .inj_valid       (inj_valid[1:0]),
    .inj_data        (inj_data[0*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[1:0]),
    .exit_valid      (exit_valid[0]),
    .exit_data       (exit_data[0*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[0]),
    .ret_valid       (ret_valid[0]),
    .ret_data        (ret_data[0*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[0]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[0]),
    .tbl_rdata       (tbl_rdata[0*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[1:0])
  );

  // Partition 1
  lpm_partition u_part1 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[1]),
    .half_rst_n      (partition_half_rst_n[1]),
    .div_phase       (partition_div_phase[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .pipe_key_valid  (pipe1_key_valid),
    .pipe_key_ready  (pipe1_key_ready),
    .pipe_key_dst    (pipe1_key_dst),
    .pipe_key_tag    (pipe1_key_tag),
    .pipe_res_valid  (pipe1_res_valid),
    .pipe_res_tag    (pipe1_res_tag),
    .pipe_res_data   (pipe1_res_data),
    .pipe_res_status (pipe1_res_status),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_credit  (ring_credit[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .ring_out_credit (ring_credit[1]),
    .bid_valid       (bid_valid[1]),
    .bid_stage       (bid_stage[5:3]),
    .bid_data        (bid_data[1*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[1]),
    .inj_valid       (inj_valid[3:2]),
    .inj_data        (inj_data[1*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[3:2]),
    .exit_valid      (exit_valid[1]),
    .exit_data       (exit_data[1*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[1]),
    .ret_valid       (ret_valid[1]),
    .ret_data        (ret_data[1*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[1]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[1]),
    .tbl_rdata       (tbl_rdata[1*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[3:2])
  );

  // Partition 2
  lpm_partition u_part2 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[2]),
    .half_rst_n      (partition_half_rst_n[2]),
    .div_phase       (partition_div_phase[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .pipe_key_valid  (pipe2_key_valid),
    .pipe_key_ready  (pipe2_key_ready),
    .pipe_key_dst    (pipe2_key_dst),
    .pipe_key_tag    (pipe2_key_tag),
    .pipe_res_valid  (pipe2_res_valid),
    .pipe_res_tag    (pipe2_res_tag),
    .pipe_res_data   (pipe2_res_data),
    .pipe_res_status (pipe2_res_status),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_credit  (ring_credit[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .ring_out_credit (ring_credit[2]),
    .bid_valid       (bid_valid[2]),
    .bid_stage       (bid_stage[8:6]),
    .bid_data        (bid_data[2*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[2]),
    .inj_valid       (inj_valid[5:4]),
    .inj_data        (inj_data[2*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[5:4]),
    .exit_valid      (exit_valid[2]),
    .exit_data       (exit_data[2*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[2]),
    .ret_valid       (ret_valid[2]),
    .ret_data        (ret_data[2*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[2]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[2]),
    .tbl_rdata       (tbl_rdata[2*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[5:4])
  );

  // Partition 3
  lpm_partition u_part3 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[3]),
    .half_rst_n      (partition_half_rst_n[3]),
    .div_phase       (partition_div_phase[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .pipe_key_valid  (pipe3_key_valid),
    .pipe_key_ready  (pipe3_key_ready),
    .pipe_key_dst    (pipe3_key_dst),
    .pipe_key_tag    (pipe3_key_tag),
    .pipe_res_valid  (pipe3_res_valid),
    .pipe_res_tag    (pipe3_res_tag),
    .pipe_res_data   (pipe3_res_data),
    .pipe_res_status (pipe3_res_status),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_credit  (ring_credit[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .ring_out_credit (ring_credit[3]),
    .bid_valid       (bid_valid[3]),
    .bid_stage       (bid_stage[11:9]),
    .bid_data        (bid_data[3*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[3]),
    .inj_valid       (inj_valid[7:6]),
    .inj_data        (inj_data[3*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[7:6]),
    .exit_valid      (exit_valid[3]),
    .exit_data       (exit_data[3*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[3]),
    .ret_valid       (ret_valid[3]),
    .ret_data        (ret_data[3*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[3]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[3]),
    .tbl_rdata       (tbl_rdata[3*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[7:6])
  );

  // Partition 4
  lpm_partition u_part4 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[4]),
    .half_rst_n      (partition_half_rst_n[4]),
    .div_phase       (partition_div_phase[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .pipe_key_valid  (pipe4_key_valid),
    .pipe_key_ready  (pipe4_key_ready),
    .pipe_key_dst    (pipe4_key_dst),
    .pipe_key_tag    (pipe4_key_tag),
    .pipe_res_valid  (pipe4_res_valid),
    .pipe_res_tag    (pipe4_res_tag),
    .pipe_res_data   (pipe4_res_data),
    .pipe_res_status (pipe4_res_status),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_credit  (ring_credit[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .ring_out_credit (ring_credit[4]),
    .bid_valid       (bid_valid[4]),
    .bid_stage       (bid_stage[14:12]),
    .bid_data        (bid_data[4*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[4]),
    .inj_valid       (inj_valid[9:8]),
    .inj_data        (inj_data[4*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[9:8]),
    .exit_valid      (exit_valid[4]),
    .exit_data       (exit_data[4*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[4]),
    .ret_valid       (ret_valid[4]),
    .ret_data        (ret_data[4*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[4]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[4]),
    .tbl_rdata       (tbl_rdata[4*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[9:8])
  );

  // Partition 5
  lpm_partition u_part5 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[5]),
    .half_rst_n      (partition_half_rst_n[5]),
    .div_phase       (partition_div_phase[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .pipe_key_valid  (pipe5_key_valid),
    .pipe_key_ready  (pipe5_key_ready),
    .pipe_key_dst    (pipe5_key_dst),
    .pipe_key_tag    (pipe5_key_tag),
    .pipe_res_valid  (pipe5_res_valid),
    .pipe_res_tag    (pipe5_res_tag),
    .pipe_res_data   (pipe5_res_data),
    .pipe_res_status (pipe5_res_status),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[4]),
    .ring_in_credit  (ring_credit[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[5]),
    .ring_out_credit (ring_credit[5]),
    .bid_valid       (bid_valid[5]),
    .bid_stage       (bid_stage[17:15]),
    .bid_data        (bid_data[5*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[5]),
    .inj_valid       (inj_valid[11:10]),
    .inj_data        (inj_data[5*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[11:10]),
    .exit_valid      (exit_valid[5]),
    .exit_data       (exit_data[5*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[5]),
    .ret_valid       (ret_valid[5]),
    .ret_data        (ret_data[5*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[5]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[5]),
    .tbl_rdata       (tbl_rdata[5*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[11:10])
  );

  // Partition 6
  lpm_partition u_part6 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[6]),
    .half_rst_n      (partition_half_rst_n[6]),
    .div_phase       (partition_div_phase[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .pipe_key_valid  (pipe6_key_valid),
    .pipe_key_ready  (pipe6_key_ready),
    .pipe_key_dst    (pipe6_key_dst),
    .pipe_key_tag    (pipe6_key_tag),
    .pipe_res_valid  (pipe6_res_valid),
    .pipe_res_tag    (pipe6_res_tag),
    .pipe_res_data   (pipe6_res_data),
    .pipe_res_status (pipe6_res_status),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_credit  (ring_credit[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_data   (ring_data[6]),
    .ring_out_credit (ring_credit[6]),
    .bid_valid       (bid_valid[6]),
    .bid_stage       (bid_stage[20:18]),
    .bid_data        (bid_data[6*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[6]),
    .inj_valid       (inj_valid[13:12]),
    .inj_data        (inj_data[6*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[13:12]),
    .exit_valid      (exit_valid[6]),
    .exit_data       (exit_data[6*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[6]),
    .ret_valid       (ret_valid[6]),
    .ret_data        (ret_data[6*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[6]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[6]),
    .tbl_rdata       (tbl_rdata[6*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[13:12])
  );

  // Partition 7
  lpm_partition u_part7 (
    .core_clk        (clk),
    .core_rst_n      (partition_core_rst_n[7]),
    .half_rst_n      (partition_half_rst_n[7]),
    .div_phase       (partition_div_phase[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .pipe_key_valid  (pipe7_key_valid),
    .pipe_key_ready  (pipe7_key_ready),
    .pipe_key_dst    (pipe7_key_dst),
    .pipe_key_tag    (pipe7_key_tag),
    .pipe_res_valid  (pipe7_res_valid),
    .pipe_res_tag    (pipe7_res_tag),
    .pipe_res_data   (pipe7_res_data),
    .pipe_res_status (pipe7_res_status),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_data    (ring_data[6]),
    .ring_in_credit  (ring_credit[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_data   (ring_data[7]),
    .ring_out_credit (ring_credit[7]),
    .bid_valid       (bid_valid[7]),
    .bid_stage       (bid_stage[23:21]),
    .bid_data        (bid_data[7*LOOKUP_W +: LOOKUP_W]),
    .bid_credit      (bid_credit[7]),
    .inj_valid       (inj_valid[15:14]),
    .inj_data        (inj_data[7*2*LOOKUP_W +: 2*LOOKUP_W]),
    .inj_credit      (inj_credit[15:14]),
    .exit_valid      (exit_valid[7]),
    .exit_data       (exit_data[7*EXIT_W +: EXIT_W]),
    .exit_credit     (exit_credit[7]),
    .ret_valid       (ret_valid[7]),
    .ret_data        (ret_data[7*RESULT_LINK_W +: RESULT_LINK_W]),
    .tbl_valid       (tbl_valid[7]),
    .tbl_op          (tbl_op),
    .tbl_bank        (tbl_bank),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_epoch       (tbl_epoch),
    .tbl_rvalid      (tbl_rvalid[7]),
    .tbl_rdata       (tbl_rdata[7*NODE_W +: NODE_W]),
    .epoch_empty     (epoch_empty[15:14])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:STAGES*PART_SCAN_CHAINS] = '0;

  // Injection crossbar
  lpm_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .bid_valid  (bid_valid),
    .bid_stage  (bid_stage),
    .bid_data   (bid_data),
    .bid_credit (bid_credit),
    .inj_valid  (inj_valid),
    .inj_data   (inj_data),
    .inj_credit (inj_credit)
  );

  // Result table
  lpm_result_table u_results (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .exit_valid       (exit_valid),
    .exit_data        (exit_data),
    .exit_credit      (exit_credit),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_all_banks (access_all_banks),
    .access_ptr       (access_ptr),
    .access_wdata     (access_wdata),
    .access_rvalid    (access_rvalid),
    .access_rdata     (access_rdata),
    .event_valid      (event_valid),
    .event_kind       (event_kind),
    .event_ptr        (event_ptr)
  );

  // Update engine
  lpm_update_engine u_engine (
    .update_clk       (update_clk),
    .update_reset_n   (update_reset_n),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_data         (upd_data),
    .clk              (clk),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .core_reset_update_view_n (core_reset_update_view_n),
    .control_reset_n  (control_reset_n),
    .update_phase     (update_phase),
    .tbl_valid        (tbl_valid),
    .tbl_op           (tbl_op),
    .tbl_bank         (tbl_bank),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_epoch        (tbl_epoch),
    .tbl_rvalid       (tbl_rvalid),
    .tbl_rdata        (tbl_rdata),
    .epoch_empty      (epoch_empty),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_all_banks (access_all_banks),
    .access_ptr       (access_ptr),
    .access_wdata     (access_wdata),
    .access_rvalid    (access_rvalid),
    .access_rdata     (access_rdata),
    .inject_write     (inject_write),
    .inject_value     (inject_value),
    .inject           (inject),
    .read_start       (read_start),
    .read_kind        (read_kind),
    .read_stage       (read_stage),
    .read_bank        (read_bank),
    .read_index       (read_index),
    .read_ptr         (read_ptr),
    .read_busy        (read_busy),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .fence_pending    (fence_pending),
    .idle             (engine_idle),
    .rejected         (rejected),
    .fence_done       (fence_done)
  );

  // AXI4-Lite control
  lpm_control u_control (
    .half_clk        (half_clk),
    .half_reset_n    (half_reset_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[15:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[15:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .clk             (clk),
    .scan_en         (scan_en),
    .core_reset_n    (core_reset_n),
    .core_reset_half_view_n (core_reset_half_view_n),
    .half_phase      (half_phase),
    .control_reset_n (control_reset_n),
    .inject_write    (inject_write),
    .inject_value    (inject_value),
    .inject          (inject),
    .read_start      (read_start),
    .read_kind       (read_kind),
    .read_stage      (read_stage),
    .read_bank       (read_bank),
    .read_index      (read_index),
    .read_ptr        (read_ptr),
    .read_busy       (read_busy),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .epoch           (tbl_epoch),
    .fence_pending   (fence_pending),
    .engine_idle     (engine_idle),
    .rejected        (rejected),
    .fence_done      (fence_done),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_ptr       (event_ptr)
  );

endmodule
