// unit test of the group agreement in svd_sched: the head's sync, a middle chip's raise and the
// tail's start for each lead, around the wrap of the group numbers; sched_ref.py --agree checks the log
module agree_tb;
  import svd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [1:0] position = POS_HEAD;
  logic [3:0] lead = LEAD_RESET;
  logic seen_valid = 1'b0;
  logic [GROUP_W-1:0] seen_group = '0;
  logic rx_west_valid = 1'b0;
  logic [2:0] rx_west_kind = '0;
  logic [15:0] rx_west_value = '0;

  logic group_agreed;
  logic [GROUP_W-1:0] group_base;
  logic tx_east_valid;
  logic [2:0] tx_east_kind;
  logic [SUM_W-1:0] tx_east_value;
  logic tx_west_valid;
  logic [2:0] tx_west_kind;
  logic [SUM_W-1:0] tx_west_value;

  svd_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .run(run),
    .position(position),
    .lead(lead),
    .sweep_limit(5'd4),
    .group_agreed(group_agreed),
    .slots_used(),
    .next_group(),
    .matrices_in(),
    .watchdog(),
    .drop(1'b0),
    .quiet(1'b0),
    .restart_request(),
    .word_error(),
    .rx_west_valid(rx_west_valid),
    .rx_west_kind(rx_west_kind),
    .rx_west_slot('0),
    .rx_west_value(rx_west_value),
    .rx_east_valid(1'b0),
    .rx_east_kind('0),
    .rx_east_slot('0),
    .rx_east_value('0),
    .tx_east_valid(tx_east_valid),
    .tx_east_kind(tx_east_kind),
    .tx_east_slot(),
    .tx_east_value(tx_east_value),
    .tx_east_ready(1'b1),
    .tx_west_valid(tx_west_valid),
    .tx_west_kind(tx_west_kind),
    .tx_west_slot(),
    .tx_west_value(tx_west_value),
    .tx_west_ready(1'b1),
    .load_enable(),
    .group_mode(),
    .group_base(group_base),
    .slot_free(),
    .loaded_valid(1'b0),
    .loaded_slot('0),
    .loaded_matrix('0),
    .loaded_group('0),
    .seen_valid(seen_valid),
    .seen_group(seen_group),
    .base_taken(1'b0),
    .base_group('0),
    .group_gap(1'b0),
    .slot_done(),
    .out_slot('0),
    .out_group(),
    .out_rank(),
    .out_sweeps(),
    .release_valid(1'b0),
    .release_slot('0),
    .dn_cmd_valid(),
    .dn_cmd_rotate(),
    .dn_cmd_slot(),
    .dn_cmd_p(),
    .dn_cmd_q(),
    .dn_cmd_swap(),
    .dn_cmd_c(),
    .dn_cmd_sre(),
    .dn_cmd_sim(),
    .cmd_done(1'b0),
    .tag_push(),
    .tag_index(),
    .tag_round(),
    .tag_ready(1'b1),
    .sums_home('0),
    .job_valid(),
    .job_ready(1'b0),
    .job_slot(),
    .job_count(),
    .job_final(),
    .job_buffer(),
    .job_p(),
    .job_q(),
    .dec_valid(1'b0),
    .dec_pair('0),
    .dec_swap(1'b0),
    .dec_rotate(1'b0),
    .dec_p_null(1'b0),
    .dec_q_null(1'b0),
    .job_done(1'b0),
    .store_buffer(),
    .store_pair(),
    .store_swap(1'b0),
    .store_c('0),
    .store_sre('0),
    .store_sim('0)
  );

  always #5 clk = !clk;

  int log;
  int cases = 0;
  bit corrupt = 1'b0;

  // one agreement from RUN: the head sends its own sync, a middle chip raises a received one, the
  // tail answers it; the log holds what the chip was given and what it sent, or -1 for nothing
  task automatic agree_case(input logic [1:0] where, input int lead_value, input int seen, input bit valid,
                            input int received);
    int sent;
    int base;
    int logged_seen;
    @(negedge clk);
    run = 1'b0;
    position = where;
    lead = 4'(lead_value);
    seen_valid = valid;
    seen_group = 16'(seen);
    repeat (2) @(negedge clk);
    run = 1'b1;
    if (where != POS_HEAD) begin
      @(negedge clk);
      rx_west_valid = 1'b1;
      rx_west_kind = KIND_SYNC;
      rx_west_value = 16'(received);
      @(negedge clk);
      rx_west_valid = 1'b0;
    end
    sent = -1;
    base = -1;
    for (int wait_cycles = 0; wait_cycles < 12 && sent < 0; wait_cycles++) begin
      @(posedge clk);
      #1;
      if (where == POS_TAIL && tx_west_valid && tx_west_kind == KIND_START) begin
        sent = int'(tx_west_value[15:0]);
        base = int'(group_base);
      end else if (where != POS_TAIL && tx_east_valid && tx_east_kind == KIND_SYNC) begin
        sent = int'(tx_east_value[15:0]);
      end
    end
    logged_seen = corrupt && cases == 40 ? (seen + 1) % 65536 : seen;
    $fdisplay(log, "agree %0d %0d %0d %0d %0d %0d %0d %0d", cases, where, lead_value, logged_seen, valid,
              where == POS_HEAD ? -1 : received, sent, base);
    cases++;
  endtask

  int seens [6] = '{0, 100, 32767, 65520, 65534, 65535};
  int offsets [8] = '{-32767, -20, -1, 0, 1, 2, 20, 32767};

  initial begin
    string name;
    if (!$value$plusargs("log=%s", name)) begin
      name = "agree.log";
    end
    corrupt = $test$plusargs("corrupt");
    log = $fopen(name, "w");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    foreach (seens[s]) begin
      for (int lead_value = 0; lead_value < 16; lead_value++) begin
        agree_case(POS_HEAD, lead_value, seens[s], 1'b1, 0);
        agree_case(POS_HEAD, lead_value, seens[s], 1'b0, 0);
        foreach (offsets[k]) begin
          agree_case(POS_MIDDLE, lead_value, seens[s], 1'b1, (seens[s] + lead_value + offsets[k] + 65536) % 65536);
          agree_case(POS_TAIL, lead_value, seens[s], 1'b1, (seens[s] + lead_value + offsets[k] + 65536) % 65536);
        end
        agree_case(POS_MIDDLE, lead_value, seens[s], 1'b0, (seens[s] + 3) % 65536);
        agree_case(POS_TAIL, lead_value, seens[s], 1'b0, (seens[s] + 3) % 65536);
      end
    end
    $fclose(log);
    $display("agree: %0d cases", cases);
    $finish;
  end

endmodule
