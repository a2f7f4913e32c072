`timescale 1ns / 1ps

// applied period of one clock, from rising edge to rising edge while it runs
module clock_period_meter #(
  parameter string NAME = "clock",
  parameter real TARGET_NS = 1.0
) (
  input logic clock,
  input logic running
);

  localparam real TOLERANCE = 0.01;

  real last_rise = -1.0;
  real shortest = 0.0;
  real longest = 0.0;
  int count = 0;
  int misses = 0;

  always @(posedge clock) begin
    real period;
    if (last_rise >= 0.0) begin
      period = $realtime - last_rise;
      if (period < (1.0 - TOLERANCE) * TARGET_NS || period > (1.0 + TOLERANCE) * TARGET_NS) begin
        misses++;
        if (misses <= 10)
          $error("%s period %0.4f ns at %0.3f ns, more than 1%% off %0.3f ns", NAME, period, $realtime, TARGET_NS);
      end
      if (count == 0 || period < shortest)
        shortest = period;
      if (count == 0 || period > longest)
        longest = period;
      count++;
    end
    last_rise = $realtime;
  end

  // a stopped clock gives no further rising edge, so the time it stands is never taken for a period
  always @(negedge running)
    last_rise = -1.0;

  function automatic void summary(logic required);
    $display("GRADE %s %0d periods %0.4f to %0.4f ns", NAME, count, shortest, longest);
    if (required && count == 0)
      $error("%s never ran", NAME);
    if (misses > 0)
      $error("%s: %0d periods more than 1%% off %0.3f ns", NAME, misses, TARGET_NS);
  endfunction

endmodule

module grade_clocks_tb;

  // clocks of the 1.1 GHz grade
  localparam real CORE_NS = 0.909;
  localparam real INGEST_NS = 1.333;
  localparam real TEST_NS = 2.5;

  string test_name = "";
  real ingest_ns = INGEST_NS;
  real test_ns = TEST_NS;

  tarbert_rib_tb tb ();

  // the bench sets all three clocks from +period_ns and starts clk_core and clk_ingest together at time 0.
  // clk_ingest is held off until its own period is in place, or its first half period would be the bench's.
  initial begin : grade_clocks
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("ingest_ns=%f", ingest_ns))
      ingest_ns = INGEST_NS;
    if (!$value$plusargs("test_ns=%f", test_ns))
      test_ns = TEST_NS;
    force tb.ingest_running = 1'b0;

    wait (tb.core_running === 1'b1);
    tb.ingest_clock.set_period(ingest_ns);
    tb.test_clock.set_period(test_ns);
    tb.ingest_cycle_ns = tb.ingest_clock.period();
    tb.shift_monitor.set_period(tb.test_clock.period());
    release tb.ingest_running;
    tb.ingest_running = 1'b1;
    $display("%0.3f ns: grade clocks set, clk_core %0.3f ns, clk_ingest %0.3f ns, clk_test %0.3f ns", $realtime,
             tb.core_clock.period(), tb.ingest_clock.period(), tb.test_clock.period());
  end

  // applied periods
  clock_period_meter #(.NAME("clk_core"), .TARGET_NS(CORE_NS)) core_meter (
    .clock(tb.clk_core),
    .running(tb.core_running)
  );

  clock_period_meter #(.NAME("clk_ingest"), .TARGET_NS(INGEST_NS)) ingest_meter (
    .clock(tb.clk_ingest),
    .running(tb.ingest_running)
  );

  clock_period_meter #(.NAME("clk_test"), .TARGET_NS(TEST_NS)) test_meter (
    .clock(tb.clk_test),
    .running(tb.test_running)
  );

  // clk_test runs in the shift run alone
  final begin
    core_meter.summary(1'b1);
    ingest_meter.summary(1'b1);
    test_meter.summary(test_name == "shift");
  end

endmodule
