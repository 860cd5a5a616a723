-- chain protocol of svd_chain and svd_sched, two or three chips

const
  CHIPS: 3;
  SLOTS: 2;
  PAIRS: 2;
  MATRICES: 2;
  TURNS: 2;
  JOIN_PASS_AHEAD: 2;
  MAX_PASS: 10;
  SKEW: 1;
  LINK_DEPTH: 6;
  LOSSES: 1;
  RESETS: 1;

  -- timers in ticks, with one to DELAY_MAX ticks per link and a quiet time
  -- longer than the longest round trip
  DELAY_MAX: 1;
  QUIET: 5;
  WATCHDOG: 6;
  LOADED_REPEAT: 6;

  -- the sync names the last frame start plus LEAD; with FRAME 0 frames start at any time, else a
  -- frame is due at every chip every FRAME ticks and starts within SKEW_TICKS ticks
  LEAD: 2;
  FRAME: 0;
  SKEW_TICKS: 0;

  -- fixes to the protocol as specified, each 0 for the specified behaviour
  START_ONLY_WHILE_SYNCING: 1;
  START_TIMEOUT: 1;
  RESTART_ON_UNEXPECTED: 1;
  RESTART_ON_PASSED_GROUP: 1;

type
  chip_t: 0..CHIPS-1;
  link_t: 0..CHIPS-2;
  slot_t: 0..SLOTS-1;
  pair_t: 0..PAIRS-1;
  -- matrix MATRICES opens the next batch, which the model does not follow
  matrix_t: 0..MATRICES;
  count_t: 0..MATRICES;
  tag_t: 0..TURNS-1;
  turns_t: 0..TURNS;
  pass_t: 0..MAX_PASS;
  visit_t: 0..SLOTS;
  -- group numbers count from the oldest frame start that any chip has seen
  group_t: 0..SKEW+LEAD;
  clock_t: 0..FRAME;
  jitter_t: 0..SKEW_TICKS;
  age_t: 0..DELAY_MAX;
  depth_t: 0..LINK_DEPTH;
  quiet_t: 0..QUIET;
  watchdog_t: 0..WATCHDOG;
  repeat_t: 0..LOADED_REPEAT;

  kind_t: enum { PARTIAL, FULL, LOADED, JOIN, RESTART, SYNC, START };
  slot_state_t: enum { FREE, LOADING, JOINED, ACTIVE, DONE };
  entry_state_t: enum { EMPTY, LOCAL, SUM };

  -- the model carries the matrix and pass of a partial or full word, which
  -- the chain does not send, to check every add
  word_rec: record
    kind: kind_t;
    slot: slot_t;
    pair: pair_t;
    tag: tag_t;
    matrix: matrix_t;
    pass: pass_t;
    group: group_t;
    age: age_t;
  end;

  link_rec: record
    count: depth_t;
    word: array [0..LINK_DEPTH-1] of word_rec;
  end;

  entry_rec: record
    state: entry_state_t;
    tag: tag_t;
    matrix: matrix_t;
    pass: pass_t;
  end;

  slot_rec: record
    state: slot_state_t;
    matrix: matrix_t;
    join_pass: pass_t;
    turns: turns_t;
    marker: boolean;
    marker_matrix: matrix_t;
    repeat: repeat_t;
    entry: array [pair_t] of entry_rec;
  end;

  chip_rec: record
    run: boolean;
    quiet: quiet_t;
    agreed: boolean;
    syncing: boolean;
    seen: group_t;
    due: boolean;
    due_age: jitter_t;
    next_group: group_t;
    loads: count_t;
    outputs: count_t;
    beyond: boolean;
    beyond_repeat: repeat_t;
    pass: pass_t;
    visit: visit_t;
    took: boolean;
    waiting: boolean;
    wait: watchdog_t;
    slot: array [slot_t] of slot_rec;
  end;

var
  chip: array [chip_t] of chip_rec;
  east: array [link_t] of link_rec;
  west: array [link_t] of link_rec;
  losses: 0..LOSSES;
  resets: 0..RESETS;
  frame_clock: clock_t;

function is_head(i: chip_t): boolean;
begin
  return i = 0;
end;

function is_tail(i: chip_t): boolean;
begin
  return i = CHIPS-1;
end;

function slot_of(m: matrix_t): slot_t;
begin
  return m % SLOTS;
end;

function faulted(): boolean;
begin
  return losses < LOSSES | resets < RESETS;
end;

-- links

procedure push(var l: link_rec; w: word_rec);
begin
  assert l.count < LINK_DEPTH "link model too shallow";
  l.word[l.count] := w;
  l.word[l.count].age := 0;
  l.count := l.count + 1;
end;

procedure pop(var l: link_rec);
begin
  for k: 0..LINK_DEPTH-2 do
    if k + 1 < l.count then
      l.word[k] := l.word[k + 1];
    endif;
  endfor;
  l.count := l.count - 1;
  undefine l.word[l.count];
end;

procedure send_east(i: chip_t; w: word_rec);
begin
  if !is_tail(i) then
    push(east[i], w);
  endif;
end;

procedure send_west(i: chip_t; w: word_rec);
begin
  if !is_head(i) then
    push(west[i - 1], w);
  endif;
end;

procedure send_marker(i: chip_t; k: kind_t; m: matrix_t; p: pass_t; g: group_t; to_east: boolean);
var w: word_rec;
begin
  undefine w;
  w.kind := k;
  if k = LOADED | k = JOIN then
    w.matrix := m;
  endif;
  if k = JOIN then
    w.pass := p;
  endif;
  if k = SYNC | k = START then
    w.group := g;
  endif;
  if to_east then
    send_east(i, w);
  else
    send_west(i, w);
  endif;
end;

-- restart

procedure clear_slot(var s: slot_rec);
begin
  s.state := FREE;
  undefine s.matrix;
  undefine s.join_pass;
  s.turns := 0;
  s.marker := false;
  undefine s.marker_matrix;
  s.repeat := 0;
  for j: pair_t do
    s.entry[j].state := EMPTY;
    undefine s.entry[j].tag;
    undefine s.entry[j].matrix;
    undefine s.entry[j].pass;
  endfor;
end;

procedure drop_everything(i: chip_t);
begin
  chip[i].quiet := QUIET;
  chip[i].agreed := false;
  chip[i].syncing := false;
  undefine chip[i].next_group;
  chip[i].loads := 0;
  chip[i].outputs := 0;
  chip[i].beyond := false;
  chip[i].beyond_repeat := 0;
  chip[i].pass := 0;
  chip[i].visit := SLOTS;
  chip[i].took := false;
  chip[i].waiting := false;
  chip[i].wait := 0;
  for s: slot_t do
    clear_slot(chip[i].slot[s]);
  endfor;
end;

procedure start_restart(i: chip_t);
var w: word_rec;
begin
  undefine w;
  w.kind := RESTART;
  send_east(i, w);
  send_west(i, w);
  drop_everything(i);
end;

-- turns

procedure evaluate(i: chip_t; s: slot_t);
var w: word_rec;
begin
  for j: pair_t do
    assert chip[i].slot[s].entry[j].state = EMPTY "evaluation overwrites an entry in use";
    chip[i].slot[s].entry[j].state := LOCAL;
    chip[i].slot[s].entry[j].tag := chip[i].slot[s].turns;
    chip[i].slot[s].entry[j].matrix := chip[i].slot[s].matrix;
    chip[i].slot[s].entry[j].pass := chip[i].pass;
    if is_head(i) then
      undefine w;
      w.kind := PARTIAL;
      w.slot := s;
      w.pair := j;
      w.tag := chip[i].slot[s].turns;
      w.matrix := chip[i].slot[s].matrix;
      w.pass := chip[i].pass;
      send_east(i, w);
    endif;
  endfor;
  chip[i].slot[s].turns := chip[i].slot[s].turns + 1;
  chip[i].took := true;
end;

function sums_back(i: chip_t; s: slot_t): boolean;
begin
  for j: pair_t do
    if chip[i].slot[s].entry[j].state != SUM then
      return false;
    endif;
  endfor;
  return true;
end;

-- the angle unit takes the full sums of the last evaluation
procedure take_sums(i: chip_t; s: slot_t);
begin
  for j: pair_t do
    assert chip[i].slot[s].entry[j].tag = chip[i].slot[s].turns - 1 "full sums of another round";
    assert chip[i].slot[s].entry[j].matrix = chip[i].slot[s].matrix "full sums of another matrix";
    chip[i].slot[s].entry[j].state := EMPTY;
    undefine chip[i].slot[s].entry[j].tag;
    undefine chip[i].slot[s].entry[j].matrix;
    undefine chip[i].slot[s].entry[j].pass;
  endfor;
end;

function join_later(i: chip_t): boolean;
begin
  for s: slot_t do
    if chip[i].slot[s].state = JOINED then
      if chip[i].slot[s].join_pass > chip[i].pass then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the scheduler runs until a turn waits or the pass order is empty
procedure advance(i: chip_t);
var s: slot_t;
var moving: boolean;
begin
  moving := chip[i].run;
  chip[i].waiting := false;
  while moving do
    if chip[i].visit = SLOTS then
      if chip[i].took | join_later(i) then
        assert chip[i].pass < MAX_PASS "pass model too short";
        chip[i].pass := chip[i].pass + 1;
        chip[i].visit := 0;
        chip[i].took := false;
      else
        moving := false;
      endif;
    else
      s := chip[i].visit;
      if chip[i].slot[s].state = JOINED & chip[i].slot[s].join_pass = chip[i].pass then
        chip[i].slot[s].state := ACTIVE;
        evaluate(i, s);
        chip[i].visit := chip[i].visit + 1;
      elsif chip[i].slot[s].state = ACTIVE then
        if sums_back(i, s) then
          take_sums(i, s);
          if chip[i].slot[s].turns = TURNS then
            chip[i].slot[s].state := DONE;
          else
            evaluate(i, s);
          endif;
          chip[i].visit := chip[i].visit + 1;
          chip[i].wait := 0;
        else
          chip[i].waiting := true;
          moving := false;
        endif;
      else
        assert !(chip[i].slot[s].state = JOINED & chip[i].slot[s].join_pass < chip[i].pass)
          "slot joins after its pass";
        chip[i].visit := chip[i].visit + 1;
      endif;
    endif;
  endwhile;
  if !chip[i].waiting & !chip[i].syncing then
    chip[i].wait := 0;
  endif;
end;

-- loading

-- a chip that holds matrix m and has the head's marker for it passes the
-- marker on, and the tail answers with the join
procedure marker_ready(i: chip_t; s: slot_t);
var m: matrix_t;
begin
  m := chip[i].slot[s].matrix;
  if is_tail(i) then
    if chip[i].slot[s].state = LOADING then
      chip[i].slot[s].state := JOINED;
      chip[i].slot[s].join_pass := chip[i].pass + JOIN_PASS_AHEAD;
    endif;
    send_marker(i, JOIN, m, chip[i].slot[s].join_pass, 0, false);
  else
    send_marker(i, LOADED, m, 0, 0, true);
  endif;
end;

procedure load(i: chip_t);
var s: slot_t;
var m: matrix_t;
begin
  m := chip[i].loads;
  s := slot_of(m);
  assert chip[i].slot[s].state = FREE "load into a busy slot";
  chip[i].slot[s].state := LOADING;
  chip[i].slot[s].matrix := m;
  chip[i].slot[s].turns := 0;
  chip[i].loads := chip[i].loads + 1;
  if is_head(i) then
    send_marker(i, LOADED, m, 0, 0, true);
    chip[i].slot[s].repeat := 0;
  elsif chip[i].slot[s].marker then
    chip[i].slot[s].marker := false;
    undefine chip[i].slot[s].marker_matrix;
    marker_ready(i, s);
  endif;
end;

-- received words

function holds(i: chip_t; m: matrix_t): boolean;
begin
  return chip[i].slot[slot_of(m)].state != FREE & chip[i].slot[slot_of(m)].matrix = m;
end;

function raise(i: chip_t; g: group_t): group_t;
begin
  if g < chip[i].seen + LEAD then
    return chip[i].seen + LEAD;
  endif;
  return g;
end;

function expected(i: chip_t; w: word_rec): boolean;
var s: slot_t;
var e: entry_rec;
begin
  switch w.kind
  case LOADED:
    if w.matrix = MATRICES then
      return chip[i].agreed;
    endif;
    s := slot_of(w.matrix);
    return chip[i].agreed &
      (holds(i, w.matrix) | w.matrix < chip[i].loads | !chip[i].slot[s].marker |
       chip[i].slot[s].marker_matrix = w.matrix);
  case JOIN:
    if !chip[i].agreed then
      return false;
    endif;
    s := slot_of(w.matrix);
    if !holds(i, w.matrix) then
      return w.matrix < chip[i].loads;
    endif;
    if chip[i].slot[s].state != LOADING then
      return chip[i].slot[s].join_pass = w.pass;
    endif;
    return chip[i].pass < w.pass | (chip[i].pass = w.pass & chip[i].visit <= s);
  case PARTIAL, FULL:
    if !chip[i].agreed then
      return false;
    endif;
    e := chip[i].slot[w.slot].entry[w.pair];
    if e.state != LOCAL then
      return false;
    endif;
    return e.tag = w.tag;
  else
    return true;
  endswitch;
end;

procedure receive(i: chip_t; w: word_rec; from_west: boolean);
var s: slot_t;
var e: entry_rec;
var v: word_rec;
begin
  if !chip[i].run then
    return;
  endif;
  if chip[i].quiet > 0 & w.kind != RESTART & w.kind != SYNC & w.kind != START then
    return;
  endif;

  -- a word that the chip does not expect starts a restart, and before any
  -- lost word or core reset it is a protocol error
  if !expected(i, w) then
    assert faulted() "unexpected word";
    if RESTART_ON_UNEXPECTED = 1 then
      start_restart(i);
    endif;
    return;
  endif;

  switch w.kind
  case RESTART:
    drop_everything(i);
    if from_west then
      send_east(i, w);
    else
      send_west(i, w);
    endif;

  case SYNC:
    if chip[i].agreed then
      return;
    endif;
    v := w;
    v.group := raise(i, w.group);
    if is_tail(i) then
      chip[i].agreed := true;
      chip[i].next_group := v.group;
      v.kind := START;
      send_west(i, v);
    else
      chip[i].syncing := true;
      send_east(i, v);
    endif;

  case START:
    if chip[i].agreed | (START_ONLY_WHILE_SYNCING = 1 & !chip[i].syncing) then
      return;
    endif;
    -- a chip that has already seen frame G begin cannot load it
    if RESTART_ON_PASSED_GROUP = 1 & w.group <= chip[i].seen then
      assert FRAME = 0 "start after its group has begun";
      start_restart(i);
      return;
    endif;
    chip[i].agreed := true;
    chip[i].syncing := false;
    chip[i].next_group := w.group;
    send_west(i, w);

  case LOADED:
    if w.matrix = MATRICES then
      send_east(i, w);
      return;
    endif;
    s := slot_of(w.matrix);
    if holds(i, w.matrix) then
      marker_ready(i, s);
    elsif w.matrix >= chip[i].loads then
      chip[i].slot[s].marker := true;
      chip[i].slot[s].marker_matrix := w.matrix;
    endif;

  case JOIN:
    s := slot_of(w.matrix);
    if holds(i, w.matrix) then
      if chip[i].slot[s].state = LOADING then
        chip[i].slot[s].state := JOINED;
        chip[i].slot[s].join_pass := w.pass;
        chip[i].slot[s].repeat := 0;
      endif;
      send_west(i, w);
    endif;

  case PARTIAL:
    e := chip[i].slot[w.slot].entry[w.pair];
    assert e.matrix = w.matrix & e.pass = w.pass "partial adds sums of another evaluation";
    if is_tail(i) then
      chip[i].slot[w.slot].entry[w.pair].state := SUM;
      v := w;
      v.kind := FULL;
      send_west(i, v);
    else
      send_east(i, w);
    endif;

  case FULL:
    e := chip[i].slot[w.slot].entry[w.pair];
    assert e.matrix = w.matrix & e.pass = w.pass "full sum of another evaluation";
    chip[i].slot[w.slot].entry[w.pair].state := SUM;
    send_west(i, w);
  endswitch;
end;

-- group numbers

function lowest_seen(): group_t;
var g: group_t;
begin
  g := chip[0].seen;
  for i: chip_t do
    if chip[i].seen < g then
      g := chip[i].seen;
    endif;
  endfor;
  return g;
end;

function shifted(g: group_t): group_t;
begin
  if g = 0 then
    return 0;
  endif;
  return g - 1;
end;

-- group numbers stay relative to the oldest frame start seen, and any value
-- at or below a chip's last frame start means the same to that chip, so
-- values are clamped at zero
procedure renumber();
begin
  for i: chip_t do
    chip[i].seen := chip[i].seen - 1;
    if !isundefined(chip[i].next_group) then
      chip[i].next_group := shifted(chip[i].next_group);
    endif;
  endfor;
  for l: link_t do
    for k: 0..LINK_DEPTH-1 do
      if k < east[l].count then
        if east[l].word[k].kind = SYNC then
          east[l].word[k].group := shifted(east[l].word[k].group);
        endif;
      endif;
      if k < west[l].count then
        if west[l].word[k].kind = START then
          west[l].word[k].group := shifted(west[l].word[k].group);
        endif;
      endif;
    endfor;
  endfor;
end;

-- the estimator waits while the slot of the next matrix is busy
function frame_blocked(i: chip_t): boolean;
begin
  if !chip[i].run | !chip[i].agreed | isundefined(chip[i].next_group) then
    return false;
  endif;
  return chip[i].seen + 1 = chip[i].next_group &
    chip[i].slot[slot_of(chip[i].loads)].state != FREE;
end;

-- a timed frame that is due and free to start must start within SKEW_TICKS ticks
function frame_late(i: chip_t): boolean;
begin
  return chip[i].due & chip[i].due_age = SKEW_TICKS & !frame_blocked(i);
end;

function frame_pending(): boolean;
begin
  for i: chip_t do
    if chip[i].due then
      return true;
    endif;
  endfor;
  return false;
end;

-- rules

ruleset i: chip_t do
  rule "set RUN"
    !chip[i].run
  ==>
  begin
    chip[i].run := true;
    start_restart(i);
  end;

  rule "core reset"
    chip[i].run & resets > 0
  ==>
  begin
    resets := resets - 1;
    chip[i].run := false;
    drop_everything(i);
    chip[i].quiet := 0;
  end;

  -- every chip sees the same frames, and one may run SKEW frames ahead
  rule "frame start"
    chip[i].seen < lowest_seen() + SKEW & !frame_blocked(i) & (FRAME = 0 | chip[i].due)
  ==>
  var g: group_t;
  var low: group_t;
  begin
    chip[i].due := false;
    chip[i].due_age := 0;
    low := lowest_seen();
    g := chip[i].seen + 1;
    chip[i].seen := g;
    if chip[i].run & chip[i].agreed & chip[i].loads < MATRICES then
      if g = chip[i].next_group then
        load(i);
        chip[i].next_group := g + 1;
      elsif g > chip[i].next_group then
        start_restart(i);
      endif;
    elsif chip[i].run & chip[i].agreed & !isundefined(chip[i].next_group) then
      -- after its batch the head names the next matrix and repeats the
      -- marker, but no chip follows that matrix
      if is_head(i) then
        send_marker(i, LOADED, MATRICES, 0, 0, true);
        chip[i].beyond := true;
      endif;
      undefine chip[i].next_group;
    endif;
    if chip[i].run & chip[i].agreed & chip[i].loads < MATRICES then
      if chip[i].next_group < chip[i].seen then
        chip[i].next_group := chip[i].seen;
      endif;
    endif;
    if lowest_seen() > low then
      renumber();
    endif;
    advance(i);
  end;

  ruleset s: slot_t do
    rule "output"
      chip[i].slot[s].state = DONE
    ==>
    begin
      clear_slot(chip[i].slot[s]);
      chip[i].outputs := chip[i].outputs + 1;
      advance(i);
    end;
  end;
end;

ruleset l: link_t do
  rule "east word"
    east[l].count > 0 & east[l].word[0].age > 0
  ==>
  var w: word_rec;
  begin
    w := east[l].word[0];
    pop(east[l]);
    receive(l + 1, w, true);
    advance(l + 1);
  end;

  rule "west word"
    west[l].count > 0 & west[l].word[0].age > 0
  ==>
  var w: word_rec;
  begin
    w := west[l].word[0];
    pop(west[l]);
    receive(l, w, false);
    advance(l);
  end;

  rule "lose east word"
    east[l].count > 0 & losses > 0
  ==>
  begin
    losses := losses - 1;
    pop(east[l]);
  end;

  rule "lose west word"
    west[l].count > 0 & losses > 0
  ==>
  begin
    losses := losses - 1;
    pop(west[l]);
  end;
end;

-- time moves on only when no word has waited its longest delay
rule "tick"
  forall l: link_t do
    (east[l].count = 0 | east[l].word[0].age < DELAY_MAX) &
    (west[l].count = 0 | west[l].word[0].age < DELAY_MAX)
  end &
  forall i: chip_t do !frame_late(i) end
==>
begin
  for l: link_t do
    for k: 0..LINK_DEPTH-1 do
      if k < east[l].count then
        if east[l].word[k].age < DELAY_MAX then
          east[l].word[k].age := east[l].word[k].age + 1;
        endif;
      endif;
      if k < west[l].count then
        if west[l].word[k].age < DELAY_MAX then
          west[l].word[k].age := west[l].word[k].age + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- the frame clock waits for a chip whose estimator waits, so that the skew stays in bounds
  if FRAME > 0 then
    for i: chip_t do
      if chip[i].due & chip[i].due_age < SKEW_TICKS then
        chip[i].due_age := chip[i].due_age + 1;
      endif;
    endfor;
    if frame_clock > 1 then
      frame_clock := frame_clock - 1;
    elsif !frame_pending() then
      frame_clock := FRAME;
      for i: chip_t do
        chip[i].due := true;
      endfor;
    endif;
  endif;

  for i: chip_t do
    if chip[i].run then
      if chip[i].quiet > 0 then
        chip[i].quiet := chip[i].quiet - 1;
        if chip[i].quiet = 0 & is_head(i) & !chip[i].agreed then
          send_marker(i, SYNC, 0, 0, chip[i].seen + LEAD, true);
          chip[i].syncing := true;
          chip[i].wait := 0;
        endif;
      elsif START_TIMEOUT = 1 & chip[i].syncing & is_head(i) then
        chip[i].wait := chip[i].wait + 1;
        if chip[i].wait = WATCHDOG then
          start_restart(i);
        endif;
      endif;

      if is_head(i) then
        for s: slot_t do
          if chip[i].slot[s].state = LOADING then
            chip[i].slot[s].repeat := chip[i].slot[s].repeat + 1;
            if chip[i].slot[s].repeat = LOADED_REPEAT then
              chip[i].slot[s].repeat := 0;
              send_marker(i, LOADED, chip[i].slot[s].matrix, 0, 0, true);
            endif;
          endif;
        endfor;
        if chip[i].beyond then
          chip[i].beyond_repeat := chip[i].beyond_repeat + 1;
          if chip[i].beyond_repeat = LOADED_REPEAT then
            chip[i].beyond_repeat := 0;
            send_marker(i, LOADED, MATRICES, 0, 0, true);
          endif;
        endif;
      endif;

      if chip[i].waiting then
        chip[i].wait := chip[i].wait + 1;
        if chip[i].wait = WATCHDOG then
          assert faulted() "watchdog fires without a fault";
          start_restart(i);
        endif;
      endif;
    endif;
  endfor;
end;

startstate
begin
  for i: chip_t do
    chip[i].run := false;
    drop_everything(i);
    chip[i].quiet := 0;
    chip[i].seen := 0;
    chip[i].due := false;
    chip[i].due_age := 0;
  endfor;
  frame_clock := FRAME;
  for l: link_t do
    east[l].count := 0;
    west[l].count := 0;
    undefine east[l].word;
    undefine west[l].word;
  endfor;
  losses := LOSSES;
  resets := RESETS;
end;

liveness "every chip outputs its matrices"
  forall i: chip_t do chip[i].outputs = MATRICES end;
