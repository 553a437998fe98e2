module topaz_switch (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             route_write,
  input  logic [3:0]       route_sink,
  input  logic [4:0]       route_value,
  output logic [8:0][4:0]  route,
  input  logic [5:0]       flush,
  input  logic [5:0]       admit,
  input  logic [5:0]       busy,
  output logic [5:0]       refused,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [11:0]      s_data,
  input  logic             s_sof,
  input  logic             s_eol,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [35:0]      m_data,
  output logic             m_sof,
  output logic             m_eol,

  output logic [5:0]       tin_valid,
  input  logic [5:0]       tin_ready,
  output logic [5:0][11:0] tin_data,
  output logic [5:0]       tin_sof,
  output logic [5:0]       tin_eol,

  input  logic [5:0]       tout_valid,
  output logic [5:0]       tout_ready,
  input  logic [5:0][35:0] tout_data,
  input  logic [5:0]       tout_sof,
  input  logic [5:0]       tout_eol
);

  localparam int SOURCES = 7;
  localparam int SINKS = 9;
  localparam int TILES = 6;

  // source 0 is the stream input, source t + 1 the output of tile t
  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0]            source_pop;
  logic [SOURCES-1:0][2:0][11:0] source_plane;
  logic [SOURCES-1:0]            source_sof;
  logic [SOURCES-1:0]            source_eol;

  // sinks 0 to 5 are tile inputs, sinks 6 to 8 output planes 0 to 2
  logic [SINKS-1:0][SOURCES-1:0] sink_source;
  logic [SINKS-1:0][2:0]         sink_plane;
  logic [SINKS-1:0]              sink_routed;
  logic [SINKS-1:0][11:0]        sink_data;
  logic [SINKS-1:0]              sink_sof;
  logic [SINKS-1:0]              sink_eol;

  logic [TILES-1:0]              tile_sink_valid;
  logic [TILES-1:0]              tile_sink_ready;
  logic [TILES-1:0]              slice_ready;
  logic [TILES-1:0]              sink_open;
  logic [TILES-1:0]              sink_held_sof;
  logic [TILES-1:0]              slice_sof;
  logic [SOURCES-1:0]            tiles_ready;
  logic [SOURCES-1:0]            feeds_output;
  logic [SOURCES-1:0]            selected;
  logic [2:0]                    plane_ok;
  logic                          join_valid;
  logic                          join_ready;
  logic                          join_take;
  logic                          join_sof;
  logic                          join_eol;

  // route registers and their decoded form
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route <= '0;
      sink_source <= '0;
      sink_plane <= '0;
    end else if (route_write) begin
      route[route_sink] <= route_value;
      sink_source[route_sink] <= '0;
      sink_plane[route_sink] <= '0;
      if (route_value == 5'd1) begin
        sink_source[route_sink][0] <= 1'b1;
        sink_plane[route_sink][0] <= 1'b1;
      end
      for (int t = 0; t < TILES; t++) begin
        for (int p = 0; p < 3; p++) begin
          if (route_value == 5'(2 + 3 * t + p)) begin
            sink_source[route_sink][t + 1] <= 1'b1;
            sink_plane[route_sink][p] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < SINKS; k++) begin : gen_routed
    assign sink_routed[k] = |sink_source[k];
  end

  // stream input slice
  topaz_slice #(
    .WIDTH (14)
  ) u_input_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .allow     (selected[0]),
    .in_valid  (s_valid),
    .in_ready  (s_ready),
    .in_data   ({s_sof, s_eol, s_data}),
    .out_valid (source_valid[0]),
    .out_ready (source_pop[0]),
    .out_data  ({source_sof[0], source_eol[0], source_plane[0][0]})
  );

  assign source_plane[0][1] = '0;
  assign source_plane[0][2] = '0;

  // tile output slices
  for (genvar t = 0; t < TILES; t++) begin : gen_source
    topaz_slice #(
      .WIDTH (38)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (flush[t]),
      .allow     (1'b1),
      .in_valid  (tout_valid[t]),
      .in_ready  (tout_ready[t]),
      .in_data   ({tout_sof[t], tout_eol[t], tout_data[t]}),
      .out_valid (source_valid[t + 1]),
      .out_ready (source_pop[t + 1]),
      .out_data  ({source_sof[t + 1], source_eol[t + 1], source_plane[t + 1]})
    );
  end

  // fork, a source advances only when every tile sink that selects it is ready
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      tiles_ready[s] = 1'b1;
      feeds_output[s] = 1'b0;
      selected[s] = 1'b0;
      for (int k = 0; k < TILES; k++) begin
        if (sink_source[k][s] && !tile_sink_ready[k]) begin
          tiles_ready[s] = 1'b0;
        end
      end
      for (int k = TILES; k < SINKS; k++) begin
        feeds_output[s] = feeds_output[s] || sink_source[k][s];
      end
      for (int k = 0; k < SINKS; k++) begin
        selected[s] = selected[s] || sink_source[k][s];
      end
    end
  end

  // join over the routed output planes
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      plane_ok[j] = |(sink_source[TILES + j] & source_valid & tiles_ready) || !sink_routed[TILES + j];
    end
  end

  assign join_valid = (|sink_routed[SINKS-1:TILES]) && (&plane_ok);
  assign join_take = join_valid && join_ready;

  // a tile output that no sink selects is drained, the stream input is not
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_pop[s] = source_valid[s] && tiles_ready[s] && (join_take || !feeds_output[s]);
    end
    source_pop[0] = source_pop[0] && selected[0];
  end

  // sink data selection
  always_comb begin
    for (int k = 0; k < SINKS; k++) begin
      sink_data[k] = '0;
      sink_sof[k] = 1'b0;
      sink_eol[k] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int p = 0; p < 3; p++) begin
          if (sink_source[k][s] && sink_plane[k][p]) begin
            sink_data[k] = sink_data[k] | source_plane[s][p];
          end
        end
        if (sink_source[k][s]) begin
          sink_sof[k] = sink_sof[k] | source_sof[s];
          sink_eol[k] = sink_eol[k] | source_eol[s];
        end
      end
    end
  end

  // a sample that a closed sink refuses counts as an input stall of its tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        refused[t] <= |(sink_source[t] & source_valid) && !sink_open[t];
      end
    end
  end

  // a start of frame that a closed sink leaves at its source shows on tin_sof while tin_valid is low,
  // so that a stopping tile can end the frame that it cuts short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_held_sof <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        sink_held_sof[t] <= |(sink_source[t] & source_valid) && sink_sof[t] && !sink_open[t];
      end
    end
  end

  // tile input slices
  // a tile with ENABLE clear takes no further start of frame, and a stopped one nothing,
  // so a stop leaves no sample of the next frame at the sink and the fork holds it
  for (genvar t = 0; t < TILES; t++) begin : gen_sink
    assign sink_open[t] = admit[t] || (busy[t] && !sink_sof[t]);
    assign tile_sink_ready[t] = slice_ready[t] && sink_open[t];
    assign tile_sink_valid[t] = |(sink_source[t] & source_pop);

    topaz_slice #(
      .WIDTH (14)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .flush     (flush[t]),
      .allow     (1'b1),
      .in_valid  (tile_sink_valid[t]),
      .in_ready  (slice_ready[t]),
      .in_data   ({sink_sof[t], sink_eol[t], sink_data[t]}),
      .out_valid (tin_valid[t]),
      .out_ready (tin_ready[t]),
      .out_data  ({slice_sof[t], tin_eol[t], tin_data[t]})
    );

    assign tin_sof[t] = tin_valid[t] ? slice_sof[t] : sink_held_sof[t];
  end

  // frame marks follow the lowest routed plane
  always_comb begin
    join_sof = 1'b0;
    join_eol = 1'b0;
    for (int j = 2; j >= 0; j--) begin
      if (sink_routed[TILES + j]) begin
        join_sof = sink_sof[TILES + j];
        join_eol = sink_eol[TILES + j];
      end
    end
  end

  // output slice
  topaz_slice #(
    .WIDTH      (38),
    .DATA_RESET (1'b1)
  ) u_output_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .allow     (1'b1),
    .in_valid  (join_valid),
    .in_ready  (join_ready),
    .in_data   ({join_sof, join_eol, sink_data[TILES + 2], sink_data[TILES + 1], sink_data[TILES]}),
    .out_valid (m_valid),
    .out_ready (m_ready),
    .out_data  ({m_sof, m_eol, m_data})
  );

  // checks start after six cycles in reset, which only a real reset gives
  logic [5:0] reset_history = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], !rst_n};
    if (&reset_history) begin
      checking <= 1'b1;
    end
  end

  // a stopped tile with ENABLE clear never leaves a start of frame in either entry of its sink slice
  for (genvar t = 0; t < TILES; t++) begin : gen_sink_check
    logic [1:0] held_sof;

    always_ff @(posedge clk) begin
      if (!rst_n || flush[t]) begin
        held_sof <= 2'd0;
      end else begin
        held_sof <= held_sof + 2'(tile_sink_valid[t] && slice_ready[t] && sink_sof[t]) - 2'(tin_valid[t] && tin_ready[t] && slice_sof[t]);
      end
    end

    a_no_stale_sof: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      !(!admit[t] && !busy[t] && held_sof != 2'd0));
  end

  // an output transfer holds until it is taken
  a_output_held: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    m_valid && !m_ready |=> m_valid && $stable({m_sof, m_eol, m_data}));

endmodule
