// ============================================================================
// mju_counters.sv : event counters and held snapshot
// ============================================================================

module mju_counters
  import mju_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     left_row_accept,
  input  logic                     right_row_accept,
  input  logic                     pair_event,
  input  logic                     tie_event,
  input  logic [3:0]               tie_cycles,
  input  logic                     dropped_event,
  input  logic                     left_order_error,
  input  logic                     right_order_error,
  input  logic                     stall_event,

  input  logic                     snapshot_take,
  input  logic                     snapshot_clear,
  input  logic                     snapshot_wipe,
  output logic [SNAPSHOT_BITS-1:0] snapshot_data
);

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------

  // Every input is registered first, the snapshot request too, so that the
  // counter adders see no logic of the units that raise the events.
  logic       left_row;
  logic       right_row;
  logic       pair;
  logic       tie;
  logic [3:0] tie_length;
  logic       dropped;
  logic       left_order;
  logic       right_order;
  logic       stall;
  logic       take;
  logic       clear;
  logic       wipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_row    <= 1'b0;
      right_row   <= 1'b0;
      pair        <= 1'b0;
      tie         <= 1'b0;
      dropped     <= 1'b0;
      left_order  <= 1'b0;
      right_order <= 1'b0;
      stall       <= 1'b0;
      take        <= 1'b0;
      clear       <= 1'b0;
      wipe        <= 1'b0;
    end else begin
      left_row    <= left_row_accept;
      right_row   <= right_row_accept;
      pair        <= pair_event;
      tie         <= tie_event;
      dropped     <= dropped_event;
      left_order  <= left_order_error;
      right_order <= right_order_error;
      stall       <= stall_event;
      take        <= snapshot_take;
      clear       <= snapshot_take && snapshot_clear;
      wipe        <= snapshot_wipe;
    end
  end

  always_ff @(posedge clk) begin
    tie_length <= tie_cycles;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [1:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [3:0]  longest_tie;
  logic [3:0]  longest_base;
  logic        counter_enable;
  logic        counter_clk;

  always_comb begin
    increment[0] = {1'b0, left_row};
    increment[1] = {1'b0, right_row};
    increment[2] = {1'b0, pair};
    increment[3] = {1'b0, tie};
    increment[4] = {1'b0, dropped};
    increment[5] = 2'(left_order) + 2'(right_order);
    increment[6] = {1'b0, stall};
  end

  assign counter_enable = reset || take || left_row || right_row || pair || tie
                       || dropped || left_order || right_order || stall;

  mju_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // An event in the cycle of a clearing snapshot counts after the clear
  assign longest_base = clear ? 4'd0 : longest_tie;

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      longest_tie <= 4'd0;
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] <= 32'd0;
      end
    end else begin
      if (tie && (tie_length > longest_base)) begin
        longest_tie <= tie_length;
      end else begin
        longest_tie <= longest_base;
      end
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] <= (clear ? 32'd0 : count[k]) + 32'(increment[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic [31:0] snapshot_count [COUNTERS];
  logic [3:0]  snapshot_longest;
  logic        snapshot_enable;
  logic        snapshot_clk;

  assign snapshot_enable = wipe || take;

  mju_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // The copy has no reset. The clear that follows a core reset comes from
  // the configuration handshake, while the ring side blocks its reads.
  always_ff @(posedge snapshot_clk) begin
    if (wipe) begin
      snapshot_longest <= 4'd0;
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot_count[k] <= 32'd0;
      end
    end else begin
      snapshot_longest <= longest_tie;
      for (int k = 0; k < COUNTERS; k++) begin
        snapshot_count[k] <= count[k];
      end
    end
  end

  always_comb begin
    snapshot_data = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      snapshot_data[32*k +: 32] = snapshot_count[k];
    end
    snapshot_data[32*COUNTERS +: 4] = snapshot_longest;
  end

endmodule
