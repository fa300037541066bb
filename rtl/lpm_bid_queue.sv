// Bid queue

module lpm_bid_queue
  import lpm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,

  // Bids from the root lookup
  input  logic                  push,
  input  logic [2:0]            push_stage,
  input  lookup_t               push_lookup,
  output logic [$clog2(DEPTH):0] count,

  // Bid link to the crossbar
  output logic                  bid_valid,
  output logic [2:0]            bid_stage,
  output logic [LOOKUP_W-1:0]   bid_data,
  input  logic                  bid_credit
);

  localparam int CREDIT_COUNT_W = 5;

  logic                      head_valid;
  logic [2 + LOOKUP_W:0]     head_data;
  logic                      send;
  logic                      credit_in;
  logic [CREDIT_COUNT_W-1:0] credits;

  // Queue bids
  lpm_queue #(
    .WIDTH (3 + LOOKUP_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (reset),
    .push       (push),
    .push_data  ({push_stage, push_lookup}),
    .pop        (send),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  // Count credits from the crossbar
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= bid_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else if (credit_in && !send) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_in) begin
      credits <= credits - 1'b1;
    end
  end

  // Send one bid per clock against a credit
  assign send = head_valid && (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      bid_valid <= 1'b0;
    end else begin
      bid_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bid_stage <= head_data[2 + LOOKUP_W:LOOKUP_W];
      bid_data <= head_data[LOOKUP_W-1:0];
    end
  end

endmodule
