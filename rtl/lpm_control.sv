// Control registers

module lpm_control
  import lpm_pkg::*;
(
  // Half clock, AXI4-Lite
  input  logic                            half_clk,
  input  logic                            half_reset_n,
  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  input  logic [15:2]                     axi_awaddr,
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  input  logic [31:0]                     axi_wdata,
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  output logic [1:0]                      axi_bresp,
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  input  logic [15:2]                     axi_araddr,
  output logic                            axi_rvalid,
  input  logic                            axi_rready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,

  // Core clock
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            core_reset_n,
  input  logic                            core_reset_half_view_n,
  input  logic                            half_phase,
  output logic                            control_reset_n,

  // Update engine
  output logic                            inject_write,
  output logic [3:0]                      inject_value,
  input  logic [3:0]                      inject,
  output logic                            read_start,
  output logic [1:0]                      read_kind,
  output logic [2:0]                      read_stage,
  output logic [BANK_W-1:0]               read_bank,
  output logic [INDEX_W-1:0]              read_index,
  output logic [PTR_W-1:0]                read_ptr,
  input  logic                            read_busy,
  input  logic                            read_valid,
  input  logic [NODE_W-1:0]               read_data,
  input  logic                            epoch,
  input  logic                            fence_pending,
  input  logic                            engine_idle,
  input  logic                            rejected,
  input  logic                            fence_done,

  // Result table returns and events
  input  logic [STAGES-1:0]               ret_valid,
  input  logic [STAGES*RESULT_LINK_W-1:0] ret_data,
  input  logic [STAGES-1:0]               event_valid,
  input  logic [STAGES*2-1:0]             event_kind,
  input  logic [STAGES*PTR_W-1:0]         event_ptr
);

  // Register word addresses
  localparam logic [13:0] ADDR_ID = 14'h00;
  localparam logic [13:0] ADDR_CONFIG = 14'h01;
  localparam logic [13:0] ADDR_CONTROL = 14'h02;
  localparam logic [13:0] ADDR_STATUS = 14'h03;
  localparam logic [13:0] ADDR_ERR_ROOT_PARITY = 14'h04;
  localparam logic [13:0] ADDR_ERR_NODE_PARITY = 14'h05;
  localparam logic [13:0] ADDR_ERR_ECC_CORRECTED = 14'h06;
  localparam logic [13:0] ADDR_ERR_ECC_UNCORRECTABLE = 14'h07;
  localparam logic [13:0] ADDR_ERR_CAPTURE = 14'h08;
  localparam logic [13:0] ADDR_ERR_CAPTURE_PTR = 14'h09;
  localparam logic [13:0] ADDR_UPDATE_REJECTED = 14'h0A;
  localparam logic [13:0] ADDR_FENCE_COUNT = 14'h0B;
  localparam logic [13:0] ADDR_TABLE_READ_CMD = 14'h20;
  localparam logic [13:0] ADDR_TABLE_READ_STATUS = 14'h21;
  localparam logic [13:0] ADDR_TABLE_READ_DATA0 = 14'h22;
  localparam logic [13:0] ADDR_TABLE_READ_DATA1 = 14'h23;

  // Per-pipe counters start at these word addresses
  localparam logic [13:0] ADDR_RESULTS_PIPE = 14'h10;
  localparam logic [13:0] ADDR_MISSES_PIPE = 14'h18;

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D31;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(INFLIGHT_MAX), 4'(STAGES), 4'(RING_LANES)};

  logic core_reset_half_n;
  logic half_reset_core_n;
  logic slave_reset_n;
  logic request_valid;
  logic request_write;
  logic [13:0] request_address;
  // Bits 31:30 and 7 of a register write are never decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic response_valid;
  logic response_error;
  logic [31:0] response_rdata;
  logic pending;
  logic take;
  logic serve;
  logic control_write;
  logic clear;
  logic [31:0] read_value;
  logic read_error;
  logic [STAGES-1:0] miss_valid;
  logic [3:0][STAGES-1:0] event_of_kind;
  logic [3:0][3:0] event_sum;
  logic [3:0][31:0] error_count;
  logic [STAGES-1:0][31:0] results_count;
  logic [STAGES-1:0][31:0] misses_count;
  logic [31:0] rejected_count;
  logic [31:0] fence_count;
  logic capture_valid;
  logic [1:0] capture_kind;
  logic [2:0] capture_pipe;
  logic [TAG_W-1:0] capture_tag;
  logic [PTR_W-1:0] capture_ptr;
  logic capture_dropped;
  logic [STAGES-1:0] severe_valid;
  logic any_severe;
  logic several_events;
  logic take_event;
  logic [1:0] first_kind;
  logic [2:0] first_pipe;
  logic [TAG_W-1:0] first_tag;
  logic [PTR_W-1:0] first_ptr;
  logic response_clk;
  logic capture_clk;

  // Hold either side while the other is in reset
  // The half side reads the core reset's view, which changes only between half edges.
  always_ff @(posedge half_clk) begin
    core_reset_half_n <= core_reset_half_view_n;
  end

  always_ff @(posedge clk) begin
    half_reset_core_n <= half_reset_n;
  end

  assign slave_reset_n = half_reset_n && core_reset_half_n;
  assign control_reset_n = core_reset_n && half_reset_core_n;

  // Take AXI accesses on the half clock
  lpm_axi_slave u_slave (
    .half_clk        (half_clk),
    .reset_n         (slave_reset_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // A half-clock request is taken once, in the first core cycle after its half edge, and its
  // address and data stay put until it is answered. The response is served in a later such
  // cycle, so it changes on the core edge between two half edges and the slave samples it one
  // core cycle later, on the next half edge, for one half clock.
  assign take = request_valid && half_phase;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (serve) begin
      pending <= 1'b0;
    end
  end

  // A new table read waits for the one in progress
  assign serve = pending && half_phase
                 && !(request_write && (request_address == ADDR_TABLE_READ_CMD) && read_busy);

  // Clear the response in reset only between half edges too, so that the slave never sees it
  // change on the edge on which it samples it
  always_ff @(posedge clk) begin
    if (half_phase) begin
      response_valid <= control_reset_n && serve;
    end
  end

  // Clock the response data only when an access is served
  lpm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (half_phase && (!control_reset_n || serve)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!control_reset_n) begin
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_error <= read_error;
      response_rdata <= request_write ? 32'd0 : read_value;
    end
  end

  // Apply writes
  assign control_write = serve && request_write && (request_address == ADDR_CONTROL);

  assign inject_write = control_write;
  assign inject_value = request_wdata[3:0];
  assign clear = !half_reset_core_n || (control_write && request_wdata[8]);

  assign read_start = serve && request_write && (request_address == ADDR_TABLE_READ_CMD);
  assign read_kind = request_wdata[1:0];
  assign read_stage = request_wdata[4:2];
  assign read_bank = request_wdata[6:5];
  assign read_index = request_wdata[15:8];
  assign read_ptr = request_wdata[29:16];

  // Select the register
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (request_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CONTROL: read_value = {28'd0, inject};
      ADDR_STATUS: read_value = {28'd0, read_busy, engine_idle, fence_pending, epoch};
      ADDR_ERR_ROOT_PARITY: read_value = error_count[0];
      ADDR_ERR_NODE_PARITY: read_value = error_count[1];
      ADDR_ERR_ECC_CORRECTED: read_value = error_count[2];
      ADDR_ERR_ECC_UNCORRECTABLE: read_value = error_count[3];
      ADDR_ERR_CAPTURE: read_value = {capture_valid, capture_dropped, capture_kind, 1'b0, capture_pipe, 8'd0,
                                      capture_tag};
      ADDR_ERR_CAPTURE_PTR: read_value = {18'd0, capture_ptr};
      ADDR_UPDATE_REJECTED: read_value = rejected_count;
      ADDR_FENCE_COUNT: read_value = fence_count;
      ADDR_TABLE_READ_CMD: read_value = '0;
      ADDR_TABLE_READ_STATUS: read_value = {30'd0, read_valid, read_busy};
      ADDR_TABLE_READ_DATA0: read_value = read_data[31:0];
      ADDR_TABLE_READ_DATA1: read_value = read_data[63:32];
      default: begin
        if (request_address[13:3] == ADDR_RESULTS_PIPE[13:3]) begin
          read_value = results_count[request_address[2:0]];
        end else if (request_address[13:3] == ADDR_MISSES_PIPE[13:3]) begin
          read_value = misses_count[request_address[2:0]];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // Count results and misses per pipe
  always_comb begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      miss_valid[pipe] = ret_valid[pipe]
                         && (ret_data[pipe*RESULT_LINK_W+TAG_W+NEXT_HOP_W +: 2] == STATUS_MISS);
    end
  end

  for (genvar pipe = 0; pipe < STAGES; pipe++) begin : g_pipe_counters
    lpm_counter #(
      .STEP_W (1)
    ) u_results_count (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (clear),
      .step    (ret_valid[pipe]),
      .count   (results_count[pipe])
    );

    lpm_counter #(
      .STEP_W (1)
    ) u_misses_count (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (clear),
      .step    (miss_valid[pipe]),
      .count   (misses_count[pipe])
    );
  end

  // Count errors by kind over the eight links
  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      event_sum[kind] = '0;
      for (int pipe = 0; pipe < STAGES; pipe++) begin
        event_of_kind[kind][pipe] = event_valid[pipe] && (event_kind[2*pipe +: 2] == 2'(kind));
        event_sum[kind] = event_sum[kind] + 4'(event_of_kind[kind][pipe]);
      end
    end
  end

  for (genvar kind = 0; kind < 4; kind++) begin : g_error_counters
    lpm_counter #(
      .STEP_W (4)
    ) u_error_count (
      .clk     (clk),
      .scan_en (scan_en),
      .clear   (clear),
      .step    (event_sum[kind]),
      .count   (error_count[kind])
    );
  end

  // Count rejected commands and completed fences
  lpm_counter #(
    .STEP_W (1)
  ) u_rejected_count (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (rejected),
    .count   (rejected_count)
  );

  lpm_counter #(
    .STEP_W (1)
  ) u_fence_count (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .step    (fence_done),
    .count   (fence_count)
  );

  // Pick the error to capture: root parity, node parity and uncorrectable errors before
  // corrected ones, and the lowest pipe first among those
  always_comb begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      severe_valid[pipe] = event_valid[pipe] && (event_kind[2*pipe +: 2] != 2'd2);
    end
    any_severe = severe_valid != '0;
    first_kind = '0;
    first_pipe = '0;
    first_tag = '0;
    first_ptr = '0;
    for (int pipe = STAGES - 1; pipe >= 0; pipe--) begin
      if (any_severe ? severe_valid[pipe] : event_valid[pipe]) begin
        first_kind = event_kind[2*pipe +: 2];
        first_pipe = 3'(pipe);
        first_tag = ret_data[pipe*RESULT_LINK_W +: TAG_W];
        first_ptr = event_ptr[pipe*PTR_W +: PTR_W];
      end
    end
  end

  // An empty capture takes any error, and a held corrected error gives way to a more severe one
  assign take_event = (event_valid != '0) && (!capture_valid || ((capture_kind == 2'd2) && any_severe));
  assign several_events = (event_valid & (event_valid - 1'b1)) != '0;

  // Capture the chosen error
  lpm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (clear || take_event),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
      capture_kind <= '0;
      capture_pipe <= '0;
      capture_tag <= '0;
      capture_ptr <= '0;
    end else begin
      capture_valid <= 1'b1;
      capture_kind <= first_kind;
      capture_pipe <= first_pipe;
      capture_tag <= first_tag;
      capture_ptr <= first_ptr;
    end
  end

  // Flag every error that the capture does not hold
  always_ff @(posedge clk) begin
    if (clear) begin
      capture_dropped <= 1'b0;
    end else if (several_events || (capture_valid && (event_valid != '0))) begin
      capture_dropped <= 1'b1;
    end
  end

endmodule
