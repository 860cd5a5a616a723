// unit test of svd_sched in the single position, with models of the partitions, the returning
// full sums, the angle unit, the load unit and the output unit; sched_ref.py checks the log
module sched_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [4:0] sweep_limit = 5'd4;
  logic drop = 1'b0;

  logic group_agreed;
  logic [4:0] slots_used;
  logic [GROUP_W-1:0] next_group;
  logic [15:0] matrices_in;
  logic watchdog;
  logic restart_request;
  logic tx_east_valid;
  logic [2:0] tx_east_kind;
  logic [SLOT_W-1:0] tx_east_slot;
  logic [SUM_W-1:0] tx_east_value;
  logic tx_west_valid;
  logic [2:0] tx_west_kind;
  logic [SLOT_W-1:0] tx_west_slot;
  logic [SUM_W-1:0] tx_west_value;
  logic load_enable;
  logic [1:0] group_mode;
  logic [GROUP_W-1:0] group_base;
  logic [SLOTS-1:0] slot_free;
  logic loaded_valid = 1'b0;
  logic [SLOT_W-1:0] loaded_slot = '0;
  logic [15:0] loaded_matrix = '0;
  logic [GROUP_W-1:0] loaded_group = '0;
  logic base_taken = 1'b0;
  logic [SLOTS-1:0] slot_done;
  logic [SLOT_W-1:0] out_slot = '0;
  logic [GROUP_W-1:0] out_group;
  logic [4:0] out_rank;
  logic [4:0] out_sweeps;
  logic release_valid = 1'b0;
  logic [SLOT_W-1:0] release_slot = '0;
  logic dn_cmd_valid;
  logic dn_cmd_rotate;
  logic [SLOT_W-1:0] dn_cmd_slot;
  logic [COL_W-1:0] dn_cmd_p;
  logic [COL_W-1:0] dn_cmd_q;
  logic dn_cmd_swap;
  logic [COEF_W-1:0] dn_cmd_c;
  logic [COEF_W-1:0] dn_cmd_sre;
  logic [COEF_W-1:0] dn_cmd_sim;
  logic cmd_done = 1'b0;
  logic tag_push;
  logic [ENTRY_W-1:0] tag_index;
  logic [3:0] tag_round;
  logic [SLOTS-1:0] sums_home = '0;
  logic job_valid;
  logic job_ready;
  logic [SLOT_W-1:0] job_slot;
  logic [3:0] job_count;
  logic job_final;
  logic job_buffer;
  logic [PAIRS*COL_W-1:0] job_p;
  logic [PAIRS*COL_W-1:0] job_q;
  logic dec_valid = 1'b0;
  logic [PAIR_W-1:0] dec_pair = '0;
  logic dec_swap = 1'b0;
  logic dec_rotate = 1'b0;
  logic dec_p_null = 1'b0;
  logic dec_q_null = 1'b0;
  logic job_done = 1'b0;
  logic store_buffer;
  logic [PAIR_W-1:0] store_pair;
  logic store_swap;
  logic [COEF_W-1:0] store_c;
  logic [COEF_W-1:0] store_sre;
  logic [COEF_W-1:0] store_sim;

  svd_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .run(run),
    .position(POS_SINGLE),
    .lead(LEAD_RESET),
    .sweep_limit(sweep_limit),
    .group_agreed(group_agreed),
    .slots_used(slots_used),
    .next_group(next_group),
    .matrices_in(matrices_in),
    .watchdog(watchdog),
    .drop(drop),
    .quiet(1'b0),
    .restart_request(restart_request),
    .word_error(),
    .rx_west_valid(1'b0),
    .rx_west_kind('0),
    .rx_west_slot('0),
    .rx_west_value('0),
    .rx_east_valid(1'b0),
    .rx_east_kind('0),
    .rx_east_slot('0),
    .rx_east_value('0),
    .tx_east_valid(tx_east_valid),
    .tx_east_kind(tx_east_kind),
    .tx_east_slot(tx_east_slot),
    .tx_east_value(tx_east_value),
    .tx_east_ready(1'b0),
    .tx_west_valid(tx_west_valid),
    .tx_west_kind(tx_west_kind),
    .tx_west_slot(tx_west_slot),
    .tx_west_value(tx_west_value),
    .tx_west_ready(1'b0),
    .load_enable(load_enable),
    .group_mode(group_mode),
    .group_base(group_base),
    .slot_free(slot_free),
    .loaded_valid(loaded_valid),
    .loaded_slot(loaded_slot),
    .loaded_matrix(loaded_matrix),
    .loaded_group(loaded_group),
    .seen_valid(1'b0),
    .seen_group('0),
    .base_taken(base_taken),
    .base_group(16'd1000),
    .group_gap(1'b0),
    .slot_done(slot_done),
    .out_slot(out_slot),
    .out_group(out_group),
    .out_rank(out_rank),
    .out_sweeps(out_sweeps),
    .release_valid(release_valid),
    .release_slot(release_slot),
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
    .tag_ready(1'b1),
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

  always #5 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int log;
  int matrices = 40;
  int drop_at = 0;
  int lose_at = 0;
  int delay_min = 30;
  int delay_span = 200;
  bit corrupt = 1'b0;
  int busy_cycles = 0;
  int first_cmd = 0;
  int last_cmd = 0;

  // matrix held by each slot, evaluations started per slot, and the script of each matrix
  int slot_matrix [SLOTS];
  int eval_turns [SLOTS];
  int generation = 0;

  int fixed_threshold = -1;

  function automatic int threshold_of(input int m);
    threshold_of = fixed_threshold >= 0 ? fixed_threshold : m % 18;
  endfunction

  function automatic int rotate_turns_of(input int m);
    rotate_turns_of = 5 + (m * 11) % 50;
  endfunction

  function automatic int swap_turns_of(input int m);
    swap_turns_of = rotate_turns_of(m) + (m % 3) * 5;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // partitions: one command at a time, 16 cycles each, credit back when the array is read
  int cmd_queue [$];
  int cmd_busy = 0;
  int done_delay [$];

  always @(posedge clk) begin
    cmd_done <= 1'b0;
    if (rst_n && dn_cmd_valid) begin
      cmd_queue.push_back(cycle);
      if (first_cmd == 0) begin
        first_cmd = cycle;
      end
      last_cmd = cycle;
      $fdisplay(log, "cmd %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, slot_matrix[dn_cmd_slot[3:0]], dn_cmd_slot,
                dn_cmd_rotate, dn_cmd_p, dn_cmd_q, dn_cmd_swap, dn_cmd_c, dn_cmd_sre);
    end
    if (cmd_busy > 0) begin
      busy_cycles++;
      cmd_busy--;
      if (cmd_busy == 0) begin
        cmd_done <= 1'b1;
      end
    end
    if (cmd_busy == 0 && cmd_queue.size() > 0 && cycle - cmd_queue[0] >= 2) begin
      void'(cmd_queue.pop_front());
      cmd_busy = 16;
    end
  end

  // full sums come back a while after each evaluation; +lose_at drops one for the watchdog
  int full_due [SLOTS*PAIRS];
  int issued [SLOTS];
  int returned [SLOTS];
  int evals_issued = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < SLOTS * PAIRS; e++) begin
        if (full_due[e] != 0 && cycle >= full_due[e]) begin
          returned[e / PAIRS]++;
          full_due[e] = 0;
        end
      end
      if (tag_push) begin
        evals_issued++;
        if (tag_index[2:0] == 3'd0) begin
          issued[tag_index[6:3]] = 0;
          returned[tag_index[6:3]] = 0;
          eval_turns[tag_index[6:3]]++;
        end
        issued[tag_index[6:3]]++;
        full_due[tag_index] = (lose_at != 0 && evals_issued == lose_at) ? 0 : cycle + delay_min + $urandom % (delay_span + 1);
      end
      if (drop) begin
        for (int e = 0; e < SLOTS * PAIRS; e++) begin
          full_due[e] = 0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          issued[s] = 0;
          returned[s] = 0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        sums_home[s] <= issued[s] != 0 && returned[s] == issued[s];
      end
    end
  end

  // angle unit: one job at a time, a decision every 22 cycles, then the store and job_done
  bit angle_busy = 1'b0;
  logic store_swap_table [2][PAIRS];
  logic [COEF_W-1:0] store_c_table [2][PAIRS];
  logic [COEF_W-1:0] store_sre_table [2][PAIRS];
  int job_s;
  int job_n;
  int job_m;
  int job_turn;
  bit job_f;
  bit job_b;
  logic [PAIRS*COL_W-1:0] job_pl;
  logic [PAIRS*COL_W-1:0] job_ql;

  assign job_ready = !angle_busy;
  assign store_swap = store_swap_table[store_buffer][store_pair];
  assign store_c = store_c_table[store_buffer][store_pair];
  assign store_sre = store_sre_table[store_buffer][store_pair];
  assign store_sim = '0;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && job_valid && !angle_busy) begin
        #1;
        angle_busy = 1'b1;
        job_s = int'(job_slot);
        job_n = int'(job_count);
        job_f = job_final;
        job_b = job_buffer;
        job_pl = job_p;
        job_ql = job_q;
        job_m = slot_matrix[job_s];
        job_turn = eval_turns[job_s] - 1;
        if (returned[job_s] != job_n || issued[job_s] != job_n) begin
          fail($sformatf("job for slot %0d of %0d pairs started with %0d of %0d sums home", job_s, job_n,
                         returned[job_s], issued[job_s]));
        end
        $fdisplay(log, "job %0d %0d %0d %0d %0d %0d %h %h", cycle, job_m, job_s, job_n, job_f, job_turn, job_pl, job_ql);
        fork
          run_job();
        join_none
      end
    end
  end

  task automatic run_job();
    int p;
    int q;
    bit p_null;
    bit q_null;
    bit rotate;
    bit swap;
    int threshold;
    threshold = threshold_of(job_m);
    for (int j = 0; j < job_n; j++) begin
      repeat (22) @(posedge clk);
      p = int'(job_pl[j*COL_W+:COL_W]);
      q = int'(job_ql[j*COL_W+:COL_W]);
      p_null = p >= threshold;
      q_null = q >= threshold;
      rotate = !job_f && job_turn < rotate_turns_of(job_m) && !p_null && !q_null && (p + q + job_turn) % 3 != 0;
      swap = !job_f && job_turn < swap_turns_of(job_m) && (3 * p + q + job_turn) % 5 == 0;
      if (corrupt && job_m == 7 && job_turn == 3 && j == 1) begin
        swap = !swap;
      end
      #1;
      dec_valid = 1'b1;
      dec_pair = PAIR_W'(j);
      dec_swap = swap;
      dec_rotate = rotate;
      dec_p_null = p_null;
      dec_q_null = q_null;
      store_swap_table[job_b][j] = swap;
      store_c_table[job_b][j] = COEF_W'({job_s[3:0], 4'(job_turn), 3'(j)});
      store_sre_table[job_b][j] = COEF_W'(job_turn);
      @(posedge clk);
      #1;
      dec_valid = 1'b0;
    end
    repeat (40) @(posedge clk);
    #1;
    job_done = 1'b1;
    @(posedge clk);
    #1;
    job_done = 1'b0;
    angle_busy = 1'b0;
  endtask

  // load unit: matrix m into slot m mod 16 as soon as the slot is free
  int next_matrix = 0;
  int load_wait = 0;
  int base_gap = 10;

  always @(posedge clk) begin
    loaded_valid <= 1'b0;
    base_taken <= 1'b0;
    if (rst_n && run && !drop) begin
      if (base_gap > 0) begin
        base_gap--;
      end else if (group_mode == 2'd2) begin
        base_taken <= 1'b1;
        base_gap = 20;
      end else if (next_matrix < matrices && group_agreed) begin
        if (load_wait > 0) begin
          load_wait--;
        end else if (slot_free[next_matrix % SLOTS]) begin
          loaded_valid <= 1'b1;
          loaded_slot <= SLOT_W'(next_matrix % SLOTS);
          loaded_matrix <= 16'(next_matrix);
          loaded_group <= 16'(1000 + next_matrix);
          slot_matrix[next_matrix % SLOTS] = next_matrix + generation * 1000;
          eval_turns[next_matrix % SLOTS] = 0;
          $fdisplay(log, "load %0d %0d %0d %0d %0d %0d", cycle, next_matrix + generation * 1000, next_matrix % SLOTS,
                    threshold_of(next_matrix + generation * 1000), rotate_turns_of(next_matrix + generation * 1000),
                    swap_turns_of(next_matrix + generation * 1000));
          next_matrix++;
          load_wait = 40;
        end
      end
    end
  end

  // output unit: in load order, release after a while
  int out_count = 0;
  int out_wait = 0;

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (rst_n && !drop) begin
      if (out_wait > 0) begin
        out_wait--;
        if (out_wait == 0) begin
          release_valid <= 1'b1;
          release_slot <= out_slot;
          $fdisplay(log, "out %0d %0d %0d %0d %0d %0d", cycle, slot_matrix[out_slot[3:0]], out_slot, out_group, out_rank,
                    out_sweeps);
          out_count++;
          out_slot <= SLOT_W'((out_count) % SLOTS);
        end
      end else if (slot_done[out_slot[3:0]] && !release_valid) begin
        out_wait = 60;
      end
    end
  end

  // partition use per window of 8192 cycles
  int window_busy = 0;

  always @(posedge clk) begin
    if (cmd_busy > 0) begin
      window_busy++;
    end
    if (cycle % 8192 == 0) begin
      $fdisplay(log, "use %0d %0d %0d", cycle, window_busy, slots_used);
      window_busy = 0;
    end
  end

  // checks outside the log
  int watchdog_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && watchdog) begin
      watchdog_cycle = cycle;
      $fdisplay(log, "watchdog %0d", cycle);
    end
    if (rst_n && restart_request !== watchdog) begin
      fail("restart request without a watchdog or group gap");
    end
    if (rst_n && (tx_east_valid || tx_west_valid)) begin
      fail("single position sent a chain word");
    end
  end

  initial begin
    string name;
    if (!$value$plusargs("log=%s", name)) begin
      name = "sched.log";
    end
    void'($value$plusargs("matrices=%d", matrices));
    void'($value$plusargs("drop_at=%d", drop_at));
    void'($value$plusargs("lose_at=%d", lose_at));
    void'($value$plusargs("delay_min=%d", delay_min));
    void'($value$plusargs("delay_span=%d", delay_span));
    void'($value$plusargs("threshold=%d", fixed_threshold));
    begin
      int limit;
      if ($value$plusargs("limit=%d", limit)) begin
        sweep_limit = 5'(limit);
      end
    end
    corrupt = $test$plusargs("corrupt");
    log = $fopen(name, "w");
    $fdisplay(log, "limit %0d", sweep_limit);
    for (int s = 0; s < SLOTS; s++) begin
      slot_matrix[s] = -1;
      eval_turns[s] = 0;
    end
    for (int e = 0; e < SLOTS * PAIRS; e++) begin
      full_due[e] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      issued[s] = 0;
      returned[s] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    run = 1'b1;
    if (group_mode !== 2'd0 && group_mode !== 2'd2) begin
      fail("group mode before RUN");
    end
    fork
      begin
        if (drop_at != 0) begin
          wait (cycle == drop_at);
          @(posedge clk);
          #1;
          drop = 1'b1;
          $fdisplay(log, "drop %0d", cycle);
          @(posedge clk);
          #1;
          drop = 1'b0;
          generation = 1;
          next_matrix = 0;
          out_count = 0;
          out_slot = '0;
          out_wait = 0;
          for (int s = 0; s < SLOTS; s++) begin
            slot_matrix[s] = -1;
          end
        end
      end
      begin
        while (out_count < matrices && (lose_at == 0 || watchdog_cycle == 0) && cycle < 40_000_000) begin
          @(posedge clk);
        end
      end
    join_any
    wait (out_count >= matrices || (lose_at != 0 && watchdog_cycle != 0) || cycle >= 40_000_000);
    repeat (10) @(posedge clk);
    if (group_mode !== 2'd1 || group_base !== 16'd1000) begin
      fail("single position did not take the base group");
    end
    $fdisplay(log, "end %0d %0d %0d %0d", cycle, busy_cycles, first_cmd, last_cmd);
    $fclose(log);
    $display("sched: %0d matrices out, %0d cycles, partition busy %0d of %0d cycles, %0d errors", out_count, cycle,
             busy_cycles, last_cmd - first_cmd, errors);
    if (errors != 0) begin
      $fatal(1, "sched: FAIL");
    end
    $finish;
  end

endmodule
