module topaz_seq
  import topaz_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [7:0]             pixel_start,
  input  logic [8:0]             pixel_length,
  input  logic [7:0]             frame_start,
  input  logic [8:0]             frame_length,
  input  logic                   flush,

  input  logic                   group_ready,
  input  logic [WIDTH_BITS-1:0]  group_x,
  input  logic [HEIGHT_BITS-1:0] group_y,
  input  logic                   group_last,
  output logic                   group_take,
  input  logic                   room,

  output logic [63:0]            bundle,
  output logic                   bundle_valid,
  output logic [7:0]             bundle_pc,
  output logic                   bundle_first,
  output logic                   bundle_last,
  output logic                   bundle_frame,
  output logic [WIDTH_BITS-1:0]  bundle_x,
  output logic [HEIGHT_BITS-1:0] bundle_y,

  input  logic                   prog_req,
  input  logic                   prog_we,
  input  logic [8:0]             prog_addr,
  input  logic [31:0]            prog_wdata,
  output logic [31:0]            prog_rdata,

  output logic                   idle,
  output logic                   frame_done
);

  // issue stage, cycle 0
  logic       issue_valid;
  logic [7:0] issue_pc;
  logic [7:0] issue_count;
  logic       issue_first;
  logic       issue_last;
  logic       issue_frame;
  logic       issue_end;
  logic       take;
  logic       frame_pending;

  logic more;
  logic start_frame;
  logic start_pixel;
  logic has_frame_kernel;

  assign has_frame_kernel = frame_length != 9'd0;
  assign more = issue_valid && !issue_last;
  assign start_frame = !more && frame_pending;
  assign start_pixel = !more && !frame_pending && group_ready && room;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_valid <= 1'b0;
      issue_pc <= 8'd0;
      issue_count <= 8'd0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_frame <= 1'b0;
      issue_end <= 1'b0;
      take <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      take <= start_pixel;
      if (more) begin
        issue_pc <= issue_pc + 8'd1;
        issue_count <= issue_count - 8'd1;
        issue_first <= 1'b0;
        issue_last <= issue_count == 8'd1;
      end else if (start_frame) begin
        issue_valid <= 1'b1;
        issue_pc <= frame_start;
        issue_count <= 8'(frame_length - 9'd1);
        issue_first <= 1'b1;
        issue_last <= 1'b0;
        issue_frame <= 1'b1;
        issue_end <= 1'b1;
        frame_pending <= 1'b0;
      end else if (start_pixel) begin
        issue_valid <= 1'b1;
        issue_pc <= pixel_start;
        issue_count <= 8'(pixel_length - 9'd1);
        issue_first <= 1'b1;
        issue_last <= 1'b0;
        issue_frame <= 1'b0;
        issue_end <= group_last && !has_frame_kernel;
        frame_pending <= group_last && has_frame_kernel;
      end else begin
        issue_valid <= 1'b0;
      end
    end
  end

  // a take in the first cycle of an abort still loads the window, because its first bundle is issued
  assign group_take = take;

  // bundle tags, cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      bundle_pc <= 8'd0;
      bundle_first <= 1'b0;
      bundle_last <= 1'b0;
      bundle_frame <= 1'b0;
    end else begin
      bundle_valid <= issue_valid;
      bundle_pc <= issue_pc;
      bundle_first <= issue_first;
      bundle_last <= issue_last;
      bundle_frame <= issue_frame;
    end
  end

  // group position, loaded at the take so that it changes with the first bundle
  // of the group; the elements give the frame kernel its own x and y
  logic position_clk;

  topaz_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    bundle_x <= group_x;
    bundle_y <= group_y;
  end

  // shadow of the element pipeline, cycles 2 to 5
  logic       bundle_end;
  logic [3:0] stage_valid;
  logic [3:0] stage_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_end <= 1'b0;
      stage_valid <= 4'd0;
      stage_end <= 4'd0;
    end else begin
      bundle_end <= issue_valid && issue_last && issue_end;
      stage_valid <= {stage_valid[2:0], bundle_valid};
      stage_end <= {stage_end[2:0], bundle_end};
    end
  end

  assign frame_done = stage_end[3];
  // a pending frame kernel always follows an issuing pixel kernel, so issue_valid covers it
  assign idle = !issue_valid && !bundle_valid && stage_valid == 4'd0;

  // program memory
  logic        memory_access;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] low_half;
  logic        low_write;
  logic        low_clk;
  logic        high_read;

  assign memory_access = prog_req && (!prog_we || prog_addr[0]);
  assign sram_ce = issue_valid || memory_access;
  assign sram_we = prog_req && prog_we;
  assign sram_addr = prog_req ? prog_addr[8:1] : issue_pc;
  assign low_write = prog_req && prog_we && !prog_addr[0];

  topaz_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (low_write),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= prog_wdata;
  end

  topaz_sram_prog u_prog (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({prog_wdata, low_half}),
    .rdata (bundle)
  );

  always_ff @(posedge clk) begin
    if (prog_req) begin
      high_read <= prog_addr[0];
    end
  end

  assign prog_rdata = high_read ? bundle[63:32] : bundle[31:0];

endmodule
