// ============================================================================
// dcr_tb.sv   Self-checking top-level testbench of Rancagua-DCR
// ============================================================================

`timescale 1ns / 1ps

module dcr_tb;

  // ==========================================================================
  // Encoding of the vectors (model/make_vectors.py)
  // ==========================================================================

  localparam int SLICES     = 8;
  localparam int SLOT_BASE  = 4096;
  localparam int TAP_WORDS  = SLICES * SLOT_BASE;
  localparam int CMD_WORDS  = 16384;
  localparam int COLORS     = 4096;
  localparam int QUEUE      = 256;
  localparam int L2_LINES   = 2048;
  localparam int L2_QUEUE   = 64;
  localparam int HOLDS      = 8;
  localparam int INJECTS    = 256;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WAIT       = 8'h01;
  localparam logic [7:0] OP_TAPS       = 8'h02;
  localparam logic [7:0] OP_DRAIN      = 8'h03;
  localparam logic [7:0] OP_AXI        = 8'h04;
  localparam logic [7:0] OP_AXI_WAIT   = 8'h05;
  localparam logic [7:0] OP_SET        = 8'h06;
  localparam logic [7:0] OP_L2_LINE    = 8'h07;
  localparam logic [7:0] OP_L2_HOLD    = 8'h08;
  localparam logic [7:0] OP_L2_INJECT  = 8'h09;
  localparam logic [7:0] OP_L1_INJECT  = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_AXI_RESET  = 8'h0C;
  localparam logic [7:0] OP_WAIT_MISS  = 8'h0D;
  localparam logic [7:0] OP_MARK       = 8'h0E;
  localparam logic [7:0] OP_CONFIG     = 8'h0F;
  localparam logic [7:0] OP_GRANTS     = 8'h10;

  localparam int KNOB_L1_ROUND   = 1;
  localparam int KNOB_L1_SHUFFLE = 2;
  localparam int KNOB_L1_READY   = 3;
  localparam int KNOB_DESC_READY = 4;
  localparam int KNOB_L2_READY   = 5;
  localparam int KNOB_L2_LATENCY = 6;
  localparam int KNOB_L2_JITTER  = 7;
  localparam int KNOB_TAP_RATE   = 8;
  localparam int KNOB_AXI_DELAY  = 9;

  localparam int RESP_ABORTED  = 4;
  localparam int RESET_EDGES   = 5;
  localparam int RELEASE_EDGES = 5;
  localparam int RESUME_EDGES  = 17;
  localparam int AXI_RESUME    = 9;
  localparam int AXI_TIMEOUT   = 400;

  // ==========================================================================
  // Block ports
  // ==========================================================================

  logic            clk;
  logic            axi_clk;
  logic            rst_n;
  logic            axi_rst_n;
  logic [7:0]      tap_valid;
  logic [7:0]      tap_ready;
  logic [511:0]    tap_data;
  logic [7:0]      desc_valid;
  logic [7:0]      desc_ready;
  logic [1279:0]   desc_data;
  logic [7:0]      l1req_valid;
  logic [7:0]      l1req_ready;
  logic [383:0]    l1req_data;
  logic [7:0]      l1cmp_valid;
  logic [55:0]     l1cmp_tag;
  logic            l2req_valid;
  logic            l2req_ready;
  logic [27:0]     l2req_addr;
  logic [2:0]      l2req_id;
  logic            l2fill_valid;
  logic            l2fill_ready;
  logic [2:0]      l2fill_id;
  logic [27:0]     l2fill_addr;
  logic [127:0]    l2fill_data;
  logic            s_axi_awvalid;
  logic            s_axi_awready;
  logic [11:0]     s_axi_awaddr;
  logic            s_axi_wvalid;
  logic            s_axi_wready;
  logic [31:0]     s_axi_wdata;
  logic [3:0]      s_axi_wstrb;
  logic            s_axi_bvalid;
  logic            s_axi_bready;
  logic [1:0]      s_axi_bresp;
  logic            s_axi_arvalid;
  logic            s_axi_arready;
  logic [11:0]     s_axi_araddr;
  logic            s_axi_rvalid;
  logic            s_axi_rready;
  logic [31:0]     s_axi_rdata;
  logic [1:0]      s_axi_rresp;
  logic            scan_en;
  logic [8:0]      scan_in;
  logic [8:0]      scan_out;

  dcr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .l1req_valid   (l1req_valid),
    .l1req_ready   (l1req_ready),
    .l1req_data    (l1req_data),
    .l1cmp_valid   (l1cmp_valid),
    .l1cmp_tag     (l1cmp_tag),
    .l2req_valid   (l2req_valid),
    .l2req_ready   (l2req_ready),
    .l2req_addr    (l2req_addr),
    .l2req_id      (l2req_id),
    .l2fill_valid  (l2fill_valid),
    .l2fill_ready  (l2fill_ready),
    .l2fill_id     (l2fill_id),
    .l2fill_addr   (l2fill_addr),
    .l2fill_data   (l2fill_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Vectors, run settings and failure reporting
  // ==========================================================================

  logic [255:0] cmd_mem   [0:CMD_WORDS-1];
  logic [71:0]  tap_mem   [0:TAP_WORDS-1];
  logic [127:0] exp_mem   [0:TAP_WORDS-1];
  logic [127:0] color_mem [0:COLORS-1];

  string       test_name;
  real         period;
  int unsigned seed;
  longint      watchdog;
  int          rob_depth;
  int          errors;
  string       first_error;
  longint      cycle;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Clocks: axi_clk rises with every other rising edge of clk, in the same step
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period = 1.0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Shared state, written by the sequencer alone
  // ==========================================================================

  int     release_limit [0:SLICES-1];
  int     segment_start [0:SLICES-1];
  int     flush_epoch;
  logic   tap_hold;
  int     l1_round;
  int     l1_shuffle;
  int     l1_percent;
  longint l1_low_until;
  int     desc_percent;
  longint desc_low_until;
  int     l2_percent;
  longint l2_low_until;
  int     l2_latency;
  int     l2_jitter;
  int     tap_percent;
  int     axi_delay;

  logic [27:0]  l2_line_addr [0:L2_LINES-1];
  logic [127:0] l2_line_data [0:L2_LINES-1];
  int           l2_lines;
  logic [27:0]  hold_addr  [0:HOLDS-1];
  logic         hold_valid [0:HOLDS-1];

  int           l1_inject_count;
  int           l1_inject_slice [0:INJECTS-1];
  int           l1_inject_tag   [0:INJECTS-1];
  int           l1_inject_after [0:INJECTS-1];
  int           l1_inject_edge  [0:INJECTS-1];
  longint       l1_inject_due;
  int           grant_total;
  logic [23:0]  grant_order;
  int           grant_epoch;
  int           l2_inject_count;
  logic [2:0]   l2_inject_id   [0:INJECTS-1];
  logic [27:0]  l2_inject_addr [0:INJECTS-1];
  logic [127:0] l2_inject_data [0:INJECTS-1];

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // A port must be quiet from the fifth edge after its reset is asserted.
  int     core_reset_edges;
  int     core_up_edges;
  int     axi_reset_edges;
  int     axi_up_edges;
  logic   core_quiet;
  logic   bench_reset;
  logic   core_up;
  logic   axi_quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_up_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_up_edges <= core_up_edges + 1;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_edges <= axi_reset_edges + 1;
      axi_up_edges <= 0;
    end else begin
      axi_reset_edges <= 0;
      axi_up_edges <= axi_up_edges + 1;
    end
  end

  assign core_quiet = !rst_n && core_reset_edges + 1 >= RESET_EDGES;
  assign core_up    = rst_n && core_up_edges + 1 >= RESUME_EDGES;
  assign axi_quiet  = !axi_rst_n && axi_reset_edges + 1 >= RESET_EDGES;

  // ==========================================================================
  // Ready patterns
  // ==========================================================================

  function automatic logic ready_draw(input int percent, input longint low_until);
    if (cycle < low_until)
      return 1'b0;
    if (percent >= 100)
      return 1'b1;
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      desc_ready[k] <= ready_draw(desc_percent, desc_low_until);
      l1req_ready[k] <= ready_draw(l1_percent, l1_low_until);
    end
    l2req_ready <= ready_draw(l2_percent, l2_low_until);
  end

  // ==========================================================================
  // Per-slice tap driver, scoreboard and texture L1 responder
  // ==========================================================================

  int     tap_ptr      [0:SLICES-1];
  int     queue_index  [0:SLICES-1][0:QUEUE-1];
  longint queue_cycle  [0:SLICES-1][0:QUEUE-1];
  int     queue_head   [0:SLICES-1];
  int     queue_tail   [0:SLICES-1];
  logic   offer_seen   [0:SLICES-1];
  longint offer_cycle  [0:SLICES-1];
  logic [159:0] offer_data [0:SLICES-1];
  logic   ready_seen   [0:SLICES-1];
  logic [159:0] reset_data [0:SLICES-1];
  logic [1:0]  queue_fetch [0:SLICES-1][0:QUEUE-1];
  logic [6:0]  queue_tag   [0:SLICES-1][0:QUEUE-1];
  logic [47:0] queue_main  [0:SLICES-1][0:QUEUE-1];
  logic [47:0] queue_alt   [0:SLICES-1][0:QUEUE-1];
  logic        queue_asked [0:SLICES-1][0:QUEUE-1];
  logic        queue_done  [0:SLICES-1][0:QUEUE-1];
  longint      queue_done_cycle [0:SLICES-1][0:QUEUE-1];
  int     l1_tag       [0:SLICES-1][0:QUEUE-1];
  longint l1_due       [0:SLICES-1][0:QUEUE-1];
  int     l1_count     [0:SLICES-1];
  logic   l1_prev_valid [0:SLICES-1];
  logic   l1_prev_ready [0:SLICES-1];
  logic [47:0] l1_prev_data [0:SLICES-1];
  int     l1_inject_seen;
  int     flush_seen;
  longint tap_total;
  int     latency_checks;
  int     hit_latency;
  longint descriptors;
  longint alternates;
  longint fetch_requests;
  longint fill_requests;
  longint register_accesses;

  function automatic logic [159:0] expected_descriptor(input logic [26:0] tag,
                                                       input logic [1:0] kind,
                                                       input logic [2:0] sectors,
                                                       input logic [11:0] value);
    logic [127:0] payload;
    case (kind)
      2'd0:    payload = color_mem[value];
      2'd3:    payload = {126'd0, value[1:0]};
      default: payload = {121'd0, value[6:0]};
    endcase
    return {payload, sectors, kind, tag};
  endfunction

  function automatic logic [47:0] expected_request(input logic [63:0] tap,
                                                   input logic [1:0] kind,
                                                   input logic [2:0] sectors,
                                                   input logic [11:0] value);
    return {tap[31:0], tap[36:32], kind == 2'd1, sectors, value[6:0]};
  endfunction

  function automatic logic fetched(input logic [1:0] kind);
    return kind == 2'd1 || kind == 2'd2;
  endfunction

  always @(posedge clk) begin
    logic flush;
    int   injected;

    flush = flush_seen != flush_epoch;
    flush_seen = flush_epoch;
    injected = l1_inject_seen;

    for (int k = 0; k < SLICES; k++) begin
      logic [63:0]  tap;
      logic [127:0] record;
      logic [159:0] seen;
      logic [159:0] main;
      logic [159:0] alt;
      logic [47:0]  request;
      logic         main_fetch;
      logic         alt_fetch;
      logic [6:0]   tag;
      int           index;
      int           latency;
      int           pick;
      int           due_count;

      // Reset flush: open taps are dropped and the stream moves to the new segment
      if (flush) begin
        queue_head[k] = 0;
        queue_tail[k] = 0;
        offer_seen[k] = 1'b0;
        tap_ptr[k] = segment_start[k];
        tap_valid[k] <= 1'b0;
      end

      // Port checks
      seen = desc_data[160*k +: 160];
      request = l1req_data[48*k +: 48];
      if (core_quiet && tap_ready[k])
        fail($sformatf("slice %0d tap_ready high during core reset", k));
      if (core_quiet && desc_valid[k])
        fail($sformatf("slice %0d offered a descriptor during core reset", k));
      if (core_quiet && l1req_valid[k])
        fail($sformatf("slice %0d offered a fetch request during core reset", k));

      // A core reset from the sequencer acts at the third edge after rst_n falls.
      // The descriptor register may load at that edge, and then holds until rst_n rises.
      if (bench_reset && !rst_n && core_reset_edges == 3)
        reset_data[k] = seen;
      if (bench_reset && !rst_n && core_reset_edges > 3 && seen != reset_data[k]) begin
        fail($sformatf("slice %0d descriptor output changed %0d edges into core reset", k,
                       core_reset_edges));
        reset_data[k] = seen;
      end
      if (!flush && offer_seen[k] && rst_n && (!desc_valid[k] || seen != offer_data[k]))
        fail($sformatf("slice %0d descriptor changed before it was taken", k));
      if (rst_n && l1_prev_valid[k] && !l1_prev_ready[k]
          && (!l1req_valid[k] || request != l1_prev_data[k]))
        fail($sformatf("slice %0d fetch request changed before it was taken", k));
      l1_prev_valid[k] = l1req_valid[k];
      l1_prev_ready[k] = l1req_ready[k];
      l1_prev_data[k] = request;

      // Ports resume after a core reset. Four synchronizer flip-flops and the
      // port register put the first tap_ready at the fifth edge in every slice.
      if (!rst_n) begin
        ready_seen[k] = 1'b0;
      end else if (tap_ready[k] && !ready_seen[k]) begin
        if (core_up_edges != RELEASE_EDGES)
          fail($sformatf("slice %0d tap_ready rose %0d edges after rst_n, not %0d", k,
                         core_up_edges, RELEASE_EDGES));
        ready_seen[k] = 1'b1;
      end
      if (rst_n && core_up_edges + 1 == RESUME_EDGES && !ready_seen[k])
        fail($sformatf("slice %0d tap_ready still low %0d cycles after reset", k,
                       RESUME_EDGES));

      // Fetch request taken; the L1 is reset with the block and forgets open requests
      if (!rst_n) begin
        if (core_reset_edges == 0)
          l1_count[k] = 0;
      end else if (l1req_valid[k] && l1req_ready[k]) begin
        tag = request[6:0];
        pick = -1;
        for (int q = queue_head[k]; q < queue_tail[k]; q++)
          if (pick < 0 && queue_fetch[k][q % QUEUE] != 0 && !queue_asked[k][q % QUEUE]
              && queue_tag[k][q % QUEUE] == tag)
            pick = q % QUEUE;
        if (pick < 0) begin
          fail($sformatf("slice %0d fetch request %h names no waiting tap", k, request));
        end else begin
          if (!(queue_fetch[k][pick][0] && request == queue_main[k][pick])
              && !(queue_fetch[k][pick][1] && request == queue_alt[k][pick]))
            fail($sformatf("slice %0d fetch request %h, model %h", k, request,
                           queue_fetch[k][pick][0] ? queue_main[k][pick] : queue_alt[k][pick]));
          if (queue_index[k][queue_head[k] % QUEUE] + rob_depth <= queue_index[k][pick])
            fail($sformatf("slice %0d fetch tag %0d reused before tap %0d was answered", k, tag,
                           queue_index[k][queue_head[k] % QUEUE]));
          queue_asked[k][pick] = 1'b1;
          fetch_requests = fetch_requests + 1;
        end
        if (l1_count[k] < QUEUE) begin
          l1_tag[k][l1_count[k]] = tag;
          l1_due[k][l1_count[k]] = cycle + l1_round
                                   + (l1_shuffle > 0 ? $urandom_range(l1_shuffle) : 0);
          l1_count[k] = l1_count[k] + 1;
        end
      end

      // Descriptor offered and taken
      if (!flush && desc_valid[k] && !offer_seen[k]) begin
        offer_cycle[k] = cycle;
        offer_data[k] = seen;
      end
      // The descriptor consumer is reset with the block, and a flip-flop may
      // still hold its power-up value for four edges after rst_n falls, so
      // nothing offered while rst_n is low is checked.
      if (!flush && rst_n && desc_valid[k] && desc_ready[k]) begin
        descriptors = descriptors + 1;
        if (queue_head[k] == queue_tail[k]) begin
          fail($sformatf("slice %0d descriptor %h with no tap waiting", k, seen));
        end else begin
          index = queue_index[k][queue_head[k] % QUEUE];
          record = exp_mem[k*SLOT_BASE + index];
          main = expected_descriptor(record[26:0], record[28:27], record[31:29], record[43:32]);
          alt = expected_descriptor(record[26:0], record[46:45], record[49:47], record[61:50]);
          if (record[44] && seen == alt && seen != main)
            alternates = alternates + 1;
          if (seen != main && !(record[44] && seen == alt))
            fail($sformatf("slice %0d tap %0d descriptor %h, model %h%s", k, index, seen, main,
                           record[44] ? $sformatf(" or %h", alt) : ""));
          if (fetched(seen[28:27]) && !queue_asked[k][queue_head[k] % QUEUE])
            fail($sformatf("slice %0d tap %0d descriptor ahead of its fetch request", k, index));

          // A completion sampled at edge C lets the descriptor out after edge C + 2.
          if (fetched(seen[28:27]) && (!queue_done[k][queue_head[k] % QUEUE]
              || offer_cycle[k] < queue_done_cycle[k][queue_head[k] % QUEUE] + 3))
            fail($sformatf("slice %0d tap %0d descriptor offered before its completion", k,
                           index));
          if (record[69:62] != 0) begin
            latency = int'(offer_cycle[k] - 1 - queue_cycle[k][queue_head[k] % QUEUE]);
            latency_checks = latency_checks + 1;
            if (latency != int'(record[69:62]))
              fail($sformatf("slice %0d tap %0d latency %0d cycles, model %0d", k, index,
                             latency, record[69:62]));
            if (record[70] && latency > hit_latency)
              hit_latency = latency;
          end
          queue_head[k] = queue_head[k] + 1;
        end
      end
      offer_seen[k] = !flush && desc_valid[k] && !desc_ready[k];

      // Tap taken
      if (!flush && tap_valid[k] && tap_ready[k]) begin
        tap = tap_data[64*k +: 64];
        record = exp_mem[k*SLOT_BASE + tap_ptr[k]];
        if (queue_tail[k] - queue_head[k] >= QUEUE)
          fail($sformatf("slice %0d has %0d taps open", k, QUEUE));
        main_fetch = fetched(record[28:27]);
        alt_fetch = record[44] && fetched(record[46:45]);
        queue_index[k][queue_tail[k] % QUEUE] = tap_ptr[k];
        queue_cycle[k][queue_tail[k] % QUEUE] = cycle;
        queue_fetch[k][queue_tail[k] % QUEUE] = {alt_fetch, main_fetch};
        queue_tag[k][queue_tail[k] % QUEUE] = main_fetch ? record[38:32] : record[56:50];
        queue_main[k][queue_tail[k] % QUEUE] = expected_request(tap, record[28:27],
                                                               record[31:29], record[43:32]);
        queue_alt[k][queue_tail[k] % QUEUE] = expected_request(tap, record[46:45],
                                                              record[49:47], record[61:50]);
        queue_asked[k][queue_tail[k] % QUEUE] = 1'b0;
        queue_done[k][queue_tail[k] % QUEUE] = 1'b0;
        queue_tail[k] = queue_tail[k] + 1;

        // A timed completion is sampled at a set edge after its tap is taken
        if (injected < l1_inject_count && l1_inject_slice[injected % INJECTS] == k
            && l1_inject_after[injected % INJECTS] == tap_ptr[k] + 1)
          l1_inject_due = cycle + l1_inject_edge[injected % INJECTS] - 1;
        tap_ptr[k] = tap_ptr[k] + 1;
        tap_total = tap_total + 1;
      end

      // Next tap offered; an offered tap stays until taken
      if (!flush && !(tap_valid[k] && !tap_ready[k])) begin
        if (!tap_hold && tap_ptr[k] < release_limit[k] && tap_ptr[k] < SLOT_BASE
            && (tap_percent >= 100 || $urandom_range(99) < tap_percent)) begin
          tap_valid[k] <= 1'b1;
          tap_data[64*k +: 64] <= tap_mem[k*SLOT_BASE + tap_ptr[k]][63:0];
        end else begin
          tap_valid[k] <= 1'b0;
        end
      end

      // Completion for the next edge: an injected one first, then the oldest due
      // or, when shuffled, a random due one
      pick = -1;
      if (injected < l1_inject_count && l1_inject_slice[injected % INJECTS] == k
          && (l1_inject_after[injected % INJECTS] == 0
              || (l1_inject_due >= 0 && cycle >= l1_inject_due))) begin
        l1cmp_valid[k] <= 1'b1;
        l1cmp_tag[7*k +: 7] <= 7'(l1_inject_tag[injected % INJECTS]);
        injected = injected + 1;
        l1_inject_due = -1;
      end else begin
        due_count = 0;
        if (rst_n) begin
          for (int e = 0; e < l1_count[k]; e++) begin
            if (l1_due[k][e] <= cycle + 1) begin
              due_count = due_count + 1;
              if (pick < 0 || (l1_shuffle > 0 && $urandom_range(due_count - 1) == 0))
                pick = e;
            end
          end
        end
        if (pick >= 0) begin
          l1cmp_valid[k] <= 1'b1;
          l1cmp_tag[7*k +: 7] <= 7'(l1_tag[k][pick]);
          for (int q = queue_head[k]; q < queue_tail[k]; q++) begin
            if (queue_asked[k][q % QUEUE] && !queue_done[k][q % QUEUE]
                && queue_tag[k][q % QUEUE] == 7'(l1_tag[k][pick])) begin
              queue_done[k][q % QUEUE] = 1'b1;
              queue_done_cycle[k][q % QUEUE] = cycle;
              break;
            end
          end
          for (int e = pick; e < l1_count[k] - 1; e++) begin
            l1_tag[k][e] = l1_tag[k][e+1];
            l1_due[k][e] = l1_due[k][e+1];
          end
          l1_count[k] = l1_count[k] - 1;
        end else begin
          l1cmp_valid[k] <= 1'b0;
        end
      end
    end
    l1_inject_seen = injected;
  end

  // ==========================================================================
  // L2 responder
  // ==========================================================================

  logic [2:0]   fill_id    [0:L2_QUEUE-1];
  logic [27:0]  fill_addr  [0:L2_QUEUE-1];
  logic [127:0] fill_data  [0:L2_QUEUE-1];
  longint       fill_due   [0:L2_QUEUE-1];
  logic         fill_extra [0:L2_QUEUE-1];
  int           fill_count;
  logic         fill_busy;
  logic         fill_busy_extra;
  logic         l2_outstanding [0:SLICES-1];
  int           l2_scan [0:SLICES-1];
  int           l2_inject_seen;
  logic         l2_prev_valid;
  logic         l2_prev_ready;
  logic [30:0]  l2_prev_data;
  logic         fill_ready_seen;
  int           l2_flush_seen;
  int           grant_seen;
  int           grant_epoch_seen;

  function automatic logic held(input logic [27:0] line);
    for (int h = 0; h < HOLDS; h++)
      if (hold_valid[h] && hold_addr[h] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int          pick;
    int          slot;
    int          found;
    logic [2:0]  id;
    logic [27:0] line;

    // Port checks
    if (rst_n && l2_prev_valid && !l2_prev_ready
        && (!l2req_valid || {l2req_id, l2req_addr} != l2_prev_data))
      fail("fill request changed before it was taken");
    l2_prev_valid = l2req_valid;
    l2_prev_ready = l2req_ready;
    l2_prev_data = {l2req_id, l2req_addr};
    if (core_quiet && l2req_valid)
      fail("fill request offered during core reset");
    if (core_quiet && l2fill_ready)
      fail("l2fill_ready high during core reset");
    if (core_up && !l2fill_ready)
      fail("l2fill_ready low while the core is out of reset");
    if (!rst_n) begin
      fill_ready_seen = 1'b0;
    end else if (l2fill_ready && !fill_ready_seen) begin
      if (core_up_edges != RELEASE_EDGES)
        fail($sformatf("l2fill_ready rose %0d edges after rst_n, not %0d", core_up_edges,
                       RELEASE_EDGES));
      fill_ready_seen = 1'b1;
    end

    if (l2_flush_seen != flush_epoch) begin
      for (int k = 0; k < SLICES; k++)
        l2_scan[k] = segment_start[k];
    end
    l2_flush_seen = flush_epoch;
    if (grant_epoch_seen != grant_epoch)
      grant_seen = 0;
    grant_epoch_seen = grant_epoch;

    // L2 cancels every open fill when the block is reset
    if (!rst_n) begin
      if (core_reset_edges == 0) begin
        fill_count = 0;
        fill_busy = 1'b0;
        l2fill_valid <= 1'b0;
        for (int k = 0; k < SLICES; k++)
          l2_outstanding[k] = 1'b0;
      end
    end else begin

      // Return taken
      if (fill_busy && l2fill_valid && l2fill_ready) begin
        if (!fill_busy_extra)
          l2_outstanding[l2fill_id] = 1'b0;
        fill_busy = 1'b0;
      end

      // Request taken: it must be the slice's next miss in the model
      if (l2req_valid && l2req_ready) begin
        id = l2req_id;
        line = l2req_addr;
        if (l2_outstanding[id])
          fail($sformatf("slice %0d sent a second fill request", id));
        if (grant_seen < grant_total) begin
          if (id != grant_order[3*grant_seen +: 3])
            fail($sformatf("fill request %0d of the round-robin check from slice %0d, expected %0d",
                           grant_seen, id, grant_order[3*grant_seen +: 3]));
          grant_seen = grant_seen + 1;
        end
        found = -1;
        for (int i = l2_scan[id]; i < tap_ptr[id] && i < SLOT_BASE; i++)
          if (found < 0 && exp_mem[id*SLOT_BASE + i][71])
            found = i;
        if (found < 0) begin
          fail($sformatf("slice %0d fill request %07h where the model has no miss", id, line));
        end else begin
          if (exp_mem[id*SLOT_BASE + found][99:72] != line)
            fail($sformatf("slice %0d fill request %07h, model %07h", id, line,
                           exp_mem[id*SLOT_BASE + found][99:72]));
          l2_scan[id] = found + 1;
        end
        slot = -1;
        for (int i = 0; i < l2_lines; i++)
          if (slot < 0 && l2_line_addr[i] == line)
            slot = i;
        if (slot < 0)
          fail($sformatf("fill request %07h for a line that L2 does not hold", line));
        l2_outstanding[id] = 1'b1;
        fill_requests = fill_requests + 1;
        if (fill_count < L2_QUEUE) begin
          fill_id[fill_count] = id;
          fill_addr[fill_count] = line;
          fill_data[fill_count] = slot < 0 ? 128'd0 : l2_line_data[slot];
          fill_due[fill_count] = cycle + l2_latency
                                 + (l2_jitter > 0 ? $urandom_range(l2_jitter) : 0);
          fill_extra[fill_count] = 1'b0;
          fill_count = fill_count + 1;
        end
      end

      // Injected returns
      if (l2_inject_seen < l2_inject_count && fill_count < L2_QUEUE) begin
        fill_id[fill_count] = l2_inject_id[l2_inject_seen % INJECTS];
        fill_addr[fill_count] = l2_inject_addr[l2_inject_seen % INJECTS];
        fill_data[fill_count] = l2_inject_data[l2_inject_seen % INJECTS];
        fill_due[fill_count] = cycle;
        fill_extra[fill_count] = 1'b1;
        fill_count = fill_count + 1;
        l2_inject_seen = l2_inject_seen + 1;
      end

      // Next return: the earliest due that is not held
      if (!fill_busy) begin
        pick = -1;
        for (int i = 0; i < fill_count; i++)
          if (fill_due[i] <= cycle + 1 && !held(fill_addr[i])
              && (pick < 0 || fill_due[i] < fill_due[pick]))
            pick = i;
        if (pick >= 0) begin
          l2fill_valid <= 1'b1;
          l2fill_id <= fill_id[pick];
          l2fill_addr <= fill_addr[pick];
          l2fill_data <= fill_data[pick];
          fill_busy = 1'b1;
          fill_busy_extra = fill_extra[pick];
          for (int i = pick; i < fill_count - 1; i++) begin
            fill_id[i] = fill_id[i+1];
            fill_addr[i] = fill_addr[i+1];
            fill_data[i] = fill_data[i+1];
            fill_due[i] = fill_due[i+1];
            fill_extra[i] = fill_extra[i+1];
          end
          fill_count = fill_count - 1;
        end else begin
          l2fill_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master on axi_clk
  // ==========================================================================

  int          axi_requests;
  int          axi_access;
  logic [11:0] axi_waddr;
  logic [11:0] axi_raddr;
  int          axi_order;
  logic [3:0]  axi_strobe;
  logic [31:0] axi_wdata;
  logic [31:0] axi_expect;
  logic [31:0] axi_compare;
  logic [31:0] axi_upper;
  logic        axi_range;
  logic [7:0]  axi_wallow;
  logic [7:0]  axi_rallow;

  int          axi_done;
  logic        axi_busy;
  logic        aw_todo;
  logic        w_todo;
  logic        ar_todo;
  logic        b_todo;
  logic        r_todo;
  int          gap;
  int          b_delay;
  int          r_delay;
  int          axi_age;
  int          wresp;
  int          rresp;
  logic [31:0] rdata;
  logic [11:0] cur_waddr;
  logic [11:0] cur_raddr;
  logic        b_prev_valid;
  logic        b_prev_ready;
  logic [1:0]  b_prev_resp;
  logic        r_prev_valid;
  logic        r_prev_ready;
  logic [33:0] r_prev_data;
  logic        axi_fresh;

  task automatic axi_result();
    if (axi_access[0] && !axi_wallow[wresp])
      fail($sformatf("write of %03h answered %0d", cur_waddr, wresp));
    if (axi_access[1]) begin
      if (!axi_rallow[rresp])
        fail($sformatf("read of %03h answered %0d", cur_raddr, rresp));
      else if (rresp == 0 && axi_range && (rdata < axi_expect || rdata > axi_upper))
        fail($sformatf("read of %03h gave %08h, model %08h to %08h", cur_raddr, rdata,
                       axi_expect, axi_upper));
      else if (rresp == 0 && !axi_range && (rdata & axi_compare) != (axi_expect & axi_compare))
        fail($sformatf("read of %03h gave %08h, model %08h", cur_raddr, rdata, axi_expect));
    end
    axi_busy = 1'b0;
    axi_done = axi_done + 1;
    register_accesses = register_accesses + 1;
  endtask

  always @(posedge axi_clk) begin

    // Port checks
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready
                      || s_axi_bvalid || s_axi_rvalid))
      fail("register port active during its reset");
    if (axi_rst_n && b_prev_valid && !b_prev_ready
        && (!s_axi_bvalid || s_axi_bresp != b_prev_resp))
      fail("write response changed before it was taken");
    if (axi_rst_n && r_prev_valid && !r_prev_ready
        && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_prev_data))
      fail("read response changed before it was taken");
    b_prev_valid = s_axi_bvalid;
    b_prev_ready = s_axi_bready;
    b_prev_resp = s_axi_bresp;
    r_prev_valid = s_axi_rvalid;
    r_prev_ready = s_axi_rready;
    r_prev_data = {s_axi_rresp, s_axi_rdata};

    if (!axi_rst_n) begin

      // The master is reset with the port and abandons its access
      if (axi_busy) begin
        if (b_todo || aw_todo || w_todo)
          wresp = RESP_ABORTED;
        if (r_todo || ar_todo)
          rresp = RESP_ABORTED;
        axi_result();
      end
      {aw_todo, w_todo, ar_todo, b_todo, r_todo} = 5'b0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin

      // Handshakes at this edge
      if (s_axi_awvalid && s_axi_awready) begin
        aw_todo = 1'b0;
        gap = 2;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_todo = 1'b0;
        gap = 2;
      end
      if (s_axi_arvalid && s_axi_arready)
        ar_todo = 1'b0;
      if (axi_busy && axi_fresh && axi_age == AXI_RESUME && (aw_todo || ar_todo))
        fail($sformatf("register port took no address %0d cycles after its reset", AXI_RESUME));
      if (s_axi_bvalid && s_axi_bready) begin
        if (!b_todo || aw_todo || w_todo)
          fail("write response with no write open");
        wresp = s_axi_bresp;
        b_todo = 1'b0;
      end else if (s_axi_bvalid && !(axi_busy && b_todo))
        fail("write response with no write open");
      if (s_axi_rvalid && s_axi_rready) begin
        if (!r_todo || ar_todo)
          fail("read response with no read open");
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
        r_todo = 1'b0;
      end else if (s_axi_rvalid && !(axi_busy && r_todo))
        fail("read response with no read open");

      if (axi_busy && !b_todo && !r_todo && !aw_todo && !w_todo && !ar_todo)
        axi_result();
      if (axi_busy) begin
        axi_age = axi_age + 1;
        if (axi_age > AXI_TIMEOUT) begin
          fail($sformatf("register access to %03h/%03h not answered", cur_waddr, cur_raddr));
          {aw_todo, w_todo, ar_todo, b_todo, r_todo} = 5'b0;
          axi_result();
        end
      end

      // New access
      if (!axi_busy && axi_done < axi_requests) begin
        axi_busy = 1'b1;
        axi_age = 0;
        axi_fresh = axi_up_edges <= 1;
        cur_waddr = axi_waddr;
        cur_raddr = axi_raddr;
        aw_todo = axi_access[0];
        w_todo = axi_access[0];
        b_todo = axi_access[0];
        ar_todo = axi_access[1];
        r_todo = axi_access[1];
        wresp = 0;
        rresp = 0;
        gap = 0;
        b_delay = axi_delay > 0 ? $urandom_range(axi_delay) : 0;
        r_delay = axi_delay > 0 ? $urandom_range(axi_delay) : 0;
        s_axi_awaddr <= axi_waddr;
        s_axi_wdata <= axi_wdata;
        s_axi_wstrb <= axi_strobe;
        s_axi_araddr <= axi_raddr;
      end else if (axi_busy && gap > 0) begin
        gap = gap - 1;
      end

      // Drive the channels
      s_axi_awvalid <= aw_todo && (axi_order != 2 || (!w_todo && gap == 0));
      s_axi_wvalid <= w_todo && (axi_order != 1 || (!aw_todo && gap == 0));
      s_axi_arvalid <= ar_todo;
      if (b_todo && !aw_todo && !w_todo && b_delay > 0)
        b_delay = b_delay - 1;
      if (r_todo && !ar_todo && r_delay > 0)
        r_delay = r_delay - 1;
      s_axi_bready <= b_todo && !aw_todo && !w_todo && b_delay == 0;
      s_axi_rready <= r_todo && !ar_todo && r_delay == 0;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic   running;
  longint mark_cycle;
  longint mark_taps;
  real    figure_rate [0:2];
  logic   figure_set  [0:2];
  real    window_start_ns;
  real    window_end_ns;

  task automatic step();
    @(posedge clk);
    #(period * 0.1);
  endtask

  function automatic logic drained();
    for (int k = 0; k < SLICES; k++) begin
      if (tap_ptr[k] < release_limit[k] || tap_valid[k] || queue_head[k] != queue_tail[k]
          || l1_count[k] != 0 || l2_outstanding[k])
        return 1'b0;
    end
    return fill_count == 0 && !fill_busy && l1_inject_seen == l1_inject_count
           && l2_inject_seen == l2_inject_count && grant_seen >= grant_total;
  endfunction

  task automatic drain(input int timeout);
    int waited;
    waited = 0;
    while (!drained() && waited < timeout) begin
      step();
      waited = waited + 1;
    end
    if (!drained()) begin
      for (int k = 0; k < SLICES; k++)
        $display("  slice %0d: taps %0d of %0d, %0d descriptors open, %0d completions open",
                 k, tap_ptr[k], release_limit[k], queue_tail[k] - queue_head[k], l1_count[k]);
      fail($sformatf("traffic did not drain in %0d cycles", timeout));
      running = 1'b0;
    end
  endtask

  task automatic axi_join();
    while (axi_done != axi_requests)
      step();
  endtask

  task automatic set_knob(input int knob, input int value);
    case (knob)
      KNOB_L1_ROUND:   l1_round = value;
      KNOB_L1_SHUFFLE: l1_shuffle = value;
      KNOB_L1_READY: begin
        l1_percent = value & 8'hFF;
        l1_low_until = cycle + (value >> 8);
      end
      KNOB_DESC_READY: begin
        desc_percent = value & 8'hFF;
        desc_low_until = cycle + (value >> 8);
      end
      KNOB_L2_READY: begin
        l2_percent = value & 8'hFF;
        l2_low_until = cycle + (value >> 8);
      end
      KNOB_L2_LATENCY: l2_latency = value;
      KNOB_L2_JITTER:  l2_jitter = value;
      KNOB_TAP_RATE:   tap_percent = value;
      KNOB_AXI_DELAY:  axi_delay = value;
      default:         fail($sformatf("unknown setting %0d", knob));
    endcase
  endtask

  task automatic set_line(input logic [27:0] line, input logic [127:0] data);
    int slot;
    slot = l2_lines;
    for (int i = 0; i < l2_lines; i++)
      if (l2_line_addr[i] == line)
        slot = i;
    if (slot >= L2_LINES) begin
      fail("L2 memory of the bench is full");
    end else begin
      l2_line_addr[slot] = line;
      l2_line_data[slot] = data;
      if (slot == l2_lines)
        l2_lines = l2_lines + 1;
    end
  endtask

  task automatic set_hold(input logic [27:0] line, input logic on);
    int slot;
    slot = -1;
    for (int h = 0; h < HOLDS; h++)
      if (slot < 0 && (on ? !hold_valid[h] : hold_valid[h] && hold_addr[h] == line))
        slot = h;
    if (slot < 0) begin
      fail("no room to hold a fill");
    end else begin
      hold_valid[slot] = on;
      hold_addr[slot] = line;
    end
  endtask

  task automatic wait_miss(input int id, input logic [27:0] line);
    logic found;
    int   waited;
    found = 1'b0;
    waited = 0;
    while (!found && waited < 5000) begin
      for (int i = 0; i < fill_count; i++)
        if (fill_id[i] == 3'(id) && fill_addr[i] == line && !fill_extra[i])
          found = 1'b1;
      if (!found) begin
        step();
        waited = waited + 1;
      end
    end
    if (!found) begin
      fail($sformatf("slice %0d never asked for line %07h", id, line));
      running = 1'b0;
    end
  endtask

  task automatic mark(input int finish, input int figure, input int check);
    longint cycles;
    longint taps;
    if (finish == 0) begin
      mark_cycle = cycle;
      mark_taps = tap_total;
      if (figure == 0)
        window_start_ns = $realtime;
    end else begin
      if (figure == 0)
        window_end_ns = $realtime;
      cycles = cycle - mark_cycle;
      taps = tap_total - mark_taps;
      figure_rate[figure] = real'(taps) / real'(cycles);
      figure_set[figure] = 1'b1;
      $display("window of %0d cycles: %0d taps", cycles, taps);
      if (check == 1 && taps != SLICES * cycles)
        fail($sformatf("%0d taps in %0d cycles, below one a cycle on every slice", taps, cycles));
      if (check == 2 && taps >= SLICES * cycles)
        fail("full tap rate beyond the round-trip bound");
    end
  endtask

  task automatic core_reset(input logic begin_reset, input logic [127:0] starts);
    if (begin_reset) begin
      tap_hold = 1'b1;
      #(period * 0.2);
      rst_n = 1'b0;
      bench_reset = 1'b1;
      repeat (RESET_EDGES) @(posedge clk);
      #(period * 0.1);
      for (int k = 0; k < SLICES; k++) begin
        release_limit[k] = int'(starts[16*k +: 16]);
        segment_start[k] = int'(starts[16*k +: 16]);
      end
      for (int h = 0; h < HOLDS; h++)
        hold_valid[h] = 1'b0;
      flush_epoch = flush_epoch + 1;
      step();
      tap_hold = 1'b0;
    end else begin
      while (core_reset_edges < 8)
        @(posedge clk);
      #(period * 0.2);
      rst_n = 1'b1;
    end
  endtask

  task automatic axi_reset(input logic begin_reset, input int pulse);
    if (begin_reset) begin
      @(posedge axi_clk);
      #(period * 0.3);
      axi_rst_n = 1'b0;
    end
    if (!begin_reset || pulse > 0) begin
      repeat (pulse > 0 ? pulse : 1) @(posedge axi_clk);
      #(period * 0.3);
      axi_rst_n = 1'b1;
    end
  endtask

  task automatic report();
    $display("checked %0d descriptors (%0d as the new state), %0d fetch requests, %0d fill requests, %0d register accesses",
             descriptors, alternates, fetch_requests, fill_requests, register_accesses);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_checks %0d", latency_checks);
    if (hit_latency > 0)
      $display("FIGURE hit_latency %0d", hit_latency);
    if (figure_set[0]) begin
      $display("FIGURE tap_rate %0.3f", figure_rate[0]);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    if (figure_set[1])
      $display("FIGURE tap_rate_fetch %0.3f", figure_rate[1]);
    if (figure_set[2])
      $display("FIGURE tap_rate_fetch_beyond %0.3f", figure_rate[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish(0);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
      report();
    end
  end

  initial begin : sequencer
    logic [255:0] word;
    logic [7:0]   op;
    logic [31:0]  arg0;
    logic [31:0]  arg1;
    logic [31:0]  arg2;
    logic [23:0]  arg3;
    logic [127:0] data;
    int           pc;
    int           handle;

    // Bench state
    errors = 0;
    first_error = "";
    cycle = 0;
    flush_epoch = 0;
    flush_seen = 0;
    l2_flush_seen = 0;
    grant_total = 0;
    grant_order = '0;
    grant_epoch = 0;
    grant_seen = 0;
    grant_epoch_seen = 0;
    tap_hold = 1'b0;
    l1_round = 1;
    l1_shuffle = 0;
    l1_percent = 100;
    l1_low_until = 0;
    desc_percent = 100;
    desc_low_until = 0;
    l2_percent = 100;
    l2_low_until = 0;
    l2_latency = 8;
    l2_jitter = 0;
    tap_percent = 100;
    axi_delay = 0;
    l2_lines = 0;
    l1_inject_count = 0;
    l1_inject_seen = 0;
    l1_inject_due = -1;
    l2_inject_count = 0;
    l2_inject_seen = 0;
    tap_total = 0;
    latency_checks = 0;
    hit_latency = 0;
    descriptors = 0;
    alternates = 0;
    fetch_requests = 0;
    fill_requests = 0;
    register_accesses = 0;
    fill_count = 0;
    fill_busy = 1'b0;
    fill_busy_extra = 1'b0;
    core_reset_edges = 0;
    core_up_edges = 0;
    bench_reset = 1'b0;
    axi_reset_edges = 0;
    axi_up_edges = 0;
    axi_requests = 0;
    axi_done = 0;
    axi_busy = 1'b0;
    {aw_todo, w_todo, ar_todo, b_todo, r_todo} = 5'b0;
    axi_fresh = 1'b0;
    b_prev_valid = 1'b0;
    b_prev_ready = 1'b0;
    r_prev_valid = 1'b0;
    r_prev_ready = 1'b0;
    l2_prev_valid = 1'b0;
    l2_prev_ready = 1'b0;
    fill_ready_seen = 1'b0;
    rob_depth = 0;
    for (int h = 0; h < HOLDS; h++)
      hold_valid[h] = 1'b0;
    for (int i = 0; i < 3; i++)
      figure_set[i] = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      release_limit[k] = 0;
      segment_start[k] = 0;
      tap_ptr[k] = 0;
      queue_head[k] = 0;
      queue_tail[k] = 0;
      offer_seen[k] = 1'b0;
      ready_seen[k] = 1'b0;
      l1_count[k] = 0;
      l1_prev_valid[k] = 1'b0;
      l1_prev_ready[k] = 1'b0;
      l2_outstanding[k] = 1'b0;
      l2_scan[k] = 0;
    end

    // Block inputs idle, both resets asserted
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tap_valid = '0;
    tap_data = '0;
    desc_ready = '0;
    l1req_ready = '0;
    l1cmp_valid = '0;
    l1cmp_tag = '0;
    l2req_ready = 1'b0;
    l2fill_valid = 1'b0;
    l2fill_id = '0;
    l2fill_addr = '0;
    l2fill_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Run settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog))
      watchdog = 400000;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);

    // Vectors
    foreach (cmd_mem[i])
      cmd_mem[i] = '0;
    handle = $fopen($sformatf("tests/cases/%s.cmd.hex", test_name), "r");
    if (handle == 0) begin
      fail($sformatf("no vectors tests/cases/%s.*.hex", test_name));
      report();
    end
    $fclose(handle);
    $readmemh($sformatf("tests/cases/%s.cmd.hex", test_name), cmd_mem);
    $readmemh($sformatf("tests/cases/%s.tap.hex", test_name), tap_mem);
    $readmemh($sformatf("tests/cases/%s.exp.hex", test_name), exp_mem);
    $readmemh($sformatf("tests/cases/%s.color.hex", test_name), color_mem);

    // Power-up reset
    repeat (20) @(posedge clk);
    #(period * 0.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RESUME_EDGES + 4) step();

    pc = 0;
    running = 1'b1;
    while (running && errors <= 50) begin
      word = cmd_mem[pc];
      pc = pc + 1;
      op = word[255:248];
      arg0 = word[247:216];
      arg1 = word[215:184];
      arg2 = word[183:152];
      arg3 = word[151:128];
      data = word[127:0];
      if (pc == 1 && op != OP_CONFIG) begin
        fail("vectors do not start with their configuration");
        running = 1'b0;
      end
      case (op)
        OP_END:
          running = 1'b0;
        OP_CONFIG: begin
          rob_depth = int'(arg0);
          $display("vectors made for ROB_DEPTH %0d", rob_depth);
        end
        OP_WAIT:
          repeat (arg0) step();
        OP_TAPS:
          release_limit[arg0] = int'(arg1);
        OP_DRAIN:
          drain(int'(arg0));
        OP_AXI: begin
          axi_join();
          axi_waddr = arg0[11:0];
          axi_raddr = arg0[23:12];
          axi_access = int'(arg0[25:24]);
          axi_order = int'(arg0[27:26]);
          axi_strobe = arg0[31:28];
          axi_wdata = arg1;
          axi_expect = arg2;
          axi_wallow = arg3[7:0];
          axi_rallow = arg3[15:8];
          axi_range = arg3[17];
          axi_compare = data[31:0];
          axi_upper = data[63:32];
          axi_requests = axi_requests + 1;
          if (!arg3[16])
            axi_join();
        end
        OP_AXI_WAIT:
          axi_join();
        OP_SET:
          set_knob(int'(arg0), int'(arg1));
        OP_L2_LINE:
          set_line(arg0[27:0], data);
        OP_L2_HOLD:
          set_hold(arg0[27:0], arg1[0]);
        OP_L2_INJECT: begin
          l2_inject_id[l2_inject_count % INJECTS] = arg1[2:0];
          l2_inject_addr[l2_inject_count % INJECTS] = arg0[27:0];
          l2_inject_data[l2_inject_count % INJECTS] = data;
          l2_inject_count = l2_inject_count + 1;
        end
        OP_L1_INJECT: begin
          l1_inject_slice[l1_inject_count % INJECTS] = int'(arg0);
          l1_inject_tag[l1_inject_count % INJECTS] = int'(arg1);
          l1_inject_after[l1_inject_count % INJECTS] = int'(arg2);
          l1_inject_edge[l1_inject_count % INJECTS] = int'(arg3);
          l1_inject_count = l1_inject_count + 1;
        end
        OP_CORE_RESET:
          core_reset(arg0[0], data);
        OP_AXI_RESET:
          axi_reset(arg0[0], int'(arg1));
        OP_WAIT_MISS:
          wait_miss(int'(arg0), arg1[27:0]);
        OP_GRANTS: begin
          grant_total = int'(arg0);
          grant_order = data[23:0];
          grant_epoch = grant_epoch + 1;
        end
        OP_MARK:
          mark(int'(arg0), int'(arg1), int'(arg2));
        default: begin
          fail($sformatf("unknown command %02h at %0d", op, pc - 1));
          running = 1'b0;
        end
      endcase
    end
    axi_join();
    repeat (10) step();
    report();
  end

endmodule
