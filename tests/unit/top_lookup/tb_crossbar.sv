// Injection crossbar unit testbench

module tb_crossbar;
  import lpm_pkg::*;

  localparam int BID_DEPTH = 3;
  localparam int STARVATION_LIMIT = 64;
  localparam int INITIAL_CREDITS = 6;
  localparam int RING_WINDOW = 16;
  localparam int RING_QUIET = 2;
  localparam int STARVED_STAGE = 3;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int RESET_CYCLES = 32;

  // Every pipe offers a key each half clock, so the crossbar must inject four bids a clock.
  // The floor is 10% above that, in tenths of a bid per clock.
  localparam int CAPACITY_FLOOR = 44;

  // A starved head is injected once the ring has been quiet for one window and the stage's
  // credit has crossed its two registers
  localparam int STARVATION_BOUND = STARVATION_LIMIT + RING_WINDOW + 8;

  logic                         clk;
  logic                         rst_n;
  logic                         scan_en = 1'b0;
  logic [STAGES-1:0]            bid_valid;
  logic [STAGES*3-1:0]          bid_stage;
  logic [STAGES*LOOKUP_W-1:0]   bid_data;
  logic [STAGES-1:0]            bid_credit;
  logic [STAGES*2-1:0]          inj_valid;
  logic [STAGES*2*LOOKUP_W-1:0] inj_data;
  logic [STAGES*2-1:0]          inj_credit;

  lpm_crossbar dut (.*);

  // One bid as the bench follows it
  typedef struct {
    lookup_t lookup;
    int      stage;
    int      source;
    int      pushed;
    int      sent;
  } bid_t;

  bid_t    waiting [STAGES][$];
  bid_t    pending [STAGES][$];
  int      last_pop [STAGES];
  int      credits [STAGES];
  int      stage_given [STAGES];
  int      stage_taken [STAGES];
  int      stage_backlog [STAGES];
  int      release_at [STAGES][$];
  int      pause_until [STAGES];
  int      ring_history [$];
  int      given_log [STAGES][int];
  int      idle_checks;
  int      credit_delay;
  int      cycle;
  int      errors;
  int      next_tag;
  int      sent_count;
  int      injected_count;
  int      max_wait [STAGES];
  int      max_head_wait [STAGES];
  int      hold_cycles;
  bit      traffic_on;
  int      traffic_rate;
  int      hot_stage_share;
  bit      ring_model;
  int      starved_tag;
  int      starved_wait;
  bit      reset_seen;
  bit      in_reset;
  int      dropped;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop a run that hangs
  initial begin
    #400000;
    $fatal(1, "FAIL tb_crossbar: time-out");
  end

  // Queue one bid at a partition model
  task automatic queue_bid(input int source, input int stage);
    bid_t bid;
    bid.lookup = lookup_t'({$urandom(), $urandom(), $urandom()});
    bid.lookup.tag = 16'(next_tag);
    bid.stage = stage;
    bid.source = source;
    bid.pushed = -1;
    bid.sent = -1;
    next_tag = (next_tag + 1) % 65536;
    waiting[source].push_back(bid);
  endtask

  function automatic int random_stage();
    if ($urandom_range(99) < hot_stage_share) begin
      return 5;
    end
    return $urandom_range(STAGES - 1);
  endfunction

  // Partition models: send bids while they hold credits
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int source = 0; source < STAGES; source++) begin
        credits[source] = 0;
      end
      bid_valid <= '0;
    end else begin
      logic [STAGES-1:0] valid_now;
      valid_now = '0;
      for (int source = 0; source < STAGES; source++) begin
        credits[source] += bid_credit[source];
        if (credits[source] > BID_DEPTH) begin
          $error("source %0d holds %0d credits, more than the buffer depth", source, credits[source]);
          errors++;
        end
        if (traffic_on && waiting[source].size() < 2 && $urandom_range(99) < traffic_rate) begin
          int stage;
          stage = random_stage();
          if (ring_model) begin
            while (stage == STARVED_STAGE) begin
              stage = random_stage();
            end
          end
          queue_bid(source, stage);
        end
        if (credits[source] > 0 && waiting[source].size() != 0) begin
          bid_t bid;
          bid = waiting[source].pop_front();
          bid.pushed = cycle + 1;
          bid.sent = cycle;
          pending[source].push_back(bid);
          bid_data[source*LOOKUP_W +: LOOKUP_W] <= bid.lookup;
          bid_stage[source*3 +: 3] <= 3'(bid.stage);
          valid_now[source] = 1'b1;
          credits[source]--;
          sent_count++;
        end
      end
      bid_valid <= valid_now;
    end
  end

  // Stage models: initial credits, then one back for each injection after a delay
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_backlog[stage] = INITIAL_CREDITS;
        stage_given[stage] = 0;
        stage_taken[stage] = 0;
        release_at[stage].delete();
        pause_until[stage] = 0;
      end
      ring_history.delete();
      inj_credit <= '0;
    end else begin
      int recent;
      recent = 0;
      foreach (ring_history[index]) begin
        recent += ring_history[index];
      end
      for (int stage = 0; stage < STAGES; stage++) begin
        int give;
        while (release_at[stage].size() != 0 && release_at[stage][0] <= cycle) begin
          void'(release_at[stage].pop_front());
          stage_backlog[stage]++;
        end
        give = (stage_backlog[stage] > 2) ? 2 : stage_backlog[stage];
        if (pause_until[stage] > cycle) begin
          give = 0;
        end
        if (ring_model && stage == STARVED_STAGE && recent > RING_QUIET) begin
          give = 0;
        end
        stage_backlog[stage] -= give;
        stage_given[stage] += give;
        given_log[stage][cycle] = stage_given[stage];
        inj_credit[stage*2 +: 2] <= 2'(give);
      end
    end
  end

  // Check every injection against its bid, its credits and the age order
  always @(posedge clk) begin
    if (rst_n) begin
      int   popped [STAGES];
      int   grant_edge;
      int   oldest_source;
      int   oldest_since;
      int   head_since [STAGES];
      bit   head_here [STAGES];
      int   injections;
      int   visible [STAGES];
      grant_edge = cycle - 1;
      injections = 0;

      // Credits the crossbar holds in the cycle of the decision
      for (int stage = 0; stage < STAGES; stage++) begin
        visible[stage] = given_log[stage].exists(grant_edge - 3) ? given_log[stage][grant_edge - 3] : 0;
        visible[stage] -= stage_taken[stage];
      end

      // Heads in the cycle of the decision
      oldest_source = -1;
      oldest_since = 0;
      for (int source = 0; source < STAGES; source++) begin
        popped[source] = 0;
        head_here[source] = pending[source].size() != 0 && pending[source][0].pushed <= grant_edge - 1;
        if (head_here[source]) begin
          head_since[source] = pending[source][0].pushed > last_pop[source] ? pending[source][0].pushed : last_pop[source];
          if (oldest_source < 0 || head_since[source] < oldest_since) begin
            oldest_source = source;
            oldest_since = head_since[source];
          end
        end
      end

      for (int stage = 0; stage < STAGES; stage++) begin
        if (inj_valid[stage*2 + 1] && !inj_valid[stage*2]) begin
          $error("stage %0d: second lane used alone", stage);
          errors++;
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (inj_valid[stage*2 + lane]) begin
            lookup_t lookup;
            int      source;
            bid_t    bid;
            lookup = inj_data[(stage*2 + lane)*LOOKUP_W +: LOOKUP_W];
            source = int'(lookup.pipe);
            injections++;
            stage_taken[stage]++;
            release_at[stage].push_back(cycle + 1 + $urandom_range(credit_delay));
            if (pending[source].size() == 0) begin
              $error("stage %0d: injection from source %0d, which has nothing pending", stage, source);
              errors++;
              continue;
            end
            bid = pending[source].pop_front();
            popped[source]++;
            if (popped[source] > 1) begin
              $error("source %0d: two injections in one cycle", source);
              errors++;
            end
            lookup.pipe = bid.lookup.pipe;
            if (lookup !== bid.lookup || bid.stage != stage) begin
              $error("stage %0d lane %0d: got tag %0d, expected tag %0d for stage %0d", stage, lane, lookup.tag,
                     bid.lookup.tag, bid.stage);
              errors++;
            end
            if (lane == 1 && head_here[source] && inj_valid[stage*2]) begin
              lookup_t first;
              first = inj_data[(stage*2)*LOOKUP_W +: LOOKUP_W];
              if (head_since[int'(first.pipe)] > head_since[source]
                  || (head_since[int'(first.pipe)] == head_since[source] && int'(first.pipe) > source)) begin
                $error("stage %0d: the younger head took the first lane", stage);
                errors++;
              end
            end
            if (grant_edge - bid.sent > max_wait[source]) begin
              max_wait[source] = grant_edge - bid.sent;
            end
            if (head_here[source] && grant_edge - head_since[source] > max_head_wait[source]) begin
              max_head_wait[source] = grant_edge - head_since[source];
            end
            if (bid.lookup.tag == 16'(starved_tag) && head_here[source]) begin
              starved_wait = grant_edge - head_since[source];
            end
            last_pop[source] = grant_edge;
            injected_count++;
          end
        end
        if (stage_taken[stage] > stage_given[stage]) begin
          $error("stage %0d: %0d injections against %0d credits", stage, stage_taken[stage], stage_given[stage]);
          errors++;
        end
      end

      // Oldest first: no older head for the same stage may be left behind
      for (int source = 0; source < STAGES; source++) begin
        if (popped[source] != 0) begin
          for (int other = 0; other < STAGES; other++) begin
            if (other != source && head_here[other] && popped[other] == 0
                && (head_since[other] < head_since[source]
                || (head_since[other] == head_since[source] && other < source))) begin
              if (pending[other].size() != 0 && pending[other][0].stage == injected_stage(source)) begin
                $error("source %0d injected ahead of the older head of source %0d", source, other);
                errors++;
              end
              if (grant_edge - 1 - head_since[other] >= STARVATION_LIMIT) begin
                $error("source %0d injected while source %0d had waited %0d cycles", source, other,
                       grant_edge - 1 - head_since[other]);
                errors++;
              end
            end
          end
        end
      end
      if (oldest_source >= 0 && grant_edge - 1 - oldest_since >= STARVATION_LIMIT) begin
        hold_cycles++;
      end

      // No head waits while its stage has a credit for it, unless a starving head holds it back
      for (int source = 0; source < STAGES; source++) begin
        if (head_here[source] && popped[source] == 0 && pending[source].size() != 0
            && (grant_edge - 1 - oldest_since < STARVATION_LIMIT || source == oldest_source)) begin
          int stage;
          int older;
          stage = pending[source][0].stage;
          older = 0;
          for (int other = 0; other < STAGES; other++) begin
            if (other != source && head_here[other] && head_stage_of(other, popped[other]) == stage
                && (head_since[other] < head_since[source]
                || (head_since[other] == head_since[source] && other < source))) begin
              older++;
            end
          end
          idle_checks++;
          if (older < 2 && older < visible[stage]) begin
            $error("source %0d: head for stage %0d left waiting with %0d credits and %0d older heads", source, stage,
                   visible[stage], older);
            errors++;
          end
        end
      end
      ring_history.push_back(injections);
      if (ring_history.size() > RING_WINDOW) begin
        void'(ring_history.pop_front());
      end
    end
  end

  // Stage of a source's head in the cycle of the decision
  function automatic int head_stage_of(input int source, input int popped_now);
    return popped_now != 0 ? injected_stage(source) : pending[source][0].stage;
  endfunction

  // Stage of the bid that a source has just injected
  logic [2:0] last_stage [STAGES];

  function automatic int injected_stage(input int source);
    return int'(last_stage[source]);
  endfunction

  always_comb begin
    for (int source = 0; source < STAGES; source++) begin
      last_stage[source] = '0;
    end
    for (int lane = 0; lane < STAGES * 2; lane++) begin
      lookup_t lookup;
      lookup = inj_data[lane*LOOKUP_W +: LOOKUP_W];
      if (inj_valid[lane]) begin
        last_stage[lookup.pipe] = 3'(lane / 2);
      end
    end
  end

  // Control outputs are known from the first clock in reset, and low while in reset
  always @(negedge clk) begin
    if (reset_seen) begin
      if ($isunknown({inj_valid, bid_credit})) begin
        $error("a control output is unknown");
        errors++;
      end
      if (in_reset && !rst_n && (inj_valid != '0 || bid_credit != '0)) begin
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

  // Reset in mid-traffic, with bids offered from the first cycle after it
  task automatic reset_in_traffic();
    traffic_rate = 100;
    hot_stage_share = 30;
    traffic_on = 1'b1;
    repeat (50 + $urandom_range(300)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    for (int source = 0; source < STAGES; source++) begin
      dropped += pending[source].size();
      pending[source].delete();
      last_pop[source] = 0;
    end
    rst_n = 1'b1;
    repeat (1000) @(posedge clk);
    drain("reset in traffic");
  endtask

  // Wait until every bid has been injected
  task automatic drain(input string phase);
    int limit;
    int left;
    limit = 0;
    traffic_on = 1'b0;
    left = 1;
    while (left != 0 && limit < 3000) begin
      @(posedge clk);
      limit++;
      left = 0;
      for (int source = 0; source < STAGES; source++) begin
        left += waiting[source].size() + pending[source].size();
      end
    end
    if (left != 0) begin
      $error("%s: %0d bids never injected", phase, left);
      errors++;
    end
    $display("%s: %0d sent, %0d injected, longest wait per source %0d %0d %0d %0d %0d %0d %0d %0d", phase, sent_count,
             injected_count, max_wait[0], max_wait[1], max_wait[2], max_wait[3], max_wait[4], max_wait[5], max_wait[6],
             max_wait[7]);
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    next_tag = 0;
    traffic_on = 1'b0;
    traffic_rate = 0;
    hot_stage_share = 0;
    ring_model = 1'b0;
    starved_tag = -1;
    starved_wait = -1;
    reset_seen = 1'b0;
    dropped = 0;
    hold_cycles = 0;
    idle_checks = 0;
    credit_delay = 12;
    bid_valid = '0;
    bid_stage = '0;
    bid_data = '0;
    for (int source = 0; source < STAGES; source++) begin
      last_pop[source] = 0;
      max_wait[source] = 0;
      max_head_wait[source] = 0;
    end
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // Unloaded latency and one bid per source to one stage
    for (int source = 0; source < STAGES; source++) begin
      queue_bid(source, 2);
    end
    drain("all sources to one stage");

    // Random traffic with back-pressure
    for (int phase = 0; phase < 3; phase++) begin
      traffic_rate = (phase == 0) ? 40 : (phase == 1) ? 100 : 70;
      hot_stage_share = (phase == 2) ? 60 : 0;
      traffic_on = 1'b1;
      for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
        @(posedge clk);
        if (phase == 1 && $urandom_range(99) < 2) begin
          pause_until[$urandom_range(STAGES - 1)] = cycle + $urandom_range(40);
        end
      end
      drain($sformatf("random phase %0d (rate %0d%%, hot stage %0d%%)", phase, traffic_rate, hot_stage_share));
    end

    // Every source saturated, stages that return credits at once
    begin
      int start_count;
      credit_delay = 0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_backlog[stage] += 10;
      end
      traffic_rate = 100;
      hot_stage_share = 0;
      traffic_on = 1'b1;
      start_count = injected_count;
      repeat (TRAFFIC_CYCLES) @(posedge clk);
      start_count = injected_count - start_count;
      drain("saturated");
      credit_delay = 12;
      $display("capacity: %0d bids in %0d cycles, %0d.%0d a clock (floor %0d.%0d)", start_count, TRAFFIC_CYCLES,
               start_count * 10 / TRAFFIC_CYCLES / 10, start_count * 10 / TRAFFIC_CYCLES % 10, CAPACITY_FLOOR / 10,
               CAPACITY_FLOOR % 10);
      if (start_count * 10 < CAPACITY_FLOOR * TRAFFIC_CYCLES) begin
        $error("the crossbar injected %0d bids in %0d cycles, below the floor", start_count, TRAFFIC_CYCLES);
        errors++;
      end
    end

    reset_in_traffic();
    reset_in_traffic();

    // Ring traffic keeps one stage from issuing injection credits
    for (int source = 0; source < STAGES; source++) begin
      max_wait[source] = 0;
      max_head_wait[source] = 0;
    end
    ring_model = 1'b1;
    traffic_rate = 100;
    hot_stage_share = 0;
    traffic_on = 1'b1;
    repeat (100) @(posedge clk);
    // Use up the credits that the crossbar holds for the stage
    for (int count = 0; count < stage_given[STARVED_STAGE] - stage_taken[STARVED_STAGE]; count++) begin
      queue_bid(6, STARVED_STAGE);
    end
    repeat (100) @(posedge clk);
    starved_tag = next_tag;
    queue_bid(7, STARVED_STAGE);
    repeat (600) @(posedge clk);
    drain("starvation");
    ring_model = 1'b0;
    $display("starvation: the bid for stage %0d waited %0d cycles at the head (bound %0d), hold active %0d cycles",
             STARVED_STAGE, starved_wait, STARVATION_BOUND, hold_cycles);
    if (starved_wait < 0 || starved_wait > STARVATION_BOUND) begin
      $error("the starved bid was not injected within %0d cycles", STARVATION_BOUND);
      errors++;
    end
    for (int source = 0; source < STAGES; source++) begin
      if (max_head_wait[source] > STARVATION_BOUND) begin
        $error("a head of source %0d waited %0d cycles", source, max_head_wait[source]);
        errors++;
      end
    end

    $display("summary: %0d bids, %0d injected, %0d dropped by resets, %0d waiting heads checked against their credits, %0d errors",
             sent_count, injected_count, dropped, idle_checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_crossbar");
    end
    $display("PASS tb_crossbar");
    $finish;
  end

endmodule
