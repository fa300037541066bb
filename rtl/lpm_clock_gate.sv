// Clock gate
// The kit's integrated clock gate. Its latch is open while clk is low and holds enable or
// test_enable, and gated_clk is clk while the latch holds 1. The latch closes at the rising
// edge of clk, so enable has a setup and a hold check against that edge at the gate, and a
// change of enable launched by that edge acts on the next one. test_enable is the level's
// scan_en: in scan shift every gated register takes every edge.

module lpm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
