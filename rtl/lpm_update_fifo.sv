// Update stream input FIFO

module lpm_update_fifo #(
  parameter int WIDTH = 96
) (
  // Update clock side
  input  logic        update_clk,
  input  logic        update_reset_n,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [WIDTH-1:0] upd_data,

  // Core clock side
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_reset_update_view_n,
  input  logic [1:0]  update_phase,
  output logic        head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = 3;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_pointer_shown;
  logic [POINTER_W-1:0] used_next;
  logic core_reset_seen_n;
  logic update_reset_seen_n;
  logic write_side_reset_n;
  logic read_side_reset_n;
  logic push;

  // Either reset clears both sides. The read side sees an update reset before the write pointer
  // clears, so it never reads against a stale pointer. The write side reads the core reset's
  // view, which changes only between update edges.
  always_ff @(posedge update_clk) begin
    core_reset_seen_n <= core_reset_update_view_n;
  end

  always_ff @(posedge clk) begin
    update_reset_seen_n <= update_reset_n;
  end

  assign write_side_reset_n = update_reset_n && core_reset_seen_n;
  assign read_side_reset_n = core_reset_n && update_reset_seen_n;

  // Write on the update clock
  assign push = upd_valid && upd_ready;
  assign write_pointer_next = write_pointer + POINTER_W'(push);

  always_ff @(posedge update_clk) begin
    if (push) begin
      entries[write_pointer[POINTER_W-2:0]] <= upd_data;
    end
  end

  // Keep ready registered, judged against the read pointer of the last update edge
  assign used_next = write_pointer_next - read_pointer_shown;

  always_ff @(posedge update_clk) begin
    if (!write_side_reset_n) begin
      write_pointer <= '0;
      upd_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      upd_ready <= used_next != POINTER_W'(DEPTH);
    end
  end

  // Read on the core clock
  assign head_valid = read_side_reset_n && (write_pointer != read_pointer);
  assign head_data = entries[read_pointer[POINTER_W-2:0]];

  always_ff @(posedge clk) begin
    if (!read_side_reset_n) begin
      read_pointer <= '0;
    end else if (pop && head_valid) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Show the read pointer to the update side on every core edge but the update edge, so
  // that the update side samples it one core cycle or more after it changes
  always_ff @(posedge clk) begin
    if (update_phase != 2'd1) begin
      read_pointer_shown <= read_side_reset_n ? read_pointer : '0;
    end
  end

endmodule
