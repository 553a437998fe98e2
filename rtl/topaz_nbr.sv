module topaz_nbr
  import topaz_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [WIDTH_BITS-1:0]  width,
  input  logic [HEIGHT_BITS-1:0] height,
  input  logic                   window5,
  input  logic                   enable,
  input  logic                   stopping,
  input  logic                   abort,
  output logic                   idle,

  input  logic                   tin_valid,
  input  logic [SAMPLE_BITS-1:0] tin_data,
  input  logic                   tin_sof,
  input  logic                   tin_eol,
  output logic                   tin_ready,
  output logic                   sts_in,
  output logic                   sts_in_stall,

  output logic                   err_no_sof,
  output logic                   err_short,
  output logic                   err_long,
  output logic                   err_early_sof,

  output logic                   group_ready,
  output logic [WIDTH_BITS-1:0]  group_x,
  output logic [HEIGHT_BITS-1:0] group_y,
  output logic                   group_last,
  input  logic                   group_take,
  output logic [WINDOW_BITS-1:0] window
);

  localparam int COLUMN_BITS = WINDOW_ROWS * SAMPLE_BITS;
  localparam int SLOTS = N_PE + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WORD_SAMPLES = 10;

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    FLUSH,
    DONE
  } state_t;

  logic [WIDTH_BITS-1:0]    width_last;
  logic [WIDTH_BITS-1:0]    width_before_last;
  logic [HEIGHT_BITS-1:0]   height_last;
  logic                     single_word;
  logic [1:0]               tail_groups;

  state_t                   state;
  state_t                   state_next;
  logic [WIDTH_BITS-1:0]    position;
  logic [WIDTH_BITS-1:0]    position_plus;
  logic [7:0]               word_index;
  logic [3:0]               word_offset;
  logic                     position_last;
  logic                     word_last;
  logic [1:0]               line_low;
  logic [1:0]               line_count;
  logic [HEIGHT_BITS-1:0]   lines_left;
  logic                     last_line;
  logic                     last_line_next;
  logic                     row_active;
  logic [1:0]               row_low;
  logic                     row_first;
  logic                     row_second;
  logic [HEIGHT_BITS-1:0]   rows_left;
  logic                     row_last;
  logic                     row_before_last;
  logic [SLOT_BITS-1:0]     slot;
  logic                     fill_line;
  logic                     fill_frame;
  logic                     fill_frame_next;
  logic                     dropping;
  logic                     no_sof_run;
  logic                     frame_first;

  logic                     head_valid;
  logic [SAMPLE_BITS-1:0]   head_data;
  logic                     head_sof;
  logic                     head_eol;
  logic                     input_open;
  logic                     input_single;
  logic                     input_drained;
  logic [1:0]               stop_left;
  logic                     stop_owed;
  logic                     held_sof;
  logic                     frame_cut;

  logic                     at_word_end;
  logic                     near_word_end;
  logic                     word_ready;
  logic                     next_ready;
  logic [4*SAMPLE_BITS-1:0] line_samples;
  logic                     main_open;
  logic [1:0]               extra_open;
  logic                     slot_free;
  logic                     can_step;
  logic                     take;
  logic                     step;
  logic [SAMPLE_BITS-1:0]   step_value;
  logic                     start_frame;
  logic                     early_sof;
  logic                     no_sof;
  logic                     short_line;
  logic                     long_line;
  logic                     drop_end;
  logic                     line_end;
  logic                     row_end;

  logic [2:0]               row_shift [WINDOW_ROWS];
  logic [2:0]               incoming_shift;
  logic [COLUMN_BITS-1:0]   column;
  logic                     column_valid;
  logic                     stage_valid;
  logic [SLOT_BITS-1:0]     stage_slot;
  logic                     stage_row_end;
  logic [COLUMN_BITS-1:0]   stage_column;
  logic                     window_busy;

  // frame geometry
  always_ff @(posedge clk) begin
    width_last <= width - WIDTH_BITS'(1);
    width_before_last <= width - WIDTH_BITS'(2);
    height_last <= height - HEIGHT_BITS'(1);
    single_word <= width <= WIDTH_BITS'(WORD_SAMPLES);
  end

  // groups that start within two samples of the line end
  assign tail_groups = 2'((width - WIDTH_BITS'(1)) % WIDTH_BITS'(N_PE) == '0) + 2'((width - WIDTH_BITS'(2)) % WIDTH_BITS'(N_PE) == '0);

  // input queue
  topaz_nbr_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .abort        (abort),
    .tin_valid    (tin_valid),
    .tin_data     (tin_data),
    .tin_sof      (tin_sof),
    .tin_eol      (tin_eol),
    .tin_ready    (tin_ready),
    .sts_in       (sts_in),
    .sts_in_stall (sts_in_stall),
    .open         (input_open),
    .single       (input_single),
    .take         (take),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_sof     (head_sof),
    .head_eol     (head_eol),
    .drained      (input_drained)
  );

  // step conditions
  always_comb begin
    if (slot == SLOT_BITS'(N_PE)) begin
      slot_free = extra_open[0];
    end else if (slot == SLOT_BITS'(N_PE + 1)) begin
      slot_free = extra_open[1];
    end else if (slot == '0) begin
      slot_free = main_open;
    end else begin
      slot_free = 1'b1;
    end
  end

  assign can_step = word_ready && (!at_word_end || next_ready) && (!row_active || slot_free);

  // sample decisions
  always_comb begin
    take = 1'b0;
    step = 1'b0;
    start_frame = 1'b0;
    early_sof = 1'b0;
    no_sof = 1'b0;
    step_value = head_data;
    case (state)
      IDLE: begin
        // a stopping tile still runs a frame whose start its switch sink took
        if ((enable || stopping) && head_valid) begin
          if (head_sof) begin
            start_frame = 1'b1;
          end else begin
            take = 1'b1;
            no_sof = !dropping && !no_sof_run;
          end
        end
      end
      LINE: begin
        if (fill_line || fill_frame) begin
          step = can_step;
          step_value = '0;
        end else if (head_valid) begin
          if (head_sof && !frame_first) begin
            early_sof = 1'b1;
          end else if (dropping) begin
            take = 1'b1;
          end else begin
            step = can_step;
            take = can_step;
          end
        end else if (frame_cut) begin
          early_sof = 1'b1;
        end
      end
      FLUSH: begin
        step = can_step;
        step_value = '0;
      end
      default: begin
      end
    endcase
  end

  assign short_line = step && take && head_eol && !position_last;
  assign long_line = step && take && !head_eol && position_last;
  assign drop_end = take && !step && dropping && head_eol;
  assign line_end = step && position_last && state == LINE;
  assign row_end = step && position_last && row_active;

  // frame state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_frame) begin
          state_next = LINE;
        end
      end
      LINE: begin
        if (line_end && last_line) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (row_end && row_last) begin
          state_next = DONE;
        end
      end
      default: begin
        if (group_take && group_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign fill_frame_next = (fill_frame || early_sof) && !(line_end && last_line);

  always_comb begin
    if (start_frame) begin
      last_line_next = height_last == '0;
    end else if (line_end) begin
      last_line_next = lines_left == HEIGHT_BITS'(1);
    end else begin
      last_line_next = last_line;
    end
  end

  // samples that left the sink slice since the stop began
  // the sink takes no start of frame once ENABLE is cleared, so after two samples of
  // its slice every start of frame that the sink took before has left the slice.
  always_ff @(posedge clk) begin
    if (!rst_n || !stopping) begin
      stop_left <= 2'd0;
    end else if (tin_valid && tin_ready && stop_left != 2'd2) begin
      stop_left <= stop_left + 2'd1;
    end
  end

  // a start of frame held at the closed switch sink, shown with tin_valid low, ends the
  // frame of a stopping tile once every sample ahead of it has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_sof <= 1'b0;
    end else begin
      held_sof <= !tin_valid && tin_sof;
    end
  end

  assign frame_cut = stopping && held_sof && !tin_valid;

  assign stop_owed = stopping && (stop_left == 2'd0 || (stop_left == 2'd1 && !(tin_valid && tin_ready)));

  // input admission
  // in the last line of a frame one sample is in flight at a time, so that no
  // sample of the next frame is taken before the last group has started. a stopping
  // tile drops the samples ahead of a start of frame that its sink took before the stop.
  always_comb begin
    case (state_next)
      IDLE: input_open = enable || (stopping && tin_valid && tin_sof) || stop_owed;
      LINE: input_open = !fill_frame_next;
      default: input_open = 1'b0;
    endcase
  end

  assign input_single = state_next == LINE && last_line_next;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
      fill_line <= 1'b0;
      fill_frame <= 1'b0;
      dropping <= 1'b0;
      no_sof_run <= 1'b0;
      frame_first <= 1'b0;
      last_line <= 1'b0;
    end else begin
      state <= state_next;
      fill_frame <= fill_frame_next;
      last_line <= last_line_next;
      if (line_end || start_frame) begin
        fill_line <= 1'b0;
      end else if (short_line) begin
        fill_line <= 1'b1;
      end
      if (long_line) begin
        dropping <= 1'b1;
      end else if (drop_end || early_sof || start_frame) begin
        dropping <= 1'b0;
      end
      if (start_frame) begin
        no_sof_run <= 1'b0;
      end else if (no_sof) begin
        no_sof_run <= 1'b1;
      end
      if (start_frame) begin
        frame_first <= 1'b1;
      end else if (step) begin
        frame_first <= 1'b0;
      end
    end
  end

  // line and row counters
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      line_low <= 2'd0;
      line_count <= 2'd0;
      lines_left <= '0;
      row_active <= 1'b0;
      row_low <= 2'd0;
      row_first <= 1'b0;
      row_second <= 1'b0;
      rows_left <= '0;
      row_last <= 1'b0;
      row_before_last <= 1'b0;
    end else if (start_frame) begin
      line_low <= 2'd0;
      line_count <= 2'd0;
      lines_left <= height_last;
      row_active <= 1'b0;
      row_low <= 2'd0;
      row_first <= 1'b1;
      row_second <= 1'b0;
      rows_left <= height_last;
      row_last <= height_last == '0;
      row_before_last <= height_last == HEIGHT_BITS'(1);
    end else begin
      if (line_end) begin
        line_low <= line_low + 2'd1;
        lines_left <= lines_left - HEIGHT_BITS'(1);
        if (line_count != 2'd2) begin
          line_count <= line_count + 2'd1;
        end
        if (line_count == {1'b0, window5}) begin
          row_active <= 1'b1;
        end
      end
      if (row_end) begin
        row_low <= row_low + 2'd1;
        row_first <= 1'b0;
        row_second <= row_first;
        rows_left <= rows_left - HEIGHT_BITS'(1);
        row_last <= rows_left == HEIGHT_BITS'(1);
        row_before_last <= rows_left == HEIGHT_BITS'(2);
      end
    end
  end

  // position in the line
  // the tile registers refuse widths below 3, so a new line never starts at its
  // last or second-last sample.
  assign position_plus = position + WIDTH_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      position <= '0;
      word_index <= 8'd0;
      word_offset <= 4'd0;
      position_last <= 1'b0;
      word_last <= 1'b0;
      at_word_end <= 1'b0;
      near_word_end <= 1'b0;
    end else if (start_frame || (step && position_last)) begin
      position <= '0;
      word_index <= 8'd0;
      word_offset <= 4'd0;
      position_last <= 1'b0;
      word_last <= single_word;
      at_word_end <= 1'b0;
      near_word_end <= 1'b0;
    end else if (step) begin
      position <= position_plus;
      position_last <= position_plus == width_last;
      at_word_end <= position_plus == width_last || word_offset == 4'd8;
      near_word_end <= position_plus == width_last || position_plus == width_before_last || word_offset == 4'd7 || word_offset == 4'd8;
      if (word_offset == 4'd9) begin
        word_index <= word_index + 8'd1;
        word_offset <= 4'd0;
        word_last <= width_last - position_plus < WIDTH_BITS'(WORD_SAMPLES);
      end else begin
        word_offset <= word_offset + 4'd1;
      end
    end
  end

  // line buffers
  topaz_nbr_lines u_lines (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .restart       (start_frame),
    .active        (state == LINE || state == FLUSH),
    .step          (step),
    .store         (state == LINE),
    .value         (step_value),
    .line_select   (line_low),
    .word_index    (word_index),
    .word_offset   (word_offset),
    .at_word_end   (at_word_end),
    .near_word_end (near_word_end),
    .in_last_word  (word_last),
    .at_line_end   (position_last),
    .single_word   (single_word),
    .word_ready    (word_ready),
    .next_ready    (next_ready),
    .samples       (line_samples)
  );

  // column rows
  // each window row reads the line buffer of its mirrored line, given as a shift
  // from the output row. the incoming line is at a shift of 2 (5x5) or 1 (3x3).
  always_comb begin
    row_shift[0] = row_first ? 3'd2 : (row_second ? 3'd0 : 3'b110);
    row_shift[1] = row_first ? 3'd1 : 3'b111;
    row_shift[2] = 3'd0;
    row_shift[3] = row_last ? 3'b111 : 3'd1;
    row_shift[4] = row_last ? 3'b110 : (row_before_last ? 3'd0 : 3'd2);
    if (!window5) begin
      row_shift[0] = row_shift[1];
      row_shift[4] = row_shift[3];
    end
  end

  assign incoming_shift = window5 ? 3'd2 : 3'd1;

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      logic [1:0] source;
      source = row_low + row_shift[r][1:0];
      if (state == LINE && row_shift[r] == incoming_shift) begin
        column[r*SAMPLE_BITS +: SAMPLE_BITS] = step_value;
      end else begin
        column[r*SAMPLE_BITS +: SAMPLE_BITS] = line_samples[source*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  assign column_valid = step && row_active;

  // staging slot order: two left columns, then the main slots in turn
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start_frame) begin
      slot <= SLOT_BITS'(N_PE);
    end else if (column_valid) begin
      if (position_last || slot == SLOT_BITS'(N_PE - 1) || slot == SLOT_BITS'(N_PE + 1)) begin
        slot <= position_last ? SLOT_BITS'(N_PE) : '0;
      end else begin
        slot <= slot + SLOT_BITS'(1);
      end
    end
  end

  // column stage
  always_ff @(posedge clk) begin
    stage_column <= column;
    stage_slot <= slot;
    stage_row_end <= position_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= column_valid;
    end
  end

  topaz_nbr_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .abort         (abort),
    .frame_start   (start_frame),
    .width         (width),
    .height_last   (height_last),
    .tail_groups   (tail_groups),
    .reserve       (column_valid),
    .reserve_slot  (slot),
    .main_open     (main_open),
    .extra_open    (extra_open),
    .stage_valid   (stage_valid),
    .stage_slot    (stage_slot),
    .stage_row_end (stage_row_end),
    .stage_column  (stage_column),
    .group_ready   (group_ready),
    .group_x       (group_x),
    .group_y       (group_y),
    .group_last    (group_last),
    .group_take    (group_take),
    .busy          (window_busy),
    .window        (window)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_no_sof <= 1'b0;
      err_short <= 1'b0;
      err_long <= 1'b0;
      err_early_sof <= 1'b0;
      idle <= 1'b1;
    end else begin
      err_no_sof <= no_sof && !abort;
      err_short <= short_line && !abort;
      err_long <= long_line && !abort;
      err_early_sof <= early_sof && !abort;
      idle <= state == IDLE && !window_busy && !head_valid && !(tin_valid && (tin_sof || tin_ready || stop_owed));
    end
  end

  // checks start after six cycles in reset, which only a real reset gives, since the
  // reset pipeline is shorter than that and a random power-up state would fire them
  logic [5:0] reset_history = '0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], !rst_n};
    if (&reset_history) begin
      checking <= 1'b1;
    end
  end

  // tin to window bound
  // a sample taken into an empty input queue is used within four cycles unless the
  // controller is held, and its column is written to staging in the next cycle, so
  // it is in the window registers at most 6 cycles after tin.
  let accept_clear = tin_valid && tin_ready && !abort && input_drained;
  let hold = abort || state == FLUSH || state == DONE || (state == IDLE && !enable && !stopping)
             || (state == LINE && (fill_line || fill_frame)) || (state != IDLE && row_active && !slot_free);

  a_tin_to_window: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    !($past(accept_clear, 6) && !$past(hold, 5) && !$past(hold, 4) && !$past(hold, 3) && !$past(hold, 2))
    || ($past(take, 5) && (!$past(column_valid, 5) || $past(stage_valid, 4)))
    || ($past(take, 4) && (!$past(column_valid, 4) || $past(stage_valid, 3)))
    || ($past(take, 3) && (!$past(column_valid, 3) || $past(stage_valid, 2)))
    || ($past(take, 2) && (!$past(column_valid, 2) || $past(stage_valid, 1))));

endmodule
