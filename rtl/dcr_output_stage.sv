// ============================================================================
// dcr_output_stage.sv   Two-entry output stage enabled by ready
// ============================================================================

module dcr_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  // From the queue behind
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       count,

  // Port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             out_enable;

  // The incoming ready reaches only out_enable, which loads the output
  // register and empties the spare entry.
  assign in_ready   = ~spare_valid;
  assign take       = in_valid & ~spare_valid;
  assign out_enable = out_ready | ~out_valid;
  assign count      = {1'b0, out_valid} + {1'b0, spare_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_enable) begin
      out_valid   <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_enable && (spare_valid || take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (take) begin
      spare_data <= in_data;
    end
  end

endmodule
