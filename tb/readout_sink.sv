`timescale 1ns / 1ps

module readout_sink #(
  parameter int FRAMES = 16
) (
  input  logic         clock,
  input  logic         core_reset_n,
  input  logic         judging,
  input  logic         comparing,
  input  int           pattern,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  output int           started,
  output int           finished,
  output int           checked,
  output logic         busy
);
  import bench_support::*;

  localparam int BEATS = 2048;

  // readout_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_ROW_GAPS = 1;
  localparam int READY_RANDOM = 2;

  logic [255:0] expected [FRAMES * BEATS];
  int first_checked = 0;
  int checked_frames = 0;

  logic valid_seen = 1'b0;
  logic last_seen = 1'b0;
  logic [255:0] data_seen = '0;
  logic reset_at_edge = 1'b0;
  int reset_cycles = 0;

  int beat = 0;
  int gap_beat = -1;
  logic frame_compared = 1'b0;
  int hold_low = 0;
  logic parity = 1'b0;
  logic previous_parity = 1'b0;
  logic previous_known = 1'b0;
  int stalls = 0;
  int bubbles = 0;
  int cycles = 0;
  int mismatched = 0;

  initial begin
    tready = 1'b1;
    started = 0;
    finished = 0;
    checked = 0;
    busy = 1'b0;
  end

  task automatic load(string path, int first, int count);
    if (count > FRAMES) begin
      fail($sformatf("%s holds %0d frames, the bench takes %0d", path, count, FRAMES));
      count = FRAMES;
    end
    for (int line = 0; line < FRAMES * BEATS; line++)
      expected[line] = '1;
    $readmemh(path, expected);
    if (count > 0 && expected[count * BEATS - 1] === '1)
      fail($sformatf("%s holds fewer than %0d frames", path, count));
    first_checked = first;
    checked_frames = count;
  endtask

  function automatic logic is_checked(int frame);
    return frame >= first_checked && frame < first_checked + checked_frames;
  endfunction

  // one accepted beat
  task automatic take_beat(logic [255:0] data, logic last);
    int frame;
    logic [255:0] wanted;
    logic [15:0] value;
    string text;
    frame = started - 1;
    if (beat == 0) begin
      parity = data[15];
      if (previous_known && parity == previous_parity)
        fail($sformatf("readout frame %0d has parity %0d, as the frame before it", frame, parity));
    end
    if (last != (beat == BEATS - 1))
      fail($sformatf("readout frame %0d beat %0d: readout_tlast is %b", frame, beat, last));
    for (int column = 0; column < 16; column++) begin
      value = data[16 * column +: 16];
      if (value[15] != parity)
        fail($sformatf("readout frame %0d beat %0d column %0d: cell %s has not the frame parity %0d",
                       frame, beat, 16 * (beat % 32) + column, cell_text(value), parity));
      if (value[12:0] == 13'h1fff && value[14:13] != 2'd0)
        fail($sformatf("readout frame %0d beat %0d column %0d: empty cell %s has a sensor",
                       frame, beat, 16 * (beat % 32) + column, cell_text(value)));
    end
    if (frame_compared) begin
      wanted = expected[(frame - first_checked) * BEATS + beat];
      if (data !== wanted) begin
        mismatched++;
        if (mismatched <= 4) begin
          text = "";
          for (int column = 0; column < 16; column++)
            if (data[16 * column +: 16] !== wanted[16 * column +: 16])
              text = {text, $sformatf(" column %0d expected %s got %s;", 16 * (beat % 32) + column,
                                      cell_text(wanted[16 * column +: 16]), cell_text(data[16 * column +: 16]))};
          fail($sformatf("readout frame %0d beat %0d (row %0d):%s", frame, beat, beat / 32, text));
        end
      end
    end
    beat++;
    if (last || beat == BEATS)
      end_frame(frame);
  endtask

  task automatic end_frame(int frame);
    if (beat != BEATS)
      fail($sformatf("readout frame %0d ended after %0d beats", frame, beat));
    if (bubbles != 0)
      fail($sformatf("R4: readout frame %0d left readout_tvalid low for %0d cycles with readout_tready high after its first beat",
                     frame, bubbles));
    if (frame_compared) begin
      checked++;
      if (mismatched > 0)
        fail($sformatf("readout frame %0d: %0d of %0d beats differ from the expected image", frame, mismatched, BEATS));
      else
        note($sformatf("readout frame %0d matches its expected image (%0d cycles, %0d stalled)", frame, cycles, stalls));
    end else begin
      note($sformatf("readout frame %0d read (not compared; %0d cycles, %0d stalled)", frame, cycles, stalls));
    end
    previous_parity = parity;
    previous_known = 1'b1;
    finished++;
    busy = 1'b0;
  endtask

  always @(posedge clock)
    reset_at_edge = !core_reset_n;

  // in capture a core reset stops the clock, so its assertion is noted here as well
  logic reset_noted = 1'b0;

  always @(negedge core_reset_n)
    reset_noted = 1'b1;

  // readout_tvalid is low from the assertion of the core reset (1 ps after it, before any edge) and stays low
  // while the reset is asserted
  always @(negedge core_reset_n) begin
    #0.001;
    if (judging && core_reset_n === 1'b0 && tvalid !== 1'b0)
      fail($sformatf("readout_tvalid is %b 1 ps after rst_core_n fell", tvalid));
  end

  always @(tvalid)
    if (judging && core_reset_n === 1'b0 && tvalid !== 1'b0)
      fail($sformatf("readout_tvalid went to %b while rst_core_n is asserted", tvalid));

  always @(negedge clock) begin
    if (!core_reset_n || reset_noted) begin
      reset_noted = 1'b0;
      if (busy)
        note($sformatf("readout frame %0d cut by the core reset after %0d beats", started - 1, beat));
      busy = 1'b0;
      started = 0;
      finished = 0;
      checked = 0;
      previous_known = 1'b0;
      valid_seen = 1'b0;
      hold_low = 0;
      reset_cycles++;
      if (judging && tvalid !== 1'b0)
        fail($sformatf("readout_tvalid is %b at the falling edge %0d of a core reset", tvalid, reset_cycles));
      tready = 1'b1;
    end else begin
      reset_cycles = 0;

      // transfer at the last rising edge
      if (valid_seen && tready && !reset_at_edge && busy)
        take_beat(data_seen, last_seen);

      if (judging) begin
        if ($isunknown(tvalid))
          fail("readout_tvalid is unknown");
        else if (tvalid && $isunknown({tdata, tlast}))
          fail("readout_tdata or readout_tlast is unknown with readout_tvalid high");

        // a beat not taken must stay
        if (valid_seen && !tready && (tvalid !== 1'b1 || tdata !== data_seen || tlast !== last_seen))
          fail($sformatf("readout beat %0d of frame %0d changed or was withdrawn before it was accepted", beat, started - 1));

        // a new frame
        if (tvalid === 1'b1 && !busy) begin
          busy = 1'b1;
          started++;
          beat = 0;
          stalls = 0;
          bubbles = 0;
          cycles = 0;
          mismatched = 0;
          gap_beat = -1;
          frame_compared = comparing && is_checked(started - 1);
        end
      end
      valid_seen = judging && tvalid === 1'b1;
      data_seen = tdata;
      last_seen = tlast;

      // readout_tready for the next rising edge, low for one cycle when the first beat of an even
      // row is valid and for two cycles on an odd row
      if (pattern == READY_ROW_GAPS && busy && valid_seen && beat % 32 == 0 && beat != gap_beat) begin
        hold_low = beat / 32 % 2 + 1;
        gap_beat = beat;
      end
      if (hold_low > 0) begin
        tready = 1'b0;
        hold_low--;
      end else if (pattern == READY_RANDOM) begin
        tready = $urandom_range(99) >= 30;
      end else begin
        tready = 1'b1;
      end

      if (busy) begin
        cycles++;
        if (!tready)
          stalls++;
        else if (!valid_seen)
          bubbles++;
      end
    end
  end

endmodule
