// Result return

module lpm_return
  import lpm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         half_clk,
  input  logic                         scan_en,
  input  logic                         core_reset,
  input  logic                         half_edge,
  input  logic                         core_clear,
  input  logic                         half_clear,
  input  logic                         drop,

  // Result link from the result table (core clock)
  input  logic                         ret_valid,
  input  logic [RESULT_LINK_W-1:0]     ret_data,

  // Arrivals for the in-flight counts (core clock)
  output logic                         result_valid,
  output logic                         result_epoch,

  // Results handed to the pipe (half clock)
  output logic                         result_delivered,

  // Pipe result port (half clock)
  output logic                         pipe_res_valid,
  output logic [TAG_W-1:0]             pipe_res_tag,
  output logic [NEXT_HOP_W-1:0]        pipe_res_data,
  output logic [1:0]                   pipe_res_status
);

  localparam int DEPTH = INFLIGHT_MAX;
  localparam int POINTER_W = $clog2(DEPTH) + 1;
  localparam int ENTRY_W = TAG_W + NEXT_HOP_W + 2;

  result_t                       result;
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic                          result_write;
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          write_pointer_next;
  logic [POINTER_W-1:0]          write_pointer_view;
  logic [POINTER_W-1:0]          read_pointer;
  logic                          result_available;
  logic [ENTRY_W-1:0]            head;

  // Register the result link
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= ret_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ret_valid) begin
      result <= ret_data;
    end
  end

  assign result_epoch = result.epoch;

  // Write results unless the pipe is being drained (core clock)
  assign result_write = result_valid && !drop && !core_clear;
  assign write_pointer_next = write_pointer + POINTER_W'(result_write);

  // Store results, one clock gate for each entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic               entry_write;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign entry_write = result_write && (write_pointer[POINTER_W-2:0] == (POINTER_W-1)'(index));
    assign entries[index] = entry;

    lpm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {result.tag, result.data, result.status};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Show the write pointer to the half side between half edges
  always_ff @(posedge core_clk) begin
    if (!half_edge) begin
      if (core_clear) begin
        write_pointer_view <= '0;
      end else begin
        write_pointer_view <= write_pointer_next;
      end
    end
  end

  // Drive one result per half clock
  assign result_available = (write_pointer_view != read_pointer) && !half_clear;
  assign head = entries[read_pointer[POINTER_W-2:0]];
  assign result_delivered = result_available;

  always_ff @(posedge half_clk) begin
    if (half_clear) begin
      read_pointer <= '0;
    end else if (result_available) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge half_clk) begin
    pipe_res_valid <= result_available;
  end

  always_ff @(posedge half_clk) begin
    if (result_available) begin
      pipe_res_tag <= head[ENTRY_W-1:NEXT_HOP_W + 2];
      pipe_res_data <= head[NEXT_HOP_W + 1:2];
      pipe_res_status <= head[1:0];
    end
  end

endmodule
