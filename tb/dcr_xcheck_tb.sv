// ============================================================================
// dcr_xcheck_tb.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module dcr_xcheck_tb;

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

  integer errors;
  integer cycle;
  logic   checking;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs must be known once reset has acted
  // ==========================================================================

  // scan_out is left out: it carries no functional data in func mode.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (^{tap_ready, desc_valid, l1req_valid, l2req_valid, l2fill_ready} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR cycle %0d: core control output unknown: tap_ready %b desc_valid %b l1req_valid %b l2req_valid %b l2fill_ready %b",
                   cycle, tap_ready, desc_valid, l1req_valid, l2req_valid, l2fill_ready);
      end
      if (^{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("ERROR cycle %0d: register port control output unknown", cycle);
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    integer waited;
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid || !s_axi_bvalid) && waited < 200) begin
      @(posedge axi_clk);
      if (s_axi_awready)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready)
        s_axi_wvalid <= 1'b0;
      waited = waited + 1;
    end
    s_axi_bready <= 1'b0;
    if (s_axi_bresp !== 2'b00) begin
      errors = errors + 1;
      $display("ERROR write of %03h answered %b", address, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    integer waited;
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    waited = 0;
    while ((s_axi_arvalid || !s_axi_rvalid) && waited < 200) begin
      @(posedge axi_clk);
      if (s_axi_arready)
        s_axi_arvalid <= 1'b0;
      waited = waited + 1;
    end
    value = s_axi_rdata;
    s_axi_rready <= 1'b0;
  endtask

  // ==========================================================================
  // Traffic: one error tap, one missing constant tap with its fill and completion
  // ==========================================================================

  task automatic one_tap(input logic [4:0] slot, input logic [31:0] block,
                         input logic [1:0] kind);
    integer waited;
    @(posedge clk);
    tap_data[63:0] <= {27'h5A5A5A5, slot, block};
    tap_valid[0] <= 1'b1;
    waited = 0;
    while (!(tap_valid[0] && tap_ready[0]) && waited < 100) begin
      @(posedge clk);
      waited = waited + 1;
    end
    tap_valid[0] <= 1'b0;
    waited = 0;
    while (!desc_valid[0] && waited < 400) begin
      @(posedge clk);
      if (l2req_valid && l2req_ready) begin
        l2fill_valid <= 1'b1;
        l2fill_id <= l2req_id;
        l2fill_addr <= l2req_addr;
        l2fill_data <= {16{8'h40}};
      end else if (l2fill_ready) begin
        l2fill_valid <= 1'b0;
      end
      l1cmp_valid[0] <= l1req_valid[0] && l1req_ready[0];
      l1cmp_tag[6:0] <= l1req_data[6:0];
      waited = waited + 1;
    end
    l2fill_valid <= 1'b0;
    l1cmp_valid[0] <= 1'b0;
    if (!desc_valid[0] || ^desc_data[159:0] === 1'bx || desc_data[28:27] !== kind) begin
      errors = errors + 1;
      $display("ERROR tap on slot %0d gave descriptor valid %b data %h", slot, desc_valid[0],
               desc_data[159:0]);
    end
  endtask

  initial begin
    logic [31:0] value;
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tap_valid = '0;
    tap_data = '0;
    desc_ready = '1;
    l1req_ready = '1;
    l1cmp_valid = '0;
    l1cmp_tag = '0;
    l2req_ready = 1'b1;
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

    // Reset, then every control output must be known
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    checking = 1'b1;
    repeat (100) @(posedge clk);

    // A little traffic keeps the outputs known
    axi_read(12'h000, value);
    if (value !== 32'h4443_5201) begin
      errors = errors + 1;
      $display("ERROR ID read %h", value);
    end
    axi_write(12'h008, 32'h1);
    axi_write(12'h010, 32'h0010_0000);
    axi_write(12'h014, 32'h0);
    axi_write(12'h020, 32'h100);
    one_tap(5'd1, 32'h0, 2'd3);
    one_tap(5'd0, 32'h0000_0123, 2'd1);
    repeat (50) @(posedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
