// Result table stand-in for the top's unit test

module lpm_result_table
  import lpm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [STAGES-1:0]               exit_valid,
  input  logic [STAGES*EXIT_W-1:0]        exit_data,
  output logic [STAGES-1:0]               exit_credit,
  output logic [STAGES-1:0]               ret_valid,
  output logic [STAGES*RESULT_LINK_W-1:0] ret_data,
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic                            access_all_banks,
  input  logic [PTR_W-1:0]                access_ptr,
  input  logic [RESULT_W-1:0]             access_wdata,
  output logic                            access_rvalid,
  output logic [RESULT_W-1:0]             access_rdata,
  output logic [STAGES-1:0]               event_valid,
  output logic [STAGES*2-1:0]             event_kind,
  output logic [STAGES*PTR_W-1:0]         event_ptr
);

  logic [RESULT_W-1:0] banks [STAGES][2048];
  logic [1:0] read_valid_pipe;
  logic [1:0][RESULT_W-1:0] read_data_pipe;

  // The testbench drives returns and events through these
  logic [STAGES-1:0] drive_ret_valid = '0;
  logic [STAGES*RESULT_LINK_W-1:0] drive_ret_data = '0;
  logic [STAGES-1:0] drive_event_valid = '0;
  logic [STAGES*2-1:0] drive_event_kind = '0;
  logic [STAGES*PTR_W-1:0] drive_event_ptr = '0;

  // Write one bank or all eight, and read one two clocks later
  always_ff @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[0], 1'b0};
    read_data_pipe[1] <= read_data_pipe[0];
    if (access_valid && access_write) begin
      for (int bank = 0; bank < STAGES; bank++) begin
        if (access_all_banks || (access_ptr[13:11] == 3'(bank))) begin
          banks[bank][access_ptr[10:0]] <= access_wdata;
        end
      end
    end
    if (access_valid && !access_write) begin
      read_valid_pipe[0] <= 1'b1;
      read_data_pipe[0] <= banks[access_ptr[13:11]][access_ptr[10:0]];
    end
  end

  assign access_rvalid = read_valid_pipe[1];
  assign access_rdata = read_data_pipe[1];

  assign exit_credit = '0;
  assign ret_valid = drive_ret_valid;
  assign ret_data = drive_ret_data;
  assign event_valid = drive_event_valid;
  assign event_kind = drive_event_kind;
  assign event_ptr = drive_event_ptr;

endmodule
