// ============================================================================
// dcr_top.sv   Rancagua-DCR top level
// ============================================================================

module dcr_top
  import dcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,

  input  logic [7:0]    tap_valid,
  output logic [7:0]    tap_ready,
  input  logic [511:0]  tap_data,

  output logic [7:0]    desc_valid,
  input  logic [7:0]    desc_ready,
  output logic [1279:0] desc_data,

  output logic [7:0]    l1req_valid,
  input  logic [7:0]    l1req_ready,
  output logic [383:0]  l1req_data,

  input  logic [7:0]    l1cmp_valid,
  input  logic [55:0]   l1cmp_tag,

  output logic          l2req_valid,
  input  logic          l2req_ready,
  output logic [27:0]   l2req_addr,
  output logic [2:0]    l2req_id,

  input  logic          l2fill_valid,
  output logic          l2fill_ready,
  input  logic [2:0]    l2fill_id,
  input  logic [27:0]   l2fill_addr,
  input  logic [127:0]  l2fill_data,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int LANE_PLACES_IN  = LANES_IN * LANE_BITS;
  localparam int LANE_PLACES_OUT = LANES_OUT * LANE_BITS;
  localparam int COUNT_EVENTS    = 5;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic axi_reset;
  logic axi_reset_asserted;

  dcr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .reset     (core_reset),
    .asserted  ()
  );

  dcr_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_raw (axi_rst_n),
    .reset     (axi_reset),
    .asserted  (axi_reset_asserted)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic         request_toggle;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic [3:0]   request_strobe;
  logic         response_toggle;
  logic [1:0]   response_code;
  logic [31:0]  response_data;

  dcr_axi_engine u_axi_engine (
    .axi_clk          (axi_clk),
    .axi_reset        (axi_reset),
    .axi_reset_asserted (axi_reset_asserted),
    .core_reset       (core_reset),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_toggle  (response_toggle),
    .response_code    (response_code),
    .response_data    (response_data)
  );

  logic [SLICES*COUNT_EVENTS-1:0] count_select;
  logic [31:0]                    count_value;
  logic                           count_clear;
  logic                           table_valid;
  logic [1:0]                     table_kind;
  logic [27:0]                    table_address;
  logic [127:0]                   table_data;
  logic                           table_taken;

  dcr_register_file #(
    .COUNT_EVENTS (COUNT_EVENTS)
  ) u_register_file (
    .clk              (clk),
    .core_reset       (core_reset),
    .axi_reset        (axi_reset),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .response_toggle  (response_toggle),
    .response_code    (response_code),
    .response_data    (response_data),
    .count_select     (count_select),
    .count_value      (count_value),
    .count_clear      (count_clear),
    .table_valid      (table_valid),
    .table_kind       (table_kind),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_taken      (table_taken)
  );

  // ==========================================================================
  // Lanes from the column
  // ==========================================================================

  logic [LANE_PLACES_OUT-1:0]            column_lanes;
  logic [SLICES-1:0]                     lane_request;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0] lane_address;
  logic [SLICES-1:0]                     lane_hit;
  logic [SLICES-1:0]                     lane_miss;
  logic [SLICES-1:0]                     lane_completion_error;
  logic [SLICES-1:0]                     lane_tag_error;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      lane_request[k]          = column_lanes[LANE_BITS*k + LANE_REQ];
      lane_address[k]          = column_lanes[LANE_BITS*k + LANE_ADDR_LSB +: LINE_ADDR_BITS];
      lane_hit[k]              = column_lanes[LANE_BITS*k + LANE_HIT];
      lane_miss[k]             = column_lanes[LANE_BITS*k + LANE_MISS];
      lane_completion_error[k] = column_lanes[LANE_BITS*k + LANE_CMP_ERROR];
      lane_tag_error[k]        = column_lanes[LANE_BITS*k + LANE_TAG_ERROR];
    end
  end

  // ==========================================================================
  // Fill arbiter, broadcast and counters
  // ==========================================================================

  logic                      fill_valid;
  logic [2:0]                fill_id;
  logic [LINE_ADDR_BITS-1:0] fill_address;
  logic [SLICES-1:0]         fill_drop;

  dcr_fill_arbiter u_fill_arbiter (
    .clk           (clk),
    .core_reset    (core_reset),
    .lane_request  (lane_request),
    .lane_address  (lane_address),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_address  (fill_address),
    .fill_drop     (fill_drop),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_addr    (l2req_addr),
    .l2req_id      (l2req_id)
  );

  logic [SLICES-1:0]                     bcast_valid;
  logic [SLICES-1:0][1:0]                bcast_kind;
  logic [SLICES-1:0][2:0]                bcast_slice;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0] bcast_addr;
  logic [SLICES-1:0][LINE_BITS-1:0]      bcast_data;

  dcr_broadcast_source u_broadcast_source (
    .clk            (clk),
    .core_reset     (core_reset),
    .l2fill_valid   (l2fill_valid),
    .l2fill_ready   (l2fill_ready),
    .l2fill_id      (l2fill_id),
    .l2fill_addr    (l2fill_addr),
    .l2fill_data    (l2fill_data),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_address   (fill_address),
    .table_valid    (table_valid),
    .table_kind     (table_kind),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_taken    (table_taken),
    .bcast_valid    (bcast_valid[0]),
    .bcast_kind     (bcast_kind[0]),
    .bcast_slice    (bcast_slice[0]),
    .bcast_addr     (bcast_addr[0]),
    .bcast_data     (bcast_data[0])
  );

  dcr_event_counters #(
    .EVENTS (COUNT_EVENTS)
  ) u_event_counters (
    .clk               (clk),
    .core_reset        (core_reset),
    .clear             (count_clear),
    .hit               (lane_hit),
    .miss              (lane_miss),
    .completion_error  (lane_completion_error),
    .tag_error         (lane_tag_error),
    .fill_drop         (fill_drop),
    .read_select       (count_select),
    .read_value        (count_value)
  );

  // ==========================================================================
  // Slice column
  // ==========================================================================

  logic [SLICES-1:0][LANE_PLACES_OUT-1:0] lane_out;
  logic [SLICES-1:0][7:0]                 scan_chain;

  assign column_lanes  = lane_out[0];
  assign scan_out[7:0] = scan_chain[SLICES-1];

  // Chain 8 runs through the top's own flip-flops once scan is inserted, so
  // until then scan_in[8] is left open and scan_out[8] is tied low.
  assign scan_out[8] = 1'b0;

  dcr_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_chain[0]),
    .tap_valid       (tap_valid[0]),
    .tap_ready       (tap_ready[0]),
    .tap_data        (tap_data[63:0]),
    .desc_valid      (desc_valid[0]),
    .desc_ready      (desc_ready[0]),
    .desc_data       (desc_data[159:0]),
    .l1req_valid     (l1req_valid[0]),
    .l1req_ready     (l1req_ready[0]),
    .l1req_data      (l1req_data[47:0]),
    .l1cmp_valid     (l1cmp_valid[0]),
    .l1cmp_tag       (l1cmp_tag[6:0]),
    .bcast_in_valid  (bcast_valid[0]),
    .bcast_in_kind   (bcast_kind[0]),
    .bcast_in_slice  (bcast_slice[0]),
    .bcast_in_addr   (bcast_addr[0]),
    .bcast_in_data   (bcast_data[0]),
    .bcast_out_valid (bcast_valid[1]),
    .bcast_out_kind  (bcast_kind[1]),
    .bcast_out_slice (bcast_slice[1]),
    .bcast_out_addr  (bcast_addr[1]),
    .bcast_out_data  (bcast_data[1]),
    .lane_in         (lane_out[1][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[0])
  );

  dcr_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .tap_valid       (tap_valid[1]),
    .tap_ready       (tap_ready[1]),
    .tap_data        (tap_data[127:64]),
    .desc_valid      (desc_valid[1]),
    .desc_ready      (desc_ready[1]),
    .desc_data       (desc_data[319:160]),
    .l1req_valid     (l1req_valid[1]),
    .l1req_ready     (l1req_ready[1]),
    .l1req_data      (l1req_data[95:48]),
    .l1cmp_valid     (l1cmp_valid[1]),
    .l1cmp_tag       (l1cmp_tag[13:7]),
    .bcast_in_valid  (bcast_valid[1]),
    .bcast_in_kind   (bcast_kind[1]),
    .bcast_in_slice  (bcast_slice[1]),
    .bcast_in_addr   (bcast_addr[1]),
    .bcast_in_data   (bcast_data[1]),
    .bcast_out_valid (bcast_valid[2]),
    .bcast_out_kind  (bcast_kind[2]),
    .bcast_out_slice (bcast_slice[2]),
    .bcast_out_addr  (bcast_addr[2]),
    .bcast_out_data  (bcast_data[2]),
    .lane_in         (lane_out[2][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[1])
  );

  dcr_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .tap_valid       (tap_valid[2]),
    .tap_ready       (tap_ready[2]),
    .tap_data        (tap_data[191:128]),
    .desc_valid      (desc_valid[2]),
    .desc_ready      (desc_ready[2]),
    .desc_data       (desc_data[479:320]),
    .l1req_valid     (l1req_valid[2]),
    .l1req_ready     (l1req_ready[2]),
    .l1req_data      (l1req_data[143:96]),
    .l1cmp_valid     (l1cmp_valid[2]),
    .l1cmp_tag       (l1cmp_tag[20:14]),
    .bcast_in_valid  (bcast_valid[2]),
    .bcast_in_kind   (bcast_kind[2]),
    .bcast_in_slice  (bcast_slice[2]),
    .bcast_in_addr   (bcast_addr[2]),
    .bcast_in_data   (bcast_data[2]),
    .bcast_out_valid (bcast_valid[3]),
    .bcast_out_kind  (bcast_kind[3]),
    .bcast_out_slice (bcast_slice[3]),
    .bcast_out_addr  (bcast_addr[3]),
    .bcast_out_data  (bcast_data[3]),
    .lane_in         (lane_out[3][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[2])
  );

  dcr_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .tap_valid       (tap_valid[3]),
    .tap_ready       (tap_ready[3]),
    .tap_data        (tap_data[255:192]),
    .desc_valid      (desc_valid[3]),
    .desc_ready      (desc_ready[3]),
    .desc_data       (desc_data[639:480]),
    .l1req_valid     (l1req_valid[3]),
    .l1req_ready     (l1req_ready[3]),
    .l1req_data      (l1req_data[191:144]),
    .l1cmp_valid     (l1cmp_valid[3]),
    .l1cmp_tag       (l1cmp_tag[27:21]),
    .bcast_in_valid  (bcast_valid[3]),
    .bcast_in_kind   (bcast_kind[3]),
    .bcast_in_slice  (bcast_slice[3]),
    .bcast_in_addr   (bcast_addr[3]),
    .bcast_in_data   (bcast_data[3]),
    .bcast_out_valid (bcast_valid[4]),
    .bcast_out_kind  (bcast_kind[4]),
    .bcast_out_slice (bcast_slice[4]),
    .bcast_out_addr  (bcast_addr[4]),
    .bcast_out_data  (bcast_data[4]),
    .lane_in         (lane_out[4][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[3])
  );

  dcr_slice u_slice4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .tap_valid       (tap_valid[4]),
    .tap_ready       (tap_ready[4]),
    .tap_data        (tap_data[319:256]),
    .desc_valid      (desc_valid[4]),
    .desc_ready      (desc_ready[4]),
    .desc_data       (desc_data[799:640]),
    .l1req_valid     (l1req_valid[4]),
    .l1req_ready     (l1req_ready[4]),
    .l1req_data      (l1req_data[239:192]),
    .l1cmp_valid     (l1cmp_valid[4]),
    .l1cmp_tag       (l1cmp_tag[34:28]),
    .bcast_in_valid  (bcast_valid[4]),
    .bcast_in_kind   (bcast_kind[4]),
    .bcast_in_slice  (bcast_slice[4]),
    .bcast_in_addr   (bcast_addr[4]),
    .bcast_in_data   (bcast_data[4]),
    .bcast_out_valid (bcast_valid[5]),
    .bcast_out_kind  (bcast_kind[5]),
    .bcast_out_slice (bcast_slice[5]),
    .bcast_out_addr  (bcast_addr[5]),
    .bcast_out_data  (bcast_data[5]),
    .lane_in         (lane_out[5][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[4])
  );

  dcr_slice u_slice5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd5),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[5]),
    .tap_valid       (tap_valid[5]),
    .tap_ready       (tap_ready[5]),
    .tap_data        (tap_data[383:320]),
    .desc_valid      (desc_valid[5]),
    .desc_ready      (desc_ready[5]),
    .desc_data       (desc_data[959:800]),
    .l1req_valid     (l1req_valid[5]),
    .l1req_ready     (l1req_ready[5]),
    .l1req_data      (l1req_data[287:240]),
    .l1cmp_valid     (l1cmp_valid[5]),
    .l1cmp_tag       (l1cmp_tag[41:35]),
    .bcast_in_valid  (bcast_valid[5]),
    .bcast_in_kind   (bcast_kind[5]),
    .bcast_in_slice  (bcast_slice[5]),
    .bcast_in_addr   (bcast_addr[5]),
    .bcast_in_data   (bcast_data[5]),
    .bcast_out_valid (bcast_valid[6]),
    .bcast_out_kind  (bcast_kind[6]),
    .bcast_out_slice (bcast_slice[6]),
    .bcast_out_addr  (bcast_addr[6]),
    .bcast_out_data  (bcast_data[6]),
    .lane_in         (lane_out[6][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[5])
  );

  dcr_slice u_slice6 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd6),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[6]),
    .tap_valid       (tap_valid[6]),
    .tap_ready       (tap_ready[6]),
    .tap_data        (tap_data[447:384]),
    .desc_valid      (desc_valid[6]),
    .desc_ready      (desc_ready[6]),
    .desc_data       (desc_data[1119:960]),
    .l1req_valid     (l1req_valid[6]),
    .l1req_ready     (l1req_ready[6]),
    .l1req_data      (l1req_data[335:288]),
    .l1cmp_valid     (l1cmp_valid[6]),
    .l1cmp_tag       (l1cmp_tag[48:42]),
    .bcast_in_valid  (bcast_valid[6]),
    .bcast_in_kind   (bcast_kind[6]),
    .bcast_in_slice  (bcast_slice[6]),
    .bcast_in_addr   (bcast_addr[6]),
    .bcast_in_data   (bcast_data[6]),
    .bcast_out_valid (bcast_valid[7]),
    .bcast_out_kind  (bcast_kind[7]),
    .bcast_out_slice (bcast_slice[7]),
    .bcast_out_addr  (bcast_addr[7]),
    .bcast_out_data  (bcast_data[7]),
    .lane_in         (lane_out[7][LANE_PLACES_IN-1:0]),
    .lane_out        (lane_out[6])
  );

  dcr_slice u_slice7 (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (3'd7),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[6]),
    .scan_out        (scan_chain[7]),
    .tap_valid       (tap_valid[7]),
    .tap_ready       (tap_ready[7]),
    .tap_data        (tap_data[511:448]),
    .desc_valid      (desc_valid[7]),
    .desc_ready      (desc_ready[7]),
    .desc_data       (desc_data[1279:1120]),
    .l1req_valid     (l1req_valid[7]),
    .l1req_ready     (l1req_ready[7]),
    .l1req_data      (l1req_data[383:336]),
    .l1cmp_valid     (l1cmp_valid[7]),
    .l1cmp_tag       (l1cmp_tag[55:49]),
    .bcast_in_valid  (bcast_valid[7]),
    .bcast_in_kind   (bcast_kind[7]),
    .bcast_in_slice  (bcast_slice[7]),
    .bcast_in_addr   (bcast_addr[7]),
    .bcast_in_data   (bcast_data[7]),
    .bcast_out_valid (),
    .bcast_out_kind  (),
    .bcast_out_slice (),
    .bcast_out_addr  (),
    .bcast_out_data  (),
    .lane_in         ({LANE_PLACES_IN{1'b0}}),
    .lane_out        (lane_out[7])
  );

endmodule
