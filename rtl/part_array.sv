module part_array
  import svd_pkg::*;
(
  input  logic clk,
  input  logic [3:0][1:0][WORD_W-1:0] rd_data,
  input  logic [1:0] rd_bank,
  input  logic hold_first_load,
  input  logic hold_second_load,
  input  logic [1:0] feed_elem,
  input  logic feed_rotate,
  input  logic [COEF_W-1:0] coef_c,
  input  logic [COEF_W-1:0] coef_sre,
  input  logic [COEF_W-1:0] coef_sim,
  output logic [3:0][PART_SUM_W-1:0] sum,
  output logic [3:0][PART_SUM_W-1:0] carry
);

  localparam int SUM_BITS = PART_SUM_W;
  localparam int MULS = 12;
  localparam int DIGITS = ELEM_W / 2;

  // element order in the array: xr, xi, yr, yi
  localparam logic [1:0] XR = 2'd0;
  localparam logic [1:0] XI = 2'd1;
  localparam logic [1:0] YR = 2'd2;
  localparam logic [1:0] YI = 2'd3;

  logic [WORD_W-1:0] rd_a;
  logic [WORD_W-1:0] rd_b;
  logic [WORD_W-1:0] hold_p_lo;
  logic [WORD_W-1:0] hold_q_hi;
  logic [WORD_W-1:0] hold_p_hi;
  logic [31:0] feed_x;
  logic [31:0] feed_y;
  logic [3:0][ELEM_W-1:0] elem;
  logic [3:0][COEF_W-1:0] elem_wide;
  logic [3:0][DIGITS-1:0] elem_one;
  logic [3:0][DIGITS-1:0] elem_two;
  logic [3:0][DIGITS-1:0] elem_neg;
  logic [3:0][DIGITS-1:0] digit_one;
  logic [3:0][DIGITS-1:0] digit_two;
  logic [3:0][DIGITS-1:0] digit_neg;
  logic [MULS-1:0][COEF_W-1:0] operand;
  logic [MULS-1:0][COEF_W-1:0] operand_next;
  logic rotate;
  logic [MULS-1:0] negate;
  logic [MULS-1:0] round;
  logic [MULS-1:0][SUM_BITS-1:0] mul_sum;
  logic [MULS-1:0][SUM_BITS-1:0] mul_carry;
  logic [MULS-1:0][SUM_BITS-1:0] prod_sum;
  logic [MULS-1:0][SUM_BITS-1:0] prod_carry;
  logic [3:0][3:1][SUM_BITS-1:0] level_sum;
  logic [3:0][3:1][SUM_BITS-1:0] level_carry;
  logic [3:0][SUM_BITS-1:0] row_sum;
  logic [3:0][SUM_BITS-1:0] row_carry;

  // first operand of each multiplier, in the order of the rotation formulas
  function automatic logic [1:0] elem_of(input int mul);
    case (mul)
      0: return XR;
      1: return YR;
      2: return YI;
      3: return XI;
      4: return YI;
      5: return YR;
      6: return YR;
      7: return XR;
      8: return XI;
      9: return YI;
      10: return XI;
      default: return XR;
    endcase
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] x,
                                                     input logic [SUM_BITS-1:0] y,
                                                     input logic [SUM_BITS-1:0] z);
    logic [SUM_BITS-1:0] s;
    logic [SUM_BITS-1:0] c;
    s = x ^ y ^ z;
    c = ((x & y) | (x & z) | (y & z)) << 1;
    return {c, s};
  endfunction

  assign rd_a = rd_data[rd_bank][0];
  assign rd_b = rd_data[rd_bank][1];

  // first read gives p[r] in A and q[r+4] in B, second gives q[r] in A and p[r+4] in B
  always_ff @(posedge clk) begin
    if (hold_first_load) begin
      hold_p_lo <= rd_a;
      hold_q_hi <= rd_b;
    end
    if (hold_second_load) begin
      hold_p_hi <= rd_b;
    end
  end

  // element pair of rows 2r, 2r+1, 2r+8, 2r+9
  always_comb begin
    case (feed_elem)
      2'd0: begin
        feed_x = hold_p_lo[31:0];
        feed_y = rd_a[31:0];
      end
      2'd1: begin
        feed_x = hold_p_lo[63:32];
        feed_y = rd_a[63:32];
      end
      2'd2: begin
        feed_x = hold_p_hi[31:0];
        feed_y = hold_q_hi[31:0];
      end
      default: begin
        feed_x = hold_p_hi[63:32];
        feed_y = hold_q_hi[63:32];
      end
    endcase
  end

  assign elem = {feed_y[31:16], feed_y[15:0], feed_x[31:16], feed_x[15:0]};

  // Booth digits of the elements, shared by the three multipliers of each element
  for (genvar e = 0; e < 4; e++) begin : g_booth
    assign elem_wide[e] = {{(COEF_W - ELEM_W){elem[e][ELEM_W-1]}}, elem[e]};

    part_booth #(
      .A_W(ELEM_W)
    ) u_booth (
      .a(elem[e]),
      .one(elem_one[e]),
      .two(elem_two[e]),
      .neg(elem_neg[e])
    );
  end

  // second operands
  // Row i of the array sums multipliers 3i to 3i+2. Rotation gives xr', xi', yr', yi' on
  // rows 0 to 3, and evaluation gives beta, gamma re, alpha and gamma im on the same rows.
  always_comb begin
    if (feed_rotate) begin
      for (int i = 0; i < 4; i++) begin
        operand_next[3 * i] = coef_c;
        operand_next[3 * i + 1] = coef_sre;
        operand_next[3 * i + 2] = coef_sim;
      end
    end else begin
      operand_next[0] = '0;
      operand_next[1] = elem_wide[YR];
      operand_next[2] = elem_wide[YI];
      operand_next[3] = elem_wide[YI];
      operand_next[4] = '0;
      operand_next[5] = elem_wide[XR];
      operand_next[6] = '0;
      operand_next[7] = elem_wide[XR];
      operand_next[8] = elem_wide[XI];
      operand_next[9] = elem_wide[XR];
      operand_next[10] = elem_wide[YR];
      operand_next[11] = '0;
    end
  end

  always_ff @(posedge clk) begin
    digit_one <= elem_one;
    digit_two <= elem_two;
    digit_neg <= elem_neg;
    operand <= operand_next;
    rotate <= feed_rotate;
  end

  // subtracted products, evaluation adds the two that rotation subtracts on rows 1 and 2
  always_comb begin
    negate = '0;
    negate[5] = rotate;
    negate[7] = rotate;
    negate[10] = 1'b1;
    negate[11] = 1'b1;
    round = '0;
    for (int i = 0; i < 4; i++) begin
      round[3 * i] = rotate;
    end
  end

  for (genvar i = 0; i < MULS; i++) begin : g_mul
    part_mul #(
      .DIGITS(DIGITS),
      .B_W(COEF_W),
      .W(SUM_BITS)
    ) u_mul (
      .one(digit_one[elem_of(i)]),
      .two(digit_two[elem_of(i)]),
      .neg(digit_neg[elem_of(i)]),
      .negate(negate[i]),
      .round(round[i]),
      .b(operand[i]),
      .sum(mul_sum[i]),
      .carry(mul_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    prod_sum <= mul_sum;
    prod_carry <= mul_carry;
  end

  // six vectors of each row down to two, the carry is resolved by the consumer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level_carry[i][1], level_sum[i][1]} = compress(prod_sum[3 * i], prod_carry[3 * i],
                                                      prod_sum[3 * i + 1]);
      {level_carry[i][2], level_sum[i][2]} = compress(prod_carry[3 * i + 1], prod_sum[3 * i + 2],
                                                      prod_carry[3 * i + 2]);
      {level_carry[i][3], level_sum[i][3]} = compress(level_sum[i][1], level_carry[i][1],
                                                      level_sum[i][2]);
      {row_carry[i], row_sum[i]} = compress(level_sum[i][3], level_carry[i][3],
                                            level_carry[i][2]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= row_sum;
    carry <= row_carry;
  end

endmodule
