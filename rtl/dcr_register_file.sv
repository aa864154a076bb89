// ============================================================================
// dcr_register_file.sv   Register map and core side of the crossing
// ============================================================================

module dcr_register_file
  import dcr_pkg::*;
#(
  parameter int COUNT_EVENTS = 5
) (
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               axi_reset,

  input  logic                               request_toggle,
  input  logic                               request_write,
  input  logic [11:0]                        request_address,
  input  logic [31:0]                        request_data,
  input  logic [3:0]                         request_strobe,
  output logic                               response_toggle,
  output logic [1:0]                         response_code,
  output logic [31:0]                        response_data,

  output logic [SLICES*COUNT_EVENTS-1:0]     count_select,
  input  logic [31:0]                        count_value,
  output logic                               count_clear,

  output logic                               table_valid,
  output logic [1:0]                         table_kind,
  output logic [27:0]                        table_address,
  output logic [127:0]                       table_data,
  input  logic                               table_taken
);

  localparam logic [31:0] ID_VALUE    = 32'h4443_5201;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Loaded at the edge that registers the beat, so the response toggles at
  // the eighth edge after it, when u_slice7 registers the beat.
  localparam logic [2:0]  DRAIN_EDGES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECODE,
    ISSUE,
    DRAIN
  } state_t;

  state_t state;

  // ==========================================================================
  // Request from the engine
  // ==========================================================================

  logic axi_reset_seen;
  logic request_toggle_seen;
  logic request_copy;
  logic take;
  logic orphan;

  always_ff @(posedge clk) begin
    axi_reset_seen      <= axi_reset;
    request_toggle_seen <= request_toggle;
  end

  assign take = (state == IDLE) & (request_toggle_seen ^ request_copy) & ~axi_reset_seen;

  // The copy follows the engine's toggle through either reset, so a reset
  // of one side alone never makes a request appear.
  always_ff @(posedge clk) begin
    if (core_reset | axi_reset_seen | take) begin
      request_copy <= request_toggle_seen;
    end
  end

  // An access that an engine reset overlaps still completes here, but its
  // response toggle is withheld, since the engine would take it as the
  // answer to its next access.
  always_ff @(posedge clk) begin
    if (core_reset | take) begin
      orphan <= 1'b0;
    end else if (axi_reset_seen) begin
      orphan <= 1'b1;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // The request is stable from its toggle on, so the decode is done on the
  // way in and every later step starts from a flip-flop.
  logic        access_write;
  logic [31:0] access_data;
  logic [1:0]  data_index;
  logic        strobe_full;
  logic        hit_id;
  logic        hit_control;
  logic        hit_data;
  logic        hit_surface;
  logic        hit_clear;
  logic        hit_count;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_data  <= request_data;
      data_index   <= request_address[3:2];
      strobe_full  <= request_strobe == 4'hF;
      hit_id       <= request_address == 12'h000;
      hit_control  <= request_address == 12'h008;
      hit_data     <= (request_address[11:4] == 8'h01) & (request_address[1:0] == 2'b00);
      hit_surface  <= request_address == 12'h020;
      hit_clear    <= request_address == 12'h024;
      hit_count    <= (request_address[11:8] == 4'h1) & (request_address[4:2] < 3'(COUNT_EVENTS)) & (request_address[1:0] == 2'b00);
    end
  end

  // Counter select, one-hot over slice and event
  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int e = 0; e < COUNT_EVENTS; e++) begin
          count_select[COUNT_EVENTS*k + e] <= (request_address[7:5] == 3'(k)) & (request_address[4:2] == 3'(e));
        end
      end
    end
  end

  logic read_listed;
  logic write_allowed;
  logic write_broadcast;

  assign read_listed     = hit_id | hit_control | hit_data | hit_surface | hit_clear | hit_count;
  assign write_allowed   = strobe_full & (hit_control | hit_data | hit_surface | hit_clear);
  assign write_broadcast = strobe_full & (hit_surface | hit_clear | (hit_control & access_data[0]));

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic [3:0][31:0] staging;
  logic [31:0]      read_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staging <= '0;
    end else if ((state == DECODE) & access_write & strobe_full & hit_data) begin
      staging[data_index] <= access_data;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_data) begin
      read_value = staging[data_index];
    end
    if (hit_count) begin
      read_value = count_value;
    end
  end

  // ==========================================================================
  // Table writes and invalidate
  // ==========================================================================

  assign table_valid = state == ISSUE;

  always_comb begin
    if (hit_surface) begin
      table_kind    = BCAST_SURFACE;
      table_address = {23'd0, access_data[4:0]};
      table_data    = {81'd0, access_data[8], staging[1][13:0], staging[0]};
    end else if (hit_clear) begin
      table_kind    = BCAST_CLEAR;
      table_address = {22'd0, access_data[5:0]};
      table_data    = staging;
    end else begin
      table_kind    = BCAST_INVALIDATE;
      table_address = 28'd0;
      table_data    = {124'd0, access_data[7:4]};
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // READ gives the counter select one cycle to reach the registered count.
  logic [2:0] drain_count;
  logic       respond;

  assign respond = ((state == DECODE) & ~(access_write & write_broadcast))
                 | ((state == DRAIN) & (drain_count == 3'd0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= IDLE;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= READ;
          end
        end
        READ: begin
          state <= DECODE;
        end
        DECODE: begin
          if (access_write & write_broadcast) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (table_taken) begin
            state       <= DRAIN;
            drain_count <= DRAIN_EDGES;
          end
        end
        default: begin
          if (drain_count == 3'd0) begin
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_clear <= 1'b0;
    end else begin
      count_clear <= (state == DECODE) & access_write & strobe_full & hit_control & access_data[1];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      response_code <= (access_write ? write_allowed : read_listed) ? RESP_OKAY : RESP_SLVERR;
      response_data <= access_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_toggle <= 1'b0;
    end else if (respond & ~orphan & ~axi_reset_seen) begin
      response_toggle <= ~response_toggle;
    end
  end

endmodule
