module topaz_cross_clk (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [13:0] held_addr,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  input  logic        hclk_rst_n,
  output logic        ack,

  output logic        access,
  output logic [13:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        finish
);

  logic req_seen;
  logic hclk_rst_n_seen;
  logic hclk_reset;
  logic armed;
  logic busy;
  logic abandoned;
  logic take;

  topaz_sync2 u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  topaz_sync2 u_reset_sync (
    .clk (clk),
    .d   (hclk_rst_n),
    .q   (hclk_rst_n_seen)
  );

  // armed only after req has been seen low since the last access or reset
  assign take = armed && req_seen && !busy && !ack && !hclk_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hclk_reset <= 1'b1;
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
      access <= 1'b0;
    end else begin
      hclk_reset <= !hclk_rst_n_seen;
      access <= take;

      if (!req_seen) begin
        armed <= 1'b1;
      end else if (take) begin
        armed <= 1'b0;
      end

      // req falls during an access only when the hclk side was reset, so its answer is dropped
      if (take) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy) begin
        if (!req_seen) begin
          abandoned <= 1'b1;
        end
        if (finish) begin
          busy <= 1'b0;
          ack <= req_seen && !abandoned;
        end
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // the held values are stable while req is high
  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= held_addr;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

endmodule
