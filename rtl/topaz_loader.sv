module topaz_loader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic [13:0]      access_addr,
  input  logic             access_write,
  input  logic [31:0]      access_wdata,
  output logic             finish,
  output logic [31:0]      answer_rdata,
  output logic             answer_err,

  output logic             route_write,
  output logic [3:0]       route_sink,
  output logic [4:0]       route_value,
  input  logic [8:0][4:0]  route,
  output logic [5:0]       flush,
  output logic [5:0]       admit,

  output logic             status_access,
  output logic             status_write,
  output logic [7:0]       status_addr,
  output logic [23:0]      status_wdata,
  input  logic             status_valid,
  input  logic [31:0]      status_rdata,

  output logic [5:0]       cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [5:0]       cfg_ack,
  input  logic [5:0][31:0] cfg_rdata,
  input  logic [5:0]       cfg_err,
  input  logic [5:0]       tile_busy
);

  logic       tile_space;
  logic       route_space;
  logic [2:0] tile;
  logic [3:0] sink;
  logic [4:0] route_read;
  logic       route_allowed;
  logic       abort;
  logic       control_write;
  logic       tile_wait;
  logic [2:0] tile_pending;
  logic [5:0] abort_pending;

  // decode of mapped addresses only, because the slave answers every other one itself
  assign tile_space = access_addr[13:12] != 2'b00;
  assign tile = access_addr[13:11] - 3'd2;
  assign sink = access_addr[3:0];
  assign route_space = access_addr[7:4] == 4'h4;
  assign control_write = access_write && access_addr[10:0] == 11'h000;
  assign abort = control_write && access_wdata[1];

  always_comb begin
    route_read = '0;
    for (int k = 0; k < 9; k++) begin
      if (sink == 4'(k)) begin
        route_read = route[k];
      end
    end
  end

  // tile sinks need their tile stopped, output planes all tiles
  always_comb begin
    route_allowed = access_wdata <= 32'd19;
    if (sink <= 4'd5) begin
      for (int t = 0; t < 6; t++) begin
        if (sink == 4'(t) && tile_busy[t]) begin
          route_allowed = 1'b0;
        end
      end
    end else if (|tile_busy) begin
      route_allowed = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
      route_write <= 1'b0;
      status_access <= 1'b0;
      cfg_req <= '0;
      tile_wait <= 1'b0;
      abort_pending <= '0;
      flush <= '0;
      admit <= '0;
    end else begin
      finish <= 1'b0;
      route_write <= 1'b0;
      status_access <= 1'b0;
      cfg_req <= '0;

      // the slices stay flushed until the aborted tile has stopped, to catch its last output
      for (int t = 0; t < 6; t++) begin
        if (!abort_pending[t] && !tile_busy[t]) begin
          flush[t] <= 1'b0;
        end
      end

      if (access) begin
        if (tile_space) begin
          cfg_req[tile] <= 1'b1;
          tile_wait <= 1'b1;
          if (abort) begin
            abort_pending[tile] <= 1'b1;
            flush[tile] <= 1'b1;
          end
          // the tile's ENABLE as written, ahead of the tile by the bus latency
          if (control_write) begin
            admit[tile] <= access_wdata[0] && !access_wdata[1];
          end
        end else if (route_space) begin
          finish <= 1'b1;
          route_write <= access_write && route_allowed;
        end else begin
          status_access <= 1'b1;
        end
      end

      if (tile_wait && cfg_ack[tile_pending]) begin
        finish <= 1'b1;
        tile_wait <= 1'b0;
        abort_pending <= '0;
      end

      if (status_valid) begin
        finish <= 1'b1;
      end
    end
  end

  // access registers and answer, held until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      tile_pending <= tile;
      route_sink <= sink;
      route_value <= access_wdata[4:0];
      status_write <= access_write;
      status_addr <= access_addr[7:0];
      status_wdata <= access_wdata[23:0];
      cfg_we <= access_write;
      cfg_addr <= {1'b0, access_addr[10:0]};
      cfg_wdata <= access_wdata;
      if (!tile_space && route_space) begin
        answer_rdata <= {27'b0, route_read};
        answer_err <= access_write && !route_allowed;
      end
    end

    if (tile_wait && cfg_ack[tile_pending]) begin
      answer_rdata <= cfg_rdata[tile_pending];
      answer_err <= cfg_err[tile_pending];
    end

    if (status_valid) begin
      answer_rdata <= status_rdata;
      answer_err <= 1'b0;
    end
  end

endmodule
