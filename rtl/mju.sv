// ============================================================================
// mju.sv : Nueces-MJU merge-join unit, top level
// ============================================================================

module mju
  import mju_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [511:0] left_tdata,
  input  logic         left_tvalid,
  input  logic         left_tlast,
  output logic         left_tready,

  input  logic [511:0] right_tdata,
  input  logic         right_tvalid,
  input  logic         right_tlast,
  output logic         right_tready,

  output logic [63:0]  pair_tdata,
  output logic [7:0]   pair_tkeep,
  output logic         pair_tvalid,
  output logic         pair_tlast,
  input  logic         pair_tready,

  input  logic         ring_in_valid,
  input  logic         ring_in_cmd,
  input  logic [15:0]  ring_in_data,
  input  logic [2:0]   ring_id,
  output logic         ring_out_valid,
  output logic         ring_out_cmd,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic core_port_close;
  logic ring_reset;
  logic ring_port_close;

  mju_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .port_close (core_port_close)
  );

  mju_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset),
    .port_close (ring_port_close)
  );

  // The ring reset pin as seen by the core, which waits for the ring domain
  logic ring_reset_seen;

  mju_reset_sync u_ring_reset_core_sync (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (),
    .port_close (ring_reset_seen)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration and join control
  // --------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0]   config_live;
  logic                     commit_request;
  logic                     commit_pending;
  logic                     snapshot_request;
  logic                     snapshot_clear;
  logic                     snapshot_pending;
  logic                     snapshot_blocked;
  logic [CONFIG_BITS-1:0]   config_set;
  logic                     config_load;
  logic                     join_open;
  logic                     join_start;
  logic                     join_end;
  logic                     snapshot_take;
  logic                     snapshot_take_clear;
  logic                     snapshot_wipe;
  logic [SNAPSHOT_BITS-1:0] snapshot_data;

  mju_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_port_close  (ring_port_close),
    .scan_en          (scan_en),
    .ring_id          (ring_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_cmd      (ring_in_cmd),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_cmd     (ring_out_cmd),
    .ring_out_data    (ring_out_data),
    .config_live      (config_live),
    .commit_request   (commit_request),
    .commit_pending   (commit_pending),
    .snapshot_request (snapshot_request),
    .snapshot_clear   (snapshot_clear),
    .snapshot_pending (snapshot_pending),
    .snapshot_blocked (snapshot_blocked),
    .snapshot_data    (snapshot_data)
  );

  mju_config_cdc u_config_cdc (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .config_live         (config_live),
    .commit_request      (commit_request),
    .commit_pending      (commit_pending),
    .snapshot_request    (snapshot_request),
    .snapshot_clear      (snapshot_clear),
    .snapshot_pending    (snapshot_pending),
    .snapshot_blocked    (snapshot_blocked),
    .clk                 (clk),
    .reset               (core_reset),
    .ring_reset_seen     (ring_reset_seen),
    .config_set          (config_set),
    .config_load         (config_load),
    .join_open           (join_open),
    .join_start          (join_start),
    .join_end            (join_end),
    .snapshot_take       (snapshot_take),
    .snapshot_take_clear (snapshot_take_clear),
    .snapshot_wipe       (snapshot_wipe)
  );

  // --------------------------------------------------------------------------
  // Left side: pins, normalizer, staging
  // --------------------------------------------------------------------------

  logic                       left_credit_ok;
  logic                       left_accept;
  logic                       left_row_accept;
  logic                       left_beat_valid;
  logic [BEAT_BITS-1:0]       left_beat_data;
  logic                       left_beat_last;
  logic                       left_beat_ready;
  logic                       left_write_valid;
  logic [PREFIX_BITS-1:0]     left_write_prefix;
  logic [TAIL_BITS-1:0]       left_write_tail;
  logic [ROW_ID_BITS-1:0]     left_write_row_id;
  logic [FLAG_BITS-1:0]       left_write_flags;
  logic                       left_order_error;
  logic [7:0]                 left_write_pointer;
  logic                       left_retire;
  logic                       left_read_enable;
  logic [6:0]                 left_read_address;
  logic [STAGING_WORDS*64-1:0] left_read_data;

  mju_stream_in u_left_stream_in (
    .clk         (clk),
    .reset       (core_reset),
    .port_close  (core_port_close),
    .join_open   (join_open),
    .join_start  (join_start),
    .credit_ok   (left_credit_ok),
    .tdata       (left_tdata[BEAT_BITS-1:0]),
    .tvalid      (left_tvalid),
    .tlast       (left_tlast),
    .tready      (left_tready),
    .accept      (left_accept),
    .row_accept  (left_row_accept),
    .beat_valid  (left_beat_valid),
    .beat_data   (left_beat_data),
    .beat_last   (left_beat_last),
    .beat_ready  (left_beat_ready)
  );

  mju_normalizer #(
    .LANES (LANES),
    .SIDE  (0)
  ) u_left_normalizer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .config_set   (config_set),
    .config_load  (config_load),
    .beat_valid   (left_beat_valid),
    .beat_data    (left_beat_data),
    .beat_last    (left_beat_last),
    .beat_ready   (left_beat_ready),
    .write_valid  (left_write_valid),
    .write_prefix (left_write_prefix),
    .write_tail   (left_write_tail),
    .write_row_id (left_write_row_id),
    .write_flags  (left_write_flags),
    .order_error  (left_order_error)
  );

  mju_staging u_left_staging (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .accept        (left_accept),
    .credit_ok     (left_credit_ok),
    .write_valid   (left_write_valid),
    .write_prefix  (left_write_prefix),
    .write_tail    (left_write_tail),
    .write_row_id  (left_write_row_id),
    .write_flags   (left_write_flags),
    .write_pointer (left_write_pointer),
    .retire        (left_retire),
    .read_enable   (left_read_enable),
    .read_address  (left_read_address),
    .read_data     (left_read_data)
  );

  // --------------------------------------------------------------------------
  // Right side: pins, normalizer, staging
  // --------------------------------------------------------------------------

  logic                       right_credit_ok;
  logic                       right_accept;
  logic                       right_row_accept;
  logic                       right_beat_valid;
  logic [BEAT_BITS-1:0]       right_beat_data;
  logic                       right_beat_last;
  logic                       right_beat_ready;
  logic                       right_write_valid;
  logic [PREFIX_BITS-1:0]     right_write_prefix;
  logic [TAIL_BITS-1:0]       right_write_tail;
  logic [ROW_ID_BITS-1:0]     right_write_row_id;
  logic [FLAG_BITS-1:0]       right_write_flags;
  logic                       right_order_error;
  logic [7:0]                 right_write_pointer;
  logic                       right_retire;
  logic                       right_read_enable;
  logic [6:0]                 right_read_address;
  logic [STAGING_WORDS*64-1:0] right_read_data;

  mju_stream_in u_right_stream_in (
    .clk         (clk),
    .reset       (core_reset),
    .port_close  (core_port_close),
    .join_open   (join_open),
    .join_start  (join_start),
    .credit_ok   (right_credit_ok),
    .tdata       (right_tdata[BEAT_BITS-1:0]),
    .tvalid      (right_tvalid),
    .tlast       (right_tlast),
    .tready      (right_tready),
    .accept      (right_accept),
    .row_accept  (right_row_accept),
    .beat_valid  (right_beat_valid),
    .beat_data   (right_beat_data),
    .beat_last   (right_beat_last),
    .beat_ready  (right_beat_ready)
  );

  mju_normalizer #(
    .LANES (LANES),
    .SIDE  (1)
  ) u_right_normalizer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .config_set   (config_set),
    .config_load  (config_load),
    .beat_valid   (right_beat_valid),
    .beat_data    (right_beat_data),
    .beat_last    (right_beat_last),
    .beat_ready   (right_beat_ready),
    .write_valid  (right_write_valid),
    .write_prefix (right_write_prefix),
    .write_tail   (right_write_tail),
    .write_row_id (right_write_row_id),
    .write_flags  (right_write_flags),
    .order_error  (right_order_error)
  );

  mju_staging u_right_staging (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .accept        (right_accept),
    .credit_ok     (right_credit_ok),
    .write_valid   (right_write_valid),
    .write_prefix  (right_write_prefix),
    .write_tail    (right_write_tail),
    .write_row_id  (right_write_row_id),
    .write_flags   (right_write_flags),
    .write_pointer (right_write_pointer),
    .retire        (right_retire),
    .read_enable   (right_read_enable),
    .read_address  (right_read_address),
    .read_data     (right_read_data)
  );

  // --------------------------------------------------------------------------
  // Merge cursor and tie resolver
  // --------------------------------------------------------------------------

  logic [TAIL_BITS-1:0]   left_head_tail;
  logic [TAIL_BITS-1:0]   right_head_tail;
  logic                   tie_start;
  logic                   tie_done;
  logic                   tie_less;
  logic                   tie_equal;
  logic                   fill_valid;
  logic                   fill_group;
  logic [8:0]             fill_index;
  logic [ROW_ID_BITS-1:0] fill_row_id;
  logic [1:0]             group_release;
  logic                   job_valid;
  logic [ROW_ID_BITS-1:0] job_left_id;
  logic                   job_group;
  logic [9:0]             job_size;
  logic                   job_release;
  logic                   job_end;
  logic                   job_ready;
  logic                   tie_event;
  logic [3:0]             tie_cycles;
  logic                   dropped_event;

  mju_cursor u_cursor (
    .clk                 (clk),
    .reset               (core_reset),
    .left_write_pointer  (left_write_pointer),
    .left_read_enable    (left_read_enable),
    .left_read_address   (left_read_address),
    .left_read_data      (left_read_data),
    .left_retire         (left_retire),
    .right_write_pointer (right_write_pointer),
    .right_read_enable   (right_read_enable),
    .right_read_address  (right_read_address),
    .right_read_data     (right_read_data),
    .right_retire        (right_retire),
    .left_head_tail      (left_head_tail),
    .right_head_tail     (right_head_tail),
    .tie_start           (tie_start),
    .tie_done            (tie_done),
    .tie_less            (tie_less),
    .tie_equal           (tie_equal),
    .fill_valid          (fill_valid),
    .fill_group          (fill_group),
    .fill_index          (fill_index),
    .fill_row_id         (fill_row_id),
    .group_release       (group_release),
    .job_valid           (job_valid),
    .job_left_id         (job_left_id),
    .job_group           (job_group),
    .job_size            (job_size),
    .job_release         (job_release),
    .job_end             (job_end),
    .job_ready           (job_ready),
    .join_end            (join_end),
    .tie_event           (tie_event),
    .tie_cycles          (tie_cycles),
    .dropped_event       (dropped_event)
  );

  mju_tie_resolver u_tie_resolver (
    .clk        (clk),
    .reset      (core_reset),
    .left_tail  (left_head_tail),
    .right_tail (right_head_tail),
    .start      (tie_start),
    .done       (tie_done),
    .less       (tie_less),
    .equal      (tie_equal)
  );

  // --------------------------------------------------------------------------
  // Run buffer, emitter and pair FIFO
  // --------------------------------------------------------------------------

  logic                   replay_valid;
  logic                   replay_group;
  logic [8:0]             replay_index;
  logic                   replay_data_valid;
  logic [ROW_ID_BITS-1:0] replay_data;
  logic                   push_valid;
  logic [63:0]            push_data;
  logic                   push_end;
  logic                   credit_return;
  logic                   end_credit_return;
  logic                   pair_event;
  logic                   stall_event;

  mju_run_buffer u_run_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .fill_valid        (fill_valid),
    .fill_group        (fill_group),
    .fill_index        (fill_index),
    .fill_row_id       (fill_row_id),
    .replay_valid      (replay_valid),
    .replay_group      (replay_group),
    .replay_index      (replay_index),
    .replay_data_valid (replay_data_valid),
    .replay_data       (replay_data)
  );

  mju_emitter u_emitter (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_left_id       (job_left_id),
    .job_group         (job_group),
    .job_size          (job_size),
    .job_release       (job_release),
    .job_end           (job_end),
    .job_ready         (job_ready),
    .group_release     (group_release),
    .replay_valid      (replay_valid),
    .replay_group      (replay_group),
    .replay_index      (replay_index),
    .replay_data_valid (replay_data_valid),
    .replay_data       (replay_data),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_end          (push_end),
    .credit_return     (credit_return),
    .end_credit_return (end_credit_return)
  );

  mju_pair_fifo u_pair_fifo (
    .clk               (clk),
    .reset             (core_reset),
    .port_close        (core_port_close),
    .test_mode         (test_mode),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_end          (push_end),
    .credit_return     (credit_return),
    .end_credit_return (end_credit_return),
    .pair_tdata        (pair_tdata),
    .pair_tkeep        (pair_tkeep),
    .pair_tvalid       (pair_tvalid),
    .pair_tlast        (pair_tlast),
    .pair_tready       (pair_tready),
    .pair_event        (pair_event),
    .stall_event       (stall_event)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  mju_counters u_counters (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .left_row_accept   (left_row_accept),
    .right_row_accept  (right_row_accept),
    .pair_event        (pair_event),
    .tie_event         (tie_event),
    .tie_cycles        (tie_cycles),
    .dropped_event     (dropped_event),
    .left_order_error  (left_order_error),
    .right_order_error (right_order_error),
    .stall_event       (stall_event),
    .snapshot_take     (snapshot_take),
    .snapshot_clear    (snapshot_take_clear),
    .snapshot_wipe     (snapshot_wipe),
    .snapshot_data     (snapshot_data)
  );

endmodule
