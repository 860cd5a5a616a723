module loughor_svd
  import svd_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,

  input  logic west_in_valid,
  input  logic [WORD_W-1:0] west_in_data,
  output logic west_out_valid,
  output logic [WORD_W-1:0] west_out_data,
  input  logic east_in_valid,
  input  logic [WORD_W-1:0] east_in_data,
  output logic east_out_valid,
  output logic [WORD_W-1:0] east_out_data,

  input  logic est_valid,
  output logic est_ready,
  input  logic [WORD_W-1:0] est_data,
  input  logic est_first,
  input  logic [GROUP_W-1:0] est_group,

  output logic wm_valid,
  input  logic wm_ready,
  output logic [WORD_W-1:0] wm_data,
  output logic wm_first,
  output logic [GROUP_W-1:0] wm_group,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic [PARTS-1:0] part_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= '1;
    end
  end

  // partition buses
  logic dn_cmd_valid;
  logic dn_cmd_rotate;
  logic [SLOT_W-1:0] dn_cmd_slot;
  logic [COL_W-1:0] dn_cmd_p;
  logic [COL_W-1:0] dn_cmd_q;
  logic dn_cmd_swap;
  logic [COEF_W-1:0] dn_cmd_c;
  logic [COEF_W-1:0] dn_cmd_sre;
  logic [COEF_W-1:0] dn_cmd_sim;
  logic dn_load_valid;
  logic [1:0] dn_load_part;
  logic [SLOT_W-1:0] dn_load_slot;
  logic [COL_W-1:0] dn_load_col;
  logic [PAIR_W-1:0] dn_load_row;
  logic [WORD_W-1:0] dn_load_data;
  logic dn_out_valid;
  logic [SLOT_W-1:0] dn_out_slot;
  logic [COL_W-1:0] dn_out_col;
  logic [RECIP_W-1:0] dn_out_recip;
  logic [SHIFT_W-1:0] dn_out_shift;

  logic [PARTS-1:0] up_cmd_done;
  logic [PARTS-1:0] up_sum_valid;
  logic [PARTS*PART_SUM_W-1:0] up_sum_data;
  logic [PARTS-1:0] up_load_done;
  logic [PARTS-1:0] up_out_valid;
  logic [PARTS*WORD_W-1:0] up_out_data;

  logic [PARTS-1:0] cmd_done_q;
  logic [PARTS-1:0] sum_valid_q;
  logic [PARTS*PART_SUM_W-1:0] sum_data_q;
  logic [PARTS-1:0] load_done_q;
  logic [PARTS-1:0] out_valid_q;
  logic [PARTS*WORD_W-1:0] out_data_q;

  svd_partition u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .part_id(2'd0),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_cmd_done(up_cmd_done[0]),
    .up_sum_valid(up_sum_valid[0]),
    .up_sum_data(up_sum_data[0*PART_SUM_W+:PART_SUM_W]),
    .up_load_done(up_load_done[0]),
    .up_out_valid(up_out_valid[0]),
    .up_out_data(up_out_data[0*WORD_W+:WORD_W]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[0*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  svd_partition u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .part_id(2'd1),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_cmd_done(up_cmd_done[1]),
    .up_sum_valid(up_sum_valid[1]),
    .up_sum_data(up_sum_data[1*PART_SUM_W+:PART_SUM_W]),
    .up_load_done(up_load_done[1]),
    .up_out_valid(up_out_valid[1]),
    .up_out_data(up_out_data[1*WORD_W+:WORD_W]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[1*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  svd_partition u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .part_id(2'd2),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_cmd_done(up_cmd_done[2]),
    .up_sum_valid(up_sum_valid[2]),
    .up_sum_data(up_sum_data[2*PART_SUM_W+:PART_SUM_W]),
    .up_load_done(up_load_done[2]),
    .up_out_valid(up_out_valid[2]),
    .up_out_data(up_out_data[2*WORD_W+:WORD_W]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[2*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  svd_partition u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .part_id(2'd3),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_cmd_done(up_cmd_done[3]),
    .up_sum_valid(up_sum_valid[3]),
    .up_sum_data(up_sum_data[3*PART_SUM_W+:PART_SUM_W]),
    .up_load_done(up_load_done[3]),
    .up_out_valid(up_out_valid[3]),
    .up_out_data(up_out_data[3*WORD_W+:WORD_W]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS]),
    .scan_out(scan_out[3*PART_SCAN_CHAINS+:PART_SCAN_CHAINS])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN_CHAINS] = '0;

  // up buses, registered on entry
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_done_q <= '0;
      sum_valid_q <= '0;
      load_done_q <= '0;
      out_valid_q <= '0;
    end else begin
      cmd_done_q <= up_cmd_done;
      sum_valid_q <= up_sum_valid;
      load_done_q <= up_load_done;
      out_valid_q <= up_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_data_q <= up_sum_data;
    out_data_q <= up_out_data;
  end

  // settings and status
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
  logic [GROUP_W-1:0] next_group;
  logic [15:0] restarts;
  logic [15:0] matrices_in;
  logic [15:0] matrices_out;
  logic [4:0] last_rank;
  logic [4:0] last_sweeps;
  logic [GROUP_W-1:0] last_group;
  logic chain_error;
  logic group_gap;
  logic watchdog;

  svd_regs u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .position(position),
    .lead(lead),
    .chain_head(chain_head),
    .chain_middle(chain_middle),
    .chain_tail(chain_tail),
    .thresh(thresh),
    .null_level(null_level),
    .sweep_limit(sweep_limit),
    .quiet(quiet),
    .group_agreed(group_agreed),
    .slots_used(slots_used),
    .next_group(next_group),
    .restarts(restarts),
    .matrices_in(matrices_in),
    .matrices_out(matrices_out),
    .last_rank(last_rank),
    .last_sweeps(last_sweeps),
    .last_group(last_group),
    .chain_error(chain_error),
    .group_gap(group_gap),
    .watchdog(watchdog)
  );

  // estimator port
  logic load_enable;
  logic [1:0] group_mode;
  logic [GROUP_W-1:0] group_base;
  logic drop;
  logic [SLOTS-1:0] slot_free;
  logic loaded_valid;
  logic [SLOT_W-1:0] loaded_slot;
  logic [15:0] loaded_matrix;
  logic [GROUP_W-1:0] loaded_group;
  logic seen_valid;
  logic [GROUP_W-1:0] seen_group;
  logic base_taken;
  logic [GROUP_W-1:0] base_group;

  svd_load u_load (
    .clk(clk),
    .rst_n(core_rst_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_first(est_first),
    .est_group(est_group),
    .load_enable(load_enable),
    .group_mode(group_mode),
    .group_base(group_base),
    .restart(drop),
    .slot_free(slot_free),
    .loaded_valid(loaded_valid),
    .loaded_slot(loaded_slot),
    .loaded_matrix(loaded_matrix),
    .loaded_group(loaded_group),
    .seen_valid(seen_valid),
    .seen_group(seen_group),
    .base_taken(base_taken),
    .base_group(base_group),
    .group_gap(group_gap),
    .dn_load_valid(dn_load_valid),
    .dn_load_part(dn_load_part),
    .dn_load_slot(dn_load_slot),
    .dn_load_col(dn_load_col),
    .dn_load_row(dn_load_row),
    .dn_load_data(dn_load_data),
    .up_load_done(load_done_q)
  );

  // weight memory port, reciprocals and norm table
  logic [SLOTS-1:0] slot_done;
  logic [SLOT_W-1:0] out_slot;
  logic [GROUP_W-1:0] out_group;
  logic [4:0] out_rank;
  logic [4:0] out_sweeps;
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
  logic nt_write;
  logic [SLOT_W-1:0] nt_slot;
  logic [COL_W-1:0] nt_col;
  logic [SUM_W-1:0] nt_norm;
  logic nt_null;

  svd_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .wm_valid(wm_valid),
    .wm_ready(wm_ready),
    .wm_data(wm_data),
    .wm_first(wm_first),
    .wm_group(wm_group),
    .restart(drop),
    .slot_done(slot_done),
    .out_slot(out_slot),
    .out_group(out_group),
    .out_rank(out_rank),
    .out_sweeps(out_sweeps),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .nt_rd_valid(nt_rd_valid),
    .nt_rd_ready(nt_rd_ready),
    .nt_rd_slot(nt_rd_slot),
    .nt_rd_col(nt_rd_col),
    .nt_rd_done(nt_rd_done),
    .nt_rd_norm(nt_rd_norm),
    .nt_rd_null(nt_rd_null),
    .recip_in_valid(recip_in_valid),
    .recip_in_ready(recip_in_ready),
    .recip_in_norm(recip_in_norm),
    .recip_in_null(recip_in_null),
    .recip_out_valid(recip_out_valid),
    .recip_out_recip(recip_out_recip),
    .recip_out_shift(recip_out_shift),
    .dn_out_valid(dn_out_valid),
    .dn_out_slot(dn_out_slot),
    .dn_out_col(dn_out_col),
    .dn_out_recip(dn_out_recip),
    .dn_out_shift(dn_out_shift),
    .up_out_valid(out_valid_q),
    .up_out_data(out_data_q),
    .matrices_out(matrices_out),
    .last_rank(last_rank),
    .last_sweeps(last_sweeps),
    .last_group(last_group)
  );

  svd_recip u_recip (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(recip_in_valid),
    .in_ready(recip_in_ready),
    .in_norm(recip_in_norm),
    .in_null(recip_in_null),
    .out_valid(recip_out_valid),
    .out_recip(recip_out_recip),
    .out_shift(recip_out_shift)
  );

  svd_normtab u_normtab (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(nt_write),
    .wr_slot(nt_slot),
    .wr_col(nt_col),
    .wr_norm(nt_norm),
    .wr_null(nt_null),
    .rd_valid(nt_rd_valid),
    .rd_ready(nt_rd_ready),
    .rd_slot(nt_rd_slot),
    .rd_col(nt_rd_col),
    .rd_done(nt_rd_done),
    .rd_norm(nt_rd_norm),
    .rd_null(nt_rd_null)
  );

  // sums: reduce, pending table and chain
  logic tag_push;
  logic [ENTRY_W-1:0] tag_index;
  logic [3:0] tag_round;
  logic tag_ready;
  logic local_valid;
  logic [1:0] local_field;
  logic [ENTRY_W-1:0] local_index;
  logic [3:0] local_round;
  logic [SUM_W-1:0] local_value;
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
  logic [SLOTS-1:0] sums_home;
  logic pend_rd_valid;
  logic [ENTRY_W-1:0] pend_rd_index;
  logic pend_rd_ready;
  logic pend_rd_done;
  logic [SUM_W-1:0] pend_rd_alpha;
  logic [SUM_W-1:0] pend_rd_beta;
  logic [SUM_W-1:0] pend_rd_gamma_re;
  logic [SUM_W-1:0] pend_rd_gamma_im;

  svd_reduce u_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .drop(drop),
    .tag_push(tag_push),
    .tag_index(tag_index),
    .tag_round(tag_round),
    .tag_ready(tag_ready),
    .up_sum_valid(sum_valid_q),
    .up_sum_data(sum_data_q),
    .local_valid(local_valid),
    .local_field(local_field),
    .local_index(local_index),
    .local_round(local_round),
    .local_value(local_value)
  );

  svd_pending u_pending (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .drop(drop),
    .single(position == POS_SINGLE),
    .issue_valid(tag_push),
    .issue_index(tag_index),
    .issue_round(tag_round),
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
    .rd_valid(pend_rd_valid),
    .rd_index(pend_rd_index),
    .rd_ready(pend_rd_ready),
    .rd_done(pend_rd_done),
    .rd_alpha(pend_rd_alpha),
    .rd_beta(pend_rd_beta),
    .rd_gamma_re(pend_rd_gamma_re),
    .rd_gamma_im(pend_rd_gamma_im),
    .sums_home(sums_home)
  );

  logic restart_request;
  logic word_error;
  logic rx_west_valid;
  logic [2:0] rx_west_kind;
  logic [SLOT_W-1:0] rx_west_slot;
  logic [15:0] rx_west_value;
  logic rx_east_valid;
  logic [2:0] rx_east_kind;
  logic [SLOT_W-1:0] rx_east_slot;
  logic [SUM_W-1:0] rx_east_value;
  logic tx_east_valid;
  logic [2:0] tx_east_kind;
  logic [SLOT_W-1:0] tx_east_slot;
  logic [SUM_W-1:0] tx_east_value;
  logic tx_east_ready;
  logic tx_west_valid;
  logic [2:0] tx_west_kind;
  logic [SLOT_W-1:0] tx_west_slot;
  logic [SUM_W-1:0] tx_west_value;
  logic tx_west_ready;

  // chain port registers, placed at their die edges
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

  svd_chain_port u_west_port (
    .clk(clk),
    .rst_n(core_rst_n),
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

  svd_chain_port u_east_port (
    .clk(clk),
    .rst_n(core_rst_n),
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

  svd_chain u_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .run(run),
    .chain_head(chain_head),
    .chain_middle(chain_middle),
    .chain_tail(chain_tail),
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
    .agreed(group_agreed),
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

  // angle unit and scheduler
  logic job_valid;
  logic job_ready;
  logic [SLOT_W-1:0] job_slot;
  logic [3:0] job_count;
  logic job_final;
  logic job_buffer;
  logic [PAIRS*COL_W-1:0] job_p;
  logic [PAIRS*COL_W-1:0] job_q;
  logic dec_valid;
  logic [PAIR_W-1:0] dec_pair;
  logic dec_swap;
  logic dec_rotate;
  logic dec_p_null;
  logic dec_q_null;
  logic job_done;
  logic store_buffer;
  logic [PAIR_W-1:0] store_pair;
  logic store_swap;
  logic [COEF_W-1:0] store_c;
  logic [COEF_W-1:0] store_sre;
  logic [COEF_W-1:0] store_sim;

  svd_angle u_angle (
    .clk(clk),
    .rst_n(core_rst_n),
    .thresh(thresh),
    .null_level(null_level),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_count(job_count),
    .job_final(job_final),
    .job_buffer(job_buffer),
    .job_p(job_p),
    .job_q(job_q),
    .pend_rd_valid(pend_rd_valid),
    .pend_rd_index(pend_rd_index),
    .pend_rd_ready(pend_rd_ready),
    .pend_rd_done(pend_rd_done),
    .pend_rd_alpha(pend_rd_alpha),
    .pend_rd_beta(pend_rd_beta),
    .pend_rd_gamma_re(pend_rd_gamma_re),
    .pend_rd_gamma_im(pend_rd_gamma_im),
    .dec_valid(dec_valid),
    .dec_pair(dec_pair),
    .dec_swap(dec_swap),
    .dec_rotate(dec_rotate),
    .dec_p_null(dec_p_null),
    .dec_q_null(dec_q_null),
    .job_done(job_done),
    .nt_write(nt_write),
    .nt_slot(nt_slot),
    .nt_col(nt_col),
    .nt_norm(nt_norm),
    .nt_null(nt_null),
    .store_buffer(store_buffer),
    .store_pair(store_pair),
    .store_swap(store_swap),
    .store_c(store_c),
    .store_sre(store_sre),
    .store_sim(store_sim)
  );

  svd_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .run(run),
    .position(position),
    .lead(lead),
    .sweep_limit(sweep_limit),
    .group_agreed(group_agreed),
    .slots_used(slots_used),
    .next_group(next_group),
    .matrices_in(matrices_in),
    .watchdog(watchdog),
    .drop(drop),
    .quiet(quiet),
    .restart_request(restart_request),
    .word_error(word_error),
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
    .tx_west_ready(tx_west_ready),
    .load_enable(load_enable),
    .group_mode(group_mode),
    .group_base(group_base),
    .slot_free(slot_free),
    .loaded_valid(loaded_valid),
    .loaded_slot(loaded_slot),
    .loaded_matrix(loaded_matrix),
    .loaded_group(loaded_group),
    .seen_valid(seen_valid),
    .seen_group(seen_group),
    .base_taken(base_taken),
    .base_group(base_group),
    .group_gap(group_gap),
    .slot_done(slot_done),
    .out_slot(out_slot),
    .out_group(out_group),
    .out_rank(out_rank),
    .out_sweeps(out_sweeps),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .dn_cmd_valid(dn_cmd_valid),
    .dn_cmd_rotate(dn_cmd_rotate),
    .dn_cmd_slot(dn_cmd_slot),
    .dn_cmd_p(dn_cmd_p),
    .dn_cmd_q(dn_cmd_q),
    .dn_cmd_swap(dn_cmd_swap),
    .dn_cmd_c(dn_cmd_c),
    .dn_cmd_sre(dn_cmd_sre),
    .dn_cmd_sim(dn_cmd_sim),
    .cmd_done(cmd_done_q[0]),
    .tag_push(tag_push),
    .tag_index(tag_index),
    .tag_round(tag_round),
    .tag_ready(tag_ready),
    .sums_home(sums_home),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_slot(job_slot),
    .job_count(job_count),
    .job_final(job_final),
    .job_buffer(job_buffer),
    .job_p(job_p),
    .job_q(job_q),
    .dec_valid(dec_valid),
    .dec_pair(dec_pair),
    .dec_swap(dec_swap),
    .dec_rotate(dec_rotate),
    .dec_p_null(dec_p_null),
    .dec_q_null(dec_q_null),
    .job_done(job_done),
    .store_buffer(store_buffer),
    .store_pair(store_pair),
    .store_swap(store_swap),
    .store_c(store_c),
    .store_sre(store_sre),
    .store_sim(store_sim)
  );

  // the partitions run in lockstep, so their credits return together
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      credits_in_step: assert (cmd_done_q == '0 || cmd_done_q == '1);
    end
  end

endmodule
