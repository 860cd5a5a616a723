module svd_recip
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [SUM_W-1:0] in_norm,
  input  logic in_null,
  output logic out_valid,
  output logic [RECIP_W-1:0] out_recip,
  output logic [SHIFT_W-1:0] out_shift
);

  localparam int ROOT_W = SUM_W / 2;
  localparam int REM_W = ROOT_W + 1;
  localparam int DIFF_W = ROOT_W + 3;
  localparam int QUOT_W = RECIP_W + 1;

  logic busy;
  logic dividing;
  logic started;
  logic [4:0] step_count;
  logic [4:0] zero_pairs;
  logic [SUM_W-1:0] radicand;
  logic [REM_W-1:0] remainder;
  logic [ROOT_W-1:0] root;
  logic accept;
  logic leading;
  logic last_root;
  logic last_divide;
  logic [DIFF_W-1:0] minuend;
  logic [DIFF_W-1:0] subtrahend;
  logic [DIFF_W:0] difference;
  logic fits;
  logic [QUOT_W-1:0] quotient;

  assign in_ready = !busy;
  assign accept = in_valid && in_ready;

  // leading zero pairs give the even shift 2t, one pair a cycle, before the first root digit
  assign leading = !dividing && !started && radicand[SUM_W-1 -: 2] == 2'b00 && zero_pairs != 5'(ROOT_W);
  assign last_root = !dividing && !leading && step_count == 5'(ROOT_W - 1);
  assign last_divide = dividing && step_count == 5'(QUOT_W - 1);

  // one subtractor serves the root digits of N, then the quotient bits of 2^37 / Q
  assign minuend = dividing ? DIFF_W'({remainder, 1'b0}) : {remainder, radicand[SUM_W-1 -: 2]};
  assign subtrahend = dividing ? DIFF_W'(root) : DIFF_W'({root, 2'b01});
  assign difference = {1'b0, minuend} - {1'b0, subtrahend};
  assign fits = !difference[DIFF_W];
  assign quotient = {radicand[QUOT_W-2:0], fits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      busy <= accept ? !in_null : busy && !last_divide;
      out_valid <= (accept && in_null) || (busy && last_divide);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      dividing <= 1'b0;
      started <= 1'b0;
      step_count <= '0;
      zero_pairs <= '0;
      radicand <= in_norm;
      remainder <= '0;
      root <= '0;
    end else if (busy) begin
      if (dividing) begin
        step_count <= step_count + 5'd1;
        radicand <= {radicand[SUM_W-2:0], fits};
        remainder <= fits ? REM_W'(difference) : REM_W'(minuend);
      end else if (leading) begin
        zero_pairs <= zero_pairs + 5'd1;
        radicand <= radicand << 2;
      end else begin
        started <= 1'b1;
        radicand <= radicand << 2;
        root <= {root[ROOT_W-2:0], fits};
        if (last_root) begin
          dividing <= 1'b1;
          step_count <= '0;
          remainder <= REM_W'(1 << 18);
        end else begin
          step_count <= step_count + 5'd1;
          remainder <= fits ? REM_W'(difference) : REM_W'(minuend);
        end
      end
    end
  end

  // R = min(2^37 / Q, 2^18 - 1), S = 23 - t
  always_ff @(posedge clk) begin
    if (accept && in_null) begin
      out_recip <= '0;
      out_shift <= SHIFT_W'(4);
    end else if (busy && last_divide) begin
      out_recip <= quotient[QUOT_W-1] ? '1 : quotient[RECIP_W-1:0];
      out_shift <= SHIFT_W'(23) - zero_pairs;
    end
  end

endmodule
