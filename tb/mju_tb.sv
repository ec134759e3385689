// ============================================================================
// mju_tb.sv : self-checking testbench of the merge-join unit
// ============================================================================

module mju_tb;

  // ==========================================================================
  // Formats and register map
  // ==========================================================================

  localparam int KEY_LSB    = 32;
  localparam int NULL_LSB   = 352;
  localparam int END_BIT    = 358;
  localparam int KEY_AREA   = 40;
  localparam int GROUP_ROWS = 512;

  localparam int UNSIGNED = 0;
  localparam int SIGNED   = 1;
  localparam int FLOAT    = 2;
  localparam int DATE     = 3;
  localparam int STRING   = 4;

  localparam logic [10:0] REG_CONTROL     = 11'h000;
  localparam logic [10:0] REG_COLUMNS     = 11'h001;
  localparam logic [10:0] REG_COMMIT      = 11'h002;
  localparam logic [10:0] REG_STATUS      = 11'h003;
  localparam logic [10:0] REG_SNAPSHOT    = 11'h004;
  localparam logic [10:0] REG_COLUMN      = 11'h010;
  localparam logic [10:0] REG_OFFSET      = 11'h011;
  localparam logic [10:0] REG_COUNTER     = 11'h020;
  localparam logic [10:0] REG_LONGEST_TIE = 11'h02E;

  localparam int ROWS_LEFT    = 0;
  localparam int ROWS_RIGHT   = 1;
  localparam int PAIRS        = 2;
  localparam int TIES         = 3;
  localparam int DROPPED      = 4;
  localparam int ORDER_ERRORS = 5;
  localparam int STALLS       = 6;

  typedef struct packed {
    logic            enable;
    logic [2:0]      count;
    logic [5:0][2:0] column_type;
    logic [5:0][4:0] width;
    logic [5:0]      descending;
    logic [5:0]      nulls_last;
    logic [5:0][5:0] left_offset;
    logic [5:0][5:0] right_offset;
  } config_t;

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic [31:0]  join_index;
    logic [31:0]  gap;
  } beat_t;

  typedef struct packed {
    logic [383:0] key;
    logic         has_null;
    logic [511:0] data;
  } row_t;

  typedef struct packed {
    logic [383:0] key;
    logic         has_null;
    logic         same_key;
    logic         last;
    logic         end_only;
    logic [31:0]  id;
  } entry_t;

  typedef struct packed {
    logic        undefined;
    logic        end_beat;
    logic [63:0] data;
    logic [31:0] join_index;
  } expect_t;

  typedef struct packed {
    logic        valid;
    logic        cmd;
    logic [15:0] data;
    logic [31:0] tag;
    logic [7:0]  reset_cycles;
  } ring_word_t;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         ring_clk     = 1'b0;
  logic         rst_n        = 1'b0;
  logic         ring_rst_n   = 1'b0;

  logic [511:0] left_tdata   = '0;
  logic         left_tvalid  = 1'b0;
  logic         left_tlast   = 1'b0;
  logic         left_tready;
  logic [511:0] right_tdata  = '0;
  logic         right_tvalid = 1'b0;
  logic         right_tlast  = 1'b0;
  logic         right_tready;

  logic [63:0]  pair_tdata;
  logic [7:0]   pair_tkeep;
  logic         pair_tvalid;
  logic         pair_tlast;
  logic         pair_tready  = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_cmd   = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic [2:0]   unit_id       = 3'd5;
  logic         ring_out_valid;
  logic         ring_out_cmd;
  logic [15:0]  ring_out_data;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  mju dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .left_tdata     (left_tdata),
    .left_tvalid    (left_tvalid),
    .left_tlast     (left_tlast),
    .left_tready    (left_tready),
    .right_tdata    (right_tdata),
    .right_tvalid   (right_tvalid),
    .right_tlast    (right_tlast),
    .right_tready   (right_tready),
    .pair_tdata     (pair_tdata),
    .pair_tkeep     (pair_tkeep),
    .pair_tvalid    (pair_tvalid),
    .pair_tlast     (pair_tlast),
    .pair_tready    (pair_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_data   (ring_in_data),
    .ring_id        (unit_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  localparam realtime RING_PERIOD = 10ns;

  real         period_ns  = 1.176;
  longint      cycle      = 0;
  longint      ring_edges = 0;

  // rst_n as sampled at the last four clk edges, newest in bit 0
  logic [3:0]  core_reset_seen = 4'b0000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // ring_clk starts at an odd offset and drifts against clk
  initial begin
    #3.337ns;
    forever begin
      #5ns;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    core_reset_seen <= {core_reset_seen[2:0], ~rst_n};
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // Value domains of the generated columns
  localparam logic [31:0] FLOAT32_EDGES [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h3FC0_0000, 32'hC020_0000,
    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001, 32'h7F80_0001, 32'hFFFF_FFFF,
    32'h0000_0001, 32'h8000_0001, 32'h7F7F_FFFF, 32'hFF7F_FFFF
  };

  localparam logic [63:0] FLOAT64_EDGES [16] = '{
    64'h0000_0000_0000_0000, 64'h8000_0000_0000_0000, 64'h3FF0_0000_0000_0000, 64'hBFF0_0000_0000_0000,
    64'h3FF8_0000_0000_0000, 64'hC004_0000_0000_0000, 64'h7FF0_0000_0000_0000, 64'hFFF0_0000_0000_0000,
    64'h7FF8_0000_0000_0000, 64'hFFF8_0000_0000_0001, 64'h7FF0_0000_0000_0001, 64'hFFFF_FFFF_FFFF_FFFF,
    64'h0000_0000_0000_0001, 64'h8000_0000_0000_0001, 64'h7FEF_FFFF_FFFF_FFFF, 64'hFFEF_FFFF_FFFF_FFFF
  };

  localparam logic [7:0] STRING_BYTES [6] = '{8'h00, 8'h41, 8'h42, 8'h7A, 8'h80, 8'hFF};

  // ==========================================================================
  // Testbench
  // ==========================================================================

  // Every task and function lives in one class, so that the simulator
  // compiles each once instead of expanding it at every call.
  class Bench;

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string       test_name       = "workload";
    bit          pins_live       = 1'b0;
    logic        core_reset_n    = 1'b0;
    logic [2:0]  unit_request    = 3'd5;
    int unsigned seed            = 1;
    int unsigned seed_discard    = 0;
    longint      watchdog_cycles = 200000;
    int          error_count     = 0;
    bit          core_monitor_on = 1'b0;
    bit          ring_monitor_on = 1'b0;

    function automatic void error(string message);
      error_count++;
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= 8) begin
        $display("BENCH FAIL: test %s stopped after %0d errors", test_name, error_count);
        $finish;
      end
    endfunction

    function automatic void fatal(string message);
      $display("BENCH FAIL: test %s at %t, cycle %0d: %s", test_name, $realtime, cycle, message);
      $finish;
    endfunction

    function automatic string side_name(int side);
      return (side == 0) ? "left" : "right";
    endfunction

    function automatic logic [511:0] random_512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = $urandom;
      end
      return value;
    endfunction

    function automatic logic [127:0] random_128();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic bit chance(int percent);
      return $urandom_range(99, 0) < percent;
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // Core reset window
    // ========================================================================

    // The ports close in the cycle after the first low sample and stay
    // closed up to the first cycle after the synchronizer has cleared; from
    // then on they open only once the committed set has loaded, which the
    // scoreboard checks through the keys of the first rows taken.
    bit core_guard = 1'b1;

    function automatic bit core_closed();
      return core_reset_seen[1] | core_reset_seen[2];
    endfunction

    function automatic void guard_step();
      core_guard = core_reset_seen[1] | core_reset_seen[2] | core_reset_seen[3];
    endfunction

    // ========================================================================
    // Row stream drivers
    // ========================================================================

    beat_t  stream_q [2][$];
    bit     stream_busy [2];
    bit     stream_flush [2];
    longint rows_total [2];
    longint beats_total [2];
    int     last_done_join [2];
    int     newest_join_seen = -1;
    int     allowed_last     = 32'h7fff_ffff;
    bit     watch_stall      = 1'b0;
    longint first_stall [2];

    function automatic void accept_beat(int side, beat_t beat);
      int other;
      other = 1 - side;
      beats_total[side]++;
      if (!beat.data[END_BIT]) begin
        rows_total[side]++;
      end
      if (int'(beat.join_index) > last_done_join[side] + 1 || int'(beat.join_index) > last_done_join[other] + 1) begin
        error($sformatf("%s beat of join %0d accepted before join %0d had delivered tlast on the %s side",
                        side_name(side), beat.join_index, beat.join_index - 1, side_name(other)));
      end
      if (beat.last) begin
        last_done_join[side] = beat.join_index;
      end
      if (int'(beat.join_index) > newest_join_seen) begin
        newest_join_seen = beat.join_index;
      end
    endfunction

    // Driver state, one entry per side
    beat_t  stream_current [2];
    bit     stream_presenting [2];
    bit     stream_after_last [2];
    int     stream_waited [2];

    // One clk cycle of a row port: checks tready, returns the next beat
    function automatic void stream_step(input int side, input logic ready, output logic [511:0] data,
                                        output logic valid, output logic last);
      bit closed;
      closed = core_closed();

      // tready checks
      if (core_monitor_on) begin
        if ($isunknown(ready)) begin
          error($sformatf("%s_tready is unknown", side_name(side)));
        end else if (ready && (closed || core_guard)) begin
          error($sformatf("%s_tready high while the core is in reset or reloading", side_name(side)));
        end else if (ready && stream_after_last[side]) begin
          error($sformatf("%s_tready high in the cycle after its tlast beat", side_name(side)));
        end
      end
      stream_after_last[side] = 1'b0;

      // Beats of an aborted join are dropped once the port has closed
      if (stream_flush[side] && closed) begin
        stream_presenting[side] = 1'b0;
        stream_waited[side]     = 0;
        stream_q[side].delete();
        stream_flush[side] = 1'b0;
      end

      // Next beat, after its gap and unless its tlast is held back
      if (!stream_presenting[side] && stream_q[side].size() != 0) begin
        if (!(stream_q[side][0].last && int'(stream_q[side][0].join_index) >= allowed_last)) begin
          if (stream_waited[side] >= int'(stream_q[side][0].gap)) begin
            stream_current[side]    = stream_q[side].pop_front();
            stream_presenting[side] = 1'b1;
            stream_waited[side]     = 0;
          end else begin
            stream_waited[side]++;
          end
        end
      end

      // Idle cycles carry noise that must be ignored
      if (stream_presenting[side]) begin
        data  = stream_current[side].data;
        valid = 1'b1;
        last  = stream_current[side].last;
      end else begin
        data  = random_512();
        valid = 1'b0;
        last  = 1'($urandom);
      end
      stream_busy[side] = stream_presenting[side];

      if (stream_presenting[side] && ready === 1'b1) begin
        accept_beat(side, stream_current[side]);
        stream_after_last[side] = stream_current[side].last;
        stream_presenting[side] = 1'b0;
      end

      if (watch_stall && stream_presenting[side] && ready === 1'b0 && first_stall[side] < 0) begin
        first_stall[side] = cycle;
      end
    endfunction

    // ========================================================================
    // Pair port sink and scoreboard
    // ========================================================================

    expect_t expect_q [$];
    int      pair_ready_percent = 100;
    bit      pair_hold_low      = 1'b0;
    bit      sink_flush         = 1'b0;
    longint  pairs_total        = 0;
    longint  ends_total         = 0;
    longint  stalls_total       = 0;
    longint  join_pairs [int];
    longint  join_first_pair [int];
    longint  join_last_pair [int];
    longint  join_end_cycle [int];

    function automatic string pair_text(logic [63:0] data);
      return $sformatf("(left %h, right %h)", data[31:0], data[63:32]);
    endfunction

    function automatic void take_pair_beat(logic [63:0] data, logic [7:0] keep, logic last);
      expect_t expected;
      bit      end_beat;
      int      index;
      if (keep === 8'hFF && last === 1'b0) begin
        end_beat = 1'b0;
      end else if (keep === 8'h00 && last === 1'b1) begin
        end_beat = 1'b1;
        if (data !== 64'h0) begin
          error($sformatf("end beat carries tdata %h", data));
        end
      end else begin
        error($sformatf("malformed pair beat: tkeep %h, tlast %b, tdata %h", keep, last, data));
        return;
      end

      if (expect_q.size() == 0) begin
        error($sformatf("unexpected %s on the pair port %s", end_beat ? "end beat" : "pair", pair_text(data)));
        return;
      end
      expected = expect_q[0];
      index    = expected.join_index;

      if (!end_beat) begin
        pairs_total++;
        if (!join_pairs.exists(index)) begin
          join_pairs[index]      = 0;
          join_first_pair[index] = cycle;
        end
        join_pairs[index]++;
        join_last_pair[index] = cycle;
      end

      if (expected.undefined) begin
        if (end_beat) begin
          void'(expect_q.pop_front());
          ends_total++;
          join_end_cycle[index] = cycle;
        end
        return;
      end

      void'(expect_q.pop_front());
      if (expected.end_beat) begin
        if (!end_beat) begin
          error($sformatf("join %0d: pair %s where its end beat was expected", index, pair_text(data)));
        end else begin
          ends_total++;
          join_end_cycle[index] = cycle;
        end
      end else if (end_beat) begin
        error($sformatf("join %0d: end beat where pair %s was expected", index, pair_text(expected.data)));
      end else if (data !== expected.data) begin
        error($sformatf("join %0d: pair %s expected, %s seen", index, pair_text(expected.data), pair_text(data)));
      end
    endfunction

    logic        pair_stalled = 1'b0;
    logic [72:0] pair_held    = '0;

    // One clk cycle of the pair port: checks the beat, returns pair_tready
    function automatic logic pair_step(logic valid, logic [63:0] data, logic [7:0] keep, logic last);
      logic ready;
      bit   closed;
      closed = core_closed();

      if (sink_flush && closed) begin
        expect_q.delete();
        sink_flush = 1'b0;
      end

      // AXI4-Stream rules at the output
      if (core_monitor_on) begin
        if ($isunknown(valid)) begin
          error("pair_tvalid is unknown");
        end else if (valid && (closed || core_guard)) begin
          error("pair_tvalid high while the core is in reset or reloading");
        end else if (pair_stalled && !closed && !valid) begin
          error($sformatf("pair_tvalid fell before its beat was taken (held %h)", pair_held));
        end else if (pair_stalled && !closed && {data, keep, last} !== pair_held) begin
          error($sformatf("pair beat changed while pair_tready was low: %h became %h", pair_held, {data, keep, last}));
        end
      end

      ready = !pair_hold_low && chance(pair_ready_percent);
      if (core_monitor_on && valid === 1'b1) begin
        if (ready) begin
          take_pair_beat(data, keep, last);
        end else begin
          stalls_total++;
        end
      end
      pair_stalled = (valid === 1'b1) && !ready;
      pair_held    = {data, keep, last};
      return ready;
    endfunction

    // ========================================================================
    // Register ring: master, monitor and register model
    // ========================================================================

    ring_word_t  ring_tx_q [$];
    ring_word_t  ring_in_hist [64];
    logic [17:0] ring_out_hist [64];
    bit          ring_reset_hist [64];
    bit          ring_answer_hist [64];
    longint      ring_count        = 100;
    int          ring_reset_left   = 12;
    int          ring_tag          = 0;
    int          ring_last_tries   = 0;
    bit          ring_done [int];
    bit          ring_answered [int];
    logic [15:0] ring_result [int];

    logic [15:0] model_control;
    logic [15:0] model_columns;
    logic [15:0] model_column [6];
    logic [15:0] model_offset [6];

    function automatic void model_reset();
      model_control = 16'h0000;
      model_columns = 16'h0001;
      for (int i = 0; i < 6; i++) begin
        model_column[i] = 16'h0000;
        model_offset[i] = 16'h0000;
      end
    endfunction

    function automatic void model_write(logic [10:0] address, logic [15:0] data);
      if (address == REG_CONTROL) begin
        model_control = data & 16'h0001;
      end else if (address == REG_COLUMNS) begin
        model_columns = data & 16'h0007;
      end else if (address >= 11'h010 && address <= 11'h01B) begin
        if (address[0] == 1'b0) begin
          model_column[(address - 11'h010) >> 1] = data & 16'h03F7;
        end else begin
          model_offset[(address - 11'h011) >> 1] = data & 16'h3F3F;
        end
      end
    endfunction

    // {bits that must match, expected value}
    function automatic logic [31:0] model_read(logic [10:0] address);
      if (address == REG_CONTROL) begin
        return {16'hFFFF, model_control};
      end else if (address == REG_COLUMNS) begin
        return {16'hFFFF, model_columns};
      end else if (address == REG_STATUS) begin
        return {16'hFFFC, 16'h0000};
      end else if (address >= 11'h010 && address <= 11'h01B) begin
        if (address[0] == 1'b0) begin
          return {16'hFFFF, model_column[(address - 11'h010) >> 1]};
        end
        return {16'hFFFF, model_offset[(address - 11'h011) >> 1]};
      end else if (address >= REG_COUNTER && address <= 11'h02D) begin
        return {16'h0000, 16'h0000};
      end else if (address == REG_LONGEST_TIE) begin
        return {16'hFFF0, 16'h0000};
      end
      return {16'hFFFF, 16'h0000};
    endfunction

    function automatic config_t config_from_model();
      config_t value;
      value        = '0;
      value.enable = model_control[0];
      value.count  = model_columns[2:0];
      for (int i = 0; i < 6; i++) begin
        value.column_type[i]  = model_column[i][2:0];
        value.width[i]        = {1'b0, model_column[i][7:4]} + 5'd1;
        value.descending[i]   = model_column[i][8];
        value.nulls_last[i]   = model_column[i][9];
        value.left_offset[i]  = model_offset[i][5:0];
        value.right_offset[i] = model_offset[i][13:8];
      end
      return value;
    endfunction

    function automatic bit ring_reset_at(longint count);
      return ring_reset_hist[count % 64];
    endfunction

    // A word driven in ring cycle t is lost when the synchronizer took the
    // low level at the edge ending cycle t or in the three cycles before
    function automatic bit ring_word_lost(longint count);
      return ring_reset_at(count) | ring_reset_at(count - 1) | ring_reset_at(count - 2) | ring_reset_at(count - 3);
    endfunction

    function automatic void ring_check(longint now);
      ring_word_t  word;
      ring_word_t  next_word;
      ring_word_t  command;
      logic [17:0] seen;
      logic [31:0] reading;
      logic [10:0] address;
      bit          expect_valid;
      bit          answerable;
      bit          answered;

      word      = ring_in_hist[(now - 2) % 64];
      next_word = ring_in_hist[(now - 1) % 64];
      seen      = ring_out_hist[now % 64];
      ring_answer_hist[now % 64] = 1'b0;

      if (ring_reset_at(now - 2)) begin
        model_reset();
      end
      if ($isunknown(seen)) begin
        error($sformatf("ring output unknown: valid %b cmd %b data %h", seen[17], seen[16], seen[15:0]));
        return;
      end

      // Only ring_out_valid is defined while the ring reset closes the port
      expect_valid = word.valid && !ring_word_lost(now - 2);
      if (!seen[17]) begin
        if (seen[16:0] != 17'h0 && !ring_reset_at(now - 2) && !ring_reset_at(now - 3)) begin
          error($sformatf("idle ring word not cleared: cmd %b data %h", seen[16], seen[15:0]));
        end
        if (expect_valid) begin
          error($sformatf("ring word lost: cmd %b data %h", word.cmd, word.data));
        end
        return;
      end
      if (!expect_valid) begin
        error($sformatf("ring word %h forwarded %s", seen[15:0],
                        word.valid ? "although the ring reset drops it" : "from an idle cycle"));
        return;
      end
      if (seen[16] != word.cmd) begin
        error($sformatf("ring word %h changed its cmd bit", word.data));
        return;
      end

      if (word.cmd) begin
        answerable = !word.data[14] && word.data[13:11] == unit_id && next_word.valid && !next_word.cmd;
        answered   = !word.data[14] && seen[15:0] == (word.data | 16'h4000);
        if (seen[15:0] != word.data && !answered) begin
          error($sformatf("command word %h forwarded as %h", word.data, seen[15:0]));
        end else if (answered && !answerable) begin
          error($sformatf("command word %h answered, but it is not a whole frame for unit %0d", word.data, unit_id));
        end else if (answerable && !answered && !ring_word_lost(now - 1)) begin
          error($sformatf("frame %h for this unit not answered", word.data));
        end
        ring_answer_hist[now % 64] = answered;
      end else begin
        command = ring_in_hist[(now - 3) % 64];
        if (ring_answer_hist[(now - 1) % 64]) begin
          address = command.data[10:0];
          if (command.data[15]) begin
            if (seen[15:0] != word.data) begin
              error($sformatf("write %03h: data word %h forwarded as %h", address, word.data, seen[15:0]));
            end
            model_write(address, word.data);
          end else begin
            reading = model_read(address);
            if (((seen[15:0] ^ reading[15:0]) & reading[31:16]) != 16'h0) begin
              error($sformatf("read %03h returned %h, expected %h (bits %h)", address, seen[15:0],
                              reading[15:0], reading[31:16]));
            end
          end
        end else if (seen[15:0] != word.data) begin
          error($sformatf("data word %h without an answered command forwarded as %h", word.data, seen[15:0]));
        end
      end
    endfunction

    // One ring_clk cycle: checks the output, returns the next input word
    // and the ring reset level
    function automatic void ring_step(input logic [17:0] seen, output ring_word_t word, output logic reset_n);
      ring_word_t sent;
      ring_count++;

      // Output of the word driven two cycles ago
      ring_out_hist[ring_count % 64] = seen;
      if (ring_monitor_on) begin
        ring_check(ring_count);
      end else begin
        ring_answer_hist[ring_count % 64] = 1'b0;
      end
      sent = ring_in_hist[(ring_count - 2) % 64];
      if (sent.tag != 0 && !sent.cmd) begin
        ring_done[sent.tag]     = 1'b1;
        ring_answered[sent.tag] = ring_answer_hist[(ring_count - 1) % 64]
                                  && ring_in_hist[(ring_count - 3) % 64].tag == sent.tag
                                  && ring_out_hist[ring_count % 64][17];
        ring_result[sent.tag]   = ring_out_hist[ring_count % 64][15:0];
      end

      // Next word, idle cycles carry noise
      if (ring_tx_q.size() != 0) begin
        word = ring_tx_q.pop_front();
      end else begin
        word = idle_word();
      end
      if (word.reset_cycles != 0) begin
        ring_reset_left = word.reset_cycles;
      end
      reset_n = (ring_reset_left == 0);
      if (ring_reset_left > 0) begin
        ring_reset_left--;
      end
      ring_reset_hist[ring_count % 64] = ~reset_n;
      ring_in_hist[ring_count % 64]    = word;
    endfunction

    function automatic ring_word_t command_word(bit write, bit answered, logic [2:0] unit, logic [10:0] address);
      ring_word_t word;
      word       = '0;
      word.valid = 1'b1;
      word.cmd   = 1'b1;
      word.data  = {write, answered, unit, address};
      return word;
    endfunction

    function automatic ring_word_t data_word(logic [15:0] data);
      ring_word_t word;
      word       = '0;
      word.valid = 1'b1;
      word.data  = data;
      return word;
    endfunction

    function automatic ring_word_t idle_word();
      ring_word_t word;
      word      = '0;
      word.cmd  = 1'($urandom);
      word.data = 16'($urandom);
      return word;
    endfunction

    // One frame, retried until this unit answers it
    task automatic ring_access(input bit write, input logic [10:0] address, input logic [15:0] data,
                               input int reset_on_data, output logic [15:0] result);
      ring_word_t command;
      ring_word_t payload;
      int         tag;
      int         waited;
      ring_last_tries = 0;
      forever begin
        ring_last_tries++;
        if (ring_last_tries > 40) begin
          fatal($sformatf("ring frame to %03h never answered", address));
        end
        ring_tag++;
        tag          = ring_tag;
        command      = command_word(write, 1'b0, unit_request, address);
        command.tag  = tag;
        payload      = data_word(data);
        payload.tag  = tag;
        if (ring_last_tries == 1) begin
          payload.reset_cycles = 8'(reset_on_data);
        end
        ring_tx_q.push_back(command);
        ring_tx_q.push_back(payload);
        waited = 0;
        while (!ring_done.exists(tag)) begin
          @(negedge ring_clk);
          waited++;
          if (waited > 2000) begin
            fatal($sformatf("ring frame to %03h did not come back", address));
          end
        end
        if (ring_answered[tag]) begin
          result = ring_result[tag];
          ring_done.delete(tag);
          ring_answered.delete(tag);
          ring_result.delete(tag);
          return;
        end
        ring_done.delete(tag);
        ring_answered.delete(tag);
        ring_result.delete(tag);
      end
    endtask

    task automatic ring_write(logic [10:0] address, logic [15:0] data);
      logic [15:0] result;
      ring_access(1'b1, address, data, 0, result);
    endtask

    task automatic ring_read(input logic [10:0] address, output logic [15:0] data);
      ring_access(1'b0, address, 16'($urandom), 0, data);
    endtask

    // Raw words, for frames that must not be answered
    task automatic ring_send(ring_word_t word);
      ring_tx_q.push_back(word);
    endtask

    task automatic ring_drain();
      while (ring_tx_q.size() != 0) begin
        @(negedge ring_clk);
      end
      repeat (4) @(negedge ring_clk);
    endtask

    task automatic wait_status_clear(int position);
      logic [15:0] status;
      for (int i = 0; i < 200; i++) begin
        ring_read(REG_STATUS, status);
        if (!status[position]) begin
          return;
        end
      end
      fatal($sformatf("STATUS[%0d] never cleared", position));
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    config_t committed;

    function automatic logic [15:0] column_word(config_t c, int i);
      return {6'b0, c.nulls_last[i], c.descending[i], 4'(c.width[i] - 1), 1'b0, c.column_type[i]};
    endfunction

    function automatic logic [15:0] offset_word(config_t c, int i);
      return {2'b0, c.right_offset[i], 2'b0, c.left_offset[i]};
    endfunction

    function automatic int legal_width(int kind);
      case (kind)
        UNSIGNED, SIGNED: return $urandom_range(8, 1);
        FLOAT:            return chance(50) ? 4 : 8;
        DATE:             return 4;
        default:          return $urandom_range(16, 1);
      endcase
    endfunction

    // Columns in a random order with random gaps, separately on each side
    function automatic void place_columns(inout config_t c);
      int order [6];
      int spare;
      int position;
      int gap;
      int swap;
      int pick;
      for (int side = 0; side < 2; side++) begin
        spare = KEY_AREA;
        for (int i = 0; i < c.count; i++) begin
          spare -= c.width[i];
          order[i] = i;
        end
        for (int i = c.count - 1; i > 0; i--) begin
          pick        = $urandom_range(i, 0);
          swap        = order[i];
          order[i]    = order[pick];
          order[pick] = swap;
        end
        position = 0;
        for (int i = 0; i < c.count; i++) begin
          gap = chance(50) ? 0 : $urandom_range(spare, 0);
          spare    -= gap;
          position += gap;
          if (side == 0) begin
            c.left_offset[order[i]] = 6'(position);
          end else begin
            c.right_offset[order[i]] = 6'(position);
          end
          position += c.width[order[i]];
        end
      end
    endfunction

    function automatic config_t one_column(int kind, int width, bit descending, bit nulls_last);
      config_t c;
      c                = '0;
      c.enable         = 1'b1;
      c.count          = 3'd1;
      c.column_type[0] = 3'(kind);
      c.width[0]       = 5'(width);
      c.descending[0]  = descending;
      c.nulls_last[0]  = nulls_last;
      place_columns(c);
      return c;
    endfunction

    function automatic config_t random_config(int count);
      config_t c;
      int      total;
      c        = '0;
      c.enable = 1'b1;
      c.count  = 3'(count);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        total = 0;
        for (int i = 0; i < count; i++) begin
          c.column_type[i] = 3'($urandom_range(4, 0));
          c.width[i]       = 5'(legal_width(c.column_type[i]));
          c.descending[i]  = 1'($urandom);
          c.nulls_last[i]  = 1'($urandom);
          total += c.width[i];
        end
        if (total <= KEY_AREA) begin
          break;
        end
      end
      place_columns(c);
      return c;
    endfunction

    task automatic write_config(config_t c, bit noise);
      config_t spare;
      ring_write(REG_COLUMNS, (noise ? 16'($urandom) & 16'hFFF8 : 16'h0) | 16'(c.count));
      for (int i = 0; i < 6; i++) begin
        if (i < c.count) begin
          ring_write(11'(REG_COLUMN + 2 * i), column_word(c, i) | (noise ? 16'($urandom) & 16'hFC08 : 16'h0));
          ring_write(11'(REG_OFFSET + 2 * i), offset_word(c, i) | (noise ? 16'($urandom) & 16'hC0C0 : 16'h0));
        end else if (noise && chance(40)) begin
          // Unused columns hold stale settings that must be ignored
          spare = random_config(6);
          ring_write(11'(REG_COLUMN + 2 * i), column_word(spare, i));
          ring_write(11'(REG_OFFSET + 2 * i), 16'($urandom) & 16'h3F3F);
        end
      end
      ring_write(REG_CONTROL, (noise ? 16'($urandom) & 16'hFFFE : 16'h0) | 16'(c.enable));
    endtask

    // Commit the live registers; inside a join the commit must stay pending
    task automatic commit_config(bit inside_join);
      logic [15:0] status;
      wait_status_clear(0);
      ring_write(REG_COMMIT, 16'h0001 | (16'($urandom) & 16'hFFFE));
      committed = config_from_model();
      if (inside_join) begin
        ring_read(REG_STATUS, status);
        if (!status[0]) begin
          error("STATUS[0] clear right after a COMMIT inside a join");
        end
      end
    endtask

    // ========================================================================
    // Key encoding, the reference for every row the bench sends
    // ========================================================================

    function automatic logic [383:0] row_key(config_t c, int side, logic [511:0] data, output bit has_null);
      logic [7:0]  key_bytes [48];
      logic [7:0]  raw [16];
      logic [7:0]  coded [16];
      logic [7:0]  marker;
      logic [31:0] single;
      logic [63:0] double;
      logic [383:0] key;
      int          position;
      int          width;
      int          offset;

      for (int b = 0; b < 48; b++) begin
        key_bytes[b] = 8'h00;
      end
      has_null = 1'b0;
      position = 0;
      for (int i = 0; i < 6; i++) begin
        if (i < c.count) begin
          width  = c.width[i];
          offset = (side == 0) ? c.left_offset[i] : c.right_offset[i];
          for (int b = 0; b < 16; b++) begin
            raw[b]   = (offset + b < KEY_AREA) ? data[KEY_LSB + 8 * (offset + b) +: 8] : 8'h00;
            coded[b] = 8'h00;
          end

          if (data[NULL_LSB + i]) begin
            has_null = 1'b1;
            marker   = c.nulls_last[i] ? 8'h02 : 8'h00;
          end else begin
            marker = 8'h01;
            case (c.column_type[i])
              STRING: begin
                for (int b = 0; b < width; b++) begin
                  coded[b] = raw[b];
                end
              end
              FLOAT: begin
                if (width == 4) begin
                  single = {raw[3], raw[2], raw[1], raw[0]};
                  if (single == 32'h8000_0000) begin
                    single = 32'h0;
                  end
                  if (single[30:23] == 8'hFF && single[22:0] != 0) begin
                    single = 32'h7FC0_0000;
                  end
                  single = single[31] ? ~single : {1'b1, single[30:0]};
                  for (int b = 0; b < 4; b++) begin
                    coded[b] = single[31 - 8 * b -: 8];
                  end
                end else begin
                  double = {raw[7], raw[6], raw[5], raw[4], raw[3], raw[2], raw[1], raw[0]};
                  if (double == 64'h8000_0000_0000_0000) begin
                    double = 64'h0;
                  end
                  if (double[62:52] == 11'h7FF && double[51:0] != 0) begin
                    double = 64'h7FF8_0000_0000_0000;
                  end
                  double = double[63] ? ~double : {1'b1, double[62:0]};
                  for (int b = 0; b < 8; b++) begin
                    coded[b] = double[63 - 8 * b -: 8];
                  end
                end
              end
              default: begin
                for (int b = 0; b < width; b++) begin
                  coded[b] = raw[width - 1 - b];
                end
                if (c.column_type[i] == SIGNED || c.column_type[i] == DATE) begin
                  coded[0] ^= 8'h80;
                end
              end
            endcase
            if (c.descending[i]) begin
              for (int b = 0; b < width; b++) begin
                coded[b] = ~coded[b];
              end
            end
          end

          if (position < 48) begin
            key_bytes[position] = marker;
          end
          for (int b = 0; b < width; b++) begin
            if (position + 1 + b < 48) begin
              key_bytes[position + 1 + b] = coded[b];
            end
          end
          position += 1 + width;
        end
      end

      for (int b = 0; b < 48; b++) begin
        key[383 - 8 * b -: 8] = key_bytes[b];
      end
      return key;
    endfunction

    // ========================================================================
    // Join reference: staging entries and the merge of the specification
    // ========================================================================

    beat_t   side_beats [2][$];
    entry_t  side_entries [2][$];
    expect_t model_out [$];
    int      next_join           = 0;
    int      gap_percent         = 0;
    int      gap_max             = 0;
    longint  model_ties_total    = 0;
    longint  model_dropped_total = 0;
    longint  model_order_total   = 0;
    int      join_order_errors   = 0;

    // Entries of both sides from side_beats; returns the order errors
    function automatic int build_entries(config_t c);
      entry_t       entry;
      logic [383:0] previous;
      bit           have_previous;
      bit           has_null;
      int           order_errors;
      order_errors = 0;
      for (int side = 0; side < 2; side++) begin
        side_entries[side].delete();
        have_previous = 1'b0;
        previous      = '0;
        for (int n = 0; n < side_beats[side].size(); n++) begin
          entry          = '0;
          entry.last     = side_beats[side][n].last;
          entry.end_only = side_beats[side][n].data[END_BIT];
          entry.id       = side_beats[side][n].data[31:0];
          if (!entry.end_only) begin
            entry.key      = row_key(c, side, side_beats[side][n].data, has_null);
            entry.has_null = has_null;
            entry.same_key = have_previous && entry.key == previous;
            if (have_previous && entry.key < previous) begin
              order_errors++;
            end
            previous      = entry.key;
            have_previous = 1'b1;
          end
          side_entries[side].push_back(entry);
        end
      end
      return order_errors;
    endfunction

    function automatic void expect_pair(int join_index, logic [31:0] left_id, logic [31:0] right_id);
      expect_t item;
      item            = '0;
      item.data       = {right_id, left_id};
      item.join_index = join_index;
      model_out.push_back(item);
    endfunction

    function automatic void model_join(int join_index, output longint ties, output longint dropped);
      logic [31:0] group [$];
      expect_t     item;
      int          left;
      int          right;
      bit          left_done;
      bit          right_done;
      left       = 0;
      right      = 0;
      left_done  = 1'b0;
      right_done = 1'b0;
      ties       = 0;
      dropped    = 0;
      while (!(left_done && right_done)) begin
        if (left_done) begin
          right_done = side_entries[1][right].last;
          right++;
        end else if (right_done) begin
          left_done = side_entries[0][left].last;
          left++;
        end else if (side_entries[0][left].end_only) begin
          left_done = 1'b1;
          left++;
        end else if (side_entries[1][right].end_only) begin
          right_done = 1'b1;
          right++;
        end else if (side_entries[0][left].key[383:256] < side_entries[1][right].key[383:256]) begin
          left_done = side_entries[0][left].last;
          left++;
        end else if (side_entries[0][left].key[383:256] > side_entries[1][right].key[383:256]) begin
          right_done = side_entries[1][right].last;
          right++;
        end else begin
          ties++;
          if (side_entries[0][left].key[255:0] < side_entries[1][right].key[255:0]) begin
            left_done = side_entries[0][left].last;
            left++;
          end else if (side_entries[0][left].key[255:0] > side_entries[1][right].key[255:0]) begin
            right_done = side_entries[1][right].last;
            right++;
          end else if (side_entries[0][left].has_null) begin
            left_done = side_entries[0][left].last;
            left++;
          end else begin
            // Match: fill a group, then one job per matching left row
            group.delete();
            group.push_back(side_entries[1][right].id);
            while (!side_entries[1][right].last && side_entries[1][right + 1].same_key) begin
              right++;
              if (group.size() < GROUP_ROWS) begin
                group.push_back(side_entries[1][right].id);
              end else begin
                dropped++;
              end
            end
            right_done = side_entries[1][right].last;
            right++;
            forever begin
              foreach (group[g]) begin
                expect_pair(join_index, side_entries[0][left].id, group[g]);
              end
              if (side_entries[0][left].last || !side_entries[0][left + 1].same_key) begin
                break;
              end
              left++;
            end
            left_done = side_entries[0][left].last;
            left++;
          end
        end
      end
      item            = '0;
      item.end_beat   = 1'b1;
      item.join_index = join_index;
      model_out.push_back(item);
    endfunction

    // Queue the beats in side_beats as the next join, with model_out (or any
    // pairs when the input is unsorted) as its expected output
    bit counts_exact = 1'b1;

    task automatic submit_join(config_t c, bit use_model);
      beat_t   beat;
      expect_t item;
      longint  ties;
      longint  dropped;
      int      order_errors;
      order_errors = build_entries(c);
      join_order_errors = order_errors;
      if (use_model) begin
        model_out.delete();
        if (order_errors == 0) begin
          model_join(next_join, ties, dropped);
          model_ties_total    += ties;
          model_dropped_total += dropped;
        end else begin
          item            = '0;
          item.undefined  = 1'b1;
          item.join_index = next_join;
          model_out.push_back(item);
          counts_exact = 1'b0;
        end
      end
      model_order_total += order_errors;

      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < side_beats[side].size(); n++) begin
          beat            = side_beats[side][n];
          beat.join_index = next_join;
          beat.gap        = (gap_percent > 0 && chance(gap_percent)) ? $urandom_range(gap_max, 1) : 0;
          stream_q[side].push_back(beat);
        end
      end
      foreach (model_out[n]) begin
        expect_q.push_back(model_out[n]);
      end
      next_join++;
    endtask

    // ========================================================================
    // Row generation
    // ========================================================================

    row_t         gen_rows [2][$];
    logic [127:0] value_pool [6][$];
    logic [127:0] row_value [6];


    function automatic logic [127:0] width_mask(int width);
      return (width >= 16) ? '1 : ((128'd1 << (8 * width)) - 128'd1);
    endfunction

    function automatic logic [127:0] pool_value(config_t c, int i);
      logic [127:0] value;
      int           width;
      int           pick;
      width = c.width[i];
      value = random_128();
      pick  = $urandom_range(9, 0);
      case (c.column_type[i])
        UNSIGNED: begin
          case (pick)
            0: value = '0;
            1: value = 128'd1;
            2: value = '1;
            3: value = ~128'd1;
            default: ;
          endcase
        end
        SIGNED: begin
          case (pick)
            0: value = '0;
            1: value = 128'd1;
            2: value = '1;
            3: value = 128'd1 << (8 * width - 1);
            4: value = (128'd1 << (8 * width - 1)) - 128'd1;
            5: value = ~128'd1;
            default: ;
          endcase
        end
        FLOAT: begin
          if (width == 4) begin
            value = {96'h0, FLOAT32_EDGES[$urandom_range(15, 0)]};
            if (pick >= 7) begin
              value = {96'h0, $urandom};
              if (value[30:23] == 8'hFF) begin
                value[30] = 1'b0;
              end
            end
          end else begin
            value = {64'h0, FLOAT64_EDGES[$urandom_range(15, 0)]};
            if (pick >= 7) begin
              value = {64'h0, $urandom, $urandom};
              if (value[62:52] == 11'h7FF) begin
                value[62] = 1'b0;
              end
            end
          end
        end
        DATE: begin
          case (pick)
            0: value = 128'h0;
            1: value = 128'h1;
            2: value = 128'hFFFF_FFFF;
            3: value = 128'h8000_0000;
            4: value = 128'h7FFF_FFFF;
            5: value = 128'd19358;
            6: value = {96'h0, 32'(-719162)};
            default: value = {96'h0, 32'($urandom_range(100000, 0) - 50000)};
          endcase
        end
        default: begin
          for (int b = 0; b < 16; b++) begin
            value[8 * b +: 8] = STRING_BYTES[$urandom_range(5, 0)];
          end
          if (pick == 0) begin
            value = '0;
          end else if (pick == 1) begin
            value = '1;
          end
        end
      endcase
      return value & width_mask(width);
    endfunction

    function automatic void make_pools(config_t c, int size);
      for (int i = 0; i < 6; i++) begin
        value_pool[i].delete();
        if (i < c.count) begin
          for (int n = 0; n < size; n++) begin
            value_pool[i].push_back(pool_value(c, i));
          end
        end
      end
    endfunction

    function automatic void put_value(inout logic [511:0] data, input config_t c, input int side, input int i,
                                      input logic [127:0] value);
      int offset;
      offset = (side == 0) ? c.left_offset[i] : c.right_offset[i];
      for (int b = 0; b < c.width[i]; b++) begin
        if (offset + b < KEY_AREA) begin
          data[KEY_LSB + 8 * (offset + b) +: 8] = value[8 * b +: 8];
        end
      end
    endfunction

    // A row from row_value, with noise in every byte that the key does not use
    function automatic logic [511:0] explicit_row(config_t c, int side, logic [5:0] nulls);
      logic [511:0] data;
      data          = random_512();
      data[END_BIT] = 1'b0;
      for (int i = 0; i < c.count; i++) begin
        data[NULL_LSB + i] = nulls[i];
        if (!nulls[i]) begin
          put_value(data, c, side, i, row_value[i]);
        end
      end
      return data;
    endfunction

    function automatic logic [511:0] pool_row(config_t c, int side, int null_percent);
      logic [5:0] nulls;
      nulls = '0;
      for (int i = 0; i < c.count; i++) begin
        nulls[i]     = chance(null_percent);
        row_value[i] = value_pool[i][$urandom_range(value_pool[i].size() - 1, 0)];
      end
      return explicit_row(c, side, nulls);
    endfunction

    function automatic void add_row(int side, logic [511:0] data);
      row_t row;
      row      = '0;
      row.data = data;
      gen_rows[side].push_back(row);
    endfunction

    function automatic void add_pool_rows(config_t c, int side, int count, int null_percent);
      for (int n = 0; n < count; n++) begin
        add_row(side, pool_row(c, side, null_percent));
      end
    endfunction

    // Turn gen_rows into a join: keys, sort, row IDs, and the end of each
    // side as tlast on its last row or as a trailing end-only beat
    task automatic queue_join(config_t c, bit left_end_beat, bit right_end_beat, bit sorted);
      beat_t beat;
      row_t  row;
      bit    has_null;
      bit    end_beat;
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < gen_rows[side].size(); n++) begin
          row          = gen_rows[side][n];
          row.key      = row_key(c, side, row.data, has_null);
          row.has_null = has_null;
          gen_rows[side][n] = row;
        end
        if (sorted) begin
          gen_rows[side].sort() with (item.key);
        end
        side_beats[side].delete();
        for (int n = 0; n < gen_rows[side].size(); n++) begin
          beat                = '0;
          beat.data           = gen_rows[side][n].data;
          beat.data[31:0]     = $urandom;
          beat.data[END_BIT]  = 1'b0;
          side_beats[side].push_back(beat);
        end
        end_beat = (side == 0) ? left_end_beat : right_end_beat;
        if (side_beats[side].size() == 0 || end_beat) begin
          beat               = '0;
          beat.data          = random_512();
          beat.data[END_BIT] = 1'b1;
          beat.last          = 1'b1;
          side_beats[side].push_back(beat);
        end else begin
          beat      = side_beats[side].pop_back();
          beat.last = 1'b1;
          side_beats[side].push_back(beat);
        end
        gen_rows[side].delete();
      end
      submit_join(c, 1'b1);
    endtask

    // ========================================================================
    // Counters and snapshots
    // ========================================================================

    logic [31:0] snapshot_value [7];
    logic [15:0] snapshot_longest;
    longint      base_rows [2];
    longint      base_pairs;
    longint      base_stalls;
    longint      base_ties;
    longint      base_dropped;
    longint      base_order;

    function automatic void clear_baseline();
      base_rows[0] = rows_total[0];
      base_rows[1] = rows_total[1];
      base_pairs   = pairs_total;
      base_stalls  = stalls_total;
      base_ties    = model_ties_total;
      base_dropped = model_dropped_total;
      base_order   = model_order_total;
      counts_exact = 1'b1;
    endfunction

    function automatic longint bench_count(int k);
      case (k)
        ROWS_LEFT:    return rows_total[0] - base_rows[0];
        ROWS_RIGHT:   return rows_total[1] - base_rows[1];
        PAIRS:        return pairs_total - base_pairs;
        TIES:         return model_ties_total - base_ties;
        DROPPED:      return model_dropped_total - base_dropped;
        ORDER_ERRORS: return model_order_total - base_order;
        default:      return stalls_total - base_stalls;
      endcase
    endfunction

    function automatic string counter_name(int k);
      case (k)
        ROWS_LEFT:    return "rows left";
        ROWS_RIGHT:   return "rows right";
        PAIRS:        return "pairs";
        TIES:         return "ties";
        DROPPED:      return "dropped rows";
        ORDER_ERRORS: return "order errors";
        default:      return "stall cycles";
      endcase
    endfunction

    task automatic take_snapshot(bit clear);
      wait_status_clear(1);
      ring_write(REG_SNAPSHOT, clear ? 16'h0003 : 16'h0001);
      wait_status_clear(1);
    endtask

    task automatic read_snapshot();
      logic [15:0] low;
      logic [15:0] high;
      for (int k = 0; k < 7; k++) begin
        ring_read(11'(REG_COUNTER + 2 * k), low);
        ring_read(11'(REG_COUNTER + 2 * k + 1), high);
        snapshot_value[k] = {high, low};
      end
      ring_read(REG_LONGEST_TIE, snapshot_longest);
    endtask

    task automatic wait_drained(string label, longint limit);
      longint start;
      start = cycle;
      while (stream_q[0].size() != 0 || stream_q[1].size() != 0 || stream_busy[0] || stream_busy[1]
             || expect_q.size() != 0) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fatal({$sformatf("%s: joins did not finish in %0d cycles: %0d pair beats still expected ", label, limit,
                           expect_q.size()),
                 $sformatf("(next of join %0d), beats queued %0d left %0d right",
                           (expect_q.size() != 0) ? int'(expect_q[0].join_index) : -1, stream_q[0].size(),
                           stream_q[1].size())});
        end
      end
      wait_cycles(24);
    endtask

    // Snapshot when idle and compare every counter with the bench's count
    task automatic check_counters(string label, bit clear);
      longint expected;
      wait_drained(label, 200000);
      take_snapshot(clear);
      read_snapshot();
      for (int k = 0; k < 7; k++) begin
        if (!counts_exact && (k == TIES || k == DROPPED)) begin
          continue;
        end
        expected = bench_count(k);
        if (snapshot_value[k] != 32'(expected)) begin
          error($sformatf("%s: counter %s reads %0d, expected %0d", label, counter_name(k), snapshot_value[k], expected));
        end
      end
      if (counts_exact) begin
        if (bench_count(TIES) == 0 && snapshot_longest != 0) begin
          error($sformatf("%s: LONGEST_TIE reads %0d with no tie", label, snapshot_longest));
        end else if (bench_count(TIES) != 0 && (snapshot_longest == 0 || snapshot_longest > 5)) begin
          error($sformatf("%s: LONGEST_TIE reads %0d, a tie must take 1 to 5 cycles", label, snapshot_longest));
        end
      end
      if (clear) begin
        clear_baseline();
      end
    endtask

    // ========================================================================
    // Join flow
    // ========================================================================

    task automatic wait_join_open(int join_index);
      longint start;
      start = cycle;
      while (newest_join_seen < join_index) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          fatal($sformatf("join %0d never opened (newest beat taken from join %0d)", join_index, newest_join_seen));
        end
      end
    endtask

    // Hold the current join open, commit the next set inside it, release it
    task automatic change_config(config_t c, int held_join);
      wait_join_open(held_join);
      write_config(c, 1'b1);
      commit_config(1'b1);
      allowed_last = 32'h7fff_ffff;
    endtask

    task automatic queue_pool_join(config_t c, int left_rows, int right_rows, int null_percent);
      add_pool_rows(c, 0, left_rows, null_percent);
      add_pool_rows(c, 1, right_rows, null_percent);
      queue_join(c, chance(30), chance(30), 1'b1);
    endtask

    // Drivers and sink drop the aborted join once the ports have closed
    task automatic core_reset_drop();
      stream_flush[0] = 1'b1;
      stream_flush[1] = 1'b1;
      sink_flush      = 1'b1;
      while (stream_flush[0] || stream_flush[1] || sink_flush) begin
        @(negedge clk);
      end
      last_done_join[0] = next_join - 1;
      last_done_join[1] = next_join - 1;
      allowed_last      = 32'h7fff_ffff;
      clear_baseline();
    endtask

    // Core reset while both sides offer rows; returns once the drivers and
    // the sink have dropped the aborted join
    int reset_hold_cycles = 0;

    task automatic core_reset(int low_cycles, bit while_busy);
      longint start;
      start = cycle;
      do begin
        @(negedge clk);
      end while (while_busy && !(stream_busy[0] && stream_busy[1]) && cycle - start < 2000);
      core_reset_n = 1'b0;
      core_reset_drop();
      reset_hold_cycles = low_cycles;
      fork
        begin
          wait_cycles(reset_hold_cycles);
          core_reset_n = 1'b1;
        end
      join_none
    endtask

    // rst_n low for exactly two clk cycles, the shortest reset allowed. The
    // pulse is counted down where the pin is driven, so that it cannot lose
    // a cycle to the order of the processes at a clock edge.
    int core_reset_pulse = 0;

    function automatic logic core_reset_pin();
      if (core_reset_pulse > 0) begin
        core_reset_pulse--;
        return 1'b0;
      end
      return core_reset_n;
    endfunction

    task automatic core_reset_shortest();
      core_reset_pulse = 2;
      core_reset_drop();
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    // Runs that start with both reset pins high and pulse them: 1 ring
    // first, then core, both at their shortest; 2 core first, with
    // ring_rst_n falling before rst_n rises; 3 and 4 ring pulses of 5 and 6
    // cycles, each with a core pulse of 6 cycles falling just after the
    // ring's edge a+2, the second one ring cycle later at another phase of
    // clk. A core pulse of 6 cycles ends while the core still sees the ring
    // side's levels from before its reset.
    int power_up = 0;

    function automatic int power_up_order(string name);
      case (name)
        "ring_reset": return 1;
        "core_reset": return 2;
        "ring":       return 3;
        "hazards":    return 4;
        default:      return 0;
      endcase
    endfunction

    task automatic power_up_pulses();
      realtime ring_fall;
      repeat ((power_up == 4) ? 2 : 1) @(posedge ring_clk);
      ring_fall = $realtime + RING_PERIOD / 2;
      case (power_up)
        1: begin
          ring_reset_left = 2;
          core_pulse(2, ring_fall + core_cycles(1));
        end
        2: begin
          ring_reset_left = 2;
          core_pulse(2, ring_fall - core_cycles(1.5));
        end
        default: begin
          ring_reset_left = (power_up == 3) ? 5 : 6;
          core_pulse(6, ring_fall + 2.5 * RING_PERIOD);
        end
      endcase

      // Monitors from cycle a+1 of the core pulse and after the ring pulse
      while (!core_reset_seen[1]) begin
        @(negedge clk);
      end
      core_monitor_on = 1'b1;
      fork
        watch_power_up();
      join_none
      while (ring_reset_left != 0) begin
        @(negedge ring_clk);
      end
      repeat (2) @(negedge ring_clk);
      ring_monitor_on = 1'b1;
      wait_cycles(40);
    endtask

    task automatic watch_power_up();
      forever begin
        @(negedge clk);
        if (committed.enable) begin
          return;
        end
        if (left_tready !== 1'b0 || right_tready !== 1'b0 || pair_tvalid !== 1'b0) begin
          error($sformatf("power-up: left_tready %b, right_tready %b, pair_tvalid %b before a COMMIT with enable 1",
                          left_tready, right_tready, pair_tvalid));
          return;
        end
      end
    endtask

    task automatic bench_start();
      model_reset();
      for (int i = 0; i < 64; i++) begin
        ring_in_hist[i]     = '0;
        ring_out_hist[i]    = '0;
        ring_reset_hist[i]  = 1'b1;
        ring_answer_hist[i] = 1'b0;
      end
      for (int side = 0; side < 2; side++) begin
        stream_busy[side]    = 1'b0;
        stream_flush[side]   = 1'b0;
        rows_total[side]     = 0;
        beats_total[side]    = 0;
        last_done_join[side] = -1;
        first_stall[side]    = -1;
        stream_current[side]    = '0;
        stream_presenting[side] = 1'b0;
        stream_after_last[side] = 1'b0;
        stream_waited[side]     = 0;
      end
      clear_baseline();
      committed = '0;
      if (power_up != 0) begin
        core_reset_n    = 1'b1;
        ring_reset_left = 0;
      end

      pins_live = 1'b1;
      if (power_up != 0) begin
        power_up_pulses();
        return;
      end

      // Both resets from time zero; the ring reset ends first
      wait_cycles(4);
      core_monitor_on = 1'b1;
      while (ring_reset_left != 0) begin
        @(negedge ring_clk);
      end
      repeat (2) @(negedge ring_clk);
      ring_monitor_on = 1'b1;
      wait_cycles(8);
      @(negedge clk);
      core_reset_n = 1'b1;
      wait_cycles(40);
    endtask

    // ========================================================================
    // Test: workload
    // Throughput figures and the activity for power. A long stretch of
    // distinct prefixes, a long cross product and prefix ties with different
    // tails (design review, finding 5).
    // ========================================================================

    task automatic test_workload();
      config_t     c;
      logic [63:0] value;
      int          remaining [2];
      int          side;
      longint      window_start;
      longint      rows_start;
      longint      rows_window;
      real         rows_per_cycle;
      real         pairs_per_cycle;
      int          stretch_join;
      int          cross_join;

      watchdog_cycles = 60000;
      c                = '0;
      c.enable         = 1'b1;
      c.count          = 3'd2;
      c.column_type[0] = UNSIGNED;
      c.width[0]       = 5'd8;
      c.column_type[1] = UNSIGNED;
      c.width[1]       = 5'd8;
      place_columns(c);
      write_config(c, 1'b0);
      commit_config(1'b0);
      pair_ready_percent = 100;

      // Distinct prefixes, both sides interleaved at random
      value        = {32'h0000_0100, $urandom};
      remaining[0] = 2500;
      remaining[1] = 2500;
      while (remaining[0] + remaining[1] > 0) begin
        side = ($urandom_range(remaining[0] + remaining[1] - 1, 0) < remaining[0]) ? 0 : 1;
        value += $urandom_range(3, 1);
        row_value[0] = {64'h0, value};
        row_value[1] = random_128();
        add_row(side, explicit_row(c, side, 6'b0));
        remaining[side]--;
      end
      stretch_join = next_join;
      queue_join(c, 1'b0, 1'b0, 1'b1);

      // Cross products of 16 left rows with 256 right rows, twice
      cross_join = next_join;
      for (int key = 0; key < 2; key++) begin
        row_value[0] = {64'h0, 64'h4000_0000_0000_0000 + 64'(key)};
        row_value[1] = {64'h0, 64'h0123_4567_89AB_CDEF};
        for (int n = 0; n < 16; n++) begin
          add_row(0, explicit_row(c, 0, 6'b0));
        end
        for (int n = 0; n < 256; n++) begin
          add_row(1, explicit_row(c, 1, 6'b0));
        end
      end
      queue_join(c, 1'b0, 1'b0, 1'b1);

      // Prefix ties: equal first column and upper bytes of the second, the
      // lowest two bytes fall in the tail
      for (side = 0; side < 2; side++) begin
        for (int n = 0; n < 300; n++) begin
          row_value[0] = {64'h0, 64'h7000_0000_0000_0000 + 64'($urandom_range(2, 0))};
          row_value[1] = {64'h0, $urandom_range(1, 0) ? 32'h5555_0000 : 32'h5555_0001, 16'h0, 16'($urandom_range(15, 0))};
          add_row(side, explicit_row(c, side, {4'b0, chance(2), 1'b0}));
        end
      end
      queue_join(c, 1'b0, 1'b0, 1'b1);

      // Rows window, once both sides have been held back by full staging
      wait_join_open(stretch_join);
      first_stall[0] = -1;
      first_stall[1] = -1;
      watch_stall    = 1'b1;
      while (first_stall[0] < 0 || first_stall[1] < 0) begin
        @(negedge clk);
        if (newest_join_seen != stretch_join || cycle > 20000) begin
          fatal("the staging buffers never filled during the stretch of distinct prefixes");
        end
      end
      watch_stall = 1'b0;
      wait_cycles(300);
      window_start = cycle;
      rows_start   = rows_total[0] + rows_total[1];
      wait_cycles(3000);
      rows_window = rows_total[0] + rows_total[1] - rows_start;
      if (newest_join_seen != stretch_join || stream_q[0].size() == 0 || stream_q[1].size() == 0) begin
        fatal("the rows window reached the end of the stretch of distinct prefixes");
      end
      rows_per_cycle = real'(rows_window) / real'(cycle - window_start);

      check_counters("workload", 1'b0);
      if (!join_pairs.exists(cross_join) || join_pairs[cross_join] != 8192) begin
        fatal("cross product pairs missing");
      end
      pairs_per_cycle = real'(join_pairs[cross_join]) / real'(join_last_pair[cross_join] - join_first_pair[cross_join] + 1);

      $display("FIGURE rows_per_cycle %0.3f", rows_per_cycle);
      $display("FIGURE pairs_per_cycle %0.3f", pairs_per_cycle);
      $display("FIGURE tie_cycles %0d", snapshot_longest[3:0]);
      $display("workload: %0d ties, %0d pairs in all", snapshot_value[TIES], snapshot_value[PAIRS]);
    endtask

    // ========================================================================
    // Test: types
    // Every column type, both directions and both null orders, column
    // counts 1 to 6, each join's set committed inside the join before it
    // (design review, finding 4).
    // ========================================================================

    task automatic test_types();
      config_t configs [$];
      config_t c;

      watchdog_cycles = 60000;
      configs.push_back(one_column(UNSIGNED, 4, 1'b0, 1'b0));
      configs.push_back(one_column(UNSIGNED, 1, 1'b1, 1'b1));
      configs.push_back(one_column(UNSIGNED, 8, 1'b1, 1'b0));
      configs.push_back(one_column(SIGNED, 4, 1'b0, 1'b1));
      configs.push_back(one_column(SIGNED, 1, 1'b1, 1'b0));
      configs.push_back(one_column(SIGNED, 8, 1'b0, 1'b0));
      configs.push_back(one_column(FLOAT, 4, 1'b0, 1'b0));
      configs.push_back(one_column(FLOAT, 4, 1'b1, 1'b1));
      configs.push_back(one_column(FLOAT, 8, 1'b0, 1'b1));
      configs.push_back(one_column(FLOAT, 8, 1'b1, 1'b0));
      configs.push_back(one_column(DATE, 4, 1'b0, 1'b1));
      configs.push_back(one_column(DATE, 4, 1'b1, 1'b0));
      configs.push_back(one_column(STRING, 16, 1'b0, 1'b0));
      configs.push_back(one_column(STRING, 1, 1'b1, 1'b1));
      configs.push_back(one_column(STRING, 7, 1'b0, 1'b1));
      for (int count = 2; count <= 6; count++) begin
        configs.push_back(random_config(count));
      end

      // Six columns that fill the key area
      c                = '0;
      c.enable         = 1'b1;
      c.count          = 3'd6;
      c.column_type    = {3'(STRING), 3'(UNSIGNED), 3'(DATE), 3'(FLOAT), 3'(SIGNED), 3'(FLOAT)};
      c.width          = {5'd16, 5'd2, 5'd4, 5'd4, 5'd6, 5'd8};
      c.descending     = 6'b101010;
      c.nulls_last     = 6'b110001;
      place_columns(c);
      configs.push_back(c);

      write_config(configs[0], 1'b1);
      commit_config(1'b0);
      gap_percent = 20;
      gap_max     = 3;
      pair_ready_percent = 80;
      foreach (configs[k]) begin
        allowed_last = next_join;
        make_pools(configs[k], 5);
        queue_pool_join(configs[k], 40 + $urandom_range(10, 0), 40 + $urandom_range(10, 0), 12);
        if (k + 1 < configs.size()) begin
          change_config(configs[k + 1], next_join - 1);
        end else begin
          allowed_last = 32'h7fff_ffff;
        end
      end
      check_counters("types", 1'b0);
    endtask

    // ========================================================================
    // Test: groups
    // Right groups of 512 and 513 rows with the overflow counted, prefix
    // ties with different tails, a tie right after an advance, a tie decided
    // by the last key byte (design review, finding 5), unsorted input.
    // ========================================================================

    function automatic void add_tie_row(config_t c, int side, logic [63:0] first, logic [15:0] tail);
      row_value[0] = {64'h0, first};
      row_value[1] = {64'h0, 48'h0000_ABCD_0000, tail};
      add_row(side, explicit_row(c, side, 6'b0));
    endfunction

    task automatic test_groups();
      config_t     narrow;
      config_t     pair_key;
      config_t     wide;
      int          held;

      watchdog_cycles = 80000;
      narrow = one_column(UNSIGNED, 4, 1'b0, 1'b0);
      write_config(narrow, 1'b0);
      commit_config(1'b0);

      // Groups of 512 and 513 on consecutive keys, and single rows
      allowed_last = next_join;
      row_value[0] = 128'd1;   add_row(0, explicit_row(narrow, 0, 6'b0));
      row_value[0] = 128'd2;   add_row(1, explicit_row(narrow, 1, 6'b0));
      for (int n = 0; n < 3; n++) begin
        row_value[0] = 128'd5; add_row(0, explicit_row(narrow, 0, 6'b0));
      end
      for (int n = 0; n < 512; n++) begin
        row_value[0] = 128'd5; add_row(1, explicit_row(narrow, 1, 6'b0));
      end
      for (int n = 0; n < 2; n++) begin
        row_value[0] = 128'd7; add_row(0, explicit_row(narrow, 0, 6'b0));
      end
      for (int n = 0; n < 513; n++) begin
        row_value[0] = 128'd7; add_row(1, explicit_row(narrow, 1, 6'b0));
      end
      row_value[0] = 128'd9;  add_row(0, explicit_row(narrow, 0, 6'b0));
      row_value[0] = 128'd9;  add_row(1, explicit_row(narrow, 1, 6'b0));
      row_value[0] = 128'd9;  add_row(1, explicit_row(narrow, 1, 6'b0));
      row_value[0] = 128'd10; add_row(0, explicit_row(narrow, 0, 6'b0));
      row_value[0] = 128'd11; add_row(1, explicit_row(narrow, 1, 6'b0));
      queue_join(narrow, 1'b0, 1'b0, 1'b1);

      pair_key                = '0;
      pair_key.enable         = 1'b1;
      pair_key.count          = 3'd2;
      pair_key.column_type[0] = UNSIGNED;
      pair_key.width[0]       = 5'd8;
      pair_key.column_type[1] = UNSIGNED;
      pair_key.width[1]       = 5'd8;
      place_columns(pair_key);
      change_config(pair_key, next_join - 1);

      // Prefix ties at random: few prefixes, many tails
      allowed_last = 32'h7fff_ffff;
      pair_ready_percent = 70;
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 250; n++) begin
          add_tie_row(pair_key, side, 64'(10 + $urandom_range(2, 0)), 16'($urandom_range(11, 0)));
        end
      end
      queue_join(pair_key, 1'b0, 1'b0, 1'b1);

      // Tie right after an advance, then each outcome of the tail compare
      add_tie_row(pair_key, 0, 64'd1, 16'd0);
      add_tie_row(pair_key, 0, 64'd2, 16'd5);
      add_tie_row(pair_key, 0, 64'd2, 16'd7);
      add_tie_row(pair_key, 0, 64'd3, 16'd0);
      add_tie_row(pair_key, 1, 64'd2, 16'd6);
      add_tie_row(pair_key, 1, 64'd2, 16'd7);
      add_tie_row(pair_key, 1, 64'd3, 16'd1);
      queue_join(pair_key, 1'b0, 1'b0, 1'b1);
      check_counters("groups", 1'b1);

      // Keys that differ only in the last key byte
      wide             = '0;
      wide.enable      = 1'b1;
      wide.count       = 3'd6;
      for (int i = 0; i < 6; i++) begin
        wide.column_type[i] = UNSIGNED;
        wide.width[i]       = (i < 4) ? 5'd8 : 5'd4;
      end
      place_columns(wide);
      allowed_last = next_join;
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 40; n++) begin
          for (int i = 0; i < 6; i++) begin
            row_value[i] = {64'h0, 64'h0102_0304_0506_0708};
          end
          row_value[5] = {96'h0, 24'hA5A5A5, 8'($urandom_range(5, 0))};
          add_row(side, explicit_row(pair_key, side, 6'b0));
        end
      end
      queue_join(pair_key, 1'b0, 1'b1, 1'b1);
      change_config(wide, next_join - 1);
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 60; n++) begin
          for (int i = 0; i < 6; i++) begin
            row_value[i] = {64'h0, 64'h0102_0304_0506_0708};
          end
          row_value[5] = {96'h0, 24'hA5A5A5, 8'($urandom_range(5, 0))};
          add_row(side, explicit_row(wide, side, 6'b0));
        end
      end
      queue_join(wide, 1'b0, 1'b0, 1'b1);
      check_counters("groups, last byte", 1'b1);

      // Unsorted input, then a sorted join whose first key is below the last
      // one; the result of the first is undefined but it must end
      make_pools(wide, 6);
      add_pool_rows(wide, 0, 50, 5);
      add_pool_rows(wide, 1, 50, 5);
      queue_join(wide, 1'b0, 1'b0, 1'b0);
      held = join_order_errors;
      if (held == 0) begin
        fatal("the unsorted join came out sorted");
      end
      add_pool_rows(wide, 0, 30, 5);
      add_pool_rows(wide, 1, 30, 5);
      queue_join(wide, 1'b0, 1'b0, 1'b1);
      check_counters("groups, unsorted", 1'b1);
    endtask

    // ========================================================================
    // Test: backpressure
    // Random pair_tready, long stalls that fill the pair FIFO, random gaps
    // on both row ports, AXI stability at the pair port
    // (design review, finding 1).
    // ========================================================================

    task automatic test_backpressure();
      config_t c;
      watchdog_cycles = 80000;
      c                = '0;
      c.enable         = 1'b1;
      c.count          = 3'd2;
      c.column_type[0] = SIGNED;
      c.width[0]       = 5'd2;
      c.descending[0]  = 1'b1;
      c.column_type[1] = STRING;
      c.width[1]       = 5'd3;
      place_columns(c);
      write_config(c, 1'b1);
      commit_config(1'b0);

      gap_percent        = 30;
      gap_max            = 4;
      pair_ready_percent = 50;
      for (int n = 0; n < 5; n++) begin
        make_pools(c, 3);
        queue_pool_join(c, 40 + $urandom_range(20, 0), 80 + $urandom_range(40, 0), 4);
      end

      wait_cycles(1500);
      pair_hold_low = 1'b1;
      wait_cycles(2000);
      pair_hold_low      = 1'b0;
      pair_ready_percent = 10;
      wait_cycles(2000);
      pair_ready_percent = 90;
      wait_cycles(1000);
      for (int n = 0; n < 20; n++) begin
        pair_hold_low = 1'b1;
        wait_cycles($urandom_range(60, 1));
        pair_hold_low = 1'b0;
        wait_cycles($urandom_range(20, 1));
      end
      pair_ready_percent = 35;
      check_counters("backpressure", 1'b0);
    endtask

    // ========================================================================
    // Test: joins
    // Back-to-back joins that never pause (design review, finding 3), empty
    // sides and two empty sides (design review, finding 2), a join whose
    // pairs leave long before its end (design review, finding 1), and
    // configuration writes and a commit during a join that take effect only
    // at the next join (design review, finding 4).
    // ========================================================================

    function automatic void add_int_row(config_t c, int side, int value);
      row_value[0] = {96'h0, 32'(value)};
      row_value[1] = 128'h0;
      add_row(side, explicit_row(c, side, 6'b0));
    endfunction

    function automatic void add_two_column_row(config_t c, int side, int first, int second);
      row_value[0] = {96'h0, 32'(first)};
      row_value[1] = {112'h0, 16'(second)};
      add_row(side, explicit_row(c, side, 6'b0));
    endfunction

    task automatic test_joins();
      config_t single;
      config_t one;
      config_t two;
      config_t moved;
      longint  base;
      longint  mark;
      int      join_index;
      int      left_count;
      int      right_count;

      watchdog_cycles = 80000;
      single = one_column(SIGNED, 4, 1'b0, 1'b0);
      write_config(single, 1'b0);
      commit_config(1'b0);
      pair_ready_percent = 100;

      // The second join's first rows carry the key that ended the first one
      add_int_row(single, 0, 7);
      add_int_row(single, 1, 7);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      add_int_row(single, 0, 7);
      add_int_row(single, 0, 9);
      add_int_row(single, 1, 7);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      add_int_row(single, 0, -3);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      add_int_row(single, 1, -3);
      add_int_row(single, 1, -3);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      add_int_row(single, 0, 2);
      add_int_row(single, 1, 2);
      queue_join(single, 1'b1, 1'b1, 1'b1);

      // Many short joins at full rate, some with empty sides
      for (int n = 0; n < 40; n++) begin
        left_count  = chance(20) ? 0 : $urandom_range(5, 1);
        right_count = chance(20) ? 0 : $urandom_range(5, 1);
        for (int r = 0; r < left_count; r++) begin
          add_int_row(single, 0, $urandom_range(6, 0) - 3);
        end
        for (int r = 0; r < right_count; r++) begin
          add_int_row(single, 1, $urandom_range(6, 0) - 3);
        end
        queue_join(single, chance(30), chance(30), 1'b1);
      end
      check_counters("joins, back to back", 1'b1);

      // Pair of L1 and R1 must leave while R3 is still 1,500 cycles away
      add_int_row(single, 0, 5);
      add_int_row(single, 0, 9);
      add_int_row(single, 1, 5);
      add_int_row(single, 1, 7);
      add_int_row(single, 1, 8);
      join_index = next_join;
      queue_join(single, 1'b0, 1'b0, 1'b1);
      stream_q[1][2].gap = 1500;
      base = beats_total[1];
      while (beats_total[1] < base + 2) begin
        @(negedge clk);
      end
      wait_cycles(300);
      if (expect_q.size() != 1 || !expect_q[0].end_beat || join_pairs[join_index] != 1) begin
        error($sformatf("join %0d: its pair did not leave before the end of the join (%0d beats still expected)",
                        join_index, expect_q.size()));
      end
      wait_drained("joins, late end", 5000);

      // Same with three pairs held back by pair_tready until the gap
      add_int_row(single, 0, 5);
      add_int_row(single, 0, 9);
      add_int_row(single, 1, 5);
      add_int_row(single, 1, 5);
      add_int_row(single, 1, 5);
      add_int_row(single, 1, 7);
      add_int_row(single, 1, 8);
      join_index = next_join;
      queue_join(single, 1'b0, 1'b0, 1'b1);
      stream_q[1][4].gap = 1500;
      pair_hold_low = 1'b1;
      base = beats_total[1];
      while (beats_total[1] < base + 4) begin
        @(negedge clk);
      end
      wait_cycles(100);
      pair_hold_low = 1'b0;
      wait_cycles(200);
      if (expect_q.size() != 1 || !expect_q[0].end_beat || join_pairs[join_index] != 3) begin
        error($sformatf("join %0d: its pairs did not leave before the end of the join (%0d beats still expected)",
                        join_index, expect_q.size()));
      end
      wait_drained("joins, late end under back-pressure", 5000);

      // Move to one column at known offsets through a held join
      one                 = '0;
      one.enable          = 1'b1;
      one.count           = 3'd1;
      one.column_type[0]  = SIGNED;
      one.width[0]        = 5'd4;
      one.left_offset[0]  = 6'd0;
      one.right_offset[0] = 6'd8;
      two                 = one;
      two.count           = 3'd2;
      two.column_type[1]  = UNSIGNED;
      two.width[1]        = 5'd2;
      two.left_offset[1]  = 6'd4;
      two.right_offset[1] = 6'd20;
      allowed_last = next_join;
      add_int_row(single, 0, 1);
      add_int_row(single, 0, 2);
      add_int_row(single, 1, 2);
      queue_join(single, 1'b0, 1'b0, 1'b1);
      change_config(one, next_join - 1);

      // A second column written in several steps during a join; rows match
      // on every pair under one column and on a third of them under two
      allowed_last = next_join;
      for (int r = 0; r < 6; r++) begin
        add_two_column_row(two, 0, 40, 16'h0100 * (r % 3));
        add_two_column_row(two, 1, 40, 16'h0100 * (r % 2));
      end
      join_index = next_join;
      queue_join(one, 1'b0, 1'b0, 1'b1);
      wait_join_open(join_index);
      ring_write(REG_COLUMNS, 16'd2);
      wait_cycles(200);
      ring_write(11'(REG_COLUMN + 2), column_word(two, 1));
      wait_cycles(200);
      ring_write(11'(REG_OFFSET + 2), offset_word(two, 1));
      wait_cycles(200);
      allowed_last = next_join;

      // Not committed yet, so the next join still runs on one column
      for (int r = 0; r < 6; r++) begin
        add_two_column_row(two, 0, 41, 16'h0100 * (r % 3));
        add_two_column_row(two, 1, 41, 16'h0100 * (r % 2));
      end
      join_index = next_join;
      queue_join(one, 1'b0, 1'b0, 1'b1);
      wait_join_open(join_index);
      commit_config(1'b1);
      allowed_last = 32'h7fff_ffff;

      // Committed inside that join: the joins after it use two columns
      for (int n = 0; n < 3; n++) begin
        for (int r = 0; r < 6; r++) begin
          add_two_column_row(two, 0, 42 + n, 16'h0100 * (r % 3));
          add_two_column_row(two, 1, 42 + n, 16'h0100 * (r % 2));
        end
        if (n == 2) begin
          allowed_last = next_join;
        end
        queue_join(two, 1'b0, 1'b0, 1'b1);
      end

      // Back to one column at new offsets, with the streams never pausing
      moved = one_column(SIGNED, 4, 1'b1, 1'b0);
      change_config(moved, next_join - 1);
      allowed_last = 32'h7fff_ffff;
      for (int r = 0; r < 8; r++) begin
        add_int_row(moved, 0, $urandom_range(3, 0));
        add_int_row(moved, 1, $urandom_range(3, 0));
      end
      queue_join(moved, 1'b0, 1'b0, 1'b1);
      check_counters("joins, configuration", 1'b0);
    endtask

    // ========================================================================
    // Test: core_reset
    // Core reset alone in mid-traffic, rows offered in the cycle rst_n
    // asserts and in the first cycle the core can accept again, with the
    // ring answering throughout and the last committed set reloaded rather
    // than the live registers (design review, finding 7). The shortest reset
    // the interface allows, while the cursor drains one side. The run starts
    // with the core-first power-up pulses and ends with commit_resets.
    // ========================================================================

    task automatic test_core_reset();
      config_t     c;
      config_t     second;
      config_t     live;
      logic [15:0] value;
      longint      pairs_before;
      longint      base_beats;

      watchdog_cycles = 60000;
      c                 = '0;
      c.enable          = 1'b1;
      c.count           = 3'd2;
      c.column_type[0]  = STRING;
      c.width[0]        = 5'd3;
      c.nulls_last[0]   = 1'b1;
      c.column_type[1]  = SIGNED;
      c.width[1]        = 5'd2;
      c.descending[1]   = 1'b1;
      c.left_offset[0]  = 6'd10;
      c.right_offset[0] = 6'd0;
      c.left_offset[1]  = 6'd0;
      c.right_offset[1] = 6'd20;
      write_config(c, 1'b0);
      commit_config(1'b0);

      // Mid-traffic: pairs waiting in the FIFO, both sides offering rows
      make_pools(c, 4);
      pair_ready_percent = 30;
      queue_pool_join(c, 300, 300, 5);
      pairs_before = pairs_total;
      while (pairs_total < pairs_before + 40) begin
        @(negedge clk);
      end
      core_reset(150, 1'b1);

      // The new join is offered at once and throughout the reset
      make_pools(c, 4);
      queue_pool_join(c, 120, 120, 5);

      // Live registers move away from the committed set while in reset
      live = c;
      live.left_offset[0] = 6'd12;
      ring_read(REG_CONTROL, value);
      if (ring_last_tries != 1) begin
        error("ring frame not answered at the first try during a core reset");
      end
      ring_write(REG_OFFSET, offset_word(live, 0));
      if (ring_last_tries != 1) begin
        error("ring frame not answered at the first try during a core reset");
      end
      ring_read(REG_STATUS, value);
      if (core_reset_n) begin
        error("the core reset ended before the ring accesses");
      end
      check_counters("core reset, first", 1'b0);

      // Second reset with the pair port stalled, so pair_tvalid is withdrawn
      make_pools(c, 2);
      queue_pool_join(c, 100, 100, 0);
      pairs_before = pairs_total;
      pair_ready_percent = 100;
      while (pairs_total < pairs_before + 10) begin
        @(negedge clk);
      end
      pair_hold_low = 1'b1;
      wait_cycles(200);
      core_reset(3, 1'b1);
      pair_hold_low = 1'b0;
      make_pools(c, 3);
      queue_pool_join(c, 60, 60, 5);
      check_counters("core reset, second", 1'b0);

      // Resets while idle, released at every phase of ring_clk, each followed
      // by rows that wait for the reload
      for (int hold = 3; hold < 13; hold++) begin
        core_reset(hold, 1'b0);
        queue_pool_join(c, 6, 6, 5);
        wait_drained("core reset, idle", 5000);
      end
      queue_pool_join(c, 30, 30, 5);
      check_counters("core reset, idle", 1'b0);

      // Shortest reset while the cursor retires one side at full rate. The
      // other side ends late with an end-only beat, so that staging is full
      // when the drain starts, and the reset falls inside the drain. Every
      // row of the next join sorts below the aborted rows, so a row of the
      // aborted join left in the cursor would hide the next join's pairs.
      pair_ready_percent = 100;
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 300; n++) begin
          row_value[0] = {104'h0, 16'(n), 8'hFF};
          row_value[1] = random_128();
          add_row(side, explicit_row(c, side, 6'b0));
        end
        queue_join(c, 1'b0, 1'b0, 1'b1);
        stream_q[1 - side][0].gap = 250;
        base_beats = beats_total[1 - side];
        while (beats_total[1 - side] == base_beats) begin
          @(negedge clk);
        end
        wait_cycles(30);
        if (stream_q[side].size() < 50) begin
          fatal($sformatf("the %s rows ran out before the shortest core reset", side_name(side)));
        end
        core_reset_shortest();
        for (int n = 0; n < 3; n++) begin
          row_value[0] = 128'(n);
          row_value[1] = 128'h0;
          add_row(0, explicit_row(c, 0, 6'b0));
          add_row(1, explicit_row(c, 1, 6'b0));
        end
        queue_join(c, 1'b0, 1'b0, 1'b1);
        wait_drained("core reset, shortest", 5000);
      end
      check_counters("core reset, shortest", 1'b0);

      // A second commit, then a reset: the reload must bring the newer set
      second = random_config(3);
      allowed_last = next_join;
      make_pools(c, 4);
      queue_pool_join(c, 20, 20, 5);
      change_config(second, next_join - 1);
      make_pools(second, 5);
      queue_pool_join(second, 200, 200, 5);
      wait_join_open(next_join - 1);
      wait_cycles(100);
      core_reset(40, 1'b1);
      queue_pool_join(second, 60, 60, 5);
      check_counters("core reset, after a second commit", 1'b0);

      test_commit_resets();
    endtask

    // ========================================================================
    // Test: ring_reset
    // Ring reset alone in mid-frame while the core joins: frames in flight
    // lost and retried, registers back to defaults, and data words arriving
    // as the reset ends taken as lone words, never as commands
    // (design review, finding 6). A core reset afterwards reloads the
    // defaults. The run starts with the ring-first power-up pulses and ends
    // with ring_edges.
    // ========================================================================

    task automatic lone_word_burst(int reset_cycles, int shift);
      ring_word_t word;
      word              = idle_word();
      word.reset_cycles = 8'(reset_cycles);
      ring_send(word);
      for (int n = 0; n < shift; n++) begin
        ring_send(idle_word());
      end
      // Each data word reads as a write of OFFSET_5 to this unit
      for (int n = 0; n < 12; n++) begin
        ring_send(command_word(1'b1, 1'b0, unit_request, 11'(REG_OFFSET + 4)));
        ring_send(data_word({1'b1, 1'b0, unit_request, 11'(REG_OFFSET + 10)}));
      end
      ring_drain();
    endtask

    task automatic test_ring_reset();
      config_t     c;
      config_t     next;
      logic [15:0] value;
      logic [15:0] result;

      watchdog_cycles = 60000;
      unit_request = 3'($urandom_range(7, 0));
      c = one_column(UNSIGNED, 4, 1'b0, 1'b1);
      write_config(c, 1'b1);
      commit_config(1'b0);

      // A slow join that lasts through the ring reset
      make_pools(c, 60);
      gap_percent = 60;
      gap_max     = 4;
      pair_ready_percent = 60;
      queue_pool_join(c, 500, 500, 8);
      make_pools(c, 20);
      queue_pool_join(c, 100, 100, 8);
      wait_join_open(next_join - 2);

      ring_write(11'(REG_OFFSET + 6), 16'h1234);
      ring_access(1'b1, 11'(REG_OFFSET + 8), 16'h0505, 6, result);
      if (ring_last_tries < 2) begin
        error("frame cut by the ring reset was answered at the first try");
      end

      // Defaults after the reset, apart from the retried write
      ring_read(REG_CONTROL, value);
      ring_read(REG_COLUMNS, value);
      ring_read(REG_STATUS, value);
      for (int i = 0; i < 6; i++) begin
        ring_read(11'(REG_COLUMN + 2 * i), value);
        ring_read(11'(REG_OFFSET + 2 * i), value);
      end

      // The reset ends while frames stream in, once on each word parity
      lone_word_burst(7, 0);
      lone_word_burst(8, 0);
      lone_word_burst(8, 1);
      ring_read(11'(REG_OFFSET + 10), value);
      ring_read(11'(REG_OFFSET + 4), value);
      ring_read(REG_STATUS, value);
      if (value != 16'h0) begin
        error($sformatf("STATUS reads %h after a ring reset", value));
      end

      // The core finishes both joins on its shadow set, and opens more
      make_pools(c, 8);
      queue_pool_join(c, 40, 40, 8);
      queue_pool_join(c, 40, 40, 8);
      check_counters("ring reset", 1'b0);

      // Nothing committed since the ring reset: a core reset loads enable 0
      core_reset(10, 1'b0);
      next = one_column(SIGNED, 8, 1'b1, 1'b0);
      make_pools(next, 6);
      gap_percent = 0;
      queue_pool_join(next, 60, 60, 5);
      wait_cycles(800);
      if (newest_join_seen >= next_join - 1) begin
        error("rows accepted after a core reset with no set committed since the ring reset");
      end
      write_config(next, 1'b1);
      commit_config(1'b0);
      check_counters("ring reset, then core reset", 1'b0);

      test_ring_edges();
    endtask

    // ========================================================================
    // Test: ring
    // Ring protocol: other unit numbers, answered frames, lone data and
    // command words, unmapped addresses, read-only registers, counters read
    // while counting, COMMIT while pending (design review, finding 4) and
    // framing of lone words (design review, finding 6). The run starts with
    // power-up pulses of 5 ring and 6 core cycles and ends with
    // snapshot_resets.
    // ========================================================================

    task automatic test_ring();
      config_t     first;
      config_t     second;
      config_t     third;
      logic [15:0] value;
      logic [15:0] again;
      logic [2:0]  other;
      logic [31:0] held_values [7];
      longint      low_bound [7];
      longint      high_bound [7];
      longint      at_request [7];
      longint      at_ack [7];
      int          join_index;
      logic [10:0] unmapped [12];

      watchdog_cycles = 80000;
      unit_request = 3'($urandom_range(7, 0));

      // Defaults, and closed row ports with nothing committed
      first = one_column(UNSIGNED, 2, 1'b0, 1'b0);
      make_pools(first, 5);
      queue_pool_join(first, 30, 30, 5);
      ring_read(REG_CONTROL, value);
      ring_read(REG_COLUMNS, value);
      ring_read(REG_STATUS, value);
      for (int i = 0; i < 6; i++) begin
        ring_read(11'(REG_COLUMN + 2 * i), value);
        ring_read(11'(REG_OFFSET + 2 * i), value);
      end
      for (int k = 0; k < 15; k++) begin
        ring_read(11'(REG_COUNTER + k), value);
        if (value != 16'h0) begin
          error($sformatf("counter register %03h reads %h after reset", REG_COUNTER + k, value));
        end
      end
      if (newest_join_seen >= 0) begin
        error("rows accepted before any set was committed");
      end

      // Field masks
      ring_write(REG_CONTROL, 16'hFFFF);
      ring_write(REG_COLUMNS, 16'hFFFF);
      for (int i = 0; i < 6; i++) begin
        ring_write(11'(REG_COLUMN + 2 * i), 16'hFFFF);
        ring_write(11'(REG_OFFSET + 2 * i), 16'hFFFF);
      end
      ring_read(REG_CONTROL, value);
      ring_read(REG_COLUMNS, value);
      for (int i = 0; i < 6; i++) begin
        ring_read(11'(REG_COLUMN + 2 * i), value);
        ring_read(11'(REG_OFFSET + 2 * i), value);
      end
      ring_write(REG_CONTROL, 16'h0000);

      // Unmapped addresses and aliases of mapped ones
      unmapped = '{11'h005, 11'h00F, 11'h01C, 11'h01F, 11'h02F, 11'h030,
                   11'h100, 11'h400, 11'h410, 11'h401, 11'h7FF, 11'h403};
      foreach (unmapped[n]) begin
        ring_write(unmapped[n], 16'hFFFF);
      end
      foreach (unmapped[n]) begin
        ring_read(unmapped[n], value);
      end
      ring_write(REG_STATUS, 16'hFFFF);
      ring_write(REG_COMMIT | 11'h400, 16'h0001);
      ring_write(REG_SNAPSHOT | 11'h400, 16'h0001);
      ring_read(REG_STATUS, value);
      ring_read(REG_COMMIT, value);
      ring_read(REG_SNAPSHOT, value);
      ring_write(REG_LONGEST_TIE, 16'hFFFF);
      ring_write(REG_COUNTER, 16'hFFFF);
      ring_read(REG_COUNTER, value);
      ring_read(REG_CONTROL, value);
      ring_read(REG_COLUMNS, value);
      ring_read(REG_COLUMN, value);

      // Frames for other units, already answered frames, lone words; the
      // monitor checks that each passes unchanged
      for (int n = 1; n < 8; n++) begin
        other = unit_request + 3'(n);
        ring_send(command_word(1'b1, 1'b0, other, REG_CONTROL));
        ring_send(data_word(16'h0001));
        ring_send(command_word(1'b0, 1'b0, other, REG_COLUMNS));
        ring_send(data_word(16'($urandom)));
        ring_send(command_word(1'b1, 1'b0, other, REG_COMMIT));
        ring_send(data_word(16'h0001));
      end
      ring_send(command_word(1'b1, 1'b1, unit_request, REG_CONTROL));
      ring_send(data_word(16'h0001));
      ring_send(command_word(1'b0, 1'b1, unit_request, REG_COLUMNS));
      ring_send(data_word(16'hBEEF));
      ring_send(command_word(1'b1, 1'b1, unit_request, REG_COMMIT));
      ring_send(data_word(16'h0001));
      ring_send(data_word({1'b1, 1'b0, unit_request, REG_CONTROL}));
      ring_send(data_word(16'h0001));
      ring_send(idle_word());
      ring_send(command_word(1'b1, 1'b0, unit_request, REG_CONTROL));
      ring_send(idle_word());
      ring_send(data_word(16'h0001));
      ring_send(command_word(1'b1, 1'b0, unit_request, REG_CONTROL));
      ring_send(command_word(1'b1, 1'b0, unit_request, 11'(REG_OFFSET + 10)));
      ring_send(data_word(16'h0A0B));
      ring_send(command_word(1'b1, 1'b0, unit_request, REG_COMMIT));
      ring_send(command_word(1'b0, 1'b0, unit_request, REG_STATUS));
      ring_send(idle_word());
      // Frames back to back, mixed with other units
      for (int n = 0; n < 6; n++) begin
        ring_send(command_word(1'b1, 1'b0, unit_request, 11'(REG_OFFSET + 2 * n)));
        ring_send(data_word(16'($urandom)));
        ring_send(command_word(1'b1, 1'b0, unit_request + 3'd1, 11'(REG_OFFSET + 2 * n)));
        ring_send(data_word(16'($urandom)));
        ring_send(command_word(1'b0, 1'b0, unit_request, 11'(REG_OFFSET + 2 * n)));
        ring_send(data_word(16'($urandom)));
      end
      ring_drain();
      ring_read(REG_CONTROL, value);
      ring_read(REG_STATUS, value);
      if (value != 16'h0) begin
        error($sformatf("STATUS reads %h after COMMIT frames that were not this unit's", value));
      end
      wait_cycles(200);
      if (newest_join_seen >= 0) begin
        error("rows accepted after COMMIT frames that were not this unit's");
      end

      // First commit opens the waiting join
      write_config(first, 1'b1);
      commit_config(1'b0);
      check_counters("ring, first join", 1'b1);

      // Counters read while counting, held between snapshots
      make_pools(first, 40);
      gap_percent        = 20;
      gap_max            = 2;
      pair_ready_percent = 50;
      queue_pool_join(first, 300, 300, 0);
      wait_join_open(next_join - 1);
      wait_cycles(300);
      for (int k = 0; k < 7; k++) begin
        low_bound[k] = bench_count(k);
      end
      take_snapshot(1'b0);
      for (int k = 0; k < 7; k++) begin
        high_bound[k] = bench_count(k);
      end
      read_snapshot();
      for (int k = 0; k < 7; k++) begin
        held_values[k] = snapshot_value[k];
        if (k != TIES && k != DROPPED && k != ORDER_ERRORS
            && (snapshot_value[k] < low_bound[k] || snapshot_value[k] > high_bound[k])) begin
          error($sformatf("snapshot while counting: %s reads %0d, outside %0d to %0d", counter_name(k),
                          snapshot_value[k], low_bound[k], high_bound[k]));
        end
      end
      // Held while the counters move on
      wait_cycles(300);
      read_snapshot();
      for (int k = 0; k < 7; k++) begin
        if (snapshot_value[k] != held_values[k]) begin
          error($sformatf("snapshot %s changed from %0d to %0d without a SNAPSHOT write", counter_name(k),
                          held_values[k], snapshot_value[k]));
        end
      end

      // Clear while counting: the counts after it lie between the bounds
      for (int k = 0; k < 7; k++) begin
        at_request[k] = bench_count(k);
      end
      take_snapshot(1'b1);
      for (int k = 0; k < 7; k++) begin
        at_ack[k] = bench_count(k);
      end
      wait_drained("ring, counting", 20000);
      take_snapshot(1'b0);
      read_snapshot();
      foreach (at_ack[k]) begin
        if (k == TIES || k == DROPPED) begin
          continue;
        end
        if (snapshot_value[k] > bench_count(k) - at_request[k] || snapshot_value[k] < bench_count(k) - at_ack[k]) begin
          error($sformatf("counter %s reads %0d after a clear, expected %0d to %0d", counter_name(k),
                          snapshot_value[k], bench_count(k) - at_ack[k], bench_count(k) - at_request[k]));
        end
      end
      take_snapshot(1'b1);
      clear_baseline();

      // COMMIT while a commit is pending is ignored
      second = one_column(UNSIGNED, 2, 1'b1, 1'b0);
      third  = one_column(UNSIGNED, 1, 1'b0, 1'b1);
      gap_percent        = 0;
      pair_ready_percent = 100;
      allowed_last = next_join;
      make_pools(first, 4);
      queue_pool_join(first, 40, 40, 0);
      join_index = next_join - 1;
      wait_join_open(join_index);
      write_config(second, 1'b1);
      commit_config(1'b1);
      write_config(third, 1'b1);
      ring_write(REG_COMMIT, 16'h0001);
      ring_read(REG_STATUS, value);
      if (!value[0]) begin
        error("STATUS[0] clear while a commit waits for the end of the join");
      end
      allowed_last = next_join;
      make_pools(second, 4);
      queue_pool_join(second, 40, 40, 5);
      wait_join_open(next_join - 1);
      commit_config(1'b1);
      allowed_last = 32'h7fff_ffff;
      make_pools(third, 4);
      queue_pool_join(third, 40, 40, 5);
      check_counters("ring, commit while pending", 1'b0);
      ring_read(REG_STATUS, again);

      test_snapshot_resets();
    endtask

    // ========================================================================
    // Test: model
    // Cases written by the Python reference model, replayed and checked
    // against its pair beats; the bench's own reference must agree with it.
    // ========================================================================

    logic [31:0]  case_ring  [64];
    logic [383:0] case_left  [4097];
    logic [383:0] case_right [4097];
    logic [67:0]  case_pairs [16385];
    expect_t      case_expect [$];

    string case_dir = "tests/cases";

    task automatic load_case(string name);
      int file;
      int count;
      foreach (case_ring[n]) begin
        case_ring[n] = 32'hFFFF_FFFF;
      end
      foreach (case_left[n]) begin
        case_left[n] = {1'b1, 383'h0};
        case_right[n] = {1'b1, 383'h0};
      end
      foreach (case_pairs[n]) begin
        case_pairs[n] = {1'b1, 67'h0};
      end
      file = $fopen({case_dir, "/", name, "_ring.mem"}, "r");
      if (file == 0) begin
        fatal($sformatf("case file %s/%s_ring.mem missing", case_dir, name));
      end
      $fclose(file);
      file = $fopen({case_dir, "/", name, "_left.mem"}, "r");
      if (file == 0) begin
        fatal($sformatf("case file %s/%s_left.mem missing", case_dir, name));
      end
      $fclose(file);
      file = $fopen({case_dir, "/", name, "_right.mem"}, "r");
      if (file == 0) begin
        fatal($sformatf("case file %s/%s_right.mem missing", case_dir, name));
      end
      $fclose(file);
      file = $fopen({case_dir, "/", name, "_pairs.mem"}, "r");
      if (file == 0) begin
        fatal($sformatf("case file %s/%s_pairs.mem missing", case_dir, name));
      end
      $fclose(file);
      $readmemh({case_dir, "/", name, "_ring.mem"}, case_ring);
      $readmemh({case_dir, "/", name, "_left.mem"}, case_left);
      $readmemh({case_dir, "/", name, "_right.mem"}, case_right);
      $readmemh({case_dir, "/", name, "_pairs.mem"}, case_pairs);

      for (int side = 0; side < 2; side++) begin
        side_beats[side].delete();
        count = 0;
        for (int n = 0; n < 4097; n++) begin
          beat_t       beat;
          logic [383:0] word;
          word = (side == 0) ? case_left[n] : case_right[n];
          if (word[383] || $isunknown(word)) begin
            break;
          end
          beat        = '0;
          beat.data   = random_512();
          beat.data[358:0] = word[358:0];
          beat.last   = word[359];
          side_beats[side].push_back(beat);
          count++;
        end
        if (count == 0 || !side_beats[side][count - 1].last) begin
          fatal($sformatf("case %s: %s beats missing or without tlast", name, side_name(side)));
        end
      end

      case_expect.delete();
      for (int n = 0; n < 16385; n++) begin
        expect_t item;
        if (case_pairs[n][67] || $isunknown(case_pairs[n])) begin
          break;
        end
        item            = '0;
        item.end_beat   = case_pairs[n][64];
        item.data       = case_pairs[n][63:0];
        item.join_index = next_join;
        case_expect.push_back(item);
      end
      if (case_expect.size() == 0 || !case_expect[case_expect.size() - 1].end_beat) begin
        fatal($sformatf("case %s: pair beats missing or without the end beat", name));
      end
    endtask

    task automatic apply_case_ring(string name, bit inside_join);
      for (int n = 0; n < 64; n++) begin
        if (case_ring[n] == 32'hFFFF_FFFF || $isunknown(case_ring[n])) begin
          break;
        end
        if (case_ring[n][26:16] == REG_COMMIT) begin
          commit_config(inside_join);
        end else begin
          ring_write(case_ring[n][26:16], case_ring[n][15:0]);
        end
      end
    endtask

    // The bench's reference and the case must agree before the case is run
    task automatic queue_case(string name);
      longint ties;
      longint dropped;
      int     order_errors;
      order_errors = build_entries(committed);
      model_out.delete();
      model_join(next_join, ties, dropped);
      if (order_errors != 0) begin
        error($sformatf("case %s: %0d rows out of order under the committed set", name, order_errors));
      end
      if (model_out.size() != case_expect.size()) begin
        error($sformatf("case %s: the bench's reference gives %0d pair beats, the case %0d",
                        name, model_out.size(), case_expect.size()));
      end else begin
        foreach (model_out[n]) begin
          if (model_out[n] != case_expect[n]) begin
            error($sformatf("case %s: beat %0d differs between the bench's reference %s and the case %s", name, n,
                            pair_text(model_out[n].data), pair_text(case_expect[n].data)));
            break;
          end
        end
      end
      model_ties_total    += ties;
      model_dropped_total += dropped;
      model_out = case_expect;
      submit_join(committed, 1'b0);
      $display("case %s: %0d left beats, %0d right beats, %0d pair beats, %0d ties, %0d dropped", name,
               side_beats[0].size(), side_beats[1].size(), case_expect.size(), ties, dropped);
    endtask

    task automatic test_model();
      watchdog_cycles = 60000;
      gap_percent        = 10;
      gap_max            = 3;
      pair_ready_percent = 85;

      load_case("model_a");
      apply_case_ring("model_a", 1'b0);
      allowed_last = next_join;
      queue_case("model_a");
      wait_join_open(next_join - 1);

      load_case("model_b");
      apply_case_ring("model_b", 1'b1);
      allowed_last = 32'h7fff_ffff;
      queue_case("model_b");
      check_counters("model", 1'b0);
    endtask

    // ========================================================================
    // Test: random
    // Seeded random joins checked by the scoreboard: random sets committed
    // inside joins, sizes, empty sides, gaps and back-pressure.
    // ========================================================================

    task automatic test_random();
      config_t c;
      config_t next;
      int      joins;
      int      left_rows;
      int      right_rows;

      watchdog_cycles = 80000;
      unit_request = 3'($urandom_range(7, 0));
      c = random_config($urandom_range(6, 1));
      write_config(c, 1'b1);
      commit_config(1'b0);
      joins = 8;
      for (int n = 0; n < joins; n++) begin
        gap_percent        = $urandom_range(40, 0);
        gap_max            = $urandom_range(6, 1);
        pair_ready_percent = $urandom_range(100, 20);
        make_pools(c, $urandom_range(12, 2));
        left_rows  = chance(10) ? 0 : $urandom_range(200, 1);
        right_rows = chance(10) ? 0 : $urandom_range(200, 1);
        if (n + 1 < joins && chance(60)) begin
          allowed_last = next_join;
          if (left_rows < 2) begin
            left_rows = 2;
          end
          add_pool_rows(c, 0, left_rows, $urandom_range(20, 0));
          add_pool_rows(c, 1, right_rows, $urandom_range(20, 0));
          queue_join(c, chance(30), chance(30), 1'b1);
          next = random_config($urandom_range(6, 1));
          change_config(next, next_join - 1);
          c = next;
        end else begin
          allowed_last = 32'h7fff_ffff;
          add_pool_rows(c, 0, left_rows, $urandom_range(20, 0));
          add_pool_rows(c, 1, right_rows, $urandom_range(20, 0));
          queue_join(c, chance(30), chance(30), 1'b1);
        end
      end
      allowed_last = 32'h7fff_ffff;
      check_counters("random", 1'b0);
    endtask

    // ========================================================================
    // Test: ring_framing
    // Words that reach this unit while the unit upstream is in ring reset:
    // a command whose data word was lost, then idle cycles or a second
    // command, then a lone data word. A ring reset of this unit between a
    // command and its data and between two frames, with an access in the
    // first ring cycle after the reset ends.
    // ========================================================================

    function automatic int new_tag();
      ring_tag++;
      return ring_tag;
    endfunction

    function automatic ring_word_t with_tag(ring_word_t word, int tag);
      word.tag = tag;
      return word;
    endfunction

    // Idle ring cycles, the first of which can start a ring reset
    task automatic ring_idle(int count, int reset_cycles);
      ring_word_t word;
      for (int n = 0; n < count; n++) begin
        word = idle_word();
        if (n == 0) begin
          word.reset_cycles = 8'(reset_cycles);
        end
        ring_send(word);
      end
    endtask

    // Outcome of a data word sent under its own tag, once it has come back
    task automatic expect_tag(string label, int tag, bit answered, logic [15:0] data);
      if (!ring_done.exists(tag)) begin
        error($sformatf("%s: data word %h never came back", label, data));
        return;
      end
      if (ring_answered[tag] != answered) begin
        error($sformatf("%s: frame %s", label, answered ? "not answered" : "answered"));
      end else if (ring_result[tag] !== data) begin
        error($sformatf("%s: data word forwarded as %h, expected %h", label, ring_result[tag], data));
      end
      ring_done.delete(tag);
      ring_answered.delete(tag);
      ring_result.delete(tag);
    endtask

    task automatic expect_register(string label, logic [10:0] address, logic [15:0] expected);
      logic [15:0] value;
      ring_read(address, value);
      if (value !== expected) begin
        error($sformatf("%s: register %03h reads %h, expected %h", label, address, value, expected));
      end
    endtask

    task automatic test_ring_framing();
      logic [10:0] first_address;
      logic [10:0] second_address;
      logic [10:0] third_address;
      logic [15:0] first_value;
      logic [15:0] second_value;
      logic [15:0] third_value;
      logic [15:0] lone;
      logic [15:0] trailing;
      logic [15:0] expected;
      ring_word_t  second_command;
      ring_word_t  word;
      string       label;
      int          gap;
      int          tag;
      int          next_tag;
      int          read_tag;
      bit          answers;

      watchdog_cycles = cycle + 60000;
      unit_request    = 3'd5;

      // The commands target OFFSET_5. The lone data word reads as a write
      // of COLUMN_3, which a node that takes it for a command would change.
      first_address  = 11'(REG_OFFSET + 10);
      second_address = 11'(REG_COLUMN + 6);
      third_address  = 11'(REG_OFFSET + 4);
      first_value    = 16'h0102;
      second_value   = 16'h0021;
      third_value    = 16'h0304;
      lone           = {1'b1, 1'b0, 3'd5, second_address};
      trailing       = 16'h0135;
      ring_write(first_address, first_value);
      ring_write(second_address, second_value);
      ring_write(third_address, third_value);

      // Command, idle cycles, lone data word
      for (int n = 0; n < 4; n++) begin
        gap   = (n == 3) ? 6 : n + 1;
        label = $sformatf("write command, %0d idle, lone data word", gap);
        $display("ring_framing: %s", label);
        tag = new_tag();
        ring_send(command_word(1'b1, 1'b0, 3'd5, first_address));
        ring_idle(gap, 0);
        ring_send(with_tag(data_word(lone), tag));
        if (gap % 2 == 1) begin
          ring_send(data_word(trailing));
        end
        ring_idle(3, 0);
        ring_drain();
        expect_tag(label, tag, 1'b0, lone);
        expect_register(label, first_address, first_value);
        expect_register(label, second_address, second_value);
      end

      // Command, then a second command with the data word
      for (int kind = 0; kind < 6; kind++) begin
        for (gap = 0; gap <= 2; gap += 2) begin
          case (kind)
            0:       second_command = command_word(1'b1, 1'b0, 3'd5, second_address);
            1:       second_command = command_word(1'b1, 1'b0, 3'd4, second_address);
            2:       second_command = command_word(1'b1, 1'b0, 3'd6, first_address);
            3:       second_command = command_word(1'b0, 1'b0, 3'd5, first_address);
            4:       second_command = command_word(1'b1, 1'b1, 3'd5, second_address);
            default: second_command = command_word(1'b0, 1'b0, 3'd5, third_address);
          endcase
          answers  = (kind == 0 || kind == 3 || kind == 5);
          expected = (kind == 3) ? first_value : ((kind == 5) ? third_value : lone);
          label    = $sformatf("write command, %0d idle, command %h, data word", gap, second_command.data);
          $display("ring_framing: %s", label);
          tag = new_tag();
          ring_send(command_word(1'b1, 1'b0, 3'd5, first_address));
          ring_idle(gap, 0);
          ring_send(with_tag(second_command, tag));
          ring_send(with_tag(data_word(lone), tag));
          ring_idle(3, 0);
          ring_drain();
          expect_tag(label, tag, answers, expected);
          expect_register(label, first_address, first_value);
          expect_register(label, second_address, (kind == 0) ? (lone & 16'h03F7) : second_value);
          if (kind == 0) begin
            ring_write(second_address, second_value);
          end
        end
      end

      // Ring resets of this unit. The first word that the node takes after
      // an L-cycle reset is sent L + 3 cycles after the word that starts it.
      for (int cycles = 2; cycles <= 5; cycles += 3) begin
        // Between a command and its data word
        label = $sformatf("write command, %0d-cycle ring reset, its data word first after it", cycles);
        $display("ring_framing: %s", label);
        tag      = new_tag();
        next_tag = new_tag();
        ring_send(command_word(1'b1, 1'b0, 3'd5, first_address));
        ring_idle(cycles + 3, cycles);
        ring_send(with_tag(data_word(lone), tag));
        ring_send(with_tag(command_word(1'b1, 1'b0, 3'd5, third_address), next_tag));
        ring_send(with_tag(data_word(third_value), next_tag));
        ring_idle(3, 0);
        ring_drain();
        expect_tag(label, tag, 1'b0, lone);
        expect_tag({label, ", then a frame"}, next_tag, 1'b1, third_value);
        expect_register(label, first_address, 16'h0000);
        expect_register(label, second_address, 16'h0000);
        expect_register(label, third_address, third_value);

        // Data word lost at the start of the reset, a frame first after it
        label = $sformatf("write command, data word lost to a %0d-cycle ring reset, frame first after it", cycles);
        $display("ring_framing: %s", label);
        tag = new_tag();
        ring_send(command_word(1'b1, 1'b0, 3'd5, first_address));
        word              = data_word(lone);
        word.reset_cycles = 8'(cycles);
        ring_send(word);
        ring_idle(cycles + 2, 0);
        ring_send(with_tag(command_word(1'b1, 1'b0, 3'd5, second_address), tag));
        ring_send(with_tag(data_word(second_value), tag));
        ring_idle(3, 0);
        ring_drain();
        expect_tag(label, tag, 1'b1, second_value);
        expect_register(label, first_address, 16'h0000);
        expect_register(label, second_address, second_value);

        // Between two frames, the second in the first cycle after the reset
        label = $sformatf("frame, %0d-cycle ring reset, frame and read first after it", cycles);
        $display("ring_framing: %s", label);
        tag      = new_tag();
        next_tag = new_tag();
        read_tag = new_tag();
        ring_send(with_tag(command_word(1'b1, 1'b0, 3'd5, first_address), tag));
        ring_send(with_tag(data_word(first_value), tag));
        ring_idle(cycles + 3, cycles);
        ring_send(with_tag(command_word(1'b1, 1'b0, 3'd5, third_address), next_tag));
        ring_send(with_tag(data_word(third_value), next_tag));
        ring_send(with_tag(command_word(1'b0, 1'b0, 3'd5, third_address), read_tag));
        ring_send(with_tag(data_word(16'hFFFF), read_tag));
        ring_idle(3, 0);
        ring_drain();
        expect_tag(label, tag, 1'b1, first_value);
        expect_tag({label, ", write"}, next_tag, 1'b1, third_value);
        expect_tag({label, ", read"}, read_tag, 1'b1, third_value);
        expect_register(label, first_address, 16'h0000);
        expect_register(label, second_address, 16'h0000);

        // Command lost in the last cycle of the reset, its data word first
        label = $sformatf("command lost in the last cycle of a %0d-cycle ring reset, data word first after it", cycles);
        $display("ring_framing: %s", label);
        tag = new_tag();
        ring_idle(cycles + 2, cycles);
        ring_send(command_word(1'b1, 1'b0, 3'd5, first_address));
        ring_send(with_tag(data_word(lone), tag));
        ring_send(data_word(trailing));
        ring_idle(3, 0);
        ring_drain();
        expect_tag(label, tag, 1'b0, lone);
        expect_register(label, first_address, 16'h0000);
        expect_register(label, second_address, 16'h0000);
        expect_register(label, third_address, 16'h0000);
        ring_write(second_address, second_value);
      end
    endtask

    // ========================================================================
    // Test: tie_tails
    // One side advances 1 to 4 times, then its new head ties on the prefix
    // with the other head. The rows passed over have tails below, equal to
    // or above the other head's, so that comparing any of them in place of
    // the new head's tail changes the outcome. Once with full staging and
    // both streams never pausing, once a join per case from empty staging.
    // ========================================================================

    // Column 0 and six bytes of column 1 fill the prefix. The rest of
    // column 1 and all of column 2 form the tail, every byte the tail code.
    function automatic config_t tail_config();
      config_t c;
      c                = '0;
      c.enable         = 1'b1;
      c.count          = 3'd3;
      c.column_type[0] = UNSIGNED;
      c.width[0]       = 5'd8;
      c.column_type[1] = STRING;
      c.width[1]       = 5'd16;
      c.column_type[2] = STRING;
      c.width[2]       = 5'd16;
      place_columns(c);
      return c;
    endfunction

    function automatic void add_tail_row(config_t c, int side, int prefix, logic [7:0] code);
      row_value[0] = {64'h0, 64'(prefix)};
      for (int b = 0; b < 16; b++) begin
        row_value[1][8 * b +: 8] = (b < 6) ? 8'hC3 : code;
        row_value[2][8 * b +: 8] = code;
      end
      add_row(side, explicit_row(c, side, 6'b0));
    endfunction

    function automatic logic [7:0] code_near(logic [7:0] code, int direction);
      if (direction < 0) begin
        return code - 8'($urandom_range(32, 1));
      end else if (direction > 0) begin
        return code + 8'($urandom_range(32, 1));
      end
      return code;
    endfunction

    // Variant 0 to 5 as {new head, rows passed over} against the other
    // head: {below, above}, {above, below}, {equal, below}, {equal, above},
    // {below, equal}, {above, equal}
    function automatic void add_tie_band(config_t c, int side, int advances, int variant, inout int prefix);
      logic [7:0] other_code;
      int         head;
      int         passed;
      other_code = 8'($urandom_range(8'h9F, 8'h60));
      case (variant)
        0:       begin head = -1; passed =  1; end
        1:       begin head =  1; passed = -1; end
        2:       begin head =  0; passed = -1; end
        3:       begin head =  0; passed =  1; end
        4:       begin head = -1; passed =  0; end
        default: begin head =  1; passed =  0; end
      endcase
      for (int n = 0; n < advances; n++) begin
        add_tail_row(c, side, prefix + n, code_near(other_code, passed));
      end
      add_tail_row(c, side, prefix + advances, code_near(other_code, head));
      add_tail_row(c, 1 - side, prefix + advances, other_code);
      prefix += advances + 2;
    endfunction

    task automatic test_tie_tails();
      config_t c;
      int      bands [$];
      int      prefix;
      int      preamble;
      int      band_join;
      int      pick;
      int      swap;
      longint  base [2];

      watchdog_cycles = cycle + 60000;
      c = tail_config();
      switch_config(c);
      gap_percent        = 0;
      pair_ready_percent = 100;

      // Each of 48 bands (side, advances, variant) twice, in random order
      for (int n = 0; n < 96; n++) begin
        bands.push_back(n % 48);
      end
      for (int n = 95; n > 0; n--) begin
        pick        = $urandom_range(n, 0);
        swap        = bands[n];
        bands[n]    = bands[pick];
        bands[pick] = swap;
      end

      // Distinct prefixes that fill both staging buffers ahead of the bands
      preamble = 400;
      for (int n = 0; n < preamble; n++) begin
        add_tail_row(c, 0, 2 * n + 1, 8'($urandom));
        add_tail_row(c, 1, 2 * n + 2, 8'($urandom));
      end
      prefix = 1000;
      foreach (bands[n]) begin
        add_tie_band(c, bands[n] / 24, (bands[n] / 6) % 4 + 1, bands[n] % 6, prefix);
      end
      base[0]   = beats_total[0];
      base[1]   = beats_total[1];
      band_join = next_join;
      queue_join(c, 1'b0, 1'b0, 1'b1);

      wait_join_open(band_join);
      first_stall[0] = -1;
      first_stall[1] = -1;
      watch_stall    = 1'b1;
      while (first_stall[0] < 0 || first_stall[1] < 0) begin
        @(negedge clk);
        if (beats_total[0] - base[0] >= preamble || beats_total[1] - base[1] >= preamble) begin
          error("tie_tails: the first band reached the ports before both staging buffers had filled");
          break;
        end
      end
      watch_stall = 1'b0;

      // The same bands, one a join
      for (int n = 0; n < 48; n++) begin
        prefix = 10;
        add_tie_band(c, n / 24, (n / 6) % 4 + 1, n % 6, prefix);
        queue_join(c, 1'b0, 1'b0, 1'b1);
      end
      check_counters("tie_tails", 1'b0);
      $display("tie_tails: %0d ties, the longest %0d cycles", snapshot_value[TIES], snapshot_longest);
    endtask

    // ========================================================================
    // Test: domain_resets
    // A ring reset alone, short and long, after joins on a committed set,
    // with an odd and an even number of commits since the last ring reset
    // and once in mid-join: the joins after it keep the committed set. The
    // shortest core reset and one of four cycles at eight phases of
    // ring_clk, idle and in mid-traffic: the row ports open again within a
    // bounded time, on the last committed set and not the live registers.
    // ========================================================================

    // Two signed int32 columns at offsets that the default set never reads
    function automatic config_t two_int32(int shift, bit descending);
      config_t c;
      c                 = '0;
      c.enable          = 1'b1;
      c.count           = 3'd2;
      c.column_type[0]  = SIGNED;
      c.width[0]        = 5'd4;
      c.column_type[1]  = SIGNED;
      c.width[1]        = 5'd4;
      c.descending[1]   = descending;
      c.left_offset[0]  = 6'(4 + shift);
      c.left_offset[1]  = 6'(12 + shift);
      c.right_offset[0] = 6'(28 - shift);
      c.right_offset[1] = 6'(20 - shift);
      return c;
    endfunction

    // Fifteen keys, so that a wrong set changes the pairs
    task automatic queue_int32_join(config_t c, int rows);
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < rows; n++) begin
          row_value[0] = {96'h0, 32'($urandom_range(4, 0) - 2)};
          row_value[1] = {96'h0, 32'($urandom_range(2, 0))};
          add_row(side, explicit_row(c, side, 6'b0));
        end
      end
      queue_join(c, 1'b0, 1'b0, 1'b1);
    endtask

    // A join already open on the committed set is held on its end-only
    // beats until the new set is committed, so that the set is loaded at
    // its end and not one join later
    task automatic switch_config(config_t c);
      if (!committed.enable) begin
        write_config(c, 1'b0);
        commit_config(1'b0);
        return;
      end
      allowed_last = next_join;
      add_row(0, random_512());
      add_row(1, random_512());
      queue_join(committed, 1'b1, 1'b1, 1'b1);
      change_config(c, next_join - 1);
    endtask

    // Waits for the queued joins. A port left closed is reported, then
    // opened by committing the expected set again so that the run goes on.
    task automatic finish_joins(string label, config_t c, longint limit);
      logic [15:0] status;
      longint      start;
      start = cycle;
      while (stream_q[0].size() != 0 || stream_q[1].size() != 0 || stream_busy[0] || stream_busy[1]
             || expect_q.size() != 0) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          ring_read(REG_STATUS, status);
          error({$sformatf("%s: joins not done after %0d cycles, left_tready %b, right_tready %b, ", label, limit,
                           left_tready, right_tready),
                 $sformatf("%0d and %0d beats waiting, %0d pair beats expected, STATUS %h",
                           stream_q[0].size() + stream_busy[0], stream_q[1].size() + stream_busy[1],
                           expect_q.size(), status)});
          write_config(c, 1'b0);
          commit_config(1'b0);
          wait_drained(label, 20000);
          return;
        end
      end
      wait_cycles(24);
    endtask

    task automatic ring_reset_pulse(int cycles);
      ring_idle(1, cycles);
      ring_drain();
      while (ring_reset_left != 0) begin
        @(negedge ring_clk);
      end
      repeat (4) @(negedge ring_clk);
    endtask

    // Ring reset, then two joins whose rows are sent after it has ended
    task automatic ring_reset_alone(string label, config_t c, int cycles, bit write_live);
      $display("domain_resets: %s", label);
      ring_reset_pulse(cycles);
      if (write_live) begin
        write_config(one_column(UNSIGNED, 4, 1'b0, 1'b0), 1'b0);
      end
      queue_int32_join(c, 12);
      queue_int32_join(c, 12);
      finish_joins(label, c, 4000);
    endtask

    longint release_cycle;
    longint open_cycle [2];
    bit     reopen_done;

    // Cycle in which rst_n is first sampled high, and the first cycle after
    // it with each tready high
    task automatic watch_reopen(longint limit);
      bit low_seen;
      low_seen      = 1'b0;
      release_cycle = -1;
      open_cycle[0] = -1;
      open_cycle[1] = -1;
      reopen_done   = 1'b0;
      forever begin
        @(negedge clk);
        if (core_reset_seen[0]) begin
          low_seen = 1'b1;
        end else if (low_seen && release_cycle < 0) begin
          release_cycle = cycle;
        end
        if (release_cycle >= 0 && open_cycle[0] < 0 && left_tready === 1'b1) begin
          open_cycle[0] = cycle;
        end
        if (release_cycle >= 0 && open_cycle[1] < 0 && right_tready === 1'b1) begin
          open_cycle[1] = cycle;
        end
        if ((open_cycle[0] >= 0 && open_cycle[1] >= 0) || (release_cycle >= 0 && cycle - release_cycle > limit)) begin
          reopen_done = 1'b1;
          return;
        end
      end
    endtask

    task automatic test_domain_resets();
      config_t c;
      string   label;
      longint  base;
      longint  latency;
      longint  shortest;
      longint  longest;
      int      reload_limit;

      watchdog_cycles = cycle + 120000;
      pair_ready_percent = 100;
      gap_percent        = 0;

      // One commit since the ring reset
      c = two_int32(0, 1'b0);
      switch_config(c);
      queue_int32_join(c, 12);
      finish_joins("first join", c, 4000);
      ring_reset_alone("ring reset of 2 cycles, one commit", c, 2, 1'b0);
      ring_reset_alone("ring reset of 60 cycles, one commit", c, 60, 1'b0);
      ring_reset_alone("ring reset of 2 cycles, live registers written", c, 2, 1'b1);

      // Two commits since the ring reset
      c = two_int32(5, 1'b1);
      switch_config(c);
      queue_int32_join(c, 12);
      finish_joins("second commit", c, 4000);
      c = two_int32(8, 1'b0);
      switch_config(c);
      queue_int32_join(c, 12);
      finish_joins("third commit", c, 4000);
      ring_reset_alone("ring reset of 2 cycles, two commits", c, 2, 1'b0);
      ring_reset_pulse(2);
      ring_reset_alone("second of two ring resets in a row", c, 2, 1'b0);
      ring_reset_alone("ring reset of 60 cycles, two commits", c, 60, 1'b1);

      // Ring reset in mid-join
      $display("domain_resets: ring reset of 2 cycles in mid-join");
      gap_percent = 30;
      gap_max     = 3;
      queue_int32_join(c, 150);
      gap_percent = 0;
      base = beats_total[1];
      while (beats_total[1] < base + 40) begin
        @(negedge clk);
      end
      ring_reset_pulse(2);
      queue_int32_join(c, 12);
      queue_int32_join(c, 12);
      finish_joins("ring reset in mid-join", c, 6000);
      check_counters("domain_resets, ring resets", 1'b0);

      // Core resets, with live registers that differ from the committed set
      c = two_int32(3, 1'b1);
      switch_config(c);
      queue_int32_join(c, 12);
      finish_joins("commit before the core resets", c, 4000);
      write_config(two_int32(6, 1'b0), 1'b0);

      // The load takes about 20 to 30 cycles once the reset has ended, and
      // the limit allows twice that
      reload_limit = 64;
      shortest     = 1000000;
      longest      = 0;
      for (int phase = 0; phase < 8; phase++) begin
        for (int width = 2; width <= 4; width += 2) begin
          for (int busy = 0; busy < 2; busy++) begin
            label = $sformatf("core reset of %0d cycles at phase %0d", width, phase);
            if (busy) begin
              label = {label, " in mid-traffic"};
              queue_int32_join(c, 80);
              base = beats_total[1];
              while (beats_total[1] < base + 20) begin
                @(negedge clk);
              end
            end
            @(posedge ring_clk);
            repeat (phase) @(posedge clk);
            core_reset_pulse = width;
            fork
              watch_reopen(2000);
            join_none
            core_reset_drop();
            queue_int32_join(c, 10);
            while (!reopen_done) begin
              @(negedge clk);
            end
            if (open_cycle[0] < 0 || open_cycle[1] < 0) begin
              error($sformatf("%s: row ports not open 2000 cycles after rst_n rose (left %0d, right %0d)", label,
                              open_cycle[0], open_cycle[1]));
            end else begin
              latency = (open_cycle[0] > open_cycle[1]) ? open_cycle[0] : open_cycle[1];
              latency -= release_cycle;
              if (latency > reload_limit) begin
                error($sformatf("%s: row ports open %0d cycles after rst_n rose, limit %0d", label, latency,
                                reload_limit));
              end
              shortest = (latency < shortest) ? latency : shortest;
              longest  = (latency > longest) ? latency : longest;
            end
            finish_joins(label, c, 3000);
          end
        end
      end
      $display("domain_resets: row ports open %0d to %0d cycles after rst_n rises", shortest, longest);
      check_counters("domain_resets, core resets", 1'b0);

      // Ring resets after an even and an odd number of core resets. The
      // set is committed again in between, because a core reset after a
      // ring reset would load the defaults.
      ring_reset_alone("ring reset of 2 cycles after 32 core resets", c, 2, 1'b0);
      switch_config(c);
      queue_int32_join(c, 12);
      finish_joins("commit after the ring reset", c, 4000);
      @(posedge clk);
      core_reset_pulse = 2;
      core_reset_drop();
      queue_int32_join(c, 12);
      finish_joins("core reset after the ring reset", c, 4000);
      ring_reset_alone("ring reset of 60 cycles after 33 core resets", c, 60, 1'b1);
      check_counters("domain_resets, ring resets after core resets", 1'b0);
    endtask

    // ========================================================================
    // Timed frames and pulses for the reset handshakes
    // ========================================================================

    function automatic realtime core_cycles(real count);
      return count * period_ns * 1ns;
    endfunction

    // rst_n low for `cycles` clk cycles from the first clk falling edge at or
    // after not_before. Cycle a starts one clk period after pulse_start.
    realtime pulse_start  = 0;
    int      pulse_cycles = 0;

    task automatic core_pulse(int cycles, realtime not_before);
      do begin
        @(posedge clk);
      end while ($realtime + core_cycles(0.5) < not_before);
      pulse_start      = $realtime;
      pulse_cycles     = cycles;
      core_reset_pulse = cycles;
    endtask

    function automatic realtime pulse_fall();
      return pulse_start + core_cycles(0.5);
    endfunction

    function automatic realtime pulse_a2();
      return pulse_start + core_cycles(3);
    endfunction

    function automatic realtime pulse_r2();
      return pulse_start + core_cycles(pulse_cycles + 3);
    endfunction

    function automatic real cycles_after(realtime from, realtime moment);
      return (moment - from) / core_cycles(1);
    endfunction

    // Frames sent from a ring_clk rising edge with nothing queued: the
    // command word of the n-th frame is taken 10 + 20n ns later, and a read
    // returns the registers as they stand 20 + 20n ns after the edge.
    task automatic ring_align();
      while (ring_tx_q.size() != 0) begin
        @(posedge ring_clk);
      end
      @(posedge ring_clk);
    endtask

    task automatic frame_send(input bit write, input logic [10:0] address, input logic [15:0] data, output int tag);
      tag = new_tag();
      ring_send(with_tag(command_word(write, 1'b0, unit_request, address), tag));
      ring_send(with_tag(data_word(data), tag));
    endtask

    // Result of a frame from frame_send, and the ring_clk rising edge at
    // which the master took its data word back
    task automatic frame_wait(input int tag, input string label, output logic [15:0] value, output realtime back);
      while (!ring_done.exists(tag)) begin
        @(posedge ring_clk);
      end
      back  = $realtime;
      value = ring_result[tag];
      if (!ring_answered[tag]) begin
        error($sformatf("%s: frame not answered", label));
      end
      ring_done.delete(tag);
      ring_answered.delete(tag);
      ring_result.delete(tag);
    endtask

    // STATUS every `spacing` ring cycles, with the time the node sampled it,
    // after the polls kept so far if append is set
    logic [15:0] poll_value [$];
    realtime     poll_time [$];

    task automatic poll_status(string label, int count, int spacing, bit append);
      logic [15:0] value;
      realtime     sent;
      realtime     back;
      int          tag;
      if (!append) begin
        poll_value.delete();
        poll_time.delete();
      end
      ring_align();
      for (int n = 0; n < count; n++) begin
        sent = $realtime;
        frame_send(1'b0, REG_STATUS, 16'($urandom), tag);
        frame_wait(tag, label, value, back);
        poll_value.push_back(value);
        poll_time.push_back(sent + 2 * RING_PERIOD);
        while ($realtime < sent + spacing * RING_PERIOD - 1ns) begin
          @(posedge ring_clk);
        end
      end
    endtask

    // STATUS[position] reads set in every poll sampled before set_until and
    // clear in every poll sampled from clear_by on, and never sets again once
    // clear. Times in the messages count from cycle r+2 of the last pulse.
    function automatic void check_status_bit(string label, int position, realtime set_until, realtime clear_by);
      bit cleared;
      cleared = 1'b0;
      foreach (poll_value[n]) begin
        if (poll_value[n][position] && (cleared || poll_time[n] >= clear_by)) begin
          error($sformatf("%s: STATUS reads %h %0.1f core cycles after cycle r+2 (%s)", label, poll_value[n],
                          cycles_after(pulse_r2(), poll_time[n]),
                          cleared ? $sformatf("STATUS[%0d] set again", position)
                          : ((clear_by == 0) ? $sformatf("STATUS[%0d] must stay clear", position)
                             : $sformatf("STATUS[%0d] must be clear from %0.1f cycles", position,
                                         cycles_after(pulse_r2(), clear_by)))));
          return;
        end
        if (!poll_value[n][position] && poll_time[n] < set_until) begin
          error($sformatf("%s: STATUS reads %h %0.1f core cycles after cycle r+2, STATUS[%0d] must be set to %0.1f",
                          label, poll_value[n], cycles_after(pulse_r2(), poll_time[n]), position,
                          cycles_after(pulse_r2(), set_until)));
          return;
        end
        cleared = cleared || !poll_value[n][position];
      end
      if (poll_time.size() == 0 || poll_time[poll_time.size() - 1] < clear_by) begin
        fatal($sformatf("%s: STATUS polls end before STATUS[%0d] must clear", label, position));
      end
    endfunction

    // First rise of left_tready after `from`, given up at give_up
    realtime open_time = 0;
    bit      open_done = 1'b1;

    task automatic watch_open(realtime from, realtime give_up);
      open_time = -1;
      forever begin
        @(negedge clk);
        if ($realtime > from && left_tready === 1'b1) begin
          open_time = $realtime - core_cycles(0.5);
          break;
        end
        if ($realtime > give_up) begin
          break;
        end
      end
      open_done = 1'b1;
    endtask

    task automatic start_open_watch(realtime give_up);
      open_done = 1'b0;
      fork
        watch_open(pulse_start + core_cycles(2), give_up);
      join_none
    endtask

    // Drivers and sink drop the aborted join in a process of their own, so
    // that frames can be timed to the cycles right after a short reset
    bit drop_done = 1'b1;

    task automatic drop_in_background();
      drop_done = 1'b0;
      fork
        begin
          core_reset_drop();
          drop_done = 1'b1;
        end
      join_none
    endtask

    task automatic wait_open(string label);
      while (!open_done || !drop_done) begin
        @(negedge clk);
      end
      if (open_time < 0) begin
        error($sformatf("%s: left_tready never rose after the core reset", label));
      end
    endtask

    // The row ports open no sooner than the reload's round trip to the ring
    // domain allows, 25 cycles after cycle r+2
    function automatic void check_round_trip(string label);
      real latency;
      latency = cycles_after(pulse_r2(), open_time);
      if (open_time >= 0 && latency < 25) begin
        error($sformatf("%s: left_tready rose %0.0f cycles after cycle r+2, sooner than the reload's round trip",
                        label, latency));
      end
    endfunction

    // One unsigned int32 column, at left offset 0 and the given right offset
    function automatic config_t int32_set(int right_offset);
      config_t c;
      c                 = '0;
      c.enable          = 1'b1;
      c.count           = 3'd1;
      c.column_type[0]  = UNSIGNED;
      c.width[0]        = 5'd4;
      c.right_offset[0] = 6'(right_offset);
      return c;
    endfunction

    // Rows that give one pair under int32_set(0) and three under
    // int32_set(4), sorted under both
    localparam int SET_A_PAIRS = 1;
    localparam int SET_B_PAIRS = 3;

    task automatic queue_telling_join(config_t c);
      config_t      set_a;
      config_t      set_b;
      logic [511:0] data;
      set_a = int32_set(0);
      set_b = int32_set(4);
      row_value[0] = 128'd1;
      add_row(0, explicit_row(set_a, 0, 6'b0));
      row_value[0] = 128'd5;
      add_row(0, explicit_row(set_a, 0, 6'b0));
      for (int n = 1; n <= 3; n++) begin
        row_value[0] = 128'(n);
        data = explicit_row(set_a, 1, 6'b0);
        put_value(data, set_b, 1, 0, 128'd5);
        add_row(1, data);
      end
      queue_join(c, 1'b0, 1'b0, 1'b0);
    endtask

    // The join just queued may run on either set. Only its end beat is
    // checked, and the caller tells the set from its number of pairs.
    function automatic void accept_either_set(int join_index);
      expect_t item;
      while (expect_q.size() != 0 && int'(expect_q[$].join_index) == join_index) begin
        void'(expect_q.pop_back());
      end
      item            = '0;
      item.undefined  = 1'b1;
      item.join_index = join_index;
      expect_q.push_back(item);
      counts_exact = 1'b0;
    endfunction

    function automatic longint pairs_of(int join_index);
      return join_pairs.exists(join_index) ? join_pairs[join_index] : 0;
    endfunction

    // Commit set B while the join that the reset opened on set A waits for
    // rows: that join runs on A, the two after it on B
    task automatic commit_second_set(string label, config_t set_a, config_t set_b);
      write_config(set_b, 1'b1);
      commit_config(1'b1);
      queue_telling_join(set_a);
      queue_telling_join(set_b);
      queue_telling_join(set_b);
      finish_joins(label, set_b, 4000);
    endtask

    // ========================================================================
    // Test: commit_in_reset
    // Set B written to the live registers after joins on set A, and its
    // COMMIT written 40 to 120 cycles into a core reset of 500 cycles: the
    // commit is taken, stays pending while rst_n is low, and is loaded
    // before the row ports open.
    // ========================================================================

    task automatic test_commit_in_reset();
      config_t     set_a;
      config_t     set_b;
      logic [15:0] value;
      realtime     taken;
      realtime     back;
      int          read_tag;
      int          commit_tag;
      int          after_tag;

      watchdog_cycles = cycle + 30000;
      set_a = int32_set(0);
      set_b = int32_set(4);
      pair_ready_percent = 100;
      gap_percent        = 0;

      switch_config(set_a);
      queue_telling_join(set_a);
      finish_joins("commit in reset, set A", set_a, 4000);
      write_config(set_b, 1'b0);

      // Long reset, with the rows of two joins waiting at the ports
      core_pulse(500, 0);
      start_open_watch(pulse_r2() + core_cycles(2000));
      core_reset_drop();
      queue_telling_join(set_b);
      queue_telling_join(set_b);

      // STATUS read and COMMIT 40 to 120 cycles after rst_n falls
      do begin
        @(posedge ring_clk);
      end while ($realtime + RING_PERIOD < pulse_fall() + core_cycles(40));
      taken = $realtime + RING_PERIOD;
      frame_send(1'b0, REG_STATUS, 16'($urandom), read_tag);
      frame_send(1'b1, REG_COMMIT, 16'h0001, commit_tag);
      frame_send(1'b0, REG_STATUS, 16'($urandom), after_tag);
      if (taken + 2 * RING_PERIOD > pulse_fall() + core_cycles(120)) begin
        fatal("commit in reset: the COMMIT falls outside 40 to 120 cycles after rst_n falls");
      end
      frame_wait(read_tag, "commit in reset, STATUS", value, back);
      if (value !== 16'h0000) begin
        error($sformatf("commit in reset: STATUS reads %h during the core reset, before the COMMIT", value));
      end
      frame_wait(commit_tag, "commit in reset, COMMIT", value, back);
      committed = config_from_model();
      frame_wait(after_tag, "commit in reset, STATUS", value, back);
      if (value !== 16'h0001) begin
        error($sformatf("commit in reset: STATUS reads %h after the COMMIT, expected 0001", value));
      end

      // Pending while rst_n is low, clear once the ports open
      poll_status("commit in reset", 32, 3, 1'b0);
      wait_open("commit in reset");
      check_status_bit("commit in reset", 0, pulse_r2(), open_time);
      check_status_bit("commit in reset", 1, 0, 0);
      check_round_trip("commit in reset");
      finish_joins("commit in reset, set B", set_b, 4000);
    endtask

    // ========================================================================
    // Test: commit_after_reset
    // Set B committed 17 to 26 cycles after cycle r+2 of a core reset of 2
    // to 6 cycles, behind a STATUS read, at eight phases of ring_clk. The
    // first join runs on A if the ports opened before the COMMIT frame came
    // back and on B if they opened a ring cycle or more after it, and on
    // either in between. The second join runs on B.
    // ========================================================================

    task automatic test_commit_after_reset();
      config_t     set_a;
      config_t     set_b;
      logic [15:0] value;
      realtime     taken;
      realtime     back;
      string       label;
      int          read_tag;
      int          commit_tag;
      int          after_tag;
      int          first_join;
      int          outcome [3];

      watchdog_cycles = cycle + 150000;
      set_a = int32_set(0);
      set_b = int32_set(4);
      pair_ready_percent = 100;
      gap_percent        = 0;
      outcome = '{0, 0, 0};

      for (int n = 0; n < 16; n++) begin
        label = $sformatf("commit after a reset of %0d cycles at phase %0d", 2 + n % 5, n % 8);
        switch_config(set_a);
        finish_joins({label, ", set A"}, set_a, 4000);
        write_config(set_b, 1'b0);

        @(posedge ring_clk);
        repeat (n % 8) @(posedge clk);
        core_pulse(2 + n % 5, 0);
        start_open_watch(pulse_r2() + core_cycles(2000));
        drop_in_background();

        // The STATUS read is taken in the first ring cycle that ends at or
        // after the start of cycle r+2, the COMMIT two ring cycles later
        do begin
          @(posedge ring_clk);
        end while ($realtime + RING_PERIOD < pulse_r2());
        taken = $realtime + RING_PERIOD;
        frame_send(1'b0, REG_STATUS, 16'($urandom), read_tag);
        frame_send(1'b1, REG_COMMIT, 16'h0001, commit_tag);
        frame_send(1'b0, REG_STATUS, 16'($urandom), after_tag);
        if (taken + 2 * RING_PERIOD > pulse_r2() + core_cycles(30)) begin
          fatal($sformatf("%s: the COMMIT falls outside 0 to 30 cycles after cycle r+2", label));
        end
        frame_wait(read_tag, {label, ", STATUS"}, value, back);
        if (value !== 16'h0000) begin
          error($sformatf("%s: STATUS reads %h %0.1f cycles after cycle r+2, before the COMMIT", label, value,
                          cycles_after(pulse_r2(), taken + RING_PERIOD)));
        end
        frame_wait(commit_tag, {label, ", COMMIT"}, value, back);
        committed = config_from_model();
        frame_wait(after_tag, {label, ", STATUS"}, value, back);
        if (!value[0]) begin
          error($sformatf("%s: STATUS reads %h after the COMMIT, which was not taken", label, value));
        end

        // Join 1 on the set that the port timing allows, join 2 on B
        wait_open(label);
        check_round_trip(label);
        first_join = next_join;
        if (open_time >= 0 && open_time < back) begin
          queue_telling_join(set_a);
        end else if (open_time >= back + RING_PERIOD) begin
          queue_telling_join(set_b);
        end else begin
          queue_telling_join(set_a);
          accept_either_set(first_join);
        end
        queue_telling_join(set_b);
        finish_joins(label, set_b, 4000);
        if (pairs_of(first_join) == SET_A_PAIRS) begin
          outcome[0]++;
        end else if (pairs_of(first_join) == SET_B_PAIRS) begin
          outcome[1]++;
        end else begin
          error($sformatf("%s: join 1 gave %0d pairs, neither set's count", label, pairs_of(first_join)));
        end
        if (open_time >= back && open_time < back + RING_PERIOD) begin
          outcome[2]++;
        end
        wait_status_clear(0);
      end
      $display("commit_after_reset: join 1 on set A %0d times, on set B %0d times, %0d of them in the band of either",
               outcome[0], outcome[1], outcome[2]);
    endtask

    // ========================================================================
    // Test: second_reset
    // A core reset of 3 cycles, and a second one of 2 cycles 12 to 14
    // cycles after the row ports have opened on set A. The reload after the
    // second reset never shows as a pending commit, the ports open only
    // after its round trip, on A, and a commit of B is then taken.
    // ========================================================================

    task automatic test_second_reset();
      config_t set_a;
      config_t set_b;
      string   label;
      int      delay;

      watchdog_cycles = cycle + 150000;
      set_a = int32_set(0);
      set_b = int32_set(4);
      pair_ready_percent = 100;
      gap_percent        = 0;

      for (int n = 0; n < 6; n++) begin
        delay = 12 + n % 3;
        label = $sformatf("second core reset %0d cycles after the ports opened, phase %0d", delay, n);
        switch_config(set_a);
        finish_joins({label, ", set A"}, set_a, 4000);

        @(posedge ring_clk);
        repeat (3 * n) @(posedge clk);
        core_pulse(3, 0);
        start_open_watch(pulse_r2() + core_cycles(2000));
        core_reset_drop();
        wait_open({label, ", first reset"});
        check_round_trip({label, ", first reset"});

        core_pulse(2, open_time + core_cycles(delay));
        start_open_watch(pulse_r2() + core_cycles(2000));
        core_reset_drop();
        poll_status(label, 60, 5, 1'b0);
        check_status_bit(label, 0, 0, 0);
        check_status_bit(label, 1, 0, 0);
        wait_open(label);
        check_round_trip(label);
        commit_second_set(label, set_a, set_b);
      end
    endtask

    // ========================================================================
    // Test: reset_after_commit
    // Set A committed while a set with enable 0 keeps the row ports closed,
    // so that it loads at once, and a core reset of 2 cycles 9 to 13 cycles
    // after the COMMIT frame has come back. STATUS[0] clears within 3 ring
    // cycles of the load, the ports open on A, and a commit of B is taken.
    // ========================================================================

    task automatic test_reset_after_commit();
      config_t     set_a;
      config_t     set_b;
      config_t     closed;
      logic [15:0] value;
      realtime     back;
      string       label;
      int          tag;
      int          delay;
      real         latency;
      real         shortest;
      real         longest;

      watchdog_cycles = cycle + 150000;
      set_a  = int32_set(0);
      set_b  = int32_set(4);
      closed = set_a;
      closed.enable = 1'b0;
      pair_ready_percent = 100;
      gap_percent        = 0;
      shortest = 1000;
      longest  = 0;

      for (int n = 0; n < 10; n++) begin
        delay = 9 + n % 5;
        label = $sformatf("core reset %0d cycles after a COMMIT came back, pass %0d", delay, n / 5);
        switch_config(closed);
        finish_joins({label, ", closed"}, closed, 4000);
        write_config(set_a, 1'b0);
        wait_status_clear(0);

        ring_align();
        frame_send(1'b1, REG_COMMIT, 16'h0001, tag);
        frame_wait(tag, {label, ", COMMIT"}, value, back);
        committed = config_from_model();
        core_pulse(2, back + core_cycles(delay));
        start_open_watch(pulse_r2() + core_cycles(2000));
        core_reset_drop();

        // The load comes at the latest in the cycle after r+2
        poll_status(label, 60, 5, 1'b0);
        check_status_bit(label, 0, 0, pulse_r2() + core_cycles(2) + 3 * RING_PERIOD);
        check_status_bit(label, 1, 0, 0);
        wait_open(label);
        if (open_time >= 0) begin
          latency  = cycles_after(pulse_r2(), open_time);
          shortest = (latency < shortest) ? latency : shortest;
          longest  = (latency > longest) ? latency : longest;
        end
        commit_second_set(label, set_a, set_b);
      end
      $display("reset_after_commit: row ports open %0.0f to %0.0f cycles after cycle r+2", shortest, longest);
    endtask

    // ========================================================================
    // Test: commit_resets
    // The four tests above in one run
    // ========================================================================

    task automatic test_commit_resets();
      test_commit_in_reset();
      test_commit_after_reset();
      test_second_reset();
      test_reset_after_commit();
    endtask

    // ========================================================================
    // Test: snapshot_resets
    // The snapshot handshake around core resets: a SNAPSHOT written 40 to
    // 120 cycles into a core reset of 500 cycles, one written 17 to 26 cycles
    // after cycle r+2 of a reset of 2 to 6 cycles, and a reset of 2 cycles 9
    // to 13 cycles after a SNAPSHOT frame came back. Counter reads from
    // cycle a on return the snapshot from before the reset or 0, and 0 from
    // 4 ring cycles after cycle a+2 until the next snapshot.
    // ========================================================================

    // Word n of 0x020 to 0x02E as the last read_snapshot returned it
    function automatic logic [15:0] snapshot_word(int n);
      if (n == 14) begin
        return snapshot_longest;
      end
      return n[0] ? snapshot_value[n / 2][31:16] : snapshot_value[n / 2][15:0];
    endfunction

    // STATUS[1] clears 3 ring cycles after the copy, which comes a few
    // cycles after both the clear (4 ring cycles from cycle a+2 at the
    // latest) and the end of the reset
    function automatic realtime snapshot_clear_by();
      realtime cleared;
      cleared = pulse_a2() + 4 * RING_PERIOD;
      return ((cleared > pulse_r2()) ? cleared : pulse_r2()) + core_cycles(10) + 3 * RING_PERIOD;
    endfunction

    // Snapshot words 0x020, 0x024 and 0x02C read back to back from cycle a
    // of the last pulse on, each followed by a STATUS poll if asked. Each
    // returns earlier[n], other[n] or 0, and 0 from 4 ring cycles after
    // cycle a+2 and from the first 0 on.
    localparam int RESET_READS = 3;

    int      reset_read_tag [RESET_READS];
    int      reset_status_tag [RESET_READS];
    realtime reset_read_time [RESET_READS];
    realtime reset_status_time [RESET_READS];
    bit      reset_status_on = 1'b0;

    function automatic int reset_read_word(int n);
      return (n == 0) ? 0 : ((n == 1) ? 4 : 12);
    endfunction

    task automatic send_reset_reads(bit with_status);
      int frames;
      reset_status_on = with_status;
      frames          = 0;
      for (int n = 0; n < RESET_READS; n++) begin
        reset_read_time[n] = $realtime + (20 + 20 * frames) * 1ns;
        frame_send(1'b0, 11'(REG_COUNTER + reset_read_word(n)), 16'($urandom), reset_read_tag[n]);
        frames++;
        if (with_status) begin
          reset_status_time[n] = $realtime + (20 + 20 * frames) * 1ns;
          frame_send(1'b0, REG_STATUS, 16'($urandom), reset_status_tag[n]);
          frames++;
        end
      end
    endtask

    task automatic check_reset_reads(string label, logic [15:0] earlier [15], logic [15:0] other [15]);
      logic [15:0] value;
      realtime     back;
      bit          zero_seen;
      int          word;
      zero_seen = 1'b0;
      poll_value.delete();
      poll_time.delete();
      for (int n = 0; n < RESET_READS; n++) begin
        word = reset_read_word(n);
        frame_wait(reset_read_tag[n], label, value, back);
        if (value != earlier[word] && value != other[word] && value != 16'h0) begin
          error($sformatf("%s: register %03h reads %h during the core reset, neither %h, %h nor 0", label,
                          REG_COUNTER + word, value, earlier[word], other[word]));
        end else if (value != 16'h0 && (zero_seen || reset_read_time[n] >= pulse_a2() + 4 * RING_PERIOD)) begin
          error($sformatf("%s: register %03h reads %h %0.1f ring cycles after cycle a+2 of the core reset", label,
                          REG_COUNTER + word, value, (reset_read_time[n] - pulse_a2()) / RING_PERIOD));
        end
        zero_seen = zero_seen || (value == 16'h0 && (earlier[word] != 16'h0 || other[word] != 16'h0));
        if (reset_status_on) begin
          frame_wait(reset_status_tag[n], label, value, back);
          poll_value.push_back(value);
          poll_time.push_back(reset_status_time[n]);
        end
      end
    endtask

    // Every snapshot word reads 0 once the copy after a core reset is done
    task automatic expect_snapshot_zero(string label);
      read_snapshot();
      for (int n = 0; n < 15; n++) begin
        if (snapshot_word(n) != 16'h0) begin
          error($sformatf("%s: register %03h reads %h after the core reset, expected 0", label, REG_COUNTER + n,
                          snapshot_word(n)));
        end
      end
    endtask

    task automatic queue_counted_join(config_t c);
      pair_ready_percent = 50;
      make_pools(c, 5);
      queue_pool_join(c, 40, 40, 5);
      wait_drained("snapshot resets, traffic", 20000);
      pair_ready_percent = 100;
    endtask

    task automatic test_snapshot_resets();
      config_t     c;
      logic [15:0] earlier [15];
      logic [15:0] current [15];
      logic [15:0] value;
      realtime     taken;
      realtime     back;
      string       label;
      int          status_tag;
      int          snapshot_tag;
      int          after_tag;
      int          delay;

      watchdog_cycles = cycle + 150000;
      c = int32_set(0);
      gap_percent = 0;
      switch_config(c);
      queue_counted_join(c);
      check_counters("snapshot resets, first", 1'b0);

      // SNAPSHOT during a long core reset
      label = "snapshot in a core reset of 500 cycles";
      for (int n = 0; n < 15; n++) begin
        earlier[n] = snapshot_word(n);
      end
      core_pulse(500, 0);
      start_open_watch(pulse_r2() + core_cycles(2000));
      core_reset_drop();
      ring_align();
      send_reset_reads(1'b0);
      taken = $realtime + (10 + 20 * RESET_READS) * 1ns;
      frame_send(1'b0, REG_STATUS, 16'($urandom), status_tag);
      frame_send(1'b1, REG_SNAPSHOT, 16'h0001, snapshot_tag);
      frame_send(1'b0, REG_STATUS, 16'($urandom), after_tag);
      if (taken < pulse_fall() + core_cycles(40) || taken + 2 * RING_PERIOD > pulse_fall() + core_cycles(120)) begin
        fatal($sformatf("%s: the SNAPSHOT falls outside 40 to 120 cycles after rst_n falls", label));
      end
      check_reset_reads(label, earlier, earlier);
      frame_wait(status_tag, label, value, back);
      if (value !== 16'h0000) begin
        error($sformatf("%s: STATUS reads %h during the core reset, before the SNAPSHOT", label, value));
      end
      frame_wait(snapshot_tag, label, value, back);
      frame_wait(after_tag, label, value, back);
      if (value !== 16'h0002) begin
        error($sformatf("%s: STATUS reads %h after the SNAPSHOT, expected 0002", label, value));
      end
      poll_status(label, 32, 3, 1'b0);
      check_status_bit(label, 0, 0, 0);
      check_status_bit(label, 1, pulse_r2(), snapshot_clear_by());
      wait_open(label);
      expect_snapshot_zero(label);
      queue_counted_join(c);
      check_counters({label, ", next snapshot"}, 1'b0);

      // SNAPSHOT just after short core resets
      for (int n = 0; n < 8; n++) begin
        label = $sformatf("snapshot after a core reset of %0d cycles at phase %0d", 2 + n % 5, n);
        @(posedge ring_clk);
        repeat (n) @(posedge clk);
        core_pulse(2 + n % 5, 0);
        start_open_watch(pulse_r2() + core_cycles(2000));
        drop_in_background();
        do begin
          @(posedge ring_clk);
        end while ($realtime + RING_PERIOD < pulse_r2());
        frame_send(1'b0, REG_STATUS, 16'($urandom), status_tag);
        frame_send(1'b1, REG_SNAPSHOT, 16'h0001, snapshot_tag);
        frame_send(1'b0, REG_STATUS, 16'($urandom), after_tag);
        frame_wait(status_tag, label, value, back);
        if (value !== 16'h0000) begin
          error($sformatf("%s: STATUS reads %h after the core reset, before the SNAPSHOT", label, value));
        end
        frame_wait(snapshot_tag, label, value, back);
        frame_wait(after_tag, label, value, back);
        if (!value[1]) begin
          error($sformatf("%s: STATUS reads %h after the SNAPSHOT, which was not taken", label, value));
        end
        poll_status(label, 20, 3, 1'b0);
        check_status_bit(label, 0, 0, 0);
        check_status_bit(label, 1, 0, snapshot_clear_by());
        wait_open(label);
        expect_snapshot_zero(label);
        queue_counted_join(c);
        check_counters({label, ", next snapshot"}, 1'b0);
      end

      // Core reset shortly after a SNAPSHOT frame came back. The copy of
      // the counts at the SNAPSHOT and the one before it are both from
      // before the reset.
      for (int n = 0; n < 10; n++) begin
        delay = 9 + n % 5;
        label = $sformatf("core reset %0d cycles after a SNAPSHOT came back, pass %0d", delay, n / 5);
        for (int k = 0; k < 15; k++) begin
          earlier[k] = snapshot_word(k);
        end
        queue_counted_join(c);
        for (int k = 0; k < 7; k++) begin
          current[2 * k]     = 16'(bench_count(k));
          current[2 * k + 1] = 16'(bench_count(k) >> 16);
        end
        ring_align();
        frame_send(1'b1, REG_SNAPSHOT, 16'h0001, snapshot_tag);
        frame_wait(snapshot_tag, label, value, back);
        core_pulse(2, back + core_cycles(delay));
        start_open_watch(pulse_r2() + core_cycles(2000));
        core_reset_drop();
        ring_align();
        send_reset_reads(1'b1);
        check_reset_reads(label, earlier, current);
        poll_status(label, 20, 3, 1'b1);
        check_status_bit(label, 0, 0, 0);
        check_status_bit(label, 1, 0, snapshot_clear_by());
        wait_open(label);
        expect_snapshot_zero(label);

        // The next SNAPSHOT at once, and one after traffic
        take_snapshot(1'b0);
        expect_snapshot_zero({label, ", next snapshot"});
        queue_counted_join(c);
        check_counters({label, ", snapshot after traffic"}, 1'b0);
      end
    endtask

    // ========================================================================
    // Test: first_ring_cycle
    // A ring reset of 2 to 5 cycles before each of the registers, read in
    // cycle r+2: the live registers read their defaults, STATUS 0 and the
    // snapshot words as before the reset. A COMMIT in cycle r+2 is taken and
    // closes the row ports after the open join, and a SNAPSHOT in cycle r+2
    // is taken.
    // ========================================================================

    // Frame whose command word arrives in cycle r+2 of a ring reset, with a
    // STATUS read behind it
    task automatic frame_after_ring_reset(int cycles, bit write, logic [10:0] address, logic [15:0] data,
                                          output int tag, output int status_tag);
      ring_drain();
      tag        = new_tag();
      status_tag = new_tag();
      ring_idle(cycles + 3, cycles);
      ring_send(with_tag(command_word(write, 1'b0, unit_request, address), tag));
      ring_send(with_tag(data_word(data), tag));
      ring_send(with_tag(command_word(1'b0, 1'b0, unit_request, REG_STATUS), status_tag));
      ring_send(with_tag(data_word(16'($urandom)), status_tag));
      ring_idle(3, 0);
      ring_drain();
    endtask

    task automatic test_first_ring_cycle();
      config_t     c;
      logic [10:0] address;
      logic [15:0] kept [15];
      logic [15:0] expected;
      logic [15:0] marked;
      string       label;
      int          tag;
      int          status_tag;
      int          cycles;
      int          held;

      watchdog_cycles = cycle + 60000;
      c = int32_set(0);
      gap_percent = 0;
      switch_config(c);
      pair_ready_percent = 40;
      make_pools(c, 6);
      queue_pool_join(c, 80, 80, 5);
      check_counters("first ring cycle, counters", 1'b0);
      pair_ready_percent = 100;
      for (int n = 0; n < 15; n++) begin
        kept[n] = snapshot_word(n);
      end
      if (kept[0] == 0 || kept[4] == 0 || kept[12] == 0 || kept[14] == 0) begin
        fatal("first ring cycle: rows, pairs, stalls and LONGEST_TIE must be above 0 in the snapshot");
      end

      // One register per ring reset. A live register is written first, so
      // that its default shows the reset.
      for (int n = 0; n < 32; n++) begin
        address = (n < 5) ? 11'(n) : ((n < 17) ? 11'(REG_COLUMN + n - 5) : 11'(REG_COUNTER + n - 17));
        cycles  = 2 + n % 4;
        label   = $sformatf("register %03h in cycle r+2 of a %0d-cycle ring reset", address, cycles);
        expected = 16'h0000;
        marked   = 16'h0000;
        if (address == REG_CONTROL) begin
          marked = 16'h0001;
        end else if (address == REG_COLUMNS) begin
          marked   = 16'h0004;
          expected = 16'h0001;
        end else if (address >= REG_COLUMN && address <= 11'h01B) begin
          marked = address[0] ? 16'h0A05 : 16'h0231;
        end else if (address >= REG_COUNTER) begin
          expected = kept[address - REG_COUNTER];
        end
        if (marked != 16'h0000) begin
          ring_write(address, marked);
        end
        frame_after_ring_reset(cycles, 1'b0, address, 16'($urandom), tag, status_tag);
        expect_tag(label, tag, 1'b1, expected);
        expect_tag({label, ", STATUS after it"}, status_tag, 1'b1, 16'h0000);
      end

      // COMMIT of the defaults in cycle r+2, taken while a join is open
      label = "COMMIT in cycle r+2 of a 3-cycle ring reset";
      frame_after_ring_reset(3, 1'b1, REG_COMMIT, 16'h0001, tag, status_tag);
      expect_tag(label, tag, 1'b1, 16'h0001);
      expect_tag({label, ", STATUS after it"}, status_tag, 1'b1, 16'h0001);
      committed = config_from_model();
      make_pools(c, 4);
      queue_pool_join(c, 20, 20, 5);
      wait_drained(label, 5000);
      held = next_join;
      queue_pool_join(c, 20, 20, 5);
      wait_cycles(800);
      if (newest_join_seen >= held) begin
        error($sformatf("%s: rows accepted after the defaults were committed", label));
      end
      write_config(c, 1'b1);
      commit_config(1'b0);
      wait_drained({label, ", reopened"}, 5000);

      // SNAPSHOT in cycle r+2 after more traffic
      label = "SNAPSHOT in cycle r+2 of a 4-cycle ring reset";
      make_pools(c, 4);
      queue_pool_join(c, 30, 30, 5);
      wait_drained(label, 5000);
      frame_after_ring_reset(4, 1'b1, REG_SNAPSHOT, 16'h0001, tag, status_tag);
      expect_tag(label, tag, 1'b1, 16'h0001);
      if (!ring_done.exists(status_tag) || ring_result[status_tag] !== 16'h0002) begin
        error($sformatf("%s: STATUS reads %h after the SNAPSHOT, expected 0002", label,
                        ring_done.exists(status_tag) ? ring_result[status_tag] : 16'hFFFF));
      end
      ring_done.delete(status_tag);
      ring_answered.delete(status_tag);
      ring_result.delete(status_tag);
      wait_status_clear(1);
      read_snapshot();
      for (int k = 0; k < 7; k++) begin
        if (snapshot_value[k] != 32'(bench_count(k))) begin
          error($sformatf("%s: counter %s reads %0d, expected %0d", label, counter_name(k), snapshot_value[k],
                          bench_count(k)));
        end
      end
    endtask

    // ========================================================================
    // Test: lost_frames
    // SNAPSHOT and COMMIT frames whose data word is taken in cycle a-1 or a
    // of a 3-cycle ring reset, so that they never come back whole: neither
    // acts, STATUS reads 0 in cycle r+10, and the retry of the SNAPSHOT with
    // clear acts once. The lost COMMIT meets an open join and, once more, a
    // core kept closed by a set with enable 0.
    // ========================================================================

    // Frame whose command word arrives in cycle a-2 (early) or a-1 of a
    // 3-cycle ring reset, then a STATUS read in cycle r+10
    task automatic frame_lost_to_ring_reset(string label, bit early, logic [10:0] address, logic [15:0] data);
      ring_word_t command;
      ring_word_t payload;
      int         tag;
      ring_drain();
      command = command_word(1'b1, 1'b0, unit_request, address);
      payload = data_word(data);
      if (early) begin
        payload.reset_cycles = 8'd3;
      end else begin
        command.reset_cycles = 8'd3;
      end
      ring_send(command);
      ring_send(payload);
      ring_idle(early ? 13 : 12, 0);
      tag = new_tag();
      ring_send(with_tag(command_word(1'b0, 1'b0, unit_request, REG_STATUS), tag));
      ring_send(with_tag(data_word(16'($urandom)), tag));
      ring_idle(3, 0);
      ring_drain();
      expect_tag({label, ", STATUS in cycle r+10"}, tag, 1'b1, 16'h0000);
    endtask

    task automatic test_lost_frames();
      config_t     set_a;
      config_t     set_b;
      config_t     closed;
      logic [15:0] low;
      logic [15:0] high;
      string       label;
      int          held;

      watchdog_cycles = cycle + 60000;
      set_a = int32_set(0);
      set_b = int32_set(4);
      gap_percent        = 0;
      pair_ready_percent = 100;
      switch_config(set_a);
      finish_joins("lost frames, set A", set_a, 4000);

      // SNAPSHOT with clear, lost and retried after 2,500 pairs
      for (int early = 1; early >= 0; early--) begin
        label = $sformatf("SNAPSHOT with its command word in cycle a-%0d of a ring reset", early ? 2 : 1);
        take_snapshot(1'b1);
        clear_baseline();
        row_value[0] = 128'h0000_7777;
        for (int n = 0; n < 50; n++) begin
          add_row(0, explicit_row(set_a, 0, 6'b0));
          add_row(1, explicit_row(set_a, 1, 6'b0));
        end
        queue_join(set_a, 1'b0, 1'b0, 1'b1);
        wait_drained(label, 20000);
        frame_lost_to_ring_reset(label, early, REG_SNAPSHOT, 16'h0003);
        ring_write(REG_SNAPSHOT, 16'h0003);
        wait_status_clear(1);
        clear_baseline();
        ring_read(11'(REG_COUNTER + 2 * PAIRS), low);
        ring_read(11'(REG_COUNTER + 2 * PAIRS + 1), high);
        if ({high, low} != 32'd2500) begin
          error($sformatf("%s: COUNTER_2 reads %0d after the retry, expected 2500", label, {high, low}));
        end
      end

      // COMMIT of set B lost while a join is open on set A, which stays in
      // use until B is committed again
      for (int early = 1; early >= 0; early--) begin
        label = $sformatf("COMMIT with its command word in cycle a-%0d of a ring reset, join open", early ? 2 : 1);
        write_config(set_b, 1'b0);
        frame_lost_to_ring_reset(label, early, REG_COMMIT, 16'h0001);
        queue_telling_join(set_a);
        queue_telling_join(set_a);
        finish_joins(label, set_a, 4000);
        commit_second_set({label, ", committed again"}, set_a, set_b);
        switch_config(set_a);
        finish_joins({label, ", set A"}, set_a, 4000);
      end

      // The same while a set with enable 0 keeps the core closed, where a
      // COMMIT taken would load at once and open the ports
      closed        = set_a;
      closed.enable = 1'b0;
      for (int early = 1; early >= 0; early--) begin
        label = $sformatf("COMMIT with its command word in cycle a-%0d of a ring reset, ports closed", early ? 2 : 1);
        switch_config(closed);
        finish_joins({label, ", closed"}, closed, 4000);
        write_config(set_b, 1'b0);
        frame_lost_to_ring_reset(label, early, REG_COMMIT, 16'h0001);
        held = next_join;
        queue_telling_join(set_a);
        wait_cycles(800);
        if (newest_join_seen >= held) begin
          error($sformatf("%s: rows accepted after the lost COMMIT", label));
        end
        write_config(set_a, 1'b1);
        commit_config(1'b0);
        finish_joins({label, ", set A"}, set_a, 4000);
      end
    endtask

    // ========================================================================
    // Test: ring_edges
    // The two tests above in one run
    // ========================================================================

    task automatic test_ring_edges();
      test_first_ring_cycle();
      test_lost_frames();
    endtask

    // ========================================================================
    // Test: hazards
    // The tests ring_framing, tie_tails and domain_resets in one run, after
    // power-up pulses of 6 ring and 6 core cycles
    // ========================================================================

    task automatic test_hazards();
      int errors_before;
      errors_before = error_count;
      test_ring_framing();
      $display("hazards: ring_framing %0d errors", error_count - errors_before);
      errors_before = error_count;
      test_tie_tails();
      $display("hazards: tie_tails %0d errors", error_count - errors_before);
      errors_before = error_count;
      test_domain_resets();
      $display("hazards: domain_resets %0d errors", error_count - errors_before);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    function automatic void watchdog_step();
      if (cycle > watchdog_cycles) begin
        fatal($sformatf("watchdog: no finish after %0d cycles (beats queued %0d/%0d, pair beats expected %0d)",
                        watchdog_cycles, stream_q[0].size(), stream_q[1].size(), expect_q.size()));
      end
    endfunction

    // The physical findings (design review, findings 8 and 9) on transition
    // limits and insertion delay are checked by the flow, not here.
    task automatic run();
      $timeformat(-9, 3, " ns", 12);
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("cases=%s", case_dir));
      seed_discard = $urandom(seed);
      power_up     = power_up_order(test_name);
      $display("test %s, seed %0d", test_name, seed);

      bench_start();
      case (test_name)
        "workload":     test_workload();
        "types":        test_types();
        "groups":       test_groups();
        "backpressure": test_backpressure();
        "joins":        test_joins();
        "core_reset":   test_core_reset();
        "ring_reset":   test_ring_reset();
        "ring":         test_ring();
        "model":        test_model();
        "random":       test_random();
        "ring_framing": test_ring_framing();
        "tie_tails":    test_tie_tails();
        "domain_resets": test_domain_resets();
        "hazards":      test_hazards();
        "commit_in_reset":    test_commit_in_reset();
        "commit_after_reset": test_commit_after_reset();
        "second_reset":       test_second_reset();
        "reset_after_commit": test_reset_after_commit();
        "commit_resets":      test_commit_resets();
        "snapshot_resets":    test_snapshot_resets();
        "first_ring_cycle":   test_first_ring_cycle();
        "lost_frames":        test_lost_frames();
        "ring_edges":         test_ring_edges();
        default:        fatal($sformatf("unknown test %s", test_name));
      endcase

      ring_drain();
      $display("test %s: %0d joins, %0d left and %0d right rows, %0d pairs, %0d end beats, %0d stall cycles, %0d cycles",
               test_name, next_join, rows_total[0], rows_total[1], pairs_total, ends_total, stalls_total, cycle);
      if (error_count != 0) begin
        $display("BENCH FAIL: test %s found %0d errors", test_name, error_count);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

  endclass

  Bench bench;

  initial begin
    bench = new();
    bench.run();
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // A run that pulses both resets at power-up starts with them high
  initial begin
    #0.1ns;
    if (bench.power_up != 0) begin
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end
  end

  // Every input is written here, in module processes, so that the
  // simulator sees each change; the class only computes the values.
  initial begin
    logic [511:0] data;
    logic         valid;
    logic         last;
    forever begin
      @(negedge clk);
      if (bench != null && bench.pins_live) begin
        bench.guard_step();
        bench.stream_step(0, left_tready, data, valid, last);
        left_tdata  = data;
        left_tvalid = valid;
        left_tlast  = last;
        bench.stream_step(1, right_tready, data, valid, last);
        right_tdata  = data;
        right_tvalid = valid;
        right_tlast  = last;
        pair_tready = bench.pair_step(pair_tvalid, pair_tdata, pair_tkeep, pair_tlast);
        bench.watchdog_step();
        rst_n = bench.core_reset_pin();
      end
    end
  end

  initial begin
    ring_word_t word;
    logic       reset_n;
    forever begin
      @(negedge ring_clk);
      if (bench != null && bench.pins_live) begin
        unit_id = bench.unit_request;
        bench.ring_step({ring_out_valid, ring_out_cmd, ring_out_data}, word, reset_n);
        ring_in_valid = word.valid;
        ring_in_cmd   = word.cmd;
        ring_in_data  = word.data;
        ring_rst_n    = reset_n;
      end
    end
  end

endmodule
