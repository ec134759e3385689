// ============================================================================
// mju_run_buffer.sv : two groups of right row IDs in four macros
// ============================================================================

module mju_run_buffer
  import mju_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   fill_valid,
  input  logic                   fill_group,
  input  logic [8:0]             fill_index,
  input  logic [ROW_ID_BITS-1:0] fill_row_id,

  input  logic                   replay_valid,
  input  logic                   replay_group,
  input  logic [8:0]             replay_index,
  output logic                   replay_data_valid,
  output logic [ROW_ID_BITS-1:0] replay_data
);

  // Group g, index i sits in macro 2g + i[8] at address i[7:0]
  localparam int MACROS = 4;

  logic                   gated_clk;
  logic                   clock_enable;
  logic [MACROS-1:0]      macro_enable;
  logic [1:0]             group_write;
  logic [7:0]             group_address    [2];
  logic [ROW_ID_BITS-1:0] group_write_data [2];
  logic [ROW_ID_BITS-1:0] macro_read_data  [MACROS];
  logic [ROW_ID_BITS-1:0] capture          [MACROS];
  logic                   request_valid;
  logic [1:0]             request_macro;
  logic                   sample_valid;
  logic [1:0]             sample_macro;
  logic [1:0]             data_macro;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign clock_enable = reset
                      | fill_valid
                      | replay_valid
                      | (|macro_enable)
                      | sample_valid
                      | replay_data_valid;

  mju_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Macro pin registers
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < 2; group++) begin : g_group

    logic fill_hit;
    logic replay_hit;

    // The cursor fills only a free group. Should a fill and a replay still
    // meet on one group, the fill is written and the replay returns
    // undefined data.
    assign fill_hit   = fill_valid & (fill_group == 1'(group));
    assign replay_hit = replay_valid & (replay_group == 1'(group)) & ~fill_hit;

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        macro_enable[2*group]   <= 1'b0;
        macro_enable[2*group+1] <= 1'b0;
      end
      else begin
        macro_enable[2*group]   <= (fill_hit & ~fill_index[8]) | (replay_hit & ~replay_index[8]);
        macro_enable[2*group+1] <= (fill_hit & fill_index[8]) | (replay_hit & replay_index[8]);
      end
    end

    always_ff @(posedge gated_clk) begin
      group_write[group]      <= fill_hit;
      group_address[group]    <= fill_hit ? fill_index[7:0] : replay_index[7:0];
      group_write_data[group] <= fill_row_id;
    end

  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    mju_ram_256x32 u_ram (
      .clk          (gated_clk),
      .test_mode    (test_mode),
      .enable       (macro_enable[macro]),
      .write_enable (group_write[macro/2]),
      .address      (group_address[macro/2]),
      .write_data   (group_write_data[macro/2]),
      .read_data    (macro_read_data[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Replay data
  // --------------------------------------------------------------------------

  // Replay data follows replay_valid by three cycles: the request registers
  // load at the first edge, the macro reads at the second and the capture
  // registers take its output at the third.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid     <= 1'b0;
      sample_valid      <= 1'b0;
      replay_data_valid <= 1'b0;
    end
    else begin
      request_valid     <= replay_valid;
      sample_valid      <= request_valid;
      replay_data_valid <= sample_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_macro <= {replay_group, replay_index[8]};
    sample_macro  <= request_macro;
    data_macro    <= sample_macro;
  end

  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      capture[macro] <= macro_read_data[macro];
    end
  end

  assign replay_data = capture[data_macro];

endmodule
