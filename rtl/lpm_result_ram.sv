// Result bank, 2048 x 39

module lpm_result_ram
  import lpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      ce,
  input  logic                      we,
  input  logic [RESULT_INDEX_W-1:0] addr,
  input  logic [RESULT_W-1:0]       wdata,
  output logic [RESULT_W-1:0]       rdata
);

  logic ram_clk;

  // Clock the macro only on an access, since its clock pin draws power on every edge
  lpm_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Read data is valid only in the cycle after a read
  fakeram7_2048x39 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
