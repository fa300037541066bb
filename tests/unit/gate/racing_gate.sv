// A model of the clock gate that races, for the clock gate testbench to fail on
// GCLK is a nonblocking assignment, so it rises in the update step of the edge, after the
// registers on the ungated clock have taken their new values.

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

  always @(CLK or open_latch) begin
    GCLK <= CLK & open_latch;
  end

endmodule
