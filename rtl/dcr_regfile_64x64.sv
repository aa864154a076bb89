// ============================================================================
// dcr_regfile_64x64.sv   Wrapper of the 64 x 64 register file
// ============================================================================

module dcr_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Whole-word writes only
  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .wmask_in  ('1),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
