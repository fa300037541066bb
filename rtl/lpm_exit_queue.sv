// Exit queue

module lpm_exit_queue
  import lpm_pkg::*;
#(
  parameter int ROOT_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,

  // Exits at the root
  input  logic                        root_push,
  input  exit_t                       root_exit,
  output logic [$clog2(ROOT_DEPTH):0] root_count,

  // Lookups leaving the ring
  input  logic                        leave_valid,
  input  logic [EXIT_W-1:0]           leave_data,
  output logic                        leave_ready,

  // Exit link to the result table
  output logic                        exit_valid,
  output logic [EXIT_W-1:0]           exit_data,
  input  logic                        exit_credit
);

  localparam int LEAVE_DEPTH = 4;
  localparam int CREDIT_COUNT_W = 5;

  logic                            root_head_valid;
  logic [EXIT_W-1:0]               root_head;
  logic                            leave_push;
  logic                            leave_head_valid;
  logic [EXIT_W-1:0]               leave_head;
  logic [$clog2(LEAVE_DEPTH):0]    leave_count;
  logic                            credit_in;
  logic [CREDIT_COUNT_W-1:0]       credits;
  logic                            can_send;
  logic                            prefer_leave;
  logic                            send_root;
  logic                            send_leave;
  logic                            send;

  // Queue root exits
  lpm_queue #(
    .WIDTH (EXIT_W),
    .DEPTH (ROOT_DEPTH)
  ) u_root_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (reset),
    .push       (root_push),
    .push_data  (root_exit),
    .pop        (send_root),
    .head_valid (root_head_valid),
    .head_data  (root_head),
    .count      (root_count)
  );

  // Queue lookups leaving the ring
  assign leave_ready = (leave_count < ($clog2(LEAVE_DEPTH) + 1)'(LEAVE_DEPTH));
  assign leave_push = leave_valid && leave_ready;

  lpm_queue #(
    .WIDTH (EXIT_W),
    .DEPTH (LEAVE_DEPTH)
  ) u_leave_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (reset),
    .push       (leave_push),
    .push_data  (leave_data),
    .pop        (send_leave),
    .head_valid (leave_head_valid),
    .head_data  (leave_head),
    .count      (leave_count)
  );

  // Count credits from the result table
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= exit_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else if (credit_in && !send) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_in) begin
      credits <= credits - 1'b1;
    end
  end

  // Alternate between the two queues when both wait
  // The ring drains through this queue, so root exits must never hold off
  // leaving lookups for more than one credit in a row.
  assign can_send = (credits != '0);
  assign send_leave = can_send && leave_head_valid && (prefer_leave || !root_head_valid);
  assign send_root = can_send && root_head_valid && (!prefer_leave || !leave_head_valid);
  assign send = send_leave || send_root;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_leave <= 1'b1;
    end else if (send_root) begin
      prefer_leave <= 1'b1;
    end else if (send_leave) begin
      prefer_leave <= 1'b0;
    end
  end

  // Drive the exit link
  always_ff @(posedge clk) begin
    if (reset) begin
      exit_valid <= 1'b0;
    end else begin
      exit_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send_leave) begin
      exit_data <= leave_head;
    end else if (send_root) begin
      exit_data <= root_head;
    end
  end

endmodule
