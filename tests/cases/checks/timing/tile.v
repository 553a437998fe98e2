module topaz_tile (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_late_0;
  wire clock_late_1;
  wire clock_late_2;
  wire clock_late_3;
  wire clock_late_4;
  wire clock_late;
  wire launch_n;
  wire capture_n;

  HB4xp67_ASAP7_75t_R delay_0 (.A(clk), .Y(clock_late_0));
  HB4xp67_ASAP7_75t_R delay_1 (.A(clock_late_0), .Y(clock_late_1));
  HB4xp67_ASAP7_75t_R delay_2 (.A(clock_late_1), .Y(clock_late_2));
  HB4xp67_ASAP7_75t_R delay_3 (.A(clock_late_2), .Y(clock_late_3));
  HB4xp67_ASAP7_75t_R delay_4 (.A(clock_late_3), .Y(clock_late_4));
  HB1xp67_ASAP7_75t_R delay_5 (.A(clock_late_4), .Y(clock_late));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_n));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_late), .D(launch_n), .QN(capture_n));
  INVx1_ASAP7_75t_R output_driver (.A(capture_n), .Y(q));
endmodule
