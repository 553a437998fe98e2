module topaz_tile
  import topaz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tin_valid,
  input  logic [11:0] tin_data,
  input  logic        tin_sof,
  input  logic        tin_eol,
  output logic        tin_ready,

  output logic        tout_valid,
  output logic [35:0] tout_data,
  output logic        tout_sof,
  output logic        tout_eol,
  input  logic        tout_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  output logic        sts_in,
  output logic        sts_out,
  output logic        sts_in_stall,
  output logic        sts_out_stall,
  output logic        sts_frame,
  output logic        sts_error,
  output logic        sts_busy,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // chains are stitched in the layout database
  assign scan_out = 4'd0;

  // reset: port register, then one stage for the fan-out
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // settings and control
  logic                   enable;
  logic                   stopping;
  logic                   abort_pulse;
  logic                   flush;
  logic                   window5;
  logic [WIDTH_BITS-1:0]  width;
  logic [HEIGHT_BITS-1:0] height;
  logic [7:0]             pixel_start;
  logic [8:0]             pixel_length;
  logic [7:0]             frame_start;
  logic [8:0]             frame_length;

  // program and scratchpad access
  logic        prog_req;
  logic        prog_we;
  logic [8:0]  prog_addr;
  logic [31:0] prog_wdata;
  logic [31:0] prog_rdata;

  logic [N_PE-1:0]    sp_cfg_req;
  logic               sp_cfg_we;
  logic [7:0]         sp_cfg_addr;
  logic [31:0]        sp_cfg_wdata;
  logic [N_PE*32-1:0] sp_cfg_rdata;

  // unit state and errors
  logic            nbr_idle;
  logic            seq_idle;
  logic            ser_idle;
  logic [N_PE-1:0] pe_busy;
  logic            frame_sent;
  logic            frame_done;

  logic [N_PE-1:0] err_illegal;
  logic [N_PE-1:0] err_slot1;
  logic [N_PE-1:0] err_busy;
  logic [N_PE-1:0] err_access;
  logic            err_long_line;
  logic            err_short_line;
  logic            err_early_sof;
  logic            err_no_sof;

  // groups and window
  logic                   group_ready;
  logic [WIDTH_BITS-1:0]  group_x;
  logic [HEIGHT_BITS-1:0] group_y;
  logic                   group_last;
  logic                   group_take;
  logic [WINDOW_BITS-1:0] window;
  logic                   room;

  // bundle
  logic [63:0]            bundle;
  logic                   bundle_valid;
  logic [7:0]             bundle_pc;
  logic                   bundle_first;
  logic                   bundle_last;
  logic                   bundle_frame;
  logic [WIDTH_BITS-1:0]  bundle_x;
  logic [HEIGHT_BITS-1:0] bundle_y;

  // results
  logic [N_PE-1:0]             res_valid;
  logic [N_PE*RESULT_BITS-1:0] res_data;

  topaz_tile_regs u_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err),
    .enable         (enable),
    .stopping       (stopping),
    .abort_pulse    (abort_pulse),
    .flush          (flush),
    .window5        (window5),
    .width          (width),
    .height         (height),
    .pixel_start    (pixel_start),
    .pixel_length   (pixel_length),
    .frame_start    (frame_start),
    .frame_length   (frame_length),
    .prog_req       (prog_req),
    .prog_we        (prog_we),
    .prog_addr      (prog_addr),
    .prog_wdata     (prog_wdata),
    .prog_rdata     (prog_rdata),
    .sp_cfg_req     (sp_cfg_req),
    .sp_cfg_we      (sp_cfg_we),
    .sp_cfg_addr    (sp_cfg_addr),
    .sp_cfg_wdata   (sp_cfg_wdata),
    .sp_cfg_rdata   (sp_cfg_rdata),
    .nbr_idle       (nbr_idle),
    .seq_idle       (seq_idle),
    .ser_idle       (ser_idle),
    .pe_busy        (pe_busy),
    .frame_sent     (frame_sent),
    .frame_done     (frame_done),
    .err_illegal    (err_illegal),
    .err_slot1      (err_slot1),
    .err_busy       (err_busy),
    .err_access     (err_access),
    .err_long_line  (err_long_line),
    .err_short_line (err_short_line),
    .err_early_sof  (err_early_sof),
    .err_no_sof     (err_no_sof),
    .sts_frame      (sts_frame),
    .sts_error      (sts_error),
    .sts_busy       (sts_busy)
  );

  topaz_nbr u_nbr (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .width         (width),
    .height        (height),
    .window5       (window5),
    .enable        (enable),
    .stopping      (stopping),
    .abort         (abort_pulse),
    .idle          (nbr_idle),
    .tin_valid     (tin_valid),
    .tin_data      (tin_data),
    .tin_sof       (tin_sof),
    .tin_eol       (tin_eol),
    .tin_ready     (tin_ready),
    .sts_in        (sts_in),
    .sts_in_stall  (sts_in_stall),
    .err_no_sof    (err_no_sof),
    .err_short     (err_short_line),
    .err_long      (err_long_line),
    .err_early_sof (err_early_sof),
    .group_ready   (group_ready),
    .group_x       (group_x),
    .group_y       (group_y),
    .group_last    (group_last),
    .group_take    (group_take),
    .window        (window)
  );

  topaz_seq u_seq (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pixel_start  (pixel_start),
    .pixel_length (pixel_length),
    .frame_start  (frame_start),
    .frame_length (frame_length),
    .flush        (flush),
    .group_ready  (group_ready),
    .group_x      (group_x),
    .group_y      (group_y),
    .group_last   (group_last),
    .group_take   (group_take),
    .room         (room),
    .bundle       (bundle),
    .bundle_valid (bundle_valid),
    .bundle_pc    (bundle_pc),
    .bundle_first (bundle_first),
    .bundle_last  (bundle_last),
    .bundle_frame (bundle_frame),
    .bundle_x     (bundle_x),
    .bundle_y     (bundle_y),
    .prog_req     (prog_req),
    .prog_we      (prog_we),
    .prog_addr    (prog_addr),
    .prog_wdata   (prog_wdata),
    .prog_rdata   (prog_rdata),
    .idle         (seq_idle),
    .frame_done   (frame_done)
  );

  for (genvar e = 0; e < N_PE; e++) begin : g_pe
    topaz_pe #(
      .ELEMENT (e)
    ) u_pe (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .bundle       (bundle),
      .bundle_valid (bundle_valid),
      .bundle_pc    (bundle_pc),
      .bundle_first (bundle_first),
      .bundle_last  (bundle_last),
      .bundle_frame (bundle_frame),
      .group_x      (bundle_x),
      .group_y      (bundle_y),
      .width        (width),
      .height       (height),
      .window5      (window5),
      .window       (window),
      .res_valid    (res_valid[e]),
      .res_data     (res_data[e*RESULT_BITS +: RESULT_BITS]),
      .busy         (pe_busy[e]),
      .err_illegal  (err_illegal[e]),
      .err_slot1    (err_slot1[e]),
      .err_busy     (err_busy[e]),
      .err_access   (err_access[e]),
      .sp_cfg_req   (sp_cfg_req[e]),
      .sp_cfg_we    (sp_cfg_we),
      .sp_cfg_addr  (sp_cfg_addr),
      .sp_cfg_wdata (sp_cfg_wdata),
      .sp_cfg_rdata (sp_cfg_rdata[e*32 +: 32])
    );
  end

  topaz_ser u_ser (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .width         (width),
    .height        (height),
    .flush         (flush),
    .reserve       (group_take),
    .room          (room),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .tout_valid    (tout_valid),
    .tout_data     (tout_data),
    .tout_sof      (tout_sof),
    .tout_eol      (tout_eol),
    .tout_ready    (tout_ready),
    .sts_out       (sts_out),
    .sts_out_stall (sts_out_stall),
    .frame_sent    (frame_sent),
    .idle          (ser_idle)
  );

endmodule
