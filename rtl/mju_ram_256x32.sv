// ============================================================================
// mju_ram_256x32.sv : single-port 256x32 SRAM macro
// ============================================================================

module mju_ram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Enables are held off in scan shift, where their registers carry chain data
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~test_mode),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
