module rib_ingest (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_ingest_n,
  input  logic        rst_ingest_port_n,
  input  logic        scan_enable,
  // reserved bits 61:48 are not read, and tlast takes bit 61 in the fifo word
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [7:0]  write_pointer_gray,
  input  logic [7:0]  read_pointer_gray,
  input  logic        flush_done
);

  typedef enum logic [1:0] {
    FLUSH_WAIT_LOW,
    FLUSH_WAIT_HIGH,
    FLUSH_READY
  } flush_state_t;

  logic [7:0]   read_pointer_gray_sync;
  logic         flush_done_sync;
  logic [7:0]   read_pointer_q;
  logic [7:0]   write_pointer_q;
  logic [7:0]   write_pointer_next;
  logic [7:0]   write_pointer_gray_q;
  logic         in_valid_q;
  logic [50:0]  in_word_q;
  logic         tready_q;
  flush_state_t flush_state_q;
  logic         in_reset_n;
  logic         accept;
  logic         write;
  logic [7:0]   level;
  logic         room_for_one;
  logic         room_for_two;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // pointers and flush state from the core side
  rib_sync #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clk      (clk),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_sync)
  );

  rib_sync u_flush_done_sync (
    .clk      (clk),
    .data_in  (flush_done),
    .data_out (flush_done_sync)
  );

  always_ff @(posedge clk) begin
    read_pointer_q <= gray_to_binary(read_pointer_gray_sync);
  end

  // either reset closes the port at once
  // The ingest reset does so through its asynchronous copy, which reaches tready alone. Until the
  // clocked copy arrives a beat may still be taken inside, and the flush that follows removes it.
  // The clocked copy holds the port closed as well, because after a pulse that holds no clk_ingest
  // edge the asynchronous copy is released before the clocked copy has cleared tready_q.
  assign in_reset_n = rst_core_n & rst_ingest_n;
  assign tready = tready_q & rst_core_n & rst_ingest_port_n & rst_ingest_n;
  assign accept = tvalid & tready_q & rst_core_n;

  // input register
  always_ff @(posedge clk) begin
    if (!in_reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= {tdata[63:62], tlast, tdata[47:0]};
  end

  // fifo write, pointer frozen by an ingest reset and cleared only by a core reset
  assign write = in_valid_q & in_reset_n;
  assign write_pointer_next = write_pointer_q + {7'd0, write};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_pointer_q <= 8'd0;
      write_pointer_gray_q <= 8'd0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_pointer_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the macro stays idle during shift
  assign write_enable = write & ~scan_enable;
  assign write_address = write_pointer_q[6:0];
  assign write_data = {in_word_q[50:48], 13'd0, in_word_q[47:0]};
  assign write_pointer_gray = write_pointer_gray_q;

  // flush handshake, flush_done must fall and rise again after any reset
  always_ff @(posedge clk) begin
    if (!in_reset_n) begin
      flush_state_q <= FLUSH_WAIT_LOW;
    end else if (flush_state_q == FLUSH_WAIT_LOW && !flush_done_sync) begin
      flush_state_q <= FLUSH_WAIT_HIGH;
    end else if (flush_state_q == FLUSH_WAIT_HIGH && flush_done_sync) begin
      flush_state_q <= FLUSH_READY;
    end
  end

  // ready when a beat accepted next cycle still finds a free entry
  assign level = write_pointer_next - read_pointer_q;
  assign room_for_one = ~level[7];
  assign room_for_two = ~level[7] & (level[6:0] != 7'h7f);

  always_ff @(posedge clk) begin
    if (!in_reset_n) begin
      tready_q <= 1'b0;
    end else if (accept) begin
      tready_q <= (flush_state_q == FLUSH_READY) & room_for_two;
    end else begin
      tready_q <= (flush_state_q == FLUSH_READY) & room_for_one;
    end
  end

endmodule
