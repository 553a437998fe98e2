module topaz_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // NONSEQ and SEQ are handled alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        cross_start,
  output logic        cross_done,
  output logic [13:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ready,
  input  logic        cross_answer,
  input  logic        clk_reset,
  input  logic [31:0] answer_rdata,
  input  logic        answer_err
);

  localparam logic [31:0] ID = 32'h544F5041;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_LAUNCH,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic        accept;
  logic [2:0]  early;
  logic        replay;
  logic        request;
  logic [15:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [15:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic        local_space;
  logic        clk_space;
  logic        legal;

  assign accept = hsel && hready && htrans[1];

  // address phase, also while in reset
  always_ff @(posedge hclk) begin
    if (accept) begin
      addr_q <= haddr;
      write_q <= hwrite;
      size_q <= hsize;
    end
  end

  // a transfer taken while the synchronized reset is still active is replayed when the reset ends.
  // three stages span the reset edges after hresetn rises, and unlike a held flag they clear at power-on.
  always_ff @(posedge hclk) begin
    early[0] <= !rst_n && accept;
    early[1] <= !rst_n && early[0];
    early[2] <= !rst_n && early[1];
  end

  assign replay = |early;
  assign request = accept || replay;
  assign phase_addr = replay ? addr_q : haddr;
  assign phase_write = replay ? write_q : hwrite;
  assign phase_size = replay ? size_q : hsize;

  // address decode
  always_comb begin
    local_space = phase_addr[15:3] == 13'h0000;
    clk_space = 1'b0;
    if (phase_addr[15:6] == 10'h004 && phase_addr[5:2] <= 4'd8) begin
      clk_space = 1'b1;
    end
    if (phase_addr[15:3] == 13'h0028) begin
      clk_space = 1'b1;
    end
    if (phase_addr[15:8] == 8'h02 && phase_addr[7:5] <= 3'd5 && phase_addr[4:2] <= 3'd5) begin
      clk_space = 1'b1;
    end
    if (phase_addr[15:14] != 2'b00) begin
      clk_space = 1'b1;
    end
    legal = phase_size == 3'b010 && phase_addr[1:0] == 2'b00 && ((local_space && !phase_write) || clk_space);
  end

  // crossing
  assign cross_start = state == STATE_LAUNCH && !clk_reset && cross_ready;
  assign cross_done = state == STATE_WAIT && (clk_reset || cross_answer);
  assign cross_addr = addr_q[15:2];
  assign cross_write = write_q;
  assign cross_wdata = hwdata;

  // response
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hreadyout <= !(accept || early[0] || early[1]);
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (request) begin
            if (!legal || (clk_space && clk_reset)) begin
              state <= STATE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (clk_space) begin
              state <= STATE_LAUNCH;
              hreadyout <= 1'b0;
            end else if (phase_addr[2]) begin
              hrdata <= {31'b0, clk_reset};
            end else begin
              hrdata <= ID;
            end
          end
        end

        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end

        STATE_LAUNCH: begin
          if (clk_reset) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (cross_ready) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (clk_reset || (cross_answer && answer_err)) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (cross_answer) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            if (!write_q) begin
              hrdata <= answer_rdata;
            end
          end
        end
      endcase
    end
  end

endmodule
