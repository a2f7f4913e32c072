module rib_input_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] hold_data;
  logic             head_valid_next;
  logic             spare_valid_next;

  // transfers on both sides
  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // the head takes the spare entry first, else the input
  assign head_load = ~head_valid_q | out_ready;
  assign head_valid_next = head_load ? (spare_valid_q | push) : head_valid_q;
  assign spare_valid_next = (push & head_valid_q & ~pop) | (spare_valid_q & ~pop);

  // ready is registered and means at most one entry is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // Data registers load without looking at in_valid, so that the input ports reach only the
  // three control flops, and out_ready is the last select before the head register. An entry's
  // data counts only while its valid flop is set.
  assign next_data = spare_valid_q ? spare_data_q : in_data;
  assign hold_data = head_valid_q ? head_data_q : next_data;

  always_ff @(posedge clk) begin
    head_data_q <= out_ready ? next_data : hold_data;
  end

  always_ff @(posedge clk) begin
    if (!spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;

endmodule
