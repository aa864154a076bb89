// ============================================================================
// dcr_fill_arbiter.sv   Round-robin fill request arbiter toward L2
// ============================================================================

module dcr_fill_arbiter
  import dcr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_reset,

  input  logic [SLICES-1:0]                      lane_request,
  input  logic [SLICES-1:0][LINE_ADDR_BITS-1:0]  lane_address,

  input  logic                                   fill_valid,
  input  logic [2:0]                             fill_id,
  input  logic [LINE_ADDR_BITS-1:0]              fill_address,
  output logic [SLICES-1:0]                      fill_drop,

  output logic                                   l2req_valid,
  input  logic                                   l2req_ready,
  output logic [LINE_ADDR_BITS-1:0]              l2req_addr,
  output logic [2:0]                             l2req_id
);

  // ==========================================================================
  // Lane requests
  // ==========================================================================

  // A lane's address stays held from its request until the matching fill
  // returns, so the same register serves the request and the drop count.
  logic [SLICES-1:0]                     held;
  logic [SLICES-1:0]                     sent;
  logic [SLICES-1:0][LINE_ADDR_BITS-1:0] held_address;
  logic [SLICES-1:0]                     fill_match;
  logic [SLICES-1:0]                     pick;
  logic                                  push;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      fill_match[k] = fill_valid & (fill_id == k[2:0]) & held[k] & sent[k] & (held_address[k] == fill_address);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (lane_request[k]) begin
        held_address[k] <= lane_address[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
      sent <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if (lane_request[k]) begin
          held[k] <= 1'b1;
          sent[k] <= 1'b0;
        end else if (fill_match[k]) begin
          held[k] <= 1'b0;
          sent[k] <= 1'b0;
        end else if (push & pick[k]) begin
          sent[k] <= 1'b1;
        end
      end
    end
  end

  // Dropped fills
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_drop <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        fill_drop[k] <= fill_valid & (fill_id == k[2:0]) & ~fill_match[k];
      end
    end
  end

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  // The next lane is chosen a cycle ahead into a one-hot pick register, so
  // the priority chains and the address select sit in separate cycles. The
  // lanes above the last pick are kept as a mask.
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] above_last;
  logic [SLICES-1:0] first_upper;
  logic [SLICES-1:0] first_any;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] above_grant;
  logic              pick_load;

  assign candidate = held & ~sent & ~pick;
  assign upper     = candidate & above_last;
  assign grant     = (|upper) ? first_upper : first_any;
  assign pick_load = ~(|pick) | push;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      first_upper[k] = upper[k];
      first_any[k]   = candidate[k];
      above_grant[k] = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        if (j < k) begin
          first_upper[k] = first_upper[k] & ~upper[j];
          first_any[k]   = first_any[k] & ~candidate[j];
          above_grant[k] = above_grant[k] | grant[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick       <= '0;
      above_last <= '1;
    end else if (pick_load) begin
      pick <= grant;
      if (|grant) begin
        above_last <= above_grant;
      end
    end
  end

  // Picked lane and its line address
  logic [2:0]                pick_index;
  logic [LINE_ADDR_BITS-1:0] pick_address;

  always_comb begin
    pick_index   = 3'd0;
    pick_address = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (pick[k]) begin
        pick_index = 3'(k);
      end
      pick_address = pick_address | (held_address[k] & {LINE_ADDR_BITS{pick[k]}});
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic stage_ready;

  assign push = (|pick) & stage_ready;

  dcr_output_stage #(
    .WIDTH (LINE_ADDR_BITS + 3)
  ) u_request_stage (
    .clk        (clk),
    .reset      (core_reset),
    .in_valid   (|pick),
    .in_ready   (stage_ready),
    .in_data    ({pick_index, pick_address}),
    .count      (),
    .out_valid  (l2req_valid),
    .out_ready  (l2req_ready),
    .out_data   ({l2req_id, l2req_addr})
  );

endmodule
