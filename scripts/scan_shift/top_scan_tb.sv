`timescale 1ns / 1ps

module top_scan_tb;

  `include "chain_params.svh"

  logic [63:0]  ingest_tdata = '0;
  logic         ingest_tvalid = 1'b0;
  logic         ingest_tlast = 1'b0;
  wire  [3:0]   ingest_tready;
  logic         clk_ingest = 1'b0;
  logic         rst_ingest_n = 1'b0;
  wire  [255:0] readout_tdata;
  wire          readout_tvalid;
  wire          readout_tlast;
  logic         readout_tready = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_test = 1'b0;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [35:0]  test_scan_in = '0;
  wire  [35:0]  test_scan_out;
  wire          test_shift_clock;
  logic [3:0]   status_select = '0;
  wire  [15:0]  status_count;

  tarbert_rib dut (
    .ingest0_tdata    (ingest_tdata),
    .ingest0_tvalid   (ingest_tvalid),
    .ingest0_tlast    (ingest_tlast),
    .ingest0_tready   (ingest_tready[0]),
    .ingest1_tdata    (ingest_tdata),
    .ingest1_tvalid   (ingest_tvalid),
    .ingest1_tlast    (ingest_tlast),
    .ingest1_tready   (ingest_tready[1]),
    .ingest2_tdata    (ingest_tdata),
    .ingest2_tvalid   (ingest_tvalid),
    .ingest2_tlast    (ingest_tlast),
    .ingest2_tready   (ingest_tready[2]),
    .ingest3_tdata    (ingest_tdata),
    .ingest3_tvalid   (ingest_tvalid),
    .ingest3_tlast    (ingest_tlast),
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

  `include "chain_model.svh"

  // clk_test of 2.5 ns; clk_core and clk_ingest stand still in the whole test session
  always #1.25 clk_test = ~clk_test;

  // the registered scan enable at every partition stays 5 ns away from every edge of its clock
  real enable_change [4] = '{-100.0, -100.0, -100.0, -100.0};
  real clock_edge [4] = '{-100.0, -100.0, -100.0, -100.0};
  bit watching = 1'b0;
  int enable_changes = 0;

  task automatic enable_moved(int partition);
    if (watching && $realtime - clock_edge[partition] < 4.99)
      fail($sformatf("scan enable of partition %0d changed %0.2f ns after a clock edge", partition,
                     $realtime - clock_edge[partition]));
    enable_change[partition] = $realtime;
    enable_changes++;
  endtask

  task automatic clock_moved(int partition);
    if (watching && $realtime - enable_change[partition] < 4.99)
      fail($sformatf("partition %0d clock edge %0.2f ns after its scan enable changed", partition,
                     $realtime - enable_change[partition]));
    clock_edge[partition] = $realtime;
  endtask

  always @(dut.u_partition0.test_scan_en) enable_moved(0);
  always @(dut.u_partition1.test_scan_en) enable_moved(1);
  always @(dut.u_partition2.test_scan_en) enable_moved(2);
  always @(dut.u_partition3.test_scan_en) enable_moved(3);
  always @(dut.u_partition0.clk) clock_moved(0);
  always @(dut.u_partition1.clk) clock_moved(1);
  always @(dut.u_partition2.clk) clock_moved(2);
  always @(dut.u_partition3.clk) clock_moved(3);

  // tester: one revolution is four clk_test periods from a rising edge of test_shift_clock; every
  // action falls on a falling edge of clk_test, in the middle of a ring state
  logic [CHAIN_COUNT-1:0] port_driven = '0;
  bit active;
  bit capture_mode = 1'b0;
  bit change_pending = 1'b0;
  int change_revolution;
  int change_state;
  int captures = 0;
  int shifts_since_change = 0;
  bit probe_before_capture = 1'b0;
  longint samples = 0;
  int revolution;
  int state;

  task automatic request_enable(bit value, int at_revolution, int at_state);
    if (change_pending)
      fail("scan enable changed again before the last change was taken");
    test_scan_en = value;
    change_pending = 1'b1;
    change_revolution = at_revolution;
    change_state = at_state;
  endtask

  task automatic ring_state();
    case (state)
      0: begin
        active = test_shift_clock;
        if (!active) begin
          // a held revolution: the generator takes a change of the scan enable here
          if (!change_pending)
            fail($sformatf("revolution %0d was held with no change of test_scan_en", revolution));
          else if (revolution != change_revolution + (change_state <= 1 ? 1 : 2))
            fail($sformatf("change in revolution %0d, state %0d held revolution %0d", change_revolution,
                           change_state, revolution));
          capture_mode = !capture_mode;
          change_pending = 1'b0;
          capture_sampled = 1'b0;
          shifts_since_change = 0;
          probe_before_capture = capture_mode;
        end else if (capture_mode) begin
          capture_all(port_driven);
          captures++;
          check_probes("after capture");
        end else begin
          shift_phase(0, port_driven);
          shifts_since_change++;
        end
      end
      1: begin
        if (active) begin
          compare_out(test_scan_out[CHAIN_COUNT-1:0]);
          samples++;
          port_driven = CHAIN_COUNT'({$urandom(), $urandom()});
          test_scan_in = 36'(port_driven);
        end
        if (active && !capture_mode)
          shift_phase(1, port_driven);
      end
      2: if (active && !capture_mode) shift_phase(2, port_driven);
      3: begin
        if (active && !capture_mode)
          shift_phase(3, port_driven);
        if (capture_mode) begin
          if (probe_before_capture)
            check_probes("before capture");
          probe_before_capture = 1'b0;
          sample_capture();
        end
      end
    endcase
  endtask

  int seed;
  int stream;
  int step;
  int offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    load_stage_codes();
    stream = STAGE_LIMIT + 40;

    // test session from a core reset: the generator leaves reset with its scan enable low, takes
    // the raised request in a held revolution and only then starts its phases, so every pulse seen
    // at test_shift_clock is a shift
    repeat (16) @(negedge clk_test);
    rst_core_n = 1'b1;
    rst_ingest_n = 1'b1;
    repeat (2) @(posedge test_shift_clock);
    revolution = 0;
    state = 0;
    watching = 1'b1;

    // shift a random stream, then lower the scan enable in ring state 0 to 3, take the capture
    // pulses, raise it in the same state and unload, with every bit out compared
    step = 0;
    offset = 0;
    forever begin
      @(negedge clk_test);
      ring_state();
      case (step)
        0: if (!capture_mode && !change_pending && shifts_since_change >= stream) step = 1;
        1: if (state == offset) begin
          captures = 0;
          request_enable(1'b0, revolution, state);
          step = 2;
        end
        2: if (capture_mode && captures > 0 && state == offset) begin
          request_enable(1'b1, revolution, state);
          captures = 0;
          step = 3;
        end
        3: if (!capture_mode && !change_pending && shifts_since_change >= stream) begin
          offset++;
          step = offset < 4 ? 1 : 4;
        end
        default: ;
      endcase
      if (step == 4)
        break;
      if (revolution > 6 * (stream + 16)) begin
        fail($sformatf("the sequence stopped at step %0d, offset %0d", step, offset));
        break;
      end
      state = (state + 1) % 4;
      if (state == 0)
        revolution++;
    end

    if (enable_changes < 4 * 8)
      fail($sformatf("the partitions saw %0d changes of the scan enable, fewer than 32", enable_changes));
    verdict(samples - STAGE_LIMIT - 4 * 8);
    $finish;
  end

endmodule
