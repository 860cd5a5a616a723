module part_eval
  import svd_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic res_valid,
  input  logic res_rotate,
  input  logic res_last,
  input  logic [3:0][PART_SUM_W-1:0] sum,
  input  logic [3:0][PART_SUM_W-1:0] carry,
  output logic sum_busy,
  output logic up_sum_valid,
  output logic [PART_SUM_W-1:0] up_sum_data
);

  logic [3:0][PART_SUM_W-1:0] acc;
  logic [3:0][PART_SUM_W-1:0] acc_next;
  logic [2:0][PART_SUM_W-1:0] field;
  logic [1:0] fields_left;
  logic accumulate;
  logic last;

  assign accumulate = res_valid && !res_rotate;
  assign last = accumulate && res_last;
  assign sum_busy = fields_left != 2'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      acc_next[i] = acc[i] + sum[i] + carry[i];
    end
  end

  // cleared after the last element rather than at the first, so the clear is off the adder path
  always_ff @(posedge gated_clk) begin
    if (!rst_n || last) begin
      acc <= '0;
    end else if (accumulate) begin
      acc <= acc_next;
    end
  end

  // array rows carry beta, gamma re, alpha and gamma im
  always_ff @(posedge gated_clk) begin
    if (last) begin
      up_sum_data <= acc_next[2];
      field[0] <= acc_next[0];
      field[1] <= acc_next[1];
      field[2] <= acc_next[3];
    end else if (sum_busy) begin
      up_sum_data <= field[0];
      field[0] <= field[1];
      field[1] <= field[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_left <= '0;
      up_sum_valid <= 1'b0;
    end else begin
      if (last) begin
        fields_left <= 2'd3;
      end else if (sum_busy) begin
        fields_left <= fields_left - 2'd1;
      end
      up_sum_valid <= last || sum_busy;
    end
  end

endmodule
