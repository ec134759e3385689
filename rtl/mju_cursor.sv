// ============================================================================
// mju_cursor.sv : merge cursor, prefix compare and advance
// ============================================================================

module mju_cursor
  import mju_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [7:0]                  left_write_pointer,
  output logic                        left_read_enable,
  output logic [6:0]                  left_read_address,
  input  logic [STAGING_WORDS*64-1:0] left_read_data,
  output logic                        left_retire,

  input  logic [7:0]                  right_write_pointer,
  output logic                        right_read_enable,
  output logic [6:0]                  right_read_address,
  input  logic [STAGING_WORDS*64-1:0] right_read_data,
  output logic                        right_retire,

  output logic [TAIL_BITS-1:0]        left_head_tail,
  output logic [TAIL_BITS-1:0]        right_head_tail,
  output logic                        tie_start,
  input  logic                        tie_done,
  input  logic                        tie_less,
  input  logic                        tie_equal,

  output logic                        fill_valid,
  output logic                        fill_group,
  output logic [8:0]                  fill_index,
  output logic [ROW_ID_BITS-1:0]      fill_row_id,
  input  logic [1:0]                  group_release,

  output logic                        job_valid,
  output logic [ROW_ID_BITS-1:0]      job_left_id,
  output logic                        job_group,
  output logic [9:0]                  job_size,
  output logic                        job_release,
  output logic                        job_end,
  input  logic                        job_ready,

  output logic                        join_end,
  output logic                        tie_event,
  output logic [3:0]                  tie_cycles,
  output logic                        dropped_event
);

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  // A side holds at most four entries between its read address register and
  // its head, which is the read round trip plus the head and lets a side
  // advance every cycle. The lookahead takes the three entries that are still
  // in flight when a side stops.
  localparam int SIDE_ENTRIES = 4;
  localparam int LOOKAHEAD    = 3;

  typedef struct packed {
    logic [PREFIX_BITS-1:0] prefix;
    logic [TAIL_BITS-1:0]   tail;
    logic [ROW_ID_BITS-1:0] row_id;
    logic [FLAG_BITS-1:0]   flags;
  } entry_t;

  typedef enum logic [2:0] {
    STATE_MERGE,
    STATE_TIE,
    STATE_ALLOCATE,
    STATE_FILL,
    STATE_JOBS
  } state_t;

  // --------------------------------------------------------------------------
  // Side ports
  // --------------------------------------------------------------------------

  logic [7:0]                  write_pointer [2];
  logic [STAGING_WORDS*64-1:0] read_data     [2];
  logic                        read_enable   [2];
  logic [6:0]                  read_address  [2];
  logic                        retire        [2];

  assign write_pointer[LEFT]  = left_write_pointer;
  assign write_pointer[RIGHT] = right_write_pointer;
  assign read_data[LEFT]      = left_read_data;
  assign read_data[RIGHT]     = right_read_data;

  assign left_read_enable   = read_enable[LEFT];
  assign left_read_address  = read_address[LEFT];
  assign left_retire        = retire[LEFT];
  assign right_read_enable  = read_enable[RIGHT];
  assign right_read_address = read_address[RIGHT];
  assign right_retire       = retire[RIGHT];

  // --------------------------------------------------------------------------
  // Head queues
  // --------------------------------------------------------------------------

  logic [PREFIX_BITS-1:0] head_prefix   [2];
  logic [TAIL_BITS-1:0]   head_tail     [2];
  logic [ROW_ID_BITS-1:0] head_row_id   [2];
  logic [FLAG_BITS-1:0]   head_flags    [2];
  logic                   head_valid    [2];
  logic                   head_final    [2];
  logic                   next_valid    [2];
  logic                   next_same_key [2];
  logic                   advance       [2];
  logic                   side_done     [2];

  for (genvar side = 0; side < 2; side++) begin : g_side

    entry_t     read_entry;
    entry_t     head;
    entry_t     landing;
    logic       landing_valid;
    logic       macro_valid;
    entry_t     lookahead [LOOKAHEAD];
    logic [1:0] lookahead_count;
    logic [1:0] lookahead_read;
    logic [1:0] lookahead_write;
    logic       lookahead_push;
    logic       lookahead_pop;
    entry_t     next_entry;
    entry_t     hold_entry;
    logic [2:0] occupancy;
    logic       fetch;
    logic [7:0] fetch_pointer;

    // Staging word layout
    assign read_entry.prefix = {read_data[side][63:0], read_data[side][127:64]};
    assign read_entry.row_id = read_data[side][159:128];
    assign read_entry.flags  = read_data[side][160 +: FLAG_BITS];
    assign read_entry.tail   = {read_data[side][255:192],
                                read_data[side][319:256],
                                read_data[side][383:320],
                                read_data[side][447:384]};

    // Fetch
    assign occupancy = 3'(head_valid[side])
                     + 3'(lookahead_count)
                     + 3'(landing_valid)
                     + 3'(macro_valid)
                     + 3'(read_enable[side]);

    assign fetch = (fetch_pointer != write_pointer[side])
                 & ((occupancy < 3'(SIDE_ENTRIES)) | advance[side]);

    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_pointer      <= '0;
        read_enable[side]  <= 1'b0;
        macro_valid        <= 1'b0;
        landing_valid      <= 1'b0;
      end
      else begin
        fetch_pointer      <= fetch_pointer + 8'(fetch);
        read_enable[side]  <= fetch;
        macro_valid        <= read_enable[side];
        landing_valid      <= macro_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_address[side] <= fetch_pointer[6:0];
    end

    // The read data goes straight into the landing register
    always_ff @(posedge clk) begin
      landing <= read_entry;
    end

    // Lookahead, a circle of three entries behind the head
    assign next_entry = (lookahead_count != 2'd0) ? lookahead[lookahead_read] : landing;
    assign hold_entry = head_valid[side] ? head : landing;

    assign next_valid[side]    = (lookahead_count != 2'd0) | landing_valid;
    assign next_same_key[side] = next_entry.flags[FLAG_SAME_KEY];

    assign lookahead_pop  = advance[side] & (lookahead_count != 2'd0);
    assign lookahead_push = landing_valid
                          & head_valid[side]
                          & ~(advance[side] & (lookahead_count == 2'd0));

    // A landing entry is written into the next free slot even when it goes to
    // the head instead, so that the slot write enables stay off the loop. The
    // slot is free because a side never holds more than four entries.
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < LOOKAHEAD; slot++) begin
        if (landing_valid & (lookahead_write == 2'(slot))) begin
          lookahead[slot] <= landing;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lookahead_count <= 2'd0;
        lookahead_read  <= 2'd0;
        lookahead_write <= 2'd0;
      end
      else begin
        lookahead_count <= lookahead_count + 2'(lookahead_push) - 2'(lookahead_pop);
        if (lookahead_pop) begin
          lookahead_read <= (lookahead_read == 2'(LOOKAHEAD - 1)) ? 2'd0 : lookahead_read + 2'd1;
        end
        if (lookahead_push) begin
          lookahead_write <= (lookahead_write == 2'(LOOKAHEAD - 1)) ? 2'd0 : lookahead_write + 2'd1;
        end
      end
    end

    // Head register
    always_ff @(posedge clk) begin
      head <= advance[side] ? next_entry : hold_entry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[side] <= 1'b0;
        retire[side]     <= 1'b0;
      end
      else begin
        head_valid[side] <= advance[side] ? next_valid[side] : (head_valid[side] | landing_valid);
        retire[side]     <= advance[side];
      end
    end

    assign head_prefix[side] = head.prefix;
    assign head_tail[side]   = head.tail;
    assign head_row_id[side] = head.row_id;
    assign head_flags[side]  = head.flags;
    assign head_final[side]  = head.flags[FLAG_LAST] | head.flags[FLAG_END];

  end

  assign left_head_tail  = head_tail[LEFT];
  assign right_head_tail = head_tail[RIGHT];

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------

  state_t     state;
  state_t     state_next;
  logic       in_merge;
  logic       in_tie;
  logic       in_allocate;
  logic       in_fill;
  logic       in_jobs;
  logic       left_row;
  logic       right_row;
  logic       compare_enable;
  logic       prefix_less;
  logic       prefix_equal;
  logic       left_retire_step;
  logic       right_retire_step;
  logic       tie_resolved;
  logic       left_null;
  logic       tie_match;
  logic       fill_step;
  logic       fill_last;
  logic       job_step;
  logic       job_last;
  logic       end_step;
  logic       left_forced;
  logic       right_forced;
  logic [1:0] group_busy;
  logic       group_free;
  logic       group_choice;
  logic       group_current;
  logic       allocate;
  logic [9:0] group_size;
  logic [3:0] tie_count;

  assign in_merge    = state == STATE_MERGE;
  assign in_tie      = state == STATE_TIE;
  assign in_allocate = state == STATE_ALLOCATE;
  assign in_fill     = state == STATE_FILL;
  assign in_jobs     = state == STATE_JOBS;

  assign left_row       = head_valid[LEFT] & ~head_flags[LEFT][FLAG_END] & ~side_done[LEFT];
  assign right_row      = head_valid[RIGHT] & ~head_flags[RIGHT][FLAG_END] & ~side_done[RIGHT];
  assign compare_enable = in_merge & left_row & right_row;

  // Prefix compare, the only logic between the head registers and the select
  assign prefix_less  = head_prefix[LEFT] < head_prefix[RIGHT];
  assign prefix_equal = head_prefix[LEFT] == head_prefix[RIGHT];

  // Left unregistered so that the tie resolver samples the tails in the cycle
  // of the tie, which holds a tie to three cycles
  assign tie_start = compare_enable & prefix_equal;

  // End entries and the drain of one side
  assign left_retire_step  = in_merge
                           & head_valid[LEFT]
                           & ~side_done[LEFT]
                           & (head_flags[LEFT][FLAG_END] | side_done[RIGHT]);
  assign right_retire_step = in_merge
                           & head_valid[RIGHT]
                           & ~side_done[RIGHT]
                           & (head_flags[RIGHT][FLAG_END] | side_done[LEFT]);

  // Tie result
  assign tie_resolved = in_tie & tie_done;
  assign left_null    = head_flags[LEFT][FLAG_HAS_NULL];
  assign tie_match    = tie_resolved & tie_equal & ~left_null;

  // Group fill and jobs wait for the next entry, which tells where the group ends
  assign fill_step = in_fill & head_valid[RIGHT] & (head_final[RIGHT] | next_valid[RIGHT]);
  assign fill_last = head_final[RIGHT] | ~next_same_key[RIGHT];
  assign job_step  = in_jobs & head_valid[LEFT] & (head_final[LEFT] | next_valid[LEFT]) & job_ready;
  assign job_last  = head_final[LEFT] | ~next_same_key[LEFT];
  assign end_step  = in_merge & side_done[LEFT] & side_done[RIGHT] & job_ready;

  // Advances known from registers, ahead of the compare
  assign left_forced  = left_retire_step
                      | (tie_resolved & (tie_less | (tie_equal & left_null)))
                      | job_step;
  assign right_forced = right_retire_step
                      | (tie_resolved & ~tie_less & ~tie_equal)
                      | fill_step;

  assign advance[LEFT]  = left_forced | (compare_enable & prefix_less);
  assign advance[RIGHT] = right_forced | (compare_enable & ~prefix_less & ~prefix_equal);

  // Run buffer groups
  assign group_free   = ~(group_busy[0] & group_busy[1]);
  assign group_choice = group_busy[0];
  assign allocate     = (tie_match | in_allocate) & group_free;

  // State
  always_comb begin
    state_next = state;
    case (state)
      STATE_MERGE: begin
        if (tie_start) begin
          state_next = STATE_TIE;
        end
      end
      STATE_TIE: begin
        if (tie_match & group_free) begin
          state_next = STATE_FILL;
        end
        else if (tie_match) begin
          state_next = STATE_ALLOCATE;
        end
        else if (tie_done) begin
          state_next = STATE_MERGE;
        end
      end
      STATE_ALLOCATE: begin
        if (group_free) begin
          state_next = STATE_FILL;
        end
      end
      STATE_FILL: begin
        if (fill_step & fill_last) begin
          state_next = STATE_JOBS;
        end
      end
      STATE_JOBS: begin
        if (job_step & job_last) begin
          state_next = STATE_MERGE;
        end
      end
      default: begin
        state_next = STATE_MERGE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= STATE_MERGE;
      side_done[LEFT]  <= 1'b0;
      side_done[RIGHT] <= 1'b0;
    end
    else begin
      state            <= state_next;
      side_done[LEFT]  <= ~end_step & (side_done[LEFT] | (advance[LEFT] & head_final[LEFT]));
      side_done[RIGHT] <= ~end_step & (side_done[RIGHT] | (advance[RIGHT] & head_final[RIGHT]));
    end
  end

  // --------------------------------------------------------------------------
  // Tie length
  // --------------------------------------------------------------------------

  // The cycle that finds the tie is the first one counted
  always_ff @(posedge clk) begin
    if (reset) begin
      tie_count <= 4'd0;
    end
    else if (tie_start) begin
      tie_count <= 4'd2;
    end
    else if (in_tie) begin
      tie_count <= tie_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tie_event <= 1'b0;
    end
    else begin
      tie_event <= tie_resolved;
    end
  end

  always_ff @(posedge clk) begin
    tie_cycles <= tie_count;
  end

  // --------------------------------------------------------------------------
  // Group fill
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      group_busy <= 2'b00;
    end
    else begin
      for (int group = 0; group < 2; group++) begin
        group_busy[group] <= (group_busy[group] & ~group_release[group])
                           | (allocate & (group_choice == 1'(group)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      group_current <= group_choice;
    end
  end

  // Rows past the group size are dropped, the size stops at 512
  always_ff @(posedge clk) begin
    if (allocate) begin
      group_size <= '0;
    end
    else if (fill_step & ~group_size[9]) begin
      group_size <= group_size + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid    <= 1'b0;
      dropped_event <= 1'b0;
    end
    else begin
      fill_valid    <= fill_step & ~group_size[9];
      dropped_event <= fill_step & group_size[9];
    end
  end

  always_ff @(posedge clk) begin
    fill_group  <= group_current;
    fill_index  <= group_size[8:0];
    fill_row_id <= head_row_id[RIGHT];
  end

  // --------------------------------------------------------------------------
  // Emitter jobs and join end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      job_end   <= 1'b0;
      join_end  <= 1'b0;
    end
    else begin
      job_valid <= job_step | end_step;
      job_end   <= end_step;
      join_end  <= end_step;
    end
  end

  always_ff @(posedge clk) begin
    job_left_id <= head_row_id[LEFT];
    job_group   <= group_current;
    job_size    <= group_size;
    job_release <= job_last;
  end

endmodule
