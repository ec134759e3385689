// ============================================================================
// mju_emitter.sv : job queue and group replay into pairs
// ============================================================================

module mju_emitter
  import mju_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   job_valid,
  input  logic [ROW_ID_BITS-1:0] job_left_id,
  input  logic                   job_group,
  input  logic [9:0]             job_size,
  input  logic                   job_release,
  input  logic                   job_end,
  output logic                   job_ready,
  output logic [1:0]             group_release,

  output logic                   replay_valid,
  output logic                   replay_group,
  output logic [8:0]             replay_index,
  input  logic                   replay_data_valid,
  input  logic [ROW_ID_BITS-1:0] replay_data,

  output logic                   push_valid,
  output logic [63:0]            push_data,
  output logic                   push_end,
  input  logic                   credit_return,
  input  logic                   end_credit_return
);

  localparam int JOB_SLOTS      = 4;
  localparam int REPLAY_LATENCY = 3;
  localparam int TRACK_STAGES   = REPLAY_LATENCY + 1;
  localparam int PAIR_BITS      = $clog2(PAIR_CAPACITY + 1);
  localparam int END_BITS       = $clog2(END_CAPACITY + 1);

  typedef struct packed {
    logic [ROW_ID_BITS-1:0] left_id;
    logic                   group;
    logic [8:0]             last_index;
    logic                   last_use;
    logic                   end_of_join;
  } job_t;

  logic                   gated_clk;
  logic                   clock_enable;

  job_t                   job_queue [JOB_SLOTS];
  job_t                   job_in;
  job_t                   head_job;
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic                   head_valid;

  logic [8:0]             replay_position;
  logic [PAIR_BITS-1:0]   pair_credits;
  logic [END_BITS-1:0]    end_credits;
  logic                   issue_pair;
  logic                   issue_end;
  logic                   job_finished;
  logic                   pop;

  logic [ROW_ID_BITS-1:0] track_left_id [TRACK_STAGES];
  logic [TRACK_STAGES-1:0] track_group;
  logic [TRACK_STAGES-1:0] track_busy;
  logic [TRACK_STAGES-1:0] track_end;
  logic [TRACK_STAGES-1:0] track_last_use;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = reset
                      | job_valid
                      | credit_return
                      | end_credit_return
                      | head_valid
                      | (|track_busy)
                      | push_valid
                      | push_end
                      | (|group_release);

  mju_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------

  assign job_in.left_id     = job_left_id;
  assign job_in.group       = job_group;
  assign job_in.last_index  = 9'(job_size - 10'd1);
  assign job_in.last_use    = job_release;
  assign job_in.end_of_join = job_end;

  always_ff @(posedge gated_clk) begin
    if (job_valid) begin
      job_queue[queue_write] <= job_in;
    end
  end

  assign head_job         = job_queue[queue_read];
  assign head_valid       = queue_count != 3'd0;
  assign queue_count_next = queue_count + 3'(job_valid) - 3'(pop);

  // A job decided while job_ready is high arrives two edges later, so ready
  // keeps room for the job already on its way and the one that may follow
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
      job_ready   <= 1'b1;
    end
    else begin
      queue_write <= queue_write + 2'(job_valid);
      queue_read  <= queue_read + 2'(pop);
      queue_count <= queue_count_next;
      job_ready   <= (queue_count_next <= 3'(JOB_SLOTS - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Replay and credits
  // --------------------------------------------------------------------------

  assign issue_pair   = head_valid & ~head_job.end_of_join & (pair_credits != '0);
  assign issue_end    = head_valid & head_job.end_of_join & (end_credits != '0);
  assign job_finished = issue_pair & (replay_position == head_job.last_index);
  assign pop          = issue_end | job_finished;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_position <= '0;
      pair_credits    <= PAIR_BITS'(PAIR_CAPACITY);
      end_credits     <= END_BITS'(END_CAPACITY);
    end
    else begin
      if (job_finished) begin
        replay_position <= '0;
      end
      else if (issue_pair) begin
        replay_position <= replay_position + 9'd1;
      end
      pair_credits <= pair_credits - PAIR_BITS'(issue_pair) + PAIR_BITS'(credit_return);
      end_credits  <= end_credits - END_BITS'(issue_end) + END_BITS'(end_credit_return);
    end
  end

  always_ff @(posedge gated_clk) begin
    replay_index <= replay_position;
  end

  // --------------------------------------------------------------------------
  // Replay tracking
  // --------------------------------------------------------------------------

  // Stage 0 is the replay request, stage REPLAY_LATENCY meets its data. An end
  // token takes a slot of its own, so it leaves after the pairs ahead of it.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      track_busy   <= '0;
    end
    else begin
      replay_valid <= issue_pair;
      track_busy   <= {track_busy[TRACK_STAGES-2:0], issue_pair | issue_end};
    end
  end

  always_ff @(posedge gated_clk) begin
    track_left_id[0] <= head_job.left_id;
    for (int stage = 1; stage < TRACK_STAGES; stage++) begin
      track_left_id[stage] <= track_left_id[stage-1];
    end
    track_group    <= {track_group[TRACK_STAGES-2:0], head_job.group};
    track_end      <= {track_end[TRACK_STAGES-2:0], issue_end};
    track_last_use <= {track_last_use[TRACK_STAGES-2:0], job_finished & head_job.last_use};
  end

  assign replay_group = track_group[0];

  // --------------------------------------------------------------------------
  // Pair FIFO push
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      push_valid    <= 1'b0;
      push_end      <= 1'b0;
      group_release <= 2'b00;
    end
    else begin
      push_valid    <= replay_data_valid;
      push_end      <= track_busy[REPLAY_LATENCY] & track_end[REPLAY_LATENCY];
      group_release <= {2{track_busy[REPLAY_LATENCY] & track_last_use[REPLAY_LATENCY]}}
                     & {track_group[REPLAY_LATENCY], ~track_group[REPLAY_LATENCY]};
    end
  end

  always_ff @(posedge gated_clk) begin
    push_data <= {replay_data, track_left_id[REPLAY_LATENCY]};
  end

endmodule
