// Hold buffer census case: one chain per class and one synthesized buffer
module jericho_scl (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;
  wire q0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire se0;

  SDFHx1_ASAP7_75t_R \u_scaler_array.banks.g_bank[2].port.arrival_valid[0]$_DFF_P_  (.CLK(clk), .QN(q0), .D(din), .SE(se0), .SI(din));
  BUFx2_ASAP7_75t_R hold101 (.A(q0), .Y(n1));
  HB1xp67_ASAP7_75t_R hold102 (.A(n1), .Y(n2));
  fakeram_256x128 \u_scaler_array.banks.g_bank[2].port.ram.macro  (.rd_out(), .wd_in(), .addr_in({n2, n2, n2, n2, n2, n2, n2, n2}), .we_in(n2), .ce_in(n2), .clk(clk));
  HB2xp67_ASAP7_75t_R hold103 (.A(q0), .Y(n3));
  SDFHx1_ASAP7_75t_R \u_scaler_array.banks.g_bank[2].port.arrival_valid[1]$_DFF_P_  (.CLK(clk), .QN(n4), .D(din), .SE(se0), .SI(n3));
  BUFx2_ASAP7_75t_R hold104 (.A(scan_en), .Y(se0));
  BUFx4_ASAP7_75t_R hold105 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R _7_ (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R rebuffer9 (.A(n6), .Y(dout));
  TIELOx1_ASAP7_75t_R macro_tie3 (.L());
endmodule
