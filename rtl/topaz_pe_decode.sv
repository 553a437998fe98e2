module topaz_pe_decode (
  input  logic [31:0] instruction,
  output logic        legal,
  output logic [3:0]  read1,
  output logic [3:0]  read2,
  output logic [3:0]  source1,
  output logic [3:0]  source2,
  output logic [3:0]  destination,
  output logic        pc_operand,
  output logic        zero_operand,
  output logic        immediate_operand,
  output logic [31:0] immediate,
  output logic [3:0]  alu_operation,
  output logic        alu_write,
  output logic        multiply_write,
  output logic        load,
  output logic        store,
  output logic [1:0]  size,
  output logic        zero_extend
);

  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;

  localparam logic [6:0] FUNCT7_BASE = 7'b0000000;
  localparam logic [6:0] FUNCT7_ALTERNATE = 7'b0100000;
  localparam logic [6:0] FUNCT7_MULDIV = 7'b0000001;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic [4:0] rd_field;
  logic [4:0] rs1_field;
  logic [4:0] rs2_field;

  assign opcode = instruction[6:0];
  assign funct3 = instruction[14:12];
  assign funct7 = instruction[31:25];
  assign rd_field = instruction[11:7];
  assign rs1_field = instruction[19:15];
  assign rs2_field = instruction[24:20];

  // formats
  logic is_lui;
  logic is_auipc;
  logic is_op_imm;
  logic is_op;
  logic is_load;
  logic is_store;

  assign is_lui = opcode == OPCODE_LUI;
  assign is_auipc = opcode == OPCODE_AUIPC;
  assign is_op_imm = opcode == OPCODE_OP_IMM;
  assign is_op = opcode == OPCODE_OP;
  assign is_load = opcode == OPCODE_LOAD;
  assign is_store = opcode == OPCODE_STORE;

  // function codes
  logic op_imm_legal;
  logic op_legal;
  logic load_legal;
  logic store_legal;
  logic is_multiply;

  always_comb begin
    case (funct3)
      3'b001:
        op_imm_legal = funct7 == FUNCT7_BASE;
      3'b101:
        op_imm_legal = funct7 == FUNCT7_BASE || funct7 == FUNCT7_ALTERNATE;
      default:
        op_imm_legal = 1'b1;
    endcase
  end

  always_comb begin
    case (funct7)
      FUNCT7_BASE:
        op_legal = 1'b1;
      FUNCT7_ALTERNATE:
        op_legal = funct3 == 3'b000 || funct3 == 3'b101;
      FUNCT7_MULDIV:
        op_legal = funct3 == 3'b000;
      default:
        op_legal = 1'b0;
    endcase
  end

  assign load_legal = funct3 != 3'b011 && funct3[2:1] != 2'b11;
  assign store_legal = funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
  assign is_multiply = is_op && funct7 == FUNCT7_MULDIV;

  // register fields in use
  logic uses_rd;
  logic uses_rs1;
  logic uses_rs2;
  logic high_register;
  logic format_legal;

  assign uses_rd = is_lui || is_auipc || is_op_imm || is_op || is_load;
  assign uses_rs1 = is_op_imm || is_op || is_load || is_store;
  assign uses_rs2 = is_op || is_store;
  assign high_register = (uses_rd && rd_field[4]) || (uses_rs1 && rs1_field[4]) || (uses_rs2 && rs2_field[4]);

  always_comb begin
    format_legal = is_lui || is_auipc;
    if (is_op_imm) begin
      format_legal = op_imm_legal;
    end
    if (is_op) begin
      format_legal = op_legal;
    end
    if (is_load) begin
      format_legal = load_legal;
    end
    if (is_store) begin
      format_legal = store_legal;
    end
  end

  assign legal = format_legal && !high_register;

  // operands
  // the register file is read with the raw fields, to keep the legality check off that path
  assign read1 = rs1_field[3:0];
  assign read2 = rs2_field[3:0];
  assign source1 = uses_rs1 ? rs1_field[3:0] : 4'd0;
  assign source2 = uses_rs2 ? rs2_field[3:0] : 4'd0;
  assign destination = legal && uses_rd ? rd_field[3:0] : 4'd0;
  assign pc_operand = is_auipc;
  assign zero_operand = is_lui;
  assign immediate_operand = !is_op && !is_store;

  always_comb begin
    if (is_lui || is_auipc) begin
      immediate = {instruction[31:12], 12'd0};
    end else if (is_store) begin
      immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    end else begin
      immediate = {{20{instruction[31]}}, instruction[31:20]};
    end
  end

  // operation
  logic alternate;

  assign alternate = is_op ? funct7[5] : funct3 == 3'b101 && funct7[5];
  assign alu_operation = is_op || is_op_imm ? {alternate, funct3} : 4'b0000;
  assign alu_write = legal && (is_lui || is_auipc || is_op_imm || (is_op && !is_multiply)) && destination != 4'd0;
  assign multiply_write = legal && is_multiply && destination != 4'd0;
  assign load = legal && is_load;
  assign store = legal && is_store;
  assign size = funct3[1:0];
  assign zero_extend = funct3[2];

endmodule
