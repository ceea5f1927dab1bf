module trunk_tiny (core_clk, hclk, core_enable, fabric_enable, scan_en, d, q);
  input core_clk, hclk, core_enable, fabric_enable, scan_en;
  input [5:0] d;
  output [5:0] q;
  wire core_root, core_east, core_west, fabric_root;
  wire core_gated_east, core_gated_west, fabric_gated;
  wire [5:0] q_n;

  BUFx4_ASAP7_75t_L core_trunk0 (.A(core_clk), .Y(core_root));
  INVx3_ASAP7_75t_L core_trunk1 (.A(core_root), .Y(core_east));
  INVx3_ASAP7_75t_L core_trunk2 (.A(core_root), .Y(core_west));
  ICGx2_ASAP7_75t_L core_gate_east (.CLK(core_east), .ENA(core_enable), .SE(scan_en), .GCLK(core_gated_east));
  ICGx2_ASAP7_75t_L core_gate_west (.CLK(core_west), .ENA(core_enable), .SE(scan_en), .GCLK(core_gated_west));
  BUFx4_ASAP7_75t_L fabric_trunk0 (.A(hclk), .Y(fabric_root));
  ICGx2_ASAP7_75t_L fabric_gate (.CLK(fabric_root), .ENA(fabric_enable), .SE(scan_en), .GCLK(fabric_gated));

  DFFHQNx1_ASAP7_75t_L east0 (.CLK(core_gated_east), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_L east1 (.CLK(core_gated_east), .D(d[1]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_L west0 (.CLK(core_gated_west), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_L west1 (.CLK(core_gated_west), .D(d[3]), .QN(q_n[3]));
  DFFHQNx1_ASAP7_75t_L fabric0 (.CLK(fabric_gated), .D(d[4]), .QN(q_n[4]));
  DFFHQNx1_ASAP7_75t_L fabric1 (.CLK(fabric_gated), .D(d[5]), .QN(q_n[5]));
  INVx1_ASAP7_75t_L out0 (.A(q_n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L out1 (.A(q_n[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L out2 (.A(q_n[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L out3 (.A(q_n[3]), .Y(q[3]));
  INVx1_ASAP7_75t_L out4 (.A(q_n[4]), .Y(q[4]));
  INVx1_ASAP7_75t_L out5 (.A(q_n[5]), .Y(q[5]));
endmodule
