// ============================================================================
// mju_config_cdc.sv : configuration and snapshot handshakes, join control
// ============================================================================

module mju_config_cdc
  import mju_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic [CONFIG_BITS-1:0] config_live,
  input  logic                   commit_request,
  output logic                   commit_pending,
  input  logic                   snapshot_request,
  input  logic                   snapshot_clear,
  output logic                   snapshot_pending,

  input  logic                   clk,
  input  logic                   reset,
  output logic [CONFIG_BITS-1:0] config_set,
  output logic                   config_load,
  output logic                   join_open,
  output logic                   join_start,
  input  logic                   join_end,
  output logic                   snapshot_take,
  output logic                   snapshot_take_clear
);

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = CONFIG_BITS'(1) << CONFIG_COUNT_LSB;
  localparam logic [1:0]             SETTLE_CYCLES  = 2'd3;

  // Both transfers are four-phase handshakes on levels. The request stays
  // high until the acknowledgement is seen, the acknowledgement until the
  // request is seen low, and the data (held set, clear bit) only changes
  // while both are low, so the receiver samples it while it is stable.
  //
  // A ring reset withdraws an open request but leaves the held set as it
  // is. The core either loads that whole set in the few cycles before it
  // sees the request fall, or keeps its shadow copy. The held set is not
  // written again until the ring side has been out of reset for
  // SETTLE_CYCLES, by which time the core has stopped sampling and a late
  // acknowledgement has reached the ring side, where it reads as busy and
  // cannot be taken for the acknowledgement of a later commit. This holds
  // while the core clock is at least four times the ring clock (8.5 in the
  // functional mode). A loaded configuration is therefore never torn.
  //
  // A core reset drops the acknowledgement and raises the reload request,
  // which the ring side answers with the held set, so the core opens again
  // only with the last committed set, or with the defaults if nothing was
  // committed since the last ring reset.

  // Core-side levels, seen in the ring domain
  logic config_ack;
  logic reload;
  logic snapshot_ack;
  logic config_ack_ring;
  logic reload_ring;
  logic snapshot_ack_ring;

  // Ring-side levels, seen in the core domain
  logic config_request;
  logic snapshot_hold;
  logic config_request_core;
  logic snapshot_request_core;

  mju_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({snapshot_ack, reload, config_ack}),
    .q   ({snapshot_ack_ring, reload_ring, config_ack_ring})
  );

  mju_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({snapshot_hold, config_request}),
    .q   ({snapshot_request_core, config_request_core})
  );

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic [CONFIG_BITS-1:0] held_set;
  logic                   held_clear;
  logic                   committed;
  logic [1:0]             settle;
  logic                   config_idle;
  logic                   snapshot_idle;
  logic                   capture_commit;
  logic                   capture_reload;
  logic                   capture_snapshot;

  assign config_idle   = !ring_reset && (settle == 2'd0) && !config_request && !config_ack_ring;
  assign snapshot_idle = !ring_reset && (settle == 2'd0) && !snapshot_hold && !snapshot_ack_ring;

  // A commit while busy is ignored. A reload after a core reset sends the
  // last committed set, or the defaults if none was committed since the last
  // ring reset.
  assign capture_commit   = config_idle && commit_request;
  assign capture_reload   = config_idle && reload_ring && !commit_request;
  assign capture_snapshot = snapshot_idle && snapshot_request;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      snapshot_hold  <= 1'b0;
      committed      <= 1'b0;
      settle         <= SETTLE_CYCLES;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (capture_commit || capture_reload) begin
        config_request <= 1'b1;
      end else if (config_ack_ring) begin
        config_request <= 1'b0;
      end

      if (capture_commit) begin
        committed <= 1'b1;
      end

      if (capture_snapshot) begin
        snapshot_hold <= 1'b1;
      end else if (snapshot_ack_ring) begin
        snapshot_hold <= 1'b0;
      end
    end
  end

  // Held data keeps its value through a ring reset
  always_ff @(posedge ring_clk) begin
    if (capture_commit) begin
      held_set <= config_live;
    end else if (capture_reload && !committed) begin
      held_set <= CONFIG_DEFAULT;
    end
    if (capture_snapshot) begin
      held_clear <= snapshot_clear;
    end
  end

  assign commit_pending   = !config_idle;
  assign snapshot_pending = !snapshot_idle;
  assign config_set       = held_set;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic loaded;
  logic enable_shadow;
  logic load_wanted;
  logic start_load;
  logic start_join;
  logic start_take;

  assign load_wanted = config_request_core && !config_ack;
  assign start_load  = !join_open && !config_load && load_wanted;
  assign start_join  = !join_open && !config_load && !load_wanted && loaded && enable_shadow;
  assign start_take  = snapshot_request_core && !snapshot_ack && !snapshot_take;

  // Join lifecycle
  always_ff @(posedge clk) begin
    if (reset) begin
      join_open     <= 1'b0;
      join_start    <= 1'b0;
      config_load   <= 1'b0;
      config_ack    <= 1'b0;
      reload        <= 1'b1;
      loaded        <= 1'b0;
      enable_shadow <= 1'b0;
    end else begin
      config_load <= start_load;
      join_start  <= start_join;

      if (start_join) begin
        join_open <= 1'b1;
      end else if (join_end) begin
        join_open <= 1'b0;
      end

      // The acknowledgement rises at the edge where the set is sampled
      if (config_load) begin
        config_ack <= 1'b1;
      end else if (!config_request_core) begin
        config_ack <= 1'b0;
      end

      if (config_load) begin
        reload        <= 1'b0;
        loaded        <= 1'b1;
        enable_shadow <= config_set[CONFIG_ENABLE];
      end
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_take       <= 1'b0;
      snapshot_take_clear <= 1'b0;
      snapshot_ack        <= 1'b0;
    end else begin
      snapshot_take       <= start_take;
      snapshot_take_clear <= start_take && held_clear;

      if (snapshot_take) begin
        snapshot_ack <= 1'b1;
      end else if (!snapshot_request_core) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

endmodule
