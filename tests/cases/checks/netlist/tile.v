module topaz_clock_gate (clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule

module topaz_tile (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;

  wire gated_clk;
  wire late_d;

  topaz_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(gated_clk));
  HB1xp67_ASAP7_75t_R hold1 (.A(d), .Y(late_d));
  DFFHQNx1_ASAP7_75t_R \u_regs.q$_DFF_P_  (.CLK(gated_clk), .D(late_d), .QN(q));
endmodule
