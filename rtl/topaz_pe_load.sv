module topaz_pe_load
  import topaz_pkg::*;
#(
  parameter int ELEMENT = 0
) (
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [4:0]             window_index,
  input  logic                   from_window,
  input  logic                   from_scratch,
  input  logic [31:0]            scratch_data,
  input  logic [31:0]            other_data,
  input  logic [1:0]             size,
  input  logic                   zero_extend,
  input  logic [1:0]             byte_offset,
  output logic [31:0]            data
);

  // the element's own 5x5 view of the window, word 5 (dy + 2) + dx + 2
  logic [SAMPLE_BITS-1:0] samples [32];

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar column = 0; column < 5; column++) begin : g_column
      assign samples[5*row+column] = window[(row*WINDOW_COLS+ELEMENT+column)*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  for (genvar word = 25; word < 32; word++) begin : g_unmapped
    assign samples[word] = '0;
  end

  // word select
  logic [31:0] word;
  logic [15:0] shifted;

  always_comb begin
    if (from_scratch) begin
      word = scratch_data;
    end else if (from_window) begin
      word = {{(32 - SAMPLE_BITS){1'b0}}, samples[window_index]};
    end else begin
      word = other_data;
    end
  end

  assign shifted = 16'(word >> {byte_offset, 3'b000});

  // byte and halfword extension
  always_comb begin
    case (size)
      2'd0:
        data = {{24{shifted[7] && !zero_extend}}, shifted[7:0]};
      2'd1:
        data = {{16{shifted[15] && !zero_extend}}, shifted[15:0]};
      default:
        data = word;
    endcase
  end

endmodule
