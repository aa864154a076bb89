// ============================================================================
// dcr_clear_table.sv   Clear-color table with same-edge bypass
// ============================================================================

module dcr_clear_table
  import dcr_pkg::*;
(
  input  logic                 clk,

  // Clear-write beat
  input  logic                 clear_write,
  input  logic [5:0]           write_index,
  input  logic [LINE_BITS-1:0] write_color,

  // Read at edge 5, color in the next cycle
  input  logic                 read,
  input  logic [5:0]           read_index,
  output logic [LINE_BITS-1:0] color
);

  logic [LINE_BITS-1:0] table_word;
  logic                 bypass_hit;
  logic [LINE_BITS-1:0] bypass_color;

  for (genvar half = 0; half < 2; half++) begin : g_half
    dcr_regfile_64x64 u_clear (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_index),
      .read_data     (table_word[64*half +: 64]),
      .write_enable  (clear_write),
      .write_address (write_index),
      .write_data    (write_color[64*half +: 64])
    );
  end

  // The register file returns the old word when one entry is written and read
  // at the same edge, so the new color is kept beside it.
  always_ff @(posedge clk) begin
    bypass_hit <= clear_write & read & (write_index == read_index);
    if (clear_write) begin
      bypass_color <= write_color;
    end
  end

  assign color = bypass_hit ? bypass_color : table_word;

endmodule
