`timescale 1ns / 1ps

module clock_source (
  input  logic running,
  output logic clock
);

  real high_time = 0.5;
  real low_time = 0.5;
  real last_edge = 0.0;
  real next_edge = 1.0e12;

  initial
    clock = 1'b0;

  // half periods rounded to the picosecond, so the period stays exact
  task automatic set_period(real period);
    high_time = $floor(period * 500.0 + 0.5) / 1000.0;
    low_time = $floor(period * 1000.0 + 0.5) / 1000.0 - high_time;
  endtask

  function automatic real period();
    return high_time + low_time;
  endfunction

  // true when now is at least margin away from the last and the next edge
  function automatic logic quiet(real margin);
    return $realtime - last_edge >= margin && next_edge - $realtime >= margin;
  endfunction

  always begin
    if (running) begin
      clock = 1'b1;
      last_edge = $realtime;
      next_edge = $realtime + high_time;
      #(high_time);
      clock = 1'b0;
      last_edge = $realtime;
      next_edge = $realtime + low_time;
      #(low_time);
    end else begin
      next_edge = 1.0e12;
      @(posedge running);
    end
  end

endmodule
