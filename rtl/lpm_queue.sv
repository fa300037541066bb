// Single-clock queue

module lpm_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      clear,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [WIDTH-1:0]          head_data,
  output logic [$clog2(DEPTH):0]    count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int GATE_MIN_W = 8;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;

  // Store pushed entries
  // Gate an entry's clock only at 8 bits or more, because a narrower entry does not repay
  // the gate's own clock pin.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_write;
    logic [WIDTH-1:0] entry;

    assign entry_write = push && (write_pointer == POINTER_W'(index));
    assign entries[index] = entry;

    if (WIDTH >= GATE_MIN_W) begin : g_gated
      logic entry_clk;

      lpm_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (entry_write) begin
          entry <= push_data;
        end
      end
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Count entries
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];

endmodule
