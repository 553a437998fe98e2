module topaz_cluster (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_east_0;
  wire clock_east;
  wire [4:0] chain;

  HB4xp67_ASAP7_75t_R delay_0 (.A(clk), .Y(clock_east_0));
  HB4xp67_ASAP7_75t_R delay_1 (.A(clock_east_0), .Y(clock_east));
  topaz_tile u_tile0 (.clk(clk), .d(d), .q(chain[0]));
  topaz_tile u_tile1 (.clk(clk), .d(chain[0]), .q(chain[1]));
  topaz_tile u_tile2 (.clk(clk), .d(chain[1]), .q(chain[2]));
  topaz_tile u_tile3 (.clk(clk), .d(chain[2]), .q(chain[3]));
  topaz_tile u_tile4 (.clk(clock_east), .d(chain[3]), .q(chain[4]));
  topaz_tile u_tile5 (.clk(clock_east), .d(chain[4]), .q(q));
endmodule
