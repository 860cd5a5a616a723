`timescale 1ns / 1ps

module load_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic est_valid;
  logic est_ready;
  logic [63:0] est_data;
  logic est_first;
  logic [15:0] est_group;
  logic load_enable;
  logic [1:0] group_mode;
  logic [15:0] group_base;
  logic restart;
  logic [15:0] slot_free;
  logic loaded_valid;
  logic [4:0] loaded_slot;
  logic [15:0] loaded_matrix;
  logic [15:0] loaded_group;
  logic seen_valid;
  logic [15:0] seen_group;
  logic base_taken;
  logic [15:0] base_group;
  logic group_gap;
  logic dn_load_valid;
  logic [1:0] dn_load_part;
  logic [4:0] dn_load_slot;
  logic [3:0] dn_load_col;
  logic [2:0] dn_load_row;
  logic [63:0] dn_load_data;
  logic [3:0] up_load_done;

  svd_load dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("ERROR t=%0d: %s", cycle, what);
  endtask

  // partition model: in-order writes per partition after a random delay, credit back
  // through one register like the top's input stage
  logic [63:0] mem [4][16][16][8];
  int queue_due [4][$];
  logic [63:0] queue_data [4][$];
  int queue_addr [4][$];
  int last_due [4];
  int min_delay = 3;
  int max_delay = 14;
  int outstanding [4];
  logic [3:0] done_pulse;
  bit forbid_load = 0;
  int words_loaded = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      last_due[p] = 0;
      outstanding[p] = 0;
    end
    done_pulse = '0;
  end

  assign up_load_done = done_pulse;

  always @(posedge clk) begin
    logic [3:0] next_done;
    next_done = '0;
    if (rst_n && dn_load_valid) begin
      int p;
      int due;
      p = dn_load_part;
      due = cycle + $urandom_range(max_delay, min_delay);
      if (due <= last_due[p]) due = last_due[p] + 1;
      last_due[p] = due;
      queue_due[p].push_back(due);
      queue_data[p].push_back(dn_load_data);
      queue_addr[p].push_back({dn_load_slot[3:0], dn_load_col, dn_load_row});
      outstanding[p]++;
      words_loaded++;
      if (outstanding[p] > LOAD_CREDITS) fail($sformatf("partition %0d has %0d load words outstanding", p, outstanding[p]));
      if (forbid_load) fail("load word sent for a frame that must be discarded");
    end
    for (int p = 0; p < 4; p++) begin
      if (queue_due[p].size() > 0 && queue_due[p][0] <= cycle) begin
        int a;
        a = queue_addr[p].pop_front();
        mem[p][a[10:7]][a[6:3]][a[2:0]] = queue_data[p].pop_front();
        void'(queue_due[p].pop_front());
        next_done[p] = 1'b1;
      end
    end
    done_pulse <= next_done;
    for (int p = 0; p < 4; p++) begin
      if (done_pulse[p]) outstanding[p]--;
    end
  end

  // expected loads
  typedef struct {
    int slot;
    int matrix;
    int group;
    logic [63:0] data [512];
  } frame_t;

  frame_t expect_q [$];
  int gaps = 0;
  int bases = 0;
  int base_seen;

  function automatic logic [15:0] scale(input logic [15:0] v);
    int s;
    s = $signed(v);
    s = (s + 4) >>> 3;
    return 16'(s);
  endfunction

  function automatic logic [63:0] scale_word(input logic [63:0] w);
    return {scale(w[63:48]), scale(w[47:32]), scale(w[31:16]), scale(w[15:0])};
  endfunction

  always @(posedge clk) begin
    if (rst_n && loaded_valid) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected loaded_valid matrix %0d group %0d", loaded_matrix, loaded_group));
      end else begin
        frame_t f;
        f = expect_q.pop_front();
        if (loaded_slot != 5'(f.slot) || loaded_matrix != 16'(f.matrix) || loaded_group != 16'(f.group))
          fail($sformatf("loaded slot %0d matrix %0d group %0d, expected %0d %0d %0d",
                         loaded_slot, loaded_matrix, loaded_group, f.slot, f.matrix, f.group));
        for (int p = 0; p < 4; p++) begin
          if (queue_due[p].size() != 0) fail($sformatf("loaded_valid with words of partition %0d still unwritten", p));
        end
        for (int w = 0; w < 512; w++) begin
          logic [63:0] got;
          got = mem[w / 8 % 4][f.slot][w / 32][w % 8];
          if (got !== scale_word(f.data[w]))
            fail($sformatf("matrix %0d word %0d: %h, expected %h", f.matrix, w, got, scale_word(f.data[w])));
        end
      end
    end
    if (rst_n && group_gap) gaps++;
    if (rst_n && base_taken) begin
      bases++;
      base_seen = base_group;
    end
  end

  // estimator driver
  int gap_pct = 30;

  function automatic logic [15:0] sample_part();
    case ($urandom_range(9))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h7ffc;
      3: return 16'hfffb;
      4: return 16'h0004;
      5: return 16'hfffc;
      6: return 16'h0003;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic put_word(input logic first, input logic [15:0] group, input logic [63:0] data);
    while ($urandom_range(99) < gap_pct) begin
      est_valid = 1'b0;
      est_first = 1'($urandom);
      est_data = {$urandom, $urandom};
      @(negedge clk);
    end
    est_valid = 1'b1;
    est_first = first;
    est_group = group;
    est_data = data;
    while (!est_ready) @(negedge clk);
    @(negedge clk);
    est_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [15:0] group, input int words, output logic [63:0] data [512]);
    for (int w = 0; w < 512; w++) begin
      data[w] = {sample_part(), sample_part(), sample_part(), sample_part()};
    end
    for (int w = 0; w < words; w++) begin
      put_word(w == 0, group, data[w]);
    end
  endtask

  task automatic expect_load(input int matrix, input int group, input logic [63:0] data [512]);
    frame_t f;
    f.slot = matrix % 16;
    f.matrix = matrix;
    f.group = group;
    f.data = data;
    expect_q.push_back(f);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (expect_q.size() != 0 && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (expect_q.size() != 0) begin
      fail("timeout waiting for loaded_valid");
      expect_q.delete();
    end
    repeat (30) @(negedge clk);
  endtask

  task automatic pulse_restart();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic check_count(input string what, input int got, input int want);
    if (got != want) fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  // svd_sched sets group_mode and group_base from flops, so they change just after the edge
  task automatic agree(input logic [15:0] base);
    @(posedge clk);
    #1;
    group_mode = 2'd1;
    group_base = base;
  endtask

  // lag counts the edges from the agreement to the edge that takes word 0
  task automatic send_at_agreement(input int lag, input logic [15:0] base, input logic [15:0] group,
                                   output logic [63:0] data [512]);
    for (int w = 0; w < 512; w++) begin
      data[w] = {sample_part(), sample_part(), sample_part(), sample_part()};
    end
    if (lag > 0) begin
      agree(base);
      @(negedge clk);
    end
    est_valid = 1'b1;
    est_first = 1'b1;
    est_group = group;
    est_data = data[0];
    if (!est_ready) fail("est_ready low where the frame start is timed against the agreement");
    while (!est_ready) @(negedge clk);
    if (lag == 0) begin
      agree(base);
    end else begin
      @(posedge clk);
    end
    @(negedge clk);
    est_valid = 1'b0;
    if (lag < 0) begin
      agree(base);
      @(negedge clk);
    end
    for (int w = 1; w < 512; w++) begin
      put_word(1'b0, group, data[w]);
    end
  endtask

  task automatic drop_agreement();
    group_mode = 2'd0;
    pulse_restart();
    repeat (5) @(negedge clk);
  endtask

  logic [63:0] frame [512];

  initial begin
    int seed;
    int stalled;
    int gaps_before;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    rst_n = 1'b0;
    est_valid = 1'b0;
    est_first = 1'b0;
    est_group = '0;
    est_data = '0;
    load_enable = 1'b0;
    group_mode = 2'd0;
    group_base = '0;
    restart = 1'b0;
    slot_free = '1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // port closed while load_enable is low
    est_valid = 1'b1;
    est_first = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (est_ready) fail("est_ready high while load_enable is low");
    end
    est_valid = 1'b0;

    // frames before the agreed group are dropped quietly, then two matrices load
    load_enable = 1'b1;
    group_mode = 2'd1;
    group_base = 16'd100;
    repeat (3) @(negedge clk);
    forbid_load = 1;
    send_frame(16'd98, 512, frame);
    send_frame(16'd99, 512, frame);
    forbid_load = 0;
    check_count("seen_group", seen_group, 99);
    send_frame(16'd100, 512, frame);
    expect_load(0, 100, frame);
    send_frame(16'd101, 512, frame);
    expect_load(1, 101, frame);
    wait_idle();
    check_count("gaps after in-order frames", gaps, 0);

    // a skipped group is a gap and its frame is dropped
    forbid_load = 1;
    send_frame(16'd103, 512, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after a skipped group", gaps, 1);

    // restart with a new base
    pulse_restart();
    group_base = 16'd200;
    repeat (3) @(negedge clk);
    forbid_load = 1;
    send_frame(16'd199, 512, frame);
    forbid_load = 0;
    send_frame(16'd200, 512, frame);
    expect_load(0, 200, frame);
    wait_idle();

    // a frame start in mid-frame replaces the incomplete frame
    send_frame(16'd201, 300, frame);
    send_frame(16'd201, 512, frame);
    expect_load(1, 201, frame);
    wait_idle();
    check_count("gaps after a replaced frame", gaps, 1);

    // an incomplete frame followed by the next group leaves a gap
    send_frame(16'd202, 100, frame);
    repeat (3) @(negedge clk);
    forbid_load = 1;
    send_frame(16'd203, 512, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after an incomplete frame", gaps, 2);

    // a busy target slot holds the port
    pulse_restart();
    group_base = 16'd300;
    slot_free[0] = 1'b0;
    repeat (3) @(negedge clk);
    fork
      begin
        send_frame(16'd300, 512, frame);
      end
      begin
        stalled = 0;
        repeat (200) begin
          @(negedge clk);
          if (est_ready) stalled = 1;
        end
        if (stalled) fail("est_ready high while the target slot is busy");
        slot_free[0] = 1'b1;
      end
    join
    expect_load(0, 300, frame);
    wait_idle();

    // restart in mid-frame drops the rest of the frame
    for (int w = 0; w < 512; w++) frame[w] = {$urandom, $urandom};
    for (int w = 0; w < 256; w++) put_word(w == 0, 16'd301, frame[w]);
    repeat (20) @(negedge clk);
    pulse_restart();
    forbid_load = 1;
    for (int w = 256; w < 512; w++) put_word(1'b0, 16'd301, frame[w]);
    forbid_load = 0;
    repeat (30) @(negedge clk);

    // single position: the first whole frame sets the base
    group_mode = 2'd2;
    group_base = 16'hdead;
    pulse_restart();
    repeat (3) @(negedge clk);
    send_frame(16'd500, 50, frame);
    send_frame(16'hfffe, 512, frame);
    expect_load(0, 16'hfffe, frame);
    send_frame(16'hffff, 512, frame);
    expect_load(1, 16'hffff, frame);
    send_frame(16'h0000, 512, frame);
    expect_load(2, 16'h0000, frame);
    wait_idle();
    check_count("base_taken pulses", bases, 1);
    check_count("base_group", base_seen, 16'hfffe);
    forbid_load = 1;
    send_frame(16'h0002, 512, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps in single position", gaps, 3);

    // mode 0 accepts and drops every frame
    pulse_restart();
    group_mode = 2'd0;
    forbid_load = 1;
    send_frame(16'd7, 512, frame);
    send_frame(16'd9, 200, frame);
    forbid_load = 0;
    check_count("seen_group in mode 0", seen_group, 9);
    check_count("gaps in mode 0", gaps, 3);

    // back to back at full rate with slow credit returns
    pulse_restart();
    group_mode = 2'd1;
    group_base = 16'd40;
    gap_pct = 0;
    min_delay = 10;
    max_delay = 30;
    repeat (3) @(negedge clk);
    for (int m = 0; m < 18; m++) begin
      send_frame(16'(40 + m), 512, frame);
      expect_load(m, 40 + m, frame);
      if (m == 15) begin
        // the scheduler frees slots as matrices leave
        wait_idle();
      end
    end
    wait_idle();

    // credits slower than a partition's turn in the word order
    pulse_restart();
    min_delay = 40;
    max_delay = 90;
    repeat (3) @(negedge clk);
    send_frame(16'd40, 512, frame);
    expect_load(0, 40, frame);
    send_frame(16'd41, 512, frame);
    expect_load(1, 41, frame);
    wait_idle();

    // a group that differs from the expected one in its top bit is a gap
    forbid_load = 1;
    send_frame(16'd42 ^ 16'h8000, 512, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after a group half the number space away", gaps, 4);

    // full rate with quick credit returns: est_ready stays high inside a frame
    pulse_restart();
    min_delay = 1;
    max_delay = 2;
    repeat (3) @(negedge clk);
    begin
      int start_cycle;
      start_cycle = cycle;
      send_frame(16'd40, 512, frame);
      expect_load(0, 40, frame);
      if (cycle - start_cycle > 520) fail($sformatf("512 words took %0d cycles at full rate", cycle - start_cycle));
    end
    wait_idle();

    // frame start judged in the first cycle of mode 1, the previous base still in place
    gap_pct = 0;
    min_delay = 3;
    max_delay = 14;
    drop_agreement();
    gaps_before = gaps;
    send_at_agreement(0, 16'd600, 16'd600, frame);
    expect_load(0, 600, frame);
    send_frame(16'd601, 512, frame);
    expect_load(1, 601, frame);
    wait_idle();
    check_count("gaps after a frame of the agreed group at the agreement edge", gaps - gaps_before, 0);

    gaps_before = gaps;
    forbid_load = 1;
    send_frame(16'd603, 512, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after a skipped group following the agreement", gaps - gaps_before, 1);

    // an earlier group at the agreement edge is dropped quietly
    drop_agreement();
    gaps_before = gaps;
    forbid_load = 1;
    send_at_agreement(0, 16'd700, 16'd699, frame);
    forbid_load = 0;
    send_frame(16'd700, 512, frame);
    expect_load(0, 700, frame);
    wait_idle();
    check_count("gaps after an earlier group at the agreement edge", gaps - gaps_before, 0);

    // a later group at the agreement edge is still a gap
    drop_agreement();
    gaps_before = gaps;
    forbid_load = 1;
    send_at_agreement(0, 16'd800, 16'd801, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after a later group at the agreement edge", gaps - gaps_before, 1);

    // a frame taken one edge before the agreement is dropped and left to the late-start check
    drop_agreement();
    gaps_before = gaps;
    forbid_load = 1;
    send_at_agreement(-1, 16'd900, 16'd900, frame);
    forbid_load = 0;
    repeat (5) @(negedge clk);
    check_count("gaps after a frame start before the agreement", gaps - gaps_before, 0);
    check_count("seen_group after a frame start before the agreement", seen_group, 900);

    // one edge after the agreement the frame loads
    drop_agreement();
    gaps_before = gaps;
    send_at_agreement(1, 16'd1000, 16'd1000, frame);
    expect_load(0, 1000, frame);
    wait_idle();
    check_count("gaps after a frame start one edge after the agreement", gaps - gaps_before, 0);

    if (errors == 0) $display("load_tb PASS (%0d load words, %0d cycles)", words_loaded, cycle);
    else $display("load_tb FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("load_tb FAIL (timeout)");
    $finish;
  end

endmodule
