module svd_angle_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign group_generate[0] = a & b;
  assign group_propagate[0] = a | b;

  // kogge-stone prefix tree, so that a cordic step fits the cycle
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0] | (group_propagate[LEVELS][WIDTH-2:0] & {(WIDTH-1){carry_in}}), carry_in};
  assign sum = a ^ b ^ carry;

endmodule
