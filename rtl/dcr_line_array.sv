// ============================================================================
// dcr_line_array.sv   Line array halves and code select
// ============================================================================

module dcr_line_array
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Lookup read
  input  logic                      line_read,
  input  logic                      line_half,
  input  logic [7:0]                line_address,

  // Install
  input  logic                      stopped,
  input  logic                      install,
  input  logic [5:0]                install_set,
  input  logic [1:0]                install_way,
  input  logic [LINE_BITS-1:0]      install_line,

  // Stage 3, tag compare
  input  logic                      stage3_valid,
  input  logic                      stage3_lookup,
  input  logic                      stage3_hit,
  input  logic [3:0]                stage3_offset,
  input  logic [TAP_BITS-1:0]       stage3_tap,
  input  logic [FETCH_TAG_BITS-1:0] stage3_entry,

  // Waiting tap served by the fill
  input  logic                      fill_take,
  input  logic [7:0]                fill_code,
  input  logic [TAP_BITS-1:0]       oldest_tap,
  input  logic [FETCH_TAG_BITS-1:0] oldest_entry,

  // Stage 4, code
  output logic                      stage4_valid,
  output logic [7:0]                stage4_code,
  output logic                      stage4_no_surface,
  output logic [TAP_BITS-1:0]       stage4_tap,
  output logic [FETCH_TAG_BITS-1:0] stage4_entry
);

  logic [7:0]  ram_address;
  logic [63:0] half_word [2];
  logic [63:0] selected_half;
  logic [7:0]  line_code;
  logic        forward;

  // ==========================================================================
  // Line array, addressed alike by {set, way}
  // ==========================================================================

  assign ram_address = stopped ? {install_set, install_way} : line_address;

  // Only the half that holds the code is read.
  for (genvar half = 0; half < 2; half++) begin : g_half
    dcr_sram_256x64 u_line (
      .clk        (clk),
      .enable     ((line_read && line_half == 1'(half)) || install),
      .write      (install),
      .address    (ram_address),
      .write_data (install_line[64*half +: 64]),
      .read_data  (half_word[half])
    );
  end

  // ==========================================================================
  // Code select
  // ==========================================================================

  assign selected_half = stage3_offset[3] ? half_word[1] : half_word[0];
  assign line_code     = selected_half[{stage3_offset[2:0], 3'b000} +: 8];
  assign forward       = stage3_valid & (~stage3_lookup | stage3_hit);

  // ==========================================================================
  // Stage 4, code
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= forward | fill_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      stage4_code       <= fill_code;
      stage4_no_surface <= 1'b0;
      stage4_tap        <= oldest_tap;
      stage4_entry      <= oldest_entry;
    end else begin
      stage4_code       <= line_code;
      stage4_no_surface <= ~stage3_lookup;
      stage4_tap        <= stage3_tap;
      stage4_entry      <= stage3_entry;
    end
  end

endmodule
