// Node bank bid and wait list

module lpm_bank_bid
  import lpm_pkg::*;
#(
  parameter int PORTS = RING_LANES + 2,
  parameter int SLOT_W = $clog2(STAGE_SLOTS),
  parameter int COUNT_W = $clog2(STAGE_SLOTS + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Table access, ahead of lookups
  input  logic                             access_valid,
  input  logic                             access_write,
  input  logic [INDEX_W-1:0]               access_index,

  // Arrivals from the input registers that want this bank
  input  logic [PORTS-1:0]                 arrival_want,
  input  logic [PORTS-1:0][INDEX_W-1:0]    arrival_index,
  input  logic [PORTS-1:0][3:0]            arrival_nibble,
  input  logic [PORTS-1:0]                 arrival_last,
  input  logic [PORTS-1:0][SLOT_W-1:0]     arrival_slot,

  // Second lookup of the wait list, read through the head's link
  output logic [SLOT_W-1:0]                head_slot,
  input  logic [SLOT_W-1:0]                refill_slot,
  input  logic [INDEX_W-1:0]               refill_index,
  input  logic [3:0]                       refill_nibble,
  input  logic                             refill_last,

  // Node bank
  output logic                             ram_ce,
  output logic                             ram_we,
  output logic [INDEX_W-1:0]               ram_addr,

  // Lookup that reads the bank this cycle
  output logic                             grant_valid,
  output logic [SLOT_W-1:0]                grant_slot,
  output logic [3:0]                       grant_nibble,
  output logic                             grant_last,

  // Links of arrivals that join the wait list
  output logic [PORTS-1:0]                 arrival_wait,
  output logic [PORTS-1:0][SLOT_W-1:0]     arrival_link,
  output logic                             append_valid,
  output logic [SLOT_W-1:0]                append_slot,
  output logic [SLOT_W-1:0]                append_link
);

  logic [INDEX_W-1:0] head_index;
  logic [3:0]         head_nibble;
  logic               head_last;
  logic [SLOT_W-1:0]  tail_slot;
  logic [COUNT_W-1:0] waiting;

  logic               head_present;
  logic               grant_head;
  logic               grant_arrival;
  logic [PORTS-1:0]   first_want;
  logic [PORTS-1:0]   first_wait;
  logic [PORTS-1:0]   last_wait;
  logic               any_wait;
  logic               list_drained;

  logic [INDEX_W-1:0] arrival_first_index;
  logic [3:0]         arrival_first_nibble;
  logic               arrival_first_last;
  logic [SLOT_W-1:0]  arrival_first_slot;
  logic [SLOT_W-1:0]  wait_first_slot;
  logic [INDEX_W-1:0] wait_first_index;
  logic [3:0]         wait_first_nibble;
  logic               wait_first_last;
  logic [SLOT_W-1:0]  wait_last_slot;
  logic [COUNT_W-1:0] wait_count;

  // Pick the first arrival for this bank
  always_comb begin
    first_want = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (arrival_want[p] && (first_want == '0)) begin
        first_want[p] = 1'b1;
      end
    end
  end

  always_comb begin
    arrival_first_index = '0;
    arrival_first_nibble = '0;
    arrival_first_last = 1'b0;
    arrival_first_slot = '0;
    for (int p = 0; p < PORTS; p++) begin
      arrival_first_index |= first_want[p] ? arrival_index[p] : '0;
      arrival_first_nibble |= first_want[p] ? arrival_nibble[p] : '0;
      arrival_first_last |= first_want[p] && arrival_last[p];
      arrival_first_slot |= first_want[p] ? arrival_slot[p] : '0;
    end
  end

  // Grant the table access, then the oldest waiting lookup, then the first arrival
  assign head_present = (waiting != '0);
  assign grant_head = !access_valid && head_present;
  assign grant_arrival = !access_valid && !head_present && (arrival_want != '0);

  assign grant_valid = grant_head || grant_arrival;
  assign grant_slot = grant_head ? head_slot : arrival_first_slot;
  assign grant_nibble = grant_head ? head_nibble : arrival_first_nibble;
  assign grant_last = grant_head ? head_last : arrival_first_last;

  assign ram_ce = access_valid || grant_valid;
  assign ram_we = access_valid && access_write;
  always_comb begin
    if (access_valid) begin
      ram_addr = access_index;
    end else if (head_present) begin
      ram_addr = head_index;
    end else begin
      ram_addr = arrival_first_index;
    end
  end

  // Queue the arrivals that lost
  assign arrival_wait = arrival_want & ~(grant_arrival ? first_want : '0);
  assign any_wait = (arrival_wait != '0);

  always_comb begin
    first_wait = '0;
    last_wait = '0;
    wait_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (arrival_wait[p] && (first_wait == '0)) begin
        first_wait[p] = 1'b1;
      end
      wait_count = wait_count + COUNT_W'(arrival_wait[p]);
    end
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (arrival_wait[p] && (last_wait == '0)) begin
        last_wait[p] = 1'b1;
      end
    end
  end

  always_comb begin
    wait_first_slot = '0;
    wait_first_index = '0;
    wait_first_nibble = '0;
    wait_first_last = 1'b0;
    wait_last_slot = '0;
    for (int p = 0; p < PORTS; p++) begin
      wait_first_slot |= first_wait[p] ? arrival_slot[p] : '0;
      wait_first_index |= first_wait[p] ? arrival_index[p] : '0;
      wait_first_nibble |= first_wait[p] ? arrival_nibble[p] : '0;
      wait_first_last |= first_wait[p] && arrival_last[p];
      wait_last_slot |= last_wait[p] ? arrival_slot[p] : '0;
    end
  end

  // Link each waiting arrival to the next one of the same cycle
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      arrival_link[p] = '0;
      for (int q = PORTS - 1; q > p; q--) begin
        if (arrival_wait[q]) begin
          arrival_link[p] = arrival_slot[q];
        end
      end
    end
  end

  // Append to an older tail that stays in the list
  assign list_drained = !head_present || (grant_head && (waiting == COUNT_W'(1)));
  assign append_valid = any_wait && !list_drained;
  assign append_slot = tail_slot;
  assign append_link = wait_first_slot;

  // Count the wait list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting - COUNT_W'(grant_head) + wait_count;
    end
  end

  // Move the head and tail
  always_ff @(posedge clk) begin
    if (list_drained) begin
      head_slot <= wait_first_slot;
      head_index <= wait_first_index;
      head_nibble <= wait_first_nibble;
      head_last <= wait_first_last;
    end else if (grant_head) begin
      head_slot <= refill_slot;
      head_index <= refill_index;
      head_nibble <= refill_nibble;
      head_last <= refill_last;
    end
    if (any_wait) begin
      tail_slot <= wait_last_slot;
    end
  end

endmodule
