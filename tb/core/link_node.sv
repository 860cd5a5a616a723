// one chip of the protocol test: the scheduler, chain, pending table and reduce of the top,
// with models of the partitions, the angle unit, the load unit and the output unit
module link_node
  import svd_pkg::*;
#(
  parameter int CHIP = 0
) (
  input  int chips,
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic [1:0] position,
  input  logic [3:0] lead,
  input  logic [4:0] sweep_limit,
  input  int log,
  input  int cycle,
  input  logic west_in_valid,
  input  logic [WORD_W-1:0] west_in_data,
  output logic west_out_valid,
  output logic [WORD_W-1:0] west_out_data,
  input  logic east_in_valid,
  input  logic [WORD_W-1:0] east_in_data,
  output logic east_out_valid,
  output logic [WORD_W-1:0] east_out_data,
  output int errors,
  output int outputs,
  output int chain_errors,
  output int restarts_seen
);

  // units under test
  logic drop;
  logic quiet;
  logic [15:0] restarts;
  logic chain_error;
  logic restart_request;
  logic word_error;
  logic group_agreed;
  logic [4:0] slots_used;
  logic [GROUP_W-1:0] next_group;
  logic [15:0] matrices_in;
  logic watchdog;
  logic local_valid;
  logic [1:0] local_field;
  logic [ENTRY_W-1:0] local_index;
  logic [3:0] local_round;
  logic [SUM_W-1:0] local_value;
  logic look_valid;
  logic [ENTRY_W-1:0] look_index;
  logic [1:0] look_field;
  logic [SUM_W-1:0] look_value;
  logic look_local;
  logic [3:0] look_round;
  logic [ENTRY_W-1:0] check_index;
  logic [3:0] check_round;
  logic full_valid;
  logic [1:0] full_field;
  logic [ENTRY_W-1:0] full_index;
  logic [SUM_W-1:0] full_value;
  logic rx_west_valid;
  logic [2:0] rx_west_kind;
  logic [SLOT_W-1:0] rx_west_slot;
  logic [15:0] rx_west_value;
  logic rx_east_valid;
  logic [2:0] rx_east_kind;
  logic [SLOT_W-1:0] rx_east_slot;
  logic [SUM_W-1:0] rx_east_value;
  logic tx_east_valid;
  logic [2:0] tx_east_kind;
  logic [SLOT_W-1:0] tx_east_slot;
  logic [SUM_W-1:0] tx_east_value;
  logic tx_east_ready;
  logic tx_west_valid;
  logic [2:0] tx_west_kind;
  logic [SLOT_W-1:0] tx_west_slot;
  logic [SUM_W-1:0] tx_west_value;
  logic tx_west_ready;
  logic tag_push;
  logic [ENTRY_W-1:0] tag_index;
  logic [3:0] tag_round;
  logic tag_ready;
  logic [SLOTS-1:0] sums_home;
  logic load_enable;
  logic [1:0] group_mode;
  logic [GROUP_W-1:0] group_base;
  logic [SLOTS-1:0] slot_free;
  logic loaded_valid = 1'b0;
  logic [SLOT_W-1:0] loaded_slot = '0;
  logic [15:0] loaded_matrix = '0;
  logic [GROUP_W-1:0] loaded_group = '0;
  logic seen_valid = 1'b0;
  logic [GROUP_W-1:0] seen_group = '0;
  logic base_taken = 1'b0;
  logic [GROUP_W-1:0] base_group = '0;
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
  logic pend_rd_valid = 1'b0;
  logic [ENTRY_W-1:0] pend_rd_index = '0;
  logic pend_rd_ready;
  logic pend_rd_done;
  logic [SUM_W-1:0] pend_rd_alpha;
  logic [SUM_W-1:0] pend_rd_beta;
  logic [SUM_W-1:0] pend_rd_gamma_re;
  logic [SUM_W-1:0] pend_rd_gamma_im;
  logic [PARTS-1:0] sum_valid_q = '0;
  logic [PARTS*PART_SUM_W-1:0] sum_data_q = '0;

  logic west_valid;
  logic [WORD_W-1:0] west_word;
  logic [7:0] west_word_kind;
  logic west_send;
  logic [WORD_W-1:0] west_next;
  logic east_valid;
  logic [WORD_W-1:0] east_word;
  logic [7:0] east_word_kind;
  logic east_send;
  logic [WORD_W-1:0] east_next;

  svd_chain_port u_west_port (
    .clk(clk), .rst_n(rst_n), .in_valid(west_in_valid), .in_data(west_in_data),
    .word_valid(west_valid), .word(west_word), .word_kind(west_word_kind), .send(west_send), .next_word(west_next),
    .out_valid(west_out_valid), .out_data(west_out_data)
  );

  svd_chain_port u_east_port (
    .clk(clk), .rst_n(rst_n), .in_valid(east_in_valid), .in_data(east_in_data),
    .word_valid(east_valid), .word(east_word), .word_kind(east_word_kind), .send(east_send), .next_word(east_next),
    .out_valid(east_out_valid), .out_data(east_out_data)
  );

  svd_chain u_chain (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .run(run),
    .chain_head(position == POS_HEAD), .chain_middle(position == POS_MIDDLE), .chain_tail(position == POS_TAIL),
    .west_valid(west_valid), .west_word(west_word), .west_word_kind(west_word_kind), .west_send(west_send), .west_next(west_next),
    .east_valid(east_valid), .east_word(east_word), .east_word_kind(east_word_kind), .east_send(east_send), .east_next(east_next),
    .restart_request(restart_request), .agreed(group_agreed), .word_error(word_error),
    .drop(drop), .quiet(quiet), .restarts(restarts),
    .chain_error(chain_error),
    .local_valid(local_valid), .local_field(local_field), .local_index(local_index),
    .local_round(local_round), .local_value(local_value),
    .look_valid(look_valid), .look_index(look_index), .look_field(look_field),
    .look_value(look_value), .look_local(look_local), .look_round(look_round),
    .check_index(check_index), .check_round(check_round),
    .full_valid(full_valid), .full_field(full_field), .full_index(full_index), .full_value(full_value),
    .rx_west_valid(rx_west_valid), .rx_west_kind(rx_west_kind), .rx_west_slot(rx_west_slot),
    .rx_west_value(rx_west_value),
    .rx_east_valid(rx_east_valid), .rx_east_kind(rx_east_kind), .rx_east_slot(rx_east_slot),
    .rx_east_value(rx_east_value),
    .tx_east_valid(tx_east_valid), .tx_east_kind(tx_east_kind), .tx_east_slot(tx_east_slot),
    .tx_east_value(tx_east_value), .tx_east_ready(tx_east_ready),
    .tx_west_valid(tx_west_valid), .tx_west_kind(tx_west_kind), .tx_west_slot(tx_west_slot),
    .tx_west_value(tx_west_value), .tx_west_ready(tx_west_ready)
  );

  svd_pending u_pending (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .drop(drop), .single(position == POS_SINGLE),
    .issue_valid(tag_push), .issue_index(tag_index), .issue_round(tag_round),
    .local_valid(local_valid), .local_field(local_field), .local_index(local_index), .local_value(local_value),
    .full_valid(full_valid), .full_field(full_field), .full_index(full_index), .full_value(full_value),
    .look_valid(look_valid), .look_index(look_index), .look_field(look_field),
    .look_value(look_value), .look_local(look_local), .look_round(look_round),
    .check_index(check_index), .check_round(check_round),
    .rd_valid(pend_rd_valid), .rd_index(pend_rd_index), .rd_ready(pend_rd_ready), .rd_done(pend_rd_done),
    .rd_alpha(pend_rd_alpha), .rd_beta(pend_rd_beta), .rd_gamma_re(pend_rd_gamma_re),
    .rd_gamma_im(pend_rd_gamma_im), .sums_home(sums_home)
  );

  svd_reduce u_reduce (
    .clk(clk), .rst_n(rst_n), .drop(drop),
    .tag_push(tag_push), .tag_index(tag_index), .tag_round(tag_round), .tag_ready(tag_ready),
    .up_sum_valid(sum_valid_q), .up_sum_data(sum_data_q),
    .local_valid(local_valid), .local_field(local_field), .local_index(local_index),
    .local_round(local_round), .local_value(local_value)
  );

  svd_sched u_sched (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .run(run), .position(position), .lead(lead), .sweep_limit(sweep_limit),
    .group_agreed(group_agreed), .slots_used(slots_used), .next_group(next_group),
    .matrices_in(matrices_in), .watchdog(watchdog),
    .drop(drop), .quiet(quiet), .restart_request(restart_request), .word_error(word_error),
    .rx_west_valid(rx_west_valid), .rx_west_kind(rx_west_kind), .rx_west_slot(rx_west_slot),
    .rx_west_value(rx_west_value),
    .rx_east_valid(rx_east_valid), .rx_east_kind(rx_east_kind), .rx_east_slot(rx_east_slot),
    .rx_east_value(rx_east_value),
    .tx_east_valid(tx_east_valid), .tx_east_kind(tx_east_kind), .tx_east_slot(tx_east_slot),
    .tx_east_value(tx_east_value), .tx_east_ready(tx_east_ready),
    .tx_west_valid(tx_west_valid), .tx_west_kind(tx_west_kind), .tx_west_slot(tx_west_slot),
    .tx_west_value(tx_west_value), .tx_west_ready(tx_west_ready),
    .load_enable(load_enable), .group_mode(group_mode), .group_base(group_base), .slot_free(slot_free),
    .loaded_valid(loaded_valid), .loaded_slot(loaded_slot), .loaded_matrix(loaded_matrix),
    .loaded_group(loaded_group), .seen_valid(seen_valid), .seen_group(seen_group),
    .base_taken(base_taken), .base_group(base_group), .group_gap(1'b0),
    .slot_done(slot_done), .out_slot(out_slot), .out_group(out_group), .out_rank(out_rank),
    .out_sweeps(out_sweeps), .release_valid(release_valid), .release_slot(release_slot),
    .dn_cmd_valid(dn_cmd_valid), .dn_cmd_rotate(dn_cmd_rotate), .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p), .dn_cmd_q(dn_cmd_q), .dn_cmd_swap(dn_cmd_swap), .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre), .dn_cmd_sim(dn_cmd_sim), .cmd_done(cmd_done),
    .tag_push(tag_push), .tag_index(tag_index), .tag_round(tag_round), .tag_ready(tag_ready),
    .sums_home(sums_home),
    .job_valid(job_valid), .job_ready(job_ready), .job_slot(job_slot), .job_count(job_count),
    .job_final(job_final), .job_buffer(job_buffer), .job_p(job_p), .job_q(job_q),
    .dec_valid(dec_valid), .dec_pair(dec_pair), .dec_swap(dec_swap), .dec_rotate(dec_rotate),
    .dec_p_null(dec_p_null), .dec_q_null(dec_q_null), .job_done(job_done),
    .store_buffer(store_buffer), .store_pair(store_pair), .store_swap(store_swap), .store_c(store_c),
    .store_sre(store_sre), .store_sim(store_sim)
  );

  // the script of a matrix follows from its group, which every chip agrees on
  function automatic int threshold_of(input int group);
    threshold_of = (group * 5) % 19;
  endfunction

  function automatic int rotate_turns_of(input int group);
    rotate_turns_of = 4 + (group * 13) % 40;
  endfunction

  function automatic int swap_turns_of(input int group);
    swap_turns_of = rotate_turns_of(group) + group % 4;
  endfunction

  // partition sums: a value per chip, partition, matrix, turn, pair and field
  function automatic logic signed [PART_SUM_W-1:0] part_value(input int chip, input int part, input int group,
                                                              input int turn, input int p, input int q,
                                                              input int field);
    int mix;
    mix = chip * 7919 + part * 104729 + group * 1299709 + turn * 15485863 + p * 32452843 + q * 49979687
          + field * 67867967;
    mix = mix ^ (mix >>> 13);
    mix = mix * 1103515245 + 12345;
    part_value = PART_SUM_W'(signed'(mix >>> 6));
  endfunction

  bit corrupt = 1'b0;

  initial begin
    corrupt = $test$plusargs("corrupt") && CHIP == 1;
    void'($value$plusargs("frame_period=%d", frame_period));
    void'($value$plusargs("fast_period=%d", fast_period));
    void'($value$plusargs("fast_until=%d", fast_until));
    void'($value$plusargs("frame_words=%d", frame_words));
  end

  function automatic logic [SUM_W-1:0] full_of(input int group, input int turn, input int p, input int q,
                                               input int field);
    logic signed [SUM_W-1:0] total;
    total = '0;
    for (int c = 0; c < chips; c++) begin
      for (int part = 0; part < PARTS; part++) begin
        total = total + SUM_W'(part_value(c, part, group, turn, p, q, field));
      end
    end
    full_of = total;
  endfunction

  int slot_group [SLOTS];
  int eval_turns [SLOTS];

  task automatic fail(input string what);
    errors++;
    $display("FAIL chip %0d at cycle %0d: %s", CHIP, cycle, what);
  endtask

  // partitions: commands 16 cycles each in issue order, credit back on the top's input register,
  // and the sums of an evaluation in four consecutive cycles after its last row
  int cmd_queue [$];
  int cmd_eval [$];
  int cmd_busy = 0;
  bit cmd_current_eval = 1'b0;
  logic cmd_done_raw = 1'b0;
  int eval_groups [$];
  int eval_turns_q [$];
  int eval_ps [$];
  int eval_qs [$];
  int sum_at [$];
  int sum_groups [$];
  int sum_turns [$];
  int sum_ps [$];
  int sum_qs [$];
  int sum_field = -1;
  int cur_group;
  int cur_turn;
  int cur_p;
  int cur_q;

  always @(posedge clk) begin
    cmd_done_raw <= 1'b0;
    cmd_done <= cmd_done_raw;
    if (!rst_n) begin
      cmd_queue.delete();
      cmd_busy = 0;
    end else begin
      if (dn_cmd_valid) begin
        cmd_queue.push_back(cycle);
        cmd_eval.push_back(dn_cmd_rotate ? 0 : 1);
        $fdisplay(log, "cmd %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", CHIP, cycle, slot_group[dn_cmd_slot[3:0]],
                  dn_cmd_slot, dn_cmd_rotate, dn_cmd_p, dn_cmd_q, dn_cmd_swap, dn_cmd_c, dn_cmd_sre);
        if (!dn_cmd_rotate) begin
          eval_groups.push_back(slot_group[dn_cmd_slot[3:0]]);
          eval_turns_q.push_back(eval_turns[dn_cmd_slot[3:0]] - 1);
          eval_ps.push_back(int'(dn_cmd_p));
          eval_qs.push_back(int'(dn_cmd_q));
        end
      end
      if (cmd_busy > 0) begin
        cmd_busy--;
        if (cmd_busy == 0) begin
          cmd_done_raw <= 1'b1;
          if (cmd_current_eval) begin
            sum_at.push_back(cycle + 3);
            sum_groups.push_back(eval_groups.pop_front());
            sum_turns.push_back(eval_turns_q.pop_front());
            sum_ps.push_back(eval_ps.pop_front());
            sum_qs.push_back(eval_qs.pop_front());
          end
        end
      end
      if (cmd_busy == 0 && cmd_queue.size() > 0 && cycle - cmd_queue[0] >= 2) begin
        void'(cmd_queue.pop_front());
        cmd_current_eval = cmd_eval.pop_front() != 0;
        cmd_busy = 16;
      end
    end
  end

  always @(posedge clk) begin
    sum_valid_q <= '0;
    if (sum_field < 0 && sum_at.size() > 0 && cycle >= sum_at[0]) begin
      void'(sum_at.pop_front());
      cur_group = sum_groups.pop_front();
      cur_turn = sum_turns.pop_front();
      cur_p = sum_ps.pop_front();
      cur_q = sum_qs.pop_front();
      sum_field = 0;
    end
    if (sum_field >= 0) begin
      sum_valid_q <= '1;
      for (int part = 0; part < PARTS; part++) begin
        sum_data_q[part*PART_SUM_W+:PART_SUM_W] <= part_value(CHIP, part, cur_group, cur_turn, cur_p, cur_q, sum_field)
                                                   ^ PART_SUM_W'(corrupt && cur_group == int'(group_base) + 4 && cur_turn == 2 && part == 3);
      end
      sum_field = sum_field == 3 ? -1 : sum_field + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && tag_push && tag_index[2:0] == 3'd0) begin
      eval_turns[tag_index[6:3]]++;
    end
  end

  // angle unit: reads the full sums through the pending table and checks them
  bit angle_busy = 1'b0;
  logic store_swap_table [2][PAIRS];
  logic [COEF_W-1:0] store_c_table [2][PAIRS];
  logic [COEF_W-1:0] store_sre_table [2][PAIRS];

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
        fork
          run_job(int'(job_slot), int'(job_count), job_final, job_buffer, job_p, job_q);
        join_none
      end
    end
  end

  // reads are one ahead and pairs start 22 cycles apart, as in svd_angle, so that only the
  // first read of a job waits for the pending table's port
  task automatic run_job(input int slot, input int count, input bit final_pass, input bit buffer,
                         input logic [PAIRS*COL_W-1:0] plist, input logic [PAIRS*COL_W-1:0] qlist);
    int group;
    int turn;
    int next_start;
    logic [SUM_W-1:0] sums [PAIRS][4];
    group = slot_group[slot];
    turn = eval_turns[slot] - 1;
    $fdisplay(log, "job %0d %0d %0d %0d %0d %0d %h %h", CHIP, cycle, group, count, final_pass, turn, plist, qlist);
    next_start = 0;
    for (int j = 0; j < count; j++) begin
      pend_rd_valid = 1'b1;
      pend_rd_index = ENTRY_W'({slot[3:0], 3'(j)});
      do begin
        @(posedge clk);
      end while (!pend_rd_ready);
      #1;
      pend_rd_valid = 1'b0;
      do begin
        @(posedge clk);
      end while (!pend_rd_done);
      sums[j][0] = pend_rd_alpha;
      sums[j][1] = pend_rd_beta;
      sums[j][2] = pend_rd_gamma_re;
      sums[j][3] = pend_rd_gamma_im;
      while (cycle < next_start) begin
        @(posedge clk);
      end
      next_start = cycle + 22;
      fork
        decide(j, slot, group, turn, final_pass, buffer, int'(plist[j*COL_W+:COL_W]), int'(qlist[j*COL_W+:COL_W]),
               sums[j]);
      join_none
    end
    repeat (26 + 60) @(posedge clk);
    #1;
    job_done = 1'b1;
    @(posedge clk);
    #1;
    job_done = 1'b0;
    angle_busy = 1'b0;
  endtask

  task automatic decide(input int j, input int slot, input int group, input int turn, input bit final_pass,
                        input bit buffer, input int p, input int q, input logic [SUM_W-1:0] sums [4]);
    int threshold;
    bit p_null;
    bit q_null;
    bit rotate;
    bit swap;
    for (int f = 0; f < 4; f++) begin
      if (sums[f] !== full_of(group, turn, p, q, f)) begin
        fail($sformatf("full sum of group %0d turn %0d pair %0d field %0d is %h, want %h", group, turn, j, f,
                       sums[f], full_of(group, turn, p, q, f)));
      end
    end
    repeat (26) @(posedge clk);
    #1;
    threshold = threshold_of(group);
    p_null = p >= threshold;
    q_null = q >= threshold;
    rotate = !final_pass && turn < rotate_turns_of(group) && !p_null && !q_null && (p + q + turn) % 3 != 0;
    swap = !final_pass && turn < swap_turns_of(group) && (3 * p + q + turn) % 5 == 0;
    dec_valid = 1'b1;
    dec_pair = PAIR_W'(j);
    dec_swap = swap;
    dec_rotate = rotate;
    dec_p_null = p_null;
    dec_q_null = q_null;
    store_swap_table[buffer][j] = swap;
    store_c_table[buffer][j] = COEF_W'({slot[3:0], 4'(turn), 3'(j)});
    store_sre_table[buffer][j] = COEF_W'(turn);
    @(posedge clk);
    #1;
    dec_valid = 1'b0;
  endtask

  // estimator: a frame every frame_period cycles plus a chip offset, or when the chip takes it;
  // +fast_period applies before cycle +fast_until; a frame takes frame_words cycles, so a period of
  // frame_words + 1 is the full rate
  int frame_period = 700;
  int frame_words = 520;
  int fast_period = 700;
  int fast_until = 0;
  int frame_group = 100;
  int frame_next = 0;
  int frame_left = 0;
  bit frame_loading = 1'b0;
  int frame_matrix;
  bit frame_wait = 1'b0;
  int loads_since_drop = 0;

  always @(posedge clk) begin
    loaded_valid <= 1'b0;
    base_taken <= 1'b0;
    if (drop || !run) begin
      seen_valid <= 1'b0;
      frame_loading = 1'b0;
      frame_wait = 1'b0;
      loads_since_drop = 0;
    end
    if (frame_left > 0) begin
      frame_left--;
      if (frame_left == 0 && frame_loading && run && !drop) begin
        loaded_valid <= 1'b1;
        loaded_slot <= SLOT_W'(frame_matrix % SLOTS);
        loaded_matrix <= 16'(frame_matrix);
        loaded_group <= 16'(frame_group - 1);
        slot_group[frame_matrix % SLOTS] = frame_group - 1;
        eval_turns[frame_matrix % SLOTS] = 0;
        loads_since_drop++;
        $fdisplay(log, "load %0d %0d %0d %0d %0d %0d", CHIP, cycle, frame_group - 1, threshold_of(frame_group - 1),
                  rotate_turns_of(frame_group - 1), swap_turns_of(frame_group - 1));
        frame_loading = 1'b0;
      end
    end else if (frame_wait) begin
      if (run && !drop && slot_free[frame_matrix % SLOTS]) begin
        frame_wait = 1'b0;
        frame_loading = 1'b1;
        frame_left = frame_words;
        frame_group++;
      end
    end else if (cycle >= frame_next + CHIP * 37) begin
      seen_valid <= run && !drop;
      seen_group <= 16'(frame_group);
      if (run && !drop) begin
        $fdisplay(log, "frame %0d %0d %0d", CHIP, cycle, frame_group % 65536);
      end
      frame_next = frame_next + (cycle < fast_until ? fast_period : frame_period);
      if (run && !drop && group_mode == 2'd1 && frame_group - int'(group_base) >= 0) begin
        frame_matrix = frame_group - int'(group_base);
        frame_wait = 1'b1;
        if (frame_matrix != loads_since_drop) begin
          fail($sformatf("frame %0d is matrix %0d after %0d loads", frame_group, frame_matrix, loads_since_drop));
        end
      end else if (run && !drop && group_mode == 2'd2) begin
        base_taken <= 1'b1;
        base_group <= 16'(frame_group);
        frame_matrix = 0;
        frame_loading = 1'b1;
        frame_left = frame_words;
        frame_group++;
      end else begin
        frame_left = frame_words;
        frame_group++;
      end
    end
  end

  // weight memory: in load order
  int out_wait = 0;

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (drop || !run) begin
      out_slot <= '0;
      outputs = 0;
      out_wait = 0;
    end else if (out_wait > 0) begin
      out_wait--;
      if (out_wait == 0) begin
        release_valid <= 1'b1;
        release_slot <= out_slot;
        $fdisplay(log, "out %0d %0d %0d %0d %0d", CHIP, cycle, out_group, out_rank, out_sweeps);
        outputs++;
        out_slot <= SLOT_W'(outputs % SLOTS);
      end
    end else if (slot_done[out_slot[3:0]] && !release_valid) begin
      out_wait = 50 + CHIP * 10;
    end
  end

  // chain errors and restarts
  initial begin
    errors = 0;
    outputs = 0;
    chain_errors = 0;
    restarts_seen = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_group[s] = -1;
      eval_turns[s] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && chain_error) begin
      chain_errors++;
      $fdisplay(log, "error %0d %0d", CHIP, cycle);
    end
    if (rst_n && u_chain.add_valid && u_chain.add_error) begin
      $fdisplay(log, "partial_error %0d %0d word %h", CHIP, cycle, u_chain.add_word);
    end
    if (rst_n && u_chain.full_stage_valid && u_chain.full_error) begin
      $fdisplay(log, "full_error %0d %0d word %h", CHIP, cycle, u_chain.full_word);
    end
    if (rst_n && drop) begin
      $fdisplay(log, "drop %0d %0d", CHIP, cycle);
    end
    if (rst_n && east_out_valid && east_out_data[63:61] == KIND_SYNC) begin
      $fdisplay(log, "sync %0d %0d %0d", CHIP, cycle, east_out_data[15:0]);
    end
    if (rst_n && west_out_valid && west_out_data[63:61] == KIND_START) begin
      $fdisplay(log, "start %0d %0d %0d", CHIP, cycle, west_out_data[15:0]);
    end

    // the scheduler's inputs at its agreement steps, for the reference's own next group
    if (rst_n && run && u_sched.sync_due) begin
      $fdisplay(log, "sync_due %0d %0d %0d %0d", CHIP, cycle, seen_group, seen_valid);
    end
    if (rst_n && run && u_sched.sync_take) begin
      $fdisplay(log, "sync_take %0d %0d %0d %0d %0d", CHIP, cycle, rx_west_value, seen_group, seen_valid);
    end
    if (rst_n && run && u_sched.start_take) begin
      $fdisplay(log, "start_take %0d %0d %0d", CHIP, cycle, rx_east_value[15:0]);
    end
    if (rst_n && u_sched.late_start) begin
      $fdisplay(log, "late %0d %0d", CHIP, cycle);
    end
    if (rst_n && watchdog) begin
      $fdisplay(log, "watchdog %0d %0d", CHIP, cycle);
    end
    restarts_seen = int'(restarts);
    if (rst_n && group_agreed && !agreed_before) begin
      $fdisplay(log, "agreed %0d %0d %0d", CHIP, cycle, group_base);
    end
    agreed_before = group_agreed;
  end

  bit agreed_before = 1'b0;

endmodule
