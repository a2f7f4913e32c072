module rib_voq #(
  parameter int DEPTH = rib_pkg::VOQ_DEPTH,
  parameter int WIDTH = rib_pkg::ITEM_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         ring [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     out_valid_q;
  logic [WIDTH-1:0]         out_data_q;
  logic                     out_clk;
  logic                     out_free;
  logic                     ring_empty;
  logic                     bypass;
  logic                     ring_push;
  logic                     ring_pop;
  logic                     out_load;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // an item goes straight to the output register when the ring is empty
  assign out_free = ~out_valid_q | out_ready;
  assign ring_empty = (count_q == '0);
  assign bypass = write_valid & ring_empty & out_free;
  assign ring_push = write_valid & ~bypass;
  assign ring_pop = out_free & ~ring_empty;
  assign out_load = out_free & (~ring_empty | write_valid);
  assign room = (count_q != COUNT_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (ring_push) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (ring_pop) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      count_q <= count_q + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(ring_pop);
      if (out_free) begin
        out_valid_q <= ~ring_empty | write_valid;
      end
    end
  end

  // ring entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    rib_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ring_push && write_pointer_q == POINTER_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= write_data;
    end

    assign ring[entry] = entry_q;
  end

  // output register toward the destination partition
  rib_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (ring_empty) begin
      out_data_q <= write_data;
    end else begin
      out_data_q <= ring[read_pointer_q];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
