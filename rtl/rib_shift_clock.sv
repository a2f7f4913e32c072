module rib_shift_clock (
  input  logic       clk_test,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic       test_scan_en,
  output logic [3:0] clk_shift,
  output logic       scan_enable
);

  logic       rst_n;
  logic       scan_request;
  logic [3:0] ring_q;
  logic [3:0] ring_next;
  logic       revolution_end;
  logic       hold_q;
  logic       hold_next;
  logic       scan_enable_q;
  logic       scan_target_q;
  logic [3:0] phase_q;
  logic [3:0] phase_next;

  // own copy of the core reset and of the scan enable port
  rib_reset_sync u_reset_sync (
    .clk       (clk_test),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  rib_sync u_scan_enable_sync (
    .clk      (clk_test),
    .data_in  (test_scan_en),
    .data_out (scan_request)
  );

  // one-hot ring, one state per test clock period
  assign ring_next = {ring_q[2:0], ring_q[3]};
  assign revolution_end = ring_q[3];

  // a change of the request is taken at the end of a revolution, held low for the next one,
  // and switches the scan enable in the middle of that hold, 5 ns from either phase edge
  assign hold_next = revolution_end ? (scan_request != scan_enable_q) : hold_q;

  // phase outputs straight from flops, in capture all follow state 0
  for (genvar phase = 0; phase < 4; phase++) begin : gen_phase
    assign phase_next[phase] = test_mode & ~hold_next & (scan_enable_q ? ring_next[phase] : ring_next[0]);
  end

  always_ff @(posedge clk_test) begin
    if (!rst_n) begin
      ring_q <= 4'b0001;
      hold_q <= 1'b0;
      scan_enable_q <= 1'b0;
      scan_target_q <= 1'b0;
      phase_q <= 4'b0000;
    end else begin
      ring_q <= ring_next;
      hold_q <= hold_next;
      phase_q <= phase_next;
      if (revolution_end) begin
        scan_target_q <= scan_request;
      end
      if (hold_q && ring_q[1]) begin
        scan_enable_q <= scan_target_q;
      end
    end
  end

  // scan enable is low in functional mode whether or not clk_test runs
  assign clk_shift = phase_q;
  assign scan_enable = scan_enable_q & test_mode;

`ifndef SYNTHESIS
  // the look-back starts after a reset, which a short one would leave in $past
  logic [1:0] edges_after_reset;

  always @(posedge clk_test) begin
    if (rst_n !== 1'b1) begin
      edges_after_reset <= 2'd0;
    end else if (edges_after_reset != 2'd3) begin
      edges_after_reset <= edges_after_reset + 2'd1;
    end
  end

  // the scan enable stays two test clock periods (5 ns) clear of every phase edge
  assert property (@(posedge clk_test) disable iff (rst_n !== 1'b1 || edges_after_reset != 2'd3)
      ($past(scan_enable, 1) != $past(scan_enable, 2)) |->
      (phase_q == $past(phase_q, 1)) && ($past(phase_q, 1) == $past(phase_q, 2)) && ($past(phase_q, 2) == $past(phase_q, 3)))
    else $error("scan enable changed within 5 ns of a phase edge");
`endif

endmodule
