// ============================================================================
// dcr_broadcast_source.sv   Fill port and broadcast beat register
// ============================================================================

module dcr_broadcast_source
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,

  input  logic                      l2fill_valid,
  output logic                      l2fill_ready,
  input  logic [2:0]                l2fill_id,
  input  logic [LINE_ADDR_BITS-1:0] l2fill_addr,
  input  logic [LINE_BITS-1:0]      l2fill_data,

  output logic                      fill_valid,
  output logic [2:0]                fill_id,
  output logic [LINE_ADDR_BITS-1:0] fill_address,

  input  logic                      table_valid,
  input  logic [1:0]                table_kind,
  input  logic [LINE_ADDR_BITS-1:0] table_address,
  input  logic [LINE_BITS-1:0]      table_data,
  output logic                      table_taken,

  output logic                      bcast_valid,
  output logic [1:0]                bcast_kind,
  output logic [2:0]                bcast_slice,
  output logic [LINE_ADDR_BITS-1:0] bcast_addr,
  output logic [LINE_BITS-1:0]      bcast_data
);

  // ==========================================================================
  // Fill port
  // ==========================================================================

  logic [LINE_BITS-1:0] fill_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2fill_ready <= 1'b0;
      fill_valid   <= 1'b0;
    end else begin
      l2fill_ready <= 1'b1;
      fill_valid   <= l2fill_valid & l2fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    fill_id      <= l2fill_id;
    fill_address <= l2fill_addr;
    fill_data    <= l2fill_data;
  end

  // ==========================================================================
  // Start-up hold
  // ==========================================================================

  // Each slice synchronizes rst_n on its own, so a beat sent at once after
  // the top leaves reset could reach a slice that is still in reset. Beats
  // are held back for eight cycles, and a fill in that window is discarded.
  logic [3:0] settle_count;
  logic       enabled;

  assign enabled = settle_count[3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= 4'd0;
    end else if (~enabled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // Fills ahead of table beats
  assign table_taken = enabled & table_valid & ~fill_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= enabled & (fill_valid | table_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      bcast_kind  <= BCAST_FILL;
      bcast_slice <= fill_id;
      bcast_addr  <= fill_address;
      bcast_data  <= fill_data;
    end else begin
      bcast_kind  <= table_kind;
      bcast_slice <= 3'd0;
      bcast_addr  <= table_address;
      bcast_data  <= table_data;
    end
  end

endmodule
