// ============================================================================
// dcr_broadcast_lane.sv   Broadcast register and lane stage
// ============================================================================

module dcr_broadcast_lane
  import dcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Broadcast from the north, one register to the south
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

  // Lanes from the south, one place higher to the north
  input  logic [LANE_BITS-1:0]            own_lane,
  input  logic [LANES_IN*LANE_BITS-1:0]   lane_in,
  output logic [LANES_OUT*LANE_BITS-1:0]  lane_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_out_valid <= 1'b0;
      bcast_out_kind  <= '0;
      bcast_out_slice <= '0;
      bcast_out_addr  <= '0;
      bcast_out_data  <= '0;
    end else begin
      bcast_out_valid <= bcast_in_valid;
      bcast_out_kind  <= bcast_in_kind;
      bcast_out_slice <= bcast_in_slice;
      bcast_out_addr  <= bcast_in_addr;
      bcast_out_data  <= bcast_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_out <= '0;
    end else begin
      lane_out <= {lane_in, own_lane};
    end
  end

endmodule
