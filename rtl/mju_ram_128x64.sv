// ============================================================================
// mju_ram_128x64.sv : two-port 128x64 register file macro
// ============================================================================

module mju_ram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Enables are held off in scan shift, where their registers carry chain data
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable & ~test_mode),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
