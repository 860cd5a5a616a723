// unit test of svd_chain with its port registers and svd_pending: latency, add, turn-around, markers, restart and quiet
module chain_tb;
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
  logic restart_request = 1'b0;
  logic agreed = 1'b1;
  logic word_error = 1'b0;
  logic drop;
  logic quiet;
  logic [15:0] restarts;
  logic chain_error;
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
  logic rx_west_valid;
  logic [2:0] rx_west_kind;
  logic [SLOT_W-1:0] rx_west_slot;
  logic [15:0] rx_west_value;
  logic rx_east_valid;
  logic [2:0] rx_east_kind;
  logic [SLOT_W-1:0] rx_east_slot;
  logic [SUM_W-1:0] rx_east_value;
  logic tx_east_valid = 1'b0;
  logic [2:0] tx_east_kind = '0;
  logic [SLOT_W-1:0] tx_east_slot = '0;
  logic [SUM_W-1:0] tx_east_value = '0;
  logic tx_east_ready;
  logic tx_west_valid = 1'b0;
  logic [2:0] tx_west_kind = '0;
  logic [SLOT_W-1:0] tx_west_slot = '0;
  logic [SUM_W-1:0] tx_west_value = '0;
  logic tx_west_ready;
  logic rd_ready;
  logic rd_done;
  logic [SUM_W-1:0] rd_alpha;
  logic [SUM_W-1:0] rd_beta;
  logic [SUM_W-1:0] rd_gamma_re;
  logic [SUM_W-1:0] rd_gamma_im;
  logic [SLOTS-1:0] sums_home;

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

  svd_chain_port west_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(west_in_valid),
    .in_data(west_in_data),
    .word_valid(west_valid),
    .word(west_word),
    .word_kind(west_word_kind),
    .send(west_send),
    .next_word(west_next),
    .out_valid(west_out_valid),
    .out_data(west_out_data)
  );

  svd_chain_port east_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(east_in_valid),
    .in_data(east_in_data),
    .word_valid(east_valid),
    .word(east_word),
    .word_kind(east_word_kind),
    .send(east_send),
    .next_word(east_next),
    .out_valid(east_out_valid),
    .out_data(east_out_data)
  );

  svd_chain dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .run(run),
    .chain_head(position == POS_HEAD),
    .chain_middle(position == POS_MIDDLE),
    .chain_tail(position == POS_TAIL),
    .west_valid(west_valid),
    .west_word(west_word),
    .west_word_kind(west_word_kind),
    .west_send(west_send),
    .west_next(west_next),
    .east_valid(east_valid),
    .east_word(east_word),
    .east_word_kind(east_word_kind),
    .east_send(east_send),
    .east_next(east_next),
    .restart_request(restart_request),
    .agreed(agreed),
    .word_error(word_error),
    .drop(drop),
    .quiet(quiet),
    .restarts(restarts),
    .chain_error(chain_error),
    .local_valid(local_valid),
    .local_field(local_field),
    .local_index(local_index),
    .local_round(local_round),
    .local_value(local_value),
    .look_valid(look_valid),
    .look_index(look_index),
    .look_field(look_field),
    .look_value(look_value),
    .look_local(look_local),
    .look_round(look_round),
    .check_index(check_index),
    .check_round(check_round),
    .full_valid(full_valid),
    .full_field(full_field),
    .full_index(full_index),
    .full_value(full_value),
    .rx_west_valid(rx_west_valid),
    .rx_west_kind(rx_west_kind),
    .rx_west_slot(rx_west_slot),
    .rx_west_value(rx_west_value),
    .rx_east_valid(rx_east_valid),
    .rx_east_kind(rx_east_kind),
    .rx_east_slot(rx_east_slot),
    .rx_east_value(rx_east_value),
    .tx_east_valid(tx_east_valid),
    .tx_east_kind(tx_east_kind),
    .tx_east_slot(tx_east_slot),
    .tx_east_value(tx_east_value),
    .tx_east_ready(tx_east_ready),
    .tx_west_valid(tx_west_valid),
    .tx_west_kind(tx_west_kind),
    .tx_west_slot(tx_west_slot),
    .tx_west_value(tx_west_value),
    .tx_west_ready(tx_west_ready)
  );

  svd_pending pending (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .drop(drop),
    .single(position == POS_SINGLE),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .issue_round(issue_round),
    .local_valid(local_valid),
    .local_field(local_field),
    .local_index(local_index),
    .local_value(local_value),
    .full_valid(full_valid),
    .full_field(full_field),
    .full_index(full_index),
    .full_value(full_value),
    .look_valid(look_valid),
    .look_index(look_index),
    .look_field(look_field),
    .look_value(look_value),
    .look_local(look_local),
    .look_round(look_round),
    .check_index(check_index),
    .check_round(check_round),
    .rd_valid(1'b0),
    .rd_index('0),
    .rd_ready(rd_ready),
    .rd_done(rd_done),
    .rd_alpha(rd_alpha),
    .rd_beta(rd_beta),
    .rd_gamma_re(rd_gamma_re),
    .rd_gamma_im(rd_gamma_im),
    .sums_home(sums_home)
  );

  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  int max_latency = 0;
  bit corrupt = 1'b0;

  always @(posedge clk) begin
    edge_count++;
  end

  function automatic logic [WORD_W-1:0] word(input logic [2:0] kind, input int entry, input int field,
                                             input int round, input logic [SUM_W-1:0] value);
    word = {kind, 1'b0, ENTRY_W'(entry), 2'(field), 4'(round), 7'b0, value};
  endfunction

  function automatic logic [SUM_W-1:0] local_of(input int entry, input int field);
    local_of = SUM_W'(64'h10_0000_0000 + 64'(entry) * 64'h1_0001 + 64'(field) * 64'h100);
  endfunction

  function automatic logic [SUM_W-1:0] upstream_of(input int entry, input int field);
    upstream_of = SUM_W'(64'hF0_0000_0000 - 64'(entry) * 64'h3_0000 - 64'(field));
  endfunction

  // expected words on each output port, with the edge after which they must be visible
  typedef struct {
    logic [WORD_W-1:0] data;
    int due;
  } expect_t;

  expect_t east_expect [$];
  expect_t west_expect [$];
  bit east_free = 1'b0;
  bit west_free = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at edge %0d: %s", edge_count, what);
  endtask

  always @(posedge clk) begin
    #2;
    if (rst_n) begin
      if (east_out_valid) begin
        checks++;
        if (east_expect.size() == 0) begin
          if (!east_free) fail($sformatf("unexpected east word %h", east_out_data));
        end else if (east_expect[0].data !== east_out_data || (east_expect[0].due >= 0 && east_expect[0].due != edge_count)) begin
          fail($sformatf("east word %h at edge %0d, want %h at %0d", east_out_data, edge_count,
                         east_expect[0].data, east_expect[0].due));
          void'(east_expect.pop_front());
        end else begin
          void'(east_expect.pop_front());
        end
      end
      if (west_out_valid) begin
        checks++;
        if (west_expect.size() == 0) begin
          if (!west_free) fail($sformatf("unexpected west word %h", west_out_data));
        end else if (west_expect[0].data !== west_out_data || (west_expect[0].due >= 0 && west_expect[0].due != edge_count)) begin
          fail($sformatf("west word %h at edge %0d, want %h at %0d", west_out_data, edge_count,
                         west_expect[0].data, west_expect[0].due));
          void'(west_expect.pop_front());
        end else begin
          void'(west_expect.pop_front());
        end
      end
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // a word driven after edge e leaves the far port register at edge e + 4
  task automatic send_west(input logic [WORD_W-1:0] data);
    west_in_valid = 1'b1;
    west_in_data = data;
    tick();
    west_in_valid = 1'b0;
  endtask

  task automatic send_east(input logic [WORD_W-1:0] data);
    east_in_valid = 1'b1;
    east_in_data = data;
    tick();
    east_in_valid = 1'b0;
  endtask

  task automatic expect_east(input logic [WORD_W-1:0] data, input int due);
    expect_t item;
    item.data = data;
    item.due = due;
    east_expect.push_back(item);
  endtask

  task automatic expect_west(input logic [WORD_W-1:0] data, input int due);
    expect_t item;
    item.data = data;
    item.due = due;
    west_expect.push_back(item);
  endtask

  task automatic drain(input int cycles, input string what);
    repeat (cycles) tick();
    checks++;
    if (east_expect.size() != 0 || west_expect.size() != 0) begin
      fail($sformatf("%s: %0d east and %0d west words missing", what, east_expect.size(), west_expect.size()));
      east_expect.delete();
      west_expect.delete();
    end
  endtask

  task automatic load_locals(input int entry, input int round);
    issue_valid = 1'b1;
    issue_index = ENTRY_W'(entry);
    issue_round = 4'(round);
    tick();
    issue_valid = 1'b0;
    for (int f = 0; f < 4; f++) begin
      local_valid = 1'b1;
      local_index = ENTRY_W'(entry);
      local_field = 2'(f);
      local_round = 4'(round);
      local_value = corrupt && entry == 0 && f == 2 ? local_of(entry, f) ^ SUM_W'(4) : local_of(entry, f);
      tick();
    end
    local_valid = 1'b0;
  endtask

  task automatic expect_error(input bit want, input string what);
    checks++;
    if (chain_error !== want) begin
      fail($sformatf("%s: chain error %b", what, chain_error));
    end
  endtask

  task automatic restart_and_wait_quiet();
    restart_request = 1'b1;
    tick();
    restart_request = 1'b0;
    while (quiet) begin
      tick();
    end
  endtask

  int sampled;
  int observed_error;

  always @(posedge clk) begin
    #2;
    if (chain_error) begin
      observed_error++;
    end
  end

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // middle: RUN starts a restart both ways, then the quiet time
    run = 1'b1;
    expect_east(word(KIND_RESTART, 0, 0, 0, '0), -1);
    expect_west(word(KIND_RESTART, 0, 0, 0, '0), -1);
    tick();
    checks++;
    if (!drop) fail("no drop after RUN");
    drain(3, "restart words on RUN");
    sampled = edge_count;
    send_west(word(KIND_PARTIAL, 5, 0, 1, 40'd7));
    drain(6, "partial during quiet must be dropped");
    while (quiet) begin
      tick();
    end
    checks++;
    if (edge_count - sampled < QUIET_CYCLES - 10) fail("quiet time too short");

    // middle: partials add the local field, exactly four edges from port to port (slot 0, pairs 0 and 1)
    load_locals(0, 6);
    load_locals(1, 6);
    for (int f = 0; f < 4; f++) begin
      expect_east(word(KIND_PARTIAL, 0, f, 6, upstream_of(0, f) + local_of(0, f)), edge_count + 4);
      send_west(word(KIND_PARTIAL, 0, f, 6, upstream_of(0, f)));
    end
    expect_east(word(KIND_PARTIAL, 1, 1, 6, upstream_of(1, 1) + local_of(1, 1)), edge_count + 4);
    send_west(word(KIND_PARTIAL, 1, 1, 6, upstream_of(1, 1)));
    drain(8, "middle partials");

    // middle: full sums are written and passed west, four edges later; the slot's sums are home
    // once both pairs have their full sums
    for (int f = 0; f < 4; f++) begin
      expect_west(word(KIND_FULL, 0, f, 6, upstream_of(0, f) + 40'd99), edge_count + 4);
      send_east(word(KIND_FULL, 0, f, 6, upstream_of(0, f) + 40'd99));
    end
    drain(8, "middle fulls of pair 0");
    checks++;
    if (sums_home[0]) fail("slot sums home with one of two pairs");

    // own words wait for the pass-through words
    expect_east(word(KIND_PARTIAL, 1, 2, 6, upstream_of(1, 2) + local_of(1, 2)), edge_count + 4);
    send_west(word(KIND_PARTIAL, 1, 2, 6, upstream_of(1, 2)));
    repeat (2) tick();
    tx_east_valid = 1'b1;
    tx_east_kind = KIND_LOADED;
    tx_east_slot = 5'd7;
    tx_east_value = 40'd1234;
    expect_east({KIND_LOADED, 5'd7, 16'b0, 40'd1234}, edge_count + 2);
    sampled = 0;
    while (!(tx_east_valid && tx_east_ready)) begin
      sampled++;
      tick();
    end
    tick();
    tx_east_valid = 1'b0;
    checks++;
    if (sampled != 1) fail($sformatf("own word waited %0d cycles behind one pass-through word", sampled));
    drain(6, "own word after a pass-through word");
    for (int f = 0; f < 4; f++) begin
      expect_west(word(KIND_FULL, 1, f, 6, 40'd1 + 40'(f)), edge_count + 4);
      send_east(word(KIND_FULL, 1, f, 6, 40'd1 + 40'(f)));
    end
    drain(8, "middle fulls of pair 1");
    checks++;
    if (!sums_home[0]) fail("slot sums not home after both pairs");

    // markers are handed to the scheduler
    send_west({KIND_LOADED, 5'd2, 16'b0, 40'd77});
    tick();
    checks++;
    if (!(rx_west_valid && rx_west_kind == KIND_LOADED && rx_west_slot == 5'd2 && rx_west_value == 16'd77)) begin
      fail($sformatf("loaded marker not received %b %h %h %h", rx_west_valid, rx_west_kind, rx_west_slot, rx_west_value));
    end
    send_east({KIND_JOIN, 5'd2, 16'b0, 24'd300, 16'd77});
    tick();
    checks++;
    if (!(rx_east_valid && rx_east_kind == KIND_JOIN && rx_east_value == {24'd300, 16'd77})) begin
      fail("join not received");
    end

    // errors: no local sum, wrong round, wrong round on a full word, a full word outside an
    // agreement, and an unexpected marker from the scheduler; each is flagged once, is not passed
    // on, and restarts the chain both ways
    for (int k = 0; k < 5; k++) begin
      load_locals(1, 6);
      observed_error = 0;
      sampled = int'(restarts);
      expect_east(word(KIND_RESTART, 0, 0, 0, '0), -1);
      expect_west(word(KIND_RESTART, 0, 0, 0, '0), -1);
      case (k)
        0: send_west(word(KIND_PARTIAL, 2, 0, 6, 40'd5));
        1: send_west(word(KIND_PARTIAL, 1, 0, 7, 40'd5));
        2: send_east(word(KIND_FULL, 1, 0, 2, 40'd5));
        3: begin
          agreed = 1'b0;
          send_east(word(KIND_FULL, 1, 0, 6, 40'd5));
        end
        default: begin
          word_error = 1'b1;
          tick();
          word_error = 1'b0;
        end
      endcase
      drain(10, $sformatf("error case %0d", k));
      agreed = 1'b1;
      checks++;
      if (observed_error != 1 || int'(restarts) != sampled + 1 || !quiet) begin
        fail($sformatf("error case %0d: %0d errors, %0d restarts, quiet %b", k, observed_error,
                       int'(restarts) - sampled, quiet));
      end
      while (quiet) begin
        tick();
      end
    end

    // a received restart goes on in its own direction only
    sampled = int'(restarts);
    expect_east(word(KIND_RESTART, 0, 0, 0, '0), -1);
    send_west(word(KIND_RESTART, 0, 0, 0, '0));
    drain(4, "received restart passed east");
    checks++;
    if (int'(restarts) != sampled + 1 || !quiet) fail("received restart not counted or no quiet time");
    send_east(word(KIND_START, 0, 0, 0, 40'd55));
    tick();
    checks++;
    if (!(rx_east_valid && rx_east_kind == KIND_START)) fail("start dropped during the quiet time");
    while (quiet) begin
      tick();
    end

    // tail: turn-around as a full sum on the west port, four edges after the partial
    position = POS_TAIL;
    load_locals(8, 3);
    for (int f = 0; f < 4; f++) begin
      expect_west(word(KIND_FULL, 8, f, 3, upstream_of(8, f) + local_of(8, f)), edge_count + 4);
      send_west(word(KIND_PARTIAL, 8, f, 3, upstream_of(8, f)));
    end
    drain(8, "tail turn-around");
    checks++;
    if (!sums_home[1]) fail("tail did not keep the full sum");
    observed_error = 0;
    expect_west(word(KIND_RESTART, 0, 0, 0, '0), -1);
    send_west(word(KIND_PARTIAL, 9, 0, 3, 40'd1));
    drain(10, "tail drops a partial with no local sum and restarts");
    checks++;
    if (observed_error != 1) fail("tail error not flagged");
    while (quiet) begin
      tick();
    end

    // head: local sums leave east as partials, full sums stop here
    position = POS_HEAD;
    issue_valid = 1'b1;
    issue_index = 7'd16;
    issue_round = 4'd9;
    tick();
    issue_valid = 1'b0;
    for (int f = 0; f < 4; f++) begin
      expect_east(word(KIND_PARTIAL, 16, f, 9, local_of(16, f)), edge_count + 1);
      local_valid = 1'b1;
      local_index = 7'd16;
      local_field = 2'(f);
      local_round = 4'd9;
      local_value = local_of(16, f);
      tick();
    end
    local_valid = 1'b0;
    for (int f = 0; f < 4; f++) begin
      send_east(word(KIND_FULL, 16, f, 9, 40'd3 + 40'(f)));
    end
    drain(8, "head partials and fulls");
    checks++;
    if (!sums_home[2]) fail("head did not write the full sum");
    send_west(word(KIND_PARTIAL, 3, 0, 6, 40'd1));
    drain(8, "head ignores its west port");

    // single: no port sends or takes anything
    position = POS_SINGLE;
    send_west(word(KIND_PARTIAL, 3, 0, 6, 40'd1));
    send_east(word(KIND_RESTART, 0, 0, 0, '0));
    drain(8, "single ignores both ports");
    checks++;
    if (quiet) fail("single took a restart");

    // RUN low: nothing leaves and nothing is taken
    position = POS_MIDDLE;
    run = 1'b0;
    tick();
    send_west(word(KIND_RESTART, 0, 0, 0, '0));
    send_west(word(KIND_PARTIAL, 3, 0, 6, 40'd1));
    tx_west_valid = 1'b1;
    tx_west_kind = KIND_JOIN;
    drain(8, "RUN low");
    tx_west_valid = 1'b0;

    $display("chain: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "chain: FAIL");
    end
    $display("chain: PASS");
    $finish;
  end

endmodule
