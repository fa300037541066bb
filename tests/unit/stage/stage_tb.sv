// Ring stage unit testbench

module stage_tb;
  import lpm_pkg::*;

  localparam int ACTIVE_NODES = 192;
  localparam int EAST_SLOTS = STAGE_SLOTS;
  localparam int ACCESS_LATENCY = 3;
  localparam int WATCHDOG = 4000;
  localparam int LEVEL_CLOCKS = 4;

  typedef struct packed {
    logic    leaves;
    lookup_t east;
    exit_t   leave;
  } expect_t;

  typedef struct {
    int                cycle;
    logic [NODE_W-1:0] data;
  } read_t;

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

  // Bench state
  logic [NODE_W-1:0] table_model [BANKS][256];
  expect_t           expected [int];
  read_t             reads [$];
  int                hold [$];
  int                sent_cycle [int];
  int                bank_order [$];

  int errors = 0;
  int sent = 0;
  int received = 0;
  int left_east = 0;
  int left_exit = 0;
  int parity_exits = 0;
  int accesses = 0;
  int access_reads = 0;
  int peak_occupancy = 0;
  int last_progress = 0;
  int next_tag = 0;
  int lane_use [RING_LANES];
  int injected = 0;
  int dropped = 0;

  int west_credits = 0;
  int inject_credits = 0;
  int east_pending = EAST_SLOTS;
  int east_given = 0;
  int east_taken = 0;

  // Traffic settings, changed by the phases
  bit traffic = 1'b0;
  bit filling = 1'b0;
  bit one_bank = 1'b0;
  bit east_only = 1'b0;
  bit check_latency = 1'b0;
  bit one_at_a_time = 1'b0;
  bit check_order = 1'b0;
  bit east_stall = 1'b0;
  int ring_percent = 50;
  int inject_percent = 30;
  int leave_percent = 80;
  int access_percent = 5;
  int east_delay = 4;

  always #5 clk = !clk;

  // Clocks since the start, the same in every process at an edge
  function automatic int cycle();
    return int'($time / 10);
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic logic [NODE_W-1:0] random_node();
    node_t node;
    node.internal_bitmap = '0;
    for (int i = 0; i < 15; i++) begin
      node.internal_bitmap[i] = ($urandom_range(99) < 30);
    end
    node.external_bitmap = 16'($urandom);
    node.child_bank = BANK_W'($urandom);
    node.child_base = INDEX_W'($urandom);
    node.result_base = PTR_W'($urandom);
    node.spare = 8'($urandom);
    node.parity = 1'b0;
    node.parity = ^node;
    if ($urandom_range(39) == 0) begin
      node.parity = !node.parity;
    end
    return node;
  endfunction

  // Model one node read
  function automatic expect_t evaluate(lookup_t lookup);
    expect_t result;
    logic [NODE_W-1:0] word;
    node_t node;
    int nibble;
    int best_position;
    int below;
    logic external_bit;
    logic best_valid;
    logic [PTR_W-1:0] best_ptr;

    word = table_model[lookup.bank][lookup.index];
    node = node_t'(word);
    nibble = int'((32'(lookup.dst) >> (20 - 4 * int'(lookup.level))) & 32'hF);
    best_valid = lookup.best_valid;
    best_ptr = lookup.best_ptr;

    best_position = -1;
    for (int length = 0; length < 4; length++) begin
      int position;
      position = (1 << length) - 1 + (nibble >> (4 - length));
      if (node.internal_bitmap[position]) begin
        best_position = position;
      end
    end
    if (best_position >= 0) begin
      best_valid = 1'b1;
      best_ptr = node.result_base + PTR_W'(count_ones(32'(node.internal_bitmap) & ((32'd1 << best_position) - 1)));
    end

    external_bit = node.external_bitmap[nibble];
    below = count_ones(32'(node.external_bitmap) & ((32'd1 << nibble) - 1));
    if ((lookup.level == 3'd5) && external_bit) begin
      best_valid = 1'b1;
      best_ptr = node.result_base + PTR_W'(count_ones(32'(node.internal_bitmap)) + below);
    end

    result = '0;
    result.leave.tag = lookup.tag;
    result.leave.pipe = lookup.pipe;
    result.leave.epoch = lookup.epoch;
    result.leave.local_pipe = 1'b0;
    result.leave.ptr = best_ptr;
    if (^word) begin
      result.leaves = 1'b1;
      result.leave.code = EXIT_NODE_PARITY;
    end else if (external_bit && (lookup.level < 3'd5)) begin
      result.leaves = 1'b0;
      result.east = lookup;
      result.east.level = lookup.level + 3'd1;
      result.east.bank = node.child_bank;
      result.east.index = node.child_base + INDEX_W'(below);
      result.east.best_valid = best_valid;
      result.east.best_ptr = best_ptr;
    end else begin
      result.leaves = 1'b1;
      result.leave.code = best_valid ? EXIT_HIT : EXIT_MISS;
    end
    return result;
  endfunction

  function automatic lookup_t new_lookup();
    lookup_t lookup;
    expect_t result;
    while (expected.exists(next_tag)) begin
      next_tag = (next_tag + 1) % 65536;
    end
    do begin
      lookup = random_lookup();
      result = evaluate(lookup);
    end while (east_only && result.leaves);
    expected[next_tag] = result;
    sent_cycle[next_tag] = cycle();
    if (check_order) begin
      bank_order.push_back(next_tag);
    end
    next_tag = (next_tag + 1) % 65536;
    sent++;
    return lookup;
  endfunction

  function automatic lookup_t random_lookup();
    lookup_t lookup;
    lookup.dst = 24'($urandom);
    lookup.tag = TAG_W'(next_tag);
    lookup.pipe = PIPE_W'($urandom);
    lookup.level = LEVEL_W'($urandom_range(5));
    lookup.bank = one_bank ? BANK_W'(0) : BANK_W'($urandom);
    lookup.index = INDEX_W'($urandom_range(ACTIVE_NODES - 1));
    lookup.best_valid = 1'($urandom);
    lookup.best_ptr = PTR_W'($urandom);
    lookup.epoch = 1'($urandom);
    return lookup;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("stage_tb: cycle %0d: %s", cycle(), message);
  endtask

  // Check the latency of a lookup that came out. A lookup that was planned for a
  // lane and then failed parity leaves through the exit queue, later.
  task automatic came_out(int tag);
    int latency;
    latency = cycle() - sent_cycle[tag] - 1;
    if (check_latency && latency != LEVEL_CLOCKS
        && !(expected[tag].leaves && expected[tag].leave.code == EXIT_NODE_PARITY)) begin
      fail($sformatf("tag %0d took %0d clocks through an idle stage", tag, latency));
    end
    sent_cycle.delete(tag);
  endtask

  // Drive the west stage and the crossbar within their credits
  always @(posedge clk) begin
    bit idle;
    if (rst_n) begin
      west_credits += int'(ring_in_credit);
      inject_credits += int'(inj_credit);
    end else begin
      west_credits = 0;
      inject_credits = 0;
    end
    idle = (expected.size() == 0);
    for (int k = 0; k < RING_LANES; k++) begin
      if (traffic && (west_credits > 0) && ($urandom_range(99) < ring_percent) && (idle || !one_at_a_time)) begin
        idle = 1'b0;
        ring_in_valid[k] <= 1'b1;
        ring_in_data[k*LOOKUP_W +: LOOKUP_W] <= new_lookup();
        west_credits--;
      end else begin
        ring_in_valid[k] <= 1'b0;
        ring_in_data[k*LOOKUP_W +: LOOKUP_W] <= LOOKUP_W'({$urandom, $urandom, $urandom});
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (traffic && (inject_credits > 0) && ($urandom_range(99) < inject_percent) && (idle || !one_at_a_time)) begin
        idle = 1'b0;
        inj_valid[k] <= 1'b1;
        inj_data[k*LOOKUP_W +: LOOKUP_W] <= new_lookup();
        inject_credits--;
        injected++;
      end else begin
        inj_valid[k] <= 1'b0;
      end
    end
  end

  // Receive on the east lanes and return credits after a random hold
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < RING_LANES; k++) begin
        if (ring_out_valid[k]) begin
          lookup_t lookup;
          int tag;
          lookup = lookup_t'(ring_out_data[k*LOOKUP_W +: LOOKUP_W]);
          tag = int'(lookup.tag);
          east_taken++;
          lane_use[k]++;
          if (!expected.exists(tag)) begin
            fail($sformatf("lane %0d carried tag %0d that is not in flight", k, tag));
          end else begin
            if (expected[tag].leaves) begin
              fail($sformatf("tag %0d went east but should have left", tag));
            end else if (lookup !== expected[tag].east) begin
              fail($sformatf("tag %0d went east as %h, expected %h", tag, lookup, expected[tag].east));
            end
            came_out(tag);
            expected.delete(tag);
            received++;
            left_east++;
            last_progress = cycle();
          end
          hold.push_back(cycle() + 1 + $urandom_range(east_delay));
        end
      end
      if (east_taken > east_given) begin
        fail("the stage sent east without a credit");
      end
    end
    for (int i = hold.size() - 1; i >= 0; i--) begin
      if (hold[i] <= cycle()) begin
        east_pending++;
        hold.delete(i);
      end
    end
    if (rst_n && !east_stall && (east_pending > 0)) begin
      int give;
      give = (east_pending < RING_LANES) ? east_pending : RING_LANES;
      ring_out_credit <= CREDIT_W'(give);
      east_pending -= give;
      east_given += give;
    end else begin
      ring_out_credit <= '0;
    end
  end

  // Take exits with random back-pressure
  always @(posedge clk) begin
    if (rst_n && leave_valid && leave_ready) begin
      exit_t leave;
      int tag;
      leave = exit_t'(leave_data);
      tag = int'(leave.tag);
      if (!expected.exists(tag)) begin
        fail($sformatf("exit carried tag %0d that is not in flight", tag));
      end else begin
        if (!expected[tag].leaves) begin
          fail($sformatf("tag %0d left but should have gone east", tag));
        end else if (expected[tag].leave.code == EXIT_NODE_PARITY) begin
          parity_exits++;
          if (leave.code !== EXIT_NODE_PARITY || leave.tag !== expected[tag].leave.tag
              || leave.pipe !== expected[tag].leave.pipe || leave.epoch !== expected[tag].leave.epoch
              || leave.local_pipe !== 1'b0) begin
            fail($sformatf("tag %0d left as %h, expected a parity exit %h", tag, leave, expected[tag].leave));
          end
        end else if (leave !== expected[tag].leave) begin
          fail($sformatf("tag %0d left as %h, expected %h", tag, leave, expected[tag].leave));
        end
        came_out(tag);
        expected.delete(tag);
        received++;
        left_exit++;
        last_progress = cycle();
      end
    end
    leave_ready <= ($urandom_range(99) < leave_percent);
  end

  // Interleave table writes and reads
  always @(posedge clk) begin
    if (rst_n && node_access_rvalid) begin
      if (reads.size() == 0) begin
        fail("table read data without a request");
      end else begin
        read_t read;
        read = reads.pop_front();
        if (cycle() - read.cycle != ACCESS_LATENCY + 1) begin
          fail($sformatf("table read data after %0d clocks", cycle() - read.cycle - 1));
        end
        if (node_access_rdata !== read.data) begin
          fail($sformatf("table read gave %h, expected %h", node_access_rdata, read.data));
        end
      end
    end
    if (traffic && ($urandom_range(99) < access_percent)) begin
      int bank;
      int index;
      int kind;
      bank = one_bank ? 0 : $urandom_range(BANKS - 1);
      kind = $urandom_range(2);
      index = (kind == 0) ? $urandom_range(255, ACTIVE_NODES) : $urandom_range(255);
      node_access_valid <= 1'b1;
      node_access_bank <= BANK_W'(bank);
      node_access_index <= INDEX_W'(index);
      accesses++;
      if (kind == 0) begin
        logic [NODE_W-1:0] word;
        word = {$urandom, $urandom};
        node_access_write <= 1'b1;
        node_access_wdata <= word;
        table_model[bank][index] = word;
      end else if (kind == 1 && index < ACTIVE_NODES) begin
        node_access_write <= 1'b1;
        node_access_wdata <= table_model[bank][index];
      end else begin
        read_t read;
        read.cycle = cycle();
        read.data = table_model[bank][index];
        reads.push_back(read);
        access_reads++;
        node_access_write <= 1'b0;
        node_access_wdata <= {$urandom, $urandom};
      end
    end else if (!filling) begin
      node_access_valid <= 1'b0;
    end
  end

  // Check that bank 0 reads its lookups in arrival order
  always @(posedge clk) begin
    if (check_order && rst_n && dut.g_bank[0].u_eval.read_valid) begin
      int tag;
      tag = int'(dut.slot_key[dut.g_bank[0].u_eval.read_slot].tag);
      if (bank_order.size() == 0 || bank_order[0] != tag) begin
        fail($sformatf("bank 0 read tag %0d before an older lookup", tag));
      end else begin
        void'(bank_order.pop_front());
      end
    end
  end

  // Account for every slot each clock
  always @(posedge clk) begin
    if (rst_n) begin
      int held;
      held = int'(dut.free_slots) + int'(dut.east_queued) + int'(dut.exit_queued) + int'(dut.leave_valid);
      held += int'(dut.g_bank[0].u_bid.waiting) + int'(dut.g_bank[0].u_eval.read_valid) + int'(dut.g_bank[0].u_eval.result_valid);
      held += int'(dut.g_bank[1].u_bid.waiting) + int'(dut.g_bank[1].u_eval.read_valid) + int'(dut.g_bank[1].u_eval.result_valid);
      held += int'(dut.g_bank[2].u_bid.waiting) + int'(dut.g_bank[2].u_eval.read_valid) + int'(dut.g_bank[2].u_eval.result_valid);
      held += int'(dut.g_bank[3].u_bid.waiting) + int'(dut.g_bank[3].u_eval.read_valid) + int'(dut.g_bank[3].u_eval.result_valid);
      if (held != STAGE_SLOTS) begin
        fail($sformatf("%0d slots are accounted for, not %0d", held, STAGE_SLOTS));
      end
    end
  end

  // Count clocks and watch progress
  always @(posedge clk) begin
    int occupied;
    occupied = STAGE_SLOTS - int'(dut.free_slots);
    if (rst_n && occupied > peak_occupancy) begin
      peak_occupancy = occupied;
    end
    if (rst_n && $isunknown({ring_in_credit, ring_out_valid, inj_credit, leave_valid, node_access_rvalid})) begin
      fail("a control output is unknown");
    end
    if (expected.size() == 0) begin
      last_progress = cycle();
    end
    if (cycle() - last_progress > WATCHDOG) begin
      fail($sformatf("no lookup left for %0d clocks with %0d in flight", WATCHDOG, expected.size()));
      $fatal(1, "stage_tb: stopped by the watchdog");
    end
  end

  task automatic fill_table();
    filling = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 256; index++) begin
        logic [NODE_W-1:0] word;
        word = random_node();
        table_model[bank][index] = word;
        node_access_valid <= 1'b1;
        node_access_write <= 1'b1;
        node_access_bank <= BANK_W'(bank);
        node_access_index <= INDEX_W'(index);
        node_access_wdata <= word;
        @(posedge clk);
      end
    end
    node_access_valid <= 1'b0;
    filling = 1'b0;
    @(posedge clk);
  endtask

  // Reset the stage in mid-traffic for the specified minimum, with the bench's
  // neighbours, which lose their credits and lookups with it
  task automatic reset_in_traffic();
    traffic = 1'b0;
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    dropped += expected.size();
    expected.delete();
    sent_cycle.delete();
    bank_order.delete();
    reads.delete();
    hold.delete();
    repeat (29) @(posedge clk);
    east_pending = EAST_SLOTS;
    east_given = 0;
    east_taken = 0;
    if (int'(dut.free_slots) != STAGE_SLOTS || ring_out_valid != '0 || leave_valid || node_access_rvalid
        || ring_in_credit != '0 || inj_credit != '0) begin
      fail($sformatf("in reset: %0d free slots, lanes %b, leave %b, read %b, credits %0d and %0d",
                     dut.free_slots, ring_out_valid, leave_valid, node_access_rvalid, ring_in_credit, inj_credit));
    end
    rst_n <= 1'b1;
    @(posedge clk);
    $display("stage_tb: reset in mid-traffic at cycle %0d", cycle());
  endtask

  task automatic drain(string phase);
    traffic = 1'b0;
    east_stall = 1'b0;
    while (expected.size() != 0 || reads.size() != 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("stage_tb: %s done at cycle %0d, %0d lookups sent, %0d out", phase, cycle(), sent, received);
  endtask

  initial begin
    for (int k = 0; k < RING_LANES; k++) begin
      lane_use[k] = 0;
    end

    // Reset for the specified minimum
    $display("stage_tb: %0d lanes, %0d slots", RING_LANES, STAGE_SLOTS);
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Load the node banks
    fill_table();
    $display("stage_tb: node banks loaded at cycle %0d", cycle());

    // Send single lookups through an idle stage
    traffic = 1'b1;
    check_latency = 1'b1;
    one_at_a_time = 1'b1;
    ring_percent = 5;
    inject_percent = 5;
    leave_percent = 100;
    access_percent = 0;
    east_delay = 1;
    repeat (2000) @(posedge clk);
    drain("idle latency");
    check_latency = 1'b0;
    one_at_a_time = 1'b0;

    // Serve one busy bank in arrival order
    traffic = 1'b1;
    one_bank = 1'b1;
    check_order = 1'b1;
    ring_percent = 30;
    inject_percent = 30;
    leave_percent = 100;
    access_percent = 0;
    east_delay = 1;
    repeat (2000) @(posedge clk);
    drain("bank order");
    check_order = 1'b0;
    one_bank = 1'b0;

    // Spread traffic over all banks
    traffic = 1'b1;
    one_bank = 1'b0;
    ring_percent = 60;
    inject_percent = 40;
    leave_percent = 80;
    access_percent = 5;
    repeat (3000) @(posedge clk);
    drain("spread traffic");

    // Put all traffic on one bank and stall the east and the exit
    traffic = 1'b1;
    one_bank = 1'b1;
    ring_percent = 100;
    inject_percent = 100;
    access_percent = 3;
    east_stall = 1'b1;
    leave_percent = 0;
    repeat (200) @(posedge clk);
    $display("stage_tb: one bank, stalled: peak occupancy %0d of %0d", peak_occupancy, STAGE_SLOTS);
    if (peak_occupancy != STAGE_SLOTS) begin
      fail("the stalled one-bank run did not fill every slot");
    end
    east_stall = 1'b0;
    leave_percent = 30;
    east_delay = 20;
    repeat (2000) @(posedge clk);
    drain("one-bank traffic");

    // Heavy back-pressure on both outputs
    traffic = 1'b1;
    one_bank = 1'b0;
    ring_percent = 100;
    inject_percent = 100;
    leave_percent = 20;
    east_delay = 40;
    access_percent = 10;
    repeat (3000) @(posedge clk);
    drain("back-pressure");

    // Saturate the stage with east-bound lookups and measure its rate
    begin
      int start_cycle;
      int start_received;
      int start_injected;
      int start_sent;
      traffic = 1'b1;
      ring_percent = 100;
      inject_percent = 100;
      leave_percent = 100;
      east_delay = 1;
      access_percent = 0;
      east_only = 1'b1;
      repeat (200) @(posedge clk);
      start_cycle = cycle();
      start_received = received;
      start_injected = injected;
      start_sent = sent;
      repeat (2000) @(posedge clk);
      $display("stage_tb: saturated: %0.2f lookups a clock, %0.0f%% of them injected",
               real'(received - start_received) / real'(cycle() - start_cycle),
               100.0 * real'(injected - start_injected) / real'(sent - start_sent));
      east_only = 1'b0;
      drain("saturated");
    end

    // Queue east-bound lookups behind a stalled east stage, then fill every lane
    traffic = 1'b1;
    east_only = 1'b1;
    ring_percent = 100;
    inject_percent = 100;
    leave_percent = 80;
    east_delay = 2;
    access_percent = 0;
    east_stall = 1'b1;
    repeat (100) @(posedge clk);
    east_stall = 1'b0;
    repeat (1000) @(posedge clk);
    east_only = 1'b0;
    drain("east burst");

    // Reset in the middle of traffic with back-pressure and table reads
    traffic = 1'b1;
    ring_percent = 80;
    inject_percent = 50;
    leave_percent = 50;
    east_delay = 10;
    access_percent = 10;
    repeat (500) @(posedge clk);
    reset_in_traffic();
    traffic = 1'b1;
    repeat (1000) @(posedge clk);
    drain("traffic after reset");

    // Report
    $display("stage_tb: %0d lookups, %0d east, %0d exits (%0d parity), %0d dropped by the reset",
             sent, left_east, left_exit, parity_exits, dropped);
    $display("stage_tb: %0d table accesses (%0d reads)", accesses, access_reads);
    for (int k = 0; k < RING_LANES; k++) begin
      $display("stage_tb: lane %0d carried %0d", k, lane_use[k]);
      if (lane_use[k] == 0) begin
        fail($sformatf("lane %0d carried nothing", k));
      end
    end
    if (sent - dropped != received) begin
      fail($sformatf("%0d lookups sent, %0d dropped by the reset, %0d came out", sent, dropped, received));
    end
    if (errors == 0) begin
      $display("stage_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "stage_tb: FAIL with %0d errors", errors);
    end
  end

endmodule
