module svd_sched_turn
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  input  logic [4:0] sweep_limit,

  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_joined,
  input  logic [SLOTS*8-1:0] join_pass,
  input  logic [SLOTS-1:0] join_arrived,
  output logic enter_valid,
  output logic [3:0] enter_slot,
  output logic depart_valid,
  output logic [3:0] depart_slot,
  output logic [PASS_W-1:0] pass,
  output logic [3:0] walk_slot,
  input  logic [3:0] out_slot,
  output logic [4:0] out_rank,
  output logic [4:0] out_sweeps,
  output logic watchdog,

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
  // The angle store keeps c below 2^17 and sigma sign-extended from bit 16, so the top bits
  // are rebuilt at the output instead of registered.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [COEF_W-1:0] store_c,
  input  logic [COEF_W-1:0] store_sre,
  input  logic [COEF_W-1:0] store_sim
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int WATCHDOG_W = $clog2(WATCHDOG_CYCLES);
  localparam int CREDIT_W = $clog2(CMD_CREDITS + 1);
  localparam int JOIN_WAIT = SLOTS * (JOIN_PASS_AHEAD + 2);
  localparam int JOIN_WAIT_W = $clog2(JOIN_WAIT + 1);

  function automatic logic [3:0] pair_count(input logic [4:0] columns, input logic final_pass);
    pair_count = 4'((columns + 5'(final_pass && columns[0])) >> 1);
  endfunction

  // per-slot bookkeeping
  logic [3:0] eval_round [SLOTS];
  logic [4:0] eval_columns [SLOTS];
  logic [SLOTS-1:0] eval_final;
  logic [SLOTS-1:0] evaluated;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] job_running;
  logic [SLOTS-1:0] decided;
  logic [SLOTS-1:0] slot_half;
  logic [3:0] turn_count [SLOTS];
  logic [4:0] sweeps [SLOTS];
  logic [SLOTS-1:0] rotated;
  logic [SLOTS-1:0] swapped;
  logic [COLS-1:0] nulls [SLOTS];

  // next step of the slot of each store half, set when its job ends
  logic [3:0] next_round [2];
  logic [4:0] next_columns [2];
  logic [1:0] next_final;
  logic [1:0] next_depart;
  logic [1:0] next_last;
  logic [1:0] half_busy;

  // walker over the pass: one slot position per cycle, turns in slot order
  typedef enum logic [1:0] {
    WALK,
    ROTATE,
    EVALUATE,
    DRAIN
  } phase_t;

  phase_t phase;
  logic [3:0] slot;
  logic hit;
  logic [PAIR_W-1:0] step;
  logic [3:0] rotate_round;
  logic [4:0] rotate_columns;
  logic [3:0] cmd_round;
  logic [4:0] cmd_columns;
  logic cmd_final;
  logic turn_half;
  logic last_turn;
  logic first_turn;
  logic [3:0] turn_tag;
  logic [CREDIT_W-1:0] credits;
  logic pair_due;

  logic entering;
  logic member;
  logic waiting;
  logic ready_turn;
  logic start_first;
  logic start_turn;
  logic departing;
  logic issue;
  logic issue_rotate;
  logic last_rotate;
  logic last_evaluate;
  logic drained;
  logic advance;
  logic [PAIR_W-1:0] rotate_last;
  logic [PAIR_W-1:0] eval_last;
  logic [PASS_W-1:0] pass_next;
  logic [SLOTS*JOIN_WAIT_W-1:0] join_wait;
  logic [SLOTS-1:0] join_young;

  assign entering = slot_joined[slot] && join_pass[slot*8+:8] == pass[7:0];
  assign member = slot_active[slot] || entering;
  assign waiting = phase == WALK && slot_active[slot] && evaluated[slot] && !decided[slot];
  assign ready_turn = phase == WALK && slot_active[slot] && evaluated[slot] && decided[slot];
  assign start_first = phase == WALK && member && !evaluated[slot] && !join_young[slot];
  assign start_turn = ready_turn && !next_depart[slot_half[slot]];
  assign departing = ready_turn && next_depart[slot_half[slot]];

  assign issue_rotate = phase == ROTATE && credits != '0 && !pair_due;
  assign issue = !hold && (issue_rotate || (phase == EVALUATE && credits != '0 && tag_ready && !pair_due));
  assign last_rotate = issue && issue_rotate && step == rotate_last;
  assign last_evaluate = issue && !issue_rotate && step == eval_last;
  assign drained = phase == DRAIN && credits == CREDIT_W'(CMD_CREDITS);
  assign advance = !hold && ((phase == WALK && (!member || departing)) || last_evaluate || drained);

  // A slot's first turn starts no earlier than JOIN_WAIT cycles after its join arrived, which is
  // later than any walker reaches the join's pass. The chips then start it in the join's arrival
  // order, tail first, whatever phase their walkers took from the last restart, and the walker
  // waits at the slot until then.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || hold) begin
        join_wait[s*JOIN_WAIT_W+:JOIN_WAIT_W] <= '0;
        join_young[s] <= 1'b0;
      end else if (join_arrived[s]) begin
        join_wait[s*JOIN_WAIT_W+:JOIN_WAIT_W] <= JOIN_WAIT_W'(JOIN_WAIT);
        join_young[s] <= 1'b1;
      end else if (join_young[s]) begin
        join_wait[s*JOIN_WAIT_W+:JOIN_WAIT_W] <= join_wait[s*JOIN_WAIT_W+:JOIN_WAIT_W] - 1'b1;
        join_young[s] <= join_wait[s*JOIN_WAIT_W+:JOIN_WAIT_W] != JOIN_WAIT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      phase <= WALK;
      slot <= '0;
      hit <= 1'b0;
      pass <= '0;
      step <= '0;
    end else begin
      if (start_first) begin
        phase <= EVALUATE;
        step <= '0;
      end else if (start_turn) begin
        phase <= ROTATE;
        step <= '0;
      end else if (last_rotate && last_turn) begin
        phase <= DRAIN;
      end else if (last_rotate) begin
        phase <= EVALUATE;
        step <= '0;
      end else if (last_evaluate || drained) begin
        phase <= WALK;
      end else if (issue) begin
        step <= step + 1'b1;
      end
      if (advance) begin
        slot <= slot + 4'd1;
        if (slot == 4'(SLOTS - 1)) begin
          hit <= 1'b0;
          if (hit || last_evaluate || drained || slot_joined != '0) begin
            pass <= pass_next;
          end
        end else if (last_evaluate || drained) begin
          hit <= 1'b1;
        end
      end
    end
  end

  // the pass advances at most once in 16 cycles, so its increment is prepared a cycle ahead
  always_ff @(posedge clk) begin
    pass_next <= pass + 1'b1;
  end

  // descriptors of the turn: the first turn evaluates round 0 of all columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_round <= '0;
      rotate_columns <= 5'(COLS);
      cmd_round <= '0;
      cmd_columns <= 5'(COLS);
      cmd_final <= 1'b0;
      turn_half <= 1'b0;
      last_turn <= 1'b0;
      first_turn <= 1'b0;
      turn_tag <= '0;
      rotate_last <= '0;
      eval_last <= '0;
    end else if (start_first) begin
      cmd_round <= '0;
      cmd_columns <= 5'(COLS);
      cmd_final <= 1'b0;
      eval_last <= PAIR_W'(PAIRS - 1);
      first_turn <= 1'b1;
      turn_tag <= '0;
    end else if (start_turn) begin
      rotate_round <= eval_round[slot];
      rotate_columns <= eval_columns[slot];
      cmd_round <= next_round[slot_half[slot]];
      cmd_columns <= next_columns[slot_half[slot]];
      cmd_final <= next_final[slot_half[slot]];
      rotate_last <= PAIR_W'(pair_count(eval_columns[slot], 1'b0) - 4'd1);
      eval_last <= PAIR_W'(pair_count(next_columns[slot_half[slot]], next_final[slot_half[slot]]) - 4'd1);
      turn_half <= slot_half[slot];
      last_turn <= next_last[slot_half[slot]];
      first_turn <= 1'b0;
      turn_tag <= turn_count[slot];
    end
  end

  assign walk_slot = slot;
  assign enter_valid = !hold && start_first && entering;
  assign enter_slot = slot;
  assign depart_valid = !hold && (departing || drained);
  assign depart_slot = slot;

  // watchdog on a turn that waits for its full sums and angle sets
  logic [WATCHDOG_W-1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n || hold || !waiting) begin
      wait_count <= '0;
      watchdog <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;
      watchdog <= wait_count == WATCHDOG_W'(WATCHDOG_CYCLES - 2);
    end
  end

  // one pair generator: it computes the pair of the next command in the cycle after each step
  // (pair_due), and builds the job lists in the other cycles
  logic building;
  logic [PAIR_W-1:0] build_step;
  logic [3:0] job_round;
  logic [4:0] job_columns;
  logic [COL_W-1:0] pair_p;
  logic [COL_W-1:0] pair_q;
  logic [COL_W-1:0] cmd_p;
  logic [COL_W-1:0] cmd_q;

  svd_sched_pair u_pair (
    .round(!pair_due ? job_round : phase == ROTATE ? rotate_round : cmd_round),
    .columns(!pair_due ? job_columns : phase == ROTATE ? rotate_columns : cmd_columns),
    .final_pass(!pair_due ? job_final : phase != ROTATE && cmd_final),
    .index(!pair_due ? build_step : step),
    .p(pair_p),
    .q(pair_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      pair_due <= 1'b0;
      cmd_p <= '0;
      cmd_q <= '0;
    end else if (start_first || start_turn || issue) begin
      pair_due <= 1'b1;
    end else if (pair_due) begin
      pair_due <= 1'b0;
      cmd_p <= pair_p;
      cmd_q <= pair_q;
    end
  end

  // commands
  assign store_buffer = turn_half;
  assign store_pair = step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_cmd_valid <= 1'b0;
      dn_cmd_rotate <= 1'b0;
      dn_cmd_slot <= '0;
      dn_cmd_p <= '0;
      dn_cmd_q <= '0;
      dn_cmd_swap <= 1'b0;
    end else begin
      dn_cmd_valid <= issue;
      if (issue) begin
        dn_cmd_rotate <= issue_rotate;
        dn_cmd_slot <= SLOT_W'(slot);
        dn_cmd_p <= cmd_p;
        dn_cmd_q <= cmd_q;
        dn_cmd_swap <= issue_rotate && store_swap;
      end
    end
  end

  logic [COEF_W-2:0] cmd_c;
  logic [COEF_W-2:0] cmd_sre;
  logic [COEF_W-2:0] cmd_sim;

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_c <= issue_rotate ? store_c[COEF_W-2:0] : '0;
      cmd_sre <= issue_rotate ? store_sre[COEF_W-2:0] : '0;
      cmd_sim <= issue_rotate ? store_sim[COEF_W-2:0] : '0;
    end
  end

  assign dn_cmd_c = {1'b0, cmd_c};
  assign dn_cmd_sre = {cmd_sre[COEF_W-2], cmd_sre};
  assign dn_cmd_sim = {cmd_sim[COEF_W-2], cmd_sim};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CMD_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(cmd_done);
    end
  end

  assign tag_push = issue && !issue_rotate;
  assign tag_index = {slot, step};
  assign tag_round = turn_tag;

  // angle jobs for the first two slots in turn order that still have a rotation to come; the
  // window is computed over two cycles, and a slot that has just left it has no job to start, so
  // the pick is safe
  logic [SLOTS-1:0] upcoming;
  logic [SLOTS-1:0] ahead;
  logic [SLOTS-1:0] ahead_held;
  logic [SLOTS-1:0] beyond;
  logic [3:0] window_base;
  logic [SLOTS-1:0] needs_job;
  logic [3:0] first_offset;
  logic [3:0] second_offset;
  logic first_found;
  logic second_found;
  logic first_held;
  logic second_held;
  logic [3:0] first_slot;
  logic [3:0] second_slot;
  logic pick_valid;
  logic [3:0] pick;
  logic free_half;
  logic job_start;
  logic job_inflight;
  logic job_stale;
  logic job_half;

  assign upcoming = slot_active & evaluated & ~((phase == EVALUATE || phase == DRAIN) ? SLOTS'(1) << slot : '0);
  assign ahead = (upcoming >> slot) | (upcoming << (5'(SLOTS) - 5'(slot)));
  assign beyond = ahead_held & (ahead_held - 1'b1);
  assign needs_job = slot_active & evaluated & ~job_running & ~decided & sums_home;

  always_comb begin
    first_found = 1'b0;
    first_offset = '0;
    second_found = 1'b0;
    second_offset = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (ahead_held[i]) begin
        first_found = 1'b1;
        first_offset = 4'(i);
      end
      if (beyond[i]) begin
        second_found = 1'b1;
        second_offset = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_held <= '0;
      window_base <= '0;
      first_held <= 1'b0;
      second_held <= 1'b0;
      first_slot <= '0;
      second_slot <= '0;
    end else begin
      ahead_held <= ahead;
      window_base <= slot;
      first_held <= first_found;
      second_held <= second_found;
      first_slot <= window_base + first_offset;
      second_slot <= window_base + second_offset;
    end
  end

  always_comb begin
    if (first_held && needs_job[first_slot]) begin
      pick_valid = 1'b1;
      pick = first_slot;
    end else if (second_held && needs_job[second_slot]) begin
      pick_valid = 1'b1;
      pick = second_slot;
    end else begin
      pick_valid = 1'b0;
      pick = first_slot;
    end
  end

  assign free_half = half_busy[0];
  assign job_start = !hold && pick_valid && half_busy != 2'b11 && !building && !job_valid && !job_inflight;

  // job registers: the slot's descriptor and copies of its sweep bookkeeping, written back at the end
  logic [COLS-1:0] job_nulls;
  logic [4:0] job_sweeps;
  logic job_rotated_before;
  logic job_swapped_before;
  logic job_rotated;
  logic job_swapped;
  logic decision_valid;
  logic done_valid;
  logic [3:0] done_slot;
  logic [COL_W-1:0] dec_p;
  logic [COL_W-1:0] dec_q;

  assign decision_valid = dec_valid && !job_stale;
  assign done_valid = job_done && !job_stale;
  assign done_slot = job_slot[3:0];
  assign dec_p = job_p[dec_pair*COL_W+:COL_W];
  assign dec_q = job_q[dec_pair*COL_W+:COL_W];
  assign job_count = pair_count(job_columns, job_final);
  assign job_buffer = job_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_inflight <= 1'b0;
      job_stale <= 1'b0;
      building <= 1'b0;
      build_step <= '0;
    end else begin
      if (hold) begin
        job_valid <= 1'b0;
        building <= 1'b0;
      end else if (job_start) begin
        building <= 1'b1;
        build_step <= '0;
      end else if (building && !pair_due) begin
        build_step <= build_step + 1'b1;
        if (4'(build_step) == job_count - 4'd1) begin
          building <= 1'b0;
          job_valid <= 1'b1;
        end
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      if (job_valid && job_ready) begin
        job_inflight <= 1'b1;
      end else if (job_done) begin
        job_inflight <= 1'b0;
      end
      if (hold) begin
        job_stale <= (job_inflight && !job_done) || (job_valid && job_ready);
      end else if (job_done) begin
        job_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_slot <= '0;
      job_round <= '0;
      job_columns <= 5'(COLS);
      job_final <= 1'b0;
      job_half <= 1'b0;
      job_p <= '0;
      job_q <= '0;
    end else begin
      if (job_start) begin
        job_slot <= SLOT_W'(pick);
        job_round <= eval_round[pick];
        job_columns <= eval_columns[pick];
        job_final <= eval_final[pick];
        job_half <= free_half;
      end
      // one decode per pair, because the Yosys form of a write at a variable offset simulates as
      // zero in Verilator
      for (int i = 0; i < PAIRS; i++) begin
        if (building && !pair_due && build_step == PAIR_W'(i)) begin
          job_p[i*COL_W+:COL_W] <= pair_p;
          job_q[i*COL_W+:COL_W] <= pair_q;
        end
      end
    end
  end

  // the first job of a matrix (after its first turn) starts the bookkeeping from zero
  logic fresh_pick;

  assign fresh_pick = fresh[pick];

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_nulls <= fresh_pick ? '0 : nulls[pick];
      job_sweeps <= fresh_pick ? '0 : sweeps[pick];
      job_rotated_before <= !fresh_pick && rotated[pick];
      job_swapped_before <= !fresh_pick && swapped[pick];
      job_rotated <= 1'b0;
      job_swapped <= 1'b0;
    end else if (decision_valid) begin
      job_nulls[dec_q] <= dec_q_null;
      job_nulls[dec_p] <= dec_p_null;
      job_rotated <= job_rotated || dec_rotate;
      job_swapped <= job_swapped || dec_swap;
    end
  end

  // end of round and end of sweep
  logic [4:0] job_even;
  logic sweep_end;
  logic sweep_rotated;
  logic sweep_swapped;
  logic [4:0] sweeps_after;
  logic [4:0] live_columns;
  logic verdict_depart;
  logic verdict_last;
  logic [3:0] verdict_round;
  logic [4:0] verdict_columns;
  logic verdict_final;

  assign job_even = job_columns + 5'(job_columns[0]);
  assign sweep_end = 5'(job_round) == job_even - 5'd2;
  assign sweep_rotated = job_rotated_before || job_rotated;
  assign sweep_swapped = job_swapped_before || job_swapped;
  assign sweeps_after = job_sweeps + 5'd1;

  always_comb begin
    live_columns = '0;
    for (int c = 0; c < COLS; c++) begin
      if (!job_nulls[c]) begin
        live_columns = 5'(c + 1);
      end
    end
  end

  always_comb begin
    verdict_depart = 1'b0;
    verdict_last = 1'b0;
    verdict_round = '0;
    verdict_columns = job_columns;
    verdict_final = 1'b0;
    if (job_final) begin
      verdict_depart = 1'b1;
    end else if (!sweep_end) begin
      verdict_round = job_round + 4'd1;
    end else if (!sweep_rotated && !sweep_swapped) begin
      verdict_depart = 1'b1;
    end else if (sweeps_after >= sweep_limit) begin
      verdict_final = 1'b1;
    end else if (live_columns < 5'd2) begin
      // converged, but the swaps of this round must still reach the array before output
      verdict_depart = !job_swapped;
      verdict_last = job_swapped;
    end else begin
      verdict_columns = live_columns;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      half_busy <= '0;
    end else begin
      if (job_start) begin
        half_busy[free_half] <= 1'b1;
      end
      if (last_rotate || departing) begin
        half_busy[slot_half[slot]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_depart <= '0;
      next_last <= '0;
      next_final <= '0;
      for (int h = 0; h < 2; h++) begin
        next_round[h] <= '0;
        next_columns[h] <= 5'(COLS);
      end
    end else if (done_valid) begin
      next_depart[job_half] <= verdict_depart;
      next_last[job_half] <= verdict_last;
      next_round[job_half] <= verdict_round;
      next_columns[job_half] <= verdict_columns;
      next_final[job_half] <= verdict_final;
    end
  end

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      evaluated <= '0;
      fresh <= '0;
      job_running <= '0;
      decided <= '0;
    end else begin
      if (done_valid) begin
        fresh[done_slot] <= 1'b0;
      end
      if (last_evaluate && first_turn) begin
        fresh[slot] <= 1'b1;
      end
      if (job_start) begin
        job_running[pick] <= 1'b1;
      end
      if (done_valid) begin
        job_running[done_slot] <= 1'b0;
        decided[done_slot] <= 1'b1;
      end
      if (departing || drained) begin
        evaluated[slot] <= 1'b0;
        decided[slot] <= 1'b0;
      end
      if (last_evaluate) begin
        evaluated[slot] <= 1'b1;
        decided[slot] <= 1'b0;
      end
    end
  end

  // slot records, on a clock that runs only when the walker ends a turn or a job starts or ends
  logic record_clk;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(!rst_n || last_evaluate || job_start || done_valid),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      slot_half <= '0;
      eval_final <= '0;
      rotated <= '0;
      swapped <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        eval_round[s] <= '0;
        eval_columns[s] <= 5'(COLS);
        turn_count[s] <= '0;
        sweeps[s] <= '0;
        nulls[s] <= '0;
      end
    end else begin
      if (job_start) begin
        slot_half[pick] <= free_half;
      end
      if (done_valid) begin
        nulls[done_slot] <= job_nulls;
        if (sweep_end && !job_final) begin
          sweeps[done_slot] <= sweeps_after;
          rotated[done_slot] <= 1'b0;
          swapped[done_slot] <= 1'b0;
        end else begin
          sweeps[done_slot] <= job_sweeps;
          rotated[done_slot] <= sweep_rotated;
          swapped[done_slot] <= sweep_swapped;
        end
      end
      if (last_evaluate) begin
        eval_round[slot] <= cmd_round;
        eval_columns[slot] <= cmd_columns;
        eval_final[slot] <= cmd_final;
        turn_count[slot] <= turn_tag + 4'd1;
      end
    end
  end

  // rank and sweeps of the slot that leaves next
  always_comb begin
    out_rank = '0;
    for (int c = 0; c < COLS; c++) begin
      out_rank = out_rank + 5'(!nulls[out_slot][c]);
    end
  end

  assign out_sweeps = sweeps[out_slot];

  // checks: credits, angle jobs, and the columns that a turn still has to rotate
  logic [COLS-1:0] unrotated;
  logic [COLS-1:0] rotate_columns_mask;

  always_comb begin
    rotate_columns_mask = COLS'((17'b1 << eval_columns[slot]) - 17'd1);
    if (eval_columns[slot][0]) begin
      rotate_columns_mask[eval_round[slot]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      unrotated <= '0;
    end else if (start_turn) begin
      unrotated <= rotate_columns_mask;
    end else if (issue && issue_rotate) begin
      unrotated[cmd_p] <= 1'b0;
      unrotated[cmd_q] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      credits_in_range: assert (credits <= CREDIT_W'(CMD_CREDITS));
      credit_not_negative: assert (!(issue && credits == '0));
      credit_not_over: assert (!(cmd_done && !issue && credits == CREDIT_W'(CMD_CREDITS)));
      evaluate_after_rotate: assert (!(issue && !issue_rotate && (unrotated[cmd_p] || unrotated[cmd_q])));
      rotation_covers_round: assert (!(last_rotate && (unrotated & ~(COLS'(1) << cmd_p) & ~(COLS'(1) << cmd_q)) != '0));
      job_done_expected: assert (!job_done || job_inflight);
      half_held: assert (!(start_turn && !half_busy[slot_half[slot]]));
    end
  end

endmodule
