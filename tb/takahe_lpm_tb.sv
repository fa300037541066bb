// Takahe-LPM top-level testbench

module takahe_lpm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lpm_bench_pkg::*;

  localparam int PIPES = 8;
  localparam int SCAN_CHAINS = lpm_pkg::SCAN_CHAINS;
  localparam int RING_LANES = lpm_pkg::RING_LANES;
  localparam int INFLIGHT_MAX = lpm_pkg::INFLIGHT_MAX;
  localparam int KEY_CAPACITY = 8192;
  localparam int UPDATE_CAPACITY = 4096;
  localparam int TAG_SLOTS = 4096;
  localparam int MISS_LIMIT = 25;

  // Reset length and effect
  localparam int RESET_CYCLES = 32;
  localparam int RESET_EFFECT_CYCLES = 24;

  // Per-pipe progress bound
  localparam int PROGRESS_CYCLES = 1500;

  // Shared exit link
  // Under the specification's Result scheduler rules exit link 0 gets a
  // credit back at least once in eight clocks, and the partition takes root
  // exits and ring exits in turn, so a ring exit leaves on link 0 at least
  // once in 16 clocks. The gap bound allows four times that.
  localparam int SHARE_CYCLES = 2000;
  localparam int SHARE_GAP_CYCLES = 64;
  localparam int SHARE_MISS_BLOCK = 100;
  localparam int SHARE_BLOCK_KEYS = 64;

  // Pipe opening after a core reset
  // A core reset empties every pipe, and the resets reach all partitions over
  // pipelines of equal depth, so every pipe must raise ready on the same half
  // edge. The bound is several times the synchronizer and pipeline depth.
  localparam int OPEN_CYCLES = 64;

  // Exit link load
  // Every lookup of one load leaves through one exit link, which carries one
  // exit per core clock. The floor allows for clocks in which the ring and
  // crossbar bring that stage no lookup to send.
  localparam int EXIT_SETTLE_CYCLES = 300;
  localparam int EXIT_WINDOW_CYCLES = 800;
  localparam real EXIT_RATE_FLOOR = 0.9;

  // A key accepted this close to its block's root write may see either route
  // set, because it can wait in its pipe's queue before it reads the root.
  localparam int SWITCH_EARLY_CYCLES = 256;
  localparam int SWITCH_LATE_CYCLES = 256;

  // Case files
  localparam string BENCH_UPDATES = "tests/cases/bench.upd.hex";
  localparam string BENCH_KEYS = "tests/cases/bench.keys.hex";
  localparam string LATENCY_KEYS = "tests/cases/bench.latency.keys.hex";
  localparam string CHANGE_UPDATES = "tests/cases/change.upd.hex";
  localparam string CHANGE_STREAM = "tests/cases/change.change.upd.hex";
  localparam string CHANGE_KEYS = "tests/cases/change.keys.hex";
  localparam string ERRORS_UPDATES = "tests/cases/errors.upd.hex";
  localparam string ERRORS_STREAM = "tests/cases/errors.change.upd.hex";
  localparam string ERRORS_KEYS = "tests/cases/errors.keys.hex";

  localparam int RESET_CORE = 0;
  localparam int RESET_HALF = 1;
  localparam int RESET_UPDATE = 2;

  // Clocks, resets, phase and scan
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic half_rst_n = 1'b1;
  logic update_rst_n = 1'b1;
  logic [1:0] clk_phase = 2'd0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Pipe ports
  logic [PIPES-1:0] key_valid = '0;
  wire [PIPES-1:0] key_ready;
  logic [31:0] key_dst [PIPES];
  logic [15:0] key_tag [PIPES];
  wire [PIPES-1:0] res_valid;
  wire [15:0] res_tag [PIPES];
  wire [31:0] res_data [PIPES];
  wire [1:0] res_status [PIPES];

  // AXI4-Lite
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // Update stream
  logic upd_valid = 1'b0;
  wire upd_ready;
  logic [95:0] upd_data = '0;

  takahe_lpm dut (
    .core_clk            (core_clk),
    .scan_clk            (scan_clk),
    .core_rst_n          (core_rst_n),
    .half_rst_n          (half_rst_n),
    .update_rst_n        (update_rst_n),
    .clk_phase           (clk_phase),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .pipe0_key_valid     (key_valid[0]),
    .pipe0_key_ready     (key_ready[0]),
    .pipe0_key_dst       (key_dst[0]),
    .pipe0_key_tag       (key_tag[0]),
    .pipe0_res_valid     (res_valid[0]),
    .pipe0_res_tag       (res_tag[0]),
    .pipe0_res_data      (res_data[0]),
    .pipe0_res_status    (res_status[0]),
    .pipe1_key_valid     (key_valid[1]),
    .pipe1_key_ready     (key_ready[1]),
    .pipe1_key_dst       (key_dst[1]),
    .pipe1_key_tag       (key_tag[1]),
    .pipe1_res_valid     (res_valid[1]),
    .pipe1_res_tag       (res_tag[1]),
    .pipe1_res_data      (res_data[1]),
    .pipe1_res_status    (res_status[1]),
    .pipe2_key_valid     (key_valid[2]),
    .pipe2_key_ready     (key_ready[2]),
    .pipe2_key_dst       (key_dst[2]),
    .pipe2_key_tag       (key_tag[2]),
    .pipe2_res_valid     (res_valid[2]),
    .pipe2_res_tag       (res_tag[2]),
    .pipe2_res_data      (res_data[2]),
    .pipe2_res_status    (res_status[2]),
    .pipe3_key_valid     (key_valid[3]),
    .pipe3_key_ready     (key_ready[3]),
    .pipe3_key_dst       (key_dst[3]),
    .pipe3_key_tag       (key_tag[3]),
    .pipe3_res_valid     (res_valid[3]),
    .pipe3_res_tag       (res_tag[3]),
    .pipe3_res_data      (res_data[3]),
    .pipe3_res_status    (res_status[3]),
    .pipe4_key_valid     (key_valid[4]),
    .pipe4_key_ready     (key_ready[4]),
    .pipe4_key_dst       (key_dst[4]),
    .pipe4_key_tag       (key_tag[4]),
    .pipe4_res_valid     (res_valid[4]),
    .pipe4_res_tag       (res_tag[4]),
    .pipe4_res_data      (res_data[4]),
    .pipe4_res_status    (res_status[4]),
    .pipe5_key_valid     (key_valid[5]),
    .pipe5_key_ready     (key_ready[5]),
    .pipe5_key_dst       (key_dst[5]),
    .pipe5_key_tag       (key_tag[5]),
    .pipe5_res_valid     (res_valid[5]),
    .pipe5_res_tag       (res_tag[5]),
    .pipe5_res_data      (res_data[5]),
    .pipe5_res_status    (res_status[5]),
    .pipe6_key_valid     (key_valid[6]),
    .pipe6_key_ready     (key_ready[6]),
    .pipe6_key_dst       (key_dst[6]),
    .pipe6_key_tag       (key_tag[6]),
    .pipe6_res_valid     (res_valid[6]),
    .pipe6_res_tag       (res_tag[6]),
    .pipe6_res_data      (res_data[6]),
    .pipe6_res_status    (res_status[6]),
    .pipe7_key_valid     (key_valid[7]),
    .pipe7_key_ready     (key_ready[7]),
    .pipe7_key_dst       (key_dst[7]),
    .pipe7_key_tag       (key_tag[7]),
    .pipe7_res_valid     (res_valid[7]),
    .pipe7_res_tag       (res_tag[7]),
    .pipe7_res_data      (res_data[7]),
    .pipe7_res_status    (res_status[7]),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_awprot          (axi_awprot),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arprot          (axi_arprot),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_data            (upd_data)
  );

  // Clocks and phase

  real core_period_ns = 0.8889;
  bit core_clock_run = 1'b1;
  bit scan_clock_run = 1'b0;
  int cycle = 0;

  // Run the core clock
  initial begin
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("bench: core clock period %0.4f ns", core_period_ns);
    end
    high_ns = core_period_ns / 2.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns);
      if (core_clock_run) begin
        core_clk = 1'b1;
      end
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Run the scan clock
  initial begin
    forever begin
      #5.0;
      if (scan_clock_run) begin
        scan_clk = 1'b1;
      end
      #5.0;
      scan_clk = 1'b0;
    end
  end

  // Count core edges
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Advance the phase count half a core cycle after each edge. The block sees
  // the value at the next edge, as it would a register of the chip's own
  // divider. Half edges are the edges that sample an even count, update edges
  // those that sample 1.
  always @(negedge core_clk) begin
    clk_phase <= clk_phase + 2'd1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for the drive point
  task automatic wait_drive();
    do @(negedge core_clk); while (clk_phase[0] != 1'b0);
  endtask

  // Wait for the sample point
  task automatic wait_sample();
    do @(negedge core_clk); while (clk_phase[0] != 1'b1);
  endtask

  // Verdict

  int misses = 0;
  string test_name = "";

  task automatic finish_bench();
    if (misses == 0) begin
      $display("bench: %s finished at core clock %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s finished at core clock %0d with %0d misses", test_name, cycle, misses);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void miss(input string text);
    misses++;
    $display("MISS core clock %0d: %s", cycle, text);
    if (misses >= MISS_LIMIT) begin
      $display("bench: stopping after %0d misses", misses);
      $error("BENCH FAIL");
      $finish;
    end
  endfunction

  // Update stream state

  logic [95:0] update_queue [$];
  logic [95:0] repeat_words [$];
  int repeat_next = 0;
  bit update_taken = 1'b0;
  int update_gap_percent = 0;
  int words_sent = 0;
  int fences_sent = 0;
  bit epoch = 1'b0;
  bit track_switches = 1'b0;

  // Resets

  bit reset_on [3];
  int reset_start [3];
  bit checks_on = 1'b0;
  bit random_inputs = 1'b0;

  // Pipe opening after a core reset
  bit core_reset_seen = 1'b0;
  bit open_watch = 1'b0;
  int open_start = 0;
  int open_cycle [PIPES];

  function automatic bit in_effect(input int kind);
    return reset_on[kind] && (cycle - reset_start[kind] >= RESET_EFFECT_CYCLES);
  endfunction

  function automatic void drive_reset(input int kind, input logic level);
    case (kind)
      RESET_CORE: core_rst_n = level;
      RESET_HALF: half_rst_n = level;
      default: update_rst_n = level;
    endcase
  endfunction

  task automatic assert_resets(input bit core, input bit half, input bit update);
    bit kinds [3];
    kinds = '{core, half, update};
    for (int kind = 0; kind < 3; kind++) begin
      if (kinds[kind]) begin
        drive_reset(kind, 1'b0);
        reset_on[kind] = 1'b1;
        reset_start[kind] = cycle;
      end
    end
    if (core) begin
      core_reset_seen = 1'b1;
    end
  endtask

  // Watch the pipes open
  function automatic void watch_opening(input int start);
    core_reset_seen = 1'b0;
    open_watch = 1'b1;
    open_start = start;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      open_cycle[pipe] = -1;
    end
  endfunction

  // Judge the opening once every pipe is ready
  function automatic void note_opening(input int now, input string unit);
    bit all_open;
    all_open = 1'b1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (key_ready[pipe] === 1'b1 && open_cycle[pipe] < 0) begin
        open_cycle[pipe] = now;
      end
      all_open &= open_cycle[pipe] >= 0;
    end
    if (!all_open && now - open_start <= OPEN_CYCLES) begin
      return;
    end
    open_watch = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (open_cycle[pipe] < 0) begin
        miss($sformatf("pipe %0d not ready %0d %s after the core reset", pipe, OPEN_CYCLES, unit));
      end else if (open_cycle[pipe] != open_cycle[0]) begin
        miss($sformatf("pipe %0d ready %0d %s after the core reset, pipe 0 after %0d", pipe,
                       open_cycle[pipe] - open_start, unit, open_cycle[0] - open_start));
      end
    end
    if (all_open) begin
      $display("bench: every pipe ready %0d %s after the core reset", open_cycle[0] - open_start, unit);
    end
  endfunction

  task automatic release_resets(input bit core, input bit half, input bit update);
    bit kinds [3];
    kinds = '{core, half, update};
    for (int kind = 0; kind < 3; kind++) begin
      if (kinds[kind] && reset_on[kind]) begin
        drive_reset(kind, 1'b1);
        reset_on[kind] = 1'b0;
        if (cycle - reset_start[kind] < RESET_CYCLES) begin
          miss($sformatf("bench released reset %0d after %0d core clocks", kind, cycle - reset_start[kind]));
        end
      end
    end
    if (core || half) begin
      discard_in_flight();
    end
    if (core) begin
      epoch = 1'b0;
    end
    if (half) begin
      clear_counts();
    end
    if (core_reset_seen && !reset_on[RESET_CORE] && !reset_on[RESET_HALF]) begin
      watch_opening(cycle);
    end
  endtask

  // Pulse resets
  task automatic pulse_resets(input bit core, input bit half, input bit update, input int length);
    @(negedge core_clk);
    assert_resets(core, half, update);
    $display("bench: core clock %0d: reset core %0d half %0d update %0d for %0d core clocks",
             cycle, core, half, update, length);
    wait_cycles(length);
    release_planned(core, half, update);
  endtask

  // Case data

  logic [111:0] keys [KEY_CAPACITY];
  int key_count = 0;
  logic [95:0] words [UPDATE_CAPACITY];

  // Append a key file
  function automatic int read_keys(input string path);
    int first;
    first = key_count;
    for (int index = first; index < KEY_CAPACITY; index++) begin
      keys[index] = '1;
    end
    $readmemh(path, keys, first);
    while (key_count < KEY_CAPACITY && keys[key_count] != '1) begin
      key_count++;
    end
    if (key_count == first) begin
      miss($sformatf("no keys read from %s", path));
    end
    $display("bench: %0d keys from %s", key_count - first, path);
    return first;
  endfunction

  function automatic int read_words(input string path);
    int count;
    for (int index = 0; index < UPDATE_CAPACITY; index++) begin
      words[index] = '1;
    end
    $readmemh(path, words);
    count = 0;
    while (count < UPDATE_CAPACITY && words[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      miss($sformatf("no update words read from %s", path));
    end
    $display("bench: %0d update words from %s", count, path);
    return count;
  endfunction

  function automatic logic [33:0] before_of(input int index);
    return {keys[index][73:72], keys[index][71:40]};
  endfunction

  function automatic logic [33:0] after_of(input int index);
    return {keys[index][33:32], keys[index][31:0]};
  endfunction

  // Check a key file
  function automatic void check_key_file(input int first, input int count, input bit changed);
    walk_t outcome;
    logic [33:0] expected;
    int wrong;
    wrong = 0;
    for (int index = first; index < first + count; index++) begin
      outcome = walk(keys[index][111:80]);
      expected = changed ? after_of(index) : before_of(index);
      if ({outcome.status, outcome.data} != expected) begin
        wrong++;
        if (wrong <= 3) begin
          miss($sformatf("bench table image gives %0d/%08h for key %08h, case file %0d/%08h",
                         outcome.status, outcome.data, keys[index][111:80], expected[33:32], expected[31:0]));
        end
      end
    end
  endfunction

  // Pipes

  // Key sources
  int stream_keys [PIPES][$];
  int stream_next [PIPES];
  int offer_percent [PIPES];
  bit stream_once [PIPES];
  bit expect_walk = 1'b0;

  // Offered keys and tags
  int offered_key [PIPES];
  bit key_taken [PIPES];
  int tag_count [PIPES];

  // Keys in flight
  bit pending [PIPES][TAG_SLOTS];
  bit dropped [PIPES][TAG_SLOTS];
  logic [15:0] pending_tag [PIPES][TAG_SLOTS];
  int pending_key [PIPES][TAG_SLOTS];
  int pending_cycle [PIPES][TAG_SLOTS];
  walk_t pending_walk [PIPES][TAG_SLOTS];
  int outstanding [PIPES];
  int progress_mark [PIPES];

  // Counts since the last clear
  int results_seen [PIPES];
  int misses_seen [PIPES];
  int error_kind_seen [4];
  int first_error_pipe = -1;
  logic [15:0] first_error_tag;
  logic [13:0] first_error_pointer;
  int first_error_kind;

  // Errors that the capture may hold
  // The capture sees the return links, where results of several pipes can
  // leave in another order than they reach the ports. Once a severe error has
  // replaced a corrected one, the first severe error after it on any pipe may
  // be the one held.
  logic [34:0] capture_choices [$];
  bit choices_open = 1'b0;
  logic [15:0] error_tag [PIPES];
  int error_cycle [PIPES];

  // Run figures
  bit measure = 1'b0;
  longint window_offers = 0;
  longint window_transfers = 0;
  int worst_latency = 0;
  int progress_limit = PROGRESS_CYCLES;
  int last_latency = 0;
  longint latency_sum = 0;
  int results_total = 0;
  int either_results = 0;

  // Pipes under rotated traffic
  bit rotated_watch = 1'b0;
  bit rotated_broken [PIPES];

  // Outputs after the last half edge
  logic [PIPES-1:0] ready_seen;
  logic [PIPES-1:0] valid_seen;
  logic [49:0] result_seen [PIPES];

  // Block switches
  int switch_first [256];
  int switch_last [256];
  int switch_writes [256];
  int after_first [PIPES][256];
  int before_last [PIPES][256];

  function automatic logic [15:0] tag_of(input int pipe, input int count);
    logic [15:0] value;
    value = 16'(count) ^ 16'(pipe * 16'h1357);
    return {<<{value}};
  endfunction

  function automatic int slot_of(input int pipe, input logic [15:0] tag);
    logic [15:0] value;
    value = {<<{tag}};
    value = value ^ 16'(pipe * 16'h1357);
    return int'(value) % TAG_SLOTS;
  endfunction

  function automatic void clear_counts();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      results_seen[pipe] = 0;
      misses_seen[pipe] = 0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      error_kind_seen[kind] = 0;
    end
    first_error_pipe = -1;
    fences_sent = 0;
  endfunction

  // Discard keys in flight
  function automatic void discard_in_flight();
    int count;
    count = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int slot = 0; slot < TAG_SLOTS; slot++) begin
        if (pending[pipe][slot]) begin
          pending[pipe][slot] = 1'b0;
          dropped[pipe][slot] = 1'b1;
          count++;
        end
      end
      outstanding[pipe] = 0;
    end
    $display("bench: core clock %0d: %0d keys in flight discarded by the reset", cycle, count);
  endfunction

  function automatic bit pipe_in_reset();
    return in_effect(RESET_CORE) || in_effect(RESET_HALF);
  endfunction

  function automatic void accept_key(input int pipe);
    int slot;
    int index;
    slot = tag_count[pipe] % TAG_SLOTS;
    index = offered_key[pipe];
    if (pending[pipe][slot]) begin
      miss($sformatf("bench ran out of tags on pipe %0d", pipe));
    end
    pending[pipe][slot] = 1'b1;
    dropped[pipe][slot] = 1'b0;
    pending_tag[pipe][slot] = key_tag[pipe];
    pending_key[pipe][slot] = index;
    pending_cycle[pipe][slot] = cycle + 1;
    if (expect_walk) begin
      pending_walk[pipe][slot] = walk(keys[index][111:80]);
    end
    if (outstanding[pipe] == 0) begin
      progress_mark[pipe] = cycle;
    end
    outstanding[pipe]++;
    tag_count[pipe]++;
    key_taken[pipe] = 1'b1;
  endfunction

  // Judge a result
  function automatic void judge(input int pipe, input int slot, input logic [33:0] got);
    int index;
    int block;
    int accepted;
    logic [33:0] old_route;
    logic [33:0] new_route;
    index = pending_key[pipe][slot];
    block = int'(keys[index][111:104]);
    accepted = pending_cycle[pipe][slot];
    old_route = before_of(index);
    new_route = after_of(index);
    if (expect_walk) begin
      old_route = {pending_walk[pipe][slot].status, pending_walk[pipe][slot].data};
      new_route = old_route;
    end
    if (old_route == new_route || switch_writes[block] == 0 || accepted < switch_first[block] - SWITCH_EARLY_CYCLES) begin
      if (got != old_route) begin
        miss($sformatf("pipe %0d key %08h tag %04h: result %0d/%08h, expected %0d/%08h",
                       pipe, keys[index][111:80], pending_tag[pipe][slot], got[33:32], got[31:0],
                       old_route[33:32], old_route[31:0]));
      end
    end else if (accepted > switch_last[block] + SWITCH_LATE_CYCLES) begin
      if (got != new_route) begin
        miss($sformatf("pipe %0d key %08h tag %04h: result %0d/%08h, expected %0d/%08h after the change",
                       pipe, keys[index][111:80], pending_tag[pipe][slot], got[33:32], got[31:0],
                       new_route[33:32], new_route[31:0]));
      end
    end else begin
      either_results++;
      if (got == new_route) begin
        if (accepted < after_first[pipe][block]) begin
          after_first[pipe][block] = accepted;
        end
      end else if (got == old_route) begin
        if (accepted > before_last[pipe][block]) begin
          before_last[pipe][block] = accepted;
        end
      end else begin
        miss($sformatf("pipe %0d key %08h tag %04h: result %0d/%08h is neither before %0d/%08h nor after %0d/%08h",
                       pipe, keys[index][111:80], pending_tag[pipe][slot], got[33:32], got[31:0],
                       old_route[33:32], old_route[31:0], new_route[33:32], new_route[31:0]));
      end
      if (before_last[pipe][block] > after_first[pipe][block]) begin
        miss($sformatf("pipe %0d block %0d: a key accepted at %0d saw the old route after one accepted at %0d saw the new",
                       pipe, block, before_last[pipe][block], after_first[pipe][block]));
        after_first[pipe][block] = before_last[pipe][block] + 1;
      end
    end
  endfunction

  // Follow the error that the capture holds
  // A corrected error gives way to a later root parity, node parity or
  // uncorrectable error, and every other error stays until the clear.
  function automatic void note_error(input int pipe, input logic [15:0] tag, input walk_t expected);
    bit severe;
    logic [34:0] choice;
    error_tag[pipe] = tag;
    error_cycle[pipe] = cycle;
    severe = expected.error_kind != 3'(ERROR_CORRECTED);
    choice = {2'(expected.error_kind), 3'(pipe), tag, expected.pointer};
    if (first_error_pipe < 0 || (first_error_kind == ERROR_CORRECTED && severe)) begin
      choices_open = first_error_pipe >= 0;
      capture_choices.delete();
      capture_choices.push_back(choice);
      first_error_pipe = pipe;
      first_error_tag = tag;
      first_error_kind = int'(expected.error_kind);
      first_error_pointer = expected.pointer;
    end else if (choices_open && severe) begin
      foreach (capture_choices[position]) begin
        if (capture_choices[position][32:30] == 3'(pipe)) begin
          return;
        end
      end
      capture_choices.push_back(choice);
    end
  endfunction

  function automatic void take_result(input int pipe);
    int slot;
    int latency;
    logic [15:0] tag;
    walk_t expected;
    tag = res_tag[pipe];
    slot = slot_of(pipe, tag);
    if (!pending[pipe][slot] || pending_tag[pipe][slot] != tag) begin
      if (dropped[pipe][slot] && pending_tag[pipe][slot] == tag) begin
        miss($sformatf("pipe %0d: result for tag %04h, whose key a reset discarded", pipe, tag));
      end else begin
        miss($sformatf("pipe %0d: result for tag %04h with no such key in flight", pipe, tag));
      end
      return;
    end
    pending[pipe][slot] = 1'b0;
    outstanding[pipe]--;
    progress_mark[pipe] = cycle;
    results_total++;
    results_seen[pipe]++;
    if (res_status[pipe] == STATUS_MISS) begin
      misses_seen[pipe]++;
    end

    // Count from the half edge that first drove the result
    latency = (cycle - 1) - pending_cycle[pipe][slot];
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    last_latency = latency;
    latency_sum += latency;

    // Note errors to count
    if (expect_walk) begin
      expected = pending_walk[pipe][slot];
      if (expected.error_kind != 3'(ERROR_NONE)) begin
        error_kind_seen[expected.error_kind]++;
        note_error(pipe, tag, expected);
      end
    end
    judge(pipe, slot, {res_status[pipe], res_data[pipe]});
  endfunction

  function automatic int next_key(input int pipe);
    int index;
    if (stream_keys[pipe].size() == 0 || offer_percent[pipe] == 0) begin
      return -1;
    end
    if (stream_once[pipe] && stream_next[pipe] >= stream_keys[pipe].size()) begin
      return -1;
    end
    if ($urandom_range(99) >= offer_percent[pipe]) begin
      return -1;
    end
    index = stream_keys[pipe][stream_next[pipe] % stream_keys[pipe].size()];
    stream_next[pipe]++;
    return index;
  endfunction

  // Sample the pipe ports
  always @(negedge core_clk) begin
    if (clk_phase[0] == 1'b1) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (checks_on) begin
          if ($isunknown({key_ready[pipe], res_valid[pipe]})) begin
            miss($sformatf("pipe %0d: ready or result valid unknown", pipe));
          end
          if (key_ready[pipe] != ready_seen[pipe] || res_valid[pipe] != valid_seen[pipe]) begin
            miss($sformatf("pipe %0d: port changed between half edges", pipe));
          end
          if (res_valid[pipe] && {res_tag[pipe], res_data[pipe], res_status[pipe]} != result_seen[pipe]) begin
            miss($sformatf("pipe %0d: result changed between half edges", pipe));
          end
          if (key_ready[pipe] && pipe_in_reset()) begin
            miss($sformatf("pipe %0d: key ready while the core or half reset is in effect", pipe));
          end
          if (res_valid[pipe] && pipe_in_reset()) begin
            miss($sformatf("pipe %0d: result valid while the core or half reset is in effect", pipe));
          end
          if (res_valid[pipe] && $isunknown({res_tag[pipe], res_data[pipe], res_status[pipe]})) begin
            miss($sformatf("pipe %0d: result with unknown bits", pipe));
          end
          if (key_valid[pipe] && !random_inputs) begin
            if (measure) begin
              window_offers++;
            end
            if (key_ready[pipe]) begin
              if (measure) begin
                window_transfers++;
              end
              accept_key(pipe);
            end
          end
          if (res_valid[pipe]) begin
            take_result(pipe);
          end
          if (outstanding[pipe] > 0 && cycle - progress_mark[pipe] > progress_limit) begin
            miss($sformatf("pipe %0d: no result for %0d core clocks with %0d keys in flight",
                           pipe, progress_limit, outstanding[pipe]));
            progress_mark[pipe] = cycle;
          end
        end
      end
      if (checks_on && open_watch) begin
        note_opening(cycle, "core clocks");
      end
    end
  end

  // Compare every pipe with pipe 0
  function automatic void compare_pipes();
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      if (!rotated_broken[pipe] && ({key_ready[pipe], res_valid[pipe]} !== {key_ready[0], res_valid[0]}
                                  || (res_valid[0] && res_status[pipe] !== res_status[0]))) begin
        rotated_broken[pipe] = 1'b1;
        miss($sformatf("pipe %0d ready %b result %b/%0d, pipe 0 ready %b result %b/%0d under rotated traffic",
                       pipe, key_ready[pipe], res_valid[pipe], res_status[pipe], key_ready[0], res_valid[0],
                       res_status[0]));
      end
    end
  endfunction

  // Drive the pipe ports
  always @(negedge core_clk) begin
    int index;
    if (clk_phase[0] == 1'b0) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        ready_seen[pipe] = key_ready[pipe];
        valid_seen[pipe] = res_valid[pipe];
        result_seen[pipe] = {res_tag[pipe], res_data[pipe], res_status[pipe]};
        if (random_inputs) begin
          key_valid[pipe] <= 1'($urandom);
          key_dst[pipe] <= $urandom;
          key_tag[pipe] <= 16'($urandom);
          key_taken[pipe] = 1'b1;
        end else if (!key_valid[pipe] || key_taken[pipe]) begin
          key_taken[pipe] = 1'b0;
          index = next_key(pipe);
          if (index >= 0) begin
            offered_key[pipe] = index;
            key_valid[pipe] <= 1'b1;
            key_dst[pipe] <= keys[index][111:80];
            key_tag[pipe] <= tag_of(pipe, tag_count[pipe]);
          end else begin
            key_valid[pipe] <= 1'b0;
          end
        end
      end
    end
  end

  function automatic void stop_sources();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      offer_percent[pipe] = 0;
    end
  endfunction

  // Stream one list on every pipe
  function automatic void stream_all(input int first, input int count, input int percent);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      for (int index = 0; index < count; index++) begin
        stream_keys[pipe].push_back(first + index);
      end
      stream_next[pipe] = pipe * count / PIPES;
      stream_once[pipe] = 1'b0;
      offer_percent[pipe] = percent;
    end
  endfunction

  function automatic int in_flight_total();
    int total;
    total = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      total += outstanding[pipe];
      if (key_valid[pipe] && !key_taken[pipe]) begin
        total++;
      end
    end
    return total;
  endfunction

  // Drain every pipe
  task automatic drain(input string what);
    int waited;
    stop_sources();
    waited = 0;
    while (in_flight_total() > 0 && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(64);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (outstanding[pipe] > 0) begin
        miss($sformatf("%s: pipe %0d has %0d keys with no result", what, pipe, outstanding[pipe]));
      end
      if (key_valid[pipe] && !key_taken[pipe]) begin
        miss($sformatf("%s: pipe %0d key never accepted", what, pipe));
      end
    end
    $display("bench: core clock %0d: %s drained, %0d results so far", cycle, what, results_total);
  endtask

  // Send one key alone
  task automatic send_single(input int index, input int pipe);
    stream_keys[pipe].delete();
    stream_keys[pipe].push_back(index);
    stream_next[pipe] = 0;
    stream_once[pipe] = 1'b1;
    offer_percent[pipe] = 100;
    wait_drive();
    wait_drive();
    while (in_flight_total() > 0) begin
      @(negedge core_clk);
    end
    offer_percent[pipe] = 0;
    stream_once[pipe] = 1'b0;
  endtask

  // Update stream


  function automatic bit update_in_reset();
    return in_effect(RESET_UPDATE) || in_effect(RESET_CORE);
  endfunction

  // Sample and drive the stream
  always @(negedge core_clk) begin
    if (clk_phase == 2'd0) begin
      if (checks_on) begin
        if ($isunknown(upd_ready)) begin
          miss("update ready unknown");
        end
        if (upd_ready && update_in_reset()) begin
          miss("update ready while the update or core reset is in effect");
        end
        if (upd_valid && upd_ready && !random_inputs) begin
          update_taken = 1'b1;
          words_sent++;
          if (upd_data[95:92] == CMD_FENCE) begin
            fences_sent++;
            epoch = !epoch;
          end
          if (upd_data[95:92] == CMD_ROOT_WRITE && track_switches) begin
            if (switch_writes[upd_data[91:84]] == 0) begin
              switch_first[upd_data[91:84]] = cycle + 1;
            end
            switch_last[upd_data[91:84]] = cycle + 1;
            switch_writes[upd_data[91:84]]++;
          end
        end
      end
    end else if (clk_phase == 2'd1) begin
      if (random_inputs) begin
        upd_valid <= 1'($urandom);
        upd_data <= {$urandom, $urandom, $urandom};
        update_taken = 1'b1;
      end else if (!upd_valid || update_taken) begin
        update_taken = 1'b0;
        if (update_queue.size() > 0 && $urandom_range(99) >= update_gap_percent) begin
          upd_valid <= 1'b1;
          upd_data <= update_queue.pop_front();
        end else begin
          upd_valid <= 1'b0;
        end
      end
    end
  end

  function automatic bit update_busy();
    return update_queue.size() > 0 || (upd_valid && !update_taken);
  endfunction

  task automatic wait_update_sent();
    int waited;
    waited = 0;
    while (update_busy() && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (update_busy()) begin
      miss($sformatf("update stream stalled with %0d words left", update_queue.size()));
    end
  endtask

  // AXI4-Lite master

  bit axi_write_active = 1'b0;
  bit axi_read_active = 1'b0;
  int axi_write_edge = 0;
  int axi_read_edge = 0;
  int axi_response_delay = 0;
  int axi_data_lead = 0;

  function automatic bit axi_in_reset();
    return in_effect(RESET_HALF) || in_effect(RESET_CORE);
  endfunction

  // Check the slave's outputs
  logic axi_b_waiting = 1'b0;
  logic axi_r_waiting = 1'b0;
  logic [1:0] axi_bresp_held;
  logic [33:0] axi_r_held;

  always @(negedge core_clk) begin
    if (clk_phase[0] == 1'b1 && checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        miss("AXI handshake output unknown");
      end
      if ((axi_awready || axi_wready || axi_arready) && axi_in_reset()) begin
        miss("AXI ready while the half or core reset is in effect");
      end
      if ((axi_bvalid || axi_rvalid) && in_effect(RESET_HALF)) begin
        miss("AXI response valid while the half reset is in effect");
      end
      if (axi_bvalid && !axi_write_active) begin
        miss("AXI write response with no write outstanding");
      end
      if (axi_rvalid && !axi_read_active) begin
        miss("AXI read response with no read outstanding");
      end
      if (axi_b_waiting && (!axi_bvalid || axi_bresp != axi_bresp_held)) begin
        miss("AXI write response changed before it was taken");
      end
      if (axi_r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != axi_r_held)) begin
        miss("AXI read response changed before it was taken");
      end
      axi_b_waiting = axi_bvalid && !axi_bready;
      axi_bresp_held = axi_bresp;
      axi_r_waiting = axi_rvalid && !axi_rready;
      axi_r_held = {axi_rresp, axi_rdata};
    end
  end

  // Write a register
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected_resp);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    axi_write_active = 1'b1;
    wait_drive();
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 200) begin
      axi_awvalid = !address_done && (axi_data_lead <= 0 || waited >= axi_data_lead);
      axi_awaddr = address;
      axi_awprot = 3'($urandom);
      axi_wvalid = !data_done && (axi_data_lead >= 0 || waited >= -axi_data_lead);
      axi_wdata = data;
      axi_wstrb = 4'($urandom);
      wait_sample();
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        axi_write_edge = cycle + 1;
      end
      wait_drive();
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      miss($sformatf("AXI write to %04h not accepted", address));
      axi_write_active = 1'b0;
      return;
    end

    // Take the response
    response_done = 1'b0;
    waited = 0;
    while (!response_done && waited < 200) begin
      axi_bready = waited >= axi_response_delay;
      wait_sample();
      if (axi_bvalid && axi_bready) begin
        response_done = 1'b1;
        if (axi_bresp != expected_resp) begin
          miss($sformatf("AXI write to %04h: response %0d, expected %0d", address, axi_bresp, expected_resp));
        end
      end
      wait_drive();
      waited++;
    end
    axi_bready = 1'b0;
    axi_write_active = 1'b0;
    if (!response_done) begin
      miss($sformatf("AXI write to %04h: no response", address));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected_resp);
    bit address_done;
    bit response_done;
    int waited;
    axi_read_active = 1'b1;
    data = '0;
    wait_drive();
    address_done = 1'b0;
    waited = 0;
    while (!address_done && waited < 200) begin
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_arprot = 3'($urandom);
      wait_sample();
      if (axi_arready) begin
        address_done = 1'b1;
        axi_read_edge = cycle + 1;
      end
      wait_drive();
      waited++;
    end
    axi_arvalid = 1'b0;
    if (!address_done) begin
      miss($sformatf("AXI read of %04h not accepted", address));
      axi_read_active = 1'b0;
      return;
    end

    // Take the data
    response_done = 1'b0;
    waited = 0;
    while (!response_done && waited < 200) begin
      axi_rready = waited >= axi_response_delay;
      wait_sample();
      if (axi_rvalid && axi_rready) begin
        response_done = 1'b1;
        data = axi_rdata;
        if (axi_rresp != expected_resp) begin
          miss($sformatf("AXI read of %04h: response %0d, expected %0d", address, axi_rresp, expected_resp));
        end
      end
      wait_drive();
      waited++;
    end
    axi_rready = 1'b0;
    axi_read_active = 1'b0;
    if (!response_done) begin
      miss($sformatf("AXI read of %04h: no response", address));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data, RESP_OKAY);
    if (data !== expected) begin
      miss($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, expected));
    end
  endtask

  // Write and read together
  task automatic axi_write_and_read(input logic [15:0] address, input logic [31:0] old_value,
                                    input logic [31:0] new_value);
    logic [31:0] data;
    fork
      axi_write(address, new_value, RESP_OKAY);
      axi_read(address, data, RESP_OKAY);
    join
    if (data !== (axi_read_edge >= axi_write_edge ? new_value : old_value)) begin
      miss($sformatf("register %04h read %08h with the write on edge %0d and the read on edge %0d",
                     address, data, axi_write_edge, axi_read_edge));
    end
  endtask

  // Wait for an idle engine
  task automatic wait_engine_idle();
    logic [31:0] status;
    int polls;
    wait_update_sent();
    wait_cycles(64);
    polls = 0;
    status = '0;
    while (polls < 400) begin
      axi_read(REG_STATUS, status, RESP_OKAY);
      if (status[2] && !status[1]) begin
        break;
      end
      polls++;
    end
    if (!(status[2] && !status[1])) begin
      miss($sformatf("update engine not idle, STATUS %08h", status));
    end
  endtask

  // Wait for fence completion
  task automatic wait_fences();
    logic [31:0] count;
    int polls;
    polls = 0;
    count = '0;
    while (polls < 400) begin
      axi_read(REG_FENCE_COUNT, count, RESP_OKAY);
      if (count == 32'(fences_sent)) begin
        break;
      end
      polls++;
    end
    if (count != 32'(fences_sent)) begin
      miss($sformatf("FENCE_COUNT %0d, expected %0d", count, fences_sent));
    end
  endtask

  // Send update words
  task automatic send_words(input int first, input int count, input string what);
    int fences;
    fences = 0;
    $display("bench: core clock %0d: sending %0d update words (%s)", cycle, count, what);
    for (int index = first; index < first + count; index++) begin
      update_queue.push_back(words[index]);
      apply_word(words[index], 4'b0);
      if (words[index][95:92] == CMD_FENCE) begin
        fences++;
        wait_update_sent();
        wait_fences();
        $display("bench: core clock %0d: fence %0d of %s completed", cycle, fences, what);
      end
    end
    wait_engine_idle();
    $display("bench: core clock %0d: %s applied", cycle, what);
  endtask

  task automatic load_table(input string path);
    int count;
    count = read_words(path);
    send_words(0, count, path);
  endtask

  // Read a stored word
  task automatic table_read(input logic [31:0] command, output logic [63:0] stored);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    axi_write(REG_TABLE_READ_CMD, command, RESP_OKAY);
    polls = 0;
    status = '0;
    while (polls < 100) begin
      axi_read(REG_TABLE_READ_STATUS, status, RESP_OKAY);
      if (!status[0] && status[1]) begin
        break;
      end
      polls++;
    end
    if (status[1:0] != 2'b10) begin
      miss($sformatf("table read %08h: status %08h", command, status));
    end
    axi_read(REG_TABLE_READ_DATA0, low, RESP_OKAY);
    axi_read(REG_TABLE_READ_DATA1, high, RESP_OKAY);
    stored = {high, low};
  endtask

  task automatic check_root_copy(input int index, input int copy);
    logic [63:0] stored;
    table_read({2'b0, 14'b0, 8'(index), 1'b0, 2'b0, 3'(copy), 2'd1}, stored);
    if (stored[31:0] !== root_image[index]) begin
      miss($sformatf("root %0d in copy %0d reads %08h, expected %08h", index, copy, stored[31:0], root_image[index]));
    end
  endtask

  task automatic check_node(input int stage, input int bank, input int index);
    logic [63:0] stored;
    table_read({2'b0, 14'b0, 8'(index), 1'b0, 2'(bank), 3'(stage), 2'd0}, stored);
    if (stored !== node_image[stage][bank][index]) begin
      miss($sformatf("node %0d.%0d.%0d reads %016h, expected %016h", stage, bank, index, stored,
                     node_image[stage][bank][index]));
    end
  endtask

  task automatic check_result_word(input logic [13:0] pointer);
    logic [63:0] stored;
    logic [38:0] expected;
    table_read({2'b0, pointer, 8'b0, 1'b0, 2'b0, 3'b0, 2'd2}, stored);
    expected = result_image[pointer[13:11]][pointer[10:0]];
    if (stored[31:0] !== expected[31:0] || stored[38:32] !== expected[38:32]) begin
      miss($sformatf("result %0d reads %02h/%08h, expected %02h/%08h", pointer, stored[38:32], stored[31:0],
                     expected[38:32], expected[31:0]));
    end
  endtask

  // Clear all counters
  task automatic clear_counters();
    axi_write(REG_CONTROL, 32'h100, RESP_OKAY);
    clear_counts();
  endtask

  // Check per-pipe counters
  task automatic check_pipe_counters();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      expect_register(REG_RESULTS_PIPE + 16'(4 * pipe), 32'(results_seen[pipe]), $sformatf("RESULTS_PIPE_%0d", pipe));
      expect_register(REG_MISSES_PIPE + 16'(4 * pipe), 32'(misses_seen[pipe]), $sformatf("MISSES_PIPE_%0d", pipe));
    end
  endtask

  // Watchdog

  int cycle_limit = 200000;

  always @(negedge core_clk) begin
    if (cycle > cycle_limit) begin
      miss($sformatf("watchdog: %s still running after %0d core clocks", test_name, cycle_limit));
      finish_bench();
    end
  end

  // Bound the simulated time
  initial begin
    #1ms;
    miss("watchdog: simulated time ran out");
    finish_bench();
  end

  // Run steps

  // Clear the bench's own state, which a gate-level run starts at random
  function automatic void clear_bench_state();
    for (int kind = 0; kind < 3; kind++) begin
      reset_on[kind] = 1'b0;
      reset_start[kind] = 0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      stream_next[pipe] = 0;
      offer_percent[pipe] = 0;
      stream_once[pipe] = 1'b0;
      offered_key[pipe] = 0;
      key_taken[pipe] = 1'b0;
      tag_count[pipe] = pipe * 977;
      outstanding[pipe] = 0;
      progress_mark[pipe] = 0;
      for (int slot = 0; slot < TAG_SLOTS; slot++) begin
        pending[pipe][slot] = 1'b0;
        dropped[pipe][slot] = 1'b0;
      end
    end
    clear_counts();
    clear_image();
  endfunction

  // Start from random inputs
  task automatic start_run();
    clear_bench_state();
    for (int block = 0; block < 256; block++) begin
      switch_first[block] = 32'h7fff_ffff;
      switch_last[block] = 32'h7fff_ffff;
      switch_writes[block] = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        after_first[pipe][block] = 32'h7fff_ffff;
        before_last[pipe][block] = -1;
      end
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      key_dst[pipe] = '0;
      key_tag[pipe] = '0;
    end
    // Hold the design's assertions off until the first reset has taken effect,
    // because its state is unknown before.
    $assertoff;
    random_inputs = 1'b1;
    wait_cycles(40);
    for (int step = 0; step < 40; step++) begin
      axi_awvalid = 1'($urandom);
      axi_awaddr = 16'($urandom);
      axi_wvalid = 1'($urandom);
      axi_wdata = $urandom;
      axi_bready = 1'($urandom);
      axi_arvalid = 1'($urandom);
      axi_araddr = 16'($urandom);
      axi_rready = 1'($urandom);
      scan_in = {SCAN_CHAINS{1'($urandom)}};
      @(negedge core_clk);
    end
    @(negedge core_clk);
    assert_resets(1'b1, 1'b1, 1'b1);
    wait_cycles(RESET_EFFECT_CYCLES);
    checks_on = 1'b1;
    $asserton;
    random_inputs = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    wait_cycles(RESET_CYCLES - RESET_EFFECT_CYCLES);
    release_resets(1'b1, 1'b1, 1'b1);
    $display("bench: core clock %0d: resets released", cycle);

    // Read ID right after reset
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  task automatic check_error_counters_zero();
    expect_register(REG_ERR_ROOT_PARITY, 32'd0, "ERR_ROOT_PARITY");
    expect_register(REG_ERR_NODE_PARITY, 32'd0, "ERR_NODE_PARITY");
    expect_register(REG_ERR_ECC_CORRECTED, 32'd0, "ERR_ECC_CORRECTED");
    expect_register(REG_ERR_ECC_UNCORRECTABLE, 32'd0, "ERR_ECC_UNCORRECTABLE");
    expect_register(REG_ERR_CAPTURE, 32'd0, "ERR_CAPTURE");
  endtask

  // Runs

  // Count directed features
  function automatic void count_features(input int first, input int count);
    walk_t outcome;
    int high_pointer;
    int six_level;
    int root_ending;
    high_pointer = 0;
    six_level = 0;
    root_ending = 0;
    for (int index = first; index < first + count; index++) begin
      outcome = walk(keys[index][111:80]);
      high_pointer += int'(outcome.status == STATUS_HIT && outcome.pointer > 14'd1023);
      six_level += int'(outcome.levels == 3'd6);
      root_ending += int'(outcome.levels == 3'd0);
    end
    $display("bench: %0d keys read results above pointer 1023, %0d read six levels, %0d end at the root",
             high_pointer, six_level, root_ending);
    if (high_pointer == 0 || six_level == 0 || root_ending == 0) begin
      miss("the key file lacks keys above pointer 1023, six-level keys or keys that end at the root");
    end
  endfunction

  // Sustained workload
  task automatic run_workload();
    int first;
    real percent;
    real acceptance_floor;
    load_table(BENCH_UPDATES);
    first = read_keys(BENCH_KEYS);
    check_key_file(first, key_count - first, 1'b0);
    count_features(first, key_count - first);
    clear_counters();
    stream_all(first, key_count - first, 100);
    wait_cycles(400);
    measure = 1'b1;
    $display("bench: core clock %0d: measuring acceptance", cycle);
    wait_cycles(3000);
    measure = 1'b0;
    drain("workload");
    percent = 100.0 * real'(window_transfers) / real'(window_offers);
    $display("bench: %0d keys accepted of %0d offered, mean key to result %0d core clocks, worst %0d",
             window_transfers, window_offers, latency_sum / results_total, worst_latency);
    $display("FIGURE accept_pct %0.1f", percent);
    acceptance_floor = RING_LANES >= 4 ? 90.0 : 90.0 * real'(RING_LANES) / 4.0;
    if (percent < acceptance_floor) begin
      miss($sformatf("acceptance %0.1f%% is below %0.1f%%", percent, acceptance_floor));
    end
    check_pipe_counters();
    check_error_counters_zero();
  endtask

  // Keys sent alone
  // A key alone meets no other request, so every step of its path takes a
  // fixed time, and its latency depends only on the number of nodes that it
  // reads, not on its pipe or on the stages that hold its nodes.
  int alone_latency [7];

  task automatic send_alone(input int index, input int pipe);
    int levels;
    send_single(index, pipe);
    levels = int'(walk(keys[index][111:80]).levels);
    if (alone_latency[levels] < 0) begin
      alone_latency[levels] = last_latency;
    end else if (last_latency != alone_latency[levels]) begin
      miss($sformatf("key %08h alone on pipe %0d reads %0d nodes in %0d core clocks, another took %0d",
                     keys[index][111:80], pipe, levels, last_latency, alone_latency[levels]));
    end
  endtask

  // Unloaded latency
  task automatic run_latency();
    int first;
    int bench_first;
    int send_index [$];
    int send_pipe [$];
    bit depth_seen [6];
    walk_t outcome;
    for (int levels = 0; levels <= 6; levels++) begin
      alone_latency[levels] = -1;
    end
    for (int levels = 0; levels < 6; levels++) begin
      depth_seen[levels] = 1'b0;
    end
    load_table(BENCH_UPDATES);
    first = read_keys(LATENCY_KEYS);
    bench_first = read_keys(BENCH_KEYS);
    check_key_file(first, bench_first - first, 1'b0);

    // Take the six-level keys, each on one pipe
    for (int index = first; index < bench_first; index++) begin
      if (walk(keys[index][111:80]).levels != 3'd6) begin
        miss($sformatf("latency key %08h does not read six levels", keys[index][111:80]));
      end
      send_index.push_back(index);
      send_pipe.push_back(index % PIPES);
    end

    // Add one workload key of each smaller depth on every pipe
    for (int index = bench_first; index < key_count; index++) begin
      outcome = walk(keys[index][111:80]);
      if (outcome.status != STATUS_ERROR && outcome.levels < 3'd6 && !depth_seen[outcome.levels]) begin
        depth_seen[outcome.levels] = 1'b1;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          send_index.push_back(index);
          send_pipe.push_back(pipe);
        end
      end
    end

    // Send each key alone
    foreach (send_index[position]) begin
      send_alone(send_index[position], send_pipe[position]);
    end
    for (int levels = 0; levels <= 6; levels++) begin
      if (alone_latency[levels] < 0) begin
        miss($sformatf("no key sent alone reads %0d nodes", levels));
      end
    end
    $display("bench: keys alone took %0d, %0d, %0d, %0d, %0d, %0d and %0d core clocks for 0 to 6 nodes",
             alone_latency[0], alone_latency[1], alone_latency[2], alone_latency[3], alone_latency[4],
             alone_latency[5], alone_latency[6]);
    $display("bench: %0d keys sent alone, worst key to result %0d core clocks", send_index.size(), worst_latency);
    $display("FIGURE key_to_result_cycles %0d", worst_latency);
    if (worst_latency > 48) begin
      miss($sformatf("key to result of %0d core clocks is over 48", worst_latency));
    end
  endtask

  // Route changes under traffic
  task automatic run_change();
    int first;
    int count;
    logic [31:0] status;
    load_table(CHANGE_UPDATES);
    first = read_keys(CHANGE_KEYS);
    check_key_file(first, key_count - first, 1'b0);
    stream_all(first, key_count - first, 100);
    wait_cycles(600);
    count = read_words(CHANGE_STREAM);
    track_switches = 1'b1;
    send_words(0, count, "change stream");
    check_key_file(first, key_count - first, 1'b1);
    wait_cycles(800);
    drain("change");
    $display("bench: %0d results fell in a switch window and matched either route set", either_results);
    expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT");
    axi_read(REG_STATUS, status, RESP_OKAY);
    if (status[3:0] != {3'b010, epoch}) begin
      miss($sformatf("STATUS %08h after %0d fences", status, fences_sent));
    end
  endtask

  // Saturated ring
  task automatic run_saturate();
    int latency_first;
    int bench_first;
    int hot_block;
    load_table(BENCH_UPDATES);
    latency_first = read_keys(LATENCY_KEYS);
    bench_first = read_keys(BENCH_KEYS);
    stream_all(latency_first, bench_first - latency_first, 100);
    $display("bench: core clock %0d: six-level keys on every pipe", cycle);
    wait_cycles(2000);

    // Aim seven pipes at one block
    hot_block = int'(keys[latency_first][111:104]);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      for (int index = bench_first; index < key_count; index++) begin
        if ((int'(keys[index][111:104]) == hot_block) == (pipe < 7)) begin
          stream_keys[pipe].push_back(index);
        end
      end
      stream_next[pipe] = 0;
      if (stream_keys[pipe].size() == 0) begin
        miss($sformatf("no keys for pipe %0d in the hot block run", pipe));
      end
    end
    $display("bench: core clock %0d: pipes 0 to 6 on block %0d, pipe 7 elsewhere", cycle, hot_block);
    wait_cycles(2000);
    drain("saturate");

    // Load each exit link in turn
    for (int stage = 0; stage < 8; stage++) begin
      load_exit_link(stage, bench_first, key_count - bench_first);
    end
    share_exit_link_zero();
  endtask

  // Send every pipe keys that leave the ring at one stage
  task automatic load_exit_link(input int stage, input int first, input int count);
    walk_t outcome;
    int chosen;
    int results_before;
    real rate;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
    end
    for (int index = first; index < first + count; index++) begin
      outcome = walk(keys[index][111:80]);
      if (outcome.levels != 3'd0 && outcome.last_stage == 3'(stage) && outcome.status != STATUS_ERROR) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          stream_keys[pipe].push_back(index);
        end
      end
    end
    chosen = stream_keys[0].size();
    if (chosen == 0) begin
      miss($sformatf("no key leaves the ring at stage %0d", stage));
      return;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_next[pipe] = pipe * chosen / PIPES;
      stream_once[pipe] = 1'b0;
      offer_percent[pipe] = 100;
    end
    $display("bench: core clock %0d: every pipe on %0d keys that leave at stage %0d", cycle, chosen, stage);

    // Count results over the window
    wait_cycles(EXIT_SETTLE_CYCLES);
    results_before = results_total;
    wait_cycles(EXIT_WINDOW_CYCLES);
    rate = real'(results_total - results_before) / real'(EXIT_WINDOW_CYCLES);
    $display("bench: core clock %0d: exit link of stage %0d carried %0.3f results per core clock",
             cycle, stage, rate);
    if (rate < EXIT_RATE_FLOOR) begin
      miss($sformatf("exit link of stage %0d carried %0.3f results per core clock, under %0.2f",
                     stage, rate, EXIT_RATE_FLOOR));
    end
    drain($sformatf("exit link %0d", stage));
  endtask

  // Root exits and ring exits on one exit link
  // Every result of this load is in result bank 3. Pipes 1 to 6 send lookups
  // that leave at their own stage, so bank 3 always has a reader ahead of
  // links 0 and 7. Pipe 0 sends misses, which leave at its root, and lookups
  // that leave at stage 7, which then hold pipe 0 ahead of link 0. Pipe 7
  // sends lookups that leave at stage 0. Exit link 0 is then granted mostly
  // when it leads, and pipe 7 gets results only while partition 0 takes root
  // exits and ring exits in turn.
  task automatic share_exit_link_zero();
    logic [95:0] list [$];
    logic [7:0] node_index [8];
    logic [10:0] result_index;
    int first;

    // Write one-node subtries and an empty root entry
    list.delete();
    result_index = 11'(2047);
    for (int stage = 0; stage < 8; stage++) begin
      while (result_written[3][result_index]) begin
        result_index--;
      end
      node_index[stage] = 8'(free_node_index(stage, 0));
      list.push_back({CMD_RESULT_WRITE, 3'd3, result_index, 46'b0, $urandom});
      list.push_back({CMD_NODE_WRITE, 3'(stage), 2'd0, node_index[stage], 16'b0,
                      8'b0, 3'd3, result_index, 26'b0, 15'd1});
      list.push_back({CMD_ROOT_WRITE, 8'(SHARE_MISS_BLOCK + 1 + stage), 53'b0,
                      16'b0, node_index[stage], 2'd0, 3'(stage), 2'd2});
      result_index--;
    end
    list.push_back({CMD_ROOT_WRITE, 8'(SHARE_MISS_BLOCK), 53'b0, 31'b0});
    send_list(list, "one-node subtries with results in bank 3");
    expect_walk = 1'b1;

    // Make keys for the empty block and each subtrie
    first = key_count;
    for (int key = 0; key < 9 * SHARE_BLOCK_KEYS; key++) begin
      keys[first + key] = {8'(SHARE_MISS_BLOCK + key / SHARE_BLOCK_KEYS), 24'($urandom), 80'b0};
    end
    key_count = first + 9 * SHARE_BLOCK_KEYS;

    // Give each pipe its stream
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      stream_next[pipe] = 0;
      stream_once[pipe] = 1'b0;
    end
    for (int key = 0; key < SHARE_BLOCK_KEYS; key++) begin
      stream_keys[0].push_back(first + key);
      stream_keys[0].push_back(first + 8 * SHARE_BLOCK_KEYS + key);
      for (int pipe = 1; pipe < 7; pipe++) begin
        stream_keys[pipe].push_back(first + (pipe + 1) * SHARE_BLOCK_KEYS + key);
      end
      stream_keys[7].push_back(first + SHARE_BLOCK_KEYS + key);
    end
    clear_counts();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      offer_percent[pipe] = 100;
    end
    $display("bench: core clock %0d: misses and stage 7 on pipe 0, stage 0 on pipe 7, own stage on the others",
             cycle);

    // Hold every pipe to the gap bound
    wait_cycles(200);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      progress_mark[pipe] = cycle;
    end
    progress_limit = SHARE_GAP_CYCLES;
    wait_cycles(SHARE_CYCLES);
    progress_limit = PROGRESS_CYCLES;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      $display("bench: pipe %0d returned %0d results", pipe, results_seen[pipe]);
    end
    drain("shared exit link");
  endtask

  // Injected errors
  task automatic run_errors();
    int first;
    int count;
    int pipe;
    int lead;
    logic [3:0] inject;
    walk_t outcome;
    load_table(ERRORS_UPDATES);
    first = read_keys(ERRORS_KEYS);
    check_key_file(first, key_count - first, 1'b0);
    expect_walk = 1'b1;
    stream_all(first, key_count - first, 100);
    for (int one = 0; one < PIPES; one++) begin
      stream_once[one] = 1'b1;
    end
    wait_cycles(200);
    drain("errors before");
    check_error_counters_zero();
    count = read_words(ERRORS_STREAM);
    for (int word = 0; word < count; word++) begin
      inject = 4'(1 << word);
      clear_counters();
      axi_write(REG_CONTROL, 32'(inject), RESP_OKAY);
      expect_register(REG_CONTROL, 32'(inject), "CONTROL");
      update_queue.push_back(words[word]);
      apply_word(words[word], inject);
      wait_engine_idle();
      expect_register(REG_CONTROL, 32'd0, "CONTROL after use");
      case (word)
        0: for (int copy = 0; copy < 8; copy++) check_root_copy(int'(words[word][91:84]), copy);
        1: check_node(int'(words[word][91:89]), int'(words[word][88:87]), int'(words[word][86:79]));
        default: check_result_word(words[word][91:78]);
      endcase

      // Send the first error alone
      lead = -1;
      for (int index = first; index < key_count && lead < 0; index++) begin
        outcome = walk(keys[index][111:80]);
        if (int'(outcome.error_kind) == word) begin
          lead = index;
        end
      end
      if (lead < 0) begin
        miss($sformatf("no error key meets injected error %0d", word));
        continue;
      end
      pipe = (2 * word + 3) % PIPES;
      send_single(lead, pipe);
      stream_all(first, key_count - first, 100);
      for (int one = 0; one < PIPES; one++) begin
        stream_once[one] = 1'b1;
      end
      wait_cycles(200);
      drain($sformatf("error %0d", word));

      // Check counters and capture
      expect_register(REG_ERR_ROOT_PARITY, 32'(error_kind_seen[0]), "ERR_ROOT_PARITY");
      expect_register(REG_ERR_NODE_PARITY, 32'(error_kind_seen[1]), "ERR_NODE_PARITY");
      expect_register(REG_ERR_ECC_CORRECTED, 32'(error_kind_seen[2]), "ERR_ECC_CORRECTED");
      expect_register(REG_ERR_ECC_UNCORRECTABLE, 32'(error_kind_seen[3]), "ERR_ECC_UNCORRECTABLE");
      check_capture();
      check_pipe_counters();
      $display("bench: core clock %0d: error %0d counted: root %0d node %0d corrected %0d uncorrectable %0d",
               cycle, word, error_kind_seen[0], error_kind_seen[1], error_kind_seen[2], error_kind_seen[3]);
    end
    check_key_file(first, key_count - first, 1'b1);

    // Rewrite the words clean
    send_words(0, count, "clean rewrite");
    clear_counters();
    stream_all(first, key_count - first, 100);
    wait_cycles(200);
    drain("errors after rewrite");
    check_error_counters_zero();
    run_queued_node_errors(first);
    run_capture_rules();
  endtask

  // Node parity errors that wait for the exit
  // Two blocks lead to one-node subtries at stage 0, one in bank 0 and one
  // with a parity error in bank 2. Keys of both blocks from every pipe bring
  // that stage more exits than its exit link takes, so most errors wait in
  // the stage before they leave.
  task automatic run_queued_node_errors(input int file_first);
    logic [95:0] list [$];
    logic [10:0] result_index [2];
    logic [95:0] good_node;
    logic [95:0] bad_node;
    bit block_used [256];
    int blocks [2];
    int found;
    int first;

    // Pick two blocks that no key of the file reads
    for (int block = 0; block < 256; block++) begin
      block_used[block] = 1'b0;
    end
    for (int index = file_first; index < key_count; index++) begin
      block_used[keys[index][111:104]] = 1'b1;
    end
    found = 0;
    for (int block = 255; block >= 0 && found < 2; block--) begin
      if (!block_used[block]) begin
        blocks[found] = block;
        found++;
      end
    end
    if (found < 2) begin
      miss("no free blocks for the queued node errors");
      return;
    end

    // Write the results, the nodes and the root entries
    // The results go to free words of result banks 0 and 2, and the injected
    // parity error to the first node write, the bank 2 node.
    foreach (result_index[position]) begin
      result_index[position] = 11'(2047);
      while (result_written[2 * position][result_index[position]]) begin
        result_index[position]--;
      end
    end
    good_node = {CMD_NODE_WRITE, 3'd0, 2'd0, 8'(free_node_index(0, 0)), 16'b0,
                 8'b0, 3'd0, result_index[0], 26'b0, 15'd1};
    bad_node = {CMD_NODE_WRITE, 3'd0, 2'd2, 8'(free_node_index(0, 2)), 16'b0,
                8'b0, 3'd2, result_index[1], 26'b0, 15'd1};
    list = '{{CMD_RESULT_WRITE, 3'd0, result_index[0], 46'b0, $urandom},
             {CMD_RESULT_WRITE, 3'd2, result_index[1], 46'b0, $urandom},
             bad_node, good_node,
             {CMD_ROOT_WRITE, 8'(blocks[0]), 53'b0, 16'b0, 8'(good_node[86:79]), 2'd0, 3'd0, 2'd2},
             {CMD_ROOT_WRITE, 8'(blocks[1]), 53'b0, 16'b0, 8'(bad_node[86:79]), 2'd2, 3'd0, 2'd2}};
    axi_write(REG_CONTROL, 32'h2, RESP_OKAY);
    $display("bench: core clock %0d: blocks %0d and %0d at stage 0, bank 2 with bad parity", cycle,
             blocks[0], blocks[1]);
    foreach (list[position]) begin
      update_queue.push_back(list[position]);
      apply_word(list[position], list[position] == bad_node ? 4'b0010 : 4'b0000);
    end
    wait_engine_idle();

    // Send keys of both blocks from every pipe
    first = key_count;
    for (int step = 0; step < 96; step++) begin
      keys[key_count] = {8'(blocks[step % 2]), 24'($urandom), 80'b0};
      key_count++;
    end
    clear_counters();
    stream_all(first, key_count - first, 100);
    wait_cycles(600);
    drain("queued node errors");
    expect_register(REG_ERR_NODE_PARITY, 32'(error_kind_seen[ERROR_NODE_PARITY]), "ERR_NODE_PARITY");
    $display("bench: core clock %0d: %0d node parity errors from stage 0 bank 2", cycle,
             error_kind_seen[ERROR_NODE_PARITY]);
    if (error_kind_seen[ERROR_NODE_PARITY] == 0) begin
      miss("no key met the node parity error at stage 0");
    end
  endtask

  // Check the capture against the errors counted since the clear
  task automatic check_capture();
    logic [31:0] capture;
    logic [31:0] pointer;
    int counted;
    bit found;
    counted = error_kind_seen[0] + error_kind_seen[1] + error_kind_seen[2] + error_kind_seen[3];
    axi_read(REG_ERR_CAPTURE, capture, RESP_OKAY);
    axi_read(REG_ERR_CAPTURE_PTR, pointer, RESP_OKAY);
    found = counted == 0 && capture == 32'd0;
    foreach (capture_choices[position]) begin
      if (counted > 0 && capture == capture_word(capture_choices[position], counted > 1)
          && (capture_choices[position][34:33] < 2'(ERROR_CORRECTED)
              || pointer == {18'b0, capture_choices[position][13:0]})) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      miss($sformatf("ERR_CAPTURE reads %08h and ERR_CAPTURE_PTR %08h after %0d errors, expected %08h%s",
                     capture, pointer, counted,
                     counted == 0 ? 32'd0 : capture_word(capture_choices[0], counted > 1),
                     capture_choices.size() > 1 ?
                     $sformatf(" or one of %0d later errors", capture_choices.size() - 1) : ""));
    end
  endtask

  function automatic logic [31:0] capture_word(input logic [34:0] choice, input bit dropped);
    return {1'b1, dropped, choice[34:33], 1'b0, choice[32:30], 8'b0, choice[29:14]};
  endfunction

  // Capture rules

  // Keys that meet one error each
  localparam int SOURCE_ROOT = 0;
  localparam int SOURCE_NODE = 1;
  localparam int SOURCE_CORRECTED = 2;
  localparam int SOURCE_UNCORRECTABLE = 3;
  localparam int SOURCE_UNCORRECTABLE_2 = 4;
  localparam int SOURCE_CORRECTED_2 = 5;
  localparam int SOURCE_UNCORRECTABLE_3 = 6;
  localparam int SOURCE_LONG = 7;
  localparam int SOURCES = 8;

  int source_key [SOURCES];
  int source_kind [SOURCES];
  logic [13:0] source_pointer [SOURCES];

  task automatic run_capture_rules();
    build_error_sources();

    // One error after another
    capture_sequence("corrected, uncorrectable, root parity",
                     '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, SOURCE_ROOT}, '{1, 4, 0}, '{0, 1, 1});
    capture_sequence("corrected, node parity", '{SOURCE_CORRECTED, SOURCE_NODE}, '{6, 2}, '{0, 1});
    capture_sequence("corrected, root parity, corrected", '{SOURCE_CORRECTED_2, SOURCE_ROOT, SOURCE_CORRECTED},
                     '{3, 7, 0}, '{0, 1, 1});
    capture_sequence("root parity, corrected, node parity", '{SOURCE_ROOT, SOURCE_CORRECTED, SOURCE_NODE},
                     '{2, 0, 1}, '{0, 0, 0});
    capture_sequence("node parity, corrected, uncorrectable",
                     '{SOURCE_NODE, SOURCE_CORRECTED_2, SOURCE_UNCORRECTABLE_2}, '{5, 0, 0}, '{0, 0, 0});
    capture_sequence("uncorrectable, corrected", '{SOURCE_UNCORRECTABLE, SOURCE_CORRECTED}, '{7, 1}, '{0, 0});
    capture_sequence("corrected, corrected", '{SOURCE_CORRECTED, SOURCE_CORRECTED_2}, '{4, 0}, '{0, 0});

    // Errors on one clock
    capture_together("corrected and uncorrectable",
                     '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, SOURCE_UNCORRECTABLE_2}, '{0, 3, 6}, 1);
    capture_together("corrected below uncorrectable",
                     '{SOURCE_CORRECTED_2, SOURCE_UNCORRECTABLE_2, SOURCE_UNCORRECTABLE}, '{2, 5, 4}, 2);
    capture_together("corrected and root parity", '{SOURCE_CORRECTED, SOURCE_ROOT, SOURCE_ROOT}, '{1, 6, 2}, 2);
    capture_together("two corrected", '{SOURCE_CORRECTED, SOURCE_CORRECTED_2}, '{5, 3}, 1);

    // Clears on the clock of an error
    clear_across_errors("corrected and uncorrectable in one bank", '{SOURCE_CORRECTED, SOURCE_UNCORRECTABLE_3},
                        '{1, 5}, 6);
    half_reset_across_error("the long uncorrectable walk", SOURCE_LONG, 2, 6);
  endtask

  // Write one word under error injection
  task automatic send_injected(input logic [95:0] word, input logic [3:0] inject);
    axi_write(REG_CONTROL, 32'(inject), RESP_OKAY);
    update_queue.push_back(word);
    apply_word(word, inject);
    wait_engine_idle();
  endtask

  function automatic logic [95:0] result_in_bank(input int bank, input logic [31:0] value);
    for (int index = 2047; index >= 256; index--) begin
      if (!result_written[bank][index]) begin
        return {CMD_RESULT_WRITE, 3'(bank), 11'(index), 46'b0, value};
      end
    end
    return '0;
  endfunction

  function automatic logic [95:0] root_to_result(input int block, input logic [95:0] result);
    return {CMD_ROOT_WRITE, 8'(block), 53'b0, 1'b0, result[91:78], 1'b1, 8'b0, 2'b0, 3'b0, 2'd1};
  endfunction

  // Build one block for each error, and make the longest walk of the file uncorrectable
  // The results of different sources sit in different banks, except the
  // third uncorrectable one, which shares bank 0 with the first corrected one.
  task automatic build_error_sources();
    logic [95:0] results [SOURCES];
    logic [95:0] node;
    logic [95:0] long_result;
    bit block_used [256];
    int blocks [SOURCES];
    int found;
    int longest;
    int levels;
    walk_t outcome;

    // Pick free blocks
    for (int block = 0; block < 256; block++) begin
      block_used[block] = 1'b0;
    end
    for (int index = 0; index < key_count; index++) begin
      block_used[keys[index][111:104]] = 1'b1;
    end
    found = 0;
    for (int block = 255; block >= 0 && found < SOURCE_LONG; block--) begin
      if (!block_used[block]) begin
        blocks[found] = block;
        found++;
      end
    end
    if (found < SOURCE_LONG) begin
      miss("no free blocks for the capture rules");
      return;
    end

    // Find the longest walk that hits
    longest = -1;
    levels = -1;
    for (int index = 0; index < key_count; index++) begin
      outcome = walk(keys[index][111:80]);
      if (outcome.status == STATUS_HIT && outcome.error_kind == 3'(ERROR_NONE) && int'(outcome.levels) > levels) begin
        longest = index;
        levels = int'(outcome.levels);
      end
    end
    if (longest < 0) begin
      miss("no key hits for the long uncorrectable walk");
      return;
    end

    // Write the results with their errors
    for (int source = SOURCE_CORRECTED; source < SOURCE_LONG; source++) begin
      results[source] = result_in_bank(bank_of_source(source), $urandom);
      send_injected(results[source], kind_of_source(source) == ERROR_CORRECTED ? 4'b0100 : 4'b1000);
    end
    outcome = walk(keys[longest][111:80]);
    long_result = {CMD_RESULT_WRITE, outcome.pointer, 46'b0,
                   result_image[outcome.pointer[13:11]][outcome.pointer[10:0]][31:0]};
    send_injected(long_result, 4'b1000);

    // Write the node and the roots
    node = {CMD_NODE_WRITE, 3'd3, 2'd1, 8'(free_node_index(3, 1)), 16'b0, 63'd0};
    send_injected(node, 4'b0010);
    send_injected({CMD_ROOT_WRITE, 8'(blocks[SOURCE_ROOT]), 84'b0}, 4'b0001);
    send_injected({CMD_ROOT_WRITE, 8'(blocks[SOURCE_NODE]), 53'b0, 16'b0, node[86:79], 2'd1, 3'd3, 2'd2}, 4'b0000);
    for (int source = SOURCE_CORRECTED; source < SOURCE_LONG; source++) begin
      update_queue.push_back(root_to_result(blocks[source], results[source]));
      apply_word(root_to_result(blocks[source], results[source]), 4'b0);
    end
    wait_engine_idle();

    // Add one key for each and check what it meets
    for (int source = 0; source < SOURCES; source++) begin
      if (source == SOURCE_LONG) begin
        source_key[source] = longest;
      end else begin
        source_key[source] = key_count;
        keys[key_count] = {8'(blocks[source]), 24'($urandom), 80'b0};
        key_count++;
      end
      outcome = walk(keys[source_key[source]][111:80]);
      source_kind[source] = int'(outcome.error_kind);
      source_pointer[source] = outcome.pointer;
      if (source_kind[source] != kind_of_source(source)) begin
        miss($sformatf("key %08h meets error %0d, expected %0d", keys[source_key[source]][111:80],
                       source_kind[source], kind_of_source(source)));
      end
    end
    $display("bench: core clock %0d: blocks %0d to %0d hold one error each, key %08h meets an uncorrectable result",
             cycle, blocks[SOURCE_LONG - 1], blocks[0], keys[longest][111:80]);
    $display("bench: that key reads %0d nodes", levels);
  endtask

  function automatic int bank_of_source(input int source);
    case (source)
      SOURCE_UNCORRECTABLE: return 1;
      SOURCE_UNCORRECTABLE_2: return 2;
      SOURCE_CORRECTED_2: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int kind_of_source(input int source);
    case (source)
      SOURCE_ROOT: return ERROR_ROOT_PARITY;
      SOURCE_NODE: return ERROR_NODE_PARITY;
      SOURCE_CORRECTED, SOURCE_CORRECTED_2: return ERROR_CORRECTED;
      default: return ERROR_UNCORRECTABLE;
    endcase
  endfunction

  // Read the capture and its pointer
  // The pointer is checked for ECC errors alone, because a parity error has
  // no result pointer.
  task automatic expect_capture(input string what, input int source, input int pipe, input logic [15:0] tag,
                                input bit dropped);
    logic [31:0] expected;
    expected = {1'b1, dropped, 2'(source_kind[source]), 1'b0, 3'(pipe), 8'b0, tag};
    expect_register(REG_ERR_CAPTURE, expected, $sformatf("ERR_CAPTURE after %s", what));
    if (source_kind[source] >= ERROR_CORRECTED) begin
      expect_register(REG_ERR_CAPTURE_PTR, {18'b0, source_pointer[source]},
                      $sformatf("ERR_CAPTURE_PTR after %s", what));
    end
  endtask

  task automatic check_error_counts();
    expect_register(REG_ERR_ROOT_PARITY, 32'(error_kind_seen[0]), "ERR_ROOT_PARITY");
    expect_register(REG_ERR_NODE_PARITY, 32'(error_kind_seen[1]), "ERR_NODE_PARITY");
    expect_register(REG_ERR_ECC_CORRECTED, 32'(error_kind_seen[2]), "ERR_ECC_CORRECTED");
    expect_register(REG_ERR_ECC_UNCORRECTABLE, 32'(error_kind_seen[3]), "ERR_ECC_UNCORRECTABLE");
  endtask

  // Send errors one at a time
  // After each step the capture must hold the error at position held[step].
  // Bit 30 is clear after the first error and set after the second.
  task automatic capture_sequence(input string name, input int sources [$], input int pipes [$], input int held [$]);
    logic [15:0] tags [$];
    string what;
    clear_counters();
    expect_register(REG_ERR_CAPTURE, 32'd0, "ERR_CAPTURE after the clear");
    foreach (sources[step]) begin
      send_single(source_key[sources[step]], pipes[step]);
      tags.push_back(error_tag[pipes[step]]);
      what = $sformatf("step %0d of %s", step, name);
      expect_capture(what, sources[held[step]], pipes[held[step]], tags[held[step]], step > 0);
      check_error_counts();
    end
    $display("bench: core clock %0d: %s checked, the capture must hold error %0d of pipe %0d", cycle, name,
             source_kind[sources[held[sources.size() - 1]]], pipes[held[sources.size() - 1]]);
  endtask

  // Send errors on several pipes on one half edge
  // Lookups of one kind on different pipes and banks leave the result table
  // on one clock, so a severe error on the lowest of those pipes must be held.
  // That the results reach their ports on one half edge is checked first.
  task automatic capture_together(input string name, input int sources [$], input int pipes [$], input int held);
    bit held_severe;
    clear_counters();
    foreach (pipes[position]) begin
      stream_keys[pipes[position]].delete();
      stream_keys[pipes[position]].push_back(source_key[sources[position]]);
      stream_next[pipes[position]] = 0;
      stream_once[pipes[position]] = 1'b1;
      offer_percent[pipes[position]] = 100;
    end
    wait_drive();
    wait_drive();
    while (in_flight_total() > 0) begin
      @(negedge core_clk);
    end
    stop_sources();
    foreach (pipes[position]) begin
      stream_once[pipes[position]] = 1'b0;
    end
    held_severe = source_kind[sources[held]] != ERROR_CORRECTED;
    foreach (pipes[position]) begin
      if ((source_kind[sources[position]] != ERROR_CORRECTED) == held_severe
          && error_cycle[pipes[position]] != error_cycle[pipes[held]]) begin
        miss($sformatf("%s: pipe %0d result at core clock %0d, pipe %0d at %0d, so the errors were not on one clock",
                       name, pipes[position], error_cycle[pipes[position]], pipes[held], error_cycle[pipes[held]]));
      end
    end
    expect_capture(name, sources[held], pipes[held], error_tag[pipes[held]], 1'b1);
    check_error_counts();
    $display("bench: core clock %0d: %s on one clock checked, the capture must hold error %0d of pipe %0d", cycle, name,
             source_kind[sources[held]], pipes[held]);
  endtask

  // Offer keys together and wait until all are accepted
  task automatic offer_together(input int sources [$], input int pipes [$], output logic [15:0] tags [$]);
    int waited;
    int accepted;
    foreach (pipes[position]) begin
      stream_keys[pipes[position]].delete();
      stream_keys[pipes[position]].push_back(source_key[sources[position]]);
      stream_next[pipes[position]] = 0;
      stream_once[pipes[position]] = 1'b1;
      offer_percent[pipes[position]] = 100;
    end
    waited = 0;
    accepted = 0;
    while (accepted < pipes.size() && waited < 200) begin
      @(negedge core_clk);
      waited++;
      accepted = 0;
      foreach (pipes[position]) begin
        accepted += int'(outstanding[pipes[position]] > 0);
      end
    end
    tags.delete();
    foreach (pipes[position]) begin
      offer_percent[pipes[position]] = 0;
      stream_once[pipes[position]] = 1'b0;
      tags.push_back(tag_of(pipes[position], tag_count[pipes[position]] - 1));
    end
    if (accepted < pipes.size()) begin
      miss($sformatf("only %0d of %0d pipes accepted their keys", accepted, pipes.size()));
    end
  endtask

  // Judge errors against a clear
  // The result counter of a pipe counts the same return as the error
  // counters and the capture, on the same clock and under the same clear, so
  // it tells on which side of the clear each error fell. An error before the
  // clear or on its clock is neither counted nor held. The errors after it
  // are counted and held as the rule gives, with bit 30 set only for more
  // than one. The read just after the clear shows the empty capture, one of
  // those errors alone, or the final capture.
  task automatic judge_clear(input string what, input int sources [$], input int pipes [$], input logic [15:0] tags [$],
                             input logic [31:0] first_read, inout int after);
    logic [31:0] results [$];
    logic [31:0] value;
    logic [31:0] capture;
    logic [31:0] pointer;
    logic [31:0] expected;
    logic [31:0] expected_pointer;
    int counts [4];
    int counted;
    int held;
    bit first_fits;
    for (int kind = 0; kind < 4; kind++) begin
      counts[kind] = 0;
    end
    counted = 0;
    held = -1;
    foreach (pipes[position]) begin
      axi_read(REG_RESULTS_PIPE + 16'(4 * pipes[position]), value, RESP_OKAY);
      results.push_back(value);
      if (value > 32'd1) begin
        miss($sformatf("%s: RESULTS_PIPE_%0d reads %0d for one key", what, pipes[position], value));
      end else if (value == 32'd1) begin
        counts[source_kind[sources[position]]]++;
        counted++;
        if (held < 0 || (source_kind[sources[held]] == ERROR_CORRECTED
                         && source_kind[sources[position]] != ERROR_CORRECTED)) begin
          held = position;
        end
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      axi_read(REG_ERR_ROOT_PARITY + 16'(4 * kind), value, RESP_OKAY);
      if (value != 32'(counts[kind])) begin
        miss($sformatf("%s: error counter %0d reads %0d, expected %0d from the result counters", what, kind, value,
                       counts[kind]));
      end
    end
    expected = '0;
    expected_pointer = '0;
    if (held >= 0) begin
      expected = {1'b1, counted > 1, 2'(source_kind[sources[held]]), 1'b0, 3'(pipes[held]), 8'b0, tags[held]};
      expected_pointer = {18'b0, source_pointer[sources[held]]};
    end
    axi_read(REG_ERR_CAPTURE, capture, RESP_OKAY);
    axi_read(REG_ERR_CAPTURE_PTR, pointer, RESP_OKAY);
    if (capture != expected) begin
      miss($sformatf("%s: ERR_CAPTURE reads %08h after %0d errors counted, expected %08h", what, capture, counted,
                     expected));
    end
    if ((held < 0 || source_kind[sources[held]] >= ERROR_CORRECTED) && pointer != expected_pointer) begin
      miss($sformatf("%s: ERR_CAPTURE_PTR reads %08h, expected %08h", what, pointer, expected_pointer));
    end
    first_fits = first_read == 32'd0 || first_read == expected;
    foreach (pipes[position]) begin
      if (results[position] == 32'd1
          && first_read == {1'b1, 1'b0, 2'(source_kind[sources[position]]), 1'b0, 3'(pipes[position]), 8'b0,
                            tags[position]}) begin
        first_fits = 1'b1;
      end
    end
    if (!first_fits) begin
      miss($sformatf("%s: ERR_CAPTURE read %08h just after the clear, expected 0 or what the later errors give", what,
                     first_read));
    end
    after += counted;
  endtask

  // Sweep a clear by CONTROL[8] across errors
  // The clear moves by one half clock a step, from before the errors' return
  // to after them. A clear falls on the clock after a half edge, as does an
  // error that meets no other lookup, so the two lookups here want the same
  // result bank and one of them returns a clock late. Which one depends on
  // the exit priority, which rotates every clock, so the sweep is repeated at
  // each half edge of eight core clocks. Every step starts from an empty
  // capture. The read of ERR_CAPTURE is issued with the write, so it is
  // served next.
  task automatic clear_across_errors(input string name, input int sources [$], input int pipes [$], input int steps);
    logic [15:0] tags [$];
    logic [31:0] first_read;
    string what;
    int after;
    after = 0;
    for (int step = 0; step < 4 * steps; step++) begin
      what = $sformatf("clear %0d half clocks after %s, start %0d", step % steps, name, step / steps);
      clear_counters();
      do begin
        wait_drive();
      end while ((cycle % 8) / 2 != step / steps);
      offer_together(sources, pipes, tags);
      repeat (step % steps) begin
        wait_drive();
      end
      fork
        axi_write(REG_CONTROL, 32'h100, RESP_OKAY);
        axi_read(REG_ERR_CAPTURE, first_read, RESP_OKAY);
      join
      if (axi_read_edge - axi_write_edge > 2) begin
        miss($sformatf("%s: read on edge %0d, %0d core clocks after the write", what, axi_read_edge,
                       axi_read_edge - axi_write_edge));
      end
      while (in_flight_total() > 0) begin
        @(negedge core_clk);
      end
      judge_clear(what, sources, pipes, tags, first_read, after);
    end
    clear_counters();
    $display("bench: core clock %0d: %0d of %0d errors of %s counted over %0d clears by CONTROL[8]", cycle, after,
             4 * steps * pipes.size(), name, 4 * steps);
    if (after == 0 || after == 4 * steps * pipes.size()) begin
      miss($sformatf("clears by CONTROL[8] never crossed the errors of %s", name));
    end
  endtask

  // Sweep a half reset across one error
  // The half reset starts one core clock later a step, so the end of its
  // clear moves from before the error's return to after it. The result is
  // dropped at the pipe port, because the reset discarded its lookup, but
  // the top still counts it if it returns after the clear.
  task automatic half_reset_across_error(input string name, input int source, input int pipe, input int steps);
    logic [15:0] tags [$];
    logic [31:0] first_read;
    string what;
    int after;
    after = 0;
    for (int delay = 0; delay < steps; delay++) begin
      what = $sformatf("half reset %0d core clocks after %s", delay, name);
      offer_together('{source}, '{pipe}, tags);
      wait_cycles(delay);
      assert_resets(1'b0, 1'b1, 1'b0);
      wait_cycles(RESET_CYCLES);
      release_resets(1'b0, 1'b1, 1'b0);
      axi_read(REG_ERR_CAPTURE, first_read, RESP_OKAY);
      wait_cycles(64);
      judge_clear(what, '{source}, '{pipe}, tags, first_read, after);
    end
    $display("bench: core clock %0d: %0d of %0d half resets ended before the error of %s", cycle, after, steps, name);
    if (after == 0 || after == steps) begin
      miss($sformatf("half resets never crossed the error of %s", name));
    end
  endtask

  function automatic int free_node_index(input int stage, input int bank);
    for (int index = 255; index >= 0; index--) begin
      if (!node_written[stage][bank][index]) begin
        return index;
      end
    end
    return 0;
  endfunction

  // Send a short list
  task automatic send_list(input logic [95:0] list [$], input string what);
    foreach (list[position]) begin
      words[position] = list[position];
    end
    send_words(0, list.size(), what);
  endtask

  // Find unused words
  function automatic logic [95:0] fresh_node_word(input logic [62:0] value);
    for (int stage = 7; stage >= 0; stage--) begin
      for (int bank = 3; bank >= 0; bank--) begin
        for (int index = 255; index >= 0; index--) begin
          if (!node_written[stage][bank][index]) begin
            return {CMD_NODE_WRITE, 3'(stage), 2'(bank), 8'(index), 16'b0, value};
          end
        end
      end
    end
    return '0;
  endfunction

  function automatic logic [95:0] fresh_result_word(input bit replicated, input logic [31:0] value);
    for (int bank = 7; bank >= 0; bank--) begin
      for (int index = 2047; index >= 0; index--) begin
        if (!result_written[bank][index] && (index < 256) == replicated) begin
          return {CMD_RESULT_WRITE, 3'(bank), 11'(index), 46'b0, value};
        end
      end
    end
    return '0;
  endfunction

  // Registers and read-back
  task automatic run_axi();
    logic [31:0] data;
    logic [15:0] unmapped [6];
    logic [95:0] list [$];
    logic [95:0] node_word;
    logic [95:0] result_word;
    logic [95:0] replicated_word;
    int first;
    int empty_block;
    int block_keys [256];
    int checked;
    load_table(BENCH_UPDATES);
    first = read_keys(BENCH_KEYS);
    expect_walk = 1'b1;

    // Read every register
    for (int delay = 0; delay < 4; delay += 3) begin
      axi_response_delay = delay;
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_CONFIG, {16'b0, 8'(INFLIGHT_MAX), 4'd8, 4'(RING_LANES)}, "CONFIG");
      expect_register(REG_STATUS, {28'b0, 3'b010, epoch}, "STATUS");
      expect_register(REG_CONTROL, 32'd0, "CONTROL");
      expect_register(REG_UPDATE_REJECTED, 32'd0, "UPDATE_REJECTED");
      expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT");
      expect_register(REG_ERR_CAPTURE_PTR, 32'd0, "ERR_CAPTURE_PTR");
      expect_register(REG_TABLE_READ_STATUS, 32'd0, "TABLE_READ_STATUS");
      check_error_counters_zero();
      check_pipe_counters();
    end

    // Read unmapped addresses
    unmapped = '{16'h0030, 16'h003C, 16'h0090, 16'h00FC, 16'h8000, 16'hFFFC};
    for (int step = 0; step < 6; step++) begin
      axi_response_delay = step % 3;
      axi_data_lead = step % 3 - 1;
      axi_read(unmapped[step], data, RESP_SLVERR);
      if (data !== 32'd0) begin
        miss($sformatf("unmapped %04h reads %08h", unmapped[step], data));
      end
      axi_write(unmapped[step], $urandom, RESP_SLVERR);
    end
    axi_response_delay = 0;

    // Write read-only registers
    for (int step = 0; step < 3; step++) begin
      axi_data_lead = step - 1;
      axi_write(REG_ID, $urandom, RESP_OKAY);
      axi_write(REG_CONFIG, $urandom, RESP_OKAY);
      axi_write(REG_STATUS, $urandom, RESP_OKAY);
      axi_write(REG_FENCE_COUNT, $urandom, RESP_OKAY);
      axi_write(REG_RESULTS_PIPE + 16'(4 * step), $urandom, RESP_OKAY);
      axi_write(REG_TABLE_READ_DATA0, $urandom, RESP_OKAY);
    end
    axi_data_lead = 0;
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONFIG, {16'b0, 8'(INFLIGHT_MAX), 4'd8, 4'(RING_LANES)}, "CONFIG after a write");
    expect_register(REG_STATUS, {28'b0, 3'b010, epoch}, "STATUS after a write");
    expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT after a write");
    check_pipe_counters();

    // Write and read CONTROL
    axi_write_and_read(REG_CONTROL, 32'h0000_0000, 32'h0000_000A);
    for (int lead = -1; lead <= 1; lead++) begin
      axi_data_lead = lead;
      axi_write_and_read(REG_CONTROL, 32'h0000_000A - 32'(lead + 1), 32'h0000_0009 - 32'(lead + 1));
    end
    axi_data_lead = 0;
    axi_write(REG_CONTROL, 32'h0000_000F, RESP_OKAY);
    expect_register(REG_CONTROL, 32'h0000_000F, "CONTROL");
    axi_write(REG_CONTROL, 32'h0000_0005, RESP_OKAY);
    expect_register(REG_CONTROL, 32'h0000_0005, "CONTROL");
    clear_counters();
    expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL after the clear");

    // Read back loaded words
    $display("bench: core clock %0d: reading back table words", cycle);
    for (int step = 0; step < 4; step++) begin
      check_root_copy(step * 85, step);
    end
    for (int copy = 0; copy < 8; copy++) begin
      check_root_copy(10, copy);
    end
    checked = 0;
    for (int stage = 0; stage < 8; stage++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 256 && checked < stage * 4 + bank + 1; index++) begin
          if (node_written[stage][bank][index] && $urandom_range(3) == 0) begin
            check_node(stage, bank, index);
            checked++;
          end
        end
      end
    end
    checked = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 2048; index++) begin
        if (result_written[bank][index] && (index < 2 || (index >= 256 && checked < 3 * bank + 1)
                                            || (index >= 1024 && checked < 3 * bank + 3))) begin
          check_result_word({3'(bank), 11'(index)});
          checked++;
        end
      end
    end
    $display("bench: core clock %0d: read back done", cycle);

    // Read back fresh words
    node_word = fresh_node_word({$urandom, $urandom});
    result_word = fresh_result_word(1'b0, $urandom);
    replicated_word = fresh_result_word(1'b1, $urandom);
    list = '{node_word, result_word, replicated_word};
    send_list(list, "fresh words");
    check_node(int'(node_word[91:89]), int'(node_word[88:87]), int'(node_word[86:79]));
    check_result_word(result_word[91:78]);
    for (int bank = 0; bank < 8; bank++) begin
      check_result_word({3'(bank), replicated_word[88:78]});
    end

    // Start two reads back to back
    axi_write(REG_TABLE_READ_CMD, {2'b0, 14'b0, 8'd10, 1'b0, 2'b0, 3'd3, 2'd1}, RESP_OKAY);
    check_root_copy(11, 4);

    // Send rejected commands
    list = '{{CMD_NOP, 92'h0}, {4'h5, 92'h0}, {4'h9, 92'($urandom)}, {4'hF, 92'h0},
             {CMD_FENCE, 92'h0}};
    send_list(list, "rejected commands and a fence");
    expect_register(REG_UPDATE_REJECTED, 32'd3, "UPDATE_REJECTED");
    expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT");
    expect_register(REG_STATUS, {28'b0, 3'b010, epoch}, "STATUS after a fence");

    // Empty a default-only block
    empty_block = -1;
    for (int block = 0; block < 256; block++) begin
      block_keys[block] = 0;
    end
    for (int index = first; index < key_count; index++) begin
      if (root_image[keys[index][111:104]][1:0] == 2'd1) begin
        block_keys[keys[index][111:104]]++;
        if (empty_block < 0 || block_keys[keys[index][111:104]] > block_keys[empty_block]) begin
          empty_block = int'(keys[index][111:104]);
        end
      end
    end
    list = '{{CMD_ROOT_WRITE, 8'(empty_block), 53'b0, 31'h0000_0000}};
    send_list(list, $sformatf("empty root entry %0d", empty_block));

    // Count results under traffic
    clear_counters();
    stream_all(first, key_count - first, 70);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = first; index < key_count; index++) begin
        if (int'(keys[index][111:104]) == empty_block) begin
          stream_keys[pipe].push_front(index);
        end
      end
      stream_next[pipe] = 0;
    end
    for (int step = 0; step < 8; step++) begin
      axi_response_delay = step % 4;
      expect_register(REG_ID, ID_VALUE, "ID under traffic");
      check_root_copy(empty_block, step);
    end
    axi_response_delay = 0;
    drain("axi traffic");
    check_pipe_counters();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (misses_seen[pipe] == 0) begin
        miss($sformatf("pipe %0d saw no miss, so its miss counter is untested", pipe));
      end
    end
    clear_counters();
    check_pipe_counters();
    expect_register(REG_UPDATE_REJECTED, 32'd0, "UPDATE_REJECTED after the clear");
    expect_register(REG_FENCE_COUNT, 32'd0, "FENCE_COUNT after the clear");
  endtask

  // Start traffic for a reset run. The small error set keeps the load short,
  // and the stream repeats loaded words, so it changes no result.
  task automatic start_reset_traffic(input int percent);
    int first;
    int count;
    load_table(ERRORS_UPDATES);
    first = read_keys(ERRORS_KEYS);
    expect_walk = 1'b1;
    stream_all(first, key_count - first, percent);
    count = read_words(ERRORS_UPDATES);
    for (int index = 0; index < count; index++) begin
      if (words[index][95:92] != CMD_FENCE) begin
        repeat_words.push_back(words[index]);
      end
    end
  endtask

  // Queue repeated words
  task automatic feed_repeat_words(input int count);
    for (int step = 0; step < count; step++) begin
      update_queue.push_back(repeat_words[repeat_next % repeat_words.size()]);
      repeat_next++;
    end
  endtask

  // Finish a reset run
  task automatic finish_reset_run();
    int first;
    update_queue.delete();
    drain("reset run");
    wait_engine_idle();
    clear_counters();
    first = read_keys(ERRORS_KEYS);
    stream_all(first, key_count - first, 100);
    wait_cycles(400);
    drain("after the resets");
    check_pipe_counters();
    check_error_counters_zero();
    expect_register(REG_STATUS, {28'b0, 3'b010, epoch}, "STATUS");
    list_fence();
    expect_register(REG_STATUS, {28'b0, 3'b010, epoch}, "STATUS after a fence");
  endtask

  task automatic list_fence();
    logic [95:0] list [$];
    list = '{{CMD_FENCE, 92'h0}};
    send_list(list, "fence");
    expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT");
  endtask

  // Check that a core reset left no read-back word
  // The core reset clears the update engine, and with it the table read-back,
  // so the read data registers hold nothing until the next read.
  task automatic check_read_back_cleared();
    logic [15:0] registers [$];
    registers = '{REG_TABLE_READ_STATUS, REG_TABLE_READ_DATA0, REG_TABLE_READ_DATA1};
    foreach (registers[position]) begin
      expect_register(registers[position], 32'd0, "table read-back after the core reset");
    end
  endtask

  // Port opening after a reset
  // Every port that a reset closes takes its first transfer on an exact edge,
  // counted from the reference edge that first samples the reset input high.
  // The edges are those of the Resets section of the specification. In
  // functional mode each run offers a transfer on every port before that edge.
  int key_open_edge = 0;
  int axi_open_edge = 0;
  int update_open_edge = 0;
  int open_reference = 0;
  int open_phase = 0;

  // A half reset holds the key ports closed until the lookups taken before it
  // have returned, so the key opening is exact only from idle pipes.
  bit keys_draining = 1'b0;

  function automatic void clear_opening();
    key_open_edge = 0;
    axi_open_edge = 0;
    update_open_edge = 0;
  endfunction

  function automatic int later(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // Work out the opening edges of one release
  // In scan mode the phase is the count that the dividers carried on from the
  // last core edge, one step per scan clock.
  function automatic void plan_opening(input bit core, input bit half, input bit update, input int reference,
                                       input int phase, input bit scan);
    int half_start;
    int update_start;
    bit half_edge;
    half_edge = phase % 2 == 0;
    half_start = reference + (half_edge ? 0 : 1);
    update_start = reference + (5 - phase) % 4;
    open_reference = reference;
    open_phase = phase;
    if (scan) begin
      if (core) begin
        key_open_edge = later(key_open_edge, reference + (half_edge ? 8 : 7));
        axi_open_edge = later(axi_open_edge, reference + 7);
        update_open_edge = later(update_open_edge, reference + 7);
      end
      // The drain flag of a half reset alone holds the key ports one clock more
      if (half && !core) begin
        key_open_edge = later(key_open_edge, reference + 8);
      end
      if (half) begin
        axi_open_edge = later(axi_open_edge, reference + 3);
      end
      if (update) begin
        update_open_edge = later(update_open_edge, reference + 3);
      end
    end else begin
      // The top's copy of the core reset changes on edge 4. Where that is a half or an
      // update edge, the port's register takes it on its next edge, as on the chip.
      if (core) begin
        key_open_edge = later(key_open_edge, reference + (half_edge ? 10 : 9));
        axi_open_edge = later(axi_open_edge, reference + (half_edge ? 10 : 9));
        update_open_edge = later(update_open_edge, update_start + (phase == 1 ? 16 : 12));
      end
      if (half) begin
        key_open_edge = later(key_open_edge, half_start + 10);
        axi_open_edge = later(axi_open_edge, half_start + 6);
      end
      if (update) begin
        update_open_edge = later(update_open_edge, update_start + 12);
      end
    end
  endfunction

  // Release resets and plan the opening
  // A fence replaces the update word on offer while the update port is closed,
  // so the first word after the reset shows in FENCE_COUNT and the epoch.
  task automatic release_planned(input bit core, input bit half, input bit update);
    int reference;
    if (update_in_reset()) begin
      update_queue.push_front({CMD_FENCE, 92'h0});
      update_taken = 1'b1;
    end
    reference = cycle + 1;
    release_resets(core, half, update);
    @(posedge core_clk);
    plan_opening(core, half, update, reference, int'(clk_phase), 1'b0);
  endtask

  // Check that each closed port opens on its edge with a transfer on offer
  task automatic check_opening(input bit keys_closed, input bit axi_closed, input bit update_closed);
    int last;
    int edge_number;
    int phase;
    bit open;
    last = later(keys_closed ? key_open_edge : 0, later(axi_closed ? axi_open_edge : 0,
                                                         update_closed ? update_open_edge : 0));
    do begin
      @(negedge core_clk);
      edge_number = cycle + 1;
      phase = (open_phase + edge_number - open_reference) % 4;
      if (keys_closed && phase % 2 == 0 && edge_number <= key_open_edge) begin
        open = edge_number == key_open_edge;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (open && keys_draining) begin
            continue;
          end
          if (key_ready[pipe] !== open) begin
            miss($sformatf("pipe %0d: key ready %b on edge %0d after the reference edge, opening on edge %0d",
                           pipe, key_ready[pipe], edge_number - open_reference, key_open_edge - open_reference));
          end else if (open && !key_valid[pipe]) begin
            miss($sformatf("pipe %0d: no key on offer at the opening", pipe));
          end
        end
      end
      if (axi_closed && phase % 2 == 0 && edge_number <= axi_open_edge) begin
        open = edge_number == axi_open_edge;
        if ({axi_awready, axi_wready, axi_arready} !== {3{open}}) begin
          miss($sformatf("AXI readies %b%b%b on edge %0d after the reference edge, opening on edge %0d",
                         axi_awready, axi_wready, axi_arready, edge_number - open_reference,
                         axi_open_edge - open_reference));
        end
      end
      if (update_closed && phase == 1 && edge_number <= update_open_edge) begin
        open = edge_number == update_open_edge;
        if (upd_ready !== open) begin
          miss($sformatf("update ready %b on edge %0d after the reference edge, opening on edge %0d",
                         upd_ready, edge_number - open_reference, update_open_edge - open_reference));
        end else if (open && !upd_valid) begin
          miss("no update word on offer at the opening");
        end
      end
    end while (edge_number < last);
    $display("bench: core clock %0d: opened on edges %0d (keys), %0d (AXI), %0d (update) after the reference edge",
             cycle, keys_closed ? key_open_edge - open_reference : -1, axi_closed ? axi_open_edge - open_reference : -1,
             update_closed ? update_open_edge - open_reference : -1);
  endtask

  // Write and read on the AXI opening edge
  task automatic open_axi();
    logic [31:0] data;
    fork
      axi_write(REG_ID, $urandom, RESP_OKAY);
      axi_read(REG_ID, data, RESP_OKAY);
    join
    if (data !== ID_VALUE) begin
      miss($sformatf("ID read on the opening edge returned %08h", data));
    end
    if (axi_write_edge != axi_open_edge || axi_read_edge != axi_open_edge) begin
      miss($sformatf("AXI write taken on edge %0d and read on edge %0d, opening on edge %0d",
                     axi_write_edge - open_reference, axi_read_edge - open_reference, axi_open_edge - open_reference));
    end
  endtask

  // Check the opening after the last release
  task automatic check_reset_opening(input bit core, input bit half, input bit update);
    fork
      check_opening(core || half, core || half, core || update);
      if (core || half) begin
        open_axi();
      end
    join
    if (core || update) begin
      wait_fences();
    end
  endtask

  // One reset alone
  task automatic run_reset_alone(input int kind);
    logic [31:0] status;
    bit core;
    bit half;
    bit update;
    core = kind == RESET_CORE;
    half = kind == RESET_HALF;
    update = kind == RESET_UPDATE;
    start_reset_traffic(100);
    for (int round = 0; round < 3; round++) begin
      feed_repeat_words(200);
      wait_cycles(400 + 37 * round);
      clear_opening();
      keys_draining = half;
      pulse_resets(core, half, update, round == 0 ? 45 : RESET_CYCLES);

      // Access on the opening edges
      check_reset_opening(core, half, update);
      expect_register(REG_ID, ID_VALUE, "ID after the reset");
      expect_register(REG_FENCE_COUNT, 32'(fences_sent), "FENCE_COUNT after the reset");
      axi_read(REG_STATUS, status, RESP_OKAY);
      if (status[0] != epoch) begin
        miss($sformatf("STATUS %08h after the reset, epoch %0d expected", status, epoch));
      end
      if (core) begin
        check_read_back_cleared();
      end
      check_root_copy(int'($urandom_range(255)), round);
    end
    wait_cycles(300);
    finish_reset_run();
  endtask

  // Resets together
  task automatic run_reset_together();
    start_reset_traffic(100);
    for (int round = 0; round < 4; round++) begin
      feed_repeat_words(150);
      wait_cycles(300 + 13 * round);
      @(negedge core_clk);
      assert_resets(1'b1, 1'b1, round != 3);
      $display("bench: core clock %0d: resets together, order %0d", cycle, round);
      clear_opening();
      wait_cycles(RESET_CYCLES);
      case (round)
        0: release_planned(1'b1, 1'b1, 1'b1);
        1: begin
          release_planned(1'b0, 1'b0, 1'b1);
          wait_cycles(3);
          release_planned(1'b0, 1'b1, 1'b0);
          wait_cycles(5);
          release_planned(1'b1, 1'b0, 1'b0);
        end
        2: begin
          release_planned(1'b1, 1'b0, 1'b0);
          wait_cycles(1);
          release_planned(1'b0, 1'b1, 1'b1);
        end
        default: begin
          release_planned(1'b0, 1'b1, 1'b0);
          wait_cycles(2);
          release_planned(1'b1, 1'b0, 1'b0);
        end
      endcase
      check_reset_opening(1'b1, 1'b1, round != 3);
      expect_register(REG_ID, ID_VALUE, "ID after the resets");
      check_read_back_cleared();
    end
    wait_cycles(300);
    finish_reset_run();
  endtask

  // Sweep the reset start
  task automatic run_reset_sweep();
    start_reset_traffic(100);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        feed_repeat_words(60);
        wait_cycles(150);

        // Empty the pipes before a half reset, and offer keys again once it is in effect
        if (kind == RESET_HALF) begin
          drain("before the half reset");
        end
        do @(negedge core_clk); while (clk_phase != 2'(offset));
        assert_resets(kind == RESET_CORE, kind == RESET_HALF, kind == RESET_UPDATE);
        $display("bench: core clock %0d: reset %0d from phase %0d", cycle, kind, offset);
        clear_opening();
        wait_cycles(RESET_EFFECT_CYCLES);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          offer_percent[pipe] = 100;
        end
        wait_cycles(RESET_CYCLES - RESET_EFFECT_CYCLES);
        release_planned(kind == RESET_CORE, kind == RESET_HALF, kind == RESET_UPDATE);
        check_reset_opening(kind == RESET_CORE, kind == RESET_HALF, kind == RESET_UPDATE);
      end
    end
    wait_cycles(300);
    finish_reset_run();
  endtask

  // Scan mode

  // In scan mode every register runs on the scan clock, the pipe ports
  // included, so each scan clock is also a half clock at the pipe ports.
  bit scan_capture = 1'b0;
  bit scan_reset_on = 1'b0;
  int scan_reset_start = 0;
  int scan_cycle = 0;
  int scan_progress [PIPES];
  int scan_phase_base = 0;
  int scan_cycle_base = 0;

  // Count scan edges
  always @(posedge scan_clk) begin
    scan_cycle <= scan_cycle + 1;
  end

  // Sample and drive the pipe ports on the scan clock
  always @(negedge scan_clk) begin
    int index;
    if (scan_capture) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ($isunknown({key_ready[pipe], res_valid[pipe]})) begin
          miss($sformatf("pipe %0d: ready or result valid unknown in scan mode", pipe));
        end
        if ((key_ready[pipe] || res_valid[pipe]) && scan_reset_on
            && scan_cycle - scan_reset_start >= RESET_EFFECT_CYCLES) begin
          miss($sformatf("pipe %0d: ready or result valid during a reset in scan mode", pipe));
        end
        if (res_valid[pipe] && $isunknown({res_tag[pipe], res_data[pipe], res_status[pipe]})) begin
          miss($sformatf("pipe %0d: result with unknown bits in scan mode", pipe));
        end
        if (key_valid[pipe] && key_ready[pipe]) begin
          accept_key(pipe);
        end
        if (res_valid[pipe]) begin
          take_result(pipe);
        end
        if (res_valid[pipe] || outstanding[pipe] == 0) begin
          scan_progress[pipe] = scan_cycle;
        end else if (scan_cycle - scan_progress[pipe] > PROGRESS_CYCLES) begin
          miss($sformatf("pipe %0d: no result for %0d scan clocks with %0d keys in flight",
                         pipe, PROGRESS_CYCLES, outstanding[pipe]));
          scan_progress[pipe] = scan_cycle;
        end
        if (!key_valid[pipe] || key_taken[pipe]) begin
          key_taken[pipe] = 1'b0;
          index = next_key(pipe);
          if (index >= 0) begin
            offered_key[pipe] = index;
            key_valid[pipe] <= 1'b1;
            key_dst[pipe] <= keys[index][111:80];
            key_tag[pipe] <= tag_of(pipe, tag_count[pipe]);
          end else begin
            key_valid[pipe] <= 1'b0;
          end
        end
      end
      if (open_watch) begin
        note_opening(scan_cycle, "scan clocks");
      end
      if (rotated_watch) begin
        compare_pipes();
      end
    end
  end

  // Outputs to hold in scan mode
  localparam int HELD_W = PIPES * 52 + 3;

  function automatic logic [HELD_W-1:0] held_outputs();
    logic [HELD_W-1:0] value;
    value = {upd_ready, axi_bvalid, axi_rvalid};
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      value[3 + 52 * pipe +: 52] = {key_ready[pipe], res_valid[pipe], res_tag[pipe], res_data[pipe], res_status[pipe]};
    end
    return value;
  endfunction

  // Rotated traffic
  // Each pipe gets the same traffic turned by its pipe number: misses at its
  // root, and lookups of a one-node subtrie in its own stage whose result sits
  // in its own result bank. All results of a pipe then leave through its own
  // partition, no two pipes meet at the crossbar or the result table, and
  // every partition sees the same load, so every pipe must show the same
  // ready and result on every scan clock.
  localparam int ROTATED_KEYS = 64;
  localparam int ROTATED_RUN = 8;
  localparam int ROTATED_BLOCK = 240;
  int rotated_first = 0;

  // Write the subtries, then make the keys in runs of misses and lookups
  task automatic build_rotated();
    logic [95:0] list [$];
    logic [7:0] node_index;
    logic [10:0] result_index;
    logic [23:0] host;
    int key_total;

    // Write the results, the nodes and the root entries
    list.delete();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      node_index = 8'(free_node_index(pipe, 0));
      result_index = 11'(2047);
      while (result_written[pipe][result_index]) begin
        result_index--;
      end
      list.push_back({CMD_RESULT_WRITE, 3'(pipe), result_index, 46'b0, $urandom});
      list.push_back({CMD_NODE_WRITE, 3'(pipe), 2'd0, node_index, 16'b0,
                      8'b0, 3'(pipe), result_index, 26'b0, 15'd1});
      list.push_back({CMD_ROOT_WRITE, 8'(ROTATED_BLOCK + 2 * pipe), 53'b0, 31'b0});
      list.push_back({CMD_ROOT_WRITE, 8'(ROTATED_BLOCK + 2 * pipe + 1), 53'b0,
                      16'b0, node_index, 2'd0, 3'(pipe), 2'd2});
    end
    send_list(list, "one-node subtries for rotated traffic");

    // Give every pipe the same host bits
    rotated_first = key_count;
    key_total = ROTATED_KEYS * PIPES;
    for (int key = 0; key < key_total; key++) begin
      if (key % PIPES == 0) begin
        host = 24'($urandom);
      end
      keys[rotated_first + key] = {8'(ROTATED_BLOCK + 2 * (key % PIPES) + (key / PIPES / ROTATED_RUN) % 2),
                                   host, 80'b0};
    end
    key_count = rotated_first + key_total;
  endtask

  // Start the same key stream on every pipe
  function automatic void start_rotated();
    int key_total;
    key_total = ROTATED_KEYS * PIPES;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      stream_next[pipe] = 0;
      stream_once[pipe] = 1'b0;
      offer_percent[pipe] = 100;
      rotated_broken[pipe] = 1'b0;
    end
    for (int key = 0; key < key_total; key++) begin
      stream_keys[key % PIPES].push_back(rotated_first + key);
    end
    rotated_watch = 1'b1;
  endfunction

  // Share exit link 0 between root exits and lookups
  // Pipe 0 sends misses, which leave at its root, and every other pipe sends
  // lookups that leave at stage 0. On the scan clock these bring exit link 0
  // more exits than it can carry, and every pipe must still get results.
  function automatic void share_exit_link();
    int key_total;
    key_total = ROTATED_KEYS * PIPES;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      stream_keys[pipe].delete();
      stream_next[pipe] = 0;
      stream_once[pipe] = 1'b0;
      offer_percent[pipe] = 100;
    end
    for (int key = 0; key < key_total; key += PIPES) begin
      if (keys[rotated_first + key][111:104] == 8'(ROTATED_BLOCK)) begin
        stream_keys[0].push_back(rotated_first + key);
      end else begin
        for (int pipe = 1; pipe < PIPES; pipe++) begin
          stream_keys[pipe].push_back(rotated_first + key);
        end
      end
    end
  endfunction

  // Check the opening on the scan clock, where every edge is a port edge
  // No transfer is offered here, because the control logic takes a request
  // only while its half phase is high and a request lasts one scan clock.
  task automatic check_scan_opening(input bit keys_closed, input bit axi_closed, input bit update_closed);
    int edge_number;
    int last;
    bit open;
    last = later(keys_closed ? key_open_edge : 0, later(axi_closed ? axi_open_edge : 0,
                                                         update_closed ? update_open_edge : 0));
    do begin
      @(negedge scan_clk);
      edge_number = scan_cycle + 1;
      if (keys_closed && edge_number <= key_open_edge) begin
        open = edge_number == key_open_edge;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (key_ready[pipe] !== open) begin
            miss($sformatf("pipe %0d: key ready %b on scan edge %0d after the reference edge, opening on edge %0d",
                           pipe, key_ready[pipe], edge_number - open_reference, key_open_edge - open_reference));
          end
        end
      end
      if (axi_closed && edge_number <= axi_open_edge) begin
        open = edge_number == axi_open_edge;
        if ({axi_awready, axi_wready, axi_arready} !== {3{open}}) begin
          miss($sformatf("AXI readies %b%b%b on scan edge %0d after the reference edge, opening on edge %0d",
                         axi_awready, axi_wready, axi_arready, edge_number - open_reference,
                         axi_open_edge - open_reference));
        end
      end
      if (update_closed && edge_number <= update_open_edge) begin
        open = edge_number == update_open_edge;
        if (upd_ready !== open) begin
          miss($sformatf("update ready %b on scan edge %0d after the reference edge, opening on edge %0d",
                         upd_ready, edge_number - open_reference, update_open_edge - open_reference));
        end
      end
    end while (edge_number < last);
    $display("bench: scan clock %0d: opened on scan edges %0d (keys), %0d (AXI), %0d (update) after the reference edge",
             scan_cycle, keys_closed ? key_open_edge - open_reference : -1,
             axi_closed ? axi_open_edge - open_reference : -1, update_closed ? update_open_edge - open_reference : -1);
  endtask

  // Run lookups on the scan clock
  task automatic run_scan_capture(input int first, input int count);
    int waited;
    logic [HELD_W-1:0] held;

    // Enter scan mode with shift off
    checks_on = 1'b0;
    @(negedge core_clk);
    core_clock_run = 1'b0;
    #20;
    scan_mode = 1'b1;
    #20;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      scan_progress[pipe] = scan_cycle;
    end
    scan_capture = 1'b1;
    scan_clock_run = 1'b1;

    // Reset on the scan clock
    // The dividers run free in scan mode, so two resets whose lengths differ
    // by one scan clock end on both phases of the half-clock count. The count
    // goes on from the value after the last core edge, one step per scan clock.
    scan_phase_base = int'(clk_phase);
    scan_cycle_base = scan_cycle;
    for (int round = 0; round < 6; round++) begin
      bit core;
      bit half;
      bit update;
      core = round < 4;
      half = round < 2 || round == 4;
      update = round < 2 || round == 5;

      do @(negedge scan_clk); while (scan_cycle % 2 != 0);
      core_rst_n = !core;
      half_rst_n = !half;
      update_rst_n = !update;
      scan_reset_on = core || half;
      scan_reset_start = scan_cycle;
      $display("bench: scan mode with shift off, reset core %0d half %0d update %0d for %0d scan clocks",
               core, half, update, RESET_CYCLES + round % 2);
      repeat (RESET_CYCLES + round % 2) @(negedge scan_clk);
      core_rst_n = 1'b1;
      half_rst_n = 1'b1;
      update_rst_n = 1'b1;
      scan_reset_on = 1'b0;
      if (core || half) begin
        discard_in_flight();
      end
      if (half) begin
        clear_counts();
      end
      if (core) begin
        epoch = 1'b0;
        watch_opening(scan_cycle);
      end
      clear_opening();
      plan_opening(core, half, update, scan_cycle + 1, (scan_phase_base + scan_cycle - scan_cycle_base) % 4, 1'b1);
      check_scan_opening(core || half, core || half, core || update);

      // Wait for every pipe to open
      waited = 0;
      while (open_watch && waited < 2 * OPEN_CYCLES) begin
        @(negedge scan_clk);
        waited++;
      end
    end

    // Send rotated traffic, a key on every scan clock
    // Each exit link then carries as many exits as it can, so the exit and
    // root queues fill.
    start_rotated();
    $display("bench: scan clock %0d: rotated traffic on every pipe", scan_cycle);
    repeat (600) @(negedge scan_clk);
    stop_sources();
    repeat (100) @(negedge scan_clk);
    rotated_watch = 1'b0;
    share_exit_link();
    $display("bench: scan clock %0d: misses of pipe 0 and lookups of the others on exit link 0", scan_cycle);
    repeat (PROGRESS_CYCLES + 200) @(negedge scan_clk);
    stop_sources();
    repeat (100) @(negedge scan_clk);

    // Send keys on every pipe
    stream_all(first, count, 100);
    repeat (200) @(negedge scan_clk);
    stop_sources();
    waited = 0;
    while (in_flight_total() > 0 && waited < 1000) begin
      @(negedge scan_clk);
      waited++;
    end
    repeat (8) @(negedge scan_clk);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (outstanding[pipe] > 0) begin
        miss($sformatf("scan mode: pipe %0d has %0d keys with no result", pipe, outstanding[pipe]));
      end
      if (results_seen[pipe] == 0) begin
        miss($sformatf("scan mode: pipe %0d returned no result", pipe));
      end
    end
    $display("bench: scan clock %0d: %0d results on the scan clock", scan_cycle, results_total);

    // Run the core clock alone
    // No register is clocked, so the outputs hold whatever the inputs do.
    scan_capture = 1'b0;
    scan_clock_run = 1'b0;
    #20;
    held = held_outputs();
    random_inputs = 1'b1;
    core_clock_run = 1'b1;
    repeat (64) begin
      @(negedge core_clk);
      axi_awvalid = 1'($urandom);
      axi_awaddr = 16'($urandom);
      axi_wvalid = 1'($urandom);
      axi_wdata = $urandom;
      axi_bready = 1'($urandom);
      axi_arvalid = 1'($urandom);
      axi_araddr = 16'($urandom);
      axi_rready = 1'($urandom);
      if (held_outputs() !== held) begin
        miss("an output moved in scan mode with only the core clock running");
      end
    end
    core_clock_run = 1'b0;
    #20;
    random_inputs = 1'b0;
    key_valid = '0;
    upd_valid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    $display("bench: outputs held over 64 core clocks in scan mode");
  endtask

  // Scan mode and shift
  task automatic run_scan();
    int first;
    load_table(ERRORS_UPDATES);
    first = read_keys(ERRORS_KEYS);
    expect_walk = 1'b1;
    stream_all(first, key_count - first, 100);
    wait_cycles(500);
    drain("before scan");
    build_rotated();
    run_scan_capture(first, key_count - first);

    // Hold every reset through the shift
    // The chains shift random values through every register, and a level that
    // runs as RTL beside a netlist must not take them for traffic.
    assert_resets(1'b1, 1'b1, 1'b1);

    // Shift
    scan_en = 1'b1;
    scan_clock_run = 1'b1;
    $display("bench: scan shift of 400 scan clocks");
    repeat (400) begin
      @(negedge scan_clk);
      scan_in = {$urandom, $urandom};
    end
    scan_clock_run = 1'b0;
    #20;
    scan_en = 1'b0;
    #20;
    scan_mode = 1'b0;
    #20;

    // Restart under the reset
    core_clock_run = 1'b1;
    wait_cycles(RESET_EFFECT_CYCLES);
    checks_on = 1'b1;
    wait_cycles(RESET_CYCLES - RESET_EFFECT_CYCLES);
    release_resets(1'b1, 1'b1, 1'b1);
    epoch = 1'b0;
    expect_register(REG_ID, ID_VALUE, "ID after scan");

    // Reload the table, because shift may have written the memories
    load_table(ERRORS_UPDATES);
    clear_counters();
    stream_all(first, key_count - first, 100);
    wait_cycles(800);
    drain("after scan");
    check_pipe_counters();
    check_error_counters_zero();
  endtask

  // Test selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("bench: run %s", test_name);
    start_run();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "change": run_change();
      "saturate": run_saturate();
      "errors": run_errors();
      "axi": run_axi();
      "reset_core": run_reset_alone(RESET_CORE);
      "reset_half": run_reset_alone(RESET_HALF);
      "reset_update": run_reset_alone(RESET_UPDATE);
      "reset_together": run_reset_together();
      "reset_sweep": run_reset_sweep();
      "scan": run_scan();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
