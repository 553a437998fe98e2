module topaz_nbr_lines
  import topaz_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     abort,

  input  logic                     restart,
  input  logic                     active,
  input  logic                     step,
  input  logic                     store,
  input  logic [SAMPLE_BITS-1:0]   value,
  input  logic [1:0]               line_select,
  input  logic [7:0]               word_index,
  input  logic [3:0]               word_offset,
  input  logic                     at_word_end,
  input  logic                     near_word_end,
  input  logic                     in_last_word,
  input  logic                     at_line_end,
  input  logic                     single_word,

  output logic                     word_ready,
  output logic                     next_ready,
  output logic [4*SAMPLE_BITS-1:0] samples
);

  localparam int LINES = 4;
  localparam int WORD_SAMPLES = 10;
  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;
  localparam int RAM_BITS = 128;

  logic [WORD_BITS-1:0] pack;
  logic                 write_pending;
  logic [7:0]           write_word;
  logic [1:0]           write_line;
  logic                 reload_ok;
  logic                 read_enable;
  logic [7:0]           read_word;
  logic                 capture_next;
  logic                 capture_reload;
  logic                 capture;
  logic                 word_clock;
  logic [RAM_BITS-1:0]  read_data [LINES];
  logic [WORD_BITS-1:0] word_data [LINES];

  // reads ahead
  // the next word is read while the position is at or next to the end of its word,
  // and is captured when the last sample of the word is used. after a capture that
  // may be stale, the current word is read again.
  assign read_enable = active && (!word_ready || near_word_end);
  assign read_word = !word_ready ? word_index : (in_last_word ? 8'd0 : word_index + 8'd1);
  assign capture_next = step && at_word_end;
  assign capture_reload = !word_ready && reload_ok;
  assign capture = capture_next || capture_reload;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || restart) begin
      word_ready <= 1'b0;
      next_ready <= 1'b0;
      reload_ok <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= step && store && at_word_end;
      if (capture_next) begin
        // a line of one word was read before its own word was written
        word_ready <= !(at_line_end && single_word && store);
      end else if (capture_reload) begin
        word_ready <= 1'b1;
      end
      next_ready <= read_enable && word_ready && !write_pending && !capture_next;
      reload_ok <= read_enable && !word_ready && !write_pending;
    end
  end

  // packing and write
  always_ff @(posedge clk) begin
    if (step && store) begin
      for (int i = 0; i < WORD_SAMPLES; i++) begin
        if (word_offset == 4'(i)) begin
          pack[i*SAMPLE_BITS +: SAMPLE_BITS] <= value;
        end
      end
      if (at_word_end) begin
        write_word <= word_index;
        write_line <= line_select;
      end
    end
  end

  // line buffers
  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic write_here;

    assign write_here = write_pending && write_line == 2'(k);

    topaz_sram_line u_sram (
      .clk   (clk),
      .ce    (read_enable || write_here),
      .we    (write_here),
      .addr  (write_here ? write_word : read_word),
      .wdata ({{(RAM_BITS - WORD_BITS){1'b0}}, pack}),
      .rdata (read_data[k])
    );
  end

  // word registers
  topaz_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int k = 0; k < LINES; k++) begin
      word_data[k] <= read_data[k][WORD_BITS-1:0];
    end
  end

  always_comb begin
    samples = '0;
    for (int k = 0; k < LINES; k++) begin
      for (int i = 0; i < WORD_SAMPLES; i++) begin
        if (word_offset == 4'(i)) begin
          samples[k*SAMPLE_BITS +: SAMPLE_BITS] = word_data[k][i*SAMPLE_BITS +: SAMPLE_BITS];
        end
      end
    end
  end

endmodule
