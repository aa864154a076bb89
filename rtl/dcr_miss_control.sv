// ============================================================================
// dcr_miss_control.sv   Miss register, victim choice and fill install
// ============================================================================

module dcr_miss_control
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [2:0]                slice_id,

  // Broadcast beat
  input  logic                      fill_beat,
  input  logic                      invalidate,
  input  logic [2:0]                beat_slice,
  input  logic [LINE_ADDR_BITS-1:0] beat_addr,
  input  logic [LINE_BITS-1:0]      beat_data,

  // Lookup
  input  logic [31:0]               stage2_address,
  input  logic                      stage3_valid,
  input  logic                      stage3_hit,
  input  logic                      stage3_miss,
  input  logic [5:0]                stage3_set,
  input  logic [1:0]                stage3_way,
  input  logic [WAYS-1:0]           stage3_check_fail,
  input  logic [WAYS-1:0]           stage3_way_valid,

  // Stop and fill
  output logic                      stopped,
  output logic                      fill_take,
  output logic [7:0]                fill_code,
  output logic [LINE_ADDR_BITS-1:0] miss_line,

  // Install
  output logic                      install,
  output logic [5:0]                install_set,
  output logic [1:0]                install_way,
  output logic [27:0]               install_word
);

  logic [SETS-1:0][2:0]      lru_tree;
  logic [SETS-1:0][1:0]      previous_way;
  logic [SETS-1:0]           previous_failed;

  logic [3:0]                miss_offset;
  logic [1:0]                victim;
  logic                      stale;
  logic                      holding;
  logic                      missed;
  logic [WAYS-1:0]           inject_mask;

  logic [1:0]                chosen;
  logic [1:0]                set_previous;
  logic                      set_previous_bad;
  logic [1:0]                victim_next;
  logic [21:0]               miss_tag;
  logic [5:0]                install_check;

  function automatic logic [1:0] lowest_way(input logic [2:0] vector);
    if (vector[0]) begin
      return 2'd0;
    end else if (vector[1]) begin
      return 2'd1;
    end else if (vector[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // Tree pseudo-LRU: bit 0 points at the older pair, bits 1 and 2 inside it
  function automatic logic [1:0] lru_way(input logic [2:0] tree);
    return tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] next;
    next    = tree;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  // ==========================================================================
  // Miss register
  // ==========================================================================

  // The address follows the code address stage until the miss is registered,
  // so the compare result never loads these flip-flops.
  assign missed  = stage3_valid & stage3_miss;
  assign holding = stopped | missed;

  always_ff @(posedge clk) begin
    if (!holding) begin
      miss_line   <= stage2_address[31:4];
      miss_offset <= stage2_address[3:0];
    end
  end

  // Victim: the lowest failing way, else the lowest invalid way, else the
  // pseudo-LRU way. A previous fill that failed since is passed over.
  assign chosen = (|stage3_check_fail)  ? lowest_way(stage3_check_fail[2:0])
                : (~&stage3_way_valid)  ? lowest_way(~stage3_way_valid[2:0])
                :                         lru_way(lru_tree[stage3_set]);

  assign set_previous     = previous_way[stage3_set];
  assign set_previous_bad = previous_failed[stage3_set] | stage3_check_fail[set_previous];
  assign victim_next      = (chosen == set_previous && set_previous_bad) ? chosen + 2'd1 : chosen;

  always_ff @(posedge clk) begin
    if (missed) begin
      victim <= victim_next;
    end
  end

  // ==========================================================================
  // Stop, stale and fill
  // ==========================================================================

  assign fill_take = stopped & fill_beat & (beat_slice == slice_id) & (beat_addr == miss_line);
  assign install   = fill_take & ~stale;
  assign fill_code = beat_data[{miss_offset, 3'b000} +: 8];

  // The stop follows the registered miss. An invalidate at the edge of the
  // miss itself also makes it stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      stopped     <= 1'b0;
      stale       <= 1'b0;
      inject_mask <= '0;
    end else begin
      stopped <= missed | (stopped & ~fill_take);
      stale   <= invalidate | (holding & stale);
      if (invalidate) begin
        inject_mask <= beat_data[WAYS-1:0];
      end
    end
  end

  // ==========================================================================
  // Install
  // ==========================================================================

  assign miss_tag      = miss_line[27:6];
  assign install_check = tag_check(miss_tag) ^ {5'b00000, inject_mask[victim]};
  assign install_set   = miss_line[5:0];
  assign install_way   = victim;
  assign install_word  = {install_check, miss_tag};

  // ==========================================================================
  // Pseudo-LRU and previous-fill state
  // ==========================================================================

  // A lookup registered at the edge at which an invalidate acts was made on
  // the valid bits from before it. Its hit touch and failed flag would land
  // on the state that the invalidate has just cleared, so they are dropped.
  logic lookup_before_invalidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_before_invalidate <= 1'b0;
    end else begin
      lookup_before_invalidate <= invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || invalidate) begin
      lru_tree        <= '0;
      previous_way    <= '0;
      previous_failed <= '0;
    end else if (install) begin
      lru_tree[install_set]        <= lru_touch(lru_tree[install_set], victim);
      previous_way[install_set]    <= victim;
      previous_failed[install_set] <= 1'b0;
    end else if (stage3_valid && !lookup_before_invalidate) begin
      if (stage3_hit) begin
        lru_tree[stage3_set] <= lru_touch(lru_tree[stage3_set], stage3_way);
      end
      if (stage3_check_fail[set_previous]) begin
        previous_failed[stage3_set] <= 1'b1;
      end
    end
  end

endmodule
