// Crossbar stand-in for the top's unit test

module lpm_crossbar
  import lpm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [STAGES-1:0]               bid_valid,
  input  logic [STAGES*3-1:0]             bid_stage,
  input  logic [STAGES*LOOKUP_W-1:0]      bid_data,
  output logic [STAGES-1:0]               bid_credit,
  output logic [STAGES*2-1:0]             inj_valid,
  output logic [STAGES*2*LOOKUP_W-1:0]    inj_data,
  input  logic [STAGES*2-1:0]             inj_credit
);

  assign bid_credit = '0;
  assign inj_valid = '0;
  assign inj_data = '0;

endmodule
