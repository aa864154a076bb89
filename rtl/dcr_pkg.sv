// ============================================================================
// dcr_pkg.sv   Rancagua-DCR sizes, formats and codes
// ============================================================================

package dcr_pkg;

  // Sizing
  localparam int ROB_DEPTH      = 32;
  localparam int FETCH_TAG_BITS = 7;
  localparam int SLICES         = 8;

  // Port widths
  localparam int TAP_BITS       = 64;
  localparam int DESC_BITS      = 160;
  localparam int L1REQ_BITS     = 48;
  localparam int LINE_BITS      = 128;
  localparam int LINE_ADDR_BITS = 28;
  localparam int LANE_BITS      = 33;
  localparam int LANES_IN       = 7;
  localparam int LANES_OUT      = 8;

  // Tap fields
  localparam int TAP_BLOCK_LSB  = 0;
  localparam int TAP_SLOT_LSB   = 32;
  localparam int TAP_TAG_LSB    = 37;
  localparam int TAP_TAG_BITS   = 27;

  // Descriptor kinds
  localparam logic [1:0] KIND_CLEAR      = 2'd0;
  localparam logic [1:0] KIND_CONSTANT   = 2'd1;
  localparam logic [1:0] KIND_COMPRESSED = 2'd2;
  localparam logic [1:0] KIND_ERROR      = 2'd3;

  // Error causes
  localparam logic [1:0] CAUSE_SURFACE   = 2'd1;
  localparam logic [1:0] CAUSE_RESERVED  = 2'd2;

  // Broadcast kinds
  localparam logic [1:0] BCAST_FILL      = 2'd0;
  localparam logic [1:0] BCAST_SURFACE   = 2'd1;
  localparam logic [1:0] BCAST_CLEAR     = 2'd2;
  localparam logic [1:0] BCAST_INVALIDATE = 2'd3;

  // Lane fields
  localparam int LANE_REQ       = 0;
  localparam int LANE_ADDR_LSB  = 1;
  localparam int LANE_HIT       = 29;
  localparam int LANE_MISS      = 30;
  localparam int LANE_CMP_ERROR = 31;
  localparam int LANE_TAG_ERROR = 32;

  // Tag check masks
  localparam logic [21:0] CHECK_MASK0 = 22'h2A_AD5B;
  localparam logic [21:0] CHECK_MASK1 = 22'h33_366D;
  localparam logic [21:0] CHECK_MASK2 = 22'h03_C78E;
  localparam logic [21:0] CHECK_MASK3 = 22'h3C_07F0;
  localparam logic [21:0] CHECK_MASK4 = 22'h3F_F800;

  function automatic logic [5:0] tag_check(input logic [21:0] tag);
    logic [4:0] low;
    low[0] = ^(tag & CHECK_MASK0);
    low[1] = ^(tag & CHECK_MASK1);
    low[2] = ^(tag & CHECK_MASK2);
    low[3] = ^(tag & CHECK_MASK3);
    low[4] = ^(tag & CHECK_MASK4);
    return {(^tag) ^ (^low), low};
  endfunction

  // Slice sizes
  localparam int REPLAY_DEPTH   = 4;
  localparam int REQUEST_DEPTH  = 8;
  localparam int WAYS           = 4;
  localparam int SETS           = 64;
  localparam int SURFACE_SLOTS  = 32;

endpackage
