// Simulation model of the kit's integrated clock gate, for the project's own simulations
// Written from the cell's Liberty function: a latch, open while CLK is low, holds ENA or SE,
// and GCLK is CLK and the latch. GCLK is a continuous assignment, so a register on GCLK runs
// in the same scheduling step as a register on CLK and samples the values from before the
// edge, as in the chip.

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
