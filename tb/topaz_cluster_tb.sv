/* verilator lint_off ZERODLY */
module topaz_cluster_tb;

  import topaz_bench_pkg::*;

  // run options

  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real clk_period_ns = 1.25;
  real hclk_period_ns = 2.5;

  // clocks and resets

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // ports

  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [31:0] scan_out;

  topaz_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  initial begin
    #0.2ns;
    forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // each hclk half period moves by up to 10 ps around its mean, so that the phase between the two
  // clocks wanders and the crossings meet many alignments in one run
  logic [31:0] hclk_jitter_state = 32'h5EED1234;

  initial begin
    real half;
    #0.53ns;
    forever begin
      hclk_jitter_state = scramble(hclk_jitter_state);
      half = hclk_period_ns / 2.0 + 0.01 * (real'(hclk_jitter_state % 3) - 1.0);
      #(half * 1ns) hclk = ~hclk;
    end
  end

  bit monitors_on = 1'b0;

  // watchdog

  longint clk_count = 0;
  longint hclk_count = 0;
  longint progress_mark = 0;
  longint watchdog_cycles = 200000;
  longint run_cycle_limit = 4000000;

  function automatic void note_progress();
    progress_mark = clk_count;
  endfunction

  always @(posedge clk) begin
    clk_count = clk_count + 1;
    if (clk_count - progress_mark > watchdog_cycles)
      bench::fail($sformatf("watchdog: no bus or stream progress for %0d clk cycles, %0d of %0d input samples sent, %0d of %0d output transfers seen",
                            watchdog_cycles, input_position, input_end, expect_position, frames::expect_end));
    if (clk_count > run_cycle_limit)
      bench::fail($sformatf("watchdog: run exceeded %0d clk cycles", run_cycle_limit));
  end

  // AHB-Lite master

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [15:0] addr;
    bit [31:0] wdata;
    int other_wait;
    bit cancel;
    int tag;
  } bus_beat_t;

  localparam int TAGS = 1024;

  bus_beat_t beat_queue[$];
  bus_beat_t address_beat;
  bus_beat_t data_beat;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  int other_wait_left = 0;
  bit error_first_seen = 1'b0;
  bit preload_address = 1'b0;
  int next_tag = 0;
  longint bus_transfers = 0;
  bit trace_bus = 1'b0;
  bit short_hresetn = 1'b0;
  logic [31:0] bus_random = 32'h1234567;

  bit tag_done[TAGS];
  bit tag_sampled[TAGS];
  bit tag_error[TAGS];
  bit tag_abandoned[TAGS];
  bit tag_cancelled[TAGS];
  logic [31:0] tag_rdata[TAGS];
  int tag_waits[TAGS];

  // the bus hready comes from the slave that owns the data phase, or from the default slave
  always_comb begin
    if (data_busy && data_beat.trans[1] && !data_beat.select)
      hready = (other_wait_left == 0);
    else if (data_busy && data_beat.select)
      hready = hreadyout;
    else
      hready = 1'b1;
  end

  function automatic void finish_beat(bus_beat_t beat, bit error, logic [31:0] rdata);
    tag_error[beat.tag] = error;
    tag_rdata[beat.tag] = rdata;
    tag_done[beat.tag] = 1'b1;
    bus_transfers++;
    note_progress();
    if (trace_bus)
      $display("%0.3f ns: hsel %0d htrans %0d hwrite %0d hsize %0d haddr 0x%04h data 0x%08h: hresp %0d after %0d wait states, abandoned %0d",
               $realtime / 1ns, beat.select, beat.trans, beat.write, beat.size, beat.addr,
               beat.write ? beat.wdata : rdata, error, tag_waits[beat.tag], tag_abandoned[beat.tag]);
  endfunction

  task automatic drive_address(bus_beat_t beat);
    hsel <= beat.select;
    htrans <= beat.trans;
    hwrite <= beat.write;
    hsize <= beat.size;
    haddr <= beat.addr;
  endtask

  task automatic drive_idle();
    bus_random = scramble(bus_random);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= bus_random[0];
    hsize <= 3'd2;
    haddr <= bus_random[31:16];
  endtask

  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
    if (!hresetn) begin
      if (data_busy) begin
        tag_abandoned[data_beat.tag] = 1'b1;
        finish_beat(data_beat, 1'b0, '0);
      end
      if (address_busy) begin
        tag_abandoned[address_beat.tag] = 1'b1;
        finish_beat(address_beat, 1'b0, '0);
      end
      data_busy = 1'b0;
      address_busy = 1'b0;
      error_first_seen = 1'b0;
      if (preload_address && beat_queue.size() != 0) begin
        address_beat = beat_queue.pop_front();
        address_busy = 1'b1;
        drive_address(address_beat);
      end else begin
        drive_idle();
      end
    end else begin

      // two-cycle ERROR response and zero-wait OKAY for IDLE and BUSY
      if (data_busy && data_beat.select) begin
        if (!data_beat.trans[1] && (!hreadyout || hresp))
          bench::error($sformatf("IDLE or BUSY transfer at 0x%04h answered with a wait state or ERROR", data_beat.addr));
        if (hresp && !hreadyout) begin
          if (error_first_seen)
            bench::error($sformatf("first ERROR cycle repeated at 0x%04h", data_beat.addr));
          error_first_seen = 1'b1;

          // AHB-Lite lets the master turn the waiting transfer into IDLE in the first ERROR cycle
          if (address_busy && address_beat.cancel) begin
            tag_cancelled[address_beat.tag] = 1'b1;
            finish_beat(address_beat, 1'b0, '0);
            address_busy = 1'b0;
            drive_idle();
          end
        end else if (hresp && hreadyout) begin
          if (!error_first_seen)
            bench::error($sformatf("ERROR response at 0x%04h without its first cycle", data_beat.addr));
        end else if (error_first_seen) begin
          bench::error($sformatf("first ERROR cycle at 0x%04h not followed by the second", data_beat.addr));
        end
      end

      if (hready) begin
        if (data_busy)
          finish_beat(data_beat, data_beat.select && hresp, hrdata);
        error_first_seen = 1'b0;
        data_busy = address_busy;
        data_beat = address_beat;
        other_wait_left = address_busy ? address_beat.other_wait : 0;
        bus_random = scramble(bus_random);
        hwdata <= (address_busy && address_beat.write && address_beat.select) ? address_beat.wdata : bus_random;
        if (address_busy)
          tag_sampled[address_beat.tag] = 1'b1;
        if (beat_queue.size() != 0) begin
          address_beat = beat_queue.pop_front();
          address_busy = 1'b1;
          drive_address(address_beat);
        end else begin
          address_busy = 1'b0;
          drive_idle();
        end
      end else if (data_busy) begin
        tag_waits[data_beat.tag]++;
        if (!data_beat.select && other_wait_left > 0)
          other_wait_left--;
      end
    end
  end

  function automatic int bus_push(bit select, bit [1:0] trans, bit write, bit [2:0] size, logic [15:0] addr,
                                  logic [31:0] wdata, int other_wait, bit cancel = 1'b0);
    bus_beat_t beat;
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    tag_done[tag] = 1'b0;
    tag_sampled[tag] = 1'b0;
    tag_error[tag] = 1'b0;
    tag_abandoned[tag] = 1'b0;
    tag_cancelled[tag] = 1'b0;
    tag_waits[tag] = 0;
    beat.select = select;
    beat.trans = trans;
    beat.write = write;
    beat.size = size;
    beat.addr = addr;
    beat.wdata = wdata;
    beat.other_wait = other_wait;
    beat.cancel = cancel;
    beat.tag = tag;
    beat_queue.push_back(beat);
    return tag;
  endfunction

  function automatic int push_write(logic [15:0] addr, logic [31:0] data);
    return bus_push(1'b1, 2'b10, 1'b1, 3'd2, addr, data, 0);
  endfunction

  function automatic int push_read(logic [15:0] addr);
    return bus_push(1'b1, 2'b10, 1'b0, 3'd2, addr, '0, 0);
  endfunction

  task automatic bus_wait(int tag);
    longint start;
    start = hclk_count;
    while (!tag_done[tag]) begin
      @(posedge hclk);
      if (hclk_count - start > 4000)
        bench::fail("AHB-Lite access did not end within 4,000 hclk cycles (bus hang)");
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // bus steps

  bit steps_requested = 1'b0;
  logic [31:0] saved_data[128];
  longint saved_clk[128];

  task automatic bus_run();
    steps_requested = 1'b1;
    while (steps_requested)
      @(posedge hclk);
  endtask

  function automatic void check_step(step_t step, int tag);
    string what;
    if (step.write)
      what = $sformatf("write of 0x%04h", step.addr);
    else
      what = $sformatf("read of 0x%04h", step.addr);
    if (tag_abandoned[tag]) begin
      if (step.outcome != EXPECT_ANY)
        bench::error({what, " abandoned"});
      return;
    end
    if (step.cancel) begin
      if (!tag_cancelled[tag])
        bench::error({what, " was not cancelled, so the ERROR before it did not take two cycles"});
      return;
    end
    if (step.select && step.trans[1]) begin
      if (step.outcome == EXPECT_OKAY && tag_error[tag])
        bench::error({what, " ended with ERROR"});
      else if (step.outcome == EXPECT_ERROR && !tag_error[tag])
        bench::error({what, " ended with OKAY, expected ERROR"});
      else if (step.outcome == EXPECT_OKAY && !step.write && (tag_rdata[tag] & step.mask) !== (step.data & step.mask))
        bench::error($sformatf("%s returned 0x%08h, expected 0x%08h under mask 0x%08h", what, tag_rdata[tag], step.data,
                               step.mask));
    end
    if (step.waits == WAITS_NONE && tag_waits[tag] != 0)
      bench::error($sformatf("%s took %0d wait states, expected none", what, tag_waits[tag]));
    if (step.waits == WAITS_SOME && tag_waits[tag] == 0)
      bench::error({what, " was answered without wait states"});
    if (step.slot >= 0) begin
      saved_data[step.slot] = tag_rdata[tag];
      saved_clk[step.slot] = clk_count;
    end
  endfunction

  // run tasks queue bus steps and this one process executes them, so that the simulator builds the
  // access and check code once instead of at every call. Consecutive pipelined steps are issued back
  // to back and checked once they have all been pushed.
  initial begin
    step_t step;
    string note;
    string caller_phase;
    int tag;
    longint start;
    int pending_tags[$];
    step_t pending_steps[$];
    string pending_notes[$];
    forever begin
      @(posedge hclk);
      if (steps_requested) begin
        caller_phase = bench::phase;
        while (bus::steps.size() != 0 || pending_tags.size() != 0) begin
          if (bus::steps.size() != 0 && bus::steps[0].kind == STEP_BEAT && bus::steps[0].pipelined) begin
            step = bus::steps.pop_front();
            note = bus::notes.pop_front();
            tag = bus_push(step.select, step.trans, step.write, step.size, step.addr, step.data, step.other_wait,
                           step.cancel);
            pending_tags.push_back(tag);
            pending_steps.push_back(step);
            pending_notes.push_back(note);
          end else if (pending_tags.size() != 0) begin
            tag = pending_tags.pop_front();
            step = pending_steps.pop_front();
            note = pending_notes.pop_front();
            bench::phase = note;
            bus_wait(tag);
            check_step(step, tag);
          end else begin
            step = bus::steps.pop_front();
            note = bus::notes.pop_front();
            bench::phase = note;
            case (step.kind)
              STEP_BEAT: begin
                tag = bus_push(step.select, step.trans, step.write, step.size, step.addr, step.data, step.other_wait);
                bus_wait(tag);
                check_step(step, tag);
              end
              STEP_POLL: begin
                start = hclk_count;
                forever begin
                  tag = push_read(step.addr);
                  bus_wait(tag);
                  if (!tag_error[tag] && (tag_rdata[tag] & step.mask) == step.data)
                    break;
                  if (hclk_count - start > longint'(step.limit)) begin
                    if (tag_error[tag])
                      bench::error($sformatf("polling 0x%04h gave up after %0d hclk cycles, last read ended with ERROR",
                                             step.addr, step.limit));
                    else
                      bench::error($sformatf("polling 0x%04h for 0x%08h under mask 0x%08h gave up after %0d hclk cycles, last read 0x%08h",
                                             step.addr, step.data, step.mask, step.limit, tag_rdata[tag]));
                    break;
                  end
                end
              end
              default: begin
                repeat (step.limit) begin
                  @(posedge clk);
                  note_progress();
                end
              end
            endcase
          end
        end
        bench::phase = caller_phase;
        steps_requested = 1'b0;
      end
    end
  end

  // stream input driver

  int input_position = 0;
  int input_end = 0;
  bit input_stop = 1'b0;
  bit input_random = 1'b0;
  int input_gap_left = 0;
  logic [31:0] input_random_state = 32'h0BADCAFE;
  longint input_accepted = 0;
  int input_frames = 0;
  int input_line = 0;
  bit input_line_open = 1'b0;
  real line_start_time[64];
  int lines_recorded = 0;
  longint line_start_count[64];

  always @(posedge clk) begin
    bit taken;
    logic [31:0] word;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      input_accepted++;
      if (s_axis_tuser) begin
        input_frames++;
        input_line = 0;
        input_line_open = 1'b0;
      end
      if (!input_line_open && input_frames == 1 && input_line < 64) begin
        line_start_time[input_line] = $realtime / 1ns;
        line_start_count[input_line] = input_accepted - 1;
        lines_recorded = input_line + 1;
      end
      input_line_open = 1'b1;
      if (s_axis_tlast) begin
        input_line++;
        input_line_open = 1'b0;
      end
      input_position++;
      note_progress();
    end
    if (input_stop) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !taken) begin
      s_axis_tvalid <= 1'b1;
    end else begin
      if (input_random && input_gap_left == 0) begin
        input_random_state = scramble(input_random_state);
        if (input_random_state[3:0] < 4'd3)
          input_gap_left = 1 + int'(input_random_state[15:8]) % 40;
      end
      if (input_gap_left > 0) begin
        input_gap_left--;
        s_axis_tvalid <= 1'b0;
      end else if (input_position < input_end) begin
        word = frames::input_words[input_position];
        s_axis_tdata <= word[15:0];
        s_axis_tuser <= word[16];
        s_axis_tlast <= word[17];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // stream output checker

  // a run may cap the wrong or unexpected transfers that it lists, so that one broken case does not
  // use up the error limit of the run
  int output_report_limit = 1 << 30;
  int output_mismatches = 0;
  int output_unreported = 0;
  string output_first_unreported = "";

  function automatic void output_error(string message);
    output_mismatches++;
    if (output_mismatches > output_report_limit) begin
      if (output_unreported == 0)
        output_first_unreported = message;
      output_unreported++;
    end else begin
      bench::error(message);
    end
  endfunction

  int expect_position = 0;
  bit output_random = 1'b0;
  bit output_hold = 1'b0;
  int ready_left = 0;
  bit ready_level = 1'b1;
  logic [31:0] output_random_state = 32'h600DF00D;
  bit output_hold_pending = 1'b0;
  logic [49:0] output_held;
  longint output_transfers = 0;
  int core_reset_cycles = 0;

  always @(posedge clk) begin
    logic [49:0] seen;
    logic [49:0] wanted;
    seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;

    if (monitors_on && m_axis_tvalid && m_axis_tready) begin
      output_transfers++;
      if (expect_position >= frames::expect_end) begin
        output_error($sformatf("unexpected output transfer: data 0x%012h user %0d last %0d", m_axis_tdata,
                               m_axis_tuser, m_axis_tlast));
      end else begin
        wanted = {frames::expect_high[expect_position][17], frames::expect_high[expect_position][16],
                  frames::expect_high[expect_position][15:0], frames::expect_low[expect_position]};
        if (seen !== wanted)
          output_error($sformatf("output transfer %0d: data 0x%012h user %0d last %0d, expected data 0x%012h user %0d last %0d",
                                 expect_position, seen[47:0], seen[48], seen[49], wanted[47:0], wanted[48],
                                 wanted[49]));
      end
      expect_position++;
      note_progress();
    end

    // valid and data hold until the transfer, except in reset
    if (monitors_on && output_hold_pending && rst_n && seen !== output_held)
      bench::error("m_axis changed or dropped m_axis_tvalid before its transfer");
    output_hold_pending = m_axis_tvalid && !m_axis_tready && rst_n;
    output_held = seen;

    // the reset passes a two-stage synchronizer before the port registers clear
    if (monitors_on && core_reset_cycles > 6) begin
      if (m_axis_tvalid)
        bench::error("m_axis_tvalid high while rst_n is asserted");
      if (s_axis_tready)
        bench::error("s_axis_tready high while rst_n is asserted");
    end

    if (output_random) begin
      if (ready_left == 0) begin
        output_random_state = scramble(output_random_state);
        if (ready_level && output_random_state[2:0] < 3'd3) begin
          ready_level = 1'b0;
          if (output_random_state[7:4] == 4'd0)
            ready_left = 500 + int'(output_random_state[31:16]) % 2500;
          else
            ready_left = 1 + int'(output_random_state[31:16]) % 120;
        end else begin
          ready_level = 1'b1;
          ready_left = 1 + int'(output_random_state[31:16]) % 60;
        end
      end
      ready_left--;
      m_axis_tready <= ready_level;
    end else begin
      m_axis_tready <= !output_hold;
    end
  end

  // stream bookkeeping

  task automatic stream_clear();
    @(negedge clk);
    input_position = 0;
    input_end = 0;
    frames::input_queued_end = 0;
    expect_position = 0;
    frames::expect_end = 0;
    input_frames = 0;
    input_line = 0;
    input_line_open = 1'b0;
    input_gap_left = 0;
    lines_recorded = 0;
  endtask

  function automatic void release_input(int limit);
    if (limit < 0 || limit > frames::input_queued_end)
      input_end = frames::input_queued_end;
    else
      input_end = limit;
  endfunction

  task automatic wait_stream_idle(int quiet_cycles);
    while (input_position < input_end || expect_position < frames::expect_end)
      @(posedge clk);
    output_random = 1'b0;
    wait_clk(quiet_cycles);
  endtask

  task automatic check_irq_pin(bit expected);
    wait_hclk(8);
    if (irq !== expected)
      bench::error($sformatf("irq is %0d, expected %0d", irq, expected));
  endtask

  // both resets

  task automatic reset_both();
    bench::phase = {bench::phase, ", reset"};
    input_stop = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(16);
    stream_clear();
    frames::clear();
    #0.3ns;
    hresetn = 1'b1;
    wait_clk(3);
    #0.1ns;
    rst_n = 1'b1;
    input_stop = 1'b0;
    monitors_on = 1'b1;
    bus::poll_until(ADDRESS_CROSS_STATUS, 1, 0, 200);
    bus_run();
  endtask

  // data cases

  logic [31:0] script_words[SCRIPT_WORDS];
  logic [31:0] output_words[2 * OUTPUT_PAIRS];

  task automatic run_script(string path);
    logic [31:0] op;
    logic [31:0] addr;
    logic [31:0] data;
    string saved_phase;
    saved_phase = bench::phase;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script_words[i] = UNWRITTEN;
    $readmemh(path, script_words);
    for (int position = 0; position + 2 < SCRIPT_WORDS; position += 3) begin
      op = script_words[position];
      addr = script_words[position + 1];
      data = script_words[position + 2];
      bench::phase = $sformatf("%s entry %0d", path, position / 3);
      if (op == 32'hFFFFFFFF)
        break;
      if (op == UNWRITTEN || addr == UNWRITTEN || data == UNWRITTEN)
        bench::fail("file missing, truncated or unparsed");
      else if (op != 6 && addr[31:16] != 0)
        bench::fail("address above 16 bits");
      case (op)
        0: bus::write_ok(addr[15:0], data);
        1: bus::read_check(addr[15:0], data);
        2: bus::poll_until(addr[15:0], data, data, 100000);
        3: bus::write_fails(addr[15:0], data);
        4: bus::read_fails(addr[15:0]);
        6: bus::pause_clk(data);
        default: bench::fail($sformatf("unknown operation 0x%08h", op));
      endcase
      if (position + 5 >= SCRIPT_WORDS)
        bench::fail("no end of script");
    end
    bench::phase = saved_phase;
    bus_run();
  endtask

  task automatic load_case_stream(string name);
    string path;
    int count;
    logic [31:0] high;

    path = {"tests/cases/", name, "/input.hex"};
    for (int i = 0; i < INPUT_WORDS; i++)
      frames::input_words[i] = UNWRITTEN;
    $readmemh(path, frames::input_words);
    count = -1;
    for (int i = 0; i < INPUT_WORDS && count < 0 && !bench::stopping; i++) begin
      if (frames::input_words[i] == 32'hFFFFFFFF)
        count = i;
      else if (frames::input_words[i] == UNWRITTEN || frames::input_words[i][31:18] != 0)
        bench::fail($sformatf("%s word %0d: file missing, truncated or unparsed", path, i));
    end
    if (count < 0)
      bench::fail({path, ": no end marker"});
    if (bench::stopping)
      return;
    frames::input_queued_end = count;

    path = {"tests/cases/", name, "/output.hex"};
    for (int i = 0; i < 2 * OUTPUT_PAIRS; i++)
      output_words[i] = UNWRITTEN;
    $readmemh(path, output_words);
    count = -1;
    for (int i = 0; i < OUTPUT_PAIRS && count < 0 && !bench::stopping; i++) begin
      high = output_words[2 * i];
      if (high == 32'hFFFFFFFF && output_words[2 * i + 1] == 32'hFFFFFFFF) begin
        count = i;
      end else if (high == UNWRITTEN || output_words[2 * i + 1] == UNWRITTEN || high[31:18] != 0) begin
        bench::fail($sformatf("%s pair %0d: file missing, truncated or unparsed", path, i));
      end else begin
        frames::expect_high[i] = high[17:0];
        frames::expect_low[i] = output_words[2 * i + 1];
      end
    end
    if (count < 0)
      bench::fail({path, ": no end marker"});
    frames::expect_end = count;
  endtask

  task automatic run_case(string name, bit random_flow, bit measure);
    longint start_clk;
    bench::phase = {"case ", name};
    reset_both();
    load_case_stream(name);
    if (bench::stopping)
      return;
    bench::phase = {"case ", name, ", setup.hex"};
    run_script({"tests/cases/", name, "/setup.hex"});
    bench::phase = {"case ", name, ", stream"};
    start_clk = clk_count;
    input_random = random_flow;
    output_random = random_flow;

    // random flow opens with a long output stall, so that every such run fills the chain
    if (random_flow) begin
      ready_level = 1'b0;
      ready_left = 1500;
    end
    release_input(-1);
    wait_stream_idle(2000);
    input_random = 1'b0;
    bench::say($sformatf("case %s: %0d input samples, %0d output transfers, stream done in %0d clk cycles", name, input_end,
                  frames::expect_end, clk_count - start_clk));
    if (measure)
      report_throughput();
    bench::phase = {"case ", name, ", final.hex"};
    run_script({"tests/cases/", name, "/final.hex"});
  endtask

  task automatic run_cases(string names[$], bit random_flow);
    foreach (names[index])
      run_case(names[index], random_flow, 1'b0);
  endtask

  function automatic void report_throughput();
    int first;
    real samples;
    real span;
    if (lines_recorded < 4) begin
      bench::error($sformatf("throughput needs at least four lines in the first frame, saw %0d", lines_recorded));
      return;
    end
    first = lines_recorded / 2 - 1;
    samples = real'(line_start_count[first + 2] - line_start_count[first]);
    span = line_start_time[first + 2] - line_start_time[first];
    bench::say($sformatf("throughput: lines %0d and %0d, %0d samples in %0.3f ns at a clk period of %0.3f ns", first,
                  first + 1, longint'(samples), span, clk_period_ns));
    bench::say($sformatf("FIGURE msample_per_s %0.2f", samples / span * 1000.0));
  endfunction

  // stop, abort, reconfigure and histogram read-back

  task automatic run_stop();
    longint elapsed;
    longint counted;
    longint start;
    int paused_at;
    bit cleared[6][6];

    bench::phase = "stop: setup";
    reset_both();
    frames::load_program(0);
    frames::load_program(1);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 16, 4);
    frames::configure_tile(1, KIND_HISTOGRAM, 1'b1, 16, 4);
    frames::clear_histogram(1);
    frames::set_route(0, 1);
    frames::set_route(1, tile_source(0, 0));
    frames::set_route(6, tile_source(1, 0));
    frames::set_route(7, tile_source(1, 1));
    frames::set_route(8, tile_source(1, 2));
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h003F3F3F);
    bus::read_check(ADDRESS_IRQ_MASK, 32'h003F3F3F);
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();

    bench::phase = "stop: frame boundary";
    frames::queue_frame(16, 4, 1);
    release_input(-1);
    wait_stream_idle(200);
    bus::poll_until(ADDRESS_IRQ_STATUS, 32'h3, 32'h3, 400);
    bus_run();
    check_irq_pin(1'b1);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    bus::read_check(ADDRESS_IRQ_STATUS, 0);
    bus_run();
    check_irq_pin(1'b0);
    frames::check_reg(0, REG_STATUS, 0);
    frames::stop_tile(0);
    frames::stop_tile(1);
    frames::wait_stopped(0, 100);
    frames::wait_stopped(1, 100);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h00030000);
    bus_run();
    check_irq_pin(1'b1);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'h00030000);
    bus::read_check(ADDRESS_IRQ_STATUS, 0);

    bench::phase = "stop: histogram read-back";
    frames::check_histogram(1);
    frames::clear_histogram(1);
    bus::read_check(count_address(0, COUNT_IN), 64);
    bus::read_check(count_address(0, COUNT_OUT), 64);
    bus::read_check(count_address(1, COUNT_IN), 64);
    bus::read_check(count_address(1, COUNT_OUT), 64);
    bus::read_check(count_address(0, COUNT_FRAMES), 1);
    bus::read_check(count_address(1, COUNT_FRAMES), 1);
    bus::read_check(count_address(0, COUNT_ERRORS), 0);
    bus::read_check(count_address(1, COUNT_ERRORS), 0);
    frames::check_reg(0, REG_ERROR, 0);
    frames::check_reg(1, REG_ERROR, 0);
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();

    // clearing ENABLE in mid-frame lets the frame complete
    bench::phase = "stop: mid-frame";
    paused_at = frames::input_queued_end + 32;
    frames::queue_frame(16, 4, 2);
    release_input(paused_at);
    while (input_position < paused_at)
      @(posedge clk);
    wait_clk(60);
    frames::stop_tile(0);
    frames::stop_tile(1);
    frames::check_reg(0, REG_STATUS, 0);
    frames::check_reg(1, REG_STATUS, 0);
    frames::check_reg(0, REG_CTRL, 0);
    bus_run();
    release_input(-1);
    wait_stream_idle(100);
    frames::wait_stopped(0, 400);
    frames::wait_stopped(1, 400);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h00030003);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'h00030003);
    frames::check_histogram(1);
    bus::read_check(count_address(0, COUNT_IN), 128);
    bus::read_check(count_address(1, COUNT_OUT), 128);
    bus::read_check(count_address(1, COUNT_FRAMES), 2);
    bus_run();

    bench::phase = "stop: stopped tile with input offered";
    frames::queue_input(16, 4, 3);
    release_input(-1);
    wait_clk(400);
    bus::read_check(count_address(0, COUNT_IN), 128);
    bus::read_save(count_address(0, COUNT_IN_STALL), 0);
    bus::pause_clk(200);
    bus::read_save(count_address(0, COUNT_IN_STALL), 1);
    bus_run();
    if (!(saved_data[1] > saved_data[0] && saved_data[0] > 0))
      bench::error($sformatf("input stall counter of a stopped tile with input offered: %0d then %0d", saved_data[0],
                             saved_data[1]));
    if (output_transfers != 128)
      bench::error("a stopped tile sent output");

    // the frame already waiting at the input runs through the new configuration
    bench::phase = "stop: reconfigure";
    frames::configure_tile(0, KIND_PLUS_THREE, 1'b1, 16, 4);
    frames::configure_tile(1, KIND_PLUS_ONE, 1'b0, 16, 4);
    frames::set_route(6, tile_source(1, 2));
    frames::set_route(7, tile_source(1, 0));
    frames::set_route(8, 0);
    frames::queue_expected(16, 4, 3);
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    wait_stream_idle(100);
    frames::stop_tile(0);
    frames::stop_tile(1);
    frames::wait_stopped(0, 400);
    frames::wait_stopped(1, 400);

    // tile 0 feeds tile 1 and output plane 0 directly, so the fork and the join wait on each other
    bench::phase = "stop: deadlocked fork";
    frames::set_route(6, tile_source(0, 0));
    frames::set_route(7, tile_source(1, 0));
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    frames::queue_input(16, 4, 4);
    release_input(-1);
    wait_clk(3000);
    if (expect_position != frames::expect_end)
      bench::error("output left the cluster through a deadlocked fork");
    bus::read_save(count_address(0, COUNT_OUT_STALL), 0);
    bus::pause_clk(1000);
    bus::read_save(count_address(0, COUNT_OUT_STALL), 1);
    frames::check_reg(0, REG_STATUS, 0);
    bus_run();
    elapsed = saved_clk[1] - saved_clk[0];
    counted = longint'(saved_data[1]) - longint'(saved_data[0]);
    if (saved_data[0] == 0 || counted < elapsed - 40 || counted > elapsed + 40)
      bench::error($sformatf("output stall counter of the forking tile: %0d then %0d over %0d clk cycles",
                             saved_data[0], saved_data[1], elapsed));
    bus::write_ok(tile_address(0, REG_CTRL), 2);
    bus::write_ok(tile_address(1, REG_CTRL), 2);
    frames::wait_stopped(0, 100);
    frames::wait_stopped(1, 100);
    frames::check_reg(0, REG_CTRL, 0);
    frames::check_reg(1, REG_CTRL, 0);
    bus::read_save(count_address(0, COUNT_OUT_STALL), 0);
    bus::pause_clk(500);
    bus::read_save(count_address(0, COUNT_OUT_STALL), 1);
    bus_run();
    if (saved_data[0] != saved_data[1])
      bench::error($sformatf("output stall counter still counts after the abort: %0d then %0d", saved_data[0],
                             saved_data[1]));
    bus::write_ok(count_address(0, COUNT_OUT_STALL), 32'h55);
    bus::read_check(count_address(0, COUNT_OUT_STALL), 0);
    frames::check_reg(0, REG_ERROR, 0);
    frames::check_reg(1, REG_ERROR, 0);

    // the rest of the aborted frame reaches tile 0 without a start of frame and is dropped
    bench::phase = "stop: restart after the abort";
    frames::set_route(6, tile_source(1, 0));
    frames::set_route(7, tile_source(1, 1));
    frames::set_route(8, tile_source(1, 2));
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(16, 4, 5);
    release_input(-1);
    wait_stream_idle(100);
    frames::stop_tile(0);
    frames::stop_tile(1);
    frames::wait_stopped(0, 400);
    frames::wait_stopped(1, 400);
    frames::check_reg(0, REG_ERROR, 32'h80);
    frames::check_reg(1, REG_ERROR, 0);
    bus::write_ok(tile_address(0, REG_ERROR), 32'hFFFFFFFF);
    frames::check_reg(0, REG_ERROR, 0);

    // JAL in slot 1 of the second bundle executes as a NOP and sets ILLEGAL once in every iteration
    bench::phase = "stop: error counter";
    frames::load_program(2);
    bus::write_ok(tile_address(2, 'h202), frames::program_bundles[1][31:0]);
    bus::write_ok(tile_address(2, 'h203), 32'h0000006F);
    frames::configure_tile(2, KIND_PLUS_ONE, 1'b0, 16, 4);
    frames::set_route(0, 0);
    frames::set_route(2, 1);
    frames::set_route(6, tile_source(2, 0));
    frames::set_route(7, tile_source(2, 1));
    frames::set_route(8, tile_source(2, 2));
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    frames::start_tile(2);
    bus_run();
    frames::queue_frame(16, 4, 6);
    release_input(-1);
    wait_stream_idle(100);
    frames::stop_tile(2);
    frames::wait_stopped(2, 400);
    frames::check_reg(2, REG_ERROR, 32'h01);
    bus::read_check(count_address(2, COUNT_ERRORS), (16 + ELEMENTS - 1) / ELEMENTS * 4);
    bus::read_check(count_address(2, COUNT_FRAMES), 1);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h00040404);
    bus::write_ok(tile_address(2, REG_ERROR), 32'h01);
    frames::check_reg(2, REG_ERROR, 0);
    bus::write_ok(count_address(2, COUNT_ERRORS), 0);
    bus::read_check(count_address(2, COUNT_ERRORS), 0);
    bus_run();

    // six chained tiles with an illegal slot, and the output held until the stream input stalls,
    // so that every counter of every tile counts
    bench::phase = "stop: every counter";
    for (int tile = 0; tile < 6; tile++) begin
      frames::load_program(tile);
      bus::write_ok(tile_address(tile, 'h202), frames::program_bundles[1][31:0]);
      bus::write_ok(tile_address(tile, 'h203), 32'h0000006F);
      frames::configure_tile(tile, KIND_PLUS_ONE, 1'(tile % 2), 32, 4);
      frames::set_route(tile, tile == 0 ? 1 : tile_source(tile - 1, 0));
    end
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(5, plane));
    for (int tile = 0; tile < 6; tile++)
      for (int counter = 0; counter < 6; counter++)
        bus::read_save(count_address(tile, counter), 64 + 6 * tile + counter);
    for (int tile = 5; tile >= 0; tile--)
      frames::start_tile(tile);
    bus_run();
    output_hold = 1'b1;
    for (int frame = 0; frame < 12; frame++)
      frames::queue_frame(32, 4, 10 + frame);
    release_input(-1);
    start = clk_count;
    do begin
      paused_at = input_position;
      wait_clk(300);
    end while (input_position != paused_at && clk_count - start < 30000);
    if (input_position >= input_end)
      bench::error("the held output did not stall the stream input");
    output_hold = 1'b0;
    wait_stream_idle(200);
    for (int tile = 0; tile < 6; tile++)
      frames::stop_tile(tile);
    for (int tile = 0; tile < 6; tile++)
      frames::wait_stopped(tile, 400);
    for (int tile = 0; tile < 6; tile++)
      for (int counter = 0; counter < 6; counter++)
        bus::read_save(count_address(tile, counter), 6 * tile + counter);
    bus_run();
    for (int tile = 0; tile < 6; tile++) begin
      for (int counter = 0; counter < 6; counter++) begin
        logic [31:0] added;
        added = saved_data[6 * tile + counter] - saved_data[64 + 6 * tile + counter];
        if ((counter == COUNT_IN || counter == COUNT_OUT) && added != 12 * 128
            || counter == COUNT_FRAMES && added != 12
            || counter == COUNT_ERRORS && added != (32 + ELEMENTS - 1) / ELEMENTS * 4 * 12
            || (counter == COUNT_IN_STALL || counter == COUNT_OUT_STALL) && added == 0)
          bench::error($sformatf("counter %0d of tile %0d went from %0d to %0d", counter, tile,
                                 saved_data[64 + 6 * tile + counter], saved_data[6 * tile + counter]));
      end
    end

    // writes elsewhere in the status block and reads leave the counters alone
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h003F3F3F);
    for (int tile = 0; tile < 6; tile++)
      for (int counter = 0; counter < 6; counter++)
        bus::read_check(count_address(tile, counter), saved_data[6 * tile + counter]);

    // a write clears its own counter alone. Tile t clears counter (t + round) % 6 in each round,
    // so that every tile and every counter is cleared first by a different write.
    for (int tile = 0; tile < 6; tile++)
      for (int counter = 0; counter < 6; counter++)
        cleared[tile][counter] = 1'b0;
    for (int round = 0; round < 6; round++)
      for (int tile = 0; tile < 6; tile++) begin
        int counter;
        counter = (tile + round) % 6;
        bus::write_ok(count_address(tile, counter), 32'hFFFF0000 + 6 * tile + counter);
        cleared[tile][counter] = 1'b1;
        for (int other = 0; other < 6; other++)
          bus::read_check(count_address(tile, other), cleared[tile][other] ? 0 : saved_data[6 * tile + other]);
        for (int other = 0; other < 6; other++)
          if (other != tile)
            bus::read_check(count_address(other, counter),
                            cleared[other][counter] ? 0 : saved_data[6 * other + counter]);
      end
    bus_run();
  endtask

  // the frame kernel of 128 empty bundles runs after the last pixel iteration, which needs the last
  // sample of the frame, so the frame event cannot reach irq before 128 clk cycles after that sample
  task automatic run_frame_event();
    localparam int KERNEL_START = 128;
    localparam int KERNEL_LENGTH = 128;
    logic [31:0] nop;
    longint last_input;
    longint elapsed;

    bench::phase = "stop: frame event after the frame kernel";
    reset_both();
    bench::phase = "stop: frame event after the frame kernel";
    nop = 32'h00000013;
    frames::load_program(0, 4);
    for (int b = KERNEL_START; b < KERNEL_START + KERNEL_LENGTH; b++) begin
      bus::write_ok(tile_address(0, 'h200 + 2 * b), nop);
      bus::write_ok(tile_address(0, 'h201 + 2 * b), nop);
    end
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 8, 3);
    bus::write_ok(tile_address(0, REG_FRAME_START), KERNEL_START);
    bus::write_ok(tile_address(0, REG_FRAME_LENGTH), KERNEL_LENGTH);
    frames::set_route(0, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h00000001);
    frames::start_tile(0);
    bus_run();
    if (irq !== 1'b0)
      bench::error("irq high before the frame");

    frames::queue_frame(8, 3, 0);
    release_input(-1);
    while (input_position < input_end)
      @(negedge clk);
    last_input = clk_count;
    while (irq !== 1'b1 && clk_count - last_input < 2000)
      @(negedge clk);
    elapsed = clk_count - last_input;
    bench::say($sformatf("frame event: irq rose %0d clk cycles after the last input sample", elapsed));
    if (irq !== 1'b1)
      bench::error("irq did not rise for the frame event");
    else if (elapsed < KERNEL_LENGTH)
      bench::error($sformatf("irq rose %0d clk cycles after the last input sample, before a frame kernel of %0d bundles can have ended",
                             elapsed, KERNEL_LENGTH));
    wait_stream_idle(100);
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    frames::check_reg(0, REG_ERROR, 0);
    bus::read_check(count_address(0, COUNT_FRAMES), 1);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h00010001);
    bus_run();
  endtask

  // abort early in an iteration

  bit capture_output = 1'b0;
  logic [47:0] captured[$];

  always @(posedge clk)
    if (capture_output && m_axis_tvalid && m_axis_tready)
      captured.push_back(m_axis_tdata);

  localparam int PROBE_GROUPS = LONG_WIDTH / ELEMENTS;
  localparam int PROBE_ITERATIONS = PROBE_GROUPS * LONG_HEIGHT;

  // x12, x13 and x15 of each element as the probe kernel leaves them
  logic [31:0] probe_x12[ELEMENTS];
  logic [31:0] probe_x13[ELEMENTS];
  logic [31:0] probe_x15[ELEMENTS];

  function automatic void probe_reset();
    for (int element = 0; element < ELEMENTS; element++) begin
      probe_x12[element] = 0;
      probe_x13[element] = 0;
      probe_x15[element] = 0;
    end
  endfunction

  function automatic int probe_centre(int frame, int iteration, int element);
    return frames::sample_at(ELEMENTS * (iteration % PROBE_GROUPS) + element, iteration / PROBE_GROUPS, frame);
  endfunction

  // bundles 0 to last of an iteration. Bundle 2 squares x12 from before the load of bundle 1, and bundle 0
  // and bundle 3 send x12 and x13 from before the iteration.
  function automatic void probe_bundles(int frame, int iteration, int last, bit send);
    logic [47:0] data;
    int x;
    for (int element = 0; element < ELEMENTS; element++) begin
      x = ELEMENTS * (iteration % PROBE_GROUPS) + element;
      data = '0;
      data[27:16] = probe_x13[element][11:0];
      data[43:32] = probe_x12[element][11:0];
      if (send)
        frames::push_expect(data, x == 0 && iteration == 0, x == LONG_WIDTH - 1);
      if (last >= 2)
        probe_x13[element] = probe_x12[element] * probe_x12[element];
      if (last >= 1)
        probe_x12[element] = probe_centre(frame, iteration, element);
      if (last == 7)
        probe_x15[element]++;
    end
  endfunction

  int abort_points = 0;
  int abort_failed = 0;
  int abort_missed = 0;
  int abort_bundle1 = 0;
  longint abort_lead;

  // Tile 0 runs the probe kernel on a 6 x 3 frame and is aborted by a write sampled offset clk cycles
  // after s_axis took the frame's last sample. Words 0 to 7 of the scratchpads show which bundles of the
  // aborted iteration were issued, and the registers that the next frame sends must be those that these
  // bundles leave. The words start at all ones, the count before iteration 0.
  task automatic abort_early_iteration(bit window5, int offset, int frame, output bit hit);
    string name;
    string summary;
    longint last_edge;
    longint sampled;
    longint done;
    longint elapsed;
    int taken_at_write;
    int iteration;
    int last;
    int frames_before;
    logic [31:0] word;
    logic [31:0] x12_seen;
    logic [31:0] x13_seen;
    bit words_valid;

    name = $sformatf("abort early in an iteration, %s, offset %0d", window5 ? "5x5" : "3x3", offset);
    bench::phase = name;
    point_begin();
    reset_both();
    bench::phase = name;
    frames::configure_tile(0, KIND_PROBE, window5, LONG_WIDTH, LONG_HEIGHT);
    frames::set_route(0, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    for (int element = 0; element < ELEMENTS; element++)
      for (int bundle = 0; bundle < 8; bundle++)
        bus::write_ok(tile_address(0, 'h400 + 'h100 * element + bundle), 32'hFFFFFFFF);
    frames::start_tile(0);
    bus_run();
    frames::queue_input(LONG_WIDTH, LONG_HEIGHT, frame);
    probe_reset();
    for (int step = 0; step < PROBE_ITERATIONS; step++)
      probe_bundles(frame, step, 7, 1'b1);
    write_after_event(LONG_SAMPLES, offset, abort_lead, tile_address(0, REG_CTRL), 2, last_edge, sampled, done,
                      taken_at_write);
    poll_stopped(0, done, 200, elapsed);

    // the frame's transfers that left before the abort, and the issued bundles
    wait_clk(200);
    bus::read_save(tile_address(0, REG_CTRL), 0);
    bus::read_save(tile_address(0, REG_STATUS), 1);
    bus::read_save(tile_address(0, REG_ERROR), 2);
    bus::read_save(count_address(0, COUNT_FRAMES), 3);
    for (int element = 0; element < ELEMENTS; element++)
      for (int bundle = 0; bundle < 8; bundle++)
        bus::read_save(tile_address(0, 'h400 + 'h100 * element + bundle), 8 + 8 * element + bundle);
    bus_run();
    hit = sampled - last_edge == offset;
    if (!hit)
      abort_missed++;
    point_check("CTRL after the abort", saved_data[0], 0);
    point_check("STATUS after the abort", saved_data[1], 1);
    point_check("ERROR after the abort", saved_data[2], 0);
    frames_before = saved_data[3];
    frames::expect_end = expect_position;

    // word j holds the iteration count of the last iteration that issued bundle j, so the words must read
    // n for bundles 0 to last and n - 1 after them
    iteration = saved_data[8];
    last = 0;
    while (last < 7 && saved_data[8 + last + 1] == iteration)
      last++;
    words_valid = iteration >= -1 && iteration < PROBE_ITERATIONS;
    for (int element = 0; element < ELEMENTS; element++)
      for (int bundle = 0; bundle < 8; bundle++) begin
        word = saved_data[8 + 8 * element + bundle];
        if (word != (bundle <= last ? iteration : iteration - 1))
          words_valid = 1'b0;
      end
    if (iteration < 0)
      summary = "no bundle issued";
    else
      summary = $sformatf("iteration %0d issued bundles 0 to %0d", iteration, last);
    summary = $sformatf("write sampled %0d clk cycles after the last input sample, STOPPED read %s after the write, %0d transfers sent, %s",
                        sampled - last_edge, elapsed_text(elapsed), expect_position, summary);
    if (!words_valid) begin
      point_faults.push_back($sformatf("scratchpad words 0 to 7 of element 0 read %0d %0d %0d %0d %0d %0d %0d %0d, which no sequence of whole bundles leaves",
                                       saved_data[8], saved_data[9], saved_data[10], saved_data[11], saved_data[12],
                                       saved_data[13], saved_data[14], saved_data[15]));
      iteration = -1;
      last = 7;
    end
    if (last >= 1 && last < 7)
      abort_bundle1++;
    if (frames_before > 1 || frames_before == 1 && (iteration != PROBE_ITERATIONS - 1 || last != 7))
      point_faults.push_back($sformatf("COUNT[0][4] reads %0d after the abort, and the frame's last iteration was not issued whole",
                                       frames_before));

    // the next frame starts from the registers of the issued bundles
    probe_reset();
    for (int step = 0; step < iteration; step++)
      probe_bundles(frame, step, 7, 1'b0);
    if (iteration >= 0)
      probe_bundles(frame, iteration, last, 1'b0);
    frames::queue_input(LONG_WIDTH, LONG_HEIGHT, frame + 1);
    captured.delete();
    capture_output = 1'b1;
    for (int step = 0; step < PROBE_ITERATIONS; step++)
      probe_bundles(frame + 1, step, 7, 1'b1);
    frames::start_tile(0);
    bus_run();
    release_input(-1);
    wait_stream_point(1000, 50);
    capture_output = 1'b0;
    probe_reset();
    for (int step = 0; step < iteration; step++)
      probe_bundles(frame, step, 7, 1'b0);
    if (iteration >= 0)
      probe_bundles(frame, iteration, last, 1'b0);
    for (int element = 0; element < ELEMENTS && element < captured.size(); element++) begin
      x12_seen = captured[element][43:32];
      x13_seen = captured[element][27:16];
      if (x12_seen != probe_x12[element][11:0])
        point_faults.push_back($sformatf("element %0d sent x12 = 0x%03h in the next frame, expected 0x%03h, the centre sample of iteration %0d",
                                         element, x12_seen, probe_x12[element][11:0], last >= 1 ? iteration : iteration - 1));
      if (x13_seen != probe_x13[element][11:0])
        point_faults.push_back($sformatf("element %0d sent x13 = 0x%03h in the next frame, expected 0x%03h",
                                         element, x13_seen, probe_x13[element][11:0]));
    end

    // x15 counted the iterations on from the abort
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    bus::read_save(tile_address(0, REG_ERROR), 2);
    bus::read_save(count_address(0, COUNT_FRAMES), 3);
    for (int element = 0; element < ELEMENTS; element++) begin
      bus::read_save(tile_address(0, 'h400 + 'h100 * element), 8 + 2 * element);
      bus::read_save(tile_address(0, 'h400 + 'h100 * element + 7), 9 + 2 * element);
    end
    bus_run();
    if (saved_data[2] != 0 && saved_data[2] != 32'h80)
      point_faults.push_back($sformatf("ERROR reads 0x%0h after the next frame, expected 0 or NO_SOF", saved_data[2]));
    point_check("COUNT[0][4] after the next frame", saved_data[3], frames_before + 1);
    for (int element = 0; element < ELEMENTS; element++) begin
      point_check($sformatf("word 0 of element %0d after the next frame", element), saved_data[8 + 2 * element],
                  probe_x15[element] + PROBE_ITERATIONS - 1);
      point_check($sformatf("word 7 of element %0d after the next frame", element), saved_data[9 + 2 * element],
                  probe_x15[element] + PROBE_ITERATIONS - 1);
    end
    if (saved_data[2] != 0)
      summary = {summary, ", NO_SOF after the next frame"};
    abort_points++;
    if (point_end(name, summary))
      abort_failed++;
  endtask

  // The abort lands from the cycle after the frame's last sample to its last iterations. The first point
  // of each mode learns the clk edges from the release of the input to its last sample, and a point that
  // misses its offset by a slip of the hclk phase runs again, up to three times in all.
  task automatic run_abort_sweep();
    string name;
    int errors_before;
    bit hit;
    name = "abort early in an iteration";
    bench::phase = name;
    bench::error_limit = 200;
    errors_before = bench::error_count;
    reset_both();
    frames::load_program(0, 8, PROBE_START);
    bus_run();
    if (LONG_WIDTH % ELEMENTS != 0)
      bench::error($sformatf("the abort sweep needs N_PE to divide %0d", LONG_WIDTH));
    for (int mode = 0; mode < 2; mode++) begin
      abort_lead = LONG_SAMPLES + 1;
      abort_early_iteration(1'(mode), 47, 100 * mode + 99, hit);
      for (int offset = 47; offset >= 0; offset--) begin
        hit = 1'b0;
        for (int attempt = 0; attempt < 3 && !hit; attempt++)
          abort_early_iteration(1'(mode), offset, 2 * offset + 100 * mode + 200 * attempt, hit);
        if (!hit)
          bench::error($sformatf("%s: offset %0d not met in three attempts", name, offset));
      end
    end
    bench::say($sformatf("%s: %0d of %0d points failed, %0d with bundle 1 but not bundle 7 of the aborted iteration issued, %0d off their offset and run again",
                         name, abort_failed, abort_points, abort_bundle1, abort_missed));
    report_outcome(name, errors_before);
  endtask

  // rst_n alone

  function automatic void setup_core_chain();
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 13, 5);
    frames::configure_tile(1, KIND_PLUS_THREE, 1'b1, 13, 5);
    frames::set_route(0, 1);
    frames::set_route(1, tile_source(0, 0));
    frames::set_route(6, tile_source(1, 0));
    frames::set_route(7, tile_source(1, 1));
    frames::set_route(8, tile_source(1, 2));
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h003F3F3F);
    frames::start_tile(1);
    frames::start_tile(0);
  endfunction

  function automatic void check_core_reset_state();
    for (int sink = 0; sink < 9; sink++)
      bus::read_check(route_address(sink), 0);
    for (int tile = 0; tile < 3; tile++) begin
      frames::check_reg(tile, REG_CTRL, 0);
      frames::check_reg(tile, REG_STATUS, 1);
      frames::check_reg(tile, REG_ERROR, 0);
      frames::check_reg(tile, REG_MODE, 0);
      frames::check_reg(tile, REG_WIDTH, 3);
      frames::check_reg(tile, REG_HEIGHT, 3);
      frames::check_reg(tile, REG_PIXEL_START, 0);
      frames::check_reg(tile, REG_PIXEL_LENGTH, 4);
    end
    bus::read_check(ADDRESS_IRQ_STATUS, 0);
    bus::read_check(ADDRESS_IRQ_MASK, 0);
    bus::read_check(count_address(0, COUNT_IN), 0);
    bus::read_check(count_address(1, COUNT_OUT), 0);
    bus::read_check(count_address(1, COUNT_FRAMES), 0);
  endfunction

  task automatic run_core_reset();
    int phases[12] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12};
    int frame;
    int tag;
    int target;
    int cross_tag;
    int after_tag;
    int late_tag;
    logic [31:0] written;
    bit saw_clear;

    bench::phase = "core reset: setup";
    reset_both();
    frames::load_program(0);
    frames::load_program(1);
    setup_core_chain();
    bus_run();
    frames::queue_frame(13, 5, 0);
    release_input(-1);
    wait_stream_idle(100);
    check_irq_pin(1'b1);
    frame = 1;

    foreach (phases[index]) begin
      int lag;
      lag = phases[index];
      bench::phase = $sformatf("core reset at phase %0d", lag);
      if (index > 0) begin
        setup_core_chain();
        bus_run();
      end
      frames::queue_frame(13, 5, frame);
      frames::queue_frame(13, 5, frame + 1);
      frame += 2;
      release_input(-1);
      while (input_position < 30 + 65 * (index % 2))
        @(posedge clk);

      // rst_n falls a number of hclk cycles after the address phase of a clk domain access
      target = index % 4;
      written = 32'd40 + lag;
      if (lag < 0) begin
        #0.17ns;
        rst_n = 1'b0;
        input_stop = 1'b1;
        wait_hclk(6);
        bus::read_check(ADDRESS_CROSS_STATUS, 1);
        bus::read_fails(route_address(0));
        bus::write_fails(tile_address(2, REG_WIDTH), written);
        bus::read_fails(count_address(0, COUNT_IN));
        bus_run();
      end else begin
        case (target)
          0: tag = push_write(tile_address(2, REG_WIDTH), written);
          1: tag = push_read(count_address(0, COUNT_IN));
          2: tag = push_write(ADDRESS_IRQ_MASK, 32'h00000101);
          default: tag = push_read(ADDRESS_IRQ_MASK);
        endcase
        while (!tag_sampled[tag])
          @(posedge hclk);
        wait_hclk(lag);
        #((0.11 + 0.21 * index) * 1ns);
        rst_n = 1'b0;
        input_stop = 1'b1;
        bus_wait(tag);
        if (tag_abandoned[tag])
          bench::error("access abandoned though hresetn stayed high");
        if (!tag_error[tag] && target == 3 && tag_rdata[tag] != 32'h003F3F3F)
          bench::error($sformatf("IRQ_MASK read 0x%08h during the reset, expected 0x003F3F3F", tag_rdata[tag]));
        if (tag_error[tag])
          bench::say($sformatf("rst_n %0d hclk cycles after the address phase: ERROR after %0d wait states", lag,
                               tag_waits[tag]));
        else
          bench::say($sformatf("rst_n %0d hclk cycles after the address phase: OKAY after %0d wait states", lag,
                               tag_waits[tag]));
        wait_hclk(6);
        bus::read_check(ADDRESS_CROSS_STATUS, 1);
        bus::read_fails(route_address(7));
        bus_run();
      end
      check_irq_pin(1'b0);
      wait_clk(24);

      // a clk domain access right after rst_n rises may end with ERROR only while CROSS_STATUS bit 0 is 1
      @(negedge hclk);
      #((0.05 + 0.05 * index) * 1ns);
      rst_n = 1'b1;
      cross_tag = push_read(ADDRESS_CROSS_STATUS);
      tag = push_write(tile_address(2, REG_HEIGHT), 9);
      after_tag = push_read(ADDRESS_CROSS_STATUS);
      bus_wait(after_tag);
      if (tag_error[cross_tag] || tag_error[after_tag])
        bench::error("CROSS_STATUS read ended with ERROR");
      if (tag_error[tag] && tag_rdata[cross_tag][0] == 1'b0 && tag_rdata[after_tag][0] == 1'b0)
        bench::error("first access after rst_n ended with ERROR while CROSS_STATUS bit 0 read 0");
      saw_clear = 1'b0;
      for (int attempt = 0; attempt < 100 && !saw_clear; attempt++) begin
        cross_tag = push_read(ADDRESS_CROSS_STATUS);
        late_tag = push_read(route_address(0));
        bus_wait(late_tag);
        saw_clear = !tag_error[cross_tag] && tag_rdata[cross_tag][0] == 1'b0;
        if (tag_error[late_tag] && saw_clear)
          bench::error("access after CROSS_STATUS bit 0 read 0 ended with ERROR");
        if (!tag_error[late_tag] && tag_rdata[late_tag] != 0)
          bench::error($sformatf("ROUTE[0] read 0x%08h after rst_n", tag_rdata[late_tag]));
      end
      if (!saw_clear)
        bench::error("CROSS_STATUS bit 0 stayed 1 after rst_n rose");
      stream_clear();
      input_stop = 1'b0;
      if (s_axis_tready)
        bench::error("s_axis_tready high after rst_n with no route to the stream input");

      bench::phase = $sformatf("core reset at phase %0d, state after the reset", lag);
      frames::check_reg(2, REG_HEIGHT, tag_error[tag] ? 3 : 9);
      bus::write_ok(tile_address(2, REG_HEIGHT), 3);
      check_core_reset_state();
      bus::write_ok(tile_address(2, REG_WIDTH), 5);
      frames::check_reg(2, REG_WIDTH, 5);
      bus::write_ok(tile_address(2, REG_WIDTH), 3);
      bus_run();
    end

    // program memories keep their contents through rst_n
    bench::phase = "core reset: frame after the resets";
    setup_core_chain();
    bus_run();
    frames::queue_frame(13, 5, frame);
    release_input(-1);
    wait_stream_idle(200);

    // the shortest rst_n, 8 clk cycles, with hclk at half its rate, ends before the hclk side has seen the
    // reset and withdrawn the request of a write in flight. That request must not be taken after the reset.
    hclk_period_ns = 2.0 * hclk_period_ns;
    for (int lag = 0; lag < 6; lag++) begin
      bench::phase = $sformatf("core reset of 8 clk cycles at phase %0d", lag);
      if (lag % 2 == 0)
        tag = push_write(tile_address(2, REG_WIDTH), 60 + lag);
      else
        tag = push_write(ADDRESS_IRQ_MASK, 32'h00000101);
      while (!tag_sampled[tag])
        @(posedge hclk);
      wait_clk(1 + 2 * lag);
      #((0.1 + 0.2 * lag) * 1ns);
      rst_n = 1'b0;
      wait_clk(8);
      #0.1ns;
      rst_n = 1'b1;
      bus_wait(tag);
      if (tag_error[tag])
        bench::say($sformatf("rst_n of 8 clk cycles at phase %0d: ERROR after %0d wait states",
                             lag, tag_waits[tag]));
      else
        bench::say($sformatf("rst_n of 8 clk cycles at phase %0d: OKAY after %0d wait states",
                             lag, tag_waits[tag]));
      bus::poll_until(ADDRESS_CROSS_STATUS, 1, 0, 200);
      bus::pause_clk(100);
      frames::check_reg(2, REG_WIDTH, 3);
      bus::read_check(ADDRESS_IRQ_MASK, 0);
      bus_run();
    end
    hclk_period_ns = 0.5 * hclk_period_ns;
  endtask

  // rst_n while tile 0 runs a kernel of scratchpad byte and halfword stores. The scratchpads keep their
  // contents through rst_n, so every word must afterwards hold its old value or the value that its store
  // merges, whichever side of the reset the store fell on.
  task automatic run_core_reset_stores();
    localparam int KERNEL_START = 64;
    localparam int STORES = 8;
    localparam int FIRST_WORD = 32;
    localparam logic [31:0] STORE_DATA = 32'hC3A5B63C;
    int lanes[STORES] = '{0, 2, 1, 0, 2, 3, 2, 3};
    bit halves[STORES] = '{0, 1, 0, 1, 0, 0, 1, 0};
    logic [31:0] nop;
    logic [31:0] old_value[STORES];
    logic [31:0] merged[STORES];
    logic [31:0] value;
    int address;
    int frame;
    int stored;

    bench::phase = "core reset in scratchpad stores: setup";
    reset_both();
    nop = 32'h00000013;
    bus::write_ok(tile_address(0, 'h200 + 2 * KERNEL_START), frames::op_lui(1, STORE_DATA[31:12] + STORE_DATA[11]));
    bus::write_ok(tile_address(0, 'h201 + 2 * KERNEL_START), nop);
    bus::write_ok(tile_address(0, 'h202 + 2 * KERNEL_START), frames::op_addi(1, 1, int'(STORE_DATA[11:0])));
    bus::write_ok(tile_address(0, 'h203 + 2 * KERNEL_START), nop);
    for (int store = 0; store < STORES; store++) begin
      address = 4 * (FIRST_WORD + store) + lanes[store];
      bus::write_ok(tile_address(0, 'h204 + 2 * (KERNEL_START + 2 * store)),
                    halves[store] ? frames::op_sh(1, 0, address) : frames::op_sb(1, 0, address));
      bus::write_ok(tile_address(0, 'h205 + 2 * (KERNEL_START + 2 * store)), nop);
      bus::write_ok(tile_address(0, 'h206 + 2 * (KERNEL_START + 2 * store)), nop);
      bus::write_ok(tile_address(0, 'h207 + 2 * (KERNEL_START + 2 * store)), nop);
      old_value[store] = 32'h1E2D3C4B ^ (32'h01010101 * store);
      merged[store] = old_value[store];
      if (halves[store])
        merged[store][8 * lanes[store] +: 16] = STORE_DATA[15:0];
      else
        merged[store][8 * lanes[store] +: 8] = STORE_DATA[7:0];
    end
    bus_run();
    frame = 0;

    for (int phase = 0; phase < 12; phase++) begin
      bench::phase = $sformatf("core reset in scratchpad stores at phase %0d", phase);
      for (int element = 0; element < ELEMENTS; element++)
        for (int store = 0; store < STORES; store++)
          bus::write_ok(tile_address(0, 'h400 + 'h100 * element + FIRST_WORD + store), old_value[store]);
      frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 24, 6);
      bus::write_ok(tile_address(0, REG_PIXEL_START), KERNEL_START);
      bus::write_ok(tile_address(0, REG_PIXEL_LENGTH), 2 + 2 * STORES);
      frames::set_route(0, 1);
      frames::start_tile(0);
      bus_run();
      frames::queue_frame(24, 6, frame++);
      release_input(-1);
      while (input_position < 60)
        @(posedge clk);
      wait_clk(phase);
      #0.2ns;
      rst_n = 1'b0;
      input_stop = 1'b1;
      wait_clk(12);
      #0.1ns;
      rst_n = 1'b1;
      stream_clear();
      input_stop = 1'b0;
      bus::poll_until(ADDRESS_CROSS_STATUS, 1, 0, 200);
      for (int element = 0; element < ELEMENTS; element++)
        for (int store = 0; store < STORES; store++)
          bus::read_save(tile_address(0, 'h400 + 'h100 * element + FIRST_WORD + store), STORES * element + store);
      bus_run();
      stored = 0;
      for (int element = 0; element < ELEMENTS; element++)
        for (int store = 0; store < STORES; store++) begin
          value = saved_data[STORES * element + store];
          if (value == merged[store])
            stored++;
          else if (value != old_value[store])
            bench::error($sformatf("scratchpad word %0d of element %0d holds 0x%08h after rst_n, expected 0x%08h or 0x%08h",
                                   FIRST_WORD + store, element, value, old_value[store], merged[store]));
        end
      bench::say($sformatf("rst_n in scratchpad stores at phase %0d: %0d of %0d words stored", phase, stored,
                           STORES * ELEMENTS));
    end
  endtask

  // hresetn alone

  logic [15:0] snapshot_address[40];
  logic [31:0] snapshot_value[40];
  int snapshot_count = 0;

  task automatic take_snapshot();
    snapshot_count = 0;
    for (int sink = 0; sink < 9; sink++)
      snapshot_address[snapshot_count++] = route_address(sink);
    snapshot_address[snapshot_count++] = ADDRESS_IRQ_MASK;
    for (int tile = 0; tile < 3; tile++)
      for (int word = REG_CTRL; word <= REG_FRAME_LENGTH; word++)
        if (word != REG_STATUS && word != REG_ERROR && !(tile == 2 && word == REG_HEIGHT))
          snapshot_address[snapshot_count++] = tile_address(tile, word);
    snapshot_address[snapshot_count++] = tile_address(2, 'h200);
    snapshot_address[snapshot_count++] = tile_address(2, 'h201);
    snapshot_address[snapshot_count++] = tile_address(2, 'h400);
    snapshot_address[snapshot_count++] = tile_address(2, 'h400 + 'h100 * (ELEMENTS - 1) + 1);
    for (int i = 0; i < snapshot_count; i++)
      bus::read_save(snapshot_address[i], i);
    bus_run();
    for (int i = 0; i < snapshot_count; i++)
      snapshot_value[i] = saved_data[i];
  endtask

  function automatic void compare_snapshot();
    for (int i = 0; i < snapshot_count; i++)
      bus::read_check(snapshot_address[i], snapshot_value[i]);
  endfunction

  // start cycle 1 drives the first queued transfer in the last reset cycle, so that the first hclk edge
  // after hresetn rises samples its address phase
  task automatic release_bus_reset(int start_cycle);
    @(negedge hclk);
    preload_address = start_cycle == 1;
    @(posedge hclk);
    #0.2ns;
    hresetn = 1'b1;
    preload_address = 1'b0;
  endtask

  task automatic run_bus_reset();
    int phases[12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12};
    int frame;
    int tag;
    int first_tag;
    int second_tag;
    int third_tag;
    int target;
    int start_cycle;
    int written;

    bench::phase = "bus reset: setup";
    reset_both();
    frames::load_program(0);
    frames::load_program(1);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 16, 4);
    frames::configure_tile(1, KIND_PLUS_THREE, 1'b1, 16, 4);
    bus::write_ok(tile_address(2, REG_WIDTH), 50);
    bus::write_ok(tile_address(2, REG_HEIGHT), 40);
    bus::write_ok(tile_address(2, REG_MODE), 1);
    bus::write_ok(tile_address(2, 'h200), 32'h01234567);
    bus::write_ok(tile_address(2, 'h201), 32'h89ABCDEF);
    bus::write_ok(tile_address(2, 'h400), 32'hCAFE0001);
    bus::write_ok(tile_address(2, 'h400 + 'h100 * (ELEMENTS - 1) + 1), 32'hCAFE0002);
    frames::set_route(0, 1);
    frames::set_route(1, tile_source(0, 0));
    frames::set_route(6, tile_source(1, 0));
    frames::set_route(7, tile_source(1, 1));
    frames::set_route(8, tile_source(1, 2));
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h00000002);
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    take_snapshot();
    frame = 0;
    while (frame < 16) begin
      frames::queue_frame(16, 4, frame);
      frame++;
    end
    release_input(-1);
    bus::poll_until(ADDRESS_IRQ_STATUS, 32'h2, 32'h2, 2000);
    bus_run();
    check_irq_pin(1'b1);

    foreach (phases[index]) begin
      int lag;
      lag = phases[index];
      bench::phase = $sformatf("bus reset at phase %0d", lag);
      while (frames::input_queued_end - input_position < 1000) begin
        frames::queue_frame(16, 4, frame);
        frame++;
      end
      release_input(-1);

      // hresetn falls a number of hclk cycles after the address phase of a clk domain access
      bus::read_save(tile_address(2, REG_HEIGHT), 0);
      bus_run();
      target = index % 4;
      written = target == 0 ? 100 + lag : 200 + lag;
      case (target)
        0, 2: tag = push_write(tile_address(2, REG_HEIGHT), written);
        1: tag = push_read(count_address(0, COUNT_IN));
        default: tag = push_read(tile_address(0, REG_CTRL));
      endcase
      while (!tag_sampled[tag])
        @(posedge hclk);
      wait_hclk(lag);
      #((0.13 + 0.19 * index) * 1ns);
      hresetn = 1'b0;
      wait_hclk(11);
      if (irq !== 1'b0)
        bench::error("irq high while hresetn is asserted");

      // a write then a read in the first or second hclk cycle after hresetn rises
      start_cycle = 1 + index % 2;
      if (index % 3 == 2)
        first_tag = push_read(ADDRESS_ID);
      else
        first_tag = push_write(tile_address(3, REG_WIDTH), 300 + lag);
      second_tag = push_write(tile_address(3, REG_WIDTH), 300 + lag);
      third_tag = push_read(tile_address(3, REG_WIDTH));
      release_bus_reset(start_cycle);
      bus_wait(third_tag);
      if (tag_abandoned[first_tag] || tag_error[first_tag] || tag_error[second_tag] || tag_error[third_tag])
        bench::error($sformatf("access right after hresetn rose did not end with OKAY (start cycle %0d)", start_cycle));
      if (index % 3 == 2 && tag_rdata[first_tag] !== ID_VALUE)
        bench::error($sformatf("ID read right after hresetn rose returned 0x%08h", tag_rdata[first_tag]));
      if (tag_rdata[third_tag] !== 300 + lag)
        bench::error($sformatf("WIDTH of tile 3 read 0x%08h right after hresetn rose, expected %0d", tag_rdata[third_tag],
                               300 + lag));
      check_irq_pin(1'b1);

      // an access in flight may complete in the clk domain, and nothing else changes
      bench::phase = $sformatf("bus reset at phase %0d, clk domain state", lag);
      bus::read_check(ADDRESS_CROSS_STATUS, 0);
      bus::read_save(tile_address(2, REG_HEIGHT), 1);
      compare_snapshot();
      bus_run();
      if (target == 0 || target == 2) begin
        if (saved_data[1] != saved_data[0] && saved_data[1] != 32'(written))
          bench::error($sformatf("HEIGHT of tile 2 reads %0d after hresetn during its write, expected %0d or %0d",
                                 saved_data[1], saved_data[0], written));
      end else if (saved_data[1] != saved_data[0]) begin
        bench::error($sformatf("HEIGHT of tile 2 changed to %0d by hresetn during a read", saved_data[1]));
      end
      if (input_position >= frames::input_queued_end)
        bench::error("stream ran dry during the hresetn test, so it no longer shows the stream undisturbed");
    end

    bench::phase = "bus reset: end of stream";
    wait_stream_idle(100);
    bus::read_check(count_address(1, COUNT_FRAMES), frame);
    bus::read_check(count_address(0, COUNT_IN), 64 * frame);
    bus::read_check(count_address(1, COUNT_OUT), 64 * frame);
    frames::check_reg(0, REG_ERROR, 0);
    frames::check_reg(1, REG_ERROR, 0);
    bus_run();
    run_bus_reset_slow_clk();
    run_bus_reset_minimum();
  endtask

  // With clk at a twelfth of its rate, an hresetn of 8 hclk cycles and the transfer replayed after it
  // fit into two clk cycles, so the clk side meets the new request right behind the abandoned one. A
  // write of 0 to IRQ_STATUS then must not take the data of the abandoned write of all ones. That
  // hresetn is shorter than the crossing allows at this ratio, so it falls only before the clk side
  // can have answered the write.
  task automatic run_bus_reset_slow_clk();
    real saved_period;
    int first_tag;
    int status_tag;
    int read_tag;
    int mask_tag;

    bench::phase = "bus reset with clk slowed";
    frames::start_tile(5);
    bus_run();
    frames::stop_tile(5);
    bus::poll_until(ADDRESS_IRQ_STATUS, 32'h00200000, 32'h00200000, 200);
    bus_run();
    saved_period = clk_period_ns;
    clk_period_ns = 6.0 * hclk_period_ns;
    wait_clk(2);
    for (int lag = 0; lag < 6; lag++) begin
      for (int step = 0; step < 8; step++) begin
        bench::phase = $sformatf("bus reset with clk slowed, %0d hclk cycles and %0d eighths after the address phase",
                                 lag, step);
        first_tag = push_write(ADDRESS_IRQ_MASK, 32'hFFFFFFFF);
        while (!tag_sampled[first_tag])
          @(posedge hclk);
        wait_hclk(lag);
        #(hclk_period_ns * step / 8.0 * 1ns);
        hresetn = 1'b0;
        wait_hclk(8);
        status_tag = push_write(ADDRESS_IRQ_STATUS, 32'h0);
        read_tag = push_read(ADDRESS_IRQ_STATUS);
        mask_tag = push_read(ADDRESS_IRQ_MASK);
        release_bus_reset(1);
        bus_wait(mask_tag);
        if (tag_abandoned[status_tag] || tag_error[status_tag] || tag_error[read_tag] || tag_error[mask_tag])
          bench::error("access right after hresetn rose did not end with OKAY");
        if (!tag_rdata[read_tag][21])
          bench::error($sformatf("IRQ_STATUS read 0x%08h after a write of 0, so the stopped event of tile 5 was cleared",
                                 tag_rdata[read_tag]));
        if (tag_rdata[mask_tag] !== 32'h00000002 && tag_rdata[mask_tag] !== 32'h003F3F3F)
          bench::error($sformatf("IRQ_MASK read 0x%08h after hresetn during its write", tag_rdata[mask_tag]));
        bus::write_ok(ADDRESS_IRQ_MASK, 32'h00000002);
        bus_run();
      end
    end
    clk_period_ns = saved_period;
    wait_clk(2);
  endtask

  // hresetn of the shortest allowed width at this ratio, two clk cycles plus two hclk cycles. Twice the
  // ratio of 6.4 falls just short of a whole number, so that width leaves only 0.2 hclk cycles of margin
  // and one hclk cycle less already lets a replayed transfer take the abandoned one's answer.
  task automatic run_bus_reset_minimum();
    real saved_period;
    real width_ns;
    int index;
    int kind;
    int first_tag;
    int second_tag;
    int route_3;
    int route_4;
    int written;

    bench::phase = "bus reset of minimum width: setup";
    route_3 = tile_source(4, 0);
    route_4 = tile_source(5, 1);
    frames::set_route(2, tile_source(5, 0));
    frames::set_route(3, route_3);
    frames::set_route(4, route_4);
    bus_run();
    saved_period = clk_period_ns;
    clk_period_ns = 6.4 * hclk_period_ns;
    width_ns = 2.0 * clk_period_ns + 2.0 * hclk_period_ns;
    if (short_hresetn)
      width_ns = width_ns - hclk_period_ns;
    bench::say($sformatf("bus reset of minimum width: clk %0.3f ns, hresetn %0.3f ns", clk_period_ns, width_ns));
    wait_clk(2);

    // each abandoned transfer starts on a clk edge, so that its acknowledge has a fixed place in clk cycles
    for (int lag = 0; lag < 32; lag++) begin
      for (int step = 0; step < 16; step++) begin
        index = 16 * lag + step;
        kind = index % 3;
        bench::phase = $sformatf("bus reset of minimum width, %0d hclk cycles and %0d sixteenths after the address phase",
                                 lag, step);
        wait_clk(3);

        // a read of ROUTE[2], a legal write of ROUTE[4], or a write of ROUTE[4] that ends with ERROR
        written = route_4 == tile_source(5, 1) ? tile_source(5, 2) : tile_source(5, 1);
        case (kind)
          0: first_tag = push_read(route_address(2));
          1: first_tag = push_write(route_address(4), written);
          default: first_tag = push_write(route_address(4), 31);
        endcase
        while (!tag_sampled[first_tag])
          @(posedge hclk);
        wait_hclk(lag);
        #((0.03 + hclk_period_ns * step / 16.0) * 1ns);
        hresetn = 1'b0;

        // the replayed transfer reads or writes ROUTE[3], whose answer differs from the abandoned one's
        if (kind == 2) begin
          route_3 = route_3 == tile_source(4, 0) ? tile_source(4, 1) : tile_source(4, 0);
          second_tag = push_write(route_address(3), route_3);
        end else begin
          second_tag = push_read(route_address(3));
        end
        #(width_ns * 1ns);
        hresetn = 1'b1;
        bus_wait(second_tag);
        if (tag_abandoned[second_tag] || tag_error[second_tag])
          bench::error("replayed transfer to ROUTE[3] did not end with OKAY");
        else if (kind != 2 && tag_rdata[second_tag] != route_3)
          bench::error($sformatf("replayed read of ROUTE[3] returned %0d, expected %0d", tag_rdata[second_tag], route_3));

        // the written routes as they now stand, so that a failure is not repeated in later phases
        if (kind == 2) begin
          bus::read_save(route_address(3), 0);
          bus_run();
          if (saved_data[0] != route_3)
            bench::error($sformatf("ROUTE[3] reads %0d after its replayed write of %0d", saved_data[0], route_3));
          route_3 = saved_data[0];
        end
        if (kind != 0) begin
          bus::read_save(route_address(4), 0);
          bus_run();
          if (saved_data[0] != route_4 && !(kind == 1 && saved_data[0] == written))
            bench::error($sformatf("ROUTE[4] reads %0d after hresetn during a write to it", saved_data[0]));
          route_4 = saved_data[0];
        end
      end
    end

    bench::phase = "bus reset of minimum width: end";
    bus::read_check(route_address(2), tile_source(5, 0));
    for (int sink = 2; sink < 5; sink++)
      frames::set_route(sink, 0);
    bus_run();
    clk_period_ns = saved_period;
    wait_clk(2);
  endtask

  // AHB-Lite protocol

  task automatic run_ahb();
    logic [31:0] mask_copy;
    int route_copy;
    int value;

    bench::phase = "ahb: reset values";
    reset_both();
    bus::read_check(ADDRESS_ID, ID_VALUE);
    bus::read_check(ADDRESS_CROSS_STATUS, 0);
    for (int sink = 0; sink < 9; sink++)
      bus::read_check(route_address(sink), 0);
    bus::read_check(ADDRESS_IRQ_STATUS, 0);
    bus::read_check(ADDRESS_IRQ_MASK, 0);
    for (int tile = 0; tile < 6; tile++)
      for (int counter = 0; counter < 6; counter++)
        bus::read_check(count_address(tile, counter), 0);
    for (int tile = 0; tile < 6; tile++) begin
      frames::check_reg(tile, REG_CTRL, 0);
      frames::check_reg(tile, REG_STATUS, 1);
      frames::check_reg(tile, REG_ERROR, 0);
      frames::check_reg(tile, REG_MODE, 0);
      frames::check_reg(tile, REG_WIDTH, 3);
      frames::check_reg(tile, REG_HEIGHT, 3);
      frames::check_reg(tile, REG_PIXEL_START, 0);
      frames::check_reg(tile, REG_PIXEL_LENGTH, 4);
      frames::check_reg(tile, REG_FRAME_START, 0);
      frames::check_reg(tile, REG_FRAME_LENGTH, 0);
      frames::check_reg(tile, REG_INFO, ELEMENTS);
    end
    bus_run();
    if (irq !== 1'b0)
      bench::error("irq high after reset");

    bench::phase = "ahb: wait states";
    bus::pipe_read(ADDRESS_ID, ID_VALUE, EXPECT_OKAY, WAITS_NONE);
    bus_run();
    bus::pipe_read(ADDRESS_CROSS_STATUS, 0, EXPECT_OKAY, WAITS_NONE);
    bus_run();
    bus::pipe_read(ADDRESS_IRQ_MASK, 0, EXPECT_OKAY, WAITS_SOME);
    bus_run();
    bus::pipelined(1'b1, 2'b10, 1'b1, 3'd2, tile_address(5, REG_WIDTH), 77, '0, 0, EXPECT_OKAY, WAITS_SOME);
    bus_run();

    bench::phase = "ahb: unmapped";
    bus::read_fails(16'h0008);
    bus::read_fails(16'h00FC);
    bus::read_fails(16'h0124);
    bus::read_fails(16'h0148);
    bus::read_fails(16'h0218);
    bus::read_fails(16'h021C);
    bus::read_fails(16'h02B8);
    bus::read_fails(16'h1000);
    bus::read_fails(16'h3FFC);
    bus::read_fails(tile_address(0, 'h00B));
    bus::read_fails(tile_address(1, 'h1FF));
    bus::read_fails(tile_address(2, 'h400 + 'h100 * ELEMENTS));
    bus::read_fails(tile_address(5, 'h7FF));
    bus::write_fails(16'h0148, 32'hFFFFFFFF);
    bus::write_fails(tile_address(3, 'h00B), 32'hFFFFFFFF);

    bench::phase = "ahb: transfer size and alignment";
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h00000505);
    bus::pipe_sized(1'b0, 3'd0, ADDRESS_ID, 0, EXPECT_ERROR);
    bus::pipe_sized(1'b0, 3'd1, ADDRESS_ID, 0, EXPECT_ERROR);
    bus::pipe_sized(1'b0, 3'd3, ADDRESS_ID, 0, EXPECT_ERROR);
    bus::pipe_sized(1'b1, 3'd0, ADDRESS_IRQ_MASK, 32'h00000001, EXPECT_ERROR);
    bus::pipe_sized(1'b1, 3'd1, ADDRESS_IRQ_MASK + 2, 32'h00010000, EXPECT_ERROR);
    bus::pipe_sized(1'b0, 3'd1, route_address(1), 0, EXPECT_ERROR);
    bus::read_fails(16'h0002);
    bus::read_fails(16'h0101);
    bus::write_fails(ADDRESS_IRQ_MASK + 2, 32'hFFFFFFFF);
    bus::write_fails(tile_address(0, REG_WIDTH) + 1, 32'd100);
    bus::read_check(ADDRESS_IRQ_MASK, 32'h00000505);
    frames::check_reg(0, REG_WIDTH, 3);

    bench::phase = "ahb: read-only registers";
    bus::write_fails(ADDRESS_ID, 0);
    bus::write_fails(ADDRESS_CROSS_STATUS, 1);
    bus::write_fails(tile_address(0, REG_STATUS), 0);
    bus::write_fails(tile_address(4, REG_INFO), 0);
    bus::read_check(ADDRESS_ID, ID_VALUE);
    frames::check_reg(0, REG_STATUS, 1);
    frames::check_reg(4, REG_INFO, ELEMENTS);

    bench::phase = "ahb: every tile";
    for (int tile = 0; tile < 6; tile++) begin
      bus::write_fails(tile_address(tile, REG_STATUS), 0);
      bus::write_fails(tile_address(tile, REG_INFO), ELEMENTS);
      bus::write_fails(tile_address(tile, REG_MODE), 2);
      bus::write_fails(tile_address(tile, REG_WIDTH), 2);
      bus::write_fails(tile_address(tile, REG_WIDTH), 2561);
      bus::write_fails(tile_address(tile, REG_HEIGHT), 2);
      bus::write_fails(tile_address(tile, REG_HEIGHT), 65536);
      bus::write_fails(tile_address(tile, REG_PIXEL_START), 256);
      bus::write_fails(tile_address(tile, REG_PIXEL_LENGTH), 3);
      bus::write_fails(tile_address(tile, REG_PIXEL_LENGTH), 257);
      bus::write_fails(tile_address(tile, REG_FRAME_START), 256);
      bus::write_fails(tile_address(tile, REG_FRAME_LENGTH), 3);
      bus::write_fails(tile_address(tile, REG_FRAME_LENGTH), 257);
      bus::write_fails(tile_address(tile, 'h00B), 0);
      frames::check_reg(tile, REG_STATUS, 1);
      frames::check_reg(tile, REG_INFO, ELEMENTS);
      frames::check_reg(tile, REG_MODE, 0);
      frames::check_reg(tile, REG_WIDTH, tile == 5 ? 77 : 3);
      frames::check_reg(tile, REG_HEIGHT, 3);
      frames::check_reg(tile, REG_PIXEL_START, 0);
      frames::check_reg(tile, REG_PIXEL_LENGTH, 4);
      frames::check_reg(tile, REG_FRAME_START, 0);
      frames::check_reg(tile, REG_FRAME_LENGTH, 0);
    end

    bench::phase = "ahb: ranges";
    bus::write_ok(route_address(2), 19);
    bus::write_fails(route_address(2), 20);
    bus::write_fails(route_address(2), 31);
    bus::write_fails(route_address(2), 32'h00000021);
    bus::write_fails(route_address(2), 32'hFFFFFFE3);
    bus::read_check(route_address(2), 19);
    bus::write_ok(route_address(2), 0);
    bus::write_fails(tile_address(1, REG_WIDTH), 2);
    bus::write_fails(tile_address(1, REG_WIDTH), 2561);
    bus::write_fails(tile_address(1, REG_WIDTH), 32'h00001003);
    bus::write_fails(tile_address(1, REG_WIDTH), 32'h80000010);
    frames::check_reg(1, REG_WIDTH, 3);
    bus::write_ok(tile_address(1, REG_WIDTH), 2560);
    frames::check_reg(1, REG_WIDTH, 2560);
    bus::write_fails(tile_address(1, REG_HEIGHT), 2);
    bus::write_fails(tile_address(1, REG_HEIGHT), 65536);
    bus::write_ok(tile_address(1, REG_HEIGHT), 65535);
    frames::check_reg(1, REG_HEIGHT, 65535);
    bus::write_fails(tile_address(1, REG_MODE), 2);
    bus::write_ok(tile_address(1, REG_MODE), 1);
    frames::check_reg(1, REG_MODE, 1);
    bus::write_fails(tile_address(1, REG_PIXEL_START), 256);
    bus::write_ok(tile_address(1, REG_PIXEL_START), 255);
    frames::check_reg(1, REG_PIXEL_START, 255);
    bus::write_fails(tile_address(1, REG_PIXEL_LENGTH), 3);
    bus::write_fails(tile_address(1, REG_PIXEL_LENGTH), 257);
    bus::write_ok(tile_address(1, REG_PIXEL_LENGTH), 256);
    frames::check_reg(1, REG_PIXEL_LENGTH, 256);
    bus::write_fails(tile_address(1, REG_FRAME_START), 256);
    bus::write_ok(tile_address(1, REG_FRAME_START), 200);
    frames::check_reg(1, REG_FRAME_START, 200);
    bus::write_fails(tile_address(1, REG_FRAME_LENGTH), 1);
    bus::write_fails(tile_address(1, REG_FRAME_LENGTH), 2);
    bus::write_fails(tile_address(1, REG_FRAME_LENGTH), 3);
    bus::write_fails(tile_address(1, REG_FRAME_LENGTH), 257);
    bus::write_ok(tile_address(1, REG_FRAME_LENGTH), 4);
    frames::check_reg(1, REG_FRAME_LENGTH, 4);
    bus::write_ok(tile_address(1, REG_FRAME_LENGTH), 0);
    frames::check_reg(1, REG_FRAME_LENGTH, 0);

    bench::phase = "ahb: bits that are not listed";
    bus::write_ok(ADDRESS_IRQ_MASK, 32'hFFFFFFFF);
    bus::read_check(ADDRESS_IRQ_MASK, 32'h003F3F3F);
    bus::write_ok(ADDRESS_IRQ_MASK, 0);
    bus::write_ok(tile_address(2, REG_ERROR), 32'hFFFFFFFF);
    frames::check_reg(2, REG_ERROR, 0);
    bus::write_ok(count_address(3, COUNT_IN_STALL), 32'h12345678);
    bus::read_check(count_address(3, COUNT_IN_STALL), 0);

    bench::phase = "ahb: memories";
    bus::write_ok(tile_address(3, 'h200 + 2 * 17), 32'h11223344);
    bus::write_ok(tile_address(3, 'h201 + 2 * 17), 32'h55667788);
    bus::read_check(tile_address(3, 'h200 + 2 * 17), 32'h11223344);
    bus::read_check(tile_address(3, 'h201 + 2 * 17), 32'h55667788);
    for (int element = 0; element < ELEMENTS; element++) begin
      bus::write_ok(tile_address(3, 'h400 + 'h100 * element + 'hFF), 32'hA5000000 + element);
      bus::write_ok(tile_address(3, 'h400 + 'h100 * element + 'h3), 32'h5A000000 + element);
    end
    for (int element = 0; element < ELEMENTS; element++) begin
      bus::read_check(tile_address(3, 'h400 + 'h100 * element + 'hFF), 32'hA5000000 + element);
      bus::read_check(tile_address(3, 'h400 + 'h100 * element + 'h3), 32'h5A000000 + element);
    end

    // a running tile refuses stopped-only registers, its memories and its routes
    bench::phase = "ahb: running tile";
    bus::write_ok(tile_address(0, REG_CTRL), 32'hFFFFFFFD);
    bus::poll_until(tile_address(0, REG_STATUS), 1, 0, 400);
    frames::check_reg(0, REG_CTRL, 1);
    bus::write_fails(tile_address(0, REG_WIDTH), 100);
    bus::write_fails(tile_address(0, REG_MODE), 1);
    bus::write_fails(tile_address(0, REG_PIXEL_LENGTH), 8);
    bus::write_fails(tile_address(0, 'h200), 32'h00000013);
    bus::read_fails(tile_address(0, 'h201));
    bus::read_fails(tile_address(0, 'h400));
    bus::write_fails(tile_address(0, 'h400), 32'h1);
    bus::write_fails(route_address(0), 1);
    bus::write_fails(route_address(6), 2);
    bus::write_fails(route_address(8), 0);
    bus::write_ok(route_address(1), 1);
    bus::read_check(route_address(1), 1);
    bus::write_ok(route_address(1), 0);
    frames::check_reg(0, REG_WIDTH, 3);
    frames::check_reg(0, REG_MODE, 0);
    frames::check_reg(0, REG_PIXEL_LENGTH, 4);
    bus::read_check(route_address(0), 0);
    bus::read_check(route_address(6), 0);
    bus::write_ok(tile_address(0, REG_ERROR), 32'hFF);
    bus::write_ok(ADDRESS_IRQ_MASK, 32'h00010000);
    bus::write_ok(tile_address(0, REG_CTRL), 0);
    frames::wait_stopped(0, 100);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h00010000);
    bus_run();
    check_irq_pin(1'b1);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'h00010000);
    bus::read_check(ADDRESS_IRQ_STATUS, 0);
    bus_run();
    check_irq_pin(1'b0);
    bus::write_ok(tile_address(0, REG_WIDTH), 100);
    frames::check_reg(0, REG_WIDTH, 100);

    bench::phase = "ahb: every running tile";
    for (int tile = 0; tile < 6; tile++) begin
      bus::write_ok(tile_address(tile, REG_MODE), tile % 2);
      bus::write_ok(tile_address(tile, REG_WIDTH), 10 + tile);
      bus::write_ok(tile_address(tile, REG_HEIGHT), 20 + tile);
      bus::write_ok(tile_address(tile, REG_PIXEL_START), 30 + tile);
      bus::write_ok(tile_address(tile, REG_PIXEL_LENGTH), 40 + tile);
      bus::write_ok(tile_address(tile, REG_FRAME_START), 50 + tile);
      bus::write_ok(tile_address(tile, REG_FRAME_LENGTH), 60 + tile);
      bus::write_ok(tile_address(tile, REG_CTRL), 1);
    end
    for (int tile = 0; tile < 6; tile++)
      bus::poll_until(tile_address(tile, REG_STATUS), 1, 0, 400);
    for (int tile = 0; tile < 6; tile++) begin
      bus::write_fails(tile_address(tile, REG_MODE), 1 - tile % 2);
      bus::write_fails(tile_address(tile, REG_WIDTH), 100);
      bus::write_fails(tile_address(tile, REG_HEIGHT), 100);
      bus::write_fails(tile_address(tile, REG_PIXEL_START), 100);
      bus::write_fails(tile_address(tile, REG_PIXEL_LENGTH), 100);
      bus::write_fails(tile_address(tile, REG_FRAME_START), 100);
      bus::write_fails(tile_address(tile, REG_FRAME_LENGTH), 100);
      bus::write_fails(tile_address(tile, REG_STATUS), 0);
      bus::write_fails(tile_address(tile, REG_INFO), 0);
      bus::write_fails(tile_address(tile, 'h200 + 2 * tile), 32'h00000013);
      bus::write_fails(tile_address(tile, 'h201 + 2 * tile), 32'h00000013);
      bus::read_fails(tile_address(tile, 'h200 + 2 * tile));
      bus::write_fails(tile_address(tile, 'h400 + 'h100 * (ELEMENTS - 1) + tile), 32'h1);
      bus::read_fails(tile_address(tile, 'h400 + tile));
      bus::write_fails(route_address(tile), 1);
      frames::check_reg(tile, REG_CTRL, 1);
      frames::check_reg(tile, REG_STATUS, 0);
      frames::check_reg(tile, REG_MODE, tile % 2);
      frames::check_reg(tile, REG_WIDTH, 10 + tile);
      frames::check_reg(tile, REG_HEIGHT, 20 + tile);
      frames::check_reg(tile, REG_PIXEL_START, 30 + tile);
      frames::check_reg(tile, REG_PIXEL_LENGTH, 40 + tile);
      frames::check_reg(tile, REG_FRAME_START, 50 + tile);
      frames::check_reg(tile, REG_FRAME_LENGTH, 60 + tile);
      bus::read_check(route_address(tile), 0);
    end
    for (int tile = 0; tile < 6; tile++)
      frames::stop_tile(tile);
    for (int tile = 0; tile < 6; tile++)
      frames::wait_stopped(tile, 100);
    bus::read_check(ADDRESS_IRQ_STATUS, 32'h003F0000);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'h003F0000);
    bus::read_check(ADDRESS_IRQ_STATUS, 0);

    bench::phase = "ahb: back-to-back";
    bus::pipe_write(ADDRESS_IRQ_MASK, 32'h00000303, EXPECT_OKAY);
    bus::pipe_read(ADDRESS_IRQ_MASK, 32'h00000303, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_read(ADDRESS_ID, ID_VALUE, EXPECT_OKAY, WAITS_NONE);
    bus::pipe_write(route_address(3), 7, EXPECT_OKAY);
    bus::pipe_read(route_address(3), 7, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_read(ADDRESS_CROSS_STATUS, 0, EXPECT_OKAY, WAITS_NONE);
    bus::pipe_read(16'h0008, 0, EXPECT_ERROR, WAITS_ANY);
    bus::pipe_read(ADDRESS_ID, ID_VALUE, EXPECT_OKAY, WAITS_NONE);
    bus::pipe_write(route_address(3), 25, EXPECT_ERROR);
    bus::pipe_read(route_address(3), 7, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_read(16'h0148, 0, EXPECT_ERROR, WAITS_ANY);
    bus::pipe_write(ADDRESS_IRQ_MASK, 32'h00000A0A, EXPECT_OKAY);

    bench::phase = "ahb: IDLE and BUSY";
    bus::pipe_idle(2'b00, 1'b1, 3'd2, ADDRESS_IRQ_MASK, 32'h0000FFFF);
    bus::pipe_idle(2'b01, 1'b1, 3'd2, ADDRESS_IRQ_MASK, 32'h0000FFFF);
    bus::pipe_idle(2'b00, 1'b1, 3'd2, route_address(3), 32'h00000005);
    bus::pipe_read(ADDRESS_IRQ_MASK, 32'h00000A0A, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_idle(2'b01, 1'b0, 3'd2, 16'h0008, 0);
    bus::pipe_idle(2'b00, 1'b1, 3'd0, 16'h0003, 0);
    bus::pipe_read(route_address(3), 7, EXPECT_OKAY, WAITS_ANY);

    bench::phase = "ahb: transfers to other slaves";
    bus::pipe_other(1'b1, ADDRESS_IRQ_MASK, 32'h00000001, 0);
    bus::pipe_other(1'b1, route_address(3), 32'h00000009, 3);
    bus::pipe_read(ADDRESS_IRQ_MASK, 32'h00000A0A, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_other(1'b0, ADDRESS_ID, 0, 5);
    bus::pipe_write(ADDRESS_IRQ_MASK, 32'h00000C0C, EXPECT_OKAY);
    bus::pipe_other(1'b1, ADDRESS_IRQ_MASK, 32'h00000003, 4);
    bus::pipe_read(ADDRESS_IRQ_MASK, 32'h00000C0C, EXPECT_OKAY, WAITS_ANY);
    bus::pipe_other(1'b0, ADDRESS_ID, 0, 7);
    bus::pipe_read(ADDRESS_ID, ID_VALUE, EXPECT_OKAY, WAITS_NONE);
    bus::pipe_other(1'b1, route_address(3), 32'h00000001, 2);
    bus::pipe_read(route_address(3), 7, EXPECT_OKAY, WAITS_ANY);

    bench::phase = "ahb: transfer cancelled in the first ERROR cycle";
    bus::pipe_read(16'h0008, 0, EXPECT_ERROR, WAITS_ANY);
    bus::pipe_cancelled(ADDRESS_IRQ_MASK, 32'h00000001);
    bus::pipe_write(route_address(3), 25, EXPECT_ERROR);
    bus::pipe_cancelled(route_address(3), 5);
    bus::pipe_sized(1'b0, 3'd0, ADDRESS_ID, 0, EXPECT_ERROR);
    bus::pipe_cancelled(ADDRESS_IRQ_MASK, 32'h00000002);
    bus::read_check(ADDRESS_IRQ_MASK, 32'h00000C0C);
    bus::read_check(route_address(3), 7);
    bus_run();

    // random mix of all of the above against a copy of two registers
    bench::phase = "ahb: random mix";
    mask_copy = 32'h00000C0C;
    route_copy = 7;
    for (int step = 0; step < 400; step++) begin
      case (bench::pick(10))
        0: begin
          value = bench::pick(32'h7FFFFFFF);
          bus::pipe_write(ADDRESS_IRQ_MASK, value, EXPECT_OKAY);
          mask_copy = value & 32'h003F3F3F;
        end
        1: bus::pipe_read(ADDRESS_IRQ_MASK, mask_copy, EXPECT_OKAY, WAITS_ANY);
        2: begin
          value = bench::pick(40);
          bus::pipe_write(route_address(3), value, value < 20 ? EXPECT_OKAY : EXPECT_ERROR);
          if (value < 20)
            route_copy = value;
        end
        3: bus::pipe_read(route_address(3), route_copy, EXPECT_OKAY, WAITS_ANY);
        4: bus::pipe_read(ADDRESS_ID, ID_VALUE, EXPECT_OKAY, WAITS_NONE);
        5: bus::pipe_idle(2'(bench::pick(2)), 1'(bench::pick(2)), 3'd2, ADDRESS_IRQ_MASK, 32'hFFFFFFFF);
        6: bus::pipe_other(1'(bench::pick(2)), route_address(3), 32'h00000011, bench::pick(6));
        7: bus::pipe_read(16'(32'h0124 + 4 * bench::pick(7)), 0, EXPECT_ERROR, WAITS_ANY);
        8: bus::pipe_read(ADDRESS_CROSS_STATUS, 0, EXPECT_OKAY, WAITS_NONE);
        default: bus::pipe_sized(1'b1, 3'(bench::pick(2)), route_address(3), 32'h00000002, EXPECT_ERROR);
      endcase
      if (bench::pick(4) == 0)
        bus::pause_clk(bench::pick(20));
    end
    bus_run();
  endtask

  // tile 0 alone. The first line of a 3x3 frame feeds no output row, and the stored lines are read one
  // word ahead, so once the frame has started the line is taken at one sample a clk cycle. Then a frame
  // of 70 lines, whose y reaches bit 6 on plane 2.
  task automatic run_tile_lines();
    localparam int LINE_WIDTH = 200;
    localparam int LINE_SETTLE = 20;
    localparam int TALL_WIDTH = 5;
    localparam int TALL_HEIGHT = 70;
    int stalls;

    bench::phase = "kernels: first line of a frame on tile 0";
    reset_both();
    bench::phase = "kernels: first line of a frame on tile 0";
    frames::load_program(0);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, LINE_WIDTH, 3);
    frames::set_route(0, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(LINE_WIDTH, 3, 0);
    release_input(-1);
    stalls = 0;
    while (input_position < LINE_WIDTH) begin
      @(negedge clk);
      if (s_axis_tvalid && !s_axis_tready && input_position >= LINE_SETTLE)
        stalls++;
    end
    bench::say($sformatf("first line: %0d cycles without a transfer between samples %0d and %0d", stalls, LINE_SETTLE,
                         LINE_WIDTH - 1));
    if (stalls != 0)
      bench::error($sformatf("s_axis_tready low in %0d cycles between samples %0d and %0d of the first line, which no output row waits on",
                             stalls, LINE_SETTLE, LINE_WIDTH - 1));
    wait_stream_idle(100);
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    bus_run();

    bench::phase = "kernels: frame of 70 lines on tile 0";
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, TALL_WIDTH, TALL_HEIGHT);
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(TALL_WIDTH, TALL_HEIGHT, 1);
    release_input(-1);
    wait_stream_idle(100);
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    frames::check_reg(0, REG_ERROR, 0);
    bus::read_check(count_address(0, COUNT_FRAMES), 2);
    bus::read_check(count_address(0, COUNT_OUT), LINE_WIDTH * 3 + TALL_WIDTH * TALL_HEIGHT);
    bus_run();
  endtask

  // tile 5 repairs a short line and a frame cut by an early start of frame. The samples that follow each
  // repair wait at the tile's input while it fills, and the start of frame 1 must survive the fill.
  task automatic run_malformed_tile();
    localparam int WIDTH = 8;
    localparam int HEIGHT = 4;
    logic [31:0] word;
    logic [47:0] data;
    int sent;
    bit received;

    bench::phase = "malformed: short line and early start of frame on tile 5";
    reset_both();
    frames::load_program(5);
    frames::configure_tile(5, KIND_PLUS_ONE, 1'b0, WIDTH, HEIGHT);
    frames::set_route(5, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(5, plane));
    frames::start_tile(5);
    bus_run();

    // line 1 ends after 5 samples, and the start of frame 1 follows 3 samples of line 2
    sent = 0;
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++) begin
        received = y == 0 || (y == 1 && x < 5) || (y == 2 && x < 3);
        if (received) begin
          word = frames::sample_at(x, y, 0);
          word[16] = x == 0 && y == 0;
          word[17] = x == WIDTH - 1 || (y == 1 && x == 4);
          frames::push_input(word);
          sent++;
        end
        data = '0;
        data[11:0] = received ? 12'(frames::sample_at(x, y, 0) + 1) : 12'd1;
        data[27:16] = 12'(x);
        data[43:32] = 12'(y);
        frames::push_expect(data, x == 0 && y == 0, x == WIDTH - 1);
      end
    frames::queue_frame(WIDTH, HEIGHT, 1);
    release_input(-1);
    wait_stream_idle(100);
    frames::stop_tile(5);
    frames::wait_stopped(5, 400);
    frames::check_reg(5, REG_ERROR, 32'h60);
    bus::read_check(count_address(5, COUNT_IN), sent + WIDTH * HEIGHT);
    bus::read_check(count_address(5, COUNT_OUT), 2 * WIDTH * HEIGHT);
    bus::read_check(count_address(5, COUNT_FRAMES), 2);
    bus_run();
  endtask

  // output planes 1 and 2 without plane 0, then no output plane at all

  task automatic run_switch_direct();
    bench::phase = "switch: planes 1 and 2 only";
    reset_both();
    frames::load_program(0);
    frames::configure_tile(0, KIND_PLUS_THREE, 1'b1, 9, 3);
    frames::set_route(0, 1);
    frames::set_route(7, tile_source(0, 0));
    frames::set_route(8, tile_source(0, 1));
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(9, 3, 1);
    release_input(-1);
    wait_stream_idle(100);

    bench::phase = "switch: no output plane routed";
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    frames::set_route(7, 0);
    frames::set_route(8, 0);
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(9, 3, 2);
    release_input(-1);
    wait_stream_idle(1000);
    bus::poll_until(count_address(0, COUNT_FRAMES), 32'hFFFFFFFF, 2, 400);
    bus::read_check(count_address(0, COUNT_OUT), 54);
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    frames::set_route(0, 0);
    bus_run();

    // tile 3 in the 5x5 mode sends window words past the right edge and above the top row. Column WIDTH
    // is reached from the last group at an even width and from the group before it at an odd one.
    bench::phase = "switch: window edges";
    frames::load_program(3, 4, 30);
    frames::set_route(3, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(3, plane));
    for (int width = 8; width >= 7; width--) begin
      frames::configure_tile(3, KIND_EDGE, 1'b1, width, 4);
      frames::start_tile(3);
      bus_run();
      frames::queue_frame(width, 4, width);
      release_input(-1);
      wait_stream_idle(100);
      frames::stop_tile(3);
      frames::wait_stopped(3, 400);
    end
    frames::check_reg(3, REG_ERROR, 0);
    frames::set_route(3, 0);
    bus_run();

    // the output stalls at random, so that the sink of tile 4 holds back the output of tile 1
    bench::phase = "switch: tile 1 into tile 4 with the output stalled";
    frames::load_program(1);
    frames::load_program(4);
    frames::configure_tile(1, KIND_PLUS_ONE, 1'b0, 16, 4);
    frames::configure_tile(4, KIND_PLUS_THREE, 1'b1, 16, 4);
    frames::set_route(1, 1);
    frames::set_route(4, tile_source(1, 0));
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(4, plane));
    frames::start_tile(4);
    frames::start_tile(1);
    bus_run();
    for (int frame = 0; frame < 4; frame++)
      frames::queue_frame(16, 4, 20 + frame);
    output_random = 1'b1;
    ready_level = 1'b0;
    ready_left = 300;
    release_input(-1);
    wait_stream_idle(100);
    bus::read_check(count_address(4, COUNT_IN), 256);
    bus::read_check(count_address(4, COUNT_FRAMES), 4);
    frames::check_reg(4, REG_ERROR, 0);
    bus_run();
  endtask

  // stream control and dummy pixels

  localparam int STREAM_WIDTH = 24;
  localparam int STREAM_HEIGHT = 6;
  localparam int STREAM_SAMPLES = STREAM_WIDTH * STREAM_HEIGHT;
  localparam int STOP_BOUND = 1000;

  int case_errors_before = 0;
  int cases_run = 0;
  int cases_failed = 0;

  task automatic case_begin(string name);
    bench::phase = name;
    case_errors_before = bench::error_count;
    output_mismatches = 0;
    output_unreported = 0;
    output_report_limit = 4;
    output_hold = 1'b0;
    reset_both();
    bench::phase = name;
  endtask

  function automatic void report_outcome(string name, int errors_before);
    int errors;
    errors = bench::error_count - errors_before;
    if (errors == 0)
      bench::say($sformatf("case %s: PASS", name));
    else
      bench::say($sformatf("case %s: FAIL, %0d errors", name, errors));
  endfunction

  function automatic void case_end(string name);
    if (output_unreported != 0)
      bench::error($sformatf("%0d further wrong or unexpected output transfers not listed", output_unreported));
    output_unreported = 0;
    cases_run++;
    if (bench::error_count != case_errors_before)
      cases_failed++;
    report_outcome(name, case_errors_before);
  endfunction

  // a write issued at once, outside the step sequence, so that it lands close to a stream event
  task automatic write_now(logic [15:0] addr, logic [31:0] data, output longint done);
    int tag;
    tag = push_write(addr, data);
    bus_wait(tag);
    done = clk_count;
    if (tag_error[tag])
      bench::error($sformatf("write of 0x%08h to 0x%04h ended with ERROR", data, addr));
  endtask

  // elapsed is counted from since to the answer of the first read that shows STOPPED, or is -1
  task automatic poll_stopped(int tile, longint since, int limit, output longint elapsed);
    int tag;
    elapsed = -1;
    forever begin
      tag = push_read(tile_address(tile, REG_STATUS));
      bus_wait(tag);
      if (!tag_error[tag] && tag_rdata[tag][0]) begin
        elapsed = clk_count - since;
        break;
      end
      if (clk_count - since > longint'(limit)) begin
        bench::error($sformatf("tile %0d not stopped %0d clk cycles after the write that stops it", tile, limit));
        break;
      end
    end
  endtask

  task automatic wait_position(bit on_output, int target, int limit);
    longint start;
    start = clk_count;
    while ((on_output ? expect_position : input_position) < target && clk_count - start < longint'(limit))
      @(posedge clk);
    if ((on_output ? expect_position : input_position) < target)
      bench::error($sformatf("%s stopped at %0d transfers, short of the %0d that the case waits for",
                             on_output ? "m_axis" : "s_axis", on_output ? expect_position : input_position, target));
  endtask

  task automatic wait_stream_done(int limit, int quiet_cycles);
    longint start;
    start = clk_count;
    while ((input_position < input_end || expect_position < frames::expect_end)
           && clk_count - start < longint'(limit))
      @(posedge clk);
    if (input_position < input_end || expect_position < frames::expect_end)
      bench::error($sformatf("stream not done after %0d clk cycles: %0d of %0d input samples taken, %0d of %0d output transfers seen",
                             limit, input_position, input_end, expect_position, frames::expect_end));
    wait_clk(quiet_cycles);
  endtask

  function automatic string elapsed_text(longint elapsed);
    if (elapsed < 0)
      return "never";
    return $sformatf("%0d clk cycles", elapsed);
  endfunction

  function automatic string stream_place(int position);
    return $sformatf("frame %0d sample %0d", position / STREAM_SAMPLES, position % STREAM_SAMPLES);
  endfunction

  // tiles 0 (A) and 1 (B) take the stream input through one fork and join at the output. A's ENABLE
  // is cleared once s_axis has taken, or m_axis has sent, trigger transfers, and B's b_delay cycles
  // after that write.
  task automatic fork_stop(string name, bit on_output, int trigger, int b_delay);
    longint a_issued;
    longint a_done;
    longint b_done;
    longint a_elapsed;
    longint b_elapsed;
    int input_at_issue;
    int output_at_issue;
    int input_at_stop;
    int output_at_stop;
    int frames_out;

    case_begin({"fork stop, ", name});
    frames::load_program(0);
    frames::load_program(1);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::configure_tile(1, KIND_PLUS_THREE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::set_route(0, 1);
    frames::set_route(1, 1);
    frames::set_route(6, tile_source(0, 0));
    frames::set_route(7, tile_source(1, 0));
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    for (int frame = 0; frame < 4; frame++)
      frames::queue_frame(STREAM_WIDTH, STREAM_HEIGHT, frame);
    release_input(-1);
    wait_position(on_output, trigger, 5000);

    input_at_issue = input_position;
    output_at_issue = expect_position;
    a_issued = clk_count;
    write_now(tile_address(0, REG_CTRL), 0, a_done);
    bench::say($sformatf("fork stop, %s: A's write issued with s_axis at %s and m_axis at %s, answered %0d clk cycles later at %s and %s",
                         name, stream_place(input_at_issue), stream_place(output_at_issue), a_done - a_issued,
                         stream_place(input_position), stream_place(expect_position)));
    fork
      poll_stopped(0, a_done, STOP_BOUND, a_elapsed);
      begin
        wait_clk(b_delay);
        write_now(tile_address(1, REG_CTRL), 0, b_done);
        poll_stopped(1, b_done, STOP_BOUND, b_elapsed);
      end
    join

    // only whole frames, and nothing moves while both tiles are stopped
    wait_clk(300);
    input_at_stop = input_position;
    output_at_stop = expect_position;
    frames_out = expect_position / STREAM_SAMPLES;
    bench::say($sformatf("fork stop, %s: STOPPED read %s and %s after the writes to A and B, %0d output transfers, s_axis at %s",
                         name, elapsed_text(a_elapsed), elapsed_text(b_elapsed), expect_position,
                         stream_place(input_position)));
    if (expect_position % STREAM_SAMPLES != 0 || frames_out < 2 || frames_out > 3)
      bench::error($sformatf("%0d output transfers with both tiles stopped, expected frames 0 to 1 or 0 to 2 whole (%0d or %0d)",
                             expect_position, 2 * STREAM_SAMPLES, 3 * STREAM_SAMPLES));
    wait_clk(300);
    if (input_position != input_at_stop || expect_position != output_at_stop)
      bench::error($sformatf("stream moved with both tiles stopped: s_axis %0d to %0d, m_axis %0d to %0d", input_at_stop,
                             input_position, output_at_stop, expect_position));
    for (int tile = 0; tile < 2; tile++) begin
      frames::check_reg(tile, REG_ERROR, 0);
      bus::read_check(count_address(tile, COUNT_FRAMES), frames_out);
      bus::read_check(count_address(tile, COUNT_IN), frames_out * STREAM_SAMPLES);
      bus::read_check(count_address(tile, COUNT_OUT), frames_out * STREAM_SAMPLES);
    end
    bus::read_save(ADDRESS_IRQ_STATUS, 0);
    bus_run();
    if ((saved_data[0] & 32'h00030300) != 32'h00030000)
      bench::error($sformatf("IRQ_STATUS 0x%08h with both tiles stopped, expected both stopped events and no error event",
                             saved_data[0]));

    // the remaining frames after a restart
    frames::start_tile(1);
    frames::start_tile(0);
    bus_run();
    wait_stream_done(8000, 200);
    for (int tile = 0; tile < 2; tile++) begin
      frames::check_reg(tile, REG_ERROR, 0);
      bus::read_check(count_address(tile, COUNT_FRAMES), 4);
      frames::stop_tile(tile);
      frames::wait_stopped(tile, 400);
    end
    bus_run();
    case_end({"fork stop, ", name});
  endtask

  // histogram on tile 0, pixel count with its frame kernel on tile 1 and the guarded access on tile 2,
  // in a chain, two frames
  task automatic dummy_pixels(int width, int height);
    string name;
    int errors_before;
    int total;
    int expected;

    name = $sformatf("dummy pixels, %0d x %0d", width, height);
    case_begin(name);
    for (int tile = 0; tile < 3; tile++)
      frames::load_program(tile, PROGRAM_BUNDLES);
    bus::read_save(tile_address(0, REG_INFO), 0);
    bus_run();
    if (saved_data[0] != ELEMENTS || width % ELEMENTS == 0)
      bench::error($sformatf("INFO reads %0d, the bench was built for N_PE = %0d, and a width of %0d needs a dummy pixel",
                             saved_data[0], ELEMENTS, width));
    frames::configure_tile(0, KIND_HISTOGRAM, 1'b0, width, height);
    frames::configure_tile(1, KIND_COUNT, 1'b0, width, height);
    frames::configure_tile(2, KIND_GUARD, 1'b0, width, height);
    frames::clear_histogram(0);
    frames::clear_count(1);
    frames::set_route(0, 1);
    frames::set_route(1, tile_source(0, 0));
    frames::set_route(2, tile_source(1, 0));
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(2, plane));
    for (int tile = 2; tile >= 0; tile--)
      frames::start_tile(tile);
    bus_run();
    frames::queue_frame(width, height, 1);
    frames::queue_frame(width, height, 2);
    release_input(-1);
    wait_stream_done(10000, 200);
    for (int tile = 0; tile < 3; tile++) begin
      frames::stop_tile(tile);
      frames::wait_stopped(tile, 400);
    end
    bus_run();
    expected = 2 * width * height;

    errors_before = bench::error_count;
    frames::check_histogram(0);
    for (int element = 0; element < ELEMENTS; element++)
      for (int bin = 0; bin < 16; bin++)
        bus::read_save(tile_address(0, 'h400 + 'h100 * element + bin), 16 * element + bin);
    bus_run();
    total = 0;
    for (int slot = 0; slot < 16 * ELEMENTS; slot++)
      total += int'(saved_data[slot]);
    if (total != expected)
      bench::error($sformatf("histogram bins of all elements hold %0d counts, expected %0d", total, expected));
    report_outcome($sformatf("%s, histogram of %0d counts", name, total), errors_before);

    errors_before = bench::error_count;
    for (int element = 0; element < ELEMENTS; element++)
      bus::read_save(tile_address(1, 'h400 + 'h100 * element + COUNT_WORD), element);
    bus_run();
    total = 0;
    for (int element = 0; element < ELEMENTS; element++) begin
      total += int'(saved_data[element]);
      if (saved_data[element] != frames::pixel_count[1][element])
        bench::error($sformatf("element %0d counted %0d pixels, expected %0d", element, saved_data[element],
                               frames::pixel_count[1][element]));
    end
    if (total != expected)
      bench::error($sformatf("elements counted %0d pixels together, expected %0d", total, expected));
    report_outcome($sformatf("%s, pixel count of %0d", name, total), errors_before);

    errors_before = bench::error_count;
    for (int tile = 0; tile < 3; tile++)
      frames::check_reg(tile, REG_ERROR, 0);
    bus::read_check(count_address(2, COUNT_ERRORS), 0);
    bus_run();
    report_outcome($sformatf("%s, access illegal only past WIDTH", name), errors_before);
    case_end(name);
  endtask

  // tile 2 feeds the output, which is held until the abort has taken effect
  task automatic abort_blocked_output();
    string name;
    logic [49:0] held;
    logic [49:0] seen;
    int held_index;
    longint done;
    longint elapsed;

    name = "abort with the output blocked";
    case_begin(name);
    frames::load_program(2);
    frames::configure_tile(2, KIND_PLUS_ONE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::set_route(2, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(2, plane));
    frames::start_tile(2);
    bus_run();
    frames::queue_frame(STREAM_WIDTH, STREAM_HEIGHT, 0);
    release_input(-1);
    wait_position(1'b1, 30, 5000);
    output_hold = 1'b1;
    wait_clk(200);
    held = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    held_index = expect_position;

    // the sink slice of an output plane is not the tile's own, so it may keep the next pixel through
    // the abort
    frames::expect_end = held_index + 2;
    if (!m_axis_tvalid)
      bench::error("m_axis_tvalid low with the output held, so no transfer waits through the abort");

    write_now(tile_address(2, REG_CTRL), 2, done);
    poll_stopped(2, done, 200, elapsed);
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (!m_axis_tvalid || seen !== held) begin
        bench::error($sformatf("%0d cycles after the abort was answered m_axis_tvalid is %0d with data 0x%012h user %0d last %0d, held transfer %0d was data 0x%012h user %0d last %0d",
                               clk_count - done, m_axis_tvalid, seen[47:0], seen[48], seen[49], held_index,
                               held[47:0], held[48], held[49]));
        break;
      end
    end
    frames::check_reg(2, REG_CTRL, 0);
    frames::check_reg(2, REG_STATUS, 1);
    bus_run();

    output_hold = 1'b0;
    wait_clk(500);
    if (expect_position == held_index)
      bench::error($sformatf("held transfer %0d not taken after m_axis_tready rose", held_index));
    bench::say($sformatf("%s: transfer %0d held, STOPPED read %s after the abort was answered, %0d transfers after m_axis_tready rose",
                         name, held_index, elapsed_text(elapsed), expect_position - held_index));
    case_end(name);
  endtask

  // the stream input forks to tiles 2 and 3, tile 3 feeds the output, and tile 2 is aborted in mid-frame
  task automatic abort_fork_branch();
    string name;
    longint done;
    longint elapsed;

    name = "abort of one branch of a fork";
    case_begin(name);
    frames::load_program(2);
    frames::load_program(3);
    frames::configure_tile(2, KIND_PLUS_ONE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::configure_tile(3, KIND_PLUS_THREE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::set_route(2, 1);
    frames::set_route(3, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(3, plane));
    frames::start_tile(3);
    frames::start_tile(2);
    bus_run();
    frames::queue_frame(STREAM_WIDTH, STREAM_HEIGHT, 0);
    release_input(-1);
    wait_position(1'b0, STREAM_SAMPLES / 2, 5000);
    write_now(tile_address(2, REG_CTRL), 2, done);
    poll_stopped(2, done, 200, elapsed);
    wait_clk(200);
    bench::say($sformatf("%s: tile 2 aborted with s_axis at %s, STOPPED read %s after the abort was answered, s_axis at %s before ROUTE[2] is cleared",
                         name, stream_place(STREAM_SAMPLES / 2), elapsed_text(elapsed), stream_place(input_position)));
    frames::set_route(2, 0);
    bus_run();
    wait_stream_done(5000, 200);
    frames::check_reg(3, REG_ERROR, 0);
    bus::read_check(count_address(3, COUNT_FRAMES), 1);
    bus::read_check(count_address(3, COUNT_IN), STREAM_SAMPLES);
    bus::read_check(count_address(3, COUNT_OUT), STREAM_SAMPLES);
    frames::stop_tile(3);
    frames::wait_stopped(3, 400);
    bus_run();
    case_end(name);
  endtask

  // tile 0 stops after frame 0 with frame 1 offered, then frame 1 runs through tile 1 and tile 0
  task automatic reroute_waiting_frame();
    string name;
    longint done;
    longint elapsed;

    name = "reroute a stopped tile with a frame waiting";
    case_begin(name);
    frames::load_program(0);
    frames::load_program(1);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::configure_tile(1, KIND_PLUS_THREE, 1'b0, STREAM_WIDTH, STREAM_HEIGHT);
    frames::set_route(0, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    frames::start_tile(0);
    bus_run();
    frames::queue_frame(STREAM_WIDTH, STREAM_HEIGHT, 0);
    frames::queue_input(STREAM_WIDTH, STREAM_HEIGHT, 1);
    release_input(-1);
    wait_position(1'b0, STREAM_SAMPLES / 2, 5000);
    write_now(tile_address(0, REG_CTRL), 0, done);
    poll_stopped(0, done, STOP_BOUND, elapsed);
    wait_clk(200);
    bench::say($sformatf("%s: STOPPED read %s after the write, %0d output transfers, s_axis at %s with tvalid %0d and tuser %0d",
                         name, elapsed_text(elapsed), expect_position, stream_place(input_position), s_axis_tvalid,
                         s_axis_tuser));
    if (expect_position != STREAM_SAMPLES)
      bench::error($sformatf("%0d output transfers when tile 0 stopped, expected frame 0 whole (%0d)", expect_position,
                             STREAM_SAMPLES));
    if (!s_axis_tvalid || input_position < STREAM_SAMPLES)
      bench::error("frame 1 is not waiting at s_axis");
    bus::read_check(count_address(0, COUNT_IN), STREAM_SAMPLES);
    bus::read_check(count_address(0, COUNT_FRAMES), 1);
    frames::check_reg(0, REG_ERROR, 0);

    frames::set_route(1, 1);
    frames::set_route(0, tile_source(1, 0));
    frames::queue_expected(STREAM_WIDTH, STREAM_HEIGHT, 1);
    frames::start_tile(0);
    frames::start_tile(1);
    bus_run();
    wait_stream_done(5000, 200);
    frames::check_reg(0, REG_ERROR, 0);
    frames::check_reg(1, REG_ERROR, 0);
    bus::read_check(count_address(0, COUNT_FRAMES), 2);
    bus::read_check(count_address(1, COUNT_FRAMES), 1);
    bus::read_check(count_address(0, COUNT_IN), 2 * STREAM_SAMPLES);
    bus::read_check(count_address(1, COUNT_IN), STREAM_SAMPLES);
    frames::stop_tile(0);
    frames::stop_tile(1);
    frames::wait_stopped(0, 400);
    frames::wait_stopped(1, 400);
    bus_run();
    case_end(name);
  endtask

  // the stream input forks to tile 0, which feeds the output, and tile 3, whose output no sink selects
  task automatic tile_without_sink();
    string name;
    longint done;
    longint elapsed;

    name = "tile with no sink";
    case_begin(name);
    frames::load_program(0);
    frames::load_program(3);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 20, 5);
    frames::configure_tile(3, KIND_HISTOGRAM, 1'b1, 20, 5);
    frames::clear_histogram(3);
    frames::set_route(0, 1);
    frames::set_route(3, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    frames::start_tile(3);
    frames::start_tile(0);
    bus_run();
    for (int frame = 0; frame < 3; frame++)
      frames::queue_frame(20, 5, frame);
    release_input(-1);

    // tile 3 is stopped in the middle of the last frame
    wait_position(1'b0, 250, 8000);
    write_now(tile_address(3, REG_CTRL), 0, done);
    fork
      poll_stopped(3, done, STOP_BOUND, elapsed);
      wait_stream_done(8000, 200);
    join
    bench::say($sformatf("%s: tile 3 STOPPED read %s after the write", name, elapsed_text(elapsed)));
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    frames::check_histogram(3);
    frames::check_reg(0, REG_ERROR, 0);
    frames::check_reg(3, REG_ERROR, 0);
    bus::read_check(count_address(0, COUNT_FRAMES), 3);
    bus::read_check(count_address(3, COUNT_FRAMES), 3);
    bus::read_check(count_address(3, COUNT_IN), 300);
    bus::read_check(count_address(3, COUNT_OUT), 300);
    bus_run();
    case_end(name);
  endtask

  // s_axis offers a start of frame from reset on, and no sink selects the stream input for 3,000 cycles
  task automatic input_without_route();
    string name;
    int ready_cycles;
    int offered_cycles;

    name = "stream input with no route";
    case_begin(name);
    frames::load_program(0);
    frames::configure_tile(0, KIND_PLUS_ONE, 1'b0, 20, 5);
    bus_run();
    frames::queue_input(20, 5, 0);
    release_input(-1);
    wait_clk(2);
    ready_cycles = 0;
    offered_cycles = 0;
    repeat (3000) begin
      @(posedge clk);
      if (s_axis_tready)
        ready_cycles++;
      if (s_axis_tvalid && s_axis_tuser)
        offered_cycles++;
    end
    if (ready_cycles != 0 || input_position != 0 || offered_cycles != 3000)
      bench::error($sformatf("over 3,000 cycles with no route, s_axis_tready was high in %0d, the start of frame offered in %0d, and %0d samples were taken",
                             ready_cycles, offered_cycles, input_position));
    frames::set_route(0, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(0, plane));
    frames::queue_expected(20, 5, 0);
    bus::pause_clk(300);
    frames::start_tile(0);
    bus_run();
    wait_stream_done(5000, 200);
    frames::check_reg(0, REG_ERROR, 0);
    bus::read_check(count_address(0, COUNT_IN), 100);
    bus::read_check(count_address(0, COUNT_FRAMES), 1);
    frames::stop_tile(0);
    frames::wait_stopped(0, 400);
    bus_run();
    case_end(name);
  endtask

  // samples without TUSER after the last frame of a stopping tile

  localparam int TAIL_WIDTH = 32;
  localparam int TAIL_HEIGHT = 3;
  localparam int TAIL_SAMPLES = TAIL_WIDTH * TAIL_HEIGHT;
  localparam int TAIL_LENGTH = 40;
  localparam logic [31:0] ERROR_NO_SOF = 32'h80;

  string tail_name;

  // samples without TUSER in lines of TAIL_WIDTH, which no frame ever takes
  function automatic void queue_tail(int frame);
    logic [31:0] word;
    for (int index = 0; index < TAIL_LENGTH; index++) begin
      word = frames::sample_at(index % TAIL_WIDTH, TAIL_HEIGHT, frame);
      word[17] = index % TAIL_WIDTH == TAIL_WIDTH - 1;
      frames::push_input(word);
    end
  endfunction

  function automatic void tail_check(string what, int slot, logic [31:0] expected);
    if (saved_data[slot] !== expected)
      bench::error($sformatf("%s: %s reads %0d, expected %0d", tail_name, what, saved_data[slot], expected));
  endfunction

  // Tile t copies the stream input plus one to the three output planes, on frames of 32 x 3 with 40
  // samples without TUSER after frames 0 and 2. ENABLE is cleared once with frame 0 held three samples
  // before its end, so that the sink slice holds only samples of the frame, and once with frame 2
  // taken whole and its last output row held back by m_axis_tready, so that the sink slice holds two
  // samples of the tail.
  task automatic stopping_tail(int tile);
    longint since;
    longint elapsed;
    int held_at;
    int stopped_at;
    int total;

    tail_name = $sformatf("tail after the last frame, tile %0d", tile);
    case_begin(tail_name);
    frames::load_program(tile);
    frames::configure_tile(tile, KIND_PLUS_ONE, 1'b0, TAIL_WIDTH, TAIL_HEIGHT);
    frames::set_route(tile, 1);
    for (int plane = 0; plane < 3; plane++)
      frames::set_route(6 + plane, tile_source(tile, plane));
    frames::start_tile(tile);
    bus_run();
    frames::queue_frame(TAIL_WIDTH, TAIL_HEIGHT, 0);
    queue_tail(0);
    frames::queue_frame(TAIL_WIDTH, TAIL_HEIGHT, 1);

    // stop in the last line of frame 0
    bench::phase = {tail_name, ", stop in the frame"};
    release_input(TAIL_SAMPLES - 3);
    wait_position(1'b0, TAIL_SAMPLES - 3, 2000);
    wait_clk(100);
    bus::read_save(count_address(tile, COUNT_IN), 0);
    frames::stop_tile(tile);
    bus::pause_clk(20);
    bus_run();
    if (saved_data[0] != TAIL_SAMPLES - 3)
      bench::error($sformatf("%s: the tile took %0d samples before ENABLE was cleared, expected all %0d that s_axis had taken",
                             tail_name, saved_data[0], TAIL_SAMPLES - 3));
    since = clk_count;
    release_input(-1);
    poll_stopped(tile, since, STOP_BOUND, elapsed);
    stopped_at = input_position;
    read_tile_state(0, tile);
    bus::pause_clk(300);
    bus::read_save(count_address(tile, COUNT_IN), 8);
    bus_run();
    bench::say($sformatf("%s: STOPPED read %s after the rest of frame 0 was released, s_axis at %0d samples",
                         tail_name, elapsed_text(elapsed), stopped_at));
    tail_check("COUNT[t][0] at STOPPED", COUNT_IN, TAIL_SAMPLES);
    tail_check("COUNT[t][0] 300 clk cycles after STOPPED", 8, TAIL_SAMPLES);
    tail_check("COUNT[t][4] at STOPPED", COUNT_FRAMES, 1);
    tail_check("COUNT[t][5] at STOPPED", COUNT_ERRORS, 0);
    tail_check("ERROR at STOPPED", 7, 0);
    if (stopped_at > TAIL_SAMPLES + 4 || input_position != stopped_at || expect_position != TAIL_SAMPLES)
      bench::error($sformatf("%s: with the tile stopped s_axis took %0d then %0d samples and m_axis sent %0d transfers, expected at most %0d, no change and frame 0 whole",
                             tail_name, stopped_at, input_position, expect_position, TAIL_SAMPLES + 4));

    // the tail is dropped when the tile runs again
    frames::start_tile(tile);
    bus_run();
    wait_stream_done(4000, 100);
    read_tile_state(0, tile);
    bus::write_ok(tile_address(tile, REG_ERROR), 32'hFF);
    bus_run();
    total = 2 * TAIL_SAMPLES + TAIL_LENGTH;
    tail_check("COUNT[t][0] after frame 1", COUNT_IN, total);
    tail_check("COUNT[t][4] after frame 1", COUNT_FRAMES, 2);
    tail_check("COUNT[t][5] after frame 1", COUNT_ERRORS, 1);
    tail_check("ERROR after frame 1", 7, ERROR_NO_SOF);

    // stop with frame 2 in its last output row and the tail at the sink
    bench::phase = {tail_name, ", stop in the last output row"};
    frames::queue_frame(TAIL_WIDTH, TAIL_HEIGHT, 2);
    queue_tail(2);
    frames::queue_frame(TAIL_WIDTH, TAIL_HEIGHT, 3);
    release_input(-1);
    wait_position(1'b1, 2 * TAIL_SAMPLES + (TAIL_HEIGHT - 1) * TAIL_WIDTH + 1, 4000);
    output_hold = 1'b1;
    wait_clk(300);
    held_at = input_position;
    bus::read_save(count_address(tile, COUNT_IN), 0);
    bus::read_save(count_address(tile, COUNT_FRAMES), 1);
    bus_run();
    total += TAIL_SAMPLES;
    if (saved_data[0] != total || saved_data[1] != 2 || held_at < total + 2 || input_position != held_at)
      bench::error($sformatf("%s: with m_axis_tready low the tile counted %0d samples and %0d frames and s_axis took %0d then %0d, expected %0d, 2, and at least %0d held",
                             tail_name, saved_data[0], saved_data[1], held_at, input_position, total, total + 2));
    frames::stop_tile(tile);
    bus::pause_clk(20);
    bus_run();
    since = clk_count;
    output_hold = 1'b0;
    poll_stopped(tile, since, STOP_BOUND, elapsed);
    stopped_at = input_position;
    read_tile_state(0, tile);
    bus::pause_clk(300);
    bus::read_save(count_address(tile, COUNT_IN), 8);
    bus::read_save(tile_address(tile, REG_STATUS), 9);
    bus_run();
    bench::say($sformatf("%s: STOPPED read %s after m_axis_tready rose, s_axis at %0d samples", tail_name,
                         elapsed_text(elapsed), stopped_at));
    tail_check("COUNT[t][0] at STOPPED", COUNT_IN, total + 2);
    tail_check("COUNT[t][0] 300 clk cycles after STOPPED", 8, total + 2);
    tail_check("STATUS 300 clk cycles after STOPPED", 9, 1);
    tail_check("COUNT[t][4] at STOPPED", COUNT_FRAMES, 3);
    tail_check("COUNT[t][5] at STOPPED", COUNT_ERRORS, 2);
    tail_check("ERROR at STOPPED", 7, ERROR_NO_SOF);
    if (input_position != stopped_at || expect_position != 3 * TAIL_SAMPLES)
      bench::error($sformatf("%s: with the tile stopped s_axis took %0d then %0d samples and m_axis sent %0d transfers, expected no change and frame 2 whole",
                             tail_name, stopped_at, input_position, expect_position));

    // the rest of the tail is one run with the two samples dropped before the stop, or a run of its own
    frames::start_tile(tile);
    bus_run();
    wait_stream_done(4000, 100);
    read_tile_state(0, tile);
    bus_run();
    total += TAIL_SAMPLES + TAIL_LENGTH;
    tail_check("COUNT[t][0] after frame 3", COUNT_IN, total);
    tail_check("COUNT[t][4] after frame 3", COUNT_FRAMES, 4);
    if (saved_data[COUNT_ERRORS] != 2 && saved_data[COUNT_ERRORS] != 3)
      bench::error($sformatf("%s: COUNT[t][5] after frame 3 reads %0d, expected 2 or 3", tail_name,
                             saved_data[COUNT_ERRORS]));
    tail_check("ERROR after frame 3", 7, ERROR_NO_SOF);
    frames::stop_tile(tile);
    frames::wait_stopped(tile, 400);
    bus_run();
    case_end(tail_name);
  endtask

  // sweep points: each point ends with one line of its own and at most one error, which lists its faults

  string point_faults[$];

  function automatic void point_begin();
    point_faults.delete();
    output_mismatches = 0;
    output_unreported = 0;
    output_report_limit = 0;
  endfunction

  function automatic void point_check(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      point_faults.push_back($sformatf("%s reads 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  function automatic bit point_end(string name, string summary);
    string text;
    bench::phase = name;
    if (output_unreported != 0)
      point_faults.push_back($sformatf("%0d wrong or unexpected output transfers, the first: %s", output_unreported,
                                       output_first_unreported));
    output_unreported = 0;
    if (point_faults.size() == 0) begin
      bench::say($sformatf("%s: %s: PASS", name, summary));
      return 1'b0;
    end
    text = point_faults[0];
    for (int index = 1; index < point_faults.size() && index < 12; index++)
      text = {text, "; ", point_faults[index]};
    if (point_faults.size() > 12)
      text = $sformatf("%s; and %0d more", text, point_faults.size() - 12);
    bench::say($sformatf("%s: %s: FAIL", name, summary));
    bench::error(text);
    return 1'b1;
  endfunction

  task automatic wait_stream_point(int limit, int quiet_cycles);
    longint start;
    start = clk_count;
    while ((input_position < input_end || expect_position < frames::expect_end)
           && clk_count - start < longint'(limit))
      @(posedge clk);
    if (input_position < input_end || expect_position < frames::expect_end)
      point_faults.push_back($sformatf("stream not done after %0d clk cycles: %0d of %0d input samples taken, %0d of %0d output transfers seen",
                                       limit, input_position, input_end, expect_position, frames::expect_end));
    wait_clk(quiet_cycles);
  endtask

  // a write queued at a clk negedge has its address phase sampled two or three clk edges later
  localparam int WRITE_LEAD = 3;

  // Releases the queued input and writes once the stream has reached an event, the input transfer
  // event_position. Offsets count the clk edges from the one that took the event to the hclk edge that
  // samples the write's address phase. hclk edges fall on clk counts of one parity for many cycles, so
  // the input is released at the parity that lets the write meet the offset, and event_lead (the clk
  // edges from the release to the event) is learned from each point for the next.
  task automatic write_after_event(int event_position, int offset, inout longint event_lead, input logic [15:0] addr,
                                   input logic [31:0] data, output longint event_edge, output longint sampled,
                                   output longint done, output int taken_at_write);
    longint hclk_edge;
    longint released;
    longint push_at;
    int tag;

    @(posedge hclk);
    #1ps;
    hclk_edge = clk_count;
    while (clk_count < hclk_edge + (((1 + event_lead - offset) & 1) == 0 ? 1 : 2))
      @(negedge clk);
    released = clk_count;
    push_at = released + event_lead + offset - WRITE_LEAD;
    release_input(-1);
    fork
      begin
        while (input_position < event_position)
          @(negedge clk);
        event_edge = clk_count;
      end
      begin
        while (clk_count < push_at)
          @(negedge clk);
        tag = push_write(addr, data);
        while (!tag_sampled[tag]) begin
          @(posedge hclk);
          #1ps;
        end
        sampled = clk_count;
        taken_at_write = input_position;
        bus_wait(tag);
        done = clk_count;
        if (tag_error[tag])
          point_faults.push_back($sformatf("write of 0x%08h to 0x%04h ended with ERROR", data, addr));
      end
    join
    event_lead = event_edge - released;
  endtask

  localparam int LONG_WIDTH = 6;
  localparam int LONG_HEIGHT = 3;
  localparam int LONG_SAMPLES = LONG_WIDTH * LONG_HEIGHT;
  localparam int FORK_A = 1;
  localparam int FORK_B = 0;

  // a frame whose last line runs one sample past WIDTH, which the tile drops with LONG_LINE
  function automatic void queue_long_last_line(int frame);
    logic [31:0] word;
    frames::queue_input(LONG_WIDTH, LONG_HEIGHT, frame);
    frames::input_words[frames::input_queued_end - 1][17] = 1'b0;
    word = frames::sample_at(LONG_WIDTH, LONG_HEIGHT - 1, frame);
    word[17] = 1'b1;
    frames::push_input(word);
    frames::queue_expected(LONG_WIDTH, LONG_HEIGHT, frame);
  endfunction

  function automatic void read_tile_state(int slot, int tile);
    for (int counter = 0; counter < 6; counter++)
      bus::read_save(count_address(tile, counter), slot + counter);
    bus::read_save(tile_address(tile, REG_STATUS), slot + 6);
    bus::read_save(tile_address(tile, REG_ERROR), slot + 7);
  endfunction

  int long_line_points = 0;
  int long_line_failed = 0;
  int long_line_early = 0;
  int long_line_missed = 0;
  longint long_line_lead;

  // Tiles A and B copy the centre sample and take the stream input through one fork, and only A's
  // output is routed. Frame 1 has a last line of seven samples and frame 2 follows at once. B's ENABLE
  // is cleared by a write sampled offset clk cycles after s_axis took the start of frame 1. Once s_axis
  // has taken frame 2's start of frame and two more samples, that start of frame has left the input
  // slice for both sinks, and B must complete frame 2. Before that the bench cannot tell, and accepts
  // a stop after frame 1, where the long line's last sample may wait at B's sink and meet NO_SOF later.
  task automatic fork_stop_long_line(bit window5, int offset, int frame, output bit hit);
    string name;
    string summary;
    string tile_name;
    longint sof_edge;
    longint sampled;
    longint done;
    longint elapsed;
    int taken_at_write;
    int tiles[2];
    int b_frames;
    int b_samples;
    bit tail_waits;

    name = $sformatf("fork stop after a long last line, %s, offset %0d", window5 ? "5x5" : "3x3", offset);
    bench::phase = name;
    point_begin();
    reset_both();
    bench::phase = name;
    tiles = '{FORK_A, FORK_B};
    foreach (tiles[index])
      frames::configure_tile(tiles[index], KIND_COPY, window5, LONG_WIDTH, LONG_HEIGHT);
    frames::set_route(FORK_A, 1);
    frames::set_route(FORK_B, 1);
    frames::set_route(6, tile_source(FORK_A, 0));
    frames::start_tile(FORK_B);
    frames::start_tile(FORK_A);
    bus_run();
    queue_long_last_line(frame);
    frames::queue_frame(LONG_WIDTH, LONG_HEIGHT, frame + 1);
    write_after_event(1, offset, long_line_lead, tile_address(FORK_B, REG_CTRL), 0, sof_edge, sampled, done,
                      taken_at_write);
    poll_stopped(FORK_B, done, STOP_BOUND, elapsed);

    // B stops after frame 2, which A takes whole, or in the early case after frame 1 with frame 2 held
    // at the input
    wait_clk(600);
    read_tile_state(0, FORK_A);
    read_tile_state(8, FORK_B);
    bus::read_save(ADDRESS_IRQ_STATUS, 16);
    bus_run();
    b_frames = saved_data[8 + COUNT_FRAMES];
    b_samples = saved_data[8 + COUNT_IN];
    summary = $sformatf("write sampled %0d clk cycles after the start of frame with %0d samples taken, B STOPPED read %s after the write, B counted %0d frames and %0d samples",
                        sampled - sof_edge, taken_at_write, elapsed_text(elapsed), b_frames, b_samples);
    hit = sampled - sof_edge == offset;
    if (!hit)
      long_line_missed++;
    if (taken_at_write < LONG_SAMPLES + 4) begin
      long_line_early++;
      if (b_frames != 1)
        b_frames = 2;
    end else begin
      b_frames = 2;
    end
    tail_waits = b_frames == 1 && b_samples == LONG_SAMPLES;
    if (b_frames == 2) begin
      wait_stream_point(1000, 0);
    end else begin
      if (expect_position != LONG_SAMPLES || input_position >= input_end)
        point_faults.push_back($sformatf("B stopped after frame 1, and s_axis took %0d samples and m_axis sent %0d transfers, expected frame 2 held at the input and frame 1 whole at the output",
                                         input_position, expect_position));
    end
    point_check("COUNT[A][0]", saved_data[COUNT_IN], b_frames == 2 ? 2 * LONG_SAMPLES + 1 : LONG_SAMPLES + 1);
    point_check("COUNT[A][1]", saved_data[COUNT_OUT], b_frames * LONG_SAMPLES);
    point_check("COUNT[A][4]", saved_data[COUNT_FRAMES], b_frames);
    point_check("COUNT[B][0]", saved_data[8 + COUNT_IN],
                b_frames == 2 ? 2 * LONG_SAMPLES + 1 : tail_waits ? LONG_SAMPLES : LONG_SAMPLES + 1);
    point_check("COUNT[B][1]", saved_data[8 + COUNT_OUT], b_frames * LONG_SAMPLES);
    point_check("COUNT[B][3]", saved_data[8 + COUNT_OUT_STALL], 0);
    point_check("COUNT[B][4]", saved_data[8 + COUNT_FRAMES], b_frames);
    foreach (tiles[index]) begin
      tile_name = index == 0 ? "A" : "B";
      point_check({"COUNT[", tile_name, "][5]"}, saved_data[8 * index + COUNT_ERRORS], 1);
      point_check({"ERROR of ", tile_name}, saved_data[8 * index + 7], 32'h10);
    end
    point_check("STATUS of A", saved_data[6], STATUS_WAITING);
    point_check("STATUS of B", saved_data[14], 1);
    point_check("IRQ_STATUS bits 23:0", saved_data[16] & 32'h00FFFFFF,
                (32'h00010101 << FORK_B) | (32'h00000101 << FORK_A));

    // A runs frame 2 alone if it waited, then A feeds B and B the output, and B's next frame is frame 3
    bench::phase = {name, ", rerouted"};
    foreach (tiles[index])
      bus::write_ok(tile_address(tiles[index], REG_ERROR), 32'hFF);
    frames::set_route(FORK_B, 0);
    frames::stop_tile(FORK_A);
    frames::wait_stopped(FORK_A, 2000);
    frames::set_route(6, tile_source(FORK_B, 0));
    frames::set_route(FORK_B, tile_source(FORK_A, 0));
    frames::start_tile(FORK_B);
    frames::start_tile(FORK_A);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    bus_run();
    if (input_position != input_end || expect_position != frames::expect_end)
      point_faults.push_back($sformatf("before frame 3, s_axis took %0d of %0d samples and m_axis sent %0d of %0d transfers",
                                       input_position, input_end, expect_position, frames::expect_end));
    frames::queue_frame(LONG_WIDTH, LONG_HEIGHT, frame + 2);
    release_input(-1);
    wait_stream_point(1000, 100);
    read_tile_state(0, FORK_A);
    read_tile_state(8, FORK_B);
    bus::read_save(ADDRESS_IRQ_STATUS, 16);
    bus_run();
    point_check("COUNT[A][0] after the reroute", saved_data[COUNT_IN], 3 * LONG_SAMPLES + 1);
    point_check("COUNT[A][1] after the reroute", saved_data[COUNT_OUT], 3 * LONG_SAMPLES);
    point_check("COUNT[A][4] after the reroute", saved_data[COUNT_FRAMES], 3);
    point_check("COUNT[A][5] after the reroute", saved_data[COUNT_ERRORS], 1);
    point_check("COUNT[B][0] after the reroute", saved_data[8 + COUNT_IN], (b_frames + 1) * LONG_SAMPLES + 1);
    point_check("COUNT[B][1] after the reroute", saved_data[8 + COUNT_OUT], (b_frames + 1) * LONG_SAMPLES);
    point_check("COUNT[B][4] after the reroute", saved_data[8 + COUNT_FRAMES], b_frames + 1);
    point_check("COUNT[B][5] after the reroute", saved_data[8 + COUNT_ERRORS], tail_waits ? 2 : 1);
    point_check("ERROR of A after the reroute", saved_data[7], 0);
    point_check("ERROR of B after the reroute", saved_data[15], tail_waits ? 32'h80 : 0);
    foreach (tiles[index]) begin
      tile_name = index == 0 ? "A" : "B";
      point_check({"STATUS of ", tile_name, " after the reroute"}, saved_data[8 * index + 6], STATUS_WAITING);
    end
    point_check("IRQ_STATUS bits 23:0 after the reroute", saved_data[16] & 32'h00FFFFFF,
                (32'h1 << FORK_B) | (32'h1 << FORK_A) | (tail_waits ? 32'h100 << FORK_B : 0));
    long_line_points++;
    if (point_end(name, summary))
      long_line_failed++;
  endtask

  // The program memories keep their contents through the resets of the points. A point that misses its
  // offset by a slip of the hclk phase runs again, up to three times in all.
  task automatic fork_stop_long_line_sweep();
    string name;
    bit hit;
    name = "fork stop after a long last line";
    bench::phase = name;
    case_errors_before = bench::error_count;
    long_line_lead = 2;
    reset_both();
    frames::load_program(FORK_A, 8, COPY_START);
    frames::load_program(FORK_B, 8, COPY_START);
    bus_run();
    for (int mode = 0; mode < 2; mode++)
      for (int offset = 78; offset >= 43; offset--) begin
        hit = 1'b0;
        for (int attempt = 0; attempt < 3 && !hit; attempt++)
          fork_stop_long_line(1'(mode), offset, 3 * offset + mode + 2 * attempt, hit);
        if (!hit)
          bench::error($sformatf("%s: offset %0d not met in three attempts", name, offset));
      end
    bench::say($sformatf("%s: %0d of %0d points failed, %0d with the write sampled before s_axis had taken frame 2's start of frame and two more samples, %0d off their offset and run again",
                         name, long_line_failed, long_line_points, long_line_early, long_line_missed));
    cases_run++;
    if (bench::error_count != case_errors_before)
      cases_failed++;
    report_outcome(name, case_errors_before);
  endtask

  // a frame cut short ahead of a stop

  localparam int CUT_STOP_BOUND = 2000;
  localparam logic [31:0] ERROR_EARLY_SOF = 32'h40;

  int cut_points = 0;
  int cut_failed = 0;

  // elapsed is counted from since to the answer of the first read that shows STOPPED, or is -1
  task automatic poll_stopped_point(int tile, longint since, int limit, output longint elapsed);
    int tag;
    elapsed = -1;
    forever begin
      tag = push_read(tile_address(tile, REG_STATUS));
      bus_wait(tag);
      if (!tag_error[tag] && tag_rdata[tag][0]) begin
        elapsed = clk_count - since;
        break;
      end
      if (clk_count - since > longint'(limit)) begin
        point_faults.push_back($sformatf("tile %0d not stopped %0d clk cycles after the answer to the write that clears ENABLE",
                                         tile, limit));
        break;
      end
    end
  endtask

  // Tile t copies the centre sample of 6 x 3 frames from the stream input. s_axis sends the first
  // samples of a frame and then nothing, ENABLE is cleared, and 50 clk cycles after the write's answer
  // the next frame is offered. Its start of frame waits in the input slice, and only there can the tile
  // see that its frame was cut short. It must fill the frame with 0, set EARLY_SOF and stop, and once
  // enabled again send the waiting frame whole.
  task automatic stop_cut_frame(bit window5, int sent, int tile, int frame);
    string name;
    string summary;
    logic [47:0] data;
    longint done;
    longint elapsed;
    int tag;
    int stopped_at;
    int ready_cycles;

    name = $sformatf("stop in a frame cut short, %s, %0d of %0d samples, tile %0d", window5 ? "5x5" : "3x3", sent,
                     LONG_SAMPLES, tile);
    bench::phase = name;
    point_begin();
    reset_both();
    bench::phase = name;
    frames::configure_tile(tile, KIND_COPY, window5, LONG_WIDTH, LONG_HEIGHT);
    frames::set_route(tile, 1);
    frames::set_route(6, tile_source(tile, 0));
    bus::write_ok(count_address(tile, COUNT_IN), 0);
    bus::write_ok(count_address(tile, COUNT_OUT), 0);
    bus::write_ok(count_address(tile, COUNT_FRAMES), 0);
    bus::write_ok(tile_address(tile, REG_ERROR), 32'hFF);
    frames::start_tile(tile);
    bus_run();

    // the centre of pixel i is sample i where it arrived and 0 in the rest of the frame
    frames::queue_input(LONG_WIDTH, LONG_HEIGHT, frame);
    frames::input_queued_end = sent;
    for (int index = 0; index < LONG_SAMPLES; index++) begin
      data = '0;
      if (index < sent)
        data[11:0] = 12'(frames::sample_at(index % LONG_WIDTH, index / LONG_WIDTH, frame));
      frames::push_expect(data, index == 0, index % LONG_WIDTH == LONG_WIDTH - 1);
    end
    release_input(-1);
    wait_position(1'b0, sent, 2000);
    wait_clk(300);
    bus::read_save(count_address(tile, COUNT_IN), 0);
    bus_run();
    point_check("COUNT[t][0] before the write", saved_data[0], sent);

    // stop, then the next frame
    tag = push_write(tile_address(tile, REG_CTRL), 0);
    bus_wait(tag);
    done = clk_count;
    if (tag_error[tag])
      point_faults.push_back("write of 0 to CTRL ended with ERROR");
    wait_clk(50);
    frames::queue_input(LONG_WIDTH, LONG_HEIGHT, frame + 1);
    release_input(-1);
    poll_stopped_point(tile, done, CUT_STOP_BOUND, elapsed);

    // the cut frame whole, and the start of frame held in the input slice
    wait_clk(300);
    stopped_at = input_position;
    read_tile_state(0, tile);
    bus::read_save(ADDRESS_IRQ_STATUS, 8);
    bus_run();
    ready_cycles = 0;
    repeat (300) begin
      @(posedge clk);
      if (s_axis_tready)
        ready_cycles++;
    end
    bus::read_save(count_address(tile, COUNT_IN), 9);
    bus::read_save(tile_address(tile, REG_STATUS), 10);
    bus_run();
    point_check("COUNT[t][0] after the stop", saved_data[COUNT_IN], sent);
    point_check("COUNT[t][1] after the stop", saved_data[COUNT_OUT], LONG_SAMPLES);
    point_check("COUNT[t][4] after the stop", saved_data[COUNT_FRAMES], 1);
    point_check("STATUS after the stop", saved_data[6], 1);
    point_check("ERROR after the stop", saved_data[7], ERROR_EARLY_SOF);
    point_check("IRQ_STATUS bits 23:0 after the stop", saved_data[8] & 32'h00FFFFFF, 32'h00010101 << tile);
    point_check("COUNT[t][0] 300 clk cycles later", saved_data[9], sent);
    point_check("STATUS 300 clk cycles later", saved_data[10], 1);
    if (expect_position != LONG_SAMPLES)
      point_faults.push_back($sformatf("m_axis sent %0d transfers after the stop, expected the cut frame whole (%0d)",
                                       expect_position, LONG_SAMPLES));
    if (stopped_at < sent + 1 || stopped_at > sent + 2 || input_position != stopped_at || ready_cycles != 0)
      point_faults.push_back($sformatf("s_axis took %0d samples of the next frame by the stop and %0d in the 300 clk cycles after, with s_axis_tready high in %0d of them, expected one or two, then none with s_axis_tready low",
                                       stopped_at - sent, input_position - stopped_at, ready_cycles));
    summary = $sformatf("STOPPED read %s after the write, s_axis took %0d samples of the next frame", elapsed_text(elapsed),
                        stopped_at - sent);

    // the waiting frame once the tile runs again
    bench::phase = {name, ", enabled again"};
    bus::write_ok(tile_address(tile, REG_ERROR), 32'hFF);
    bus::write_ok(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    frames::queue_expected(LONG_WIDTH, LONG_HEIGHT, frame + 1);
    frames::start_tile(tile);
    bus_run();
    wait_stream_point(1000, 100);
    read_tile_state(0, tile);
    bus::read_save(ADDRESS_IRQ_STATUS, 8);
    bus_run();
    point_check("COUNT[t][0] after the next frame", saved_data[COUNT_IN], sent + LONG_SAMPLES);
    point_check("COUNT[t][1] after the next frame", saved_data[COUNT_OUT], 2 * LONG_SAMPLES);
    point_check("COUNT[t][4] after the next frame", saved_data[COUNT_FRAMES], 2);
    point_check("STATUS after the next frame", saved_data[6], STATUS_WAITING);
    point_check("ERROR after the next frame", saved_data[7], 0);
    point_check("IRQ_STATUS bits 23:0 after the next frame", saved_data[8] & 32'h00FFFFFF, 32'h1 << tile);
    cut_points++;
    if (point_end(name, summary))
      cut_failed++;
  endtask

  // The program memories keep their contents through the resets of the points.
  task automatic stop_cut_frame_sweep();
    string name;
    int point;
    name = "stop in a frame cut short";
    bench::phase = name;
    case_errors_before = bench::error_count;
    reset_both();
    for (int tile = 0; tile < 6; tile++)
      frames::load_program(tile, 8, COPY_START);
    bus_run();
    point = 0;
    for (int mode = 0; mode < 2; mode++)
      for (int sent = 1; sent < LONG_SAMPLES; sent++) begin
        stop_cut_frame(1'(mode), sent, point % 6, 2 * point + 1);
        point++;
      end
    bench::say($sformatf("%s: %0d of %0d points failed", name, cut_failed, cut_points));
    cases_run++;
    if (bench::error_count != case_errors_before)
      cases_failed++;
    report_outcome(name, case_errors_before);
  endtask

  task automatic run_streams();
    int last_line;
    int frame_end;

    // frame 1 is the one around which tile A stops, and its last line and last output row start at
    // the same count of transfers
    bench::error_limit = 200;
    last_line = STREAM_SAMPLES + (STREAM_HEIGHT - 1) * STREAM_WIDTH;
    frame_end = 2 * STREAM_SAMPLES;
    fork_stop("in the last input line", 1'b0, last_line, 200);
    fork_stop("12 samples before the end of the frame", 1'b0, frame_end - 12, 200);
    fork_stop("6 samples before the end of the frame", 1'b0, frame_end - 6, 200);
    fork_stop("after the last sample of the frame", 1'b0, frame_end, 200);
    fork_stop("after output row 1", 1'b1, STREAM_SAMPLES + 2 * STREAM_WIDTH, 200);
    fork_stop("after the last output row but one, B 2,000 cycles later", 1'b1, last_line, 2000);
    fork_stop("in the last output row", 1'b1, last_line + STREAM_WIDTH / 2, 200);
    dummy_pixels(33, 3);
    dummy_pixels(7, 4);
    abort_blocked_output();
    abort_fork_branch();
    reroute_waiting_frame();
    tile_without_sink();
    input_without_route();
    for (int tile = 0; tile < 6; tile++)
      stopping_tail(tile);
    fork_stop_long_line_sweep();
    stop_cut_frame_sweep();
    bench::say($sformatf("streams: %0d of %0d cases failed", cases_failed, cases_run));
  endtask

  // run selection

  function automatic void finish_run();
    if (bench::stopping)
      return;
    $display("run %s: %0d bus transfers, %0d output transfers checked, %0d clk cycles, %0d errors", test_name,
             bus_transfers, output_transfers, clk_count, bench::error_count);
    if (bench::error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    trace_bus = $test$plusargs("trace_bus") != 0;
    short_hresetn = $test$plusargs("short_hresetn") != 0;
    bench::random_state = scramble(32'h2545F491 ^ (seed * 32'h9E3779B9));
    input_random_state = scramble(32'h0BADCAFE ^ (seed * 32'h85EBCA6B));
    output_random_state = scramble(32'h600DF00D ^ (seed * 32'hC2B2AE35));
    hclk_jitter_state = scramble(32'h5EED1234 ^ (seed * 32'h27D4EB2F));
    bench::say($sformatf("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns));
    if (clk_period_ns <= 0.0 || hclk_period_ns <= 0.0)
      bench::fail("clock periods must be positive");
    frames::build_program();

    case (test_name)
      "workload": begin
        run_case("workload", 1'b0, 1'b1);
      end
      "kernels": begin
        names = '{"kernels", "kernels_random", "kernels_w3", "kernels_w5", "kernels_w7", "kernels_w33",
                  "kernels_w2560"};
        run_cases(names, 1'b0);
        run_tile_lines();
      end
      "errors": begin
        names = '{"errors", "errors_access"};
        for (int shift = 1; shift < 6; shift++) begin
          names.push_back($sformatf("errors_%0d", shift));
          names.push_back($sformatf("errors_access_%0d", shift));
        end
        run_cases(names, 1'b0);
      end
      "malformed": begin
        names = '{"malformed", "malformed_long", "malformed_short", "malformed_early_sof", "malformed_no_sof"};
        run_cases(names, 1'b0);
        run_malformed_tile();
      end
      "switch": begin
        names = '{"switch", "switch_reset", "switch_none", "switch_plane0", "switch_plane1", "switch_plane2"};
        run_cases(names, 1'b0);
        run_switch_direct();
      end
      "backpressure": begin
        names = '{"backpressure", "malformed", "switch", "kernels_w7", "errors"};
        run_cases(names, 1'b1);
      end
      "case": begin
        if (case_name == "")
          bench::fail("+test=case needs +case=NAME");
        run_case(case_name, $test$plusargs("random_flow") != 0, 1'b0);
      end
      "stop": begin
        run_stop();
        run_frame_event();
        run_abort_sweep();
      end
      "core_reset": begin
        run_core_reset();
        run_core_reset_stores();
      end
      "bus_reset": run_bus_reset();
      "ahb": run_ahb();
      "streams": run_streams();
      default: bench::fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
