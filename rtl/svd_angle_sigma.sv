module svd_angle_sigma
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [COEF_W-1:0] s,
  input  logic signed [COEF_W-1:0] cp,
  input  logic signed [COEF_W-1:0] sp,
  output logic signed [COEF_W-1:0] sre,
  output logic signed [COEF_W-1:0] sim,
  output logic done
);

  // cp and sp stay within +-65536, so 19 bits hold every partial sum
  localparam int DIGITS = COEF_W / 2;
  localparam int ACC_W = COEF_W + 1;

  logic active;
  logic [3:0] digit_index;
  logic [COEF_W-1:0] multiplier;
  logic multiplier_low;
  logic signed [COEF_W-1:0] cp_q;
  logic signed [COEF_W-1:0] sp_q;
  logic signed [ACC_W-1:0] acc_re;
  logic signed [ACC_W-1:0] acc_im;
  logic [2:0] booth;
  logic negate;
  logic twice;
  logic zero;
  logic last;
  logic signed [ACC_W-1:0] sum_re;
  logic signed [ACC_W-1:0] sum_im;

  // radix-4 booth digit of s
  assign booth = {multiplier[1:0], multiplier_low};
  assign negate = booth[2];
  assign twice = booth == 3'b011 || booth == 3'b100;
  assign zero = booth == 3'b000 || booth == 3'b111;
  assign last = digit_index == 4'(DIGITS - 1);

  function automatic logic signed [ACC_W-1:0] partial(input logic signed [COEF_W-1:0] value,
                                                      input logic negate_value,
                                                      input logic twice_value,
                                                      input logic zero_value);
    logic signed [ACC_W-1:0] magnitude;
    magnitude = twice_value ? ACC_W'(value) <<< 1 : ACC_W'(value);
    if (zero_value) begin
      partial = '0;
    end else if (negate_value) begin
      partial = -magnitude;
    end else begin
      partial = magnitude;
    end
  endfunction

  assign sum_re = acc_re + partial(cp_q, negate, twice, zero);
  assign sum_im = acc_im + partial(sp_q, negate, twice, zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      digit_index <= '0;
      done <= 1'b0;
    end else begin
      assert (!(start && active));
      done <= active && last;
      if (start) begin
        active <= 1'b1;
        digit_index <= '0;
      end else if (active) begin
        active <= !last;
        digit_index <= digit_index + 4'd1;
      end
    end
  end

  // the accumulators start at 2^15 so that the product leaves rounded to Q2.16
  always_ff @(posedge clk) begin
    if (start) begin
      multiplier <= s;
      multiplier_low <= 1'b0;
      cp_q <= cp;
      sp_q <= sp;
      acc_re <= ACC_W'(32768);
      acc_im <= ACC_W'(32768);
    end else if (active) begin
      multiplier <= multiplier >> 2;
      multiplier_low <= multiplier[1];
      acc_re <= last ? sum_re : sum_re >>> 2;
      acc_im <= last ? sum_im : sum_im >>> 2;
    end
  end

  assign sre = COEF_W'(acc_re);
  assign sim = COEF_W'(acc_im);

endmodule
