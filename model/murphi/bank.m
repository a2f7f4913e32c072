const
  WORDS: 2;
  SLOTS: 2;
  EMPTY: 2;
  SENSORS: 2;
  ROWS: 3;
  GROUPS: 32;
  BEATS: ROWS * GROUPS;

  -- bank 0 addresses {row, q[4:3]} whose data is tracked; their readout requests are 7 beats apart
  TRACKED_0: 7;
  TRACKED_1: 8;

type
  word_index_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  range_t: 0..EMPTY;
  sensor_t: 0..SENSORS-1;
  parity_t: 0..1;

  cell_t: record
    parity: parity_t;
    sensor: sensor_t;
    range: range_t;
  end;

  word_t: array [slot_t] of cell_t;

  kind_t: enum { NONE, POINT, READ, WRITE, WRITE_BACK };

  -- an untracked operation is a readout of another word of the bank: it takes the port, carries no data
  op_t: record
    kind: kind_t;
    tracked: boolean;
    word: word_index_t;
    slot: slot_t;
    sensor: sensor_t;
    range: range_t;
    data: word_t;
  end;

  phase_t: enum { BUILD, READOUT };

  request_t: record
    valid: boolean;
    index: 0..BEATS-1;
  end;

var
  bank: 0..7;
  memory: array [word_index_t] of word_t;
  reference: array [word_index_t] of word_t;
  read_stage: op_t;
  merge_stage: op_t;
  write_stage: op_t;
  last_write: op_t;
  request: request_t;
  next_index: 0..BEATS;
  phase: phase_t;
  parity: parity_t;

-- cells and words

function key(range: range_t; sensor: sensor_t): 0..EMPTY * SENSORS + SENSORS - 1;
begin
  return range * SENSORS + sensor;
end;

function merge(w: word_t; slot: slot_t; range: range_t; sensor: sensor_t; p: parity_t): word_t;
var
  result: word_t;
begin
  result := w;
  if w[slot].parity != p | key(range, sensor) < key(w[slot].range, w[slot].sensor) then
    result[slot].parity := p;
    result[slot].sensor := sensor;
    result[slot].range := range;
  end;
  return result;
end;

function clean(w: word_t; p: parity_t): word_t;
var
  result: word_t;
begin
  for k: slot_t do
    if w[k].parity = p & w[k].range != EMPTY then
      result[k] := w[k];
    else
      result[k].parity := p;
      result[k].sensor := 0;
      result[k].range := EMPTY;
    end;
  end;
  return result;
end;

function needs_write_back(w: word_t; p: parity_t): boolean;
begin
  return exists k: slot_t do w[k].parity != p end;
end;

procedure empty(var op: op_t);
begin
  op.kind := NONE;
  undefine op.tracked;
  undefine op.word;
  undefine op.slot;
  undefine op.sensor;
  undefine op.range;
  undefine op.data;
end;

function same_word(a: op_t; b: op_t): boolean;
begin
  return a.kind != NONE & b.kind != NONE & a.tracked & b.tracked & a.word = b.word;
end;

function pipeline_empty(): boolean;
begin
  return read_stage.kind = NONE & merge_stage.kind = NONE & write_stage.kind = NONE & !request.valid;
end;

-- readout order: index = row * 32 + q, bank (q[2:0] + row[2:0]) mod 8, address {row, q[4:3]}

function bank_of(index: 0..BEATS-1): 0..7;
begin
  return ((index % GROUPS) % 8 + (index / GROUPS) % 8) % 8;
end;

function address_of(index: 0..BEATS-1): 0..ROWS * 4 - 1;
begin
  return (index / GROUPS) * 4 + (index % GROUPS) / 8;
end;

-- Bank 0 takes points and tracks data. Bank b sees in rows 0 to 2 the readout spacing that bank 0
-- sees in rows 8-b to 10-b, so banks 1 to 7 run readouts alone, with every word written back, to
-- cover every row boundary.
ruleset b: 0..7 do
startstate "after initialization sweep"
begin
  bank := b;
  for w: word_index_t do
    for k: slot_t do
      memory[w][k].parity := 0;
      memory[w][k].sensor := 0;
      memory[w][k].range := EMPTY;
    end;
  end;
  reference := memory;
  empty(read_stage);
  empty(merge_stage);
  empty(write_stage);
  empty(last_write);
  request.valid := false;
  undefine request.index;
  next_index := 0;
  parity := 0;
  if b = 0 then
    phase := BUILD;
  else
    phase := READOUT;
  end;
end;
end;

-- One clock edge. arrival is the bank queue's head point issuing its read, and start sends the
-- next readout index to the partition pins.
procedure clock(arrival: op_t; start: boolean);
var
  port_busy: boolean;
  base: word_t;
  output: word_t;
  index: 0..BEATS-1;
  new_read: op_t;
  new_merge: op_t;
  new_write: op_t;
begin
  port_busy := write_stage.kind != NONE;

  -- merge cycle: the youngest older point to the same word gives its merged word, from the write
  -- register or from the word written in the cycle before, in place of the registered read data
  empty(new_write);
  if merge_stage.kind != NONE then
    if merge_stage.tracked then
      if write_stage.kind = WRITE & same_word(write_stage, merge_stage) then
        base := write_stage.data;
      elsif same_word(last_write, merge_stage) then
        base := last_write.data;
      else
        base := merge_stage.data;
      end;
    end;
    switch merge_stage.kind
    case POINT:
      new_write.kind := WRITE;
      new_write.tracked := true;
      new_write.word := merge_stage.word;
      new_write.data := merge(base, merge_stage.slot, merge_stage.range, merge_stage.sensor, parity);
    case READ:
      if merge_stage.tracked then
        output := clean(base, parity);
        if output != reference[merge_stage.word] then
          error "readout word differs from the reference";
        end;
        if needs_write_back(base, parity) then
          new_write.kind := WRITE_BACK;
          new_write.tracked := true;
          new_write.word := merge_stage.word;
          new_write.data := output;
        end;
      else
        new_write.kind := WRITE_BACK;
        new_write.tracked := false;
      end;
    else
      error "unexpected operation in merge cycle";
    end;
  end;

  -- read data register, loaded with the word read a cycle earlier
  new_merge := read_stage;
  if read_stage.kind != NONE & read_stage.tracked then
    new_merge.data := memory[read_stage.word];
  end;

  -- read issue: a write takes the port ahead of a read
  empty(new_read);
  if request.valid then
    if arrival.kind != NONE then
      error "point issued during readout";
    end;
    index := request.index;
    if bank_of(index) = bank then
      if port_busy then
        error "readout read meets a write-back";
      end;
      new_read.kind := READ;
      if bank = 0 & (address_of(index) = TRACKED_0 | address_of(index) = TRACKED_1) then
        new_read.tracked := true;
        if address_of(index) = TRACKED_0 then
          new_read.word := 0;
        else
          new_read.word := 1;
        end;
        reference[new_read.word] := clean(reference[new_read.word], parity);
      else
        new_read.tracked := false;
      end;
    end;
  elsif arrival.kind = POINT then
    if port_busy then
      error "point issued while the port writes";
    end;
    new_read := arrival;
    reference[arrival.word] := merge(reference[arrival.word], arrival.slot, arrival.range, arrival.sensor, parity);
  end;

  -- write cycle
  if write_stage.kind != NONE & write_stage.tracked then
    memory[write_stage.word] := write_stage.data;
  end;

  -- readout request register at the partition pins
  if start then
    request.valid := true;
    request.index := next_index;
    next_index := next_index + 1;
  else
    request.valid := false;
    undefine request.index;
  end;

  -- word written in the cycle before, kept for points only
  if write_stage.kind = WRITE then
    last_write := write_stage;
  else
    empty(last_write);
  end;

  write_stage := new_write;
  merge_stage := new_merge;
  read_stage := new_read;
end;

-- three keys cover both a nearer range and a tie on range
ruleset w: word_index_t; k: slot_t; point_key: 0..2 do
  rule "point issues"
    phase = BUILD & bank = 0 & write_stage.kind = NONE
  ==>
  var
    arrival: op_t;
  begin
    arrival.kind := POINT;
    arrival.tracked := true;
    arrival.word := w;
    arrival.slot := k;
    arrival.range := point_key / SENSORS;
    arrival.sensor := point_key % SENSORS;
    undefine arrival.data;
    clock(arrival, false);
  end;
end;

rule "no point issues"
  phase = BUILD
==>
var
  arrival: op_t;
begin
  empty(arrival);
  clock(arrival, false);
end;

rule "readout starts"
  phase = BUILD & pipeline_empty()
==>
begin
  phase := READOUT;
end;

ruleset start: boolean do
  rule "readout cycle"
    phase = READOUT & (next_index < BEATS | !pipeline_empty())
  ==>
  var
    arrival: op_t;
  begin
    empty(arrival);
    clock(arrival, start & next_index < BEATS);
  end;
end;

rule "frame advances"
  phase = READOUT & next_index = BEATS & pipeline_empty()
==>
begin
  next_index := 0;
  if bank = 0 then
    phase := BUILD;
    parity := 1 - parity;
  end;
end;

invariant "memory equals reference when the pipeline is empty"
  pipeline_empty() -> memory = reference;
