// Result table unit testbench

module tb_result_table;
  import lpm_pkg::*;

  localparam int EXIT_DEPTH = 6;
  localparam int RETURN_LATENCY = 5;
  localparam int ACCESS_LATENCY = 4;
  // Each exit in a queue waits at most two rounds of the rotating priority, one of them
  // lost to a table access on its bank
  localparam int WAIT_BOUND = EXIT_DEPTH * 2 * STAGES + RETURN_LATENCY;
  localparam int REPLICATED_WORDS = 32;
  localparam int FIXED_WORDS = 24;
  localparam int FIXED_BASE = 300;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int RESET_CYCLES = 32;
  localparam int DEFAULT_WORD = 7;

  // Every pipe offers a key each half clock, so the table must return four results a clock.
  // The floor is 10% above that, in tenths of a result per clock.
  localparam int CAPACITY_FLOOR = 44;

  logic                            clk;
  logic                            rst_n;
  logic                            scan_en = 1'b0;
  logic [STAGES-1:0]               exit_valid;
  logic [STAGES*EXIT_W-1:0]        exit_data;
  logic [STAGES-1:0]               exit_credit;
  logic [STAGES-1:0]               ret_valid;
  logic [STAGES*RESULT_LINK_W-1:0] ret_data;
  logic                            access_valid;
  logic                            access_write;
  logic                            access_all_banks;
  logic [PTR_W-1:0]                access_ptr;
  logic [RESULT_W-1:0]             access_wdata;
  logic                            access_rvalid;
  logic [RESULT_W-1:0]             access_rdata;
  logic [STAGES-1:0]               event_valid;
  logic [STAGES*2-1:0]             event_kind;
  logic [STAGES*PTR_W-1:0]         event_ptr;

  lpm_result_table dut (.*);

  // Expected outcome of one exit
  typedef struct {
    int          pipe;
    logic [1:0]  status;
    logic [31:0] data;
    logic        epoch;
    logic        event_expected;
    logic [1:0]  kind;
    logic [13:0] ptr;
    int          sent;
  } expected_t;

  expected_t   outstanding [int];
  logic [38:0] stored [int];
  int          readers [int];
  int          locked_until [int];
  int          credits [STAGES];
  int          cycle;
  int          errors;
  int          sent_count;
  int          returned_count;
  int          corrected_count;
  int          uncorrectable_count;
  int          max_wait;
  int          next_tag;
  bit          traffic_on;
  int          traffic_rate;
  int          fixed_bank_bias;
  int          pipe_bias;
  int          default_share;
  int          offered;
  int          accepted;
  int          single_errors;
  int          double_errors;
  int          access_reads;
  exit_t       directed [STAGES][$];
  bit          reset_seen;
  bit          in_reset;
  int          dropped;

  always #1 clk = ~clk;

  // Reference code, built from Hamming positions
  function automatic logic [38:0] reference_encode(input logic [31:0] data);
    logic [5:0] syndrome;
    logic       parity;
    int         position;
    int         data_bit;
    syndrome = '0;
    data_bit = 0;
    for (position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[data_bit]) begin
          syndrome = syndrome ^ 6'(position);
        end
        data_bit++;
      end
    end
    parity = ^{syndrome, data};
    return {parity, syndrome, data};
  endfunction

  // Reference decode: status 0 clean, 1 corrected, 2 uncorrectable
  function automatic int reference_decode(input logic [38:0] word, output logic [31:0] data);
    logic [5:0] syndrome;
    int         position;
    int         data_bit;
    int         flip_bit;
    syndrome = word[37:32];
    data_bit = 0;
    flip_bit = -1;
    for (position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (word[data_bit]) begin
          syndrome = syndrome ^ 6'(position);
        end
        data_bit++;
      end
    end
    data = word[31:0];
    if (syndrome == 0 && !(^word)) begin
      return 0;
    end
    if (!(^word)) begin
      return 2;
    end
    if (syndrome > 38) begin
      return 2;
    end
    data_bit = 0;
    for (position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (position == syndrome) begin
          flip_bit = data_bit;
        end
        data_bit++;
      end
    end
    if (flip_bit >= 0) begin
      data[flip_bit] = ~data[flip_bit];
    end
    return 1;
  endfunction

  // Pointers the bench uses
  function automatic int random_pointer();
    int bank;
    if ($urandom_range(99) < default_share) begin
      return DEFAULT_WORD;
    end
    if ($urandom_range(99) < 50) begin
      return $urandom_range(REPLICATED_WORDS - 1);
    end
    bank = ($urandom_range(99) < fixed_bank_bias) ? 0 : $urandom_range(STAGES - 1);
    return bank * 2048 + FIXED_BASE + $urandom_range(FIXED_WORDS - 1);
  endfunction

  function automatic bit is_replicated(input int pointer);
    return (pointer % 2048) < REPLICATED_RESULTS;
  endfunction

  function automatic bit usable(input int pointer);
    return !locked_until.exists(pointer) || locked_until[pointer] < cycle;
  endfunction

  // Word with injected errors
  function automatic logic [38:0] corrupt(input logic [38:0] word, input int flips);
    int first;
    int second;
    first = $urandom_range(38);
    second = (first + 1 + $urandom_range(37)) % 39;
    if (flips >= 1) begin
      word[first] = ~word[first];
    end
    if (flips >= 2) begin
      word[second] = ~word[second];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Encoder against the reference
  logic [31:0] encode_data;
  logic [6:0]  encode_check;

  lpm_secded_encode u_encode (
    .data  (encode_data),
    .check (encode_check)
  );

  task automatic check_encoder();
    for (int trial = 0; trial < 2000; trial++) begin
      encode_data = (trial < 32) ? (32'd1 << trial) : $urandom();
      #1;
      if ({encode_check, encode_data} !== reference_encode(encode_data)) begin
        $error("encoder: data %h gave check %h, expected %h", encode_data, encode_check,
               reference_encode(encode_data) >> 32);
        errors++;
      end
    end
    $display("encoder: 2000 words checked against the reference code");
  endtask

  // Table writes and reads through the access port, driven at the falling edge
  task automatic write_word(input int pointer, input logic [38:0] word);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_all_banks = is_replicated(pointer);
    access_ptr = 14'(pointer);
    access_wdata = word;
    @(negedge clk);
    access_valid = 1'b0;
    if (is_replicated(pointer)) begin
      for (int bank = 0; bank < STAGES; bank++) begin
        stored[bank * 2048 + pointer % 2048] = word;
      end
    end else begin
      stored[pointer] = word;
    end
    locked_until[pointer % 2048] = cycle + 8;
    locked_until[pointer] = cycle + 8;
  endtask

  task automatic read_word(input int pointer);
    int waited;
    logic [38:0] expected;
    expected = stored[pointer];
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_all_banks = 1'b0;
    access_ptr = 14'(pointer);
    @(negedge clk);
    access_valid = 1'b0;
    waited = 1;
    while (!access_rvalid && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (waited != ACCESS_LATENCY) begin
      $error("access read of %0d returned after %0d cycles, expected %0d", pointer, waited, ACCESS_LATENCY);
      errors++;
    end
    if (access_rdata !== expected) begin
      $error("access read of %0d gave %h, expected %h", pointer, access_rdata, expected);
      errors++;
    end
    access_reads++;
  endtask

  // Fill the words the traffic uses
  task automatic load_table();
    for (int index = 0; index < REPLICATED_WORDS; index++) begin
      write_word(index, reference_encode($urandom()));
    end
    for (int bank = 0; bank < STAGES; bank++) begin
      for (int index = FIXED_BASE; index < FIXED_BASE + FIXED_WORDS; index++) begin
        write_word(bank * 2048 + index, reference_encode($urandom()));
      end
    end
    $display("load: %0d replicated and %0d single-bank words written", REPLICATED_WORDS, STAGES * FIXED_WORDS);
  endtask

  // Build one exit and its expected result
  function automatic exit_t make_exit(input int link, input int pointer, input logic [1:0] code,
                                      input int pipe, input bit local_pipe);
    exit_t       exit_word;
    expected_t   expected;
    int          bank_pointer;
    int          outcome;
    logic [31:0] data;
    exit_word.tag = 16'(next_tag);
    exit_word.pipe = local_pipe ? 3'($urandom()) : 3'(pipe);
    exit_word.local_pipe = local_pipe;
    exit_word.epoch = 1'($urandom());
    exit_word.code = code;
    exit_word.ptr = 14'(pointer);
    expected.pipe = local_pipe ? link : pipe;
    expected.epoch = exit_word.epoch;
    expected.ptr = 14'(pointer);
    expected.sent = cycle;
    expected.data = '0;
    expected.event_expected = 1'b0;
    expected.kind = 2'd0;
    case (code)
      EXIT_HIT: begin
        bank_pointer = is_replicated(pointer) ? pointer % 2048 : pointer;
        outcome = reference_decode(stored[bank_pointer], data);
        expected.status = (outcome == 2) ? STATUS_ERROR : STATUS_HIT;
        expected.data = (outcome == 2) ? 32'd0 : data;
        expected.event_expected = outcome != 0;
        expected.kind = (outcome == 2) ? 2'd3 : 2'd2;
        if (!is_replicated(pointer) || pointer < 2048) begin
          if (!readers.exists(pointer)) begin
            readers[pointer] = 0;
          end
          readers[pointer]++;
        end
      end
      EXIT_MISS: begin
        expected.status = STATUS_MISS;
      end
      EXIT_ROOT_PARITY: begin
        expected.status = STATUS_ERROR;
        expected.event_expected = 1'b1;
        expected.kind = 2'd0;
      end
      default: begin
        expected.status = STATUS_ERROR;
        expected.event_expected = 1'b1;
        expected.kind = 2'd1;
      end
    endcase
    outstanding[next_tag] = expected;
    next_tag = (next_tag + 1) % 65536;
    sent_count++;
    return exit_word;
  endfunction

  // Partition models: send exits while they hold credits
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int link = 0; link < STAGES; link++) begin
        credits[link] = 0;
      end
      exit_valid <= '0;
    end else begin
      logic [STAGES-1:0] valid_now;
      int                pointer;
      int                roll;
      logic [1:0]        code;
      int                pipe;
      valid_now = '0;
      for (int link = 0; link < STAGES; link++) begin
        credits[link] += exit_credit[link];
        if (credits[link] > EXIT_DEPTH) begin
          $error("link %0d holds %0d credits, more than the queue depth", link, credits[link]);
          errors++;
        end
      end
      for (int link = 0; link < STAGES; link++) begin
        if (credits[link] > 0 && directed[link].size() != 0) begin
          exit_t word;
          word = directed[link].pop_front();
          outstanding[int'(word.tag)].sent = cycle;
          exit_data[link*EXIT_W +: EXIT_W] <= word;
          valid_now[link] = 1'b1;
          credits[link]--;
        end else if (traffic_on && $urandom_range(99) < traffic_rate) begin
          offered++;
          if (credits[link] > 0 && !outstanding.exists(next_tag)) begin
            pointer = random_pointer();
            while (!usable(pointer) || !usable(pointer % 2048)) begin
              pointer = random_pointer();
            end
            roll = $urandom_range(99);
            code = (roll < 80) ? EXIT_HIT : (roll < 90) ? EXIT_MISS : (roll < 95) ? EXIT_ROOT_PARITY : EXIT_NODE_PARITY;
            pipe = ($urandom_range(99) < pipe_bias) ? 0 : $urandom_range(STAGES - 1);
            exit_data[link*EXIT_W +: EXIT_W] <= make_exit(link, pointer, code, pipe, $urandom_range(99) < 10);
            valid_now[link] = 1'b1;
            credits[link]--;
            accepted++;
          end
        end
      end
      exit_valid <= valid_now;
    end
  end

  // Check every result against its exit
  always @(posedge clk) begin
    if (rst_n) begin
      for (int pipe = 0; pipe < STAGES; pipe++) begin
        result_t   result;
        expected_t expected;
        int        tag;
        result = ret_data[pipe*RESULT_LINK_W +: RESULT_LINK_W];
        if (ret_valid[pipe]) begin
          tag = int'(result.tag);
          if (!outstanding.exists(tag)) begin
            $error("pipe %0d: result for tag %0d that is not outstanding", pipe, tag);
            errors++;
          end else begin
            expected = outstanding[tag];
            outstanding.delete(tag);
            returned_count++;
            if (cycle - expected.sent > max_wait) begin
              max_wait = cycle - expected.sent;
            end
            if (expected.pipe != pipe) begin
              $error("tag %0d returned on pipe %0d, expected %0d", tag, pipe, expected.pipe);
              errors++;
            end
            if (result.status !== expected.status || result.data !== expected.data || result.epoch !== expected.epoch) begin
              $error("tag %0d: status %0d data %h epoch %0d, expected %0d %h %0d", tag, result.status, result.data,
                     result.epoch, expected.status, expected.data, expected.epoch);
              errors++;
            end
            if (event_valid[pipe] !== expected.event_expected) begin
              $error("tag %0d: event %b, expected %b", tag, event_valid[pipe], expected.event_expected);
              errors++;
            end else if (expected.event_expected) begin
              if (event_kind[pipe*2 +: 2] !== expected.kind || event_ptr[pipe*PTR_W +: PTR_W] !== expected.ptr) begin
                $error("tag %0d: event kind %0d ptr %0d, expected %0d %0d", tag, event_kind[pipe*2 +: 2],
                       event_ptr[pipe*PTR_W +: PTR_W], expected.kind, expected.ptr);
                errors++;
              end
              if (expected.kind == 2'd2) begin
                corrected_count++;
              end
              if (expected.kind == 2'd3) begin
                uncorrectable_count++;
              end
            end
            if (expected.status == STATUS_HIT || (expected.status == STATUS_ERROR && expected.kind >= 2)) begin
              if (readers.exists(int'(expected.ptr))) begin
                readers[int'(expected.ptr)]--;
              end
            end
          end
        end else if (event_valid[pipe]) begin
          $error("pipe %0d: event without a result", pipe);
          errors++;
        end
      end
    end
  end

  // Control outputs are known from the first clock in reset, and low while in reset
  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({ret_valid, event_valid, access_rvalid, exit_credit})) begin
        $error("a control output is unknown");
        errors++;
      end
      if (in_reset && !rst_n && (ret_valid != '0 || event_valid != '0 || access_rvalid || exit_credit != '0)) begin
        $error("an output is active in reset");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    in_reset <= !rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Reset in mid-traffic, then an access and exits in the first cycles after it
  task automatic reset_in_traffic();
    traffic_rate = 100;
    fixed_bank_bias = 20;
    pipe_bias = 10;
    traffic_on = 1'b1;
    repeat (50 + $urandom_range(300)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    dropped += outstanding.num();
    outstanding.delete();
    readers.delete();
    for (int link = 0; link < STAGES; link++) begin
      directed[link].delete();
    end
    rst_n = 1'b1;
    traffic_on = 1'b1;
    read_word($urandom_range(STAGES - 1) * 2048 + FIXED_BASE);
    repeat (500) @(posedge clk);
    drain("reset in traffic");
  endtask

  // Rewrite words that no exit is reading, some with errors
  task automatic rewrite_words();
    while (traffic_on) begin
      int pointer;
      int roll;
      logic [38:0] word;
      @(posedge clk);
      pointer = random_pointer();
      if (readers.exists(pointer) && readers[pointer] != 0) begin
        continue;
      end
      if (is_replicated(pointer)) begin
        bit busy;
        busy = 1'b0;
        foreach (outstanding[tag]) begin
          if (int'(outstanding[tag].ptr) % 2048 == pointer % 2048) begin
            busy = 1'b1;
          end
        end
        if (busy) begin
          continue;
        end
      end
      locked_until[pointer] = cycle + 1000000;
      locked_until[pointer % 2048] = cycle + 1000000;
      repeat (8) @(posedge clk);
      if (readers.exists(pointer) && readers[pointer] != 0) begin
        locked_until[pointer] = cycle;
        continue;
      end
      roll = $urandom_range(99);
      word = reference_encode($urandom());
      if (roll < 15) begin
        word = corrupt(word, 1);
        single_errors++;
      end else if (roll < 25) begin
        word = corrupt(word, 2);
        double_errors++;
      end
      write_word(pointer, word);
      repeat ($urandom_range(4)) @(posedge clk);
      read_word(is_replicated(pointer) ? $urandom_range(STAGES - 1) * 2048 + pointer % 2048 : pointer);
      locked_until[pointer] = cycle + 8;
      locked_until[pointer % 2048] = cycle + 8;
    end
  endtask

  // Wait until every exit has returned
  task automatic drain(input string phase);
    int limit;
    limit = 0;
    traffic_on = 1'b0;
    while (outstanding.num() != 0 && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    if (outstanding.num() != 0) begin
      $error("%s: %0d exits never returned", phase, outstanding.num());
      errors++;
    end
    $display("%s: %0d sent, %0d returned, longest exit to return %0d cycles", phase, sent_count, returned_count, max_wait);
  endtask

  // Send one exit per link in one cycle
  task automatic burst(input int pointers [STAGES], input int pipes [STAGES]);
    for (int link = 0; link < STAGES; link++) begin
      directed[link].push_back(make_exit(link, pointers[link], EXIT_HIT, pipes[link], 1'b0));
    end
  endtask

  // Stop a run that hangs
  initial begin
    #400000;
    $fatal(1, "FAIL tb_result_table: time-out");
  end

  initial begin
    int pointers [STAGES];
    int pipes [STAGES];
    int start;
    clk = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    next_tag = 0;
    reset_seen = 1'b0;
    dropped = 0;
    traffic_on = 1'b0;
    traffic_rate = 0;
    fixed_bank_bias = 0;
    pipe_bias = 0;
    default_share = 0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_all_banks = 1'b0;
    access_ptr = '0;
    access_wdata = '0;
    exit_valid = '0;
    exit_data = '0;
    check_encoder();
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    load_table();

    // Unloaded latency
    for (int link = 0; link < STAGES; link++) begin
      pointers[link] = FIXED_BASE + link * 2048;
      pipes[link] = link;
    end
    directed[0].push_back(make_exit(0, pointers[0], EXIT_HIT, 3, 1'b0));
    do begin
      @(negedge clk);
    end while (exit_valid[0] !== 1'b1);
    start = 0;
    do begin
      @(negedge clk);
      start++;
    end while (!ret_valid[3] && start < 32);
    $display("latency: exit register to return register %0d cycles", start);
    if (start != RETURN_LATENCY) begin
      $error("unloaded latency %0d, expected %0d", start, RETURN_LATENCY);
      errors++;
    end
    drain("latency");

    // Eight replicated reads in one cycle, all to different pipes
    for (int link = 0; link < STAGES; link++) begin
      pointers[link] = 5;
      pipes[link] = (link + 3) % STAGES;
    end
    burst(pointers, pipes);
    drain("replicated burst");
    if (max_wait > RETURN_LATENCY + 1) begin
      $error("eight replicated reads took %0d cycles", max_wait);
      errors++;
    end

    // Eight reads of one bank, and eight results for one pipe
    for (int link = 0; link < STAGES; link++) begin
      pointers[link] = 2 * 2048 + FIXED_BASE + link;
      pipes[link] = link;
    end
    burst(pointers, pipes);
    drain("bank conflict burst");
    for (int link = 0; link < STAGES; link++) begin
      pointers[link] = $urandom_range(REPLICATED_WORDS - 1);
      pipes[link] = 6;
    end
    burst(pointers, pipes);
    drain("pipe conflict burst");

    // Every link saturated, most exits ending on one replicated word
    traffic_rate = 100;
    default_share = 90;
    fixed_bank_bias = 0;
    pipe_bias = 0;
    offered = 0;
    accepted = 0;
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    drain("saturated, default route");
    default_share = 0;
    $display("capacity: %0d exits in %0d cycles, %0d.%0d a clock (floor %0d.%0d)", accepted, TRAFFIC_CYCLES,
             accepted * 10 / TRAFFIC_CYCLES / 10, accepted * 10 / TRAFFIC_CYCLES % 10, CAPACITY_FLOOR / 10,
             CAPACITY_FLOOR % 10);
    if (accepted * 10 < CAPACITY_FLOOR * TRAFFIC_CYCLES) begin
      $error("the table returned %0d exits in %0d cycles, below the floor", accepted, TRAFFIC_CYCLES);
      errors++;
    end

    // Random traffic with conflicts, rewrites and errors
    for (int phase = 0; phase < 3; phase++) begin
      traffic_rate = (phase == 0) ? 50 : (phase == 1) ? 100 : 70;
      fixed_bank_bias = (phase == 1) ? 60 : 20;
      pipe_bias = (phase == 2) ? 50 : 10;
      offered = 0;
      accepted = 0;
      traffic_on = 1'b1;
      fork
        begin
          repeat (TRAFFIC_CYCLES) @(posedge clk);
          traffic_on = 1'b0;
        end
        begin
          rewrite_words();
        end
      join
      drain($sformatf("random phase %0d (rate %0d%%, bank bias %0d%%, pipe bias %0d%%)", phase, traffic_rate,
                      fixed_bank_bias, pipe_bias));
      $display("random phase %0d: %0d of %0d offered exits taken", phase, accepted, offered);
    end

    reset_in_traffic();
    reset_in_traffic();

    if (max_wait > WAIT_BOUND) begin
      $error("an exit waited %0d cycles, bound %0d", max_wait, WAIT_BOUND);
      errors++;
    end
    if (corrected_count == 0 || uncorrectable_count == 0) begin
      $error("error paths not reached: %0d corrected, %0d uncorrectable", corrected_count, uncorrectable_count);
      errors++;
    end
    $display("summary: %0d exits, %0d returned, %0d dropped by resets, %0d corrected, %0d uncorrectable, %0d access reads, %0d errors",
             sent_count, returned_count, dropped, corrected_count, uncorrectable_count, access_reads, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_result_table");
    end
    $display("PASS tb_result_table");
    $finish;
  end

endmodule
