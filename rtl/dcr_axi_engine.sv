// ============================================================================
// dcr_axi_engine.sv   AXI4-Lite slave on axi_clk
// ============================================================================

module dcr_axi_engine (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_reset_asserted,
  input  logic        core_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Crossing inputs
  // ==========================================================================

  logic core_reset_seen;
  logic response_toggle_seen;
  logic response_copy;

  always_ff @(posedge axi_clk) begin
    core_reset_seen      <= core_reset;
    response_toggle_seen <= response_toggle;
    response_copy        <= response_toggle_seen;
  end

  // ==========================================================================
  // Address and data channels
  // ==========================================================================

  // Each ready is high for one cycle at a time. The registered valid shows
  // one edge later whether that cycle made a transfer, and ready stays low
  // until then, so no second transfer can slip in unseen.
  logic        aw_taken;
  logic [11:0] aw_address_in;
  logic        w_taken;
  logic [31:0] w_data_in;
  logic [3:0]  w_strobe_in;
  logic        ar_taken;
  logic [11:0] ar_address_in;

  always_ff @(posedge axi_clk) begin
    aw_address_in <= s_axi_awaddr;
    w_data_in     <= s_axi_wdata;
    w_strobe_in   <= s_axi_wstrb;
    ar_address_in <= s_axi_araddr;
  end

  always_ff @(posedge axi_clk) begin
    aw_taken <= s_axi_awvalid & s_axi_awready;
    w_taken  <= s_axi_wvalid & s_axi_wready;
    ar_taken <= s_axi_arvalid & s_axi_arready;
  end

  // Held channels
  logic        aw_held;
  logic [11:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_held;
  logic [11:0] ar_address;
  logic        write_start;
  logic        read_start;

  always_ff @(posedge axi_clk) begin
    if (aw_taken) begin
      aw_address <= aw_address_in;
    end
    if (w_taken) begin
      w_data   <= w_data_in;
      w_strobe <= w_strobe_in;
    end
    if (ar_taken) begin
      ar_address <= ar_address_in;
    end
  end

  // The reset reaches the engine two edges after axi_rst_n falls. After a
  // pulse of about one cycle, the master can leave reset while a ready is
  // still high and make a transfer at the first reset edge. That transfer
  // is carried through the rest of the reset. The reset history ends the
  // carry after three reset edges, so a long reset clears it from any
  // start state.
  logic [2:0] reset_history;
  logic       reset_young;
  logic       aw_carry;
  logic       w_carry;
  logic       ar_carry;

  assign reset_young = axi_reset & ~(&reset_history);

  always_ff @(posedge axi_clk) begin
    reset_history <= {reset_history[1:0], axi_reset};
  end

  always_ff @(posedge axi_clk) begin
    aw_carry <= reset_young & (aw_taken | aw_carry);
    w_carry  <= reset_young & (w_taken | w_carry);
    ar_carry <= reset_young & (ar_taken | ar_carry);
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_taken | aw_carry) begin
        aw_held <= 1'b1;
      end else if (write_start) begin
        aw_held <= 1'b0;
      end
      if (w_taken | w_carry) begin
        w_held <= 1'b1;
      end else if (write_start) begin
        w_held <= 1'b0;
      end
      if (ar_taken | ar_carry) begin
        ar_held <= 1'b1;
      end else if (read_start) begin
        ar_held <= 1'b0;
      end
    end
  end

  // Ready pulses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ~s_axi_awready & ~aw_taken & ~aw_carry & ~aw_held;
      s_axi_wready  <= ~s_axi_wready & ~w_taken & ~w_carry & ~w_held;
      s_axi_arready <= ~s_axi_arready & ~ar_taken & ~ar_carry & ~ar_held;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic waiting;
  logic waiting_write;
  logic idle;
  logic response_arrived;
  logic open_refused;
  logic start_refused;
  logic write_done;
  logic read_done;
  logic [1:0]  done_code;
  logic [31:0] done_data;

  assign idle        = ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
  assign write_start = idle & aw_held & w_held;
  assign read_start  = idle & ar_held & ~(aw_held & w_held);

  // Refusals while the core domain is in reset
  assign start_refused    = (write_start | read_start) & core_reset_seen;
  assign open_refused     = waiting & core_reset_seen;
  assign response_arrived = waiting & ~core_reset_seen & (response_toggle_seen ^ response_copy);

  assign write_done = (write_start & core_reset_seen) | ((open_refused | response_arrived) & waiting_write);
  assign read_done  = (read_start & core_reset_seen) | ((open_refused | response_arrived) & ~waiting_write);
  assign done_code  = response_arrived ? response_code : RESP_SLVERR;
  assign done_data  = response_arrived ? response_data : 32'd0;

  // Request to the core
  always_ff @(posedge axi_clk) begin
    if ((write_start | read_start) & ~core_reset_seen) begin
      request_write   <= write_start;
      request_address <= write_start ? aw_address : ar_address;
      request_data    <= w_data;
      request_strobe  <= w_strobe;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      waiting_write  <= 1'b0;
    end else begin
      if ((write_start | read_start) & ~start_refused) begin
        request_toggle <= ~request_toggle;
        waiting        <= 1'b1;
        waiting_write  <= write_start;
      end else if (open_refused | response_arrived) begin
        waiting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Response channels
  // ==========================================================================

  // The incoming ready is used only as the clear of its valid register.
  // The valids are cleared from the first edge after axi_rst_n falls, by the
  // synchronizer's output, and held low until the engine leaves its reset.
  // The engine's own reset follows two edges later, and a response that
  // arrives in between is dropped: the master was reset with the port and
  // has abandoned the access. A master released after a short pulse thus
  // never sees the response of an access from before its reset.
  logic response_clear;

  assign response_clear = axi_reset | axi_reset_asserted;

  always_ff @(posedge axi_clk) begin
    if (response_clear) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_done) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (response_clear) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_done) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else begin
      if (write_done) begin
        s_axi_bresp <= done_code;
      end
      if (read_done) begin
        s_axi_rresp <= done_code;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_done) begin
      s_axi_rdata <= done_data;
    end
  end

endmodule
