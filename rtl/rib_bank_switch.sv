module rib_bank_switch
  import rib_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             in_valid,
  output logic [3:0]             in_ready,
  input  item_t [3:0]            in_data,
  input  logic                   frame_parity,
  input  logic                   frame_advance,
  output logic                   frame_drained,
  output logic                   frame_drained_parity,
  output logic                   sweep_valid,
  output logic [7:0]             sweep_address,
  output logic [BANKS-1:0]       bank_valid,
  input  logic [BANKS-1:0]       bank_ready,
  output bank_point_t [BANKS-1:0] bank_data,
  input  logic [BANKS-1:0]       bank_busy
);

  logic                     sweep_valid_q;
  logic [7:0]               sweep_address_q;
  logic [3:0]               held_q;
  logic [3:0]               open_input;
  logic [3:0]               take_marker;
  logic [BANKS-1:0][3:0]    request;
  logic [BANKS-1:0][3:0]    grant;
  logic [3:0][3:0]          waited_q;
  logic [3:0]               urgent;
  logic [3:0][TAKEN_COUNT_WIDTH-1:0] taken_q;
  logic [3:0]               taken_full;
  logic [3:0]               point_held;
  logic [3:0]               fewest_held;
  logic [3:0]               raise_count;
  logic [TAKEN_COUNT_WIDTH-1:0] fewest_count;
  logic [$clog2(ORDER_PERIOD)-1:0] period_q;
  logic [3:0][3:0]          before_q;
  logic [3:0][3:0]          before_next;
  logic [3:0]               passed;
  logic [BANKS-1:0]         bank_take;
  logic [3:0]               take_point;
  logic                     drained_q;
  logic                     drained_parity_q;

  // initialization sweep, every bank writes the same address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid_q <= 1'b1;
      sweep_address_q <= 8'd0;
    end else if (sweep_valid_q) begin
      sweep_address_q <= sweep_address_q + 8'd1;
      sweep_valid_q <= sweep_address_q != 8'(BANK_WORDS - 1);
    end
  end

  // inputs that may hand over their head item
  assign open_input = in_valid & ~held_q & {4{~sweep_valid_q}};

  for (genvar source = 0; source < 4; source++) begin : g_source
    assign take_marker[source] = open_input[source] & in_data[source].marker;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign request[bank][source] = open_input[source] & ~in_data[source].marker & (in_data[source].bank == 3'(bank));
    end
  end

  // Each bank takes the point of the first requesting input in an order of the inputs by points taken in
  // this frame, fewest first, which is renewed every ORDER_PERIOD cycles. A lidar that falls behind is
  // served first until it has caught up, and between two orderings the inputs pass their runs on one bank
  // one after another, which keeps phase-locked lidars from staying in step. An input that has seen its
  // bank take BANK_WAIT_LIMIT points of others while it waited comes before every input that has not, in
  // the same order among such inputs, which bounds every wait.
  for (genvar source = 0; source < 4; source++) begin : g_urgent
    assign urgent[source] = waited_q[source] == 4'(BANK_WAIT_LIMIT);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    for (genvar source = 0; source < 4; source++) begin : g_source
      logic [3:0] ahead;

      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other == source) begin : g_self
          assign ahead[other] = 1'b0;
        end else begin : g_pair
          assign ahead[other] = (urgent[other] & ~urgent[source]) | ((urgent[other] | ~urgent[source]) & before_q[other][source]);
        end
      end

      assign grant[bank][source] = request[bank][source] & ~(|(request[bank] & ahead));
    end
  end

  // the granted point goes into the bank queue
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    assign bank_valid[bank] = |request[bank];
    assign bank_take[bank] = bank_valid[bank] & bank_ready[bank];

    always_comb begin
      bank_data[bank] = '0;
      for (int source = 0; source < 4; source++) begin
        if (grant[bank][source]) begin
          bank_data[bank] |= {in_data[source].address, in_data[source].slot, in_data[source].range_code, 2'(source)};
        end
      end
    end
  end

  always_comb begin
    take_point = 4'b0000;
    for (int bank = 0; bank < BANKS; bank++) begin
      take_point |= grant[bank] & {4{bank_ready[bank]}};
    end
  end

  assign in_ready = take_point | take_marker;

  // an input waits while its bank takes another input's point
  for (genvar source = 0; source < 4; source++) begin : g_passed
    assign passed[source] = open_input[source] & ~in_data[source].marker & ~take_point[source]
                          & bank_take[in_data[source].bank];
  end

  // Points taken in this frame, all four halved when one would overflow, which keeps their order. An
  // input without a point is raised to the fewest points taken among the inputs with one, so that a lane
  // that sent its points to other partitions for a while is not served first here when it comes back.
  for (genvar source = 0; source < 4; source++) begin : g_taken
    logic [3:0] not_above;

    assign taken_full[source] = &taken_q[source];
    assign point_held[source] = open_input[source] & ~in_data[source].marker;

    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == source) begin : g_self
        assign not_above[other] = 1'b1;
      end else begin : g_pair
        assign not_above[other] = ~point_held[other] | before_next[source][other];
      end
    end

    assign fewest_held[source] = point_held[source] & (&not_above);
    assign raise_count[source] = ~point_held[source] & (|point_held) & (&not_above);
  end

  always_comb begin
    fewest_count = '0;
    for (int source = 0; source < 4; source++) begin
      fewest_count |= taken_q[source] & {TAKEN_COUNT_WIDTH{fewest_held[source]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_advance) begin
      taken_q <= '0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        logic [TAKEN_COUNT_WIDTH-1:0] count;
        count = raise_count[source] ? fewest_count : taken_q[source];
        if (|(taken_full & take_point)) begin
          taken_q[source] <= (count >> 1) + TAKEN_COUNT_WIDTH'(take_point[source]);
        end else begin
          taken_q[source] <= count + TAKEN_COUNT_WIDTH'(take_point[source]);
        end
      end
    end
  end

  // order by points taken, lowest number on a tie
  for (genvar source = 0; source < 4; source++) begin : g_order
    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == source) begin : g_self
        assign before_next[source][other] = 1'b0;
      end else if (source < other) begin : g_lower
        assign before_next[source][other] = taken_q[source] <= taken_q[other];
      end else begin : g_higher
        assign before_next[source][other] = taken_q[source] < taken_q[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_q <= '0;
      for (int source = 0; source < 4; source++) begin
        for (int other = 0; other < 4; other++) begin
          before_q[source][other] <= source < other;
        end
      end
    end else begin
      period_q <= period_q + 1'b1;
      if (period_q == '0) begin
        before_q <= before_next;
      end
    end
  end

  // wait counts and held inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited_q <= '0;
      held_q <= 4'b0000;
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (take_point[source]) begin
          waited_q[source] <= 4'd0;
        end else if (passed[source] && !urgent[source]) begin
          waited_q[source] <= waited_q[source] + 4'd1;
        end
      end
      held_q <= (held_q & ~{4{frame_advance}}) | take_marker;
    end
  end

  // drained report
  // The cycle of frame_advance still sees the old held inputs, and its parity is already the
  // next frame's, so that cycle never reports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
      drained_parity_q <= 1'b0;
    end else begin
      drained_q <= ~sweep_valid_q & (&held_q) & ~(|bank_busy) & ~frame_advance;
      drained_parity_q <= frame_parity;
    end
  end

  assign frame_drained = drained_q;
  assign frame_drained_parity = drained_parity_q;
  assign sweep_valid = sweep_valid_q;
  assign sweep_address = sweep_address_q;

endmodule
