module svd_sched_pair
  import svd_pkg::*;
(
  input  logic [3:0] round,
  input  logic [4:0] columns,
  input  logic final_pass,
  input  logic [PAIR_W-1:0] index,
  output logic [COL_W-1:0] p,
  output logic [COL_W-1:0] q
);

  // circle order over N = columns rounded up to even; an odd count skips the pair with column N-1
  logic odd;
  logic [3:0] top;
  logic [3:0] j;
  logic [4:0] up;
  logic [4:0] down;
  logic [3:0] first;
  logic [3:0] second;

  assign odd = columns[0];
  assign top = odd ? columns[3:0] : 4'(columns - 5'd1);
  assign j = 4'(index) + 4'(odd);
  assign up = 5'(round) + 5'(j);
  assign down = 5'(round) - 5'(j);
  assign first = up >= 5'(top) ? 4'(up - 5'(top)) : up[3:0];
  assign second = down[4] ? 4'(down + 5'(top)) : down[3:0];

  always_comb begin
    if (final_pass && odd && 4'(index) == columns[4:1]) begin
      p = '0;
      q = '0;
    end else if (j == '0) begin
      p = round;
      q = top;
    end else if (first < second) begin
      p = first;
      q = second;
    end else begin
      p = second;
      q = first;
    end
  end

endmodule
