// ============================================================================
// dcr_code_decoder.sv   Code map, clear read and fetch request
// ============================================================================

module dcr_code_decoder
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Stage 4, code
  input  logic                      stage4_valid,
  input  logic [7:0]                stage4_code,
  input  logic                      stage4_no_surface,
  input  logic [TAP_BITS-1:0]       stage4_tap,
  input  logic [FETCH_TAG_BITS-1:0] stage4_entry,

  // Clear table read
  output logic                      clear_read,
  output logic [5:0]                clear_index,

  // Fetch request
  output logic                      request_push,
  output logic [L1REQ_BITS-1:0]     request_data,

  // Stage 5, decoded descriptor
  output logic                      stage5_valid,
  output logic                      stage5_clear,
  output logic                      stage5_waiting,
  output logic [FETCH_TAG_BITS-1:0] stage5_entry,
  output logic [31:0]               stage5_header,
  output logic [FETCH_TAG_BITS-1:0] stage5_payload
);

  logic       is_clear;
  logic       is_constant;
  logic       is_compressed;
  logic       fetch;
  logic [1:0] kind;
  logic [2:0] sectors;
  logic [1:0] cause;

  // ==========================================================================
  // Code map
  // ==========================================================================

  // Code 0xFF carries 3'b111 in its low bits, which is eight sectors.
  assign is_clear      = ~stage4_no_surface & (stage4_code[7:6] == 2'b00);
  assign is_constant   = ~stage4_no_surface & (stage4_code == 8'h40);
  assign is_compressed = ~stage4_no_surface & ((stage4_code[7:3] == 5'b10000) | (stage4_code == 8'hFF));
  assign fetch         = is_constant | is_compressed;
  assign sectors       = is_compressed ? stage4_code[2:0] : 3'd0;
  assign cause         = stage4_no_surface ? CAUSE_SURFACE : CAUSE_RESERVED;

  always_comb begin
    if (is_clear) begin
      kind = KIND_CLEAR;
    end else if (is_constant) begin
      kind = KIND_CONSTANT;
    end else if (is_compressed) begin
      kind = KIND_COMPRESSED;
    end else begin
      kind = KIND_ERROR;
    end
  end

  // ==========================================================================
  // Clear read and fetch request
  // ==========================================================================

  assign clear_read  = stage4_valid & is_clear;
  assign clear_index = stage4_code[5:0];

  assign request_push = stage4_valid & fetch;
  assign request_data = {stage4_tap[TAP_BLOCK_LSB +: 32],
                         stage4_tap[TAP_SLOT_LSB +: 5],
                         is_constant,
                         sectors,
                         stage4_entry};

  // ==========================================================================
  // Stage 5, decoded descriptor
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_clear   <= is_clear;
    stage5_waiting <= fetch;
    stage5_entry   <= stage4_entry;
    stage5_header  <= {sectors, kind, stage4_tap[TAP_TAG_LSB +: TAP_TAG_BITS]};
    stage5_payload <= fetch ? stage4_entry : {5'b00000, cause};
  end

endmodule
