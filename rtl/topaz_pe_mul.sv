module topaz_pe_mul (
  input  logic [31:0]      multiplicand,
  input  logic [31:0]      multiplier,
  output logic [3:0][31:0] rows
);

  // radix-4 Booth digits read the multiplier as signed, which leaves bits 31:0 of the product
  // unchanged. one extra row carries the +1 of the negative digits.
  localparam int DIGITS = 16;
  localparam int PARTIALS = DIGITS + 1;
  // the tree stops at four rows, because two more levels of 3:2 compressors do not fit into E
  // behind the operand bypass. the four rows are summed in M.
  localparam int LEVELS = 4;

  // rows left after each level of 3:2 compressors, 17 rows down to 4 in 4 levels
  function automatic int rows_after(input int level);
    int count;
    count = PARTIALS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // digit recoding
  logic [32:0]        extended;
  logic [DIGITS-1:0]  one;
  logic [DIGITS-1:0]  two;
  logic [DIGITS-1:0]  negative;
  logic [DIGITS-1:0][31:0] magnitude;
  logic [31:0]        correction;

  assign extended = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = extended[2*digit +: 3];
    assign one[digit] = triplet[1] ^ triplet[0];
    assign two[digit] = triplet == 3'b100 || triplet == 3'b011;
    assign negative[digit] = triplet[2];
    assign magnitude[digit] = ({32{one[digit]}} & multiplicand) | ({32{two[digit]}} & {multiplicand[30:0], 1'b0});
    assign correction[2*digit] = negative[digit];
    assign correction[2*digit+1] = 1'b0;
  end

  // only bits 31:0 of the product are kept, so every row is cut at bit 31
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);

    logic [ROWS-1:0][31:0] row;

    if (level == 0) begin : g_partial
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
        assign row[digit] = (magnitude[digit] ^ {32{negative[digit]}}) << (2 * digit);
      end
      assign row[DIGITS] = correction;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] third;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  assign rows = g_level[LEVELS].row;

endmodule
