package topaz_bench_pkg;

  // the functions here are static class methods because the simulator builds a class method once,
  // where it copies a module function into every call site

  localparam int ELEMENTS = topaz_pkg::N_PE;
  localparam logic [31:0] ID_VALUE = 32'h544F5041;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CROSS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0140;
  localparam logic [15:0] ADDRESS_IRQ_MASK = 16'h0144;

  localparam int REG_CTRL = 'h000;
  localparam int REG_STATUS = 'h001;
  localparam int REG_ERROR = 'h002;
  localparam int REG_MODE = 'h003;
  localparam int REG_WIDTH = 'h004;
  localparam int REG_HEIGHT = 'h005;
  localparam int REG_PIXEL_START = 'h006;
  localparam int REG_PIXEL_LENGTH = 'h007;
  localparam int REG_FRAME_START = 'h008;
  localparam int REG_FRAME_LENGTH = 'h009;
  localparam int REG_INFO = 'h00A;

  // STATUS of a running tile that waits for a start of frame
  localparam logic [31:0] STATUS_WAITING = 32'h0;

  localparam int COUNT_IN = 0;
  localparam int COUNT_OUT = 1;
  localparam int COUNT_IN_STALL = 2;
  localparam int COUNT_OUT_STALL = 3;
  localparam int COUNT_FRAMES = 4;
  localparam int COUNT_ERRORS = 5;

  localparam int KIND_NONE = 0;
  localparam int KIND_PLUS_ONE = 1;
  localparam int KIND_PLUS_THREE = 2;
  localparam int KIND_HISTOGRAM = 3;
  localparam int KIND_COUNT = 4;
  localparam int KIND_GUARD = 5;
  localparam int KIND_EDGE = 6;
  localparam int KIND_COPY = 7;
  localparam int KIND_PROBE = 8;

  localparam int PROGRAM_BUNDLES = 34;
  localparam int COPY_START = 34;
  localparam int PROBE_START = 42;
  localparam int STORED_BUNDLES = 50;
  localparam int COUNT_WORD = 255;

  localparam int INPUT_WORDS = 262144;
  localparam int OUTPUT_PAIRS = 131072;
  localparam int SCRIPT_WORDS = 65536;
  localparam logic [31:0] UNWRITTEN = 32'hBAADF00D;

  localparam int STEP_BEAT = 0;
  localparam int STEP_POLL = 1;
  localparam int STEP_WAIT = 2;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;

  localparam int WAITS_ANY = 0;
  localparam int WAITS_NONE = 1;
  localparam int WAITS_SOME = 2;

  typedef struct {
    int kind;
    bit select;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int other_wait;
    bit cancel;
    int outcome;
    int waits;
    int limit;
    int slot;
    bit pipelined;
  } step_t;

  function automatic logic [31:0] scramble(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [15:0] tile_address(int tile, int word);
    return 16'(32'h4000 + 32'h2000 * tile + 4 * word);
  endfunction

  function automatic logic [15:0] route_address(int sink);
    return 16'(32'h0100 + 4 * sink);
  endfunction

  function automatic logic [15:0] count_address(int tile, int counter);
    return 16'(32'h0200 + 32'h20 * tile + 4 * counter);
  endfunction

  function automatic int tile_source(int tile, int plane);
    return 2 + 3 * tile + plane;
  endfunction

  // reporting and random numbers

  class bench;
    static string phase = "start";
    static int error_count = 0;
    static int error_limit = 40;
    static bit stopping = 1'b0;
    static logic [31:0] random_state = 32'h2545F491;

    // $finish takes effect at the end of the time step, so later messages are suppressed to keep
    // BENCH FAIL the last line
    static function void fail(string message);
      if (stopping)
        return;
      stopping = 1'b1;
      $display("ERROR at %0.3f ns in %s: %s", $realtime / 1ns, phase, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    static function void error(string message);
      if (stopping)
        return;
      error_count++;
      $display("ERROR at %0.3f ns in %s: %s", $realtime / 1ns, phase, message);
      if (error_count >= error_limit)
        fail("too many errors");
    endfunction

    static function void say(string message);
      if (!stopping)
        $display("%s", message);
    endfunction

    static function int pick(int limit);
      random_state = scramble(random_state);
      return int'(random_state % limit);
    endfunction
  endclass

  // bus steps, executed in order by the bench's step sequencer

  class bus;
    static step_t steps[$];
    static string notes[$];

    static function step_t make(bit write, logic [15:0] addr, logic [31:0] data);
      step_t step;
      step.kind = STEP_BEAT;
      step.select = 1'b1;
      step.trans = 2'b10;
      step.write = write;
      step.size = 3'd2;
      step.addr = addr;
      step.data = data;
      step.mask = 32'hFFFFFFFF;
      step.other_wait = 0;
      step.cancel = 1'b0;
      step.outcome = EXPECT_OKAY;
      step.waits = WAITS_ANY;
      step.limit = 0;
      step.slot = -1;
      step.pipelined = 1'b0;
      return step;
    endfunction

    static function void add(step_t step);
      steps.push_back(step);
      notes.push_back(bench::phase);
    endfunction

    static function void write_ok(logic [15:0] addr, logic [31:0] data);
      add(make(1'b1, addr, data));
    endfunction

    static function void write_fails(logic [15:0] addr, logic [31:0] data);
      step_t step;
      step = make(1'b1, addr, data);
      step.outcome = EXPECT_ERROR;
      add(step);
    endfunction

    static function void read_check(logic [15:0] addr, logic [31:0] data);
      add(make(1'b0, addr, data));
    endfunction

    static function void read_fails(logic [15:0] addr);
      step_t step;
      step = make(1'b0, addr, '0);
      step.outcome = EXPECT_ERROR;
      add(step);
    endfunction

    static function void read_save(logic [15:0] addr, int slot);
      step_t step;
      step = make(1'b0, addr, '0);
      step.mask = '0;
      step.slot = slot;
      add(step);
    endfunction

    static function void poll_until(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, int limit);
      step_t step;
      step = make(1'b0, addr, value);
      step.kind = STEP_POLL;
      step.mask = mask;
      step.limit = limit;
      add(step);
    endfunction

    static function void pause_clk(int cycles);
      step_t step;
      step = make(1'b0, '0, '0);
      step.kind = STEP_WAIT;
      step.limit = cycles;
      add(step);
    endfunction

    // issued without waiting for the transfer before it
    static function void pipelined(bit select, bit [1:0] trans, bit write, bit [2:0] size, logic [15:0] addr,
                                   logic [31:0] data, logic [31:0] mask, int other_wait, int outcome, int waits);
      step_t step;
      step = make(write, addr, data);
      step.select = select;
      step.trans = trans;
      step.size = size;
      step.mask = mask;
      step.other_wait = other_wait;
      step.outcome = outcome;
      step.waits = waits;
      step.pipelined = 1'b1;
      add(step);
    endfunction

    static function void pipe_write(logic [15:0] addr, logic [31:0] data, int outcome);
      pipelined(1'b1, 2'b10, 1'b1, 3'd2, addr, data, '0, 0, outcome, WAITS_ANY);
    endfunction

    static function void pipe_read(logic [15:0] addr, logic [31:0] data, int outcome, int waits);
      pipelined(1'b1, 2'b10, 1'b0, 3'd2, addr, data, 32'hFFFFFFFF, 0, outcome, waits);
    endfunction

    static function void pipe_sized(bit write, bit [2:0] size, logic [15:0] addr, logic [31:0] data, int outcome);
      pipelined(1'b1, 2'b10, write, size, addr, data, '0, 0, outcome, WAITS_ANY);
    endfunction

    // IDLE or BUSY with hsel high: OKAY without wait states and no effect
    static function void pipe_idle(bit [1:0] trans, bit write, bit [2:0] size, logic [15:0] addr, logic [31:0] data);
      pipelined(1'b1, trans, write, size, addr, data, '0, 0, EXPECT_OKAY, WAITS_NONE);
    endfunction

    // a write that the master cancels when the transfer before it gets an ERROR response
    static function void pipe_cancelled(logic [15:0] addr, logic [31:0] data);
      step_t step;
      step = make(1'b1, addr, data);
      step.cancel = 1'b1;
      step.outcome = EXPECT_ANY;
      step.pipelined = 1'b1;
      add(step);
    endfunction

    // a transfer to another slave, which holds hready low for other_wait cycles of its data phase
    static function void pipe_other(bit write, logic [15:0] addr, logic [31:0] data, int other_wait);
      pipelined(1'b0, 2'b10, write, 3'd2, addr, data, '0, other_wait, EXPECT_ANY, WAITS_ANY);
    endfunction
  endclass

  // the bench's own kernels, tile settings and expected frames

  class frames;
    static logic [31:0] input_words[INPUT_WORDS];
    static int input_queued_end = 0;
    static logic [17:0] expect_high[OUTPUT_PAIRS];
    static logic [31:0] expect_low[OUTPUT_PAIRS];
    static int expect_end = 0;
    static int route_of[9];
    static int kind_of[6];
    static int width_of[6];
    static int height_of[6];
    static int histogram[6][4][16];
    static int pixel_count[6][4];
    static logic [63:0] program_bundles[STORED_BUNDLES];

    static function void clear();
      input_queued_end = 0;
      expect_end = 0;
      for (int sink = 0; sink < 9; sink++)
        route_of[sink] = 0;
      for (int tile = 0; tile < 6; tile++)
        kind_of[tile] = KIND_NONE;
    endfunction

    static function void push_input(logic [31:0] word);
      if (input_queued_end >= INPUT_WORDS)
        bench::fail("input buffer overflow");
      else
        input_words[input_queued_end++] = word;
    endfunction

    static function void push_expect(logic [47:0] data, bit user, bit last);
      if (expect_end >= OUTPUT_PAIRS) begin
        bench::fail("expected output buffer overflow");
      end else begin
        expect_high[expect_end] = {last, user, data[47:32]};
        expect_low[expect_end] = data[31:0];
        expect_end++;
      end
    endfunction

    static function logic [31:0] encode_i(int opcode, int funct3, int rd, int rs1, int imm);
      logic [31:0] value;
      value = {imm[11:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]};
      return value;
    endfunction

    static function logic [31:0] op_lw(int rd, int rs1, int imm);
      return encode_i('b0000011, 2, rd, rs1, imm);
    endfunction

    static function logic [31:0] op_addi(int rd, int rs1, int imm);
      return encode_i('b0010011, 0, rd, rs1, imm);
    endfunction

    static function logic [31:0] op_andi(int rd, int rs1, int imm);
      return encode_i('b0010011, 7, rd, rs1, imm);
    endfunction

    static function logic [31:0] op_slli(int rd, int rs1, int shift);
      return encode_i('b0010011, 1, rd, rs1, shift);
    endfunction

    static function logic [31:0] encode_r(int funct7, int funct3, int rd, int rs1, int rs2);
      logic [31:0] value;
      value = {funct7[6:0], rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], 7'b0110011};
      return value;
    endfunction

    static function logic [31:0] op_add(int rd, int rs1, int rs2);
      return encode_r(0, 0, rd, rs1, rs2);
    endfunction

    static function logic [31:0] op_sub(int rd, int rs1, int rs2);
      return encode_r('h20, 0, rd, rs1, rs2);
    endfunction

    static function logic [31:0] op_sltu(int rd, int rs1, int rs2);
      return encode_r(0, 3, rd, rs1, rs2);
    endfunction

    static function logic [31:0] op_mul(int rd, int rs1, int rs2);
      return encode_r(1, 0, rd, rs1, rs2);
    endfunction

    static function logic [31:0] encode_s(int funct3, int rs2, int rs1, int imm);
      logic [31:0] value;
      value = {imm[11:5], rs2[4:0], rs1[4:0], funct3[2:0], imm[4:0], 7'b0100011};
      return value;
    endfunction

    static function logic [31:0] op_sb(int rs2, int rs1, int imm);
      return encode_s(0, rs2, rs1, imm);
    endfunction

    static function logic [31:0] op_sh(int rs2, int rs1, int imm);
      return encode_s(1, rs2, rs1, imm);
    endfunction

    static function logic [31:0] op_sw(int rs2, int rs1, int imm);
      return encode_s(2, rs2, rs1, imm);
    endfunction

    static function logic [31:0] op_lui(int rd, int upper);
      logic [31:0] value;
      value = {upper[19:0], rd[4:0], 7'b0110111};
      return value;
    endfunction

    // plus one at bundles 0 to 3: planes (sample + 1, x, y)
    // plus three at bundles 4 to 7: planes (sample + 3, y, x)
    // histogram at bundles 8 to 15: planes (sample, x, y), and word (sample & 15) of the scratchpad counts up
    // count at bundles 16 to 19: plus one, and x6 counts the iterations
    // count frame kernel at bundles 20 to 23: adds x6 to scratchpad word 255 and clears x6
    // guarded access at bundles 24 to 29: plus one, and a load from 0x480 that becomes the unaligned 0x481
    // when x >= WIDTH
    // window edges at bundles 30 to 33, 5x5 only: planes (x + 1, y - 2), (x + 2, y - 2) and (x + 2, y + 2)
    // copy at bundles 34 to 41: plane 0 is the centre sample
    // probe at bundles 42 to 49: slot 0 of bundle j stores x15 to scratchpad word j, and slot 1 sends x12 from
    // before the iteration on plane 2, loads the centre into x12, squares x12 into x13, sends x13 on plane 1,
    // loads the left sample into x11 and counts the iterations in x15
    static function void build_program();
      logic [31:0] nop;
      nop = 32'h00000013;
      program_bundles[0] = {op_lw(2, 0, 'h480), op_lw(1, 0, 'h430)};
      program_bundles[1] = {nop, op_lw(3, 0, 'h484)};
      program_bundles[2] = {op_sw(2, 0, 'h4C4), op_addi(1, 1, 1)};
      program_bundles[3] = {op_sw(3, 0, 'h4C8), op_sw(1, 0, 'h4C0)};
      program_bundles[4] = {op_lw(2, 0, 'h480), op_lw(1, 0, 'h430)};
      program_bundles[5] = {nop, op_lw(3, 0, 'h484)};
      program_bundles[6] = {op_sw(2, 0, 'h4C8), op_addi(1, 1, 3)};
      program_bundles[7] = {op_sw(3, 0, 'h4C4), op_sw(1, 0, 'h4C0)};
      program_bundles[8] = {op_lw(4, 0, 'h480), op_lw(1, 0, 'h430)};
      program_bundles[9] = {nop, op_lw(5, 0, 'h484)};
      program_bundles[10] = {op_sw(1, 0, 'h4C0), op_andi(2, 1, 15)};
      program_bundles[11] = {op_sw(4, 0, 'h4C4), op_slli(2, 2, 2)};
      program_bundles[12] = {op_sw(5, 0, 'h4C8), op_lw(3, 2, 0)};
      program_bundles[13] = {nop, nop};
      program_bundles[14] = {nop, op_addi(3, 3, 1)};
      program_bundles[15] = {nop, op_sw(3, 2, 0)};
      program_bundles[16] = {op_lw(2, 0, 'h480), op_lw(1, 0, 'h430)};
      program_bundles[17] = {op_addi(6, 6, 1), op_lw(3, 0, 'h484)};
      program_bundles[18] = {op_sw(2, 0, 'h4C4), op_addi(1, 1, 1)};
      program_bundles[19] = {op_sw(3, 0, 'h4C8), op_sw(1, 0, 'h4C0)};
      program_bundles[20] = {nop, op_lw(7, 0, 4 * COUNT_WORD)};
      program_bundles[21] = {nop, nop};
      program_bundles[22] = {op_addi(6, 0, 0), op_add(7, 7, 6)};
      program_bundles[23] = {nop, op_sw(7, 0, 4 * COUNT_WORD)};
      program_bundles[24] = {op_lw(9, 0, 'h48C), op_lw(8, 0, 'h480)};
      program_bundles[25] = {op_lw(3, 0, 'h484), op_lw(1, 0, 'h430)};
      program_bundles[26] = {op_addi(11, 0, 'h481), op_sltu(10, 8, 9)};
      program_bundles[27] = {op_sw(8, 0, 'h4C4), op_sub(11, 11, 10)};
      program_bundles[28] = {op_sw(3, 0, 'h4C8), op_addi(1, 1, 1)};
      program_bundles[29] = {op_sw(1, 0, 'h4C0), op_lw(12, 11, 0)};
      program_bundles[30] = {op_lw(2, 0, 'h410), op_lw(1, 0, 'h40C)};
      program_bundles[31] = {nop, op_lw(3, 0, 'h460)};
      program_bundles[32] = {op_sw(2, 0, 'h4C4), op_sw(1, 0, 'h4C0)};
      program_bundles[33] = {nop, op_sw(3, 0, 'h4C8)};
      program_bundles[34] = {nop, op_lw(1, 0, 'h430)};
      program_bundles[35] = {nop, nop};
      program_bundles[36] = {nop, op_sw(1, 0, 'h4C0)};
      for (int b = 37; b < 42; b++)
        program_bundles[b] = {nop, nop};
      program_bundles[42] = {op_sw(12, 0, 'h4C8), op_sw(15, 0, 0)};
      program_bundles[43] = {op_lw(12, 0, 'h430), op_sw(15, 0, 4)};
      program_bundles[44] = {op_mul(13, 12, 12), op_sw(15, 0, 8)};
      program_bundles[45] = {op_sw(13, 0, 'h4C4), op_sw(15, 0, 12)};
      program_bundles[46] = {op_lw(11, 0, 'h42C), op_sw(15, 0, 16)};
      program_bundles[47] = {nop, op_sw(15, 0, 20)};
      program_bundles[48] = {nop, op_sw(15, 0, 24)};
      program_bundles[49] = {op_addi(15, 15, 1), op_sw(15, 0, 28)};
    endfunction

    static function void load_program(int tile, int count = 16, int first = 0);
      for (int b = first; b < first + count; b++) begin
        bus::write_ok(tile_address(tile, 'h200 + 2 * b), program_bundles[b][31:0]);
        bus::write_ok(tile_address(tile, 'h201 + 2 * b), program_bundles[b][63:32]);
      end
    endfunction

    static function void configure_tile(int tile, int kind, bit window5, int width, int height);
      int start;
      int length;
      case (kind)
        KIND_PLUS_ONE: start = 0;
        KIND_PLUS_THREE: start = 4;
        KIND_HISTOGRAM: start = 8;
        KIND_COUNT: start = 16;
        KIND_GUARD: start = 24;
        KIND_COPY: start = COPY_START;
        KIND_PROBE: start = PROBE_START;
        default: start = 30;
      endcase
      length = kind == KIND_HISTOGRAM || kind == KIND_COPY || kind == KIND_PROBE ? 8 : kind == KIND_GUARD ? 6 : 4;
      bus::write_ok(tile_address(tile, REG_MODE), {31'd0, window5});
      bus::write_ok(tile_address(tile, REG_WIDTH), width);
      bus::write_ok(tile_address(tile, REG_HEIGHT), height);
      bus::write_ok(tile_address(tile, REG_PIXEL_START), start);
      bus::write_ok(tile_address(tile, REG_PIXEL_LENGTH), length);
      if (kind == KIND_COUNT)
        bus::write_ok(tile_address(tile, REG_FRAME_START), 20);
      bus::write_ok(tile_address(tile, REG_FRAME_LENGTH), kind == KIND_COUNT ? 4 : 0);
      kind_of[tile] = kind;
      width_of[tile] = width;
      height_of[tile] = height;
    endfunction

    static function void set_route(int sink, int source);
      bus::write_ok(route_address(sink), source);
      route_of[sink] = source;
    endfunction

    static function void start_tile(int tile);
      bus::write_ok(tile_address(tile, REG_CTRL), 1);
      bus::poll_until(tile_address(tile, REG_STATUS), 1, 0, 400);
    endfunction

    static function void stop_tile(int tile);
      bus::write_ok(tile_address(tile, REG_CTRL), 0);
    endfunction

    static function void wait_stopped(int tile, int limit);
      bus::poll_until(tile_address(tile, REG_STATUS), 1, 1, limit);
    endfunction

    static function void check_reg(int tile, int word, logic [31:0] expected);
      bus::read_check(tile_address(tile, word), expected);
    endfunction

    static function int sample_at(int x, int y, int frame);
      return (x * 37 + y * 101 + frame * 523 + 7) & 'hFFF;
    endfunction

    // the window mirrors at the frame edges without repeating the edge sample
    static function int mirror(int position, int size);
      if (position < 0)
        return -position;
      if (position >= size)
        return 2 * (size - 1) - position;
      return position;
    endfunction

    // follows the routes upstream through tiles that run the bench's own kernels
    static function int plane_value(int source, int x, int y, int frame);
      int increment;
      int current;
      int tile;
      int plane;
      increment = 0;
      current = source;
      for (int step = 0; step < 8; step++) begin
        if (current == 1)
          return (sample_at(x, y, frame) + increment) & 'hFFF;
        if (current < 2 || current > 19)
          return -1;
        tile = (current - 2) / 3;
        plane = (current - 2) % 3;
        if (kind_of[tile] == KIND_EDGE) begin
          x = mirror(x + (plane == 0 ? 1 : 2), width_of[tile]);
          y = mirror(y + (plane == 2 ? 2 : -2), height_of[tile]);
          current = route_of[tile];
        end else if (kind_of[tile] == KIND_COPY) begin
          if (plane != 0)
            return 0;
          current = route_of[tile];
        end else if (plane == 0) begin
          if (kind_of[tile] == KIND_PLUS_ONE || kind_of[tile] == KIND_COUNT || kind_of[tile] == KIND_GUARD)
            increment += 1;
          else if (kind_of[tile] == KIND_PLUS_THREE)
            increment += 3;
          current = route_of[tile];
        end else if ((plane == 1) == (kind_of[tile] != KIND_PLUS_THREE)) begin
          return (x + increment) & 'hFFF;
        end else begin
          return (y + increment) & 'hFFF;
        end
      end
      return -1;
    endfunction

    static function void queue_input(int width, int height, int frame);
      logic [31:0] word;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          word = sample_at(x, y, frame);
          word[15:12] = 4'(bench::pick(16));
          word[16] = x == 0 && y == 0;
          word[17] = x == width - 1;
          push_input(word);
        end
    endfunction

    static function logic [47:0] output_value(int x, int y, int frame);
      logic [47:0] data;
      data = '0;
      for (int plane = 0; plane < 3; plane++)
        if (route_of[6 + plane] != 0)
          data[16 * plane +: 12] = 12'(plane_value(route_of[6 + plane], x, y, frame));
      return data;
    endfunction

    // dummy pixels leave the histogram and the pixel count alone
    static function void queue_expected(int width, int height, int frame);
      int value;
      bit routed;
      routed = route_of[6] != 0 || route_of[7] != 0 || route_of[8] != 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          if (routed)
            push_expect(output_value(x, y, frame), x == 0 && y == 0, x == width - 1);
      for (int tile = 0; tile < 6; tile++) begin
        if (kind_of[tile] == KIND_HISTOGRAM)
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++) begin
              value = plane_value(route_of[tile], x, y, frame);
              histogram[tile][x % ELEMENTS][value & 15]++;
            end
        if (kind_of[tile] == KIND_COUNT)
          for (int x = 0; x < width; x++)
            pixel_count[tile][x % ELEMENTS] += height;
      end
    endfunction

    static function void queue_frame(int width, int height, int frame);
      queue_input(width, height, frame);
      queue_expected(width, height, frame);
    endfunction

    static function void clear_histogram(int tile);
      for (int element = 0; element < ELEMENTS; element++)
        for (int bin = 0; bin < 16; bin++) begin
          bus::write_ok(tile_address(tile, 'h400 + 'h100 * element + bin), 0);
          histogram[tile][element][bin] = 0;
        end
    endfunction

    static function void check_histogram(int tile);
      for (int element = 0; element < ELEMENTS; element++)
        for (int bin = 0; bin < 16; bin++)
          bus::read_check(tile_address(tile, 'h400 + 'h100 * element + bin), histogram[tile][element][bin]);
    endfunction

    static function void clear_count(int tile);
      for (int element = 0; element < ELEMENTS; element++) begin
        bus::write_ok(tile_address(tile, 'h400 + 'h100 * element + COUNT_WORD), 0);
        pixel_count[tile][element] = 0;
      end
    endfunction
  endclass

endpackage
