// ============================================================================
// dcr_rob.sv   Reorder buffer with completion match and in-order release
// ============================================================================

module dcr_rob
  import dcr_pkg::*;
#(
  parameter int ROB_DEPTH = dcr_pkg::ROB_DEPTH
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Allocation at the first surface read
  input  logic                      allocate,
  input  logic [FETCH_TAG_BITS-1:0] allocate_entry,
  output logic                      has_free,

  // Write at edge 6
  input  logic                      write,
  input  logic [FETCH_TAG_BITS-1:0] write_entry,
  input  logic                      write_waiting,
  input  logic [DESC_BITS-1:0]      write_data,

  // Completion port
  input  logic                      l1cmp_valid,
  input  logic [FETCH_TAG_BITS-1:0] l1cmp_tag,
  output logic                      completion_error,

  // Release into the descriptor port
  output logic                      release_valid,
  input  logic                      release_ready,
  output logic [DESC_BITS-1:0]      release_data,
  input  logic [1:0]                held_count
);

  // Entry states
  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_ALLOCATED = 2'd1;
  localparam logic [1:0] STATE_WAITING   = 2'd2;
  localparam logic [1:0] STATE_DONE      = 2'd3;

  logic [1:0]                state      [ROB_DEPTH];
  logic [DESC_BITS-1:0]      entry_data [ROB_DEPTH];
  logic [ROB_DEPTH-1:0]      entry_clk;
  logic [ROB_DEPTH-1:0]      waiting_vector;
  logic [ROB_DEPTH-1:0]      completion_select;

  logic [ROB_DEPTH-1:0]      head_select;
  logic [ROB_DEPTH-1:0]      done_vector;
  logic [FETCH_TAG_BITS-1:0] rob_count;
  logic [FETCH_TAG_BITS:0]   held_total;
  logic                      completion_valid;
  logic [FETCH_TAG_BITS-1:0] completion_tag;
  logic                      complete;
  logic                      release_now;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // An entry is held from the surface read that allocates it until the edge
  // at which the filter takes its descriptor, and the output stage's valid
  // bits return it for the very next allocation. A fetched tap taken at edge
  // 0 with round trip R is accepted on desc_ at edge 9 + R, so at one tap per
  // clock R + 8 entries are held after every edge, and the tap ROB_DEPTH
  // places later finds its entry free at its own edge 1 exactly while
  // R <= ROB_DEPTH - 9. At R = ROB_DEPTH - 8 that surface read slips a cycle
  // once every ROB_DEPTH taps. No entry is kept in reserve: a tap whose
  // allocation waits stays in the replay queue, and tap_ready covers that
  // queue.
  assign held_total = {1'b0, rob_count} + {{(FETCH_TAG_BITS-1){1'b0}}, held_count};
  assign has_free   = held_total < (FETCH_TAG_BITS + 1)'(ROB_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      rob_count <= '0;
    end else begin
      rob_count <= rob_count + {{(FETCH_TAG_BITS-1){1'b0}}, allocate}
                             - {{(FETCH_TAG_BITS-1){1'b0}}, release_now};
    end
  end

  // ==========================================================================
  // Completion port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= l1cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_tag <= l1cmp_tag;
  end

  // A tag at or above ROB_DEPTH selects no entry.
  assign complete = completion_valid & (|(completion_select & waiting_vector));

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_error <= 1'b0;
    end else begin
      completion_error <= completion_valid & ~complete;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar entry = 0; entry < ROB_DEPTH; entry++) begin : g_entry
    logic [DESC_BITS-1:0] descriptor;

    assign waiting_vector[entry]    = state[entry] == STATE_WAITING;
    assign done_vector[entry]       = state[entry] == STATE_DONE;
    assign completion_select[entry] = completion_tag == FETCH_TAG_BITS'(entry);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[entry] <= STATE_FREE;
      end else if (allocate && allocate_entry == FETCH_TAG_BITS'(entry)) begin
        state[entry] <= STATE_ALLOCATED;
      end else if (write && write_entry == FETCH_TAG_BITS'(entry)) begin
        state[entry] <= write_waiting ? STATE_WAITING : STATE_DONE;
      end else if (complete && completion_select[entry]) begin
        state[entry] <= STATE_DONE;
      end else if (release_now && head_select[entry]) begin
        state[entry] <= STATE_FREE;
      end
    end

    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_entry == FETCH_TAG_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      descriptor <= write_data;
    end

    assign entry_data[entry] = descriptor;
  end

  // ==========================================================================
  // In-order release
  // ==========================================================================

  // The head is kept one-hot, so the release mux is a flat AND-OR.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= ROB_DEPTH'(1);
    end else if (release_now) begin
      head_select <= {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
    end
  end

  // The entry leaves the state array here, but held_count keeps it allocated
  // until its descriptor is accepted.
  assign release_valid = |(head_select & done_vector);
  assign release_now   = release_valid & release_ready;

  always_comb begin
    release_data = '0;
    for (int entry = 0; entry < ROB_DEPTH; entry++) begin
      release_data = release_data | (entry_data[entry] & {DESC_BITS{head_select[entry]}});
    end
  end

endmodule
