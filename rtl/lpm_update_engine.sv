// Update engine

module lpm_update_engine
  import lpm_pkg::*;
(
  // Update stream, update clock
  input  logic                       update_clk,
  input  logic                       update_reset_n,
  input  logic                       upd_valid,
  output logic                       upd_ready,
  // Bits 77:63 belong to no command, so they are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                upd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Core clock
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       core_reset_n,
  input  logic                       core_reset_update_view_n,
  input  logic                       control_reset_n,
  input  logic [1:0]                 update_phase,

  // Table access to the partitions
  output logic [STAGES-1:0]          tbl_valid,
  output logic [1:0]                 tbl_op,
  output logic [BANK_W-1:0]          tbl_bank,
  output logic [INDEX_W-1:0]         tbl_index,
  output logic [NODE_W-1:0]          tbl_wdata,
  output logic                       tbl_epoch,
  input  logic [STAGES-1:0]          tbl_rvalid,
  input  logic [STAGES*NODE_W-1:0]   tbl_rdata,
  input  logic [STAGES*2-1:0]        epoch_empty,

  // Result table access
  output logic                       access_valid,
  output logic                       access_write,
  output logic                       access_all_banks,
  output logic [PTR_W-1:0]           access_ptr,
  output logic [RESULT_W-1:0]        access_wdata,
  input  logic                       access_rvalid,
  input  logic [RESULT_W-1:0]        access_rdata,

  // Error injection
  input  logic                       inject_write,
  input  logic [3:0]                 inject_value,
  output logic [3:0]                 inject,

  // Table read-back
  input  logic                       read_start,
  input  logic [1:0]                 read_kind,
  input  logic [2:0]                 read_stage,
  input  logic [BANK_W-1:0]          read_bank,
  input  logic [INDEX_W-1:0]         read_index,
  input  logic [PTR_W-1:0]           read_ptr,
  output logic                       read_busy,
  output logic                       read_valid,
  output logic [NODE_W-1:0]          read_data,

  // Status and events
  output logic                       fence_pending,
  output logic                       idle,
  output logic                       rejected,
  output logic                       fence_done
);

  // Clocks from a write leaving the engine until it is in its SRAM, with margin
  localparam int WRITE_LANDING_CYCLES = 16;

  // Clocks from an epoch flip until every partition's epoch_empty reflects every root read
  // under the old epoch, with margin
  localparam int FENCE_SETTLE_CYCLES = 16;

  localparam int TIMER_W = 5;

  localparam int COMMAND_W = 96 - 15;

  typedef enum logic {
    EXECUTE,
    FENCE
  } engine_state_t;

  engine_state_t state;
  logic head_valid;
  logic [COMMAND_W-1:0] head_data;
  logic [95:78] fields;
  logic [62:0] word;
  logic pop;
  logic [3:0] code;
  logic is_node;
  logic is_result;
  logic is_root;
  logic is_fence;
  logic is_known;
  logic [6:0] check;
  logic [PTR_W-1:0] result_ptr;
  logic [NODE_W-1:0] node_wdata;
  logic [NODE_W-1:0] root_wdata;
  logic [RESULT_W-1:0] result_wdata;
  logic [TIMER_W-1:0] landing_timer;
  logic [TIMER_W-1:0] fence_timer;
  logic epoch;
  logic old_epoch;
  logic old_epoch_empty;
  logic engine_wants_port;
  logic engine_grant;
  logic read_pending;
  logic read_waiting;
  logic read_wants_port;
  logic read_grant;
  logic read_turn;
  logic read_returned;
  logic table_rvalid;
  logic [NODE_W-1:0] table_rdata;
  logic [NODE_W-1:0] table_rdata_merged;
  logic [1:0] pending_kind;
  logic [2:0] pending_stage;
  logic [BANK_W-1:0] pending_bank;
  logic [INDEX_W-1:0] pending_index;
  logic [PTR_W-1:0] pending_ptr;
  logic [STAGES*2-1:0] epoch_empty_seen;
  logic pending_clk;

  // Input FIFO from the update clock
  lpm_update_fifo #(
    .WIDTH (COMMAND_W)
  ) u_fifo (
    .update_clk     (update_clk),
    .update_reset_n (update_reset_n),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       ({upd_data[95:78], upd_data[62:0]}),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .core_reset_update_view_n (core_reset_update_view_n),
    .update_phase   (update_phase),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop)
  );

  // Decode the command at the head of the FIFO, which stays put until it is popped
  assign fields = head_data[COMMAND_W-1:63];
  assign word = head_data[62:0];
  assign code = fields[95:92];
  assign is_node = (code == CMD_NODE_WRITE);
  assign is_result = (code == CMD_RESULT_WRITE);
  assign is_root = (code == CMD_ROOT_WRITE);
  assign is_fence = (code == CMD_FENCE);
  assign is_known = is_node || is_result || is_root || is_fence || (code == CMD_NOP);
  assign result_ptr = fields[91:78];

  // Add parity and check bits, inverted where an injection is armed
  lpm_secded_encode u_secded (
    .data  (word[31:0]),
    .check (check)
  );

  assign node_wdata = {(^word) ^ inject[1], word};
  assign root_wdata = {32'd0, (^word[30:0]) ^ inject[0], word[30:0]};
  assign result_wdata = {check ^ {5'd0, inject[3], inject[2] || inject[3]}, word[31:0]};

  // Share the table port with read-back, taking turns
  assign engine_wants_port = (state == EXECUTE) && head_valid
                             && (is_node || is_result || (is_root && (landing_timer == '0)));
  assign read_wants_port = read_pending && !read_waiting;
  assign read_grant = read_wants_port && (!engine_wants_port || read_turn);
  assign engine_grant = engine_wants_port && !read_grant;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_turn <= 1'b0;
    end else if (read_grant) begin
      read_turn <= 1'b0;
    end else if (engine_grant) begin
      read_turn <= 1'b1;
    end
  end

  // Retire the command once it has gone out
  assign pop = (state == EXECUTE) && head_valid
               && (engine_grant || is_fence || !(is_node || is_result || is_root));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= EXECUTE;
    end else if (pop && is_fence) begin
      state <= FENCE;
    end else if (fence_done) begin
      state <= EXECUTE;
    end
  end

  // Arm error injection from the control registers, and disarm a bit when it is used
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      inject <= '0;
    end else if (inject_write) begin
      inject <= inject_value;
    end else if (engine_grant) begin
      if (is_root) begin
        inject[0] <= 1'b0;
      end
      if (is_node) begin
        inject[1] <= 1'b0;
      end
      if (is_result) begin
        inject[3:2] <= 2'b00;
      end
    end
  end

  // Hold a root write until earlier writes have landed
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      landing_timer <= '0;
    end else if (engine_grant && !is_root) begin
      landing_timer <= TIMER_W'(WRITE_LANDING_CYCLES);
    end else if (landing_timer != '0) begin
      landing_timer <= landing_timer - 1'b1;
    end
  end

  // Flip the epoch and wait for the old one to drain
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      epoch <= 1'b0;
      old_epoch <= 1'b0;
      fence_timer <= '0;
    end else if (pop && is_fence) begin
      epoch <= !epoch;
      old_epoch <= epoch;
      fence_timer <= TIMER_W'(FENCE_SETTLE_CYCLES);
    end else if (fence_timer != '0) begin
      fence_timer <= fence_timer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    epoch_empty_seen <= epoch_empty;
  end

  always_comb begin
    old_epoch_empty = 1'b1;
    for (int part = 0; part < STAGES; part++) begin
      old_epoch_empty = old_epoch_empty && epoch_empty_seen[2*part+old_epoch];
    end
  end

  assign tbl_epoch = epoch;

  // Drive the table ports from registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tbl_valid <= '0;
      access_valid <= 1'b0;
    end else begin
      tbl_valid <= '0;
      access_valid <= 1'b0;
      if (engine_grant && is_node) begin
        tbl_valid[fields[91:89]] <= 1'b1;
      end
      if (engine_grant && is_root) begin
        tbl_valid <= '1;
      end
      if (engine_grant && is_result) begin
        access_valid <= 1'b1;
      end
      if (read_grant && pending_kind[1]) begin
        access_valid <= 1'b1;
      end
      if (read_grant && !pending_kind[1]) begin
        tbl_valid[pending_stage] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_grant) begin
      if (is_root) begin
        tbl_op <= TBL_ROOT_WRITE;
        tbl_index <= fields[91:84];
        tbl_wdata <= root_wdata;
      end else begin
        tbl_op <= TBL_NODE_WRITE;
        tbl_index <= fields[86:79];
        tbl_wdata <= node_wdata;
      end
      tbl_bank <= fields[88:87];
      access_write <= 1'b1;
      access_all_banks <= result_ptr[RESULT_INDEX_W-1:0] < RESULT_INDEX_W'(REPLICATED_RESULTS);
      access_ptr <= result_ptr;
      access_wdata <= result_wdata;
    end else if (read_grant) begin
      tbl_op <= pending_kind[0] ? TBL_ROOT_READ : TBL_NODE_READ;
      tbl_bank <= pending_bank;
      tbl_index <= pending_index;
      access_write <= 1'b0;
      access_all_banks <= 1'b0;
      access_ptr <= pending_ptr;
    end
  end

  // Hold a read-back request until it gets the port
  lpm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_kind <= read_kind;
    pending_stage <= read_stage;
    pending_bank <= read_bank;
    pending_index <= read_index;
    pending_ptr <= read_ptr;
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      read_pending <= 1'b0;
      read_waiting <= 1'b0;
      read_valid <= 1'b0;
    end else if (read_start) begin
      read_pending <= 1'b1;
      read_valid <= 1'b0;
    end else if (read_grant) begin
      read_waiting <= 1'b1;
    end else if (read_returned) begin
      read_pending <= 1'b0;
      read_waiting <= 1'b0;
      read_valid <= 1'b1;
    end
  end

  // Keep the returned word in the input register, since only one read is outstanding
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      table_rvalid <= 1'b0;
    end else begin
      table_rvalid <= (tbl_rvalid != '0);
    end
  end

  always_comb begin
    table_rdata_merged = '0;
    for (int part = 0; part < STAGES; part++) begin
      table_rdata_merged = table_rdata_merged
                           | (tbl_rdata[part*NODE_W +: NODE_W] & {NODE_W{tbl_rvalid[part]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      table_rdata <= '0;
    end else if (tbl_rvalid != '0) begin
      table_rdata <= table_rdata_merged;
    end else if (access_rvalid) begin
      table_rdata <= {25'd0, access_rdata};
    end
  end

  assign read_returned = read_waiting && (table_rvalid || access_rvalid);

  always_comb begin
    read_data = table_rdata;
    if (pending_kind == 2'd1) begin
      read_data[NODE_W-1:ROOT_W] = '0;
    end
  end

  assign read_busy = read_pending;

  // Report status and events
  assign fence_pending = (state == FENCE);
  assign idle = (state == EXECUTE) && !head_valid && (landing_timer == '0);
  assign rejected = pop && !is_known;
  assign fence_done = (state == FENCE) && (fence_timer == '0) && old_epoch_empty;

endmodule
