// Stage slot index queue

module lpm_stage_index_fifo #(
  parameter int DEPTH = 32,
  parameter int PUSH_PORTS = 4,
  parameter int POP_PORTS = 4,
  parameter bit START_FULL = 1'b0,
  parameter int WIDTH = $clog2(DEPTH),
  parameter int COUNT_W = $clog2(DEPTH + 1),
  parameter int POP_W = $clog2(POP_PORTS + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Pushes, taken in port order
  input  logic [PUSH_PORTS-1:0]               push_valid,
  input  logic [PUSH_PORTS-1:0][WIDTH-1:0]    push_index,

  // Oldest entries, registered, and how many of them leave. An entry shows here
  // from the second clock after its push.
  output logic [POP_PORTS-1:0][WIDTH-1:0]     head_index,
  input  logic [POP_W-1:0]                    pop_count,

  output logic [COUNT_W-1:0]                  count,
  output logic [COUNT_W-1:0]                  count_next
);

  localparam int MAX_STEP = (PUSH_PORTS > POP_PORTS) ? PUSH_PORTS : POP_PORTS;
  localparam int SUM_W = $clog2(DEPTH + MAX_STEP + 1);

  // Pointers are one-hot, so that moving one is a rotation and reading is an AND-OR
  logic [DEPTH-1:0][WIDTH-1:0]           storage;
  logic [DEPTH-1:0][WIDTH-1:0]           storage_next;
  logic [DEPTH-1:0]                      head;
  logic [DEPTH-1:0]                      tail;
  logic [COUNT_W-1:0]                    ready;

  logic [PUSH_PORTS-1:0][DEPTH-1:0]      push_position;
  logic [COUNT_W-1:0]                    push_count;
  logic [2*POP_PORTS-1:0][WIDTH-1:0]     window;
  logic [POP_PORTS-1:0][WIDTH-1:0]       head_index_next;

  function automatic logic [DEPTH-1:0] advance(logic [DEPTH-1:0] pointer, logic [SUM_W-1:0] step);
    logic [DEPTH-1:0] moved;
    moved = '0;
    for (int k = 0; k <= MAX_STEP; k++) begin
      moved |= (step == SUM_W'(k)) ? ((pointer << k) | (pointer >> (DEPTH - k))) : '0;
    end
    return moved;
  endfunction

  // Place pushes after the tail
  always_comb begin
    push_count = '0;
    for (int i = 0; i < PUSH_PORTS; i++) begin
      push_position[i] = push_valid[i] ? advance(tail, SUM_W'(push_count)) : '0;
      push_count = push_count + COUNT_W'(push_valid[i]);
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic hit;
      hit = 1'b0;
      storage_next[j] = '0;
      for (int i = 0; i < PUSH_PORTS; i++) begin
        hit |= push_position[i][j];
        storage_next[j] |= push_position[i][j] ? push_index[i] : '0;
      end
      if (!hit) begin
        storage_next[j] = storage[j];
      end
    end
  end

  assign count_next = count + push_count - COUNT_W'(pop_count);

  // Read the stored entries past the head, then pick by the pop count, which comes late
  always_comb begin
    for (int r = 0; r < 2 * POP_PORTS; r++) begin
      window[r] = '0;
      for (int j = 0; j < DEPTH; j++) begin
        window[r] |= head[(j + DEPTH - r) % DEPTH] ? storage[j] : '0;
      end
    end
    for (int r = 0; r < POP_PORTS; r++) begin
      head_index_next[r] = '0;
      for (int k = 0; k <= POP_PORTS; k++) begin
        head_index_next[r] |= (pop_count == POP_W'(k)) ? window[k + r] : '0;
      end
    end
  end

  // Gate the entries and the tail on a push, the head on a pop
  // Both gates are open in reset, which sets the pointers and a full queue's entries.
  logic push_clk;
  logic pop_clk;

  lpm_clock_gate u_push_gate (
    .clk         (clk),
    .enable      ((push_valid != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  lpm_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      ((pop_count != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  // Move pointers and count
  always_ff @(posedge pop_clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
    end else begin
      head <= advance(head, SUM_W'(pop_count));
    end
  end

  always_ff @(posedge push_clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
    end else begin
      tail <= advance(tail, SUM_W'(push_count));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= START_FULL ? COUNT_W'(DEPTH) : '0;
      ready <= START_FULL ? COUNT_W'(DEPTH) : '0;
    end else begin
      count <= count_next;
      ready <= count - COUNT_W'(pop_count);
    end
  end

  // Write entries and register the next oldest ones
  // An entry that no push reaches keeps its value through its own select.
  if (START_FULL) begin : g_start_full
    always_ff @(posedge push_clk) begin
      if (!rst_n) begin
        for (int j = 0; j < DEPTH; j++) begin
          storage[j] <= WIDTH'(j);
        end
      end else begin
        storage <= storage_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int r = 0; r < POP_PORTS; r++) begin
          head_index[r] <= WIDTH'(r);
        end
      end else begin
        head_index <= head_index_next;
      end
    end
  end else begin : g_start_empty
    always_ff @(posedge push_clk) begin
      storage <= storage_next;
    end

    always_ff @(posedge clk) begin
      head_index <= head_index_next;
    end
  end

  // Check occupancy
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) COUNT_W'(pop_count) <= ready)
    else $error("index queue popped an entry that its heads do not show yet");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
                   (SUM_W'(count) + SUM_W'(push_count) - SUM_W'(pop_count)) <= SUM_W'(DEPTH))
    else $error("index queue overflowed");

endmodule
