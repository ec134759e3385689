// ============================================================================
// mju_stream_in.sv : row port register slice with skid entry
// ============================================================================

module mju_stream_in
  import mju_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_close,
  input  logic                 join_open,
  input  logic                 join_start,
  input  logic                 credit_ok,

  input  logic [BEAT_BITS-1:0] tdata,
  input  logic                 tvalid,
  input  logic                 tlast,
  output logic                 tready,

  output logic                 accept,
  output logic                 row_accept,

  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_last,
  input  logic                 beat_ready
);

  logic                 ready;
  logic                 closed;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic                 skid_last;

  // Handshakes
  logic take;
  logic head_free;
  logic skid_valid_next;
  logic closed_next;

  assign tready    = ready & ~port_close;
  assign take      = tvalid & tready;
  assign head_free = ~beat_valid | beat_ready;

  // A beat is taken only while the skid entry is empty
  assign skid_valid_next = ~head_free & (skid_valid | take);
  assign closed_next     = (closed | (take & tlast)) & ~join_start;

  // The accept pulses leave one cycle after the port, to keep the pin paths
  // short. The staging credits allow for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      closed     <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      accept     <= 1'b0;
      row_accept <= 1'b0;
    end else begin
      ready      <= join_open & ~closed_next & credit_ok & ~skid_valid_next;
      closed     <= closed_next;
      beat_valid <= ~head_free | skid_valid | take;
      skid_valid <= skid_valid_next;
      accept     <= take;
      row_accept <= take & ~tdata[BEAT_END_BIT];
    end
  end

  // Head and skid entries load from the pins whatever tvalid is, which keeps
  // tvalid off the data enables. An entry loaded without a beat stays invalid.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_last <= skid_last;
      end else begin
        beat_data <= tdata;
        beat_last <= tlast;
      end
    end
    if (!skid_valid) begin
      skid_data <= tdata;
      skid_last <= tlast;
    end
  end

endmodule
