`timescale 1ns / 1ps

module tarbert_rib_tb;
  import bench_support::*;

  localparam int LANES = 4;
  localparam int ENTRIES = 1 << 18;
  localparam int FRAMES = 16;
  localparam int FIFO_DEPTH = 128;
  localparam int META_WORDS = 64;

  // readout_tready patterns of readout_sink
  localparam int READY_HIGH = 0;
  localparam int READY_ROW_GAPS = 1;
  localparam int READY_RANDOM = 2;

  string test_name = "";
  string case_root = "tests/cases";
  real period_ns = 1.0;

  // clocks
  logic core_running = 1'b0;
  logic ingest_running = 1'b0;
  logic test_running = 1'b0;
  wire clk_core;
  wire clk_ingest_source;
  wire clk_test;

  clock_source core_clock (
    .running(core_running),
    .clock(clk_core)
  );

  clock_source ingest_clock (
    .running(ingest_running),
    .clock(clk_ingest_source)
  );

  // The clock source rounds clk_ingest to 1.333 ns, whose phase against clk_core drifts by 1 ps every 4 ns.
  // The lagging run takes clk_ingest at exactly 750 MHz instead, three periods in every 4 ns as from one
  // reference with clk_core, so that a replay keeps the phase it starts from.
  localparam real RATIO_HIGH = 0.667;
  localparam real RATIO_LOW = 0.666;
  logic ratio_ingest = 1'b0;
  logic ratio_running = 1'b0;
  logic clk_ingest_ratio = 1'b0;
  int ratio_periods = 0;
  real ratio_last_edge = 0.0;
  real ratio_next_edge = 1.0e12;

  always begin
    if (ratio_running) begin
      clk_ingest_ratio = 1'b1;
      ratio_last_edge = $realtime;
      ratio_next_edge = $realtime + RATIO_HIGH;
      #(RATIO_HIGH);
      clk_ingest_ratio = 1'b0;
      ratio_last_edge = $realtime;
      ratio_periods++;
      ratio_next_edge = $realtime + RATIO_LOW + (ratio_periods % 3 == 0 ? 0.001 : 0.0);
      #(ratio_next_edge - $realtime);
    end else begin
      ratio_next_edge = 1.0e12;
      @(posedge ratio_running);
    end
  end

  wire clk_ingest = ratio_ingest ? clk_ingest_ratio : clk_ingest_source;

  function automatic logic ingest_quiet(real margin);
    if (ratio_ingest)
      return $realtime - ratio_last_edge >= margin && ratio_next_edge - $realtime >= margin;
    return ingest_clock.quiet(margin);
  endfunction

  clock_source test_clock (
    .running(test_running),
    .clock(clk_test)
  );

  // in capture every flop runs on clk_shift0, so the ports are driven and sampled against test_shift_clock
  logic capture = 1'b0;
  wire test_shift_clock;
  wire core_side_clock = capture ? test_shift_clock : clk_core;
  wire ingest_side_clock = capture ? test_shift_clock : clk_ingest;
  real core_cycle_ns = 1.0;
  real ingest_cycle_ns = 1.333;

  // design inputs
  logic rst_core_n = 1'b1;
  logic rst_ingest_n = 1'b1;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [35:0] test_scan_in = '0;
  logic [3:0] status_select = '0;
  wire [35:0] test_scan_out;
  wire [15:0] status_count;

  // bench state
  logic judging = 1'b0;
  logic comparing = 1'b1;
  logic sources_running = 1'b0;
  logic shift_settled = 1'b0;
  int gap_percent = 0;
  int readout_pattern = READY_HIGH;
  logic [31:0] meta [META_WORDS];
  int expected_readouts = 0;
  int checked_frames = 0;
  int case_beats = 0;
  real time_limit = 1.0e9;

  // ingest ports
  wire [63:0] ingest_tdata [LANES];
  wire ingest_tvalid [LANES];
  wire ingest_tlast [LANES];
  wire ingest_tready [LANES];
  int position [LANES];
  int points [LANES];
  logic exhausted [LANES];
  int first_accesses [LANES];
  int hold_entry [LANES] = '{-1, -1, -1, -1};
  logic holding = 1'b0;
  int read_count = 0;
  logic [7:0] read_frame = 8'h0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_source
    ingest_source #(
      .LANE(lane),
      .ENTRIES(ENTRIES),
      .FIFO_DEPTH(FIFO_DEPTH)
    ) source (
      .clock(ingest_side_clock),
      .core_reset_n(rst_core_n),
      .ingest_reset_n(rst_ingest_n),
      .judging(judging),
      .running(sources_running),
      .gap_percent(gap_percent),
      .hold_entry(holding ? hold_entry[lane] : -1),
      .read_count(read_count),
      .read_frame(read_frame),
      .tdata(ingest_tdata[lane]),
      .tvalid(ingest_tvalid[lane]),
      .tlast(ingest_tlast[lane]),
      .tready(ingest_tready[lane]),
      .position(position[lane]),
      .points(points[lane]),
      .exhausted(exhausted[lane]),
      .first_accesses(first_accesses[lane])
    );
  end

  // readout port
  wire [255:0] readout_tdata;
  wire readout_tvalid;
  wire readout_tlast;
  wire readout_tready;
  int readouts_started;
  int readouts_finished;
  int frames_checked;
  logic readout_busy;

  readout_sink #(
    .FRAMES(FRAMES)
  ) sink (
    .clock(core_side_clock),
    .core_reset_n(rst_core_n),
    .judging(judging),
    .comparing(comparing),
    .pattern(readout_pattern),
    .tdata(readout_tdata),
    .tvalid(readout_tvalid),
    .tlast(readout_tlast),
    .tready(readout_tready),
    .started(readouts_started),
    .finished(readouts_finished),
    .checked(frames_checked),
    .busy(readout_busy)
  );

  // test clock output
  int shift_pulses;
  int shift_gaps;

  shift_clock_monitor shift_monitor (
    .clk_test(clk_test),
    .test_mode(test_mode),
    .test_shift_clock(test_shift_clock),
    .judging(judging),
    .settled(shift_settled),
    .pulses(shift_pulses),
    .gaps(shift_gaps)
  );

  tarbert_rib dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ingest(clk_ingest),
    .rst_ingest_n(rst_ingest_n),
    .ingest0_tdata(ingest_tdata[0]),
    .ingest0_tvalid(ingest_tvalid[0]),
    .ingest0_tlast(ingest_tlast[0]),
    .ingest0_tready(ingest_tready[0]),
    .ingest1_tdata(ingest_tdata[1]),
    .ingest1_tvalid(ingest_tvalid[1]),
    .ingest1_tlast(ingest_tlast[1]),
    .ingest1_tready(ingest_tready[1]),
    .ingest2_tdata(ingest_tdata[2]),
    .ingest2_tvalid(ingest_tvalid[2]),
    .ingest2_tlast(ingest_tlast[2]),
    .ingest2_tready(ingest_tready[2]),
    .ingest3_tdata(ingest_tdata[3]),
    .ingest3_tvalid(ingest_tvalid[3]),
    .ingest3_tlast(ingest_tlast[3]),
    .ingest3_tready(ingest_tready[3]),
    .readout_tdata(readout_tdata),
    .readout_tvalid(readout_tvalid),
    .readout_tlast(readout_tlast),
    .readout_tready(readout_tready),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_shift_clock(test_shift_clock),
    .status_select(status_select),
    .status_count(status_count)
  );

  // core cycles, and the point rate outside readout
  longint core_cycles = 0;
  longint readout_cycles = 0;
  int points_total = 0;
  int points_base = 0;
  longint first_point_cycle = -1;
  longint last_point_cycle = -1;
  longint first_point_readout = 0;
  longint last_point_readout = 0;
  logic frame_base_known = 1'b0;
  logic [7:0] frame_base = 8'h0;

  always @(negedge core_side_clock) begin
    int total;
    core_cycles++;
    if (readout_busy)
      readout_cycles++;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += points[lane];
    if (total != points_total) begin
      if (first_point_cycle < 0) begin
        first_point_cycle = core_cycles;
        first_point_readout = readout_cycles;
      end
      last_point_cycle = core_cycles;
      last_point_readout = readout_cycles;
      points_total = total;
    end
    if (judging && !test_mode && test_shift_clock !== 1'b0)
      fail($sformatf("test_shift_clock is %b with test_mode low", test_shift_clock));
  end

  // first rise of tready after the later reset release
  // In capture every clock is clk_shift0, which stops during a core reset and starts again some time after the
  // release, so the bounds are counted in its rising edges there: more than 12 periods and at most 16.
  real ready_release = 0.0;
  real earliest_ready = 0.0;
  real latest_ready = 0.0;
  real ingest_side_rise = 0.0;
  int ingest_side_edges = 0;
  logic ready_pending [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(posedge rst_core_n or posedge rst_ingest_n)
    if (rst_core_n && rst_ingest_n) begin
      ready_release = $realtime;
      earliest_ready = $realtime + 9.0 * core_cycle_ns + 3.0 * ingest_cycle_ns;
      latest_ready = $realtime + 12.0 * core_cycle_ns + 4.0 * ingest_cycle_ns;
      ingest_side_edges = 0;
      ready_pending = '{1'b1, 1'b1, 1'b1, 1'b1};
    end

  always @(negedge rst_core_n or negedge rst_ingest_n)
    ready_pending = '{1'b0, 1'b0, 1'b0, 1'b0};

  always @(posedge ingest_side_clock) begin
    ingest_side_rise = $realtime;
    ingest_side_edges++;
  end

  function automatic logic ready_early();
    return capture ? ingest_side_edges <= 12 : ingest_side_rise <= earliest_ready;
  endfunction

  function automatic logic ready_late();
    return capture ? ingest_side_edges > 16 : ingest_side_rise > latest_ready;
  endfunction

  function automatic string ready_delay();
    if (capture)
      return $sformatf("at clk_shift0 edge %0d", ingest_side_edges);
    return $sformatf("%0.3f ns", ingest_side_rise - ready_release);
  endfunction

  always @(negedge ingest_side_clock)
    if (judging && rst_core_n && rst_ingest_n)
      for (int lane = 0; lane < LANES; lane++)
        if (ready_pending[lane] && ingest_tready[lane] === 1'b1) begin
          ready_pending[lane] = 1'b0;
          if (ready_early())
            fail($sformatf("ingest%0d_tready rose %s after the later reset release, not more than 9 clk_core plus 3 clk_ingest cycles after it",
                           lane, ready_delay()));
          else if (ready_late())
            fail($sformatf("ingest%0d_tready rose %s after the later reset release, more than 12 clk_core plus 4 clk_ingest cycles after it",
                           lane, ready_delay()));
        end else if (ready_pending[lane] && ready_late()) begin
          ready_pending[lane] = 1'b0;
          fail($sformatf("ingest%0d_tready still low %s after the later reset release, more than 12 clk_core plus 4 clk_ingest cycles after it",
                         lane, ready_delay()));
        end

  // number of the frame that each readout closes, for the fifo bound of ingest_source
  always @(negedge core_side_clock) begin
    if (!rst_core_n) begin
      frame_base_known = 1'b0;
      read_count = 0;
    end else if (readouts_started > read_count) begin
      if (!frame_base_known)
        find_frame_base();
      if (frame_base_known) begin
        read_frame = frame_base + 8'(readouts_started - 1);
        read_count = readouts_started;
      end
    end
  end

  // time each lane's markers were taken, by number, since the last reset
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_markers
    int seen = 0;
    real taken_at [256];
    logic [255:0] taken = '0;

    always @(position[lane]) begin
      logic [79:0] entry;
      if (position[lane] == seen + 1) begin
        entry = lane_source[lane].source.entry_at(seen);
        if (entry[63:62] == 2'b01) begin
          taken_at[entry[7:0]] = ingest_side_rise;
          taken[entry[7:0]] = 1'b1;
        end
      end
      seen = position[lane];
    end

    always @(negedge rst_core_n or negedge rst_ingest_n)
      taken = '0;
  end

  // when every lane's marker of a frame was taken, or a negative time if one was not
  function automatic real closing_time(logic [7:0] frame);
    real latest;
    if (!(lane_markers[0].taken[frame] && lane_markers[1].taken[frame] && lane_markers[2].taken[frame]
          && lane_markers[3].taken[frame]))
      return -1.0;
    latest = lane_markers[0].taken_at[frame];
    if (lane_markers[1].taken_at[frame] > latest)
      latest = lane_markers[1].taken_at[frame];
    if (lane_markers[2].taken_at[frame] > latest)
      latest = lane_markers[2].taken_at[frame];
    if (lane_markers[3].taken_at[frame] > latest)
      latest = lane_markers[3].taken_at[frame];
    return latest;
  endfunction

  // First beat of a readout after its closing markers, in the frame_end replay. The bound holds only when no
  // point contends and the image before has left, which the other cases do not ensure.
  localparam int FIRST_BEAT_CYCLES = 48;
  logic first_beat_timed = 1'b0;
  int first_beats_timed = 0;
  real core_side_rise = 0.0;
  real readout_end = 0.0;
  int starts_seen = 0;
  int ends_seen = 0;

  always @(posedge core_side_clock)
    core_side_rise = $realtime;

  always @(readouts_started or readouts_finished) begin
    logic [7:0] frame;
    real closing;
    if (readouts_finished > ends_seen)
      readout_end = core_side_rise;
    if (readouts_started > starts_seen && judging && first_beat_timed) begin
      if (!frame_base_known)
        find_frame_base();
      frame = frame_base + 8'(readouts_started - 1);
      closing = closing_time(frame);
      if (frame_base_known && closing >= 0.0 && readouts_finished == readouts_started - 1 && readout_end <= closing) begin
        first_beats_timed++;
        note($sformatf("readout frame %0d: first beat %0.2f core cycles after the last closing marker %0d (at most %0d)",
                       readouts_started - 1, (core_side_rise - closing) / core_cycle_ns, frame, FIRST_BEAT_CYCLES));
        if (core_side_rise - closing > real'(FIRST_BEAT_CYCLES) * core_cycle_ns + 0.001)
          fail($sformatf("readout frame %0d: first beat %0.3f ns after the last closing marker %0d was taken, more than %0d clk_core cycles",
                         readouts_started - 1, core_side_rise - closing, frame, FIRST_BEAT_CYCLES));
      end
    end
    starts_seen = readouts_started;
    ends_seen = readouts_finished;
  end

  // every lane has had a marker accepted since the core reset or a restarted seek
  function automatic logic first_markers_seen();
    logic [8:0] first [LANES];
    first[0] = lane_source[0].source.first_marker();
    first[1] = lane_source[1].source.first_marker();
    first[2] = lane_source[2].source.first_marker();
    first[3] = lane_source[3].source.first_marker();
    return first[0][8] && first[1][8] && first[2][8] && first[3][8];
  endfunction

  // after a core reset the lanes close the frame after the latest of their first markers
  task automatic find_frame_base();
    logic [8:0] first [LANES];
    logic [7:0] latest;
    first[0] = lane_source[0].source.first_marker();
    first[1] = lane_source[1].source.first_marker();
    first[2] = lane_source[2].source.first_marker();
    first[3] = lane_source[3].source.first_marker();
    for (int lane = 0; lane < LANES; lane++)
      if (!first[lane][8])
        return;
    latest = first[0][7:0];
    for (int lane = 1; lane < LANES; lane++)
      if (8'(first[lane][7:0] - latest) < 8'd128)
        latest = first[lane][7:0];
    frame_base = latest + 8'd1;
    frame_base_known = 1'b1;
  endtask

  // watchdog
  initial begin : watchdog
    longint progress;
    longint last_progress;
    real last_change;
    last_progress = -1;
    last_change = 0.0;
    forever begin
      #(1000.0 * core_cycle_ns);
      progress = readouts_started + readouts_finished + shift_pulses;
      for (int lane = 0; lane < LANES; lane++)
        progress += position[lane];
      if (progress != last_progress) begin
        last_progress = progress;
        last_change = $realtime;
      end
      if ($realtime - last_change > 10000.0 * core_cycle_ns || $realtime > time_limit) begin
        fail($sformatf("watchdog: no end by %0.0f ns; lanes at entries %0d %0d %0d %0d, tready %b%b%b%b, readouts %0d started %0d finished",
                       $realtime, position[0], position[1], position[2], position[3], ingest_tready[0], ingest_tready[1],
                       ingest_tready[2], ingest_tready[3], readouts_started, readouts_finished));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // a time away from every edge of the running clocks
  task automatic wait_quiet_point();
    #(0.05 * period_ns);
    while (!core_clock.quiet(0.1 * period_ns) || !ingest_quiet(0.1 * period_ns) || !test_clock.quiet(0.1 * period_ns))
      #(0.05 * period_ns);
  endtask

  // rising edges of the clocks, for placing a reset ahead of time
  real core_rise = 0.0;
  real ingest_rise = 0.0;
  real test_rise = 0.0;

  always @(posedge clk_core)
    core_rise = $realtime;

  always @(posedge clk_ingest)
    ingest_rise = $realtime;

  always @(posedge clk_test)
    test_rise = $realtime;

  function automatic real edge_distance(real at, real rise, real period, real high);
    real phase;
    real distance;
    phase = at - rise;
    phase = phase - period * $floor(phase / period);
    distance = phase;
    if (high - phase >= 0.0 && high - phase < distance)
      distance = high - phase;
    if (phase - high >= 0.0 && phase - high < distance)
      distance = phase - high;
    if (period - phase < distance)
      distance = period - phase;
    return distance;
  endfunction

  // true when a time at or after now is at least 0.1 ns from every edge of the running clocks
  function automatic logic quiet_at(real at);
    if (core_running && edge_distance(at, core_rise, core_clock.period(), core_clock.high_time) < 0.0999)
      return 1'b0;
    if ((ingest_running || ratio_ingest) && edge_distance(at, ingest_rise, ingest_clock.period(), ingest_clock.high_time) < 0.0999)
      return 1'b0;
    if (test_running && edge_distance(at, test_rise, test_clock.period(), test_clock.high_time) < 0.0999)
      return 1'b0;
    return 1'b1;
  endfunction

  // A core reset asserted about fall ns after the rising clk_core edge at rise and held about width ns, with
  // the same number of rising clk_core edges inside it as the preferred times give. Each end may move by up to
  // its slack, in 10 ps steps, to keep 0.1 ns from every clock edge. Called at or after rise and before the
  // assertion; returns at the release, or at once with placed low if no such pulse exists.
  real pulse_start = 0.0;
  real pulse_end = 0.0;

  task automatic place_core_reset(real rise, real fall, real fall_slack, real width, real width_slack,
                                  output logic placed);
    real period;
    real start;
    real length;
    int edges;
    period = core_clock.period();
    edges = int'($floor((fall + width) / period));
    placed = 1'b0;
    for (int step = 0; step <= 2 * int'(fall_slack / 0.01 + 0.5) && !placed; step++) begin
      start = fall + 0.01 * real'((step + 1) / 2) * (step % 2 == 1 ? 1.0 : -1.0);
      if (start < 0.1 || start > period - 0.1 || rise + start < $realtime + 0.001)
        continue;
      for (int size = 0; size <= 2 * int'(width_slack / 0.01 + 0.5) && !placed; size++) begin
        length = width + 0.01 * real'((size + 1) / 2) * (size % 2 == 1 ? 1.0 : -1.0);
        if (length < 0.0199 || int'($floor((start + length) / period)) != edges)
          continue;
        if (quiet_at(rise + start) && quiet_at(rise + start + length)) begin
          placed = 1'b1;
          #(rise + start - $realtime);
          pulse_start = $realtime;
          rst_core_n = 1'b0;
          #(length);
          rst_core_n = 1'b1;
          pulse_end = $realtime;
        end
      end
    end
  endtask

  // the same in the first clk_core cycle from now in which it fits
  task automatic next_core_reset(real fall, real fall_slack, real width, real width_slack);
    logic placed;
    placed = 1'b0;
    for (int cycle = 0; cycle < 16 && !placed; cycle++) begin
      @(posedge clk_core);
      place_core_reset($realtime, fall, fall_slack, width, width_slack, placed);
    end
    if (!placed)
      fail($sformatf("no place for a core reset of %0.3f ns at %0.3f ns into a cycle", width, fall));
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count)
      @(negedge core_side_clock);
  endtask

  // a core reset stops the phase clocks in capture, so its cycles are counted on clk_test
  task automatic wait_reset_cycles(int count);
    if (capture)
      repeat (4 * count)
        @(negedge clk_test);
    else
      wait_core_cycles(count);
  endtask

  task automatic load_case(string name);
    string folder;
    if ($value$plusargs("case=%s", folder))
      name = folder;
    folder = {case_root, "/", name};
    for (int word = 0; word < META_WORDS; word++)
      meta[word] = 32'hffff_ffff;
    $readmemh({folder, "/meta.memh"}, meta);
    if (meta[0] == 32'hffff_ffff || meta[1] == 32'hffff_ffff) begin
      fail($sformatf("%s/meta.memh is missing or short", folder));
      finish_run();
    end
    lane_source[0].source.load({folder, "/lane0.memh"});
    lane_source[1].source.load({folder, "/lane1.memh"});
    lane_source[2].source.load({folder, "/lane2.memh"});
    lane_source[3].source.load({folder, "/lane3.memh"});
    sink.load({folder, "/frames.memh"}, int'(meta[1]), int'(meta[0]));
    checked_frames = int'(meta[0]);
    expected_readouts = int'(meta[1]) + int'(meta[0]);
    case_beats = lane_source[0].source.length() + lane_source[1].source.length() + lane_source[2].source.length()
               + lane_source[3].source.length();
    if (meta[0] == 32'd0)
      note($sformatf("case %s: %0d beats, no readout", name, case_beats));
    else
      note($sformatf("case %s: %0d beats, %0d readouts, frames %0d to %0d compared", name, case_beats, expected_readouts,
                     meta[1], expected_readouts - 1));
  endtask

  // clocks on, both resets asserted and released
  task automatic power_up();
    if (capture) begin
      wait_quiet_point();
    end else begin
      core_running = 1'b1;
      ingest_running = 1'b1;
      #(0.25 * period_ns);
    end
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    judging = 1'b1;
    wait_reset_cycles(16);
    wait_quiet_point();
    rst_ingest_n = 1'b1;
    wait_reset_cycles(4);
    wait_quiet_point();
    rst_core_n = 1'b1;
  endtask

  task automatic rewind_sources();
    sources_running = 1'b0;
    lane_source[0].source.rewind();
    lane_source[1].source.rewind();
    lane_source[2].source.rewind();
    lane_source[3].source.rewind();
  endtask

  // every lane whose stream goes on must take a beat in the first cycle that tready is high again
  task automatic check_first_access(string reset_name, int accesses [LANES], logic pending [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      if (pending[lane] && first_accesses[lane] == accesses[lane])
        fail($sformatf("ingest%0d took no beat in the first cycle after the %s", lane, reset_name));
  endtask

  task automatic wait_ready_again();
    int waited;
    waited = 0;
    while (!(ingest_tready[0] === 1'b1 && ingest_tready[1] === 1'b1 && ingest_tready[2] === 1'b1 && ingest_tready[3] === 1'b1)
           && waited < 20000) begin
      @(negedge ingest_side_clock);
      waited++;
    end
    @(negedge ingest_side_clock);
    @(negedge ingest_side_clock);
  endtask

  task automatic check_ready_low(string reset_name);
    #(0.05 * period_ns);
    for (int lane = 0; lane < LANES; lane++)
      if (ingest_tready[lane] !== 1'b0)
        fail($sformatf("M6: ingest%0d_tready is %b just after the %s assertion", lane, ingest_tready[lane], reset_name));
  endtask

  // held lanes offer their next entry once the reset is asserted
  task automatic ingest_reset_pulse();
    int accesses [LANES];
    logic pending [LANES];
    wait_quiet_point();
    for (int lane = 0; lane < LANES; lane++)
      accesses[lane] = first_accesses[lane];
    note($sformatf("ingest reset at entries %0d %0d %0d %0d", position[0], position[1], position[2], position[3]));
    if (!first_markers_seen()) begin
      lane_source[0].source.restart_seek();
      lane_source[1].source.restart_seek();
      lane_source[2].source.restart_seek();
      lane_source[3].source.restart_seek();
    end
    rst_ingest_n = 1'b0;
    check_ready_low("ingest reset");
    holding = 1'b0;
    repeat (12)
      @(negedge ingest_side_clock);
    for (int lane = 0; lane < LANES; lane++)
      pending[lane] = ingest_tvalid[lane];
    wait_quiet_point();
    rst_ingest_n = 1'b1;
    wait_ready_again();
    check_first_access("ingest reset", accesses, pending);
  endtask

  task automatic core_reset_pulse();
    int accesses [LANES];
    logic pending [LANES];
    wait_quiet_point();
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane] = ingest_tvalid[lane];
      accesses[lane] = first_accesses[lane];
    end
    note($sformatf("core reset at entries %0d %0d %0d %0d", position[0], position[1], position[2], position[3]));
    rst_core_n = 1'b0;
    comparing = 1'b1;
    check_ready_low("core reset");
    wait_core_cycles(16);
    wait_quiet_point();
    rst_core_n = 1'b1;
    wait_ready_again();
    check_first_access("core reset", accesses, pending);
  endtask

  // the reset point: lane meta[19] at entry meta[20], or every lane held at its entry in meta[21 + lane]
  // and its FIFO read
  task automatic reset_when_reached(logic core);
    int lane;
    int entry;
    if (meta[18] != 32'd1)
      fail("the case names no reset point");
    lane = int'(meta[19]);
    entry = int'(meta[20]);
    if (holding) begin
      while (position[0] != hold_entry[0] || position[1] != hold_entry[1] || position[2] != hold_entry[2]
             || position[3] != hold_entry[3])
        @(negedge ingest_side_clock);
      wait_core_cycles(64);
    end
    while (position[lane] < entry)
      @(negedge ingest_side_clock);
    if (core)
      core_reset_pulse();
    else
      ingest_reset_pulse();
  endtask

  task automatic read_status(int select, output logic [15:0] value);
    @(negedge core_side_clock);
    status_select = 4'(select);
    wait_core_cycles(4);
    value = status_count;
  endtask

  task automatic check_counters_zero();
    logic [15:0] value;
    for (int select = 0; select < 16; select++) begin
      read_status(select, value);
      if (value !== 16'h0)
        fail($sformatf("status counter %0d reads %h after the core reset, not 0", select, value));
    end
  endtask

  task automatic check_counters();
    logic [15:0] value;
    int compared;
    compared = 0;
    for (int select = 0; select < 16; select++) begin
      read_status(select, value);
      if ($isunknown(value)) begin
        fail($sformatf("status counter %0d is unknown", select));
      end else if (meta[2 + select] != 32'hffff_ffff) begin
        compared++;
        if ({16'h0, value} != meta[2 + select])
          fail($sformatf("status counter %0d reads %0d, expected %0d", select, value, meta[2 + select]));
      end
    end
    note($sformatf("%0d status counters compared", compared));
  endtask

  // all beats in, every expected readout done, then a quiet spell with no further readout
  task automatic wait_case_end(int quiet = 3000);
    while (!(exhausted[0] && exhausted[1] && exhausted[2] && exhausted[3] && readouts_finished >= expected_readouts && !readout_busy))
      @(negedge core_side_clock);
    wait_core_cycles(quiet);
    if (readouts_started != expected_readouts)
      fail($sformatf("%0d readouts since the core reset, expected %0d", readouts_started, expected_readouts));
    if (frames_checked != checked_frames)
      fail($sformatf("%0d frames compared, expected %0d", frames_checked, checked_frames));
  endtask

  // watchdog limit, several times what the beats and readouts need
  task automatic start_sources(int gaps, int pattern);
    time_limit = $realtime + core_cycle_ns * (20000.0 + 2.0 * case_beats + 8000.0 * expected_readouts);
    gap_percent = gaps;
    readout_pattern = pattern;
    sources_running = 1'b1;
  endtask

  task automatic replay(string name, int gaps, int pattern);
    load_case(name);
    power_up();
    start_sources(gaps, pattern);
    wait_case_end();
    check_counters();
  endtask

  // point beats accepted per core cycle from the first to the last accepted point beat, readout cycles excluded
  task automatic measure_rate(output real rate);
    longint cycles;
    rate = 0.0;
    cycles = (last_point_cycle - first_point_cycle + 1) - (last_point_readout - first_point_readout);
    if (first_point_cycle < 0 || cycles <= 0) begin
      fail("no point beats were accepted");
      return;
    end
    rate = real'(points_total - points_base) / real'(cycles);
    note($sformatf("%0d point beats in %0d core cycles outside readout (%0d cycles of readout excluded)",
                   points_total - points_base, cycles, last_point_readout - first_point_readout));
  endtask

  task automatic print_rate();
    real rate;
    measure_rate(rate);
    if (rate > 0.0)
      $display("FIGURE points_per_cycle %0.3f", rate);
  endtask

  // four lidars at the full rate (phase_locked, turning, aimed_mixed, lagging): at least 2.4 points per core
  // cycle, measured as the workload's figure but not printed as it
  localparam real REPLAY_RATE = 2.4;

  // a replay after others in the same run is measured from its own first point beat
  task automatic restart_rate();
    points_base = points_total;
    first_point_cycle = -1;
  endtask

  task automatic check_replay_rate(string name);
    real rate;
    measure_rate(rate);
    note($sformatf("%s rate %0.3f points per core cycle (at least %0.1f)", name, rate, REPLAY_RATE));
    if (rate < REPLAY_RATE)
      fail($sformatf("%s rate %0.3f points per core cycle is below %0.1f", name, rate, REPLAY_RATE));
  endtask

  task automatic rate_run(string name);
    restart_rate();
    replay(name, 0, READY_HIGH);
    check_replay_rate(name);
  endtask

  // The lagging case is replayed with clk_ingest at exactly 750 MHz from LAGGING_PHASES phases, which step
  // evenly over the 4 ns in which clk_ingest and a 1.0 GHz clk_core return to the same phase. Replay k starts
  // clk_ingest with a rising edge 0.1 ns plus k times 4 ns over LAGGING_PHASES after a rising clk_core edge,
  // and the reset sequence follows.
  localparam int LAGGING_PHASES = 6;
  localparam real LAGGING_SPAN = 4.0;
  localparam real LAGGING_OFFSET = 0.1;

  task automatic lagging_run();
    real phase;
    load_case("lagging");
    for (int start = 0; start < LAGGING_PHASES; start++) begin
      rewind_sources();
      restart_rate();
      ingest_running = 1'b0;
      ratio_running = 1'b0;
      #(4.0 * LAGGING_SPAN);
      ratio_ingest = 1'b1;
      core_running = 1'b1;
      phase = LAGGING_OFFSET + LAGGING_SPAN * real'(start) / real'(LAGGING_PHASES);
      @(posedge clk_core);
      #(phase);
      ratio_running = 1'b1;
      note($sformatf("lagging start %0d: clk_ingest rises %0.3f ns after a rising clk_core edge", start, phase));
      power_up();
      ingest_running = 1'b0;
      start_sources(0, READY_HIGH);
      wait_case_end();
      check_counters();
      check_replay_rate($sformatf("lagging start %0d", start));
    end
    ratio_running = 1'b0;
  endtask

  // The other lanes flood one bank while one lane waits on it. While an input waits, at most 18 points of other
  // inputs enter the bank queue, so over WAIT_WINDOW core cycles, in which the bank takes one point every two
  // cycles less what its queue can absorb, the waiting input is taken at least once in every 19 points. Each
  // take frees a place in the waiting lane's FIFO, less what the lane and its VOQ can hold beyond a full FIFO.
  localparam int WAIT_WINDOW = 6000;
  localparam int OTHERS_WHILE_WAITING = 18;
  localparam int QUEUE_SLACK = 9;
  localparam int LANE_SLACK = 67;
  localparam int WAIT_MINIMUM = (WAIT_WINDOW / 2 - QUEUE_SLACK) / (OTHERS_WHILE_WAITING + 1) - LANE_SLACK;

  // The waiting lane first sends marker 0, its five-beat configuration packet and WAIT_LEAD_IN points to the
  // other banks of the partition, which are taken without contention and keep it out of first place. Its
  // FIFO counts as full for the window only once it has sent a FIFO and LANE_SLACK entries beyond the lead-in,
  // so that no lead-in point is left in the lane. The run fails if that has not happened WAIT_WINDOW cycles
  // after the lead-in left the FIFO, because the bound gives at least WAIT_MINIMUM transfers in that time, more
  // than the LANE_SLACK needed.
  localparam int WAIT_LEAD_IN = 1600;
  localparam int WAIT_LEAD_IN_ENTRIES = 1 + 5 + WAIT_LEAD_IN;
  localparam int WAIT_OPENING = WAIT_LEAD_IN_ENTRIES + FIFO_DEPTH + LANE_SLACK;

  // tvalid high and tready low once the lane has sent at least a FIFO's worth of entries
  function automatic logic lane_full(int lane);
    return ingest_tvalid[lane] === 1'b1 && ingest_tready[lane] === 1'b0 && position[lane] >= FIFO_DEPTH;
  endfunction

  // "0, 1 and 3" for lane 2
  function automatic string other_lanes(int waiting);
    string text;
    int count;
    text = "";
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != waiting) begin
        text = {text, count == 0 ? "" : count == LANES - 2 ? " and " : ", ", $sformatf("%0d", lane)};
        count++;
      end
    return text;
  endfunction

  task automatic bank_wait_run(string name, int waiting);
    logic full [LANES];
    logic flooding;
    logic stalled;
    string others;
    longint lead_in_cycle;
    int lead_in_position;
    longint start_cycle;
    int start_points;
    int taken;
    others = other_lanes(waiting);
    load_case(name);
    power_up();
    start_sources(0, READY_HIGH);

    // the window opens once every lane's FIFO has filled, the waiting lane's with no lead-in point left
    full = '{1'b0, 1'b0, 1'b0, 1'b0};
    lead_in_cycle = -1;
    lead_in_position = 0;
    while (!(full[0] && full[1] && full[2] && full[3]) && !exhausted[waiting] && $realtime < time_limit
           && !(lead_in_cycle >= 0 && core_cycles >= lead_in_cycle + WAIT_WINDOW)) begin
      @(negedge ingest_side_clock);
      for (int lane = 0; lane < LANES; lane++)
        if (lane_full(lane) && (lane != waiting || position[lane] >= WAIT_OPENING))
          full[lane] = 1'b1;
      if (lead_in_cycle < 0 && lane_full(waiting) && position[waiting] >= WAIT_LEAD_IN_ENTRIES + FIFO_DEPTH) begin
        lead_in_cycle = core_cycles;
        lead_in_position = position[waiting];
      end
    end
    start_cycle = core_cycles;
    start_points = points[waiting];
    stalled = !full[waiting] && lead_in_cycle >= 0 && core_cycles >= lead_in_cycle + WAIT_WINDOW;

    // and closes with the waiting lane's FIFO full again
    while (!stalled && core_cycles < start_cycle + WAIT_WINDOW && !exhausted[waiting])
      @(negedge core_side_clock);
    while (!stalled && !lane_full(waiting) && !exhausted[waiting] && core_cycles < start_cycle + 2 * WAIT_WINDOW)
      @(negedge ingest_side_clock);
    taken = points[waiting] - start_points;
    flooding = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != waiting && !exhausted[lane])
        flooding = 1'b1;

    if (stalled && flooding)
      fail($sformatf("%s: lane %0d transferred %0d entries in %0d core cycles after its lead-in had left its FIFO while lanes %s flooded its bank, below the %0d that the wait bound gives",
                     name, waiting, position[waiting] - lead_in_position, core_cycles - lead_in_cycle, others,
                     WAIT_MINIMUM));
    else if (!(full[0] && full[1] && full[2] && full[3]))
      fail($sformatf("%s: the FIFOs of lanes %b%b%b%b never filled, so the wait bound cannot be checked", name,
                     full[3], full[2], full[1], full[0]));
    else if (!lane_full(waiting))
      fail($sformatf("%s: lane %0d had no point left or its FIFO was not full at the window's end, so the wait bound cannot be checked",
                     name, waiting));
    else if (!flooding)
      fail($sformatf("%s: lanes %s had sent their last point before the window's end, so the wait bound cannot be checked",
                     name, others));
    else begin
      note($sformatf("%s: lane %0d transferred %0d point beats in %0d core cycles of the flood (at least %0d)", name,
                     waiting, taken, core_cycles - start_cycle, WAIT_MINIMUM));
      if (taken < WAIT_MINIMUM)
        fail($sformatf("%s: lane %0d transferred %0d point beats in %0d core cycles while lanes %s flooded its bank, below the %0d that the wait bound gives",
                       name, waiting, taken, core_cycles - start_cycle, others, WAIT_MINIMUM));
    end

    wait_case_end(300);
    check_counters();
  endtask

  function automatic logic [79:0] lane_entry(int lane, int index);
    case (lane)
      0: return lane_source[0].source.entry_at(index);
      1: return lane_source[1].source.entry_at(index);
      2: return lane_source[2].source.entry_at(index);
      default: return lane_source[3].source.entry_at(index);
    endcase
  endfunction

  // the entry after a lane's marker of this number, or its end
  function automatic int entry_after_marker(int lane, logic [7:0] number);
    logic [79:0] entry;
    for (int index = 0; index < ENTRIES; index++) begin
      entry = lane_entry(lane, index);
      if (entry[79:72] != 8'h00)
        return index;
      if (entry[63:62] == 2'b01 && entry[7:0] == number)
        return index + 1;
    end
    return ENTRIES;
  endfunction

  function automatic logic lanes_held();
    return position[0] == hold_entry[0] && position[1] == hold_entry[1] && position[2] == hold_entry[2]
        && position[3] == hold_entry[3];
  endfunction

  // Every lane is held at the first point of the next frame until the image before has been read out and
  // 64 more cycles have passed, and the first frame until the initialization sweep has ended.
  task automatic frame_end_run();
    load_case("frame_end");
    rewind_sources();
    for (int lane = 0; lane < LANES; lane++)
      hold_entry[lane] = entry_after_marker(lane, 8'd0);
    holding = 1'b1;
    power_up();
    first_beats_timed = 0;
    first_beat_timed = 1'b1;
    start_sources(0, READY_HIGH);
    wait_core_cycles(300);
    for (int frame = 1; frame <= expected_readouts; frame++) begin
      while (!(readouts_finished == frame - 1 && !readout_busy && lanes_held()))
        @(negedge core_side_clock);
      wait_core_cycles(64);
      for (int lane = 0; lane < LANES; lane++)
        hold_entry[lane] = entry_after_marker(lane, 8'(frame));
    end
    holding = 1'b0;
    wait_case_end();
    first_beat_timed = 1'b0;
    check_counters();
    if (first_beats_timed != expected_readouts)
      fail($sformatf("frame_end: the first beat was timed in %0d of %0d readouts", first_beats_timed, expected_readouts));
  endtask

  // Ingest resets shorter than a clk_ingest period, placed from a rising clk_ingest edge: assertion offset and
  // length in ns. The last two hold one rising clk_ingest edge, the others none.
  localparam int INGEST_PULSES = 8;
  localparam real PULSE_OFFSETS [INGEST_PULSES] = '{0.15, 0.35, 0.55, 0.8, 1.0, 0.2, 0.7, 0.4};
  localparam real PULSE_WIDTHS [INGEST_PULSES] = '{1.05, 0.8, 0.3, 0.4, 0.15, 0.6, 1.1, 1.2};

  // An ingest reset asserted about offset ns after the rising clk_ingest edge at rise and held about width ns,
  // each end within 0.1 ns of its preferred time, in 10 ps steps, and 0.1 ns from every clock edge. Returns
  // found low when no such pulse holds as many rising clk_ingest edges as the preferred one.
  task automatic find_ingest_pulse(real rise, real offset, real width, output real start, output real length,
                                   output logic found);
    real period;
    int edges;
    period = ingest_clock.period();
    edges = int'($floor((offset + width) / period));
    found = 1'b0;
    for (int step = 0; step <= 20 && !found; step++) begin
      start = offset + 0.01 * real'((step + 1) / 2) * (step % 2 == 1 ? 1.0 : -1.0);
      if (start < 0.1 || rise + start < $realtime + 0.001)
        continue;
      for (int size = 0; size <= 20 && !found; size++) begin
        length = width + 0.01 * real'((size + 1) / 2) * (size % 2 == 1 ? 1.0 : -1.0);
        if (length < 0.0999 || int'($floor((start + length) / period)) != edges)
          continue;
        found = quiet_at(rise + start) && quiet_at(rise + start + length);
      end
    end
  endtask

  // Every lane is held at its entry of the pulse, and 300 core cycles after the readout of the frame before, lane
  // sync has read its FIFO. Every tready is then high. The reset is asserted, and every lane offers its held entry
  // through it, so tvalid is high while the port is closed. The held entry must be taken in the first cycle in
  // which tready is high again, and that cycle must meet the lower bound of the first transfer after a reset.
  task automatic short_ingest_reset(int pulse);
    int accesses [LANES];
    logic pending [LANES];
    real start;
    real length;
    real rise;
    logic found;
    while (!(lanes_held() && readouts_finished == pulse && !readout_busy))
      @(negedge core_side_clock);
    wait_core_cycles(300);
    @(negedge ingest_side_clock);
    for (int lane = 0; lane < LANES; lane++)
      if (ingest_tready[lane] !== 1'b1)
        fail($sformatf("ingest pulse %0d: ingest%0d_tready is %b before the reset, so the pulse does not meet an open port",
                       pulse, lane, ingest_tready[lane]));

    found = 1'b0;
    for (int cycle = 0; cycle < 16 && !found; cycle++) begin
      @(posedge clk_ingest);
      rise = $realtime;
      find_ingest_pulse(rise, PULSE_OFFSETS[pulse], PULSE_WIDTHS[pulse], start, length, found);
    end
    if (!found) begin
      fail($sformatf("ingest pulse %0d: no place for an ingest reset of %0.3f ns at %0.3f ns after a rising clk_ingest edge",
                     pulse, PULSE_WIDTHS[pulse], PULSE_OFFSETS[pulse]));
      return;
    end

    #(rise + start - $realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      accesses[lane] = first_accesses[lane];
      pending[lane] = 1'b1;
    end
    rst_ingest_n = 1'b0;
    if (pulse + 1 < INGEST_PULSES)
      for (int lane = 0; lane < LANES; lane++)
        hold_entry[lane] = int'(meta[21 + LANES * (pulse + 1) + lane]);
    else
      holding = 1'b0;
    check_ready_low("ingest reset");
    #(rise + start + length - $realtime);
    rst_ingest_n = 1'b1;
    note($sformatf("ingest pulse %0d: ingest reset from %0.3f to %0.3f ns, %0.3f ns after the rising clk_ingest edge at %0.3f ns, at entries %0d %0d %0d %0d",
                   pulse, rise + start, $realtime, start, rise, position[0], position[1], position[2], position[3]));
    wait_ready_again();
    check_first_access($sformatf("ingest pulse %0d", pulse), accesses, pending);
  endtask

  task automatic ingest_pulse_run();
    load_case("ingest_pulse");
    if (meta[18] != INGEST_PULSES)
      fail($sformatf("the ingest_pulse case holds %0d resets, the run places %0d", meta[18], INGEST_PULSES));
    for (int lane = 0; lane < LANES; lane++)
      hold_entry[lane] = int'(meta[21 + lane]);
    holding = 1'b1;
    power_up();

    // no input is taken during the initialization sweep, so the first pulse waits until it has ended
    wait_core_cycles(300);
    start_sources(0, READY_HIGH);
    for (int pulse = 0; pulse < INGEST_PULSES; pulse++)
      short_ingest_reset(pulse);
    wait_case_end();
    check_counters();
  endtask

  // readout_tready high, low at row boundaries, then random, each on a fresh replay
  task automatic readout_run();
    load_case("readout");
    for (int pass = 0; pass < 3; pass++) begin
      rewind_sources();
      power_up();
      start_sources(0, pass == 0 ? READY_HIGH : pass == 1 ? READY_ROW_GAPS : READY_RANDOM);
      wait_case_end();
      check_counters();
    end
  endtask

  task automatic workload_run();
    replay("workload", 0, READY_HIGH);
    print_rate();
  endtask

  // in core_reset the expected frames are those after the reset in mid-traffic
  task automatic reset_run(string name, logic core);
    rewind_sources();
    load_case(name);
    comparing = !core;
    holding = meta[21] != 32'hffff_ffff;
    for (int lane = 0; lane < LANES; lane++)
      hold_entry[lane] = int'(meta[21 + lane]);
    power_up();
    start_sources(0, READY_HIGH);
    reset_when_reached(core);
    wait_case_end();
    check_counters();
  endtask

  // status_count is 0 from the second rising clk_core edge after the release of a core reset of any length.
  // The counter at select has counted; the reset is asserted about 0.3 ns after a rising edge and held width ns.
  // The lanes have sent their last entries and are rewound before the reset, so nothing counts again until the
  // case is replayed.
  task automatic pulse_clears_status(int select, string kind, real width, real width_slack);
    logic [15:0] value;
    read_status(select, value);
    if (value === 16'h0 || $isunknown(value))
      fail($sformatf("status counter %0d reads %h before the %s core reset; the check needs a count", select, value, kind));
    rewind_sources();
    next_core_reset(0.3, 0.15, width, width_slack);
    note($sformatf("%s core reset from %0.3f to %0.3f ns with status_select %0d at count %0d", kind, pulse_start,
                   pulse_end, select, value));
    repeat (2)
      @(posedge core_side_clock);
    for (int edge_number = 2; edge_number < 14; edge_number++) begin
      @(negedge core_side_clock);
      if (status_count !== 16'h0)
        fail($sformatf("status_count (select %0d) is %h after rising clk_core edge %0d from the release of a %s core reset, not 0",
                       select, status_count, edge_number, kind));
      @(posedge core_side_clock);
    end
  endtask

  // the status_pulse case after a core reset: every lane's entries in, the counters settled and exact
  task automatic count_status_pulse();
    start_sources(0, READY_HIGH);
    while (!(exhausted[0] && exhausted[1] && exhausted[2] && exhausted[3]))
      @(negedge core_side_clock);
    wait_core_cycles(400);
    if (readouts_started != 0)
      fail($sformatf("%0d readouts in the status_pulse case, expected none", readouts_started));
    check_counters();
  endtask

  // Replays from a time at which clk_core and clk_ingest rise together, so that every replay of a case with no
  // ingest gaps and readout_tready high meets the clocks in the same phase and takes the same cycles. Cycle n
  // of the replay starts at the rising clk_core edge aligned_start + n periods.
  real aligned_start = 0.0;

  function automatic longint common_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic wait_common_edge();
    longint core_ps;
    longint ingest_ps;
    longint common_ps;
    longint now_ps;
    real now;
    core_ps = longint'($rtoi(core_clock.period() * 1000.0 + 0.5));
    ingest_ps = longint'($rtoi(ingest_clock.period() * 1000.0 + 0.5));
    common_ps = core_ps / common_divisor(core_ps, ingest_ps) * ingest_ps;
    now = $realtime;
    now_ps = longint'($rtoi(now * 1000.0 + 0.5));
    #(real'((now_ps / common_ps + 1) * common_ps - now_ps) / 1000.0);
    aligned_start = $realtime;
    if (edge_distance(aligned_start, core_rise, core_clock.period(), core_clock.high_time) > 0.0005
        || edge_distance(aligned_start, ingest_rise, ingest_clock.period(), ingest_clock.high_time) > 0.0005)
      fail($sformatf("the replay at %0.3f ns is not at a rising edge of both clk_core and clk_ingest", aligned_start));
  endtask

  task automatic aligned_replay();
    rewind_sources();
    wait_common_edge();
    power_up();
    start_sources(0, READY_HIGH);
  endtask

  function automatic real cycle_start(int cycle);
    return aligned_start + real'(cycle) * core_clock.period();
  endfunction

  // the cycle of the replay in which the first beat of readout frame 0 is at the port
  task automatic first_beat_cycle(output int cycle);
    real now;
    cycle = -1;
    while (readout_tvalid !== 1'b1 && $realtime < time_limit)
      @(negedge core_side_clock);
    if (readout_tvalid === 1'b1) begin
      now = $realtime;
      cycle = int'($floor((now - aligned_start) / core_clock.period()));
    end
    else
      fail("no readout in readout_reset");
  endtask

  // Readout frame 0 of readout_reset (frame 1) has its first beat at the port in cycle first_beat and its first
  // index in cycle first_beat - READOUT_LATENCY (the specification, Frame end and readout). A core reset in
  // mid-readout, with readout_tready high, once the readout has run for 20 cycles: readout_tvalid low from the
  // assertion (readout_sink), then frame 3 and the counters exact.
  localparam int READOUT_LATENCY = 6;

  task automatic reset_in_readout(int expected, string kind, real width, real width_slack, output int first_beat);
    comparing = 1'b0;
    aligned_replay();
    first_beat_cycle(first_beat);
    if (expected >= 0 && first_beat != expected)
      fail($sformatf("the first readout beat came in cycle %0d of the replay, not %0d as before: replays do not repeat",
                     first_beat, expected));
    note($sformatf("readout frame 0: first beat in cycle %0d of the replay, first index in cycle %0d", first_beat,
                   first_beat - READOUT_LATENCY));
    #(cycle_start(first_beat + 20) - $realtime);
    if (readout_tvalid !== 1'b1 || readout_tready !== 1'b1 || readouts_started != 1)
      fail($sformatf("no readout in progress for the %s core reset in mid-readout", kind));
    comparing = 1'b1;
    next_core_reset(0.3, 0.1, width, width_slack);
    note($sformatf("%s core reset in mid-readout from %0.3f to %0.3f ns, %0d cycles after the first beat", kind,
                   pulse_start, pulse_end, int'($floor((pulse_start - cycle_start(first_beat)) / core_clock.period()))));
  endtask

  // a core reset asserted in cycle first_beat - READOUT_LATENCY + offset, between the first index and the
  // first beat, then frame 3 and the counters exact
  task automatic reset_at_readout_start(int first_beat, int offset, real width);
    logic placed;
    int cycle;
    comparing = 1'b1;
    aligned_replay();
    cycle = first_beat - READOUT_LATENCY + offset;
    #(cycle_start(cycle) - $realtime);
    if (readouts_started != 0)
      fail("the readout began before the core reset meant for its start");
    place_core_reset(cycle_start(cycle), 0.3, 0.6, width, width < 0.1 ? 0.0 : 0.3, placed);
    if (!placed)
      fail($sformatf("no place for a core reset of %0.3f ns in cycle %0d", width, cycle));
    else
      note($sformatf("core reset from %0.3f to %0.3f ns, %0.3f ns into cycle %0d of readout frame 0's first %0d",
                     pulse_start, pulse_end, pulse_start - cycle_start(cycle), offset, READOUT_LATENCY));
    wait_case_end(300);
    check_counters();
  endtask

  task automatic readout_reset_run();
    int first_beat;
    int again;
    load_case("readout_reset");

    // the cycle of the first beat of readout frame 0, then a core reset of three edges in mid-readout
    reset_in_readout(-1, "three-edge", 3.0, 0.3, first_beat);
    wait_case_end(300);
    check_counters();

    // 20 ps in every cycle from the first index to the first beat, 5 ns from the index's cycle, and one that
    // holds one rising edge
    for (int offset = 0; offset < READOUT_LATENCY; offset++)
      reset_at_readout_start(first_beat, offset, 0.02);
    reset_at_readout_start(first_beat, 0, 5.0);
    reset_at_readout_start(first_beat, 2, 1.0);

    // the replay repeats its cycles: the first beat in the same cycle again, then a short core reset in
    // mid-readout
    reset_in_readout(first_beat, "short", 0.4, 0.25, again);
    wait_case_end();
    check_counters();
  endtask

  task automatic status_run();
    load_case("status");
    power_up();
    wait_core_cycles(8);
    check_counters_zero();
    start_sources(15, READY_RANDOM);
    wait_case_end();
    check_counters();

    // short core resets: with no rising clk_core edge inside at every select that status_pulse counts, the
    // first after the status case, then with one edge and with four edges inside
    pulse_clears_status(0, "short", 0.4, 0.25);
    load_case("status_pulse");
    for (int select = 1; select < 16; select++) begin
      if (meta[2 + select] == 32'h0)
        continue;
      count_status_pulse();
      pulse_clears_status(select, "short", 0.4, 0.25);
    end
    count_status_pulse();
    pulse_clears_status(0, "one-edge", 1.0, 0.3);
    count_status_pulse();
    pulse_clears_status(0, "four-edge", 4.0, 0.3);
    count_status_pulse();
  endtask

  // one scan enable change in the middle of ring state offset. The change reaches the generator at the
  // second rising edge of clk_test after it, and the revolution that holds that edge (a revolution starts
  // at the edge that begins ring state 0) completes before the held one, so a change in states 0 and 1
  // holds the first revolution after the reference edge and a change in states 2 and 3 the second.
  task automatic toggle_scan_enable(int offset);
    real test_period;
    real reference;
    int pulses_before;
    int gaps_before;
    int held;
    int expected;
    test_period = test_clock.period();
    expected = offset < 2 ? 1 : 2;
    @(posedge test_shift_clock);
    reference = $realtime;
    #((real'(offset) + 0.5) * test_period);
    pulses_before = shift_pulses;
    gaps_before = shift_gaps;
    test_scan_en = !test_scan_en;
    #(24.0 * test_period);
    if (shift_gaps - gaps_before != 1 || shift_pulses - pulses_before != 5) begin
      fail($sformatf("test_scan_en to %b in ring state %0d: %0d test_shift_clock pulses and %0d held revolutions in six revolutions, expected 5 and 1",
                     test_scan_en, offset, shift_pulses - pulses_before, shift_gaps - gaps_before));
    end else begin
      held = int'((shift_monitor.gap_end - reference) / (4.0 * test_period)) - 1;
      if (held != expected)
        fail($sformatf("test_scan_en to %b in ring state %0d: revolution %0d after the last ring state 0 edge is held, expected %0d",
                       test_scan_en, offset, held, expected));
    end
    #(8.0 * test_period);
  endtask

  // capture: every flop on clk_shift0, the case replayed against test_shift_clock with clk_core and
  // clk_ingest stopped
  task automatic capture_replay(string name);
    shift_settled = 1'b0;
    test_scan_en = 1'b0;
    @(negedge test_shift_clock);
    capture = 1'b1;
    core_cycle_ns = 4.0 * test_clock.period();
    ingest_cycle_ns = core_cycle_ns;
    rewind_sources();
    load_case(name);
    power_up();
    start_sources(0, READY_HIGH);
    wait_case_end();
    check_counters();
  endtask

  task automatic shift_run();
    core_running = 1'b1;
    ingest_running = 1'b1;
    power_up();
    wait_core_cycles(400);

    // test session, scan enable changes at each ring state with clk_core running, then stopped
    judging = 1'b0;
    wait_quiet_point();
    test_scan_en = 1'b1;
    test_mode = 1'b1;
    test_running = 1'b1;
    #(24.0 * test_clock.period() + 0.25 * period_ns);
    shift_settled = 1'b1;
    for (int change = 0; change < 8; change++) begin
      if (change == 4) begin
        core_running = 1'b0;
        ingest_running = 1'b0;
      end
      toggle_scan_enable((change + change / 4) % 4);
    end
    if (shift_pulses == 0)
      fail("test_shift_clock never rose in test mode");

    // capture replay, then shift again for four revolutions
    capture_replay("config");
    judging = 1'b0;
    test_scan_en = 1'b1;
    #(16.0 * test_clock.period());

    // functional mode with clk_test stopped and test_scan_en left high
    @(negedge test_shift_clock);
    #(0.25 * test_clock.period());
    test_running = 1'b0;
    capture = 1'b0;
    core_cycle_ns = core_clock.period();
    ingest_cycle_ns = ingest_clock.period();
    test_scan_en = 1'b1;
    core_running = 1'b1;
    ingest_running = 1'b1;
    #(2.0 * test_clock.period());
    test_mode = 1'b0;
    #(0.25 * period_ns);
    if (test_shift_clock !== 1'b0)
      fail($sformatf("test_shift_clock is %b after test_mode fell", test_shift_clock));
    wait_core_cycles(4);
    rewind_sources();
    load_case("geometry_cut");
    power_up();
    start_sources(0, READY_HIGH);
    wait_case_end();
    check_counters();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    // +period_ns sets clk_core alone, so that each grade runs at its own core clock; clk_ingest and clk_test
    // keep their own periods at every grade
    core_clock.set_period(period_ns);
    ingest_clock.set_period(1.333);
    test_clock.set_period(2.5);
    core_cycle_ns = core_clock.period();
    ingest_cycle_ns = ingest_clock.period();
    shift_monitor.set_period(test_clock.period());
    note($sformatf("run %s, clk_core %0.3f ns, clk_ingest %0.3f ns, clk_test %0.3f ns", test_name, core_clock.period(),
                   ingest_clock.period(), test_clock.period()));

    case (test_name)
      "workload": workload_run();
      "geometry": begin
        replay("geometry_cut", 0, READY_HIGH);
        rewind_sources();
        replay("body", 0, READY_HIGH);
      end
      "ties": replay("ties", 20, READY_RANDOM);
      "config": replay("config", 10, READY_HIGH);
      "readout": begin
        readout_run();
        frame_end_run();
      end
      "markers": begin
        replay("markers", 20, READY_RANDOM);
        rewind_sources();
        replay("body_markers", 20, READY_RANDOM);
      end
      "ingest_reset": begin
        reset_run("ingest_reset", 1'b0);
        reset_run("ingest_reset_seek", 1'b0);
        rewind_sources();
        ingest_pulse_run();
      end
      "core_reset": begin
        reset_run("core_reset", 1'b1);
        readout_reset_run();
      end
      "status": status_run();
      "shift": shift_run();
      "phase_locked": begin
        rate_run("phase_locked");
        rewind_sources();
        bank_wait_run("bank_wait", 3);
        rewind_sources();
        bank_wait_run("bank_wait_partition0", 2);
        rewind_sources();
        rate_run("turning");
        rewind_sources();
        bank_wait_run("bank_wait_bank0", 3);
        rewind_sources();
        rate_run("aimed_mixed");
      end
      "lagging": lagging_run();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
