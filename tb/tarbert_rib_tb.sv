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
  wire clk_ingest;
  wire clk_test;

  clock_source core_clock (
    .running(core_running),
    .clock(clk_core)
  );

  clock_source ingest_clock (
    .running(ingest_running),
    .clock(clk_ingest)
  );

  clock_source test_clock (
    .running(test_running),
    .clock(clk_test)
  );

  // design inputs
  logic rst_core_n = 1'b1;
  logic rst_ingest_n = 1'b1;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [35:0] test_scan_in = '0;
  logic [3:0] status_select = '0;
  wire [35:0] test_scan_out;
  wire test_shift_clock;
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
  int read_count = 0;
  logic [7:0] read_frame = 8'h0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_source
    ingest_source #(
      .LANE(lane),
      .ENTRIES(ENTRIES),
      .FIFO_DEPTH(FIFO_DEPTH)
    ) source (
      .clock(clk_ingest),
      .core_reset_n(rst_core_n),
      .ingest_reset_n(rst_ingest_n),
      .judging(judging),
      .running(sources_running),
      .gap_percent(gap_percent),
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
    .clock(clk_core),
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
  longint first_point_cycle = -1;
  longint last_point_cycle = -1;
  longint first_point_readout = 0;
  longint last_point_readout = 0;
  logic frame_base_known = 1'b0;
  logic [7:0] frame_base = 8'h0;

  always @(negedge clk_core) begin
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

  // number of the frame that each readout closes, for the fifo bound of ingest_source
  always @(negedge clk_core) begin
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
      #(1000.0 * period_ns);
      progress = readouts_started + readouts_finished + shift_pulses;
      for (int lane = 0; lane < LANES; lane++)
        progress += position[lane];
      if (progress != last_progress) begin
        last_progress = progress;
        last_change = $realtime;
      end
      if ($realtime - last_change > 40000.0 * period_ns || $realtime > time_limit) begin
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
    while (!core_clock.quiet(0.1 * period_ns) || !ingest_clock.quiet(0.1 * period_ns) || !test_clock.quiet(0.1 * period_ns))
      #(0.05 * period_ns);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count)
      @(negedge clk_core);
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
    note($sformatf("case %s: %0d beats, %0d readouts, frames %0d to %0d compared", name, case_beats, expected_readouts,
                   meta[1], expected_readouts - 1));
  endtask

  // clocks on, both resets asserted and released
  task automatic power_up();
    core_running = 1'b1;
    ingest_running = 1'b1;
    #(0.25 * period_ns);
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    judging = 1'b1;
    wait_core_cycles(16);
    wait_quiet_point();
    rst_ingest_n = 1'b1;
    wait_core_cycles(4);
    wait_quiet_point();
    rst_core_n = 1'b1;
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
      @(negedge clk_ingest);
      waited++;
    end
    @(negedge clk_ingest);
    @(negedge clk_ingest);
  endtask

  task automatic check_ready_low(string reset_name);
    #(0.05 * period_ns);
    for (int lane = 0; lane < LANES; lane++)
      if (ingest_tready[lane] !== 1'b0)
        fail($sformatf("M6: ingest%0d_tready is %b just after the %s assertion", lane, ingest_tready[lane], reset_name));
  endtask

  task automatic ingest_reset_pulse();
    int accesses [LANES];
    logic pending [LANES];
    wait_quiet_point();
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane] = ingest_tvalid[lane];
      accesses[lane] = first_accesses[lane];
    end
    note($sformatf("ingest reset at entries %0d %0d %0d %0d", position[0], position[1], position[2], position[3]));
    rst_ingest_n = 1'b0;
    check_ready_low("ingest reset");
    repeat (12)
      @(negedge clk_ingest);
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

  // bench reset points: meta[18] resets, each as lane and entry in meta[19 + 2r] and meta[20 + 2r]
  task automatic reset_when_reached(logic core);
    int resets;
    int lane;
    int entry;
    resets = meta[18] == 32'hffff_ffff ? 0 : int'(meta[18]);
    if (resets == 0)
      fail("the case names no reset point");
    for (int reset = 0; reset < resets; reset++) begin
      lane = int'(meta[19 + 2 * reset]);
      entry = int'(meta[20 + 2 * reset]);
      while (position[lane] < entry)
        @(negedge clk_ingest);
      if (core)
        core_reset_pulse();
      else
        ingest_reset_pulse();
    end
  endtask

  task automatic read_status(int select, output logic [15:0] value);
    @(negedge clk_core);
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
  task automatic wait_case_end();
    while (!(exhausted[0] && exhausted[1] && exhausted[2] && exhausted[3] && readouts_finished >= expected_readouts && !readout_busy))
      @(negedge clk_core);
    wait_core_cycles(3000);
    if (readouts_started != expected_readouts)
      fail($sformatf("%0d readouts since the core reset, expected %0d", readouts_started, expected_readouts));
    if (frames_checked != checked_frames)
      fail($sformatf("%0d frames compared, expected %0d", frames_checked, checked_frames));
  endtask

  // watchdog limit, several times what the beats and readouts need
  task automatic start_sources(int gaps, int pattern);
    time_limit = $realtime + period_ns * (20000.0 + 2.0 * case_beats + 8000.0 * expected_readouts);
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

  task automatic print_rate();
    longint cycles;
    real rate;
    cycles = (last_point_cycle - first_point_cycle + 1) - (last_point_readout - first_point_readout);
    if (first_point_cycle < 0 || cycles <= 0) begin
      fail("no point beats were accepted");
      return;
    end
    rate = real'(points_total) / real'(cycles);
    note($sformatf("%0d point beats in %0d core cycles outside readout (%0d cycles of readout excluded)", points_total,
                   cycles, last_point_readout - first_point_readout));
    $display("FIGURE points_per_cycle %0.3f", rate);
  endtask

  // readout_tready high, low at row boundaries, then random, each on a fresh replay
  task automatic readout_run();
    load_case("readout");
    for (int pass = 0; pass < 3; pass++) begin
      sources_running = 1'b0;
      lane_source[0].source.rewind();
      lane_source[1].source.rewind();
      lane_source[2].source.rewind();
      lane_source[3].source.rewind();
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
    load_case(name);
    comparing = !core;
    power_up();
    start_sources(0, READY_HIGH);
    reset_when_reached(core);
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

  task automatic shift_run();
    load_case("geometry");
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

    // functional mode with clk_test stopped and test_scan_en left high
    @(negedge test_shift_clock);
    #(0.25 * test_clock.period());
    shift_settled = 1'b0;
    test_running = 1'b0;
    test_scan_en = 1'b1;
    core_running = 1'b1;
    ingest_running = 1'b1;
    #(2.0 * test_clock.period());
    test_mode = 1'b0;
    #(0.25 * period_ns);
    if (test_shift_clock !== 1'b0)
      fail($sformatf("test_shift_clock is %b after test_mode fell", test_shift_clock));
    wait_core_cycles(4);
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
    core_clock.set_period(period_ns);
    ingest_clock.set_period(1.333 * period_ns);
    test_clock.set_period(2.5 * period_ns);
    shift_monitor.set_period(test_clock.period());
    note($sformatf("run %s, clk_core %0.3f ns, clk_ingest %0.3f ns, clk_test %0.3f ns", test_name, core_clock.period(),
                   ingest_clock.period(), test_clock.period()));

    case (test_name)
      "workload": workload_run();
      "geometry": replay("geometry", 0, READY_HIGH);
      "ties": replay("ties", 20, READY_RANDOM);
      "config": replay("config", 10, READY_HIGH);
      "readout": readout_run();
      "markers": replay("markers", 20, READY_RANDOM);
      "ingest_reset": reset_run("ingest_reset", 1'b0);
      "core_reset": reset_run("core_reset", 1'b1);
      "status": status_run();
      "shift": shift_run();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
