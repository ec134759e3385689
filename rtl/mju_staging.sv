// ============================================================================
// mju_staging.sv : staging macros, write pointer and row credits
// ============================================================================

module mju_staging
  import mju_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         test_mode,

  input  logic                         accept,
  output logic                         credit_ok,

  input  logic                         write_valid,
  input  logic [PREFIX_BITS-1:0]       write_prefix,
  input  logic [TAIL_BITS-1:0]         write_tail,
  input  logic [ROW_ID_BITS-1:0]       write_row_id,
  input  logic [FLAG_BITS-1:0]         write_flags,
  output logic [7:0]                   write_pointer,

  input  logic                         retire,
  input  logic                         read_enable,
  input  logic [6:0]                   read_address,
  output logic [STAGING_WORDS*64-1:0]  read_data
);

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  logic                   write_clk;
  logic                   write_enable;
  logic [6:0]             write_address;
  logic [PREFIX_BITS-1:0] entry_prefix;
  logic [TAIL_BITS-1:0]   entry_tail;
  logic [ROW_ID_BITS-1:0] entry_row_id;
  logic [FLAG_BITS-1:0]   entry_flags;

  mju_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The pointer does not yet count a write still held in these registers
  always_ff @(posedge write_clk) begin
    write_address <= write_pointer[6:0] + {6'b0, write_enable};
    entry_prefix  <= write_prefix;
    entry_tail    <= write_tail;
    entry_row_id  <= write_row_id;
    entry_flags   <= write_flags;
  end

  // The pointer moves at the edge that writes the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable  <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      write_enable  <= write_valid;
      write_pointer <= write_pointer + {7'b0, write_enable};
    end
  end

  // --------------------------------------------------------------------------
  // Row credits
  // --------------------------------------------------------------------------

  // An entry is held from its accept at the port to its retire. The count
  // formed in cycle t includes the port accepts up to cycle t-1, because
  // accept arrives one cycle late, and the credit_ok it sets reaches the port
  // in cycle t+2 through the tready register. The accepts of cycles t, t+1
  // and t+2 are then not yet counted, so the credit is given only while three
  // entries remain free. The retire is counted a cycle late, which only
  // delays a credit.
  localparam logic [7:0] CREDIT_LIMIT = 8'(STAGING_ENTRIES - 3);

  logic       retire_seen;
  logic [7:0] entries_used;
  logic [7:0] entries_next;

  assign entries_next = entries_used + {7'b0, accept} - {7'b0, retire_seen};

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_seen  <= 1'b0;
      entries_used <= 8'd0;
      credit_ok    <= 1'b0;
    end else begin
      retire_seen  <= retire;
      entries_used <= entries_next;
      credit_ok    <= entries_next <= CREDIT_LIMIT;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [63:0] write_word [STAGING_WORDS];

  assign write_word[0] = entry_prefix[127:64];
  assign write_word[1] = entry_prefix[63:0];
  assign write_word[2] = {27'b0, entry_flags, entry_row_id};
  assign write_word[3] = entry_tail[255:192];
  assign write_word[4] = entry_tail[191:128];
  assign write_word[5] = entry_tail[127:64];
  assign write_word[6] = entry_tail[63:0];

  for (genvar k = 0; k < STAGING_WORDS; k++) begin : g_word
    mju_ram_128x64 u_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[k]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64])
    );
  end

endmodule
