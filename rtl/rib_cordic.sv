module rib_cordic
  import rib_pkg::*;
#(
  parameter bit PREROTATE = 1'b0,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_scan_en,
  input  logic                           advance,

  input  logic                           in_valid,
  input  logic                           in_marker,
  input  logic                           in_drop,
  input  logic signed [CORDIC_WIDTH-1:0] in_x,
  input  logic signed [CORDIC_WIDTH-1:0] in_y,
  input  logic [SIDE_WIDTH-1:0]          in_side,

  output logic                           out_valid,
  output logic                           out_marker,
  output logic                           out_drop,
  output logic signed [CORDIC_WIDTH-1:0] out_x,
  // angle in steps of 1/512 turn, the angle's top 9 bits
  output logic [8:0]                     out_step,
  output logic [SIDE_WIDTH-1:0]          out_side
);

  localparam int STAGES = 8;
  localparam int W = CORDIC_WIDTH;
  localparam int A = ANGLE_WIDTH;
  localparam int STEP_SHIFT = A - 9;
  localparam int TURN_WIDTH = PREROTATE ? 4 : 2;

  // arctangent of 2^-i, 2^20 per turn
  localparam logic [A-1:0] ATAN [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  logic [STAGES-1:0]       valid_q;
  logic [STAGES-1:0]       marker_q;
  logic [STAGES-1:0]       drop_q;
  logic [STAGES-1:0]       stage_load;
  logic [STAGES-1:0]       stage_clock;

  logic signed [W-1:0]     start_x;
  logic signed [W-1:0]     start_y;
  logic [1:0]              start_quadrant;
  logic [A-1:0]            first_angle [2**TURN_WIDTH];

  // pre-rotation into the right half plane, quadrant 1 for +90 and 3 for +270 degrees
  if (PREROTATE) begin : g_prerotate
    always_comb begin
      if (!in_x[W-1]) begin
        start_x = in_x;
        start_y = in_y;
        start_quadrant = 2'd0;
      end else if (!in_y[W-1]) begin
        start_x = in_y;
        start_y = -in_x;
        start_quadrant = 2'd1;
      end else begin
        start_x = -in_y;
        start_y = in_x;
        start_quadrant = 2'd3;
      end
    end
  end else begin : g_direct
    assign start_x = in_x;
    assign start_y = in_y;
    assign start_quadrant = 2'd0;
  end

  // the first stage keeps its quadrant and its two turns instead of an angle, because the angle
  // after it takes only these few values. This table gives that angle to the second stage.
  for (genvar turn = 0; turn < 2 ** TURN_WIDTH; turn++) begin : g_first_angle
    localparam logic [A-1:0] QUADRANT_ANGLE = A'(turn >> 2) << (A - 2);
    localparam bit FIRST_CLOCKWISE = ((turn >> 1) & 1) == 1;
    localparam bit SECOND_CLOCKWISE = (turn & 1) == 1;
    localparam logic [A-1:0] FIRST = FIRST_CLOCKWISE ? QUADRANT_ANGLE + ATAN[0] : QUADRANT_ANGLE - ATAN[0];

    assign first_angle[turn] = SECOND_CLOCKWISE ? FIRST + ATAN[1] : FIRST - ATAN[1];
  end

  // stage loads and gated clocks
  assign stage_load[0] = advance & in_valid & ~in_marker & ~in_drop;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_load
    assign stage_load[stage] = advance & valid_q[stage-1] & ~marker_q[stage-1] & ~drop_q[stage-1];
  end

  // two micro-rotations per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [W-1:0]   x [3];
    logic signed [W-1:0]   y [3];
    logic [1:0]            clockwise;
    logic signed [W-1:0]   x_q;
    logic [SIDE_WIDTH-1:0] side_q;

    if (stage == 0) begin : g_first
      assign x[0] = start_x;
      assign y[0] = start_y;
    end else begin : g_next
      assign x[0] = g_stage[stage-1].x_q;
      assign y[0] = g_stage[stage-1].g_keep_y.y_q;
    end

    // y at or above zero turns clockwise
    for (genvar step = 0; step < 2; step++) begin : g_rotation
      localparam int SHIFT = 2 * stage + step;

      assign clockwise[step] = ~y[step][W-1];
      assign x[step+1] = clockwise[step] ? x[step] + (y[step] >>> SHIFT) : x[step] - (y[step] >>> SHIFT);
      assign y[step+1] = clockwise[step] ? y[step] - (x[step] >>> SHIFT) : y[step] + (x[step] >>> SHIFT);
    end

    rib_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (test_scan_en),
      .gated_clk   (stage_clock[stage])
    );

    always_ff @(posedge stage_clock[stage]) begin
      x_q <= x[2];
    end

    // the last y is not needed
    if (stage < STAGES - 1) begin : g_keep_y
      logic signed [W-1:0] y_q;

      always_ff @(posedge stage_clock[stage]) begin
        y_q <= y[2];
      end
    end

    if (stage == 0) begin : g_turn
      logic [TURN_WIDTH-1:0] turn_q;

      always_ff @(posedge stage_clock[stage]) begin
        turn_q <= TURN_WIDTH'({start_quadrant, clockwise[0], clockwise[1]});
      end
    end else begin : g_angle
      logic [A-1:0] angle [3];

      if (stage == 1) begin : g_from_turn
        assign angle[0] = first_angle[g_stage[0].g_turn.turn_q];
      end else begin : g_from_angle
        assign angle[0] = g_stage[stage-1].g_angle.g_keep_angle.angle_q;
      end

      for (genvar step = 0; step < 2; step++) begin : g_rotation
        localparam int SHIFT = 2 * stage + step;

        assign angle[step+1] = clockwise[step] ? angle[step] + ATAN[SHIFT] : angle[step] - ATAN[SHIFT];
      end

      // only the step of the last angle is needed
      if (stage < STAGES - 1) begin : g_keep_angle
        logic [A-1:0] angle_q;

        always_ff @(posedge stage_clock[stage]) begin
          angle_q <= angle[2];
        end
      end else begin : g_keep_step
        logic [8:0] step_q;

        always_ff @(posedge stage_clock[stage]) begin
          step_q <= angle[2][A-1:STEP_SHIFT];
        end
      end
    end

    if (stage == 0) begin : g_side_first
      always_ff @(posedge stage_clock[stage]) begin
        side_q <= in_side;
      end
    end else begin : g_side_next
      always_ff @(posedge stage_clock[stage]) begin
        side_q <= g_stage[stage-1].side_q;
      end
    end
  end

  // control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      marker_q <= {marker_q[STAGES-2:0], in_marker};
      drop_q <= {drop_q[STAGES-2:0], in_drop};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_marker = marker_q[STAGES-1];
  assign out_drop = drop_q[STAGES-1];
  assign out_x = g_stage[STAGES-1].x_q;
  assign out_step = g_stage[STAGES-1].g_angle.g_keep_step.step_q;
  assign out_side = g_stage[STAGES-1].side_q;

endmodule
