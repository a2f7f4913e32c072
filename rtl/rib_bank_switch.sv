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

  // Each bank takes the point of the lowest-numbered input that requests it, so that inputs waiting in
  // step on one bank leave it one after another, each with its whole run. An input that has seen its bank
  // take BANK_WAIT_LIMIT points of others while it waited comes first, lowest number first among such
  // inputs, which bounds every wait.
  for (genvar source = 0; source < 4; source++) begin : g_urgent
    assign urgent[source] = waited_q[source] == 4'(BANK_WAIT_LIMIT);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    for (genvar source = 0; source < 4; source++) begin : g_source
      logic [3:0] ahead;

      for (genvar other = 0; other < 4; other++) begin : g_other
        if (other < source) begin : g_lower
          assign ahead[other] = urgent[other] | ~urgent[source];
        end else if (other > source) begin : g_higher
          assign ahead[other] = urgent[other] & ~urgent[source];
        end else begin : g_self
          assign ahead[other] = 1'b0;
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
