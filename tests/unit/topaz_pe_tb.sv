module topaz_pe_tb;
  import topaz_pkg::*;

  // element 0, element 1, and element 0 again with its clock gate held open by scan_en
  localparam int DUTS = 3;
  localparam int ELEMENTS = 2;

  localparam logic [6:0] LUI = 7'b0110111;
  localparam logic [6:0] AUIPC = 7'b0010111;
  localparam logic [6:0] OP_IMM = 7'b0010011;
  localparam logic [6:0] OP = 7'b0110011;
  localparam logic [6:0] LOAD = 7'b0000011;
  localparam logic [6:0] STORE = 7'b0100011;

  localparam logic [2:0] F_ADD = 3'd0;
  localparam logic [2:0] F_SLL = 3'd1;
  localparam logic [2:0] F_SLT = 3'd2;
  localparam logic [2:0] F_SLTU = 3'd3;
  localparam logic [2:0] F_XOR = 3'd4;
  localparam logic [2:0] F_SRL = 3'd5;
  localparam logic [2:0] F_OR = 3'd6;
  localparam logic [2:0] F_AND = 3'd7;

  localparam logic [2:0] F_BYTE = 3'd0;
  localparam logic [2:0] F_HALF = 3'd1;
  localparam logic [2:0] F_WORD = 3'd2;
  localparam logic [2:0] F_BYTE_UNSIGNED = 3'd4;
  localparam logic [2:0] F_HALF_UNSIGNED = 3'd5;
  localparam logic [2:0] LOAD_KINDS [5] = '{F_BYTE, F_HALF, F_WORD, F_BYTE_UNSIGNED, F_HALF_UNSIGNED};

  localparam logic [31:0] NOP = 32'h0000_0013;

  // word addresses of the register dump in the scratchpad
  localparam int DUMP_WORD = 240;

  // clock and reset
  logic clk = 1'b0;
  logic running = 1'b1;
  logic rst_n = 1'b0;

  initial begin
    while (running) begin
      #5 clk = !clk;
    end
  end

  // tile-side inputs
  logic [63:0]            bundle = '0;
  logic                   bundle_valid = 1'b0;
  logic [7:0]             bundle_pc = '0;
  logic                   bundle_first = 1'b0;
  logic                   bundle_last = 1'b0;
  logic                   bundle_frame = 1'b0;
  logic [WIDTH_BITS-1:0]  group_x = '0;
  logic [HEIGHT_BITS-1:0] group_y = '0;
  logic [WIDTH_BITS-1:0]  width = 12'd64;
  logic [HEIGHT_BITS-1:0] height = 16'd48;
  logic                   window5 = 1'b1;
  logic [WINDOW_BITS-1:0] window = '0;
  logic                   sp_cfg_req [ELEMENTS];
  logic                   sp_cfg_we [ELEMENTS];
  logic [7:0]             sp_cfg_addr [ELEMENTS];
  logic [31:0]            sp_cfg_wdata [ELEMENTS];

  // element outputs
  logic                   res_valid [DUTS];
  logic [RESULT_BITS-1:0] res_data [DUTS];
  logic                   busy [DUTS];
  logic                   err_illegal [DUTS];
  logic                   err_slot1 [DUTS];
  logic                   err_busy [DUTS];
  logic                   err_access [DUTS];
  logic [31:0]            sp_cfg_rdata [DUTS];

  for (genvar dut = 0; dut < DUTS; dut++) begin : g_dut
    topaz_pe #(
      .ELEMENT (dut % ELEMENTS)
    ) u_pe (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (dut == 2),
      .bundle       (bundle),
      .bundle_valid (bundle_valid),
      .bundle_pc    (bundle_pc),
      .bundle_first (bundle_first),
      .bundle_last  (bundle_last),
      .bundle_frame (bundle_frame),
      .group_x      (group_x),
      .group_y      (group_y),
      .width        (width),
      .height       (height),
      .window5      (window5),
      .window       (window),
      .res_valid    (res_valid[dut]),
      .res_data     (res_data[dut]),
      .busy         (busy[dut]),
      .err_illegal  (err_illegal[dut]),
      .err_slot1    (err_slot1[dut]),
      .err_busy     (err_busy[dut]),
      .err_access   (err_access[dut]),
      .sp_cfg_req   (sp_cfg_req[dut % ELEMENTS]),
      .sp_cfg_we    (sp_cfg_we[dut % ELEMENTS]),
      .sp_cfg_addr  (sp_cfg_addr[dut % ELEMENTS]),
      .sp_cfg_wdata (sp_cfg_wdata[dut % ELEMENTS]),
      .sp_cfg_rdata (sp_cfg_rdata[dut])
    );
  end

  // random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // instruction encoding
  function automatic logic [31:0] alu_imm(input logic [2:0] funct3, input int rd, input int rs1, input logic [11:0] immediate);
    return {immediate, 5'(rs1), funct3, 5'(rd), OP_IMM};
  endfunction

  function automatic logic [31:0] alu_reg(input logic [6:0] funct7, input logic [2:0] funct3, input int rd, input int rs1, input int rs2);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), OP};
  endfunction

  function automatic logic [31:0] upper(input logic [6:0] opcode, input int rd, input logic [19:0] immediate);
    return {immediate, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] load(input logic [2:0] funct3, input int rd, input int rs1, input logic [11:0] immediate);
    return {immediate, 5'(rs1), funct3, 5'(rd), LOAD};
  endfunction

  function automatic logic [31:0] store(input logic [2:0] funct3, input int rs2, input int rs1, input logic [11:0] immediate);
    return {immediate[11:5], 5'(rs2), 5'(rs1), funct3, immediate[4:0], STORE};
  endfunction

  function automatic logic [31:0] mul(input int rd, input int rs1, input int rs2);
    return alu_reg(7'b0000001, F_ADD, rd, rs1, rs2);
  endfunction

  function automatic logic [63:0] pair(input logic [31:0] slot0, input logic [31:0] slot1);
    return {slot1, slot0};
  endfunction

  // reference model
  typedef struct packed {
    logic        write;
    logic [3:0]  index;
    logic [31:0] value;
    logic        alu;
  } write_t;

  typedef struct packed {
    logic                   res_valid;
    logic [RESULT_BITS-1:0] res_data;
    logic                   illegal;
    logic                   slot1;
    logic                   busy;
    logic                   access;
  } expect_t;

  logic [31:0]            model_registers [ELEMENTS][16];
  logic [31:0]            model_scratch [ELEMENTS][256];
  logic [11:0]            model_out [ELEMENTS][3];
  write_t                 model_pending [ELEMENTS][2];
  logic                   model_merge [ELEMENTS];
  logic [WINDOW_BITS-1:0] model_window = '0;
  expect_t                expected [ELEMENTS][8];
  logic                   expected_read [ELEMENTS][8];
  logic [31:0]            expected_read_data [ELEMENTS][8];
  logic [3:0]             issued = '0;

  // operand read: an ALU result of the previous bundle is seen, a load or MUL result is not
  function automatic logic [31:0] model_read(input int element, input logic [4:0] index);
    if (index == 5'd0) begin
      return 32'd0;
    end
    for (int slot = 1; slot >= 0; slot--) begin
      if (model_pending[element][slot].write && model_pending[element][slot].index == index[3:0]) begin
        return model_pending[element][slot].alu ? model_pending[element][slot].value : model_registers[element][index[3:0]];
      end
    end
    return model_registers[element][index[3:0]];
  endfunction

  function automatic logic model_legal(input logic [31:0] instruction);
    logic [6:0] funct7;
    logic [2:0] funct3;
    logic       rd_ok;
    logic       rs1_ok;
    logic       rs2_ok;

    funct7 = instruction[31:25];
    funct3 = instruction[14:12];
    rd_ok = instruction[11:7] < 5'd16;
    rs1_ok = instruction[19:15] < 5'd16;
    rs2_ok = instruction[24:20] < 5'd16;
    case (instruction[6:0])
      LUI, AUIPC:
        return rd_ok;
      OP_IMM:
        if (funct3 == F_SLL) begin
          return rd_ok && rs1_ok && funct7 == 7'h00;
        end else if (funct3 == F_SRL) begin
          return rd_ok && rs1_ok && (funct7 == 7'h00 || funct7 == 7'h20);
        end else begin
          return rd_ok && rs1_ok;
        end
      OP:
        return rd_ok && rs1_ok && rs2_ok && (funct7 == 7'h00 || (funct7 == 7'h20 && (funct3 == F_ADD || funct3 == F_SRL)) || (funct7 == 7'h01 && funct3 == F_ADD));
      LOAD:
        return rd_ok && rs1_ok && funct3 inside {F_BYTE, F_HALF, F_WORD, F_BYTE_UNSIGNED, F_HALF_UNSIGNED};
      STORE:
        return rs1_ok && rs2_ok && funct3 inside {F_BYTE, F_HALF, F_WORD};
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] model_alu(input logic [2:0] funct3, input logic alternate, input logic [31:0] a, input logic [31:0] b);
    case (funct3)
      F_ADD:
        return alternate ? a - b : a + b;
      F_SLL:
        return a << b[4:0];
      F_SLT:
        return $signed(a) < $signed(b) ? 32'd1 : 32'd0;
      F_SLTU:
        return a < b ? 32'd1 : 32'd0;
      F_XOR:
        return a ^ b;
      F_SRL:
        return alternate ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
      F_OR:
        return a | b;
      default:
        return a & b;
    endcase
  endfunction

  function automatic logic [31:0] model_window_word(input int element, input int word, input logic frame);
    int row;
    int column;

    row = word / 5;
    column = word % 5;
    if (frame || (!window5 && (row == 0 || row == 4 || column == 0 || column == 4))) begin
      return 32'd0;
    end
    return 32'(model_window[(row * WINDOW_COLS + element + column) * SAMPLE_BITS +: SAMPLE_BITS]);
  endfunction

  function automatic logic [31:0] model_pixel_word(input int element, input int word, input logic frame);
    case (word)
      0:
        return frame ? 32'd0 : 32'(group_x) + 32'(element);
      1:
        return frame ? 32'(height) : 32'(group_y);
      2:
        return 32'(element);
      3:
        return 32'(width);
      default:
        return 32'(height);
    endcase
  endfunction

  // executes one slot; stores take effect at once, register writes are returned
  function automatic void model_slot(input int element, input int slot, input logic [31:0] instruction, input logic [31:0] pc, input logic frame, output write_t result, output logic [3:0] flags, output logic merge);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] immediate;
    logic [31:0] value;
    logic [10:0] address;
    logic [2:0]  funct3;
    logic        is_load;
    logic        aligned;
    logic        in_scratch;
    logic        in_window;
    logic        in_pixel;
    logic        in_out;
    logic        slot1_error;
    logic        busy_error;
    logic        access_error;
    logic [31:0] word;

    result = '0;
    flags = 4'b0000;
    merge = 1'b0;
    if (!model_legal(instruction)) begin
      flags[3] = 1'b1;
      return;
    end
    a = model_read(element, instruction[19:15]);
    b = model_read(element, instruction[24:20]);
    funct3 = instruction[14:12];
    result.index = instruction[10:7];
    result.write = instruction[11:7] != 5'd0;
    result.alu = 1'b1;
    case (instruction[6:0])
      LUI: begin
        result.value = {instruction[31:12], 12'd0};
      end
      AUIPC: begin
        result.value = pc + {instruction[31:12], 12'd0};
      end
      OP_IMM: begin
        immediate = {{20{instruction[31]}}, instruction[31:20]};
        result.value = model_alu(funct3, funct3 == F_SRL && instruction[30], a, immediate);
      end
      OP: begin
        if (instruction[25]) begin
          result.value = a * b;
          result.alu = 1'b0;
        end else begin
          result.value = model_alu(funct3, instruction[30], a, b);
        end
      end
      default: begin
        is_load = instruction[6:0] == LOAD;
        if (is_load) begin
          immediate = {{20{instruction[31]}}, instruction[31:20]};
        end else begin
          immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
        end
        address = 11'(a + immediate);
        case (funct3[1:0])
          2'd2:
            aligned = address[1:0] == 2'd0;
          2'd1:
            aligned = address[0] == 1'b0;
          default:
            aligned = 1'b1;
        endcase
        in_scratch = address < 11'h400;
        in_window = address >= 11'h400 && address < 11'h464;
        in_pixel = address >= 11'h480 && address < 11'h494;
        in_out = address >= 11'h4C0 && address < 11'h4CC;
        slot1_error = slot == 1 && in_scratch;
        busy_error = slot == 0 && in_scratch && model_merge[element];
        if (is_load) begin
          access_error = !aligned || !(in_scratch || in_window || in_pixel);
        end else begin
          access_error = !aligned || !(in_scratch || (in_out && funct3 == F_WORD));
        end
        flags[2] = slot1_error;
        flags[1] = busy_error;
        flags[0] = access_error;
        result.write = 1'b0;
        result.alu = 1'b0;
        if (!slot1_error && !busy_error && !access_error) begin
          if (is_load) begin
            if (in_scratch) begin
              word = model_scratch[element][address[9:2]];
            end else if (in_window) begin
              word = model_window_word(element, int'(address[6:2]), frame);
            end else begin
              word = model_pixel_word(element, int'(address[4:2]), frame);
            end
            word = word >> (8 * address[1:0]);
            case (funct3)
              F_BYTE:
                value = {{24{word[7]}}, word[7:0]};
              F_HALF:
                value = {{16{word[15]}}, word[15:0]};
              F_BYTE_UNSIGNED:
                value = {24'd0, word[7:0]};
              F_HALF_UNSIGNED:
                value = {16'd0, word[15:0]};
              default:
                value = word;
            endcase
            result.value = value;
            result.write = instruction[11:7] != 5'd0;
          end else if (in_scratch) begin
            word = model_scratch[element][address[9:2]];
            case (funct3)
              F_BYTE:
                word[8 * address[1:0] +: 8] = b[7:0];
              F_HALF:
                word[16 * address[1] +: 16] = b[15:0];
              default:
                word = b;
            endcase
            model_scratch[element][address[9:2]] = word;
            merge = funct3 != F_WORD;
          end else begin
            model_out[element][address[3:2]] = b[11:0];
          end
        end
      end
    endcase
  endfunction

  // one cycle of the model; a bubble only retires the previous bundle
  function automatic void model_cycle(input int element, input int slot_cycle, input logic valid, input logic [63:0] instructions, input logic [7:0] pc, input logic first, input logic last, input logic frame);
    write_t     results [2];
    logic [3:0] flags [2];
    logic       merges [2];
    expect_t    outcome;

    outcome = '0;
    results[0] = '0;
    results[1] = '0;
    merges[0] = 1'b0;
    if (valid) begin
      if (first) begin
        for (int index = 0; index < 3; index++) begin
          model_out[element][index] = 12'd0;
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        model_slot(element, slot, instructions[32 * slot +: 32], {21'd0, pc, 1'(slot), 2'b00}, frame, results[slot], flags[slot], merges[slot]);
      end
      outcome.illegal = flags[0][3] || flags[1][3];
      outcome.slot1 = flags[0][2] || flags[1][2];
      outcome.busy = flags[0][1] || flags[1][1];
      outcome.access = flags[0][0] || flags[1][0];
      outcome.res_valid = last && !frame;
      outcome.res_data = {model_out[element][2], model_out[element][1], model_out[element][0]};
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (model_pending[element][slot].write) begin
        model_registers[element][model_pending[element][slot].index] = model_pending[element][slot].value;
      end
    end
    model_pending[element][0] = results[0];
    model_pending[element][1] = results[1];
    model_merge[element] = merges[0];
    expected[element][slot_cycle] = outcome;
  endfunction

  // checks
  int    passed = 0;
  int    failed = 0;
  int    test_errors = 0;
  int    total_errors = 0;
  string test_name = "reset";
  int    cycle = 0;
  logic  checking = 1'b0;

  task automatic report(input string message);
    if (test_errors < 10) begin
      $display("cycle %0d, %s: %s", cycle, test_name, message);
    end
    test_errors++;
  endtask

  task automatic check_outputs();
    expect_t outcome;
    int      element;
    int      slot;

    slot = cycle % 8;
    for (int dut = 0; dut < DUTS; dut++) begin
      element = dut % ELEMENTS;
      outcome = expected[element][slot];
      if ($isunknown({res_valid[dut], busy[dut], err_illegal[dut], err_slot1[dut], err_busy[dut], err_access[dut]})) begin
        report($sformatf("unknown control output on dut %0d", dut));
      end
      if (res_valid[dut] !== outcome.res_valid) begin
        report($sformatf("res_valid %b, expected %b on dut %0d", res_valid[dut], outcome.res_valid, dut));
      end
      if (outcome.res_valid && res_data[dut] !== outcome.res_data) begin
        report($sformatf("res_data %h, expected %h on dut %0d", res_data[dut], outcome.res_data, dut));
      end
      if ({err_illegal[dut], err_slot1[dut], err_busy[dut], err_access[dut]} !== {outcome.illegal, outcome.slot1, outcome.busy, outcome.access}) begin
        report($sformatf("errors %b%b%b%b, expected %b%b%b%b on dut %0d", err_illegal[dut], err_slot1[dut], err_busy[dut], err_access[dut], outcome.illegal, outcome.slot1, outcome.busy, outcome.access, dut));
      end
      if (busy[dut] !== (|issued)) begin
        report($sformatf("busy %b, expected %b on dut %0d", busy[dut], |issued, dut));
      end
      if (expected_read[element][slot] && sp_cfg_rdata[dut] !== expected_read_data[element][slot]) begin
        report($sformatf("scratchpad read %h, expected %h on dut %0d", sp_cfg_rdata[dut], expected_read_data[element][slot], dut));
      end
    end
    for (element = 0; element < ELEMENTS; element++) begin
      expected[element][slot] = '0;
      expected_read[element][slot] = 1'b0;
    end
  endtask

  // stimulus, one entry a cycle, played by a single driver process
  typedef struct {
    logic                   valid;
    logic [63:0]            instructions;
    logic [7:0]             pc;
    logic                   first;
    logic                   last;
    logic                   frame;
    logic [WIDTH_BITS-1:0]  group_x;
    logic [HEIGHT_BITS-1:0] group_y;
    logic [WIDTH_BITS-1:0]  width;
    logic [HEIGHT_BITS-1:0] height;
    logic                   window5;
    logic                   config_request;
    logic                   config_write;
    logic [7:0]             config_address;
    logic [31:0]            config_data [ELEMENTS];
  } stimulus_t;

  stimulus_t              stimulus [$];
  logic [WIDTH_BITS-1:0]  setting_group_x = '0;
  logic [HEIGHT_BITS-1:0] setting_group_y = '0;
  logic [WIDTH_BITS-1:0]  setting_width = 12'd64;
  logic [HEIGHT_BITS-1:0] setting_height = 16'd48;
  logic                   setting_window5 = 1'b1;
  logic                   window_pending = 1'b0;
  int                     window_cycle = 0;
  logic [WINDOW_BITS-1:0] window_next = '0;

  function automatic logic [WINDOW_BITS-1:0] random_window();
    logic [WINDOW_BITS-1:0] value;

    for (int index = 0; index < WINDOW_BITS / SAMPLE_BITS; index++) begin
      value[index * SAMPLE_BITS +: SAMPLE_BITS] = random32()[SAMPLE_BITS-1:0];
    end
    return value;
  endfunction

  function automatic stimulus_t empty_cycle();
    stimulus_t entry;

    entry.valid = 1'b0;
    entry.instructions = '0;
    entry.pc = '0;
    entry.first = 1'b0;
    entry.last = 1'b0;
    entry.frame = 1'b0;
    entry.group_x = setting_group_x;
    entry.group_y = setting_group_y;
    entry.width = setting_width;
    entry.height = setting_height;
    entry.window5 = setting_window5;
    entry.config_request = 1'b0;
    entry.config_write = 1'b0;
    entry.config_address = '0;
    for (int element = 0; element < ELEMENTS; element++) begin
      entry.config_data[element] = '0;
    end
    return entry;
  endfunction

  // one clock cycle: check this cycle's outputs, then drive the next inputs and run the model
  task automatic tick();
    stimulus_t entry;
    int        slot;

    @(negedge clk);
    cycle++;
    if (checking) begin
      check_outputs();
    end
    if (window_pending && cycle == window_cycle) begin
      window = window_next;
      window_pending = 1'b0;
    end
    if (stimulus.size() != 0) begin
      entry = stimulus.pop_front();
    end else begin
      entry = empty_cycle();
    end

    // drive, with noise on every field of an empty bundle
    bundle_valid = entry.valid;
    bundle = entry.valid ? entry.instructions : {random32(), random32()};
    bundle_pc = entry.valid ? entry.pc : random32()[7:0];
    bundle_first = entry.valid ? entry.first : random32()[0];
    bundle_last = entry.valid ? entry.last : random32()[0];
    bundle_frame = entry.valid ? entry.frame : random32()[0];
    group_x = entry.group_x;
    group_y = entry.group_y;
    width = entry.width;
    height = entry.height;
    window5 = entry.window5;
    for (int element = 0; element < ELEMENTS; element++) begin
      sp_cfg_req[element] = entry.config_request;
      sp_cfg_we[element] = entry.config_write;
      sp_cfg_addr[element] = entry.config_address;
      sp_cfg_wdata[element] = entry.config_data[element];
    end

    // the window of a group is loaded at the end of cycle 3 of its first bundle
    if (entry.valid && entry.first) begin
      window_next = random_window();
      model_window = window_next;
      window_pending = 1'b1;
      window_cycle = cycle + 3;
    end

    slot = (cycle + 4) % 8;
    for (int element = 0; element < ELEMENTS; element++) begin
      model_cycle(element, slot, entry.valid, entry.instructions, entry.pc, entry.first, entry.last, entry.frame);
      if (entry.config_request) begin
        if (entry.config_write) begin
          model_scratch[element][entry.config_address] = entry.config_data[element];
        end else begin
          expected_read[element][(cycle + 2) % 8] = 1'b1;
          expected_read_data[element][(cycle + 2) % 8] = model_scratch[element][entry.config_address];
        end
      end
    end
    issued = {issued[2:0], entry.valid};
  endtask

  initial begin
    forever begin
      tick();
    end
  end

  function automatic void bubble(input int count);
    for (int index = 0; index < count; index++) begin
      stimulus.push_back(empty_cycle());
    end
  endfunction

  // one kernel iteration in consecutive cycles, or bundles that neither start nor end one
  function automatic void push_bundles(input logic [63:0] bundles [$], input logic iteration, input logic frame, input logic [7:0] start);
    stimulus_t entry;

    for (int index = 0; index < bundles.size(); index++) begin
      entry = empty_cycle();
      entry.valid = 1'b1;
      entry.instructions = bundles[index];
      entry.pc = start + 8'(index);
      entry.first = iteration && index == 0;
      entry.last = iteration && index == bundles.size() - 1;
      entry.frame = frame;
      stimulus.push_back(entry);
    end
  endfunction

  function automatic void run(input logic [63:0] bundles [$], input logic frame = 1'b0, input logic [7:0] start = 8'd0);
    push_bundles(bundles, 1'b1, frame, start);
  endfunction

  // the same access on both scratchpads
  function automatic void config_access(input logic write, input logic [7:0] address, input logic [31:0] data0, input logic [31:0] data1);
    stimulus_t entry;

    entry = empty_cycle();
    entry.config_request = 1'b1;
    entry.config_write = write;
    entry.config_address = address;
    entry.config_data[0] = data0;
    entry.config_data[1] = data1;
    stimulus.push_back(entry);
  endfunction

  // x1 to x15 go to the top of the scratchpad, then both scratchpads are read back
  function automatic void dump_and_compare();
    logic [63:0] bundles [$];

    bubble(4);
    for (int index = 1; index < 16; index++) begin
      bundles.push_back(pair(store(F_WORD, index, 0, 12'(4 * (DUMP_WORD + index - 1))), NOP));
    end
    push_bundles(bundles, 1'b0, 1'b0, 8'd0);
    bubble(5);
    for (int word = 0; word < 256; word++) begin
      config_access(1'b0, 8'(word), '0, '0);
    end
    bubble(3);
  endfunction

  function automatic void start_test(input string name);
    test_name = name;
    test_errors = 0;
  endfunction

  task automatic finish_test();
    dump_and_compare();
    wait (stimulus.size() == 0);
    repeat (8) @(negedge clk);
    if (test_errors == 0) begin
      passed++;
    end else begin
      failed++;
      total_errors += test_errors;
      $display("%s failed with %0d mismatches", test_name, test_errors);
    end
  endtask

  // x[rd] = value in two bundles, one register per slot
  function automatic void set_registers(inout logic [63:0] bundles [$], input int rd0, input logic [31:0] value0, input int rd1, input logic [31:0] value1);
    logic [31:0] upper0;
    logic [31:0] upper1;

    upper0 = value0 + 32'h800;
    upper1 = value1 + 32'h800;
    bundles.push_back(pair(upper(LUI, rd0, upper0[31:12]), upper(LUI, rd1, upper1[31:12])));
    bundles.push_back(pair(alu_imm(F_ADD, rd0, rd0, value0[11:0]), alu_imm(F_ADD, rd1, rd1, value1[11:0])));
  endfunction

  // tests
  function automatic void test_alu();
    logic [63:0] bundles [$];
    logic [31:0] values [8];

    start_test("alu");
    values = '{32'd0, 32'd1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_001F, 32'h1234_5678, 32'hF0F0_0F0F};
    for (int round = 0; round < 8; round++) begin
      bundles.delete();
      set_registers(bundles, 1, values[round], 2, values[(round * 3 + 1) % 8]);
      bundles.push_back(pair(alu_reg(7'h00, F_ADD, 3, 1, 2), alu_reg(7'h20, F_ADD, 4, 1, 2)));
      bundles.push_back(pair(alu_reg(7'h00, F_SLL, 5, 1, 2), alu_reg(7'h00, F_SLT, 6, 1, 2)));
      bundles.push_back(pair(alu_reg(7'h00, F_SLTU, 7, 1, 2), alu_reg(7'h00, F_XOR, 8, 1, 2)));
      bundles.push_back(pair(alu_reg(7'h00, F_SRL, 9, 1, 2), alu_reg(7'h20, F_SRL, 10, 1, 2)));
      bundles.push_back(pair(alu_reg(7'h00, F_OR, 11, 1, 2), alu_reg(7'h00, F_AND, 12, 1, 2)));
      bundles.push_back(pair(upper(AUIPC, 13, 20'(round * 4097)), upper(AUIPC, 14, 20'hFFFFF)));
      run(bundles, 1'b0, 8'(round * 29));
      dump_and_compare();
      bundles.delete();
      bundles.push_back(pair(alu_imm(F_ADD, 3, 1, 12'(random32())), alu_imm(F_ADD, 4, 1, 12'h800)));
      bundles.push_back(pair(alu_imm(F_SLT, 5, 1, 12'(values[round])), alu_imm(F_SLTU, 6, 1, 12'hFFF)));
      bundles.push_back(pair(alu_imm(F_XOR, 7, 1, 12'hFFF), alu_imm(F_OR, 8, 1, 12'h555)));
      bundles.push_back(pair(alu_imm(F_AND, 9, 1, 12'h8F0), alu_imm(F_SLL, 10, 1, 12'(round * 4 + 3))));
      bundles.push_back(pair(alu_imm(F_SRL, 11, 1, 12'(31 - round)), alu_imm(F_SRL, 12, 1, {7'h20, 5'(round * 4 + 1)})));
      bundles.push_back(pair(upper(LUI, 13, 20'(random32())), alu_imm(F_SLTU, 14, 0, 12'd1)));
      bundles.push_back(pair(alu_imm(F_SLT, 15, 2, 12'h000), alu_imm(F_SLTU, 15, 2, 12'(values[round]))));
      run(bundles, 1'b0, 8'(round * 31));
      dump_and_compare();
    end
  endfunction

  function automatic void test_multiply();
    logic [63:0] bundles [$];
    logic [31:0] values [8];

    start_test("multiply");
    values = '{32'd0, 32'd1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h0001_0001, 32'hDEAD_BEEF, 32'hFFFF_0000};
    for (int round = 0; round < 8; round++) begin
      bundles.delete();
      set_registers(bundles, 1, values[round], 2, values[7 - round]);
      set_registers(bundles, 3, random32(), 4, random32());
      bundles.push_back(pair(mul(5, 1, 2), mul(6, 2, 1)));
      bundles.push_back(pair(mul(7, 1, 1), mul(8, 3, 4)));
      bundles.push_back(pair(mul(9, 3, 2), mul(10, 4, 4)));
      bundles.push_back(pair(NOP, NOP));
      bundles.push_back(pair(mul(11, 5, 6), mul(12, 7, 8)));
      bundles.push_back(pair(NOP, mul(0, 1, 2)));
      run(bundles);
      dump_and_compare();
    end
  endfunction

  function automatic void test_visibility();
    logic [63:0] bundles [$];

    start_test("visibility");

    // ALU result to the next bundle, and through every later stage
    bundles.delete();
    bundles.push_back(pair(alu_imm(F_ADD, 1, 0, 12'd5), alu_imm(F_ADD, 2, 0, 12'd7)));
    bundles.push_back(pair(alu_imm(F_ADD, 3, 1, 12'd1), alu_reg(7'h00, F_ADD, 4, 2, 1)));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 5, 1, 3), alu_reg(7'h00, F_ADD, 6, 4, 2)));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 7, 1, 4), alu_reg(7'h00, F_ADD, 8, 3, 6)));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 9, 1, 2), alu_reg(7'h00, F_ADD, 10, 5, 8)));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 11, 1, 2), alu_reg(7'h00, F_ADD, 12, 9, 11)));
    run(bundles);
    dump_and_compare();

    // MUL result: bundle i+1 reads the old value, bundle i+2 the new one
    bundles.delete();
    set_registers(bundles, 1, 32'd1000, 2, 32'd3);
    bundles.push_back(pair(mul(3, 1, 2), mul(4, 2, 2)));
    bundles.push_back(pair(alu_imm(F_ADD, 5, 3, 12'd0), alu_imm(F_ADD, 6, 4, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 7, 3, 12'd0), alu_imm(F_ADD, 8, 4, 12'd0)));
    bundles.push_back(pair(mul(1, 1, 2), alu_imm(F_ADD, 9, 1, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 10, 1, 12'd0), mul(11, 1, 1)));
    bundles.push_back(pair(alu_imm(F_ADD, 12, 11, 12'd0), alu_imm(F_ADD, 13, 1, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 14, 11, 12'd0), NOP));
    run(bundles);
    dump_and_compare();

    // load result: the same two-bundle rule
    bundles.delete();
    set_registers(bundles, 1, 32'd11, 2, 32'd22);
    bundles.push_back(pair(load(F_WORD, 1, 0, 12'h488), load(F_WORD, 2, 0, 12'h48C)));
    bundles.push_back(pair(alu_imm(F_ADD, 3, 1, 12'd0), alu_imm(F_ADD, 4, 2, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 5, 1, 12'd0), alu_imm(F_ADD, 6, 2, 12'd0)));
    bundles.push_back(pair(load(F_WORD, 7, 0, 12'h400), alu_imm(F_ADD, 7, 0, 12'd99)));
    bundles.push_back(pair(alu_imm(F_ADD, 8, 7, 12'd0), load(F_WORD, 9, 0, 12'h430)));
    bundles.push_back(pair(alu_imm(F_ADD, 10, 9, 12'd0), alu_imm(F_ADD, 11, 7, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 12, 9, 12'd0), NOP));
    run(bundles);
    dump_and_compare();

    // both slots write one register: slot 1 wins, also for what the next bundles see
    bundles.delete();
    set_registers(bundles, 1, 32'd100, 2, 32'd200);
    bundles.push_back(pair(alu_imm(F_ADD, 3, 0, 12'd1), alu_imm(F_ADD, 3, 0, 12'd2)));
    bundles.push_back(pair(alu_imm(F_ADD, 4, 3, 12'd0), alu_imm(F_ADD, 5, 3, 12'd0)));
    bundles.push_back(pair(alu_imm(F_ADD, 6, 0, 12'd6), mul(6, 1, 2)));
    bundles.push_back(pair(alu_imm(F_ADD, 7, 6, 12'd0), NOP));
    bundles.push_back(pair(alu_imm(F_ADD, 8, 6, 12'd0), NOP));
    bundles.push_back(pair(mul(9, 1, 1), alu_imm(F_ADD, 9, 0, 12'd9)));
    bundles.push_back(pair(alu_imm(F_ADD, 10, 9, 12'd0), NOP));
    bundles.push_back(pair(alu_imm(F_ADD, 11, 0, 12'd11), load(F_WORD, 11, 0, 12'h000)));
    bundles.push_back(pair(alu_imm(F_ADD, 12, 11, 12'd0), NOP));
    bundles.push_back(pair(alu_imm(F_ADD, 14, 0, 12'd14), load(F_WORD, 14, 0, 12'h488)));
    bundles.push_back(pair(alu_imm(F_ADD, 15, 14, 12'd0), alu_reg(7'h00, F_ADD, 2, 14, 0)));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 4, 14, 0), NOP));
    bundles.push_back(pair(alu_reg(7'h00, F_ADD, 1, 1, 2), alu_reg(7'h20, F_ADD, 1, 1, 2)));
    bundles.push_back(pair(alu_imm(F_ADD, 13, 1, 12'd0), NOP));
    run(bundles);
    dump_and_compare();

    // empty cycles between the writer and the reader
    bundles.delete();
    set_registers(bundles, 1, 32'd7, 2, 32'd9);
    bundles.push_back(pair(mul(3, 1, 2), load(F_WORD, 4, 0, 12'h490)));
    run(bundles);
    bubble(1);
    bundles.delete();
    bundles.push_back(pair(alu_imm(F_ADD, 5, 3, 12'd0), alu_imm(F_ADD, 6, 4, 12'd0)));
    bundles.push_back(pair(mul(7, 1, 1), mul(8, 2, 2)));
    run(bundles);
    bubble(2);
    bundles.delete();
    bundles.push_back(pair(alu_imm(F_ADD, 9, 7, 12'd0), alu_imm(F_ADD, 10, 8, 12'd0)));
    run(bundles);
  endfunction

  function automatic void test_load();
    logic [63:0] bundles [$];

    start_test("load");

    // scratchpad words with both signs in every byte and halfword
    config_access(1'b1, 8'd8, 32'h80FF_7F01, 32'h80FF_7F01);
    config_access(1'b1, 8'd9, 32'h7F80_01FF, 32'h7F80_01FF);
    for (int round = 0; round < 2; round++) begin
      bundles.delete();
      for (int offset = 0; offset < 4; offset++) begin
        for (int kind = 0; kind < 5; kind++) begin
          bundles.push_back(pair(load(LOAD_KINDS[kind], 1 + (offset * 5 + kind) % 15, 0, 12'(32 + 4 * round + offset)), NOP));
        end
        if (offset == 1) begin
          run(bundles);
          dump_and_compare();
          bundles.delete();
        end
      end
      run(bundles);
      dump_and_compare();
    end

    // a base register with the offset, and address bits 31:11 ignored
    bundles.delete();
    set_registers(bundles, 1, 32'hFFFF_F820, 2, 32'h0000_0C00);
    bundles.push_back(pair(load(F_WORD, 3, 1, 12'h004), load(F_WORD, 4, 2, 12'h088)));
    bundles.push_back(pair(load(F_WORD, 5, 1, 12'hFFC), load(F_HALF_UNSIGNED, 6, 2, 12'h08E)));
    run(bundles);
    dump_and_compare();

    // window in 5x5 and 3x3 mode, both slots
    for (int mode = 0; mode < 2; mode++) begin
      setting_window5 = mode == 0;
      for (int first = 0; first < 25; first += 14) begin
        bundles.delete();
        for (int word = 0; word < 14 && first + word < 25; word += 2) begin
          bundles.push_back(pair(load(F_WORD, 1 + word, 0, 12'(12'h400 + 4 * (first + word))), load(F_WORD, 2 + word, 0, 12'(12'h404 + 4 * (first + word)))));
        end
        setting_group_x = 12'(random_below(1280) * 2);
        setting_group_y = 16'(random32());
        run(bundles);
        dump_and_compare();
      end
    end
    setting_window5 = 1'b1;

    // bytes and halfwords of window words, and the frame kernel
    for (int frame = 0; frame < 2; frame++) begin
      bundles.delete();
      bundles.push_back(pair(load(F_BYTE, 1, 0, 12'h430), load(F_BYTE, 2, 0, 12'h431)));
      bundles.push_back(pair(load(F_BYTE_UNSIGNED, 3, 0, 12'h430), load(F_HALF, 4, 0, 12'h432)));
      bundles.push_back(pair(load(F_HALF, 5, 0, 12'h430), load(F_HALF_UNSIGNED, 6, 0, 12'h460)));
      bundles.push_back(pair(load(F_BYTE, 7, 0, 12'h463), load(F_WORD, 8, 0, 12'h400)));
      bundles.push_back(pair(load(F_WORD, 9, 0, 12'h480), load(F_WORD, 10, 0, 12'h484)));
      bundles.push_back(pair(load(F_WORD, 11, 0, 12'h488), load(F_WORD, 12, 0, 12'h48C)));
      bundles.push_back(pair(load(F_WORD, 13, 0, 12'h490), load(F_HALF_UNSIGNED, 14, 0, 12'h492)));
      bundles.push_back(pair(load(F_BYTE_UNSIGNED, 15, 0, 12'h481), NOP));
      setting_width = 12'(3 + random_below(2558));
      setting_height = 16'(3 + random_below(65533));
      setting_group_x = 12'(random_below(1280) * 2);
      setting_group_y = 16'(random32());
      run(bundles, frame == 1);
      dump_and_compare();
    end
  endfunction

  function automatic void test_store();
    logic [63:0] bundles [$];

    start_test("store");
    bundles.delete();
    set_registers(bundles, 1, 32'hA1B2_C3D4, 2, 32'h0000_0ABC);
    set_registers(bundles, 3, 32'h0000_0123, 4, 32'h0000_0456);
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h040), NOP));
    bundles.push_back(pair(store(F_BYTE, 2, 0, 12'h044), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_BYTE, 2, 0, 12'h049), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_BYTE, 2, 0, 12'h04E), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h053), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_HALF, 1, 0, 12'h054), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_HALF, 2, 0, 12'h05A), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(load(F_WORD, 5, 0, 12'h044), load(F_WORD, 6, 0, 12'h400)));
    bundles.push_back(pair(load(F_WORD, 7, 0, 12'h054), NOP));
    bundles.push_back(pair(store(F_WORD, 3, 0, 12'h4C0), store(F_WORD, 4, 0, 12'h4C4)));
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h4C8), store(F_WORD, 2, 0, 12'h4C8)));
    bundles.push_back(pair(store(F_WORD, 3, 0, 12'h4C4), NOP));
    run(bundles);
    dump_and_compare();

    // results: cleared by the first bundle, the last bundle's own stores included
    bundles.delete();
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h4C0), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_WORD, 2, 0, 12'h4C4), store(F_WORD, 4, 0, 12'h4C0)));
    run(bundles);
    run(bundles);
    bundles.delete();
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(NOP, store(F_WORD, 3, 0, 12'h4C8)));
    run(bundles);
    run(bundles, 1'b1);
    bubble(2);
    run(bundles);
  endfunction

  function automatic void test_scratch_busy();
    logic [63:0] bundles [$];

    start_test("scratch busy");
    bundles.delete();
    set_registers(bundles, 1, 32'h1111_1111, 2, 32'h2222_2222);
    set_registers(bundles, 3, 32'd0, 4, 32'd0);

    // an access right after SB or SH is dropped
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h081), NOP));
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h080), NOP));
    bundles.push_back(pair(store(F_HALF, 2, 0, 12'h082), NOP));
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h084), NOP));
    bundles.push_back(pair(store(F_HALF, 2, 0, 12'h088), NOP));
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h08C), NOP));
    bundles.push_back(pair(load(F_WORD, 4, 0, 12'h088), NOP));

    // a bundle that does not use the scratchpad is not affected
    bundles.push_back(pair(store(F_HALF, 2, 0, 12'h090), NOP));
    bundles.push_back(pair(load(F_WORD, 5, 0, 12'h410), store(F_WORD, 1, 0, 12'h4C0)));
    bundles.push_back(pair(load(F_WORD, 6, 0, 12'h090), NOP));

    // an SH that was itself not performed blocks nothing
    bundles.push_back(pair(store(F_HALF, 2, 0, 12'h095), NOP));
    bundles.push_back(pair(load(F_WORD, 7, 0, 12'h094), NOP));
    bundles.push_back(pair(store(F_BYTE, 2, 0, 12'h098), NOP));
    run(bundles);

    // across the wrap into the next iteration, then after one empty cycle
    bundles.delete();
    bundles.push_back(pair(load(F_WORD, 8, 0, 12'h098), NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(NOP, NOP));
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h09C), NOP));
    run(bundles);
    bubble(1);
    run(bundles);
  endfunction

  function automatic void test_access_errors();
    logic [63:0] bundles [$];

    start_test("access errors");
    bundles.delete();
    set_registers(bundles, 1, 32'h5555_5555, 2, 32'h6666_6666);
    set_registers(bundles, 3, 32'h7777_7777, 4, 32'h8888_8888);

    // unaligned
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h002), load(F_HALF, 4, 0, 12'h401)));
    bundles.push_back(pair(load(F_HALF_UNSIGNED, 3, 0, 12'h003), store(F_WORD, 1, 0, 12'h4C2)));
    bundles.push_back(pair(store(F_HALF, 1, 0, 12'h011), NOP));
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h006), NOP));

    // unmapped, and the wrong kind of access
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h464), load(F_WORD, 4, 0, 12'h494)));
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h4CC), load(F_BYTE, 4, 0, 12'h7FF)));
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h4C0), load(F_BYTE_UNSIGNED, 4, 0, 12'h4C8)));
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h400), store(F_BYTE, 1, 0, 12'h484)));
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h4C0), store(F_HALF, 1, 0, 12'h4C4)));
    bundles.push_back(pair(store(F_WORD, 1, 0, 12'h47C), store(F_WORD, 1, 0, 12'h4BC)));

    // slot 1 and the scratchpad, also together with a second fault
    bundles.push_back(pair(NOP, load(F_WORD, 4, 0, 12'h010)));
    bundles.push_back(pair(NOP, store(F_WORD, 2, 0, 12'h010)));
    bundles.push_back(pair(NOP, load(F_WORD, 4, 0, 12'h013)));
    bundles.push_back(pair(store(F_BYTE, 1, 0, 12'h020), load(F_BYTE, 4, 0, 12'h021)));
    bundles.push_back(pair(load(F_WORD, 3, 0, 12'h022), NOP));
    bundles.push_back(pair(alu_imm(F_ADD, 4, 0, 12'd44), load(F_WORD, 4, 0, 12'h024)));
    bundles.push_back(pair(alu_imm(F_ADD, 5, 4, 12'd0), NOP));
    run(bundles);
  endfunction

  function automatic void test_illegal();
    logic [63:0] bundles [$];
    logic [31:0] illegal [$];

    start_test("illegal");
    illegal = '{
      32'h0000_0063, 32'h0000_006F, 32'h0000_0067, 32'h0000_0073, 32'h0010_0073, 32'h0000_000F, 32'h0000_100F,
      alu_reg(7'h01, 3'd1, 3, 1, 2), alu_reg(7'h01, 3'd2, 3, 1, 2), alu_reg(7'h01, 3'd3, 3, 1, 2),
      alu_reg(7'h01, 3'd4, 3, 1, 2), alu_reg(7'h01, 3'd5, 3, 1, 2), alu_reg(7'h01, 3'd6, 3, 1, 2), alu_reg(7'h01, 3'd7, 3, 1, 2),
      alu_reg(7'h20, F_SLL, 3, 1, 2), alu_reg(7'h20, F_XOR, 3, 1, 2), alu_reg(7'h40, F_ADD, 3, 1, 2), alu_reg(7'h02, F_ADD, 3, 1, 2),
      alu_imm(F_SLL, 3, 1, 12'h401), alu_imm(F_SLL, 3, 1, 12'h021), alu_imm(F_SRL, 3, 1, 12'h201), alu_imm(F_SRL, 3, 1, 12'h021),
      load(3'd3, 3, 0, 12'h400), load(3'd6, 3, 0, 12'h400), load(3'd7, 3, 0, 12'h400),
      store(3'd3, 1, 0, 12'h4C0), store(3'd4, 1, 0, 12'h4C0), store(3'd7, 1, 0, 12'h4C0),
      alu_imm(F_ADD, 16, 1, 12'd1), alu_imm(F_ADD, 3, 17, 12'd1), alu_reg(7'h00, F_ADD, 3, 1, 31),
      upper(LUI, 20, 20'h12345), upper(AUIPC, 31, 20'h1), load(F_WORD, 16, 0, 12'h400), load(F_WORD, 3, 18, 12'h400),
      store(F_WORD, 19, 0, 12'h4C0), store(F_WORD, 1, 24, 12'h4C0), mul(3, 16, 1),
      32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0030, 32'h0000_005B, 32'h0000_002F
    };
    bundles.delete();
    set_registers(bundles, 1, 32'd1, 2, 32'd2);
    set_registers(bundles, 3, 32'd3, 4, 32'd4);
    for (int index = 0; index < illegal.size(); index++) begin
      if (index % 2 == 0) begin
        bundles.push_back(pair(illegal[index], alu_imm(F_ADD, 4, 4, 12'd1)));
      end else begin
        bundles.push_back(pair(alu_imm(F_ADD, 4, 4, 12'd1), illegal[index]));
      end
    end

    // register numbers above 15 in fields that the format does not use are legal
    bundles.push_back(pair(alu_imm(F_ADD, 5, 1, 12'h7F0), upper(LUI, 6, 20'hFFFFF)));
    bundles.push_back(pair(store(F_WORD, 1, 0, {7'h26, 5'd0}), load(F_WORD, 7, 0, 12'h490)));
    run(bundles);
  endfunction

  function automatic void test_config();
    start_test("configuration access");
    for (int word = 0; word < 256; word += 37) begin
      config_access(1'b1, 8'(word), random32(), random32());
      config_access(1'b0, 8'(word), '0, '0);
      bubble(1);
      config_access(1'b0, 8'(word), '0, '0);
      config_access(1'b1, 8'(word), random32(), random32());
      config_access(1'b0, 8'(word), '0, '0);
    end
  endfunction

  // random kernels of every kind of instruction, with empty cycles between iterations
  function automatic logic [31:0] random_address(input int slot, output int base);
    int choice;

    base = 0;
    choice = random_below(16);
    if (choice < 5 && (slot == 0 || choice == 0)) begin
      return 32'(random_below(64) * 4 + random_below(8));
    end else if (choice < 9) begin
      return 32'h400 + 32'(random_below(100)) + (random_below(6) == 0 ? 32'(random_below(4)) : 32'd0);
    end else if (choice < 11) begin
      return 32'h480 + 32'(random_below(20));
    end else if (choice < 13) begin
      return 32'h4C0 + 32'(random_below(12));
    end else if (choice < 14) begin
      return 32'(random_below(2048));
    end
    base = 1 + random_below(15);
    return 32'(random_below(4096));
  endfunction

  // a few registers in some kernels, so that both slots and neighbouring bundles collide often
  int register_range = 16;

  function automatic logic [31:0] random_instruction(input int slot);
    int          choice;
    int          rd;
    int          rs1;
    int          rs2;
    int          base;
    logic [31:0] address;
    logic [2:0]  funct3;

    choice = random_below(100);
    rd = random_below(register_range);
    rs1 = random_below(register_range);
    rs2 = random_below(register_range);
    funct3 = 3'(random_below(8));
    if (choice < 24) begin
      if (funct3 == F_SLL) begin
        return alu_imm(funct3, rd, rs1, 12'(random_below(32)));
      end else if (funct3 == F_SRL) begin
        return alu_imm(funct3, rd, rs1, {random32()[0] ? 7'h20 : 7'h00, 5'(random_below(32))});
      end
      return alu_imm(funct3, rd, rs1, 12'(random32()));
    end else if (choice < 44) begin
      return alu_reg((funct3 == F_ADD || funct3 == F_SRL) && random32()[0] ? 7'h20 : 7'h00, funct3, rd, rs1, rs2);
    end else if (choice < 50) begin
      return upper(random32()[0] ? LUI : AUIPC, rd, 20'(random32()));
    end else if (choice < 60) begin
      return mul(rd, rs1, rs2);
    end else if (choice < 78) begin
      address = random_address(slot, base);
      return load(LOAD_KINDS[random_below(5)], rd, base, address[11:0]);
    end else if (choice < 95) begin
      address = random_address(slot, base);
      return store(3'(random_below(3)), rs2, base, address[11:0]);
    end else if (choice < 98) begin
      return random32();
    end
    return NOP;
  endfunction

  function automatic void test_random(input int iterations);
    logic [63:0] bundles [$];

    start_test("random");
    for (int iteration = 0; iteration < iterations; iteration++) begin
      bundles.delete();
      for (int index = 0; index < 4 + random_below(10); index++) begin
        bundles.push_back(pair(random_instruction(0), random_instruction(1)));
      end
      setting_window5 = random_below(4) != 0;
      register_range = random_below(3) == 0 ? 4 : 16;
      setting_group_x = 12'(random_below(1280) * 2);
      setting_group_y = 16'(random32());
      run(bundles, random_below(12) == 0, 8'(random32()));
      bubble(random_below(4));
      if (iteration % 50 == 49) begin
        dump_and_compare();
      end
    end
  endfunction

  int    iterations = 1000;
  int    seed = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_state = 32'(seed);
    end
    void'($value$plusargs("iterations=%d", iterations));
    for (int element = 0; element < ELEMENTS; element++) begin
      sp_cfg_req[element] = 1'b0;
      sp_cfg_we[element] = 1'b0;
      sp_cfg_addr[element] = '0;
      sp_cfg_wdata[element] = '0;
      model_merge[element] = 1'b0;
      for (int index = 0; index < 16; index++) begin
        model_registers[element][index] = '0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        model_pending[element][slot] = '0;
      end
      for (int slot = 0; slot < 8; slot++) begin
        expected[element][slot] = '0;
        expected_read[element][slot] = 1'b0;
      end
    end

    // reset, then known scratchpad contents
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    start_test("reset and scratchpad load");
    for (int word = 0; word < 256; word++) begin
      config_access(1'b1, 8'(word), random32(), random32());
    end
    finish_test();

    test_config();
    finish_test();
    test_alu();
    finish_test();
    test_multiply();
    finish_test();
    test_visibility();
    finish_test();
    test_load();
    finish_test();
    test_store();
    finish_test();
    test_scratch_busy();
    finish_test();
    test_access_errors();
    finish_test();
    test_illegal();
    finish_test();
    test_random(iterations);
    finish_test();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%0d mismatches", total_errors);
    end
    running = 1'b0;
  end

endmodule
