module rib_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       select,
  input  logic [15:0][15:0] counters,
  output logic [15:0]      count
);

  logic [3:0]  select_q;
  logic [15:0] count_q;

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 16'd0;
    end else begin
      count_q <= counters[select_q];
    end
  end

  assign count = count_q;

endmodule
