`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LONGEST = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift clock of the scan mode
  always #5 clk = ~clk;

`ifdef CLUSTER
  logic hclk;
  assign hclk = clk;

  topaz_cluster dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b0),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tready (1'b0),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  topaz_tile dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .tin_valid  (1'b0),
    .tin_data   (12'd0),
    .tin_sof    (1'b0),
    .tin_eol    (1'b0),
    .tout_ready (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // expected length of each chain, in flip-flops, and whether it inverts
  int unsigned length [CHAINS];
  logic inverted [CHAINS];
  logic [LONGEST-1:0] sent [CHAINS];
  int unsigned cycles;
  int unsigned longest = 0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  logic [31:0] state [CHAINS];
  string lengths_file;
  string inverted_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    if (!$value$plusargs("inverted=%s", inverted_file)) begin
      $fatal(1, "scan shift: no +inverted=FILE");
    end
    $readmemh(lengths_file, length);
    $readmemh(inverted_file, inverted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || length[chain] >= LONGEST - 128) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      if (inverted[chain] !== 1'b0 && inverted[chain] !== 1'b1) begin
        $fatal(1, "scan shift: chain %0d has no polarity", chain);
      end
      if (inverted[chain]) begin
        $display("scan shift: chain %0d inverts", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'hace1_0000 + chain;
    end
    cycles = longest + 128;

    // a pseudo-random pattern into every chain, its bits compared as they leave
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain][cycle] = state[chain][0];
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $error("scan shift: chain %0d bit %0d came out %b, sent %b%s", chain, cycle - length[chain],
                     scan_out[chain], sent[chain][cycle - length[chain]], inverted[chain] ? " through an inverting chain" : "");
            end
          end
        end
      end
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "scan shift: %0d of %0d bits wrong", errors, checked);
    end
    $display("scan shift: %0d chains, %0d bits through, longest chain %0d", CHAINS, checked, longest);
    $finish;
  end

endmodule
