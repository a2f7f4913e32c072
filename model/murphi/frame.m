const
  LANES: 2;
  NUMBERS: 16;
  AHEAD: 7;
  LEAD: 2;
  FIFO_DEPTH: 2;
  POINTS_PER_FRAME: 1;

type
  lane_t: 0..LANES-1;
  number_t: 0..NUMBERS-1;
  parity_t: 0..1;
  kind_t: enum { NONE, POINT, MARKER };

  -- number is the marker's frame number, or for a point the frame its source put it in
  item_t: record
    kind: kind_t;
    number: number_t;
    dest: lane_t;
  end;

  fifo_t: record
    entry: array [0..FIFO_DEPTH-1] of item_t;
    count: 0..FIFO_DEPTH;
  end;

  source_t: record
    frame: number_t;
    points: 0..POINTS_PER_FRAME;
  end;

  sync_state_t: enum { SEEK, WAIT, SKIP, RUN, RESEEK };

  lane_sync_t: record
    state: sync_state_t;
    expected: number_t;
    recorded: number_t;
  end;

  held_t: record
    valid: boolean;
    number: number_t;
  end;

  partition_t: record
    held: array [lane_t] of held_t;
    bank: item_t;
    sweep: boolean;
    parity: parity_t;
  end;

  drained_t: record
    drained: boolean;
    parity: parity_t;
  end;

  advance_t: record
    pending: boolean;
    parity: parity_t;
  end;

  top_state_t: enum { BUILD, READ };

  top_t: record
    state: top_state_t;
    parity: parity_t;
    seen: array [lane_t] of boolean;
    words: 0..LANES;
    aligned: boolean;
    image: number_t;
  end;

var
  source: array [lane_t] of source_t;
  fifo: array [lane_t] of fifo_t;
  lane: array [lane_t] of lane_sync_t;
  voq: array [lane_t] of array [lane_t] of item_t;
  part: array [lane_t] of partition_t;
  drained_reg: array [lane_t] of drained_t;
  request_reg: array [lane_t] of boolean;
  word_reg: array [lane_t] of boolean;
  advance_reg: array [lane_t] of advance_t;
  top: top_t;
  frozen: boolean;

-- frame number arithmetic

function next(n: number_t): number_t;
begin
  return (n + 1) % NUMBERS;
end;

function previous(n: number_t): number_t;
begin
  return (n + NUMBERS - 1) % NUMBERS;
end;

function difference(n: number_t; e: number_t): number_t;
begin
  return (n + NUMBERS - e) % NUMBERS;
end;

function is_behind(n: number_t; e: number_t): boolean;
begin
  return difference(n, e) > AHEAD;
end;

function is_ahead(n: number_t; e: number_t): boolean;
begin
  return difference(n, e) >= 1 & difference(n, e) <= AHEAD;
end;

-- lidars on one time base stay within a few frames of each other
function within(a: number_t; b: number_t; spread: number_t): boolean;
begin
  return difference(a, b) <= spread | difference(b, a) <= spread;
end;

-- slots and queues

procedure empty(var slot: item_t);
begin
  slot.kind := NONE;
  undefine slot.number;
  undefine slot.dest;
end;

procedure fifo_pop(i: lane_t);
begin
  for k := 0 to FIFO_DEPTH - 2 do
    fifo[i].entry[k] := fifo[i].entry[k + 1];
  end;
  empty(fifo[i].entry[FIFO_DEPTH - 1]);
  fifo[i].count := fifo[i].count - 1;
end;

procedure fifo_clear(i: lane_t);
begin
  fifo[i].count := 0;
  for k := 0 to FIFO_DEPTH - 1 do
    empty(fifo[i].entry[k]);
  end;
end;

-- a marker leaves the lane only when every VOQ of its source has room, and enters them all at once
function voq_room(i: lane_t): boolean;
begin
  return forall d: lane_t do voq[i][d].kind = NONE end;
end;

procedure write_marker(i: lane_t; n: number_t);
begin
  for d: lane_t do
    voq[i][d].kind := MARKER;
    voq[i][d].number := n;
    undefine voq[i][d].dest;
  end;
end;

function drained(p: lane_t): boolean;
begin
  return !part[p].sweep
    & part[p].bank.kind = NONE
    & forall s: lane_t do part[p].held[s].valid end;
end;

-- a point of frame n that has left its lane and is not yet merged
function in_flight(n: number_t): boolean;
begin
  return exists p: lane_t do
      (part[p].bank.kind = POINT & part[p].bank.number = n)
    | (exists s: lane_t do voq[s][p].kind = POINT & voq[s][p].number = n end)
  end;
end;

-- numbers are kept relative to source 0's frame, so states that differ by an offset are one

procedure shift_item(var slot: item_t; k: number_t);
begin
  if slot.kind != NONE then
    slot.number := difference(slot.number, k);
  end;
end;

procedure shift_numbers(k: number_t);
begin
  for i: lane_t do
    source[i].frame := difference(source[i].frame, k);
    for e := 0 to FIFO_DEPTH - 1 do
      shift_item(fifo[i].entry[e], k);
    end;
    if !isundefined(lane[i].expected) then
      lane[i].expected := difference(lane[i].expected, k);
    end;
    if !isundefined(lane[i].recorded) then
      lane[i].recorded := difference(lane[i].recorded, k);
    end;
    shift_item(part[i].bank, k);
    for s: lane_t do
      shift_item(voq[i][s], k);
      if part[i].held[s].valid then
        part[i].held[s].number := difference(part[i].held[s].number, k);
      end;
    end;
  end;
  if top.aligned then
    top.image := difference(top.image, k);
  end;
end;

-- core reset: every core flop and both FIFO pointers; sources keep their frame numbers

procedure core_reset();
begin
  for i: lane_t do
    fifo_clear(i);
    lane[i].state := SEEK;
    undefine lane[i].expected;
    undefine lane[i].recorded;
    for d: lane_t do
      empty(voq[i][d]);
    end;
    for s: lane_t do
      part[i].held[s].valid := false;
      undefine part[i].held[s].number;
    end;
    empty(part[i].bank);
    part[i].sweep := true;
    part[i].parity := 0;
    drained_reg[i].drained := false;
    undefine drained_reg[i].parity;
    request_reg[i] := false;
    word_reg[i] := false;
    advance_reg[i].pending := false;
    undefine advance_reg[i].parity;
    top.seen[i] := false;
  end;
  top.state := BUILD;
  top.parity := 0;
  top.words := 0;
  top.aligned := false;
  undefine top.image;
end;

startstate "power up"
begin
  for i: lane_t do
    source[i].frame := 0;
    source[i].points := 0;
  end;
  frozen := false;
  core_reset();
end;

-- sources

ruleset i: lane_t; d: lane_t do
  rule "source writes point"
    fifo[i].count < FIFO_DEPTH & source[i].points < POINTS_PER_FRAME
  ==>
  begin
    fifo[i].entry[fifo[i].count].kind := POINT;
    fifo[i].entry[fifo[i].count].number := source[i].frame;
    fifo[i].entry[fifo[i].count].dest := d;
    fifo[i].count := fifo[i].count + 1;
    source[i].points := source[i].points + 1;
  end;
end;

ruleset i: lane_t do
  rule "source writes marker"
    fifo[i].count < FIFO_DEPTH
    & forall j: lane_t do j = i | within(next(source[i].frame), source[j].frame, LEAD) end
  ==>
  begin
    fifo[i].entry[fifo[i].count].kind := MARKER;
    fifo[i].entry[fifo[i].count].number := source[i].frame;
    undefine fifo[i].entry[fifo[i].count].dest;
    fifo[i].count := fifo[i].count + 1;
    source[i].frame := next(source[i].frame);
    source[i].points := 0;
    shift_numbers(source[0].frame);
  end;
end;

-- resets

rule "core reset"
  !frozen
==>
begin
  core_reset();
end;

-- The ingest reset is one port for every lane. tready is low from its assertion until the flush
-- has emptied each FIFO up to its frozen write pointer, so the flush is taken as one step. Each
-- source restarts at its own frame or the next, within one frame of the other and within 3 frames
-- of the frame being built.
function restart_allowed(n: number_t): boolean;
begin
  return !top.aligned | within(n, top.image, AHEAD / 2);
end;

ruleset restart_0: 0..1; restart_1: 0..1 do
  rule "ingest reset"
    !frozen
    & within((source[0].frame + restart_0) % NUMBERS, (source[1].frame + restart_1) % NUMBERS, LEAD - 1)
    & restart_allowed((source[0].frame + restart_0) % NUMBERS)
    & restart_allowed((source[1].frame + restart_1) % NUMBERS)
  ==>
  begin
    source[0].frame := (source[0].frame + restart_0) % NUMBERS;
    source[1].frame := (source[1].frame + restart_1) % NUMBERS;
    for i: lane_t do
      source[i].points := 0;
      fifo_clear(i);
      if top.aligned then
        lane[i].state := RESEEK;
      else
        lane[i].state := SEEK;
        undefine lane[i].recorded;
      end;
    end;
    shift_numbers(source[0].frame);
  end;
end;

-- once resets stop, a state where no rule can fire is a deadlock of the protocol, because every
-- source stalls while its lane cannot take its beats
rule "no more resets"
  !frozen
==>
begin
  frozen := true;
end;

-- lane synchronization

ruleset i: lane_t do
  rule "lane seeks first marker"
    lane[i].state = SEEK & fifo[i].count > 0
  ==>
  begin
    if fifo[i].entry[0].kind = MARKER then
      lane[i].recorded := fifo[i].entry[0].number;
      lane[i].state := WAIT;
    end;
    fifo_pop(i);
  end;

  -- a marker at or past B is left for the RUN rule, so a source that skipped B-1 is still met
  rule "lane skips to marker B-1"
    lane[i].state = SKIP & fifo[i].count > 0
    & (fifo[i].entry[0].kind = POINT | is_behind(fifo[i].entry[0].number, lane[i].expected))
  ==>
  begin
    if fifo[i].entry[0].kind = MARKER & fifo[i].entry[0].number = previous(lane[i].expected) then
      lane[i].state := RUN;
    end;
    fifo_pop(i);
  end;

  rule "lane reseeks after ingest reset"
    lane[i].state = RESEEK & fifo[i].count > 0
    & (fifo[i].entry[0].kind = POINT | is_behind(fifo[i].entry[0].number, lane[i].expected))
  ==>
  begin
    fifo_pop(i);
  end;

  rule "lane forwards point"
    lane[i].state = RUN & fifo[i].count > 0
    & fifo[i].entry[0].kind = POINT & voq[i][fifo[i].entry[0].dest].kind = NONE
  ==>
  begin
    voq[i][fifo[i].entry[0].dest] := fifo[i].entry[0];
    undefine voq[i][fifo[i].entry[0].dest].dest;
    fifo_pop(i);
  end;

  rule "lane forwards equal marker"
    (lane[i].state = RUN | lane[i].state = SKIP | lane[i].state = RESEEK) & fifo[i].count > 0
    & fifo[i].entry[0].kind = MARKER & fifo[i].entry[0].number = lane[i].expected
    & voq_room(i)
  ==>
  begin
    write_marker(i, fifo[i].entry[0].number);
    fifo_pop(i);
    lane[i].expected := next(lane[i].expected);
    lane[i].state := RUN;
  end;

  rule "lane discards behind marker"
    lane[i].state = RUN & fifo[i].count > 0
    & fifo[i].entry[0].kind = MARKER & is_behind(fifo[i].entry[0].number, lane[i].expected)
  ==>
  begin
    fifo_pop(i);
  end;

  -- the real marker stays at the FIFO head until the lane has caught up with it
  rule "lane inserts marker"
    (lane[i].state = RUN | lane[i].state = SKIP | lane[i].state = RESEEK) & fifo[i].count > 0
    & fifo[i].entry[0].kind = MARKER & is_ahead(fifo[i].entry[0].number, lane[i].expected)
    & voq_room(i)
  ==>
  begin
    write_marker(i, lane[i].expected);
    lane[i].expected := next(lane[i].expected);
    lane[i].state := RUN;
  end;
end;

-- B is one past the largest recorded number, compared around lane 0's
rule "lanes agree on first frame"
  forall i: lane_t do lane[i].state = WAIT end
==>
var
  largest: number_t;
begin
  largest := lane[0].recorded;
  for i: lane_t do
    if is_ahead(lane[i].recorded, largest) then
      largest := lane[i].recorded;
    end;
  end;
  for i: lane_t do
    lane[i].expected := next(largest);
    if lane[i].recorded = largest then
      lane[i].state := RUN;
    else
      lane[i].state := SKIP;
    end;
    undefine lane[i].recorded;
  end;
  top.aligned := true;
  top.image := next(largest);
end;

-- destination inputs and banks

ruleset s: lane_t; d: lane_t do
  rule "destination holds input at marker"
    !part[d].sweep & voq[s][d].kind = MARKER & !part[d].held[s].valid
  ==>
  begin
    if !top.aligned | voq[s][d].number != top.image then
      error "marker closes a frame other than the image being built";
    end;
    part[d].held[s].valid := true;
    part[d].held[s].number := voq[s][d].number;
    empty(voq[s][d]);
  end;

  rule "bank switch takes point"
    !part[d].sweep & voq[s][d].kind = POINT & !part[d].held[s].valid
    & part[d].bank.kind = NONE
  ==>
  begin
    part[d].bank := voq[s][d];
    empty(voq[s][d]);
  end;
end;

ruleset p: lane_t do
  rule "bank merges point"
    part[p].bank.kind = POINT
  ==>
  begin
    if top.state != BUILD then
      error "point merged during readout";
    end;
    if part[p].parity != top.parity then
      error "point merged with a stale frame parity";
    end;
    if !top.aligned | part[p].bank.number != top.image then
      error "point merged into another frame's image";
    end;
    empty(part[p].bank);
  end;

  rule "initialization sweep ends"
    part[p].sweep
  ==>
  begin
    part[p].sweep := false;
  end;

  -- the report crosses the port through registers, so frame control may see an old value for a while
  rule "drained report crosses port"
    drained_reg[p].drained != drained(p)
    | (drained(p) & drained_reg[p].parity != part[p].parity)
  ==>
  begin
    drained_reg[p].drained := drained(p);
    if drained(p) then
      drained_reg[p].parity := part[p].parity;
    else
      undefine drained_reg[p].parity;
    end;
  end;

  rule "frame control notes drained report"
    top.state = BUILD & !top.seen[p]
    & drained_reg[p].drained & drained_reg[p].parity = top.parity
  ==>
  begin
    top.seen[p] := true;
  end;

  rule "partition answers word request"
    request_reg[p]
  ==>
  begin
    if !drained(p) then
      error "word request reached a partition that is not drained";
    end;
    if word_reg[p] then
      error "word overwrites an unread word";
    end;
    request_reg[p] := false;
    word_reg[p] := true;
  end;

  rule "frame control takes word"
    word_reg[p]
  ==>
  begin
    if top.state != READ then
      error "word returned outside readout";
    end;
    word_reg[p] := false;
    top.words := top.words + 1;
  end;

  rule "partition takes frame advance"
    advance_reg[p].pending
  ==>
  begin
    if !drained(p) then
      error "frame advance reached a partition that is not drained";
    end;
    part[p].parity := advance_reg[p].parity;
    for s: lane_t do
      part[p].held[s].valid := false;
      undefine part[p].held[s].number;
    end;
    advance_reg[p].pending := false;
    undefine advance_reg[p].parity;
  end;
end;

-- frame control

rule "readout starts"
  top.state = BUILD & forall p: lane_t do top.seen[p] end
==>
begin
  if !top.aligned then
    error "readout before the lanes agreed on a frame";
  end;
  for p: lane_t do
    if !drained(p) then
      error "readout started on a stale drained report";
    end;
    for s: lane_t do
      if part[p].held[s].number != top.image then
        error "readout of an image closed by a marker of another frame";
      end;
    end;
    if request_reg[p] then
      error "word request overwritten";
    end;
    request_reg[p] := true;
    top.seen[p] := false;
  end;
  if in_flight(top.image) then
    error "readout started with a point of its frame still in flight";
  end;
  top.state := READ;
  top.words := 0;
end;

rule "frame advances"
  top.state = READ & top.words = LANES
==>
begin
  for p: lane_t do
    if advance_reg[p].pending then
      error "frame advance pulse lost";
    end;
    advance_reg[p].pending := true;
    advance_reg[p].parity := 1 - top.parity;
  end;
  top.parity := 1 - top.parity;
  top.state := BUILD;
  top.words := 0;
  top.image := next(top.image);
end;
