module svd_angle_scale
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [SUM_W-1:0] diff,
  output logic [SUM_W-1:0] scaled
);

  logic active;
  logic [3:0] bit_index;
  logic [SUM_W:0] sum;

  // one bit of 53961 per cycle, lsb first
  // the bits shifted out lie below 2^-16, where the floor drops them anyway
  assign sum = {1'b0, scaled} + (KHALF_Q16[bit_index] ? {1'b0, diff} : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_index <= '0;
    end else if (start) begin
      assert (!active);
      active <= 1'b1;
      bit_index <= '0;
    end else if (active) begin
      active <= bit_index != 4'd15;
      bit_index <= bit_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scaled <= '0;
    end else if (active) begin
      scaled <= SUM_W'(sum >> 1);
    end
  end

endmodule
