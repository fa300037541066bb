// Saturating event counter

module lpm_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  // Below 2^32 - 2^LOW_W no step can overflow, so only the low bits ever saturate
  localparam int LOW_W = 4;

  logic [STEP_W-1:0] step_seen;
  logic near_full;
  logic [LOW_W:0] low_sum;
  logic saturate;
  logic [31:0] count_next;
  logic count_clk;

  // Register the step, so that its source has the whole clock
  always_ff @(posedge clk) begin
    if (clear) begin
      step_seen <= '0;
    end else begin
      step_seen <= step;
    end
  end

  // Add, stopping at the top
  assign near_full = &count[31:LOW_W];
  assign low_sum = {1'b0, count[LOW_W-1:0]} + (LOW_W + 1)'(step_seen);
  assign saturate = near_full && low_sum[LOW_W];
  assign count_next = saturate ? '1 : count + 32'(step_seen);

  // Clock the count only on a step or a clear
  lpm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || (step_seen != '0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
