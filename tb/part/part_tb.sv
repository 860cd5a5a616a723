module part_tb;
  import svd_pkg::*;

  localparam int MAX_OPS = 16384;
  localparam int TIMEOUT = 20000;
  localparam logic [3:0] KIND_ITEM = 4'd1;
  localparam logic [3:0] KIND_BARRIER = 4'd2;
  localparam logic [3:0] KIND_END = 4'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] part_id = 2'd1;

  always #0.5 clk = !clk;

  logic dn_cmd_valid = 1'b0;
  logic dn_cmd_rotate = 1'b0;
  logic [SLOT_W-1:0] dn_cmd_slot = '0;
  logic [COL_W-1:0] dn_cmd_p = '0;
  logic [COL_W-1:0] dn_cmd_q = '0;
  logic dn_cmd_swap = 1'b0;
  logic [COEF_W-1:0] dn_cmd_c = '0;
  logic [COEF_W-1:0] dn_cmd_sre = '0;
  logic [COEF_W-1:0] dn_cmd_sim = '0;
  logic dn_load_valid = 1'b0;
  logic [1:0] dn_load_part = '0;
  logic [SLOT_W-1:0] dn_load_slot = '0;
  logic [COL_W-1:0] dn_load_col = '0;
  logic [PAIR_W-1:0] dn_load_row = '0;
  logic [WORD_W-1:0] dn_load_data = '0;
  logic dn_out_valid = 1'b0;
  logic [SLOT_W-1:0] dn_out_slot = '0;
  logic [COL_W-1:0] dn_out_col = '0;
  logic [RECIP_W-1:0] dn_out_recip = '0;
  logic [SHIFT_W-1:0] dn_out_shift = '0;
  logic up_cmd_done;
  logic up_sum_valid;
  logic [PART_SUM_W-1:0] up_sum_data;
  logic up_load_done;
  logic up_out_valid;
  logic [WORD_W-1:0] up_out_data;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  svd_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_cmd_done(up_cmd_done),
    .up_sum_valid(up_sum_valid),
    .up_sum_data(up_sum_data),
    .up_load_done(up_load_done),
    .up_out_valid(up_out_valid),
    .up_out_data(up_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  logic [127:0] load_ops [MAX_OPS];
  logic [127:0] cmd_ops [MAX_OPS];
  logic [127:0] out_ops [MAX_OPS];
  logic [PART_SUM_W-1:0] sum_expect [MAX_OPS];
  logic [WORD_W-1:0] word_expect [MAX_OPS];
  int n_load;
  int n_cmd;
  int n_out;
  int n_sum;
  int n_word;
  int stall;

  initial begin
    int fd;
    int got;
    fd = $fopen("counts.txt", "r");
    if (fd == 0) begin
      $fatal(1, "counts.txt missing, run part_golden.py first");
    end
    got = $fscanf(fd, "%d %d %d %d %d", n_load, n_cmd, n_out, n_sum, n_word);
    $fclose(fd);
    if (got != 5 || n_load > MAX_OPS || n_cmd > MAX_OPS || n_out > MAX_OPS
        || n_sum > MAX_OPS || n_word > MAX_OPS || n_load == 0) begin
      $fatal(1, "bad counts.txt");
    end
    $readmemh("load.hex", load_ops, 0, n_load - 1);
    $readmemh("cmd.hex", cmd_ops, 0, n_cmd - 1);
    $readmemh("out.hex", out_ops, 0, n_out - 1);
    if (n_sum > 0) begin
      $readmemh("sums.hex", sum_expect, 0, n_sum - 1);
    end
    $readmemh("words.hex", word_expect, 0, n_word - 1);
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if ($value$plusargs("part=%d", got)) begin
      part_id = 2'(got);
    end
  end

  // channel state
  int load_ptr = 0;
  int cmd_ptr = 0;
  int out_ptr = 0;
  int cmd_busy = 0;
  int load_busy = 0;
  int out_busy = 0;
  int out_words_in_col = 0;
  int sums_due = 0;
  int sums_seen = 0;
  int words_due = 0;
  int words_seen = 0;
  int errors = 0;
  int cycle = 0;
  int idle = 0;
  int steps = 0;

  // figures
  int first_cmd_at = -1;
  int first_done_at = -1;
  int first_sum_at = -1;
  int first_out_at = -1;
  int first_word_at = -1;
  int first_load_at = -1;
  int first_load_done_at = -1;
  int last_done_at = -1;
  int done_gap_min = 1000;
  int done_gap_16 = 0;
  int dones = 0;

  function automatic logic [3:0] kind_of(input logic [127:0] op);
    return op[127:124];
  endfunction

  // coverage of the cases the arbiter and scoreboard exist for
  int load_held = 0;
  int out_held = 0;
  int clashes = 0;
  int same_column_follow = 0;
  int prev_start_at = -100;
  logic prev_rotate = 1'b0;
  logic [3:0] prev_slot = '0;
  logic [3:0] prev_p = '0;
  logic [3:0] prev_q = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_ctrl.load_count != 0 && dut.u_ctrl.bank_busy[dut.u_ctrl.load_bank]) begin
        load_held++;
      end
      if (dut.u_ctrl.out_count != 0 && dut.u_ctrl.bank_busy[dut.u_ctrl.out_bank]) begin
        out_held++;
      end
      if (dut.u_ctrl.clash) begin
        clashes++;
      end
      if (dut.u_ctrl.seq_valid && dut.u_ctrl.seq_k == 0) begin
        logic [1:0] e;
        e = dut.u_ctrl.seq_entry;
        if (prev_rotate && cycle - prev_start_at == 16 && dut.u_ctrl.entry_slot[e] == prev_slot
            && (dut.u_ctrl.entry_p[e] == prev_p || dut.u_ctrl.entry_p[e] == prev_q
                || dut.u_ctrl.entry_q[e] == prev_p || dut.u_ctrl.entry_q[e] == prev_q)) begin
          same_column_follow++;
        end
        prev_start_at = cycle;
        prev_rotate = dut.u_ctrl.entry_rotate[e];
        prev_slot = dut.u_ctrl.entry_slot[e];
        prev_p = dut.u_ctrl.entry_p[e];
        prev_q = dut.u_ctrl.entry_q[e];
      end
    end
  end

  always @(posedge clk) begin
    logic quiet;
    logic progress;
    cycle++;
    if (cycle == 5) begin
      rst_n <= 1'b1;
    end
    progress = 1'b0;
    dn_cmd_valid <= 1'b0;
    dn_load_valid <= 1'b0;
    dn_out_valid <= 1'b0;

    if (rst_n) begin
      // returns
      if (up_cmd_done) begin
        cmd_busy--;
        dones++;
        progress = 1'b1;
        if (first_done_at < 0) begin
          first_done_at = cycle;
        end
        if (last_done_at >= 0) begin
          if (cycle - last_done_at < done_gap_min) begin
            done_gap_min = cycle - last_done_at;
          end
          if (cycle - last_done_at == 16) begin
            done_gap_16++;
          end
        end
        last_done_at = cycle;
      end
      if (up_load_done) begin
        if (first_load_done_at < 0) begin
          first_load_done_at = cycle;
        end
        load_busy--;
        progress = 1'b1;
      end
      if (up_sum_valid) begin
        progress = 1'b1;
        if (first_sum_at < 0) begin
          first_sum_at = cycle;
        end
        if (sums_seen >= sums_due) begin
          $display("error: unexpected sum %h at cycle %0d", up_sum_data, cycle);
          errors++;
        end else if (up_sum_data !== sum_expect[sums_seen]) begin
          $display("error: sum %0d (eval %0d field %0d) is %h, expected %h", sums_seen,
                   sums_seen / 4, sums_seen % 4, up_sum_data, sum_expect[sums_seen]);
          errors++;
        end
        sums_seen++;
      end
      if (up_out_valid) begin
        progress = 1'b1;
        if (first_word_at < 0) begin
          first_word_at = cycle;
        end
        if (words_seen >= words_due) begin
          $display("error: unexpected word %h at cycle %0d", up_out_data, cycle);
          errors++;
        end else if (up_out_data !== word_expect[words_seen]) begin
          $display("error: word %0d (column %0d row pair %0d) is %h, expected %h", words_seen,
                   words_seen / 8, words_seen % 8, up_out_data, word_expect[words_seen]);
          errors++;
        end
        words_seen++;
        out_words_in_col++;
        if (out_words_in_col == 8) begin
          out_words_in_col = 0;
          out_busy--;
        end
      end

      // step barrier: every channel waits, nothing outstanding
      quiet = cmd_busy == 0 && load_busy == 0 && out_busy == 0 && sums_seen == sums_due
              && words_seen == words_due;
      if (quiet && kind_of(load_ops[load_ptr]) == KIND_BARRIER
          && kind_of(cmd_ops[cmd_ptr]) == KIND_BARRIER
          && kind_of(out_ops[out_ptr]) == KIND_BARRIER) begin
        load_ptr++;
        cmd_ptr++;
        out_ptr++;
        steps++;
        progress = 1'b1;
      end

      // issue
      if (kind_of(load_ops[load_ptr]) == KIND_ITEM && load_busy < LOAD_CREDITS
          && $urandom_range(99) >= stall) begin
        logic [127:0] op;
        op = load_ops[load_ptr];
        dn_load_valid <= 1'b1;
        dn_load_part <= op[123:122];
        dn_load_slot <= op[121:117];
        dn_load_col <= op[116:113];
        dn_load_row <= op[112:110];
        dn_load_data <= op[63:0];
        if (op[123:122] == part_id) begin
          load_busy++;
          if (first_load_at < 0) begin
            first_load_at = cycle;
          end
        end
        load_ptr++;
        progress = 1'b1;
      end
      if (kind_of(cmd_ops[cmd_ptr]) == KIND_ITEM && cmd_busy < CMD_CREDITS
          && $urandom_range(99) >= stall) begin
        logic [127:0] op;
        op = cmd_ops[cmd_ptr];
        dn_cmd_valid <= 1'b1;
        dn_cmd_rotate <= op[123];
        dn_cmd_slot <= op[122:118];
        dn_cmd_p <= op[117:114];
        dn_cmd_q <= op[113:110];
        dn_cmd_swap <= op[109];
        dn_cmd_c <= op[107:90];
        dn_cmd_sre <= op[89:72];
        dn_cmd_sim <= op[71:54];
        if (!op[123]) begin
          sums_due += 4;
        end
        if (first_cmd_at < 0) begin
          first_cmd_at = cycle;
        end
        cmd_busy++;
        cmd_ptr++;
        progress = 1'b1;
      end
      if (kind_of(out_ops[out_ptr]) == KIND_ITEM && out_busy < OUT_CREDITS
          && $urandom_range(99) >= stall) begin
        logic [127:0] op;
        op = out_ops[out_ptr];
        dn_out_valid <= 1'b1;
        dn_out_slot <= op[123:119];
        dn_out_col <= op[118:115];
        dn_out_recip <= op[114:97];
        dn_out_shift <= op[96:92];
        if (first_out_at < 0) begin
          first_out_at = cycle;
        end
        words_due += 8;
        out_busy++;
        out_ptr++;
        progress = 1'b1;
      end

      // end of program
      if (quiet && kind_of(load_ops[load_ptr]) == KIND_END && kind_of(cmd_ops[cmd_ptr]) == KIND_END
          && kind_of(out_ops[out_ptr]) == KIND_END) begin
        if (sums_seen != n_sum || words_seen != n_word) begin
          $display("error: %0d of %0d sums and %0d of %0d words seen", sums_seen, n_sum,
                   words_seen, n_word);
          errors++;
        end
        $display("steps %0d, cycles %0d, evaluations %0d, words %0d", steps, cycle, sums_seen / 4,
                 words_seen);
        // testbench cycles include its own output and input register
        $display("latency: command to up_cmd_done %0d, command to first up_sum %0d, %s %0d, %s %0d",
                 first_done_at - first_cmd_at - 2, first_sum_at - first_cmd_at - 2,
                 "output to first word", first_word_at - first_out_at - 2,
                 "load to up_load_done", first_load_done_at - first_load_at - 2);
        $display("up_cmd_done spacing: minimum %0d, %0d of %0d at 16 cycles", done_gap_min,
                 done_gap_16, dones - 1);
        $display("coverage: load held by a busy bank %0d cycles, output held %0d, %s %0d, %s %0d",
                 load_held, out_held, "clashes", clashes,
                 "same columns 16 cycles after a rotation", same_column_follow);
        if (errors != 0) begin
          $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
      end

      idle = progress ? 0 : idle + 1;
      if (idle > TIMEOUT) begin
        $fatal(1, "FAIL: no progress for %0d cycles (load %0d cmd %0d out %0d)", TIMEOUT,
               load_ptr, cmd_ptr, out_ptr);
      end
    end
  end

endmodule
