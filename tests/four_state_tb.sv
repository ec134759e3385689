// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] left_tdata = '0;
  logic         left_tvalid = 1'b0;
  logic         left_tlast = 1'b0;
  logic         left_tready;
  logic [511:0] right_tdata = '0;
  logic         right_tvalid = 1'b0;
  logic         right_tlast = 1'b0;
  logic         right_tready;
  logic [63:0]  pair_tdata;
  logic [7:0]   pair_tkeep;
  logic         pair_tvalid;
  logic         pair_tlast;
  logic         pair_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_cmd = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic [2:0]   ring_id = 3'd1;
  logic         ring_out_valid;
  logic         ring_out_cmd;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  integer       unknown = 0;
  integer       checked = 0;

  mju dut (.*);

  always #0.588 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Control outputs
  wire [28:0] control = {left_tready, right_tready, pair_tvalid, pair_tlast, pair_tkeep,
                         ring_out_valid, ring_out_cmd, scan_out};

  initial begin
    #40.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Reset has acted once the three synchronizer stages have passed
  always @(negedge clk) begin
    if ($realtime > 100.0) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown < 5) begin
          $display("unknown control output at %0t ns: %b", $realtime, control);
        end
      end
    end
  end

  initial begin
    #600.0;
    if (unknown == 0 && checked > 0) begin
      $display("FOUR-STATE PASS %0d cycles checked", checked);
    end
    else begin
      $display("FOUR-STATE FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
    end
    $finish;
  end

endmodule
