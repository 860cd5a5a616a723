-- pending table of svd_pending, cycle by cycle

const
  ENTRIES: 3;
  FIELDS: 4;
  FRAGMENTS: 6;
  BUFFER_SLOTS: 2;
  STREAM_GAP: 5;
  DRAIN_LIMIT: 6;

  -- when a buffer slot may be written: 0 once all four fields are present,
  -- 1 also not before its last gamma im, 2 also not while a local burst or
  -- a full stream on its entry is open
  WRITE_RULE: 2;
  BYPASS: 1;

type
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  field_t: 0..FIELDS-1;
  count_t: 0..FIELDS;
  fragment_t: 0..FRAGMENTS-1;
  slot_t: 0..BUFFER_SLOTS-1;
  slot_or_none_t: 0..BUFFER_SLOTS;
  parity_t: 0..1;
  gap_t: 0..STREAM_GAP;
  drain_t: 0..DRAIN_LIMIT;

  -- a field holds the local or the full sum of a round, told apart by the
  -- round parity, and garbage stands for any word that was never written
  value_t: enum { LOCAL0, LOCAL1, FULL0, FULL1, GARBAGE, TORN };

  slot_rec: record
    valid: boolean;
    entry: entry_t;
    last_gamma_im: boolean;
    open_local: boolean;
    open_full: boolean;
    have: array [field_t] of boolean;
    value: array [field_t] of value_t;
  end;

  read_rec: record
    valid: boolean;
    entry: entry_t;
    field: field_t;
    data: array [field_t] of value_t;
  end;

  -- idle, asked, reading, done
  angle_state_t: 0..3;

var
  -- macro words at one address: word 0 alpha and beta low, word 1 beta high,
  -- gamma re and gamma im low, word 2 gamma im high
  macro: array [entry_t] of array [fragment_t] of value_t;
  buffer: array [slot_t] of slot_rec;
  lookup_stage: read_rec;
  angle_stage: read_rec;
  angle_request: entry_or_none_t;

  -- traffic from the chain, the reduce unit and the angle unit
  round: array [entry_t] of parity_t;
  local_count: array [entry_t] of count_t;
  lookup_count: array [entry_t] of count_t;
  full_count: array [entry_t] of count_t;
  angle_state: array [entry_t] of angle_state_t;
  local_entry: entry_or_none_t;
  lookup_entry: entry_or_none_t;
  full_entry: entry_or_none_t;
  local_gap: gap_t;
  lookup_gap: gap_t;
  full_gap: gap_t;

  -- traffic stopped, counting cycles until the buffer is empty
  draining: boolean;
  drain_cycles: drain_t;

function local_value(r: parity_t): value_t;
begin
  if r = 0 then
    return LOCAL0;
  endif;
  return LOCAL1;
end;

function full_value(r: parity_t): value_t;
begin
  if r = 0 then
    return FULL0;
  endif;
  return FULL1;
end;

function low_fragment(f: field_t): fragment_t;
begin
  switch f
    case 0: return 0;
    case 1: return 1;
    case 2: return 3;
    else return 4;
  endswitch;
end;

function high_fragment(f: field_t): fragment_t;
begin
  switch f
    case 0: return 0;
    case 1: return 2;
    case 2: return 3;
    else return 5;
  endswitch;
end;

function macro_field(e: entry_t; f: field_t): value_t;
begin
  if macro[e][low_fragment(f)] = macro[e][high_fragment(f)] then
    return macro[e][low_fragment(f)];
  endif;
  return TORN;
end;

function bypassed(e: entry_t; f: field_t; from_macro: value_t): value_t;
begin
  if BYPASS = 1 then
    for s: slot_t do
      if buffer[s].valid & buffer[s].entry = e & buffer[s].have[f] then
        return buffer[s].value[f];
      endif;
    endfor;
  endif;
  return from_macro;
end;

function slot_of(e: entry_t): slot_or_none_t;
begin
  for s: slot_t do
    if buffer[s].valid & buffer[s].entry = e then
      return s;
    endif;
  endfor;
  return BUFFER_SLOTS;
end;

function free_slot(): slot_or_none_t;
begin
  for s: slot_t do
    if !buffer[s].valid then
      return s;
    endif;
  endfor;
  return BUFFER_SLOTS;
end;

function ready(s: slot_t): boolean;
var complete: boolean;
begin
  complete := buffer[s].valid;
  for f: field_t do
    complete := complete & buffer[s].have[f];
  endfor;
  switch WRITE_RULE
    case 0: return complete;
    case 1: return complete & buffer[s].last_gamma_im;
    else return complete & !buffer[s].open_local & !buffer[s].open_full;
  endswitch;
end;

function ready_slot(): slot_or_none_t;
begin
  for s: slot_t do
    if ready(s) then
      return s;
    endif;
  endfor;
  return BUFFER_SLOTS;
end;

function buffer_empty(): boolean;
begin
  for s: slot_t do
    if buffer[s].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- a lookup asks for the next field of the partial stream, whose local
-- field was written in an earlier cycle
function lookup_allowed(e: entry_t): boolean;
begin
  return lookup_count[e] < local_count[e] &
    (lookup_entry = e | (lookup_entry = ENTRIES & lookup_gap = STREAM_GAP));
end;

-- a full field follows the lookup of the same field
function full_allowed(e: entry_t): boolean;
begin
  return full_count[e] < lookup_count[e] &
    (full_entry = e | (full_entry = ENTRIES & full_gap = STREAM_GAP));
end;

-- a local burst starts once the angle unit has read the last round
function start_allowed(e: entry_t): boolean;
begin
  return local_entry = ENTRIES & local_gap = STREAM_GAP & angle_state[e] = 3;
end;

function next_lookup(): entry_or_none_t;
begin
  if lookup_entry != ENTRIES then
    if lookup_allowed(lookup_entry) then
      return lookup_entry;
    endif;
  endif;
  return ENTRIES;
end;

function next_full(): entry_or_none_t;
begin
  if full_entry != ENTRIES then
    if full_allowed(full_entry) then
      return full_entry;
    endif;
  endif;
  return ENTRIES;
end;

procedure clear_slot(s: slot_t);
begin
  buffer[s].valid := false;
  buffer[s].last_gamma_im := false;
  buffer[s].open_local := false;
  buffer[s].open_full := false;
  undefine buffer[s].entry;
  for f: field_t do
    buffer[s].have[f] := false;
    undefine buffer[s].value[f];
  endfor;
end;

procedure clear_stage(var stage: read_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.field;
  undefine stage.data;
end;

procedure read_macro(var stage: read_rec; e: entry_t; f: field_t);
begin
  stage.valid := true;
  stage.entry := e;
  stage.field := f;
  for g: field_t do
    stage.data[g] := macro_field(e, g);
  endfor;
end;

-- the three words go in one cycle, and a field that the slot lacks is
-- written from whatever the slot register holds, which is garbage here
procedure write_macro(s: slot_t);
var e: entry_t;
var v: array [field_t] of value_t;
begin
  e := buffer[s].entry;
  for f: field_t do
    if buffer[s].have[f] then
      v[f] := buffer[s].value[f];
    else
      v[f] := GARBAGE;
    endif;
  endfor;
  macro[e][0] := v[0];
  macro[e][1] := v[1];
  macro[e][2] := v[1];
  macro[e][3] := v[2];
  macro[e][4] := v[3];
  macro[e][5] := v[3];
end;

procedure write_field(e: entry_t; f: field_t; v: value_t; is_full: boolean);
var s: slot_or_none_t;
begin
  s := slot_of(e);
  if s = BUFFER_SLOTS then
    s := free_slot();
    assert s != BUFFER_SLOTS "write buffer overflow";
    buffer[s].valid := true;
    buffer[s].entry := e;
  endif;
  buffer[s].have[f] := true;
  buffer[s].value[f] := v;
  buffer[s].last_gamma_im := f = FIELDS-1;
  if is_full then
    buffer[s].open_full := f != FIELDS-1;
  else
    buffer[s].open_local := f != FIELDS-1;
  endif;
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

ruleset lookup: entry_or_none_t; full: entry_or_none_t; start: entry_or_none_t do
rule "cycle"
  (lookup = ENTRIES | lookup_allowed(lookup))
  & (full = ENTRIES | full_allowed(full))
  & (start = ENTRIES | start_allowed(start))

  -- while draining, streams in progress go on at full speed and none starts
  & (!draining |
    (lookup = next_lookup() & full = next_full() & start = ENTRIES))
==>
var e: entry_t;
var f: field_t;
var written: slot_or_none_t;
begin
  -- read data of the last cycle, with the bypass
  if lookup_stage.valid then
    e := lookup_stage.entry;
    f := lookup_stage.field;
    assert bypassed(e, f, lookup_stage.data[f]) = local_value(round[e])
      "lookup misses the latest local field";
    clear_stage(lookup_stage);
  endif;
  if angle_stage.valid then
    e := angle_stage.entry;
    for g: field_t do
      assert bypassed(e, g, angle_stage.data[g]) = full_value(round[e])
        "angle read misses the latest full sums";
    endfor;
    angle_state[e] := 3;
    clear_stage(angle_stage);
  endif;

  -- macro port: lookup, then buffer write, then angle read
  written := BUFFER_SLOTS;
  if lookup != ENTRIES then
    read_macro(lookup_stage, lookup, lookup_count[lookup]);
    lookup_count[lookup] := lookup_count[lookup] + 1;
    lookup_entry := lookup;
    if lookup_count[lookup] = FIELDS then
      lookup_entry := ENTRIES;
      lookup_gap := 0;
    endif;
  else
    if lookup_gap < STREAM_GAP then
      lookup_gap := lookup_gap + 1;
    endif;
    written := ready_slot();
    if written != BUFFER_SLOTS then
      write_macro(written);
      clear_slot(written);
    elsif angle_request != ENTRIES then
      read_macro(angle_stage, angle_request, 0);
      angle_state[angle_request] := 2;
      angle_request := ENTRIES;
    endif;
  endif;

  -- local burst, four fields in consecutive cycles
  if start != ENTRIES then
    local_entry := start;
    round[start] := 1 - round[start];
    local_count[start] := 0;
    lookup_count[start] := 0;
    full_count[start] := 0;
    angle_state[start] := 0;
  endif;
  if local_entry != ENTRIES then
    e := local_entry;
    write_field(e, local_count[e], local_value(round[e]), false);
    local_count[e] := local_count[e] + 1;
    if local_count[e] = FIELDS then
      local_entry := ENTRIES;
      local_gap := 0;
    endif;
  elsif local_gap < STREAM_GAP then
    local_gap := local_gap + 1;
  endif;

  -- full field from the chain
  if full != ENTRIES then
    write_field(full, full_count[full], full_value(round[full]), true);
    full_count[full] := full_count[full] + 1;
    full_entry := full;
    if full_count[full] = FIELDS then
      full_entry := ENTRIES;
      full_gap := 0;
    endif;
  elsif full_gap < STREAM_GAP then
    full_gap := full_gap + 1;
  endif;

  -- the angle unit asks once every full field of an entry has arrived
  if angle_request = ENTRIES & !angle_stage.valid then
    for g: entry_t do
      if angle_request = ENTRIES & full_count[g] = FIELDS & angle_state[g] = 0 then
        angle_request := g;
        angle_state[g] := 1;
      endif;
    endfor;
  endif;

  if draining then
    if buffer_empty() & !lookup_stage.valid & !angle_stage.valid & angle_request = ENTRIES then
      drain_cycles := 0;
    else
      assert drain_cycles < DRAIN_LIMIT "write buffer does not drain";
      drain_cycles := drain_cycles + 1;
    endif;
  endif;
end;
end;

startstate
begin
  for e: entry_t do
    for k: fragment_t do
      macro[e][k] := GARBAGE;
    endfor;
    round[e] := 1;
    local_count[e] := 0;
    lookup_count[e] := 0;
    full_count[e] := 0;
    angle_state[e] := 3;
  endfor;
  for s: slot_t do
    clear_slot(s);
  endfor;
  clear_stage(lookup_stage);
  clear_stage(angle_stage);
  angle_request := ENTRIES;
  local_entry := ENTRIES;
  lookup_entry := ENTRIES;
  full_entry := ENTRIES;
  local_gap := STREAM_GAP;
  lookup_gap := STREAM_GAP;
  full_gap := STREAM_GAP;
  draining := false;
  drain_cycles := 0;
end;

invariant "one buffer slot per entry"
  forall s: slot_t do forall t: slot_t do
    (s != t & buffer[s].valid & buffer[t].valid) -> buffer[s].entry != buffer[t].entry
  end end;
