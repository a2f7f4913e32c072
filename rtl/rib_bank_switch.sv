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
  logic [3:0]               lower_count;
  logic [3:0]               waiting_point;
  logic [$clog2(FIRST_PLACE_PERIOD)-1:0] period_q;
  logic [1:0]               first_q;
  logic [1:0]               first_next;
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

  // Each bank takes the point of the input in first place, then of the lowest-numbered one. First place
  // goes every FIRST_PLACE_PERIOD cycles to the input, among those whose point was not taken, that has
  // had the fewest points taken in this frame, so a lidar that falls behind the others is served first
  // until it has caught up, while the others pass their runs on one bank one after another. An input that has seen its bank
  // take BANK_WAIT_LIMIT points of others while it waited comes before every input that has not, in the
  // same order among such inputs, which bounds every wait.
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
          logic other_first;

          if (other < source) begin : g_lower
            assign other_first = first_q != 2'(source);
          end else begin : g_higher
            assign other_first = first_q == 2'(other);
          end

          assign ahead[other] = (urgent[other] & ~urgent[source]) | ((urgent[other] | ~urgent[source]) & other_first);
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

  // points taken in this frame, all four halved when one would overflow, which keeps their order
  for (genvar source = 0; source < 4; source++) begin : g_taken
    assign taken_full[source] = &taken_q[source];
    assign waiting_point[source] = open_input[source] & ~in_data[source].marker & ~take_point[source];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_advance) begin
      taken_q <= '0;
    end else begin
      for (int source = 0; source < 4; source++) begin
        if (|(taken_full & take_point)) begin
          taken_q[source] <= (taken_q[source] >> 1) + TAKEN_COUNT_WIDTH'(take_point[source]);
        end else begin
          taken_q[source] <= taken_q[source] + TAKEN_COUNT_WIDTH'(take_point[source]);
        end
      end
    end
  end

  // first place, the fewest points taken among inputs whose point waits, lowest number on a tie
  always_comb begin
    first_next = first_q;
    lower_count = 4'b0000;
    for (int source = 3; source >= 0; source--) begin
      lower_count[source] = waiting_point[source];
      for (int other = 0; other < 4; other++) begin
        if (other != source && waiting_point[other]) begin
          if (other < source ? taken_q[other] <= taken_q[source] : taken_q[other] < taken_q[source]) begin
            lower_count[source] = 1'b0;
          end
        end
      end
      if (lower_count[source]) begin
        first_next = 2'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_q <= '0;
      first_q <= 2'd0;
    end else begin
      period_q <= period_q + 1'b1;
      if (period_q == '0) begin
        first_q <= first_next;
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
