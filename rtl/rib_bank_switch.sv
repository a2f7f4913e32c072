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
  logic [BANKS-1:0][1:0]    first_source_q;
  logic [BANKS-1:0][1:0]    kept_grants_q;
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

  // round robin per bank, starting at first_source_q
  // The last winner keeps first place for up to BANK_KEEP_GRANTS grants in a row, so that phase-locked
  // inputs waiting on one bank finish their runs there one after another and do not stay in step.
  function automatic logic [3:0] ahead_of(logic [1:0] first, logic [1:0] source);
    logic [3:0] ahead;
    for (int other = 0; other < 4; other++) begin
      ahead[other] = 2'(other - first) < 2'(source - first);
    end
    return ahead;
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    for (genvar source = 0; source < 4; source++) begin : g_source
      assign grant[bank][source] = request[bank][source]
                                 & ~(|(request[bank] & ahead_of(first_source_q[bank], 2'(source))));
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

  // arbitration state and held inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_source_q <= '0;
      kept_grants_q <= '0;
      held_q <= 4'b0000;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int source = 0; source < 4; source++) begin
          if (bank_take[bank] && grant[bank][source]) begin
            if (first_source_q[bank] != 2'(source)) begin
              first_source_q[bank] <= 2'(source);
              kept_grants_q[bank] <= 2'd1;
            end else if (kept_grants_q[bank] == 2'(BANK_KEEP_GRANTS - 1)) begin
              first_source_q[bank] <= 2'(source + 1);
              kept_grants_q[bank] <= 2'd0;
            end else begin
              kept_grants_q[bank] <= kept_grants_q[bank] + 2'd1;
            end
          end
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
