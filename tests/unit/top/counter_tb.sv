// Saturating counter testbench

module counter_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic clear = 1'b1;
  logic [3:0] step = '0;
  logic [3:0] previous;
  logic [31:0] count;
  logic single_step = 1'b0;
  logic single_previous;
  logic [31:0] single_count;
  logic [32:0] expected;
  int errors = 0;
  int saturated = 0;
  int single_saturated = 0;

  // Event sums take four bits, and the traffic and miss counters one
  lpm_counter #(
    .STEP_W (4)
  ) dut (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (step),
    .count   (count)
  );

  lpm_counter #(
    .STEP_W (1)
  ) dut_single (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (single_step),
    .count   (single_count)
  );

  always #444 clk = !clk;

  // Start near the top and compare every clock with a saturating sum, one clock behind the step
  initial begin
    $display("counter saturation, four-bit step");
    @(posedge clk);
    #100;
    clear = 1'b0;
    for (int run = 0; run < 200; run++) begin
      expected = 33'h0_FFFF_FFFF - 33'($urandom_range(0, 40));
      step = '0;
      force dut.count = expected[31:0];
      repeat (2) @(posedge clk);
      #100;
      release dut.count;
      previous = '0;
      for (int i = 0; i < 8; i++) begin
        step = 4'($urandom_range(0, 15));
        @(posedge clk);
        expected = expected + 33'(previous);
        if (expected[32]) begin
          expected = 33'h0_FFFF_FFFF;
          saturated++;
        end
        previous = step;
        #100;
        if (count !== expected[31:0]) begin
          errors++;
          $error("count %h, expected %h", count, expected[31:0]);
        end
      end
    end

    // Repeat with a one-bit step, which is mostly set so that the top is reached
    $display("counter saturation, one-bit step");
    step = '0;
    for (int run = 0; run < 200; run++) begin
      expected = 33'h0_FFFF_FFFF - 33'($urandom_range(0, 24));
      single_step = 1'b0;
      force dut_single.count = expected[31:0];
      repeat (2) @(posedge clk);
      #100;
      release dut_single.count;
      single_previous = 1'b0;
      for (int i = 0; i < 32; i++) begin
        single_step = ($urandom_range(0, 3) != 0);
        @(posedge clk);
        expected = expected + 33'(single_previous);
        if (expected[32]) begin
          expected = 33'h0_FFFF_FFFF;
          single_saturated++;
        end
        single_previous = single_step;
        #100;
        if (single_count !== expected[31:0]) begin
          errors++;
          $error("one-bit count %h, expected %h", single_count, expected[31:0]);
        end
      end
    end

    // Fail a run that never stepped past the top
    $display("counter: %0d four-bit and %0d one-bit steps past the top", saturated, single_saturated);
    if (saturated == 0 || single_saturated == 0) begin
      errors++;
      $error("a counter never stepped past the top");
    end
    if (errors == 0) begin
      $display("COUNTER PASS");
    end else begin
      $error("COUNTER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
