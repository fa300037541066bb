// Table access decode

module lpm_table_access
  import lpm_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Table access from the update engine
  input  logic               tbl_valid,
  input  logic [1:0]         tbl_op,
  input  logic [BANK_W-1:0]  tbl_bank,
  input  logic [INDEX_W-1:0] tbl_index,
  input  logic [NODE_W-1:0]  tbl_wdata,
  input  logic               tbl_epoch,
  output logic               tbl_rvalid,
  output logic [NODE_W-1:0]  tbl_rdata,

  // Current epoch
  output logic               epoch,

  // Root table
  output logic               root_access_valid,
  output logic               root_access_write,
  output logic [INDEX_W-1:0] root_access_index,
  output logic [ROOT_W-1:0]  root_access_wdata,
  input  logic               root_read_valid,
  input  logic [ROOT_W-1:0]  root_read_data,

  // Node banks
  output logic               node_access_valid,
  output logic               node_access_write,
  output logic [BANK_W-1:0]  node_access_bank,
  output logic [INDEX_W-1:0] node_access_index,
  output logic [NODE_W-1:0]  node_access_wdata,
  input  logic               node_access_rvalid,
  input  logic [NODE_W-1:0]  node_access_rdata
);

  logic               access_valid;
  logic [1:0]         access_op;
  logic [BANK_W-1:0]  access_bank;
  logic [INDEX_W-1:0] access_index;
  logic [NODE_W-1:0]  access_wdata;
  logic               root_op;

  // Register the access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      epoch <= 1'b0;
    end else begin
      access_valid <= tbl_valid;
      epoch <= tbl_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      access_op <= tbl_op;
      access_bank <= tbl_bank;
      access_index <= tbl_index;
      access_wdata <= tbl_wdata;
    end
  end

  // Decode root and node operations
  assign root_op = (access_op == TBL_ROOT_WRITE) || (access_op == TBL_ROOT_READ);

  assign root_access_valid = access_valid && root_op;
  assign root_access_write = (access_op == TBL_ROOT_WRITE);
  assign root_access_index = access_index;
  assign root_access_wdata = access_wdata[ROOT_W-1:0];

  assign node_access_valid = access_valid && !root_op;
  assign node_access_write = (access_op == TBL_NODE_WRITE);
  assign node_access_bank = access_bank;
  assign node_access_index = access_index;
  assign node_access_wdata = access_wdata;

  // Return read data
  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rvalid <= root_read_valid || node_access_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_read_valid) begin
      tbl_rdata <= {{(NODE_W - ROOT_W){1'b0}}, root_read_data};
    end else if (node_access_rvalid) begin
      tbl_rdata <= node_access_rdata;
    end
  end

endmodule
