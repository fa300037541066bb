// Injection crossbar

module lpm_crossbar
  import lpm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Bids, one link per partition
  input  logic [STAGES-1:0]               bid_valid,
  input  logic [STAGES*3-1:0]             bid_stage,
  input  logic [STAGES*LOOKUP_W-1:0]      bid_data,
  output logic [STAGES-1:0]               bid_credit,

  // Injections, two lanes per stage
  output logic [STAGES*2-1:0]             inj_valid,
  output logic [STAGES*2*LOOKUP_W-1:0]    inj_data,
  input  logic [STAGES*2-1:0]             inj_credit
);

  localparam int BID_DEPTH = 3;
  localparam int WAIT_W = 8;
  localparam int CREDITS_W = 6;

  // A head that has waited this long holds back every younger head, so that the ring drains
  // and its stage frees slots. A full crossbar of 24 bids for one stage drains in 12 clocks at
  // two a clock, so a wait of 64 means that the stage has stopped issuing injection credits.
  localparam int STARVATION_LIMIT = 64;

  localparam logic [WAIT_W-1:0] WAIT_MAX = '1;
  localparam int PAIRS = STAGES * (STAGES - 1) / 2;

  // Position of a pair of links in the order vector
  function automatic int pair_index(input int first, input int second);
    return first * (2 * STAGES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [STAGES-1:0]    head_valid;
  logic [2:0]           head_stage [STAGES];
  lookup_t              head_lookup [STAGES];
  logic [WAIT_W-1:0]    head_wait [STAGES];
  logic [STAGES-1:0]    head_fresh;

  logic [PAIRS-1:0]     pair_order;
  logic [STAGES-1:0]    older [STAGES];
  logic [STAGES-1:0]    ahead [STAGES];
  logic [STAGES-1:0]    none_ahead;
  logic [STAGES-1:0]    one_ahead;
  logic [STAGES-1:0]    oldest;
  logic [STAGES-1:0]    starving;
  logic                 hold;
  logic [STAGES-1:0]    grant;
  logic [STAGES-1:0]    second_lane;

  logic [1:0]           returned [STAGES];
  logic [CREDITS_W-1:0] credits [STAGES];

  logic [STAGES*2-1:0]  lane_valid;
  lookup_t              lane_lookup [STAGES*2];

  // Bid buffers, written straight from the link
  for (genvar link = 0; link < STAGES; link++) begin : g_buffer
    lookup_t stored;

    lpm_credit_queue #(
      .WIDTH  (LOOKUP_W + 3),
      .DEPTH  (BID_DEPTH),
      .FAST_W (3)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bid_valid[link]),
      .push_data  ({bid_data[link*LOOKUP_W +: LOOKUP_W], bid_stage[link*3 +: 3]}),
      .pop        (grant[link]),
      .head_valid (head_valid[link]),
      .head_data  ({stored, head_stage[link]}),
      .credit     (bid_credit[link])
    );

    // Stamp the origin pipe
    always_comb begin
      head_lookup[link] = stored;
      head_lookup[link].pipe = PIPE_W'(link);
    end
  end

  // Age of each head. Age counts from the clock in which a bid reaches the head of its
  // buffer, so a new head is younger than every waiting one, and heads that arrive together
  // are ordered by link number.
  assign head_fresh = grant | ~head_valid;

  for (genvar link = 0; link < STAGES; link++) begin : g_wait
    always_ff @(posedge clk) begin
      if (head_fresh[link]) begin
        head_wait[link] <= '0;
      end else if (head_wait[link] != WAIT_MAX) begin
        head_wait[link] <= head_wait[link] + 1'b1;
      end
    end
  end

  // Order of each pair of heads, bit set when the lower link is older
  always_ff @(posedge clk) begin
    for (int first = 0; first < STAGES; first++) begin
      for (int second = first + 1; second < STAGES; second++) begin
        if (head_fresh[second]) begin
          pair_order[pair_index(first, second)] <= 1'b1;
        end else if (head_fresh[first]) begin
          pair_order[pair_index(first, second)] <= 1'b0;
        end
      end
    end
  end

  for (genvar link = 0; link < STAGES; link++) begin : g_older
    for (genvar other = 0; other < STAGES; other++) begin : g_pair
      if (link < other) begin : g_lower
        assign older[link][other] = pair_order[pair_index(link, other)];
      end else if (link > other) begin : g_upper
        assign older[link][other] = ~pair_order[pair_index(other, link)];
      end else begin : g_self
        assign older[link][other] = 1'b0;
      end
    end
  end

  // Starvation hold
  for (genvar link = 0; link < STAGES; link++) begin : g_starve
    logic [STAGES-1:0] older_heads;

    for (genvar other = 0; other < STAGES; other++) begin : g_older_head
      assign older_heads[other] = head_valid[other] & older[other][link];
    end

    assign oldest[link] = ~|older_heads;
    assign starving[link] = head_valid[link] & (head_wait[link] >= WAIT_W'(STARVATION_LIMIT));
  end

  assign hold = |starving;

  // Rank heads per stage, oldest first
  for (genvar link = 0; link < STAGES; link++) begin : g_rank
    for (genvar other = 0; other < STAGES; other++) begin : g_ahead
      assign ahead[link][other] = head_valid[other]
                                & (head_stage[other] == head_stage[link])
                                & older[other][link];
    end

    always_comb begin
      logic several;
      several = 1'b0;
      for (int first = 0; first < STAGES; first++) begin
        for (int second = first + 1; second < STAGES; second++) begin
          several = several | (ahead[link][first] & ahead[link][second]);
        end
      end
      none_ahead[link] = ~|ahead[link];
      one_ahead[link] = |ahead[link] & ~several;
    end
  end

  // Stage credits. A stage gives one credit for each injection it can take, and the lanes
  // that are granted show how many were used.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_credit
    logic [CREDITS_W-1:0] credits_in;
    logic [CREDITS_W-1:0] credits_less_one;
    logic [CREDITS_W-1:0] credits_less_two;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned[stage] <= '0;
      end else begin
        returned[stage] <= inj_credit[stage*2 +: 2];
      end
    end

    assign credits_in = credits[stage] + CREDITS_W'(returned[stage]);
    assign credits_less_one = credits_in - CREDITS_W'(1);
    assign credits_less_two = credits_in - CREDITS_W'(2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[stage] <= '0;
      end else if (lane_valid[stage*2 + 1]) begin
        credits[stage] <= credits_less_two;
      end else if (lane_valid[stage*2]) begin
        credits[stage] <= credits_less_one;
      end else begin
        credits[stage] <= credits_in;
      end
    end

    no_credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
      credits_in >= credits[stage]);
  end

  // Grant up to two heads per stage, within its credits
  always_comb begin
    for (int link = 0; link < STAGES; link++) begin
      logic allowed;
      logic one_credit;
      logic two_credits;
      one_credit = credits[head_stage[link]] != '0;
      two_credits = credits[head_stage[link]] > CREDITS_W'(1);
      allowed = ~hold | oldest[link];
      second_lane[link] = ~none_ahead[link];
      grant[link] = head_valid[link] & allowed
                  & ((none_ahead[link] & one_credit) | (one_ahead[link] & two_credits));
    end
  end

  // Steer granted heads to their lanes
  always_comb begin
    for (int lane = 0; lane < STAGES * 2; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_lookup[lane] = '0;
      for (int link = 0; link < STAGES; link++) begin
        if (grant[link] && {head_stage[link], second_lane[link]} == 4'(lane)) begin
          lane_valid[lane] = 1'b1;
          lane_lookup[lane] = lane_lookup[lane] | head_lookup[link];
        end
      end
    end
  end

  // Register the injections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= '0;
    end else begin
      inj_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < STAGES * 2; lane++) begin : g_output
    always_ff @(posedge clk) begin
      inj_data[lane*LOOKUP_W +: LOOKUP_W] <= lane_lookup[lane];
    end
  end

  // Waits stay bounded under the bench traffic
  for (genvar link = 0; link < STAGES; link++) begin : g_bound
    wait_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
      !(head_valid[link] && head_wait[link] == WAIT_MAX));
  end

endmodule
