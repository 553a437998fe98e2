module topaz_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  sts_in,
  input  logic [5:0]  sts_out,
  input  logic [5:0]  sts_in_stall,
  input  logic [5:0]  sts_out_stall,
  input  logic [5:0]  sts_frame,
  input  logic [5:0]  sts_error,
  input  logic [5:0]  sts_busy,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [23:0] wdata,
  output logic        valid,
  output logic [31:0] rdata,

  input  logic        hclk,
  input  logic        hclk_rst_n,
  output logic        irq
);

  localparam int TILES = 6;
  localparam int COUNTERS = 6;

  logic [31:0]      count [TILES][COUNTERS];
  logic [5:0]       in_event;
  logic [5:0]       out_event;
  logic [5:0]       in_stall_event;
  logic [5:0]       out_stall_event;
  logic [5:0]       frame_event;
  logic [5:0]       error_event;
  logic [5:0]       busy_now;
  logic [5:0][5:0]  event_bits;
  logic [5:0]       busy_q;
  logic [5:0]       stopped_event;
  logic             status_write;
  logic             mask_write;
  logic [23:0]      irq_status;
  logic [23:0]      irq_mask;
  logic [23:0]      irq_event;
  logic             irq_level;
  logic             irq_seen;
  logic [5:0][31:0] tile_read;
  logic [31:0]      irq_read;
  logic             read_counter;
  logic [2:0]       read_tile;
  logic             read_valid;

  // tile events, registered in the spine opposite each tile
  // the tile pins are far from the counters, so the wire gets a cycle of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event <= '0;
      out_event <= '0;
      in_stall_event <= '0;
      out_stall_event <= '0;
      frame_event <= '0;
      error_event <= '0;
      busy_now <= '0;
    end else begin
      in_event <= sts_in;
      out_event <= sts_out;
      in_stall_event <= sts_in_stall;
      out_stall_event <= sts_out_stall;
      frame_event <= sts_frame;
      error_event <= sts_error;
      busy_now <= sts_busy;
    end
  end

  // counter events, c as in the address map
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      event_bits[t] = {error_event[t], frame_event[t], out_stall_event[t], in_stall_event[t], out_event[t], in_event[t]};
    end
  end

  // an event in the clearing cycle counts, so the counter reads 1
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!rst_n) begin
          count[t][c] <= '0;
        end else if (access && write && addr[7] && addr[5:3] == 3'(t) && addr[2:0] == 3'(c)) begin
          count[t][c] <= 32'(event_bits[t][c]);
        end else begin
          count[t][c] <= count[t][c] + 32'(event_bits[t][c]);
        end
      end
    end
  end

  // interrupt status, bits t, 8 + t and 16 + t
  assign stopped_event = busy_q & ~busy_now;
  assign irq_event = {2'b0, stopped_event, 2'b0, error_event, 2'b0, frame_event};
  assign status_write = access && write && addr == 8'h50;
  assign mask_write = access && write && addr == 8'h51;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      irq_status <= '0;
      irq_mask <= '0;
      irq_level <= 1'b0;
    end else begin
      busy_q <= busy_now;
      if (status_write) begin
        irq_status <= (irq_status & ~wdata) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (mask_write) begin
        irq_mask <= wdata & 24'h3F3F3F;
      end
      irq_level <= |(irq_status & irq_mask);
    end
  end

  // interrupt pin
  topaz_sync2 u_irq_sync (
    .clk (hclk),
    .d   (irq_level),
    .q   (irq_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  // read in two stages, the first one beside each tile's counters
  always_ff @(posedge clk) begin
    if (access) begin
      for (int t = 0; t < TILES; t++) begin
        tile_read[t] <= '0;
        for (int c = 0; c < COUNTERS; c++) begin
          if (addr[2:0] == 3'(c)) begin
            tile_read[t] <= count[t][c];
          end
        end
      end
      irq_read <= addr[0] ? {8'b0, irq_mask} : {8'b0, irq_status};
      read_counter <= addr[7];
      read_tile <= addr[5:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      read_valid <= access;
      valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rdata <= irq_read;
      if (read_counter) begin
        for (int t = 0; t < TILES; t++) begin
          if (read_tile == 3'(t)) begin
            rdata <= tile_read[t];
          end
        end
      end
    end
  end

endmodule
