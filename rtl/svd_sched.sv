module svd_sched
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic run,
  input  logic [1:0] position,
  input  logic [3:0] lead,
  input  logic [4:0] sweep_limit,
  output logic group_agreed,
  output logic [4:0] slots_used,
  output logic [GROUP_W-1:0] next_group,
  output logic [15:0] matrices_in,
  output logic watchdog,

  input  logic drop,
  input  logic quiet,
  output logic restart_request,
  output logic word_error,
  input  logic rx_west_valid,
  input  logic [2:0] rx_west_kind,
  input  logic [SLOT_W-1:0] rx_west_slot,
  input  logic [15:0] rx_west_value,
  input  logic rx_east_valid,
  input  logic [2:0] rx_east_kind,
  input  logic [SLOT_W-1:0] rx_east_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SUM_W-1:0] rx_east_value,
  // verilator lint_on UNUSEDSIGNAL
  output logic tx_east_valid,
  output logic [2:0] tx_east_kind,
  output logic [SLOT_W-1:0] tx_east_slot,
  output logic [SUM_W-1:0] tx_east_value,
  input  logic tx_east_ready,
  output logic tx_west_valid,
  output logic [2:0] tx_west_kind,
  output logic [SLOT_W-1:0] tx_west_slot,
  output logic [SUM_W-1:0] tx_west_value,
  input  logic tx_west_ready,

  output logic load_enable,
  output logic [1:0] group_mode,
  output logic [GROUP_W-1:0] group_base,
  output logic [SLOTS-1:0] slot_free,
  input  logic loaded_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] loaded_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] loaded_matrix,
  input  logic [GROUP_W-1:0] loaded_group,
  input  logic seen_valid,
  input  logic [GROUP_W-1:0] seen_group,
  input  logic base_taken,
  input  logic [GROUP_W-1:0] base_group,
  input  logic group_gap,

  output logic [SLOTS-1:0] slot_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] out_slot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [GROUP_W-1:0] out_group,
  output logic [4:0] out_rank,
  output logic [4:0] out_sweeps,
  input  logic release_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] release_slot,
  // verilator lint_on UNUSEDSIGNAL

  output logic dn_cmd_valid,
  output logic dn_cmd_rotate,
  output logic [SLOT_W-1:0] dn_cmd_slot,
  output logic [COL_W-1:0] dn_cmd_p,
  output logic [COL_W-1:0] dn_cmd_q,
  output logic dn_cmd_swap,
  output logic [COEF_W-1:0] dn_cmd_c,
  output logic [COEF_W-1:0] dn_cmd_sre,
  output logic [COEF_W-1:0] dn_cmd_sim,
  input  logic cmd_done,

  output logic tag_push,
  output logic [ENTRY_W-1:0] tag_index,
  output logic [3:0] tag_round,
  input  logic tag_ready,
  input  logic [SLOTS-1:0] sums_home,

  output logic job_valid,
  input  logic job_ready,
  output logic [SLOT_W-1:0] job_slot,
  output logic [3:0] job_count,
  output logic job_final,
  output logic job_buffer,
  output logic [PAIRS*COL_W-1:0] job_p,
  output logic [PAIRS*COL_W-1:0] job_q,
  input  logic dec_valid,
  input  logic [PAIR_W-1:0] dec_pair,
  input  logic dec_swap,
  input  logic dec_rotate,
  input  logic dec_p_null,
  input  logic dec_q_null,
  input  logic job_done,
  output logic store_buffer,
  output logic [PAIR_W-1:0] store_pair,
  input  logic store_swap,
  input  logic [COEF_W-1:0] store_c,
  input  logic [COEF_W-1:0] store_sre,
  input  logic [COEF_W-1:0] store_sim
);

  localparam int REPEAT_W = $clog2(LOADED_REPEAT_CYCLES);

  function automatic logic later(input logic [GROUP_W-1:0] value, input logic [GROUP_W-1:0] reference);
    logic [GROUP_W-1:0] difference;
    difference = value - reference;
    later = !difference[GROUP_W-1] && difference != '0;
  endfunction

  logic head;
  logic middle;
  logic tail;
  logic single;
  logic hold;

  assign head = position == POS_HEAD;
  assign middle = position == POS_MIDDLE;
  assign tail = position == POS_TAIL;
  assign single = position == POS_SINGLE;
  assign hold = drop || !run;

  // slot table; a join pass is kept as its low eight bits because it is always near the walker's pass
  logic [SLOTS-1:0] slot_joining;
  logic [SLOTS-1:0] slot_joined;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS*8-1:0] join_pass;
  logic [SLOTS-1:0] marker_seen;
  logic [SLOTS-1:0] send_loaded;
  logic [SLOTS-1:0] send_join;
  logic [SLOTS-1:0] aged;
  logic [PASS_W-1:0] pass;
  logic [3:0] walk_slot;
  logic enter_valid;
  logic [3:0] enter_slot;
  logic depart_valid;
  logic [3:0] depart_slot;

  // matrix numbers: matrices load in order, matrix m into slot m mod 16, so a slot holds the latest
  // loaded matrix with its slot's low bits, and a free slot takes the next such matrix
  logic [15:0] last_matrix;
  logic [11:0] last_high_before;
  logic [11:0] last_high_after;
  logic [GROUP_W-1:0] last_group;

  function automatic logic [3:0] back_of(input logic [3:0] last, input logic [3:0] slot);
    back_of = last - slot;
  endfunction

  function automatic logic [11:0] held_high(input logic [3:0] slot);
    held_high = slot <= last_matrix[3:0] ? last_matrix[15:4] : last_high_before;
  endfunction

  function automatic logic [11:0] coming_high(input logic [3:0] slot);
    coming_high = slot > last_matrix[3:0] ? last_matrix[15:4] : last_high_after;
  endfunction

  // received markers
  logic [3:0] west_slot;
  logic [15:0] west_matrix;
  logic west_loaded;
  logic west_sync;
  logic west_match;
  logic west_early;
  logic [3:0] east_slot;
  logic [7:0] east_pass;
  logic east_join;
  logic east_start;
  logic east_match;
  logic [7:0] pass_ahead;
  logic [7:0] join_distance;
  logic join_due;
  logic loaded_take;
  logic [3:0] load_slot;

  assign west_slot = rx_west_slot[3:0];
  assign west_matrix = rx_west_value;
  assign west_loaded = rx_west_valid && rx_west_kind == KIND_LOADED && !rx_west_slot[4] && west_matrix[3:0] == west_slot;
  assign west_sync = rx_west_valid && rx_west_kind == KIND_SYNC;
  assign west_match = held_high(west_slot) == west_matrix[15:4];
  assign west_early = coming_high(west_slot) == west_matrix[15:4];
  assign east_slot = rx_east_slot[3:0];
  assign east_pass = rx_east_value[23:16];
  assign east_join = rx_east_valid && rx_east_kind == KIND_JOIN && !rx_east_slot[4] && rx_east_value[3:0] == east_slot;
  assign east_start = rx_east_valid && rx_east_kind == KIND_START;
  assign east_match = held_high(east_slot) == rx_east_value[15:4];
  assign pass_ahead = pass[7:0] + 8'(JOIN_PASS_AHEAD);
  assign join_distance = east_pass - pass[7:0];
  assign join_due = join_distance[7] || join_distance == '0;
  assign load_slot = loaded_slot[3:0];
  assign loaded_take = loaded_valid && slot_free[load_slot];

  // repeat timer for the head's loaded markers
  logic [REPEAT_W-1:0] repeat_count;
  logic repeat_tick;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      repeat_count <= '0;
    end else begin
      repeat_count <= repeat_count + 1'b1;
    end
  end

  assign repeat_tick = head && repeat_count == '1;

  // own words: the next word of each port is picked into a register, then built into the port's
  // word register when that one is free
  logic sync_due;
  logic sync_sent;
  logic send_sync;
  logic [GROUP_W-1:0] sync_value;
  logic send_start;
  logic [GROUP_W-1:0] start_value;
  logic loaded_pick_valid;
  logic [3:0] loaded_pick;
  logic join_pick_valid;
  logic [3:0] join_pick;
  logic east_picked;
  logic east_picked_sync;
  logic [3:0] east_picked_slot;
  logic west_picked;
  logic west_picked_start;
  logic [3:0] west_picked_slot;
  logic east_take;
  logic west_take;
  logic east_choose;
  logic west_choose;
  logic join_behind;
  logic [PASS_W-1:0] join_full;

  always_comb begin
    loaded_pick_valid = 1'b0;
    loaded_pick = '0;
    join_pick_valid = 1'b0;
    join_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (send_loaded[s]) begin
        loaded_pick_valid = 1'b1;
        loaded_pick = 4'(s);
      end
      if (send_join[s]) begin
        join_pick_valid = 1'b1;
        join_pick = 4'(s);
      end
    end
  end

  assign east_take = east_picked && (!tx_east_valid || tx_east_ready);
  assign west_take = west_picked && (!tx_west_valid || tx_west_ready);
  assign east_choose = (!east_picked || east_take) && (send_sync || loaded_pick_valid);
  assign west_choose = (!west_picked || west_take) && (send_start || join_pick_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      east_picked <= 1'b0;
      west_picked <= 1'b0;
      east_picked_sync <= 1'b0;
      west_picked_start <= 1'b0;
      east_picked_slot <= '0;
      west_picked_slot <= '0;
    end else begin
      if (east_choose) begin
        east_picked <= 1'b1;
        east_picked_sync <= send_sync;
        east_picked_slot <= loaded_pick;
      end else if (east_take) begin
        east_picked <= 1'b0;
      end
      if (west_choose) begin
        west_picked <= 1'b1;
        west_picked_start <= send_start;
        west_picked_slot <= join_pick;
      end else if (west_take) begin
        west_picked <= 1'b0;
      end
    end
  end

  // a join pass is rebuilt from its low bits and the walker's pass, which is within 127 passes of it
  logic [7:0] join_low;
  logic [PASS_W-9:0] pass_high;

  assign join_low = join_pass[west_picked_slot*8+:8];
  assign join_behind = 1'(8'(join_low - pass[7:0]) >> 7);
  assign pass_high = pass[PASS_W-1:8];

  always_comb begin
    if (!join_behind && join_low < pass[7:0]) begin
      join_full = {pass_high + 1'b1, join_low};
    end else if (join_behind && join_low > pass[7:0]) begin
      join_full = {pass_high - 1'b1, join_low};
    end else begin
      join_full = {pass_high, join_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      tx_east_valid <= 1'b0;
      tx_west_valid <= 1'b0;
    end else begin
      if (east_take) begin
        tx_east_valid <= 1'b1;
      end else if (tx_east_ready) begin
        tx_east_valid <= 1'b0;
      end
      if (west_take) begin
        tx_west_valid <= 1'b1;
      end else if (tx_west_ready) begin
        tx_west_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_east_kind <= '0;
      tx_east_slot <= '0;
      tx_east_value <= '0;
      tx_west_kind <= '0;
      tx_west_slot <= '0;
      tx_west_value <= '0;
    end else begin
      if (east_take && east_picked_sync) begin
        tx_east_kind <= KIND_SYNC;
        tx_east_slot <= '0;
        tx_east_value <= SUM_W'(sync_value);
      end else if (east_take) begin
        tx_east_kind <= KIND_LOADED;
        tx_east_slot <= SLOT_W'(east_picked_slot);
        tx_east_value <= SUM_W'({held_high(east_picked_slot), east_picked_slot});
      end
      if (west_take && west_picked_start) begin
        tx_west_kind <= KIND_START;
        tx_west_slot <= '0;
        tx_west_value <= SUM_W'(start_value);
      end else if (west_take) begin
        tx_west_kind <= KIND_JOIN;
        tx_west_slot <= SLOT_W'(west_picked_slot);
        tx_west_value <= {join_full, held_high(west_picked_slot), west_picked_slot};
      end
    end
  end

  // group agreement: sync is taken until the chip agrees, and start only while the chip has
  // sent or passed on a sync since its restart and has not agreed yet
  logic [GROUP_W-1:0] own_group;
  logic [GROUP_W-1:0] lead_wide;
  logic [GROUP_W-1:0] gap_sum;
  logic [GROUP_W-1:0] gap_carry;
  logic [GROUP_W-1:0] own_gap;
  logic own_later;
  logic [GROUP_W-1:0] raised;
  logic syncing;
  logic sync_take;
  logic start_take;

  assign lead_wide = GROUP_W'(lead);
  assign own_group = seen_group + lead_wide;

  // own_group - rx_west_value as one carry-save step and one adder, so that the raise does not
  // wait for own_group; the two's complement one enters as the low carry
  assign gap_sum = seen_group ^ lead_wide ^ ~rx_west_value;
  assign gap_carry = {(seen_group[GROUP_W-2:0] & lead_wide[GROUP_W-2:0])
                      | (seen_group[GROUP_W-2:0] & ~rx_west_value[GROUP_W-2:0])
                      | (lead_wide[GROUP_W-2:0] & ~rx_west_value[GROUP_W-2:0]), 1'b1};
  assign own_gap = gap_sum + gap_carry;
  assign own_later = !own_gap[GROUP_W-1] && own_gap != '0;
  assign raised = seen_valid && own_later ? own_group : rx_west_value;
  assign sync_due = head && !quiet && seen_valid && !sync_sent && !group_agreed;
  assign sync_take = west_sync && !group_agreed;
  assign start_take = east_start && syncing;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      sync_sent <= 1'b0;
      syncing <= 1'b0;
      send_sync <= 1'b0;
      send_start <= 1'b0;
      group_agreed <= 1'b0;
    end else begin
      // a start ends the syncing even beside a second sync, which is then passed on but can
      // no longer make the chip take a later start
      if (start_take) begin
        syncing <= 1'b0;
      end else if (sync_due || (sync_take && middle)) begin
        syncing <= 1'b1;
      end
      if (sync_due) begin
        sync_sent <= 1'b1;
        send_sync <= 1'b1;
      end else if (sync_take && middle) begin
        send_sync <= 1'b1;
      end else if (east_choose) begin
        send_sync <= 1'b0;
      end
      if (sync_take && tail) begin
        send_start <= 1'b1;
      end else if (start_take && middle) begin
        send_start <= 1'b1;
      end else if (west_choose) begin
        send_start <= 1'b0;
      end
      if ((sync_take && tail) || start_take || (base_taken && single)) begin
        group_agreed <= 1'b1;
      end
    end
  end

  // the head restarts when start has not returned by the second repeat tick after its sync,
  // 8,192 to 16,383 cycles, which is more than any round trip that the quiet time allows
  logic start_aged;
  logic start_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      start_aged <= 1'b0;
      start_timeout <= 1'b0;
    end else begin
      start_timeout <= repeat_tick && syncing && start_aged;
      if (repeat_tick && syncing) begin
        start_aged <= 1'b1;
      end
    end
  end

  // a start for a group whose frame has already begun here restarts the chain; the check is a
  // cycle late so that it sees a frame start in the cycle of the start word
  logic start_check;
  logic late_start;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      start_check <= 1'b0;
      late_start <= 1'b0;
    end else begin
      start_check <= start_take;
      late_start <= start_check && seen_valid && !later(group_base, seen_group);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_value <= '0;
      start_value <= '0;
      group_base <= '0;
      next_group <= '0;
    end else begin
      if (sync_due) begin
        sync_value <= own_group;
      end else if (sync_take && middle) begin
        sync_value <= raised;
      end
      if (sync_take && tail) begin
        start_value <= raised;
        group_base <= raised;
        next_group <= raised;
      end else if (start_take) begin
        start_value <= rx_east_value[GROUP_W-1:0];
        group_base <= rx_east_value[GROUP_W-1:0];
        next_group <= rx_east_value[GROUP_W-1:0];
      end else if (loaded_take) begin
        next_group <= loaded_group + GROUP_W'(1);
      end
      if (base_taken && single) begin
        group_base <= base_group;
      end
    end
  end

  assign group_mode = group_agreed ? 2'd1 : (single && !quiet ? 2'd2 : 2'd0);
  assign load_enable = run;
  assign restart_request = watchdog || group_gap || start_timeout || late_start;

  // unexpected markers; the chip knows only the latest and the next matrix of a slot, and a join
  // for the next one or for a pass that the walker has taken the slot past cannot be right
  logic loaded_known;
  logic join_odd;
  logic [7:0] east_held_pass;
  logic join_late;
  logic join_wrong;

  assign loaded_known = !rx_west_slot[4] && west_matrix[3:0] == west_slot && (west_match || west_early);
  assign east_held_pass = join_pass[east_slot*8+:8];
  assign join_late = join_distance[7] || (join_distance == '0 && walk_slot >= east_slot);

  always_comb begin
    if (rx_east_slot[4] || rx_east_value[3:0] != east_slot) begin
      join_wrong = 1'b1;
    end else if (!east_match) begin
      join_wrong = 1'b1;
    end else if (slot_joining[east_slot]) begin
      join_wrong = join_late;
    end else begin
      join_wrong = !slot_free[east_slot] && east_held_pass != east_pass;
    end
  end

  assign join_odd = !group_agreed || join_wrong;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      word_error <= 1'b0;
    end else begin
      word_error <= (rx_west_valid && rx_west_kind == KIND_LOADED && (!group_agreed || !loaded_known))
                    || (rx_east_valid && rx_east_kind == KIND_JOIN && join_odd);
    end
  end

  // slot states: free, joining (loaded, no join yet), joined (waiting for its pass), active, done
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      slot_free <= '1;
      slot_joining <= '0;
      slot_joined <= '0;
      slot_active <= '0;
      slot_done <= '0;
      marker_seen <= '0;
      send_loaded <= '0;
      send_join <= '0;
      aged <= '0;
    end else begin
      if (east_choose && !send_sync) begin
        send_loaded[loaded_pick] <= 1'b0;
        aged[loaded_pick] <= 1'b0;
      end
      if (west_choose && !send_start) begin
        send_join[join_pick] <= 1'b0;
      end

      if (repeat_tick) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_joining[s] && aged[s]) begin
            send_loaded[s] <= 1'b1;
          end else if (slot_joining[s]) begin
            aged[s] <= 1'b1;
          end
        end
      end

      if (west_loaded && (middle || tail)) begin
        if ((slot_joining[west_slot] || slot_joined[west_slot] || slot_active[west_slot]) && west_match) begin
          if (middle) begin
            send_loaded[west_slot] <= 1'b1;
          end else begin
            send_join[west_slot] <= 1'b1;
          end
          if (tail && slot_joining[west_slot]) begin
            slot_joining[west_slot] <= 1'b0;
            slot_joined[west_slot] <= 1'b1;
          end
        end else if (slot_free[west_slot] && west_early) begin
          marker_seen[west_slot] <= 1'b1;
        end
      end

      if (east_join && (head || middle) && east_match) begin
        if (slot_joining[east_slot]) begin
          slot_joining[east_slot] <= 1'b0;
          slot_joined[east_slot] <= !join_due;
          slot_active[east_slot] <= join_due;
          send_loaded[east_slot] <= 1'b0;
          send_join[east_slot] <= middle;
        end else if (middle && (slot_joined[east_slot] || slot_active[east_slot])) begin
          send_join[east_slot] <= 1'b1;
        end
      end

      if (loaded_take) begin
        slot_free[load_slot] <= 1'b0;
        marker_seen[load_slot] <= 1'b0;
        aged[load_slot] <= 1'b0;
        if (single) begin
          slot_active[load_slot] <= 1'b1;
        end else if (tail && marker_seen[load_slot]) begin
          slot_joined[load_slot] <= 1'b1;
          send_join[load_slot] <= 1'b1;
        end else begin
          slot_joining[load_slot] <= 1'b1;
          send_loaded[load_slot] <= head || (middle && marker_seen[load_slot]);
        end
      end

      if (enter_valid) begin
        slot_joined[enter_slot] <= 1'b0;
        slot_active[enter_slot] <= 1'b1;
      end

      if (depart_valid) begin
        slot_active[depart_slot] <= 1'b0;
        slot_done[depart_slot] <= 1'b1;
      end

      if (release_valid && slot_done[release_slot[3:0]]) begin
        slot_done[release_slot[3:0]] <= 1'b0;
        slot_free[release_slot[3:0]] <= 1'b1;
      end
    end
  end

  // join passes
  // every byte has its own slot decode, because the Yosys form of a write at a variable offset
  // simulates as zero in Verilator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_pass <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (west_loaded && tail && slot_joining[west_slot] && west_match && west_slot == 4'(s)) begin
          join_pass[s*8+:8] <= pass_ahead;
        end
        if (east_join && slot_joining[east_slot] && east_match && east_slot == 4'(s)) begin
          join_pass[s*8+:8] <= east_pass;
        end
        if (loaded_take && load_slot == 4'(s)) begin
          join_pass[s*8+:8] <= pass_ahead;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      last_matrix <= '1;
      last_high_before <= 12'hffe;
      last_high_after <= '0;
      last_group <= '0;
    end else if (loaded_take) begin
      last_matrix <= loaded_matrix;
      last_high_before <= loaded_matrix[15:4] - 12'd1;
      last_high_after <= loaded_matrix[15:4] + 12'd1;
      last_group <= loaded_group;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrices_in <= '0;
      slots_used <= '0;
    end else begin
      if (loaded_take) begin
        matrices_in <= matrices_in + 16'd1;
      end
      slots_used <= 5'(SLOTS) - 5'($countones(slot_free));
    end
  end

  assign out_group = last_group - GROUP_W'(back_of(last_matrix[3:0], out_slot[3:0]));

  // a join that moves a slot out of joining, at the chip where it arrives or, at the tail, where it is made
  logic [SLOTS-1:0] join_arrived;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      join_arrived[s] = (west_loaded && tail && slot_joining[s] && west_match && west_slot == 4'(s))
                        || (loaded_take && tail && marker_seen[s] && load_slot == 4'(s))
                        || (east_join && (head || middle) && east_match && slot_joining[s] && east_slot == 4'(s));
    end
  end

  svd_sched_turn u_turn (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(hold),
    .sweep_limit(sweep_limit),
    .slot_active(slot_active),
    .slot_joined(slot_joined),
    .join_arrived(join_arrived),
    .join_pass(join_pass),
    .enter_valid(enter_valid),
    .enter_slot(enter_slot),
    .depart_valid(depart_valid),
    .depart_slot(depart_slot),
    .pass(pass),
    .walk_slot(walk_slot),
    .out_slot(out_slot[3:0]),
    .out_rank(out_rank),
    .out_sweeps(out_sweeps),
    .watchdog(watchdog),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .cmd_done(cmd_done),
    .tag_push(tag_push),
    .tag_index(tag_index),
    .tag_round(tag_round),
    .tag_ready(tag_ready),
    .sums_home(sums_home),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_count(job_count),
    .job_final(job_final),
    .job_buffer(job_buffer),
    .job_p(job_p),
    .job_q(job_q),
    .dec_valid(dec_valid),
    .dec_pair(dec_pair),
    .dec_swap(dec_swap),
    .dec_rotate(dec_rotate),
    .dec_p_null(dec_p_null),
    .dec_q_null(dec_q_null),
    .job_done(job_done),
    .store_buffer(store_buffer),
    .store_pair(store_pair),
    .store_swap(store_swap),
    .store_c(store_c),
    .store_sre(store_sre),
    .store_sim(store_sim)
  );

  // svd_load numbers matrices in the order they load
  always_ff @(posedge clk) begin
    if (rst_n) begin
      loads_in_order: assert (!loaded_take || (loaded_matrix == last_matrix + 16'd1
                                               && loaded_group == (base_taken ? base_group : group_base) + loaded_matrix));
    end
  end

  // slot states are one-hot
  for (genvar s = 0; s < SLOTS; s++) begin : g_state_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        state_onehot: assert (3'(slot_free[s]) + 3'(slot_joining[s]) + 3'(slot_joined[s]) + 3'(slot_active[s])
                              + 3'(slot_done[s]) == 3'd1);
      end
    end
  end

endmodule
