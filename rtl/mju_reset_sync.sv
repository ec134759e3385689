// ============================================================================
// mju_reset_sync.sv : three-stage reset synchronizer
// ============================================================================

module mju_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic port_close
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~reset_n_in};
  end

  // Ports close from the second stage, one cycle ahead of the logic
  assign reset      = stage[2] & ~test_mode;
  assign port_close = (stage[1] | stage[2]) & ~test_mode;

endmodule
