module svd_angle_cordic
  import svd_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter bit VECTORING = 1'b1
) (
  input  logic clk,
  input  logic load,
  input  logic signed [WIDTH-1:0] init_x,
  input  logic signed [WIDTH-1:0] init_y,
  input  logic [ANGLE_W-1:0] init_z,
  input  logic step,
  input  logic [4:0] index,
  input  logic [ANGLE_W-1:0] angle,
  output logic signed [WIDTH-1:0] x,
  output logic signed [WIDTH-1:0] y,
  output logic [ANGLE_W-1:0] z
);

  logic clockwise;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [WIDTH-1:0] x_next;
  logic [WIDTH-1:0] y_next;

  // vectoring drives y to zero, rotation drives z to zero
  assign clockwise = VECTORING ? !y[WIDTH-1] : z[ANGLE_W-1];
  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  // a clockwise step adds y >> i to x and takes x >> i from y
  svd_angle_adder #(
    .WIDTH(WIDTH)
  ) u_x_add (
    .a(x),
    .b(clockwise ? y_shifted : ~y_shifted),
    .carry_in(!clockwise),
    .sum(x_next)
  );

  svd_angle_adder #(
    .WIDTH(WIDTH)
  ) u_y_add (
    .a(y),
    .b(clockwise ? ~x_shifted : x_shifted),
    .carry_in(clockwise),
    .sum(y_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      x <= init_x;
      y <= init_y;
      z <= init_z;
    end else if (step) begin
      x <= x_next;
      y <= y_next;
      z <= clockwise ? z + angle : z - angle;
    end
  end

endmodule
