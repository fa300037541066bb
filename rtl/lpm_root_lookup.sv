// Root lookup

module lpm_root_lookup
  import lpm_pkg::*;
#(
  parameter int BID_DEPTH = 8,
  parameter int EXIT_DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           reset,

  // Oldest key
  input  logic                           key_valid,
  input  logic [31:0]                    key_dst,
  input  logic [TAG_W-1:0]               key_tag,
  output logic                           key_take,
  input  logic                           epoch,

  // Root table access
  input  logic                           root_access_valid,
  input  logic                           root_access_write,
  input  logic [INDEX_W-1:0]             root_access_index,
  input  logic [ROOT_W-1:0]              root_access_wdata,
  output logic                           root_read_valid,
  output logic [ROOT_W-1:0]              root_read_data,

  // Queue fill
  input  logic [$clog2(BID_DEPTH):0]     bid_count,
  input  logic [$clog2(EXIT_DEPTH):0]    exit_count,

  // Bid for the first node
  output logic                           bid_push,
  output logic [2:0]                     bid_push_stage,
  output lookup_t                        bid_push_lookup,

  // Exit at the root
  output logic                           exit_push,
  output exit_t                          exit_push_entry
);

  logic               ram_enable;
  logic               ram_write;
  logic [INDEX_W-1:0] ram_address;
  logic [ROOT_W-1:0]  ram_data;
  logic               space;
  logic [2:0]         pending;
  logic               read_clk;
  logic               entry_clk;
  logic               entry_key_clk;
  logic               push_clk;

  logic               read_lookup;
  logic               read_table;
  logic [23:0]        read_dst;
  logic [TAG_W-1:0]   read_tag;
  logic               read_epoch;

  logic               entry_lookup;
  root_entry_t        entry;
  logic [23:0]        entry_dst;
  logic [TAG_W-1:0]   entry_tag;
  logic               entry_epoch;
  logic               entry_parity_error;
  logic               entry_subtrie;
  logic               entry_result;

  // Read the root: table access first
  assign key_take = key_valid && space && !root_access_valid;
  assign ram_enable = root_access_valid || key_take;
  assign ram_write = root_access_valid && root_access_write;
  assign ram_address = root_access_valid ? root_access_index : key_dst[31:24];

  lpm_root_ram u_root (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (root_access_wdata),
    .rdata   (ram_data)
  );

  // Track reads in the SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_table <= 1'b0;
    end else begin
      read_lookup <= key_take;
      read_table <= root_access_valid && !root_access_write;
    end
  end

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (key_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_dst <= key_dst[23:0];
    read_tag <= key_tag;
    read_epoch <= epoch;
  end

  // Capture the root entry
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_lookup <= 1'b0;
      root_read_valid <= 1'b0;
    end else begin
      entry_lookup <= read_lookup;
      root_read_valid <= read_table;
    end
  end

  lpm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_lookup || read_table),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= ram_data;
  end

  lpm_clock_gate u_entry_key_gate (
    .clk         (clk),
    .enable      (read_lookup),
    .test_enable (scan_en),
    .gated_clk   (entry_key_clk)
  );

  always_ff @(posedge entry_key_clk) begin
    entry_dst <= read_dst;
    entry_tag <= read_tag;
    entry_epoch <= read_epoch;
  end

  assign root_read_data = entry;

  // Check and classify the entry
  assign entry_parity_error = ^entry;
  assign entry_subtrie = (entry.kind == ROOT_SUBTRIE);
  assign entry_result = (entry.kind == ROOT_RESULT);

  // Load the bid and exit entries of each root read
  lpm_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (entry_lookup),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  // Send subtries to the bid queue
  always_ff @(posedge clk) begin
    if (reset) begin
      bid_push <= 1'b0;
    end else begin
      bid_push <= entry_lookup && entry_subtrie && !entry_parity_error;
    end
  end

  always_ff @(posedge push_clk) begin
    bid_push_stage <= entry.stage;
    bid_push_lookup.epoch <= entry_epoch;
    bid_push_lookup.best_ptr <= entry.best_ptr;
    bid_push_lookup.best_valid <= entry.best_valid;
    bid_push_lookup.index <= entry.index;
    bid_push_lookup.bank <= entry.bank;
    bid_push_lookup.level <= '0;
    bid_push_lookup.pipe <= '0;
    bid_push_lookup.tag <= entry_tag;
    bid_push_lookup.dst <= entry_dst;
  end

  // Send results, misses and parity errors to the exit queue
  always_ff @(posedge clk) begin
    if (reset) begin
      exit_push <= 1'b0;
    end else begin
      exit_push <= entry_lookup && (entry_parity_error || !entry_subtrie);
    end
  end

  always_ff @(posedge push_clk) begin
    exit_push_entry.tag <= entry_tag;
    exit_push_entry.pipe <= '0;
    exit_push_entry.local_pipe <= 1'b1;
    exit_push_entry.epoch <= entry_epoch;
    if (entry_parity_error) begin
      exit_push_entry.code <= EXIT_ROOT_PARITY;
      exit_push_entry.ptr <= '0;
    end else if (entry_result) begin
      exit_push_entry.code <= EXIT_HIT;
      exit_push_entry.ptr <= entry.best_ptr;
    end else begin
      exit_push_entry.code <= EXIT_MISS;
      exit_push_entry.ptr <= '0;
    end
  end

  // Hold keys back while a queue could overflow
  // The flag is registered, so it leaves room for the read of this cycle and
  // of the next besides the lookups already between the SRAM and the queues.
  assign pending = 3'(read_lookup) + 3'(entry_lookup) + 3'(bid_push || exit_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 1'b0;
    end else begin
      space <= (32'(pending) + 32'(bid_count) + 2 <= BID_DEPTH)
            && (32'(pending) + 32'(exit_count) + 2 <= EXIT_DEPTH);
    end
  end

endmodule
