module meet_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [1:0] position = POS_MIDDLE;
  logic west_in_valid = 1'b0;
  logic [WORD_W-1:0] west_in_data = '0;
  logic west_out_valid;
  logic [WORD_W-1:0] west_out_data;
  logic east_in_valid = 1'b0;
  logic [WORD_W-1:0] east_in_data = '0;
  logic east_out_valid;
  logic [WORD_W-1:0] east_out_data;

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

  logic local_valid = 1'b0;
  logic [1:0] local_field = '0;
  logic [ENTRY_W-1:0] local_index = '0;
  logic [3:0] local_round = '0;
  logic [SUM_W-1:0] local_value = '0;
  logic issue_valid = 1'b0;
  logic [ENTRY_W-1:0] issue_index = '0;
  logic [3:0] issue_round = '0;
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
  logic rd_valid = 1'b0;
  logic [ENTRY_W-1:0] rd_index = '0;
  logic rd_ready;
  logic rd_done;
  logic [SUM_W-1:0] rd_alpha;
  logic [SUM_W-1:0] rd_beta;
  logic [SUM_W-1:0] rd_gamma_re;
  logic [SUM_W-1:0] rd_gamma_im;
  logic [SLOTS-1:0] sums_home;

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
  logic group_gap = 1'b0;
  logic [SLOTS-1:0] slot_done;
  logic [GROUP_W-1:0] out_group;
  logic [4:0] out_rank;
  logic [4:0] out_sweeps;
  logic dn_cmd_valid;
  logic dn_cmd_rotate;
  logic [SLOT_W-1:0] dn_cmd_slot;
  logic [COL_W-1:0] dn_cmd_p;
  logic [COL_W-1:0] dn_cmd_q;
  logic dn_cmd_swap;
  logic [COEF_W-1:0] dn_cmd_c;
  logic [COEF_W-1:0] dn_cmd_sre;
  logic [COEF_W-1:0] dn_cmd_sim;
  logic tag_push;
  logic [ENTRY_W-1:0] tag_index;
  logic [3:0] tag_round;
  logic job_valid;
  logic [SLOT_W-1:0] job_slot;
  logic [3:0] job_count;
  logic job_final;
  logic job_buffer;
  logic [PAIRS*COL_W-1:0] job_p;
  logic [PAIRS*COL_W-1:0] job_q;
  logic store_buffer;
  logic [PAIR_W-1:0] store_pair;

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
    .west_valid(west_valid), .west_word(west_word), .west_word_kind(west_word_kind), .west_send(west_send),
    .west_next(west_next),
    .east_valid(east_valid), .east_word(east_word), .east_word_kind(east_word_kind), .east_send(east_send),
    .east_next(east_next),
    .restart_request(restart_request), .agreed(group_agreed), .word_error(word_error),
    .drop(drop), .quiet(quiet), .restarts(restarts), .chain_error(chain_error),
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
    .issue_valid(issue_valid), .issue_index(issue_index), .issue_round(issue_round),
    .local_valid(local_valid), .local_field(local_field), .local_index(local_index), .local_value(local_value),
    .full_valid(full_valid), .full_field(full_field), .full_index(full_index), .full_value(full_value),
    .look_valid(look_valid), .look_index(look_index), .look_field(look_field),
    .look_value(look_value), .look_local(look_local), .look_round(look_round),
    .check_index(check_index), .check_round(check_round),
    .rd_valid(rd_valid), .rd_index(rd_index), .rd_ready(rd_ready), .rd_done(rd_done),
    .rd_alpha(rd_alpha), .rd_beta(rd_beta), .rd_gamma_re(rd_gamma_re), .rd_gamma_im(rd_gamma_im),
    .sums_home(sums_home)
  );

  svd_sched u_sched (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .run(run), .position(position), .sweep_limit(5'd4),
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
    .base_taken(1'b0), .base_group('0), .group_gap(group_gap),
    .slot_done(slot_done), .out_slot('0), .out_group(out_group), .out_rank(out_rank),
    .out_sweeps(out_sweeps), .release_valid(1'b0), .release_slot('0),
    .dn_cmd_valid(dn_cmd_valid), .dn_cmd_rotate(dn_cmd_rotate), .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p), .dn_cmd_q(dn_cmd_q), .dn_cmd_swap(dn_cmd_swap), .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre), .dn_cmd_sim(dn_cmd_sim), .cmd_done(1'b0),
    .tag_push(tag_push), .tag_index(tag_index), .tag_round(tag_round), .tag_ready(1'b1),
    .sums_home(sums_home),
    .job_valid(job_valid), .job_ready(1'b0), .job_slot(job_slot), .job_count(job_count),
    .job_final(job_final), .job_buffer(job_buffer), .job_p(job_p), .job_q(job_q),
    .dec_valid(1'b0), .dec_pair('0), .dec_swap(1'b0), .dec_rotate(1'b0),
    .dec_p_null(1'b0), .dec_q_null(1'b0), .job_done(1'b0),
    .store_buffer(store_buffer), .store_pair(store_pair), .store_swap(1'b0), .store_c('0),
    .store_sre('0), .store_sim('0)
  );

  always #5 clk = !clk;

  string name = "all";
  bit corrupt = 1'b0;
  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  int error_pulses = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at edge %0d: %s", name, edge_count, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) fail(what);
  endtask

  // words that leave each port, with the edge that launched them
  typedef struct {
    int at;
    logic [WORD_W-1:0] data;
  } seen_t;

  seen_t east_seen [$];
  seen_t west_seen [$];

  always @(posedge clk) begin
    #2;
    if (rst_n && east_out_valid) east_seen.push_back('{edge_count, east_out_data});
    if (rst_n && west_out_valid) west_seen.push_back('{edge_count, west_out_data});
    if (rst_n && chain_error) error_pulses++;
  end

  function automatic int count_kind(input bit east, input logic [2:0] kind, input int from);
    count_kind = 0;
    if (east) begin
      foreach (east_seen[i]) if (east_seen[i].at >= from && east_seen[i].data[63:61] == kind) count_kind++;
    end else begin
      foreach (west_seen[i]) if (west_seen[i].at >= from && west_seen[i].data[63:61] == kind) count_kind++;
    end
  endfunction

  function automatic bit left_at(input bit east, input logic [WORD_W-1:0] data, input int at);
    left_at = 1'b0;
    if (east) begin
      foreach (east_seen[i]) if (east_seen[i].at == at && east_seen[i].data === data) left_at = 1'b1;
    end else begin
      foreach (west_seen[i]) if (west_seen[i].at == at && west_seen[i].data === data) left_at = 1'b1;
    end
  endfunction

  function automatic logic [WORD_W-1:0] sum_word(input logic [2:0] kind, input int entry, input int field,
                                                 input int round, input logic [SUM_W-1:0] value);
    sum_word = {kind, 1'b0, ENTRY_W'(entry), 2'(field), 4'(round), 7'b0, value};
  endfunction

  function automatic logic [WORD_W-1:0] marker(input logic [2:0] kind, input int slot, input logic [SUM_W-1:0] value);
    marker = {kind, 5'(slot), 16'b0, value};
  endfunction

  function automatic logic [SUM_W-1:0] local_of(input int entry, input int field);
    local_of = SUM_W'(64'h10_0000_0000 + 64'(entry) * 64'h1_0001 + 64'(field) * 64'h100);
  endfunction

  function automatic logic [SUM_W-1:0] full_of(input int entry, input int field);
    full_of = SUM_W'(64'h3C_0000_0000 - 64'(entry) * 64'h3_0000 - 64'(field) * 64'h11);
  endfunction

  // a word driven here is on the input pin for one cycle; the returned edge plus four is the
  // edge at which a pass-through word is on the far output pin
  function automatic int pin_edge();
    pin_edge = edge_count;
  endfunction

  task automatic drive(input bit west, input logic [WORD_W-1:0] west_data, input bit east,
                       input logic [WORD_W-1:0] east_data);
    west_in_valid = west;
    west_in_data = west_data;
    east_in_valid = east;
    east_in_data = east_data;
    tick();
    west_in_valid = 1'b0;
    east_in_valid = 1'b0;
  endtask

  task automatic issue(input int entry, input int round);
    issue_valid = 1'b1;
    issue_index = ENTRY_W'(entry);
    issue_round = 4'(round);
    tick();
    issue_valid = 1'b0;
  endtask

  task automatic locals_in(input int entry, input int round);
    for (int f = 0; f < 4; f++) begin
      local_valid = 1'b1;
      local_index = ENTRY_W'(entry);
      local_field = 2'(f);
      local_round = 4'(round);
      local_value = local_of(entry, f);
      tick();
    end
    local_valid = 1'b0;
    repeat (2) tick();
  endtask

  task automatic own_load(input int matrix, input int group);
    loaded_valid = 1'b1;
    loaded_slot = SLOT_W'(matrix % SLOTS);
    loaded_matrix = 16'(matrix);
    loaded_group = 16'(group);
    tick();
    loaded_valid = 1'b0;
  endtask

  task automatic wait_quiet_end();
    int guard = 0;
    while (quiet && guard < 2 * QUIET_CYCLES) begin
      tick();
      guard++;
    end
  endtask

  // reset, RUN, and the end of the quiet time
  task automatic start_up(input logic [1:0] where);
    rst_n = 1'b0;
    run = 1'b0;
    position = where;
    seen_valid = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    tick();
    run = 1'b1;
    repeat (3) tick();
    wait_quiet_end();
    repeat (4) tick();
  endtask

  // a middle chip agrees on group g: sync from the west, start from the east
  task automatic agree(input int g);
    seen_valid = 1'b1;
    seen_group = 16'(g - 5);
    drive(1'b1, marker(KIND_SYNC, 0, 40'(g - 1)), 1'b0, '0);
    repeat (8) tick();
    drive(1'b0, '0, 1'b1, marker(KIND_START, 0, 40'(g)));
    repeat (8) tick();
    check(group_agreed && group_base == 16'(g), $sformatf("no agreement on group %0d", g));
  endtask

  task automatic angle_read(input int entry, output int waited);
    rd_valid = 1'b1;
    rd_index = ENTRY_W'(entry);
    while (!rd_ready) tick();
    tick();
    rd_valid = 1'b0;
    waited = 0;
    while (!rd_done && waited < 20) begin
      tick();
      waited++;
    end
  endtask

  // restart words from both neighbours in one cycle
  task automatic case_both_restarts();
    int restarts_then;
    int at;
    start_up(POS_MIDDLE);
    restarts_then = int'(restarts);
    at = pin_edge();
    drive(1'b1, marker(KIND_RESTART, 0, '0), !corrupt, marker(KIND_RESTART, 0, '0));
    if (corrupt) drive(1'b0, '0, 1'b1, marker(KIND_RESTART, 0, '0));
    repeat (10) tick();
    check(int'(restarts) == restarts_then + 1, $sformatf("%0d restart events", int'(restarts) - restarts_then));
    check(count_kind(1'b1, KIND_RESTART, at) == 1, "restart words passed east");
    check(count_kind(1'b0, KIND_RESTART, at) == 1, "restart words passed west");
    check(quiet, "no quiet time");
  endtask

  // a partial from the west and a full word from the east in one cycle
  task automatic case_partial_and_full();
    int at;
    int waited;
    logic [SUM_W-1:0] upstream;
    start_up(POS_MIDDLE);
    agree(300);
    issue(0, 6);
    issue(1, 6);
    locals_in(0, 6);
    locals_in(1, 6);
    at = pin_edge();
    for (int f = 0; f < 4; f++) begin
      upstream = SUM_W'(40'h55_0000 + f);
      drive(1'b1, sum_word(KIND_PARTIAL, 1, f, 6, corrupt && f == 2 ? upstream ^ 40'd8 : upstream),
            1'b1, sum_word(KIND_FULL, 0, f, 6, full_of(0, f)));
    end
    repeat (8) tick();
    for (int f = 0; f < 4; f++) begin
      upstream = SUM_W'(40'h55_0000 + f);
      check(left_at(1'b1, sum_word(KIND_PARTIAL, 1, f, 6, upstream + local_of(1, f)), at + 4 + f),
            $sformatf("partial field %0d not on the east pin at edge %0d", f, at + 4 + f));
      check(left_at(1'b0, sum_word(KIND_FULL, 0, f, 6, full_of(0, f)), at + 4 + f),
            $sformatf("full field %0d not on the west pin at edge %0d", f, at + 4 + f));
    end
    repeat (12) tick();
    angle_read(0, waited);
    check(rd_alpha == full_of(0, 0) && rd_gamma_im == full_of(0, 3), "full sum not written");
    check(error_pulses == 0, "chain error");
  endtask

  // a restart word on one port and sum words on the other
  task automatic case_restart_and_word();
    int restarts_then;
    int at;
    start_up(POS_MIDDLE);
    agree(300);
    issue(0, 6);
    issue(1, 6);
    locals_in(0, 6);
    locals_in(1, 6);
    restarts_then = int'(restarts);
    at = pin_edge();
    drive(1'b1, sum_word(KIND_PARTIAL, 1, 0, 6, 40'd100), 1'b0, '0);
    drive(1'b1, sum_word(KIND_PARTIAL, 1, 1, 6, 40'd101), 1'b0, '0);
    drive(1'b1, sum_word(KIND_PARTIAL, 1, 2, 6, 40'd102), 1'b0, '0);
    if (corrupt) begin
      drive(1'b1, sum_word(KIND_PARTIAL, 1, 3, 6, 40'd103), 1'b0, '0);
      drive(1'b0, '0, 1'b1, marker(KIND_RESTART, 0, '0));
    end else begin
      drive(1'b1, sum_word(KIND_PARTIAL, 1, 3, 6, 40'd103), 1'b1, marker(KIND_RESTART, 0, '0));
    end
    repeat (10) tick();
    check(left_at(1'b1, sum_word(KIND_PARTIAL, 1, 0, 6, 40'd100 + local_of(1, 0)), at + 4),
          "partial four cycles ahead of the restart did not leave");
    check(left_at(1'b1, sum_word(KIND_PARTIAL, 1, 1, 6, 40'd101 + local_of(1, 1)), at + 5),
          "partial three cycles ahead of the restart did not leave");
    check(count_kind(1'b1, KIND_PARTIAL, at) == 2, $sformatf("%0d partials left", count_kind(1'b1, KIND_PARTIAL, at)));
    check(count_kind(1'b0, KIND_RESTART, at) == 1 && count_kind(1'b1, KIND_RESTART, at) == 0,
          "restart not passed west only");
    check(int'(restarts) == restarts_then + 1, "restart events");

    // a full word from the east one cycle ahead of a restart from the west
    wait_quiet_end();
    repeat (4) tick();
    agree(400);
    issue(2, 7);
    restarts_then = int'(restarts);
    at = pin_edge();
    drive(1'b0, '0, 1'b1, sum_word(KIND_FULL, 2, 0, 7, 40'd9));
    if (corrupt) tick();
    drive(1'b1, marker(KIND_RESTART, 0, '0), 1'b0, '0);
    repeat (10) tick();
    check(count_kind(1'b0, KIND_FULL, at) == 0, "full word ahead of the restart left");
    check(count_kind(1'b1, KIND_RESTART, at) == 1 && count_kind(1'b0, KIND_RESTART, at) == 0,
          "restart not passed east only");
    check(error_pulses == 0, "chain error");
  endtask

  // a repeated loaded marker and the join for the same slot in one cycle
  task automatic case_loaded_and_join();
    int at;
    start_up(POS_MIDDLE);
    agree(300);
    own_load(0, 300);
    repeat (4) tick();
    at = pin_edge();
    drive(1'b1, marker(KIND_LOADED, 0, 40'd0), 1'b0, '0);
    repeat (10) tick();
    check(count_kind(1'b1, KIND_LOADED, at) == 1, "first loaded marker not passed east");
    at = pin_edge();
    if (corrupt) begin
      drive(1'b1, marker(KIND_LOADED, 0, 40'd0), 1'b0, '0);
      drive(1'b0, '0, 1'b1, marker(KIND_JOIN, 0, {24'd3, 16'd0}));
    end else begin
      drive(1'b1, marker(KIND_LOADED, 0, 40'd0), 1'b1, marker(KIND_JOIN, 0, {24'd3, 16'd0}));
    end
    repeat (12) tick();
    check(count_kind(1'b0, KIND_JOIN, at) == 1, "join not passed west");
    check(count_kind(1'b1, KIND_LOADED, at) == 0, "repeated marker passed east beside the join");
    check(error_pulses == 0 && int'(restarts) == 1, "error or restart");
  endtask

  // a second sync and the start in one cycle at a syncing middle chip; a start after the
  // agreement must then be dropped
  task automatic case_sync_and_start();
    int at;
    start_up(POS_MIDDLE);
    seen_valid = 1'b1;
    seen_group = 16'd295;
    drive(1'b1, marker(KIND_SYNC, 0, 40'd299), 1'b0, '0);
    repeat (8) tick();
    at = pin_edge();
    drive(1'b1, marker(KIND_SYNC, 0, 40'd299), 1'b1, marker(KIND_START, 0, corrupt ? 40'd301 : 40'd300));
    repeat (10) tick();
    check(group_agreed && group_base == 16'd300, "start not taken");
    check(count_kind(1'b0, KIND_START, at) == 1, "start not passed west");
    check(count_kind(1'b1, KIND_SYNC, at) == 1, "second sync not passed east");
    at = pin_edge();
    drive(1'b0, '0, 1'b1, marker(KIND_START, 0, 40'd310));
    repeat (10) tick();
    check(count_kind(1'b0, KIND_START, at) == 0, "start after the agreement passed west");
    check(group_base == 16'd300 && next_group == 16'd300,
          $sformatf("start after the agreement taken: first group %0d", group_base));
    check(int'(restarts) == 1, "restart");
  endtask

  // the chip's own load and a loaded marker for it in one cycle
  task automatic case_load_and_marker();
    int at;
    start_up(POS_MIDDLE);
    agree(300);
    at = pin_edge();
    west_in_valid = 1'b1;
    west_in_data = marker(KIND_LOADED, 0, 40'd0);
    tick();
    west_in_valid = 1'b0;
    if (!corrupt) tick();
    own_load(0, 300);
    repeat (40) tick();
    check(count_kind(1'b1, KIND_LOADED, at) == 0, "marker of the load cycle passed east");
    check(!slot_free[0], "slot not loaded");
    at = pin_edge();
    drive(1'b1, marker(KIND_LOADED, 0, 40'd0), 1'b0, '0);
    repeat (10) tick();
    check(count_kind(1'b1, KIND_LOADED, at) == 1, "repeated marker not passed east");
    check(error_pulses == 0 && int'(restarts) == 1, "error or restart");
  endtask

  // a restart request or RUN rising in the cycle that a restart word is taken
  task automatic case_request_and_restart();
    int restarts_then;
    int at;
    start_up(POS_MIDDLE);
    restarts_then = int'(restarts);
    at = pin_edge();
    west_in_valid = 1'b1;
    west_in_data = marker(KIND_RESTART, 0, '0);
    tick();
    west_in_valid = 1'b0;
    if (corrupt) tick();
    group_gap = 1'b1;
    tick();
    group_gap = 1'b0;
    repeat (10) tick();
    check(int'(restarts) == restarts_then + 1, $sformatf("%0d restart events for a request beside a word",
                                                  int'(restarts) - restarts_then));
    check(count_kind(1'b1, KIND_RESTART, at) == 1 && count_kind(1'b0, KIND_RESTART, at) == 1,
          "restart not sent both ways once");

    wait_quiet_end();
    run = 1'b0;
    repeat (4) tick();
    restarts_then = int'(restarts);
    at = pin_edge();
    if (corrupt) begin
      run = 1'b1;
      tick();
    end
    east_in_valid = 1'b1;
    east_in_data = marker(KIND_RESTART, 0, '0);
    tick();
    east_in_valid = 1'b0;
    run = 1'b1;
    repeat (10) tick();
    check(int'(restarts) == restarts_then + 1, "restart events for RUN beside a word");
    check(count_kind(1'b1, KIND_RESTART, at) == 1 && count_kind(1'b0, KIND_RESTART, at) == 1,
          "restart on RUN not sent both ways once");
  endtask

  // RUN cleared in the quiet time and while syncing, then set again
  task automatic case_run_cleared();
    int restarts_then;
    int at;
    int drops;
    start_up(POS_MIDDLE);
    group_gap = 1'b1;
    tick();
    group_gap = 1'b0;
    repeat (100) tick();
    restarts_then = int'(restarts);
    at = pin_edge();
    drops = 0;
    run = corrupt;
    repeat (4) begin
      drops += drop;
      tick();
    end
    check(drops == 1, $sformatf("%0d drop cycles for RUN cleared", drops));
    check(!quiet, "quiet time kept with RUN 0");
    drive(1'b1, marker(KIND_RESTART, 0, '0), 1'b1, marker(KIND_RESTART, 0, '0));
    repeat (10) tick();
    check(count_kind(1'b1, KIND_RESTART, at) == 0 && count_kind(1'b0, KIND_RESTART, at) == 0
          && int'(restarts) == restarts_then, "words or restarts with RUN 0");

    at = pin_edge();
    run = 1'b1;
    repeat (10) tick();
    check(int'(restarts) == restarts_then + 1 && quiet, "RUN set gave no restart");
    check(count_kind(1'b1, KIND_RESTART, at) == 1 && count_kind(1'b0, KIND_RESTART, at) == 1,
          "restart on RUN not sent both ways");
    wait_quiet_end();
    repeat (4) tick();

    seen_valid = 1'b1;
    seen_group = 16'd295;
    drive(1'b1, marker(KIND_SYNC, 0, 40'd299), 1'b0, '0);
    repeat (8) tick();
    run = 1'b0;
    repeat (4) tick();
    run = 1'b1;
    repeat (4) tick();
    wait_quiet_end();
    repeat (4) tick();
    at = pin_edge();
    drive(1'b0, '0, 1'b1, marker(KIND_START, 0, 40'd300));
    repeat (10) tick();
    check(!group_agreed && count_kind(1'b0, KIND_START, at) == 0, "start taken after RUN was cleared while syncing");
  endtask

  // the chip's own load in the cycle of a drop
  task automatic case_load_and_drop();
    int loads_then;
    start_up(POS_MIDDLE);
    agree(300);
    loads_then = int'(matrices_in);
    group_gap = 1'b1;
    tick();
    group_gap = 1'b0;
    if (corrupt) repeat (3) tick();
    own_load(0, 300);
    repeat (4) tick();
    check(int'(matrices_in) == loads_then + 1, "load in the drop cycle not counted");
    check(slot_free == '1 && slots_used == '0, "slot kept after the drop");
  endtask

  // an angle read in the cycle that the last full field of its entry arrives
  task automatic case_read_and_write();
    int at;
    int waited;
    start_up(POS_MIDDLE);
    agree(300);
    issue(8, 3);
    locals_in(8, 3);
    at = pin_edge();
    for (int f = 0; f < 4; f++) begin
      if (f == 3) fork
        begin
          repeat (corrupt ? 5 : 3) tick();
          rd_valid = 1'b1;
          rd_index = 7'd8;
          check(rd_ready, "read not ready");
          check(full_valid && full_field == 2'd3, "read not accepted in the cycle of the last field");
          tick();
          rd_valid = 1'b0;
          waited = 0;
          while (!rd_done && waited < 20) begin
            tick();
            waited++;
          end
          check(waited == 6, $sformatf("read returned %0d edges after acceptance", waited));
          check(rd_alpha == local_of(8, 0) && rd_gamma_im == local_of(8, 3),
                $sformatf("read returned %h, not the line before the write", rd_alpha));
        end
      join_none
      drive(1'b0, '0, 1'b1, sum_word(KIND_FULL, 8, f, 3, full_of(8, f)));
    end
    repeat (20) tick();
    check(sums_home[1], "full line not written");
    angle_read(8, waited);
    check(rd_alpha == full_of(8, 0) && rd_gamma_im == full_of(8, 3), "full line wrong");
  endtask

  initial begin
    void'($value$plusargs("case=%s", name));
    corrupt = $test$plusargs("corrupt");
    case (name)
      "both_restarts": case_both_restarts();
      "partial_and_full": case_partial_and_full();
      "restart_and_word": case_restart_and_word();
      "loaded_and_join": case_loaded_and_join();
      "sync_and_start": case_sync_and_start();
      "load_and_marker": case_load_and_marker();
      "request_and_restart": case_request_and_restart();
      "run_cleared": case_run_cleared();
      "load_and_drop": case_load_and_drop();
      "read_and_write": case_read_and_write();
      default: fail("unknown case");
    endcase
    repeat (3) tick();
    $display("meet %s: %0d checks, %0d errors", name, checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "meet %s: FAIL", name);
    end
    $display("meet %s: PASS", name);
    $finish;
  end

endmodule
