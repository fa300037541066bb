// Result table

module lpm_result_table
  import lpm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Exits, one link per partition
  input  logic [STAGES-1:0]               exit_valid,
  input  logic [STAGES*EXIT_W-1:0]        exit_data,
  output logic [STAGES-1:0]               exit_credit,

  // Returns, one link per pipe
  output logic [STAGES-1:0]               ret_valid,
  output logic [STAGES*RESULT_LINK_W-1:0] ret_data,

  // Table access from the update engine
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic                            access_all_banks,
  input  logic [PTR_W-1:0]                access_ptr,
  input  logic [RESULT_W-1:0]             access_wdata,
  output logic                            access_rvalid,
  output logic [RESULT_W-1:0]             access_rdata,

  // Events for the control registers, one per return link
  output logic [STAGES-1:0]               event_valid,
  output logic [STAGES*2-1:0]             event_kind,
  output logic [STAGES*PTR_W-1:0]         event_ptr
);

  // Six entries cover the exit link's credit loop at one exit a clock
  localparam int EXIT_DEPTH = 6;
  localparam int BANK_SEL_W = 3;

  // Event kinds
  localparam logic [1:0] EVENT_ROOT_PARITY = 2'd0;
  localparam logic [1:0] EVENT_NODE_PARITY = 2'd1;
  localparam logic [1:0] EVENT_CORRECTED = 2'd2;
  localparam logic [1:0] EVENT_UNCORRECTABLE = 2'd3;

  // Exit as decoded at the queue head
  typedef struct packed {
    logic                 replicated;
    logic                 needs_read;
    logic [PTR_W-1:0]     ptr;
    logic [1:0]           code;
    logic                 epoch;
    logic [PIPE_W-1:0]    pipe;
    logic [TAG_W-1:0]     tag;
  } entry_t;

  logic [STAGES-1:0]         head_valid;
  entry_t                    head [STAGES];

  logic [2:0]                rotation;
  logic [2:0]                rotation_next;
  logic [STAGES-1:0]         ahead [STAGES];
  logic [BANK_SEL_W-1:0]     home_bank [STAGES];
  logic [BANK_SEL_W-1:0]     wanted_bank [STAGES];
  logic [STAGES-1:0]         pipe_blocked;
  logic [STAGES-1:0]         pipe_winner;
  logic [STAGES-1:0]         bank_blocked;
  logic [STAGES-1:0]         bank_busy;
  logic [STAGES-1:0]         grant;

  logic                      access_valid_q;
  logic                      access_write_q;
  logic                      access_all_q;
  logic [PTR_W-1:0]          access_ptr_q;
  logic [RESULT_W-1:0]       access_wdata_q;

  logic [STAGES-1:0]         read_valid;
  entry_t                    read_entry [STAGES];
  logic [BANK_SEL_W-1:0]     read_bank [STAGES];
  logic                      ram_access_valid;
  logic                      ram_access_write;
  logic                      ram_access_all;
  logic [PTR_W-1:0]          ram_access_ptr;
  logic [RESULT_W-1:0]       ram_access_wdata;

  logic [STAGES-1:0]         bank_ce;
  logic [STAGES-1:0]         bank_we;
  logic [RESULT_INDEX_W-1:0] bank_addr [STAGES];
  logic [RESULT_W-1:0]       bank_rdata [STAGES];

  logic [STAGES-1:0]         data_valid;
  entry_t                    data_entry [STAGES];
  logic [STAGES-1:0]         data_bank [STAGES];
  logic                      data_access;
  logic [STAGES-1:0]         data_access_bank;

  logic [STAGES-1:0]         moved_valid;
  entry_t                    moved_entry [STAGES];
  logic [STAGES-1:0]         moved_bank [STAGES];
  logic [RESULT_W-1:0]       selected_word [STAGES];
  logic [RESULT_W-1:0]       selected_access;

  logic [STAGES-1:0]         word_valid;
  entry_t                    word_entry [STAGES];
  logic [RESULT_W-1:0]       word [STAGES];

  // Exit queues, written straight from the link. The fields that the scheduler reads
  // first go in the low bits, which the queue keeps in a register of their own.
  for (genvar link = 0; link < STAGES; link++) begin : g_input
    exit_t             arriving;
    logic [TAG_W-1:0]  tag;
    logic              epoch;
    logic [PTR_W-1:0]  ptr;
    logic [1:0]        code;
    logic              local_pipe;
    logic [PIPE_W-1:0] pipe;

    assign arriving = exit_data[link*EXIT_W +: EXIT_W];

    lpm_credit_queue #(
      .WIDTH  (EXIT_W),
      .DEPTH  (EXIT_DEPTH),
      .FAST_W (PTR_W - 8 + 2 + 1 + PIPE_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (exit_valid[link]),
      .push_data  ({arriving.tag, arriving.epoch, arriving.ptr[7:0], arriving.ptr[PTR_W-1:8],
                    arriving.code, arriving.local_pipe, arriving.pipe}),
      .pop        (grant[link]),
      .head_valid (head_valid[link]),
      .head_data  ({tag, epoch, ptr[7:0], ptr[PTR_W-1:8], code, local_pipe, pipe}),
      .credit     (exit_credit[link])
    );

    // Resolve the pipe and decode the pointer
    always_comb begin
      head[link].tag = tag;
      head[link].pipe = local_pipe ? PIPE_W'(link) : pipe;
      head[link].epoch = epoch;
      head[link].code = code;
      head[link].ptr = ptr;
      head[link].needs_read = code == EXIT_HIT;
      head[link].replicated = ptr[RESULT_INDEX_W-1:0] < RESULT_INDEX_W'(REPLICATED_RESULTS);
    end
  end

  // Rotate the priority order and the home banks every clock. Each link leads once in eight
  // clocks and then wins its pipe and bank, unless a table access holds that bank.
  assign rotation_next = rotation + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation_next;
    end
  end

  for (genvar link = 0; link < STAGES; link++) begin : g_priority
    always_ff @(posedge clk) begin
      home_bank[link] <= rotation_next + BANK_SEL_W'(link);
    end

    // Other link ahead of this one
    for (genvar other = 0; other < STAGES; other++) begin : g_pair
      always_ff @(posedge clk) begin
        ahead[link][other] <= (3'(other) - rotation_next) < (3'(link) - rotation_next);
      end
    end
  end

  // Table access takes its banks ahead of lookups in the clock after access_valid, so exits
  // granted in later clocks read what it wrote. Read data returns four clocks after access_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write_q <= access_write;
    access_all_q <= access_all_banks;
    access_ptr_q <= access_ptr;
    access_wdata_q <= access_wdata;
  end

  for (genvar bank = 0; bank < STAGES; bank++) begin : g_busy
    assign bank_busy[bank] = access_valid_q
                           & (access_all_q | (access_ptr_q[PTR_W-1 -: BANK_SEL_W] == BANK_SEL_W'(bank)));
  end

  // Replicated words are read from the home bank, which rotates so that a blocked read
  // finds another bank on the next clock
  for (genvar link = 0; link < STAGES; link++) begin : g_wanted
    assign wanted_bank[link] = head[link].replicated ? home_bank[link] : head[link].ptr[PTR_W-1 -: BANK_SEL_W];
  end

  // One result per origin pipe
  always_comb begin
    for (int link = 0; link < STAGES; link++) begin
      pipe_blocked[link] = 1'b0;
      for (int other = 0; other < STAGES; other++) begin
        if (ahead[link][other] && head_valid[other] && head[other].pipe == head[link].pipe) begin
          pipe_blocked[link] = 1'b1;
        end
      end
      pipe_winner[link] = head_valid[link] & ~pipe_blocked[link];
    end
  end

  // One read per bank
  always_comb begin
    for (int link = 0; link < STAGES; link++) begin
      bank_blocked[link] = bank_busy[wanted_bank[link]];
      for (int other = 0; other < STAGES; other++) begin
        if (ahead[link][other] && pipe_winner[other] && head[other].needs_read
            && wanted_bank[other] == wanted_bank[link]) begin
          bank_blocked[link] = 1'b1;
        end
      end
      grant[link] = pipe_winner[link] & (~head[link].needs_read | ~bank_blocked[link]);
    end
  end

  // Register the granted exits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      ram_access_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      ram_access_valid <= access_valid_q;
    end
  end

  for (genvar link = 0; link < STAGES; link++) begin : g_read
    always_ff @(posedge clk) begin
      read_entry[link] <= head[link];
      read_bank[link] <= wanted_bank[link];
    end
  end

  always_ff @(posedge clk) begin
    ram_access_write <= access_write_q;
    ram_access_all <= access_all_q;
    ram_access_ptr <= access_ptr_q;
    ram_access_wdata <= access_wdata_q;
  end

  // Drive the banks
  for (genvar bank = 0; bank < STAGES; bank++) begin : g_bank
    logic                      access_here;
    logic                      read_here;
    logic [RESULT_INDEX_W-1:0] read_index;

    always_comb begin
      read_here = 1'b0;
      read_index = '0;
      for (int link = 0; link < STAGES; link++) begin
        if (read_valid[link] && read_entry[link].needs_read && read_bank[link] == BANK_SEL_W'(bank)) begin
          read_here = 1'b1;
          read_index = read_index | read_entry[link].ptr[RESULT_INDEX_W-1:0];
        end
      end
    end

    assign access_here = ram_access_valid
                       & (ram_access_all | (ram_access_ptr[PTR_W-1 -: BANK_SEL_W] == BANK_SEL_W'(bank)));
    assign bank_ce[bank] = access_here | read_here;
    assign bank_we[bank] = access_here & ram_access_write;
    assign bank_addr[bank] = access_here ? ram_access_ptr[RESULT_INDEX_W-1:0] : read_index;

    lpm_result_ram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (ram_access_wdata),
      .rdata   (bank_rdata[bank])
    );

    one_read_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
      !(access_here && read_here));
  end

  // Move exits from links to pipes
  always_comb begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      moved_valid[pipe] = 1'b0;
      moved_entry[pipe] = '0;
      moved_bank[pipe] = '0;
      for (int link = 0; link < STAGES; link++) begin
        if (read_valid[link] && read_entry[link].pipe == PIPE_W'(pipe)) begin
          moved_valid[pipe] = 1'b1;
          moved_entry[pipe] = moved_entry[pipe] | read_entry[link];
          moved_bank[pipe][read_bank[link]] = read_entry[link].needs_read;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_access <= 1'b0;
    end else begin
      data_valid <= moved_valid;
      data_access <= ram_access_valid & ~ram_access_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      data_entry[pipe] <= moved_entry[pipe];
      data_bank[pipe] <= moved_bank[pipe];
    end
  end

  for (genvar bank = 0; bank < STAGES; bank++) begin : g_access_bank
    always_ff @(posedge clk) begin
      data_access_bank[bank] <= ram_access_ptr[PTR_W-1 -: BANK_SEL_W] == BANK_SEL_W'(bank);
    end
  end

  // Take read data in the cycle after the read, the only cycle in which it is valid
  always_comb begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      selected_word[pipe] = '0;
      for (int bank = 0; bank < STAGES; bank++) begin
        selected_word[pipe] = selected_word[pipe] | ({RESULT_W{data_bank[pipe][bank]}} & bank_rdata[bank]);
      end
    end
    selected_access = '0;
    for (int bank = 0; bank < STAGES; bank++) begin
      selected_access = selected_access | ({RESULT_W{data_access_bank[bank]}} & bank_rdata[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      access_rvalid <= 1'b0;
    end else begin
      word_valid <= data_valid;
      access_rvalid <= data_access;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < STAGES; pipe++) begin
      word[pipe] <= selected_word[pipe];
      word_entry[pipe] <= data_entry[pipe];
    end
    access_rdata <= selected_access;
  end

  // Correct and return
  for (genvar pipe = 0; pipe < STAGES; pipe++) begin : g_return
    logic [NEXT_HOP_W-1:0] data;
    logic                  corrected;
    logic                  uncorrectable;
    result_t               result;
    logic                  report;
    logic [1:0]            kind;
    logic [STAGES-1:0]     for_pipe;

    lpm_secded_decode u_decode (
      .word          (word[pipe]),
      .data          (data),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    always_comb begin
      result.tag = word_entry[pipe].tag;
      result.epoch = word_entry[pipe].epoch;
      result.data = '0;
      report = 1'b0;
      kind = EVENT_ROOT_PARITY;
      case (word_entry[pipe].code)
        EXIT_HIT: begin
          result.status = uncorrectable ? STATUS_ERROR : STATUS_HIT;
          result.data = uncorrectable ? '0 : data;
          report = corrected | uncorrectable;
          kind = uncorrectable ? EVENT_UNCORRECTABLE : EVENT_CORRECTED;
        end
        EXIT_MISS: begin
          result.status = STATUS_MISS;
        end
        EXIT_ROOT_PARITY: begin
          result.status = STATUS_ERROR;
          report = 1'b1;
          kind = EVENT_ROOT_PARITY;
        end
        default: begin
          result.status = STATUS_ERROR;
          report = 1'b1;
          kind = EVENT_NODE_PARITY;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[pipe] <= 1'b0;
        event_valid[pipe] <= 1'b0;
      end else begin
        ret_valid[pipe] <= word_valid[pipe];
        event_valid[pipe] <= word_valid[pipe] & report;
      end
    end

    always_ff @(posedge clk) begin
      ret_data[pipe*RESULT_LINK_W +: RESULT_LINK_W] <= result;
      event_kind[pipe*2 +: 2] <= kind;
      event_ptr[pipe*PTR_W +: PTR_W] <= word_entry[pipe].ptr;
    end

    for (genvar link = 0; link < STAGES; link++) begin : g_source
      assign for_pipe[link] = read_valid[link] & (read_entry[link].pipe == PIPE_W'(pipe));
    end

    one_result_per_pipe: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0) $onehot0(for_pipe));
  end

endmodule
