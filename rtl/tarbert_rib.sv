module tarbert_rib
  import rib_pkg::*;
(
  input  logic [63:0]  ingest0_tdata,
  input  logic         ingest0_tvalid,
  input  logic         ingest0_tlast,
  output logic         ingest0_tready,
  input  logic [63:0]  ingest1_tdata,
  input  logic         ingest1_tvalid,
  input  logic         ingest1_tlast,
  output logic         ingest1_tready,
  input  logic [63:0]  ingest2_tdata,
  input  logic         ingest2_tvalid,
  input  logic         ingest2_tlast,
  output logic         ingest2_tready,
  input  logic [63:0]  ingest3_tdata,
  input  logic         ingest3_tvalid,
  input  logic         ingest3_tlast,
  output logic         ingest3_tready,
  input  logic         clk_ingest,
  input  logic         rst_ingest_n,
  output logic [255:0] readout_tdata,
  output logic         readout_tvalid,
  output logic         readout_tlast,
  input  logic         readout_tready,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_test,
  input  logic         test_mode,
  input  logic         test_scan_en,
  // top chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  test_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  test_scan_out,
  output logic         test_shift_clock,
  input  logic [3:0]   status_select,
  output logic [15:0]  status_count
);

  logic [3:0]                        clk_shift;
  logic                              scan_enable;
  logic                              core_clk;
  logic                              ingest_clk;
  logic [3:0]                        partition_clk;
  logic                              core_rst_core_n;
  logic                              core_rst_ingest_n;
  logic                              ingest_rst_core_n;
  logic                              ingest_rst_ingest_n;
  logic                              core_rst_ingest_clocked_n;
  logic                              ingest_rst_ingest_clocked_n;
  logic                              readout_rst_core_n;
  logic [3:0][63:0]                  tdata;
  logic [3:0]                        tvalid;
  logic [3:0]                        tlast;
  logic [3:0]                        tready;
  logic [3:0]                        fifo_write_enable;
  logic [3:0][6:0]                   fifo_write_address;
  logic [3:0][63:0]                  fifo_write_data;
  logic [3:0][7:0]                   write_pointer_gray;
  logic [3:0][7:0]                   read_pointer_gray;
  logic [3:0]                        flush_done;
  logic [3:0]                        head_valid;
  logic [3:0]                        head_ready;
  logic [3:0][63:0]                  head_data;
  logic [3:0]                        beat_valid;
  logic [3:0]                        beat_ready;
  logic [3:0][63:0]                  beat_data;
  logic [3:0]                        beat_last;
  logic [3:0]                        beat_restart;
  logic [3:0]                        pout_valid;
  logic [3:0]                        pout_ready;
  logic [3:0][1:0]                   pout_dest;
  logic [3:0][ITEM_WIDTH-1:0]        pout_data;
  logic [3:0][3:0]                   pin_valid;
  logic [3:0][3:0]                   pin_ready;
  logic [3:0][3:0][ITEM_WIDTH-1:0]   pin_data;
  logic                              frame_parity;
  logic                              frame_advance;
  logic [3:0]                        frame_drained;
  logic [3:0]                        frame_drained_parity;
  logic                              word_req_valid;
  logic [10:0]                       word_req_index;
  logic [3:0]                        word_valid;
  logic [3:0][63:0]                  word_data;
  logic                              issue;
  logic                              index_room;
  logic                              frame_done;
  logic [3:0][15:0]                  count_dropped;
  logic [3:0][15:0]                  count_config_error;
  logic [3:0][15:0]                  count_inserted;
  logic [3:0][15:0]                  count_discarded;
  logic [31:0]                       partition_scan_in;
  logic [31:0]                       partition_scan_out;

  // shift clocks and the registered scan enable
  rib_shift_clock u_shift_clock (
    .clk_test         (clk_test),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .clk_shift        (clk_shift),
    .scan_enable      (scan_enable)
  );

  // clock muxes at the clock root
  rib_clock_mux u_core_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_shift[0]),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  rib_clock_mux u_ingest_clock_mux (
    .functional_clk (clk_ingest),
    .test_clk       (clk_shift[0]),
    .test_mode      (test_mode),
    .clk_out        (ingest_clk)
  );

  rib_clock_mux u_partition0_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_shift[0]),
    .test_mode      (test_mode),
    .clk_out        (partition_clk[0])
  );

  rib_clock_mux u_partition1_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_shift[1]),
    .test_mode      (test_mode),
    .clk_out        (partition_clk[1])
  );

  rib_clock_mux u_partition2_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_shift[2]),
    .test_mode      (test_mode),
    .clk_out        (partition_clk[2])
  );

  rib_clock_mux u_partition3_clock_mux (
    .functional_clk (clk_core),
    .test_clk       (clk_shift[3]),
    .test_mode      (test_mode),
    .clk_out        (partition_clk[3])
  );

  // The tester's clock leaves from the phase 0 clock tree beside the registers that it times, so that
  // it reaches the port in step with them rather than ahead of the tree.
  rib_clock_forward u_tester_clock (
    .clk     (core_clk),
    .enable  (test_mode),
    .clk_out (test_shift_clock)
  );

  // both resets in both domains
  rib_reset_sync u_core_rst_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_core_n)
  );

  rib_reset_sync u_core_rst_ingest_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_ingest_n),
    .rst_out_n (core_rst_ingest_n)
  );

  rib_reset_sync u_ingest_rst_core_sync (
    .clk       (ingest_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (ingest_rst_core_n)
  );

  rib_reset_sync u_ingest_rst_ingest_sync (
    .clk       (ingest_clk),
    .rst_in_n  (rst_ingest_n),
    .rst_out_n (ingest_rst_ingest_n)
  );

  // The ingest reset does not clear the FIFO pointers, lane sync's frame numbers and links or the
  // counters, so the logic that loads them takes a copy asserted on a clock edge, which reaches every
  // such register in the same cycle. The asynchronous copies close the tready ports alone.
  rib_sync u_core_rst_ingest_clocked (
    .clk      (core_clk),
    .data_in  (core_rst_ingest_n),
    .data_out (core_rst_ingest_clocked_n)
  );

  rib_sync u_ingest_rst_ingest_clocked (
    .clk      (ingest_clk),
    .data_in  (ingest_rst_ingest_n),
    .data_out (ingest_rst_ingest_clocked_n)
  );

  // core reset at the readout port, which drops readout_tvalid at once
  rib_reset_sync u_readout_rst_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (readout_rst_core_n)
  );

  // ingest ports
  assign tdata[0] = ingest0_tdata;
  assign tvalid[0] = ingest0_tvalid;
  assign tlast[0] = ingest0_tlast;
  assign ingest0_tready = tready[0];
  assign tdata[1] = ingest1_tdata;
  assign tvalid[1] = ingest1_tvalid;
  assign tlast[1] = ingest1_tlast;
  assign ingest1_tready = tready[1];
  assign tdata[2] = ingest2_tdata;
  assign tvalid[2] = ingest2_tvalid;
  assign tlast[2] = ingest2_tlast;
  assign ingest2_tready = tready[2];
  assign tdata[3] = ingest3_tdata;
  assign tvalid[3] = ingest3_tvalid;
  assign tlast[3] = ingest3_tlast;
  assign ingest3_tready = tready[3];

  // ingest write sides and fifos
  rib_ingest u_ingest0 (
    .clk                (ingest_clk),
    .rst_core_n         (ingest_rst_core_n),
    .rst_ingest_n       (ingest_rst_ingest_clocked_n),
    .rst_ingest_port_n  (ingest_rst_ingest_n),
    .scan_enable        (scan_enable),
    .tdata              (tdata[0]),
    .tvalid             (tvalid[0]),
    .tlast              (tlast[0]),
    .tready             (tready[0]),
    .write_enable       (fifo_write_enable[0]),
    .write_address      (fifo_write_address[0]),
    .write_data         (fifo_write_data[0]),
    .write_pointer_gray (write_pointer_gray[0]),
    .read_pointer_gray  (read_pointer_gray[0]),
    .flush_done         (flush_done[0])
  );

  rib_ingest_fifo u_ingest_fifo0 (
    .clk                (core_clk),
    .rst_core_n         (core_rst_core_n),
    .rst_ingest_n       (core_rst_ingest_clocked_n),
    .scan_enable        (scan_enable),
    .write_clk          (ingest_clk),
    .write_enable       (fifo_write_enable[0]),
    .write_address      (fifo_write_address[0]),
    .write_data         (fifo_write_data[0]),
    .write_pointer_gray (write_pointer_gray[0]),
    .read_pointer_gray  (read_pointer_gray[0]),
    .flush_done         (flush_done[0]),
    .out_valid          (head_valid[0]),
    .out_ready          (head_ready[0]),
    .out_data           (head_data[0])
  );

  rib_ingest u_ingest1 (
    .clk                (ingest_clk),
    .rst_core_n         (ingest_rst_core_n),
    .rst_ingest_n       (ingest_rst_ingest_clocked_n),
    .rst_ingest_port_n  (ingest_rst_ingest_n),
    .scan_enable        (scan_enable),
    .tdata              (tdata[1]),
    .tvalid             (tvalid[1]),
    .tlast              (tlast[1]),
    .tready             (tready[1]),
    .write_enable       (fifo_write_enable[1]),
    .write_address      (fifo_write_address[1]),
    .write_data         (fifo_write_data[1]),
    .write_pointer_gray (write_pointer_gray[1]),
    .read_pointer_gray  (read_pointer_gray[1]),
    .flush_done         (flush_done[1])
  );

  rib_ingest_fifo u_ingest_fifo1 (
    .clk                (core_clk),
    .rst_core_n         (core_rst_core_n),
    .rst_ingest_n       (core_rst_ingest_clocked_n),
    .scan_enable        (scan_enable),
    .write_clk          (ingest_clk),
    .write_enable       (fifo_write_enable[1]),
    .write_address      (fifo_write_address[1]),
    .write_data         (fifo_write_data[1]),
    .write_pointer_gray (write_pointer_gray[1]),
    .read_pointer_gray  (read_pointer_gray[1]),
    .flush_done         (flush_done[1]),
    .out_valid          (head_valid[1]),
    .out_ready          (head_ready[1]),
    .out_data           (head_data[1])
  );

  rib_ingest u_ingest2 (
    .clk                (ingest_clk),
    .rst_core_n         (ingest_rst_core_n),
    .rst_ingest_n       (ingest_rst_ingest_clocked_n),
    .rst_ingest_port_n  (ingest_rst_ingest_n),
    .scan_enable        (scan_enable),
    .tdata              (tdata[2]),
    .tvalid             (tvalid[2]),
    .tlast              (tlast[2]),
    .tready             (tready[2]),
    .write_enable       (fifo_write_enable[2]),
    .write_address      (fifo_write_address[2]),
    .write_data         (fifo_write_data[2]),
    .write_pointer_gray (write_pointer_gray[2]),
    .read_pointer_gray  (read_pointer_gray[2]),
    .flush_done         (flush_done[2])
  );

  rib_ingest_fifo u_ingest_fifo2 (
    .clk                (core_clk),
    .rst_core_n         (core_rst_core_n),
    .rst_ingest_n       (core_rst_ingest_clocked_n),
    .scan_enable        (scan_enable),
    .write_clk          (ingest_clk),
    .write_enable       (fifo_write_enable[2]),
    .write_address      (fifo_write_address[2]),
    .write_data         (fifo_write_data[2]),
    .write_pointer_gray (write_pointer_gray[2]),
    .read_pointer_gray  (read_pointer_gray[2]),
    .flush_done         (flush_done[2]),
    .out_valid          (head_valid[2]),
    .out_ready          (head_ready[2]),
    .out_data           (head_data[2])
  );

  rib_ingest u_ingest3 (
    .clk                (ingest_clk),
    .rst_core_n         (ingest_rst_core_n),
    .rst_ingest_n       (ingest_rst_ingest_clocked_n),
    .rst_ingest_port_n  (ingest_rst_ingest_n),
    .scan_enable        (scan_enable),
    .tdata              (tdata[3]),
    .tvalid             (tvalid[3]),
    .tlast              (tlast[3]),
    .tready             (tready[3]),
    .write_enable       (fifo_write_enable[3]),
    .write_address      (fifo_write_address[3]),
    .write_data         (fifo_write_data[3]),
    .write_pointer_gray (write_pointer_gray[3]),
    .read_pointer_gray  (read_pointer_gray[3]),
    .flush_done         (flush_done[3])
  );

  rib_ingest_fifo u_ingest_fifo3 (
    .clk                (core_clk),
    .rst_core_n         (core_rst_core_n),
    .rst_ingest_n       (core_rst_ingest_clocked_n),
    .scan_enable        (scan_enable),
    .write_clk          (ingest_clk),
    .write_enable       (fifo_write_enable[3]),
    .write_address      (fifo_write_address[3]),
    .write_data         (fifo_write_data[3]),
    .write_pointer_gray (write_pointer_gray[3]),
    .read_pointer_gray  (read_pointer_gray[3]),
    .flush_done         (flush_done[3]),
    .out_valid          (head_valid[3]),
    .out_ready          (head_ready[3]),
    .out_data           (head_data[3])
  );

  // frame numbers and the beat links
  rib_lane_sync u_lane_sync (
    .clk             (core_clk),
    .rst_n           (core_rst_core_n),
    .rst_ingest_n    (core_rst_ingest_clocked_n),
    .scan_enable     (scan_enable),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_data       (head_data),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_restart    (beat_restart),
    .count_inserted  (count_inserted),
    .count_discarded (count_discarded)
  );

  // point crossbar
  rib_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (core_rst_core_n),
    .scan_enable (scan_enable),
    .pout_valid  (pout_valid),
    .pout_ready  (pout_ready),
    .pout_dest   (pout_dest),
    .pout_data   (pout_data),
    .pin_valid   (pin_valid),
    .pin_ready   (pin_ready),
    .pin_data    (pin_data)
  );

  // frame end and readout
  rib_frame_ctrl u_frame_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_core_n),
    .drained        (frame_drained),
    .drained_parity (frame_drained_parity),
    .index_room     (index_room),
    .frame_done     (frame_done),
    .issue          (issue),
    .frame_parity   (frame_parity),
    .frame_advance  (frame_advance),
    .word_req_valid (word_req_valid),
    .word_req_index (word_req_index)
  );

  rib_readout u_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_core_n),
    .rst_port_n     (readout_rst_core_n),
    .scan_enable    (scan_enable),
    .issue          (issue),
    .index_room     (index_room),
    .frame_done     (frame_done),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .readout_tdata  (readout_tdata),
    .readout_tvalid (readout_tvalid),
    .readout_tlast  (readout_tlast),
    .readout_tready (readout_tready)
  );

  // status counters
  rib_status u_status (
    .clk      (core_clk),
    .rst_n    (core_rst_core_n),
    .select   (status_select),
    .counters ({count_discarded, count_inserted, count_config_error, count_dropped}),
    .count    (status_count)
  );

  // partitions, chains 4 + 8p to 11 + 8p
  rib_partition u_partition0 (
    .clk                   (partition_clk[0]),
    .rst_n                 (core_rst_core_n),
    .beat_valid            (beat_valid[0]),
    .beat_ready            (beat_ready[0]),
    .beat_data             (beat_data[0]),
    .beat_last             (beat_last[0]),
    .beat_restart          (beat_restart[0]),
    .pout_valid            (pout_valid[0]),
    .pout_ready            (pout_ready[0]),
    .pout_dest             (pout_dest[0]),
    .pout_data             (pout_data[0]),
    .pin0_valid            (pin_valid[0][0]),
    .pin0_ready            (pin_ready[0][0]),
    .pin0_data             (pin_data[0][0]),
    .pin1_valid            (pin_valid[0][1]),
    .pin1_ready            (pin_ready[0][1]),
    .pin1_data             (pin_data[0][1]),
    .pin2_valid            (pin_valid[0][2]),
    .pin2_ready            (pin_ready[0][2]),
    .pin2_data             (pin_data[0][2]),
    .pin3_valid            (pin_valid[0][3]),
    .pin3_ready            (pin_ready[0][3]),
    .pin3_data             (pin_data[0][3]),
    .frame_parity          (frame_parity),
    .frame_advance         (frame_advance),
    .frame_drained         (frame_drained[0]),
    .frame_drained_parity  (frame_drained_parity[0]),
    .word_req_valid        (word_req_valid),
    .word_req_index        (word_req_index),
    .word_valid            (word_valid[0]),
    .word_data             (word_data[0]),
    .count_dropped         (count_dropped[0]),
    .count_config_error    (count_config_error[0]),
    .test_mode             (test_mode),
    .test_scan_en          (scan_enable),
    .test_scan_in          (partition_scan_in[7:0]),
    .test_scan_out         (partition_scan_out[7:0])
  );

  rib_partition u_partition1 (
    .clk                   (partition_clk[1]),
    .rst_n                 (core_rst_core_n),
    .beat_valid            (beat_valid[1]),
    .beat_ready            (beat_ready[1]),
    .beat_data             (beat_data[1]),
    .beat_last             (beat_last[1]),
    .beat_restart          (beat_restart[1]),
    .pout_valid            (pout_valid[1]),
    .pout_ready            (pout_ready[1]),
    .pout_dest             (pout_dest[1]),
    .pout_data             (pout_data[1]),
    .pin0_valid            (pin_valid[1][0]),
    .pin0_ready            (pin_ready[1][0]),
    .pin0_data             (pin_data[1][0]),
    .pin1_valid            (pin_valid[1][1]),
    .pin1_ready            (pin_ready[1][1]),
    .pin1_data             (pin_data[1][1]),
    .pin2_valid            (pin_valid[1][2]),
    .pin2_ready            (pin_ready[1][2]),
    .pin2_data             (pin_data[1][2]),
    .pin3_valid            (pin_valid[1][3]),
    .pin3_ready            (pin_ready[1][3]),
    .pin3_data             (pin_data[1][3]),
    .frame_parity          (frame_parity),
    .frame_advance         (frame_advance),
    .frame_drained         (frame_drained[1]),
    .frame_drained_parity  (frame_drained_parity[1]),
    .word_req_valid        (word_req_valid),
    .word_req_index        (word_req_index),
    .word_valid            (word_valid[1]),
    .word_data             (word_data[1]),
    .count_dropped         (count_dropped[1]),
    .count_config_error    (count_config_error[1]),
    .test_mode             (test_mode),
    .test_scan_en          (scan_enable),
    .test_scan_in          (partition_scan_in[15:8]),
    .test_scan_out         (partition_scan_out[15:8])
  );

  rib_partition u_partition2 (
    .clk                   (partition_clk[2]),
    .rst_n                 (core_rst_core_n),
    .beat_valid            (beat_valid[2]),
    .beat_ready            (beat_ready[2]),
    .beat_data             (beat_data[2]),
    .beat_last             (beat_last[2]),
    .beat_restart          (beat_restart[2]),
    .pout_valid            (pout_valid[2]),
    .pout_ready            (pout_ready[2]),
    .pout_dest             (pout_dest[2]),
    .pout_data             (pout_data[2]),
    .pin0_valid            (pin_valid[2][0]),
    .pin0_ready            (pin_ready[2][0]),
    .pin0_data             (pin_data[2][0]),
    .pin1_valid            (pin_valid[2][1]),
    .pin1_ready            (pin_ready[2][1]),
    .pin1_data             (pin_data[2][1]),
    .pin2_valid            (pin_valid[2][2]),
    .pin2_ready            (pin_ready[2][2]),
    .pin2_data             (pin_data[2][2]),
    .pin3_valid            (pin_valid[2][3]),
    .pin3_ready            (pin_ready[2][3]),
    .pin3_data             (pin_data[2][3]),
    .frame_parity          (frame_parity),
    .frame_advance         (frame_advance),
    .frame_drained         (frame_drained[2]),
    .frame_drained_parity  (frame_drained_parity[2]),
    .word_req_valid        (word_req_valid),
    .word_req_index        (word_req_index),
    .word_valid            (word_valid[2]),
    .word_data             (word_data[2]),
    .count_dropped         (count_dropped[2]),
    .count_config_error    (count_config_error[2]),
    .test_mode             (test_mode),
    .test_scan_en          (scan_enable),
    .test_scan_in          (partition_scan_in[23:16]),
    .test_scan_out         (partition_scan_out[23:16])
  );

  rib_partition u_partition3 (
    .clk                   (partition_clk[3]),
    .rst_n                 (core_rst_core_n),
    .beat_valid            (beat_valid[3]),
    .beat_ready            (beat_ready[3]),
    .beat_data             (beat_data[3]),
    .beat_last             (beat_last[3]),
    .beat_restart          (beat_restart[3]),
    .pout_valid            (pout_valid[3]),
    .pout_ready            (pout_ready[3]),
    .pout_dest             (pout_dest[3]),
    .pout_data             (pout_data[3]),
    .pin0_valid            (pin_valid[3][0]),
    .pin0_ready            (pin_ready[3][0]),
    .pin0_data             (pin_data[3][0]),
    .pin1_valid            (pin_valid[3][1]),
    .pin1_ready            (pin_ready[3][1]),
    .pin1_data             (pin_data[3][1]),
    .pin2_valid            (pin_valid[3][2]),
    .pin2_ready            (pin_ready[3][2]),
    .pin2_data             (pin_data[3][2]),
    .pin3_valid            (pin_valid[3][3]),
    .pin3_ready            (pin_ready[3][3]),
    .pin3_data             (pin_data[3][3]),
    .frame_parity          (frame_parity),
    .frame_advance         (frame_advance),
    .frame_drained         (frame_drained[3]),
    .frame_drained_parity  (frame_drained_parity[3]),
    .word_req_valid        (word_req_valid),
    .word_req_index        (word_req_index),
    .word_valid            (word_valid[3]),
    .word_data             (word_data[3]),
    .count_dropped         (count_dropped[3]),
    .count_config_error    (count_config_error[3]),
    .test_mode             (test_mode),
    .test_scan_en          (scan_enable),
    .test_scan_in          (partition_scan_in[31:24]),
    .test_scan_out         (partition_scan_out[31:24])
  );

  // partition chains through phase 0 registers
  rib_scan_retime u_scan_retime (
    .clk                (core_clk),
    .port_scan_in       (test_scan_in[35:4]),
    .partition_scan_in  (partition_scan_in),
    .partition_scan_out (partition_scan_out),
    .port_scan_out      (test_scan_out[35:4])
  );

  assign test_scan_out[3:0] = 4'd0;

endmodule
