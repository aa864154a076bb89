// ============================================================================
// dcr_reset_sync.sv   Reset synchronizer with two aligning stages
// ============================================================================

module dcr_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic reset,
  output logic asserted
);

  logic [1:0] sync_stage;
  logic [1:0] align_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // The two stages without reset make every synchronous reset of the domain
  // see the assertion at the same edge.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], ~sync_stage[1]};
  end

  assign reset = align_stage[1];

  // The synchronizer's output, high from the fall of the raw reset until two
  // edges after its rise. It is asserted asynchronously, so a flip-flop that
  // samples it may go metastable at the edge of the fall: only flip-flops
  // whose value is void during a reset may use it.
  assign asserted = ~sync_stage[1];

endmodule
