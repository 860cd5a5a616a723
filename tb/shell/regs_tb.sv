`timescale 1ps / 1ps

module regs_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #452 clk = ~clk;
  always #5000 pclk = ~pclk;

  logic rst_port_n;
  logic presetn;
  logic rst_n;
  logic apb_rst_n;
  logic test_mode;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_port_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic run;
  logic [1:0] position;
  logic [3:0] lead;
  logic chain_head;
  logic chain_middle;
  logic chain_tail;
  logic [4:0] thresh;
  logic [31:0] null_level;
  logic [4:0] sweep_limit;
  logic quiet;
  logic group_agreed;
  logic [4:0] slots_used;
  logic [15:0] next_group;
  logic [15:0] restarts;
  logic [15:0] matrices_in;
  logic [15:0] matrices_out;
  logic [4:0] last_rank;
  logic [4:0] last_sweeps;
  logic [15:0] last_group;
  logic chain_error;
  logic group_gap;
  logic watchdog;

  svd_regs dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR t=%0t: %s", $time, what);
  endtask

  // APB master, driving and sampling at the falling edge of pclk
  localparam int BRIDGE_WAITS = 3;

  logic [31:0] rdata;
  bit slverr;
  int waits;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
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
    if (waits >= 40) fail($sformatf("access to %h never completed", addr));
    // pready is high in this cycle, so the transfer ends at the next rising edge
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input int want_waits);
    apb_access(1'b0, addr, '0);
    if (slverr) fail($sformatf("read %h: pslverr", addr));
    if (rdata != want) fail($sformatf("read %h: %h, expected %h", addr, rdata, want));
    if (waits != want_waits) fail($sformatf("read %h: %0d wait cycles, expected %0d", addr, waits, want_waits));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input int want_waits);
    apb_access(1'b1, addr, wdata);
    if (slverr) fail($sformatf("write %h: pslverr", addr));
    if (waits != want_waits) fail($sformatf("write %h: %0d wait cycles, expected %0d", addr, waits, want_waits));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr);
    apb_access(write, addr, 32'hffff_ffff);
    if (!slverr) fail($sformatf("access %h: no pslverr", addr));
    if (rdata != '0) fail($sformatf("access %h: read %h with pslverr", addr, rdata));
    if (waits != 0) fail($sformatf("access %h: %0d wait cycles, expected 0", addr, waits));
  endtask

  task automatic core_pulse(input int which);
    @(negedge clk);
    case (which)
      0: chain_error = 1'b1;
      1: group_gap = 1'b1;
      default: watchdog = 1'b1;
    endcase
    @(negedge clk);
    chain_error = 1'b0;
    group_gap = 1'b0;
    watchdog = 1'b0;
  endtask

  task automatic check_settings(input logic r, input logic [1:0] p, input logic [3:0] l, input logic [4:0] t,
                                input logic [31:0] n, input logic [4:0] s);
    if (run != r || position != p || lead != l || thresh != t || null_level != n || sweep_limit != s)
      fail($sformatf("settings run %0d position %0d lead %0d thresh %0d null %h sweep %0d, expected %0d %0d %0d %0d %h %0d",
                     run, position, lead, thresh, null_level, sweep_limit, r, p, l, t, n, s));
    if ({chain_head, chain_middle, chain_tail} != {p == POS_HEAD, p == POS_MIDDLE, p == POS_TAIL})
      fail($sformatf("position flags head %0d middle %0d tail %0d for position %0d",
                     chain_head, chain_middle, chain_tail, p));
  endtask

  task automatic wait_core_up();
    while (!rst_n) @(negedge clk);
  endtask

  // starts a core-side write and returns after its setup edge
  task automatic open_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #500;
  endtask

  task automatic finish_open(output bit err);
    int guard;
    @(negedge pclk);
    apb_penable = 1'b1;
    guard = 0;
    while (!apb_pready && guard < 40) begin
      @(negedge pclk);
      guard++;
    end
    if (guard >= 40) fail("open request never completed");
    err = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int seed;
    bit err;
    int bridge_waits [$];
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_mode = 1'b0;
    rst_port_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    quiet = 1'b1;
    group_agreed = 1'b0;
    slots_used = 5'd21;
    next_group = 16'hbeef;
    restarts = 16'd77;
    matrices_in = 16'h1234;
    matrices_out = 16'h5678;
    last_rank = 5'd13;
    last_sweeps = 5'd6;
    last_group = 16'hcafe;
    chain_error = 1'b0;
    group_gap = 1'b0;
    watchdog = 1'b0;
    #30000;
    rst_port_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    // map and reset values
    expect_read(12'h000, 32'h4C53_5644, 0);
    expect_read(12'h028, 32'h0, 0);
    expect_read(12'h004, {24'b0, LEAD_RESET, 4'b0}, BRIDGE_WAITS);
    expect_read(12'h008, 32'(THRESH_RESET), BRIDGE_WAITS);
    expect_read(12'h00C, NULL_LEVEL_RESET, BRIDGE_WAITS);
    expect_read(12'h010, 32'(SWEEP_LIMIT_RESET), BRIDGE_WAITS);
    expect_read(12'h014, {16'hbeef, 7'b0, 5'd21, 1'b0, 1'b1, 1'b0, 1'b0}, BRIDGE_WAITS);
    expect_read(12'h018, 32'h0, BRIDGE_WAITS);
    expect_read(12'h01C, 32'd77, BRIDGE_WAITS);
    expect_read(12'h020, 32'h5678_1234, BRIDGE_WAITS);
    expect_read(12'h024, {16'hcafe, 6'b0, 5'd6, 5'd13}, BRIDGE_WAITS);
    check_settings(1'b0, 2'd0, LEAD_RESET, THRESH_RESET, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);
    expect_error(1'b0, 12'h02C);
    expect_error(1'b1, 12'h030);
    expect_error(1'b0, 12'h040);
    expect_error(1'b0, 12'hffc);
    expect_error(1'b0, 12'h005);
    expect_error(1'b1, 12'h00A);
    expect_write(12'h000, 32'h0, 0);
    expect_read(12'h000, 32'h4C53_5644, 0);
    expect_write(12'h014, 32'hffff_ffff, BRIDGE_WAITS);
    expect_write(12'h020, 32'hffff_ffff, BRIDGE_WAITS);
    expect_read(12'h020, 32'h5678_1234, BRIDGE_WAITS);

    // core-side accesses in the cycle after ID and CORE
    expect_write(12'h000, 32'hffff_ffff, 0);
    expect_write(12'h004, 32'h30, BRIDGE_WAITS);
    expect_read(12'h000, 32'h4C53_5644, 0);
    expect_read(12'h004, 32'h30, BRIDGE_WAITS);
    expect_read(12'h028, 32'h0, 0);
    expect_write(12'h008, 32'd12, BRIDGE_WAITS);
    expect_write(12'h028, 32'hffff_ffff, 0);
    expect_read(12'h008, 32'd12, BRIDGE_WAITS);
    check_settings(1'b0, 2'd0, 4'd3, 5'd12, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);

    // settings while RUN is 0
    expect_write(12'h008, 32'hffff_ffe5, BRIDGE_WAITS);
    expect_write(12'h00C, 32'h1234_5678, BRIDGE_WAITS);
    expect_write(12'h010, 32'h0, BRIDGE_WAITS);
    expect_write(12'h004, 32'hffff_ff5c, BRIDGE_WAITS);
    check_settings(1'b0, 2'd2, 4'd5, 5'd5, 32'h1234_5678, 5'd1);
    expect_read(12'h010, 32'd1, BRIDGE_WAITS);
    expect_read(12'h004, 32'h54, BRIDGE_WAITS);
    expect_write(12'h010, 32'd31, BRIDGE_WAITS);

    // RUN closes the settings, writes still complete without error
    expect_write(12'h004, 32'ha7, BRIDGE_WAITS);
    check_settings(1'b1, 2'd3, 4'd10, 5'd5, 32'h1234_5678, 5'd31);
    expect_read(12'h004, 32'ha7, BRIDGE_WAITS);
    expect_write(12'h008, 32'd9, BRIDGE_WAITS);
    expect_write(12'h00C, 32'd9, BRIDGE_WAITS);
    expect_write(12'h010, 32'd9, BRIDGE_WAITS);
    expect_write(12'h004, 32'h33, BRIDGE_WAITS);
    check_settings(1'b1, 2'd3, 4'd10, 5'd5, 32'h1234_5678, 5'd31);
    expect_read(12'h004, 32'ha7, BRIDGE_WAITS);
    expect_read(12'h014, {16'hbeef, 7'b0, 5'd21, 1'b0, 1'b1, 1'b0, 1'b1}, BRIDGE_WAITS);
    expect_write(12'h004, 32'h22, BRIDGE_WAITS);
    check_settings(1'b0, 2'd3, 4'd10, 5'd5, 32'h1234_5678, 5'd31);
    expect_read(12'h004, 32'ha6, BRIDGE_WAITS);
    expect_write(12'h004, 32'h22, BRIDGE_WAITS);
    check_settings(1'b0, 2'd1, 4'd2, 5'd5, 32'h1234_5678, 5'd31);
    expect_read(12'h004, 32'h22, BRIDGE_WAITS);

    // sticky errors, write one to clear
    core_pulse(0);
    core_pulse(2);
    expect_read(12'h018, 32'h5, BRIDGE_WAITS);
    expect_read(12'h014, {16'hbeef, 7'b0, 5'd21, 1'b0, 1'b1, 1'b1, 1'b0}, BRIDGE_WAITS);
    expect_write(12'h018, 32'h1, BRIDGE_WAITS);
    expect_read(12'h018, 32'h4, BRIDGE_WAITS);
    core_pulse(1);
    expect_read(12'h018, 32'h6, BRIDGE_WAITS);
    expect_write(12'h018, 32'hffff_ffff, BRIDGE_WAITS);
    expect_read(12'h018, 32'h0, BRIDGE_WAITS);

    // the bridge takes the same number of cycles whatever the clock phase
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(900));
      @(negedge pclk);
      apb_access(1'b0, 12'h008, '0);
      bridge_waits.push_back(waits);
      if (rdata != 32'd5 || slverr) fail("bridge read returned a wrong value");
    end
    foreach (bridge_waits[i]) begin
      if (bridge_waits[i] != BRIDGE_WAITS) fail($sformatf("bridge took %0d wait cycles", bridge_waits[i]));
    end

    // core reset: core-side accesses end at once with pslverr, the APB side answers;
    // once with each value of the request toggle
    for (int parity = 0; parity < 2; parity++) begin
      expect_write(12'h004, 32'h1, BRIDGE_WAITS);
      if (dut.req_toggle != 1'(parity)) expect_read(12'h004, 32'h1, BRIDGE_WAITS);
      @(negedge clk);
      rst_port_n = 1'b0;
      repeat (4) @(negedge pclk);
      expect_error(1'b0, 12'h008);
      expect_error(1'b1, 12'h008);
      expect_error(1'b0, 12'h014);
      expect_read(12'h028, 32'h1, 0);
      expect_read(12'h000, 32'h4C53_5644, 0);
      rst_port_n = 1'b1;
      wait_core_up();
      @(negedge pclk);
      apb_access(1'b0, 12'h008, '0);
      if (!(slverr && rdata == '0 && waits == 0) && !(!slverr && rdata == 32'(THRESH_RESET) && waits == BRIDGE_WAITS))
        fail($sformatf("first access after core reset: err %0d data %h waits %0d", slverr, rdata, waits));
      repeat (3) @(negedge pclk);
      expect_read(12'h028, 32'h0, 0);
      expect_read(12'h008, 32'(THRESH_RESET), BRIDGE_WAITS);
      check_settings(1'b0, 2'd0, LEAD_RESET, THRESH_RESET, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);
    end

    // core reset under an open write: it ends with pslverr and is not replayed
    for (int delay = 0; delay < 8; delay++) begin
      open_write(12'h008, 32'd7);
      #(delay * 300);
      rst_port_n = 1'b0;
      finish_open(err);
      if (!err) fail($sformatf("open write under core reset (delay %0d) ended without pslverr", delay));
      #($urandom_range(20000, 2000));
      rst_port_n = 1'b1;
      wait_core_up();
      @(negedge pclk);
      apb_access(1'b0, 12'h008, '0);
      if (!(slverr && rdata == '0) && !(!slverr && rdata == 32'(THRESH_RESET) && waits == BRIDGE_WAITS))
        fail($sformatf("first access after core reset (delay %0d): err %0d data %h waits %0d", delay, slverr, rdata, waits));
      repeat (3) @(negedge pclk);
      expect_read(12'h008, 32'(THRESH_RESET), BRIDGE_WAITS);
      check_settings(1'b0, 2'd0, LEAD_RESET, THRESH_RESET, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);
    end

    // a core reset too short for the pclk side to see
    for (int delay = 0; delay < 6; delay++) begin
      open_write(12'h008, 32'd7);
      #(delay * 400);
      rst_port_n = 1'b0;
      #1500;
      rst_port_n = 1'b1;
      finish_open(err);
      repeat (3) @(negedge pclk);
      expect_read(12'h008, err ? 32'(THRESH_RESET) : 32'd7, BRIDGE_WAITS);
      expect_write(12'h008, 32'(THRESH_RESET), BRIDGE_WAITS);
    end

    // presetn alone under an open write: the core keeps its settings
    expect_write(12'h004, 32'h5, BRIDGE_WAITS);
    for (int delay = 0; delay < 6; delay++) begin
      open_write(12'h008, 32'h7);
      #(delay * 1500);
      presetn = 1'b0;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_pready || apb_pslverr) fail("APB outputs not cleared by presetn");
      repeat ($urandom_range(5, 2)) @(negedge pclk);
      presetn = 1'b1;
      while (!apb_rst_n) @(negedge pclk);
      // first cycle after the APB reset ends
      expect_read(12'h008, 32'(THRESH_RESET), BRIDGE_WAITS);
      expect_read(12'h028, 32'h0, 0);
      check_settings(1'b1, 2'd2, 4'd0, THRESH_RESET, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);
    end
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    check_settings(1'b1, 2'd2, 4'd0, THRESH_RESET, NULL_LEVEL_RESET, SWEEP_LIMIT_RESET);
    presetn = 1'b1;
    while (!apb_rst_n) @(negedge pclk);
    expect_read(12'h004, 32'h5, BRIDGE_WAITS);

    // both resets at once
    rst_port_n = 1'b0;
    presetn = 1'b0;
    #40000;
    rst_port_n = 1'b1;
    presetn = 1'b1;
    while (!apb_rst_n) @(negedge pclk);
    repeat (3) @(negedge pclk);
    expect_read(12'h004, {24'b0, LEAD_RESET, 4'b0}, BRIDGE_WAITS);

    // scan: resets follow the ports
    test_mode = 1'b1;
    rst_port_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) fail("reset_sync does not follow its input in test mode");
    rst_port_n = 1'b1;
    #1;
    if (rst_n !== 1'b1) fail("reset_sync does not follow its input in test mode");
    test_mode = 1'b0;

    // reset_sync: asserts at once, releases on the second clock edge
    @(posedge clk);
    #100;
    rst_port_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) fail("reset_sync does not assert asynchronously");
    #2000;
    @(negedge clk);
    rst_port_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) fail("reset_sync released after one edge");
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) fail("reset_sync not released after two edges");

    if (errors == 0) $display("regs_tb PASS (bridge %0d wait cycles)", BRIDGE_WAITS);
    else $display("regs_tb FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("regs_tb.vcd");
      $dumpvars(0, regs_tb);
    end
  end

  initial begin
    #50ms;
    $display("regs_tb FAIL (timeout)");
    $finish;
  end

endmodule
