// Single-clock queue testbench

module queue_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH = 37;
  localparam int DEPTH = 4;

  logic clk = 1'b0;
  logic clear = 1'b1;
  logic push = 1'b0;
  logic pop = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic [$clog2(DEPTH):0] count;
  logic [WIDTH-1:0] model [$];
  int errors = 0;
  int pushes = 0;
  int checks = 0;

  lpm_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .clear      (clear),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  always #444 clk = ~clk;

  // Drive pushes and pops from registers, with new data on every edge
  // The data changes on the same edge on which an entry takes it, so an entry clocked on
  // the wrong edge takes the next word.
  always_ff @(posedge clk) begin
    push_data <= WIDTH'({$urandom, $urandom});
    if (!clear) begin
      push <= (model.size() < DEPTH - 1) && ($urandom_range(0, 2) != 0);
      pop <= (model.size() > 1) && ($urandom_range(0, 2) == 0);
    end
  end

  // Keep the model and compare the head between edges
  always @(posedge clk) begin
    if (!clear) begin
      if (pop && model.size() > 0) begin
        void'(model.pop_front());
      end
      if (push) begin
        model.push_back(push_data);
        pushes++;
      end
    end
  end

  always @(negedge clk) begin
    if (!clear && model.size() > 0) begin
      checks++;
      if (head_data !== model[0] || head_valid !== 1'b1 || count !== ($clog2(DEPTH) + 1)'(model.size())) begin
        errors++;
        if (errors <= 10) begin
          $display("queue: at %0t head %h valid %b count %0d, expected %h and %0d entries", $time, head_data, head_valid, count, model[0], model.size());
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    clear <= 1'b0;
    repeat (5000) @(posedge clk);
    $display("queue: %0d pushes, %0d heads checked, %0d errors", pushes, checks, errors);
    if (errors == 0 && pushes > 1000) begin
      $display("QUEUE PASS");
    end else begin
      $display("QUEUE FAIL");
    end
    $finish;
  end

endmodule
