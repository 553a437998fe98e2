module topaz_tile (clk, d, q);
  input clk;
  input d;
  output reg q;

  always @(posedge clk) q <= d;
endmodule
