// Clock gate testbench
// A register behind lpm_clock_gate must take, on each edge that the gate passes, the values
// that ungated registers held before that edge. The gate's enable, the register's data and
// its synchronous reset all come from ungated registers that change on the same edges, in
// a random pattern, and the reset is released on an edge on which the enable also changes.
// A reference register on the ungated clock with a hold multiplexer gives the expected value.
// In scan shift (test_enable high) the gated register takes every edge.

module clock_gate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic gated_clk;

  // Ungated sources, all loaded on the rising edge of clk
  logic [7:0] count = '0;
  logic load = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Gated register and its reference
  logic [7:0] held;
  logic [7:0] expected;

  int errors = 0;
  int gated_edges = 0;
  int passed_edges = 0;
  int release_edges = 0;
  logic started = 1'b0;

  always #444 clk = ~clk;

  lpm_clock_gate dut (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Gated register: no hold multiplexer, its reset is in the gate's enable
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= count;
    end
  end

  // Reference on the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (load || scan_en) begin
      expected <= count;
    end
  end

  // Sources change on the same edges as the gated register
  always_ff @(posedge clk) begin
    count <= count + 8'd1 + 8'($urandom_range(0, 3));
  end

  // Stimulus: random enables, reset pulses whose release meets an enable change, and scan
  initial begin
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    started <= 1'b1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk);
      load <= ($urandom_range(0, 3) == 0);
      if (cycle % 97 == 50) begin
        rst_n <= 1'b0;
      end else if (cycle % 97 == 53) begin
        rst_n <= 1'b1;
        load <= !load;
        release_edges++;
      end else if (cycle % 97 == 0) begin
        rst_n <= 1'b1;
      end
      if (cycle % 500 == 300) begin
        scan_en <= 1'b1;
      end else if (cycle % 500 == 340) begin
        scan_en <= 1'b0;
      end
    end
    @(posedge clk);
    $display("clock gate: %0d edges passed, %0d held back, %0d reset releases, %0d errors",
             passed_edges, gated_edges, release_edges, errors);
    if (errors == 0 && passed_edges > 0 && gated_edges > 0 && release_edges > 0) begin
      $display("CLOCK_GATE PASS");
    end else begin
      $display("CLOCK_GATE FAIL");
    end
    $finish;
  end

  // Compare in the low phase, after every update of the edge
  always @(negedge clk) begin
    if (started) begin
      if (held !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("clock gate: at %0t the gated register holds %0d, expected %0d", $time, held, expected);
        end
      end
    end
  end

  // Count the edges that the gate passed and held back
  always @(posedge clk) begin
    #1;
    if (gated_clk) begin
      passed_edges++;
    end else begin
      gated_edges++;
    end
  end

endmodule
