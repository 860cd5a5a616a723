`timescale 1ps / 1ps

module regs_split_tb;
  import svd_pkg::*;

  localparam int CLK_PERIOD = 904;
  localparam int PCLK_PERIOD = 10000;
  localparam int LEAD_TIME = 20;
  localparam int BRIDGE_WAITS = 3;
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic rst_port_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_n;
  logic apb_rst_n;
  logic late_rst_n;
  logic late_apb_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_port_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(1'b0),
    .rst_n_out(apb_rst_n)
  );

  // the shadow copy sees each reset 2 * LEAD_TIME after the dut and so misses the edge that the
  // dut takes; a dut flop that is to miss that edge too is given the shadow's value just after it
  always @(rst_n) late_rst_n <= #(2 * LEAD_TIME) rst_n;
  always @(apb_rst_n) late_apb_rst_n <= #(2 * LEAD_TIME) apb_rst_n;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic chain_error = 1'b0;

  logic run;
  logic [1:0] position;
  logic [3:0] lead;
  logic chain_head;
  logic chain_middle;
  logic chain_tail;
  logic [4:0] thresh;
  logic [31:0] null_level;
  logic [4:0] sweep_limit;

  svd_regs dut (
    .pclk(pclk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .clk(clk), .rst_n(rst_n),
    .run(run), .position(position), .lead(lead), .chain_head(chain_head), .chain_middle(chain_middle),
    .chain_tail(chain_tail), .thresh(thresh), .null_level(null_level), .sweep_limit(sweep_limit),
    .quiet(1'b0), .group_agreed(1'b1), .slots_used(5'd3), .next_group(16'h1234),
    .restarts(16'd40), .matrices_in(16'd7), .matrices_out(16'd5),
    .last_rank(5'd0), .last_sweeps(5'd0), .last_group(16'd0),
    .chain_error(chain_error), .group_gap(1'b0), .watchdog(1'b0)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  svd_regs shadow (
    .pclk(pclk), .apb_rst_n(late_apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .clk(clk), .rst_n(late_rst_n),
    .run(), .position(), .lead(), .chain_head(), .chain_middle(), .chain_tail(), .thresh(), .null_level(),
    .sweep_limit(),
    .quiet(1'b0), .group_agreed(1'b1), .slots_used(5'd3), .next_group(16'h1234),
    .restarts(16'd40), .matrices_in(16'd7), .matrices_out(16'd5),
    .last_rank(5'd0), .last_sweeps(5'd0), .last_group(16'd0),
    .chain_error(chain_error), .group_gap(1'b0), .watchdog(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  string name = "";
  bit corrupt = 1'b0;
  int errors = 0;
  int checks = 0;
  int trials = 0;
  string trial = "";

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 24) $display("FAIL %s %s: %s", name, trial, what);
    end
  endtask

  // APB host, driving and sampling at the falling edge of pclk
  logic [31:0] rdata;
  bit slverr;
  int waits;

  task automatic finish_access();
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

  task automatic start_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    start_access(write, addr, wdata);
    finish_access();
    check(waits < 40, $sformatf("access to %h never completed", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
    apb_access(1'b0, addr, '0);
    check(!slverr && rdata == want && waits == BRIDGE_WAITS,
          $sformatf("read %h: data %h pslverr %0d after %0d wait cycles, expected %h", addr, rdata, slverr, waits,
                    want));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(1'b1, addr, wdata);
    check(!slverr && waits == BRIDGE_WAITS, $sformatf("write %h: pslverr %0d after %0d wait cycles", addr, slverr,
                                                      waits));
  endtask

  task automatic core_pulse();
    @(negedge clk);
    chain_error = 1'b1;
    @(negedge clk);
    chain_error = 1'b0;
  endtask

  task automatic start_up();
    rst_port_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    rst_port_n = 1'b1;
    presetn = 1'b1;
    do begin
      apb_access(1'b0, 12'h028, '0);
    end while (rdata[0] || waits != 0);
  endtask

  // core-side accesses, as index, direction and write data
  bit watch = 1'b0;
  logic [36:0] accesses [$];

  always @(posedge clk) begin
    if (watch && dut.access) accesses.push_back({dut.req_index, dut.req_write, dut.req_wdata});
  end

  function automatic string split_name(input int late, input string groups [$]);
    string text = "";
    foreach (groups[i]) begin
      if (late[i]) text = {text, (text == "") ? "" : "+", groups[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

  // APB reset alone

  string apb_groups [$] = '{"toggle", "index", "write", "wdata", "reset_copy"};

  // presetn falls LEAD_TIME before a pclk edge, and the groups in late take the reset one edge
  // after the others; the corrupted input changes the toggle at that edge and keeps the held fields
  task automatic apb_reset_split(input int late, input bit at_setup);
    logic toggle;
    logic [3:0] index;
    logic write;
    logic [31:0] wdata;
    if (at_setup) begin
      #(PCLK_PERIOD / 2 - LEAD_TIME);
    end else begin
      @(posedge pclk);
      #(PCLK_PERIOD - LEAD_TIME);
    end
    toggle = dut.req_toggle;
    index = dut.req_index;
    write = dut.req_write;
    wdata = dut.req_wdata;
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    if (corrupt) begin
      dut.req_toggle = ~toggle;
      dut.req_index = index;
      dut.req_write = write;
      dut.req_wdata = wdata;
    end else begin
      if (late[0]) dut.req_toggle = shadow.req_toggle;
      if (late[1]) dut.req_index = shadow.req_index;
      if (late[2]) dut.req_write = shadow.req_write;
      if (late[3]) dut.req_wdata = shadow.req_wdata;
      if (late[4]) dut.apb_rst_last_n = shadow.apb_rst_last_n;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    while (!apb_rst_n) @(negedge pclk);
    repeat (4) @(negedge clk);
  endtask

  function automatic bit is_id_read(input logic [36:0] access);
    return access == {REG_ID, 1'b0, 32'h0};
  endfunction

  task automatic check_settings(input logic want_run, input logic [4:0] want_thresh);
    check(run == want_run && position == POS_SINGLE && lead == 4'd9 && thresh == want_thresh &&
          null_level == NULL_LEVEL_RESET && sweep_limit == SWEEP_LIMIT_RESET,
          $sformatf("settings run %0d position %0d lead %0d thresh %0d null %h sweep %0d", run, position, lead,
                    thresh, null_level, sweep_limit));
  endtask

  // the last of an odd number of accesses a write of 0x91 to CTRL
  task automatic case_apb_reset_ctrl();
    for (int late = 0; late < (1 << apb_groups.size()); late++) begin
      trial = $sformatf("late %s", split_name(late, apb_groups));
      trials++;
      start_up();
      expect_write(12'h008, 32'd12);
      core_pulse();
      expect_read(12'h018, 32'h1);
      expect_write(12'h004, 32'h91);
      check(dut.req_toggle == 1'b1, "request toggle not 1 before the reset");
      accesses.delete();
      watch = 1'b1;
      apb_reset_split(late, 1'b0);
      watch = 1'b0;
      foreach (accesses[i]) begin
        check(is_id_read(accesses[i]), $sformatf("core performed index %0d write %0d data %h",
                                                 accesses[i][36:33], accesses[i][32], accesses[i][31:0]));
      end
      check_settings(1'b1, 5'd12);
      expect_read(12'h004, 32'h91);
      expect_read(12'h018, 32'h1);
      check_settings(1'b1, 5'd12);
    end
  endtask

  // the last of an odd number of accesses clears ERROR bit 0, which a pulse then sets again
  task automatic case_apb_reset_error();
    for (int late = 0; late < (1 << apb_groups.size()); late++) begin
      trial = $sformatf("late %s", split_name(late, apb_groups));
      trials++;
      start_up();
      expect_write(12'h004, 32'h91);
      expect_read(12'h008, 32'(THRESH_RESET));
      core_pulse();
      expect_write(12'h018, 32'h1);
      core_pulse();
      check(dut.req_toggle == 1'b1, "request toggle not 1 before the reset");
      accesses.delete();
      watch = 1'b1;
      apb_reset_split(late, 1'b0);
      watch = 1'b0;
      foreach (accesses[i]) begin
        check(is_id_read(accesses[i]), $sformatf("core performed index %0d write %0d data %h",
                                                 accesses[i][36:33], accesses[i][32], accesses[i][31:0]));
      end
      expect_read(12'h018, 32'h1);
      check_settings(1'b1, THRESH_RESET);
    end
  endtask

  // presetn falls just before the setup edge of a write of 0x90 to CTRL, with either toggle value
  task automatic case_apb_reset_setup();
    int taken;
    for (int parity = 0; parity < 2; parity++) begin
      for (int late = 0; late < (1 << apb_groups.size()); late++) begin
        trial = $sformatf("toggle %0d late %s", parity, split_name(late, apb_groups));
        trials++;
        start_up();
        expect_write(12'h004, 32'h91);
        if (parity == 0) expect_read(12'h008, 32'(THRESH_RESET));
        accesses.delete();
        watch = 1'b1;
        start_access(1'b1, 12'h004, 32'h90);
        apb_reset_split(late, 1'b1);
        watch = 1'b0;
        taken = 0;
        foreach (accesses[i]) begin
          if (accesses[i] == {REG_CTRL, 1'b1, 32'h90}) taken++;
          else check(is_id_read(accesses[i]), $sformatf("core performed index %0d write %0d data %h",
                                                        accesses[i][36:33], accesses[i][32], accesses[i][31:0]));
        end
        check(taken <= 1, $sformatf("write under the reset performed %0d times", taken));
        check_settings(taken == 0, THRESH_RESET);
        expect_read(12'h004, (taken == 0) ? 32'h91 : 32'h90);
      end
    end
  endtask

  // core reset alone

  string core_groups [$] = '{"data_low", "data_high", "error", "ack", "settle", "busy", "reset_copy"};

  localparam logic [31:0] NULL_LEVEL_VALUE = 32'h5A3C_96E1;

  // a read of NULL_LEVEL with the core reset taken at clk edge edge_count after its setup edge;
  // the pclk side samples the read data at the third pclk edge after the setup edge
  task automatic core_reset_split(input int edge_count, input int late);
    longint next_edge;
    longint delay;
    start_access(1'b0, 12'h00C, '0);
    fork
      finish_access();
      begin
        @(posedge pclk);
        #(LEAD_TIME + 1);
        next_edge = $time + CLK_PERIOD - ($time - CLK_PERIOD / 2) % CLK_PERIOD + (edge_count - 1) * CLK_PERIOD;
        delay = next_edge - LEAD_TIME - $time;
        if (delay <= 0) delay += CLK_PERIOD;
        #delay;
        rst_port_n = 1'b0;
        @(posedge clk);
        #1;
        if (corrupt) begin
          dut.core_rdata = {16'h0, NULL_LEVEL_VALUE[15:0]};
          dut.core_error = 1'b0;
        end else begin
          if (late[0]) dut.core_rdata[15:0] = shadow.core_rdata[15:0];
          if (late[1]) dut.core_rdata[31:16] = shadow.core_rdata[31:16];
          if (late[2]) dut.core_error = shadow.core_error;
          if (late[3]) dut.req_last = shadow.req_last;
          if (late[4]) dut.settle = shadow.settle;
          if (late[5]) dut.core_busy = shadow.core_busy;
          if (late[6]) dut.core_rst_last_n = shadow.core_rst_last_n;
        end
        repeat (6) @(posedge pclk);
      end
    join
    check(waits >= 1 && waits <= BRIDGE_WAITS, $sformatf("read under the reset took %0d wait cycles", waits));
    check((!slverr && rdata == NULL_LEVEL_VALUE) || (slverr && rdata == '0),
          $sformatf("read under the reset returned %h with pslverr %0d", rdata, slverr));
    rst_port_n = 1'b1;
    do begin
      apb_access(1'b0, 12'h028, '0);
    end while (rdata[0]);
  endtask

  task automatic case_core_reset_read();
    for (int parity = 0; parity < 2; parity++) begin
      for (int edge_count = 1; edge_count <= 36; edge_count++) begin
        for (int late = 0; late < (1 << core_groups.size()); late++) begin
          trial = $sformatf("toggle %0d edge %0d late %s", parity, edge_count, split_name(late, core_groups));
          trials++;
          start_up();
          expect_write(12'h00C, NULL_LEVEL_VALUE);
          if (parity == 1) expect_read(12'h008, 32'(THRESH_RESET));
          core_reset_split(edge_count, late);
          expect_read(12'h00C, NULL_LEVEL_RESET);
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", name));
    corrupt = $test$plusargs("corrupt");
    case (name)
      "apb_reset_ctrl": case_apb_reset_ctrl();
      "apb_reset_error": case_apb_reset_error();
      "apb_reset_setup": case_apb_reset_setup();
      "core_reset_read": case_core_reset_read();
      default: check(1'b0, "unknown case");
    endcase
    if (errors == 0 && checks > 0) $display("regs_split_tb %s PASS (%0d trials, %0d checks)", name, trials, checks);
    else $display("regs_split_tb %s FAIL (%0d of %0d checks, %0d trials)", name, errors, checks, trials);
    $finish;
  end

  initial begin
    #100ms;
    $display("regs_split_tb %s FAIL (timeout)", name);
    $finish;
  end

endmodule
