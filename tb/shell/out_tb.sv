`timescale 1ns / 1ps

module out_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic wm_valid;
  logic wm_ready;
  logic [63:0] wm_data;
  logic wm_first;
  logic [15:0] wm_group;
  logic restart;
  logic [15:0] slot_done;
  logic [4:0] out_slot;
  logic [15:0] out_group;
  logic [4:0] out_rank;
  logic [4:0] out_sweeps;
  logic release_valid;
  logic [4:0] release_slot;
  logic nt_rd_valid;
  logic nt_rd_ready;
  logic [4:0] nt_rd_slot;
  logic [3:0] nt_rd_col;
  logic nt_rd_done;
  logic [39:0] nt_rd_norm;
  logic nt_rd_null;
  logic recip_in_valid;
  logic recip_in_ready;
  logic [39:0] recip_in_norm;
  logic recip_in_null;
  logic recip_out_valid;
  logic [17:0] recip_out_recip;
  logic [4:0] recip_out_shift;
  logic dn_out_valid;
  logic [4:0] dn_out_slot;
  logic [3:0] dn_out_col;
  logic [17:0] dn_out_recip;
  logic [4:0] dn_out_shift;
  logic [3:0] up_out_valid;
  logic [255:0] up_out_data;
  logic [15:0] matrices_out;
  logic [4:0] last_rank;
  logic [4:0] last_sweeps;
  logic [15:0] last_group;

  logic wr_valid;
  logic [4:0] wr_slot;
  logic [3:0] wr_col;
  logic [39:0] wr_norm;
  logic wr_null;
  logic test_mode = 1'b0;

  svd_out dut (.*);

  svd_normtab u_normtab (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_col(wr_col),
    .wr_norm(wr_norm),
    .wr_null(wr_null),
    .rd_valid(nt_rd_valid),
    .rd_ready(nt_rd_ready),
    .rd_slot(nt_rd_slot),
    .rd_col(nt_rd_col),
    .rd_done(nt_rd_done),
    .rd_norm(nt_rd_norm),
    .rd_null(nt_rd_null)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR t=%0d: %s", cycle, what);
  endtask

  // slot contents
  logic [39:0] norm [16][16];
  logic null_flag [16][16];
  int matrix_id [16];
  logic [15:0] group_of [16];
  logic [4:0] rank_of [16];
  logic [4:0] sweeps_of [16];
  int next_id = 1;

  function automatic logic [22:0] recip_of(input logic [39:0] n, input logic z);
    return {n[39:35] ^ {4'b0, z}, n[17:0] ^ n[35:18] ^ {17'b0, z}};
  endfunction

  function automatic logic [63:0] word_of(input int id, input int col, input int part, input int row, input logic [22:0] rs);
    logic [63:0] h;
    h = {32'(id) * 32'h9e3779b1, 32'(col * 131 + part * 17 + row) ^ 32'(rs)};
    return h ^ {h[31:0], h[63:32]} * 64'h2545f4914f6cdd1d;
  endfunction

  // scheduler model: out_* answer a cycle after out_slot
  always @(posedge clk) begin
    out_group <= group_of[out_slot[3:0]];
    out_rank <= rank_of[out_slot[3:0]];
    out_sweeps <= sweeps_of[out_slot[3:0]];
  end

  // norm table writes from the test, one at a time
  logic wr_busy = 0;

  task automatic write_norm(input int slot, input int col, input logic [39:0] n, input logic z);
    wait (!wr_busy);
    wr_busy = 1;
    wr_valid = 1'b1;
    wr_slot = 5'(slot);
    wr_col = 4'(col);
    wr_norm = n;
    wr_null = z;
    @(negedge clk);
    wr_valid = 1'b0;
    wr_busy = 0;
  endtask

  task automatic fill_slot(input int slot);
    for (int c = 0; c < 16; c++) begin
      norm[slot][c] = {8'($urandom), $urandom};
      null_flag[slot][c] = ($urandom_range(7) == 0);
      write_norm(slot, c, norm[slot][c], null_flag[slot][c]);
    end
    matrix_id[slot] = next_id;
    next_id++;
    group_of[slot] = 16'($urandom);
    rank_of[slot] = 5'($urandom);
    sweeps_of[slot] = 5'($urandom);
    slot_done[slot] = 1'b1;
  endtask

  // reciprocal model with a random latency
  int recip_count = 0;
  logic [22:0] recip_result;

  assign recip_in_ready = (recip_count == 0);

  always @(posedge clk) begin
    recip_out_valid <= 1'b0;
    if (!rst_n) begin
      recip_count = 0;
    end else if (recip_count == 1) begin
      recip_out_valid <= 1'b1;
      {recip_out_shift, recip_out_recip} <= recip_result;
      recip_count = 0;
    end else if (recip_count > 1) begin
      recip_count--;
    end else if (recip_in_valid) begin
      recip_result = recip_of(recip_in_norm, recip_in_null);
      recip_count = $urandom_range(64, 2);
    end
  end

  // held request checks
  logic prev_recip_valid;
  logic prev_recip_ready;
  logic [39:0] prev_recip_norm;

  always @(posedge clk) begin
    if (rst_n && prev_recip_valid && !prev_recip_ready && (!recip_in_valid || recip_in_norm != prev_recip_norm))
      fail("recip_in dropped before in_ready");
    prev_recip_valid <= recip_in_valid;
    prev_recip_ready <= recip_in_ready;
    prev_recip_norm <= recip_in_norm;
  end

  // partition model: each column comes back as eight words per partition, in order
  typedef struct {
    int id;
    int col;
    logic [22:0] rs;
    int due;
  } column_t;

  column_t part_q [4][$];
  int part_row [4];
  int out_columns [4];
  int min_delay = 2;
  int max_delay = 25;
  int part_gap_pct = 30;
  int commands = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      part_row[p] = 0;
      out_columns[p] = 0;
    end
  end

  always @(posedge clk) begin
    logic [3:0] valid_next;
    logic [255:0] data_next;
    valid_next = '0;
    data_next = up_out_data;
    if (rst_n && dn_out_valid) begin
      int s;
      s = dn_out_slot;
      commands++;
      if ({dn_out_shift, dn_out_recip} != recip_of(norm[s][dn_out_col], null_flag[s][dn_out_col]))
        fail($sformatf("dn_out slot %0d col %0d carries R/S %h", s, dn_out_col, {dn_out_shift, dn_out_recip}));
      for (int p = 0; p < 4; p++) begin
        column_t c;
        c.id = matrix_id[s];
        c.col = dn_out_col;
        c.rs = {dn_out_shift, dn_out_recip};
        c.due = cycle + $urandom_range(max_delay, min_delay);
        part_q[p].push_back(c);
        out_columns[p]++;
        if (out_columns[p] > OUT_CREDITS) fail($sformatf("partition %0d has %0d columns out", p, out_columns[p]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (part_q[p].size() > 0 && part_q[p][0].due <= cycle && $urandom_range(99) >= part_gap_pct) begin
        valid_next[p] = 1'b1;
        data_next[64 * p +: 64] = word_of(part_q[p][0].id, part_q[p][0].col, p, part_row[p], part_q[p][0].rs);
        part_row[p]++;
        if (part_row[p] == 8) begin
          part_row[p] = 0;
          void'(part_q[p].pop_front());
          out_columns[p]--;
        end
      end
    end
    up_out_valid <= valid_next;
    up_out_data <= data_next;
  end

  // coverage of the restart paths
  int dropped_words = 0;
  int stale_cycles = 0;

  always @(posedge clk) begin
    if (dut.column_drop) dropped_words += $countones(up_out_valid);
    if (dut.stale) stale_cycles++;
  end

  // weight memory side
  int ready_pct = 50;
  int exp_slot = 0;
  int exp_word = 0;
  int words_taken = 0;
  int releases = 0;
  int release_due = -1;
  int release_slot_exp;
  int restart_hold = 0;
  logic prev_valid;
  logic prev_ready;
  logic [63:0] prev_data;
  logic prev_first;
  logic [15:0] prev_group;
  logic [15:0] prev_count;
  logic release_q = 1'b0;
  int release_slot_q;

  always @(negedge clk) begin
    wm_ready = ($urandom_range(99) < ready_pct);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (prev_valid && !prev_ready) begin
        if (!wm_valid) fail("wm_valid dropped before the word was taken");
        if (wm_data != prev_data || wm_first != prev_first || wm_group != prev_group) fail("wm word changed while on offer");
      end
      if (release_valid) begin
        if (release_due != cycle) fail("unexpected release_valid");
        else if (release_slot != 5'(release_slot_exp)) fail($sformatf("release_slot %0d, expected %0d", release_slot, release_slot_exp));
        releases++;
      end else if (release_due == cycle) begin
        fail("release_valid missing");
      end
      // the counters follow release_valid by a cycle
      if (release_q && matrices_out != prev_count + 16'd1) fail("matrices_out did not count the release");
      if (release_q && (last_group != group_of[release_slot_q] || last_rank != rank_of[release_slot_q] || last_sweeps != sweeps_of[release_slot_q]))
        fail("last_* do not match the released matrix");
      release_q <= release_valid;
      release_slot_q <= release_slot_exp;
      if (wm_valid && wm_ready) begin
        int col;
        int part;
        int row;
        logic [63:0] want;
        col = exp_word / 32;
        part = exp_word / 8 % 4;
        row = exp_word % 8;
        want = word_of(matrix_id[exp_slot], col, part, row, recip_of(norm[exp_slot][col], null_flag[exp_slot][col]));
        if (wm_data != want) fail($sformatf("slot %0d word %0d: %h, expected %h", exp_slot, exp_word, wm_data, want));
        if (wm_first != (exp_word == 0)) fail($sformatf("wm_first %0d on word %0d", wm_first, exp_word));
        if (wm_group != group_of[exp_slot]) fail($sformatf("wm_group %h, expected %h", wm_group, group_of[exp_slot]));
        words_taken++;
        exp_word++;
        if (restart_hold == 1) begin
          restart_hold = 0;
          exp_slot = 0;
          exp_word = 0;
        end else if (exp_word == 512) begin
          release_due = cycle + 1;
          release_slot_exp = exp_slot;
          slot_done[exp_slot] <= 1'b0;
          exp_word = 0;
          exp_slot = (exp_slot + 1) % 16;
        end
      end
    end
    prev_valid <= wm_valid;
    prev_ready <= wm_ready;
    prev_data <= wm_data;
    prev_first <= wm_first;
    prev_group <= wm_group;
    prev_count <= matrices_out;
  end

  task automatic do_restart();
    restart = 1'b1;
    // the word on offer belongs to the dropped matrix, then the count starts again
    if (wm_valid) restart_hold = 1;
    else begin
      exp_slot = 0;
      exp_word = 0;
    end
    @(negedge clk);
    restart = 1'b0;
    slot_done = '0;
  endtask

  task automatic wait_words(input int n);
    int target;
    int guard;
    target = words_taken + n;
    guard = 0;
    while (words_taken < target && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (words_taken < target) fail("timeout waiting for output words");
  endtask

  task automatic wait_releases(input int n);
    int guard;
    guard = 0;
    while (releases < n && guard < 400000) begin
      @(negedge clk);
      guard++;
    end
    if (releases < n) fail($sformatf("timeout waiting for release %0d", n));
  endtask

  // refills every slot that has left, as the scheduler would
  bit refill = 1;

  always @(negedge clk) begin
    if (rst_n && refill) begin
      for (int s = 0; s < 16; s++) begin
        if (!slot_done[s] && restart_hold == 0) begin
          fill_slot(s);
          break;
        end
      end
    end
  end

  initial begin
    int seed;
    int start;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    rst_n = 1'b0;
    restart = 1'b0;
    slot_done = '0;
    wr_valid = 1'b0;
    wr_slot = '0;
    wr_col = '0;
    wr_norm = '0;
    wr_null = 1'b0;
    for (int s = 0; s < 16; s++) begin
      group_of[s] = '0;
      rank_of[s] = '0;
      sweeps_of[s] = '0;
      matrix_id[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    refill = 0;
    fill_slot(0);
    refill = 1;

    // random back-pressure, twenty matrices
    wait_releases(20);

    // no back-pressure
    ready_pct = 100;
    start = cycle;
    wait_releases(24);
    $display("out_tb: %0d cycles per matrix without back-pressure", (cycle - start) / 4);

    // restart with a word on offer in the middle of a column
    ready_pct = 50;
    wait_words(300);
    ready_pct = 0;
    repeat (30) @(negedge clk);
    if (!wm_valid) fail("no word on offer before the restart");
    refill = 0;
    do_restart();
    repeat (100) @(negedge clk);
    if (out_slot != 0) fail("out_slot not back to 0 after restart");
    ready_pct = 50;
    wait_words(1);
    repeat (50) @(negedge clk);
    if (wm_valid) fail("words of the dropped matrix still sent");
    refill = 1;
    wait_releases(releases + 3);

    // restart while a column is out to the partitions and the next one waits for its reciprocal
    wait (dn_out_valid);
    wait (recip_in_valid && recip_in_ready);
    @(negedge clk);
    refill = 0;
    do_restart();
    repeat (40) @(negedge clk);
    refill = 1;
    wait_releases(releases + 2);

    // restart while words stream with wm_ready high
    ready_pct = 100;
    wait_words(700);
    refill = 0;
    do_restart();
    repeat (40) @(negedge clk);
    refill = 1;
    wait_releases(releases + 2);

    // restart with the last word of a matrix on offer: no release for it
    ready_pct = 100;
    forever begin
      @(negedge clk);
      #1;
      if (exp_word == 511) break;
    end
    ready_pct = 0;
    wm_ready = 1'b0;
    wait (wm_valid);
    @(negedge clk);
    refill = 0;
    do_restart();
    repeat (20) @(negedge clk);
    ready_pct = 100;
    wait_words(1);
    repeat (20) @(negedge clk);
    refill = 1;
    ready_pct = 70;
    wait_releases(releases + 2);

    repeat (50) @(negedge clk);
    if (dropped_words == 0 || stale_cycles == 0) fail($sformatf("restart paths not reached: %0d dropped words, %0d stale cycles", dropped_words, stale_cycles));
    if (errors == 0) $display("out_tb PASS (%0d words, %0d matrices, %0d column commands, %0d words dropped after restart)", words_taken, releases, commands, dropped_words);
    else $display("out_tb FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("out_tb FAIL (timeout)");
    $finish;
  end

endmodule
