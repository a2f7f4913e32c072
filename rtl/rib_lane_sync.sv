module rib_lane_sync
  import rib_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_ingest_n,
  input  logic             scan_enable,
  input  logic [3:0]       head_valid,
  output logic [3:0]       head_ready,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       beat_valid,
  input  logic [3:0]       beat_ready,
  output logic [3:0][63:0] beat_data,
  output logic [3:0]       beat_last,
  output logic [3:0]       beat_restart,
  output logic [3:0][15:0] count_inserted,
  output logic [3:0][15:0] count_discarded
);

  typedef enum logic [2:0] {
    LANE_SEEK,
    LANE_WAIT,
    LANE_SKIP,
    LANE_RUN,
    LANE_RESEEK
  } lane_state_t;

  typedef enum logic [1:0] {
    ALIGN_IDLE,
    ALIGN_OFFSET,
    ALIGN_MAXIMUM
  } align_step_t;

  logic [3:0]       waiting;
  logic [3:0][7:0]  recorded;
  logic [3:1][7:0]  offset_q;
  logic [3:0][7:0]  offset;
  logic [6:0]       offset_max_q;
  align_step_t      align_step_q;
  logic             align_apply;
  logic             aligned_q;
  logic [7:0]       first_expected;

  function automatic logic [7:0] signed_max(input logic [7:0] left, input logic [7:0] right);
    return ($signed(left) > $signed(right)) ? left : right;
  endfunction

  // frame numbers of the first markers relative to lane 0, so the largest is never negative
  always_ff @(posedge clk) begin
    for (int lane = 1; lane < 4; lane++) begin
      offset_q[lane] <= recorded[lane] - recorded[0];
    end
    offset_max_q <= 7'(signed_max(signed_max(8'd0, offset_q[1]), signed_max(offset_q[2], offset_q[3])));
  end

  assign offset = {offset_q, 8'd0};

  // common start frame once every lane has recorded a marker
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_ingest_n) begin
      align_step_q <= ALIGN_IDLE;
    end else if (align_step_q == ALIGN_IDLE && (&waiting)) begin
      align_step_q <= ALIGN_OFFSET;
    end else if (align_step_q == ALIGN_OFFSET) begin
      align_step_q <= ALIGN_MAXIMUM;
    end else begin
      align_step_q <= ALIGN_IDLE;
    end
  end

  assign align_apply = (align_step_q == ALIGN_MAXIMUM);
  assign first_expected = recorded[0] + {1'b0, offset_max_q} + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else if (align_apply) begin
      aligned_q <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    lane_state_t state_q;
    lane_state_t state_next;
    logic [7:0]  recorded_q;
    logic [7:0]  expected_q;
    logic        restart_q;
    logic        link_valid_q;
    logic [1:0]  link_kind_q;
    logic [47:0] link_values_q;
    logic        link_last_q;
    logic        link_restart_q;
    logic [15:0] inserted_q;
    logic [15:0] discarded_q;
    logic        is_marker;
    logic [7:0]  distance;
    logic        equal;
    logic        behind;
    logic        previous;
    logic        forward;
    logic        insert;
    logic        discard;
    logic        link_free;
    logic        link_load;
    logic        link_clk;

    // marker number against the expected frame, modulo 256
    assign is_marker = (head_data[lane][63:62] == KIND_MARKER);
    assign distance = head_data[lane][7:0] - expected_q;
    assign equal = (distance == 8'd0);
    assign behind = distance[7];
    assign previous = (distance == 8'hff);

    always_comb begin
      state_next = state_q;
      forward = 1'b0;
      insert = 1'b0;
      discard = 1'b0;
      case (state_q)
        LANE_SEEK: begin
          discard = head_valid[lane];
          if (head_valid[lane] && is_marker) begin
            state_next = LANE_WAIT;
          end
        end
        LANE_SKIP: begin
          if (head_valid[lane] && is_marker && !behind) begin
            state_next = LANE_RUN;
          end else begin
            discard = head_valid[lane];
            if (head_valid[lane] && is_marker && previous) begin
              state_next = LANE_RUN;
            end
          end
        end
        LANE_RESEEK: begin
          if (head_valid[lane] && is_marker && !behind) begin
            state_next = LANE_RUN;
          end else begin
            discard = head_valid[lane];
          end
        end
        LANE_RUN: begin
          if (head_valid[lane] && (!is_marker || equal)) begin
            forward = 1'b1;
          end else if (head_valid[lane] && behind) begin
            discard = 1'b1;
          end else if (head_valid[lane]) begin
            insert = 1'b1;
          end
        end
        default: begin
          state_next = state_q;
        end
      endcase
    end

    assign link_free = ~link_valid_q | beat_ready[lane];
    assign link_load = link_free & (forward | insert);
    assign head_ready[lane] = discard | (forward & link_free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= LANE_SEEK;
      end else if (!rst_ingest_n) begin
        state_q <= aligned_q ? LANE_RESEEK : LANE_SEEK;
      end else if (align_apply) begin
        state_q <= (offset[lane] == {1'b0, offset_max_q}) ? LANE_RUN : LANE_SKIP;
      end else begin
        state_q <= state_next;
      end
    end

    always_ff @(posedge clk) begin
      if (state_q == LANE_SEEK && head_valid[lane] && is_marker) begin
        recorded_q <= head_data[lane][7:0];
      end
    end

    assign recorded[lane] = recorded_q;

    assign waiting[lane] = (state_q == LANE_WAIT);

    // next frame number, counted up by every marker sent
    always_ff @(posedge clk) begin
      if (align_apply) begin
        expected_q <= first_expected;
      end else if (link_load && (insert || is_marker)) begin
        expected_q <= expected_q + 8'd1;
      end
    end

    // first beat sent after a resynchronization
    always_ff @(posedge clk) begin
      if (!rst_n || !rst_ingest_n) begin
        restart_q <= 1'b1;
      end else if (link_load) begin
        restart_q <= 1'b0;
      end
    end

    // link register to the partition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid_q <= 1'b0;
      end else if (link_free) begin
        link_valid_q <= forward | insert;
      end
    end

    rib_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_load),
      .test_enable (scan_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (insert) begin
        link_kind_q <= KIND_MARKER;
        link_values_q <= 48'(expected_q);
        link_last_q <= 1'b0;
      end else begin
        link_kind_q <= head_data[lane][63:62];
        link_values_q <= head_data[lane][47:0];
        link_last_q <= head_data[lane][61];
      end
      link_restart_q <= restart_q;
    end

    assign beat_valid[lane] = link_valid_q;
    // the reserved bits 61:48 go to the partition low and take no register
    assign beat_data[lane] = {link_kind_q, 14'd0, link_values_q};
    assign beat_last[lane] = link_last_q;
    assign beat_restart[lane] = link_restart_q;

    // saturating counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discarded_q <= 16'd0;
      end else if (discard && discarded_q != 16'hffff) begin
        discarded_q <= discarded_q + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inserted_q <= 16'd0;
      end else if (link_load && insert && inserted_q != 16'hffff) begin
        inserted_q <= inserted_q + 16'd1;
      end
    end

    assign count_discarded[lane] = discarded_q;
    assign count_inserted[lane] = inserted_q;
  end

endmodule
