module svd_angle_steps
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic active,
  output logic [4:0] index,
  output logic [ANGLE_W-1:0] angle,
  output logic done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= '0;
      done <= 1'b0;
    end else begin
      assert (!(start && active));
      done <= active && index == 5'(CORDIC_STEPS - 1);
      if (start) begin
        active <= 1'b1;
        index <= '0;
      end else if (active) begin
        active <= index != 5'(CORDIC_STEPS - 1);
        index <= index + 5'd1;
      end
    end
  end

  // atan(2^-i) in units of 2^-23 half turns
  always_comb begin
    case (index)
      5'd0: angle = 24'd2097152;
      5'd1: angle = 24'd1238021;
      5'd2: angle = 24'd654136;
      5'd3: angle = 24'd332050;
      5'd4: angle = 24'd166669;
      5'd5: angle = 24'd83416;
      5'd6: angle = 24'd41718;
      5'd7: angle = 24'd20860;
      5'd8: angle = 24'd10430;
      5'd9: angle = 24'd5215;
      5'd10: angle = 24'd2608;
      5'd11: angle = 24'd1304;
      5'd12: angle = 24'd652;
      5'd13: angle = 24'd326;
      5'd14: angle = 24'd163;
      5'd15: angle = 24'd81;
      5'd16: angle = 24'd41;
      5'd17: angle = 24'd20;
      5'd18: angle = 24'd10;
      5'd19: angle = 24'd5;
      default: angle = '0;
    endcase
  end

endmodule
