module rib_bank
  import rib_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        sram_hold,
  input  logic        frame_parity,
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_address,
  input  logic        point_valid,
  output logic        point_ready,
  input  bank_point_t point_data,
  input  logic        readout_valid,
  input  logic [7:0]  readout_address,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        busy
);

  bank_point_t head;
  logic        head_valid;
  logic        issue_point;
  logic [7:0]  read_address;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  logic        stage1_point_q;
  logic        stage1_readout_q;
  bank_point_t stage1_q;
  logic        stage1_clk;
  logic [63:0] read_data_q;
  logic        read_clk;

  logic        stage2_point_q;
  logic        stage2_readout_q;
  bank_point_t stage2_q;
  logic        forward_write;
  logic        forward_last;
  logic        select_write_q;
  logic        select_last_q;
  logic        select_read_q;

  logic [63:0] base_word;
  logic [15:0] write_cell;
  logic [15:0] last_cell;
  logic [15:0] read_cell;
  logic [14:0] point_key;
  logic        replace;
  logic [63:0] merged_word;
  logic [63:0] clean_word;
  logic [3:0]  stale_cells;
  logic        write_back;
  logic        write_enable;

  logic        write_valid_q;
  logic        write_point_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        write_clk;
  logic [63:0] last_data_q;
  logic        last_clk;

  // point queue
  rib_bank_queue #(
    .DEPTH (BANK_QUEUE_DEPTH),
    .WIDTH ($bits(bank_point_t))
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .in_valid     (point_valid),
    .in_ready     (point_ready),
    .in_data      (point_data),
    .out_valid    (head_valid),
    .out_ready    (issue_point),
    .out_data     (head)
  );

  // port use in cycle 0
  // A write takes the port ahead of a read. A readout read never meets a write or a point,
  // which the readout order and the frame protocol guarantee (checked below), so the queue
  // does not wait for the readout decode.
  assign issue_point = head_valid & ~write_valid_q;
  assign sram_enable = sweep_valid | write_valid_q | readout_valid | issue_point;
  assign sram_write = sweep_valid | write_valid_q;

  assign read_address = readout_valid ? readout_address : head.address;

  always_comb begin
    if (sweep_valid) begin
      sram_address = sweep_address;
    end else if (write_valid_q) begin
      sram_address = write_address_q;
    end else begin
      sram_address = read_address;
    end
  end

  assign sram_write_data = sweep_valid ? WORD_EMPTY : write_data_q;

  // scan shift must not write the bank
  rib_sram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (sram_enable & ~sram_hold),
    .we_in   (sram_write & ~sram_hold),
    .addr_in (sram_address),
    .wd_in   (sram_write_data),
    .rd_out  (sram_read_data)
  );

  // point fields beside the read
  rib_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_point | readout_valid),
    .test_enable (test_scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_q <= {read_address, head.slot, head.range_code, head.sensor};
  end

  // sram output registered at the end of cycle 1
  rib_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_point_q | stage1_readout_q),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= sram_read_data;
    stage2_q <= stage1_q;
  end

  // older points that will still be writing when this one merges, as one-hot word selects
  assign forward_write = stage1_point_q & stage2_point_q & (stage1_q.address == stage2_q.address);
  assign forward_last = stage1_point_q & write_point_q & (stage1_q.address == write_address_q);

  always_ff @(posedge clk) begin
    select_write_q <= forward_write;
    select_last_q <= forward_last & ~forward_write;
    select_read_q <= ~forward_write & ~forward_last;
  end

  // cycle 2, youngest older merged word
  // The point is compared with its slot in each of the three words, and the select comes
  // after the compare, so that the select fanout stays off the compare path.
  function automatic logic replaces(logic [15:0] stored, logic parity, logic [14:0] key);
    return (stored[15] != parity) | (key < {stored[12:0], stored[14:13]});
  endfunction

  assign point_key = {stage2_q.range_code, stage2_q.sensor};
  assign write_cell = write_data_q[CELL_WIDTH*stage2_q.slot +: CELL_WIDTH];
  assign last_cell = last_data_q[CELL_WIDTH*stage2_q.slot +: CELL_WIDTH];
  assign read_cell = read_data_q[CELL_WIDTH*stage2_q.slot +: CELL_WIDTH];
  assign replace = (select_write_q & replaces(write_cell, frame_parity, point_key))
                 | (select_last_q & replaces(last_cell, frame_parity, point_key))
                 | (select_read_q & replaces(read_cell, frame_parity, point_key));
  assign base_word = (write_data_q & {64{select_write_q}})
                   | (last_data_q & {64{select_last_q}})
                   | (read_data_q & {64{select_read_q}});

  // merge the point into its slot
  // The slot is compared with each constant position, because Yosys writes a part-select at a
  // variable position on the left as a select that starts below bit 0, which Verilator reads as zero.
  always_comb begin
    merged_word = base_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (replace && stage2_q.slot == 2'(slot)) begin
        merged_word[CELL_WIDTH*slot +: CELL_WIDTH] = {frame_parity, stage2_q.sensor, stage2_q.range_code};
      end
    end
  end

  // clean the readout word
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [15:0] readout_cell;
      readout_cell = read_data_q[CELL_WIDTH*slot +: CELL_WIDTH];
      stale_cells[slot] = readout_cell[15] != frame_parity;
      if (stale_cells[slot] || readout_cell[12:0] == RANGE_EMPTY) begin
        clean_word[CELL_WIDTH*slot +: CELL_WIDTH] = {frame_parity, 2'b00, RANGE_EMPTY};
      end else begin
        clean_word[CELL_WIDTH*slot +: CELL_WIDTH] = readout_cell;
      end
    end
  end

  assign write_back = stage2_readout_q & (|stale_cells);
  assign write_enable = stage2_point_q | write_back;

  // cycle 3, write
  rib_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= stage2_q.address;
    write_data_q <= stage2_point_q ? merged_word : clean_word;
  end

  // word written in the cycle before
  rib_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_point_q),
    .test_enable (test_scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data_q <= write_data_q;
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_point_q <= 1'b0;
      stage1_readout_q <= 1'b0;
      stage2_point_q <= 1'b0;
      stage2_readout_q <= 1'b0;
      write_valid_q <= 1'b0;
      write_point_q <= 1'b0;
    end else begin
      stage1_point_q <= issue_point;
      stage1_readout_q <= readout_valid;
      stage2_point_q <= stage1_point_q;
      stage2_readout_q <= stage1_readout_q;
      write_valid_q <= write_enable;
      write_point_q <= stage2_point_q;
    end
  end

  assign word_valid = stage2_readout_q;
  assign word_data = clean_word;
  assign busy = head_valid | stage1_point_q | stage2_point_q | write_point_q;

`ifndef SYNTHESIS
  // checks hold once a reset has cleared the pipeline, and no longer once the
  // scan chains have shifted, which leaves the pipeline in any state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (test_scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  readout_meets_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) readout_valid |-> !write_valid_q)
    else $error("readout read meets a write in the same cycle");

  readout_meets_point : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) readout_valid |-> !busy)
    else $error("readout request while a point is in the bank");

  sweep_meets_access : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) sweep_valid |-> !busy && !readout_valid)
    else $error("point or readout during the initialization sweep");
`endif

endmodule
