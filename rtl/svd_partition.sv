module svd_partition
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] part_id,

  input  logic dn_cmd_valid,
  input  logic dn_cmd_rotate,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] dn_cmd_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COL_W-1:0] dn_cmd_p,
  input  logic [COL_W-1:0] dn_cmd_q,
  input  logic dn_cmd_swap,
  input  logic [COEF_W-1:0] dn_cmd_c,
  input  logic [COEF_W-1:0] dn_cmd_sre,
  input  logic [COEF_W-1:0] dn_cmd_sim,

  input  logic dn_load_valid,
  input  logic [1:0] dn_load_part,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] dn_load_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COL_W-1:0] dn_load_col,
  input  logic [PAIR_W-1:0] dn_load_row,
  input  logic [WORD_W-1:0] dn_load_data,

  input  logic dn_out_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] dn_out_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COL_W-1:0] dn_out_col,
  input  logic [RECIP_W-1:0] dn_out_recip,
  input  logic [SHIFT_W-1:0] dn_out_shift,

  output logic up_cmd_done,
  output logic up_sum_valid,
  output logic [PART_SUM_W-1:0] up_sum_data,
  output logic up_load_done,
  output logic up_out_valid,
  output logic [WORD_W-1:0] up_out_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = 4;

  logic rst_q;
  logic reset_n;
  logic [1:0] part_id_q;

  logic cmd_valid;
  logic cmd_rotate;
  logic [3:0] cmd_slot;
  logic [COL_W-1:0] cmd_p;
  logic [COL_W-1:0] cmd_q;
  logic cmd_swap;
  logic [COEF_W-1:0] cmd_c;
  logic [COEF_W-1:0] cmd_sre;
  logic [COEF_W-1:0] cmd_sim;

  logic load_valid_q;
  logic [1:0] load_part;
  logic [3:0] load_slot;
  logic [COL_W-1:0] load_col;
  logic [PAIR_W-1:0] load_row;
  logic [WORD_W-1:0] load_data;
  logic load_valid;

  logic out_valid;
  logic [3:0] out_slot;
  logic [COL_W-1:0] out_col;
  logic [RECIP_W-1:0] out_recip;
  logic [SHIFT_W-1:0] out_shift;

  logic [BANKS-1:0][1:0] mem_en;
  logic [BANKS-1:0][1:0] mem_we;
  logic [BANKS-1:0][1:0] mem_load;
  logic [BANKS-1:0][1:0][7:0] mem_addr;
  logic [WORD_W-1:0] mem_load_data;
  logic [1:0][WORD_W-1:0] wb_data;
  logic [BANKS-1:0][1:0][WORD_W-1:0] rd_data;

  logic [1:0] rd_bank;
  logic hold_first_load;
  logic hold_second_load;
  logic [1:0] feed_elem;
  logic feed_rotate;
  logic [COEF_W-1:0] coef_c;
  logic [COEF_W-1:0] coef_sre;
  logic [COEF_W-1:0] coef_sim;
  logic array_busy;
  logic res_valid;
  logic res_rotate;
  logic [1:0] res_elem;
  logic res_last;
  logic [3:0][PART_SUM_W-1:0] sum;
  logic [3:0][PART_SUM_W-1:0] carry;
  logic sum_busy;
  logic array_clk;

  logic scale_valid;
  logic [1:0] scale_bank;
  logic scale_macro;
  logic scale_tag;
  logic [1:0][RECIP_W-1:0] scale_recip;
  logic [1:0][SHIFT_W-1:0] scale_shift;

  // reset, taken straight from the port in test mode
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_q;

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      load_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      cmd_valid <= dn_cmd_valid;
      load_valid_q <= dn_load_valid;
      out_valid <= dn_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
    cmd_rotate <= dn_cmd_rotate;
    cmd_slot <= dn_cmd_slot[3:0];
    cmd_p <= dn_cmd_p;
    cmd_q <= dn_cmd_q;
    cmd_swap <= dn_cmd_swap;
    cmd_c <= dn_cmd_c;
    cmd_sre <= dn_cmd_sre;
    cmd_sim <= dn_cmd_sim;
    load_part <= dn_load_part;
    load_slot <= dn_load_slot[3:0];
    load_col <= dn_load_col;
    load_row <= dn_load_row;
    load_data <= dn_load_data;
    out_slot <= dn_out_slot[3:0];
    out_col <= dn_out_col;
    out_recip <= dn_out_recip;
    out_shift <= dn_out_shift;
  end

  assign load_valid = load_valid_q && load_part == part_id_q;

  part_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .cmd_valid(cmd_valid),
    .cmd_rotate(cmd_rotate),
    .cmd_slot(cmd_slot),
    .cmd_p(cmd_p),
    .cmd_q(cmd_q),
    .cmd_swap(cmd_swap),
    .cmd_c(cmd_c),
    .cmd_sre(cmd_sre),
    .cmd_sim(cmd_sim),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_col(load_col),
    .load_row(load_row),
    .load_data(load_data),
    .out_valid(out_valid),
    .out_slot(out_slot),
    .out_col(out_col),
    .out_recip(out_recip),
    .out_shift(out_shift),
    .mem_en(mem_en),
    .mem_we(mem_we),
    .mem_load(mem_load),
    .mem_addr(mem_addr),
    .mem_load_data(mem_load_data),
    .rd_bank(rd_bank),
    .hold_first_load(hold_first_load),
    .hold_second_load(hold_second_load),
    .feed_elem(feed_elem),
    .feed_rotate(feed_rotate),
    .coef_c(coef_c),
    .coef_sre(coef_sre),
    .coef_sim(coef_sim),
    .array_busy(array_busy),
    .res_valid(res_valid),
    .res_rotate(res_rotate),
    .res_elem(res_elem),
    .res_last(res_last),
    .scale_valid(scale_valid),
    .scale_bank(scale_bank),
    .scale_macro(scale_macro),
    .scale_tag(scale_tag),
    .scale_recip(scale_recip),
    .scale_shift(scale_shift),
    .up_cmd_done(up_cmd_done),
    .up_load_done(up_load_done)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    part_bank u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .test_mode(test_mode),
      .mem_en(mem_en[b]),
      .mem_we(mem_we[b]),
      .mem_load(mem_load[b]),
      .mem_addr(mem_addr[b]),
      .load_data(mem_load_data),
      .wb_data(wb_data),
      .rd_data(rd_data[b])
    );
  end

  // shared datapath of evaluation and rotation
  clock_gate u_array_gate (
    .clk(clk),
    .enable(array_busy || sum_busy || !reset_n),
    .test_enable(test_mode),
    .gated_clk(array_clk)
  );

  part_array u_array (
    .clk(array_clk),
    .rd_data(rd_data),
    .rd_bank(rd_bank),
    .hold_first_load(hold_first_load),
    .hold_second_load(hold_second_load),
    .feed_elem(feed_elem),
    .feed_rotate(feed_rotate),
    .coef_c(coef_c),
    .coef_sre(coef_sre),
    .coef_sim(coef_sim),
    .sum(sum),
    .carry(carry)
  );

  part_rotate u_rotate (
    .clk(array_clk),
    .res_valid(res_valid),
    .res_rotate(res_rotate),
    .res_elem(res_elem),
    .sum(sum),
    .carry(carry),
    .wb_data(wb_data)
  );

  part_eval u_eval (
    .clk(clk),
    .gated_clk(array_clk),
    .rst_n(reset_n),
    .res_valid(res_valid),
    .res_rotate(res_rotate),
    .res_last(res_last),
    .sum(sum),
    .carry(carry),
    .sum_busy(sum_busy),
    .up_sum_valid(up_sum_valid),
    .up_sum_data(up_sum_data)
  );

  part_scale u_scale (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .rd_data(rd_data),
    .in_valid(scale_valid),
    .in_bank(scale_bank),
    .in_macro(scale_macro),
    .in_tag(scale_tag),
    .recip(scale_recip),
    .shift(scale_shift),
    .up_out_valid(up_out_valid),
    .up_out_data(up_out_data)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
