// ============================================================================
// slice.v   Small stitched slice netlist with eight scan chains
// ============================================================================

module dcr_slice (clk, rst_n, scan_en, scan_in, scan_out, tap_valid, tap_ready);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input tap_valid;
  output tap_ready;

  wire enable;
  wire gated_clk;
  wire gate_off;
  wire [7:0] head;
  wire [7:0] tail;
  wire [7:0] latched;
  wire [7:0] middle;
  wire chain0_second;
  wire chain0_held;
  wire chain0_inverted;

  // Scan enable and clock gate
  BUFx4_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(enable));
  TIELOx1_ASAP7_75t_L gate_tie (.L(gate_off));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(gate_off), .SE(enable), .GCLK(gated_clk));

  // Chain 0: three flops, a hold buffer and an inverter
  BUFx4_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(head[0]));
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[0]), .QN(chain0_second));
  HB1xp67_ASAP7_75t_L hold_0 (.A(chain0_second), .Y(chain0_held));
  INVx1_ASAP7_75t_L invert_0 (.A(chain0_held), .Y(chain0_inverted));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(chain0_inverted), .QN(tail[0]));
  INVx1_ASAP7_75t_L tap_ready_driver (.A(middle[0]), .Y(tap_ready));

  // Chain 1: two flops behind the clock gate
  BUFx4_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(head[1]));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(gated_clk), .D(tap_valid), .SE(enable), .SI(head[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(gated_clk), .D(tap_valid), .SE(enable), .SI(middle[1]), .QN(tail[1]));

  // Chains 2 to 7: two flops each
  BUFx4_ASAP7_75t_L scan_in_buffer_2 (.A(scan_in[2]), .Y(head[2]));
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[2]), .QN(tail[2]));
  BUFx4_ASAP7_75t_L scan_in_buffer_3 (.A(scan_in[3]), .Y(head[3]));
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[3]), .QN(tail[3]));
  BUFx4_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]), .Y(head[4]));
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[4]), .QN(tail[4]));
  BUFx4_ASAP7_75t_L scan_in_buffer_5 (.A(scan_in[5]), .Y(head[5]));
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[5]), .QN(tail[5]));
  BUFx4_ASAP7_75t_L scan_in_buffer_6 (.A(scan_in[6]), .Y(head[6]));
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[6]), .QN(tail[6]));
  BUFx4_ASAP7_75t_L scan_in_buffer_7 (.A(scan_in[7]), .Y(head[7]));
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(head[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk), .D(tap_valid), .SE(enable), .SI(middle[7]), .QN(tail[7]));

  // Lockup latches and scan outputs
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk), .D(tail[0]), .Q(latched[0]));
  DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clk), .D(tail[1]), .Q(latched[1]));
  DLLx1_ASAP7_75t_L scan_lockup_2 (.CLK(clk), .D(tail[2]), .Q(latched[2]));
  DLLx1_ASAP7_75t_L scan_lockup_3 (.CLK(clk), .D(tail[3]), .Q(latched[3]));
  DLLx1_ASAP7_75t_L scan_lockup_4 (.CLK(clk), .D(tail[4]), .Q(latched[4]));
  DLLx1_ASAP7_75t_L scan_lockup_5 (.CLK(clk), .D(tail[5]), .Q(latched[5]));
  DLLx1_ASAP7_75t_L scan_lockup_6 (.CLK(clk), .D(tail[6]), .Q(latched[6]));
  DLLx1_ASAP7_75t_L scan_lockup_7 (.CLK(clk), .D(tail[7]), .Q(latched[7]));
  BUFx4_ASAP7_75t_L scan_out_buffer_0 (.A(latched[0]), .Y(scan_out[0]));
  BUFx4_ASAP7_75t_L scan_out_buffer_1 (.A(latched[1]), .Y(scan_out[1]));
  BUFx4_ASAP7_75t_L scan_out_buffer_2 (.A(latched[2]), .Y(scan_out[2]));
  BUFx4_ASAP7_75t_L scan_out_buffer_3 (.A(latched[3]), .Y(scan_out[3]));
  BUFx4_ASAP7_75t_L scan_out_buffer_4 (.A(latched[4]), .Y(scan_out[4]));
  BUFx4_ASAP7_75t_L scan_out_buffer_5 (.A(latched[5]), .Y(scan_out[5]));
  BUFx4_ASAP7_75t_L scan_out_buffer_6 (.A(latched[6]), .Y(scan_out[6]));
  BUFx4_ASAP7_75t_L scan_out_buffer_7 (.A(latched[7]), .Y(scan_out[7]));

  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
