`timescale 1ns / 1ps

module loughor_svd_tb;

  import bench_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic west_in_valid;
  logic [63:0] west_in_data;
  logic west_out_valid;
  logic [63:0] west_out_data;
  logic east_in_valid;
  logic [63:0] east_in_data;
  logic east_out_valid;
  logic [63:0] east_out_data;
  logic est_valid;
  logic est_ready;
  logic [63:0] est_data;
  logic est_first;
  logic [15:0] est_group;
  logic wm_valid;
  logic wm_ready;
  logic [63:0] wm_data;
  logic wm_first;
  logic [15:0] wm_group;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  loughor_svd dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .west_in_valid(west_in_valid),
    .west_in_data(west_in_data),
    .west_out_valid(west_out_valid),
    .west_out_data(west_out_data),
    .east_in_valid(east_in_valid),
    .east_in_data(east_in_data),
    .east_out_valid(east_out_valid),
    .east_out_data(east_out_data),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_first(est_first),
    .est_group(est_group),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_data(wm_data),
    .wm_first(wm_first),
    .wm_group(wm_group),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bench_apb u_apb (
    .pclk(pclk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  bench_est u_est (
    .clk(clk),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_first(est_first),
    .est_group(est_group)
  );

  bench_wm u_wm (
    .clk(clk),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_data(wm_data),
    .wm_first(wm_first),
    .wm_group(wm_group)
  );

  bench_chain u_chain (
    .clk(clk),
    .west_in_valid(west_in_valid),
    .west_in_data(west_in_data),
    .west_out_valid(west_out_valid),
    .west_out_data(west_out_data),
    .east_in_valid(east_in_valid),
    .east_in_data(east_in_data),
    .east_out_valid(east_out_valid),
    .east_out_data(east_out_data)
  );

  real clk_half_ns;
  real period_ns;
  longint max_cycles;
  int max_errors;
  string case_list;
  string cases[$];
  string position_list;
  string positions[$];
  bit lead_check;
  int requested_position;
  int requested_chip;
  realtime workload_from;
  realtime workload_to;
  int early_loads;

  // clocks

  initial begin
    period_ns = 0.9042;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: no +period_ns, using %f ns", period_ns);
    end
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // watchdog of the bench itself
  always @(negedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("bench watchdog: %0d cycles", cycle));
      finish();
    end
    if (checks_on && cycle - last_progress > 400000) begin
      fail("bench watchdog: no port activity for 400000 cycles");
      finish();
    end
    if (errors >= max_errors) begin
      finish();
    end
  end

  function automatic void finish();
    if (errors == 0) begin
      $display("bench: %s passed after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("bench: %s failed with %0d errors after %0d cycles", test_name, errors, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // resets and register helpers

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    repeat (4) @(negedge pclk);
    checks_on = 1;
    $asserton(0, dut);
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    core_in_reset = 0;
    repeat (4) @(negedge pclk);
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      u_apb.read(REG_CORE, data);
      if (data[0] == 1'b0) begin
        return;
      end
    end
    fail("CORE still reports the core in reset");
  endtask

  task automatic wait_cycles(int count);
    longint deadline;
    deadline = cycle + count;
    while (cycle < deadline) begin
      @(negedge clk);
    end
  endtask

  task automatic configure(int pos, bit settings);
    if (settings) begin
      u_apb.write(REG_THRESH, params[2]);
      u_apb.write(REG_NULL_LEVEL, params[3]);
      u_apb.write(REG_SWEEP_LIMIT, params[4]);
      u_apb.expect_read(REG_THRESH, 32'h1F, params[2], "THRESH");
      u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, params[3], "NULL_LEVEL");
      u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, params[4], "SWEEP_LIMIT");
    end
    u_apb.write(REG_CTRL, ctrl_value(pos, 0));
    u_apb.expect_read(REG_CTRL, ctrl_mask(), ctrl_value(pos, 0), "CTRL before RUN");
  endtask

  // every CTRL write carries the run's LEAD, which the chips the bench plays use as well
  function automatic logic [31:0] ctrl_value(int pos, bit run);
    return (32'(lead) << 4) | (32'(pos) << 1) | 32'(run);
  endfunction

  function automatic logic [31:0] ctrl_mask();
    return lead_check ? 32'hF7 : 32'h7;
  endfunction

  task automatic wait_quiet_over();
    logic [31:0] status;
    longint since;
    since = cycle;
    forever begin
      u_apb.read(REG_STATUS, status);
      if (status[2] == 1'b0 && cycle > since + QUIET_CYCLES) begin
        return;
      end
      if (cycle > since + 4 * QUIET_CYCLES) begin
        fail("STATUS.quiet does not clear");
        return;
      end
      wait_cycles(256);
    end
  endtask

  task automatic run_node(int pos);
    int restarts_before;
    position = pos;
    restarts_before = dut_restarts;
    run_on = 1;
    u_apb.write(REG_CTRL, ctrl_value(pos, 1));
    if (pos == POS_SINGLE && full_rate) begin
      note_restart("RUN set");
    end
    u_apb.expect_read(REG_CTRL, ctrl_mask(), ctrl_value(pos, 1), "CTRL with RUN");
    if (pos == POS_SINGLE && !full_rate) begin
      note_restart("RUN set");
      wait_quiet_over();
      agree(own_next_group());
    end else if (pos != POS_SINGLE) begin
      for (int i = 0; i < 2000 && dut_restarts == restarts_before; i++) begin
        @(negedge clk);
      end
      if (dut_restarts == restarts_before) begin
        fail("no restart on the chain after RUN was set");
      end
    end
  endtask

  task automatic stop_node(int pos);
    u_apb.write(REG_CTRL, ctrl_value(pos, 0));
    run_on = 0;
    note_restart("RUN cleared");
  endtask

  task automatic wait_output(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (wm_matrices < case_matrices && cycle < deadline) begin
      @(negedge clk);
    end
    if (wm_matrices < case_matrices) begin
      fail($sformatf("%0d of %0d matrices left in %0d cycles", wm_matrices, case_matrices, limit));
    end
  endtask

  task automatic wait_turns(int turns, longint limit = 0);
    longint deadline;
    deadline = limit > 0 ? cycle + limit : max_cycles;
    while (!u_chain.turns_done(turns) && cycle < deadline) begin
      @(negedge clk);
    end
    if (!u_chain.turns_done(turns)) begin
      fail($sformatf("the matrices have not finished %0d evaluating turns", turns));
    end else begin
      note($sformatf("every matrix has finished %0d evaluating turns", turns));
    end
  endtask

  task automatic check_last();
    int m;
    logic [31:0] value;
    m = case_matrices - 1;
    wait_cycles(64);
    value = {16'(group_base + 16'(m)), 6'd0, results[m][9:5], results[m][4:0]};
    u_apb.expect_read(REG_LAST, 32'hFFFF_03FF, value, "LAST (rank, sweeps, group)");
  endtask

  task automatic check_errors(logic [31:0] expected);
    u_apb.expect_read(REG_ERROR, 32'h7, expected, "ERROR");
    u_apb.expect_read(REG_STATUS, 32'h2, {30'd0, expected[0], 1'b0}, "STATUS chain error");
  endtask

  task automatic check_counts();
    u_apb.expect_read(REG_MATRICES, 32'hFFFF_FFFF, {16'(case_matrices), 16'(case_matrices + early_loads)},
                      "MATRICES");
  endtask

  function automatic void split_list(string list, ref string items[$]);
    string item;
    item = "";
    items.delete();
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        items.push_back(item);
        item = "";
      end else begin
        item = {item, string'(list[i])};
      end
    end
    if (item.len() > 0) begin
      items.push_back(item);
    end
  endfunction

  function automatic void set_chain(int pos);
    position = pos;
    model_chips = case_chips;
    if (pos == POS_HEAD) begin
      dut_chip = 0;
      if (model_chips < 2) begin
        model_chips = 2;
      end
    end else if (pos == POS_TAIL) begin
      dut_chip = case_chips - 1;
    end else if (pos == POS_MIDDLE) begin
      dut_chip = requested_chip > 0 ? requested_chip : 1;
    end else begin
      dut_chip = 0;
    end
    if (pos != POS_HEAD && pos != POS_SINGLE && (dut_chip < 1 || dut_chip > case_chips - 1 ||
        (pos == POS_MIDDLE && dut_chip == case_chips - 1))) begin
      fail($sformatf("case %s has no chip %0d for position %0d", case_name, dut_chip, pos));
    end
    if (pos == POS_SINGLE && case_chips != 1) begin
      fail($sformatf("case %s needs a chain", case_name));
    end
  endfunction

  // tests

  task automatic test_chain();
    bit early;
    set_chain(requested_position);
    early = test_name == "chain" && requested_position == POS_TAIL;
    if (test_name == "chain" && requested_position == POS_HEAD) begin
      u_chain.repeat_matrix = case_matrices - 1;
    end
    reset_all();
    configure(requested_position, 1);
    run_node(requested_position);
    if (test_name == "apb_reset") begin
      apb_reset_in_traffic();
    end else if (test_name == "core_reset") begin
      core_reset_in_traffic();
    end else if (early) begin
      early_partials();
      if (errors > 0) begin
        return;
      end
    end
    if (turn_limit > 0) begin
      wait_turns(turn_limit);
      check_errors(32'd0);
    end else begin
      wait_output(max_cycles);
      check_last();
      check_errors(32'd0);
      if (test_name == "chain") begin
        check_counts();
      end
    end
    if (dut_restarts != (test_name == "core_reset" ? 2 : (early ? SLOTS + 1 : 1))) begin
      fail($sformatf("the dut sent %0d restarts", dut_restarts));
    end
  endtask

  // The tail makes its join 4 cycles before the join is on west_out, since the west port is idle
  // at the only join of the agreement, and starts the slot's first turn 65 cycles after making it.
  // The alpha field of pair 0 reaches the pending table 32 or 33 cycles after a turn starts (26 of
  // them in the partition), so not before cycle 97. A partial of that turn on west_in 84 cycles
  // after the join is looked up 89 cycles after the join was made and must find no local sum. A
  // tail without the wait starts the turn when its walker reaches the slot in the join's pass, at
  // most 48 cycles after the join (slot 15), and has the field by cycle 81. Each slot is probed in
  // an agreement of its own, because each refused partial restarts the chain.
  task automatic early_partials();
    for (int s = 0; s < SLOTS; s++) begin
      early_slot = s;
      u_chain.early_sent_at = -1;
      u_chain.early_armed = 1;
      wait (u_chain.early_sent_at >= 0 || errors > 0);
      if (u_chain.early_sent_at < 0) begin
        return;
      end
      wait_cycles(int'(u_chain.early_sent_at - cycle) + 16);
      if (u_chain.own_restart_at < u_chain.early_sent_at) begin
        fail($sformatf("no restart after a partial of slot %0d's first turn %0d cycles after its join", s,
                       u_chain.EARLY_PARTIAL_CYCLES));
        return;
      end
      note($sformatf("partial ahead of slot %0d's first turn refused with a restart", s));
      u_apb.expect_read(REG_ERROR, 32'h1, 32'h1, "ERROR after a partial ahead of the first turn");
      u_apb.write(REG_ERROR, 32'h1);
      early_loads += s + 1;
    end
    early_slot = -1;
  endtask

  task automatic apb_reset_in_traffic();
    wait (agreed);
    wait_cycles(40000);
    note("presetn asserted");
    #3.3;
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    note("presetn released, access in the first cycle");
    u_apb.access(0, REG_CTRL, 32'd0, 1, 1);
    if (u_apb.read_error || (u_apb.read_data & 32'hF7) != ctrl_value(requested_position, 1)) begin
      fail($sformatf("CTRL after presetn: %h, pslverr %0d", u_apb.read_data, u_apb.read_error));
    end
    u_apb.expect_read(REG_THRESH, 32'h1F, params[2], "THRESH after presetn");
    u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, params[3], "NULL_LEVEL after presetn");
    u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, params[4], "SWEEP_LIMIT after presetn");
    u_apb.expect_read(REG_CORE, 32'h1, 32'd0, "CORE after presetn");
  endtask

  task automatic core_reset_in_traffic();
    wait (agreed);
    wait (load_done_at[0] >= 0);
    wait_cycles(20000);
    note("rst_n asserted");
    #0.21;
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    run_on = 0;
    note_restart("core reset");

    // an access right after the assertion may still find the core running, but must complete
    u_apb.access(0, REG_STATUS, 32'd0, 0, 1);
    if (u_apb.read_error && u_apb.read_data != 32'd0) begin
      fail($sformatf("STATUS read as the core reset begins: %h with pslverr", u_apb.read_data));
    end

    // once the flag has crossed to pclk, core-side accesses are refused at once
    repeat (4) @(negedge pclk);
    u_apb.expect_refused(0, REG_STATUS);
    u_apb.expect_refused(1, REG_THRESH);
    u_apb.expect_refused(0, REG_MATRICES);
    u_apb.expect_read(REG_CORE, 32'h1, 32'h1, "CORE during core reset");
    u_apb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during core reset");
    repeat (3) @(negedge pclk);
    rst_n = 1'b1;
    core_in_reset = 0;
    est_probe_cycles = 64;
    note("rst_n released, APB access and estimator word in the first cycle");
    u_apb.access(0, REG_THRESH, 32'd0, 1, 1);
    if (u_apb.read_error ? u_apb.read_data != 32'd0 : u_apb.read_data[4:0] != THRESH_RESET[4:0]) begin
      fail($sformatf("THRESH in the first cycle after core reset: %h, pslverr %0d", u_apb.read_data,
                     u_apb.read_error));
    end
    wait_core_ready();
    u_apb.expect_read(REG_CTRL, 32'hF7, 32'(LEAD_RESET) << 4, "CTRL after core reset");
    u_apb.expect_read(REG_THRESH, 32'h1F, THRESH_RESET, "THRESH after core reset");
    u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, NULL_LEVEL_RESET, "NULL_LEVEL after core reset");
    u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, SWEEP_LIMIT_RESET, "SWEEP_LIMIT after core reset");
    u_apb.expect_read(REG_STATUS, 32'h1, 32'd0, "STATUS.RUN after core reset");
    wait_cycles(3000);
    configure(requested_position, 1);
    run_node(requested_position);
  endtask

  // the workload runs until every slot is in flight, measures 120 pair steps one pass later
  // and keeps the node busy for four more passes
  task automatic test_workload();
    int first;
    longint sweep_cycles;
    set_chain(POS_HEAD);
    reset_all();
    configure(POS_HEAD, 1);
    load_on_busy_bank = 1;
    run_node(POS_HEAD);
    wait (u_chain.all_started_at >= 0 || cycle >= max_cycles);
    load_on_busy_bank = 0;
    workload_from = $realtime;
    first = -1;
    foreach (u_chain.pair_times[i]) begin
      if (first < 0 && u_chain.pair_times[i] >= u_chain.all_started_at) begin
        first = i;
      end
    end
    first += 128;
    while (u_chain.pair_times.size() < first + 121 + 512 && cycle < max_cycles) begin
      @(negedge clk);
    end
    workload_to = $realtime;
    check_errors(32'd0);
    if (u_chain.all_started_at < 0 || u_chain.pair_times.size() < first + 121) begin
      fail("no steady window of 120 pair steps with every slot in flight");
    end else begin
      sweep_cycles = u_chain.pair_times[first + 120] - u_chain.pair_times[first];
      $display("FIGURE pair_step_cycles %0.2f", real'(sweep_cycles) / 120.0);
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
    end
    $display("FIGURE workload_from_ns %0.1f", workload_from);
    $display("FIGURE workload_to_ns %0.1f", workload_to);
    chain_latency();
  endtask

  // pass-through latency, with the node moved to the middle of a chain
  task automatic chain_latency();
    int latency_full;
    int latency_partial;
    logic [63:0] word;
    logic [15:0] group;
    stop_node(POS_HEAD);
    wait_cycles(200);
    configure(POS_MIDDLE, 0);
    chain_probe = 1;
    position = POS_MIDDLE;
    run_on = 1;
    u_apb.write(REG_CTRL, ctrl_value(POS_MIDDLE, 1));
    wait_cycles(400);
    if (!log_has(1, KIND_RESTART) || !log_has(0, KIND_RESTART)) begin
      fail("the middle chip did not send restart both ways after RUN");
    end
    wait_cycles(QUIET_CYCLES + 64);
    u_chain.west_log.delete();
    u_chain.east_log.delete();

    // a start before the chip has passed a sync on is dropped
    group = own_next_group();
    u_chain.send(1, marker_word(KIND_START, 0, {24'd0, group}));
    wait_cycles(200);
    if (log_has(0, KIND_START)) begin
      fail("start passed on west before any sync");
    end
    u_apb.expect_read(REG_STATUS, 32'h8, 32'h0, "STATUS.agreed after a start without sync");

    u_chain.send(0, marker_word(KIND_SYNC, 0, {24'd0, group}));
    wait_cycles(200);
    if (!log_has(1, KIND_SYNC)) begin
      fail("sync not passed on east");
    end else begin
      group = group_max(group, u_chain.east_log[0].data[15:0]);
    end
    u_chain.send(1, marker_word(KIND_START, 0, {24'd0, group}));
    wait_cycles(200);
    if (!log_has(0, KIND_START)) begin
      fail("start not passed on west");
    end
    u_chain.west_log.delete();
    u_chain.east_log.delete();

    // port to port, both port registers included: the cycle on the far port less the cycle on
    // the near port; a partial needs a local sum to pass, and the middle chain run checks its
    // latency on every word
    word = chain_word(KIND_FULL, 0, 0, 0, 0, 40'h12_3456_789A);
    u_chain.send(1, word);
    wait_cycles(32);
    latency_full = -1;
    if (u_chain.west_log.size() == 1 && u_chain.west_log[0].data == word) begin
      latency_full = int'(u_chain.west_log[0].due - u_chain.east_sent_at);
    end
    if (latency_full != CHAIN_LATENCY) begin
      fail($sformatf("pass-through latency: full %0d cycles (-1: lost or changed)", latency_full));
    end
    $display("FIGURE chain_latency_cycles %0d", latency_full);

    // a partial that finds no local sum is not passed on, sets the chain error bit and restarts
    // the chain both ways
    u_chain.west_log.delete();
    u_chain.east_log.delete();
    word = chain_word(KIND_PARTIAL, 1, 0, 0, 0, 40'h0F_EDCB_A987);
    u_chain.send(0, word);
    wait_cycles(32);
    latency_partial = 0;
    foreach (u_chain.east_log[i]) begin
      if (u_chain.east_log[i].data[63:61] == KIND_PARTIAL) begin
        latency_partial++;
      end
    end
    if (latency_partial != 0) begin
      fail("a partial without local sum was passed on");
    end
    if (!log_has(1, KIND_RESTART) || !log_has(0, KIND_RESTART)) begin
      fail("no restart both ways after a partial without local sum");
    end
    u_apb.expect_read(REG_ERROR, 32'h1, 32'h1, "ERROR after a partial without local sum");
    u_apb.write(REG_ERROR, 32'h1);
    u_apb.expect_read(REG_ERROR, 32'h7, 32'h0, "ERROR after clearing");
    chain_probe = 0;
  endtask

  function automatic bit log_has(bit east, logic [2:0] kind);
    if (east) begin
      foreach (u_chain.east_log[i]) begin
        if (u_chain.east_log[i].data[63:61] == kind) begin
          return 1;
        end
      end
    end else begin
      foreach (u_chain.west_log[i]) begin
        if (u_chain.west_log[i].data[63:61] == kind) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic test_restart();
    logic [31:0] value;
    set_chain(POS_HEAD);
    reset_all();
    configure(POS_HEAD, 1);
    run_node(POS_HEAD);

    // a lost full sum stops a turn until the watchdog restarts the chain
    u_chain.arm_drop(3);
    wait (u_chain.dropped || errors > 0);
    for (int i = 0; i < 40000 && dut_restarts < 2; i++) begin
      @(negedge clk);
    end
    if (dut_restarts < 2) begin
      fail("no watchdog restart after a lost chain word");
      return;
    end
    u_apb.expect_read(REG_ERROR, 32'h4, 32'h4, "ERROR.watchdog");
    u_apb.write(REG_ERROR, 32'h4);
    u_apb.expect_read(REG_ERROR, 32'h7, 32'h0, "ERROR after clearing");
    u_apb.read(REG_RESTARTS, value);
    if (value[15:0] < 16'd2) begin
      fail($sformatf("RESTARTS reads %0d after two restarts", value[15:0]));
    end

    // a neighbour restarts the chain while a matrix is leaving
    wait ((wm_matrices == 0 && wm_frame_words >= 200) || errors > 0);
    wm_hold = 1;
    wait_cycles(20);
    if (wm_valid !== 1'b1) begin
      fail("no word on offer while the weight memory stalls");
    end
    u_chain.bench_restart(1);
    wait_cycles(300);
    wm_hold = 0;
    wait_output(max_cycles);
    check_last();
    check_errors(32'd0);
  endtask

  task automatic test_single();
    for (int i = 0; i < cases.size(); i++) begin
      if (i > 0) begin
        stop_node(POS_SINGLE);
        wait_cycles(100);
      end
      if (i > 0 && !load_case(cases[i])) begin
        return;
      end
      set_chain(POS_SINGLE);
      if (i == 0) begin
        reset_all();
      end
      configure(POS_SINGLE, 1);
      run_node(POS_SINGLE);
      wait_output(max_cycles);
      check_last();
      check_errors(32'd0);
      if (i == 0) begin
        check_counts();
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int restarts;
    int lead_patterns[$] = '{15, 1, 10, 5, 12};
    set_chain(POS_SINGLE);
    reset_all();

    // reset values and the map
    u_apb.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    u_apb.expect_read(REG_CTRL, 32'hF7, 32'(LEAD_RESET) << 4, "CTRL reset value");
    u_apb.expect_read(REG_THRESH, 32'h1F, THRESH_RESET, "THRESH reset value");
    u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, NULL_LEVEL_RESET, "NULL_LEVEL reset value");
    u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, SWEEP_LIMIT_RESET, "SWEEP_LIMIT reset value");
    u_apb.expect_read(REG_STATUS, 32'h0000_000B, 32'd0, "STATUS reset value");
    u_apb.expect_read(REG_ERROR, 32'h7, 32'd0, "ERROR reset value");
    u_apb.expect_read(REG_RESTARTS, 32'hFFFF, 32'd0, "RESTARTS reset value");
    u_apb.expect_read(REG_MATRICES, 32'hFFFF_FFFF, 32'd0, "MATRICES reset value");
    u_apb.expect_read(REG_CORE, 32'h1, 32'd0, "CORE");
    unmapped(12'h02C, 0);
    unmapped(12'h030, 1);
    unmapped(12'h400, 0);
    unmapped(12'hFFC, 1);

    // core-side accesses in the cycle after ID and CORE
    after_apb_side(1, REG_ID, 1, REG_CTRL, 32'h0000_0030);
    after_apb_side(0, REG_ID, 0, REG_CTRL, 32'h0000_0030);
    after_apb_side(0, REG_CORE, 1, REG_THRESH, 32'd12);
    after_apb_side(1, REG_CORE, 0, REG_THRESH, 32'd12);
    u_apb.expect_read(REG_CTRL, 32'hF7, 32'h0000_0030, "CTRL written after ID");
    u_apb.expect_read(REG_THRESH, 32'h1F, 32'd12, "THRESH written after CORE");

    // settings take writes only while RUN is 0
    u_apb.write(REG_THRESH, 32'd7);
    u_apb.expect_read(REG_THRESH, 32'h1F, 32'd7, "THRESH written with RUN 0");
    u_apb.write(REG_THRESH, params[2]);
    u_apb.write(REG_NULL_LEVEL, 32'h0000_0500);
    u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, 32'h0000_0500, "NULL_LEVEL written with RUN 0");
    u_apb.write(REG_NULL_LEVEL, params[3]);
    u_apb.write(REG_SWEEP_LIMIT, 32'd3);
    u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, 32'd3, "SWEEP_LIMIT written with RUN 0");
    u_apb.write(REG_SWEEP_LIMIT, params[4]);
    u_apb.write(REG_CTRL, ctrl_value(POS_TAIL, 0));
    u_apb.expect_read(REG_CTRL, 32'hF7, ctrl_value(POS_TAIL, 0), "CTRL.POSITION written with RUN 0");
    foreach (lead_patterns[i]) begin
      u_apb.write(REG_CTRL, 32'(lead_patterns[i]) << 4);
      u_apb.expect_read(REG_CTRL, 32'hF7, 32'(lead_patterns[i]) << 4, "CTRL.LEAD written with RUN 0");
    end

    // presetn leaves LEAD as written, and rst_n sets it back to its reset value
    #3.3;
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    u_apb.expect_read(REG_CTRL, 32'hF7, 32'(lead_patterns[lead_patterns.size() - 1]) << 4, "CTRL.LEAD after presetn");
    #0.21;
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    core_in_reset = 0;
    wait_core_ready();
    u_apb.expect_read(REG_CTRL, 32'hF7, 32'(LEAD_RESET) << 4, "CTRL after rst_n");
    u_apb.write(REG_THRESH, params[2]);
    u_apb.write(REG_NULL_LEVEL, params[3]);
    u_apb.write(REG_SWEEP_LIMIT, params[4]);
    u_apb.write(REG_CTRL, ctrl_value(POS_SINGLE, 0));
    est_probe_cycles = 200;
    wait_cycles(220);

    run_node(POS_SINGLE);
    u_apb.write(REG_THRESH, 32'd3);
    u_apb.write(REG_NULL_LEVEL, 32'd9);
    u_apb.write(REG_SWEEP_LIMIT, 32'd2);
    u_apb.write(REG_CTRL, 32'h0000_0037);
    u_apb.expect_read(REG_THRESH, 32'h1F, params[2], "THRESH written with RUN 1");
    u_apb.expect_read(REG_NULL_LEVEL, 32'hFFFF_FFFF, params[3], "NULL_LEVEL written with RUN 1");
    u_apb.expect_read(REG_SWEEP_LIMIT, 32'h1F, params[4], "SWEEP_LIMIT written with RUN 1");
    u_apb.expect_read(REG_CTRL, 32'hF7, ctrl_value(POS_SINGLE, 1), "CTRL.POSITION and LEAD written with RUN 1");
    wait_output(max_cycles);
    check_last();
    check_errors(32'd0);
    check_counts();
    u_apb.expect_read(REG_STATUS, 32'hFFFF_0009, {16'(group_base + 16'(case_matrices)), 16'h0009},
                      "STATUS after the case");

    // a frame with a gap in the group numbers restarts the node
    u_apb.read(REG_RESTARTS, value);
    restarts = int'(value[15:0]);
    est_gap = 1;
    for (int i = 0; i < 50; i++) begin
      u_apb.read(REG_ERROR, value);
      if (value[1]) begin
        break;
      end
    end
    if (!value[1]) begin
      fail("no group gap error after a frame out of sequence");
    end
    note_restart("group gap");
    est_gap = 0;
    u_apb.read(REG_RESTARTS, value);
    if (int'(value[15:0]) != restarts + 1) begin
      fail($sformatf("RESTARTS %0d after the group gap, %0d before", value[15:0], restarts));
    end
    u_apb.write(REG_ERROR, 32'h2);
    u_apb.expect_read(REG_ERROR, 32'h7, 32'd0, "ERROR after clearing the group gap");
    wait_quiet_over();
    agree(own_next_group());

    // RUN cleared in traffic stops the node, and setting it again starts over
    wait (load_done_at[0] >= 0 || errors > 0);
    wait_cycles(6000);
    stop_node(POS_SINGLE);
    wait_cycles(2000);
    run_node(POS_SINGLE);
    wait_output(max_cycles);
    check_last();
    check_errors(32'd0);
  endtask

  // Each position in turn from reset, with the estimator at full rate: the agreement at the
  // run's round trip, traffic, a restart in traffic, the agreement again and traffic once more.
  task automatic test_agreement();
    int errors_before;
    full_rate = 1;
    lead_check = 1;
    for (int i = 0; i < positions.size(); i++) begin
      if (i > 0) begin
        run_on = 0;
        note_restart("core reset before the next position");
        errors_before = errors;
        void'(load_case(cases[i < cases.size() ? i : cases.size() - 1]));
        if (errors > errors_before) begin
          return;
        end
      end
      agreement_phase(positions[i].atoi());
    end
  endtask

  task automatic agreement_phase(int pos);
    logic [31:0] value;
    int attempts_before;
    int late_before;
    int restarts_before;
    set_chain(pos);
    reset_all();
    configure(pos, 1);
    note($sformatf("position %0d, LEAD %0d, round trip %0d cycles, the rule %0s", pos, lead, rtt,
                   lead_covers() ? "holds" : "fails"));
    attempts_before = u_chain.attempts;
    late_before = u_chain.late_starts;
    restarts_before = dut_restarts;
    run_node(pos);

    if (pos == POS_SINGLE) begin
      wait ((agreed && load_done_at[case_matrices - 1] >= 0) || errors > 0 || cycle >= max_cycles);
      wait_cycles(2000);
      note("RUN cleared and set in traffic");
      stop_node(pos);
      wait_cycles(200);
      run_node(pos);
      wait_output(400000);
      check_last();
    end else begin
      wait_turns(turn_limit > 1 ? turn_limit / 2 : 1, 200000);
      case (pos)
        POS_HEAD: u_chain.bench_restart(1);
        POS_MIDDLE: begin
          u_chain.bench_restart(0);
          wait_cycles(64);
          if (!u_chain.restart_forwarded) begin
            fail("restart from the west neighbour not passed on east");
          end
        end
        default: begin
          note("RUN cleared and set in traffic");
          stop_node(pos);
          wait_cycles(200);
          run_node(pos);
        end
      endcase
      wait_turns(turn_limit, 200000);
      if (u_chain.attempts - attempts_before != 2 || u_chain.late_starts != late_before) begin
        fail($sformatf("%0d agreements with %0d late starts, expected 2 agreements on time",
                       u_chain.attempts - attempts_before, u_chain.late_starts - late_before));
      end
      if (dut_restarts - restarts_before != (pos == POS_TAIL ? 2 : 1)) begin
        fail($sformatf("the dut sent %0d restarts", dut_restarts - restarts_before));
      end
    end
    check_errors(32'd0);
    u_apb.expect_read(REG_RESTARTS, 32'hFFFF, 32'd2, "RESTARTS after two agreements");
  endtask

  // With a LEAD that the rule rejects for the round trip, the start comes back after the frame
  // of the agreed group has begun, and every agreement must end in a restart.
  task automatic test_late_start();
    longint deadline;
    full_rate = 1;
    lead_check = 1;
    set_chain(requested_position);
    reset_all();
    configure(requested_position, 1);
    if (lead_covers()) begin
      fail($sformatf("LEAD %0d covers a round trip of %0d cycles", lead, rtt));
      return;
    end
    run_node(requested_position);
    deadline = cycle + 60000;
    while (u_chain.late_starts < 3 && cycle < deadline) begin
      @(negedge clk);
    end
    if (u_chain.late_starts < 3 || u_chain.attempts != u_chain.late_starts || agreements > 0) begin
      fail($sformatf("%0d agreements, %0d late starts, %0d agreed", u_chain.attempts, u_chain.late_starts,
                     agreements));
    end
    check_errors(32'd0);
    u_apb.expect_read(REG_RESTARTS, 32'hFFFF, 32'(1 + u_chain.late_starts), "RESTARTS after the late starts");
    u_apb.expect_read(REG_MATRICES, 32'hFFFF, 32'd0, "MATRICES after the late starts");
  endtask

  task automatic unmapped(logic [11:0] address, bit write);
    u_apb.access(write, address, 32'hFFFF_FFFF, 0, 1);
    if (!u_apb.read_error) begin
      fail($sformatf("access to unmapped address %h ends without pslverr", address));
    end
  endtask

  localparam int BRIDGE_WAITS = 3;

  // An access to ID or CORE, then a core-side access whose setup phase is in the next pclk
  // cycle. The first one is answered on the APB side and must leave the bridge idle, so the
  // second takes the full bridge wait. A write stores value, and a read must return it.
  task automatic after_apb_side(bit side_write, logic [11:0] side_address, bit write, logic [11:0] address,
                                logic [31:0] value);
    string what;
    what = $sformatf("%0s at %h in the cycle after a %0s at %h", write ? "write" : "read", address,
                     side_write ? "write" : "read", side_address);
    u_apb.access(side_write, side_address, 32'hFFFF_FFFF, 0, 0, 1);
    if (u_apb.read_error || u_apb.read_waits != 0) begin
      fail($sformatf("%0s at %h: pslverr %0d after %0d wait cycles", side_write ? "write" : "read",
                     side_address, u_apb.read_error, u_apb.read_waits));
    end
    if (!side_write && u_apb.read_data !== (side_address == REG_ID ? ID_VALUE : 32'd0)) begin
      fail($sformatf("read at %h returns %h", side_address, u_apb.read_data));
    end

    u_apb.access(write, address, write ? value : 32'd0, 1);
    if (u_apb.read_error || u_apb.read_waits != BRIDGE_WAITS) begin
      fail($sformatf("%s: pslverr %0d after %0d wait cycles, expected no pslverr after %0d", what,
                     u_apb.read_error, u_apb.read_waits, BRIDGE_WAITS));
    end
    if (!write && u_apb.read_data !== value) begin
      fail($sformatf("%s: reads %h, expected %h", what, u_apb.read_data, value));
    end
  endtask

  // run

  initial begin
    string name;
    // The design's assertions hold only once the first reset has reached every flop. A gate-level
    // run starts its flops, the reset synchronizers' among them, at random values or all ones.
    $assertoff(0, dut);
    init_state();
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    max_cycles = 4000000;
    max_errors = 20;
    requested_position = POS_SINGLE;
    requested_chip = 0;
    case_list = "";
    position_list = "";
    lead_check = 0;
    workload_from = 0;
    workload_to = 0;
    early_loads = 0;
    #0;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("position=%s", position_list));
    void'($value$plusargs("chip=%d", requested_chip));
    void'($value$plusargs("rtt=%d", rtt));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("turns=%d", turn_limit));
    void'($value$plusargs("matrices=%d", matrix_limit));
    void'($value$plusargs("lead=%d", lead));
    wm_stall_percent = stall_percent;
    lfsr_state = 32'h9E37_79B9 ^ 32'(seed);
    if (case_list == "") begin
      case_list = test_name == "registers" ? "single_reset_values" : "single_sustained";
    end
    split_list(case_list, cases);
    split_list(position_list, positions);
    if (positions.size() > 0) begin
      requested_position = positions[0].atoi();
    end
    $display("bench: test %s, cases %s, position %0s, round trip %0d cycles, stall %0d%%, LEAD %0d", test_name,
             case_list, position_list, rtt, stall_percent, lead);

    if (!load_case(cases[0])) begin
      finish();
    end
    case (test_name)
      "workload": test_workload();
      "chain", "apb_reset", "core_reset": test_chain();
      "restart": test_restart();
      "single": test_single();
      "registers": test_registers();
      "agreement": test_agreement();
      "late_start": test_late_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
