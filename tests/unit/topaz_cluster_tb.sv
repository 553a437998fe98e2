`timescale 1ps / 1ps

module topaz_cluster_tb;

  localparam logic [31:0] ID = 32'h544F5041;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // cluster register addresses
  localparam logic [15:0] CROSS_STATUS = 16'h0004;
  localparam logic [15:0] ROUTE = 16'h0100;
  localparam logic [15:0] IRQ_STATUS = 16'h0140;
  localparam logic [15:0] IRQ_MASK = 16'h0144;
  localparam logic [15:0] COUNT = 16'h0200;

  // tile word addresses
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h001;
  localparam int MODE = 'h003;
  localparam int WIDTH = 'h004;
  localparam int HEIGHT = 'h005;
  localparam int PIXEL_START = 'h006;
  localparam int PIXEL_LENGTH = 'h007;
  localparam int FRAME_LENGTH = 'h009;
  localparam int INFO = 'h00A;
  localparam int PROGRAM = 'h200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;

  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  // hclk is detuned from 400 MHz by 0.1% so that its phase to clk sweeps during the run
  always #625 clk = !clk;
  always #1251 hclk = !hclk;

  topaz_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // outputs change only at rising edges, so they are sampled at the falling edge before
  logic        bus_ready;
  logic        bus_resp;
  logic [31:0] bus_rdata;
  logic        bus_irq;
  logic        input_ready;
  logic        output_valid;
  logic [47:0] output_data;
  logic        output_sof;
  logic        output_eol;

  always @(negedge hclk) begin
    bus_ready = hreadyout;
    bus_resp = hresp;
    bus_rdata = hrdata;
    bus_irq = irq;
  end

  always @(negedge clk) begin
    input_ready = s_axis_tready;
    output_valid = m_axis_tvalid;
    output_data = m_axis_tdata;
    output_sof = m_axis_tuser;
    output_eol = m_axis_tlast;
  end

  // test bookkeeping
  string test_name;
  int    test_failures;
  int    tests_passed;
  int    tests_failed;

  task automatic test_begin(input string name);
    test_name = name;
    test_failures = 0;
  endtask

  task automatic test_end();
    if (test_failures == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d checks)", test_name, test_failures);
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      test_failures++;
      $display("  %s: %s (at %0t ps)", test_name, message, $time);
    end
  endtask

  // AHB-Lite master
  logic [31:0] last_rdata;
  logic        last_resp;
  int          last_waits;
  int          response_errors;

  // inputs change 100 ps after the rising edge, clear of the edge in every simulator
  task automatic drive_address(input logic [15:0] addr, input logic write, input logic [2:0] size);
    #100;
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  task automatic drive_idle();
    #100;
    hsel = 1'b0;
    htrans = IDLE;
  endtask

  // wait for the edge that ends the address phase
  task automatic address_phase();
    int guard;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (bus_ready !== 1'b1 && guard < 400);
    if (guard >= 400) begin
      response_errors++;
      check(0, "address phase never accepted");
    end
  endtask

  // data phase, checking the shape of the response
  task automatic data_phase(input logic [31:0] wdata);
    int error_cycles;
    logic last_wait_resp;
    hwdata = wdata;
    last_waits = 0;
    error_cycles = 0;
    last_wait_resp = 1'b0;
    forever begin
      @(posedge hclk);
      if (bus_ready === 1'b1) begin
        break;
      end
      last_waits++;
      last_wait_resp = bus_resp;
      if (bus_resp === 1'b1) begin
        error_cycles++;
      end
      if (last_waits > 400) begin
        response_errors++;
        check(0, "transfer hangs");
        break;
      end
    end
    last_rdata = bus_rdata;
    last_resp = bus_resp;
    if (last_resp === ERROR) begin
      check(last_waits >= 1 && last_wait_resp === 1'b1 && error_cycles == 1, "ERROR response is not two cycles");
    end else begin
      check(last_resp === OKAY && error_cycles == 0, "OKAY response with HRESP high in a wait state");
    end
  endtask

  task automatic ahb(input logic [15:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size);
    @(posedge hclk);
    drive_address(addr, write, size);
    address_phase();
    drive_idle();
    data_phase(wdata);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata);
    ahb(addr, 1'b1, wdata, WORD);
  endtask

  task automatic ahb_read(input logic [15:0] addr);
    ahb(addr, 1'b0, '0, WORD);
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] wdata, input logic resp, input string what);
    ahb_write(addr, wdata);
    check(last_resp === resp, $sformatf("%s: response %0d, expected %0d", what, last_resp, resp));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    ahb_read(addr);
    check(last_resp === OKAY, $sformatf("%s: ERROR response", what));
    check(last_rdata === value, $sformatf("%s: read %h, expected %h", what, last_rdata, value));
  endtask

  task automatic expect_read_error(input logic [15:0] addr, input string what);
    ahb_read(addr);
    check(last_resp === ERROR, $sformatf("%s: OKAY response, expected ERROR", what));
  endtask

  // two transfers, the second address phase in the first data phase
  logic [31:0] pair_rdata [2];
  logic        pair_resp [2];
  int          pair_waits [2];

  task automatic ahb_pair(input logic [15:0] addr0, input logic write0, input logic [31:0] wdata0,
                          input logic [15:0] addr1, input logic write1, input logic [31:0] wdata1);
    @(posedge hclk);
    drive_address(addr0, write0, WORD);
    address_phase();
    drive_address(addr1, write1, WORD);
    data_phase(wdata0);
    pair_rdata[0] = last_rdata;
    pair_resp[0] = last_resp;
    pair_waits[0] = last_waits;
    drive_idle();
    data_phase(wdata1);
    pair_rdata[1] = last_rdata;
    pair_resp[1] = last_resp;
    pair_waits[1] = last_waits;
  endtask

  function automatic logic [15:0] tile_addr(input int tile, input int word);
    return 16'(32'h4000 + 32'h2000 * tile + 4 * word);
  endfunction

  function automatic logic [15:0] count_addr(input int tile, input int counter);
    return 16'(COUNT + 32'h20 * tile + 4 * counter);
  endfunction

  task automatic wait_clk_domain();
    int guard;
    guard = 0;
    do begin
      ahb_read(CROSS_STATUS);
      guard++;
    end while (last_rdata[0] !== 1'b0 && guard < 100);
    check(guard < 100, "CROSS_STATUS never cleared");
  endtask

  // stream source, sample i is (37 i + 5) mod 4000
  int unsigned stream_limit;
  int unsigned stream_index;
  int          stream_valid_percent = 100;
  int          ready_percent = 100;
  int          line_width = 8;
  int          frame_size = 64;
  bit [2:0]    plane_on;
  int          plane_add [3];
  logic [49:0] expected [$];
  int unsigned beats_out;
  int          stream_errors;

  function automatic logic [11:0] sample(input int unsigned index);
    return 12'((37 * index + 5) % 4000);
  endfunction

  function automatic logic [49:0] expected_beat(input int unsigned index);
    logic [47:0] data;
    data = '0;
    for (int j = 0; j < 3; j++) begin
      if (plane_on[j]) begin
        data[16 * j +: 12] = 12'(sample(index) + 12'(plane_add[j]));
      end
    end
    return {index % frame_size == 0, index % line_width == line_width - 1, data};
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && input_ready) begin
      expected.push_back(expected_beat(stream_index));
      stream_index++;
    end
    #100;
    // a lowered limit withdraws a waiting sample, which only ends a test
    if (stream_index >= stream_limit) begin
      s_axis_tvalid = 1'b0;
    end else if (!(s_axis_tvalid && !input_ready)) begin
      if ($urandom_range(99) < stream_valid_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {4'($urandom_range(15)), sample(stream_index)};
        s_axis_tuser = stream_index % frame_size == 0;
        s_axis_tlast = stream_index % line_width == line_width - 1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // stream sink
  always @(posedge clk) begin
    if (output_valid && m_axis_tready) begin
      beats_out++;
      if (expected.size() == 0) begin
        stream_errors++;
        $display("  stream: unexpected beat %h", output_data);
      end else begin
        logic [49:0] beat;
        beat = expected.pop_front();
        if ({output_sof, output_eol, output_data} !== beat) begin
          stream_errors++;
          if (stream_errors < 5) begin
            $display("  stream: beat %h, expected %h", {output_sof, output_eol, output_data}, beat);
          end
        end
      end
    end
    #100;
    m_axis_tready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  task automatic stream_reset();
    stream_limit = 0;
    @(posedge clk);
    @(posedge clk);
    stream_index = 0;
    expected.delete();
    beats_out = 0;
    stream_errors = 0;
  endtask

  task automatic stream_send(input int unsigned count);
    stream_limit = stream_index + count;
  endtask

  task automatic wait_stream_drained(input int cycles);
    int guard;
    guard = 0;
    while ((stream_index < stream_limit || expected.size() != 0) && guard < cycles) begin
      @(posedge clk);
      guard++;
    end
    check(guard < cycles, $sformatf("stream stalled with %0d samples to send and %0d beats to receive",
                                    stream_limit - stream_index, expected.size()));
  endtask

  task automatic set_routes(input logic [4:0] route [9]);
    for (int k = 0; k < 9; k++) begin
      expect_write(ROUTE + 16'(4 * k), 32'(route[k]), OKAY, $sformatf("ROUTE[%0d] write", k));
    end
  endtask

  task automatic clear_routes();
    logic [4:0] none [9];
    none = '{default: 5'd0};
    set_routes(none);
  endtask

  task automatic check_no_unknown();
    check(!$isunknown({input_ready, output_valid, bus_ready, bus_resp, bus_irq, scan_out}), "control output unknown");
    check(!$isunknown(bus_rdata), "hrdata unknown");
  endtask

  // reset of both domains, hresetn released first
  task automatic test_reset();
    int bad_cycles;
    test_begin("reset: ports idle and defined");
    bad_cycles = 0;
    stream_limit = 1000;
    // the synchronized reset reaches the port registers at the fourth edge
    repeat (6) @(posedge clk);
    repeat (30) begin
      @(posedge clk);
      if (input_ready !== 1'b0 || output_valid !== 1'b0) begin
        bad_cycles++;
      end
    end
    check(bad_cycles == 0, "s_axis_tready or m_axis_tvalid high in reset");
    check(bus_ready === 1'b1 && bus_resp === 1'b0, "AHB-Lite outputs not idle in reset");
    check(bus_irq === 1'b0, "irq high in reset");
    stream_limit = 0;
    #(313);
    hresetn = 1'b1;
    repeat (7) @(posedge clk);
    #(171);
    rst_n = 1'b1;
    repeat (20) @(posedge hclk);
    check_no_unknown();
    check(input_ready === 1'b0 && output_valid === 1'b0, "stream ports active with no route");
    test_end();
  endtask

  // refused in hclk, so ERROR comes right away with its one wait state
  task automatic expect_refused(input logic [15:0] addr, input logic write, input logic [2:0] size, input string what);
    ahb(addr, write, 32'h0000_0001, size);
    check(last_resp === ERROR, $sformatf("%s: OKAY response, expected ERROR", what));
    check(last_waits == 1, $sformatf("%s: ERROR after %0d wait states, not decoded in hclk", what, last_waits));
  endtask

  task automatic test_local_registers();
    test_begin("AHB-Lite: hclk registers and immediate errors");
    wait_clk_domain();
    expect_read(16'h0000, ID, "ID");
    check(last_waits == 0, "ID read has wait states");
    expect_read(CROSS_STATUS, 32'h0, "CROSS_STATUS");
    check(last_waits == 0, "CROSS_STATUS read has wait states");
    expect_refused(16'h0000, 1'b1, WORD, "ID write");
    expect_refused(CROSS_STATUS, 1'b1, WORD, "CROSS_STATUS write");
    expect_refused(16'h0000, 1'b0, 3'b001, "halfword read");
    expect_refused(IRQ_MASK, 1'b1, 3'b000, "byte write");
    expect_refused(16'h0002, 1'b0, WORD, "unaligned read");
    expect_refused(IRQ_MASK + 16'h1, 1'b0, WORD, "unaligned clk-domain read");
    expect_refused(tile_addr(1, WIDTH) + 16'h2, 1'b1, WORD, "unaligned tile write");
    expect_refused(16'h0008, 1'b0, WORD, "unmapped 0x0008");
    expect_refused(16'h00FC, 1'b0, WORD, "unmapped 0x00FC");
    expect_refused(16'h0124, 1'b0, WORD, "unmapped 0x0124");
    expect_refused(16'h013C, 1'b0, WORD, "unmapped 0x013C");
    expect_refused(16'h0148, 1'b0, WORD, "unmapped 0x0148");
    expect_refused(16'h0218, 1'b0, WORD, "unmapped 0x0218");
    expect_refused(16'h02BC, 1'b0, WORD, "unmapped 0x02BC");
    expect_refused(16'h02C0, 1'b0, WORD, "unmapped 0x02C0");
    expect_refused(16'h2000, 1'b0, WORD, "unmapped 0x2000");
    expect_refused(16'h3FFC, 1'b0, WORD, "unmapped 0x3FFC");
    expect_refused(16'h0300, 1'b1, WORD, "unmapped write 0x0300");
    expect_read(count_addr(5, 5), 32'h0, "COUNT[5][5], the last counter");
    test_end();
  endtask

  task automatic test_idle_busy();
    int bad_cycles;
    test_begin("AHB-Lite: IDLE and BUSY transfers");
    expect_write(IRQ_MASK, 32'h0000_0001, OKAY, "IRQ_MASK write");
    bad_cycles = 0;
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    haddr = IRQ_MASK;
    hwrite = 1'b1;
    hwdata = 32'h0000_0002;
    for (int i = 0; i < 12; i++) begin
      htrans = i % 2 == 0 ? IDLE : BUSY;
      @(posedge hclk);
      if (i > 0 && (bus_ready !== 1'b1 || bus_resp !== 1'b0)) begin
        bad_cycles++;
      end
      #100;
    end
    hsel = 1'b0;
    htrans = IDLE;
    @(posedge hclk);
    check(bad_cycles == 0, "IDLE or BUSY not answered with a zero wait OKAY");
    expect_read(IRQ_MASK, 32'h0000_0001, "IRQ_MASK after IDLE and BUSY");
    test_end();
  endtask

  task automatic test_back_to_back();
    test_begin("AHB-Lite: back-to-back transfers");
    ahb_pair(16'h0000, 1'b0, '0, CROSS_STATUS, 1'b0, '0);
    check(pair_resp[0] === OKAY && pair_rdata[0] === ID && pair_waits[0] == 0, "ID in a pair");
    check(pair_resp[1] === OKAY && pair_rdata[1] === 32'h0 && pair_waits[1] == 0, "CROSS_STATUS in a pair");
    ahb_pair(ROUTE + 16'd12, 1'b1, 32'd5, ROUTE + 16'd12, 1'b0, '0);
    check(pair_resp[0] === OKAY && pair_resp[1] === OKAY, "ROUTE write and read responses");
    check(pair_rdata[1] === 32'd5, $sformatf("ROUTE[3] read back %h", pair_rdata[1]));
    ahb_pair(16'h0010, 1'b0, '0, 16'h0000, 1'b0, '0);
    check(pair_resp[0] === ERROR, "unmapped read in a pair");
    check(pair_resp[1] === OKAY && pair_rdata[1] === ID && pair_waits[1] == 0, "ID after an ERROR");
    ahb_pair(IRQ_MASK, 1'b1, 32'h0000_0300, IRQ_MASK, 1'b0, '0);
    check(pair_rdata[1] === 32'h0000_0300, $sformatf("IRQ_MASK read back %h", pair_rdata[1]));
    ahb_pair(16'h0000, 1'b1, 32'h0, IRQ_MASK, 1'b0, '0);
    check(pair_resp[0] === ERROR && pair_resp[1] === OKAY && pair_rdata[1] === 32'h0000_0300,
          "clk-domain read after an ERROR");
    expect_write(ROUTE + 16'd12, 32'd0, OKAY, "ROUTE[3] clear");
    test_end();
  endtask

  task automatic test_cluster_registers();
    test_begin("registers: ROUTE, IRQ_MASK, IRQ_STATUS and counters");
    for (int k = 0; k < 9; k++) begin
      expect_write(ROUTE + 16'(4 * k), 32'(k + 11), OKAY, "ROUTE write");
    end
    for (int k = 0; k < 9; k++) begin
      expect_read(ROUTE + 16'(4 * k), 32'(k + 11), $sformatf("ROUTE[%0d]", k));
    end
    $display("  a clk-domain read takes %0d wait states", last_waits);
    expect_write(ROUTE + 16'd4, 32'd20, ERROR, "ROUTE value 20");
    expect_write(ROUTE + 16'd4, 32'hFFFF_FFE1, ERROR, "ROUTE value above 31");
    expect_write(ROUTE + 16'd32, 32'd31, ERROR, "ROUTE value 31");
    expect_read(ROUTE + 16'd4, 32'd12, "ROUTE[1] after refused writes");
    expect_write(ROUTE + 16'd32, 32'd19, OKAY, "ROUTE value 19");
    expect_read(ROUTE + 16'd32, 32'd19, "ROUTE[8]");
    clear_routes();
    expect_write(IRQ_MASK, 32'hFFFF_FFFF, OKAY, "IRQ_MASK write");
    expect_read(IRQ_MASK, 32'h003F_3F3F, "IRQ_MASK unlisted bits");
    expect_write(IRQ_MASK, 32'h0, OKAY, "IRQ_MASK clear");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_read(count_addr(5, 5), 32'h0, "COUNT[5][5]");
    expect_write(count_addr(3, 1), 32'hFFFF_FFFF, OKAY, "COUNT write");
    expect_read(count_addr(3, 1), 32'h0, "COUNT[3][1] after write");
    test_end();
  endtask

  task automatic test_tile_config();
    int elements;
    test_begin("tile configuration bus");
    ahb_read(tile_addr(0, INFO));
    elements = int'(last_rdata);
    check(last_resp === OKAY && elements >= 1 && elements <= 3, $sformatf("INFO reads %h", last_rdata));
    $display("  a tile register read takes %0d wait states", last_waits);
    for (int t = 0; t < 6; t++) begin
      expect_read(tile_addr(t, STATUS), 32'h1, $sformatf("tile %0d STATUS", t));
    end
    expect_write(tile_addr(4, STATUS), 32'h0, ERROR, "STATUS write");
    expect_read_error(tile_addr(2, 'h00B), "unmapped tile word 0x00B");
    expect_read_error(tile_addr(5, 'h7FF), "unmapped tile word 0x7FF");
    expect_write(tile_addr(5, WIDTH), 32'd7, OKAY, "WIDTH write");
    expect_read(tile_addr(5, WIDTH), 32'd7, "WIDTH");
    expect_write(tile_addr(5, WIDTH), 32'd2, ERROR, "WIDTH below range");
    expect_read(tile_addr(5, WIDTH), 32'd7, "WIDTH after a refused write");
    expect_write(tile_addr(5, WIDTH), 32'd3, OKAY, "WIDTH back to reset value");
    test_end();
  endtask

  task automatic run_direct(input string name, input logic [4:0] plane0, input logic [4:0] plane1,
                            input logic [4:0] plane2, input int count);
    logic [4:0] route [9];
    test_begin(name);
    stream_reset();
    plane_on = {plane2 != 0, plane1 != 0, plane0 != 0};
    plane_add = '{0, 0, 0};
    route = '{default: 5'd0};
    route[6] = plane0;
    route[7] = plane1;
    route[8] = plane2;
    set_routes(route);
    stream_send(count);
    wait_stream_drained(40 * count + 200);
    check(stream_errors == 0, $sformatf("%0d beats wrong", stream_errors));
    check(beats_out == count, $sformatf("%0d beats of %0d", beats_out, count));
    clear_routes();
    test_end();
  endtask

  task automatic test_switch_direct();
    int silent;
    int unsigned first_beat;
    test_begin("switch: no output plane routed, no beat leaves");
    stream_reset();
    plane_on = 3'b000;
    stream_send(20);
    silent = 0;
    repeat (100) begin
      @(posedge clk);
      if (input_ready === 1'b0 && output_valid === 1'b0) begin
        silent++;
      end
    end
    check(silent == 100, "stream input taken or output valid without a route");
    check(stream_index == 0, "samples accepted without a route");
    stream_reset();
    test_end();

    run_direct("switch: plane 0 from the stream input", 5'd1, 5'd0, 5'd0, 150);
    run_direct("switch: plane 1 alone", 5'd0, 5'd1, 5'd0, 40);
    run_direct("switch: plane 2 alone", 5'd0, 5'd0, 5'd1, 40);
    run_direct("switch: planes 1 and 2 without plane 0", 5'd0, 5'd1, 5'd1, 40);
    run_direct("switch: fork to three planes", 5'd1, 5'd1, 5'd1, 40);

    stream_valid_percent = 60;
    ready_percent = 50;
    run_direct("switch: fork and join under random stalls", 5'd1, 5'd1, 5'd1, 300);
    stream_valid_percent = 100;
    ready_percent = 100;

    test_begin("switch: one beat a cycle");
    begin
      logic [4:0] route [9];
      route = '{default: 5'd0};
      route[6] = 5'd1;
      route[8] = 5'd1;
      set_routes(route);
    end
    plane_on = 3'b101;
    plane_add = '{0, 0, 0};
    stream_reset();
    stream_send(200);
    while (beats_out < 20) begin
      @(posedge clk);
    end
    first_beat = beats_out;
    repeat (100) @(posedge clk);
    check(beats_out - first_beat == 100, $sformatf("%0d beats in 100 cycles", beats_out - first_beat));
    wait_stream_drained(1000);
    check(stream_errors == 0, "beats wrong");
    clear_routes();
    test_end();
  endtask

  task automatic read_count(input int tile, input int counter, output logic [31:0] value);
    ahb_read(count_addr(tile, counter));
    check(last_resp === OKAY, "COUNT read ERROR");
    value = last_rdata;
  endtask

  // a stopped tile takes no input, so a fork to it blocks the stream
  task automatic test_fork_stopped_tile();
    logic [4:0] route [9];
    logic [31:0] stalls [2];
    int unsigned held;
    test_begin("switch: fork to stopped tiles blocks, abort empties their slices");
    route = '{default: 5'd0};
    route[0] = 5'd1;
    route[6] = 5'd1;
    set_routes(route);
    plane_on = 3'b001;
    plane_add = '{0, 0, 0};
    stream_reset();
    stream_send(100);
    repeat (200) @(posedge clk);
    held = beats_out;
    check(held > 0 && held <= 2, $sformatf("%0d beats passed a fork to a stopped tile", held));
    check(stream_index < 100, "stream not blocked");

    // the input slice of tile 0 takes and drops samples while the abort flushes it, so the fork moves on
    expect_write(tile_addr(0, CTRL), 32'h2, OKAY, "ABORT of tile 0");
    repeat (100) @(posedge clk);
    check(beats_out >= held + 4, $sformatf("%0d beats passed during and after the abort", beats_out - held));
    expect_write(ROUTE, 32'd0, OKAY, "ROUTE[0] clear on a stopped tile");
    expect_write(tile_addr(0, CTRL), 32'h2, OKAY, "ABORT of tile 0");
    wait_stream_drained(2000);

    for (int t = 0; t < 6; t++) begin
      expect_write(ROUTE + 16'(4 * t), 32'd1, OKAY, "ROUTE to a stopped tile");
    end
    held = beats_out;
    stream_send(100);
    repeat (200) @(posedge clk);
    check(beats_out > held && beats_out <= held + 2, $sformatf("%0d beats passed a fork to six stopped tiles", beats_out - held));
    for (int t = 0; t < 6; t++) begin
      read_count(t, 2, stalls[0]);
      check(stalls[0] > 32'd100, $sformatf("input stall counter of tile %0d reads %0d", t, stalls[0]));
    end

    for (int t = 0; t < 6; t++) begin
      expect_write(ROUTE + 16'(4 * t), 32'd0, OKAY, "ROUTE clear on a stopped tile");
      expect_write(tile_addr(t, CTRL), 32'h2, OKAY, "ABORT");
    end
    wait_stream_drained(2000);
    check(stream_errors == 0, "beats wrong after the fork was removed");
    for (int t = 0; t < 6; t++) begin
      expect_write(count_addr(t, 2), 32'h0, OKAY, "COUNT clear");
      read_count(t, 2, stalls[0]);
      repeat (50) @(posedge clk);
      read_count(t, 2, stalls[1]);
      check(stalls[0] == stalls[1] && stalls[1] <= 32'd1,
            $sformatf("stall counter of tile %0d runs on: %0d then %0d", t, stalls[0], stalls[1]));
    end
    clear_routes();
    test_end();
  endtask

  // identity kernel, OUT0 to OUT2 are the centre sample plus 0, 1 and 2
  task automatic load_identity_kernel(input int tile);
    logic [31:0] bundles [5][2];
    bundles[0] = '{32'h43002083, 32'h00000013};
    bundles[1] = '{32'h00000013, 32'h00000013};
    bundles[2] = '{32'h00108113, 32'h00208193};
    bundles[3] = '{32'h4C102023, 32'h4C202223};
    bundles[4] = '{32'h4C302423, 32'h00000013};
    for (int b = 0; b < 5; b++) begin
      expect_write(tile_addr(tile, PROGRAM + 2 * b), bundles[b][0], OKAY, "program low half");
      expect_write(tile_addr(tile, PROGRAM + 2 * b + 1), bundles[b][1], OKAY, "program high half");
    end
    expect_read(tile_addr(tile, PROGRAM + 7), 32'h4C202223, "program read back");
    expect_write(tile_addr(tile, MODE), 32'd0, OKAY, "MODE");
    expect_write(tile_addr(tile, WIDTH), 32'd4, OKAY, "WIDTH");
    expect_write(tile_addr(tile, HEIGHT), 32'd3, OKAY, "HEIGHT");
    expect_write(tile_addr(tile, PIXEL_START), 32'd0, OKAY, "PIXEL_START");
    expect_write(tile_addr(tile, PIXEL_LENGTH), 32'd5, OKAY, "PIXEL_LENGTH");
    expect_write(tile_addr(tile, FRAME_LENGTH), 32'd0, OKAY, "FRAME_LENGTH");
  endtask

  task automatic wait_irq(input logic level, input string what);
    int cycles;
    cycles = 0;
    while (bus_irq !== level && cycles < 6) begin
      @(posedge hclk);
      cycles++;
    end
    check(bus_irq === level, $sformatf("irq not %0d within 6 hclk cycles after %s", level, what));
  endtask

  // tiles 0 and 1 forked from the input, the output joined from both, tile 2 drained
  task automatic test_tiles();
    logic [4:0] route [9];
    logic [31:0] value;
    test_begin("tiles: fork, join and drain through three tiles");
    for (int t = 0; t < 3; t++) begin
      load_identity_kernel(t);
    end
    route = '{default: 5'd0};
    route[0] = 5'd1;
    route[1] = 5'd1;
    route[2] = 5'd1;
    route[6] = 5'd2;
    route[7] = 5'd6;
    route[8] = 5'd4;
    set_routes(route);
    for (int t = 0; t < 6; t++) begin
      expect_write(count_addr(t, 0), 32'h0, OKAY, "COUNT clear");
    end
    for (int t = 0; t < 3; t++) begin
      expect_write(tile_addr(t, CTRL), 32'h1, OKAY, "ENABLE");
    end
    expect_write(ROUTE, 32'd0, ERROR, "ROUTE[0] write while tile 0 runs");
    expect_write(ROUTE + 16'd24, 32'd0, ERROR, "ROUTE[6] write while tiles run");
    expect_write(ROUTE + 16'd12, 32'd1, OKAY, "ROUTE[3] write while tile 3 is stopped");
    expect_write(ROUTE + 16'd12, 32'd0, OKAY, "ROUTE[3] clear");
    expect_read(ROUTE, 32'd1, "ROUTE[0] after a refused write");

    line_width = 4;
    frame_size = 12;
    plane_on = 3'b111;
    plane_add = '{0, 1, 2};
    stream_reset();
    stream_send(12);
    wait_stream_drained(4000);
    check(stream_errors == 0, $sformatf("%0d output pixels wrong", stream_errors));
    check(beats_out == 12, $sformatf("%0d output pixels of 12", beats_out));
    repeat (20) @(posedge clk);
    read_count(2, 1, value);
    check(value == 32'd12, $sformatf("drained tile 2 sent %0d pixels", value));
    read_count(2, 3, value);
    check(value == 32'd0, $sformatf("drained tile 2 stalled %0d cycles", value));
    read_count(0, 0, value);
    check(value == 32'd12, $sformatf("tile 0 took %0d samples", value));
    read_count(1, 4, value);
    check(value == 32'd1, $sformatf("tile 1 completed %0d frames", value));
    expect_read(IRQ_STATUS, 32'h0000_0007, "IRQ_STATUS after a frame");

    check(bus_irq === 1'b0, "irq high with IRQ_MASK clear");
    expect_write(IRQ_MASK, 32'h0000_0002, OKAY, "IRQ_MASK frame of tile 1");
    wait_irq(1'b1, "IRQ_MASK write");
    expect_write(IRQ_STATUS, 32'h0000_0002, OKAY, "IRQ_STATUS clear of bit 1");
    wait_irq(1'b0, "IRQ_STATUS clear");
    expect_read(IRQ_STATUS, 32'h0000_0005, "IRQ_STATUS after clearing bit 1");

    for (int t = 0; t < 3; t++) begin
      expect_write(tile_addr(t, CTRL), 32'h0, OKAY, "ENABLE clear");
    end
    for (int t = 0; t < 3; t++) begin
      int guard;
      guard = 0;
      do begin
        ahb_read(tile_addr(t, STATUS));
        guard++;
      end while (last_rdata[0] !== 1'b1 && guard < 50);
      check(last_rdata[0] === 1'b1, $sformatf("tile %0d did not stop", t));
    end
    expect_read(IRQ_STATUS, 32'h0007_0005, "IRQ_STATUS after the stops");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, OKAY, "IRQ_STATUS clear");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    expect_write(IRQ_MASK, 32'h0, OKAY, "IRQ_MASK clear");
    clear_routes();
    line_width = 8;
    frame_size = 64;
    test_end();
  endtask

  // rst_n alone
  task automatic pulse_rst_n(input int delay_clk, input int length_clk, input int offset_ps);
    repeat (delay_clk) @(posedge clk);
    #(offset_ps);
    rst_n = 1'b0;
    repeat (length_clk) @(posedge clk);
    #(offset_ps);
    rst_n = 1'b1;
  endtask

  task automatic test_clk_reset_held();
    test_begin("crossing: accesses while rst_n is held");
    expect_write(IRQ_MASK, 32'h0000_0101, OKAY, "IRQ_MASK write");
    #(211);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    expect_read(CROSS_STATUS, 32'h1, "CROSS_STATUS in clk reset");
    check(input_ready === 1'b0 && output_valid === 1'b0, "stream ports active in clk reset");
    expect_write(IRQ_MASK, 32'h0000_0202, ERROR, "write in clk reset");
    expect_read_error(IRQ_MASK, "read in clk reset");
    expect_read_error(tile_addr(1, INFO), "tile read in clk reset");
    expect_read(16'h0000, ID, "ID in clk reset");
    #(97);
    rst_n = 1'b1;
    wait_clk_domain();
    expect_read(IRQ_MASK, 32'h0, "IRQ_MASK after clk reset");
    test_end();
  endtask

  // rst_n pulses of the shortest length at a sweep of phases of one access, which in the later rounds starts
  // up to 6 clk cycles after the pulse. an OKAY read must return the value from before the reset.
  task automatic test_clk_reset_phases();
    int errors_seen;
    int okays_seen;
    test_begin("crossing: rst_n alone at every phase of an access");
    errors_seen = 0;
    okays_seen = 0;
    for (int delay = 0; delay < 120; delay++) begin
      logic [15:0] addr;
      logic [31:0] value;
      bit tile_access;
      tile_access = delay % 3 == 2;
      addr = tile_access ? tile_addr(2, WIDTH) : IRQ_MASK;
      value = tile_access ? 32'd9 : 32'(delay % 40 + 1);
      if (tile_access) begin
        expect_write(addr, value, OKAY, "WIDTH write");
      end else begin
        expect_write(addr, value, OKAY, "IRQ_MASK write");
      end
      fork
        begin
          repeat (3 * (delay / 40)) @(posedge clk);
          if (delay % 2 == 0) begin
            ahb_read(addr);
          end else begin
            ahb_write(addr, 32'h0000_3F00);
          end
        end
        pulse_rst_n(delay % 40 / 2, 8, 211 + 400 * (delay / 40));
      join
      check(response_errors == 0, $sformatf("access hangs, rst_n %0d clk cycles after", delay % 40 / 2));
      if (last_resp === ERROR) begin
        errors_seen++;
      end else begin
        okays_seen++;
        if (delay % 2 == 0) begin
          check(last_rdata === value, $sformatf("read across rst_n returns %h, expected %h", last_rdata, value));
        end
      end
      if (delay % 40 < 4) begin
        check(last_resp === ERROR, $sformatf("access with rst_n %0d clk cycles after it gives OKAY", delay % 40 / 2));
      end

      // the first access after rst_n ends may see the reset still
      ahb_read(IRQ_MASK);
      check(last_resp === ERROR || last_rdata === 32'h0, "first read after rst_n");
      wait_clk_domain();
      expect_read(IRQ_MASK, 32'h0, "IRQ_MASK after rst_n");
      expect_read(tile_addr(2, WIDTH), 32'd3, "tile WIDTH after rst_n");
    end
    $display("  %0d accesses ended with ERROR and %0d with OKAY", errors_seen, okays_seen);
    check(errors_seen > 0 && okays_seen > 0, "the sweep did not reach both outcomes");
    test_end();
  endtask

  // hresetn alone, the master abandons its transfer and the clk side finishes it and drops the answer
  task automatic pulse_hresetn(input int delay_hclk, input int length_hclk, input int gap_hclk,
                               input logic [15:0] addr, input logic write, input logic [31:0] wdata);
    repeat (delay_hclk) @(posedge hclk);
    #(389);
    hresetn = 1'b0;
    @(posedge hclk);
    drive_idle();
    repeat (length_hclk) @(posedge hclk);
    repeat (gap_hclk) @(posedge hclk);
    // the address phase starts in the cycle in which hresetn rises
    drive_address(addr, write, WORD);
    hresetn = 1'b1;
    address_phase();
    drive_idle();
    data_phase(wdata);
  endtask

  task automatic test_hclk_reset_phases();
    logic [4:0] route [9];
    test_begin("crossing: hresetn alone at every phase of an access, stream running");
    route = '{default: 5'd0};
    route[6] = 5'd1;
    set_routes(route);
    plane_on = 3'b001;
    plane_add = '{0, 0, 0};
    stream_valid_percent = 80;
    ready_percent = 70;
    stream_reset();
    stream_send(100000);
    expect_write(IRQ_MASK, 32'h0000_0505, OKAY, "IRQ_MASK write");
    for (int delay = 0; delay < 32; delay++) begin
      bit tile_access;
      tile_access = delay % 2 == 0;
      fork
        begin
          @(posedge hclk);
          if (tile_access) begin
            drive_address(tile_addr(0, INFO), 1'b0, WORD);
          end else begin
            drive_address(IRQ_MASK, 1'b1, WORD);
          end
          @(posedge hclk);
          drive_idle();
          hwdata = 32'h0000_0A0A;
        end
        pulse_hresetn(delay / 2 + 1, 8, 0, IRQ_MASK, 1'b0, '0);
      join
      check(response_errors == 0, "access after hresetn hangs");
      check(last_resp === OKAY, $sformatf("read in the first cycle after hresetn, %0d cycles in: ERROR", delay / 2));
      if (tile_access) begin
        check(last_rdata === 32'h0000_0505, $sformatf("read after an abandoned tile read returns %h", last_rdata));
      end else begin
        check(last_rdata === 32'h0000_0505 || last_rdata === 32'h0000_0A0A,
              $sformatf("read after an abandoned write returns %h", last_rdata));
        expect_write(IRQ_MASK, 32'h0000_0505, OKAY, "IRQ_MASK restore");
      end
      expect_read(ROUTE + 16'd24, 32'd1, "ROUTE[6] after hresetn");
      expect_read(ROUTE, 32'd0, "ROUTE[0] after hresetn");
    end
    stream_limit = stream_index;
    wait_stream_drained(2000);
    check(stream_errors == 0, $sformatf("%0d beats wrong across hresetn", stream_errors));
    check(beats_out > 1000, $sformatf("only %0d beats passed", beats_out));
    stream_valid_percent = 100;
    ready_percent = 100;
    expect_write(IRQ_MASK, 32'h0, OKAY, "IRQ_MASK clear");
    clear_routes();
    test_end();
  endtask

  // write then read right after hresetn rises
  task automatic test_first_cycle_after_hresetn();
    test_begin("R4: transfers in the first hclk cycles after hresetn rises");
    for (int gap = 0; gap < 2; gap++) begin
      @(posedge hclk);
      #(389);
      hresetn = 1'b0;
      repeat (9) @(posedge hclk);
      repeat (gap) @(posedge hclk);
      drive_address(IRQ_MASK, 1'b1, WORD);
      hresetn = 1'b1;
      address_phase();
      drive_address(IRQ_MASK, 1'b0, WORD);
      data_phase(32'h0000_0C00 + 32'(gap));
      check(last_resp === OKAY, $sformatf("write in cycle %0d after hresetn: ERROR", gap + 1));
      drive_idle();
      data_phase('0);
      check(last_resp === OKAY && last_rdata === 32'h0000_0C00 + 32'(gap),
            $sformatf("read right after: %h", last_rdata));

      @(posedge hclk);
      #(389);
      hresetn = 1'b0;
      repeat (9) @(posedge hclk);
      repeat (gap) @(posedge hclk);
      drive_address(16'h0000, 1'b0, WORD);
      hresetn = 1'b1;
      address_phase();
      drive_idle();
      data_phase('0);
      check(last_resp === OKAY && last_rdata === ID, $sformatf("ID read in cycle %0d after hresetn: %h", gap + 1, last_rdata));

      @(posedge hclk);
      #(389);
      hresetn = 1'b0;
      repeat (9) @(posedge hclk);
      repeat (gap) @(posedge hclk);
      drive_address(16'h0000, 1'b1, WORD);
      hresetn = 1'b1;
      address_phase();
      drive_idle();
      data_phase('0);
      check(last_resp === ERROR, $sformatf("ID write in cycle %0d after hresetn: OKAY", gap + 1));
    end
    expect_write(IRQ_MASK, 32'h0, OKAY, "IRQ_MASK clear");
    test_end();
  endtask

  task automatic test_irq_hresetn();
    test_begin("interrupt: low through hresetn, back after resynchronization");
    expect_write(IRQ_MASK, 32'h0007_0000, OKAY, "IRQ_MASK stop events");
    expect_write(tile_addr(4, CTRL), 32'h1, OKAY, "ENABLE tile 4");
    expect_write(tile_addr(4, CTRL), 32'h0, OKAY, "ENABLE clear tile 4");
    repeat (40) @(posedge hclk);
    check(bus_irq === 1'b0, "irq from a masked event");
    expect_write(IRQ_MASK, 32'h0010_0000, OKAY, "IRQ_MASK stop of tile 4");
    wait_irq(1'b1, "IRQ_MASK write");
    #(389);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    check(bus_irq === 1'b0, "irq high during hresetn");
    repeat (4) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    check(bus_irq === 1'b1, "irq not back after hresetn");
    expect_write(IRQ_STATUS, 32'h0010_0000, OKAY, "IRQ_STATUS clear");
    wait_irq(1'b0, "IRQ_STATUS clear");
    expect_write(IRQ_MASK, 32'h0, OKAY, "IRQ_MASK clear");
    test_end();
  endtask

  initial begin
    test_reset();
    test_local_registers();
    test_idle_busy();
    test_back_to_back();
    test_cluster_registers();
    test_tile_config();
    test_switch_direct();
    test_fork_stopped_tile();
    test_tiles();
    test_clk_reset_held();
    test_clk_reset_phases();
    test_first_cycle_after_hresetn();
    test_hclk_reset_phases();
    test_irq_hresetn();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("FAIL time-out in %s", test_name);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
