module rib_transform (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,
  input  logic                  advance,

  input  logic                  in_valid,
  input  logic                  in_marker,
  input  logic                  in_drop,
  input  logic [2:0][15:0]      in_point,
  input  logic [2:0][2:0][15:0] rotation,
  input  logic [2:0][15:0]      translation,

  output logic                  out_valid,
  output logic                  out_marker,
  output logic                  out_drop,
  output logic [2:0][17:0]      out_point
);

  localparam int STAGES = 4;

  // the vehicle's body footprint in cm of the vehicle frame, cut from release 1.2
  localparam logic signed [18:0] BODY_X_LIMIT = 19'sd250;
  localparam logic signed [18:0] BODY_Y_LIMIT = 19'sd100;

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] marker_q;
  logic [STAGES-1:0] drop_q;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clock;
  logic              saturated;
  logic              inside_body;

  // each coefficient times the high and the low byte of its coordinate
  logic signed [23:0] high_product_q [3][3];
  logic signed [23:0] low_product_q [3][3];
  logic [2:0][15:0]   translation_q;

  // two partial sums per row, translation folded in
  logic signed [32:0] first_sum_q [3];
  logic signed [32:0] second_sum_q [3];

  // rounded row sums
  logic signed [18:0] value_q [3];

  // stage loads and gated clocks
  assign stage_load[0] = advance & in_valid & ~in_marker & ~in_drop;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_load
    assign stage_load[stage] = advance & valid_q[stage-1] & ~marker_q[stage-1] & ~drop_q[stage-1];
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    rib_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (test_scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // stage 1
  for (genvar row = 0; row < 3; row++) begin : g_row_products
    for (genvar column = 0; column < 3; column++) begin : g_column
      logic signed [15:0] coefficient;
      logic signed [7:0]  high_byte;
      logic signed [8:0]  low_byte;
      logic signed [23:0] high_product;
      logic signed [23:0] low_product;

      assign coefficient = rotation[row][column];
      assign high_byte = in_point[column][15:8];
      assign low_byte = {1'b0, in_point[column][7:0]};
      assign high_product = coefficient * high_byte;
      assign low_product = coefficient * low_byte;

      always_ff @(posedge stage_clock[0]) begin
        high_product_q[row][column] <= high_product;
        low_product_q[row][column] <= low_product;
      end
    end
  end

  always_ff @(posedge stage_clock[0]) begin
    translation_q <= translation;
  end

  // stage 2
  for (genvar row = 0; row < 3; row++) begin : g_row_partial
    logic signed [32:0] high_shifted [3];
    logic signed [32:0] low_extended [3];
    logic signed [32:0] offset;

    for (genvar column = 0; column < 3; column++) begin : g_column
      assign high_shifted[column] = {high_product_q[row][column][23], high_product_q[row][column], 8'd0};
      assign low_extended[column] = 33'(low_product_q[row][column]);
    end

    // translation times 2^14 plus the rounding half
    assign offset = {{3{translation_q[row][15]}}, translation_q[row], 1'b1, 13'd0};

    always_ff @(posedge stage_clock[1]) begin
      first_sum_q[row] <= high_shifted[0] + low_extended[0] + high_shifted[1] + low_extended[1];
      second_sum_q[row] <= high_shifted[2] + low_extended[2] + offset;
    end
  end

  // stage 3
  for (genvar row = 0; row < 3; row++) begin : g_row_sum
    logic signed [32:0] row_sum;

    assign row_sum = first_sum_q[row] + second_sum_q[row];

    always_ff @(posedge stage_clock[2]) begin
      value_q[row] <= row_sum[32:14];
    end
  end

  // stage 4 saturates at 18 bits
  assign saturated = (value_q[0][18] != value_q[0][17])
                   | (value_q[1][18] != value_q[1][17])
                   | (value_q[2][18] != value_q[2][17]);

  // points on the vehicle's own body
  assign inside_body = (value_q[0] >= -BODY_X_LIMIT)
                     & (value_q[0] <= BODY_X_LIMIT)
                     & (value_q[1] >= -BODY_Y_LIMIT)
                     & (value_q[1] <= BODY_Y_LIMIT);

  for (genvar row = 0; row < 3; row++) begin : g_row_output
    always_ff @(posedge stage_clock[3]) begin
      out_point[row] <= value_q[row][17:0];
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
      drop_q <= {drop_q[STAGES-2] | ((saturated | inside_body) & ~marker_q[STAGES-2]), drop_q[STAGES-3:0], in_drop};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_marker = marker_q[STAGES-1];
  assign out_drop = drop_q[STAGES-1];

endmodule
