module rib_crossbar
  import rib_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,
  input  logic [3:0]                        pout_valid,
  output logic [3:0]                        pout_ready,
  input  logic [3:0][1:0]                   pout_dest,
  input  logic [3:0][ITEM_WIDTH-1:0]        pout_data,
  output logic [3:0][3:0]                   pin_valid,
  input  logic [3:0][3:0]                   pin_ready,
  output logic [3:0][3:0][ITEM_WIDTH-1:0]   pin_data
);

  // pin_valid[d][s] is the input from source s at destination d
  for (genvar source = 0; source < 4; source++) begin : gen_source
    logic                  item_valid;
    logic                  item_ready;
    logic [ITEM_WIDTH+1:0] item;
    logic                  marker;
    logic [1:0]            dest;
    logic [3:0]            room;

    rib_input_buffer #(
      .WIDTH (ITEM_WIDTH + 2)
    ) u_pout_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pout_valid[source]),
      .in_ready  (pout_ready[source]),
      .in_data   ({pout_dest[source], pout_data[source]}),
      .out_valid (item_valid),
      .out_ready (item_ready),
      .out_data  (item)
    );

    // a marker goes into all four queues of its source at once
    assign marker = item[ITEM_MARKER_BIT];
    assign dest = item[ITEM_WIDTH+1:ITEM_WIDTH];
    assign item_ready = marker ? (&room) : room[dest];

    for (genvar destination = 0; destination < 4; destination++) begin : gen_destination
      rib_voq #(
        .DEPTH (VOQ_DEPTH),
        .WIDTH (ITEM_WIDTH)
      ) u_voq (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .write_valid (item_valid && item_ready && (marker || dest == 2'(destination))),
        .write_data  (item[ITEM_WIDTH-1:0]),
        .room        (room[destination]),
        .out_valid   (pin_valid[destination][source]),
        .out_ready   (pin_ready[destination][source]),
        .out_data    (pin_data[destination][source])
      );
    end
  end

endmodule
