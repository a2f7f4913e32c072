module rib_lane
  import rib_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,

  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,
  input  logic                  beat_last,
  input  logic                  beat_restart,

  output logic                  item_valid,
  input  logic                  item_ready,
  output logic [1:0]            item_dest,
  output logic [ITEM_WIDTH-1:0] item_data,

  output logic [15:0]           count_dropped,
  output logic [15:0]           count_config_error
);

  localparam int W = CORDIC_WIDTH;
  localparam int SCALED_Z_WIDTH = 21;

  logic                        advance_q;
  logic                        drop_report;

  logic                        decode_valid;
  logic                        decode_marker;
  logic                        decode_drop;
  logic [2:0][15:0]            decode_point;
  logic [2:0][2:0][15:0]       rotation;
  logic [2:0][15:0]            translation;

  logic                        vehicle_valid;
  logic                        vehicle_marker;
  logic                        vehicle_drop;
  logic [2:0][17:0]            vehicle_point;
  logic signed [17:0]          vehicle_z;
  logic signed [32:0]          z_product;
  logic [SCALED_Z_WIDTH-1:0]   scaled_z;
  logic signed [W-1:0]         quarter_x;
  logic signed [W-1:0]         quarter_y;

  logic                        azimuth_valid;
  logic                        azimuth_marker;
  logic                        azimuth_drop;
  logic signed [W-1:0]         horizontal_range;
  logic [8:0]                  column;
  logic [SCALED_Z_WIDTH-1:0]   azimuth_scaled_z;
  logic signed [W-1:0]         elevation_y;

  logic                        elevation_valid;
  logic                        elevation_marker;
  logic                        elevation_drop;
  logic signed [W-1:0]         point_range;
  logic [8:0]                  elevation_step;
  logic [8:0]                  elevation_column;

  logic                        result_valid;
  logic [1:0]                  result_dest;
  logic [ITEM_WIDTH-1:0]       result_data;

  logic                        skid_valid_q;
  logic                        skid_valid_next;
  logic [1:0]                  skid_dest_q;
  logic [ITEM_WIDTH-1:0]       skid_data_q;
  logic                        skid_clock;

  // beat decode
  rib_beat_decode u_beat_decode (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_scan_en       (test_scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_restart       (beat_restart),
    .advance            (advance_q),
    .drop_report        (drop_report),
    .out_valid          (decode_valid),
    .out_marker         (decode_marker),
    .out_drop           (decode_drop),
    .out_point          (decode_point),
    .rotation           (rotation),
    .translation        (translation),
    .count_dropped      (count_dropped),
    .count_config_error (count_config_error)
  );

  // rotate and translate
  rib_transform u_transform (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .advance      (advance_q),
    .in_valid     (decode_valid),
    .in_marker    (decode_marker),
    .in_drop      (decode_drop),
    .in_point     (decode_point),
    .rotation     (rotation),
    .translation  (translation),
    .out_valid    (vehicle_valid),
    .out_marker   (vehicle_marker),
    .out_drop     (vehicle_drop),
    .out_point    (vehicle_point)
  );

  // z in quarter cm times K, carried beside the azimuth rotations
  assign vehicle_z = vehicle_point[2];
  assign z_product = vehicle_z * 33'(K_GAIN_Q14) + 33'sd2048;
  assign scaled_z = z_product[32:12];

  // azimuth and horizontal range from (x, y) in quarter cm
  assign quarter_x = {{4{vehicle_point[0][17]}}, vehicle_point[0], 2'b00};
  assign quarter_y = {{4{vehicle_point[1][17]}}, vehicle_point[1], 2'b00};

  rib_cordic #(
    .PREROTATE  (1'b1),
    .SIDE_WIDTH (SCALED_Z_WIDTH)
  ) u_azimuth (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .advance      (advance_q),
    .in_valid     (vehicle_valid),
    .in_marker    (vehicle_marker),
    .in_drop      (vehicle_drop),
    .in_x         (quarter_x),
    .in_y         (quarter_y),
    .in_side      (scaled_z),
    .out_valid    (azimuth_valid),
    .out_marker   (azimuth_marker),
    .out_drop     (azimuth_drop),
    .out_x        (horizontal_range),
    .out_step     (column),
    .out_side     (azimuth_scaled_z)
  );

  // elevation and range from (horizontal range, K z)
  assign elevation_y = {{3{azimuth_scaled_z[SCALED_Z_WIDTH-1]}}, azimuth_scaled_z};

  rib_cordic #(
    .PREROTATE  (1'b0),
    .SIDE_WIDTH (9)
  ) u_elevation (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .advance      (advance_q),
    .in_valid     (azimuth_valid),
    .in_marker    (azimuth_marker),
    .in_drop      (azimuth_drop),
    .in_x         (horizontal_range),
    .in_y         (elevation_y),
    .in_side      (column),
    .out_valid    (elevation_valid),
    .out_marker   (elevation_marker),
    .out_drop     (elevation_drop),
    .out_x        (point_range),
    .out_step     (elevation_step),
    .out_side     (elevation_column)
  );

  // range code, cell and owner
  rib_quantize u_quantize (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .advance      (advance_q),
    .in_valid     (elevation_valid),
    .in_marker    (elevation_marker),
    .in_drop      (elevation_drop),
    .in_range     (point_range),
    .in_step      (elevation_step),
    .in_column    (elevation_column),
    .item_valid   (result_valid),
    .item_dest    (result_dest),
    .item_data    (result_data),
    .drop_report  (drop_report)
  );

  // the whole pipeline moves on one registered advance so that item_ready has no path into its
  // wide fanout. An item that the output refuses in a cycle that advances moves into the skid
  // entry, and advance stays low until the skid entry has left.
  assign item_valid = skid_valid_q | result_valid;
  assign item_dest = skid_valid_q ? skid_dest_q : result_dest;
  assign item_data = skid_valid_q ? skid_data_q : result_data;
  assign skid_valid_next = item_valid & ~item_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      advance_q <= 1'b1;
    end else begin
      skid_valid_q <= skid_valid_next;
      advance_q <= ~skid_valid_next;
    end
  end

  rib_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid_q & result_valid & ~item_ready),
    .test_enable (test_scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_dest_q <= result_dest;
    skid_data_q <= result_data;
  end

endmodule
