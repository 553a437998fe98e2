module topaz_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [COPIES-1:0] rst_n
);

  logic rst_n_sync;

  topaz_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // one register for each consumer, placed beside it
  always_ff @(posedge clk) begin
    rst_n <= {COPIES{rst_n_sync}};
  end

endmodule
