module topaz_nbr_window
  import topaz_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 abort,

  input  logic                                 frame_start,
  input  logic [WIDTH_BITS-1:0]                width,
  input  logic [HEIGHT_BITS-1:0]               height_last,
  input  logic [1:0]                           tail_groups,

  input  logic                                 reserve,
  input  logic [$clog2(N_PE + 2)-1:0]          reserve_slot,
  output logic                                 main_open,
  output logic [1:0]                           extra_open,

  input  logic                                 stage_valid,
  input  logic [$clog2(N_PE + 2)-1:0]          stage_slot,
  input  logic                                 stage_row_end,
  input  logic [WINDOW_ROWS*SAMPLE_BITS-1:0]   stage_column,

  output logic                                 group_ready,
  output logic [WIDTH_BITS-1:0]                group_x,
  output logic [HEIGHT_BITS-1:0]               group_y,
  output logic                                 group_last,
  input  logic                                 group_take,
  output logic                                 busy,

  output logic [WINDOW_BITS-1:0]               window
);

  localparam int COLUMN_BITS = WINDOW_ROWS * SAMPLE_BITS;
  localparam int SLOTS = N_PE + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LOAD_STAGES = 3;
  localparam int DISTANCE_BITS = $clog2(N_PE + 3);

  logic [COLUMN_BITS-1:0]     slot_column [SLOTS];
  logic                       main_busy;
  logic [1:0]                 extra_busy;
  logic                       main_release;
  logic                       extra_release;
  logic [2:0]                 ready_count;
  logic [2:0]                 ready_added;
  logic [2:0]                 ready_next;
  logic [WIDTH_BITS-1:0]      group_index;
  logic [WIDTH_BITS-1:0]      group_distance;
  logic                       row_done;
  logic [WIDTH_BITS-1:0]      next_index;
  logic [HEIGHT_BITS-1:0]     next_y;
  logic [WIDTH_BITS-1:0]      next_distance;
  logic [DISTANCE_BITS-1:0]   take_distance;
  logic [LOAD_STAGES-1:0]     load_valid;
  logic [LOAD_STAGES-1:0]     load_first;
  logic [LOAD_STAGES-1:0]     load_all_tail;
  logic [DISTANCE_BITS-1:0]   load_distance [LOAD_STAGES];
  logic                       load;
  logic [DISTANCE_BITS-1:0]   distance;
  logic [COLUMN_BITS-1:0]     held [WINDOW_COLS];
  logic [COLUMN_BITS-1:0]     raw [WINDOW_COLS];
  logic [COLUMN_BITS-1:0]     loaded [WINDOW_COLS];
  logic [WINDOW_BITS-1:0]     window_next;
  logic                       window_clock;

  // staging slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (stage_valid && stage_slot == SLOT_BITS'(s)) begin
        slot_column[s] <= stage_column;
      end
    end
  end

  // slot ownership
  // the main slots belong to one group from its first column until its load. a group
  // whose new columns all lie past the line end takes nothing from them.
  assign load = load_valid[LOAD_STAGES-1];
  assign main_release = load && !load_all_tail[LOAD_STAGES-1];
  assign extra_release = load && load_first[LOAD_STAGES-1];
  assign main_open = !main_busy || main_release;
  assign extra_open = ~extra_busy | {2{extra_release}};

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      main_busy <= 1'b0;
      extra_busy <= 2'b00;
    end else begin
      if (reserve && reserve_slot == '0) begin
        main_busy <= 1'b1;
      end else if (main_release) begin
        main_busy <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (reserve && reserve_slot == SLOT_BITS'(N_PE + i)) begin
          extra_busy[i] <= 1'b1;
        end else if (extra_release) begin
          extra_busy[i] <= 1'b0;
        end
      end
    end
  end

  // complete groups
  // the last column of a line also completes the groups after it, whose new columns
  // are all mirrored or zero.
  always_comb begin
    ready_added = 3'd0;
    if (stage_valid && stage_row_end) begin
      ready_added = 3'd1 + 3'(tail_groups);
    end else if (stage_valid && stage_slot == SLOT_BITS'(N_PE - 1)) begin
      ready_added = 3'd1;
    end
  end

  assign ready_next = ready_count + ready_added - 3'(group_take);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      ready_count <= 3'd0;
      group_ready <= 1'b0;
    end else begin
      ready_count <= ready_next;
      group_ready <= ready_next != 3'd0;
    end
  end

  // group position
  assign row_done = group_distance <= WIDTH_BITS'(N_PE);
  assign next_index = row_done ? '0 : group_index + WIDTH_BITS'(1);
  assign next_y = row_done ? group_y + 1'b1 : group_y;
  assign next_distance = row_done ? width : group_distance - WIDTH_BITS'(N_PE);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      group_index <= '0;
      group_y <= '0;
      group_distance <= '0;
      group_last <= 1'b0;
    end else if (frame_start) begin
      group_index <= '0;
      group_y <= '0;
      group_distance <= width;
      group_last <= 1'b0;
    end else if (group_take) begin
      group_index <= next_index;
      group_y <= next_y;
      group_distance <= next_distance;
      group_last <= next_y == height_last && next_distance <= WIDTH_BITS'(N_PE);
    end
  end

  assign group_x = WIDTH_BITS'(group_index * WIDTH_BITS'(N_PE));

  // load pipeline
  // an abort lets a taken group load, since the bundles issued for it read its window
  assign take_distance = group_distance >= WIDTH_BITS'(N_PE + 2) ? DISTANCE_BITS'(N_PE + 2) : group_distance[DISTANCE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[LOAD_STAGES-2:0], group_take};
    end
  end

  always_ff @(posedge clk) begin
    load_first <= {load_first[LOAD_STAGES-2:0], group_index == '0};
    load_all_tail <= {load_all_tail[LOAD_STAGES-2:0], group_distance <= WIDTH_BITS'(2)};
    load_distance[0] <= take_distance;
    for (int i = 1; i < LOAD_STAGES; i++) begin
      load_distance[i] <= load_distance[i-1];
    end
  end

  assign busy = ready_count != 3'd0 || load_valid != '0;

  // window load
  // the first group of a line mirrors its two left columns from the staging slots.
  // columns past the line end are mirrored or zeroed here, from the group's own columns.
  assign distance = load_distance[LOAD_STAGES-1];

  for (genvar c = 0; c < WINDOW_COLS; c++) begin : g_column
    for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_row
      assign held[c][r*SAMPLE_BITS +: SAMPLE_BITS] = window[(r*WINDOW_COLS + c)*SAMPLE_BITS +: SAMPLE_BITS];
      assign window_next[(r*WINDOW_COLS + c)*SAMPLE_BITS +: SAMPLE_BITS] = loaded[c][r*SAMPLE_BITS +: SAMPLE_BITS];
    end

    if (c == 0) begin : g_left
      assign raw[c] = load_first[LOAD_STAGES-1] ? slot_column[0] : held[c + N_PE];
    end else if (c == 1 || c == 3) begin : g_mirror_one
      assign raw[c] = load_first[LOAD_STAGES-1] ? slot_column[N_PE + 1] : held[c + N_PE];
    end else if (c == 2) begin : g_mirror_zero
      assign raw[c] = load_first[LOAD_STAGES-1] ? slot_column[N_PE] : held[c + N_PE];
    end else begin : g_new
      assign raw[c] = slot_column[c - 4];
    end

    if (c < 3) begin : g_inside
      assign loaded[c] = raw[c];
    end else if (c == 3) begin : g_edge
      assign loaded[c] = 32'(c) < 32'(distance) + 2 ? raw[c] : raw[c - 2];
    end else begin : g_tail
      always_comb begin
        if (32'(c) < 32'(distance) + 2) begin
          loaded[c] = raw[c];
        end else if (32'(c) == 32'(distance) + 2) begin
          loaded[c] = raw[c - 2];
        end else if (32'(c) == 32'(distance) + 3) begin
          loaded[c] = raw[c - 4];
        end else begin
          loaded[c] = '0;
        end
      end
    end
  end

  topaz_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

endmodule
