// Credited input queue

module lpm_credit_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int FAST_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,

  output logic             credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   write_slot;
  logic [DEPTH-1:0]   read_slot;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] pending;
  logic [FAST_W-1:0]  head_fast;
  logic [WIDTH-1:0]   head_slow;
  logic [DEPTH-1:0]   after_slot;
  logic [WIDTH-1:0]   after_data;

  // Pointers are one-hot, so a pop moves only the read pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // Clock each entry only on its own write. Entries carry no reset.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    lpm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[slot] = entry;
  end

  // Occupancy
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // Select the head
  always_comb begin
    head_slow = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_slow = head_slow | ({WIDTH{read_slot[slot]}} & entries[slot]);
    end
  end

  assign head_data = {head_slow[WIDTH-1:FAST_W], head_fast};

  // Keep the low bits of the head in a register of their own, so that arbitration on them
  // starts at a flop rather than behind the head multiplexer
  assign after_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    after_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      after_data = after_data | ({WIDTH{after_slot[slot]}} & entries[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count > COUNT_W'(1)) begin
      head_fast <= after_data[FAST_W-1:0];
    end else if (pop || count == '0) begin
      head_fast <= push_data[FAST_W-1:0];
    end
  end

  // Return one credit per freed entry, and the initial ones after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= COUNT_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      credit <= pop | (pending != '0);
      if (!pop && pending != '0) begin
        pending <= pending - 1'b1;
      end
    end
  end

  // Credits bound the occupancy
  // The checks hold in functional mode. With scan_en high every clock gate is open, so the
  // entries load on every edge and the fast head no longer matches them.
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) !(push && count == COUNT_W'(DEPTH)));
  no_empty_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) !(pop && !head_valid));
  fast_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) !head_valid || head_fast == head_slow[FAST_W-1:0]);

endmodule
