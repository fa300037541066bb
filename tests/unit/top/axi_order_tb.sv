// AXI4-Lite slave ordering testbench

module axi_order_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [13:0] ADDR_CONTROL = 14'h02;
  localparam logic [13:0] ADDR_STATUS = 14'h03;
  localparam logic [13:0] ADDR_UNDECODED = 14'h3FFF;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
  } response_t;

  logic half_clk = 1'b0;
  logic reset_n = 1'b0;
  logic awvalid = 1'b0;
  logic awready;
  logic [13:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [13:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic request_valid;
  logic request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic response_valid = 1'b0;
  logic response_error = 1'b0;
  logic [31:0] response_rdata = '0;

  int errors = 0;
  int half_edges = 0;
  bit random_traffic = 1'b0;

  lpm_axi_slave dut (
    .half_clk        (half_clk),
    .reset_n         (reset_n),
    .axi_awvalid     (awvalid),
    .axi_awready     (awready),
    .axi_awaddr      (awaddr),
    .axi_wvalid      (wvalid),
    .axi_wready      (wready),
    .axi_wdata       (wdata),
    .axi_bvalid      (bvalid),
    .axi_bready      (bready),
    .axi_bresp       (bresp),
    .axi_arvalid     (arvalid),
    .axi_arready     (arready),
    .axi_araddr      (araddr),
    .axi_rvalid      (rvalid),
    .axi_rready      (rready),
    .axi_rdata       (rdata),
    .axi_rresp       (rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  always #889 half_clk = !half_clk;

  always @(posedge half_clk) begin
    half_edges++;
  end

  // Register file behind the request port
  // Each access is answered after one to four half clocks, and a write lands when it is
  // answered. An undecoded address answers with an error.
  logic [31:0] registers [logic [13:0]];
  bit serving = 1'b0;
  int serve_wait;
  logic served_write;
  logic [13:0] served_address;
  logic [31:0] served_wdata;

  always @(posedge half_clk) begin
    response_valid <= 1'b0;
    if (request_valid) begin
      if (serving) begin
        errors++;
        $error("request issued while the one before it waits");
      end
      serving = 1'b1;
      serve_wait = random_traffic ? $urandom_range(0, 3) : 0;
      served_write = request_write;
      served_address = request_address;
      served_wdata = request_wdata;
    end else if (serving) begin
      if (request_write !== served_write || request_address !== served_address
          || (served_write && request_wdata !== served_wdata)) begin
        errors++;
        $error("request changed while it waits");
      end
      if (serve_wait > 0) begin
        serve_wait--;
      end else begin
        serving = 1'b0;
        response_valid <= 1'b1;
        response_error <= (served_address == ADDR_UNDECODED);
        response_rdata <= $urandom();
        if (served_address != ADDR_UNDECODED) begin
          if (served_write) begin
            registers[served_address] = served_wdata;
          end else begin
            response_rdata <= registers.exists(served_address) ? registers[served_address] : '0;
          end
        end
      end
    end
  end

  // Scoreboard at the ports
  // Writes are numbered as they complete (address and data both taken). A read must be served
  // after every write that was complete when its address was taken, a write completing on that
  // edge included, and returns the register as the writes served before it left it. An access
  // that waits with its response channel free is served ahead of a later one of the other
  // kind, and the two kinds take turns.
  typedef struct {
    logic [13:0] address;
    logic [31:0] value;
  } write_t;

  write_t writes [$];
  logic [13:0] write_addresses [$];
  logic [31:0] write_values [$];
  logic [31:0] served [logic [13:0]];
  logic [13:0] read_address_taken;
  response_t expected_b [$];
  response_t expected_r [$];
  response_t expected;
  int writes_complete = 0;
  int writes_issued = 0;
  int read_bound;
  int read_edge;
  bit read_waiting = 1'b0;
  bit read_free_before = 1'b0;
  bit write_free_before = 1'b0;
  bit read_free;
  bit write_free;
  int read_passed = 0;
  int write_passed = 0;
  int write_edge;
  int writes_done = 0;
  int reads_done = 0;
  logic [31:0] last_rdata;
  int last_read_edge;
  int reads_behind_waiting_write = 0;
  int reads_ahead_of_write = 0;
  int turns_taken = 0;
  int idle_edges = 0;

  always @(posedge half_clk) begin
    if (reset_n) begin
      idle_edges++;

      // Judge the access issued on the edge before, with the channels as they stood then
      read_free = read_waiting && read_edge < half_edges - 1 && read_free_before;
      write_free = writes_complete > writes_issued && write_edge < half_edges - 1 && write_free_before;
      if (request_valid && request_write) begin
        if (writes_complete == writes_issued) begin
          errors++;
          $error("write issued with no complete write waiting");
        end else begin
          if (request_address !== writes[writes_issued].address
              || request_wdata !== writes[writes_issued].value) begin
            errors++;
            $error("write %0d issued as %h %h, taken as %h %h", writes_issued, request_address,
                   request_wdata, writes[writes_issued].address, writes[writes_issued].value);
          end
          if (read_free && read_bound <= writes_issued) begin
            errors++;
            $error("write %0d served ahead of a read that arrived before it was complete", writes_issued);
          end
          if (read_free) begin
            read_passed++;
            turns_taken++;
            if (read_passed > 1) begin
              errors++;
              $error("read waits behind %0d writes with its channel free", read_passed);
            end
          end
          if (writes[writes_issued].address != ADDR_UNDECODED) begin
            served[writes[writes_issued].address] = writes[writes_issued].value;
          end
          writes_issued++;
          write_passed = 0;
          write_edge = half_edges;
        end
      end
      if (request_valid && !request_write) begin
        if (!read_waiting) begin
          errors++;
          $error("read issued with no read waiting");
        end
        if (request_address !== read_address_taken) begin
          errors++;
          $error("read issued as %h, taken as %h", request_address, read_address_taken);
        end
        if (writes_issued < read_bound) begin
          errors++;
          $error("read served before write %0d, which was complete when the read arrived", writes_issued);
        end
        if (writes_complete > writes_issued) begin
          reads_ahead_of_write++;
        end
        if (write_free) begin
          write_passed++;
          if (write_passed > 1) begin
            errors++;
            $error("write waits behind %0d reads with its channel free", write_passed);
          end
        end
        if (read_address_taken == ADDR_UNDECODED) begin
          expected_r.push_back('{data: 'x, resp: RESP_SLVERR});
        end else begin
          expected_r.push_back('{data: served.exists(read_address_taken) ? served[read_address_taken] : '0,
                                 resp: RESP_OKAY});
        end
        read_waiting = 1'b0;
      end
      read_free_before = !rvalid;
      write_free_before = !bvalid;

      // Complete writes in the order of their channels
      if (awvalid && awready) begin
        write_addresses.push_back(awaddr);
      end
      if (wvalid && wready) begin
        write_values.push_back(wdata);
      end
      if (write_addresses.size() > 0 && write_values.size() > 0) begin
        writes.push_back('{address: write_addresses[0], value: write_values[0]});
        expected_b.push_back('{data: '0, resp: (write_addresses[0] == ADDR_UNDECODED) ? RESP_SLVERR : RESP_OKAY});
        void'(write_addresses.pop_front());
        void'(write_values.pop_front());
        if (writes_complete == writes_issued) begin
          write_edge = half_edges;
          write_passed = 0;
        end
        writes_complete++;
      end

      // Bound every read by the writes complete when it arrives
      if (arvalid && arready) begin
        if (read_waiting) begin
          errors++;
          $error("read address taken while another read waits");
        end
        if (writes_complete > writes_issued && bvalid) begin
          reads_behind_waiting_write++;
        end
        read_waiting = 1'b1;
        read_address_taken = araddr;
        read_bound = writes_complete;
        read_edge = half_edges;
        read_passed = 0;
      end

      // Match every response to its access
      if (bvalid && bready) begin
        idle_edges = 0;
        writes_done++;
        if (expected_b.size() == 0) begin
          errors++;
          $error("write response with no write");
        end else begin
          expected = expected_b.pop_front();
          if (bresp !== expected.resp) begin
            errors++;
            $error("bresp %b, expected %b", bresp, expected.resp);
          end
        end
      end
      if (rvalid && rready) begin
        idle_edges = 0;
        reads_done++;
        last_rdata = rdata;
        last_read_edge = half_edges;
        if (expected_r.size() == 0) begin
          errors++;
          $error("read response with no read");
        end else begin
          expected = expected_r.pop_front();
          if (rresp !== expected.resp || (expected.resp == RESP_OKAY && rdata !== expected.data)) begin
            errors++;
            $error("read %0d: rdata %h rresp %b, expected %h %b", reads_done, rdata, rresp, expected.data,
                   expected.resp);
          end
        end
      end
      if (expected_b.size() == 0 && expected_r.size() == 0 && !read_waiting) begin
        idle_edges = 0;
      end
    end
  end

  // Fail when an access is never answered
  always @(posedge half_clk) begin
    if (idle_edges > 200) begin
      $error("AXI_ORDER FAIL: %0d writes and %0d reads unanswered for 200 half clocks",
             expected_b.size(), expected_r.size());
      $finish;
    end
  end

  // Random master
  // The three request channels run apart, and bready and rready are held low for long stretches.
  int address_writes = 0;
  int data_writes = 0;
  int reads_sent = 0;
  int ready_hold;

  function automatic logic [13:0] pick_address();
    int choice = $urandom_range(0, 9);
    return (choice == 0) ? ADDR_UNDECODED : (choice < 6) ? ADDR_CONTROL : ADDR_STATUS;
  endfunction

  always @(posedge half_clk) begin
    if (random_traffic) begin
      if (awvalid && awready) begin
        awvalid <= 1'b0;
      end else if (!awvalid && $urandom_range(0, 3) == 0) begin
        awvalid <= 1'b1;
        awaddr <= pick_address();
        address_writes++;
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
      end else if (!wvalid && $urandom_range(0, 3) == 0) begin
        wvalid <= 1'b1;
        wdata <= {16'hD000 + 16'(data_writes), 16'($urandom())};
        data_writes++;
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
      end else if (!arvalid && $urandom_range(0, 2) == 0) begin
        arvalid <= 1'b1;
        araddr <= pick_address();
        reads_sent++;
      end
      if (ready_hold > 0) begin
        ready_hold--;
      end else begin
        ready_hold = $urandom_range(0, 12);
        bready <= $urandom_range(0, 2) == 0;
        rready <= $urandom_range(0, 1) == 0;
      end
    end
  end

  // Directed master steps
  task automatic write_both(input logic [13:0] address, input logic [31:0] value);
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= value;
    fork
      begin
        do @(posedge half_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge half_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
  endtask

  task automatic read_address(input logic [13:0] address);
    arvalid <= 1'b1;
    araddr <= address;
    do @(posedge half_clk); while (!arready);
    arvalid <= 1'b0;
  endtask

  initial begin
    int start;
    int read_taken_edge;
    int reads_before;

    // Reset
    repeat (4) @(posedge half_clk);
    reset_n <= 1'b1;
    repeat (2) @(posedge half_clk);

    // Pipeline two writes of CONTROL behind bready held low, then read it
    $display("axi_order: write 0x1, write 0xa while the first response waits, then read CONTROL");
    start = half_edges;
    rready <= 1'b1;
    write_both(ADDR_CONTROL, 32'h1);
    do @(posedge half_clk); while (!bvalid);
    write_both(ADDR_CONTROL, 32'hA);
    read_address(ADDR_CONTROL);
    read_taken_edge = half_edges - start;
    reads_before = reads_done;
    while (half_edges - start < 13) begin
      @(posedge half_clk);
    end
    $display("axi_order: write 2 and the read taken, bready rises on half edge %0d", half_edges - start);
    bready <= 1'b1;
    while (reads_done == reads_before && half_edges - start < 60) begin
      @(posedge half_clk);
    end
    $display("axi_order: read taken on half edge %0d returned 0x%h on half edge %0d", read_taken_edge, last_rdata,
             last_read_edge - start);
    if (last_rdata !== 32'hA) begin
      errors++;
      $error("read of CONTROL after a complete write of 0xa returned 0x%h", last_rdata);
    end
    repeat (20) @(posedge half_clk);

    // Read first when its address arrives before the write completes
    $display("axi_order: read arriving with only a write address taken");
    bready <= 1'b0;
    rready <= 1'b0;
    write_both(ADDR_CONTROL, 32'h2);
    awvalid <= 1'b1;
    awaddr <= ADDR_CONTROL;
    do @(posedge half_clk); while (!awready);
    awvalid <= 1'b0;
    read_address(ADDR_CONTROL);
    wvalid <= 1'b1;
    wdata <= 32'h3;
    do @(posedge half_clk); while (!wready);
    wvalid <= 1'b0;
    repeat (6) @(posedge half_clk);
    bready <= 1'b1;
    rready <= 1'b1;
    repeat (20) @(posedge half_clk);
    if (registers[ADDR_CONTROL] !== 32'h3) begin
      errors++;
      $error("CONTROL holds 0x%h, expected 0x3", registers[ADDR_CONTROL]);
    end

    // Random traffic
    $display("axi_order: random traffic with bready and rready held low at times");
    random_traffic = 1'b1;
    repeat (6000) @(posedge half_clk);
    random_traffic = 1'b0;
    @(posedge half_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    arvalid <= 1'b0;
    bready <= 1'b1;
    rready <= 1'b1;

    // Drain every access that was taken
    repeat (100) @(posedge half_clk);
    if (awvalid || wvalid || arvalid) begin
      errors++;
      $error("a request channel is still waiting");
    end
    if (expected_b.size() != 0 || expected_r.size() != 0 || write_addresses.size() != 0 || write_values.size() != 0) begin
      errors++;
      $error("lost: %0d write responses, %0d read responses, %0d write addresses, %0d write data",
             expected_b.size(), expected_r.size(), write_addresses.size(), write_values.size());
    end

    // Require the cases to have been met
    $display("axi_order: %0d writes and %0d reads answered, %0d reads behind a write waiting for bready, %0d reads ahead of a complete write, %0d writes served ahead of a waiting read",
             writes_done, reads_done, reads_behind_waiting_write, reads_ahead_of_write, turns_taken);
    if (writes_done < 200 || reads_done < 200 || reads_behind_waiting_write < 20 || reads_ahead_of_write < 20
        || turns_taken < 20) begin
      errors++;
      $error("too few accesses of some kind");
    end
    if (errors == 0) begin
      $display("AXI_ORDER PASS");
    end else begin
      $error("AXI_ORDER FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
