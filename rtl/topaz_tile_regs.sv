module topaz_tile_regs
  import topaz_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        cfg_req,
  input  logic                        cfg_we,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_err,

  output logic                        enable,
  output logic                        stopping,
  output logic                        abort_pulse,
  output logic                        flush,
  output logic                        window5,
  output logic [WIDTH_BITS-1:0]       width,
  output logic [HEIGHT_BITS-1:0]      height,
  output logic [7:0]                  pixel_start,
  output logic [8:0]                  pixel_length,
  output logic [7:0]                  frame_start,
  output logic [8:0]                  frame_length,

  output logic                        prog_req,
  output logic                        prog_we,
  output logic [8:0]                  prog_addr,
  output logic [31:0]                 prog_wdata,
  input  logic [31:0]                 prog_rdata,

  output logic [N_PE-1:0]             sp_cfg_req,
  output logic                        sp_cfg_we,
  output logic [7:0]                  sp_cfg_addr,
  output logic [31:0]                 sp_cfg_wdata,
  input  logic [N_PE*32-1:0]          sp_cfg_rdata,

  input  logic                        nbr_idle,
  input  logic                        seq_idle,
  input  logic                        ser_idle,
  input  logic [N_PE-1:0]             pe_busy,
  input  logic                        frame_sent,
  input  logic                        frame_done,

  input  logic [N_PE-1:0]             err_illegal,
  input  logic [N_PE-1:0]             err_slot1,
  input  logic [N_PE-1:0]             err_busy,
  input  logic [N_PE-1:0]             err_access,
  input  logic                        err_long_line,
  input  logic                        err_short_line,
  input  logic                        err_early_sof,
  input  logic                        err_no_sof,

  output logic                        sts_frame,
  output logic                        sts_error,
  output logic                        sts_busy
);

  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_ERROR = 4'h2;
  localparam logic [3:0] REG_MODE = 4'h3;
  localparam logic [3:0] REG_WIDTH = 4'h4;
  localparam logic [3:0] REG_HEIGHT = 4'h5;
  localparam logic [3:0] REG_PIXEL_START = 4'h6;
  localparam logic [3:0] REG_PIXEL_LENGTH = 4'h7;
  localparam logic [3:0] REG_FRAME_START = 4'h8;
  localparam logic [3:0] REG_FRAME_LENGTH = 4'h9;
  localparam logic [3:0] REG_INFO = 4'hA;

  // a flush lasts at least the element pipeline depth, so no result of a bundle issued before the abort is kept
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;

  // port registers
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_we;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // address decode
  logic       is_register;
  logic       is_program;
  logic       is_scratch;
  logic [3:0] register_index;
  logic [3:0] scratch_index;

  assign register_index = request_addr[3:0];
  assign scratch_index = request_addr[11:8] - 4'd4;
  assign is_register = request_addr[11:4] == 8'h00 && register_index <= REG_INFO;
  assign is_program = request_addr[11:9] == 3'b001;
  assign is_scratch = request_addr[11:10] != 2'b00 && 32'(scratch_index) < N_PE;

  // write range checks
  logic in_range;

  always_comb begin
    case (register_index)
      REG_MODE: in_range = request_data <= 32'd1;
      REG_WIDTH: in_range = request_data >= 32'd3 && request_data <= MAX_WIDTH;
      REG_HEIGHT: in_range = request_data >= 32'd3 && request_data <= 32'd65535;
      REG_PIXEL_START: in_range = request_data <= 32'd255;
      REG_PIXEL_LENGTH: in_range = request_data >= 32'd4 && request_data <= 32'd256;
      REG_FRAME_START: in_range = request_data <= 32'd255;
      REG_FRAME_LENGTH: in_range = request_data == 32'd0 || (request_data >= 32'd4 && request_data <= 32'd256);
      default: in_range = 1'b1;
    endcase
  end

  // access rules
  logic stopped;
  logic any_time;
  logic when_stopped;
  logic register_ok;
  logic access_ok;

  assign any_time = register_index == REG_CTRL || register_index == REG_ERROR;
  assign when_stopped = register_index >= REG_MODE && register_index <= REG_FRAME_LENGTH;
  assign register_ok = !request_write || any_time || (when_stopped && stopped && in_range);

  always_comb begin
    if (is_register) begin
      access_ok = register_ok;
    end else if (is_program || is_scratch) begin
      access_ok = stopped;
    end else begin
      access_ok = 1'b0;
    end
  end

  logic register_write;
  logic ctrl_write;
  logic error_write;
  logic abort_write;

  assign register_write = request && request_write && is_register && access_ok;
  assign ctrl_write = register_write && register_index == REG_CTRL;
  assign error_write = register_write && register_index == REG_ERROR;
  assign abort_write = ctrl_write && request_data[1];

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window5 <= 1'b0;
      width <= WIDTH_BITS'(3);
      height <= HEIGHT_BITS'(3);
      pixel_start <= 8'd0;
      pixel_length <= 9'd4;
      frame_start <= 8'd0;
      frame_length <= 9'd0;
    end else if (register_write) begin
      case (register_index)
        REG_MODE: window5 <= request_data[0];
        REG_WIDTH: width <= request_data[WIDTH_BITS-1:0];
        REG_HEIGHT: height <= request_data[HEIGHT_BITS-1:0];
        REG_PIXEL_START: pixel_start <= request_data[7:0];
        REG_PIXEL_LENGTH: pixel_length <= request_data[8:0];
        REG_FRAME_START: frame_start <= request_data[7:0];
        REG_FRAME_LENGTH: frame_length <= request_data[8:0];
        default: ;
      endcase
    end
  end

  // enable, abort and flush
  logic       ctrl_enable;
  logic       enable_seen;
  logic [3:0] flush_count;
  logic       units_idle;

  assign units_idle = nbr_idle && seq_idle && ser_idle && pe_busy == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (abort_write) begin
      ctrl_enable <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_enable <= request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      flush_count <= 4'd0;
    end else if (abort_write) begin
      flush <= 1'b1;
      flush_count <= FLUSH_CYCLES;
    end else if (flush) begin
      if (flush_count != 4'd0) begin
        flush_count <= flush_count - 4'd1;
      end else if (units_idle) begin
        flush <= 1'b0;
      end
    end
  end

  // stopped: at once after a flush, at a frame boundary otherwise
  // the controller reports idle one cycle late, so a stop also waits until no
  // frame can have started under the enable of the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else if (flush) begin
      if (flush_count == 4'd0 && units_idle) begin
        stopped <= 1'b1;
      end
    end else if (stopped) begin
      stopped <= !ctrl_enable;
    end else if (!ctrl_enable && !enable_seen && units_idle) begin
      stopped <= 1'b1;
    end
  end

  assign enable = ctrl_enable && !stopped && !flush;
  assign stopping = !ctrl_enable && !stopped && !flush;

  // error flags
  logic [7:0] error_events;
  logic [7:0] error_flags;
  logic [7:0] error_clear;

  assign error_events = {err_no_sof, err_early_sof, err_short_line, err_long_line,
                         |err_access, |err_busy, |err_slot1, |err_illegal};
  assign error_clear = error_write ? request_data[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 8'h00;
      sts_error <= 1'b0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
      sts_error <= error_events != 8'h00;
    end
  end

  // frame completion
  logic pixels_done;
  logic kernel_done;
  logic pixels_seen;
  logic kernel_seen;

  assign pixels_seen = pixels_done || frame_sent;
  assign kernel_seen = kernel_done || frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pixels_done <= 1'b0;
      kernel_done <= 1'b0;
      sts_frame <= 1'b0;
    end else if (pixels_seen && kernel_seen) begin
      pixels_done <= 1'b0;
      kernel_done <= 1'b0;
      sts_frame <= 1'b1;
    end else begin
      pixels_done <= pixels_seen;
      kernel_done <= kernel_seen;
      sts_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= !stopped;
    end
  end

  // memory requests
  assign prog_req = request && is_program && access_ok;
  assign prog_we = request_write;
  assign prog_addr = request_addr[8:0];
  assign prog_wdata = request_data;

  always_comb begin
    for (int e = 0; e < N_PE; e++) begin
      sp_cfg_req[e] = request && is_scratch && access_ok && 32'(scratch_index) == e;
    end
  end

  assign sp_cfg_we = request_write;
  assign sp_cfg_addr = request_addr[7:0];
  assign sp_cfg_wdata = request_data;

  // answer
  logic       answer_now;
  logic       program_wait;
  logic [1:0] scratch_wait;
  logic       held_read;
  logic [3:0] held_element;
  logic [31:0] register_value;
  logic [31:0] scratch_value;

  assign answer_now = request && (is_register || !access_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_wait <= 1'b0;
      scratch_wait <= 2'b00;
    end else begin
      program_wait <= prog_req;
      scratch_wait <= {scratch_wait[0], sp_cfg_req != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      held_read <= !request_write;
      held_element <= scratch_index;
    end
  end

  always_comb begin
    case (register_index)
      REG_CTRL: register_value = {31'd0, ctrl_enable};
      REG_STATUS: register_value = {31'd0, stopped};
      REG_ERROR: register_value = {24'd0, error_flags};
      REG_MODE: register_value = {31'd0, window5};
      REG_WIDTH: register_value = 32'(width);
      REG_HEIGHT: register_value = 32'(height);
      REG_PIXEL_START: register_value = 32'(pixel_start);
      REG_PIXEL_LENGTH: register_value = 32'(pixel_length);
      REG_FRAME_START: register_value = 32'(frame_start);
      REG_FRAME_LENGTH: register_value = 32'(frame_length);
      REG_INFO: register_value = 32'(N_PE);
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    scratch_value = 32'd0;
    for (int e = 0; e < N_PE; e++) begin
      if (32'(held_element) == e) begin
        scratch_value = sp_cfg_rdata[e*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= answer_now || program_wait || scratch_wait[1];
      cfg_err <= request && !access_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_now && access_ok && !request_write) begin
      cfg_rdata <= register_value;
    end else if (program_wait && held_read) begin
      cfg_rdata <= prog_rdata;
    end else if (scratch_wait[1] && held_read) begin
      cfg_rdata <= scratch_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
