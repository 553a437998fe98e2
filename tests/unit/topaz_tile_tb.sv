`timescale 1ns / 1ps

module topaz_tile_tb;
  import topaz_pkg::*;

  localparam real PERIOD_NS = 1.25;

  // word addresses of the configuration space
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] ERROR = 12'h002;
  localparam logic [11:0] MODE = 12'h003;
  localparam logic [11:0] WIDTH = 12'h004;
  localparam logic [11:0] HEIGHT = 12'h005;
  localparam logic [11:0] PIXEL_START = 12'h006;
  localparam logic [11:0] PIXEL_LENGTH = 12'h007;
  localparam logic [11:0] FRAME_START = 12'h008;
  localparam logic [11:0] FRAME_LENGTH = 12'h009;
  localparam logic [11:0] INFO = 12'h00A;
  localparam logic [11:0] PROGRAM = 12'h200;
  localparam logic [11:0] SCRATCH = 12'h400;

  // error flags
  localparam logic [31:0] ILLEGAL = 32'h01;
  localparam logic [31:0] NO_SOF = 32'h80;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        tin_valid;
  logic [11:0] tin_data;
  logic        tin_sof;
  logic        tin_eol;
  logic        tin_ready;
  logic        tout_valid;
  logic [35:0] tout_data;
  logic        tout_sof;
  logic        tout_eol;
  logic        tout_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        sts_in;
  logic        sts_out;
  logic        sts_in_stall;
  logic        sts_out_stall;
  logic        sts_frame;
  logic        sts_error;
  logic        sts_busy;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  always #(PERIOD_NS / 2) clk = !clk;

  topaz_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tin_valid     (tin_valid),
    .tin_data      (tin_data),
    .tin_sof       (tin_sof),
    .tin_eol       (tin_eol),
    .tin_ready     (tin_ready),
    .tout_valid    (tout_valid),
    .tout_data     (tout_data),
    .tout_sof      (tout_sof),
    .tout_eol      (tout_eol),
    .tout_ready    (tout_ready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_err       (cfg_err),
    .sts_in        (sts_in),
    .sts_out       (sts_out),
    .sts_in_stall  (sts_in_stall),
    .sts_out_stall (sts_out_stall),
    .sts_frame     (sts_frame),
    .sts_error     (sts_error),
    .sts_busy      (sts_busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #(PERIOD_NS * 200000);
    check(1'b0, "watchdog");
    finish();
  end

  // configuration access
  int outstanding = 0;
  int stray_acks = 0;
  int long_acks = 0;

  always @(negedge clk) begin
    if (cfg_ack && outstanding == 0) begin
      stray_acks++;
    end
  end

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err, output int latency);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    outstanding = 1;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    latency = 1;
    while (!cfg_ack && latency < 64) begin
      @(negedge clk);
      latency++;
    end
    rdata = cfg_rdata;
    err = cfg_err;
    if (!cfg_ack) begin
      err = 1'bx;
    end
    @(negedge clk);
    outstanding = 0;
    if (cfg_ack) begin
      long_acks++;
    end
  endtask

  // the tile answers a write with cfg_rdata 0
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input string name);
    logic [31:0] rdata;
    logic        err;
    int          latency;
    access(1'b1, addr, data, rdata, err, latency);
    check(err === 1'b0 && rdata === 32'd0 && latency >= 2,
          $sformatf("%s: write 0x%03h = 0x%08h answers OKAY", name, addr, data));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data, input string name);
    logic [31:0] rdata;
    logic        err;
    int          latency;
    access(1'b1, addr, data, rdata, err, latency);
    check(err === 1'b1 && latency >= 2, $sformatf("%s: write 0x%03h = 0x%08h answers ERROR", name, addr, data));
  endtask

  task automatic read_error(input logic [11:0] addr, input string name);
    logic [31:0] rdata;
    logic        err;
    int          latency;
    access(1'b0, addr, 32'd0, rdata, err, latency);
    check(err === 1'b1 && latency >= 2, $sformatf("%s: read 0x%03h answers ERROR", name, addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic        err;
    int          latency;
    access(1'b0, addr, 32'd0, rdata, err, latency);
    check(err === 1'b0 && rdata === expected && latency >= 2,
          $sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h (err %b)", name, addr, rdata, expected, err));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    logic err;
    int   latency;
    access(1'b0, addr, 32'd0, value, err, latency);
  endtask

  task automatic write_bundle(input int index, input logic [31:0] slot0, input logic [31:0] slot1);
    write_ok(PROGRAM + 12'(2 * index), slot0, "program low half");
    write_ok(PROGRAM + 12'(2 * index + 1), slot1, "program high half");
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // instruction encodings
  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] JAL = 32'h0000_006F;

  function automatic logic [31:0] load_word(int rd, int rs1, int offset);
    return {12'(offset), 5'(rs1), 3'b010, 5'(rd), 7'h03};
  endfunction

  function automatic logic [31:0] store_word(int rs2, int rs1, int offset);
    logic [11:0] immediate = 12'(offset);
    return {immediate[11:5], 5'(rs2), 5'(rs1), 3'b010, immediate[4:0], 7'h23};
  endfunction

  // stream input
  function automatic logic [11:0] sample(int x, int y);
    return 12'(y * 67 + x * 5 + 9);
  endfunction

  int samples_sent = 0;

  // called at a falling edge, returns at the falling edge after the transfer with valid still high
  task automatic offer_sample(input logic [11:0] data, input bit sof, input bit eol);
    tin_valid = 1'b1;
    tin_data = data;
    tin_sof = sof;
    tin_eol = eol;
    while (!tin_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    samples_sent++;
  endtask

  task automatic offer_for(input logic [11:0] data, input bit sof, input bit eol, input int cycles, output bit taken);
    taken = 1'b0;
    @(negedge clk);
    tin_valid = 1'b1;
    tin_data = data;
    tin_sof = sof;
    tin_eol = eol;
    repeat (cycles) begin
      if (tin_ready) begin
        taken = 1'b1;
        break;
      end
      @(negedge clk);
    end
    if (taken) begin
      @(negedge clk);
    end
    tin_valid = 1'b0;
    tin_sof = 1'b0;
    tin_eol = 1'b0;
  endtask

  task automatic send_sample(input logic [11:0] data, input bit sof, input bit eol);
    @(negedge clk);
    offer_sample(data, sof, eol);
    tin_valid = 1'b0;
    tin_sof = 1'b0;
    tin_eol = 1'b0;
  endtask

  // sends the start of a frame for a number of cycles, whether or not the tile takes it
  task automatic send_for(input int width, input int cycles);
    int index = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (tin_valid && tin_ready) begin
        index++;
      end
      tin_valid = 1'b1;
      tin_data = sample(index % width, index / width);
      tin_sof = index == 0;
      tin_eol = index % width == width - 1;
    end
    @(negedge clk);
    tin_valid = 1'b0;
    tin_sof = 1'b0;
    tin_eol = 1'b0;
  endtask

  task automatic send_frame(input int width, input int height);
    @(negedge clk);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        offer_sample(sample(x, y), x == 0 && y == 0, x == width - 1);
      end
    end
    tin_valid = 1'b0;
    tin_sof = 1'b0;
    tin_eol = 1'b0;
  endtask

  // stream output
  logic [35:0] received_data [$];
  logic        received_sof [$];
  logic        received_eol [$];
  int          stall_percent = 0;
  int          frames = 0;
  int          in_events = 0;
  int          out_events = 0;
  int          out_stalls = 0;

  int          hold_from = -1;
  realtime     last_out_time;
  realtime     frame_time;

  // ready is driven here for the next edge, and a transfer is counted with it
  always @(negedge clk) begin
    tout_ready = ($urandom % 100) >= stall_percent;
    if (hold_from >= 0 && received_data.size() >= hold_from) begin
      tout_ready = 1'b0;
    end
    if (tout_valid && tout_ready) begin
      last_out_time = $realtime;
    end
    if (sts_frame) begin
      frame_time = $realtime;
    end
    if (tout_valid && tout_ready) begin
      received_data.push_back(tout_data);
      received_sof.push_back(tout_sof);
      received_eol.push_back(tout_eol);
    end
    frames += int'(sts_frame);
    in_events += int'(sts_in);
    out_events += int'(sts_out);
    out_stalls += int'(sts_out_stall);
  end

  // abort timing
  task automatic wait_stopped(input int limit, output int cycles);
    cycles = 0;
    while (sts_busy && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // test sequence
  logic [11:0] unmapped [8] = '{12'h00B, 12'h00F, 12'h010, 12'h0FF, 12'h100, 12'h1FF,
                                12'(12'h400 + 256 * N_PE), 12'hFFF};
  logic [31:0] value;
  logic        err;
  int          latency;
  int          cycles;
  int          event_delay;

  initial begin
    rst_n = 1'b0;
    tin_valid = 1'b0;
    tin_data = '0;
    tin_sof = 1'b0;
    tin_eol = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(12);
    check(cfg_ack === 1'b0 && cfg_err === 1'b0 && tin_ready === 1'b0 && tout_valid === 1'b0,
          "port handshakes low in reset");
    check({tout_sof, tout_eol, sts_in, sts_out, sts_in_stall, sts_out_stall, sts_frame, sts_error, sts_busy} === 9'd0,
          "flags and status events low in reset");
    check(scan_out === 4'd0, "scan outputs 0");
    rst_n = 1'b1;
    wait_cycles(4);

    // reset values
    read_expect(CTRL, 32'd0, "reset CTRL");
    read_expect(STATUS, 32'd1, "reset STATUS");
    read_expect(ERROR, 32'd0, "reset ERROR");
    read_expect(MODE, 32'd0, "reset MODE");
    read_expect(WIDTH, 32'd3, "reset WIDTH");
    read_expect(HEIGHT, 32'd3, "reset HEIGHT");
    read_expect(PIXEL_START, 32'd0, "reset PIXEL_START");
    read_expect(PIXEL_LENGTH, 32'd4, "reset PIXEL_LENGTH");
    read_expect(FRAME_START, 32'd0, "reset FRAME_START");
    read_expect(FRAME_LENGTH, 32'd0, "reset FRAME_LENGTH");
    read_expect(INFO, 32'(N_PE), "INFO");

    // answer latency
    access(1'b0, CTRL, 32'd0, value, err, latency);
    $display("register answer after %0d cycles", latency);
    access(1'b0, PROGRAM, 32'd0, value, err, latency);
    $display("program memory answer after %0d cycles", latency);
    access(1'b0, SCRATCH, 32'd0, value, err, latency);
    $display("scratchpad answer after %0d cycles", latency);

    // writes and range checks of the stopped registers
    write_ok(MODE, 32'd1, "MODE 1");
    read_expect(MODE, 32'd1, "MODE");
    write_error(MODE, 32'd2, "MODE 2");
    write_error(MODE, 32'h8000_0001, "MODE high bits");
    read_expect(MODE, 32'd1, "MODE unchanged");
    write_ok(MODE, 32'd0, "MODE 0");
    read_expect(MODE, 32'd0, "MODE");

    write_ok(WIDTH, 32'd2560, "WIDTH 2560");
    read_expect(WIDTH, 32'd2560, "WIDTH");
    write_error(WIDTH, 32'd2561, "WIDTH 2561");
    write_error(WIDTH, 32'd2, "WIDTH 2");
    write_error(WIDTH, 32'h0001_0005, "WIDTH high bits");
    read_expect(WIDTH, 32'd2560, "WIDTH unchanged");
    write_ok(WIDTH, 32'd3, "WIDTH 3");
    read_expect(WIDTH, 32'd3, "WIDTH");

    write_ok(HEIGHT, 32'd65535, "HEIGHT 65535");
    read_expect(HEIGHT, 32'd65535, "HEIGHT");
    write_error(HEIGHT, 32'd65536, "HEIGHT 65536");
    write_error(HEIGHT, 32'd2, "HEIGHT 2");
    write_error(HEIGHT, 32'h0001_0004, "HEIGHT high bits");
    read_expect(HEIGHT, 32'd65535, "HEIGHT unchanged");
    write_ok(HEIGHT, 32'd3, "HEIGHT 3");

    write_ok(PIXEL_START, 32'd255, "PIXEL_START 255");
    read_expect(PIXEL_START, 32'd255, "PIXEL_START");
    write_error(PIXEL_START, 32'd256, "PIXEL_START 256");
    write_error(PIXEL_START, 32'h1000_0001, "PIXEL_START high bits");
    read_expect(PIXEL_START, 32'd255, "PIXEL_START unchanged");

    write_ok(PIXEL_LENGTH, 32'd256, "PIXEL_LENGTH 256");
    read_expect(PIXEL_LENGTH, 32'd256, "PIXEL_LENGTH");
    write_error(PIXEL_LENGTH, 32'd257, "PIXEL_LENGTH 257");
    write_error(PIXEL_LENGTH, 32'd3, "PIXEL_LENGTH 3");
    write_error(PIXEL_LENGTH, 32'd0, "PIXEL_LENGTH 0");
    read_expect(PIXEL_LENGTH, 32'd256, "PIXEL_LENGTH unchanged");
    write_ok(PIXEL_LENGTH, 32'd4, "PIXEL_LENGTH 4");

    write_ok(FRAME_START, 32'd255, "FRAME_START 255");
    read_expect(FRAME_START, 32'd255, "FRAME_START");
    write_error(FRAME_START, 32'd256, "FRAME_START 256");
    read_expect(FRAME_START, 32'd255, "FRAME_START unchanged");

    write_ok(FRAME_LENGTH, 32'd256, "FRAME_LENGTH 256");
    read_expect(FRAME_LENGTH, 32'd256, "FRAME_LENGTH");
    write_error(FRAME_LENGTH, 32'd1, "FRAME_LENGTH 1");
    write_error(FRAME_LENGTH, 32'd3, "FRAME_LENGTH 3");
    write_error(FRAME_LENGTH, 32'd257, "FRAME_LENGTH 257");
    write_error(FRAME_LENGTH, 32'h0000_0204, "FRAME_LENGTH high bits");
    read_expect(FRAME_LENGTH, 32'd256, "FRAME_LENGTH unchanged");
    write_ok(FRAME_LENGTH, 32'd4, "FRAME_LENGTH 4");
    read_expect(FRAME_LENGTH, 32'd4, "FRAME_LENGTH");
    write_ok(FRAME_LENGTH, 32'd0, "FRAME_LENGTH 0");
    read_expect(FRAME_LENGTH, 32'd0, "FRAME_LENGTH");

    // read-only, unlisted bits and unmapped words
    write_error(STATUS, 32'd0, "STATUS write");
    write_error(INFO, 32'd3, "INFO write");
    read_expect(STATUS, 32'd1, "STATUS after write");
    read_expect(INFO, 32'(N_PE), "INFO after write");
    write_ok(CTRL, 32'hFFFF_FFFC, "CTRL unlisted bits");
    read_expect(CTRL, 32'd0, "CTRL unlisted bits read 0");
    write_ok(ERROR, 32'hFFFF_FFFF, "ERROR clear all");
    read_expect(ERROR, 32'd0, "ERROR");
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped");
      write_error(unmapped[i], 32'h1234_5678, "unmapped");
    end

    // program memory in bundle halves
    write_ok(PROGRAM + 12'd0, 32'h1111_0000, "program low half");
    write_ok(PROGRAM + 12'd0, 32'h2222_0000, "program low half again");
    write_ok(PROGRAM + 12'd1, 32'h3333_0001, "program high half");
    read_expect(PROGRAM + 12'd0, 32'h2222_0000, "bundle 0 low half holds the last low write");
    read_expect(PROGRAM + 12'd1, 32'h3333_0001, "bundle 0 high half");
    write_ok(PROGRAM + 12'd0, 32'h4444_0000, "program low half only");
    read_expect(PROGRAM + 12'd0, 32'h2222_0000, "a held low half leaves the stored low half");
    read_expect(PROGRAM + 12'd1, 32'h3333_0001, "a held low half leaves the stored high half");
    write_ok(PROGRAM + 12'd0, 32'h2222_0000, "program low half");
    write_ok(PROGRAM + 12'h1FE, 32'hA5A5_5A5A, "program low half");
    write_ok(PROGRAM + 12'h1FF, 32'h0F0F_F0F0, "program high half");
    read_expect(PROGRAM + 12'h1FE, 32'hA5A5_5A5A, "bundle 255 low half");
    read_expect(PROGRAM + 12'h1FF, 32'h0F0F_F0F0, "bundle 255 high half");
    write_ok(PROGRAM + 12'd2, 32'hDEAD_BEEF, "program low half");
    read_expect(PROGRAM + 12'd0, 32'h2222_0000, "a held low half writes nothing");

    // scratchpads through the elements
    for (int e = 0; e < N_PE; e++) begin
      write_ok(SCRATCH + 12'(256 * e), 32'hC0DE_0000 + 32'(e), "scratchpad word 0");
      write_ok(SCRATCH + 12'(256 * e + 255), 32'h0BAD_F00D ^ 32'(e << 8), "scratchpad word 255");
    end
    for (int e = 0; e < N_PE; e++) begin
      read_expect(SCRATCH + 12'(256 * e), 32'hC0DE_0000 + 32'(e), "scratchpad word 0");
      read_expect(SCRATCH + 12'(256 * e + 255), 32'h0BAD_F00D ^ 32'(e << 8), "scratchpad word 255");
    end

    // running: stopped-only registers and memories refuse
    write_ok(CTRL, 32'd1, "ENABLE");
    wait_cycles(2);
    read_expect(STATUS, 32'd0, "STATUS running");
    read_expect(CTRL, 32'd1, "CTRL running");
    write_error(MODE, 32'd1, "MODE while running");
    write_error(WIDTH, 32'd5, "WIDTH while running");
    write_error(HEIGHT, 32'd5, "HEIGHT while running");
    write_error(PIXEL_START, 32'd1, "PIXEL_START while running");
    write_error(PIXEL_LENGTH, 32'd5, "PIXEL_LENGTH while running");
    write_error(FRAME_START, 32'd1, "FRAME_START while running");
    write_error(FRAME_LENGTH, 32'd4, "FRAME_LENGTH while running");
    read_expect(WIDTH, 32'd3, "WIDTH readable while running");
    read_expect(PIXEL_LENGTH, 32'd4, "PIXEL_LENGTH readable while running");
    write_error(PROGRAM, 32'd0, "program low half while running");
    write_error(PROGRAM + 12'd1, 32'd0, "program high half while running");
    read_error(PROGRAM, "program read while running");
    write_error(SCRATCH, 32'd0, "scratchpad write while running");
    read_error(SCRATCH + 12'(256 * (N_PE - 1)), "scratchpad read while running");
    write_ok(ERROR, 32'd0, "ERROR write while running");

    // a tile waiting for a start of frame stops at once
    write_ok(CTRL, 32'd0, "ENABLE clear");
    wait_stopped(16, cycles);
    check(!sts_busy, $sformatf("stopped %0d cycles after ENABLE clear while idle", cycles));
    read_expect(STATUS, 32'd1, "STATUS after stop");
    read_expect(PROGRAM, 32'h2222_0000, "program intact after running");
    read_expect(SCRATCH, 32'hC0DE_0000, "scratchpad intact after running");

    check(stray_acks == 0, "no answer without a request");
    check(long_acks == 0, "every answer lasts one cycle");

    run_frames();
    finish();
  end

  // frames through the elements
  // pixel kernel: OUT0 = window centre, OUT1 = x, OUT2 = y
  // frame kernel: scratchpad word 1 = y (HEIGHT), and an illegal instruction
  task automatic load_kernels();
    write_bundle(0, load_word(1, 0, 12'h430), load_word(2, 0, 12'h480));
    write_bundle(1, load_word(3, 0, 12'h484), NOP);
    write_bundle(2, store_word(1, 0, 12'h4C0), store_word(2, 0, 12'h4C4));
    write_bundle(3, store_word(3, 0, 12'h4C8), NOP);
    write_bundle(8, load_word(4, 0, 12'h484), NOP);
    write_bundle(9, NOP, NOP);
    write_bundle(10, store_word(4, 0, 12'h004), NOP);
    write_bundle(11, NOP, JAL);
    write_ok(PIXEL_START, 32'd0, "PIXEL_START");
    write_ok(PIXEL_LENGTH, 32'd4, "PIXEL_LENGTH");
    write_ok(FRAME_START, 32'd8, "FRAME_START");
    write_ok(FRAME_LENGTH, 32'd4, "FRAME_LENGTH");
  endtask

  task automatic check_frame(input int width, input int height, input int count, input string name);
    int errors = 0;
    check(received_data.size() == count * width * height,
          $sformatf("%s: %0d pixels received, expected %0d", name, received_data.size(), count * width * height));
    for (int i = 0; i < received_data.size() && i < count * width * height; i++) begin
      int x = i % width;
      int y = (i / width) % height;
      logic [35:0] expected = {12'(y), 12'(x), sample(x, y)};
      if (received_data[i] !== expected || received_sof[i] !== (x == 0 && y == 0) || received_eol[i] !== (x == width - 1)) begin
        if (errors < 4) begin
          $display("  %s pixel (%0d,%0d): 0x%09h sof %b eol %b, expected 0x%09h", name, x, y,
                   received_data[i], received_sof[i], received_eol[i], expected);
        end
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: pixel data, sof and eol", name));
    received_data.delete();
    received_sof.delete();
    received_eol.delete();
  endtask

  task automatic geometry(input int width, input int height, input bit window5);
    write_ok(WIDTH, 32'(width), "WIDTH");
    write_ok(HEIGHT, 32'(height), "HEIGHT");
    write_ok(MODE, 32'(window5), "MODE");
  endtask

  task automatic stop_and_wait(input string name);
    int cycles;
    write_ok(CTRL, 32'd0, "ENABLE clear");
    wait_stopped(stall_percent == 100 ? 200 : 4000, cycles);
    if (stall_percent != 100) begin
      check(!sts_busy, $sformatf("%s: stopped", name));
    end
  endtask

  task automatic run_frames();
    int width = 5;
    int height = 4;
    int pixels;

    load_kernels();
    geometry(width, height, 1'b0);
    write_ok(ERROR, 32'hFF, "ERROR clear");

    // a stopped tile takes no input
    @(negedge clk);
    tin_valid = 1'b1;
    tin_data = 12'h123;
    tin_sof = 1'b1;
    wait_cycles(4);
    check(!tin_ready && sts_in_stall, "stopped tile stalls its input");
    tin_valid = 1'b0;
    tin_sof = 1'b0;

    // ENABLE cleared in the frame: the frame completes, then the tile stops
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    in_events = 0;
    out_events = 0;
    out_stalls = 0;
    stall_percent = 30;
    fork
      send_frame(width, height);
      begin
        wait (samples_sent == 8);
        write_ok(CTRL, 32'd0, "ENABLE clear in the frame");
      end
    join
    wait_stopped(2000, cycles);
    check(!sts_busy, "stops after the frame");
    pixels = received_data.size();
    check(pixels == width * height, $sformatf("frame complete when STOPPED rises (%0d pixels)", pixels));
    wait_cycles(4);
    check_frame(width, height, 1, "frame 1");
    check(frames == 1, $sformatf("sts_frame once, seen %0d", frames));
    check(in_events == width * height, $sformatf("sts_in %0d", in_events));
    check(out_events == width * height, $sformatf("sts_out %0d", out_events));
    check(out_stalls > 0, "sts_out_stall seen");
    read_expect(ERROR, ILLEGAL, "ILLEGAL from the frame kernel");
    for (int e = 0; e < N_PE; e++) begin
      read_expect(SCRATCH + 12'(256 * e + 1), 32'(height), "frame kernel wrote y = HEIGHT");
    end
    write_ok(ERROR, 32'hFE, "ERROR clear other bits");
    read_expect(ERROR, ILLEGAL, "ILLEGAL stays");
    write_ok(ERROR, ILLEGAL, "ERROR clear ILLEGAL");
    read_expect(ERROR, 32'd0, "ERROR clear");

    // missing start of frame, and the delay from the sample to sts_error
    write_ok(CTRL, 32'd1, "ENABLE");
    event_delay = 0;
    fork
      send_sample(12'h001, 1'b0, 1'b0);
      begin
        while (!sts_error && event_delay < 32) begin
          @(negedge clk);
          event_delay++;
        end
      end
    join
    check(sts_error, "sts_error with NO_SOF");
    wait_cycles(8);
    read_expect(ERROR, NO_SOF, "NO_SOF");
    write_ok(ERROR, NO_SOF, "ERROR clear NO_SOF");
    read_expect(ERROR, 32'd0, "NO_SOF cleared");

    // an error event in the cycle of its clearing write wins
    write_ok(CTRL, 32'd3, "ABORT ends the run of dropped samples");
    wait_stopped(16, cycles);
    write_ok(CTRL, 32'd1, "ENABLE");
    fork
      send_sample(12'h003, 1'b0, 1'b0);
      begin
        wait_cycles(event_delay - 3);
        write_ok(ERROR, NO_SOF, "ERROR clear NO_SOF with the event");
      end
    join
    read_expect(ERROR, NO_SOF, "NO_SOF set in the cycle of the clear stays");
    write_ok(ERROR, NO_SOF, "ERROR clear NO_SOF");
    read_expect(ERROR, 32'd0, "NO_SOF cleared");
    stop_and_wait("after NO_SOF");

    // two frames back to back in 5x5 mode
    geometry(width, height, 1'b1);
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    stall_percent = 0;
    send_frame(width, height);
    send_frame(width, height);
    stop_and_wait("two frames");
    wait_cycles(4);
    check(frames == 2, $sformatf("sts_frame twice, seen %0d", frames));
    check_frame(width, height, 2, "two frames");

    // odd width with a dummy pixel, heavy output stalls
    geometry(7, 5, 1'b1);
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    stall_percent = 60;
    send_frame(7, 5);
    stop_and_wait("7 x 5");
    wait_cycles(4);
    check(frames == 1, "sts_frame 7 x 5");
    check_frame(7, 5, 1, "7 x 5");

    // output blocked through the frame and a stop request, then released
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    stall_percent = 100;
    fork
      send_frame(7, 5);
      begin
        wait_cycles(300);
        check(tout_valid && sts_out_stall && sts_busy, "output blocked");
        write_ok(CTRL, 32'd0, "ENABLE clear with the output blocked");
        wait_cycles(60);
        check(sts_busy, "no stop while pixels wait");
        stall_percent = 0;
      end
    join
    wait_stopped(2000, cycles);
    check(!sts_busy, "blocked frame: stopped");
    wait_cycles(4);
    check(frames == 1, "sts_frame blocked frame");
    check_frame(7, 5, 1, "blocked frame");

    // last pixels held at the frame end with a stop requested
    for (int held = 1; held <= 3; held += 2) begin
      int first_sample = samples_sent;
      write_ok(CTRL, 32'd1, "ENABLE");
      frames = 0;
      hold_from = 35 - held;
      fork
        send_frame(7, 5);
        begin
          wait (samples_sent > first_sample);
          write_ok(CTRL, 32'd0, "ENABLE clear");
        end
      join
      while (received_data.size() < hold_from) begin
        @(negedge clk);
      end
      wait_cycles(40);
      check(sts_busy && tout_valid, $sformatf("no stop while %0d pixels wait", held));
      check(frames == 0, $sformatf("no sts_frame while %0d pixels wait", held));
      hold_from = -1;
      wait_stopped(100, cycles);
      check(!sts_busy, "held pixels: stopped");
      wait_cycles(4);
      check(frames == 1, "held pixels: sts_frame");
      check_frame(7, 5, 1, "held pixels");
    end

    // sts_frame waits for a long frame kernel
    for (int b = 12; b < 48; b++) begin
      write_bundle(b, NOP, NOP);
    end
    write_ok(FRAME_LENGTH, 32'd40, "FRAME_LENGTH 40");
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    send_frame(7, 5);
    stop_and_wait("long frame kernel");
    wait_cycles(4);
    check(frames == 1 && frame_time - last_out_time > 30 * PERIOD_NS,
          $sformatf("sts_frame %0.2f ns after the last pixel, frame kernel of 40 bundles",
                    frame_time - last_out_time));
    check_frame(7, 5, 1, "long frame kernel");
    write_ok(FRAME_LENGTH, 32'd4, "FRAME_LENGTH 4");

    // ENABLE cleared around a start of frame: the tile stops either before the frame
    // or after it, and a start of frame that it took is never lost
    for (int offset = -6; offset <= 3; offset++) begin
      bit taken;
      bit refused;
      write_ok(CTRL, 32'd1, "ENABLE");
      wait_cycles(4);
      fork
        begin
          wait_cycles(offset + 6);
          offer_for(sample(0, 0), 1'b1, 1'b0, 12, taken);
        end
        begin
          wait_cycles(6);
          write_ok(CTRL, 32'd0, "ENABLE clear");
        end
      join
      wait_cycles(20);
      if (!sts_busy) begin
        offer_for(12'h000, 1'b0, 1'b0, 10, refused);
        check(!refused, $sformatf("race %0d: a stopped tile takes no input", offset));
        if (taken) begin
          write_ok(CTRL, 32'd1, "ENABLE with a start of frame taken before the stop");
        end
      end else begin
        check(taken, $sformatf("race %0d: running only with a frame started", offset));
      end
      if (taken) begin
        for (int i = 1; i < 35; i++) begin
          send_sample(sample(i % 7, i / 7), 1'b0, i % 7 == 6);
        end
        stop_and_wait("race");
        wait_cycles(4);
        check_frame(7, 5, 1, $sformatf("race %0d", offset));
      end
    end

    // no frame kernel, output blocked at the frame end
    write_ok(FRAME_LENGTH, 32'd0, "FRAME_LENGTH 0");
    write_ok(CTRL, 32'd1, "ENABLE");
    frames = 0;
    send_frame(7, 5);
    stall_percent = 100;
    stop_and_wait("held pixel");
    check(sts_busy, "no stop while the last pixel waits");
    stall_percent = 0;
    wait_stopped(2000, cycles);
    check(!sts_busy, "held pixel: stopped");
    wait_cycles(4);
    check(frames == 1, "sts_frame without a frame kernel");
    check_frame(7, 5, 1, "frame without a frame kernel");
    write_ok(FRAME_LENGTH, 32'd4, "FRAME_LENGTH 4");

    // abort in the frame
    geometry(width, height, 1'b0);
    write_ok(CTRL, 32'd1, "ENABLE");
    for (int i = 0; i < 2 * width + 2; i++) begin
      send_sample(sample(i % width, i / width), i == 0, i % width == width - 1);
    end
    wait_cycles(3);
    access(1'b1, CTRL, 32'd3, value, err, latency);
    check(err === 1'b0, "ABORT write answers OKAY");
    wait_stopped(16, cycles);
    $display("stopped %0d cycles after the ABORT answer", cycles);
    check(!sts_busy, "stopped within 16 cycles of the ABORT answer");
    check(!tout_valid, "output empty after abort");
    pixels = received_data.size();
    read_expect(CTRL, 32'd0, "ABORT clears ENABLE");
    read_expect(STATUS, 32'd1, "STATUS after abort");
    check(received_data.size() == pixels, "no pixel after the tile stopped");
    received_data.delete();
    received_sof.delete();
    received_eol.delete();

    // abort with the output blocked
    write_ok(CTRL, 32'd1, "ENABLE");
    stall_percent = 100;
    send_for(width, 200);
    check(tout_valid && received_data.size() == 0, "output blocked");
    access(1'b1, CTRL, 32'd2, value, err, latency);
    wait_stopped(16, cycles);
    check(!sts_busy && !tout_valid, $sformatf("blocked tile stopped %0d cycles after the ABORT answer", cycles));
    stall_percent = 0;
    wait_cycles(20);
    check(received_data.size() == 0 && !tout_valid, "nothing sent after the abort");
    read_expect(STATUS, 32'd1, "STATUS after abort");

    // the next frame after an abort is complete
    write_ok(CTRL, 32'd1, "ENABLE after abort");
    frames = 0;
    send_frame(width, height);
    stop_and_wait("after abort");
    wait_cycles(4);
    check_frame(width, height, 1, "frame after abort");
    check(frames == 1, "sts_frame after abort");
  endtask

endmodule
