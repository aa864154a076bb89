// ============================================================================
// dcr_slice.sv   Resolver slice partition top
// ============================================================================

module dcr_slice
  import dcr_pkg::*;
#(
  parameter int ROB_DEPTH = dcr_pkg::ROB_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      slice_id,

  // Scan, inserted by the flow
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out,

  // Taps, west
  input  logic                            tap_valid,
  output logic                            tap_ready,
  input  logic [TAP_BITS-1:0]             tap_data,

  // Descriptors, east
  output logic                            desc_valid,
  input  logic                            desc_ready,
  output logic [DESC_BITS-1:0]            desc_data,

  // Fetch requests and completions, east
  output logic                            l1req_valid,
  input  logic                            l1req_ready,
  output logic [L1REQ_BITS-1:0]           l1req_data,
  input  logic                            l1cmp_valid,
  input  logic [FETCH_TAG_BITS-1:0]       l1cmp_tag,

  // Broadcast, north in and south out
  input  logic                            bcast_in_valid,
  input  logic [1:0]                      bcast_in_kind,
  input  logic [2:0]                      bcast_in_slice,
  input  logic [LINE_ADDR_BITS-1:0]       bcast_in_addr,
  input  logic [LINE_BITS-1:0]            bcast_in_data,
  output logic                            bcast_out_valid,
  output logic [1:0]                      bcast_out_kind,
  output logic [2:0]                      bcast_out_slice,
  output logic [LINE_ADDR_BITS-1:0]       bcast_out_addr,
  output logic [LINE_BITS-1:0]            bcast_out_data,

  // Lanes, south in and north out
  input  logic [LANES_IN*LANE_BITS-1:0]   lane_in,
  output logic [LANES_OUT*LANE_BITS-1:0]  lane_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                      core_reset;
  logic [2:0]                slice_number;

  // Broadcast beat
  logic                      surface_write;
  logic                      clear_write;
  logic                      invalidate;
  logic                      fill_beat;

  // Tap port
  logic                      issue;
  logic                      allocate;
  logic [TAP_BITS-1:0]       issue_tap;
  logic [FETCH_TAG_BITS-1:0] issue_entry;
  logic [TAP_BITS-1:0]       oldest_tap;
  logic [FETCH_TAG_BITS-1:0] oldest_entry;

  // Surface lookup
  logic                      lookup_read;
  logic [5:0]                lookup_set;
  logic                      stage2_valid;
  logic                      stage2_lookup;
  logic [31:0]               stage2_address;
  logic [TAP_BITS-1:0]       stage2_tap;
  logic [FETCH_TAG_BITS-1:0] stage2_entry;

  // Tag stage
  logic                      pass;
  logic                      line_read;
  logic [7:0]                line_address;
  logic                      stage3_valid;
  logic                      stage3_lookup;
  logic                      stage3_hit;
  logic                      stage3_miss;
  logic                      stage3_tag_error;
  logic                      stage3_passed;
  logic [5:0]                stage3_set;
  logic [1:0]                stage3_way;
  logic [3:0]                stage3_offset;
  logic [WAYS-1:0]           stage3_check_fail;
  logic [WAYS-1:0]           stage3_way_valid;
  logic [TAP_BITS-1:0]       stage3_tap;
  logic [FETCH_TAG_BITS-1:0] stage3_entry;

  // Miss control
  logic                      stopped;
  logic                      fill_take;
  logic [7:0]                fill_code;
  logic [LINE_ADDR_BITS-1:0] miss_line;
  logic                      install;
  logic [5:0]                install_set;
  logic [1:0]                install_way;
  logic [27:0]               install_word;

  // Line array
  logic                      stage4_valid;
  logic [7:0]                stage4_code;
  logic                      stage4_no_surface;
  logic [TAP_BITS-1:0]       stage4_tap;
  logic [FETCH_TAG_BITS-1:0] stage4_entry;

  // Decoder and clear table
  logic                      clear_read;
  logic [5:0]                clear_index;
  logic [LINE_BITS-1:0]      clear_color;
  logic                      request_push;
  logic [L1REQ_BITS-1:0]     request_data;
  logic [3:0]                request_count;
  logic                      stage5_valid;
  logic                      stage5_clear;
  logic                      stage5_waiting;
  logic [FETCH_TAG_BITS-1:0] stage5_entry;
  logic [31:0]               stage5_header;
  logic [FETCH_TAG_BITS-1:0] stage5_payload;
  logic [DESC_BITS-1:0]      descriptor;

  // ROB and descriptor port
  logic                      rob_has_free;
  logic                      completion_error;
  logic                      release_valid;
  logic                      release_ready;
  logic [DESC_BITS-1:0]      release_data;
  logic [1:0]                held_count;

  // Lane
  logic                      fill_request;
  logic [LANE_BITS-1:0]      own_lane;

  // ==========================================================================
  // Reset, strap and scan
  // ==========================================================================

  dcr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .reset     (core_reset),
    .asserted  ()
  );

  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  assign scan_out = '0;

  // ==========================================================================
  // Broadcast and lanes
  // ==========================================================================

  dcr_broadcast_lane u_broadcast_lane (
    .clk             (clk),
    .reset           (core_reset),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_kind   (bcast_in_kind),
    .bcast_in_slice  (bcast_in_slice),
    .bcast_in_addr   (bcast_in_addr),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_kind  (bcast_out_kind),
    .bcast_out_slice (bcast_out_slice),
    .bcast_out_addr  (bcast_out_addr),
    .bcast_out_data  (bcast_out_data),
    .own_lane        (own_lane),
    .lane_in         (lane_in),
    .lane_out        (lane_out)
  );

  assign surface_write = bcast_out_valid & (bcast_out_kind == BCAST_SURFACE);
  assign clear_write   = bcast_out_valid & (bcast_out_kind == BCAST_CLEAR);
  assign invalidate    = bcast_out_valid & (bcast_out_kind == BCAST_INVALIDATE);
  assign fill_beat     = bcast_out_valid & (bcast_out_kind == BCAST_FILL);

  assign own_lane[LANE_REQ]                        = fill_request;
  assign own_lane[LANE_ADDR_LSB +: LINE_ADDR_BITS] = fill_request ? miss_line : '0;
  assign own_lane[LANE_HIT]                        = stage3_valid & stage3_hit;
  assign own_lane[LANE_MISS]                       = fill_request;
  assign own_lane[LANE_CMP_ERROR]                  = completion_error;
  assign own_lane[LANE_TAG_ERROR]                  = stage3_valid & stage3_tag_error;

  // ==========================================================================
  // Tap port and replay queue
  // ==========================================================================

  assign fill_request  = stage3_valid & stage3_miss;
  assign stage3_passed = stage3_valid & ~stage3_miss;

  dcr_tap_port #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_tap_port (
    .clk           (clk),
    .reset         (core_reset),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .surface_write (surface_write),
    .rob_has_free  (rob_has_free),
    .issue         (issue),
    .allocate      (allocate),
    .issue_tap     (issue_tap),
    .issue_entry   (issue_entry),
    .pass          (pass),
    .passed        (stage3_passed),
    .missed        (fill_request),
    .stopped       (stopped),
    .fill_take     (fill_take),
    .oldest_tap    (oldest_tap),
    .oldest_entry  (oldest_entry),
    .stage3_valid  (stage3_valid),
    .stage4_valid  (stage4_valid),
    .request_count (request_count)
  );

  // ==========================================================================
  // Surface lookup
  // ==========================================================================

  dcr_surface_lookup u_surface_lookup (
    .clk            (clk),
    .reset          (core_reset),
    .surface_write  (surface_write),
    .write_slot     (bcast_out_addr[4:0]),
    .write_word     (bcast_out_data[46:0]),
    .issue          (issue),
    .issue_tap      (issue_tap),
    .issue_entry    (issue_entry),
    .squash         (fill_request),
    .lookup_read    (lookup_read),
    .lookup_set     (lookup_set),
    .stage2_valid   (stage2_valid),
    .stage2_lookup  (stage2_lookup),
    .stage2_address (stage2_address),
    .stage2_tap     (stage2_tap),
    .stage2_entry   (stage2_entry)
  );

  // ==========================================================================
  // Tag stage and miss control
  // ==========================================================================

  dcr_tag_stage u_tag_stage (
    .clk               (clk),
    .reset             (core_reset),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .stage2_valid      (stage2_valid),
    .stage2_lookup     (stage2_lookup),
    .squash            (fill_request),
    .stage2_address    (stage2_address),
    .stage2_tap        (stage2_tap),
    .stage2_entry      (stage2_entry),
    .stopped           (stopped),
    .install           (install),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_word      (install_word),
    .invalidate        (invalidate),
    .pass              (pass),
    .line_read         (line_read),
    .line_address      (line_address),
    .stage3_valid      (stage3_valid),
    .stage3_lookup     (stage3_lookup),
    .stage3_hit        (stage3_hit),
    .stage3_miss       (stage3_miss),
    .stage3_tag_error  (stage3_tag_error),
    .stage3_set        (stage3_set),
    .stage3_way        (stage3_way),
    .stage3_offset     (stage3_offset),
    .stage3_check_fail (stage3_check_fail),
    .stage3_way_valid  (stage3_way_valid),
    .stage3_tap        (stage3_tap),
    .stage3_entry      (stage3_entry)
  );

  dcr_miss_control u_miss_control (
    .clk               (clk),
    .reset             (core_reset),
    .slice_id          (slice_number),
    .fill_beat         (fill_beat),
    .invalidate        (invalidate),
    .beat_slice        (bcast_out_slice),
    .beat_addr         (bcast_out_addr),
    .beat_data         (bcast_out_data),
    .stage2_address    (stage2_address),
    .stage3_valid      (stage3_valid),
    .stage3_hit        (stage3_hit),
    .stage3_miss       (stage3_miss),
    .stage3_set        (stage3_set),
    .stage3_way        (stage3_way),
    .stage3_check_fail (stage3_check_fail),
    .stage3_way_valid  (stage3_way_valid),
    .stopped           (stopped),
    .fill_take         (fill_take),
    .fill_code         (fill_code),
    .miss_line         (miss_line),
    .install           (install),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_word      (install_word)
  );

  // ==========================================================================
  // Line array
  // ==========================================================================

  dcr_line_array u_line_array (
    .clk               (clk),
    .reset             (core_reset),
    .line_read         (line_read),
    .line_half         (stage2_address[3]),
    .line_address      (line_address),
    .stopped           (stopped),
    .install           (install),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_line      (bcast_out_data),
    .stage3_valid      (stage3_valid),
    .stage3_lookup     (stage3_lookup),
    .stage3_hit        (stage3_hit),
    .stage3_offset     (stage3_offset),
    .stage3_tap        (stage3_tap),
    .stage3_entry      (stage3_entry),
    .fill_take         (fill_take),
    .fill_code         (fill_code),
    .oldest_tap        (oldest_tap),
    .oldest_entry      (oldest_entry),
    .stage4_valid      (stage4_valid),
    .stage4_code       (stage4_code),
    .stage4_no_surface (stage4_no_surface),
    .stage4_tap        (stage4_tap),
    .stage4_entry      (stage4_entry)
  );

  // ==========================================================================
  // Code decoder, clear table and fetch port
  // ==========================================================================

  dcr_code_decoder u_code_decoder (
    .clk               (clk),
    .reset             (core_reset),
    .stage4_valid      (stage4_valid),
    .stage4_code       (stage4_code),
    .stage4_no_surface (stage4_no_surface),
    .stage4_tap        (stage4_tap),
    .stage4_entry      (stage4_entry),
    .clear_read        (clear_read),
    .clear_index       (clear_index),
    .request_push      (request_push),
    .request_data      (request_data),
    .stage5_valid      (stage5_valid),
    .stage5_clear      (stage5_clear),
    .stage5_waiting    (stage5_waiting),
    .stage5_entry      (stage5_entry),
    .stage5_header     (stage5_header),
    .stage5_payload    (stage5_payload)
  );

  dcr_clear_table u_clear_table (
    .clk         (clk),
    .clear_write (clear_write),
    .write_index (bcast_out_addr[5:0]),
    .write_color (bcast_out_data),
    .read        (clear_read),
    .read_index  (clear_index),
    .color       (clear_color)
  );

  dcr_fetch_port u_fetch_port (
    .clk           (clk),
    .reset         (core_reset),
    .push          (request_push),
    .push_data     (request_data),
    .request_count (request_count),
    .l1req_valid   (l1req_valid),
    .l1req_ready   (l1req_ready),
    .l1req_data    (l1req_data)
  );

  // ==========================================================================
  // ROB and descriptor port
  // ==========================================================================

  assign descriptor[31:0]   = stage5_header;
  assign descriptor[159:32] = stage5_clear ? clear_color : {{(LINE_BITS-FETCH_TAG_BITS){1'b0}}, stage5_payload};

  dcr_rob #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_rob (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .allocate         (allocate),
    .allocate_entry   (issue_entry),
    .has_free         (rob_has_free),
    .write            (stage5_valid),
    .write_entry      (stage5_entry),
    .write_waiting    (stage5_waiting),
    .write_data       (descriptor),
    .l1cmp_valid      (l1cmp_valid),
    .l1cmp_tag        (l1cmp_tag),
    .completion_error (completion_error),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_data     (release_data),
    .held_count       (held_count)
  );

  dcr_desc_port u_desc_port (
    .clk           (clk),
    .reset         (core_reset),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_data  (release_data),
    .held_count    (held_count),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data)
  );

endmodule
