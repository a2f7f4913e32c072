`timescale 1ns / 1ps

module partition_scan_tb;

  `include "chain_params.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        test_scan_en = 1'b1;
  logic [7:0]  test_scan_in = '0;
  logic [7:0]  test_scan_out;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [63:0] beat_data = '0;
  logic        beat_last = 1'b0;
  logic        beat_restart = 1'b0;
  logic        pout_valid;
  logic        pout_ready = 1'b0;
  logic [1:0]  pout_dest;
  logic [26:0] pout_data;
  logic        pin0_valid = 1'b0;
  logic        pin1_valid = 1'b0;
  logic        pin2_valid = 1'b0;
  logic        pin3_valid = 1'b0;
  logic        pin0_ready;
  logic        pin1_ready;
  logic        pin2_ready;
  logic        pin3_ready;
  logic [26:0] pin0_data = '0;
  logic [26:0] pin1_data = '0;
  logic [26:0] pin2_data = '0;
  logic [26:0] pin3_data = '0;
  logic        frame_parity = 1'b0;
  logic        frame_advance = 1'b0;
  logic        frame_drained;
  logic        frame_drained_parity;
  logic        word_req_valid = 1'b0;
  logic [10:0] word_req_index = '0;
  logic        word_valid;
  logic [63:0] word_data;
  logic [15:0] count_dropped;
  logic [15:0] count_config_error;

  rib_partition dut (.*);

  `include "chain_model.svh"

  // shift clock of 10 ns; the tester drives and samples at the falling edge
  always #5 clk = ~clk;

  logic [CHAIN_COUNT-1:0] port_in;
  int loads;
  int seed;
  longint samples;

  task automatic shift_cycle();
    @(negedge clk);
    compare_out(test_scan_out);
    samples++;
    port_in = CHAIN_COUNT'($urandom());
    test_scan_in = port_in;
    @(posedge clk);
    shift_phase(0, port_in);
  endtask

  // one capture edge between two shift edges; the flops are checked on both sides of it
  task automatic capture_cycle();
    @(negedge clk);
    compare_out(test_scan_out);
    samples++;
    check_probes("before capture");
    test_scan_en = 1'b0;
    #1;
    sample_capture();
    @(posedge clk);
    capture_all(port_in);
    #1;
    check_probes("after capture");
    test_scan_en = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("loads=%d", loads))
      loads = 4;
    void'($urandom(seed));
    load_stage_codes();

    // rst_n is held high, so that capture takes the logic's own next state
    repeat (loads) begin
      repeat (STAGE_LIMIT + 16)
        shift_cycle();
      capture_cycle();
    end
    repeat (STAGE_LIMIT + 16)
      shift_cycle();
    @(negedge clk);
    check_probes("after the last unload");
    verdict(samples - STAGE_LIMIT - 2);
    $finish;
  end

endmodule
