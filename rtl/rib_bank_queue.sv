module rib_bank_queue #(
  parameter int DEPTH = rib_pkg::BANK_QUEUE_DEPTH,
  parameter int WIDTH = $bits(rib_pkg::bank_point_t)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   ready_q;
  logic                   valid_q;
  logic                   push;
  logic                   pop;
  logic [WIDTH-1:0]       entries [DEPTH];

  assign push = in_valid & ready_q;
  assign pop = valid_q & out_ready;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !push) begin
      count_next = count_q - 1'b1;
    end
  end

  // pointers and registered flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_next;
      ready_q <= count_next != COUNT_WIDTH'(DEPTH);
      valid_q <= count_next != '0;
    end
  end

  // entries, each on its own gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    rib_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index_q == INDEX_WIDTH'(entry)),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entries[entry] = entry_q;
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;

  // an index past the last entry, which only a depth other than a power of two
  // leaves room for and no reset reaches, reads entry 0 rather than an unknown
  always_comb begin
    out_data = entries[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_index_q == INDEX_WIDTH'(entry)) begin
        out_data = entries[entry];
      end
    end
  end

endmodule
