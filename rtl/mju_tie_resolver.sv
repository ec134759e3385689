// ============================================================================
// mju_tie_resolver.sv : two-stage full-key compare of head tails
// ============================================================================

module mju_tie_resolver
  import mju_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [TAIL_BITS-1:0] left_tail,
  input  logic [TAIL_BITS-1:0] right_tail,
  input  logic                 start,
  output logic                 done,
  output logic                 less,
  output logic                 equal
);

  localparam int SLICE_BITS = 32;
  localparam int SLICES     = TAIL_BITS / SLICE_BITS;

  logic [SLICES-1:0] slice_less;
  logic [SLICES-1:0] slice_equal;
  logic              start_delayed;
  logic              tail_less;

  // Stage 1, slice compares
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_less[slice]  <= left_tail[slice*SLICE_BITS +: SLICE_BITS] < right_tail[slice*SLICE_BITS +: SLICE_BITS];
      slice_equal[slice] <= left_tail[slice*SLICE_BITS +: SLICE_BITS] == right_tail[slice*SLICE_BITS +: SLICE_BITS];
    end
  end

  // Stage 2, the most significant unequal slice decides
  always_comb begin
    tail_less = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      tail_less = slice_less[slice] | (slice_equal[slice] & tail_less);
    end
  end

  always_ff @(posedge clk) begin
    less  <= tail_less;
    equal <= &slice_equal;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delayed <= 1'b0;
      done          <= 1'b0;
    end
    else begin
      start_delayed <= start;
      done          <= start_delayed;
    end
  end

endmodule
