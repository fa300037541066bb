// Top clocks and resets

module lpm_top_clocks
  import lpm_pkg::*;
(
  input  logic               core_clk,
  input  logic               scan_clk,
  input  logic               scan_mode,
  input  logic               core_rst_n,
  input  logic               half_rst_n,
  input  logic               update_rst_n,
  input  logic [1:0]         clk_phase,

  // Clocks and their phase as seen by core logic
  output logic               clk,
  output logic               half_clk,
  output logic               update_clk,
  output logic               half_phase,
  output logic [1:0]         update_phase,

  // Resets of the top's own logic, each in its own domain
  output logic               core_reset_n,
  output logic               core_reset_half_view_n,
  output logic               core_reset_update_view_n,
  output logic               half_reset_n,
  output logic               update_reset_n,

  // Resets and phase reference for the partitions
  output logic [STAGES-1:0]  partition_core_rst_n,
  output logic [STAGES-1:0]  partition_half_rst_n,
  output logic [STAGES-1:0]  partition_div_phase
);

  // Register stages between the top's synchronizers and a partition pin
  localparam int DISTRIBUTION_DEPTH = 2;

  // Input registers that the partition puts on its reset pins and on div_phase
  localparam int PARTITION_RESET_REGISTERS = 1;
  localparam int PARTITION_PHASE_REGISTERS = 1;
  localparam int TOP_RESET_DEPTH = DISTRIBUTION_DEPTH + PARTITION_RESET_REGISTERS;

  // A partition divider loads div_phase in the cycle before the edge that it sets, so the
  // reference leaves the top inverted when the path to the divider is even
  localparam logic PHASE_INVERT = 1'((DISTRIBUTION_DEPTH + PARTITION_PHASE_REGISTERS + 1) % 2);

  logic core_sync_n;
  logic half_sync_n;
  logic phase_load;
  logic [1:0] phase_reference;
  logic half_count;
  logic half_divided;
  logic half_count_copy;
  logic [1:0] update_count;
  logic update_divided;
  logic [1:0] update_count_copy;
  logic div_phase_source;
  logic [DISTRIBUTION_DEPTH-1:0][STAGES-1:0] core_reset_pipe;
  logic [DISTRIBUTION_DEPTH-1:0][STAGES-1:0] half_reset_pipe;
  logic [DISTRIBUTION_DEPTH-1:0][STAGES-1:0] phase_pipe;
  logic [TOP_RESET_DEPTH-1:0] top_reset_pipe;

  // Select the root clock
  lpm_clock_mux u_root_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk)
  );

  // Synchronize the core reset
  lpm_sync u_core_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  // Register the phase reference
  always_ff @(posedge clk) begin
    phase_reference <= clk_phase;
  end

  // Copy the reference during core reset, and let the dividers free-run in scan mode
  assign phase_load = !core_sync_n && !scan_mode;

  // The reference is two edges old when a divider loads it, so the update count loads it plus two
  // and the half count loads its low bit unchanged.

  // Divide by two
  lpm_clock_divider #(
    .WIDTH (1)
  ) u_half_div (
    .clk        (clk),
    .load       (phase_load),
    .load_value (phase_reference[0]),
    .count      (half_count),
    .q          (half_divided)
  );

  lpm_clock_mux u_half_mux (
    .clk_func    (half_divided),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (half_clk)
  );

  // Divide by four
  lpm_clock_divider #(
    .WIDTH (2)
  ) u_update_div (
    .clk        (clk),
    .load       (phase_load),
    .load_value (phase_reference + 2'd2),
    .count      (update_count),
    .q          (update_divided)
  );

  lpm_clock_mux u_update_mux (
    .clk_func    (update_divided),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (update_clk)
  );

  // Track the dividers on the register tree
  // The dividers are clocked ahead of the register tree to balance the divided clocks, so
  // core logic reads these copies, which count the same edges, and not the dividers.
  always_ff @(posedge clk) begin
    if (phase_load) begin
      half_count_copy <= phase_reference[0];
      update_count_copy <= phase_reference + 2'd2;
    end else begin
      half_count_copy <= ~half_count_copy;
      update_count_copy <= update_count_copy + 2'd1;
    end
  end

  assign half_phase = half_count_copy;
  assign update_phase = update_count_copy;

  // Synchronize the half and update resets
  lpm_sync u_half_sync (
    .clk (half_clk),
    .d   (half_rst_n),
    .q   (half_sync_n)
  );

  lpm_sync u_update_sync (
    .clk (update_clk),
    .d   (update_rst_n),
    .q   (update_reset_n)
  );

  assign half_reset_n = half_sync_n;

  // Derive the partitions' phase reference
  assign div_phase_source = half_count_copy ^ PHASE_INVERT;

  // Send resets and phase down equal-depth pipelines
  always_ff @(posedge clk) begin
    core_reset_pipe[0] <= {STAGES{core_sync_n}};
    half_reset_pipe[0] <= {STAGES{half_sync_n}};
    phase_pipe[0] <= {STAGES{div_phase_source}};
    for (int position = 1; position < DISTRIBUTION_DEPTH; position++) begin
      core_reset_pipe[position] <= core_reset_pipe[position-1];
      half_reset_pipe[position] <= half_reset_pipe[position-1];
      phase_pipe[position] <= phase_pipe[position-1];
    end
  end

  assign partition_core_rst_n = core_reset_pipe[DISTRIBUTION_DEPTH-1];
  assign partition_half_rst_n = half_reset_pipe[DISTRIBUTION_DEPTH-1];
  assign partition_div_phase = phase_pipe[DISTRIBUTION_DEPTH-1];

  // Release the top's core logic on the same edge as the partitions' logic, so that initial
  // credits in either direction are not lost.
  always_ff @(posedge clk) begin
    top_reset_pipe[0] <= core_sync_n;
    for (int position = 1; position < TOP_RESET_DEPTH; position++) begin
      top_reset_pipe[position] <= top_reset_pipe[position-1];
    end
  end

  assign core_reset_n = top_reset_pipe[TOP_RESET_DEPTH-1];

  // Views of the top's core reset for the half and update clock logic
  // Each takes the stage before the copy, but only on core edges between that clock's rising
  // edges, so it changes with the copy or one core edge after it, and the divided clock's
  // logic samples it one core cycle or more after it changes. In scan mode every clock is the
  // root clock, and the views load on every edge.
  always_ff @(posedge clk) begin
    if (half_count_copy || scan_mode) begin
      core_reset_half_view_n <= top_reset_pipe[TOP_RESET_DEPTH-2];
    end
    if ((update_count_copy != 2'd1) || scan_mode) begin
      core_reset_update_view_n <= top_reset_pipe[TOP_RESET_DEPTH-2];
    end
  end

endmodule
