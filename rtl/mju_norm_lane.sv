// ============================================================================
// mju_norm_lane.sv : key column lane, byte extract and encoding
// ============================================================================

module mju_norm_lane
  import mju_pkg::*;
(
  input  logic                  clk,

  input  logic [KEY_AREA*8-1:0] key_area,
  input  logic                  column_null,
  input  logic [5:0]            window_start,
  input  logic [2:0]            column_type,
  input  logic [3:0]            last_byte,
  input  logic                  descending,
  input  logic                  nulls_last,
  input  logic                  active,

  output logic [7:0]            marker,
  output logic [127:0]          data
);

  // --------------------------------------------------------------------------
  // Byte extract
  // --------------------------------------------------------------------------

  // The key area gets eight zero bytes below byte 0. A number is taken as the
  // eight bytes that end at its most significant byte, which leaves it
  // left-aligned in the low word of the window without a byte reversal.
  logic [KEY_AREA*8+63:0] extended;
  logic [KEY_AREA*8+63:0] shifted;
  logic [127:0]           window_next;
  logic [15:0]            keep_next;
  logic [1:0]             marker_next;
  logic                   present;

  assign extended = {key_area, 64'b0};

  // Byte shift, largest step first
  always_comb begin
    shifted = extended;
    for (int s = 5; s >= 0; s--) begin
      if (window_start[s]) begin
        shifted = shifted >> (8 << s);
      end
    end
  end

  assign window_next = shifted[127:0];
  assign present     = active & ~column_null;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keep_next[j] = present & (4'(j) <= last_byte);
    end
  end

  always_comb begin
    if (!active) begin
      marker_next = 2'd0;
    end else if (!column_null) begin
      marker_next = 2'd1;
    end else if (nulls_last) begin
      marker_next = 2'd2;
    end else begin
      marker_next = 2'd0;
    end
  end

  logic [127:0] window;
  logic [15:0]  keep;
  logic [1:0]   window_marker;
  logic         is_string;
  logic         is_float;
  logic         is_double;
  logic         flip_sign;
  logic         invert;

  always_ff @(posedge clk) begin
    window        <= window_next;
    keep          <= keep_next;
    window_marker <= marker_next;
    is_string     <= column_type == TYPE_STRING;
    is_float      <= column_type == TYPE_FLOAT;
    is_double     <= last_byte == 4'd7;
    flip_sign     <= (column_type == TYPE_SIGNED) | (column_type == TYPE_DATE);
    invert        <= descending;
  end

  // --------------------------------------------------------------------------
  // Type encoding
  // --------------------------------------------------------------------------

  logic [63:0]  value;
  logic         exponent_ones;
  logic         fraction_zero;
  logic         magnitude_zero;
  logic [63:0]  canonical;
  logic [63:0]  float_code;
  logic [63:0]  number_code;
  logic [127:0] ordered;
  logic [127:0] data_next;

  assign value = window[63:0];

  // Float classes, binary32 in the upper half of the word
  assign exponent_ones  = is_double ? (&value[62:52]) : (&value[62:55]);
  assign fraction_zero  = is_double ? ~(|value[51:0]) : ~(|value[54:32]);
  assign magnitude_zero = is_double ? ~(|value[62:0]) : ~(|value[62:32]);

  always_comb begin
    if (exponent_ones & ~fraction_zero) begin
      canonical = is_double ? 64'h7FF8_0000_0000_0000 : 64'h7FC0_0000_0000_0000;
    end else if (magnitude_zero) begin
      canonical = 64'b0;
    end else begin
      canonical = value;
    end
  end

  assign float_code = canonical[63] ? ~canonical : {1'b1, canonical[62:0]};

  always_comb begin
    if (is_float) begin
      number_code = float_code;
    end else if (flip_sign) begin
      number_code = {~value[63], value[62:0]};
    end else begin
      number_code = value;
    end
  end

  // Strings keep their stored byte order
  always_comb begin
    if (is_string) begin
      for (int j = 0; j < 16; j++) begin
        ordered[127-8*j -: 8] = window[8*j +: 8];
      end
    end else begin
      ordered = {number_code, 64'b0};
    end
  end

  // Direction and width mask
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      data_next[127-8*j -: 8] = (ordered[127-8*j -: 8] ^ {8{invert}}) & {8{keep[j]}};
    end
  end

  logic [1:0] marker_code;

  always_ff @(posedge clk) begin
    marker_code <= window_marker;
    data        <= data_next;
  end

  assign marker = {6'b0, marker_code};

endmodule
