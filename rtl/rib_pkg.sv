package rib_pkg;

  // bank queue depth, 2 to 8 accepted
  parameter int BANK_QUEUE_DEPTH = 3;

  // points of other inputs that a bank takes while an input waits, before that input comes first
  parameter int BANK_WAIT_LIMIT = 15;

  // cycles between two orderings of the inputs by points taken, and the width of those counts
  parameter int ORDER_PERIOD = 16;
  parameter int TAKEN_COUNT_WIDTH = 12;

  parameter int VOQ_DEPTH = 4;
  parameter int FRAME_NUMBER_WIDTH = 8;

  // beat kinds in beat bits 63:62
  parameter logic [1:0] KIND_POINT = 2'b00;
  parameter logic [1:0] KIND_MARKER = 2'b01;
  parameter logic [1:0] KIND_HEADER = 2'b10;
  parameter logic [1:0] KIND_PAYLOAD = 2'b11;

  // point item on the crossbar
  parameter int ITEM_WIDTH = 27;
  parameter int ITEM_MARKER_BIT = 26;

  // image
  parameter int RANGE_WIDTH = 13;
  parameter logic [12:0] RANGE_EMPTY = 13'h1fff;
  parameter int ROWS = 64;
  parameter int BANKS = 8;
  parameter int BANK_WORDS = 256;
  parameter int READOUT_BEATS = 2048;

  // word request at the partition pins to word at the partition pins
  parameter int WORD_LATENCY = 4;

  // fixed-point constants of the range path
  parameter int CORDIC_WIDTH = 24;
  parameter int ANGLE_WIDTH = 20;
  parameter int K_GAIN_Q14 = 26981;
  parameter int RANGE_SCALE_Q24 = 386669;
  parameter int ROW_OFFSET = 48;

  // cell and word of a bank
  parameter int CELL_WIDTH = 16;
  parameter logic [63:0] WORD_EMPTY = 64'h1fff_1fff_1fff_1fff;

  // fields of a point item
  typedef struct packed {
    logic        marker;
    logic [2:0]  bank;
    logic [7:0]  address;
    logic [1:0]  slot;
    logic [12:0] range_code;
  } item_t;

  // point in a bank queue, with the merge key in the low bits
  typedef struct packed {
    logic [7:0]  address;
    logic [1:0]  slot;
    logic [12:0] range_code;
    logic [1:0]  sensor;
  } bank_point_t;

endpackage
