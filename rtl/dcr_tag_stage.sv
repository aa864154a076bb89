// ============================================================================
// dcr_tag_stage.sv   Tag macros, compare, check and way select
// ============================================================================

module dcr_tag_stage
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Tag macro read
  input  logic                      lookup_read,
  input  logic [5:0]                lookup_set,

  // Code address stage
  input  logic                      stage2_valid,
  input  logic                      stage2_lookup,
  input  logic                      squash,
  input  logic [31:0]               stage2_address,
  input  logic [TAP_BITS-1:0]       stage2_tap,
  input  logic [FETCH_TAG_BITS-1:0] stage2_entry,

  // Install and invalidate
  input  logic                      stopped,
  input  logic                      install,
  input  logic [5:0]                install_set,
  input  logic [1:0]                install_way,
  input  logic [27:0]               install_word,
  input  logic                      invalidate,

  // Lookup outcome
  output logic                      pass,
  output logic                      line_read,
  output logic [7:0]                line_address,

  // Stage 3, tag compare
  output logic                      stage3_valid,
  output logic                      stage3_lookup,
  output logic                      stage3_hit,
  output logic                      stage3_miss,
  output logic                      stage3_tag_error,
  output logic [5:0]                stage3_set,
  output logic [1:0]                stage3_way,
  output logic [3:0]                stage3_offset,
  output logic [WAYS-1:0]           stage3_check_fail,
  output logic [WAYS-1:0]           stage3_way_valid,
  output logic [TAP_BITS-1:0]       stage3_tap,
  output logic [FETCH_TAG_BITS-1:0] stage3_entry
);

  logic [SETS-1:0][WAYS-1:0] valid_bits;
  logic [WAYS-1:0]           install_select;
  logic [5:0]                macro_address;
  logic [27:0]               tag_word [WAYS];

  logic [5:0]                set;
  logic [21:0]               tag;
  logic [WAYS-1:0]           way_valid;
  logic [WAYS-1:0]           matched;
  logic [WAYS-1:0]           clean;
  logic [WAYS-1:0]           hit_vector;
  logic [WAYS-1:0]           check_fail;
  logic                      live;
  logic                      lookup;
  logic                      hit;
  logic                      miss;
  logic [1:0]                hit_way;

  assign set = stage2_address[9:4];
  assign tag = stage2_address[31:10];

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  // The macros are written only while the slice is stopped, so the stop flag,
  // not the install, picks their address.
  assign install_select = install ? (WAYS'(1) << install_way) : '0;
  assign macro_address  = stopped ? install_set : lookup_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    dcr_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (lookup_read | install_select[way]),
      .write      (install_select[way]),
      .address    (macro_address),
      .write_data (install_word),
      .read_data  (tag_word[way])
    );

    assign matched[way] = tag_word[way][21:0] == tag;
    assign clean[way]   = tag_word[way][27:22] == tag_check(tag_word[way][21:0]);
  end

  // Cache valid bits
  always_ff @(posedge clk) begin
    for (int index = 0; index < SETS; index++) begin
      if (reset || invalidate) begin
        valid_bits[index] <= '0;
      end else if (install && install_set == 6'(index)) begin
        valid_bits[index] <= valid_bits[index] | install_select;
      end
    end
  end

  // ==========================================================================
  // Compare and way select
  // ==========================================================================

  assign way_valid  = valid_bits[set];
  assign hit_vector = way_valid & matched & clean;
  assign check_fail = way_valid & ~clean;
  assign hit        = |hit_vector;

  // Only one valid way with a clean check can match, so the encoder needs no
  // priority.
  assign hit_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};

  // A miss squashes from its registered copy, so the tap behind it is masked
  // here for one cycle and makes no lookup and raises no event.
  assign live         = stage2_valid & ~squash;
  assign lookup       = live & stage2_lookup;
  assign miss         = lookup & ~hit;
  assign pass         = live & (~stage2_lookup | hit);
  assign line_read    = lookup;
  assign line_address = {set, hit_way};

  // ==========================================================================
  // Stage 3, tag compare
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= live;
    end
  end

  always_ff @(posedge clk) begin
    stage3_lookup     <= stage2_lookup;
    stage3_hit        <= lookup & hit;
    stage3_miss       <= miss;
    stage3_tag_error  <= lookup & (|check_fail);
    stage3_set        <= set;
    stage3_way        <= hit_way;
    stage3_offset     <= stage2_address[3:0];
    stage3_check_fail <= lookup ? check_fail : '0;
    stage3_way_valid  <= way_valid;
    stage3_tap        <= stage2_tap;
    stage3_entry      <= stage2_entry;
  end

endmodule
