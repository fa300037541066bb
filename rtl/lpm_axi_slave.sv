// AXI4-Lite slave port

module lpm_axi_slave (
  input  logic        half_clk,
  input  logic        reset_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // One register access at a time to the core side, held until it is answered
  output logic        request_valid,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic active;
  logic busy;
  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic read_first;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [13:0] read_address;
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;
  logic write_seen;
  logic write_ready;
  logic read_ready;
  logic issue_write;
  logic issue_read;
  logic write_done;
  logic read_done;

  // Accept each channel once per access, never in reset
  assign axi_awready = active && !write_address_held;
  assign axi_wready = active && !write_data_held;
  assign axi_arready = active && !read_address_held;

  assign write_address_taken = axi_awvalid && axi_awready;
  assign write_data_taken = axi_wvalid && axi_wready;
  assign read_address_taken = axi_arvalid && axi_arready;

  // A read that arrives with or after a complete write is served after that write, and before
  // any later one
  assign write_seen = ((write_address_held && !write_done) || write_address_taken)
                      && ((write_data_held && !write_done) || write_data_taken);

  // Pick the next access
  // A write waits for the response of the one before it to be taken. A read that is ordered
  // behind a complete write waits for that write to be served, even while the write waits
  // for its turn. A read and a write that both wait are served in turn.
  assign write_ready = write_address_held && write_data_held && !axi_bvalid;
  assign read_ready = read_address_held && !axi_rvalid;
  assign issue_write = !busy && write_ready && !(read_ready && read_first);
  assign issue_read = !busy && read_ready && !issue_write
                      && (read_first || !(write_address_held && write_data_held));

  // Hold the address and data channels until the access is answered
  assign write_done = busy && response_valid && request_write;
  assign read_done = busy && response_valid && !request_write;

  always_ff @(posedge half_clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      read_first <= 1'b0;
    end else begin
      active <= 1'b1;
      if (write_address_taken) begin
        write_address_held <= 1'b1;
      end else if (write_done) begin
        write_address_held <= 1'b0;
      end
      if (write_data_taken) begin
        write_data_held <= 1'b1;
      end else if (write_done) begin
        write_data_held <= 1'b0;
      end
      if (read_address_taken) begin
        read_address_held <= 1'b1;
        read_first <= !write_seen;
      end else if (read_done) begin
        read_address_held <= 1'b0;
      end else if (write_done) begin
        read_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (write_address_taken) begin
      write_address <= axi_awaddr;
    end
    if (write_data_taken) begin
      write_data <= axi_wdata;
    end
    if (read_address_taken) begin
      read_address <= axi_araddr;
    end
  end

  // Send the access for exactly one half clock
  always_ff @(posedge half_clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      request_valid <= issue_write || issue_read;
      if (issue_write || issue_read) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (issue_write || issue_read) begin
      request_write <= issue_write;
    end
  end

  assign request_address = request_write ? write_address : read_address;
  assign request_wdata = write_data;

  // Return the response and hold it until taken
  always_ff @(posedge half_clk) begin
    if (!reset_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (write_done) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (read_done) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (!reset_n) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      if (write_done) begin
        axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_done) begin
        axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
        axi_rdata <= response_rdata;
      end
    end
  end

endmodule
