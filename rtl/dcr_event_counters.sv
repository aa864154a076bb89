// ============================================================================
// dcr_event_counters.sv   Per-slice event counters
// ============================================================================

module dcr_event_counters
  import dcr_pkg::*;
#(
  parameter int EVENTS = 5
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       clear,
  input  logic [SLICES-1:0]          hit,
  input  logic [SLICES-1:0]          miss,
  input  logic [SLICES-1:0]          completion_error,
  input  logic [SLICES-1:0]          tag_error,
  input  logic [SLICES-1:0]          fill_drop,
  input  logic [SLICES*EVENTS-1:0]   read_select,
  output logic [31:0]                read_value
);

  localparam int COUNTERS = SLICES * EVENTS;

  // Registered events
  logic [COUNTERS-1:0] event_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_seen <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        event_seen[EVENTS*k +: EVENTS] <= {fill_drop[k], tag_error[k], completion_error[k], miss[k], hit[k]};
      end
    end
  end

  // Counters
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (core_reset | clear) begin
        count[n] <= 32'd0;
      end else if (event_seen[n]) begin
        count[n] <= count[n] + 32'd1;
      end
    end
  end

  // Read select
  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    for (int n = 0; n < COUNTERS; n++) begin
      selected = selected | (count[n] & {32{read_select[n]}});
    end
  end

  always_ff @(posedge clk) begin
    read_value <= selected;
  end

endmodule
