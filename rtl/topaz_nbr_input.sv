module topaz_nbr_input
  import topaz_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   abort,

  input  logic                   tin_valid,
  input  logic [SAMPLE_BITS-1:0] tin_data,
  input  logic                   tin_sof,
  input  logic                   tin_eol,
  output logic                   tin_ready,
  output logic                   sts_in,
  output logic                   sts_in_stall,

  input  logic                   open,
  input  logic                   single,
  input  logic                   take,
  output logic                   head_valid,
  output logic [SAMPLE_BITS-1:0] head_data,
  output logic                   head_sof,
  output logic                   head_eol,
  output logic                   drained
);

  localparam int ITEM_BITS = SAMPLE_BITS + 2;

  logic                 port_valid;
  logic [ITEM_BITS-1:0] port_item;
  logic [ITEM_BITS-1:0] skid [2];
  logic [1:0]           count;
  logic [1:0]           count_kept;
  logic [1:0]           count_next;
  logic                 port_kept;
  logic [ITEM_BITS-1:0] head_item;
  logic                 ready_next;

  // port registers
  always_ff @(posedge clk) begin
    port_item <= {tin_sof, tin_eol, tin_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      sts_in <= 1'b0;
      sts_in_stall <= 1'b0;
    end else begin
      port_valid <= tin_valid && tin_ready && !abort;
      sts_in <= tin_valid && tin_ready;
      sts_in_stall <= tin_valid && !tin_ready;
    end
  end

  // head of the queue
  assign head_valid = count != 2'd0 || port_valid;
  assign head_item = count != 2'd0 ? skid[0] : port_item;
  assign head_sof = head_item[ITEM_BITS-1];
  assign head_eol = head_item[ITEM_BITS-2];
  assign head_data = head_item[SAMPLE_BITS-1:0];

  // skid entries
  assign count_kept = count - 2'(take && count != 2'd0);
  assign port_kept = port_valid && !(take && count == 2'd0);
  assign count_next = count_kept + 2'(port_kept);
  assign drained = count_next == 2'd0;

  // an entry past the count may be loaded with anything
  always_ff @(posedge clk) begin
    if (count == 2'd0 || take) begin
      skid[0] <= count == 2'd2 ? skid[1] : port_item;
    end
    if (count == 2'd1 || take) begin
      skid[1] <= port_item;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // registered ready
  // a transfer in this cycle shows only at the port register next cycle, so the next
  // ready counts the current one as a sample taken. in single mode the next sample is
  // taken only after the previous one has been used.
  always_comb begin
    if (single) begin
      ready_next = open && !tin_ready && count_next == 2'd0;
    end else begin
      ready_next = open && 3'(count_next) + 3'(tin_ready) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tin_ready <= 1'b0;
    end else begin
      tin_ready <= ready_next;
    end
  end

endmodule
