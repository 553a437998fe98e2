module topaz_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // bits 15:12 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        irq,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  logic             core_rst_n;
  logic             core_rst_n_cross;
  logic [5:0]       tile_rst_n;
  logic             ahb_rst_n;
  logic             ahb_rst_n_cross;

  logic             cross_start;
  logic             cross_done;
  logic [13:0]      cross_addr;
  logic             cross_write;
  logic [31:0]      cross_wdata;
  logic             cross_ready;
  logic             cross_answer;
  logic             clk_reset;
  logic             req;
  logic [13:0]      held_addr;
  logic             held_write;
  logic [31:0]      held_wdata;
  logic             ack;

  logic             access;
  logic [13:0]      access_addr;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             finish;
  logic [31:0]      answer_rdata;
  logic             answer_err;

  logic             route_write;
  logic [3:0]       route_sink;
  logic [4:0]       route_value;
  logic [8:0][4:0]  route;
  logic [5:0]       flush;
  logic [5:0]       admit;
  logic [5:0]       refused;

  logic             status_access;
  logic             status_write;
  logic [7:0]       status_addr;
  logic [23:0]      status_wdata;
  logic             status_valid;
  logic [31:0]      status_rdata;

  logic [35:0]      output_data;

  logic [5:0]       tin_valid;
  logic [5:0]       tin_ready;
  logic [5:0][11:0] tin_data;
  logic [5:0]       tin_sof;
  logic [5:0]       tin_eol;
  logic [5:0]       tout_valid;
  logic [5:0]       tout_ready;
  logic [5:0][35:0] tout_data;
  logic [5:0]       tout_sof;
  logic [5:0]       tout_eol;

  logic [5:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [5:0]       cfg_ack;
  logic [5:0][31:0] cfg_rdata;
  logic [5:0]       cfg_err;

  logic [5:0]       sts_in;
  logic [5:0]       sts_out;
  logic [5:0]       sts_in_stall;
  logic [5:0]       sts_out_stall;
  logic [5:0]       sts_frame;
  logic [5:0]       sts_error;
  logic [5:0]       sts_busy;

  // chains 24 to 31 and the tile outputs are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][3:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // resets, with a copy of each for the other domain's synchronizer
  topaz_reset_sync #(
    .COPIES (8)
  ) u_clk_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_n     ({core_rst_n_cross, core_rst_n, tile_rst_n})
  );

  topaz_reset_sync #(
    .COPIES (2)
  ) u_hclk_reset (
    .clk       (hclk),
    .rst_n_pin (hresetn),
    .rst_n     ({ahb_rst_n_cross, ahb_rst_n})
  );

  // register block
  topaz_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .rst_n        (ahb_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .cross_start  (cross_start),
    .cross_done   (cross_done),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ready  (cross_ready),
    .cross_answer (cross_answer),
    .clk_reset    (clk_reset),
    .answer_rdata (answer_rdata),
    .answer_err   (answer_err)
  );

  topaz_cross_hclk u_cross_hclk (
    .hclk       (hclk),
    .rst_n      (ahb_rst_n),
    .start      (cross_start),
    .done       (cross_done),
    .addr       (cross_addr),
    .write      (cross_write),
    .wdata      (cross_wdata),
    .ready      (cross_ready),
    .answer     (cross_answer),
    .clk_reset  (clk_reset),
    .req        (req),
    .held_addr  (held_addr),
    .held_write (held_write),
    .held_wdata (held_wdata),
    .ack        (ack),
    .clk_rst_n  (core_rst_n_cross)
  );

  topaz_cross_clk u_cross_clk (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req          (req),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .hclk_rst_n   (ahb_rst_n_cross),
    .ack          (ack),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .finish       (finish)
  );

  topaz_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access        (access),
    .access_addr   (access_addr),
    .access_write  (access_write),
    .access_wdata  (access_wdata),
    .finish        (finish),
    .answer_rdata  (answer_rdata),
    .answer_err    (answer_err),
    .route_write   (route_write),
    .route_sink    (route_sink),
    .route_value   (route_value),
    .route         (route),
    .flush         (flush),
    .admit         (admit),
    .status_access (status_access),
    .status_write  (status_write),
    .status_addr   (status_addr),
    .status_wdata  (status_wdata),
    .status_valid  (status_valid),
    .status_rdata  (status_rdata),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_err       (cfg_err),
    .tile_busy     (sts_busy)
  );

  topaz_status u_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sts_in        (sts_in),
    .sts_out       (sts_out),
    .sts_in_stall  (sts_in_stall | refused),
    .sts_out_stall (sts_out_stall),
    .sts_frame     (sts_frame),
    .sts_error     (sts_error),
    .sts_busy      (sts_busy),
    .access        (status_access),
    .write         (status_write),
    .addr          (status_addr),
    .wdata         (status_wdata),
    .valid         (status_valid),
    .rdata         (status_rdata),
    .hclk          (hclk),
    .hclk_rst_n    (ahb_rst_n),
    .irq           (irq)
  );

  // stream switch
  topaz_switch u_switch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .route_write (route_write),
    .route_sink  (route_sink),
    .route_value (route_value),
    .route       (route),
    .flush       (flush),
    .admit       (admit),
    .busy        (sts_busy),
    .refused     (refused),
    .s_valid     (s_axis_tvalid),
    .s_ready     (s_axis_tready),
    .s_data      (s_axis_tdata[11:0]),
    .s_sof       (s_axis_tuser),
    .s_eol       (s_axis_tlast),
    .m_valid     (m_axis_tvalid),
    .m_ready     (m_axis_tready),
    .m_data      (output_data),
    .m_sof       (m_axis_tuser),
    .m_eol       (m_axis_tlast),
    .tin_valid   (tin_valid),
    .tin_ready   (tin_ready),
    .tin_data    (tin_data),
    .tin_sof     (tin_sof),
    .tin_eol     (tin_eol),
    .tout_valid  (tout_valid),
    .tout_ready  (tout_ready),
    .tout_data   (tout_data),
    .tout_sof    (tout_sof),
    .tout_eol    (tout_eol)
  );

  assign m_axis_tdata = {4'b0, output_data[35:24], 4'b0, output_data[23:12], 4'b0, output_data[11:0]};

  // tiles

  topaz_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .tin_valid     (tin_valid[0]),
    .tin_data      (tin_data[0]),
    .tin_sof       (tin_sof[0]),
    .tin_eol       (tin_eol[0]),
    .tin_ready     (tin_ready[0]),
    .tout_valid    (tout_valid[0]),
    .tout_data     (tout_data[0]),
    .tout_sof      (tout_sof[0]),
    .tout_eol      (tout_eol[0]),
    .tout_ready    (tout_ready[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_err       (cfg_err[0]),
    .sts_in        (sts_in[0]),
    .sts_out       (sts_out[0]),
    .sts_in_stall  (sts_in_stall[0]),
    .sts_out_stall (sts_out_stall[0]),
    .sts_frame     (sts_frame[0]),
    .sts_error     (sts_error[0]),
    .sts_busy      (sts_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (tile_scan_out[0])
  );

  topaz_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .tin_valid     (tin_valid[1]),
    .tin_data      (tin_data[1]),
    .tin_sof       (tin_sof[1]),
    .tin_eol       (tin_eol[1]),
    .tin_ready     (tin_ready[1]),
    .tout_valid    (tout_valid[1]),
    .tout_data     (tout_data[1]),
    .tout_sof      (tout_sof[1]),
    .tout_eol      (tout_eol[1]),
    .tout_ready    (tout_ready[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_err       (cfg_err[1]),
    .sts_in        (sts_in[1]),
    .sts_out       (sts_out[1]),
    .sts_in_stall  (sts_in_stall[1]),
    .sts_out_stall (sts_out_stall[1]),
    .sts_frame     (sts_frame[1]),
    .sts_error     (sts_error[1]),
    .sts_busy      (sts_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (tile_scan_out[1])
  );

  topaz_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .tin_valid     (tin_valid[2]),
    .tin_data      (tin_data[2]),
    .tin_sof       (tin_sof[2]),
    .tin_eol       (tin_eol[2]),
    .tin_ready     (tin_ready[2]),
    .tout_valid    (tout_valid[2]),
    .tout_data     (tout_data[2]),
    .tout_sof      (tout_sof[2]),
    .tout_eol      (tout_eol[2]),
    .tout_ready    (tout_ready[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_err       (cfg_err[2]),
    .sts_in        (sts_in[2]),
    .sts_out       (sts_out[2]),
    .sts_in_stall  (sts_in_stall[2]),
    .sts_out_stall (sts_out_stall[2]),
    .sts_frame     (sts_frame[2]),
    .sts_error     (sts_error[2]),
    .sts_busy      (sts_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (tile_scan_out[2])
  );

  topaz_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .tin_valid     (tin_valid[3]),
    .tin_data      (tin_data[3]),
    .tin_sof       (tin_sof[3]),
    .tin_eol       (tin_eol[3]),
    .tin_ready     (tin_ready[3]),
    .tout_valid    (tout_valid[3]),
    .tout_data     (tout_data[3]),
    .tout_sof      (tout_sof[3]),
    .tout_eol      (tout_eol[3]),
    .tout_ready    (tout_ready[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_err       (cfg_err[3]),
    .sts_in        (sts_in[3]),
    .sts_out       (sts_out[3]),
    .sts_in_stall  (sts_in_stall[3]),
    .sts_out_stall (sts_out_stall[3]),
    .sts_frame     (sts_frame[3]),
    .sts_error     (sts_error[3]),
    .sts_busy      (sts_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (tile_scan_out[3])
  );

  topaz_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .tin_valid     (tin_valid[4]),
    .tin_data      (tin_data[4]),
    .tin_sof       (tin_sof[4]),
    .tin_eol       (tin_eol[4]),
    .tin_ready     (tin_ready[4]),
    .tout_valid    (tout_valid[4]),
    .tout_data     (tout_data[4]),
    .tout_sof      (tout_sof[4]),
    .tout_eol      (tout_eol[4]),
    .tout_ready    (tout_ready[4]),
    .cfg_req       (cfg_req[4]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_err       (cfg_err[4]),
    .sts_in        (sts_in[4]),
    .sts_out       (sts_out[4]),
    .sts_in_stall  (sts_in_stall[4]),
    .sts_out_stall (sts_out_stall[4]),
    .sts_frame     (sts_frame[4]),
    .sts_error     (sts_error[4]),
    .sts_busy      (sts_busy[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (tile_scan_out[4])
  );

  topaz_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .tin_valid     (tin_valid[5]),
    .tin_data      (tin_data[5]),
    .tin_sof       (tin_sof[5]),
    .tin_eol       (tin_eol[5]),
    .tin_ready     (tin_ready[5]),
    .tout_valid    (tout_valid[5]),
    .tout_data     (tout_data[5]),
    .tout_sof      (tout_sof[5]),
    .tout_eol      (tout_eol[5]),
    .tout_ready    (tout_ready[5]),
    .cfg_req       (cfg_req[5]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_err       (cfg_err[5]),
    .sts_in        (sts_in[5]),
    .sts_out       (sts_out[5]),
    .sts_in_stall  (sts_in_stall[5]),
    .sts_out_stall (sts_out_stall[5]),
    .sts_frame     (sts_frame[5]),
    .sts_error     (sts_error[5]),
    .sts_busy      (sts_busy[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (tile_scan_out[5])
  );

endmodule
