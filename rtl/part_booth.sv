module part_booth #(
  parameter int A_W = 16
) (
  input  logic [A_W-1:0] a,
  // radix-4 digits of a, digit i = (two ? 2 : one ? 1 : 0) * (neg ? -1 : 1)
  output logic [A_W/2-1:0] one,
  output logic [A_W/2-1:0] two,
  output logic [A_W/2-1:0] neg
);

  logic [A_W:0] a_ext;
  logic [A_W/2-1:0][2:0] triple;

  assign a_ext = {a, 1'b0};

  always_comb begin
    for (int i = 0; i < A_W / 2; i++) begin
      triple[i] = a_ext[2 * i +: 3];
      one[i] = triple[i][1] ^ triple[i][0];
      two[i] = (triple[i][2] & ~triple[i][1] & ~triple[i][0])
             | (~triple[i][2] & triple[i][1] & triple[i][0]);
      neg[i] = triple[i][2];
    end
  end

endmodule
