module topaz_pe_alu (
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  localparam logic [2:0] FUNCT3_ADD = 3'b000;
  localparam logic [2:0] FUNCT3_SLL = 3'b001;
  localparam logic [2:0] FUNCT3_SLT = 3'b010;
  localparam logic [2:0] FUNCT3_SLTU = 3'b011;
  localparam logic [2:0] FUNCT3_XOR = 3'b100;
  localparam logic [2:0] FUNCT3_SRL = 3'b101;
  localparam logic [2:0] FUNCT3_OR = 3'b110;
  localparam logic [2:0] FUNCT3_AND = 3'b111;

  logic       alternate;
  logic [2:0] funct3;

  assign alternate = operation[3];
  assign funct3 = operation[2:0];

  // adder
  // funct3[1] also selects subtraction for OR and AND, which ignore the sum
  logic        subtract;
  logic [31:0] addend;
  logic [32:0] sum;
  logic        less_signed;
  logic        less_unsigned;

  assign subtract = alternate || funct3[1];
  assign addend = operand_b ^ {32{subtract}};
  assign sum = {1'b0, operand_a} + {1'b0, addend} + {32'd0, subtract};
  assign less_unsigned = !sum[32];
  assign less_signed = operand_a[31] == operand_b[31] ? sum[31] : operand_a[31];

  // shifter
  logic [31:0] shift_left;
  logic [31:0] shift_right;

  assign shift_left = operand_a << operand_b[4:0];
  assign shift_right = 32'($signed({alternate && operand_a[31], operand_a}) >>> operand_b[4:0]);

  always_comb begin
    case (funct3)
      FUNCT3_ADD:
        result = sum[31:0];
      FUNCT3_SLL:
        result = shift_left;
      FUNCT3_SLT:
        result = {31'd0, less_signed};
      FUNCT3_SLTU:
        result = {31'd0, less_unsigned};
      FUNCT3_XOR:
        result = operand_a ^ operand_b;
      FUNCT3_SRL:
        result = shift_right;
      FUNCT3_OR:
        result = operand_a | operand_b;
      FUNCT3_AND:
        result = operand_a & operand_b;
    endcase
  end

endmodule
