// ============================================================================
// dcr_desc_port.sv   Descriptor port on the east edge
// ============================================================================

module dcr_desc_port
  import dcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // ROB head
  input  logic                 release_valid,
  output logic                 release_ready,
  input  logic [DESC_BITS-1:0] release_data,
  output logic [1:0]           held_count,

  // East port
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [DESC_BITS-1:0] desc_data
);

  dcr_output_stage #(
    .WIDTH (DESC_BITS)
  ) u_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .in_data   (release_data),
    .count     (held_count),
    .out_valid (desc_valid),
    .out_ready (desc_ready),
    .out_data  (desc_data)
  );

endmodule
