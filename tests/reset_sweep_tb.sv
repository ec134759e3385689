// ============================================================================
// reset_sweep_tb.sv : core resets swept across a join of ties
// ============================================================================

module reset_sweep_tb;

  // ==========================================================================
  // Register map and sweep sizes
  // ==========================================================================

  localparam logic [10:0] REG_CONTROL     = 11'h000;
  localparam logic [10:0] REG_COMMIT      = 11'h002;
  localparam logic [10:0] REG_STATUS      = 11'h003;
  localparam logic [10:0] REG_SNAPSHOT    = 11'h004;
  localparam logic [10:0] REG_COLUMN_0    = 11'h010;
  localparam logic [10:0] REG_OFFSET_0    = 11'h011;
  localparam logic [10:0] REG_COUNTER     = 11'h020;
  localparam logic [10:0] REG_LONGEST_TIE = 11'h02E;

  localparam logic [2:0]  UNIT = 3'd2;

  localparam int COUNTERS = 7;
  localparam int ROWS     = 160;
  localparam int START    = 200;

  localparam string COUNTER_NAMES [COUNTERS] = '{
    "rows left", "rows right", "pairs", "ties", "dropped rows", "order errors", "stall cycles"
  };

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         ring_clk     = 1'b0;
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
  logic         pair_tready  = 1'b1;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_cmd   = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic         ring_out_cmd;
  logic [15:0]  ring_out_data;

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
    .ring_id        (UNIT),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 1.176;
  int     sweep     = 24;
  longint cycle     = 0;
  int     errors    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("sweep=%d", sweep));
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    #2.71ns;
    forever begin
      #5ns;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // ==========================================================================
  // Row sources
  // ==========================================================================

  // Both sides send the unsigned 32-bit keys 100 to 100+ROWS-1 at offset 0,
  // so that every left row ties with one right row.
  function automatic logic [511:0] row_beat(int side, int n);
    logic [511:0] beat;
    beat        = '0;
    beat[31:0]  = 32'(side * 32'h0001_0000 + n);
    beat[63:32] = 32'(100 + n);
    return beat;
  endfunction

  bit     source_on [2] = '{1'b0, 1'b0};
  int     rows_sent [2] = '{0, 0};
  longint first_accept  = -1;

  always @(posedge clk) begin : left_source
    if (left_tvalid && left_tready) begin
      rows_sent[0]++;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
    end
    if (source_on[0] && rows_sent[0] < ROWS) begin
      left_tvalid <= 1'b1;
      left_tdata  <= row_beat(0, rows_sent[0]);
      left_tlast  <= (rows_sent[0] == ROWS - 1);
    end else begin
      left_tvalid <= 1'b0;
      left_tlast  <= 1'b0;
    end
  end

  always @(posedge clk) begin : right_source
    if (right_tvalid && right_tready) begin
      rows_sent[1]++;
    end
    if (source_on[1] && rows_sent[1] < ROWS) begin
      right_tvalid <= 1'b1;
      right_tdata  <= row_beat(1, rows_sent[1]);
      right_tlast  <= (rows_sent[1] == ROWS - 1);
    end else begin
      right_tvalid <= 1'b0;
      right_tlast  <= 1'b0;
    end
  end

  // ==========================================================================
  // Pair sink
  // ==========================================================================

  int     pairs_seen  = 0;
  bit     end_seen    = 1'b0;
  bit     pairs_quiet = 1'b0;
  longint pair_cycle [ROWS];

  always @(posedge clk) begin : pair_sink
    if (pair_tvalid && pair_tready) begin
      if (pairs_quiet) begin
        error("pair beat transferred between a core reset and the next join");
      end else if (pair_tkeep == 8'h00) begin
        if (!pair_tlast) begin
          error("end beat without pair_tlast");
        end
        if (pairs_seen != ROWS) begin
          error($sformatf("end beat after %0d pairs, expected %0d", pairs_seen, ROWS));
        end
        end_seen = 1'b1;
      end else if (pairs_seen >= ROWS) begin
        error("pair beat after the last pair of the join");
      end else begin
        if (pair_tkeep != 8'hFF || pair_tlast) begin
          error($sformatf("pair %0d: tkeep %02h tlast %0d", pairs_seen, pair_tkeep, pair_tlast));
        end
        if (pair_tdata != {32'h0001_0000 + 32'(pairs_seen), 32'(pairs_seen)}) begin
          error($sformatf("pair %0d reads %016h", pairs_seen, pair_tdata));
        end
        pair_cycle[pairs_seen] = cycle;
        pairs_seen++;
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // One frame: command word, data word, then both back on the output two
  // ring cycles later. Inputs change and outputs are read at the falling
  // edge. A frame that returns unanswered is sent again.
  task automatic ring_frame(bit write, logic [10:0] address, logic [15:0] data, output logic [15:0] answer);
    logic [15:0] command;
    bit          found;
    bit          answered;
    command = {write, 1'b0, UNIT, address};
    for (int tries = 0; tries < 4; tries++) begin
      found = 1'b0;
      for (int step = 0; step < 12 && !found; step++) begin
        @(negedge ring_clk);
        if (ring_out_valid && ring_out_cmd && {ring_out_data[15], ring_out_data[13:0]} == {command[15], command[13:0]}) begin
          found    = 1'b1;
          answered = ring_out_data[14];
          @(negedge ring_clk);
          if (!ring_out_valid || ring_out_cmd) begin
            fatal($sformatf("ring frame at 0x%03h came back without its data word", address));
          end
          answer = ring_out_data;
        end
        ring_in_valid = (step < 2);
        ring_in_cmd   = (step == 0);
        ring_in_data  = (step == 0) ? command : (step == 1) ? data : 16'h0000;
      end
      if (!found) begin
        fatal($sformatf("ring frame at 0x%03h did not come back", address));
      end
      if (answered) begin
        return;
      end
    end
    fatal($sformatf("ring frame at 0x%03h not answered in four tries", address));
  endtask

  task automatic ring_write(logic [10:0] address, logic [15:0] data);
    logic [15:0] answer;
    ring_frame(1'b1, address, data, answer);
  endtask

  task automatic ring_read(logic [10:0] address, output logic [15:0] data);
    ring_frame(1'b0, address, 16'h0000, data);
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [15:0] status;
    for (int polls = 0; polls < 40; polls++) begin
      ring_read(REG_STATUS, status);
      if (!status[bit_index]) begin
        return;
      end
    end
    fatal($sformatf("STATUS[%0d] still set after 40 reads", bit_index));
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  task automatic check_counters(string label, bit clear, longint expected [COUNTERS], bit tie_seen);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] longest;
    ring_write(REG_SNAPSHOT, clear ? 16'h0003 : 16'h0001);
    wait_status_clear(1);
    for (int k = 0; k < COUNTERS; k++) begin
      ring_read(11'(REG_COUNTER + 2 * k), low);
      ring_read(11'(REG_COUNTER + 2 * k + 1), high);
      if ({high, low} != 32'(expected[k])) begin
        error($sformatf("%s: counter %s reads %0d, expected %0d", label, COUNTER_NAMES[k], {high, low}, expected[k]));
      end
    end
    ring_read(REG_LONGEST_TIE, longest);
    if (!tie_seen && longest != 16'h0000) begin
      error($sformatf("%s: LONGEST_TIE reads %0d with no tie", label, longest));
    end else if (tie_seen && (longest == 16'h0000 || longest > 16'd5)) begin
      error($sformatf("%s: LONGEST_TIE reads %0d, a tie takes 1 to 5 cycles", label, longest));
    end
  endtask

  // ==========================================================================
  // Joins and resets
  // ==========================================================================

  task automatic wait_ports_open(int limit);
    longint start;
    start = cycle;
    while (!(left_tready && right_tready)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("row ports still closed %0d cycles after the reset or commit", limit));
      end
    end
  endtask

  task automatic start_join();
    rows_sent[0] = 0;
    rows_sent[1] = 0;
    pairs_seen   = 0;
    end_seen     = 1'b0;
    pairs_quiet  = 1'b0;
    first_accept = -1;
    source_on[0] = 1'b1;
    source_on[1] = 1'b1;
  endtask

  // The whole join, then every counter against the join's own counts
  task automatic complete_join(string label);
    longint expected [COUNTERS];
    longint start;
    start_join();
    start = cycle;
    while (!end_seen) begin
      @(negedge clk);
      if (cycle - start > 20 * ROWS) begin
        fatal($sformatf("%s: no end beat %0d cycles after the join started", label, 20 * ROWS));
      end
    end
    source_on[0] = 1'b0;
    source_on[1] = 1'b0;
    expected = '{ROWS, ROWS, ROWS, ROWS, 0, 0, 0};
    check_counters(label, 1'b1, expected, 1'b1);
  endtask

  // rst_n low for three cycles, START + offset cycles after the first row
  // was accepted. The three handshake outputs are read low for 8 cycles from
  // cycle a+2, and no pair may leave before the next join starts.
  task automatic reset_at(int offset);
    longint fall;
    while (first_accept < 0 || cycle < first_accept + START + offset) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    fall  = cycle;
    source_on[0] = 1'b0;
    source_on[1] = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < fall + 3) begin
      @(negedge clk);
    end
    pairs_quiet = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (left_tready || right_tready || pair_tvalid) begin
        error($sformatf("offset %0d: a port is open while the core is in reset", offset));
      end
    end
    wait_ports_open(200);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint zeros [COUNTERS];
    longint longest_gap;

    // Both resets from time 0, the ring's released first
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);

    // One unsigned 4-byte column at offset 0 on both sides
    ring_write(REG_COLUMN_0, 16'h0030);
    ring_write(REG_OFFSET_0, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);
    ring_write(REG_COMMIT, 16'h0001);
    wait_status_clear(0);
    wait_ports_open(200);

    // Reference join without a reset. Each pair here follows one tie answer,
    // so pairs at most sweep / 2 cycles apart around the window mean that
    // the swept resets meet every phase of the answers.
    complete_join("reference join");
    if (pair_cycle[0] > first_accept + START - 40 || pair_cycle[ROWS - 1] < first_accept + START + sweep + 40) begin
      fatal($sformatf("swept window %0d to %0d cycles after the first row is not inside the pairs (%0d to %0d)",
                      START, START + sweep, pair_cycle[0] - first_accept, pair_cycle[ROWS - 1] - first_accept));
    end
    longest_gap = 0;
    for (int n = 1; n < ROWS; n++) begin
      if (pair_cycle[n] - pair_cycle[n - 1] > longest_gap) begin
        longest_gap = pair_cycle[n] - pair_cycle[n - 1];
      end
    end
    if (2 * longest_gap > sweep) begin
      fatal($sformatf("pairs of the reference join up to %0d cycles apart, more than half the sweep", longest_gap));
    end
    $display("reference join: %0d pairs in %0d cycles, at most %0d cycles apart", ROWS,
             pair_cycle[ROWS - 1] - first_accept, longest_gap);

    // A core reset at each cycle of the window, then every counter reads 0
    zeros = '{0, 0, 0, 0, 0, 0, 0};
    for (int offset = 0; offset < sweep; offset++) begin
      start_join();
      reset_at(offset);
      check_counters($sformatf("reset at offset %0d", offset), 1'b0, zeros, 1'b0);
    end

    // The counters count from 0 again after the last reset
    complete_join("join after the resets");

    if (errors == 0) begin
      $display("reset_sweep: %0d core resets, counters 0 after each", sweep);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
