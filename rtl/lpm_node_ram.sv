// Node bank, 256 x 64

module lpm_node_ram
  import lpm_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [NODE_W-1:0]  wdata,
  output logic [NODE_W-1:0]  rdata
);

  logic ram_clk;

  // Gate the macro clock on its own enable
  lpm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Read data is valid only in the cycle after a read. After a clock without a read the
  // macro drives X, and with its clock gated it holds the last word. The logic reads neither.
  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
