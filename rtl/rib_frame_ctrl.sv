module rib_frame_ctrl
  import rib_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  drained,
  input  logic [3:0]  drained_parity,
  input  logic        index_room,
  input  logic        frame_done,
  output logic        issue,
  output logic        frame_parity,
  output logic        frame_advance,
  output logic        word_req_valid,
  output logic [10:0] word_req_index
);

  typedef enum logic [1:0] {
    FRAME_BUILD,
    FRAME_ISSUE,
    FRAME_FINISH
  } frame_state_t;

  frame_state_t state_q;
  logic         parity_q;
  logic         advance_q;
  logic [10:0]  index_q;
  logic         request_valid_q;
  logic [10:0]  request_index_q;
  logic [3:0]   drained_seen_q;

  // reports tagged with the other parity are stale and ignored
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != FRAME_BUILD) begin
      drained_seen_q <= 4'b0000;
    end else begin
      drained_seen_q <= drained_seen_q | (drained & ~(drained_parity ^ {4{parity_q}}));
    end
  end

  // one index a cycle while the readout unit has room for its word
  assign issue = (state_q == FRAME_ISSUE) & index_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FRAME_BUILD;
      parity_q <= 1'b0;
      advance_q <= 1'b0;
      index_q <= 11'd0;
      request_valid_q <= 1'b0;
    end else begin
      advance_q <= 1'b0;
      request_valid_q <= issue;
      case (state_q)
        FRAME_BUILD: begin
          if (&drained_seen_q) begin
            state_q <= FRAME_ISSUE;
          end
        end
        FRAME_ISSUE: begin
          if (issue) begin
            index_q <= index_q + 11'd1;
          end
          if (issue && index_q == 11'(READOUT_BEATS - 1)) begin
            state_q <= FRAME_FINISH;
          end
        end
        default: begin
          if (frame_done) begin
            state_q <= FRAME_BUILD;
            parity_q <= ~parity_q;
            advance_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    request_index_q <= index_q;
  end

  assign frame_parity = parity_q;
  assign frame_advance = advance_q;
  assign word_req_valid = request_valid_q;
  assign word_req_index = request_index_q;

endmodule
