// protocol test: one to three chips in a chain, each with the top's protocol core; link_ref.py checks the log
module link_tb;
  import svd_pkg::*;

  localparam int MAX_CHIPS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [MAX_CHIPS-1:0] run = '0;
  logic [1:0] position [MAX_CHIPS];
  logic [4:0] sweep_limit = 5'd5;
  logic [3:0] lead [MAX_CHIPS];
  int lead_value = LEAD_RESET;
  bit no_output = 1'b0;
  int chips = 3;
  int matrices = 24;
  int link_delay = 8;
  int max_cycles = 6_000_000;
  int cycle = 0;
  int log;

  logic west_in_valid [MAX_CHIPS];
  logic [WORD_W-1:0] west_in_data [MAX_CHIPS];
  logic west_out_valid [MAX_CHIPS];
  logic [WORD_W-1:0] west_out_data [MAX_CHIPS];
  logic east_in_valid [MAX_CHIPS];
  logic [WORD_W-1:0] east_in_data [MAX_CHIPS];
  logic east_out_valid [MAX_CHIPS];
  logic [WORD_W-1:0] east_out_data [MAX_CHIPS];
  int errors [MAX_CHIPS];
  int outputs [MAX_CHIPS];
  int chain_errors [MAX_CHIPS];
  int restarts [MAX_CHIPS];

  int run_at [MAX_CHIPS];
  int pause_at = 0;
  int pause_chip = 1;
  int pause_cycles = 200;
  int lose_at = 0;
  int east_words = 0;

  // +lose_kind loses the first word of that kind that chip +lose_chip sends on its +lose_dir port
  // (0 east, 1 west) after cycle +lose_after
  int lose_kind = 0;
  int lose_chip = 0;
  int lose_dir = 0;
  int lose_after = 0;
  bit lost = 1'b0;
  bit lose_east [MAX_CHIPS];
  bit lose_west [MAX_CHIPS];

  // +link_wire joins each output register to the next chip's input register directly, a link of
  // one cycle; +inject=N sends a malformed word into a random chip 2,000 to 5,000 cycles after each
  // of the first N agreements of chip 0, so that N agreements follow one another
  bit link_wire = 1'b0;
  int inject = 0;
  int injected = 0;
  int inject_at = 0;
  int inject_chip = 0;
  bit inject_west = 1'b0;
  bit inject_due = 1'b0;
  bit agreed_0 = 1'b0;
  logic inject_now;

  always #5 clk = !clk;

  // RUN rises per chip; +pause_at clears the RUN bit of chip +pause_chip for +pause_cycles
  always @(posedge clk) begin
    for (int c = 0; c < MAX_CHIPS; c++) begin
      if (rst_n && c < chips && cycle >= run_at[c]) begin
        run[c] <= !(c == pause_chip && pause_at != 0 && cycle >= pause_at && cycle < pause_at + pause_cycles);
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  for (genvar c = 0; c < MAX_CHIPS; c++) begin : g_chip
    link_node #(
      .CHIP(c)
    ) u_node (
      .chips(chips),
      .clk(clk),
      .rst_n(rst_n),
      .run(run[c]),
      .position(position[c]),
      .lead(lead[c]),
      .sweep_limit(sweep_limit),
      .log(log),
      .cycle(cycle),
      .west_in_valid(west_in_valid[c]),
      .west_in_data(west_in_data[c]),
      .west_out_valid(west_out_valid[c]),
      .west_out_data(west_out_data[c]),
      .east_in_valid(east_in_valid[c]),
      .east_in_data(east_in_data[c]),
      .east_out_valid(east_out_valid[c]),
      .east_out_data(east_out_data[c]),
      .errors(errors[c]),
      .outputs(outputs[c]),
      .chain_errors(chain_errors[c]),
      .restarts_seen(restarts[c])
    );
  end

  // links: chip c east to chip c+1 west and back, each a fixed delay line
  localparam int LINE = 4096;

  logic [WORD_W:0] eastward [MAX_CHIPS][LINE];
  logic [WORD_W:0] westward [MAX_CHIPS][LINE];
  logic line_west_valid [MAX_CHIPS];
  logic [WORD_W-1:0] line_west_data [MAX_CHIPS];
  logic line_east_valid [MAX_CHIPS];
  logic [WORD_W-1:0] line_east_data [MAX_CHIPS];

  // malformed words: a loaded marker or a join whose slot field has bit 4 set, each on a port that
  // faces a neighbour and only in a cycle in which the link is idle
  always_comb begin
    inject_now = 1'b0;
    for (int c = 0; c < MAX_CHIPS; c++) begin
      west_in_valid[c] = link_wire ? c > 0 && east_out_valid[c > 0 ? c - 1 : 0] && c < chips : line_west_valid[c];
      west_in_data[c] = link_wire ? (c > 0 ? east_out_data[c - 1] : '0) : line_west_data[c];
      east_in_valid[c] = link_wire ? c + 1 < chips && west_out_valid[c + 1 < MAX_CHIPS ? c + 1 : c] : line_east_valid[c];
      east_in_data[c] = link_wire ? (c + 1 < MAX_CHIPS ? west_out_data[c + 1] : '0) : line_east_data[c];
      if (inject_due && c == inject_chip && inject_west && !west_in_valid[c]) begin
        inject_now = 1'b1;
        west_in_valid[c] = 1'b1;
        west_in_data[c] = {KIND_LOADED, 5'b10000, 56'(injected)};
      end
      if (inject_due && c == inject_chip && !inject_west && !east_in_valid[c]) begin
        inject_now = 1'b1;
        east_in_valid[c] = 1'b1;
        east_in_data[c] = {KIND_JOIN, 5'b10000, 56'(injected)};
      end
    end
  end

  always @(posedge clk) begin
    int chip;
    if (rst_n && g_chip[0].u_node.group_agreed && !agreed_0 && injected < inject) begin
      inject_at <= cycle + 2000 + int'($urandom % 3000);
    end
    agreed_0 <= g_chip[0].u_node.group_agreed;
    if (inject_now) begin
      $fdisplay(log, "inject %0d %0d", inject_chip, cycle);
      inject_due <= 1'b0;
      injected <= injected + 1;
    end else if (inject_at != 0 && cycle == inject_at) begin
      chip = int'($urandom % chips);
      inject_due <= 1'b1;
      inject_chip <= chip;
      inject_west <= chip == chips - 1 || (chip > 0 && $urandom % 2 == 1);
      inject_at <= 0;
    end
  end

  always @(posedge clk) begin
    int slot_in;
    int slot_out;
    slot_in = cycle % LINE;
    slot_out = (cycle - link_delay + LINE) % LINE;
    if (east_out_valid[0] && east_out_data[0][63:61] == KIND_PARTIAL) begin
      east_words++;
    end
    for (int c = 0; c < MAX_CHIPS; c++) begin
      lose_east[c] = lose_kind != 0 && !lost && cycle > lose_after && c == lose_chip && lose_dir == 0
                     && east_out_valid[c] && int'(east_out_data[c][63:61]) == lose_kind;
      lose_west[c] = lose_kind != 0 && !lost && cycle > lose_after && c == lose_chip && lose_dir == 1
                     && west_out_valid[c] && int'(west_out_data[c][63:61]) == lose_kind;
      if (lose_east[c] || lose_west[c]) begin
        lost = 1'b1;
        $fdisplay(log, "lost %0d %0d kind %0d", c, cycle, lose_kind);
      end
      eastward[c][slot_in] = {east_out_valid[c] && c + 1 < chips && !lose_east[c] && !(c == 0 && lose_at != 0
                              && east_words == lose_at && east_out_data[0][63:61] == KIND_PARTIAL), east_out_data[c]};
      westward[c][slot_in] = {west_out_valid[c] && c > 0 && !lose_west[c], west_out_data[c]};
    end
    for (int c = 0; c < MAX_CHIPS; c++) begin
      line_west_valid[c] <= c > 0 && eastward[c - 1][slot_out][WORD_W];
      line_west_data[c] <= c > 0 ? eastward[c - 1][slot_out][WORD_W-1:0] : '0;
      line_east_valid[c] <= c + 1 < MAX_CHIPS && westward[c + 1][slot_out][WORD_W];
      line_east_data[c] <= c + 1 < MAX_CHIPS ? westward[c + 1][slot_out][WORD_W-1:0] : '0;
    end
  end

  initial begin
    for (int c = 0; c < MAX_CHIPS; c++) begin
      for (int i = 0; i < LINE; i++) begin
        eastward[c][i] = '0;
        westward[c][i] = '0;
      end
    end
  end

  initial begin
    string name;
    int limit;
    int done;
    if (!$value$plusargs("log=%s", name)) begin
      name = "link.log";
    end
    void'($value$plusargs("chips=%d", chips));
    void'($value$plusargs("matrices=%d", matrices));
    void'($value$plusargs("link_delay=%d", link_delay));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("pause_at=%d", pause_at));
    void'($value$plusargs("pause_chip=%d", pause_chip));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    void'($value$plusargs("lose_kind=%d", lose_kind));
    void'($value$plusargs("lose_chip=%d", lose_chip));
    void'($value$plusargs("lose_dir=%d", lose_dir));
    void'($value$plusargs("lose_after=%d", lose_after));
    void'($value$plusargs("lose_at=%d", lose_at));
    void'($value$plusargs("lead=%d", lead_value));
    // +no_output: the chain is expected never to start, so the run ends at +max_cycles and the
    // reference checks why
    no_output = $test$plusargs("no_output");
    if ($value$plusargs("limit=%d", limit)) begin
      sweep_limit = 5'(limit);
    end
    log = $fopen(name, "w");
    $fdisplay(log, "setup %0d %0d %0d", chips, sweep_limit, link_delay);
    // +corrupt_lead gives chip 1 a lead one above the others'
    for (int c = 0; c < MAX_CHIPS; c++) begin
      lead[c] = 4'(lead_value + (c == 1 && $test$plusargs("corrupt_lead") ? 1 : 0));
    end
    link_wire = $test$plusargs("link_wire");
    void'($value$plusargs("inject=%d", inject));
    for (int c = 0; c < MAX_CHIPS; c++) begin
      line_west_valid[c] = 1'b0;
      line_east_valid[c] = 1'b0;
      line_west_data[c] = '0;
      line_east_data[c] = '0;
      if (chips == 1) begin
        position[c] = POS_SINGLE;
      end else if (c == 0) begin
        position[c] = POS_HEAD;
      end else if (c == chips - 1) begin
        position[c] = POS_TAIL;
      end else begin
        position[c] = POS_MIDDLE;
      end
    end
    run_at[0] = 20;
    run_at[1] = 900;
    run_at[2] = 2500;
    void'($value$plusargs("run0=%d", run_at[0]));
    void'($value$plusargs("run1=%d", run_at[1]));
    void'($value$plusargs("run2=%d", run_at[2]));
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    done = 0;
    while (done == 0 && cycle < max_cycles) begin
      @(posedge clk);
      done = 1;
      for (int c = 0; c < chips; c++) begin
        if (outputs[c] < matrices || no_output) begin
          done = 0;
        end
      end
    end
    repeat (20) @(posedge clk);
    $fclose(log);
    done = 0;
    for (int c = 0; c < chips; c++) begin
      $display("chip %0d: %0d matrices out, %0d restarts, %0d chain errors, %0d errors", c, outputs[c], restarts[c],
               chain_errors[c], errors[c]);
      done += errors[c];
      if (outputs[c] < matrices && !no_output) begin
        done++;
      end
    end
    if (lose_kind != 0 && !lost) begin
      $display("no word of kind %0d was lost", lose_kind);
      done++;
    end
    if (done != 0) begin
      $fatal(1, "link: FAIL");
    end
    $finish;
  end

endmodule
