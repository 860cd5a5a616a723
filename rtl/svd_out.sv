module svd_out
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  output logic wm_valid,
  input  logic wm_ready,
  output logic [WORD_W-1:0] wm_data,
  output logic wm_first,
  output logic [GROUP_W-1:0] wm_group,

  input  logic restart,
  input  logic [SLOTS-1:0] slot_done,
  output logic [SLOT_W-1:0] out_slot,
  input  logic [GROUP_W-1:0] out_group,
  input  logic [4:0] out_rank,
  input  logic [4:0] out_sweeps,
  output logic release_valid,
  output logic [SLOT_W-1:0] release_slot,

  output logic nt_rd_valid,
  input  logic nt_rd_ready,
  output logic [SLOT_W-1:0] nt_rd_slot,
  output logic [COL_W-1:0] nt_rd_col,
  input  logic nt_rd_done,
  input  logic [SUM_W-1:0] nt_rd_norm,
  input  logic nt_rd_null,

  output logic recip_in_valid,
  input  logic recip_in_ready,
  output logic [SUM_W-1:0] recip_in_norm,
  output logic recip_in_null,
  input  logic recip_out_valid,
  input  logic [RECIP_W-1:0] recip_out_recip,
  input  logic [SHIFT_W-1:0] recip_out_shift,

  output logic dn_out_valid,
  output logic [SLOT_W-1:0] dn_out_slot,
  output logic [COL_W-1:0] dn_out_col,
  output logic [RECIP_W-1:0] dn_out_recip,
  output logic [SHIFT_W-1:0] dn_out_shift,
  input  logic [PARTS-1:0] up_out_valid,
  input  logic [PARTS*WORD_W-1:0] up_out_data,

  output logic [15:0] matrices_out,
  output logic [4:0] last_rank,
  output logic [4:0] last_sweeps,
  output logic [GROUP_W-1:0] last_group
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BUF_WORDS = PARTS * PAIRS;
  localparam int BUF_BITS = $clog2(BUF_WORDS);
  localparam int ARRIVE_W = PAIR_W + 1;

  // matrix sequence
  logic [SLOT_BITS-1:0] matrix_count;
  logic settled;
  logic active;
  logic [GROUP_W-1:0] group_q;
  logic [4:0] rank_q;
  logic [4:0] sweeps_q;

  // column preparation: norm read, reciprocal, then one command to the partitions
  logic [COL_W:0] prep_col;
  logic norm_wait;
  logic recip_wait;
  logic scale_valid;
  logic stale;
  logic [RECIP_W-1:0] scale_recip;
  logic [SHIFT_W-1:0] scale_shift;

  // column buffer
  logic [WORD_W-1:0] column_buf [BUF_WORDS];
  logic [ARRIVE_W-1:0] arrived [PARTS];
  logic [BUF_BITS-1:0] read_ptr;
  logic [BUF_WORDS-1:0] read_select;
  logic [COL_W-1:0] read_col;
  logic column_busy;
  logic column_drop;
  logic wm_last;

  logic prep_idle;
  logic start_matrix;
  logic prep_go;
  logic issue;
  logic all_arrived;
  logic present;
  logic can_load;
  logic advance;
  logic load;
  logic finish;

  assign out_slot = SLOT_W'(matrix_count);
  assign nt_rd_slot = out_slot;

  assign prep_idle = ~(nt_rd_valid | norm_wait | recip_in_valid | recip_wait | scale_valid);
  assign start_matrix = ~active & settled & slot_done[matrix_count] & prep_idle & ~column_busy & ~restart;
  assign prep_go = active & ~prep_col[COL_W] & prep_idle & ~restart;
  assign issue = scale_valid & ~column_busy & ~restart;
  assign finish = wm_valid & wm_ready & wm_last & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_count <= '0;
      settled <= 1'b0;
      active <= 1'b0;
      group_q <= '0;
      rank_q <= '0;
      sweeps_q <= '0;
    end else begin
      // slot_done may trail a restart by a cycle
      settled <= ~(restart | finish);
      if (restart) begin
        matrix_count <= '0;
        active <= 1'b0;
      end else if (finish) begin
        matrix_count <= matrix_count + 1'b1;
        active <= 1'b0;
      end else if (start_matrix) begin
        active <= 1'b1;
      end
      // sampled well after slot_done, when the first column goes out
      if (issue && prep_col == '0) begin
        group_q <= out_group;
        rank_q <= out_rank;
        sweeps_q <= out_sweeps;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot <= '0;
      matrices_out <= '0;
      last_rank <= '0;
      last_sweeps <= '0;
      last_group <= '0;
    end else begin
      release_valid <= finish;
      if (finish) begin
        release_slot <= out_slot;
      end
      if (release_valid) begin
        matrices_out <= matrices_out + 16'd1;
        last_rank <= rank_q;
        last_sweeps <= sweeps_q;
        last_group <= group_q;
      end
    end
  end

  // A restart lets the column in preparation run through its handshakes and discards
  // the result, so a late reciprocal never lands in the next matrix.
  logic discard;
  logic nt_rd_valid_next;
  logic norm_wait_next;
  logic recip_in_valid_next;
  logic recip_wait_next;

  assign discard = stale | restart;
  assign nt_rd_valid_next = prep_go | (nt_rd_valid & ~nt_rd_ready);
  assign norm_wait_next = (nt_rd_valid & nt_rd_ready) | (norm_wait & ~nt_rd_done);
  assign recip_in_valid_next = (norm_wait & nt_rd_done & ~discard) | (recip_in_valid & ~recip_in_ready);
  assign recip_wait_next = (recip_in_valid & recip_in_ready) | (recip_wait & ~recip_out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_rd_valid <= 1'b0;
      norm_wait <= 1'b0;
      recip_in_valid <= 1'b0;
      recip_wait <= 1'b0;
      scale_valid <= 1'b0;
      stale <= 1'b0;
      prep_col <= '0;
    end else begin
      nt_rd_valid <= nt_rd_valid_next;
      norm_wait <= norm_wait_next;
      recip_in_valid <= recip_in_valid_next;
      recip_wait <= recip_wait_next;
      stale <= discard & (nt_rd_valid_next | norm_wait_next | recip_in_valid_next | recip_wait_next);
      if (recip_wait & recip_out_valid & ~discard) begin
        scale_valid <= 1'b1;
      end else if (issue | restart) begin
        scale_valid <= 1'b0;
      end
      if (start_matrix) begin
        prep_col <= '0;
      end else if (issue) begin
        prep_col <= prep_col + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_go) begin
      nt_rd_col <= prep_col[COL_W-1:0];
    end
    if (norm_wait & nt_rd_done) begin
      recip_in_norm <= nt_rd_norm;
      recip_in_null <= nt_rd_null;
    end
    if (recip_wait & recip_out_valid) begin
      scale_recip <= recip_out_recip;
      scale_shift <= recip_out_shift;
    end
  end

  // One column is out at a time: the buffer holds exactly one column of all four
  // partitions, and the partitions send without back-pressure.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_out_valid <= 1'b0;
    end else begin
      dn_out_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dn_out_slot <= out_slot;
      dn_out_col <= prep_col[COL_W-1:0];
      dn_out_recip <= scale_recip;
      dn_out_shift <= scale_shift;
    end
  end

  // arrivals, in row pair order within each partition
  always_comb begin
    all_arrived = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      if (!arrived[p][PAIR_W]) begin
        all_arrived = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        arrived[p] <= ARRIVE_W'(PAIRS);
      end else if (issue) begin
        arrived[p] <= '0;
      end else if (up_out_valid[p]) begin
        arrived[p] <= arrived[p] + 1'b1;
      end
    end
  end

  // each buffer word has its own clock gate in place of a load mux
  for (genvar e = 0; e < BUF_WORDS; e++) begin : g_entry
    logic write_entry;
    logic entry_clk;

    assign write_entry = up_out_valid[e / PAIRS] & (arrived[e / PAIRS][PAIR_W-1:0] == PAIR_W'(e % PAIRS));

    clock_gate u_gate (
      .clk(clk),
      .enable(write_entry | ~rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    logic [WORD_W-1:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= up_out_data[(e / PAIRS) * WORD_W +: WORD_W];
    end

    assign column_buf[e] = word_q;
  end

  // drain in port order
  logic [ARRIVE_W-1:0] arrived_sel;

  assign arrived_sel = arrived[read_ptr[BUF_BITS-1:PAIR_W]];
  assign present = arrived_sel[PAIR_W] | (read_ptr[PAIR_W-1:0] < arrived_sel[PAIR_W-1:0]);
  assign can_load = column_busy & ~column_drop & present & ~restart;
  assign advance = ~wm_valid | wm_ready;
  assign load = can_load & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_select <= BUF_WORDS'(1);
      read_col <= '0;
      column_busy <= 1'b0;
      column_drop <= 1'b0;
    end else begin
      if (restart) begin
        read_ptr <= '0;
        read_select <= BUF_WORDS'(1);
        column_busy <= column_busy & ~all_arrived;
        column_drop <= column_busy & ~all_arrived;
      end else if (issue) begin
        read_col <= prep_col[COL_W-1:0];
        column_busy <= 1'b1;
      end else if (load) begin
        read_ptr <= read_ptr + 1'b1;
        read_select <= {read_select[BUF_WORDS-2:0], read_select[BUF_WORDS-1]};
        if (read_ptr == BUF_BITS'(BUF_WORDS - 1)) begin
          column_busy <= 1'b0;
        end
      end else if (column_drop & all_arrived) begin
        column_busy <= 1'b0;
        column_drop <= 1'b0;
      end
    end
  end

  // the one-hot select keeps the pointer decode out of the path to wm_data
  logic [WORD_W-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int e = 0; e < BUF_WORDS; e++) begin
      read_word = read_word | (column_buf[e] & {WORD_W{read_select[e]}});
    end
  end

  // port register, clock gated by the load so wm_ready meets a single gate
  logic port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      wm_data <= '0;
      wm_first <= 1'b0;
      wm_group <= '0;
    end else begin
      wm_data <= read_word;
      wm_first <= (read_col == '0) & (read_ptr == '0);
      wm_group <= group_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_valid <= 1'b0;
      wm_last <= 1'b0;
    end else begin
      if (advance) begin
        wm_valid <= can_load;
      end
      if (load) begin
        wm_last <= (read_col == '1) & (read_ptr == '1);
      end else if (restart) begin
        wm_last <= 1'b0;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        assert (!(up_out_valid[p] && arrived[p][PAIR_W]));
      end
      assert (!(recip_out_valid && !recip_wait));
      assert (!(nt_rd_done && !norm_wait));
    end
  end

endmodule
