module rib_partition
  import rib_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,
  input  logic                  beat_last,
  input  logic                  beat_restart,
  output logic                  pout_valid,
  input  logic                  pout_ready,
  output logic [1:0]            pout_dest,
  output logic [ITEM_WIDTH-1:0] pout_data,
  input  logic                  pin0_valid,
  input  logic                  pin1_valid,
  input  logic                  pin2_valid,
  input  logic                  pin3_valid,
  output logic                  pin0_ready,
  output logic                  pin1_ready,
  output logic                  pin2_ready,
  output logic                  pin3_ready,
  input  logic [ITEM_WIDTH-1:0] pin0_data,
  input  logic [ITEM_WIDTH-1:0] pin1_data,
  input  logic [ITEM_WIDTH-1:0] pin2_data,
  input  logic [ITEM_WIDTH-1:0] pin3_data,
  input  logic                  frame_parity,
  input  logic                  frame_advance,
  output logic                  frame_drained,
  output logic                  frame_drained_parity,
  input  logic                  word_req_valid,
  input  logic [10:0]           word_req_index,
  output logic                  word_valid,
  output logic [63:0]           word_data,
  output logic [15:0]           count_dropped,
  output logic [15:0]           count_config_error,
  input  logic                  test_mode,
  input  logic                  test_scan_en,
  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            test_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]            test_scan_out
);

  logic                          reset_n_q;
  logic                          item_valid;
  logic                          item_ready;
  logic [1:0]                    item_dest;
  logic [ITEM_WIDTH-1:0]         item_data;
  logic [15:0]                   lane_dropped;
  logic [15:0]                   lane_config_error;

  logic [3:0]                    pin_valid;
  logic [3:0]                    pin_ready;
  logic [3:0][ITEM_WIDTH-1:0]    pin_data;
  logic [3:0]                    switch_valid;
  logic [3:0]                    switch_ready;
  item_t [3:0]                   switch_data;

  logic                          frame_parity_q;
  logic                          frame_advance_q;
  logic                          sweep_valid;
  logic [7:0]                    sweep_address;
  logic [BANKS-1:0]              bank_valid;
  logic [BANKS-1:0]              bank_ready;
  bank_point_t [BANKS-1:0]       bank_data;
  logic [BANKS-1:0]              bank_busy;
  logic                          sram_hold;

  logic                          word_req_valid_q;
  logic [10:0]                   word_req_index_q;
  logic [5:0]                    readout_row;
  logic [4:0]                    readout_group;
  logic [2:0]                    readout_bank;
  logic [7:0]                    readout_address;
  logic [BANKS-1:0]              bank_word_valid;
  logic [BANKS-1:0][63:0]        bank_word_data;
  logic [63:0]                   word_select;
  logic                          word_valid_q;
  logic [63:0]                   word_data_q;
  logic                          word_clk;
  logic [15:0]                   count_dropped_q;
  logic [15:0]                   count_config_error_q;

  // reset register
  // The port reaches one flop, and the registered reset has a whole cycle for its tree.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // lane, with the beat input buffer inside
  rib_lane u_lane (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .test_scan_en       (test_scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .beat_restart       (beat_restart),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_dest          (item_dest),
    .item_data          (item_data),
    .count_dropped      (lane_dropped),
    .count_config_error (lane_config_error)
  );

  // point output register
  // The two-entry buffer keeps pout_ready out of the lane: the port reaches only the buffer's
  // own load select.
  rib_input_buffer #(
    .WIDTH (ITEM_WIDTH + 2)
  ) u_pout_buffer (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .in_valid  (item_valid),
    .in_ready  (item_ready),
    .in_data   ({item_dest, item_data}),
    .out_valid (pout_valid),
    .out_ready (pout_ready),
    .out_data  ({pout_dest, pout_data})
  );

  // point inputs, sensor id = source
  assign pin_valid = {pin3_valid, pin2_valid, pin1_valid, pin0_valid};
  assign pin_data = {pin3_data, pin2_data, pin1_data, pin0_data};
  assign pin0_ready = pin_ready[0];
  assign pin1_ready = pin_ready[1];
  assign pin2_ready = pin_ready[2];
  assign pin3_ready = pin_ready[3];

  for (genvar source = 0; source < 4; source++) begin : g_pin
    rib_input_buffer #(
      .WIDTH (ITEM_WIDTH)
    ) u_pin_buffer (
      .clk       (clk),
      .rst_n     (reset_n_q),
      .in_valid  (pin_valid[source]),
      .in_ready  (pin_ready[source]),
      .in_data   (pin_data[source]),
      .out_valid (switch_valid[source]),
      .out_ready (switch_ready[source]),
      .out_data  (switch_data[source])
    );
  end

  // frame input registers
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      frame_parity_q <= 1'b0;
      frame_advance_q <= 1'b0;
    end else begin
      frame_parity_q <= frame_parity;
      frame_advance_q <= frame_advance;
    end
  end

  // per-bank arbitration, markers, drain and initialization sweep
  rib_bank_switch u_switch (
    .clk                  (clk),
    .rst_n                (reset_n_q),
    .in_valid             (switch_valid),
    .in_ready             (switch_ready),
    .in_data              (switch_data),
    .frame_parity         (frame_parity_q),
    .frame_advance        (frame_advance_q),
    .frame_drained        (frame_drained),
    .frame_drained_parity (frame_drained_parity),
    .sweep_valid          (sweep_valid),
    .sweep_address        (sweep_address),
    .bank_valid           (bank_valid),
    .bank_ready           (bank_ready),
    .bank_data            (bank_data),
    .bank_busy            (bank_busy)
  );

  // word request input register and decode
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      word_req_valid_q <= 1'b0;
    end else begin
      word_req_valid_q <= word_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_req_index_q <= word_req_index;
  end

  assign readout_row = word_req_index_q[10:5];
  assign readout_group = word_req_index_q[4:0];
  assign readout_bank = readout_group[2:0] + readout_row[2:0];
  assign readout_address = {readout_row, readout_group[4:3]};

  // banks
  // A shift must not write the banks, whatever state the scan chains hold.
  assign sram_hold = test_mode & test_scan_en;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rib_bank u_bank (
      .clk             (clk),
      .rst_n           (reset_n_q),
      .test_scan_en    (test_scan_en),
      .sram_hold       (sram_hold),
      .frame_parity    (frame_parity_q),
      .sweep_valid     (sweep_valid),
      .sweep_address   (sweep_address),
      .point_valid     (bank_valid[bank]),
      .point_ready     (bank_ready[bank]),
      .point_data      (bank_data[bank]),
      .readout_valid   (word_req_valid_q && readout_bank == 3'(bank)),
      .readout_address (readout_address),
      .word_valid      (bank_word_valid[bank]),
      .word_data       (bank_word_data[bank]),
      .busy            (bank_busy[bank])
    );
  end

  // word output register
  always_comb begin
    word_select = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      word_select |= bank_word_data[bank] & {64{bank_word_valid[bank]}};
    end
  end

  rib_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (|bank_word_valid),
    .test_enable (test_scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= word_select;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= |bank_word_valid;
    end
  end

  // counter output registers
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_dropped_q <= 16'd0;
      count_config_error_q <= 16'd0;
    end else begin
      count_dropped_q <= lane_dropped;
      count_config_error_q <= lane_config_error;
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign count_dropped = count_dropped_q;
  assign count_config_error = count_config_error_q;

  assign test_scan_out = 8'h00;

endmodule
