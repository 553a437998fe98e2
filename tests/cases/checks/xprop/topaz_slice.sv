module topaz_slice #(
  parameter int WIDTH = 14,
  parameter bit DATA_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             pop;
  logic             main_free;
  logic             skid_next;

  assign take = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign main_free = !out_valid || pop;
  assign skid_next = !main_free && (skid_valid || take);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= allow;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next && allow;
    end
  end

  // data
  // only a slice that drives cluster pins resets its data, so the pins are known after reset
  always_ff @(posedge clk) begin
    if (DATA_RESET && !rst_n) begin
      out_data <= '0;
    end else if (main_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
    if (!main_free && take) begin
      skid_data <= in_data;
    end
  end

endmodule
