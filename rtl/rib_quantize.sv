module rib_quantize
  import rib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_scan_en,
  input  logic                    advance,

  input  logic                    in_valid,
  input  logic                    in_marker,
  input  logic                    in_drop,
  // range in quarter cm times K squared, never negative
  input  logic [CORDIC_WIDTH-1:0] in_range,
  // elevation in steps of 1/512 turn
  input  logic signed [8:0]       in_step,
  input  logic [8:0]              in_column,

  output logic                    item_valid,
  output logic [1:0]              item_dest,
  output logic [ITEM_WIDTH-1:0]   item_data,
  output logic                    drop_report
);

  // a range of 2^19 or more always gives a code above 8191
  localparam int NEAR_WIDTH = 19;
  localparam int CODE_WIDTH = 14;
  localparam int PRODUCT_WIDTH = NEAR_WIDTH + $clog2(RANGE_SCALE_Q24);

  logic                     live;
  logic                     far;
  logic                     row_outside;
  logic [PRODUCT_WIDTH-1:0] scaled;
  logic                     measure_clock;

  logic                     valid_q;
  logic                     marker_q;
  logic                     drop_q;
  logic [CODE_WIDTH-1:0]    code_q;
  logic [5:0]               row_q;
  logic [8:0]               column_q;

  logic                     too_far;
  logic                     final_drop;
  logic                     item_load;
  logic [6:0]               group;
  logic [4:0]               local_group;
  logic [1:0]               owner;
  logic [2:0]               bank;
  logic [7:0]               address;
  logic [1:0]               slot;
  logic                     item_clock;

  // gain, row and range code
  assign live = advance & in_valid & ~in_marker & ~in_drop;
  assign far = in_range[CORDIC_WIDTH-1:NEAR_WIDTH] != '0;
  assign row_outside = (in_step < -9'sd48) | (in_step > 9'sd15);
  assign scaled = in_range[NEAR_WIDTH-1:0] * PRODUCT_WIDTH'(RANGE_SCALE_Q24);

  rib_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (live),
    .test_enable (test_scan_en),
    .gated_clk   (measure_clock)
  );

  always_ff @(posedge measure_clock) begin
    code_q <= scaled[PRODUCT_WIDTH-1:24];
    row_q <= in_step[5:0] + 6'(ROW_OFFSET);
    column_q <= in_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      marker_q <= in_marker;
      drop_q <= in_drop | (~in_marker & (far | row_outside));
    end
  end

  // drop at the empty code, item fields
  assign too_far = code_q >= CODE_WIDTH'(RANGE_EMPTY);
  assign final_drop = ~marker_q & (drop_q | too_far);
  assign item_load = advance & valid_q & ~final_drop;
  assign drop_report = advance & valid_q & final_drop;

  assign group = column_q[8:2];
  assign owner = group[1:0] + group[6:5];
  assign local_group = group[6:2];
  assign bank = local_group[2:0] + row_q[2:0];
  assign address = {row_q, local_group[4:3]};
  assign slot = column_q[1:0];

  rib_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_load),
    .test_enable (test_scan_en),
    .gated_clk   (item_clock)
  );

  always_ff @(posedge item_clock) begin
    if (marker_q) begin
      item_dest <= 2'd0;
      item_data <= ITEM_WIDTH'(1) << ITEM_MARKER_BIT;
    end else begin
      item_dest <= owner;
      item_data <= {1'b0, bank, address, slot, code_q[RANGE_WIDTH-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= valid_q & ~final_drop;
    end
  end

endmodule
