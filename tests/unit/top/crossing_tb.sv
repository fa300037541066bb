// Divided clock crossings testbench

module crossing_tb;

  import lpm_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHIP = 0;
  localparam int RTL = 1;
  localparam int RESULT_LINKS_W = STAGES * RESULT_LINK_W;

  // Top clocks and resets
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic half_rst_n = 1'b0;
  logic update_rst_n = 1'b0;
  logic [1:0] clk_phase = 2'd0;
  logic clk;
  logic top_half_clk;
  logic top_update_clk;
  logic half_phase;
  logic [1:0] update_phase;
  logic core_reset_n;
  logic core_reset_half_view_n;
  logic core_reset_update_view_n;
  logic half_reset_n;
  logic update_reset_n;
  logic [STAGES-1:0] partition_core_rst_n;
  logic [STAGES-1:0] partition_half_rst_n;
  logic [STAGES-1:0] partition_div_phase;

  lpm_top_clocks u_clocks (
    .core_clk                 (core_clk),
    .scan_clk                 (scan_clk),
    .scan_mode                (scan_mode),
    .core_rst_n               (core_rst_n),
    .half_rst_n               (half_rst_n),
    .update_rst_n             (update_rst_n),
    .clk_phase                (clk_phase),
    .clk                      (clk),
    .half_clk                 (top_half_clk),
    .update_clk               (top_update_clk),
    .half_phase               (half_phase),
    .update_phase             (update_phase),
    .core_reset_n             (core_reset_n),
    .core_reset_half_view_n   (core_reset_half_view_n),
    .core_reset_update_view_n (core_reset_update_view_n),
    .half_reset_n             (half_reset_n),
    .update_reset_n           (update_reset_n),
    .partition_core_rst_n     (partition_core_rst_n),
    .partition_half_rst_n     (partition_half_rst_n),
    .partition_div_phase      (partition_div_phase)
  );

  // Drive the core clock and the chip's divided clocks
  // The control block and the update FIFO run twice on the same stimulus. Instance 0 (chip) takes
  // divided clocks that this block raises in the same time step as the core clock, from the value
  // that the top's dividers load on that edge, so every register samples the values from before
  // the edge, as on the chip. Instance 1 (rtl) takes the top's divided clocks, which come out of
  // divider registers and rise one delta after the core registers have changed. The two must
  // agree at every port on every core clock.
  logic chip_half_clk = 1'b0;
  logic chip_update_clk = 1'b0;
  logic next_half;
  logic [1:0] next_update;
  bit half_rose = 1'b0;
  bit update_rose = 1'b0;
  int core_edges = 0;

  initial begin
    forever begin
      #444;
      next_half = u_clocks.u_half_div.load ? u_clocks.u_half_div.load_value : !u_clocks.u_half_div.count;
      next_update = u_clocks.u_update_div.load ? u_clocks.u_update_div.load_value
                                               : u_clocks.u_update_div.count + 2'd1;
      if (scan_mode) begin
        half_rose = 1'b1;
        update_rose = 1'b1;
        scan_clk = 1'b1;
        chip_half_clk = 1'b1;
        chip_update_clk = 1'b1;
      end else begin
        half_rose = next_half && !chip_half_clk;
        update_rose = next_update[1] && !chip_update_clk;
        core_clk = 1'b1;
        chip_half_clk = next_half;
        chip_update_clk = next_update[1];
      end
      #444;
      core_clk = 1'b0;
      scan_clk = 1'b0;
      if (scan_mode) begin
        chip_half_clk = 1'b0;
        chip_update_clk = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    core_edges++;
    clk_phase <= clk_phase + 2'd1;
  end

  // Core-side inputs shared by both instances
  // The masters are started and stopped between core edges, because they run on the divided
  // clocks.
  logic traffic = 1'b0;
  logic axi_quiet = 1'b0;
  logic compare = 1'b0;
  logic epoch = 1'b0;
  logic fence_pending = 1'b0;
  logic engine_idle = 1'b1;
  logic rejected = 1'b0;
  logic fence_done = 1'b0;
  logic [STAGES-1:0] ret_valid = '0;
  logic [RESULT_LINKS_W-1:0] ret_data = '0;
  logic [STAGES-1:0] event_valid = '0;
  logic [STAGES*2-1:0] event_kind = '0;
  logic [STAGES*PTR_W-1:0] event_ptr = '0;
  logic pop = 1'b0;
  logic [7:0] core_random = '0;

  always @(posedge clk) begin
    core_random <= 8'($urandom());
    epoch <= ($urandom_range(0, 63) == 0) ? !epoch : epoch;
    fence_pending <= $urandom_range(0, 7) == 0;
    engine_idle <= $urandom_range(0, 3) != 0;
    rejected <= $urandom_range(0, 15) == 0;
    fence_done <= $urandom_range(0, 15) == 0;
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      ret_valid[pipe] <= $urandom_range(0, 3) == 0;
      event_valid[pipe] <= $urandom_range(0, 31) == 0;
    end
    for (int word = 0; word < RESULT_LINKS_W; word += 32) begin
      ret_data[word +: 32] <= $urandom();
    end
    event_kind <= 16'($urandom());
    event_ptr <= {$urandom(), $urandom(), $urandom(), $urandom()};
    pop <= traffic && $urandom_range(0, 5) == 0;
  end

  // Two instances with their own masters and core models
  logic [1:0] half_clock;
  logic [1:0] update_clock;
  logic [1:0][74:0] outputs;
  logic [1:0] slave_running;
  logic [1:0][33:0] response_state;
  logic [1:0][2:0] pointer_shown;
  int bursts [2];
  int reads [2];
  int identities [2];
  int pushes [2];
  int full_edges [2];

  assign half_clock[CHIP] = chip_half_clk;
  assign half_clock[RTL] = top_half_clk;
  assign update_clock[CHIP] = chip_update_clk;
  assign update_clock[RTL] = top_update_clk;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic awvalid = 1'b0;
    logic awready;
    logic [15:2] awaddr = '0;
    logic wvalid = 1'b0;
    logic wready;
    logic [31:0] wdata = '0;
    logic bvalid;
    logic bready = 1'b0;
    logic [1:0] bresp;
    logic arvalid = 1'b0;
    logic arready;
    logic [15:2] araddr = '0;
    logic rvalid;
    logic rready = 1'b0;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic control_reset_n;
    logic inject_write;
    logic [3:0] inject_value;
    logic [3:0] inject = '0;
    logic read_start;
    logic [1:0] read_kind;
    logic [2:0] read_stage;
    logic [BANK_W-1:0] read_bank;
    logic [INDEX_W-1:0] read_index;
    logic [PTR_W-1:0] read_ptr;
    logic read_busy = 1'b0;
    logic read_valid = 1'b0;
    logic [NODE_W-1:0] read_data = '0;
    logic [2:0] read_wait = '0;
    logic upd_valid = 1'b0;
    logic upd_ready;
    logic [95:0] upd_data = '0;
    logic head_valid;
    logic [95:0] head_data;
    logic [31:0] master_random = 32'h1234_5678;
    logic [31:0] update_random = 32'h8765_4321;

    lpm_control u_control (
      .half_clk               (half_clock[side]),
      .half_reset_n           (half_reset_n),
      .axi_awvalid            (awvalid),
      .axi_awready            (awready),
      .axi_awaddr             (awaddr),
      .axi_wvalid             (wvalid),
      .axi_wready             (wready),
      .axi_wdata              (wdata),
      .axi_bvalid             (bvalid),
      .axi_bready             (bready),
      .axi_bresp              (bresp),
      .axi_arvalid            (arvalid),
      .axi_arready            (arready),
      .axi_araddr             (araddr),
      .axi_rvalid             (rvalid),
      .axi_rready             (rready),
      .axi_rdata              (rdata),
      .axi_rresp              (rresp),
      .clk                    (clk),
      .scan_en                (1'b0),
      .core_reset_n           (core_reset_n),
      .core_reset_half_view_n (core_reset_half_view_n),
      .half_phase             (half_phase),
      .control_reset_n        (control_reset_n),
      .inject_write           (inject_write),
      .inject_value           (inject_value),
      .inject                 (inject),
      .read_start             (read_start),
      .read_kind              (read_kind),
      .read_stage             (read_stage),
      .read_bank              (read_bank),
      .read_index             (read_index),
      .read_ptr               (read_ptr),
      .read_busy              (read_busy),
      .read_valid             (read_valid),
      .read_data              (read_data),
      .epoch                  (epoch),
      .fence_pending          (fence_pending),
      .engine_idle            (engine_idle),
      .rejected               (rejected),
      .fence_done             (fence_done),
      .ret_valid              (ret_valid),
      .ret_data               (ret_data),
      .event_valid            (event_valid),
      .event_kind             (event_kind),
      .event_ptr              (event_ptr)
    );

    lpm_update_fifo #(
      .WIDTH (96)
    ) u_fifo (
      .update_clk               (update_clock[side]),
      .update_reset_n           (update_reset_n),
      .upd_valid                (upd_valid),
      .upd_ready                (upd_ready),
      .upd_data                 (upd_data),
      .clk                      (clk),
      .core_reset_n             (core_reset_n),
      .core_reset_update_view_n (core_reset_update_view_n),
      .update_phase             (update_phase),
      .head_valid               (head_valid),
      .head_data                (head_data),
      .pop                      (pop)
    );

    // Model the update engine's injection bits and table read-back
    always @(posedge clk) begin
      if (!core_reset_n) begin
        inject <= '0;
        read_busy <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (inject_write) begin
          inject <= inject_value;
        end
        if (read_start) begin
          read_busy <= 1'b1;
          read_valid <= 1'b0;
          read_wait <= 3'(2 + core_random[1:0]);
          read_data <= {read_ptr, read_index, read_bank, read_stage, read_kind, 8'd0, core_random, core_random};
        end else if (read_busy) begin
          read_wait <= read_wait - 3'd1;
          if (read_wait == 3'd0) begin
            read_busy <= 1'b0;
            read_valid <= 1'b1;
          end
        end
      end
    end

    // Drive the AXI4-Lite master from its own random sequence
    // Both masters draw the same sequence as long as their ports agree.
    function automatic logic [15:2] pick_address(input logic [7:0] choice);
      case (choice[3:0])
        4'd0: return 14'h00;
        4'd1: return 14'h01;
        4'd2, 4'd3, 4'd4: return 14'h02;
        4'd5: return 14'h03;
        4'd6: return 14'h04 + 14'(choice[6:4] % 3'd6);
        4'd7: return 14'h0A;
        4'd8: return 14'h0B;
        4'd9, 4'd10: return 14'h10 + 14'(choice[7:4]);
        4'd11, 4'd12: return 14'h20;
        4'd13: return 14'h21;
        4'd14: return 14'h22 + 14'(choice[4]);
        default: return 14'h30;
      endcase
    endfunction

    always @(posedge half_clock[side]) begin
      if (traffic) begin
        master_random <= master_random ^ (master_random << 13) ^ (master_random >> 17) ^ (master_random << 5);
      end
      if (awvalid && awready) begin
        awvalid <= 1'b0;
      end else if (!awvalid && traffic && !axi_quiet && master_random[1:0] == 2'd0) begin
        awvalid <= 1'b1;
        awaddr <= pick_address(master_random[15:8]);
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
      end else if (!wvalid && traffic && !axi_quiet && master_random[3:2] == 2'd0) begin
        wvalid <= 1'b1;
        wdata <= {master_random[31:16], 7'd0, master_random[20] && master_random[21], master_random[27:24],
                  master_random[19:16]};
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
      end else if (!arvalid && traffic && !axi_quiet && master_random[5:4] != 2'd0) begin
        arvalid <= 1'b1;
        araddr <= pick_address(master_random[31:24]);
      end
      bready <= axi_quiet || master_random[7:6] != 2'd0;
      rready <= axi_quiet || master_random[29:28] != 2'd0;
      if (bvalid && bready) begin
        bursts[side]++;
      end
      if (rvalid && rready) begin
        reads[side]++;
        if (rresp == 2'b00 && rdata == 32'h4C50_4D31) begin
          identities[side]++;
        end
      end
    end

    // Drive the update stream from its own random sequence
    always @(posedge update_clock[side]) begin
      if (traffic) begin
        update_random <= update_random ^ (update_random << 13) ^ (update_random >> 17) ^ (update_random << 5);
      end
      if (upd_valid && upd_ready) begin
        pushes[side]++;
        upd_valid <= 1'b0;
      end
      if ((!upd_valid || upd_ready) && traffic && update_random[0]) begin
        upd_valid <= 1'b1;
        upd_data <= {update_random, ~update_random, update_random ^ 32'(pushes[side])};
      end
      if (!upd_ready) begin
        full_edges[side]++;
      end
    end

    assign outputs[side] = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata, upd_ready, head_valid,
                            head_valid ? head_data[31:0] : 32'd0};
    assign response_state[side] = {u_control.response_valid, u_control.response_error, u_control.response_rdata};
    assign pointer_shown[side] = u_fifo.read_pointer_shown;
    assign slave_running[side] = u_control.slave_reset_n;
  end

  // Compare the instances on every core clock
  int errors = 0;
  int differences = 0;
  int rule_breaks = 0;
  logic [1:0][33:0] response_before;
  logic [1:0][2:0] pointer_before;
  logic [1:0] running_before;

  function automatic string describe(input logic [74:0] ports);
    return $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h upd_ready %b head %b %h",
                     ports[74], ports[73], ports[72], ports[71:70], ports[69], ports[68], ports[67:66], ports[65:34],
                     ports[33], ports[32], ports[31:0]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $error("core edge %0d: %s", core_edges, message);
    end
  endtask

  always @(negedge core_clk or negedge scan_clk) begin
    if (compare && !scan_mode) begin
      if (chip_half_clk !== top_half_clk || chip_update_clk !== top_update_clk) begin
        fail("chip clocks out of step with the top's dividers");
      end
      if (outputs[CHIP] !== outputs[RTL]) begin
        differences++;
        fail($sformatf("ports differ: chip %s, rtl %s", describe(outputs[CHIP]), describe(outputs[RTL])));
      end

      // Check the crossing rule directly
      // The slave samples the response valid out of reset, and the data with it.
      for (int side = 0; side < 2; side++) begin
        if (half_rose && running_before[side] && (response_state[side][33] !== response_before[side][33]
            || (response_before[side][33] && response_state[side] !== response_before[side]))) begin
          rule_breaks++;
          fail($sformatf("instance %0d: control response changed on a half rising edge: %h to %h", side,
                         response_before[side], response_state[side]));
        end
        if (update_rose && pointer_shown[side] !== pointer_before[side]) begin
          rule_breaks++;
          fail($sformatf("instance %0d: shown read pointer changed on an update rising edge", side));
        end
      end
    end
    response_before = response_state;
    pointer_before = pointer_shown;
    running_before = slave_running;
  end

  // Check the reset views of the top
  // They follow the copy by at most one core edge, never change on a half or update rising edge
  // in functional mode, and load on every edge in scan mode.
  logic core_reset_before;
  logic half_view_before;
  logic update_view_before;

  always @(negedge core_clk or negedge scan_clk) begin
    if (!compare) begin
    end else if (scan_mode) begin
      if (core_reset_half_view_n !== core_reset_n || core_reset_update_view_n !== core_reset_n) begin
        fail("a reset view differs from the core reset copy in scan mode");
      end
    end else begin
      if (core_reset_half_view_n !== core_reset_n && core_reset_half_view_n !== core_reset_before) begin
        fail("half reset view lags the core reset copy by more than one edge");
      end
      if (core_reset_update_view_n !== core_reset_n && core_reset_update_view_n !== core_reset_before) begin
        fail("update reset view lags the core reset copy by more than one edge");
      end
      if (half_rose && core_reset_half_view_n !== half_view_before) begin
        fail("half reset view changed on a half rising edge");
      end
      if (update_rose && core_reset_update_view_n !== update_view_before) begin
        fail("update reset view changed on an update rising edge");
      end
    end
    core_reset_before = core_reset_n;
    half_view_before = core_reset_half_view_n;
    update_view_before = core_reset_update_view_n;
  end

  // Assert one or more resets for the minimum length or a little more
  task automatic pulse_resets(input bit core, input bit half, input bit update);
    if (core) core_rst_n <= 1'b0;
    if (half) half_rst_n <= 1'b0;
    if (update) update_rst_n <= 1'b0;
    repeat (32 + $urandom_range(0, 5)) @(posedge core_clk);
    #($urandom_range(1, 887));
    core_rst_n <= 1'b1;
    half_rst_n <= 1'b1;
    update_rst_n <= 1'b1;
  endtask

  int core_resets = 0;
  bit busy_core_reset;
  bit core;

  initial begin
    // Reset everything, then run traffic
    $display("crossing: reset, then AXI4-Lite and update traffic");
    pulse_resets(1'b1, 1'b1, 1'b1);
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    compare = 1'b1;
    traffic = 1'b1;
    repeat (3000) @(posedge core_clk);

    // Reset in mid-traffic, each alone and together, released at random phases
    // The AXI4-Lite master goes quiet before a core reset and sends again from its release, unless
    // +busy_core_reset asks for core resets in mid-access too.
    busy_core_reset = $test$plusargs("busy_core_reset");
    $display("crossing: resets in mid-traffic, core resets %s", busy_core_reset ? "in mid-access" : "between accesses");
    for (int run = 0; run < 48; run++) begin
      core = (run % 6 < 3) || (run % 6 == 5);
      repeat ($urandom_range(60, 400)) @(posedge core_clk);
      if (core && !busy_core_reset) begin
        @(negedge core_clk);
        axi_quiet = 1'b1;
        repeat (40) @(posedge core_clk);
      end
      #($urandom_range(1, 887));
      case (run % 6)
        0, 1, 2: pulse_resets(1'b1, 1'b0, 1'b0);
        3: pulse_resets(1'b0, 1'b1, 1'b0);
        4: pulse_resets(1'b0, 1'b0, 1'b1);
        default: pulse_resets(1'b1, 1'b1, 1'b1);
      endcase
      @(negedge core_clk);
      axi_quiet = 1'b0;
      if (core) begin
        core_resets++;
      end
    end
    repeat (400) @(posedge core_clk);

    // Enter scan mode with both clocks low and pulse the core reset there
    $display("crossing: core resets in scan mode");
    @(negedge core_clk);
    traffic = 1'b0;
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    #100;
    scan_mode = 1'b1;
    for (int pulse = 0; pulse < 8; pulse++) begin
      repeat (2 * pulse + 9) @(posedge scan_clk);
      core_rst_n <= 1'b0;
      repeat (pulse + 4) @(posedge scan_clk);
      core_rst_n <= 1'b1;
    end
    repeat (12) @(posedge scan_clk);

    // Require traffic of every kind on both instances
    $display("crossing: %0d and %0d write responses, %0d and %0d reads (%0d ID reads), %0d and %0d update pushes, %0d update edges with the FIFO full, %0d core resets",
             bursts[CHIP], bursts[RTL], reads[CHIP], reads[RTL], identities[RTL], pushes[CHIP], pushes[RTL],
             full_edges[RTL], core_resets);
    $display("crossing: %0d core clocks with the ports differing, %0d changes on a divided clock's rising edge",
             differences, rule_breaks);
    if (bursts[RTL] < 500 || reads[RTL] < 500 || identities[RTL] < 20 || pushes[RTL] < 500 || full_edges[RTL] < 200) begin
      fail("too little traffic");
    end
    if (errors == 0) begin
      $display("CROSSING PASS");
    end else begin
      $error("CROSSING FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
