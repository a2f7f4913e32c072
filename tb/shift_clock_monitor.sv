`timescale 1ns / 1ps

module shift_clock_monitor (
  input  logic clk_test,
  input  logic test_mode,
  input  logic test_shift_clock,
  input  logic judging,
  input  logic settled,
  output int   pulses,
  output int   gaps
);
  import bench_support::*;

  real test_period = 2.5;
  real last_test_rise = -1.0;
  real rise = -1.0;
  real gap_end = -1.0;

  initial begin
    pulses = 0;
    gaps = 0;
  end

  task automatic set_period(real period);
    test_period = period;
  endtask

  function automatic logic near(real value, real target);
    return value > 0.99 * target && value < 1.01 * target;
  endfunction

  always @(posedge clk_test)
    last_test_rise = $realtime;

  always @(negedge settled)
    rise = -1.0;

  // ring state 0 in test mode: one test clock period high, four periods apart, eight across a hold revolution
  always @(posedge test_shift_clock) begin
    if (judging && !test_mode)
      fail("test_shift_clock rose with test_mode low");
    if (settled) begin
      if ($realtime - last_test_rise > 0.001)
        fail($sformatf("test_shift_clock rose %0.3f ns after a clk_test rising edge", $realtime - last_test_rise));
      if (rise >= 0.0) begin
        if (near($realtime - rise, 8.0 * test_period)) begin
          gaps++;
          gap_end = $realtime;
        end else if (!near($realtime - rise, 4.0 * test_period)) begin
          fail($sformatf("test_shift_clock rose %0.3f ns after its last rising edge", $realtime - rise));
        end
      end
      pulses++;
      rise = $realtime;
    end else begin
      rise = -1.0;
    end
  end

  always @(negedge test_shift_clock)
    if (settled && rise >= 0.0 && !near($realtime - rise, test_period))
      fail($sformatf("test_shift_clock was high for %0.3f ns, not one clk_test period", $realtime - rise));

  always @(negedge test_mode) begin
    #(0.01);
    if (judging && test_shift_clock !== 1'b0)
      fail($sformatf("test_shift_clock is %b after test_mode fell", test_shift_clock));
  end

endmodule
