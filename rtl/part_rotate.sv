module part_rotate
  import svd_pkg::*;
(
  input  logic clk,
  input  logic res_valid,
  input  logic res_rotate,
  input  logic [1:0] res_elem,
  input  logic [3:0][PART_SUM_W-1:0] sum,
  input  logic [3:0][PART_SUM_W-1:0] carry,
  output logic [1:0][WORD_W-1:0] wb_data
);

  logic [3:0][PART_SUM_W-1:0] exact;
  logic [3:0][ELEM_W-1:0] part;
  logic [31:0] new_x;
  logic [31:0] new_y;
  logic write_a_now;
  logic write_b_now;
  logic [31:0] a_x_even;
  logic [31:0] a_y_even;
  logic [31:0] a_y_odd;
  logic [31:0] b_x_even;
  logic [31:0] b_y_even;
  logic [31:0] b_y_odd;

  // round16 and sat16, the half is already in the sum
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      exact[i] = sum[i] + carry[i];
      if (exact[i][PART_SUM_W-1:31] == '0 || exact[i][PART_SUM_W-1:31] == '1) begin
        part[i] = exact[i][31:16];
      end else begin
        part[i] = exact[i][PART_SUM_W-1] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  assign new_x = {part[1], part[0]};
  assign new_y = {part[3], part[2]};

  // staging of rows 2r, 2r+1 for macro A and 2r+8, 2r+9 for macro B
  always_ff @(posedge clk) begin
    if (res_valid && res_rotate) begin
      case (res_elem)
        2'd0: begin
          a_x_even <= new_x;
          a_y_even <= new_y;
        end
        2'd1: begin
          a_y_odd <= new_y;
        end
        2'd2: begin
          b_x_even <= new_x;
          b_y_even <= new_y;
        end
        default: begin
          b_y_odd <= new_y;
        end
      endcase
    end
  end

  // column p's word leaves with its odd row, column q's word two cycles later
  assign write_a_now = res_valid && res_rotate && res_elem == 2'd1;
  assign write_b_now = res_valid && res_rotate && res_elem == 2'd3;
  assign wb_data[0] = write_a_now ? {new_x, a_x_even} : {a_y_odd, a_y_even};
  assign wb_data[1] = write_b_now ? {new_x, b_x_even} : {b_y_odd, b_y_even};

endmodule
