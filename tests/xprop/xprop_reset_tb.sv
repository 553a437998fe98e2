`timescale 1ns/1ps

module xprop_reset_tb;

  localparam int RESET_CYCLES = 10;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // 800 MHz and 400 MHz
  always #0.625 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // handshakes idle, and everything that they qualify unknown
  logic [15:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'bx;
  logic        s_axis_tlast = 1'bx;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        hsel = 1'b0;
  logic [15:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = 'x;
  logic [31:0] scan_out;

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

  int unknown = 0;
  int checked = 0;

  task automatic expect_known(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("xprop reset: %s is %b at %.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic check_tile(input string tile, input logic [9:0] control);
    expect_known({tile, ".tin_ready"}, control[9]);
    expect_known({tile, ".tout_valid"}, control[8]);
    expect_known({tile, ".cfg_ack"}, control[7]);
    expect_known({tile, ".sts_in"}, control[6]);
    expect_known({tile, ".sts_out"}, control[5]);
    expect_known({tile, ".sts_in_stall"}, control[4]);
    expect_known({tile, ".sts_out_stall"}, control[3]);
    expect_known({tile, ".sts_frame"}, control[2]);
    expect_known({tile, ".sts_error"}, control[1]);
    expect_known({tile, ".sts_busy"}, control[0]);
  endtask

`define TILE_CONTROL(tile) {dut.tile.tin_ready, dut.tile.tout_valid, dut.tile.cfg_ack, dut.tile.sts_in, \
    dut.tile.sts_out, dut.tile.sts_in_stall, dut.tile.sts_out_stall, dut.tile.sts_frame, dut.tile.sts_error, \
    dut.tile.sts_busy}

  initial begin
    // both resets from the first edge, each for its own clock's cycles
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join

    // sampled away from the edges of both clocks
    repeat (WATCH_CYCLES) begin
      @(posedge clk);
      #0.3;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
      expect_known("irq", irq);
      check_tile("u_tile0", `TILE_CONTROL(u_tile0));
      check_tile("u_tile1", `TILE_CONTROL(u_tile1));
      check_tile("u_tile2", `TILE_CONTROL(u_tile2));
      check_tile("u_tile3", `TILE_CONTROL(u_tile3));
      check_tile("u_tile4", `TILE_CONTROL(u_tile4));
      check_tile("u_tile5", `TILE_CONTROL(u_tile5));
    end

    if (unknown != 0) begin
      $display("xprop reset: FAIL, %0d of %0d samples of control outputs unknown", unknown, checked);
      $fatal(1);
    end
    $display("xprop reset: PASS, %0d samples of 67 control outputs over %0d clk cycles after reset, none unknown",
             checked, WATCH_CYCLES);
    $finish;
  end

endmodule
