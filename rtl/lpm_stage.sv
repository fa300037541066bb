// Ring stage

module lpm_stage
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Ring from the west stage
  input  logic [RING_LANES-1:0]          ring_in_valid,
  input  logic [RING_LANES*LOOKUP_W-1:0] ring_in_data,
  output logic [CREDIT_W-1:0]            ring_in_credit,

  // Ring to the east stage
  output logic [RING_LANES-1:0]          ring_out_valid,
  output logic [RING_LANES*LOOKUP_W-1:0] ring_out_data,
  input  logic [CREDIT_W-1:0]            ring_out_credit,

  // Injections from the crossbar
  input  logic [1:0]                     inj_valid,
  input  logic [2*LOOKUP_W-1:0]          inj_data,
  output logic [1:0]                     inj_credit,

  // Lookups leaving the ring, to the exit queue
  output logic                           leave_valid,
  output logic [EXIT_W-1:0]              leave_data,
  input  logic                           leave_ready,

  // Node table access from the update engine
  input  logic                           node_access_valid,
  input  logic                           node_access_write,
  input  logic [BANK_W-1:0]              node_access_bank,
  input  logic [INDEX_W-1:0]             node_access_index,
  input  logic [NODE_W-1:0]              node_access_wdata,
  output logic                           node_access_rvalid,
  output logic [NODE_W-1:0]              node_access_rdata
);

  localparam int PORTS = RING_LANES + 2;
  localparam int SLOT_W = $clog2(STAGE_SLOTS);
  localparam int COUNT_W = $clog2(STAGE_SLOTS + 1);
  localparam int LANE_W = $clog2(RING_LANES + 1);
  localparam int PORT_W = $clog2(PORTS + 1);
  localparam int LAST_LEVEL = 5;

  // Ring credits cover three clocks of full-rate traffic. A wider window lets the west
  // stage hold idle credits that injection needs (cycle model: 73% accepted at five).
  // Injection credits cover two a clock for four clocks.
  localparam int RING_WINDOW = 3 * RING_LANES;
  localparam int INJECT_WINDOW = 8;

  typedef struct packed {
    logic [PTR_W-1:0]   best_ptr;
    logic               best_valid;
    logic [INDEX_W-1:0] index;
    logic [BANK_W-1:0]  bank;
    logic [LEVEL_W-1:0] level;
  } walk_t;

  typedef struct packed {
    logic               epoch;
    logic [PIPE_W-1:0]  pipe;
    logic [TAG_W-1:0]   tag;
    logic [23:0]        dst;
  } key_t;

  // Input registers
  logic [PORTS-1:0]                 arrival_valid;
  lookup_t [PORTS-1:0]              arrival;
  logic [CREDIT_W-1:0]              east_credit_in;

  // Table access
  logic                             access_valid;
  logic                             access_write;
  logic [BANK_W-1:0]                access_bank;
  logic [INDEX_W-1:0]               access_index;
  logic [NODE_W-1:0]                access_wdata;
  logic                             access_read;
  logic [BANK_W-1:0]                access_read_bank;
  logic                             read_data_clk;

  // Slot allocation
  logic [PORTS-1:0][PORT_W-1:0]      arrival_rank;
  logic [PORT_W-1:0]                 arrival_count;
  logic [PORT_W-1:0]                 ring_arrival_count;
  logic [PORT_W-1:0]                 inject_arrival_count;
  logic [PORTS-1:0][SLOT_W-1:0]      free_head;
  logic [PORTS-1:0][SLOT_W-1:0]      arrival_slot;
  logic [PORTS-1:0][STAGE_SLOTS-1:0] arrival_target;
  logic [PORTS-1:0][3:0]             arrival_nibble;
  logic [PORTS-1:0]                  arrival_last;
  logic [PORTS-1:0][INDEX_W-1:0]     arrival_index;
  logic [RING_LANES:0]               free_push_valid;
  logic [RING_LANES:0][SLOT_W-1:0]   free_push_slot;
  logic [COUNT_W-1:0]                free_slots;
  logic [COUNT_W-1:0]                free_slots_next;
  logic [COUNT_W-1:0]                free_ready;

  // Slot contents
  key_t [STAGE_SLOTS-1:0]              slot_key;
  walk_t [STAGE_SLOTS-1:0]             slot_walk;
  logic [STAGE_SLOTS-1:0]              slot_parity_error;
  logic [STAGE_SLOTS-1:0][3:0]         slot_nibble;
  logic [STAGE_SLOTS-1:0]              slot_last;
  logic [STAGE_SLOTS-1:0][SLOT_W-1:0]  slot_link;

  logic [STAGE_SLOTS-1:0]              key_write;
  key_t [STAGE_SLOTS-1:0]              key_in;
  logic [STAGE_SLOTS-1:0][3:0]         nibble_in;
  logic [STAGE_SLOTS-1:0]              last_in;
  logic [STAGE_SLOTS-1:0]              walk_write;
  walk_t [STAGE_SLOTS-1:0]             walk_in;
  logic [STAGE_SLOTS-1:0]              result_write;
  logic [STAGE_SLOTS-1:0]              parity_in;
  logic [STAGE_SLOTS-1:0]              link_write;
  logic [STAGE_SLOTS-1:0][SLOT_W-1:0]  link_in;
  logic                                link_clk;

  // Bank bids
  logic [BANKS-1:0][PORTS-1:0]         arrival_want;
  logic [BANKS-1:0][SLOT_W-1:0]        head_slot;
  logic [BANKS-1:0][SLOT_W-1:0]        refill_slot;
  logic [BANKS-1:0]                    ram_ce;
  logic [BANKS-1:0]                    ram_we;
  logic [BANKS-1:0][INDEX_W-1:0]       ram_addr;
  logic [BANKS-1:0][NODE_W-1:0]        ram_rdata;
  logic [BANKS-1:0]                    grant_valid;
  logic [BANKS-1:0][SLOT_W-1:0]        grant_slot;
  logic [BANKS-1:0][3:0]               grant_nibble;
  logic [BANKS-1:0]                    grant_last;
  logic [BANKS-1:0][PORTS-1:0]         bid_wait;
  logic [BANKS-1:0][PORTS-1:0][SLOT_W-1:0] bid_link;
  logic [BANKS-1:0]                    append_valid;
  logic [BANKS-1:0][SLOT_W-1:0]        append_slot;
  logic [BANKS-1:0][SLOT_W-1:0]        append_link;
  logic [PORTS-1:0]                    port_wait;
  logic [PORTS-1:0][SLOT_W-1:0]        port_link;

  // Evaluated lookups
  logic [BANKS-1:0][SLOT_W-1:0]        read_slot;
  logic [BANKS-1:0]                    read_east;
  logic [BANKS-1:0]                    read_exit;
  logic [BANKS-1:0]                    result_valid;
  logic [BANKS-1:0][SLOT_W-1:0]        result_slot;
  logic [BANKS-1:0][STAGE_SLOTS-1:0]   result_target;
  logic [BANKS-1:0]                    result_east;
  logic [BANKS-1:0]                    result_parity_error;
  walk_t [BANKS-1:0]                   result_walk;

  // Ring output
  logic [COUNT_W-1:0]                  east_credit;
  logic [COUNT_W-1:0]                  east_credit_next;
  logic [COUNT_W-1:0]                  east_queued;
  logic [COUNT_W-1:0]                  east_queued_next;
  logic [COUNT_W-1:0]                  east_ready_next;
  logic [RING_LANES-1:0][SLOT_W-1:0]   east_head;
  logic [BANKS-1:0]                    east_new;
  logic [BANKS-1:0]                    east_direct;
  logic [BANKS-1:0]                    east_push;
  logic [LANE_W-1:0]                   lanes_sent;
  logic [RING_LANES-1:0]               lane_valid;
  logic [RING_LANES-1:0][SLOT_W-1:0]   lane_slot;
  logic [RING_LANES-1:0][STAGE_SLOTS-1:0] lane_select;
  lookup_t [RING_LANES-1:0]            lane_lookup;

  // Ring output plan for the next clock
  logic [LANE_W-1:0]                   plan_from_queue;
  logic [RING_LANES-1:0]               plan_lane_queue;
  logic [RING_LANES-1:0][BANKS-1:0]    plan_lane_bank;
  logic [BANKS-1:0]                    plan_direct;
  logic [LANE_W-1:0]                   open_next;
  logic [LANE_W-1:0]                   from_queue_next;
  logic [BANKS-1:0][LANE_W:0]          candidate_rank;
  logic [BANKS-1:0]                    direct_next;

  // Exit
  logic                                leave_load;
  logic [COUNT_W-1:0]                  exit_queued;
  logic [COUNT_W-1:0]                  exit_queued_next;
  logic [COUNT_W-1:0]                  exit_ready_next;
  logic [0:0][SLOT_W-1:0]              exit_head;
  logic [BANKS-1:0]                    exit_new;
  logic [BANKS-1:0]                    exit_direct;
  logic                                exit_pop;
  logic                                plan_exit_queue;
  logic [BANKS-1:0]                    plan_exit_bank;
  logic [BANKS-1:0]                    exit_bank_next;
  logic [SLOT_W-1:0]                   exit_slot;
  logic [STAGE_SLOTS-1:0]              exit_select;
  key_t                                exit_key;
  walk_t                               exit_walk;
  logic                                exit_parity_error;
  exit_t                               exit_word;
  logic [SLOT_W-1:0]                   leave_slot;

  // Credits
  logic [COUNT_W-1:0]                  ring_outstanding;
  logic [COUNT_W-1:0]                  inject_outstanding;
  logic [COUNT_W-1:0]                  unassigned;
  logic [COUNT_W-1:0]                  ring_room;
  logic [COUNT_W-1:0]                  after_ring;
  logic [COUNT_W-1:0]                  inject_room;
  logic [CREDIT_W-1:0]                 ring_issue;
  logic [1:0]                          inject_issue;

  function automatic logic [3:0] level_nibble(logic [23:0] dst, logic [LEVEL_W-1:0] level);
    case (level)
      3'd0:    return dst[23:20];
      3'd1:    return dst[19:16];
      3'd2:    return dst[15:12];
      3'd3:    return dst[11:8];
      3'd4:    return dst[7:4];
      3'd5:    return dst[3:0];
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [STAGE_SLOTS-1:0] slot_onehot(logic [SLOT_W-1:0] slot);
    return STAGE_SLOTS'(1) << slot;
  endfunction

  function automatic logic [1:0] exit_code(logic parity_error, logic best_valid);
    if (parity_error) begin
      return EXIT_NODE_PARITY;
    end else if (best_valid) begin
      return EXIT_HIT;
    end else begin
      return EXIT_MISS;
    end
  endfunction

  // Register ring, injection and credit inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      east_credit_in <= '0;
    end else begin
      arrival_valid <= {inj_valid, ring_in_valid};
      east_credit_in <= ring_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= {inj_data, ring_in_data};
  end

  // Register table accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= node_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= node_access_write;
    access_bank <= node_access_bank;
    access_index <= node_access_index;
    access_wdata <= node_access_wdata;
  end

  // Allocate a slot to every arrival
  always_comb begin
    arrival_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      arrival_rank[p] = arrival_count;
      arrival_count = arrival_count + PORT_W'(arrival_valid[p]);
    end
  end

  always_comb begin
    ring_arrival_count = '0;
    for (int p = 0; p < RING_LANES; p++) begin
      ring_arrival_count = ring_arrival_count + PORT_W'(arrival_valid[p]);
    end
    inject_arrival_count = PORT_W'(arrival_valid[RING_LANES]) + PORT_W'(arrival_valid[RING_LANES+1]);
  end

  lpm_stage_index_fifo #(
    .DEPTH      (STAGE_SLOTS),
    .PUSH_PORTS (RING_LANES + 1),
    .POP_PORTS  (PORTS),
    .START_FULL (1'b1)
  ) u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (free_push_valid),
    .push_index (free_push_slot),
    .head_index (free_head),
    .pop_count  (arrival_count),
    .count      (free_slots),
    .count_next (free_slots_next)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      arrival_slot[p] = free_head[arrival_rank[p]];
      arrival_target[p] = arrival_valid[p] ? slot_onehot(arrival_slot[p]) : '0;
      arrival_nibble[p] = level_nibble(arrival[p].dst, arrival[p].level);
      arrival_last[p] = (arrival[p].level >= LEVEL_W'(LAST_LEVEL));
      arrival_index[p] = arrival[p].index;
      for (int b = 0; b < BANKS; b++) begin
        arrival_want[b][p] = arrival_valid[p] && (arrival[p].bank == BANK_W'(b));
      end
    end
  end

  // Merge the wait list links of all banks
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_wait[p] = 1'b0;
      port_link[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_wait[p] |= bid_wait[b][p];
        port_link[p] |= bid_wait[b][p] ? bid_link[b][p] : '0;
      end
    end
  end

  // Select slot writes from arrivals, evaluations and wait list appends
  always_comb begin
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      key_write[s] = 1'b0;
      key_in[s] = '0;
      nibble_in[s] = '0;
      last_in[s] = 1'b0;
      walk_write[s] = 1'b0;
      walk_in[s] = '0;
      result_write[s] = 1'b0;
      parity_in[s] = 1'b0;
      link_write[s] = 1'b0;
      link_in[s] = '0;
      for (int p = 0; p < PORTS; p++) begin
        key_write[s] |= arrival_target[p][s];
        key_in[s] |= arrival_target[p][s] ? {arrival[p].epoch, arrival[p].pipe, arrival[p].tag, arrival[p].dst} : '0;
        nibble_in[s] |= arrival_target[p][s] ? arrival_nibble[p] : '0;
        last_in[s] |= arrival_target[p][s] && arrival_last[p];
        walk_in[s] |= arrival_target[p][s] ? {arrival[p].best_ptr, arrival[p].best_valid, arrival[p].index,
                                              arrival[p].bank, arrival[p].level} : '0;
        link_write[s] |= arrival_target[p][s] && port_wait[p];
        link_in[s] |= arrival_target[p][s] ? port_link[p] : '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        result_write[s] |= result_valid[b] && result_target[b][s];
        walk_in[s] |= (result_valid[b] && result_target[b][s]) ? result_walk[b] : '0;
        parity_in[s] |= result_valid[b] && result_target[b][s] && result_parity_error[b];
        link_write[s] |= append_valid[b] && (append_slot[b] == SLOT_W'(s));
        link_in[s] |= (append_valid[b] && (append_slot[b] == SLOT_W'(s))) ? append_link[b] : '0;
      end
      walk_write[s] = key_write[s] || result_write[s];
    end
  end

  // Write slots
  // A slot's key fields load only on an arrival, and its walk on an arrival or an
  // evaluation, so each has its own gate.
  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : g_slot
    logic key_clk;
    logic walk_clk;

    lpm_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[s]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_key[s] <= key_in[s];
      slot_nibble[s] <= nibble_in[s];
      slot_last[s] <= last_in[s];
    end

    lpm_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_write[s]),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      slot_walk[s] <= walk_in[s];
      if (result_write[s]) begin
        slot_parity_error[s] <= parity_in[s];
      end
    end
  end

  // Write wait list links
  // A link is five bits, so the links of all slots share one gate.
  lpm_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_write != '0),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      if (link_write[s]) begin
        slot_link[s] <= link_in[s];
      end
    end
  end

  // Node banks
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    lpm_node_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce[b]),
      .we      (ram_we[b]),
      .addr    (ram_addr[b]),
      .wdata   (access_wdata),
      .rdata   (ram_rdata[b])
    );
  end

  // Bank bids and node evaluation
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lpm_bank_bid u_bid (
      .clk            (clk),
      .rst_n          (rst_n),
      .access_valid   (access_valid && (access_bank == BANK_W'(b))),
      .access_write   (access_write),
      .access_index   (access_index),
      .arrival_want   (arrival_want[b]),
      .arrival_index  (arrival_index),
      .arrival_nibble (arrival_nibble),
      .arrival_last   (arrival_last),
      .arrival_slot   (arrival_slot),
      .head_slot      (head_slot[b]),
      .refill_slot    (refill_slot[b]),
      .refill_index   (slot_walk[refill_slot[b]].index),
      .refill_nibble  (slot_nibble[refill_slot[b]]),
      .refill_last    (slot_last[refill_slot[b]]),
      .ram_ce         (ram_ce[b]),
      .ram_we         (ram_we[b]),
      .ram_addr       (ram_addr[b]),
      .grant_valid    (grant_valid[b]),
      .grant_slot     (grant_slot[b]),
      .grant_nibble   (grant_nibble[b]),
      .grant_last     (grant_last[b]),
      .arrival_wait   (bid_wait[b]),
      .arrival_link   (bid_link[b]),
      .append_valid   (append_valid[b]),
      .append_slot    (append_slot[b]),
      .append_link    (append_link[b])
    );

    assign refill_slot[b] = slot_link[head_slot[b]];

    lpm_node_eval u_eval (
      .clk                 (clk),
      .rst_n               (rst_n),
      .grant_valid         (grant_valid[b]),
      .grant_slot          (grant_slot[b]),
      .grant_nibble        (grant_nibble[b]),
      .grant_last          (grant_last[b]),
      .ram_rdata           (ram_rdata[b]),
      .read_slot           (read_slot[b]),
      .slot_level          (slot_walk[read_slot[b]].level),
      .slot_best_valid     (slot_walk[read_slot[b]].best_valid),
      .slot_best_ptr       (slot_walk[read_slot[b]].best_ptr),
      .read_east           (read_east[b]),
      .read_exit           (read_exit[b]),
      .result_valid        (result_valid[b]),
      .result_slot         (result_slot[b]),
      .result_target       (result_target[b]),
      .result_east         (result_east[b]),
      .result_parity_error (result_parity_error[b]),
      .result_level        (result_walk[b].level),
      .result_bank         (result_walk[b].bank),
      .result_index        (result_walk[b].index),
      .result_best_valid   (result_walk[b].best_valid),
      .result_best_ptr     (result_walk[b].best_ptr)
    );
  end

  // Send planned lanes, queued lookups first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      east_new[b] = result_valid[b] && result_east[b];
      east_direct[b] = plan_direct[b] && result_east[b];
      east_push[b] = east_new[b] && !plan_direct[b];
    end
  end

  lpm_stage_index_fifo #(
    .DEPTH      (STAGE_SLOTS),
    .PUSH_PORTS (BANKS),
    .POP_PORTS  (RING_LANES)
  ) u_east_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (east_push),
    .push_index (result_slot),
    .head_index (east_head),
    .pop_count  (plan_from_queue),
    .count      (east_queued),
    .count_next (east_queued_next)
  );

  always_comb begin
    for (int k = 0; k < RING_LANES; k++) begin
      lane_valid[k] = plan_lane_queue[k] || ((plan_lane_bank[k] & result_east) != '0);
      lane_slot[k] = plan_lane_queue[k] ? east_head[k] : '0;
      lane_select[k] = plan_lane_queue[k] ? slot_onehot(east_head[k]) : '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_slot[k] |= plan_lane_bank[k][b] ? result_slot[b] : '0;
        lane_select[k] |= plan_lane_bank[k][b] ? result_target[b] : '0;
      end
    end
  end

  // Read the lane lookups from their slots and from the evaluations
  always_comb begin
    for (int k = 0; k < RING_LANES; k++) begin
      key_t key;
      walk_t walk;
      key = '0;
      walk = '0;
      for (int s = 0; s < STAGE_SLOTS; s++) begin
        key |= lane_select[k][s] ? slot_key[s] : '0;
        walk |= (plan_lane_queue[k] && lane_select[k][s]) ? slot_walk[s] : '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        walk |= plan_lane_bank[k][b] ? result_walk[b] : '0;
      end
      lane_lookup[k].dst = key.dst;
      lane_lookup[k].tag = key.tag;
      lane_lookup[k].pipe = key.pipe;
      lane_lookup[k].epoch = key.epoch;
      lane_lookup[k].level = walk.level;
      lane_lookup[k].bank = walk.bank;
      lane_lookup[k].index = walk.index;
      lane_lookup[k].best_valid = walk.best_valid;
      lane_lookup[k].best_ptr = walk.best_ptr;
    end
  end

  always_comb begin
    lanes_sent = plan_from_queue;
    for (int b = 0; b < BANKS; b++) begin
      lanes_sent = lanes_sent + LANE_W'(east_direct[b]);
    end
  end

  assign east_credit_next = east_credit + COUNT_W'(east_credit_in) - COUNT_W'(lanes_sent);

  // Plan the next clock's lanes
  // New lookups go straight to a lane only while the queue is empty, so they never
  // pass a queued one. Planning a clock ahead keeps the lane choice off the path from
  // the node evaluation, so a lane planned for a lookup that then fails parity stays
  // empty and keeps its credit.
  assign east_ready_next = east_queued - COUNT_W'(plan_from_queue);
  assign open_next = (east_credit_next < COUNT_W'(RING_LANES)) ? LANE_W'(east_credit_next) : LANE_W'(RING_LANES);
  assign from_queue_next = (east_ready_next < COUNT_W'(open_next)) ? LANE_W'(east_ready_next) : open_next;

  always_comb begin
    logic [LANE_W:0] rank;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      candidate_rank[b] = rank;
      direct_next[b] = read_east[b] && (east_queued_next == '0) && (rank < (LANE_W + 1)'(open_next));
      rank = rank + (LANE_W + 1)'(read_east[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_from_queue <= '0;
      plan_lane_queue <= '0;
      plan_lane_bank <= '0;
      plan_direct <= '0;
    end else begin
      plan_from_queue <= from_queue_next;
      plan_direct <= direct_next;
      for (int k = 0; k < RING_LANES; k++) begin
        plan_lane_queue[k] <= (LANE_W'(k) < from_queue_next);
        for (int b = 0; b < BANKS; b++) begin
          plan_lane_bank[k][b] <= direct_next[b] && (candidate_rank[b] == (LANE_W + 1)'(k));
        end
      end
    end
  end

  // Drive the ring output from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= '0;
      east_credit <= '0;
    end else begin
      ring_out_valid <= lane_valid;
      east_credit <= east_credit_next;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= lane_lookup;
  end

  // Take the planned exit when the exit queue is ready
  assign leave_load = !leave_valid || leave_ready;
  assign exit_pop = leave_load && plan_exit_queue;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      exit_new[b] = result_valid[b] && !result_east[b];
      exit_direct[b] = leave_load && plan_exit_bank[b];
    end
  end

  lpm_stage_index_fifo #(
    .DEPTH      (STAGE_SLOTS),
    .PUSH_PORTS (BANKS),
    .POP_PORTS  (1)
  ) u_exit_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (exit_new & ~exit_direct),
    .push_index (result_slot),
    .head_index (exit_head),
    .pop_count  (exit_pop),
    .count      (exit_queued),
    .count_next (exit_queued_next)
  );

  always_comb begin
    exit_slot = plan_exit_queue ? exit_head[0] : '0;
    exit_select = plan_exit_queue ? slot_onehot(exit_head[0]) : '0;
    for (int b = 0; b < BANKS; b++) begin
      exit_slot |= plan_exit_bank[b] ? result_slot[b] : '0;
      exit_select |= plan_exit_bank[b] ? result_target[b] : '0;
    end
  end

  always_comb begin
    exit_key = '0;
    exit_walk = '0;
    exit_parity_error = 1'b0;
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      exit_key |= exit_select[s] ? slot_key[s] : '0;
      exit_walk |= (plan_exit_queue && exit_select[s]) ? slot_walk[s] : '0;
      exit_parity_error |= plan_exit_queue && exit_select[s] && slot_parity_error[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      exit_walk |= plan_exit_bank[b] ? result_walk[b] : '0;
      exit_parity_error |= plan_exit_bank[b] && result_parity_error[b];
    end
    exit_word.tag = exit_key.tag;
    exit_word.pipe = exit_key.pipe;
    exit_word.epoch = exit_key.epoch;
    exit_word.local_pipe = 1'b0;
    exit_word.ptr = exit_walk.best_ptr;
    exit_word.code = exit_code(exit_parity_error, exit_walk.best_valid);
  end

  // Plan the next clock's exit, queued lookups first
  assign exit_ready_next = exit_queued - COUNT_W'(exit_pop);

  always_comb begin
    logic taken;
    taken = (exit_queued_next != '0);
    for (int b = 0; b < BANKS; b++) begin
      exit_bank_next[b] = read_exit[b] && !taken;
      taken |= read_exit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_exit_queue <= 1'b0;
      plan_exit_bank <= '0;
    end else begin
      plan_exit_queue <= (exit_ready_next != '0);
      plan_exit_bank <= exit_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
    end else if (leave_load) begin
      leave_valid <= plan_exit_queue || (plan_exit_bank != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (leave_load) begin
      leave_slot <= exit_slot;
      leave_data <= exit_word;
    end
  end

  // Free slots that left east or were taken by the exit queue
  always_comb begin
    for (int k = 0; k < RING_LANES; k++) begin
      free_push_valid[k] = lane_valid[k];
      free_push_slot[k] = lane_slot[k];
    end
    free_push_valid[RING_LANES] = leave_valid && leave_ready;
    free_push_slot[RING_LANES] = leave_slot;
  end

  // Issue ring credits first, then injection credits above the ring reserve.
  // Credits count a slot as soon as it is freed, a clock before the free list shows
  // it. That is safe because a credit comes back as an arrival two clocks later at
  // the earliest, through the sender's input and output registers.
  assign unassigned = free_slots - ring_outstanding - inject_outstanding;
  assign ring_room = COUNT_W'(RING_WINDOW) - ring_outstanding;
  assign inject_room = COUNT_W'(INJECT_WINDOW) - inject_outstanding;

  always_comb begin
    ring_issue = CREDIT_W'(RING_LANES);
    if (unassigned < COUNT_W'(ring_issue)) begin
      ring_issue = CREDIT_W'(unassigned);
    end
    if (ring_room < COUNT_W'(ring_issue)) begin
      ring_issue = CREDIT_W'(ring_room);
    end
  end

  assign after_ring = unassigned - COUNT_W'(ring_issue);

  always_comb begin
    inject_issue = 2'd2;
    if (after_ring < COUNT_W'(RING_LANES + 2)) begin
      inject_issue = 2'd1;
    end
    if (after_ring < COUNT_W'(RING_LANES + 1)) begin
      inject_issue = 2'd0;
    end
    if (inject_room < COUNT_W'(inject_issue)) begin
      inject_issue = 2'(inject_room);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_outstanding <= '0;
      inject_outstanding <= '0;
      ring_in_credit <= '0;
      inj_credit <= '0;
    end else begin
      ring_outstanding <= ring_outstanding + COUNT_W'(ring_issue) - COUNT_W'(ring_arrival_count);
      inject_outstanding <= inject_outstanding + COUNT_W'(inject_issue) - COUNT_W'(inject_arrival_count);
      ring_in_credit <= ring_issue;
      inj_credit <= inject_issue;
    end
  end

  // Return table read data three clocks after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      node_access_rvalid <= 1'b0;
    end else begin
      access_read <= access_valid && !access_write;
      node_access_rvalid <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_read_bank <= access_bank;
  end

  lpm_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    node_access_rdata <= ram_rdata[access_read_bank];
  end

  // Count the free slots that the free list already shows, one clock after their release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ready <= COUNT_W'(STAGE_SLOTS);
    end else begin
      free_ready <= free_slots - COUNT_W'(arrival_count);
    end
  end

  // Check slot accounting
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) COUNT_W'(arrival_count) <= free_ready)
    else $error("an arrival found no free slot");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
                   ({1'b0, ring_outstanding} + {1'b0, inject_outstanding}) <= {1'b0, free_slots})
    else $error("outstanding credits and occupied slots exceed the stage slots");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
                   (inject_issue == '0) || ((after_ring - COUNT_W'(inject_issue)) >= COUNT_W'(RING_LANES)))
    else $error("an injection credit left fewer unassigned slots than ring lanes");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) COUNT_W'(ring_arrival_count) <= ring_outstanding)
    else $error("a ring arrival had no credit");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) COUNT_W'(inject_arrival_count) <= inject_outstanding)
    else $error("an injection had no credit");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
                   ({1'b0, ring_outstanding} + {1'b0, inject_outstanding} + (COUNT_W + 1)'(ring_issue)
                    + (COUNT_W + 1)'(inject_issue) - (COUNT_W + 1)'(arrival_count)) <= {1'b0, free_slots_next})
    else $error("credits issued now exceed the free slots of the next clock");

  // Check the plans
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) (exit_direct & ~exit_new) == '0)
    else $error("a planned exit did not leave");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) !plan_exit_queue || (exit_queued != '0))
    else $error("the exit plan takes from an empty exit queue");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) (plan_direct == '0) || (east_queued == '0))
    else $error("a lookup was planned past a queued one");

endmodule
