module topaz_cross_hclk (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        done,
  input  logic [13:0] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        answer,
  output logic        clk_reset,

  output logic        req,
  output logic [13:0] held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic        clk_rst_n
);

  logic ack_seen;
  logic clk_rst_n_seen;

  topaz_sync2 u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_seen)
  );

  topaz_sync2 u_reset_sync (
    .clk (hclk),
    .d   (clk_rst_n),
    .q   (clk_rst_n_seen)
  );

  // a new request only from a clean handshake
  assign ready = !req && !ack_seen;
  assign answer = req && ack_seen;

  // no reset, because a transfer replayed after this side's reset needs the real state of the clk domain
  always_ff @(posedge hclk) begin
    clk_reset <= !clk_rst_n_seen;
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (done) begin
        req <= 1'b0;
      end
    end
  end

  // no reset, so that a reset of this side alone never changes what the clk side may still sample
  always_ff @(posedge hclk) begin
    if (start) begin
      held_addr <= addr;
      held_write <= write;
      held_wdata <= wdata;
    end
  end

endmodule
