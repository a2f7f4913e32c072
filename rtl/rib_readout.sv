module rib_readout
  import rib_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_port_n,
  input  logic             scan_enable,
  input  logic             issue,
  output logic             index_room,
  output logic             frame_done,
  input  logic [3:0]       word_valid,
  input  logic [3:0][63:0] word_data,
  output logic [255:0]     readout_tdata,
  output logic             readout_tvalid,
  output logic             readout_tlast,
  input  logic             readout_tready
);

  // round trip: index register, WORD_LATENCY from pin to pin in the partition, beat register
  localparam int READOUT_LATENCY = 1 + WORD_LATENCY + 1;
  localparam int BUFFER_BEATS = READOUT_LATENCY + 1;
  localparam int RING_BEATS = BUFFER_BEATS - 1;
  localparam int COUNT_WIDTH = $clog2(RING_BEATS + 1);
  localparam int CREDIT_WIDTH = $clog2(BUFFER_BEATS + 1);

  logic [CREDIT_WIDTH-1:0]  credit_q;
  logic [10:0]              beat_index_q;
  logic                     arrive;
  logic [255:0]             beat;
  logic                     beat_last;
  logic [256:0]             ring [RING_BEATS];
  logic [RING_BEATS-1:0]    ring_clk;
  logic [RING_BEATS-1:0]    write_select_q;
  logic [RING_BEATS-1:0]    read_select_q;
  logic [256:0]             ring_head;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     out_valid_q;
  logic [255:0]             out_data_q;
  logic                     out_last_q;
  logic                     out_clk;
  logic                     out_free;
  logic                     accept;
  logic                     ring_empty;
  logic                     bypass;
  logic                     ring_push;
  logic                     ring_pop;
  logic                     out_offer;

  // credits for every beat held or in flight
  assign accept = out_valid_q & readout_tready;
  assign index_room = (credit_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_WIDTH'(BUFFER_BEATS);
    end else begin
      credit_q <= credit_q - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(accept);
    end
  end

  // returning words rotated into column order
  assign arrive = word_valid[0];
  assign beat_last = (beat_index_q == 11'(READOUT_BEATS - 1));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat[64*lane +: 64] = word_data[2'(lane) + beat_index_q[4:3]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index_q <= 11'd0;
    end else if (arrive) begin
      beat_index_q <= beat_index_q + 11'd1;
    end
  end

  // a beat goes straight to the output register when the ring is empty
  assign out_free = ~out_valid_q | readout_tready;
  assign ring_empty = (count_q == '0);
  assign bypass = arrive & ring_empty & out_free;
  assign ring_push = arrive & ~bypass;
  assign ring_pop = out_free & ~ring_empty;
  assign out_offer = ~ring_empty | arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= RING_BEATS'(1);
      read_select_q <= RING_BEATS'(1);
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (ring_push) begin
        write_select_q <= {write_select_q[RING_BEATS-2:0], write_select_q[RING_BEATS-1]};
      end
      if (ring_pop) begin
        read_select_q <= {read_select_q[RING_BEATS-2:0], read_select_q[RING_BEATS-1]};
      end
      count_q <= count_q + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(ring_pop);
      if (out_free) begin
        out_valid_q <= ~ring_empty | arrive;
      end
    end
  end

  // Every arriving beat is written into the entry at the write pointer, whether it enters the ring or
  // passes it, so that the entries' clock gates do not wait on readout_tready. A beat that passes leaves
  // the pointer where it is, and the entry is free: the ring is empty then, and credits keep it from
  // filling, so the entry is written again before it is read.
  for (genvar entry = 0; entry < RING_BEATS; entry++) begin : gen_ring
    rib_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (arrive & write_select_q[entry]),
      .test_enable (scan_enable),
      .gated_clk   (ring_clk[entry])
    );

    logic [256:0] entry_q;

    always_ff @(posedge ring_clk[entry]) begin
      entry_q <= {beat_last, beat};
    end

    assign ring[entry] = entry_q;
  end

  // ring pointers are one-hot, so the head is an and-or of the entries
  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING_BEATS; entry++) begin
      ring_head = ring_head | (ring[entry] & {257{read_select_q[entry]}});
    end
  end

  // Output register at the port. Its clock gate opens whenever a beat is on offer, and readout_tready
  // selects at the register's data input whether the beat is taken. On the gate's enable the ready would
  // meet the gate's clock, which the register's wide tree puts about 250 ps ahead of the registers.
  rib_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_offer),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      if (ring_empty) begin
        out_last_q <= beat_last;
        out_data_q <= beat;
      end else begin
        out_last_q <= ring_head[256];
        out_data_q <= ring_head[255:0];
      end
    end
  end

  assign readout_tdata = out_data_q;
  // the registers reset on the next edge, and the port's own copy of the core reset drops tvalid before it
  assign readout_tvalid = out_valid_q & rst_port_n;
  assign readout_tlast = out_last_q & readout_tvalid;
  assign frame_done = accept & out_last_q;

`ifndef SYNTHESIS
  // checks hold from a reset on, and no longer once the scan chains have
  // shifted, which leaves every register of every partition on its own phase
  logic                       state_from_reset;
  logic                       first_issue;
  logic [READOUT_LATENCY-1:0] first_issue_history;

  initial begin
    state_from_reset = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      state_from_reset <= 1'b1;
    end else if (scan_enable) begin
      state_from_reset <= 1'b0;
    end
  end

  // every partition returns its word in the same cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !state_from_reset) word_valid == {4{word_valid[0]}})
    else $error("partition words out of step: %b", word_valid);

  // with readout_tready high the image leaves within 2048 + READOUT_LATENCY cycles of the first index:
  // the first beat is at the port READOUT_LATENCY cycles after an index issued to an idle unit, and
  // no beat of a frame is followed by a gap while the port is ready
  assign first_issue = issue & (credit_q == CREDIT_WIDTH'(BUFFER_BEATS));

  // A reset shorter than the look-back abandons a readout whose index is still in $past, so the
  // history of first indices is kept in a register that the reset clears.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      first_issue_history <= '0;
    end else begin
      first_issue_history <= {first_issue_history[READOUT_LATENCY-2:0], first_issue};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !state_from_reset) first_issue_history[READOUT_LATENCY-1] |-> readout_tvalid)
    else $error("first readout beat later than %0d cycles", READOUT_LATENCY);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !state_from_reset) $past(accept && !out_last_q) |-> readout_tvalid)
    else $error("gap in the readout stream");

  // an arriving beat always finds a free entry at the write pointer, which the entries' clock gates rely on
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !state_from_reset) arrive |-> (count_q < COUNT_WIDTH'(RING_BEATS)))
    else $error("readout beat arrived at a full ring");
`endif

endmodule
