// ============================================================================
// mju_ring_node.sv : register ring node and register file
// ============================================================================

module mju_ring_node
  import mju_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_reset,
  input  logic                     ring_port_close,
  input  logic                     scan_en,
  input  logic [2:0]               ring_id,

  input  logic                     ring_in_valid,
  input  logic                     ring_in_cmd,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_cmd,
  output logic [15:0]              ring_out_data,

  output logic [CONFIG_BITS-1:0]   config_live,
  output logic                     commit_request,
  input  logic                     commit_pending,
  output logic                     snapshot_request,
  output logic                     snapshot_clear,
  input  logic                     snapshot_pending,
  input  logic                     snapshot_blocked,
  input  logic [SNAPSHOT_BITS-1:0] snapshot_data
);

  // Command word fields
  localparam int COMMAND_WRITE    = 15;
  localparam int COMMAND_ANSWERED = 14;
  localparam int COMMAND_UNIT_LSB = 11;

  // Register map
  localparam logic [10:0] ADDRESS_CONTROL  = 11'h000;
  localparam logic [10:0] ADDRESS_COLUMNS  = 11'h001;
  localparam logic [10:0] ADDRESS_COMMIT   = 11'h002;
  localparam logic [10:0] ADDRESS_STATUS   = 11'h003;
  localparam logic [10:0] ADDRESS_SNAPSHOT = 11'h004;
  localparam logic [6:0]  PAGE_COLUMN      = 7'h01;
  localparam logic [6:0]  PAGE_COUNTER     = 7'h02;
  localparam int          COUNTER_WORDS    = SNAPSHOT_BITS / 16;

  // --------------------------------------------------------------------------
  // Forwarding pipeline
  // --------------------------------------------------------------------------

  logic        first_valid;
  logic        first_command;
  logic [15:0] first_data;
  logic        first_answered;
  logic        second_valid;
  logic        second_command;
  logic [15:0] second_data;
  logic        frame_write;
  logic [10:0] frame_address;
  logic        answer;
  logic        write_strobe;
  logic [15:0] read_value;
  logic [15:0] forward_data;

  // A frame is answered while its command word waits in the first register
  // and its data word is at the input.
  assign answer = first_valid && first_command
               && !first_data[COMMAND_ANSWERED]
               && (first_data[COMMAND_UNIT_LSB +: 3] == ring_id)
               && ring_in_valid && !ring_in_cmd;

  always_comb begin
    forward_data = first_data;
    if (answer) begin
      forward_data[COMMAND_ANSWERED] = 1'b1;
    end else if (first_answered && !frame_write) begin
      forward_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      first_valid    <= 1'b0;
      first_command  <= 1'b0;
      first_data     <= 16'd0;
      first_answered <= 1'b0;
      second_valid   <= 1'b0;
      second_command <= 1'b0;
      second_data    <= 16'd0;
    end else begin
      first_valid    <= ring_in_valid;
      first_command  <= ring_in_valid && ring_in_cmd;
      first_data     <= ring_in_valid ? ring_in_data : 16'd0;
      first_answered <= answer;
      second_valid   <= first_valid;
      second_command <= first_command;
      second_data    <= forward_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      frame_write   <= first_data[COMMAND_WRITE];
      frame_address <= first_data[10:0];
    end
  end

  // The reset always follows port_close by one cycle and clears whatever
  // was taken in that cycle, so only the output needs the early close.
  assign ring_out_valid = second_valid && !ring_port_close;
  assign ring_out_cmd   = second_command;
  assign ring_out_data  = second_data;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic       control_enable;
  logic [2:0] column_count;
  logic [2:0] column_type [COLUMNS];
  logic [3:0] column_width [COLUMNS];
  logic       column_descending [COLUMNS];
  logic       column_nulls_last [COLUMNS];
  logic [5:0] left_offset [COLUMNS];
  logic [5:0] right_offset [COLUMNS];
  logic       register_enable;
  logic       register_clk;

  // The write takes the data word from the first register, one cycle after
  // the answer.
  assign write_strobe    = first_answered && frame_write;
  assign register_enable = ring_reset || write_strobe;

  mju_clock_gate u_register_gate (
    .clk       (ring_clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (ring_reset) begin
      control_enable <= 1'b0;
      column_count   <= 3'd1;
      for (int i = 0; i < COLUMNS; i++) begin
        column_type[i]       <= 3'd0;
        column_width[i]      <= 4'd0;
        column_descending[i] <= 1'b0;
        column_nulls_last[i] <= 1'b0;
        left_offset[i]       <= 6'd0;
        right_offset[i]      <= 6'd0;
      end
    end else if (write_strobe) begin
      if (frame_address == ADDRESS_CONTROL) begin
        control_enable <= first_data[0];
      end
      if (frame_address == ADDRESS_COLUMNS) begin
        column_count <= first_data[2:0];
      end
      for (int i = 0; i < COLUMNS; i++) begin
        if (frame_address == {PAGE_COLUMN, 3'(i), 1'b0}) begin
          column_type[i]       <= first_data[2:0];
          column_width[i]      <= first_data[7:4];
          column_descending[i] <= first_data[8];
          column_nulls_last[i] <= first_data[9];
        end
        if (frame_address == {PAGE_COLUMN, 3'(i), 1'b1}) begin
          left_offset[i]  <= first_data[5:0];
          right_offset[i] <= first_data[13:8];
        end
      end
    end
  end

  // Commit and snapshot requests
  logic commit_write;
  logic snapshot_write;
  logic clear_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_write   <= 1'b0;
      snapshot_write <= 1'b0;
    end else begin
      commit_write   <= write_strobe && (frame_address == ADDRESS_COMMIT) && first_data[0];
      snapshot_write <= write_strobe && (frame_address == ADDRESS_SNAPSHOT) && first_data[0];
    end
    clear_write <= first_data[1];
  end

  // A request acts one cycle after its write, in the cycle in which the
  // frame's data word leaves. Once the port has closed for a ring reset
  // that word is lost and the master retries the frame, so the request is
  // dropped.
  assign commit_request   = commit_write && !ring_port_close;
  assign snapshot_request = snapshot_write && !ring_port_close;
  assign snapshot_clear   = clear_write;

  // Live configuration
  always_comb begin
    config_live = '0;
    config_live[CONFIG_ENABLE] = control_enable;
    config_live[CONFIG_COUNT_LSB +: 3] = column_count;
    for (int i = 0; i < COLUMNS; i++) begin
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_TYPE_LSB +: 3]  = column_type[i];
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_WIDTH_LSB +: 4] = column_width[i];
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_DESCENDING]     = column_descending[i];
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_NULLS_LAST]     = column_nulls_last[i];
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_LEFT_LSB +: 6]  = left_offset[i];
      config_live[CONFIG_COLUMN_LSB + CONFIG_COLUMN_BITS*i + COLUMN_RIGHT_LSB +: 6] = right_offset[i];
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [6:0] page;
  logic [2:0] column_index;
  logic       offset_word;
  logic [3:0] counter_word;

  assign page         = frame_address[10:4];
  assign column_index = frame_address[3:1];
  assign offset_word  = frame_address[0];
  assign counter_word = frame_address[3:0];

  // Counter words come from the core's held snapshot. They read 0 while a
  // snapshot is pending or a core reset clears the copy, since it may be
  // changing then.
  always_comb begin
    read_value = 16'd0;
    if (frame_address == ADDRESS_CONTROL) begin
      read_value[0] = control_enable;
    end
    if (frame_address == ADDRESS_COLUMNS) begin
      read_value[2:0] = column_count;
    end
    if (frame_address == ADDRESS_STATUS) begin
      read_value[0] = commit_pending;
      read_value[1] = snapshot_pending;
    end
    if ((page == PAGE_COLUMN) && (column_index < 3'(COLUMNS))) begin
      if (offset_word) begin
        read_value[5:0]  = left_offset[column_index];
        read_value[13:8] = right_offset[column_index];
      end else begin
        read_value[2:0] = column_type[column_index];
        read_value[7:4] = column_width[column_index];
        read_value[8]   = column_descending[column_index];
        read_value[9]   = column_nulls_last[column_index];
      end
    end
    if ((page == PAGE_COUNTER) && (counter_word < 4'(COUNTER_WORDS))
        && !snapshot_blocked) begin
      read_value = snapshot_data[16*counter_word +: 16];
    end
  end

endmodule
