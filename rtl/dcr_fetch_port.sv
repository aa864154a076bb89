// ============================================================================
// dcr_fetch_port.sv   Eight-entry fetch request queue
// ============================================================================

module dcr_fetch_port
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // From the decoder, never stalled
  input  logic                  push,
  input  logic [L1REQ_BITS-1:0] push_data,
  output logic [3:0]            request_count,

  // East port
  output logic                  l1req_valid,
  input  logic                  l1req_ready,
  output logic [L1REQ_BITS-1:0] l1req_data
);

  // Two entries sit in the output stage, the rest in the body.
  localparam int BODY_DEPTH = REQUEST_DEPTH - 2;

  logic [L1REQ_BITS-1:0] body_data [BODY_DEPTH];
  logic [2:0]            body_read;
  logic [2:0]            body_write;
  logic [2:0]            body_count;

  logic                  body_filled;
  logic                  stage_ready;
  logic [1:0]            stage_count;
  logic                  incoming_valid;
  logic [L1REQ_BITS-1:0] incoming_data;
  logic                  body_pop;
  logic                  body_push;

  // ==========================================================================
  // Body
  // ==========================================================================

  // A request bypasses an empty body, so it is offered after the edge that
  // decodes it.
  assign body_filled    = body_count != 3'd0;
  assign incoming_valid = body_filled | push;
  assign incoming_data  = body_filled ? body_data[body_read] : push_data;
  assign body_pop       = body_filled & stage_ready;
  assign body_push      = push & (body_filled | ~stage_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      body_read  <= '0;
      body_write <= '0;
      body_count <= '0;
    end else begin
      if (body_pop) begin
        body_read <= (body_read == 3'(BODY_DEPTH - 1)) ? '0 : body_read + 3'd1;
      end
      if (body_push) begin
        body_write <= (body_write == 3'(BODY_DEPTH - 1)) ? '0 : body_write + 3'd1;
      end
      body_count <= body_count + {2'b00, body_push} - {2'b00, body_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < BODY_DEPTH; index++) begin
      if (body_push && body_write == 3'(index)) begin
        body_data[index] <= push_data;
      end
    end
  end

  // ==========================================================================
  // Output stage, head of the queue
  // ==========================================================================

  dcr_output_stage #(
    .WIDTH (L1REQ_BITS)
  ) u_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (incoming_valid),
    .in_ready  (stage_ready),
    .in_data   (incoming_data),
    .count     (stage_count),
    .out_valid (l1req_valid),
    .out_ready (l1req_ready),
    .out_data  (l1req_data)
  );

  assign request_count = {1'b0, body_count} + {2'b00, stage_count};

endmodule
