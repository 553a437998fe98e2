module topaz_ser
  import topaz_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [WIDTH_BITS-1:0]       width,
  input  logic [HEIGHT_BITS-1:0]      height,
  input  logic                        flush,

  input  logic                        reserve,
  output logic                        room,

  input  logic [N_PE-1:0]             res_valid,
  input  logic [N_PE*RESULT_BITS-1:0] res_data,

  output logic                        tout_valid,
  output logic [RESULT_BITS-1:0]      tout_data,
  output logic                        tout_sof,
  output logic                        tout_eol,
  input  logic                        tout_ready,

  output logic                        sts_out,
  output logic                        sts_out_stall,
  output logic                        frame_sent,
  output logic                        idle
);

  // two rows of N_PE results, one row for each pixel iteration
  localparam int ROWS = 2;
  localparam int COLUMN_BITS = N_PE > 1 ? $clog2(N_PE) : 1;

  logic                   results;
  logic                   write_row;
  logic                   read_row;
  logic [COLUMN_BITS-1:0] read_column;
  logic [ROWS-1:0]        row_full;
  logic [N_PE*RESULT_BITS-1:0] row_data [ROWS];

  assign results = res_valid != '0 && !flush;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                        row_clk;
    logic [N_PE*RESULT_BITS-1:0] stored;

    topaz_clock_gate u_gate (
      .clk     (clk),
      .enable  (results && write_row == r),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= res_data;
    end

    assign row_data[r] = stored;
  end

  // position of the next pixel to send
  logic [WIDTH_BITS-1:0]  out_x;
  logic [HEIGHT_BITS-1:0] out_y;
  logic                   out_eol;
  logic                   out_bottom;
  logic                   row_finished;

  assign out_eol = out_x == width - WIDTH_BITS'(1);
  assign out_bottom = out_y == height - HEIGHT_BITS'(1);

  // a row ends at its last element or at the line end, which drops the dummies after it
  assign row_finished = out_eol || 32'(read_column) == N_PE - 1;

  // output register
  // tout_ready is used ahead of its registers: through two gates it enables the
  // data clock gate, the flag registers and the pop, inside the port budget
  logic                   advance;
  logic                   pop;
  logic                   tout_last;
  logic [RESULT_BITS-1:0] head;

  assign advance = !tout_valid || tout_ready;
  assign pop = advance && row_full[read_row];
  assign head = row_data[read_row][32'(read_column)*RESULT_BITS +: RESULT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tout_valid <= 1'b0;
      tout_sof <= 1'b0;
      tout_eol <= 1'b0;
      tout_last <= 1'b0;
    end else if (advance) begin
      tout_valid <= pop;
      tout_sof <= pop && out_x == '0 && out_y == '0;
      tout_eol <= pop && out_eol;
      tout_last <= pop && out_eol && out_bottom;
    end
  end

  logic data_clk;

  topaz_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tout_data <= head;
  end

  // row pointers and pixel position
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_row <= 1'b0;
      read_row <= 1'b0;
      read_column <= '0;
      row_full <= '0;
      out_x <= '0;
      out_y <= '0;
    end else begin
      if (results) begin
        write_row <= !write_row;
        row_full[write_row] <= 1'b1;
      end
      if (pop) begin
        if (row_finished) begin
          read_row <= !read_row;
          read_column <= '0;
          row_full[read_row] <= 1'b0;
        end else begin
          read_column <= read_column + COLUMN_BITS'(1);
        end
        if (out_eol) begin
          out_x <= '0;
          out_y <= out_bottom ? '0 : out_y + HEIGHT_BITS'(1);
        end else begin
          out_x <= out_x + WIDTH_BITS'(1);
        end
      end
    end
  end

  // free rows: one is reserved when an iteration starts and returned when its last pixel leaves
  logic       row_freed;
  logic [1:0] free_rows;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      row_freed <= 1'b0;
      free_rows <= 2'(ROWS);
    end else begin
      row_freed <= pop && row_finished;
      free_rows <= free_rows - 2'(reserve) + 2'(row_freed);
    end
  end

  assign room = free_rows != 2'd0;
  assign idle = !tout_valid && free_rows == 2'(ROWS);

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_out <= 1'b0;
      sts_out_stall <= 1'b0;
    end else begin
      sts_out <= tout_valid && tout_ready;
      sts_out_stall <= tout_valid && !tout_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= tout_valid && tout_ready && tout_last;
    end
  end

endmodule
