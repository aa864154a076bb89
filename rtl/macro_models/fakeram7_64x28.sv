// ============================================================================
// fakeram7_64x28.sv   Behavioural model of the 64 x 28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [27:0] wd_in,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [27:0] memory [64];

  // The output goes unknown on an idle edge, so logic that relies on a held
  // read word fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
