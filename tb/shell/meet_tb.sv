`timescale 1ps / 1ps

module meet_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #452 clk = ~clk;
  always #5000 pclk = ~pclk;

  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // registers
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic run;
  logic [1:0] position;
  logic chain_head;
  logic chain_middle;
  logic chain_tail;
  logic [4:0] thresh;
  logic [31:0] null_level;
  logic [4:0] sweep_limit;
  logic [4:0] slots_used = 5'd3;
  logic [15:0] restarts = 16'd40;
  logic [15:0] matrices_in = 16'd7;
  logic [15:0] status_out = 16'd5;
  logic chain_error = 1'b0;
  logic group_gap_pulse = 1'b0;
  logic watchdog = 1'b0;

  svd_regs u_regs (
    .pclk(pclk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .clk(clk), .rst_n(rst_n),
    .run(run), .position(position), .chain_head(chain_head), .chain_middle(chain_middle), .chain_tail(chain_tail),
    .thresh(thresh), .null_level(null_level), .sweep_limit(sweep_limit),
    .quiet(1'b0), .group_agreed(1'b1), .slots_used(slots_used), .next_group(16'h1234),
    .restarts(restarts), .matrices_in(matrices_in), .matrices_out(status_out),
    .last_rank(5'd0), .last_sweeps(5'd0), .last_group(16'd0),
    .chain_error(chain_error), .group_gap(group_gap_pulse), .watchdog(watchdog)
  );

  // estimator port
  logic est_valid = 1'b0;
  logic est_ready;
  logic [WORD_W-1:0] est_data = '0;
  logic est_first = 1'b0;
  logic [GROUP_W-1:0] est_group = '0;
  logic restart = 1'b0;
  logic loaded_valid;
  logic [SLOT_W-1:0] loaded_slot;
  logic [15:0] loaded_matrix;
  logic [GROUP_W-1:0] loaded_group;
  logic seen_valid;
  logic [GROUP_W-1:0] seen_group;
  logic base_taken;
  logic [GROUP_W-1:0] base_group;
  logic group_gap;
  logic dn_load_valid;
  logic [1:0] dn_load_part;
  logic [SLOT_W-1:0] dn_load_slot;
  logic [COL_W-1:0] dn_load_col;
  logic [PAIR_W-1:0] dn_load_row;
  logic [WORD_W-1:0] dn_load_data;
  logic [PARTS-1:0] up_load_done = '0;

  svd_load u_load (
    .clk(clk), .rst_n(rst_n),
    .est_valid(est_valid), .est_ready(est_ready), .est_data(est_data), .est_first(est_first), .est_group(est_group),
    .load_enable(1'b1), .group_mode(2'd1), .group_base(16'd100), .restart(restart), .slot_free('1),
    .loaded_valid(loaded_valid), .loaded_slot(loaded_slot), .loaded_matrix(loaded_matrix),
    .loaded_group(loaded_group), .seen_valid(seen_valid), .seen_group(seen_group),
    .base_taken(base_taken), .base_group(base_group), .group_gap(group_gap),
    .dn_load_valid(dn_load_valid), .dn_load_part(dn_load_part), .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col), .dn_load_row(dn_load_row), .dn_load_data(dn_load_data),
    .up_load_done(up_load_done)
  );

  // weight memory port
  logic wm_valid;
  logic wm_ready = 1'b0;
  logic [WORD_W-1:0] wm_data;
  logic wm_first;
  logic [GROUP_W-1:0] wm_group;
  logic [SLOTS-1:0] slot_done = '0;
  logic [SLOT_W-1:0] out_slot;
  logic release_valid;
  logic [SLOT_W-1:0] release_slot;
  logic nt_rd_valid;
  logic nt_rd_ready;
  logic [SLOT_W-1:0] nt_rd_slot;
  logic [COL_W-1:0] nt_rd_col;
  logic nt_rd_done;
  logic [SUM_W-1:0] nt_rd_norm;
  logic nt_rd_null;
  logic recip_in_valid;
  logic recip_in_ready;
  logic [SUM_W-1:0] recip_in_norm;
  logic recip_in_null;
  logic recip_out_valid;
  logic [RECIP_W-1:0] recip_out_recip;
  logic [SHIFT_W-1:0] recip_out_shift;
  logic dn_out_valid;
  logic [SLOT_W-1:0] dn_out_slot;
  logic [COL_W-1:0] dn_out_col;
  logic [RECIP_W-1:0] dn_out_recip;
  logic [SHIFT_W-1:0] dn_out_shift;
  logic [PARTS-1:0] up_out_valid = '0;
  logic [PARTS*WORD_W-1:0] up_out_data = '0;
  logic [15:0] matrices_out;
  logic [4:0] last_rank;
  logic [4:0] last_sweeps;
  logic [GROUP_W-1:0] last_group;
  logic nt_write = 1'b0;
  logic [SLOT_W-1:0] nt_slot = '0;
  logic [COL_W-1:0] nt_col = '0;
  logic [SUM_W-1:0] nt_norm = '0;

  svd_out u_out (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .wm_valid(wm_valid), .wm_ready(wm_ready), .wm_data(wm_data), .wm_first(wm_first), .wm_group(wm_group),
    .restart(restart), .slot_done(slot_done), .out_slot(out_slot), .out_group(16'd77), .out_rank(5'd16),
    .out_sweeps(5'd3), .release_valid(release_valid), .release_slot(release_slot),
    .nt_rd_valid(nt_rd_valid), .nt_rd_ready(nt_rd_ready), .nt_rd_slot(nt_rd_slot), .nt_rd_col(nt_rd_col),
    .nt_rd_done(nt_rd_done), .nt_rd_norm(nt_rd_norm), .nt_rd_null(nt_rd_null),
    .recip_in_valid(recip_in_valid), .recip_in_ready(recip_in_ready), .recip_in_norm(recip_in_norm),
    .recip_in_null(recip_in_null), .recip_out_valid(recip_out_valid), .recip_out_recip(recip_out_recip),
    .recip_out_shift(recip_out_shift),
    .dn_out_valid(dn_out_valid), .dn_out_slot(dn_out_slot), .dn_out_col(dn_out_col), .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift), .up_out_valid(up_out_valid), .up_out_data(up_out_data),
    .matrices_out(matrices_out), .last_rank(last_rank), .last_sweeps(last_sweeps), .last_group(last_group)
  );

  svd_recip u_recip (
    .clk(clk), .rst_n(rst_n), .in_valid(recip_in_valid), .in_ready(recip_in_ready), .in_norm(recip_in_norm),
    .in_null(recip_in_null), .out_valid(recip_out_valid), .out_recip(recip_out_recip), .out_shift(recip_out_shift)
  );

  svd_normtab u_out_table (
    .clk(clk), .rst_n(rst_n), .wr_valid(nt_write), .wr_slot(nt_slot), .wr_col(nt_col), .wr_norm(nt_norm),
    .wr_null(1'b0), .rd_valid(nt_rd_valid), .rd_ready(nt_rd_ready), .rd_slot(nt_rd_slot), .rd_col(nt_rd_col),
    .rd_done(nt_rd_done), .rd_norm(nt_rd_norm), .rd_null(nt_rd_null)
  );

  // norm table on its own
  logic wr_valid = 1'b0;
  logic [SLOT_W-1:0] wr_slot = '0;
  logic [COL_W-1:0] wr_col = '0;
  logic [SUM_W-1:0] wr_norm = '0;
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic [SLOT_W-1:0] rd_slot = '0;
  logic [COL_W-1:0] rd_col = '0;
  logic rd_done;
  logic [SUM_W-1:0] rd_norm;
  logic rd_null;

  svd_normtab u_table (
    .clk(clk), .rst_n(rst_n), .wr_valid(wr_valid), .wr_slot(wr_slot), .wr_col(wr_col), .wr_norm(wr_norm),
    .wr_null(1'b0), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_slot(rd_slot), .rd_col(rd_col),
    .rd_done(rd_done), .rd_norm(rd_norm), .rd_null(rd_null)
  );

  string name = "";
  bit corrupt = 1'b0;
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s at cycle %0d: %s", name, cycle, what);
    end
  endtask

  // APB host, driving and sampling at the falling edge of pclk
  logic [31:0] rdata;
  bit slverr;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits < 40) begin
      waits++;
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr);
    apb_access(1'b0, addr, '0);
  endtask

  // the clk cycle in which the core side performs the access
  task automatic wait_access();
    @(negedge clk);
    while (!u_regs.access) @(negedge clk);
  endtask

  task automatic core_pulse(ref logic which);
    @(negedge clk);
    which = 1'b1;
    @(negedge clk);
    which = 1'b0;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge pclk);
  endtask

  // ERROR written with 1 in the cycle that the core pulses the same bit
  task automatic case_error_clear();
    core_pulse(chain_error);
    core_pulse(watchdog);
    apb_read(12'h018);
    check(rdata == 32'h5, "bits not set before the write");
    fork
      apb_access(1'b1, 12'h018, 32'h5);
      begin
        wait_access();
        watchdog = !corrupt;
        @(negedge clk);
        watchdog = 1'b0;
      end
    join
    apb_read(12'h018);
    check(!slverr && rdata == 32'h4, $sformatf("ERROR reads %h after a clearing write met a pulse", rdata));
  endtask

  // ERROR read in the cycle that the core pulses a bit
  task automatic case_error_read();
    if (corrupt) core_pulse(chain_error);
    fork
      apb_read(12'h018);
      begin
        wait_access();
        chain_error = !corrupt;
        @(negedge clk);
        chain_error = 1'b0;
      end
    join
    check(rdata == 32'h0, $sformatf("read in the pulse cycle returned %h", rdata));
    apb_read(12'h018);
    check(rdata == 32'h1, "pulse not kept");
  endtask

  // STATUS, RESTARTS and MATRICES read in the cycle that the core updates them
  task automatic case_counter_read();
    logic [31:0] want [3];
    logic [11:0] addr [3];
    want[0] = {16'h1234, 7'b0, 5'd3, 1'b1, 1'b0, 1'b0, 1'b0};
    want[1] = 32'd40;
    want[2] = {16'd5, 16'd7};
    addr[0] = 12'h014;
    addr[1] = 12'h01C;
    addr[2] = 12'h020;
    for (int k = 0; k < 3; k++) begin
      fork
        apb_read(addr[k]);
        begin
          wait_access();
          // a core flop changes just after the edge; the corrupted input changes one an edge early
          if (corrupt && k == 1) restarts = restarts + 16'd1;
          else begin
            @(posedge clk);
            #1;
          end
          case (k)
            0: slots_used = slots_used + 5'd1;
            1: if (!corrupt) restarts = restarts + 16'd1;
            default: matrices_in = matrices_in + 16'd1;
          endcase
        end
      join
      check(!slverr && rdata == want[k], $sformatf("read of %h in its update cycle returned %h, want %h", addr[k],
                                                   rdata, want[k]));
    end
    apb_read(12'h01C);
    check(rdata == 32'd41, $sformatf("RESTARTS reads %0d after its update", rdata));
  endtask

  // a write to a read-only counter in the cycle that the core updates it
  task automatic case_counter_write();
    fork
      apb_access(1'b1, 12'h01C, 32'hffff);
      begin
        wait_access();
        @(posedge clk);
        #1;
        restarts = restarts + (corrupt ? 16'd2 : 16'd1);
      end
    join
    check(!slverr, "write to RESTARTS ended with pslverr");
    apb_read(12'h01C);
    check(rdata == 32'd41, $sformatf("RESTARTS reads %h after a write in its update cycle", rdata));
  endtask

  // CTRL written with RUN = 1 while RUN is 1
  int run_low_cycles = 0;
  bit watch_run = 1'b0;

  always @(posedge clk) begin
    if (watch_run && !run) run_low_cycles++;
  end

  task automatic case_run_held();
    apb_access(1'b1, 12'h004, 32'h1);
    check(run && position == POS_SINGLE, "RUN not set");
    watch_run = 1'b1;
    apb_access(1'b1, 12'h004, corrupt ? 32'h6 : 32'h7);
    repeat (20) @(negedge clk);
    watch_run = 1'b0;
    check(run_low_cycles == 0, $sformatf("RUN low for %0d cycles", run_low_cycles));
    check(position == POS_SINGLE && !chain_tail, "POSITION taken while RUN was 1");
  endtask

  // CTRL written with RUN = 1 and a position while RUN is 0
  int run_rose = -1;
  int position_changed = -1;

  always @(posedge clk) begin
    #1;
    if (rst_n && run && run_rose < 0) run_rose = cycle;
    if (rst_n && chain_tail && position == POS_TAIL && position_changed < 0) position_changed = cycle;
  end

  task automatic case_run_position();
    if (corrupt) apb_access(1'b1, 12'h004, 32'h6);
    apb_access(1'b1, 12'h004, 32'h7);
    check(run_rose >= 0 && run_rose == position_changed,
          $sformatf("RUN rose in cycle %0d, position changed in cycle %0d", run_rose, position_changed));
  endtask

  // estimator: every word of a frame offered back to back; load words come back after a delay
  int credit_delay = 3;
  int moved = 0;
  int loads = 0;
  int load_words_after = 0;
  int gaps = 0;
  bit count_load_words = 1'b0;

  int credit_due [PARTS][$];

  always @(posedge clk) begin
    logic [PARTS-1:0] done;
    if (rst_n && est_valid && est_ready) moved++;
    if (rst_n && loaded_valid) loads++;
    if (rst_n && group_gap) gaps++;
    if (rst_n && dn_load_valid && count_load_words) load_words_after++;
    if (rst_n && dn_load_valid) credit_due[dn_load_part].push_back(cycle + credit_delay);
    done = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
        void'(credit_due[p].pop_front());
        done[p] = 1'b1;
      end
    end
    up_load_done <= done;
  end

  // offers one frame; restart is pulsed after 'cut' words have moved, or never for -1
  int ready_low_after = 0;

  task automatic offer_frame(input int group, input int cut);
    int base;
    bit cut_done;
    base = moved;
    cut_done = 1'b0;
    est_group = 16'(group);
    @(negedge clk);
    est_valid = 1'b1;
    while (moved - base < WORDS_PER_MATRIX) begin
      est_first = (moved == base);
      est_data = {16'(moved - base), 16'(group), 32'h0001_0001};
      @(negedge clk);
      if (cut_done && !est_ready) ready_low_after++;
      if (!cut_done && cut >= 0 && moved - base >= cut) begin
        cut_done = 1'b1;
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        count_load_words = 1'b1;
        if (!est_ready) ready_low_after++;
      end
    end
    est_valid = 1'b0;
    est_first = 1'b0;
    repeat (4) @(negedge clk);
    count_load_words = 1'b0;
  endtask

  // a restart in the middle of a frame
  task automatic case_load_restart();
    offer_frame(100, corrupt ? -1 : 200);
    repeat (40) @(negedge clk);
    check(loads == 0, $sformatf("%0d matrices loaded from a frame cut by a restart", loads));
    check(load_words_after == 0, $sformatf("%0d load words after the restart", load_words_after));
    check(ready_low_after == 1, $sformatf("est_ready low for %0d cycles after the restart", ready_low_after));
    loads = 0;
    offer_frame(100, -1);
    repeat (40) @(negedge clk);
    check(loads == 1 && loaded_matrix == 16'd0 && loaded_group == 16'd100 && loaded_slot == 5'd0,
          "next frame not loaded as matrix 0");
  endtask

  // a restart in the cycle that a frame's first word, of a group that does not follow, is taken
  task automatic case_load_restart_start();
    offer_frame(100, -1);
    est_group = 16'd105;
    est_first = 1'b1;
    est_data = '0;
    @(negedge clk);
    est_valid = 1'b1;
    while (!est_ready) @(negedge clk);
    @(negedge clk);
    est_valid = 1'b0;
    est_first = 1'b0;
    if (corrupt) @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (10) @(negedge clk);
    check(gaps == 0, "group gap beside the restart");
    check(!seen_valid, "frame start seen beside the restart");
  endtask

  // a restart while the last load words of a frame are still being written
  task automatic case_load_restart_pending();
    int last_moved;
    credit_delay = 12;
    fork
      offer_frame(100, -1);
      begin
        while (moved < WORDS_PER_MATRIX) @(negedge clk);
        repeat (corrupt ? 30 : 2) @(negedge clk);
        check(u_load.pending || corrupt, "frame not waiting for its load words");
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
      end
    join
    last_moved = moved;
    repeat (40) @(negedge clk);
    check(loads == 0, "matrix loaded after a restart during its last writes");
    offer_frame(100, -1);
    repeat (40) @(negedge clk);
    check(loads == 1 && loaded_matrix == 16'd0, "next frame not loaded as matrix 0");
  endtask

  // partitions: eight words of each partition a few cycles after the column command
  always @(posedge clk) begin
    if (rst_n && dn_out_valid) begin
      fork
        automatic int col = dn_out_col;
        begin
          repeat (4) @(posedge clk);
          for (int row = 0; row < PAIRS; row++) begin
            up_out_valid <= '1;
            for (int p = 0; p < PARTS; p++) up_out_data[p*WORD_W+:WORD_W] <= {16'(col), 16'(p), 16'(row), 16'hbeef};
            @(posedge clk);
          end
          up_out_valid <= '0;
        end
      join_none
    end
  end

  int taken = 0;
  int first_taken = 0;
  int releases = 0;

  always @(posedge clk) begin
    if (rst_n && wm_valid && wm_ready) begin
      taken++;
      if (wm_first) first_taken++;
    end
    if (rst_n && release_valid) releases++;
  end

  task automatic fill_norms();
    for (int c = 0; c < COLS; c++) begin
      @(negedge clk);
      nt_write = 1'b1;
      nt_slot = '0;
      nt_col = 4'(c);
      nt_norm = 40'h40_0000 + 40'(c);
    end
    @(negedge clk);
    nt_write = 1'b0;
  endtask

  task automatic out_until(input int count);
    wm_ready = 1'b1;
    while (taken < count) @(negedge clk);
    wm_ready = 1'b0;
    while (!wm_valid) @(negedge clk);
  endtask

  task automatic out_restart();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    slot_done = '0;
  endtask

  // a word on offer, not taken, when a restart comes
  task automatic case_out_restart_offer();
    logic [WORD_W-1:0] held;
    int moved_then;
    bit kept;
    fill_norms();
    slot_done[0] = 1'b1;
    out_until(100);
    held = wm_data;
    if (!corrupt) out_restart();
    kept = 1'b1;
    repeat (30) begin
      @(negedge clk);
      if (!wm_valid || wm_data != held || wm_first) kept = 1'b0;
    end
    check(kept, "offered word not held across the restart");
    moved_then = taken;
    wm_ready = 1'b1;
    repeat (300) @(negedge clk);
    check(taken == moved_then + 1, $sformatf("%0d words left after the restart", taken - moved_then));
    if (corrupt) out_restart();
    repeat (40) @(negedge clk);
    first_taken = 0;
    moved_then = taken;
    slot_done[0] = 1'b1;
    repeat (300) @(negedge clk);
    check(taken > moved_then && first_taken == 1, "next matrix did not start with wm_first");
  endtask

  // a word taken in the cycle of a restart
  task automatic case_out_restart_taken();
    int moved_then;
    fill_norms();
    slot_done[0] = 1'b1;
    out_until(150);
    moved_then = taken;
    wm_ready = 1'b1;
    if (corrupt) @(negedge clk);
    out_restart();
    repeat (300) @(negedge clk);
    check(taken == moved_then + 1, $sformatf("%0d words after the restart, want the one taken with it",
                                             taken - moved_then));
  endtask

  // the last word of a matrix on offer when a restart comes
  task automatic case_out_restart_last();
    fill_norms();
    slot_done[0] = 1'b1;
    out_until(WORDS_PER_MATRIX - 1);
    if (!corrupt) out_restart();
    repeat (10) @(negedge clk);
    wm_ready = 1'b1;
    repeat (20) @(negedge clk);
    if (corrupt) out_restart();
    repeat (10) @(negedge clk);
    check(taken == WORDS_PER_MATRIX, $sformatf("%0d words taken", taken));
    check(releases == 0 && matrices_out == 16'd0 && last_group == 16'd0,
          "matrix cut by the restart counted as output");
  endtask

  task automatic table_write(input int col, input logic [SUM_W-1:0] value);
    wr_valid = 1'b1;
    wr_slot = 5'd3;
    wr_col = 4'(col);
    wr_norm = value;
  endtask

  // a read and a write of one slot and column in one cycle
  task automatic case_table_same_cycle();
    int accepted;
    int done_at;
    @(negedge clk);
    table_write(5, 40'h11);
    @(negedge clk);
    wr_valid = 1'b0;
    table_write(corrupt ? 6 : 5, 40'h22);
    rd_valid = 1'b1;
    rd_slot = 5'd3;
    rd_col = 4'd5;
    #1;
    check(!rd_ready, "read ready beside a write");
    @(negedge clk);
    wr_valid = 1'b0;
    #1;
    check(rd_ready, "read not ready after the write");
    accepted = cycle;
    @(negedge clk);
    rd_valid = 1'b0;
    while (!rd_done && cycle < accepted + 10) @(negedge clk);
    done_at = cycle;
    check(done_at == accepted + 2, $sformatf("read data %0d cycles after acceptance", done_at - accepted));
    check(rd_norm == 40'h22, $sformatf("read returned %h, not the value written beside it", rd_norm));
  endtask

  // a read accepted in the cycle before a write of its slot and column
  task automatic case_table_read_first();
    @(negedge clk);
    table_write(5, 40'h11);
    @(negedge clk);
    wr_valid = 1'b0;
    rd_valid = 1'b1;
    rd_slot = 5'd3;
    rd_col = 4'd5;
    if (corrupt) table_write(5, 40'h22);
    @(negedge clk);
    if (corrupt) wr_valid = 1'b0;
    else table_write(5, 40'h22);
    if (corrupt) @(negedge clk);
    rd_valid = 1'b0;
    @(negedge clk);
    wr_valid = 1'b0;
    while (!rd_done) @(negedge clk);
    check(rd_norm == 40'h11, $sformatf("read returned %h, not the value before the write", rd_norm));
  endtask

  initial begin
    void'($value$plusargs("case=%s", name));
    corrupt = $test$plusargs("corrupt");
    start_up();
    case (name)
      "error_clear": case_error_clear();
      "error_read": case_error_read();
      "counter_read": case_counter_read();
      "counter_write": case_counter_write();
      "run_held": case_run_held();
      "run_position": case_run_position();
      "load_restart": case_load_restart();
      "load_restart_start": case_load_restart_start();
      "load_restart_pending": case_load_restart_pending();
      "out_restart_offer": case_out_restart_offer();
      "out_restart_taken": case_out_restart_taken();
      "out_restart_last": case_out_restart_last();
      "table_same_cycle": case_table_same_cycle();
      "table_read_first": case_table_read_first();
      default: check(1'b0, "unknown case");
    endcase
    if (errors == 0 && checks > 0) $display("meet_tb %s PASS (%0d checks)", name, checks);
    else $display("meet_tb %s FAIL (%0d of %0d checks)", name, errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("meet_tb %s FAIL (timeout)", name);
    $finish;
  end

endmodule
