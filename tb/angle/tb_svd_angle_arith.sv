`timescale 1ns / 1ps

module tb_svd_angle_arith;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sigma_start = 1'b0;
  logic signed [17:0] s = '0;
  logic signed [17:0] cp = '0;
  logic signed [17:0] sp = '0;
  logic signed [17:0] sre;
  logic signed [17:0] sim;
  logic sigma_done;
  logic scale_start = 1'b0;
  logic [39:0] diff = '0;
  logic [39:0] scaled;

  svd_angle_sigma u_sigma (
    .clk(clk),
    .rst_n(rst_n),
    .start(sigma_start),
    .s(s),
    .cp(cp),
    .sp(sp),
    .sre(sre),
    .sim(sim),
    .done(sigma_done)
  );

  svd_angle_scale u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .start(scale_start),
    .diff(diff),
    .scaled(scaled)
  );

  always #5 clk = ~clk;

  function automatic logic signed [17:0] round16(input longint value);
    return 18'((value + 32768) >>> 16);
  endfunction

  function automatic logic signed [17:0] operand(input int kind);
    case (kind)
      0: return 18'(int'($urandom_range(0, 131072)) - 65536);
      1: return 18'(int'($urandom_range(0, 64)) - 32);
      2: return 18'(65536);
      3: return -18'(65536);
      default: return 18'(int'($urandom_range(0, 1)) * 65536 - 32768);
    endcase
  endfunction

  int errors = 0;
  int sigma_checks = 0;
  int ties = 0;
  int scale_checks = 0;

  initial begin
    longint product_re;
    longint product_im;
    longint expected;
    int vectors;
    if (!$value$plusargs("vectors=%d", vectors)) vectors = 20000;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // sigma: random operands within the cos and sin range, and exact ties at 2^15
    for (int k = 0; k < vectors; k++) begin
      s <= k % 5 == 4 ? 18'(32768) : operand($urandom_range(0, 4));
      cp <= k % 5 == 4 ? 18'(2 * int'($urandom_range(0, 65535)) - 65535) : operand($urandom_range(0, 4));
      sp <= operand($urandom_range(0, 4));
      sigma_start <= 1'b1;
      @(posedge clk);
      sigma_start <= 1'b0;
      do @(posedge clk); while (!sigma_done);
      product_re = longint'(s) * longint'(cp);
      product_im = longint'(s) * longint'(sp);
      ties += int'((product_re & 65535) == 32768);
      if (sre != round16(product_re) || sim != round16(product_im)) begin
        if (errors < 10) $display("ERROR sigma s=%0d cp=%0d sp=%0d got %0d %0d", s, cp, sp, sre, sim);
        errors++;
      end
      sigma_checks++;
    end

    // (a - b) * 53961 >> 16 over the whole 40-bit range
    for (int k = 0; k < vectors; k++) begin
      case (k % 4)
        0: diff <= {$urandom, $urandom} >> $urandom_range(24, 63);
        1: diff <= 40'(1) << $urandom_range(0, 39);
        2: diff <= k % 8 == 2 ? '1 : '0;
        default: diff <= 40'({$urandom, $urandom});
      endcase
      scale_start <= 1'b1;
      @(posedge clk);
      scale_start <= 1'b0;
      repeat (17) @(posedge clk);
      expected = (longint'(diff) * 53961) >>> 16;
      if (scaled != 40'(expected)) begin
        if (errors < 10) $display("ERROR scale d=%0d got %0d expected %0d", diff, scaled, expected);
        errors++;
      end
      scale_checks++;
    end

    $display("sigma checks %0d (ties %0d), scale checks %0d, errors %0d", sigma_checks, ties, scale_checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
