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
  output logic                   snapshot_blocked,

  input  logic                   clk,
  input  logic                   reset,
  input  logic                   ring_reset_seen,
  output logic [CONFIG_BITS-1:0] config_set,
  output logic                   config_load,
  output logic                   join_open,
  output logic                   join_start,
  input  logic                   join_end,
  output logic                   snapshot_take,
  output logic                   snapshot_take_clear,
  output logic                   snapshot_wipe
);

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = CONFIG_BITS'(1) << CONFIG_COUNT_LSB;
  localparam logic [5:0]             RING_WAIT      = 6'd63;

  // Every transfer is a four-phase handshake on levels. A request stays
  // high until its acknowledgement is seen, and the acknowledgement until
  // the request is seen low. Neither reset shortens a level that the other
  // domain samples: a core reset leaves the core's acknowledgements and
  // requests as they are, and a ring reset withdraws a request that has
  // been high for at least one ring cycle. Data that crosses (held set,
  // clear bit) is written only while its request and acknowledgement are
  // both low.
  //
  // A ring reset can withdraw a request that the core has just taken. The
  // core then raises its acknowledgement within four core cycles, and the
  // ring side, held in reset for at least two ring cycles, sees it as busy
  // before it can start another transfer. This holds while the core clock
  // is at least four times the ring clock (8.5 in the functional mode).

  // Core-side levels, seen in the ring domain
  logic config_ack;
  logic reload;
  logic snapshot_ack;
  logic wipe_request;
  logic config_ack_ring;
  logic reload_ring;
  logic snapshot_ack_ring;
  logic wipe_ring;

  // Ring-side levels, seen in the core domain
  logic config_request;
  logic commit_waiting;
  logic snapshot_hold;
  logic wipe_seen;
  logic config_request_core;
  logic commit_waiting_core;
  logic snapshot_request_core;
  logic wipe_seen_core;

  mju_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({wipe_request, snapshot_ack, reload, config_ack}),
    .q   ({wipe_ring, snapshot_ack_ring, reload_ring, config_ack_ring})
  );

  mju_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({wipe_seen, snapshot_hold, commit_waiting, config_request}),
    .q   ({wipe_seen_core, snapshot_request_core, commit_waiting_core, config_request_core})
  );

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic [CONFIG_BITS-1:0] commit_set;
  logic [CONFIG_BITS-1:0] held_set;
  logic                   held_clear;
  logic                   committed;
  logic                   commit_carried;
  logic                   snapshot_waiting;
  logic                   config_idle;
  logic                   capture_commit;
  logic                   start_offer;
  logic                   end_offer;
  logic                   capture_snapshot;
  logic                   start_snapshot;
  logic                   end_snapshot;

  // A commit is taken whenever none is pending, also while the core
  // reloads after its reset. The core gets a copy of the last committed
  // set, made when the transfer starts, for a pending commit and for a
  // reload alike, so a reload never shows as a pending commit.
  assign config_idle      = !config_request && !config_ack_ring;
  assign capture_commit   = commit_request && !commit_waiting;
  assign start_offer      = !ring_reset && config_idle && (commit_waiting || reload_ring);
  assign end_offer        = config_request && config_ack_ring;
  assign capture_snapshot = snapshot_request && !snapshot_waiting;
  assign start_snapshot   = !ring_reset && snapshot_waiting && !snapshot_hold && !snapshot_ack_ring;
  assign end_snapshot     = snapshot_hold && snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request   <= 1'b0;
      commit_waiting   <= 1'b0;
      commit_carried   <= 1'b0;
      committed        <= 1'b0;
      snapshot_waiting <= 1'b0;
      snapshot_hold    <= 1'b0;
    end else begin
      if (start_offer) begin
        config_request <= 1'b1;
        commit_carried <= commit_waiting;
      end else if (end_offer) begin
        config_request <= 1'b0;
      end

      if (capture_commit) begin
        commit_waiting <= 1'b1;
        committed      <= 1'b1;
      end else if (end_offer && commit_carried) begin
        commit_waiting <= 1'b0;
      end

      if (capture_snapshot) begin
        snapshot_waiting <= 1'b1;
      end else if (end_snapshot) begin
        snapshot_waiting <= 1'b0;
      end

      if (start_snapshot) begin
        snapshot_hold <= 1'b1;
      end else if (end_snapshot) begin
        snapshot_hold <= 1'b0;
      end
    end
  end

  // Held data keeps its value through a ring reset
  always_ff @(posedge ring_clk) begin
    if (capture_commit) begin
      commit_set <= config_live;
    end
    if (start_offer) begin
      held_set <= committed ? commit_set : CONFIG_DEFAULT;
    end
    if (capture_snapshot) begin
      held_clear <= snapshot_clear;
    end
  end

  // Clear request of the core, returned to it
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      wipe_seen <= 1'b0;
    end else begin
      wipe_seen <= wipe_ring;
    end
  end

  assign commit_pending   = commit_waiting;
  assign snapshot_pending = snapshot_waiting;
  assign snapshot_blocked = snapshot_waiting || wipe_seen;
  assign config_set       = held_set;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The ring side keeps its power-up values until its reset has acted, so
  // the core ignores the ring's levels while ring_rst_n is low and for 63
  // core cycles after it rises. That covers the ring's three synchronizer
  // stages while the ring clock is at most 20 times slower than the core.
  logic [5:0] ring_wait;
  logic       ring_ready;

  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      ring_wait <= RING_WAIT;
    end else if (ring_wait != 6'd0) begin
      ring_wait <= ring_wait - 6'd1;
    end
  end

  assign ring_ready = (ring_wait == 6'd0) && !ring_reset_seen;

  logic loaded;
  logic enable_shadow;
  logic reload_hold;
  logic load_wanted;
  logic start_load;
  logic start_join;

  assign load_wanted = ring_ready && config_request_core && !config_ack;
  assign start_load  = !join_open && !config_load && load_wanted;
  assign start_join  = !join_open && !config_load && !load_wanted && !reload_hold
                    && loaded && enable_shadow;

  // Join lifecycle
  always_ff @(posedge clk) begin
    if (reset) begin
      join_open     <= 1'b0;
      join_start    <= 1'b0;
      config_load   <= 1'b0;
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

      if (config_load) begin
        loaded        <= 1'b1;
        enable_shadow <= config_set[CONFIG_ENABLE];
      end
    end
  end

  // A core reset raises the reload request and leaves the acknowledgement
  // to its handshake. After the reset the ports stay closed until a set has
  // loaded and both the offer and any commit taken meanwhile have ended, so
  // a commit taken during the reset or the reload is loaded before they open.
  always_ff @(posedge clk) begin
    if (config_load) begin
      config_ack <= 1'b1;
    end else if (!config_request_core) begin
      config_ack <= 1'b0;
    end

    if (reset) begin
      reload <= 1'b1;
    end else if (config_load) begin
      reload <= 1'b0;
    end

    if (reset) begin
      reload_hold <= 1'b1;
    end else if (ring_ready && !reload && !config_request_core && !config_ack
                 && !commit_waiting_core) begin
      reload_hold <= 1'b0;
    end
  end

  // Snapshot, taken only once a core reset has cleared the held copy
  logic wipe_needed;
  logic wipe_done;
  logic start_wipe;
  logic start_take;
  logic take_done;

  assign start_wipe = !reset && wipe_request && wipe_seen_core && !snapshot_wipe && !wipe_done;
  assign start_take = !reset && ring_ready && !wipe_needed && snapshot_request_core
                   && !snapshot_ack && !snapshot_take && !take_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_take       <= 1'b0;
      snapshot_take_clear <= 1'b0;
      take_done           <= 1'b0;
      snapshot_wipe       <= 1'b0;
      wipe_done           <= 1'b0;
    end else begin
      snapshot_take       <= start_take;
      snapshot_take_clear <= start_take && held_clear;
      take_done           <= snapshot_take;
      snapshot_wipe       <= start_wipe;
      wipe_done           <= snapshot_wipe;
    end
  end

  // The acknowledgement rises at the edge at which the counters copy
  always_ff @(posedge clk) begin
    if (take_done) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_core) begin
      snapshot_ack <= 1'b0;
    end
  end

  // A core reset clears the held copy only while the ring side blocks its
  // reads. The clear request is raised once its last return has been seen
  // low and falls at the edge at which the counters clear the copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      wipe_needed <= 1'b1;
    end else if (wipe_done) begin
      wipe_needed <= 1'b0;
    end

    if (wipe_done) begin
      wipe_request <= 1'b0;
    end else if (wipe_needed && !wipe_seen_core) begin
      wipe_request <= 1'b1;
    end
  end

endmodule
