module part_mul #(
  parameter int DIGITS = 8,
  parameter int B_W = 18,
  parameter int W = 35,
  parameter int ROUND_BIT = 15
) (
  input  logic [DIGITS-1:0] one,
  input  logic [DIGITS-1:0] two,
  input  logic [DIGITS-1:0] neg,
  input  logic negate,
  input  logic round,
  input  logic [B_W-1:0] b,
  // sum + carry = +-a * b + round * 2^ROUND_BIT, modulo 2^W, with a given as Booth digits
  output logic [W-1:0] sum,
  output logic [W-1:0] carry
);

  localparam int PP_W = B_W + 1;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(input int levels);
    int n;
    n = ROWS;
    for (int l = 0; l < levels; l++) begin
      n = (n / 3) * 2 + n % 3;
    end
    return n;
  endfunction

  function automatic int tree_depth();
    int l;
    l = 0;
    while (rows_after(l) > 2) begin
      l++;
    end
    return l;
  endfunction

  // Each digit row carries its sign as an inverted top bit, corrected by one constant.
  // The constant sits at bit B_W and up, above the negation bits and ROUND_BIT, so all
  // three share the last row.
  function automatic logic [W-1:0] sign_correction();
    logic [W-1:0] k;
    k = '0;
    for (int i = 0; i < DIGITS; i++) begin
      k = k - (W'(1) << (PP_W - 1 + 2 * i));
    end
    return k;
  endfunction

  localparam int LEVELS = tree_depth();

  logic [PP_W-1:0] b_ext;
  logic [DIGITS-1:0] flip;
  logic [DIGITS-1:0][PP_W-1:0] selected;
  logic [DIGITS-1:0][PP_W-1:0] pp;
  logic [LEVELS:0][ROWS-1:0][W-1:0] tree;

  assign b_ext = {b[B_W-1], b};

  // digit rows
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      flip[i] = neg[i] ^ negate;
      if (one[i]) begin
        selected[i] = b_ext;
      end else if (two[i]) begin
        selected[i] = {b, 1'b0};
      end else begin
        selected[i] = '0;
      end
      pp[i] = selected[i] ^ {PP_W{flip[i]}};
    end
  end

  // 3:2 compressor tree
  always_comb begin
    tree = '0;
    tree[0][DIGITS] = sign_correction();
    tree[0][DIGITS][ROUND_BIT] = round;
    for (int i = 0; i < DIGITS; i++) begin
      tree[0][i] = W'({~pp[i][PP_W-1], pp[i][PP_W-2:0]}) << (2 * i);
      tree[0][DIGITS][2 * i] = flip[i];
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(l) / 3) begin
          tree[l + 1][2 * g] = tree[l][3 * g] ^ tree[l][3 * g + 1] ^ tree[l][3 * g + 2];
          tree[l + 1][2 * g + 1] = ((tree[l][3 * g] & tree[l][3 * g + 1])
                                  | (tree[l][3 * g] & tree[l][3 * g + 2])
                                  | (tree[l][3 * g + 1] & tree[l][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_after(l) % 3) begin
          tree[l + 1][2 * (rows_after(l) / 3) + r] = tree[l][3 * (rows_after(l) / 3) + r];
        end
      end
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
