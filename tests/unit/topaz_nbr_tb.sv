module topaz_nbr_tb;
  import topaz_pkg::*;

  typedef struct packed {
    logic                   sof;
    logic                   eol;
    logic [SAMPLE_BITS-1:0] data;
  } item_t;

  typedef struct {
    int frame;
    int x;
    int y;
    bit last;
  } group_t;

  typedef struct {
    int     cycle;
    group_t group;
  } check_t;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [WIDTH_BITS-1:0]  width = WIDTH_BITS'(3);
  logic [HEIGHT_BITS-1:0] height = HEIGHT_BITS'(3);
  logic                   window5 = 1'b1;
  logic                   enable = 1'b0;
  logic                   abort = 1'b0;
  logic                   idle;
  logic                   tin_valid = 1'b0;
  logic [SAMPLE_BITS-1:0] tin_data = '0;
  logic                   tin_sof = 1'b0;
  logic                   tin_eol = 1'b0;
  logic                   tin_ready;
  logic                   sts_in;
  logic                   sts_in_stall;
  logic                   err_no_sof;
  logic                   err_short;
  logic                   err_long;
  logic                   err_early_sof;
  logic                   group_ready;
  logic [WIDTH_BITS-1:0]  group_x;
  logic [HEIGHT_BITS-1:0] group_y;
  logic                   group_last;
  logic                   group_take;
  logic [WINDOW_BITS-1:0] window;

  topaz_nbr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .width         (width),
    .height        (height),
    .window5       (window5),
    .enable        (enable),
    .stopping      (1'b0),
    .abort         (abort),
    .idle          (idle),
    .tin_valid     (tin_valid),
    .tin_data      (tin_data),
    .tin_sof       (tin_sof),
    .tin_eol       (tin_eol),
    .tin_ready     (tin_ready),
    .sts_in        (sts_in),
    .sts_in_stall  (sts_in_stall),
    .err_no_sof    (err_no_sof),
    .err_short     (err_short),
    .err_long      (err_long),
    .err_early_sof (err_early_sof),
    .group_ready   (group_ready),
    .group_x       (group_x),
    .group_y       (group_y),
    .group_last    (group_last),
    .group_take    (group_take),
    .window        (window)
  );

  always #5 clk = ~clk;

  // test state
  int     passed = 0;
  int     failed = 0;
  int     errors = 0;
  int     cycle = 0;
  string  test_name;

  item_t  stream [$];
  int     stream_pos = 0;
  bit     drive_on = 1'b0;
  bit     drop_input = 1'b0;
  int     valid_percent = 100;
  int     pace = 0;
  int     idle_cycles = 0;
  int     need_takes [$];

  int unsigned reference [$];
  int     frame_pixels = 0;
  int     reference_frames = 0;
  group_t expected [$];
  check_t checks [$];
  bit     window_checked = 1'b0;
  logic [WINDOW_BITS-1:0] window_seen;

  int     expect_no_sof = 0;
  int     expect_short = 0;
  int     expect_long = 0;
  int     expect_early = 0;
  int     seen_no_sof = 0;
  int     seen_short = 0;
  int     seen_long = 0;
  int     seen_early = 0;
  int     transfers = 0;
  int     stall_cycles = 0;
  int     sts_transfers = 0;
  int     sts_stalls = 0;
  int     takes = 0;
  int     checked = 0;
  int     groups_expected = 0;

  bit     sequencer_on = 1'b0;
  int     cadence_min = 12;
  int     cadence_max = 12;
  int     take_wait = 0;

  int     row_start [$];
  bit     measure_latency = 1'b0;
  int     accept_cycles [$];
  int     latency_min = 1000;
  int     latency_max = 0;
  int     latency_count = 0;

  // reference model of the input repair and of the window

  function automatic int mirror(int value, int size);
    if (value < 0) begin
      return -value;
    end
    if (value >= size) begin
      return 2 * (size - 1) - value;
    end
    return value;
  endfunction

  function automatic int groups_per_line(int w);
    return (w + N_PE - 1) / N_PE;
  endfunction

  task automatic model_stream(int w, int h);
    int unsigned frame [];
    bit in_frame;
    bit dropping;
    bit no_sof_run;
    bit last_line_clean;
    bit previous_clean;
    int line;
    int x;
    int completed_groups;

    reference.delete();
    expected.delete();
    need_takes.delete();
    reference_frames = 0;
    frame_pixels = w * h;
    expect_no_sof = 0;
    expect_short = 0;
    expect_long = 0;
    expect_early = 0;
    in_frame = 1'b0;
    dropping = 1'b0;
    no_sof_run = 1'b0;
    previous_clean = 1'b0;
    last_line_clean = 1'b1;
    line = 0;
    x = 0;
    completed_groups = 0;
    checked = 0;
    frame = new[w * h];

    foreach (stream[i]) begin
      item_t s;
      s = stream[i];
      need_takes.push_back(-1);
      if (dropping) begin
        if (!s.sof) begin
          if (s.eol) begin
            dropping = 1'b0;
          end
          continue;
        end
        dropping = 1'b0;
      end
      if (!in_frame) begin
        if (!s.sof) begin
          if (!no_sof_run) begin
            expect_no_sof++;
            no_sof_run = 1'b1;
          end
          continue;
        end
        if (previous_clean) begin
          need_takes[i] = completed_groups;
        end
        in_frame = 1'b1;
        no_sof_run = 1'b0;
        line = 0;
        x = 0;
        foreach (frame[k]) frame[k] = 0;
      end else if (s.sof && !(line == 0 && x == 0)) begin
        expect_early++;
        for (int k = 0; k < w * h; k++) begin
          reference.push_back(frame[k]);
        end
        for (int y = 0; y < h; y++) begin
          for (int g = 0; g < groups_per_line(w); g++) begin
            expected.push_back('{reference_frames, g * N_PE, y, y == h - 1 && g == groups_per_line(w) - 1});
          end
        end
        reference_frames++;
        completed_groups += h * groups_per_line(w);
        previous_clean = 1'b0;
        line = 0;
        x = 0;
        foreach (frame[k]) frame[k] = 0;
      end
      frame[line * w + x] = 32'(s.data);
      last_line_clean = 1'b1;
      if (x == w - 1) begin
        if (!s.eol) begin
          expect_long++;
          dropping = 1'b1;
          last_line_clean = 1'b0;
        end
        line++;
        x = 0;
      end else if (s.eol) begin
        expect_short++;
        last_line_clean = 1'b0;
        line++;
        x = 0;
      end else begin
        x++;
      end
      if (line == h) begin
        for (int k = 0; k < w * h; k++) begin
          reference.push_back(frame[k]);
        end
        for (int y = 0; y < h; y++) begin
          for (int g = 0; g < groups_per_line(w); g++) begin
            expected.push_back('{reference_frames, g * N_PE, y, y == h - 1 && g == groups_per_line(w) - 1});
          end
        end
        reference_frames++;
        completed_groups += h * groups_per_line(w);
        previous_clean = last_line_clean;
        in_frame = 1'b0;
        line = 0;
      end
    end
    groups_expected = completed_groups;
  endtask

  function automatic int unsigned reference_window(group_t g, int r, int c);
    int w;
    int h;
    int xs;
    int ys;
    w = int'(width);
    h = int'(height);
    xs = g.x - 2 + c;
    ys = mirror(g.y + r - 2, h);
    if (xs > w + 1) begin
      return 0;
    end
    return reference[g.frame * frame_pixels + ys * w + mirror(xs, w)];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error in %s at cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  // stream builders

  task automatic push(int data, bit sof, bit eol);
    item_t s;
    s.data = SAMPLE_BITS'(data);
    s.sof = sof;
    s.eol = eol;
    stream.push_back(s);
  endtask

  task automatic push_line(int count, bit sof, bit eol);
    for (int i = 0; i < count; i++) begin
      push(int'($urandom_range(4095)), sof && i == 0, eol && i == count - 1);
    end
  endtask

  task automatic push_frame(int w, int h);
    for (int y = 0; y < h; y++) begin
      push_line(w, y == 0, 1'b1);
    end
  endtask

  // input driver
  always @(posedge clk) begin
    if (!rst_n || drop_input) begin
      tin_valid <= 1'b0;
    end else begin
      if (tin_valid && tin_ready) begin
        stream_pos = stream_pos + 1;
        idle_cycles = 0;
      end else begin
        idle_cycles = idle_cycles + 1;
      end
      if (!tin_valid || tin_ready) begin
        if (drive_on && stream_pos < stream.size() && int'($urandom_range(99)) < valid_percent
            && (idle_cycles >= pace || (stream_pos != 0 && stream[stream_pos - 1].eol))) begin
          tin_valid <= 1'b1;
          tin_data <= stream[stream_pos].data;
          tin_sof <= stream[stream_pos].sof;
          tin_eol <= stream[stream_pos].eol;
        end else begin
          tin_valid <= 1'b0;
        end
      end
    end
  end

  // sequencer
  assign group_take = group_ready && sequencer_on && take_wait == 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_wait <= 0;
    end else if (group_take) begin
      take_wait <= int'($urandom_range(cadence_max - 1, cadence_min - 1));
    end else if (take_wait != 0) begin
      take_wait <= take_wait - 1;
    end
  end

  // monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({tin_ready, sts_in, sts_in_stall, idle, group_ready, group_last, err_no_sof, err_short, err_long, err_early_sof})) begin
        fail("unknown control output");
      end
      if (tin_valid && tin_ready) begin
        if (transfers < need_takes.size() && need_takes[transfers] >= 0 && takes < need_takes[transfers]) begin
          fail($sformatf("start of frame taken after %0d of %0d groups", takes, need_takes[transfers]));
        end
        if (measure_latency) begin
          accept_cycles.push_back(cycle);
        end
        transfers++;
      end
      if (tin_valid && !tin_ready) begin
        stall_cycles++;
      end
      sts_transfers += int'(sts_in);
      sts_stalls += int'(sts_in_stall);
      seen_no_sof += int'(err_no_sof);
      seen_short += int'(err_short);
      seen_long += int'(err_long);
      seen_early += int'(err_early_sof);

      if (measure_latency && dut.take && dut.step && dut.row_active) begin
        if (accept_cycles.size() == 0) begin
          fail("column without a sample");
        end else begin
          int latency;
          latency = cycle + 2 - accept_cycles.pop_front();
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          latency_count++;
        end
      end else if (measure_latency && dut.take && !dut.step) begin
        void'(accept_cycles.pop_front());
      end else if (measure_latency && dut.take && !dut.row_active) begin
        void'(accept_cycles.pop_front());
      end

      if (group_take) begin
        takes++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected group at x %0d y %0d", group_x, group_y));
        end else begin
          group_t g;
          g = expected.pop_front();
          if (group_x !== WIDTH_BITS'(g.x) || group_y !== HEIGHT_BITS'(g.y) || group_last !== g.last) begin
            fail($sformatf("group x %0d y %0d last %0d, expected x %0d y %0d last %0d", group_x, group_y, group_last, g.x, g.y, g.last));
          end
          if (g.x == 0) begin
            row_start.push_back(cycle);
          end
          checks.push_back('{cycle + 4, g});
        end
      end

      if (checks.size() != 0 && checks[0].cycle == cycle) begin
        check_t k;
        k = checks.pop_front();
        for (int r = 0; r < WINDOW_ROWS; r++) begin
          for (int c = 0; c < WINDOW_COLS; c++) begin
            logic [SAMPLE_BITS-1:0] got;
            logic [SAMPLE_BITS-1:0] want;
            if (!window5 && (r == 0 || r == WINDOW_ROWS - 1)) begin
              continue;
            end
            got = window[(r * WINDOW_COLS + c) * SAMPLE_BITS +: SAMPLE_BITS];
            want = SAMPLE_BITS'(reference_window(k.group, r, c));
            if (got !== want) begin
              fail($sformatf("frame %0d group x %0d y %0d row %0d column %0d: %0d, expected %0d", k.group.frame, k.group.x, k.group.y, r, c, got, want));
            end
          end
        end
        checked++;
        window_checked = 1'b1;
        window_seen = window;
      end else if (window_checked && window !== window_seen) begin
        fail("window changed without a load");
      end
    end
    cycle = cycle + 1;
  end

  // test control

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    enable = 1'b0;
    drive_on = 1'b0;
    sequencer_on = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_test(string name, int w, int h, bit w5);
    test_name = name;
    errors = 0;
    stream.delete();
    stream_pos = 0;
    checks.delete();
    row_start.delete();
    window_checked = 1'b0;
    width = WIDTH_BITS'(w);
    height = HEIGHT_BITS'(h);
    window5 = w5;
    seen_no_sof = 0;
    seen_short = 0;
    seen_long = 0;
    seen_early = 0;
    transfers = 0;
    stall_cycles = 0;
    sts_transfers = 0;
    sts_stalls = 0;
    takes = 0;
    valid_percent = 100;
    pace = 0;
    cadence_min = 12;
    cadence_max = 12;
    measure_latency = 1'b0;
  endtask

  task automatic run_stream(int limit);
    int waited;
    model_stream(int'(width), int'(height));
    @(negedge clk);
    enable = 1'b1;
    drive_on = 1'b1;
    sequencer_on = 1'b1;
    waited = 0;
    while ((expected.size() != 0 || checks.size() != 0 || stream_pos < stream.size()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timeout with %0d groups and %0d samples left", expected.size(), stream.size() - stream_pos));
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic finish_test();
    if (group_ready) begin
      fail("group ready after the last group");
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (seen_no_sof != expect_no_sof || seen_short != expect_short || seen_long != expect_long || seen_early != expect_early) begin
      fail($sformatf("errors no_sof %0d short %0d long %0d early %0d, expected %0d %0d %0d %0d",
                     seen_no_sof, seen_short, seen_long, seen_early, expect_no_sof, expect_short, expect_long, expect_early));
    end
    if (sts_transfers != transfers || sts_stalls != stall_cycles) begin
      fail($sformatf("sts_in %0d sts_in_stall %0d, seen %0d %0d", sts_transfers, sts_stalls, transfers, stall_cycles));
    end
    if (checked != groups_expected) begin
      fail($sformatf("%0d windows checked, %0d expected", checked, groups_expected));
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d windows)", test_name, checked);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  task automatic plain_test(string name, int w, int h, bit w5, int frames, int percent, int cmin, int cmax);
    reset_dut();
    start_test(name, w, h, w5);
    valid_percent = percent;
    cadence_min = cmin;
    cadence_max = cmax;
    for (int f = 0; f < frames; f++) begin
      push_frame(w, h);
    end
    run_stream(200 * w * h * frames + 2000);
    finish_test();
  endtask

  // per-line overhead at 1920 x 5, 5x5, a take every 12 cycles
  task automatic overhead_test();
    int groups;
    int worst;
    reset_dut();
    start_test("overhead_1920x5_5x5", 1920, 5, 1'b1);
    push_frame(1920, 5);
    run_stream(400000);
    groups = groups_per_line(1920);
    worst = 0;
    if (row_start.size() != 5) begin
      fail($sformatf("%0d row starts", row_start.size()));
    end else begin
      for (int y = 0; y < 4; y++) begin
        int overhead;
        overhead = row_start[y + 1] - row_start[y] - 12 * groups;
        $display("  row %0d to %0d: %0d cycles over %0d x 12", y, y + 1, overhead, groups);
        if (y < 2 && overhead > worst) begin
          worst = overhead;
        end
      end
      $display("  per-line overhead in mid-frame: %0d cycles", worst);
      if (worst > 24) begin
        fail($sformatf("per-line overhead %0d cycles", worst));
      end
    end
    finish_test();
  endtask

  // tin to staging with one sample every 10 cycles, so that no column waits for a load,
  // and the first sample of a line right after the last one
  task automatic latency_test(bit w5);
    reset_dut();
    start_test(w5 ? "latency_7x5_5x5" : "latency_7x5_3x3", 7, 5, w5);
    pace = 9;
    cadence_min = 4;
    cadence_max = 4;
    latency_min = 1000;
    latency_max = 0;
    latency_count = 0;
    accept_cycles.delete();
    measure_latency = 1'b1;
    push_frame(7, 5);
    push_frame(7, 5);
    run_stream(20000);
    measure_latency = 1'b0;
    $display("  tin to staging: %0d columns, %0d to %0d cycles", latency_count, latency_min, latency_max);
    if (latency_count == 0 || latency_max > 6) begin
      fail("latency out of bound");
    end
    finish_test();
  endtask

  task automatic malformed_test(string name, bit w5, int kind);
    int w;
    int h;
    w = 7;
    h = 5;
    reset_dut();
    start_test(name, w, h, w5);
    case (kind)
      0: begin
        push_line(3, 1'b0, 1'b0);
        push_frame(w, h);
        push_line(2, 1'b0, 1'b1);
        push_frame(w, h);
      end
      1: begin
        push_line(w, 1'b1, 1'b1);
        push_line(3, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(1, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(w - 1, 1'b0, 1'b1);
        push_frame(w, h);
      end
      2: begin
        push_line(w, 1'b1, 1'b1);
        push_line(w + 3, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(w + 1, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_frame(w, h);
      end
      3: begin
        push_frame(w, h - 1);
        push_line(w, 1'b0, 1'b0);
        push_line(4, 1'b0, 1'b1);
        push_line(2, 1'b0, 1'b0);
        push_frame(w, h);
      end
      4: begin
        push_line(w, 1'b1, 1'b1);
        push_line(w + 2, 1'b0, 1'b0);
        push_frame(w, h);
      end
      5: begin
        push_line(w, 1'b1, 1'b1);
        push_line(4, 1'b0, 1'b0);
        push_frame(w, h);
        push_line(w, 1'b1, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_frame(w, h);
      end
      6: begin
        push_frame(w, h);
        push_line(w, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_frame(w, h);
        push_line(1, 1'b1, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_line(w, 1'b0, 1'b1);
        push_frame(w, h);
      end
      default: begin
        for (int n = 0; n < 12; n++) begin
          int choice;
          choice = int'($urandom_range(9));
          if (choice == 0) begin
            push_line(int'($urandom_range(4, 1)), 1'b0, $urandom_range(1) == 1);
          end else if (choice == 1) begin
            push_line(w, 1'b1, 1'b1);
            push_line(int'($urandom_range(w - 1, 1)), 1'b0, 1'b1);
            push_line(w + int'($urandom_range(5)), 1'b0, $urandom_range(1) == 1);
          end else if (choice == 2) begin
            push_line(int'($urandom_range(w - 1, 1)), 1'b1, 1'b0);
          end else begin
            push_frame(w, h);
          end
        end
        push_frame(w, h);
      end
    endcase
    valid_percent = kind >= 7 ? 60 : 100;
    cadence_min = kind >= 7 ? 4 : 12;
    cadence_max = kind >= 7 ? 16 : 12;
    run_stream(20000 + 400 * stream.size());
    finish_test();
  endtask

  task automatic enable_test();
    int ready_seen;
    reset_dut();
    start_test("enable", 7, 5, 1'b1);
    push_frame(7, 5);
    push_frame(7, 5);
    model_stream(7, 5);
    drive_on = 1'b1;
    sequencer_on = 1'b1;
    ready_seen = 0;
    repeat (50) begin
      @(negedge clk);
      ready_seen += int'(tin_ready);
    end
    if (ready_seen != 0 || !idle) begin
      fail("input taken while not enabled");
    end
    enable = 1'b1;
    while (transfers < 10) begin
      @(negedge clk);
    end
    enable = 1'b0;
    repeat (3000) @(negedge clk);
    if (expected.size() != 5 * groups_per_line(7) || checks.size() != 0) begin
      fail($sformatf("%0d groups left after the stop, expected one frame", expected.size()));
    end
    if (!idle || tin_ready || transfers != 35) begin
      fail($sformatf("not stopped after the frame: idle %0d ready %0d transfers %0d", idle, tin_ready, transfers));
    end
    enable = 1'b1;
    repeat (3000) @(negedge clk);
    if (expected.size() != 0) begin
      fail("second frame not processed");
    end
    finish_test();
  endtask

  task automatic abort_test(int percent);
    int limit;
    reset_dut();
    start_test($sformatf("abort_at_%0d_percent", percent), 9, 6, 1'b1);
    push_frame(9, 6);
    run_stream_until(percent * 6 * groups_per_line(9) / 100);
    @(negedge clk);
    $display("  abort after %0d groups in state %s", takes, dut.state.name());
    abort = 1'b1;
    enable = 1'b0;
    drive_on = 1'b0;
    drop_input = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    drop_input = 1'b0;
    checks.delete();
    expected.delete();
    window_checked = 1'b0;
    limit = 0;
    while (!idle && limit < 16) begin
      @(negedge clk);
      limit++;
    end
    if (!idle || group_ready || tin_ready) begin
      fail($sformatf("not idle after the abort: idle %0d ready %0d tin_ready %0d", idle, group_ready, tin_ready));
    end
    repeat (20) @(negedge clk);
    if (group_ready || tin_ready) begin
      fail("activity after the abort");
    end
    stream.delete();
    stream_pos = 0;
    seen_no_sof = 0;
    seen_short = 0;
    seen_long = 0;
    seen_early = 0;
    transfers = 0;
    stall_cycles = 0;
    sts_transfers = 0;
    sts_stalls = 0;
    takes = 0;
    push_frame(9, 6);
    run_stream(20000);
    finish_test();
  endtask

  task automatic run_stream_until(int when);
    int waited;
    model_stream(int'(width), int'(height));
    @(negedge clk);
    enable = 1'b1;
    drive_on = 1'b1;
    sequencer_on = 1'b1;
    waited = 0;
    while (takes < when && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (takes < when) begin
      fail($sformatf("only %0d groups before the abort", takes));
    end
  endtask

  task automatic reconfigure_test();
    reset_dut();
    start_test("reconfigure", 5, 4, 1'b0);
    push_frame(5, 4);
    run_stream(10000);
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (!idle) begin
      fail("not stopped before the new setting");
    end
    width = WIDTH_BITS'(13);
    height = HEIGHT_BITS'(4);
    window5 = 1'b1;
    stream.delete();
    stream_pos = 0;
    checks.delete();
    window_checked = 1'b0;
    transfers = 0;
    stall_cycles = 0;
    sts_transfers = 0;
    sts_stalls = 0;
    takes = 0;
    push_frame(13, 4);
    push_frame(13, 4);
    cadence_min = 4;
    cadence_max = 9;
    run_stream(10000);
    finish_test();
  endtask

  initial begin
    plain_test("w3_h3_5x5", 3, 3, 1'b1, 2, 100, 12, 12);
    plain_test("w3_h3_3x3", 3, 3, 1'b0, 2, 100, 12, 12);
    plain_test("w4_h5_5x5", 4, 5, 1'b1, 2, 100, 4, 4);
    plain_test("w4_h5_3x3", 4, 5, 1'b0, 2, 70, 4, 20);
    plain_test("w5_h6_5x5", 5, 6, 1'b1, 2, 80, 4, 16);
    plain_test("w5_h3_3x3", 5, 3, 1'b0, 2, 100, 12, 12);
    plain_test("w7_h7_5x5", 7, 7, 1'b1, 2, 100, 12, 12);
    plain_test("w7_h4_3x3", 7, 4, 1'b0, 2, 50, 4, 12);
    plain_test("w10_h5_5x5", 10, 5, 1'b1, 2, 100, 4, 4);
    plain_test("w11_h5_5x5", 11, 5, 1'b1, 2, 100, 4, 8);
    plain_test("w12_h5_3x3", 12, 5, 1'b0, 2, 90, 4, 8);
    plain_test("w13_h6_5x5", 13, 6, 1'b1, 2, 100, 5, 5);
    plain_test("w20_h5_5x5", 20, 5, 1'b1, 2, 100, 4, 4);
    plain_test("w21_h8_3x3", 21, 8, 1'b0, 2, 75, 4, 14);
    plain_test("w31_h9_5x5", 31, 9, 1'b1, 2, 60, 4, 20);
    plain_test("w9_h5_5x5_back_to_back", 9, 5, 1'b1, 2, 100, 1, 1);
    plain_test("w8_h4_3x3_back_to_back", 8, 4, 1'b0, 2, 100, 1, 2);
    plain_test("w1920_h5_3x3", 1920, 5, 1'b0, 1, 100, 12, 12);
    plain_test("w2560_h3_5x5", 2560, 3, 1'b1, 1, 100, 4, 4);
    overhead_test();
    latency_test(1'b1);
    latency_test(1'b0);
    malformed_test("no_sof_5x5", 1'b1, 0);
    malformed_test("short_5x5", 1'b1, 1);
    malformed_test("short_3x3", 1'b0, 1);
    malformed_test("long_5x5", 1'b1, 2);
    malformed_test("long_last_line_3x3", 1'b0, 3);
    malformed_test("long_ended_by_sof_5x5", 1'b1, 4);
    malformed_test("early_sof_5x5", 1'b1, 5);
    malformed_test("early_sof_3x3", 1'b0, 5);
    malformed_test("stray_samples_5x5", 1'b1, 6);
    for (int n = 0; n < 6; n++) begin
      malformed_test($sformatf("random_malformed_%0d", n), n % 2 == 0, 7);
    end
    enable_test();
    abort_test(10);
    abort_test(40);
    abort_test(80);
    abort_test(100);
    reconfigure_test();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
