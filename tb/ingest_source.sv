`timescale 1ns / 1ps

module ingest_source #(
  parameter int LANE = 0,
  parameter int ENTRIES = 1 << 18,
  parameter int MARKERS = 4096,
  parameter int FIFO_DEPTH = 128
) (
  input  logic        clock,
  input  logic        core_reset_n,
  input  logic        ingest_reset_n,
  input  logic        judging,
  input  logic        running,
  input  int          gap_percent,
  input  int          hold_entry,
  input  int          read_count,
  input  logic [7:0]  read_frame,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready,
  output int          position,
  output int          points,
  output logic        exhausted,
  output int          first_accesses
);
  import bench_support::*;

  logic [79:0] stream [ENTRIES];
  int marker_position [MARKERS];
  int markers = 0;

  // entries below empty_position were cleared from the fifo by a reset, entries below
  // popped_position are known to have left it
  int empty_position = 0;
  int popped_position = 0;
  int seek_position = 0;
  int seen_reads = 0;

  logic ready_seen = 1'b0;
  logic reset_at_edge = 1'b0;
  logic in_reset = 1'b0;
  logic armed = 1'b0;
  logic awaiting_access = 1'b0;
  logic stopped = 1'b0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    position = 0;
    points = 0;
    exhausted = 1'b0;
    first_accesses = 0;
  end

  task automatic load(string path);
    for (int entry = 0; entry < ENTRIES; entry++)
      stream[entry] = {8'hff, 72'h0};
    $readmemh(path, stream);
    markers = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (stream[entry][79:72] != 8'h00)
        break;
      if (stream[entry][63:62] == 2'b01) begin
        if (markers == MARKERS)
          fail($sformatf("lane %0d: more than %0d markers in %s", LANE, MARKERS, path));
        else
          marker_position[markers] = entry;
        markers++;
      end
    end
  endtask

  task automatic rewind();
    position = 0;
    stopped = 1'b0;
    exhausted = 1'b0;
  endtask

  function automatic int length();
    for (int entry = 0; entry < ENTRIES; entry++)
      if (stream[entry][79:72] != 8'h00)
        return entry;
    return ENTRIES;
  endfunction

  function automatic logic [79:0] entry_at(int index);
    return stream[index];
  endfunction

  // an ingest reset before the lanes agree sends every lane back to seek its first marker
  task automatic restart_seek();
    seek_position = position;
  endtask

  // valid bit and number of the first marker accepted after the core reset or a restarted seek
  function automatic logic [8:0] first_marker();
    for (int index = 0; index < markers && index < MARKERS; index++)
      if (marker_position[index] >= seek_position)
        return {1'b1, stream[marker_position[index]][7:0]};
    return 9'h0;
  endfunction

  // position of the first marker after the fifo was emptied whose number is not behind frame
  function automatic int marker_bound(logic [7:0] frame);
    logic [7:0] distance;
    for (int index = 0; index < markers && index < MARKERS; index++)
      if (marker_position[index] >= empty_position) begin
        distance = stream[marker_position[index]][7:0] - frame;
        if (distance < 8'd128)
          return marker_position[index];
      end
    return empty_position;
  endfunction

  always @(posedge clock)
    reset_at_edge = !(core_reset_n && ingest_reset_n);

  // in capture a core reset stops the clock, so its assertion is noted here as well
  logic reset_noted = 1'b0;
  logic core_reset_noted = 1'b0;

  always @(negedge core_reset_n or negedge ingest_reset_n) begin
    reset_noted = 1'b1;
    if (!core_reset_n)
      core_reset_noted = 1'b1;
  end

  always @(negedge clock) begin
    logic reset_now;
    int bound;
    reset_now = !(core_reset_n && ingest_reset_n);

    // transfer at the last rising edge
    if (tvalid && ready_seen && !reset_at_edge && !reset_noted) begin
      if (stream[position][63:62] == 2'b00)
        points++;
      position++;
      tvalid = 1'b0;
    end

    // a reset empties the fifo
    if (!core_reset_n || core_reset_noted)
      seek_position = position;
    if (reset_now || reset_noted) begin
      empty_position = position;
      popped_position = position;
      armed = 1'b0;
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      awaiting_access = 1'b1;
    end
    reset_noted = 1'b0;
    core_reset_noted = 1'b0;

    // a readout shows that every lane's marker of that frame left its fifo
    if (read_count < seen_reads)
      seen_reads = read_count;
    if (read_count > seen_reads) begin
      seen_reads = read_count;
      bound = marker_bound(read_frame);
      if (bound > popped_position)
        popped_position = bound;
    end

    // offer the next beat, unless the lane is held at this entry
    if (!tvalid && running && !stopped && position != hold_entry) begin
      if (stream[position][79:72] == 8'hff) begin
        stopped = 1'b1;
      end else if (stream[position][79:72] != 8'h00) begin
        fail($sformatf("lane %0d: entry %0d has control %02h", LANE, position, stream[position][79:72]));
        stopped = 1'b1;
      end else if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        tvalid = 1'b1;
        tdata = stream[position][63:0];
        tlast = stream[position][64];
      end
    end
    if (!tvalid) begin
      tdata = '0;
      tlast = 1'b0;
    end
    exhausted = stopped;

    // port checks
    if (judging) begin
      if (reset_now && tready !== 1'b0)
        fail($sformatf("ingest%0d_tready is %b while a reset is asserted", LANE, tready));
      else if ($isunknown(tready))
        fail($sformatf("ingest%0d_tready is unknown", LANE));
      else if (armed && tvalid && !tready && position - popped_position < FIFO_DEPTH)
        fail($sformatf("R1: ingest%0d_tready low with tvalid high while its fifo holds at most %0d of %0d beats (entry %0d)",
                       LANE, position - popped_position, FIFO_DEPTH, position));
    end

    // the first cycle with tready high after a reset
    if (!reset_now && tready === 1'b1) begin
      armed = 1'b1;
      if (awaiting_access) begin
        awaiting_access = 1'b0;
        if (tvalid)
          first_accesses++;
      end
    end
    ready_seen = tready === 1'b1;
  end

endmodule
