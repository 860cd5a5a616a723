module part_scale
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0][1:0][WORD_W-1:0] rd_data,
  input  logic in_valid,
  input  logic [1:0] in_bank,
  input  logic in_macro,
  input  logic in_tag,
  input  logic [1:0][RECIP_W-1:0] recip,
  input  logic [1:0][SHIFT_W-1:0] shift,
  output logic up_out_valid,
  output logic [WORD_W-1:0] up_out_data
);

  localparam int PROD_BITS = 35;
  localparam int DIGITS = ELEM_W / 2;

  logic gated_clk;
  logic [WORD_W-1:0] in_word;
  logic [3:0][DIGITS-1:0] part_one;
  logic [3:0][DIGITS-1:0] part_two;
  logic [3:0][DIGITS-1:0] part_neg;
  logic [3:0][DIGITS-1:0] word_one;
  logic [3:0][DIGITS-1:0] word_two;
  logic [3:0][DIGITS-1:0] word_neg;
  logic [RECIP_W:0] word_recip;
  logic word_valid;
  logic word_odd;
  logic word_tag;
  logic [1:0][PROD_BITS-1:0] mul_sum;
  logic [1:0][PROD_BITS-1:0] mul_carry;
  logic [1:0][PROD_BITS-1:0] prod_sum;
  logic [1:0][PROD_BITS-1:0] prod_carry;
  logic prod_valid;
  logic prod_odd;
  logic prod_tag;
  logic [PROD_BITS-1:0] prod_half;
  logic [1:0][PROD_BITS-1:0] rounded;
  logic sum_valid;
  logic sum_odd;
  logic sum_tag;
  logic [1:0][PROD_BITS-1:0] shifted;

  function automatic logic [ELEM_W-1:0] sat16(input logic [PROD_BITS-1:0] v);
    if (v[PROD_BITS-1:ELEM_W-1] == '0 || v[PROD_BITS-1:ELEM_W-1] == '1) begin
      return v[ELEM_W-1:0];
    end
    return v[PROD_BITS-1] ? 16'h8000 : 16'h7fff;
  endfunction

  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid || word_valid || prod_valid || sum_valid || !rst_n),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // one word every two cycles, even row then odd row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_odd <= 1'b0;
      prod_valid <= 1'b0;
      sum_valid <= 1'b0;
      up_out_valid <= 1'b0;
    end else begin
      word_valid <= in_valid || (word_valid && !word_odd);
      word_odd <= !in_valid && word_valid && !word_odd;
      prod_valid <= word_valid;
      sum_valid <= prod_valid;
      up_out_valid <= sum_valid && sum_odd;
    end
  end

  // Booth digits of the four parts, taken with the word
  assign in_word = rd_data[in_bank][in_macro];

  for (genvar i = 0; i < 4; i++) begin : g_booth
    part_booth #(
      .A_W(ELEM_W)
    ) u_booth (
      .a(in_word[ELEM_W * i +: ELEM_W]),
      .one(part_one[i]),
      .two(part_two[i]),
      .neg(part_neg[i])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      word_one <= part_one;
      word_two <= part_two;
      word_neg <= part_neg;
      word_recip <= {1'b0, recip[in_tag]};
      word_tag <= in_tag;
    end
  end

  // v * R for the real and the imaginary part
  for (genvar i = 0; i < 2; i++) begin : g_mul
    part_mul #(
      .DIGITS(DIGITS),
      .B_W(RECIP_W + 1),
      .W(PROD_BITS)
    ) u_mul (
      .one(word_one[word_odd ? i + 2 : i]),
      .two(word_two[word_odd ? i + 2 : i]),
      .neg(word_neg[word_odd ? i + 2 : i]),
      .negate(1'b0),
      .round(1'b0),
      .b(word_recip),
      .sum(mul_sum[i]),
      .carry(mul_carry[i])
    );
  end

  // 2^(S-1) is decoded next to the product so that the rounding add starts from registers
  always_ff @(posedge gated_clk) begin
    prod_sum <= mul_sum;
    prod_carry <= mul_carry;
    prod_half <= PROD_BITS'((36'd1 << shift[word_tag]) >> 1);
    prod_odd <= word_odd;
    prod_tag <= word_tag;
  end

  // add 2^(S-1), then shift by S
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      rounded[i] <= prod_sum[i] + prod_carry[i] + prod_half;
    end
    sum_odd <= prod_odd;
    sum_tag <= prod_tag;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      shifted[i] = PROD_BITS'($signed(rounded[i]) >>> shift[sum_tag]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_valid && !sum_odd) begin
      up_out_data[31:0] <= {sat16(shifted[1]), sat16(shifted[0])};
    end
    if (sum_valid && sum_odd) begin
      up_out_data[63:32] <= {sat16(shifted[1]), sat16(shifted[0])};
    end
  end

endmodule
