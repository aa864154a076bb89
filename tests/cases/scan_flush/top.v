// ============================================================================
// top.v   Small top netlist: two slices and the top's own chain
// ============================================================================

module dcr_top (clk, axi_clk, rst_n, axi_rst_n, scan_en, scan_in, scan_out, tap_valid, tap_ready);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input scan_en;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input [1:0] tap_valid;
  output [1:0] tap_ready;

  wire enable;
  wire [7:0] between;
  wire [7:0] column_out;
  wire register_qn;
  wire register_latched;
  wire core_qn;
  wire core_latched;

  BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(enable));

  // Chains 0 to 7 down the column
  dcr_slice u_slice0 (.clk(clk), .rst_n(rst_n), .scan_en(enable), .scan_in(scan_in[7:0]), .scan_out(between),
    .tap_valid(tap_valid[0]), .tap_ready(tap_ready[0]));
  dcr_slice u_slice1 (.clk(clk), .rst_n(rst_n), .scan_en(enable), .scan_in(between), .scan_out(column_out),
    .tap_valid(tap_valid[1]), .tap_ready(tap_ready[1]));
  BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(column_out[0]), .Y(scan_out[0]));
  BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(column_out[1]), .Y(scan_out[1]));
  BUFx4_ASAP7_75t_R scan_out_buffer_2 (.A(column_out[2]), .Y(scan_out[2]));
  BUFx4_ASAP7_75t_R scan_out_buffer_3 (.A(column_out[3]), .Y(scan_out[3]));
  BUFx4_ASAP7_75t_R scan_out_buffer_4 (.A(column_out[4]), .Y(scan_out[4]));
  BUFx4_ASAP7_75t_R scan_out_buffer_5 (.A(column_out[5]), .Y(scan_out[5]));
  BUFx4_ASAP7_75t_R scan_out_buffer_6 (.A(column_out[6]), .Y(scan_out[6]));
  BUFx4_ASAP7_75t_R scan_out_buffer_7 (.A(column_out[7]), .Y(scan_out[7]));

  // Chain 8: axi_clk part, lockup latch, clk part
  SDFHx1_ASAP7_75t_R register_flop (.CLK(axi_clk), .D(axi_rst_n), .SE(enable), .SI(scan_in[8]), .QN(register_qn));
  DLLx1_ASAP7_75t_R domain_lockup (.CLK(axi_clk), .D(register_qn), .Q(register_latched));
  SDFHx1_ASAP7_75t_R core_flop (.CLK(clk), .D(rst_n), .SE(enable), .SI(register_latched), .QN(core_qn));
  DLLx1_ASAP7_75t_R scan_lockup_8 (.CLK(clk), .D(core_qn), .Q(core_latched));
  BUFx4_ASAP7_75t_R scan_out_buffer_8 (.A(core_latched), .Y(scan_out[8]));
endmodule
