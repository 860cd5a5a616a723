module part_ctrl
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pair commands
  input  logic cmd_valid,
  input  logic cmd_rotate,
  input  logic [3:0] cmd_slot,
  input  logic [COL_W-1:0] cmd_p,
  input  logic [COL_W-1:0] cmd_q,
  input  logic cmd_swap,
  input  logic [COEF_W-1:0] cmd_c,
  input  logic [COEF_W-1:0] cmd_sre,
  input  logic [COEF_W-1:0] cmd_sim,

  // load words of this partition
  input  logic load_valid,
  input  logic [3:0] load_slot,
  input  logic [COL_W-1:0] load_col,
  input  logic [PAIR_W-1:0] load_row,
  input  logic [WORD_W-1:0] load_data,

  // output columns
  input  logic out_valid,
  input  logic [3:0] out_slot,
  input  logic [COL_W-1:0] out_col,
  input  logic [RECIP_W-1:0] out_recip,
  input  logic [SHIFT_W-1:0] out_shift,

  // bank ports, indexed [bank][macro]
  output logic [3:0][1:0] mem_en,
  output logic [3:0][1:0] mem_we,
  output logic [3:0][1:0] mem_load,
  output logic [3:0][1:0][7:0] mem_addr,
  output logic [WORD_W-1:0] mem_load_data,

  // multiplier array
  output logic [1:0] rd_bank,
  output logic hold_first_load,
  output logic hold_second_load,
  output logic [1:0] feed_elem,
  output logic feed_rotate,
  output logic [COEF_W-1:0] coef_c,
  output logic [COEF_W-1:0] coef_sre,
  output logic [COEF_W-1:0] coef_sim,
  output logic array_busy,

  // results at the exact sums
  output logic res_valid,
  output logic res_rotate,
  output logic [1:0] res_elem,
  output logic res_last,

  // output scaling
  output logic scale_valid,
  output logic [1:0] scale_bank,
  output logic scale_macro,
  output logic scale_tag,
  output logic [1:0][RECIP_W-1:0] scale_recip,
  output logic [1:0][SHIFT_W-1:0] scale_shift,

  output logic up_cmd_done,
  output logic up_load_done
);

  localparam int BANKS = 4;
  localparam int ENTRIES = 3;
  localparam int LAST_STAGE = 10;
  localparam int LOAD_DEPTH = LOAD_CREDITS;
  localparam int LOAD_PTR_W = $clog2(LOAD_DEPTH);

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // command entries, in arrival order, kept until the last write-back
  logic [ENTRIES-1:0] entry_live;
  logic [ENTRIES-1:0] entry_rotate;
  logic [ENTRIES-1:0][3:0] entry_slot;
  logic [ENTRIES-1:0][COL_W-1:0] entry_p;
  logic [ENTRIES-1:0][COL_W-1:0] entry_q;
  logic [ENTRIES-1:0] entry_swap;
  logic [ENTRIES-1:0][COEF_W-1:0] entry_c;
  logic [ENTRIES-1:0][COEF_W-1:0] entry_sre;
  logic [ENTRIES-1:0][COEF_W-1:0] entry_sim;
  logic [1:0] entry_alloc;
  logic [1:0] entry_next;
  logic [1:0] entry_queued;

  // sequencer, stage 0 of the command pipeline
  logic seq_valid;
  logic [3:0] seq_k;
  logic [1:0] seq_entry;
  logic phase;
  logic seq_start;

  // later stages
  logic [LAST_STAGE:1] stage_valid;
  logic [LAST_STAGE:1][3:0] stage_k;
  logic [LAST_STAGE:1][1:0] stage_entry;
  logic retire;

  logic [BANKS-1:0] bank_busy;

  // reads of the sequencer
  logic read_en;
  logic [3:0] read_slot;
  logic [1:0] read_bank;
  logic [1:0] read_row_pair;
  logic [COL_W-1:0] read_col_a;
  logic [COL_W-1:0] read_col_b;
  logic [7:0] read_addr_a;
  logic [7:0] read_addr_b;

  // write-back of column p's result at stage 8 and column q's at stage 10
  logic [1:0] wb_p_entry;
  logic [1:0] wb_q_entry;
  logic wb_p_en;
  logic wb_q_en;
  logic wb_p_macro;
  logic wb_q_macro;
  logic [1:0] wb_p_bank;
  logic [1:0] wb_q_bank;
  logic [COL_W-1:0] wb_p_col;
  logic [COL_W-1:0] wb_q_col;
  logic [7:0] wb_p_addr;
  logic [7:0] wb_q_addr;

  // load queue
  logic [LOAD_DEPTH-1:0][3:0] load_fifo_slot;
  logic [LOAD_DEPTH-1:0][COL_W-1:0] load_fifo_col;
  logic [LOAD_DEPTH-1:0][PAIR_W-1:0] load_fifo_row;
  logic [LOAD_DEPTH-1:0][WORD_W-1:0] load_fifo_data;
  logic [LOAD_PTR_W-1:0] load_head;
  logic [LOAD_PTR_W-1:0] load_tail;
  logic [LOAD_PTR_W:0] load_count;
  logic [3:0] load_head_slot;
  logic [PAIR_W-1:0] load_head_row;
  logic [1:0] load_bank;
  logic load_macro;
  logic [7:0] load_addr;
  logic load_req;
  logic load_go;

  // output queue
  logic [1:0][3:0] out_fifo_slot;
  logic [1:0][COL_W-1:0] out_fifo_col;
  logic [1:0][RECIP_W-1:0] out_fifo_recip;
  logic [1:0][SHIFT_W-1:0] out_fifo_shift;
  logic [1:0][LOAD_PTR_W:0] out_fifo_older_loads;
  logic out_alloc;
  logic out_issue;
  logic [1:0] out_count;
  logic [PAIR_W-1:0] out_word;
  logic [3:0] out_issue_slot;
  logic [1:0] out_bank;
  logic out_macro;
  logic [7:0] out_addr;
  logic out_req;
  logic out_go;
  logic out_first;
  logic clash;

  // output reads on their way to the scale unit
  logic [3:1] scale_pipe_valid;
  logic [3:1][1:0] scale_pipe_bank;
  logic [3:1] scale_pipe_macro;
  logic [3:1] scale_pipe_tag;

  logic [BANKS-1:0][1:0] hit_read;
  logic [BANKS-1:0][1:0] hit_wb_p;
  logic [BANKS-1:0][1:0] hit_wb_q;
  logic [BANKS-1:0][1:0] hit_load;
  logic [BANKS-1:0][1:0] hit_out;

  // command entries
  assign seq_start = entry_queued != 2'd0 && (!seq_valid || seq_k == 4'd15) && phase;
  assign retire = stage_valid[LAST_STAGE] && stage_k[LAST_STAGE] == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
      entry_alloc <= '0;
      entry_next <= '0;
      entry_queued <= '0;
    end else begin
      if (cmd_valid) begin
        entry_alloc <= next_entry(entry_alloc);
      end
      if (seq_start) begin
        entry_next <= next_entry(entry_next);
      end
      entry_queued <= entry_queued + 2'(cmd_valid) - 2'(seq_start);
      for (int e = 0; e < ENTRIES; e++) begin
        if (cmd_valid && entry_alloc == 2'(e)) begin
          entry_live[e] <= 1'b1;
        end else if (retire && stage_entry[LAST_STAGE] == 2'(e)) begin
          entry_live[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      entry_rotate[entry_alloc] <= cmd_rotate;
      entry_slot[entry_alloc] <= cmd_slot;
      entry_p[entry_alloc] <= cmd_p;
      entry_q[entry_alloc] <= cmd_q;
      entry_swap[entry_alloc] <= cmd_swap;
      entry_c[entry_alloc] <= cmd_c;
      // The rotation reads p as x and the write-back crosses on a swap, which matches the
      // specified exchange of roles only with the real part of sigma negated.
      entry_sre[entry_alloc] <= cmd_swap ? -cmd_sre : cmd_sre;
      entry_sim[entry_alloc] <= cmd_sim;
    end
  end

  // a bank with a command waiting or in flight takes no load or output access
  always_comb begin
    bank_busy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_live[e]) begin
        bank_busy[entry_slot[e][1:0]] = 1'b1;
      end
    end
  end

  // sequencer
  // Commands start only on odd phase cycles, so reads always fall on even cycles and
  // write-backs on odd cycles, whichever bank a command uses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_k <= '0;
      seq_entry <= '0;
      phase <= 1'b0;
    end else begin
      phase <= !phase;
      if (seq_start) begin
        seq_valid <= 1'b1;
        seq_k <= '0;
        seq_entry <= entry_next;
      end else if (seq_valid) begin
        seq_valid <= seq_k != 4'd15;
        seq_k <= seq_k + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], seq_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_k <= {stage_k[LAST_STAGE-1:1], seq_k};
    stage_entry <= {stage_entry[LAST_STAGE-1:1], seq_entry};
  end

  // reads: A takes p and B takes q, then A takes q and B takes p
  assign read_en = seq_valid && !seq_k[0];
  assign read_slot = entry_slot[seq_entry];
  assign read_bank = read_slot[1:0];
  assign read_row_pair = seq_k[3:2];
  assign read_col_a = seq_k[1] ? entry_q[seq_entry] : entry_p[seq_entry];
  assign read_col_b = seq_k[1] ? entry_p[seq_entry] : entry_q[seq_entry];
  assign read_addr_a = {read_slot[3:2], read_col_a, read_row_pair};
  assign read_addr_b = {read_slot[3:2], read_col_b, read_row_pair};

  // write-back, crossed with swap
  assign wb_p_entry = stage_entry[8];
  assign wb_p_en = stage_valid[8] && entry_rotate[wb_p_entry] && stage_k[8][0];
  assign wb_p_macro = stage_k[8][1];
  assign wb_p_bank = entry_slot[wb_p_entry][1:0];
  assign wb_p_col = entry_swap[wb_p_entry] ? entry_q[wb_p_entry] : entry_p[wb_p_entry];
  assign wb_p_addr = {entry_slot[wb_p_entry][3:2], wb_p_col, stage_k[8][3:2]};

  assign wb_q_entry = stage_entry[LAST_STAGE];
  assign wb_q_en = stage_valid[LAST_STAGE] && entry_rotate[wb_q_entry] && stage_k[LAST_STAGE][0];
  assign wb_q_macro = stage_k[LAST_STAGE][1];
  assign wb_q_bank = entry_slot[wb_q_entry][1:0];
  assign wb_q_col = entry_swap[wb_q_entry] ? entry_p[wb_q_entry] : entry_q[wb_q_entry];
  assign wb_q_addr = {entry_slot[wb_q_entry][3:2], wb_q_col, stage_k[LAST_STAGE][3:2]};

  // multiplier array controls
  assign rd_bank = (stage_valid[3] && !stage_k[3][0]) ? entry_slot[stage_entry[3]][1:0]
                                                      : entry_slot[stage_entry[4]][1:0];
  assign hold_first_load = stage_valid[4] && stage_k[4][1:0] == 2'd0;
  assign hold_second_load = stage_valid[4] && stage_k[4][1:0] == 2'd2;
  assign feed_elem = stage_k[5][1:0];
  assign feed_rotate = entry_rotate[stage_entry[5]];
  assign coef_c = entry_c[stage_entry[5]];
  assign coef_sre = entry_sre[stage_entry[5]];
  assign coef_sim = entry_sim[stage_entry[5]];
  assign array_busy = |stage_valid[8:4];

  assign res_valid = stage_valid[8];
  assign res_rotate = entry_rotate[stage_entry[8]];
  assign res_elem = stage_k[8][1:0];

  // decoded a stage early, it steers every accumulator bit
  always_ff @(posedge clk) begin
    res_last <= stage_k[7] == 4'd15;
  end

  // load queue
  assign load_head_slot = load_fifo_slot[load_head];
  assign load_head_row = load_fifo_row[load_head];
  assign load_bank = load_head_slot[1:0];
  assign load_macro = load_head_row[2];
  assign load_addr = {load_head_slot[3:2], load_fifo_col[load_head], load_head_row[1:0]};
  assign mem_load_data = load_fifo_data[load_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head <= '0;
      load_tail <= '0;
      load_count <= '0;
    end else begin
      if (load_valid) begin
        load_tail <= load_tail + 1'b1;
      end
      if (load_go) begin
        load_head <= load_head + 1'b1;
      end
      load_count <= load_count + (LOAD_PTR_W + 1)'(load_valid) - (LOAD_PTR_W + 1)'(load_go);
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_fifo_slot[load_tail] <= load_slot;
      load_fifo_col[load_tail] <= load_col;
      load_fifo_row[load_tail] <= load_row;
      load_fifo_data[load_tail] <= load_data;
    end
  end

  // output queue
  // An entry keeps its reciprocal and shift until its last word has left the scale unit.
  // The output credit guarantees that, because a third column can only arrive after the
  // eighth word of the oldest one.
  assign out_issue_slot = out_fifo_slot[out_issue];
  assign out_bank = out_issue_slot[1:0];
  assign out_macro = out_word[2];
  assign out_addr = {out_issue_slot[3:2], out_fifo_col[out_issue], out_word[1:0]};
  assign scale_recip = out_fifo_recip;
  assign scale_shift = out_fifo_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_alloc <= 1'b0;
      out_issue <= 1'b0;
      out_count <= '0;
      out_word <= '0;
    end else begin
      if (out_valid) begin
        out_alloc <= !out_alloc;
      end
      if (out_go) begin
        out_word <= out_word + 1'b1;
      end
      if (out_go && out_word == 3'd7) begin
        out_issue <= !out_issue;
      end
      out_count <= out_count + 2'(out_valid) - 2'(out_go && out_word == 3'd7);
    end
  end

  // loads ahead of each output column, for the age order between the queues
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (out_valid && out_alloc == 1'(i)) begin
        out_fifo_older_loads[i] <= load_count + (LOAD_PTR_W + 1)'(load_valid)
                                  - (LOAD_PTR_W + 1)'(load_go);
      end else if (load_go && out_fifo_older_loads[i] != '0) begin
        out_fifo_older_loads[i] <= out_fifo_older_loads[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      out_fifo_slot[out_alloc] <= out_slot;
      out_fifo_col[out_alloc] <= out_col;
      out_fifo_recip[out_alloc] <= out_recip;
      out_fifo_shift[out_alloc] <= out_shift;
    end
  end

  // arbiter for loads and output reads
  // Output reads are spaced two cycles apart to match the scale unit. A load and an output
  // read clash only on the same macro, and then the older request goes first.
  assign load_req = load_count != '0 && !bank_busy[load_bank];
  assign out_req = out_count != '0 && !bank_busy[out_bank] && !scale_pipe_valid[1];
  assign clash = load_req && out_req && load_bank == out_bank && load_macro == out_macro;
  assign out_first = out_fifo_older_loads[out_issue] == '0;
  assign load_go = load_req && !(clash && out_first);
  assign out_go = out_req && !(clash && !out_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_pipe_valid <= '0;
    end else begin
      scale_pipe_valid <= {scale_pipe_valid[2:1], out_go};
    end
  end

  always_ff @(posedge clk) begin
    scale_pipe_bank <= {scale_pipe_bank[2:1], out_bank};
    scale_pipe_macro <= {scale_pipe_macro[2:1], out_macro};
    scale_pipe_tag <= {scale_pipe_tag[2:1], out_issue};
  end

  assign scale_valid = scale_pipe_valid[3];
  assign scale_bank = scale_pipe_bank[3];
  assign scale_macro = scale_pipe_macro[3];
  assign scale_tag = scale_pipe_tag[3];

  // bank ports
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 2; m++) begin
        hit_read[b][m] = read_en && read_bank == 2'(b);
        hit_wb_p[b][m] = wb_p_en && wb_p_bank == 2'(b) && wb_p_macro == 1'(m);
        hit_wb_q[b][m] = wb_q_en && wb_q_bank == 2'(b) && wb_q_macro == 1'(m);
        hit_load[b][m] = load_go && load_bank == 2'(b) && load_macro == 1'(m);
        hit_out[b][m] = out_go && out_bank == 2'(b) && out_macro == 1'(m);
        mem_en[b][m] = hit_read[b][m] | hit_wb_p[b][m] | hit_wb_q[b][m] | hit_load[b][m]
                     | hit_out[b][m];
        mem_we[b][m] = hit_wb_p[b][m] | hit_wb_q[b][m] | hit_load[b][m];
        mem_load[b][m] = hit_load[b][m];
        if (hit_read[b][m]) begin
          mem_addr[b][m] = (m == 0) ? read_addr_a : read_addr_b;
        end else if (hit_wb_p[b][m]) begin
          mem_addr[b][m] = wb_p_addr;
        end else if (hit_wb_q[b][m]) begin
          mem_addr[b][m] = wb_q_addr;
        end else if (hit_load[b][m]) begin
          mem_addr[b][m] = load_addr;
        end else begin
          mem_addr[b][m] = out_addr;
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_cmd_done <= 1'b0;
      up_load_done <= 1'b0;
    end else begin
      up_cmd_done <= seq_valid && seq_k == 4'd15;
      up_load_done <= load_go;
    end
  end

  // column scoreboard
  // A rotation leaves each row pair of p and q pending from its first read until its
  // write-back. Write-back lands 13 cycles after the first read of a row pair, and a
  // following command reads the same row pair 16 cycles after that read at the earliest,
  // so the sequencer never needs to hold a command. The assertions below guard that.
  logic [ENTRIES-1:0][1:0][3:0] pend_p;
  logic [ENTRIES-1:0][1:0][3:0] pend_q;
  logic [ENTRIES-1:0][COL_W-1:0] target_p;
  logic [ENTRIES-1:0][COL_W-1:0] target_q;
  logic read_hazard;
  logic load_hazard;
  logic out_hazard;
  logic [BANKS-1:0][1:0][4:0] port_users;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_p <= '0;
      pend_q <= '0;
    end else begin
      if (read_en && entry_rotate[seq_entry] && !seq_k[1]) begin
        for (int m = 0; m < 2; m++) begin
          pend_p[seq_entry][m][read_row_pair] <= 1'b1;
          pend_q[seq_entry][m][read_row_pair] <= 1'b1;
        end
      end
      if (wb_p_en) begin
        pend_p[wb_p_entry][wb_p_macro][stage_k[8][3:2]] <= 1'b0;
      end
      if (wb_q_en) begin
        pend_q[wb_q_entry][wb_q_macro][stage_k[LAST_STAGE][3:2]] <= 1'b0;
      end
    end
  end

  // one access per macro and cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 2; m++) begin
        port_users[b][m] = {hit_read[b][m], hit_wb_p[b][m], hit_wb_q[b][m], hit_load[b][m],
                            hit_out[b][m]};
      end
    end
  end

  always_comb begin
    read_hazard = 1'b0;
    load_hazard = 1'b0;
    out_hazard = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_p[e] = entry_swap[e] ? entry_q[e] : entry_p[e];
      target_q[e] = entry_swap[e] ? entry_p[e] : entry_q[e];
      if (entry_live[e] && entry_rotate[e]) begin
        if (read_en && seq_entry != 2'(e) && entry_slot[e] == read_slot) begin
          read_hazard |= pend_p[e][0][read_row_pair] && read_col_a == target_p[e];
          read_hazard |= pend_q[e][0][read_row_pair] && read_col_a == target_q[e];
          read_hazard |= pend_p[e][1][read_row_pair] && read_col_b == target_p[e];
          read_hazard |= pend_q[e][1][read_row_pair] && read_col_b == target_q[e];
        end
        if (load_go && entry_slot[e] == load_head_slot) begin
          load_hazard |= pend_p[e][load_macro][load_head_row[1:0]]
                       && load_fifo_col[load_head] == target_p[e];
          load_hazard |= pend_q[e][load_macro][load_head_row[1:0]]
                       && load_fifo_col[load_head] == target_q[e];
        end
        if (out_go && entry_slot[e] == out_issue_slot) begin
          out_hazard |= pend_p[e][out_macro][out_word[1:0]]
                      && out_fifo_col[out_issue] == target_p[e];
          out_hazard |= pend_q[e][out_macro][out_word[1:0]]
                      && out_fifo_col[out_issue] == target_q[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_hazard);
      assert (!load_hazard);
      assert (!out_hazard);
      assert (!cmd_valid || !entry_live[entry_alloc]);
      assert (!cmd_valid || entry_queued != 2'd2);
      assert (!load_valid || load_count != (LOAD_PTR_W + 1)'(LOAD_DEPTH) || load_go);
      assert (!out_valid || out_count != 2'd2);
      for (int b = 0; b < BANKS; b++) begin
        for (int m = 0; m < 2; m++) begin
          assert ((port_users[b][m] & (port_users[b][m] - 5'd1)) == '0);
        end
      end
    end
  end

endmodule
