module rib_beat_decode
  import rib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_scan_en,

  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [63:0]       beat_data,
  input  logic              beat_last,
  input  logic              beat_restart,

  input  logic              advance,
  input  logic              drop_report,

  output logic              out_valid,
  output logic              out_marker,
  output logic              out_drop,
  output logic [2:0][15:0]  out_point,
  output logic [2:0][2:0][15:0] rotation,
  output logic [2:0][15:0]  translation,

  output logic [15:0]       count_dropped,
  output logic [15:0]       count_config_error
);

  typedef struct packed {
    logic             restart;
    logic             last;
    logic [1:0]       kind;
    logic [2:0][15:0] values;
  } buffered_beat_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_DISCARD
  } packet_state_t;

  buffered_beat_t          buffer_in;
  buffered_beat_t          head;
  logic                    head_valid;
  logic                    take;

  packet_state_t           state_q;
  packet_state_t           state_now;
  packet_state_t           state_next;
  logic [1:0]              payload_index_q;
  logic [1:0]              payload_index_next;
  logic                    transform_active_q;
  logic                    transform_active_now;

  logic                    is_point;
  logic                    is_marker;
  logic                    is_header;
  logic                    is_payload;
  logic                    packet_payload;
  logic                    abandon_error;
  logic                    packet_error;
  logic                    idle_error;
  logic [1:0]              error_increment;
  logic                    shadow_write;
  logic                    activate;
  logic                    zero_point;
  logic                    point_drop;
  logic                    point_load;

  logic [2:0][2:0][15:0]   shadow;
  logic [2:0]              shadow_clock;
  logic                    active_clock;
  logic                    point_clock;

  logic [16:0]             dropped_sum;
  logic [16:0]             error_sum;
  logic [15:0]             count_dropped_q;
  logic [15:0]             count_config_error_q;

  // beat input buffer, without the reserved bits and the marker number
  assign buffer_in.restart = beat_restart;
  assign buffer_in.last = beat_last;
  assign buffer_in.kind = beat_data[63:62];
  assign buffer_in.values = beat_data[47:0];

  rib_input_buffer #(
    .WIDTH ($bits(buffered_beat_t))
  ) u_input_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (buffer_in),
    .out_valid (head_valid),
    .out_ready (advance),
    .out_data  (head)
  );

  assign take = advance & head_valid;

  // a restart clears the packet state before this beat
  assign state_now = head.restart ? STATE_IDLE : state_q;
  assign transform_active_now = transform_active_q & ~head.restart;

  assign is_point = head.kind == KIND_POINT;
  assign is_marker = head.kind == KIND_MARKER;
  assign is_header = head.kind == KIND_HEADER;
  assign is_payload = head.kind == KIND_PAYLOAD;

  // payload taken by an open packet or a discard run
  assign packet_payload = is_payload & (state_now != STATE_IDLE);

  // errors of this beat
  assign abandon_error = (state_now == STATE_COLLECT) & ~is_payload;
  assign packet_error = (state_now == STATE_COLLECT) & is_payload & (head.last ^ (payload_index_q == 2'd3));
  assign idle_error = ~packet_payload & ((is_header & head.last) | is_payload);
  assign error_increment = {1'b0, abandon_error} + {1'b0, packet_error | idle_error};

  assign shadow_write = (state_now == STATE_COLLECT) & is_payload & (payload_index_q != 2'd3);
  assign activate = (state_now == STATE_COLLECT) & is_payload & (payload_index_q == 2'd3) & head.last;

  // next packet state
  always_comb begin
    state_next = STATE_IDLE;
    payload_index_next = 2'd0;
    if (packet_payload) begin
      if (state_now == STATE_DISCARD) begin
        state_next = head.last ? STATE_IDLE : STATE_DISCARD;
      end else if (payload_index_q == 2'd3) begin
        state_next = head.last ? STATE_IDLE : STATE_DISCARD;
      end else if (!head.last) begin
        state_next = STATE_COLLECT;
        payload_index_next = payload_index_q + 2'd1;
      end
    end else if (is_header && !head.last) begin
      state_next = STATE_COLLECT;
    end else if (is_payload && !head.last) begin
      state_next = STATE_DISCARD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      payload_index_q <= 2'd0;
      transform_active_q <= 1'b0;
    end else if (take) begin
      state_q <= state_next;
      payload_index_q <= payload_index_next;
      transform_active_q <= transform_active_now | activate;
    end
  end

  // shadow coefficients, one row per payload beat
  for (genvar row = 0; row < 3; row++) begin : g_shadow
    logic [2:0][15:0] row_q;

    rib_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (take & shadow_write & (payload_index_q == 2'(row))),
      .test_enable (test_scan_en),
      .gated_clk   (shadow_clock[row])
    );

    always_ff @(posedge shadow_clock[row]) begin
      row_q <= head.values;
    end

    assign shadow[row] = row_q;
  end

  // active transform, loaded whole by the last payload beat
  rib_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take & activate),
    .test_enable (test_scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    rotation <= shadow;
    translation <= head.values;
  end

  // decoded point or marker
  assign zero_point = head.values == '0;
  assign point_drop = ~transform_active_now | zero_point;
  assign point_load = take & is_point & ~point_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= take & (is_point | is_marker);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_marker <= is_marker;
      out_drop <= is_point & point_drop;
    end
  end

  rib_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (test_scan_en),
    .gated_clk   (point_clock)
  );

  always_ff @(posedge point_clock) begin
    out_point <= head.values;
  end

  // saturating counters
  assign dropped_sum = {1'b0, count_dropped_q} + {16'd0, drop_report};
  assign error_sum = {1'b0, count_config_error_q} + {15'd0, error_increment & {2{take}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_dropped_q <= 16'd0;
      count_config_error_q <= 16'd0;
    end else begin
      count_dropped_q <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      count_config_error_q <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

  assign count_dropped = count_dropped_q;
  assign count_config_error = count_config_error_q;

endmodule
