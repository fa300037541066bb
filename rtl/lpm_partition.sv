// Takahe-LPM pipe partition

module lpm_partition
  import lpm_pkg::*;
(
  // Clock, resets, phase and scan (south)
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                half_rst_n,
  input  logic                                div_phase,
  input  logic                                scan_mode,
  input  logic                                scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]         scan_in,
  output logic [PART_SCAN_CHAINS-1:0]         scan_out,

  // Pipe key port (north, half clock)
  input  logic                                pipe_key_valid,
  output logic                                pipe_key_ready,
  input  logic [31:0]                         pipe_key_dst,
  input  logic [TAG_W-1:0]                    pipe_key_tag,

  // Pipe result port (north, half clock)
  output logic                                pipe_res_valid,
  output logic [TAG_W-1:0]                    pipe_res_tag,
  output logic [NEXT_HOP_W-1:0]               pipe_res_data,
  output logic [1:0]                          pipe_res_status,

  // Ring from the west stage
  input  logic [RING_LANES-1:0]               ring_in_valid,
  input  logic [RING_LANES*LOOKUP_W-1:0]      ring_in_data,
  output logic [CREDIT_W-1:0]                 ring_in_credit,

  // Ring to the east stage
  output logic [RING_LANES-1:0]               ring_out_valid,
  output logic [RING_LANES*LOOKUP_W-1:0]      ring_out_data,
  input  logic [CREDIT_W-1:0]                 ring_out_credit,

  // Bid to the injection crossbar (south)
  output logic                                bid_valid,
  output logic [2:0]                          bid_stage,
  output logic [LOOKUP_W-1:0]                 bid_data,
  input  logic                                bid_credit,

  // Injections from the crossbar (south)
  input  logic [1:0]                          inj_valid,
  input  logic [2*LOOKUP_W-1:0]               inj_data,
  output logic [1:0]                          inj_credit,

  // Exit to the result table (south)
  output logic                                exit_valid,
  output logic [EXIT_W-1:0]                   exit_data,
  input  logic                                exit_credit,

  // Result from the result table (south)
  input  logic                                ret_valid,
  input  logic [RESULT_LINK_W-1:0]            ret_data,

  // Table access from the update engine (south)
  input  logic                                tbl_valid,
  input  logic [1:0]                          tbl_op,
  input  logic [BANK_W-1:0]                   tbl_bank,
  input  logic [INDEX_W-1:0]                  tbl_index,
  input  logic [NODE_W-1:0]                   tbl_wdata,
  input  logic                                tbl_epoch,
  output logic                                tbl_rvalid,
  output logic [NODE_W-1:0]                   tbl_rdata,
  output logic [1:0]                          epoch_empty
);

  localparam int BID_DEPTH = 8;
  localparam int ROOT_EXIT_DEPTH = 8;

  logic                             half_clk;
  logic                             half_edge;
  logic                             core_reset;
  logic                             half_reset_core;
  logic                             core_clear;
  logic                             half_clear;

  logic                             key_valid;
  logic [31:0]                      key_dst;
  logic [TAG_W-1:0]                 key_tag;
  logic                             key_take;

  logic                             epoch;
  logic                             drain;
  logic                             drain_view;

  logic                             root_access_valid;
  logic                             root_access_write;
  logic [INDEX_W-1:0]               root_access_index;
  logic [ROOT_W-1:0]                root_access_wdata;
  logic                             root_read_valid;
  logic [ROOT_W-1:0]                root_read_data;

  logic                             node_access_valid;
  logic                             node_access_write;
  logic [BANK_W-1:0]                node_access_bank;
  logic [INDEX_W-1:0]               node_access_index;
  logic [NODE_W-1:0]                node_access_wdata;
  logic                             node_access_rvalid;
  logic [NODE_W-1:0]                node_access_rdata;

  logic                             bid_push;
  logic [2:0]                       bid_push_stage;
  lookup_t                          bid_push_lookup;
  logic [$clog2(BID_DEPTH):0]       bid_count;

  logic                             exit_push;
  exit_t                            exit_push_entry;
  logic [$clog2(ROOT_EXIT_DEPTH):0] root_exit_count;

  logic                             leave_valid;
  logic [EXIT_W-1:0]                leave_data;
  logic                             leave_ready;

  logic                             result_valid;
  logic                             result_epoch;
  logic                             result_delivered;

  logic                             stage_rst_n;

  // Clocks and resets
  lpm_partition_clocks u_clocks (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .div_phase       (div_phase),
    .scan_mode       (scan_mode),
    .half_clk        (half_clk),
    .half_edge       (half_edge),
    .core_reset      (core_reset),
    .half_reset_core (half_reset_core),
    .core_clear      (core_clear),
    .half_clear      (half_clear)
  );

  // Key input
  lpm_key_input u_key_input (
    .core_clk         (core_clk),
    .half_clk         (half_clk),
    .half_edge        (half_edge),
    .core_clear       (core_clear),
    .half_clear       (half_clear),
    .drain_view       (drain_view),
    .result_delivered (result_delivered),
    .pipe_key_valid   (pipe_key_valid),
    .pipe_key_ready   (pipe_key_ready),
    .pipe_key_dst     (pipe_key_dst),
    .pipe_key_tag     (pipe_key_tag),
    .key_valid        (key_valid),
    .key_dst          (key_dst),
    .key_tag          (key_tag),
    .key_take         (key_take)
  );

  // Table access
  lpm_table_access u_table_access (
    .clk                (core_clk),
    .reset              (core_reset),
    .tbl_valid          (tbl_valid),
    .tbl_op             (tbl_op),
    .tbl_bank           (tbl_bank),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_epoch          (tbl_epoch),
    .tbl_rvalid         (tbl_rvalid),
    .tbl_rdata          (tbl_rdata),
    .epoch              (epoch),
    .root_access_valid  (root_access_valid),
    .root_access_write  (root_access_write),
    .root_access_index  (root_access_index),
    .root_access_wdata  (root_access_wdata),
    .root_read_valid    (root_read_valid),
    .root_read_data     (root_read_data),
    .node_access_valid  (node_access_valid),
    .node_access_write  (node_access_write),
    .node_access_bank   (node_access_bank),
    .node_access_index  (node_access_index),
    .node_access_wdata  (node_access_wdata),
    .node_access_rvalid (node_access_rvalid),
    .node_access_rdata  (node_access_rdata)
  );

  // Root lookup
  lpm_root_lookup #(
    .BID_DEPTH  (BID_DEPTH),
    .EXIT_DEPTH (ROOT_EXIT_DEPTH)
  ) u_root_lookup (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .reset             (core_reset),
    .key_valid         (key_valid),
    .key_dst           (key_dst),
    .key_tag           (key_tag),
    .key_take          (key_take),
    .epoch             (epoch),
    .root_access_valid (root_access_valid),
    .root_access_write (root_access_write),
    .root_access_index (root_access_index),
    .root_access_wdata (root_access_wdata),
    .root_read_valid   (root_read_valid),
    .root_read_data    (root_read_data),
    .bid_count         (bid_count),
    .exit_count        (root_exit_count),
    .bid_push          (bid_push),
    .bid_push_stage    (bid_push_stage),
    .bid_push_lookup   (bid_push_lookup),
    .exit_push         (exit_push),
    .exit_push_entry   (exit_push_entry)
  );

  // In-flight and epoch counts
  lpm_inflight u_inflight (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .half_reset_core (half_reset_core),
    .half_edge       (half_edge),
    .key_read        (key_take),
    .key_epoch       (epoch),
    .result_valid    (result_valid),
    .result_epoch    (result_epoch),
    .drain           (drain),
    .drain_view      (drain_view),
    .epoch_empty     (epoch_empty)
  );

  // Bid queue
  lpm_bid_queue #(
    .DEPTH (BID_DEPTH)
  ) u_bid_queue (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .push        (bid_push),
    .push_stage  (bid_push_stage),
    .push_lookup (bid_push_lookup),
    .count       (bid_count),
    .bid_valid   (bid_valid),
    .bid_stage   (bid_stage),
    .bid_data    (bid_data),
    .bid_credit  (bid_credit)
  );

  // Ring stage
  assign stage_rst_n = !core_reset;

  lpm_stage u_stage (
    .clk                (core_clk),
    .rst_n              (stage_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_in_credit     (ring_in_credit),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_credit    (ring_out_credit),
    .inj_valid          (inj_valid),
    .inj_data           (inj_data),
    .inj_credit         (inj_credit),
    .leave_valid        (leave_valid),
    .leave_data         (leave_data),
    .leave_ready        (leave_ready),
    .node_access_valid  (node_access_valid),
    .node_access_write  (node_access_write),
    .node_access_bank   (node_access_bank),
    .node_access_index  (node_access_index),
    .node_access_wdata  (node_access_wdata),
    .node_access_rvalid (node_access_rvalid),
    .node_access_rdata  (node_access_rdata)
  );

  // Exit queue
  lpm_exit_queue #(
    .ROOT_DEPTH (ROOT_EXIT_DEPTH)
  ) u_exit_queue (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .root_push   (exit_push),
    .root_exit   (exit_push_entry),
    .root_count  (root_exit_count),
    .leave_valid (leave_valid),
    .leave_data  (leave_data),
    .leave_ready (leave_ready),
    .exit_valid  (exit_valid),
    .exit_data   (exit_data),
    .exit_credit (exit_credit)
  );

  // Result return
  lpm_return u_return (
    .core_clk         (core_clk),
    .half_clk         (half_clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .half_edge        (half_edge),
    .core_clear       (core_clear),
    .half_clear       (half_clear),
    .drop             (drain),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .result_valid     (result_valid),
    .result_epoch     (result_epoch),
    .result_delivered (result_delivered),
    .pipe_res_valid   (pipe_res_valid),
    .pipe_res_tag     (pipe_res_tag),
    .pipe_res_data    (pipe_res_data),
    .pipe_res_status  (pipe_res_status)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
