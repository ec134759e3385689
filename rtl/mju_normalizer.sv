// ============================================================================
// mju_normalizer.sv : column lanes, key packing and previous-key compare
// ============================================================================

module mju_normalizer
  import mju_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SIDE  = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // The shadow copy keeps only the fields of its own side
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CONFIG_BITS-1:0] config_set,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   config_load,

  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic                   beat_last,
  output logic                   beat_ready,

  output logic                   write_valid,
  output logic [PREFIX_BITS-1:0] write_prefix,
  output logic [TAIL_BITS-1:0]   write_tail,
  output logic [ROW_ID_BITS-1:0] write_row_id,
  output logic [FLAG_BITS-1:0]   write_flags,
  output logic                   order_error
);

  localparam int PASSES     = (COLUMNS + LANES - 1) / LANES;
  localparam int PASS_BITS  = (PASSES > 4) ? 3 : (PASSES > 2) ? 2 : 1;
  localparam int OFFSET_LSB = (SIDE == 0) ? COLUMN_LEFT_LSB : COLUMN_RIGHT_LSB;
  localparam int KEY_BITS   = KEY_BYTES * 8;
  localparam int CHUNKS     = KEY_BITS / 32;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic pipe_clk;
  logic pipe_enable;
  logic config_settle;
  logic extract_valid;
  logic encode_valid;
  logic pack_valid;

  // One more cycle after a load refreshes the settings derived from it
  always_ff @(posedge clk) begin
    if (reset) begin
      config_settle <= 1'b0;
    end else begin
      config_settle <= config_load;
    end
  end

  assign pipe_enable = reset | config_load | config_settle | beat_valid
                     | extract_valid | encode_valid | pack_valid | write_valid;

  mju_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Shadow configuration
  // --------------------------------------------------------------------------

  // Widths are held as the index of the last data byte (width - 1)
  logic [2:0] column_count;
  logic [2:0] column_type       [COLUMNS];
  logic [3:0] column_last_byte  [COLUMNS];
  logic       column_descending [COLUMNS];
  logic       column_nulls_last [COLUMNS];
  logic [5:0] column_offset     [COLUMNS];

  always_ff @(posedge pipe_clk) begin
    if (config_load) begin
      column_count <= config_set[CONFIG_COUNT_LSB +: 3];
      for (int i = 0; i < COLUMNS; i++) begin
        column_type[i]       <= config_set[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_TYPE_LSB +: 3];
        column_last_byte[i]  <= config_set[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_WIDTH_LSB +: 4];
        column_descending[i] <= config_set[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_DESCENDING];
        column_nulls_last[i] <= config_set[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_NULLS_LAST];
        column_offset[i]     <= config_set[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + OFFSET_LSB +: 6];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Derived settings
  // --------------------------------------------------------------------------

  // Column positions in the key
  logic [5:0] position_next   [COLUMNS];
  logic [5:0] column_position [COLUMNS];

  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      position_next[i] = 6'(2 * i);
      for (int j = 0; j < COLUMNS - 1; j++) begin
        if (j < i) begin
          position_next[i] = position_next[i] + {2'b0, column_last_byte[j]};
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < COLUMNS; i++) begin
      column_position[i] <= position_next[i];
    end
  end

  // Lane l takes column p*LANES+l in pass p. The window start is the first
  // byte of a string, or the byte after a number, in a key area that begins
  // with eight zero bytes.
  logic [5:0] pass_start      [PASSES][LANES];
  logic       pass_active     [PASSES][LANES];
  logic [2:0] pass_type       [PASSES][LANES];
  logic [3:0] pass_last_byte  [PASSES][LANES];
  logic       pass_descending [PASSES][LANES];
  logic       pass_nulls_last [PASSES][LANES];

  always_comb begin
    for (int p = 0; p < PASSES; p++) begin
      for (int l = 0; l < LANES; l++) begin
        pass_start[p][l]      = 6'd0;
        pass_active[p][l]     = 1'b0;
        pass_type[p][l]       = 3'd0;
        pass_last_byte[p][l]  = 4'd0;
        pass_descending[p][l] = 1'b0;
        pass_nulls_last[p][l] = 1'b0;
        if (p * LANES + l < COLUMNS) begin
          if (column_type[p*LANES+l] == TYPE_STRING) begin
            pass_start[p][l] = column_offset[p*LANES+l] + 6'd8;
          end else begin
            pass_start[p][l] = column_offset[p*LANES+l] + {2'b0, column_last_byte[p*LANES+l]} + 6'd1;
          end
          pass_active[p][l]     = 3'(p * LANES + l) < column_count;
          pass_type[p][l]       = column_type[p*LANES+l];
          pass_last_byte[p][l]  = column_last_byte[p*LANES+l];
          pass_descending[p][l] = column_descending[p*LANES+l];
          pass_nulls_last[p][l] = column_nulls_last[p*LANES+l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  logic [PASS_BITS-1:0] pass;
  logic [PASS_BITS-1:0] pass_next;
  logic                 final_pass;

  if (PASSES > 1) begin : g_passes

    logic [PASS_BITS-1:0] last_pass;

    always_comb begin
      last_pass = '0;
      for (int p = 1; p < PASSES; p++) begin
        if (column_count > 3'(p * LANES)) begin
          last_pass = PASS_BITS'(p);
        end
      end
    end

    always_comb begin
      if (!beat_valid) begin
        pass_next = pass;
      end else if (final_pass) begin
        pass_next = '0;
      end else begin
        pass_next = pass + 1'b1;
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (reset) begin
        pass       <= '0;
        final_pass <= 1'b1;
      end else begin
        pass       <= pass_next;
        final_pass <= pass_next == last_pass;
      end
    end

  end else begin : g_single_pass

    assign pass       = '0;
    assign pass_next  = '0;
    assign final_pass = 1'b1;

  end

  assign beat_ready = final_pass;

  // Settings for the pass after this cycle
  logic [5:0] lane_start      [LANES];
  logic       lane_active     [LANES];
  logic [2:0] lane_type       [LANES];
  logic [3:0] lane_last_byte  [LANES];
  logic       lane_descending [LANES];
  logic       lane_nulls_last [LANES];

  always_ff @(posedge pipe_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_start[l]      <= pass_start[pass_next][l];
      lane_active[l]     <= pass_active[pass_next][l];
      lane_type[l]       <= pass_type[pass_next][l];
      lane_last_byte[l]  <= pass_last_byte[pass_next][l];
      lane_descending[l] <= pass_descending[pass_next][l];
      lane_nulls_last[l] <= pass_nulls_last[pass_next][l];
    end
  end

  // --------------------------------------------------------------------------
  // Column lanes
  // --------------------------------------------------------------------------

  logic [COLUMNS-1:0] beat_nulls;
  logic               lane_null   [LANES];
  logic [7:0]         lane_marker [LANES];
  logic [127:0]       lane_data   [LANES];

  assign beat_nulls = beat_data[BEAT_NULL_LSB +: COLUMNS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_null[l] = 1'b0;
      for (int p = 0; p < PASSES; p++) begin
        if (p * LANES + l < COLUMNS && pass == PASS_BITS'(p)) begin
          lane_null[l] = beat_nulls[p*LANES+l];
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mju_norm_lane u_lane (
      .clk          (pipe_clk),
      .key_area     (beat_data[BEAT_KEY_LSB +: KEY_AREA*8]),
      .column_null  (lane_null[l]),
      .window_start (lane_start[l]),
      .column_type  (lane_type[l]),
      .last_byte    (lane_last_byte[l]),
      .descending   (lane_descending[l]),
      .nulls_last   (lane_nulls_last[l]),
      .active       (lane_active[l]),
      .marker       (lane_marker[l]),
      .data         (lane_data[l])
    );
  end

  // --------------------------------------------------------------------------
  // Row fields beside the lanes
  // --------------------------------------------------------------------------

  logic                   beat_has_null;
  logic                   extract_first;
  logic                   extract_final;
  logic [PASS_BITS-1:0]   extract_pass;
  logic [ROW_ID_BITS-1:0] extract_row_id;
  logic                   extract_last;
  logic                   extract_end;
  logic                   extract_has_null;

  always_comb begin
    beat_has_null = 1'b0;
    for (int i = 0; i < COLUMNS; i++) begin
      beat_has_null = beat_has_null | (beat_nulls[i] & (3'(i) < column_count));
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= beat_valid;
    end
    extract_first    <= pass == '0;
    extract_final    <= final_pass;
    extract_pass     <= pass;
    extract_row_id   <= beat_data[ROW_ID_BITS-1:0];
    extract_last     <= beat_last | beat_data[BEAT_END_BIT];
    extract_end      <= beat_data[BEAT_END_BIT];
    extract_has_null <= beat_has_null;
  end

  logic                   encode_first;
  logic                   encode_final;
  logic [5:0]             encode_position [LANES];
  logic [ROW_ID_BITS-1:0] encode_row_id;
  logic                   encode_last;
  logic                   encode_end;
  logic                   encode_has_null;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= extract_valid;
    end
    encode_first    <= extract_first;
    encode_final    <= extract_final;
    encode_row_id   <= extract_row_id;
    encode_last     <= extract_last;
    encode_end      <= extract_end;
    encode_has_null <= extract_has_null;
    for (int l = 0; l < LANES; l++) begin
      encode_position[l] <= 6'd0;
      for (int p = 0; p < PASSES; p++) begin
        if (p * LANES + l < COLUMNS && extract_pass == PASS_BITS'(p)) begin
          encode_position[l] <= column_position[p*LANES+l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key packing
  // --------------------------------------------------------------------------

  // A lane leaves every byte outside its column at zero, which lets the
  // placed columns and passes be merged by OR
  logic [KEY_BITS-1:0] packed_key;
  logic [KEY_BITS-1:0] assembled_key;

  always_comb begin
    packed_key = '0;
    for (int l = 0; l < LANES; l++) begin
      packed_key = packed_key | ({lane_marker[l], lane_data[l], 248'b0} >> {encode_position[l], 3'b000});
    end
  end

  logic [ROW_ID_BITS-1:0] pack_row_id;
  logic                   pack_last;
  logic                   pack_end;
  logic                   pack_has_null;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= encode_valid & encode_final;
    end
    if (encode_first) begin
      assembled_key <= packed_key;
    end else begin
      assembled_key <= assembled_key | packed_key;
    end
    pack_row_id   <= encode_row_id;
    pack_last     <= encode_last;
    pack_end      <= encode_end;
    pack_has_null <= encode_has_null;
  end

  // --------------------------------------------------------------------------
  // Previous-key compare
  // --------------------------------------------------------------------------

  // The stored key loads only with a complete key, so until the next one it
  // is also the previous row of the side. The compare restarts after a last
  // entry.
  logic [KEY_BITS-1:0]    stored_key;
  logic [CHUNKS-1:0]      chunk_equal;
  logic [CHUNKS-1:0]      chunk_less;
  logic                   has_previous;
  logic                   stored_first;
  logic [ROW_ID_BITS-1:0] stored_row_id;
  logic                   stored_last;
  logic                   stored_end;
  logic                   stored_has_null;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      has_previous <= 1'b0;
    end else begin
      write_valid <= pack_valid;
      if (pack_valid) begin
        has_previous <= ~pack_last;
      end
    end
    if (pack_valid) begin
      stored_key <= assembled_key;
    end
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_equal[k] <= assembled_key[KEY_BITS-1-32*k -: 32] == stored_key[KEY_BITS-1-32*k -: 32];
      chunk_less[k]  <= assembled_key[KEY_BITS-1-32*k -: 32] <  stored_key[KEY_BITS-1-32*k -: 32];
    end
    stored_first    <= ~has_previous;
    stored_row_id   <= pack_row_id;
    stored_last     <= pack_last;
    stored_end      <= pack_end;
    stored_has_null <= pack_has_null;
  end

  logic key_equal;
  logic key_less;

  always_comb begin
    key_equal = &chunk_equal;
    key_less  = 1'b0;
    for (int k = CHUNKS - 1; k >= 0; k--) begin
      key_less = chunk_less[k] | (chunk_equal[k] & key_less);
    end
  end

  // --------------------------------------------------------------------------
  // Staging entry
  // --------------------------------------------------------------------------

  assign write_prefix = stored_key[KEY_BITS-1 -: PREFIX_BITS];
  assign write_tail   = stored_key[TAIL_BITS-1:0];
  assign write_row_id = stored_row_id;

  always_comb begin
    write_flags                   = '0;
    write_flags[FLAG_SAME_KEY]    = ~stored_end & ~stored_first & key_equal;
    write_flags[FLAG_HAS_NULL]    = ~stored_end & stored_has_null;
    write_flags[FLAG_ORDER_ERROR] = ~stored_end & ~stored_first & key_less;
    write_flags[FLAG_LAST]        = stored_last;
    write_flags[FLAG_END]         = stored_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_error <= 1'b0;
    end else begin
      order_error <= write_valid & write_flags[FLAG_ORDER_ERROR];
    end
  end

endmodule
