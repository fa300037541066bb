// In-flight and epoch counts

module lpm_inflight
  import lpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,
  input  logic                          half_reset_core,
  input  logic                          half_edge,

  // Root reads of lookups
  input  logic                          key_read,
  input  logic                          key_epoch,

  // Results from the result table
  input  logic                          result_valid,
  input  logic                          result_epoch,

  // Drain and epoch reports
  output logic                          drain,
  output logic                          drain_view,
  output logic [1:0]                    epoch_empty
);

  localparam int COUNT_W = $clog2(INFLIGHT_MAX) + 1;

  logic [COUNT_W-1:0] inflight;
  logic [COUNT_W-1:0] epoch_count [2];
  logic               drain_next;
  logic               count_clk;

  // Clock the counts on a root read, a result or a reset
  lpm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset || key_read || result_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Count lookups between root read and result
  always_ff @(posedge count_clk) begin
    if (reset) begin
      inflight <= '0;
    end else if (key_read && !result_valid) begin
      inflight <= inflight + 1'b1;
    end else if (result_valid && !key_read) begin
      inflight <= inflight - 1'b1;
    end
  end

  // Count lookups per epoch
  for (genvar value = 0; value < 2; value++) begin : g_epoch
    logic up;
    logic down;

    assign up = key_read && (key_epoch == value);
    assign down = result_valid && (result_epoch == value);

    always_ff @(posedge count_clk) begin
      if (reset) begin
        epoch_count[value] <= '0;
      end else if (up && !down) begin
        epoch_count[value] <= epoch_count[value] + 1'b1;
      end else if (down && !up) begin
        epoch_count[value] <= epoch_count[value] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        epoch_empty[value] <= 1'b1;
      end else begin
        epoch_empty[value] <= (epoch_count[value] == '0);
      end
    end
  end

  // Drain the pipe after a half reset
  // Results of lookups taken before the half reset are dropped, and no new
  // key is read until the last of them has returned.
  assign drain_next = half_reset_core || (drain && (inflight != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 1'b0;
    end else begin
      drain <= drain_next;
    end
  end

  // Show the drain to the half side between half edges
  always_ff @(posedge clk) begin
    if (!half_edge) begin
      if (reset) begin
        drain_view <= 1'b0;
      end else begin
        drain_view <= drain_next;
      end
    end
  end
endmodule
