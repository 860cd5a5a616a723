module bench_chain (
  input  logic clk,
  output logic west_in_valid,
  output logic [63:0] west_in_data,
  input  logic west_out_valid,
  input  logic [63:0] west_out_data,
  output logic east_in_valid,
  output logic [63:0] east_in_data,
  input  logic east_out_valid,
  input  logic [63:0] east_out_data
);

  import bench_pkg::*;

  // timing of the head model
  localparam int ANGLE_CYCLES = 300;
  localparam int FIRST_PAIR_CYCLES = 150;
  localparam int PAIR_CYCLES = 32;
  localparam int MARKER_PASS_CYCLES = 64;

  typedef struct packed {
    longint due;
    int word_epoch;
    logic [63:0] data;
  } timed_t;

  timed_t west_queue[$];
  timed_t east_queue[$];
  timed_t west_expect[$];
  timed_t east_expect[$];
  timed_t west_markers[$];
  timed_t west_log[$];
  timed_t east_log[$];

  int link;
  int east_rtt;
  int my_epoch;
  longint quiet_end;
  longint own_restart_at;
  bit own_restart_west;
  bit own_restart_east;
  bit own_restart_checked;
  longint forward_west_until;
  longint forward_east_until;
  bit restart_forwarded;

  int slot_matrix [SLOTS];
  int slot_join [SLOTS];
  bit slot_done [SLOTS];
  int seen_turn [SLOTS];
  int seen_words [SLOTS];
  logic [31:0] seen_mask [SLOTS];
  int delivered_turn [SLOTS];
  int delivered_words [SLOTS];
  int next_turn [SLOTS];
  int full_words [SLOTS];
  longint full_done_at [SLOTS];

  int matrix_join [MAX_MATRICES];
  longint loaded_sent_at [MAX_MATRICES];
  bit join_seen [MAX_MATRICES];

  // the modelled head repeats the loaded marker of matrix 0 once after its join, as a head
  // whose repeat crossed the join does; the dut must answer or pass it on as a repeat
  localparam int LATE_REPEAT_CYCLES = 1000;
  longint first_join_at;
  bit late_repeat_sent;

  localparam int REPEAT_SLACK = 48;

  // partial ahead of the first turn at the tail
  localparam int EARLY_PARTIAL_CYCLES = 84;
  bit early_armed;
  longint early_sent_at;

  int repeat_matrix;
  int repeat_markers;
  longint repeat_marker_at;

  int pass_floor;
  int partial_pass;
  int head_pass;
  int head_slot;
  longint head_busy_until;
  bit sync_sent;
  longint sync_due;
  logic [15:0] sync_value;

  bit drop_armed;
  int drop_turn;
  bit dropped;
  longint drop_cycle;

  longint pair_times[$];
  int slots_started;
  longint all_started_at;
  longint west_sent_at;
  longint east_sent_at;
  longint agree_at;
  logic [15:0] agree_group;

  // Group agreement. Sync and start cross the chain at the run's round trip, from the head's sync
  // to the start's return to it. The chips on either side of the dut share that side's trip
  // evenly, and every chip the bench plays starts its frames in the cycle the dut does.
  localparam int EVENT_SYNC = 0;
  localparam int EVENT_START = 1;
  localparam int EVENT_RESTART = 2;
  localparam int START_VERDICT_CYCLES = 24;

  typedef struct packed {
    longint due;
    int kind;
    int chip;
    logic [15:0] value;
  } event_t;

  event_t agreement_events[$];
  int west_trip;
  int east_trip;
  logic [15:0] sync_in_value;
  longint sync_in_at;
  longint dut_start_at;
  logic [15:0] dut_start_group;
  int attempts;
  int late_starts;

  initial begin
    repeat_matrix = -1;
    early_armed = 0;
    early_sent_at = -1;
    west_in_valid = 1'b0;
    west_in_data = 64'd0;
    east_in_valid = 1'b0;
    east_in_data = 64'd0;
    link = 1525;
    east_rtt = 3500;
    my_epoch = 0;
    quiet_end = 0;
    own_restart_at = -100;
    own_restart_west = 0;
    own_restart_east = 0;
    own_restart_checked = 1;
    forward_west_until = -1;
    forward_east_until = -1;
    restart_forwarded = 0;
    drop_armed = 0;
    drop_turn = 3;
    dropped = 0;
    drop_cycle = 0;
    slots_started = 0;
    all_started_at = -1;
    west_sent_at = -1;
    east_sent_at = -1;
    agree_at = -1;
    agree_group = 16'd0;
    west_trip = 0;
    east_trip = 1750;
    attempts = 0;
    late_starts = 0;
    dut_start_at = -1;
    dut_start_group = 16'd0;
    clear_model();
  end

  // queues

  function automatic void push(bit east, longint due, logic [63:0] data);
    timed_t item;
    int place;
    item.due = due;
    item.word_epoch = epoch;
    item.data = data;
    if (east) begin
      place = east_queue.size();
      while (place > 0 && east_queue[place - 1].due > due) begin
        place--;
      end
      east_queue.insert(place, item);
    end else begin
      place = west_queue.size();
      while (place > 0 && west_queue[place - 1].due > due) begin
        place--;
      end
      west_queue.insert(place, item);
    end
  endfunction

  // after a restart only sums already on the links arrive, and only inside the quiet time
  function automatic void purge(ref timed_t queue[$]);
    timed_t kept[$];
    foreach (queue[i]) begin
      if ((queue[i].data[63:61] == KIND_PARTIAL || queue[i].data[63:61] == KIND_FULL) &&
          queue[i].due < cycle + QUIET_CYCLES - 256) begin
        kept.push_back(queue[i]);
      end
    end
    queue = kept;
  endfunction

  function automatic void clear_model();
    agree_at = -1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_matrix[s] = -1;
      slot_join[s] = -1;
      slot_done[s] = 0;
      seen_turn[s] = -1;
      seen_words[s] = 0;
      seen_mask[s] = 32'd0;
      delivered_turn[s] = -1;
      delivered_words[s] = 0;
      next_turn[s] = 0;
      full_words[s] = 0;
      full_done_at[s] = -1;
    end
    for (int m = 0; m < MAX_MATRICES; m++) begin
      matrix_join[m] = -1;
      loaded_sent_at[m] = -1;
      join_seen[m] = 0;
    end
    repeat_markers = 0;
    repeat_marker_at = -1;
    first_join_at = -1;
    late_repeat_sent = 0;
    pass_floor = 0;
    partial_pass = -1;
    head_pass = 0;
    head_slot = 0;
    head_busy_until = 0;
    sync_sent = 0;
    sync_due = -1;
    sync_value = 16'd0;
    sync_in_at = -1;
    sync_in_value = 16'd0;
    agreement_events.delete();
    west_expect.delete();
    east_expect.delete();
    west_markers.delete();
  endfunction

  // the chain's round trip is split so that a slot's sums come back about rtt cycles after it
  // sent them, wherever the dut stands
  function automatic void set_timing();
    east_rtt = position == POS_MIDDLE ? rtt / 2 : rtt;
    link = ((position == POS_MIDDLE ? rtt / 2 : rtt) - FIRST_PAIR_CYCLES - ANGLE_CYCLES) / 2;
    if (link < 16) begin
      link = 16;
    end
    west_trip = position == POS_HEAD ? 0 : (position == POS_MIDDLE ? rtt / 4 : rtt / 2);
    east_trip = position == POS_TAIL ? 0 : rtt / 2 - west_trip;
  endfunction

  function automatic void chain_restart();
    set_timing();
    clear_model();
    purge(west_queue);
    purge(east_queue);
    my_epoch = epoch;
    quiet_end = cycle + QUIET_CYCLES;
    sync_due = cycle + west_trip + QUIET_CYCLES + 64;
  endfunction

  // a neighbour sends restart to the dut
  function automatic void bench_restart(bit east);
    note_restart(east ? "restart from the east neighbour" : "restart from the west neighbour");
    chain_restart();
    push(east, cycle, marker_word(KIND_RESTART, 0, 40'd0));
    restart_forwarded = 0;
    if (east) begin
      forward_west_until = cycle + 32;
    end else begin
      forward_east_until = cycle + 32;
    end
  endfunction

  function automatic void dut_restart(bit east);
    if ((east && cycle <= forward_east_until) || (!east && cycle <= forward_west_until)) begin
      restart_forwarded = 1;
      return;
    end
    if (cycle - own_restart_at <= 8) begin
      if (east) begin
        own_restart_east = 1;
      end else begin
        own_restart_west = 1;
      end
      return;
    end
    own_restart_at = cycle;
    own_restart_east = east;
    own_restart_west = !east;
    own_restart_checked = 0;
    dut_restarts++;
    if (dropped) begin
      if (cycle - drop_cycle < WATCHDOG_CYCLES || cycle - drop_cycle > rtt + WATCHDOG_CYCLES + 8192) begin
        fail($sformatf("watchdog restart %0d cycles after the dropped word", cycle - drop_cycle));
      end else begin
        note($sformatf("watchdog restart %0d cycles after the dropped word", cycle - drop_cycle));
      end
      dropped = 0;
    end
    note_restart("sent by the dut");
    chain_restart();
  endfunction

  // group agreement

  // place of a chip on the chain, in cycles from the head
  function automatic int chip_place(int chip);
    if (chip <= dut_chip) begin
      return dut_chip == 0 ? 0 : west_trip * chip / dut_chip;
    end
    return west_trip + east_trip * (chip - dut_chip) / (model_chips - 1 - dut_chip);
  endfunction

  function automatic int trip(int from, int to);
    int distance;
    distance = chip_place(to) - chip_place(from);
    return distance < 0 ? -distance : distance;
  endfunction

  function automatic void schedule(int kind, int chip, longint due, logic [15:0] value);
    event_t item;
    int place;
    item.due = due;
    item.kind = kind;
    item.chip = chip;
    item.value = value;
    place = agreement_events.size();
    while (place > 0 && agreement_events[place - 1].due > due) begin
      place--;
    end
    agreement_events.insert(place, item);
  endfunction

  function automatic void sync_onward(int chip, logic [15:0] value);
    if (chip + 1 == dut_chip) begin
      push(0, cycle + trip(chip, dut_chip), marker_word(KIND_SYNC, 0, {24'd0, value}));
    end else begin
      schedule(EVENT_SYNC, chip + 1, cycle + trip(chip, chip + 1), value);
    end
  endfunction

  function automatic void start_onward(int chip, logic [15:0] group);
    if (chip == 0) begin
      return;
    end
    if (chip - 1 == dut_chip) begin
      push(1, cycle + trip(chip, dut_chip), marker_word(KIND_START, 0, {24'd0, group}));
    end else begin
      schedule(EVENT_START, chip - 1, cycle + trip(chip, chip - 1), group);
    end
  endfunction

  function automatic void count_late(int chip, logic [15:0] group);
    late_starts++;
    if (lead_covers()) begin
      fail($sformatf("chip %0d takes start(%h) after its frame began, with LEAD %0d and a round trip of %0d cycles",
                     chip, group, lead, rtt));
    end else begin
      note($sformatf("chip %0d takes start(%h) after its frame began", chip, group));
    end
  endfunction

  // a chip the bench plays raises the sync to its own next group, and the tail answers start
  function automatic void chip_sync(int chip, logic [15:0] value);
    logic [15:0] raised;
    raised = group_max(value, own_next_group());
    sync_done = 1;
    if (chip < model_chips - 1) begin
      sync_onward(chip, raised);
      return;
    end
    attempts++;
    note($sformatf("the bench's tail answers sync(%h) with start(%h)", value, raised));
    start_onward(chip, raised);
  endfunction

  // A chip that has seen the frame of the agreed group begin restarts the chain instead. Only
  // at full rate do the bench's chips keep to the frame times, because a paused estimator jumps
  // to the agreed group once the dut has agreed.
  function automatic void chip_start(int chip, logic [15:0] group);
    if (full_rate && group_begun(group, cycle + 1)) begin
      count_late(chip, group);
      schedule(EVENT_RESTART, chip, cycle + trip(chip, dut_chip), group);
      return;
    end
    start_onward(chip, group);
  endfunction

  // The dut must restart on a start whose frame it has seen begin, and take one that comes
  // earlier. A frame start within a few cycles of the start word may go either way.
  function automatic void start_verdict();
    bit restarted;
    if (dut_start_at < 0 || cycle < dut_start_at + START_VERDICT_CYCLES) begin
      return;
    end
    restarted = own_restart_at >= dut_start_at;
    if (group_begun(dut_start_group, dut_start_at - 4) && !restarted) begin
      fail($sformatf("start(%h) taken at cycle %0d after that frame began, and no restart", dut_start_group,
                     dut_start_at));
    end else if (!group_begun(dut_start_group, dut_start_at + 8) && restarted) begin
      fail($sformatf("restart after start(%h) at cycle %0d, before that frame began", dut_start_group,
                     dut_start_at));
    end else if (restarted) begin
      count_late(dut_chip, dut_start_group);
    end
    dut_start_at = -1;
  endfunction

  function automatic void agreement_step();
    event_t item;
    while (agreement_events.size() > 0 && agreement_events[0].due <= cycle) begin
      item = agreement_events.pop_front();
      case (item.kind)
        EVENT_SYNC: chip_sync(item.chip, item.value);
        EVENT_START: chip_start(item.chip, item.value);
        default: bench_restart(item.chip > dut_chip);
      endcase
    end
    start_verdict();
  endfunction

  function automatic void check_raise(string what, logic [15:0] value, bit received, longint from);
    if (!dut_raise_fits(value, received, sync_in_value, from, cycle)) begin
      fail($sformatf("%s carries group %h; LEAD %0d, last frame start %h, received %0s", what, value, lead,
                     group_last, received ? $sformatf("%h", sync_in_value) : "nothing"));
    end
  endfunction

  function automatic void check_own_restart();
    bit need_west;
    bit need_east;
    if (own_restart_checked || cycle - own_restart_at <= 8) begin
      return;
    end
    own_restart_checked = 1;
    need_west = position == POS_MIDDLE || position == POS_TAIL;
    need_east = position == POS_MIDDLE || position == POS_HEAD;
    if ((need_west && !own_restart_west) || (need_east && !own_restart_east)) begin
      fail($sformatf("the dut's restart went only %s", own_restart_east ? "east" : "west"));
    end
  endfunction

  function automatic bit in_grace();
    return cycle <= restart_cycle + RESTART_GRACE || cycle <= core_reset_cycle + RESTART_GRACE;
  endfunction

  function automatic int busy_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_matrix[s] >= 0 && slot_join[s] >= 0 && !slot_done[s]) begin
        count++;
      end
    end
    return count;
  endfunction

  // the bench's tail names a pass that the dut cannot have reached before the join arrives
  function automatic int name_join(int seen);
    int pass;
    bit idle;
    idle = busy_slots() == 0;
    pass = (seen > pass_floor ? seen : pass_floor) + 3;
    if (idle) begin
      pass_floor = pass;
    end
    return pass;
  endfunction

  function automatic bit loaded_by_dut(int matrix);
    return load_done_at[matrix] >= 0 && load_done_at[matrix] <= cycle;
  endfunction

  // dut at the head

  function automatic void head_partial(logic [63:0] word);
    int s;
    int j;
    int f;
    int tag;
    int m;
    int t;
    logic [39:0] expected;
    s = int'(word[60:56]);
    j = int'(word[55:53]);
    f = int'(word[52:51]);
    tag = int'(word[50:47]);
    m = s < SLOTS ? slot_matrix[s] : -1;
    if (word[46:40] != 7'd0) begin
      fail($sformatf("partial with bits 46:40 set: %s", word_text(word)));
    end
    if (m < 0 || slot_join[s] < 0) begin
      fail($sformatf("partial for a slot that has not joined: %s", word_text(word)));
      return;
    end
    if (seen_turn[s] < 0) begin
      t = 0;
    end else if (tag == seen_turn[s] % 16) begin
      t = seen_turn[s];
    end else begin
      t = seen_turn[s] + 1;
    end
    if (tag != t % 16) begin
      fail($sformatf("round tag %0d, expected turn %0d: %s", tag, t, word_text(word)));
      return;
    end
    if (t != seen_turn[s]) begin
      if (seen_turn[s] >= 0 && seen_words[s] != 4 * pairs_of(m, seen_turn[s])) begin
        fail($sformatf("slot %0d turn %0d sent %0d of %0d words", s, seen_turn[s], seen_words[s],
                       4 * pairs_of(m, seen_turn[s])));
      end
      if (t > 0 && (delivered_turn[s] != t - 1 || delivered_words[s] != 4 * pairs_of(m, t - 1))) begin
        fail($sformatf("slot %0d starts turn %0d before the full sums of turn %0d are back", s, t, t - 1));
      end
      if (t == 0) begin
        slots_started++;
        if (slots_started == (case_matrices < SLOTS ? case_matrices : SLOTS)) begin
          all_started_at = cycle;
        end
      end
      seen_turn[s] = t;
      seen_words[s] = 0;
      seen_mask[s] = 32'd0;
      turn_slot = s;
      turn_started_at = cycle;
    end
    if (t >= matrix_turns(m) || j >= pairs_of(m, t)) begin
      fail($sformatf("matrix %0d has no pair %0d in turn %0d: %s", m, j, t, word_text(word)));
      return;
    end
    if (seen_mask[s][j * 4 + f]) begin
      fail($sformatf("partial sent twice: %s", word_text(word)));
      return;
    end
    seen_mask[s][j * 4 + f] = 1'b1;
    seen_words[s]++;
    if (slot_join[s] + t > partial_pass) begin
      partial_pass = slot_join[s] + t;
    end
    if (f == 0) begin
      pair_times.push_back(cycle);
    end
    expected = chain_sum(dut_chip, m, t, j, f);
    if (word[39:0] !== expected) begin
      fail($sformatf("matrix %0d turn %0d: partial %h, expected %h: %s", m, t, word[39:0], expected,
                     word_text(word)));
    end
    if (t == matrix_turns(m) - 1 && seen_words[s] == 4 * pairs_of(m, t)) begin
      slot_done[s] = 1;
    end
    if (drop_armed && s == 0 && t == drop_turn && j == 1 && f == 2) begin
      drop_armed = 0;
      dropped = 1;
      drop_cycle = cycle;
      note($sformatf("full sum dropped: %s", word_text(word)));
      return;
    end
    push(1, cycle + east_rtt, chain_word(KIND_FULL, s, j, f, t, full_sum(m, t, j, f)));
  endfunction

  // The join of one matrix is held back over two repeats of its loaded marker. A repeat
  // follows the second timer wrap after the last marker, so the two repeats are exactly two
  // timer periods apart, give or take the wait for the east port.
  function automatic bit repeat_held(int matrix);
    longint gap;
    gap = cycle - repeat_marker_at;
    if (repeat_markers == 1 && (gap < LOADED_REPEAT_CYCLES || gap > 2 * LOADED_REPEAT_CYCLES + REPEAT_SLACK)) begin
      fail($sformatf("first repeat of the loaded marker for matrix %0d after %0d cycles", matrix, gap));
    end
    if (repeat_markers == 2 && (gap < 2 * LOADED_REPEAT_CYCLES - REPEAT_SLACK ||
                                gap > 2 * LOADED_REPEAT_CYCLES + REPEAT_SLACK)) begin
      fail($sformatf("second repeat of the loaded marker for matrix %0d after %0d cycles", matrix, gap));
    end
    repeat_markers++;
    repeat_marker_at = cycle;
    if (repeat_markers == 3) begin
      note($sformatf("join for matrix %0d sent after its second repeated loaded marker", matrix));
    end
    return repeat_markers == 3;
  endfunction

  function automatic void head_loaded(logic [63:0] word);
    int m;
    int s;
    int pass;
    m = int'(word[15:0]);
    s = int'(word[60:56]);
    if (m >= case_matrices || s != m % SLOTS) begin
      fail($sformatf("loaded marker for matrix %0d in slot %0d", m, s));
      return;
    end
    if (!loaded_by_dut(m)) begin
      fail($sformatf("loaded marker for matrix %0d before its last word was taken", m));
    end
    if (m == repeat_matrix && repeat_markers < 3 && matrix_join[m] < 0) begin
      if (!repeat_held(m)) begin
        return;
      end
    end
    if (matrix_join[m] < 0) begin
      pass = name_join(partial_pass);
      matrix_join[m] = pass;
      slot_matrix[s] = m;
      slot_join[s] = pass;
      slot_done[s] = 0;
      seen_turn[s] = -1;
      delivered_turn[s] = -1;
      delivered_words[s] = 0;
    end
    push(1, cycle + marker_delay, marker_word(KIND_JOIN, s, {24'(matrix_join[m]), 16'(m)}));
  endfunction

  // dut in the middle or at the tail, with the bench playing the head

  function automatic void head_full(logic [63:0] word, bit exact);
    int s;
    int m;
    int t;
    int j;
    int f;
    logic [39:0] expected;
    s = int'(word[60:56]);
    j = int'(word[55:53]);
    f = int'(word[52:51]);
    m = s < SLOTS ? slot_matrix[s] : -1;
    t = s < SLOTS ? next_turn[s] - 1 : -1;
    if (m < 0 || t < 0 || full_done_at[s] >= 0) begin
      fail($sformatf("full sum for no open turn: %s", word_text(word)));
      return;
    end
    if (int'(word[50:47]) != t % 16 || j >= pairs_of(m, t)) begin
      fail($sformatf("full sum does not fit turn %0d of matrix %0d: %s", t, m, word_text(word)));
      return;
    end
    if (exact) begin
      expected = full_sum(m, t, j, f);
      if (word[39:0] !== expected || word[46:40] != 7'd0) begin
        fail($sformatf("matrix %0d turn %0d: full sum %h, expected %h: %s", m, t, word[39:0], expected,
                       word_text(word)));
      end
    end
    full_words[s]++;
    if (full_words[s] == 4 * pairs_of(m, t)) begin
      full_done_at[s] = cycle;
    end
  endfunction

  function automatic void head_join(logic [63:0] word);
    int m;
    int s;
    int pass;
    m = int'(word[15:0]);
    s = int'(word[60:56]);
    pass = int'(word[39:16]);
    if (m >= offered_matrices() || s != m % SLOTS || loaded_sent_at[m] < 0) begin
      fail($sformatf("join for matrix %0d in slot %0d, never announced", m, s));
      return;
    end
    if (!loaded_by_dut(m)) begin
      fail($sformatf("join for matrix %0d before the dut loaded it", m));
    end
    if (join_seen[m]) begin
      if (pass != slot_join[s]) begin
        fail($sformatf("repeated join for matrix %0d names pass %0d, first %0d", m, pass, slot_join[s]));
      end
      return;
    end
    if (pass <= head_pass) begin
      fail($sformatf("join for matrix %0d names pass %0d, the head is at pass %0d", m, pass, head_pass));
    end
    join_seen[m] = 1;
    if (m == 0) begin
      first_join_at = cycle;
    end
    if (early_armed) begin
      early_armed = 0;
      early_sent_at = cycle + EARLY_PARTIAL_CYCLES;
      push(0, early_sent_at, chain_word(KIND_PARTIAL, s, 0, 0, 0,
                                        chain_sum(dut_chip - 1, m % case_matrices, 0, 0, 0)));
    end
    slot_matrix[s] = m;
    slot_join[s] = pass;
    slot_done[s] = 0;
    next_turn[s] = 0;
    full_words[s] = 0;
    full_done_at[s] = -1;
  endfunction

  function automatic bit in_order(int s);
    return slot_matrix[s] >= 0 && slot_join[s] >= 0 && slot_join[s] <= head_pass && !slot_done[s];
  endfunction

  // turns of the head in slot order, one pass after the other
  function automatic void head_step();
    int m;
    int t;
    int pairs;
    bit any;
    longint start;
    for (int guard = 0; guard < SLOTS + 2; guard++) begin
      if (head_busy_until > cycle) begin
        return;
      end
      if (head_slot == SLOTS) begin
        any = 0;
        for (int s = 0; s < SLOTS; s++) begin
          if (in_order(s)) begin
            any = 1;
          end
        end
        if (!any) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_matrix[s] >= 0 && slot_join[s] > head_pass && !slot_done[s]) begin
              any = 1;
            end
          end
          if (!any) begin
            return;
          end
        end
        head_pass++;
        head_slot = 0;
        continue;
      end
      if (!in_order(head_slot)) begin
        head_slot++;
        continue;
      end
      m = slot_matrix[head_slot];
      t = next_turn[head_slot];
      if (head_pass != slot_join[head_slot] + t) begin
        fail($sformatf("head model: slot %0d turn %0d at pass %0d, joined at %0d", head_slot, t,
                       head_pass, slot_join[head_slot]));
      end
      if (t > 0 && (full_done_at[head_slot] < 0 || cycle < full_done_at[head_slot] + link + ANGLE_CYCLES)) begin
        return;
      end
      if (t == matrix_turns(m)) begin
        slot_done[head_slot] = 1;
        head_slot++;
        continue;
      end
      pairs = pairs_of(m, t);
      start = cycle + FIRST_PAIR_CYCLES + link;
      for (int j = 0; j < pairs; j++) begin
        for (int f = 0; f < 4; f++) begin
          push(0, start + j * PAIR_CYCLES + f,
               chain_word(KIND_PARTIAL, head_slot, j, f, t, chain_sum(dut_chip - 1, m, t, j, f)));
        end
      end
      next_turn[head_slot] = t + 1;
      full_words[head_slot] = 0;
      full_done_at[head_slot] = -1;
      head_busy_until = cycle + pairs * PAIR_CYCLES;
      head_slot++;
    end
  endfunction

  function automatic void head_markers();
    int s;
    if (!sync_sent && sync_due >= 0 && cycle >= sync_due && epoch > 0) begin
      sync_sent = 1;
      sync_done = 1;
      sync_value = own_next_group();
      sync_onward(0, sync_value);
    end
    if (!agreed) begin
      return;
    end
    for (int m = 0; m < offered_matrices() && m < SLOTS; m++) begin
      s = m % SLOTS;

      // the other matrices of a probe stay unannounced, so that only the probed slot joins
      if (early_slot >= 0 && m != early_slot) begin
        continue;
      end

      if (loaded_sent_at[m] < 0) begin
        if (load_matrix > m || (load_matrix == m && load_word >= WORDS / 2)) begin
          loaded_sent_at[m] = cycle;
          push(0, cycle, marker_word(KIND_LOADED, s, {24'd0, 16'(m)}));
        end
      end else if (!join_seen[m] && cycle - loaded_sent_at[m] >= LOADED_REPEAT_CYCLES) begin
        loaded_sent_at[m] = cycle;
        push(0, cycle, marker_word(KIND_LOADED, s, {24'd0, 16'(m)}));
      end else if (m == 0 && !late_repeat_sent && first_join_at >= 0 && cycle - first_join_at >= LATE_REPEAT_CYCLES) begin
        late_repeat_sent = 1;
        push(0, cycle, marker_word(KIND_LOADED, s, {24'd0, 16'(m)}));
      end
    end
  endfunction

  // words the dut sends

  function automatic void quiet_check(logic [63:0] word, string side);
    if (!in_grace()) begin
      fail($sformatf("%s word during the quiet time or with the chain stopped: %s", side, word_text(word)));
    end
  endfunction

  function automatic void take_east(logic [63:0] word);
    logic [2:0] kind;
    kind = word[63:61];
    if (chain_probe) begin
      east_log.push_back('{cycle, epoch, word});
      return;
    end
    if (kind == KIND_RESTART) begin
      dut_restart(1);
      return;
    end
    if (position == POS_TAIL || position == POS_SINGLE) begin
      fail($sformatf("east word from the %s: %s", position == POS_TAIL ? "tail" : "single chip", word_text(word)));
      return;
    end
    if (cycle < quiet_end || !run_on) begin
      if (kind != KIND_SYNC) begin
        quiet_check(word, "east");
        return;
      end
    end
    case (kind)
      KIND_PARTIAL: begin
        if (position == POS_HEAD) begin
          head_partial(word);
        end else begin
          middle_partial(word);
        end
      end
      KIND_LOADED: begin
        if (position == POS_HEAD) begin
          head_loaded(word);
        end else begin
          middle_loaded(word);
        end
      end
      KIND_SYNC: begin
        east_sync(word);
      end
      default: begin
        fail($sformatf("wrong kind on east_out: %s", word_text(word)));
      end
    endcase
  endfunction

  function automatic void middle_partial(logic [63:0] word);
    int s;
    int m;
    int t;
    if (east_expect.size() == 0) begin
      fail($sformatf("partial passed on that was never sent: %s", word_text(word)));
      return;
    end
    if (east_expect[0].data !== word || east_expect[0].due != cycle) begin
      fail($sformatf("partial %s at cycle %0d, expected %s at cycle %0d", word_text(word), cycle,
                     word_text(east_expect[0].data), east_expect[0].due));
    end
    void'(east_expect.pop_front());
    s = int'(word[60:56]);
    m = slot_matrix[s];
    t = next_turn[s] - 1;
    if (m < 0 || t < 0) begin
      return;
    end
    push(1, cycle + east_rtt, chain_word(KIND_FULL, s, int'(word[55:53]), int'(word[52:51]), t,
                                    full_sum(m, t, int'(word[55:53]), int'(word[52:51]))));
  endfunction

  function automatic void middle_loaded(logic [63:0] word);
    int m;
    int s;
    logic [63:0] join_word;
    m = int'(word[15:0]);
    s = int'(word[60:56]);
    if (m >= case_matrices || s != m % SLOTS || loaded_sent_at[m] < 0) begin
      fail($sformatf("loaded marker passed on that was never sent: %s", word_text(word)));
      return;
    end
    if (!loaded_by_dut(m)) begin
      fail($sformatf("loaded marker for matrix %0d passed on before the dut loaded it", m));
    end
    if (matrix_join[m] < 0) begin
      matrix_join[m] = name_join(head_pass);
    end
    join_word = marker_word(KIND_JOIN, s, {24'(matrix_join[m]), 16'(m)});
    push(1, cycle + marker_delay, join_word);
    west_markers.push_back('{cycle + marker_delay + MARKER_PASS_CYCLES, epoch, join_word});
  endfunction

  function automatic void east_sync(logic [63:0] word);
    if (position == POS_HEAD && cycle + 8 < quiet_end) begin
      fail($sformatf("sync %0d cycles before the quiet time ends", quiet_end - cycle));
    end
    sync_done = 1;
    if (position == POS_HEAD) begin
      check_raise("sync", word[15:0], 0, cycle - 16);
    end else if (sync_in_at < 0) begin
      fail($sformatf("sync passed on that was never sent: %s", word_text(word)));
      return;
    end else begin
      check_raise("sync passed on", word[15:0], 1, sync_in_at - 2);
    end
    schedule(EVENT_SYNC, dut_chip + 1, cycle + trip(dut_chip, dut_chip + 1), word[15:0]);
  endfunction

  function automatic void take_west(logic [63:0] word);
    logic [2:0] kind;
    kind = word[63:61];
    if (chain_probe) begin
      west_log.push_back('{cycle, epoch, word});
      return;
    end
    if (kind == KIND_RESTART) begin
      dut_restart(0);
      return;
    end
    if (position == POS_HEAD || position == POS_SINGLE) begin
      fail($sformatf("west word from the %s: %s", position == POS_HEAD ? "head" : "single chip", word_text(word)));
      return;
    end
    if (cycle < quiet_end || !run_on) begin
      if (kind != KIND_START) begin
        quiet_check(word, "west");
        return;
      end
    end
    case (kind)
      KIND_FULL: begin
        if (position == POS_MIDDLE) begin
          if (west_expect.size() == 0) begin
            fail($sformatf("full sum passed on that was never sent: %s", word_text(word)));
            return;
          end
          if (west_expect[0].data !== word || west_expect[0].due != cycle) begin
            fail($sformatf("full sum %s at cycle %0d, expected %s at cycle %0d", word_text(word), cycle,
                           word_text(west_expect[0].data), west_expect[0].due));
          end
          void'(west_expect.pop_front());
          head_full(word, 0);
        end else begin
          head_full(word, 1);
        end
      end
      KIND_JOIN: begin
        if (position == POS_MIDDLE) begin
          if (west_markers.size() == 0 || west_markers[0].data !== word) begin
            fail($sformatf("join passed on that was never sent: %s", word_text(word)));
            return;
          end
          void'(west_markers.pop_front());
        end
        head_join(word);
      end
      KIND_START: begin
        if (position == POS_MIDDLE) begin
          if (west_markers.size() == 0 || west_markers[0].data !== word) begin
            fail($sformatf("start passed on that was never sent: %s", word_text(word)));
            return;
          end
          void'(west_markers.pop_front());
        end else if (sync_in_at < 0) begin
          fail($sformatf("start without a sync: %s", word_text(word)));
        end else begin
          attempts++;
          check_raise("start", word[15:0], 1, sync_in_at - 2);
        end
        if (!agreed) begin
          agree(word[15:0]);
        end
        schedule(EVENT_START, dut_chip - 1, cycle + trip(dut_chip, dut_chip - 1), word[15:0]);
      end
      default: begin
        fail($sformatf("wrong kind on west_out: %s", word_text(word)));
      end
    endcase
  endfunction

  // words the bench sends

  function automatic void sent_east(timed_t item);
    logic [63:0] word;
    int s;
    int t;
    word = item.data;
    s = int'(word[60:56]);
    if (item.word_epoch != epoch) begin
      return;
    end
    if (word[63:61] == KIND_FULL) begin
      if (position == POS_MIDDLE) begin
        west_expect.push_back('{cycle + CHAIN_LATENCY, epoch, word});
      end
      t = int'(word[50:47]);
      if (position == POS_HEAD && seen_turn[s] >= 0) begin
        t = seen_turn[s];
        if (delivered_turn[s] != t) begin
          delivered_turn[s] = t;
          delivered_words[s] = 0;
        end
        delivered_words[s]++;
      end
    end else if (word[63:61] == KIND_START) begin
      dut_start_at = cycle;
      dut_start_group = word[15:0];
      if (position == POS_HEAD) begin
        agree_at = cycle + 16;
        agree_group = word[15:0];
      end else begin
        west_markers.push_back('{cycle + MARKER_PASS_CYCLES, epoch, word});
      end
    end
  endfunction

  function automatic void sent_west(timed_t item);
    logic [63:0] word;
    logic [63:0] passed;
    int s;
    int m;
    int t;
    word = item.data;
    if (item.word_epoch == epoch && word[63:61] == KIND_SYNC) begin
      sync_in_at = cycle;
      sync_in_value = word[15:0];
    end
    if (item.word_epoch != epoch || position != POS_MIDDLE || word[63:61] != KIND_PARTIAL) begin
      return;
    end
    s = int'(word[60:56]);
    m = slot_matrix[s];
    t = next_turn[s] - 1;
    passed = word;
    passed[39:0] = chain_sum(dut_chip, m, t, int'(word[55:53]), int'(word[52:51]));
    east_expect.push_back('{cycle + CHAIN_LATENCY, epoch, passed});
  endfunction

  function automatic void expect_timeouts();
    if (east_expect.size() > 0 && east_expect[0].due < cycle) begin
      fail($sformatf("partial not passed on in %0d cycles: %s", CHAIN_LATENCY, word_text(east_expect[0].data)));
      void'(east_expect.pop_front());
    end
    if (west_expect.size() > 0 && west_expect[0].due < cycle) begin
      fail($sformatf("full sum not passed on in %0d cycles: %s", CHAIN_LATENCY, word_text(west_expect[0].data)));
      void'(west_expect.pop_front());
    end
    if (west_markers.size() > 0 && west_markers[0].due < cycle) begin
      fail($sformatf("marker not passed on: %s", word_text(west_markers[0].data)));
      void'(west_markers.pop_front());
    end
  endfunction

  // every matrix has finished the given number of evaluating turns, or all of its own, and
  // their full sums have been delivered
  function automatic bit turns_done(int turns);
    int s;
    int need;
    for (int m = 0; m < case_matrices; m++) begin
      s = m % SLOTS;
      if (slot_matrix[s] != m) begin
        return 0;
      end
      need = turns < matrix_turns(m) ? turns : matrix_turns(m);
      if (position == POS_HEAD) begin
        if (delivered_turn[s] < need - 1 ||
            (delivered_turn[s] == need - 1 && delivered_words[s] < 4 * pairs_of(m, need - 1))) begin
          return 0;
        end
      end else if (next_turn[s] < need || (next_turn[s] == need && full_done_at[s] < 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // probe access for directed phases

  function automatic void send(bit east, logic [63:0] word);
    push(east, cycle, word);
  endfunction

  function automatic void arm_drop(int turn);
    drop_armed = 1;
    drop_turn = turn;
  endfunction

  always @(negedge clk) begin
    timed_t item;
    if (!checks_on) begin
      west_in_valid = 1'b0;
      east_in_valid = 1'b0;
    end else begin
      if (core_in_reset) begin
        if (cycle > core_reset_cycle + 3 && (west_out_valid === 1'b1 || east_out_valid === 1'b1)) begin
          fail("chain word sent during core reset");
        end
      end else if (position != POS_SINGLE || chain_probe) begin
        if (my_epoch != epoch && !chain_probe) begin
          chain_restart();
        end
        if (east_out_valid === 1'b1) begin
          progress();
          take_east(east_out_data);
        end
        if (west_out_valid === 1'b1) begin
          progress();
          take_west(west_out_data);
        end
        if (agree_at >= 0 && cycle >= agree_at) begin
          agree_at = -1;
          if (!agreed && !chain_probe) begin
            agree(agree_group);
          end
        end
        if (!chain_probe) begin
          agreement_step();
          check_own_restart();
          expect_timeouts();
          if (position == POS_MIDDLE || position == POS_TAIL) begin
            head_markers();
            if (agreed && run_on) begin
              head_step();
            end
          end
        end
      end

      west_in_valid = 1'b0;
      west_in_data = 64'd0;
      if (west_queue.size() > 0 && west_queue[0].due <= cycle) begin
        item = west_queue.pop_front();
        west_in_valid = 1'b1;
        west_in_data = item.data;
        west_sent_at = cycle;
        sent_west(item);
      end
      east_in_valid = 1'b0;
      east_in_data = 64'd0;
      if (east_queue.size() > 0 && east_queue[0].due <= cycle) begin
        item = east_queue.pop_front();
        east_in_valid = 1'b1;
        east_in_data = item.data;
        east_sent_at = cycle;
        sent_east(item);
      end
    end
  end

endmodule
