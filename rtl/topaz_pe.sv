module topaz_pe
  import topaz_pkg::*;
#(
  parameter int ELEMENT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [63:0]            bundle,
  input  logic                   bundle_valid,
  input  logic [7:0]             bundle_pc,
  input  logic                   bundle_first,
  input  logic                   bundle_last,
  input  logic                   bundle_frame,
  input  logic [WIDTH_BITS-1:0]  group_x,
  input  logic [HEIGHT_BITS-1:0] group_y,
  input  logic [WIDTH_BITS-1:0]  width,
  input  logic [HEIGHT_BITS-1:0] height,
  input  logic                   window5,
  input  logic [WINDOW_BITS-1:0] window,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  output logic                   busy,
  output logic                   err_illegal,
  output logic                   err_slot1,
  output logic                   err_busy,
  output logic                   err_access,
  input  logic                   sp_cfg_req,
  input  logic                   sp_cfg_we,
  input  logic [7:0]             sp_cfg_addr,
  input  logic [31:0]            sp_cfg_wdata,
  output logic [31:0]            sp_cfg_rdata
);

  // operand sources in E
  localparam int FROM_MEMORY0 = 0;
  localparam int FROM_MEMORY1 = 1;
  localparam int FROM_WRITEBACK0 = 2;
  localparam int FROM_WRITEBACK1 = 3;
  localparam int FROM_REGISTER = 4;
  localparam int MEMORY0_HIDDEN = 5;

  // values registered into M, one-hot
  localparam int RESULT_ALU = 0;
  localparam int RESULT_PRODUCT = 1;
  localparam int RESULT_PIXEL = 2;
  localparam int RESULT_STORE = 3;

  // forwarding selects, made in D
  // a slot 0 result is hidden when slot 1 of the same bundle writes the register. whether a
  // slot 1 load is performed is known only at the end of its E stage, so that case is settled
  // in E by MEMORY0_HIDDEN.
  function automatic logic [5:0] forward_select(
    input logic [3:0]      source,
    input logic [1:0]      next_alu_write,
    input logic            next_slot1_write,
    input logic            next_slot1_load,
    input logic [1:0][3:0] next_destination,
    input logic [1:0]      older_write,
    input logic [1:0][3:0] older_destination
  );
    logic same1;
    logic writeback1;
    logic writeback0;

    same1 = next_destination[1] == source;
    writeback1 = older_write[1] && older_destination[1] == source;
    writeback0 = older_write[0] && older_destination[0] == source && !writeback1;
    forward_select[FROM_MEMORY1] = next_alu_write[1] && same1;
    forward_select[FROM_MEMORY0] = next_alu_write[0] && next_destination[0] == source && !(next_slot1_write && same1);
    forward_select[MEMORY0_HIDDEN] = next_slot1_load && same1;
    forward_select[FROM_WRITEBACK0] = writeback0;
    forward_select[FROM_WRITEBACK1] = writeback1;
    forward_select[FROM_REGISTER] = !writeback0 && !writeback1;
  endfunction

  // operand mux in E
  // the late slot 1 load flag drives only the last 2:1 select, to keep it off the data path
  function automatic logic [31:0] forward(
    input logic [5:0]       select,
    input logic             slot1_loaded,
    input logic [31:0]      register_value,
    input logic [1:0][31:0] memory_value,
    input logic [1:0][31:0] writeback_value
  );
    logic [31:0] older;
    logic [31:0] newer;
    logic        use_newer;

    older = {32{select[FROM_REGISTER]}} & register_value;
    older = older | ({32{select[FROM_WRITEBACK0]}} & writeback_value[0]);
    older = older | ({32{select[FROM_WRITEBACK1]}} & writeback_value[1]);
    newer = select[FROM_MEMORY1] ? memory_value[1] : memory_value[0];
    use_newer = select[FROM_MEMORY1] || (select[FROM_MEMORY0] && !(select[MEMORY0_HIDDEN] && slot1_loaded));
    forward = use_newer ? newer : older;
  endfunction

  // stage valid bits
  logic id_valid;
  logic ex_valid;
  logic mem_valid;
  logic wb_valid;

  assign busy = id_valid || ex_valid || mem_valid || wb_valid;

  // clock gate
  // the gate is open through reset and while a bundle arrives or is in flight. with it closed
  // every stage is empty, so the skipped edges would load only values that nobody reads.
  logic pipeline_clk;
  logic pipeline_enable;

  assign pipeline_enable = !rst_n || bundle_valid || busy;

  topaz_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (pipeline_enable),
    .scan_en (scan_en),
    .gclk    (pipeline_clk)
  );

  // bundle register
  logic [63:0]            id_bundle;
  logic [7:0]             id_pc;
  logic                   id_first;
  logic                   id_last;
  logic                   id_frame;
  logic [WIDTH_BITS-1:0]  id_group_x;
  logic [HEIGHT_BITS-1:0] id_group_y;
  logic [WIDTH_BITS-1:0]  id_width;
  logic [HEIGHT_BITS-1:0] id_height;
  logic                   id_window5;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
    end else begin
      id_valid <= bundle_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    id_bundle <= bundle;
    id_pc <= bundle_pc;
    id_first <= bundle_first;
    id_last <= bundle_last;
    id_frame <= bundle_frame;
    id_group_x <= group_x;
    id_group_y <= group_y;
    id_width <= width;
    id_height <= height;
    id_window5 <= window5;
  end

  // decode
  logic [1:0]       id_legal;
  logic [1:0][3:0]  id_read1;
  logic [1:0][3:0]  id_read2;
  logic [1:0][3:0]  id_source1;
  logic [1:0][3:0]  id_source2;
  logic [1:0][3:0]  id_destination;
  logic [1:0]       id_pc_operand;
  logic [1:0]       id_zero_operand;
  logic [1:0]       id_immediate_operand;
  logic [1:0][31:0] id_immediate;
  logic [1:0][3:0]  id_alu_operation;
  logic [1:0]       id_alu_write;
  logic [1:0]       id_multiply_write;
  logic [1:0]       id_load;
  logic [1:0]       id_store;
  logic [1:0][1:0]  id_size;
  logic [1:0]       id_zero_extend;

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    topaz_pe_decode u_decode (
      .instruction       (id_bundle[32*slot +: 32]),
      .legal             (id_legal[slot]),
      .read1             (id_read1[slot]),
      .read2             (id_read2[slot]),
      .source1           (id_source1[slot]),
      .source2           (id_source2[slot]),
      .destination       (id_destination[slot]),
      .pc_operand        (id_pc_operand[slot]),
      .zero_operand      (id_zero_operand[slot]),
      .immediate_operand (id_immediate_operand[slot]),
      .immediate         (id_immediate[slot]),
      .alu_operation     (id_alu_operation[slot]),
      .alu_write         (id_alu_write[slot]),
      .multiply_write    (id_multiply_write[slot]),
      .load              (id_load[slot]),
      .store             (id_store[slot]),
      .size              (id_size[slot]),
      .zero_extend       (id_zero_extend[slot])
    );
  end

  // register file
  logic [3:0][31:0] register_data;
  logic [1:0]       wb_write;
  logic [1:0][3:0]  wb_destination;
  logic [1:0][31:0] wb_result;

  topaz_pe_regfile u_regfile (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .read_address  ({id_read2[1], id_read1[1], id_read2[0], id_read1[0]}),
    .read_data     (register_data),
    .write_enable  (wb_write),
    .write_address (wb_destination),
    .write_data    (wb_result)
  );

  // operands and forwarding selects
  logic [1:0]       ex_alu_write;
  logic [1:0]       ex_multiply_write;
  logic [1:0]       ex_load_write;
  logic [1:0]       ex_write;
  logic [1:0][3:0]  ex_destination;
  logic [1:0]       mem_write;
  logic [1:0][3:0]  mem_destination;
  logic [1:0][31:0] id_operand_a;
  logic [1:0][31:0] id_operand_b;
  logic [1:0][5:0]  id_select_a;
  logic [1:0][5:0]  id_select_b;
  logic [1:0][3:0]  id_result_select;

  for (genvar slot = 0; slot < 2; slot++) begin : g_operand
    always_comb begin
      if (id_pc_operand[slot]) begin
        id_operand_a[slot] = {21'd0, id_pc, 1'(slot), 2'b00};
      end else if (id_zero_operand[slot]) begin
        id_operand_a[slot] = 32'd0;
      end else begin
        id_operand_a[slot] = register_data[2*slot];
      end
    end

    assign id_operand_b[slot] = id_immediate_operand[slot] ? id_immediate[slot] : register_data[2*slot+1];
    assign id_select_a[slot] = forward_select(id_source1[slot], ex_alu_write, ex_alu_write[1] || ex_multiply_write[1], ex_load_write[1], ex_destination, mem_write, mem_destination);
    assign id_select_b[slot] = forward_select(id_source2[slot], ex_alu_write, ex_alu_write[1] || ex_multiply_write[1], ex_load_write[1], ex_destination, mem_write, mem_destination);
    assign id_result_select[slot][RESULT_ALU] = !id_multiply_write[slot] && !id_load[slot] && !id_store[slot];
    assign id_result_select[slot][RESULT_PRODUCT] = id_multiply_write[slot];
    assign id_result_select[slot][RESULT_PIXEL] = id_load[slot];
    assign id_result_select[slot][RESULT_STORE] = id_store[slot];
  end

  // a dummy pixel past the line's end executes its iteration as NOPs
  logic id_live;

  assign id_live = id_valid && (id_frame || 16'(id_group_x) + 16'(ELEMENT) < 16'(id_width));

  // D/E register
  logic [1:0][3:0]        ex_alu_operation;
  logic [1:0]             ex_load;
  logic [1:0]             ex_store;
  logic [1:0][1:0]        ex_size;
  logic [1:0]             ex_zero_extend;
  logic [1:0][31:0]       ex_register_a;
  logic [1:0][31:0]       ex_register_b;
  logic [1:0][10:0]       ex_offset;
  logic [1:0][5:0]        ex_select_a;
  logic [1:0][5:0]        ex_select_b;
  logic [1:0][3:0]        ex_result_select;
  logic [1:0][3:0]        ex_source1;
  logic [1:0][3:0]        ex_source2;
  logic                   ex_first;
  logic                   ex_last;
  logic                   ex_frame;
  logic [WIDTH_BITS-1:0]  ex_group_x;
  logic [HEIGHT_BITS-1:0] ex_group_y;
  logic [WIDTH_BITS-1:0]  ex_width;
  logic [HEIGHT_BITS-1:0] ex_height;
  logic                   ex_window5;
  logic                   ex_error_illegal;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_alu_write <= 2'b00;
      ex_multiply_write <= 2'b00;
      ex_load <= 2'b00;
      ex_load_write <= 2'b00;
      ex_store <= 2'b00;
      ex_error_illegal <= 1'b0;
    end else begin
      ex_valid <= id_valid;
      ex_alu_write <= {2{id_live}} & id_alu_write;
      ex_multiply_write <= {2{id_live}} & id_multiply_write;
      ex_load <= {2{id_live}} & id_load;
      ex_load_write <= {2{id_live}} & id_load & {id_destination[1] != 4'd0, id_destination[0] != 4'd0};
      ex_store <= {2{id_live}} & id_store;
      ex_error_illegal <= id_live && !(&id_legal);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    ex_alu_operation <= id_alu_operation;
    ex_destination <= id_destination;
    ex_size <= id_size;
    ex_zero_extend <= id_zero_extend;
    ex_register_a <= id_operand_a;
    ex_register_b <= id_operand_b;
    ex_offset <= {id_immediate[1][10:0], id_immediate[0][10:0]};
    ex_select_a <= id_select_a;
    ex_select_b <= id_select_b;
    ex_result_select <= id_result_select;
    ex_source1 <= id_source1;
    ex_source2 <= id_source2;
    ex_first <= id_first;
    ex_last <= id_last;
    ex_frame <= id_frame;
    ex_group_x <= id_group_x;
    ex_group_y <= id_group_y;
    ex_width <= id_width;
    ex_height <= id_height;
    ex_window5 <= id_window5;
  end

  // forwarding
  logic [1:0][31:0] mem_data;
  logic [1:0][31:0] ex_operand_a;
  logic [1:0][31:0] ex_operand_b;

  for (genvar slot = 0; slot < 2; slot++) begin : g_forward
    assign ex_operand_a[slot] = forward(ex_select_a[slot], mem_write[1], ex_register_a[slot], mem_data, wb_result);
    assign ex_operand_b[slot] = forward(ex_select_b[slot], mem_write[1], ex_register_b[slot], mem_data, wb_result);
  end

  // load and store checks, scratchpad request
  logic [1:0]       ex_load_done;
  logic [1:0]       ex_from_scratch;
  logic [1:0]       ex_from_window;
  logic [1:0][4:0]  ex_window_index;
  logic [1:0][15:0] ex_pixel_value;
  logic [1:0][1:0]  ex_byte_offset;
  logic [1:0][2:0]  ex_result_write;
  logic             ex_scratch_enable;
  logic             ex_scratch_write;
  logic             ex_scratch_merge;
  logic [7:0]       ex_scratch_address;
  logic             ex_error_slot1;
  logic             ex_error_busy;
  logic             ex_error_access;
  logic             mem_merge;

  topaz_pe_lsu #(
    .ELEMENT (ELEMENT)
  ) u_lsu (
    .load            (ex_load),
    .store           (ex_store),
    .size            (ex_size),
    .base            ({ex_operand_a[1][10:0], ex_operand_a[0][10:0]}),
    .offset          (ex_offset),
    .scratch_busy    (mem_merge),
    .window5         (ex_window5),
    .frame           (ex_frame),
    .group_x         (ex_group_x),
    .group_y         (ex_group_y),
    .width           (ex_width),
    .height          (ex_height),
    .load_done       (ex_load_done),
    .from_scratch    (ex_from_scratch),
    .from_window     (ex_from_window),
    .window_index    (ex_window_index),
    .pixel_value     (ex_pixel_value),
    .byte_offset     (ex_byte_offset),
    .result_write    (ex_result_write),
    .scratch_enable  (ex_scratch_enable),
    .scratch_write   (ex_scratch_write),
    .scratch_merge   (ex_scratch_merge),
    .scratch_address (ex_scratch_address),
    .error_slot1     (ex_error_slot1),
    .error_busy      (ex_error_busy),
    .error_access    (ex_error_access)
  );

  // ALU and multiplier tree
  logic [1:0][31:0]      ex_alu_result;
  logic [1:0][3:0][31:0] ex_product_rows;
  logic [1:0][31:0]      ex_result;

  for (genvar slot = 0; slot < 2; slot++) begin : g_execute
    topaz_pe_alu u_alu (
      .operation (ex_alu_operation[slot]),
      .operand_a (ex_operand_a[slot]),
      .operand_b (ex_operand_b[slot]),
      .result    (ex_alu_result[slot])
    );

    topaz_pe_mul u_mul (
      .multiplicand (ex_operand_a[slot]),
      .multiplier   (ex_operand_b[slot]),
      .rows         (ex_product_rows[slot])
    );

    assign ex_write[slot] = ex_alu_write[slot] || ex_multiply_write[slot] || (ex_load_done[slot] && ex_load_write[slot]);

    always_comb begin
      ex_result[slot] = {32{ex_result_select[slot][RESULT_ALU]}} & ex_alu_result[slot];
      ex_result[slot] = ex_result[slot] | ({32{ex_result_select[slot][RESULT_PRODUCT]}} & ex_product_rows[slot][0]);
      ex_result[slot] = ex_result[slot] | ({32{ex_result_select[slot][RESULT_PIXEL]}} & {16'd0, ex_pixel_value[slot]});
      ex_result[slot] = ex_result[slot] | ({32{ex_result_select[slot][RESULT_STORE]}} & ex_operand_b[slot]);
    end
  end

  // E/M register
  logic [1:0]            mem_alu_write;
  logic [1:0][2:0]       mem_result_write;
  logic [1:0]            mem_multiply;
  logic [1:0]            mem_load;
  logic [1:0]            mem_from_scratch;
  logic [1:0]            mem_from_window;
  logic [1:0][4:0]       mem_window_index;
  logic [1:0][1:0]       mem_size;
  logic [1:0]            mem_zero_extend;
  logic [1:0][1:0]       mem_byte_offset;
  logic [1:0][2:0][31:0] mem_product_rows;
  logic [7:0]            mem_scratch_address;
  logic                  mem_first;
  logic                  mem_last;
  logic                  mem_frame;
  logic                  mem_error_illegal;
  logic                  mem_error_slot1;
  logic                  mem_error_busy;
  logic                  mem_error_access;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      mem_write <= 2'b00;
      mem_alu_write <= 2'b00;
      mem_result_write <= '0;
      mem_merge <= 1'b0;
      mem_error_illegal <= 1'b0;
      mem_error_slot1 <= 1'b0;
      mem_error_busy <= 1'b0;
      mem_error_access <= 1'b0;
    end else begin
      mem_valid <= ex_valid;
      mem_write <= ex_write;
      mem_alu_write <= ex_alu_write;
      mem_result_write <= ex_result_write;
      mem_merge <= ex_scratch_merge;
      mem_error_illegal <= ex_error_illegal;
      mem_error_slot1 <= ex_error_slot1;
      mem_error_busy <= ex_error_busy;
      mem_error_access <= ex_error_access;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    mem_destination <= ex_destination;
    mem_data <= ex_result;
    for (int slot = 0; slot < 2; slot++) begin
      mem_product_rows[slot] <= ex_product_rows[slot][3:1];
    end
    mem_multiply <= ex_multiply_write;
    mem_load <= ex_load_done;
    mem_from_scratch <= ex_from_scratch;
    mem_from_window <= ex_from_window;
    mem_window_index <= ex_window_index;
    mem_size <= ex_size;
    mem_zero_extend <= ex_zero_extend;
    mem_byte_offset <= ex_byte_offset;
    mem_scratch_address <= ex_scratch_address;
    mem_first <= ex_first;
    mem_last <= ex_last;
    mem_frame <= ex_frame;
  end

  // scratchpad port
  // an SB or SH writes the merged word at the end of M. the port is taken in that cycle, so the
  // next bundle's scratchpad access is dropped as busy.
  logic        scratch_enable;
  logic        scratch_write;
  logic [7:0]  scratch_address;
  logic [31:0] scratch_wdata;
  logic [31:0] scratch_rdata;
  logic [31:0] merged_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (mem_size[0] == 2'd0 && mem_byte_offset[0] == 2'(lane)) begin
        merged_word[8*lane +: 8] = mem_data[0][7:0];
      end else if (mem_size[0] != 2'd0 && mem_byte_offset[0][1] == lane[1]) begin
        merged_word[8*lane +: 8] = mem_data[0][8*lane[0] +: 8];
      end else begin
        merged_word[8*lane +: 8] = scratch_rdata[8*lane +: 8];
      end
    end
  end

  always_comb begin
    if (sp_cfg_req) begin
      scratch_enable = 1'b1;
      scratch_write = sp_cfg_we;
      scratch_address = sp_cfg_addr;
      scratch_wdata = sp_cfg_wdata;
    end else if (mem_merge) begin
      scratch_enable = 1'b1;
      scratch_write = 1'b1;
      scratch_address = mem_scratch_address;
      scratch_wdata = merged_word;
    end else begin
      scratch_enable = ex_scratch_enable;
      scratch_write = ex_scratch_write;
      scratch_address = ex_scratch_address;
      scratch_wdata = ex_operand_b[0];
    end
  end

  topaz_sram_scratch u_scratch (
    .clk   (clk),
    .ce    (scratch_enable),
    .we    (scratch_write),
    .addr  (scratch_address),
    .wdata (scratch_wdata),
    .rdata (scratch_rdata)
  );

  // configuration read data
  logic config_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_read <= 1'b0;
    end else begin
      config_read <= sp_cfg_req && !sp_cfg_we;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      sp_cfg_rdata <= scratch_rdata;
    end
  end

  // load data and product
  logic [1:0][31:0] mem_load_data;
  logic [1:0][31:0] mem_result;

  for (genvar slot = 0; slot < 2; slot++) begin : g_memory
    topaz_pe_load #(
      .ELEMENT (ELEMENT)
    ) u_load (
      .window       (window),
      .window_index (mem_window_index[slot]),
      .from_window  (mem_from_window[slot]),
      .from_scratch (mem_from_scratch[slot]),
      .scratch_data (scratch_rdata),
      .other_data   (mem_data[slot]),
      .size         (mem_size[slot]),
      .zero_extend  (mem_zero_extend[slot]),
      .byte_offset  (mem_byte_offset[slot]),
      .data         (mem_load_data[slot])
    );

    always_comb begin
      if (mem_load[slot]) begin
        mem_result[slot] = mem_load_data[slot];
      end else if (mem_multiply[slot]) begin
        mem_result[slot] = mem_data[slot] + mem_product_rows[slot][0] + mem_product_rows[slot][1] + mem_product_rows[slot][2];
      end else begin
        mem_result[slot] = mem_data[slot];
      end
    end
  end

  // result registers OUT0 to OUT2
  logic [2:0][SAMPLE_BITS-1:0] result_registers;

  always_ff @(posedge pipeline_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (mem_result_write[1][index]) begin
        result_registers[index] <= mem_data[1][SAMPLE_BITS-1:0];
      end else if (mem_result_write[0][index]) begin
        result_registers[index] <= mem_data[0][SAMPLE_BITS-1:0];
      end else if (mem_valid && mem_first) begin
        result_registers[index] <= '0;
      end
    end
  end

  assign res_data = result_registers;

  // M/W register
  logic [1:0] wb_alu_write;
  logic       wb_result_valid;
  logic       wb_error_illegal;
  logic       wb_error_slot1;
  logic       wb_error_busy;
  logic       wb_error_access;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_write <= 2'b00;
      wb_alu_write <= 2'b00;
      wb_result_valid <= 1'b0;
      wb_error_illegal <= 1'b0;
      wb_error_slot1 <= 1'b0;
      wb_error_busy <= 1'b0;
      wb_error_access <= 1'b0;
    end else begin
      wb_valid <= mem_valid;
      wb_write <= mem_write;
      wb_alu_write <= mem_alu_write;
      wb_result_valid <= mem_valid && mem_last && !mem_frame;
      wb_error_illegal <= mem_error_illegal;
      wb_error_slot1 <= mem_error_slot1;
      wb_error_busy <= mem_error_busy;
      wb_error_access <= mem_error_access;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    wb_destination <= mem_destination;
    wb_result <= mem_result;
  end

  assign res_valid = wb_result_valid;
  assign err_illegal = wb_error_illegal;
  assign err_slot1 = wb_error_slot1;
  assign err_busy = wb_error_busy;
  assign err_access = wb_error_access;

  // checks start after six cycles in reset, which only a real reset gives, since the
  // reset pipeline is shorter than that and a random power-up state would fire them
  logic [5:0] reset_history = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], !rst_n};
    if (&reset_history) begin
      checking <= 1'b1;
    end
  end

  // forwarding checks
  // these prove the one-cycle ALU path and the load and MUL latency from the stage registers,
  // independently of the selects made in D
  function automatic logic [1:0] newest_writer(
    input logic [3:0]      source,
    input logic [1:0]      write,
    input logic [1:0][3:0] destination
  );
    newest_writer[1] = source != 4'd0 && write[1] && destination[1] == source;
    newest_writer[0] = source != 4'd0 && write[0] && destination[0] == source && !newest_writer[1];
  endfunction

  for (genvar operand = 0; operand < 4; operand++) begin : g_check
    localparam int SLOT = operand / 2;

    logic [3:0]  source;
    logic [31:0] value;
    logic [31:0] register_value;
    logic [1:0]  memory_writer;
    logic [1:0]  writeback_writer;
    logic [31:0] older_value;

    assign source = operand % 2 == 1 ? ex_source2[SLOT] : ex_source1[SLOT];
    assign value = operand % 2 == 1 ? ex_operand_b[SLOT] : ex_operand_a[SLOT];
    assign register_value = operand % 2 == 1 ? ex_register_b[SLOT] : ex_register_a[SLOT];
    assign memory_writer = newest_writer(source, mem_write, mem_destination);
    assign writeback_writer = newest_writer(source, wb_write, wb_destination);
    assign older_value = writeback_writer[1] ? wb_result[1] : writeback_writer[0] ? wb_result[0] : register_value;

    for (genvar writer = 0; writer < 2; writer++) begin : g_writer
      always_ff @(posedge clk) begin
        if (checking && rst_n && ex_valid && memory_writer[writer] && mem_alu_write[writer]) begin
          assert (value == $past(ex_alu_result[writer]))
          else $error("ALU result of slot %0d not forwarded to the next bundle", writer);
        end
        if (checking && rst_n && ex_valid && memory_writer[writer] && !mem_alu_write[writer]) begin
          assert (value == older_value)
          else $error("load or MUL result of slot %0d seen by the next bundle", writer);
        end
        if (checking && rst_n && ex_valid && memory_writer == 2'b00 && writeback_writer[writer] && !wb_alu_write[writer]) begin
          assert (value == wb_result[writer])
          else $error("load or MUL result of slot %0d not seen two bundles later", writer);
        end
      end
    end
  end

  // scratchpad port use
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(mem_merge && ex_scratch_enable))
      else $error("scratchpad access in the cycle of an SB or SH write");
      assert (!(sp_cfg_req && busy))
      else $error("scratchpad configuration access while the pipeline is busy");
    end
  end

endmodule
