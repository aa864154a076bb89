// ============================================================================
// dcr_tap_port.sv   Tap port, replay queue and issue control
// ============================================================================

module dcr_tap_port
  import dcr_pkg::*;
#(
  parameter int ROB_DEPTH = dcr_pkg::ROB_DEPTH
) (
  input  logic                      clk,
  input  logic                      reset,

  // West port
  input  logic                      tap_valid,
  output logic                      tap_ready,
  input  logic [TAP_BITS-1:0]       tap_data,

  // Issue to the surface read
  input  logic                      surface_write,
  input  logic                      rob_has_free,
  output logic                      issue,
  output logic                      allocate,
  output logic [TAP_BITS-1:0]       issue_tap,
  output logic [FETCH_TAG_BITS-1:0] issue_entry,

  // Tag stage and miss control
  input  logic                      pass,
  input  logic                      passed,
  input  logic                      missed,
  input  logic                      stopped,
  input  logic                      fill_take,
  output logic [TAP_BITS-1:0]       oldest_tap,
  output logic [FETCH_TAG_BITS-1:0] oldest_entry,

  // Request queue credit
  input  logic                      stage3_valid,
  input  logic                      stage4_valid,
  input  logic [3:0]                request_count
);

  localparam logic [FETCH_TAG_BITS-1:0] LAST_ENTRY = FETCH_TAG_BITS'(ROB_DEPTH - 1);

  logic [TAP_BITS-1:0]       queue_tap   [REPLAY_DEPTH];
  logic [FETCH_TAG_BITS-1:0] queue_entry [REPLAY_DEPTH];
  logic [2:0]                write_ptr;
  logic [2:0]                head_ptr;
  logic [2:0]                issue_ptr;
  logic [2:0]                allocate_ptr;
  logic [FETCH_TAG_BITS-1:0] next_entry;

  logic                      accept;
  logic [2:0]                occupancy;
  logic                      unissued;
  logic                      first_issue;
  logic [2:0]                queue_demand;
  logic                      queue_room;
  logic [3:0]                credit_demand;
  logic                      credit_room;
  logic                      stop_next;

  assign accept = tap_valid & tap_ready;

  // ==========================================================================
  // Replay queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int index = 0; index < REPLAY_DEPTH; index++) begin
      if (accept && write_ptr[1:0] == 2'(index)) begin
        queue_tap[index]   <= tap_data;
        queue_entry[index] <= next_entry;
      end
    end
  end

  // ROB entries in tap order
  always_ff @(posedge clk) begin
    if (reset) begin
      next_entry <= '0;
    end else if (accept) begin
      next_entry <= (next_entry == LAST_ENTRY) ? '0 : next_entry + 1'b1;
    end
  end

  // Pointers, oldest first: head, issue, allocate, write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr    <= '0;
      head_ptr     <= '0;
      issue_ptr    <= '0;
      allocate_ptr <= '0;
    end else begin
      write_ptr    <= write_ptr + {2'b00, accept};
      head_ptr     <= head_ptr + {2'b00, passed | fill_take};
      issue_ptr    <= missed ? head_ptr + 3'd1 : issue_ptr + {2'b00, issue};
      allocate_ptr <= allocate_ptr + {2'b00, allocate};
    end
  end

  // The head follows a tap one edge after it passes the tag stage, so the
  // count leaves that tap out at once.
  assign occupancy    = write_ptr - head_ptr - {2'b00, passed};
  assign oldest_tap   = queue_tap[head_ptr[1:0]];
  assign oldest_entry = queue_entry[head_ptr[1:0]];

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A replayed tap keeps its entry, so only the first issue allocates. The
  // issue pointer returns behind the missing tap once the miss is registered,
  // and the issue waits from then until the fill.
  assign unissued    = issue_ptr != write_ptr;
  assign first_issue = issue_ptr == allocate_ptr;
  assign issue       = unissued & ~stopped & ~missed & ~surface_write & (~first_issue | rob_has_free);
  assign allocate    = issue & first_issue;
  assign issue_tap   = queue_tap[issue_ptr[1:0]];
  assign issue_entry = queue_entry[issue_ptr[1:0]];

  // ==========================================================================
  // Tap ready
  // ==========================================================================

  // The registered ready lets one more tap in before it can fall, so the queue
  // must still hold a free entry after the next edge. The tap that leaves the
  // tag stage at this edge counts, which keeps full rate with four entries.
  assign queue_demand = occupancy + {2'b00, tap_ready};
  assign queue_room   = (queue_demand <= 3'd3) | pass;

  // Every tap between the port and the decoder may still push a request, and
  // the request queue never stalls the decoder.
  assign credit_demand = {1'b0, occupancy}
                       + {3'b000, tap_ready}
                       + {3'b000, stage3_valid}
                       + {3'b000, stage4_valid}
                       + request_count;
  assign credit_room   = credit_demand <= 4'(REQUEST_DEPTH - 1);

  assign stop_next = missed | (stopped & ~fill_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_ready <= 1'b0;
    end else begin
      tap_ready <= ~stop_next & queue_room & credit_room;
    end
  end

endmodule
