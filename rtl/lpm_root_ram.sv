// Root table copy, 256 x 32

module lpm_root_ram
  import lpm_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [ROOT_W-1:0]  wdata,
  output logic [ROOT_W-1:0]  rdata
);

  logic ram_clk;

  // Clock the macro only on its accesses
  lpm_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // Read data is valid only in the cycle after a read
  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
