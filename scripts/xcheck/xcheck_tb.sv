`timescale 1ns / 1ps

module xcheck_tb;

  logic [63:0]  ingest_tdata [4];
  logic [3:0]   ingest_tvalid = '0;
  logic [3:0]   ingest_tlast = '0;
  wire  [3:0]   ingest_tready;
  logic         clk_ingest = 1'b0;
  logic         rst_ingest_n = 1'b1;
  wire  [255:0] readout_tdata;
  wire          readout_tvalid;
  wire          readout_tlast;
  logic         readout_tready = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_test = 1'b0;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [35:0]  test_scan_in = '0;
  wire  [35:0]  test_scan_out;
  wire          test_shift_clock;
  logic [3:0]   status_select = '0;
  wire  [15:0]  status_count;

  tarbert_rib dut (
    .ingest0_tdata    (ingest_tdata[0]),
    .ingest0_tvalid   (ingest_tvalid[0]),
    .ingest0_tlast    (ingest_tlast[0]),
    .ingest0_tready   (ingest_tready[0]),
    .ingest1_tdata    (ingest_tdata[1]),
    .ingest1_tvalid   (ingest_tvalid[1]),
    .ingest1_tlast    (ingest_tlast[1]),
    .ingest1_tready   (ingest_tready[1]),
    .ingest2_tdata    (ingest_tdata[2]),
    .ingest2_tvalid   (ingest_tvalid[2]),
    .ingest2_tlast    (ingest_tlast[2]),
    .ingest2_tready   (ingest_tready[2]),
    .ingest3_tdata    (ingest_tdata[3]),
    .ingest3_tvalid   (ingest_tvalid[3]),
    .ingest3_tlast    (ingest_tlast[3]),
    .ingest3_tready   (ingest_tready[3]),
    .clk_ingest       (clk_ingest),
    .rst_ingest_n     (rst_ingest_n),
    .readout_tdata    (readout_tdata),
    .readout_tvalid   (readout_tvalid),
    .readout_tlast    (readout_tlast),
    .readout_tready   (readout_tready),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_test         (clk_test),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_shift_clock (test_shift_clock),
    .status_select    (status_select),
    .status_count     (status_count)
  );

  // clocks; clk_test runs in the test session only
  bit core_running = 1'b1;
  bit ingest_running = 1'b1;
  bit test_running = 1'b0;

  always #0.5 if (core_running) clk_core = ~clk_core;
  always #0.6665 if (ingest_running) clk_ingest = ~clk_ingest;
  always #1.25 if (test_running) clk_test = ~clk_test;

  // control outputs must be known whenever judging is on
  bit judging = 1'b0;
  int checks = 0;
  int unknowns = 0;

  task automatic judge(string name, logic [15:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_ingest) begin
    if (judging) begin
      for (int lane = 0; lane < 4; lane++)
        judge($sformatf("ingest%0d_tready", lane), 16'(ingest_tready[lane]));
    end
  end

  task automatic judge_core();
    judge("readout_tvalid", 16'(readout_tvalid));
    judge("readout_tlast", 16'(readout_tlast));
    judge("status_count", status_count);
    judge("test_shift_clock", 16'(test_shift_clock));
  endtask

  always @(negedge clk_core)
    if (judging)
      judge_core();

  // in a test session only the generator's output is defined
  bit judging_generator = 1'b0;

  always @(negedge clk_test)
    if (judging_generator)
      judge("test_shift_clock", 16'(test_shift_clock));

  // activity, so that the check does not pass on an idle design
  int accepted [4] = '{0, 0, 0, 0};
  int readout_beats = 0;
  int readout_frames = 0;

  always @(posedge clk_core)
    if (judging && readout_tvalid === 1'b1 && readout_tready) begin
      readout_beats++;
      if (readout_tlast === 1'b1)
        readout_frames++;
    end

  // readout sink
  always @(negedge clk_core)
    readout_tready <= ($urandom_range(0, 3) != 0);

  always @(negedge clk_core)
    status_select <= 4'($urandom());

  // one lane's stream: its marker, a transform of identity rotation, points, then the next marker
  logic [7:0] frame_number [4];
  int beat_index [4];
  localparam int POINTS_PER_FRAME = 160;
  localparam int BEATS_PER_FRAME = 1 + 5 + POINTS_PER_FRAME;

  function automatic logic [64:0] lane_beat(int lane, int index);
    int offset = index % BEATS_PER_FRAME;
    logic [15:0] x = 16'($signed($urandom_range(0, 4000)) - 2000);
    logic [15:0] y = 16'($signed($urandom_range(0, 4000)) - 2000);
    logic [15:0] z = 16'($signed($urandom_range(0, 600)) - 300);
    case (offset)
      0: return {1'b0, 2'b01, 54'd0, frame_number[lane] + 8'(index / BEATS_PER_FRAME)};
      1: return {1'b0, 2'b10, 62'd0};
      2: return {1'b0, 2'b11, 14'd0, 16'd0, 16'd0, 16'h4000};
      3: return {1'b0, 2'b11, 14'd0, 16'd0, 16'h4000, 16'd0};
      4: return {1'b0, 2'b11, 14'd0, 16'h4000, 16'd0, 16'd0};
      5: return {1'b1, 2'b11, 14'd0, 16'd0, 16'd0, 16'd0};
      default: return {1'b0, 2'b00, 14'd0, z, y, x};
    endcase
  endfunction

  bit streaming = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge clk_ingest) begin
      if (ingest_tvalid[lane] && ingest_tready[lane] === 1'b1) begin
        beat_index[lane]++;
        accepted[lane]++;
      end
      if (streaming && $urandom_range(0, 9) != 0) begin
        {ingest_tlast[lane], ingest_tdata[lane]} <= lane_beat(lane, beat_index[lane]);
        ingest_tvalid[lane] <= 1'b1;
      end else if (!(ingest_tvalid[lane] && ingest_tready[lane] !== 1'b1)) begin
        ingest_tvalid[lane] <= 1'b0;
      end
    end
  end

  // resets are asserted and released between clock edges
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.25;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      ingest_tdata[lane] = '0;
      frame_number[lane] = 8'(10 + lane);
      beat_index[lane] = 0;
    end

    // power-up: both resets, then the ingest reset released first
    #0.25;
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    core_cycles(16);
    rst_ingest_n = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    judging = 1'b1;

    // traffic, then each reset alone in mid-traffic
    streaming = 1'b1;
    core_cycles(6000);
    rst_ingest_n = 1'b0;
    core_cycles(12);
    rst_ingest_n = 1'b1;
    core_cycles(3000);
    rst_core_n = 1'b0;
    core_cycles(16);
    rst_core_n = 1'b1;
    core_cycles(3000);
    streaming = 1'b0;
    core_cycles(200);

    // test session: the core reset is asserted in functional mode and released on clk_test, then
    // shift and capture; the functional outputs carry scan data there, so only the generator's
    // output is judged
    rst_core_n = 1'b0;
    core_cycles(16);
    judging = 1'b0;
    test_scan_en = 1'b1;
    test_mode = 1'b1;
    test_running = 1'b1;
    core_running = 1'b0;
    ingest_running = 1'b0;
    repeat (16) @(posedge clk_test);
    #0.6;
    rst_core_n = 1'b1;
    judging_generator = 1'b1;
    repeat (200) @(posedge clk_test);
    #0.6;
    test_scan_en = 1'b0;
    repeat (200) @(posedge clk_test);
    #0.6;
    test_scan_en = 1'b1;
    repeat (100) @(posedge clk_test);

    // back to functional mode with clk_test stopped, through both resets, as a test session ends
    test_running = 1'b0;
    judging_generator = 1'b0;
    test_mode = 1'b0;
    core_running = 1'b1;
    ingest_running = 1'b1;
    rst_core_n = 1'b0;
    rst_ingest_n = 1'b0;
    core_cycles(16);
    rst_ingest_n = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    judging = 1'b1;
    streaming = 1'b1;
    core_cycles(1000);
    streaming = 1'b0;
    core_cycles(200);

    $display("beats accepted %0d %0d %0d %0d, %0d readout beats in %0d frames", accepted[0], accepted[1],
             accepted[2], accepted[3], readout_beats, readout_frames);
    $display("%0d control output samples, %0d unknown", checks, unknowns);
    if (checks == 0)
      $error("no control output was sampled");
    if (readout_frames == 0 || accepted[0] == 0 || accepted[1] == 0 || accepted[2] == 0 || accepted[3] == 0)
      $error("no traffic reached the readout");
    if (unknowns == 0 && checks > 0 && readout_frames > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
