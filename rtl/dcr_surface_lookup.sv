// ============================================================================
// dcr_surface_lookup.sv   Surface table read and code address
// ============================================================================

module dcr_surface_lookup
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Surface-write beat
  input  logic                      surface_write,
  input  logic [4:0]                write_slot,
  input  logic [46:0]               write_word,

  // Issue from the replay queue
  input  logic                      issue,
  input  logic [TAP_BITS-1:0]       issue_tap,
  input  logic [FETCH_TAG_BITS-1:0] issue_entry,

  // Registered miss
  input  logic                      squash,

  // Tag macro read
  output logic                      lookup_read,
  output logic [5:0]                lookup_set,

  // Code address stage
  output logic                      stage2_valid,
  output logic                      stage2_lookup,
  output logic [31:0]               stage2_address,
  output logic [TAP_BITS-1:0]       stage2_tap,
  output logic [FETCH_TAG_BITS-1:0] stage2_entry
);

  logic [SURFACE_SLOTS-1:0]  surface_present;
  logic                      ram_enable;
  logic [4:0]                ram_address;
  logic [45:0]               ram_read;
  logic [4:0]                issue_slot;

  logic                      stage1_valid;
  logic                      stage1_present;
  logic [TAP_BITS-1:0]       stage1_tap;
  logic [FETCH_TAG_BITS-1:0] stage1_entry;

  logic [10:0]               low_sum;
  logic [21:0]               high_sum;
  logic [21:0]               high_sum_carry;

  assign issue_slot = issue_tap[TAP_SLOT_LSB +: 5];

  // ==========================================================================
  // Surface table
  // ==========================================================================

  // A surface write takes the port in place of the read, and the tap port
  // holds its issue for that cycle.
  assign ram_enable  = surface_write | issue;
  assign ram_address = surface_write ? write_slot : issue_slot;

  dcr_sram_32x46 u_surface (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (surface_write),
    .address    (ram_address),
    .write_data (write_word[45:0]),
    .read_data  (ram_read)
  );

  // Valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      surface_present <= '0;
    end else if (surface_write) begin
      surface_present[write_slot] <= write_word[46];
    end
  end

  // ==========================================================================
  // Stage 1, surface read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_present <= surface_present[issue_slot];
    stage1_tap     <= issue_tap;
    stage1_entry   <= issue_entry;
  end

  // ==========================================================================
  // Code address
  // ==========================================================================

  // The set bits feed the tag macros in this cycle, so the low ten bits are
  // added on their own. Both upper sums are formed beside them and the low
  // carry picks one.
  assign low_sum        = {1'b0, ram_read[9:0]} + {1'b0, stage1_tap[TAP_BLOCK_LSB +: 10]};
  assign high_sum       = ram_read[31:10] + stage1_tap[TAP_BLOCK_LSB + 10 +: 22];
  assign high_sum_carry = ram_read[31:10] + stage1_tap[TAP_BLOCK_LSB + 10 +: 22] + 22'd1;

  assign lookup_read = stage1_valid & stage1_present;
  assign lookup_set  = low_sum[9:4];

  // ==========================================================================
  // Stage 2, code address
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    stage2_lookup  <= stage1_present;
    stage2_address <= {low_sum[10] ? high_sum_carry : high_sum, low_sum[9:0]};
    stage2_tap     <= stage1_tap;
    stage2_entry   <= stage1_entry;
  end

endmodule
