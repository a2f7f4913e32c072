module rib_ingest_fifo (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_ingest_n,
  input  logic        scan_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_pointer_gray,
  output logic [7:0]  read_pointer_gray,
  output logic        flush_done,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // cycles of flush after a reset ends, long enough for the ingest side to see flush_done low
  localparam logic [2:0] FLUSH_CYCLES = 3'd7;

  logic [7:0]  write_pointer_gray_sync;
  logic [7:0]  write_pointer_q;
  logic        write_pointer_clear_q;
  logic [7:0]  read_pointer_q;
  logic [7:0]  read_pointer_next;
  logic [7:0]  read_pointer_gray_q;
  logic [2:0]  flush_count_q;
  logic        flush_done_q;
  logic        flushing;
  logic        read_issue;
  logic        entries_free;
  logic        read_pending_q;
  logic        arrive;
  logic [63:0] read_data;
  logic [2:0]  entry_valid_q;
  logic [2:0]  entry_valid_next;
  logic [2:0]  kept_valid;
  logic [2:0]  arrival_slot;
  logic [2:0]  entry_load;
  logic [2:0]  entry_clk;
  logic [63:0] entry0_q;
  logic [63:0] entry1_q;
  logic [63:0] entry2_q;
  logic        pop;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write pointer from the ingest side
  rib_sync #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clk      (clk),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_sync)
  );

  always_ff @(posedge clk) begin
    write_pointer_q <= gray_to_binary(write_pointer_gray_sync);
  end

  // no read until the ingest side has cleared its pointer after a core reset
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer_clear_q <= 1'b0;
    end else if (write_pointer_gray_sync == 8'd0) begin
      write_pointer_clear_q <= 1'b1;
    end
  end

  // flush while either reset is low and for a few cycles after
  always_ff @(posedge clk) begin
    if (!rst_core_n || !rst_ingest_n) begin
      flush_count_q <= FLUSH_CYCLES;
      flush_done_q <= 1'b0;
    end else if (flush_count_q != 3'd0) begin
      flush_count_q <= flush_count_q - 3'd1;
    end else begin
      flush_done_q <= 1'b1;
    end
  end

  assign flushing = ~rst_ingest_n | (flush_count_q != 3'd0);
  assign flush_done = flush_done_q;

  // read pointer, moved to the frozen write pointer by a flush
  always_comb begin
    if (flushing && write_pointer_clear_q) begin
      read_pointer_next = write_pointer_q;
    end else begin
      read_pointer_next = read_pointer_q + {7'd0, read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_pointer_q <= 8'd0;
      read_pointer_gray_q <= 8'd0;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_pointer_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_pointer_gray = read_pointer_gray_q;

  // read issue while the output entries have room for every read in flight
  assign entries_free = read_pending_q ? ~entry_valid_q[1] : ~entry_valid_q[2];
  assign read_issue = ~flushing & write_pointer_clear_q & (read_pointer_q != write_pointer_q) & entries_free;

  rib_fifo_ram_128x64 u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_issue & ~scan_enable),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
    end
  end

  // three output entries, entry 0 is the head
  assign arrive = read_pending_q & ~flushing;
  assign out_valid = entry_valid_q[0] & ~flushing;
  assign pop = out_valid & out_ready;
  assign kept_valid = pop ? {1'b0, entry_valid_q[2:1]} : entry_valid_q;

  assign arrival_slot[0] = arrive & ~kept_valid[0];
  assign arrival_slot[1] = arrive & kept_valid[0] & ~kept_valid[1];
  assign arrival_slot[2] = arrive & kept_valid[1] & ~kept_valid[2];
  assign entry_load[0] = (pop & entry_valid_q[1]) | arrival_slot[0];
  assign entry_load[1] = (pop & entry_valid_q[2]) | arrival_slot[1];
  assign entry_load[2] = arrival_slot[2];
  assign entry_valid_next = kept_valid | arrival_slot;

  always_ff @(posedge clk) begin
    if (!rst_core_n || flushing) begin
      entry_valid_q <= 3'b000;
    end else begin
      entry_valid_q <= entry_valid_next;
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : gen_entry_gate
    rib_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[entry])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    if (pop && entry_valid_q[1]) begin
      entry0_q <= entry1_q;
    end else begin
      entry0_q <= read_data;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (pop && entry_valid_q[2]) begin
      entry1_q <= entry2_q;
    end else begin
      entry1_q <= read_data;
    end
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2_q <= read_data;
  end

  assign out_data = entry0_q;

endmodule
