// Stage slot release testbench

module slot_release_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lpm_pkg::*;

  localparam int NODES = 16;
  localparam int IDLE_LATENCY = 4;
  localparam int RING_WINDOW = 3 * RING_LANES;
  localparam int INJECT_WINDOW = 8;
  localparam int EAST_WINDOW = 3 * RING_LANES;
  localparam int DIRECTED_CASES = 200;
  localparam int SEGMENTS = 120;
  localparam int SEGMENT_CLOCKS = 200;
  localparam int DRAIN_LIMIT = 2000;

  // Exit queue room patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_DIRECTED = 3;

  // A lookup read its node by then, even behind every other slot on one bank
  localparam int SETTLED = 2 * STAGE_SLOTS;

  typedef struct {
    int      cycle;
    logic    leaves;
    lookup_t east;
    exit_t   word;
  } sent_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [RING_LANES-1:0]          ring_in_valid = '0;
  logic [RING_LANES*LOOKUP_W-1:0] ring_in_data = '0;
  logic [CREDIT_W-1:0]            ring_in_credit;
  logic [RING_LANES-1:0]          ring_out_valid;
  logic [RING_LANES*LOOKUP_W-1:0] ring_out_data;
  logic [CREDIT_W-1:0]            ring_out_credit = '0;
  logic [1:0]                     inj_valid = '0;
  logic [2*LOOKUP_W-1:0]          inj_data = '0;
  logic [1:0]                     inj_credit;
  logic                           leave_valid;
  logic [EXIT_W-1:0]              leave_data;
  logic                           leave_ready = 1'b0;
  logic                           node_access_valid = 1'b0;
  logic                           node_access_write = 1'b0;
  logic [BANK_W-1:0]              node_access_bank = '0;
  logic [INDEX_W-1:0]             node_access_index = '0;
  logic [NODE_W-1:0]              node_access_wdata = '0;
  logic                           node_access_rvalid;
  logic [NODE_W-1:0]              node_access_rdata;

  lpm_stage dut (.*);

  always #444 clk = !clk;

  // Bench state
  logic [NODE_W-1:0] nodes [BANKS][NODES];
  sent_t             in_flight [int];
  int                cycle = 0;
  int                next_tag = 0;
  int                errors = 0;
  int                credit_errors = 0;
  int                offer_errors = 0;
  int                sent = 0;
  int                left_east = 0;
  int                left_exit = 0;
  int                released_late = 0;
  int                full_clocks = 0;
  int                offers_to_full = 0;
  bit                valid_before = 1'b0;

  // Reference of the slot rule and the credit rule
  int  free_slots;
  int  ring_outstanding;
  int  inject_outstanding;
  int  expected_ring_credit;
  int  expected_inject_credit;
  int  ring_arrivals [2];
  int  inject_arrivals [2];
  bit  released_before;
  bit  reference_on = 1'b0;

  // Credits the bench may spend, a clock after they arrive
  int  ring_credits = 0;
  int  inject_credits = 0;
  int  ring_credit_seen = 0;
  int  inject_credit_seen = 0;
  int  east_held = 0;

  // Traffic settings, changed by the phases
  bit  traffic = 1'b0;
  int  send_percent = 0;
  int  exit_percent = 50;
  int  ready_mode = READY_ALWAYS;
  int  ready_low_left = 0;
  int  east_percent = 100;
  int  ring_reserve = 0;

  // Directed case
  int  directed_tag = -1;
  int  offer_cycle = -1;
  int  ready_cycle = -1;
  bit  ready_held = 1'b0;
  bit  directed_released = 1'b0;
  bit  released_by_rule [int];

  function automatic int count_ones(logic [15:0] value);
    int total = 0;
    for (int i = 0; i < 16; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [NODE_W-1:0] random_node();
    node_t node;
    node = '0;
    node.external_bitmap = 16'($urandom);
    node.child_bank = BANK_W'($urandom);
    node.child_base = INDEX_W'($urandom);
    node.result_base = PTR_W'($urandom);
    node.parity = ^node;
    return node;
  endfunction

  // Model one node read with no internal routes
  function automatic sent_t evaluate(lookup_t lookup);
    sent_t result;
    node_t node;
    int nibble;
    logic external_bit;
    logic last;

    node = node_t'(nodes[lookup.bank][lookup.index]);
    nibble = int'((lookup.dst >> (20 - 4 * int'(lookup.level))) & 24'hF);
    external_bit = node.external_bitmap[nibble];
    last = (lookup.level >= LEVEL_W'(5));

    result.cycle = cycle;
    result.leaves = !(external_bit && !last);
    result.east = lookup;
    result.east.level = lookup.level + LEVEL_W'(1);
    result.east.bank = node.child_bank;
    result.east.index = node.child_base + INDEX_W'(count_ones(node.external_bitmap & ((16'd1 << nibble) - 16'd1)));
    result.word = '0;
    result.word.tag = lookup.tag;
    result.word.pipe = lookup.pipe;
    result.word.epoch = lookup.epoch;
    if (last && external_bit) begin
      result.word.code = EXIT_HIT;
      result.word.ptr = node.result_base + PTR_W'(count_ones(node.external_bitmap & ((16'd1 << nibble) - 16'd1)));
    end else begin
      result.word.code = lookup.best_valid ? EXIT_HIT : EXIT_MISS;
      result.word.ptr = lookup.best_ptr;
    end
    return result;
  endfunction

  // Draw a lookup that leaves here or goes east, as asked
  function automatic lookup_t draw_lookup(bit leaves);
    lookup_t lookup;
    sent_t outcome;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      lookup = '0;
      lookup.dst = 24'($urandom);
      lookup.level = LEVEL_W'($urandom_range(0, 5));
      lookup.bank = BANK_W'($urandom);
      lookup.index = INDEX_W'($urandom_range(0, NODES - 1));
      lookup.best_valid = 1'($urandom);
      lookup.best_ptr = PTR_W'($urandom);
      lookup.pipe = PIPE_W'($urandom);
      lookup.epoch = 1'($urandom);
      lookup.tag = TAG_W'(next_tag);
      outcome = evaluate(lookup);
      if (outcome.leaves == leaves) begin
        break;
      end
    end
    if (outcome.leaves != leaves) begin
      $fatal(1, "no lookup found that %s", leaves ? "leaves" : "goes east");
    end
    next_tag++;
    return lookup;
  endfunction

  function automatic int oldest_exit();
    int oldest = -1;
    foreach (in_flight[tag]) begin
      if (in_flight[tag].leaves && ((oldest < 0) || (in_flight[tag].cycle < oldest))) begin
        oldest = in_flight[tag].cycle;
      end
    end
    return oldest;
  endfunction

  // Count credits as the slot rule and the credit rule give them
  function automatic void issue_credits();
    int unassigned;
    int after_ring;
    unassigned = free_slots - ring_outstanding - inject_outstanding;
    expected_ring_credit = minimum(minimum(RING_LANES, unassigned), RING_WINDOW - ring_outstanding);
    after_ring = unassigned - expected_ring_credit;
    expected_inject_credit = 0;
    while ((expected_inject_credit < 2) && (after_ring - expected_inject_credit - 1 >= RING_LANES)
           && (inject_outstanding + expected_inject_credit < INJECT_WINDOW)) begin
      expected_inject_credit++;
    end
  endfunction

  // Run one clock: check the outputs, then drive the inputs of this clock
  task automatic run_clock();
    int east_sent;
    bit handshake;
    bit released;
    int ring_count;
    int inject_count;
    int oldest;

    @(posedge clk);
    #100;
    cycle++;

    // Check credits against the reference
    if (reference_on) begin
      if ((int'(ring_in_credit) != expected_ring_credit) || (int'(inj_credit) != expected_inject_credit)) begin
        credit_errors++;
        if (credit_errors <= 20) begin
          $error("clock %0d: credits ring %0d injection %0d, expected %0d and %0d (%0d free slots)",
                 cycle, ring_in_credit, inj_credit, expected_ring_credit, expected_inject_credit, free_slots);
        end
      end
    end
    ring_credits += ring_credit_seen;
    inject_credits += inject_credit_seen;
    ring_credit_seen = int'(ring_in_credit);
    inject_credit_seen = int'(inj_credit);

    // Take lookups that left east
    east_sent = 0;
    for (int k = 0; k < RING_LANES; k++) begin
      if (ring_out_valid[k]) begin
        lookup_t lookup;
        int tag;
        lookup = lookup_t'(ring_out_data[k*LOOKUP_W +: LOOKUP_W]);
        tag = int'(lookup.tag);
        east_sent++;
        east_held--;
        if (!in_flight.exists(tag) || in_flight[tag].leaves) begin
          errors++;
          $error("clock %0d: lookup %0d left east unexpectedly", cycle, tag);
        end else begin
          if (lookup !== in_flight[tag].east) begin
            errors++;
            $error("clock %0d: lookup %0d left east as %h, expected %h", cycle, tag, lookup, in_flight[tag].east);
          end
          in_flight.delete(tag);
          left_east++;
        end
      end
    end
    if (east_held < 0) begin
      errors++;
      $error("clock %0d: a lookup left east without a credit", cycle);
    end

    // Count the slots of this clock
    if (reference_on) begin
      free_slots = free_slots + east_sent + int'(released_before) - ring_arrivals[1] - inject_arrivals[1];
      ring_outstanding = ring_outstanding + expected_ring_credit - ring_arrivals[1];
      inject_outstanding = inject_outstanding + expected_inject_credit - inject_arrivals[1];
      if ((free_slots < 0) || (free_slots > STAGE_SLOTS)) begin
        credit_errors++;
        if (credit_errors <= 20) begin
          $error("clock %0d: %0d free slots", cycle, free_slots);
        end
      end
      if (free_slots == 0) begin
        full_clocks++;
      end
      issue_credits();
    end

    // Check that a waiting exit is offered whether or not the exit queue has room
    oldest = oldest_exit();
    if ((oldest >= 0) && (cycle - oldest >= SETTLED) && !leave_valid) begin
      offer_errors++;
      if (offer_errors <= 20) begin
        $error("clock %0d: lookup sent in clock %0d waits to leave but no exit is offered", cycle, oldest);
      end
    end
    if (leave_valid && !valid_before && !leave_ready) begin
      offers_to_full++;
    end
    valid_before = leave_valid;

    // Check the offer clock of a directed exit
    if (directed_tag >= 0) begin
      if (cycle < offer_cycle && leave_valid) begin
        offer_errors++;
        $error("clock %0d: exit offered before clock %0d", cycle, offer_cycle);
      end
      if (cycle >= offer_cycle && !leave_valid) begin
        offer_errors++;
        $error("clock %0d: exit of lookup %0d, due from clock %0d, is not offered", cycle, directed_tag, offer_cycle);
      end
    end

    // Drive the exit queue's room
    case (ready_mode)
      READY_ALWAYS: leave_ready = 1'b1;
      READY_HALF: leave_ready = 1'($urandom_range(0, 1));
      READY_STRETCHES: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          leave_ready = 1'b0;
        end else begin
          leave_ready = ($urandom_range(0, 3) == 0);
          if ($urandom_range(0, 99) == 0) begin
            ready_low_left = $urandom_range(SETTLED, 3 * SETTLED);
          end
        end
      end
      default: leave_ready = (directed_tag >= 0) && (cycle >= ready_cycle) && (ready_held || cycle == ready_cycle);
    endcase

    // Hand the offered exit to the exit queue
    // The directed exit must free its slot in the first clock from its offer in which the
    // exit queue has room, so the reference counts that clock and not the handshake.
    handshake = leave_valid && leave_ready;
    released = 1'b0;
    if (directed_tag >= 0 && !directed_released && leave_ready && (cycle >= offer_cycle)) begin
      released = 1'b1;
      directed_released = 1'b1;
      released_by_rule[directed_tag] = 1'b1;
    end
    if (handshake) begin
      exit_t word;
      int tag;
      word = exit_t'(leave_data);
      tag = int'(word.tag);
      if (released_by_rule.exists(tag)) begin
        released_by_rule.delete(tag);
      end else begin
        released = 1'b1;
      end
      if (!in_flight.exists(tag) || !in_flight[tag].leaves) begin
        errors++;
        $error("clock %0d: lookup %0d left for the exit queue unexpectedly", cycle, tag);
      end else begin
        if (word !== in_flight[tag].word) begin
          errors++;
          $error("clock %0d: exit %h, expected %h", cycle, word, in_flight[tag].word);
        end
        if (tag == directed_tag) begin
          directed_tag = -1;
        end
        in_flight.delete(tag);
        left_exit++;
      end
    end else if (directed_tag >= 0 && leave_ready && cycle >= offer_cycle) begin
      released_late++;
      errors++;
      $error("clock %0d: the exit queue had room but lookup %0d kept its slot", cycle, directed_tag);
    end
    released_before = released;

    // Send lookups against credits
    ring_in_valid = '0;
    inj_valid = '0;
    ring_count = 0;
    inject_count = 0;
    if (traffic) begin
      for (int k = 0; k < RING_LANES; k++) begin
        if ((ring_count < ring_credits - ring_reserve) && ($urandom_range(0, 99) < send_percent)) begin
          lookup_t lookup;
          lookup = draw_lookup($urandom_range(0, 99) < exit_percent);
          ring_in_valid[k] = 1'b1;
          ring_in_data[k*LOOKUP_W +: LOOKUP_W] = lookup;
          in_flight[int'(lookup.tag)] = evaluate(lookup);
          ring_count++;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if ((inject_count < inject_credits) && ($urandom_range(0, 99) < send_percent)) begin
          lookup_t lookup;
          lookup = draw_lookup($urandom_range(0, 99) < exit_percent);
          inj_valid[k] = 1'b1;
          inj_data[k*LOOKUP_W +: LOOKUP_W] = lookup;
          in_flight[int'(lookup.tag)] = evaluate(lookup);
          inject_count++;
        end
      end
    end
    ring_credits -= ring_count;
    inject_credits -= inject_count;
    sent += ring_count + inject_count;
    ring_arrivals[1] = ring_arrivals[0];
    inject_arrivals[1] = inject_arrivals[0];
    ring_arrivals[0] = ring_count;
    inject_arrivals[0] = inject_count;

    // Give east credits as the next stage would
    ring_out_credit = '0;
    if ($urandom_range(0, 99) < east_percent) begin
      ring_out_credit = CREDIT_W'(minimum(RING_LANES, EAST_WINDOW - east_held));
      east_held += int'(ring_out_credit);
    end
  endtask

  // Add one lookup that leaves here to the inputs that run_clock has just driven
  task automatic send_directed(int port, int wait_clocks, bit held);
    lookup_t lookup;
    lookup = draw_lookup(1'b1);
    if (port < RING_LANES) begin
      ring_in_valid[port] = 1'b1;
      ring_in_data[port*LOOKUP_W +: LOOKUP_W] = lookup;
      ring_credits--;
      ring_arrivals[0] = 1;
    end else begin
      inj_valid[port - RING_LANES] = 1'b1;
      inj_data[(port - RING_LANES)*LOOKUP_W +: LOOKUP_W] = lookup;
      inject_credits--;
      inject_arrivals[0] = 1;
    end
    in_flight[int'(lookup.tag)] = evaluate(lookup);
    sent++;
    directed_tag = int'(lookup.tag);
    directed_released = 1'b0;
    offer_cycle = cycle + IDLE_LATENCY;
    ready_cycle = offer_cycle + wait_clocks;
    ready_held = held;
  endtask

  // Write the node banks through the table port
  task automatic write_nodes();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < NODES; i++) begin
        nodes[b][i] = random_node();
        node_access_valid = 1'b1;
        node_access_write = 1'b1;
        node_access_bank = BANK_W'(b);
        node_access_index = INDEX_W'(i);
        node_access_wdata = nodes[b][i];
        run_clock();
      end
    end
    node_access_valid = 1'b0;
    repeat (8) run_clock();
  endtask

  task automatic drain();
    int waited = 0;
    traffic = 1'b0;
    ready_mode = READY_ALWAYS;
    east_percent = 100;
    while ((in_flight.size() != 0) && (waited < DRAIN_LIMIT)) begin
      run_clock();
      waited++;
    end
    repeat (8) run_clock();
    if (in_flight.size() != 0) begin
      errors++;
      $error("%0d lookups still in the stage after the drain", in_flight.size());
    end
  endtask

  // Send single exits while the exit queue is full, and give it room 0 to 6 clocks after the offer.
  // With a full stage every other slot holds a lookup that waits for an east credit, so the
  // exit's slot is the only one that can be credited.
  task automatic directed_exits(bit full);
    ready_mode = READY_DIRECTED;
    if (full) begin
      traffic = 1'b1;
      send_percent = 100;
      exit_percent = 0;
      east_percent = 0;
      ring_reserve = 1;
      repeat (100) run_clock();
      traffic = 1'b0;
      repeat (4) run_clock();
      if ((free_slots != 1) || (ring_credits + ring_credit_seen != 1) || (inject_credits + inject_credit_seen != 0)) begin
        errors++;
        $error("stage not filled: %0d free slots, %0d ring and %0d injection credits held",
               free_slots, ring_credits + ring_credit_seen, inject_credits + inject_credit_seen);
      end
    end
    for (int run = 0; run < DIRECTED_CASES; run++) begin
      int port;
      int waited;
      port = full ? $urandom_range(0, RING_LANES - 1) : $urandom_range(0, RING_LANES + 1);

      // Wait for the credit of the last exit's slot
      waited = 0;
      while ((((port < RING_LANES) ? ring_credits : inject_credits) == 0) && (waited < 40)) begin
        run_clock();
        waited++;
      end
      if (((port < RING_LANES) ? ring_credits : inject_credits) == 0) begin
        errors++;
        $error("clock %0d: no credit came back for a freed slot", cycle);
        continue;
      end
      send_directed(port, (run % 4 == 0) ? 0 : $urandom_range(1, 6), (run % 3 == 0));
      while (directed_tag >= 0 && cycle < offer_cycle + 40) begin
        run_clock();
      end
      if (directed_tag >= 0) begin
        errors++;
        $error("lookup %0d never left for the exit queue", directed_tag);
        directed_tag = -1;
      end
      repeat ($urandom_range(4, 10)) run_clock();
    end
    ring_reserve = 0;
    drain();
    $display("%0d errors so far", errors + credit_errors + offer_errors);
  endtask

  initial begin
    $display("stage slot release, reset");
    repeat (4) @(posedge clk);
    #100;
    rst_n = 1'b1;

    // The first clock out of reset issues credits from the reset state
    free_slots = STAGE_SLOTS;
    ring_outstanding = 0;
    inject_outstanding = 0;
    ring_arrivals = '{0, 0};
    inject_arrivals = '{0, 0};
    released_before = 1'b0;
    issue_credits();
    reference_on = 1'b1;

    $display("stage slot release, node writes");
    write_nodes();

    $display("stage slot release, %0d exits into an empty stage", DIRECTED_CASES);
    directed_exits(1'b0);
    $display("stage slot release, %0d exits into the last free slot", DIRECTED_CASES);
    directed_exits(1'b1);

    // Random load with long stretches of a full exit queue
    $display("stage slot release, %0d random segments", SEGMENTS);
    traffic = 1'b1;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      send_percent = $urandom_range(10, 100);
      exit_percent = $urandom_range(20, 100);
      ready_mode = $urandom_range(READY_ALWAYS, READY_STRETCHES);

      // Make every third segment mostly east, so that the exit register runs empty
      // while the exit queue stays full
      if (segment % 3 == 0) begin
        exit_percent = $urandom_range(2, 10);
        ready_mode = READY_STRETCHES;
      end
      ready_low_left = 0;
      east_percent = $urandom_range(20, 100);
      repeat (SEGMENT_CLOCKS) run_clock();
      if (segment % 20 == 19) begin
        $display("segment %0d: %0d sent, %0d east, %0d exits, %0d clocks full, %0d errors",
                 segment + 1, sent, left_east, left_exit, full_clocks, errors + credit_errors + offer_errors);
      end
      if (segment % 10 == 9) begin
        drain();
        traffic = 1'b1;
      end
    end
    drain();

    $display("%0d lookups sent, %0d left east, %0d left for the exit queue", sent, left_east, left_exit);
    $display("%0d clocks with every slot taken, %0d exits offered to a full exit queue", full_clocks, offers_to_full);
    $display("%0d credit errors, %0d exit offer errors, %0d late releases, %0d other errors",
             credit_errors, offer_errors, released_late, errors - released_late);
    if ((errors + credit_errors + offer_errors == 0) && (left_exit > 0) && (full_clocks > 0) && (offers_to_full > 0)) begin
      $display("SLOT_RELEASE PASS");
    end else begin
      $display("SLOT_RELEASE FAIL");
      $error("slot release checks failed");
    end
    $finish;
  end

endmodule
