module svd_reduce
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic drop,

  input  logic tag_push,
  input  logic [ENTRY_W-1:0] tag_index,
  input  logic [3:0] tag_round,
  output logic tag_ready,

  input  logic [PARTS-1:0] up_sum_valid,
  input  logic [PARTS*PART_SUM_W-1:0] up_sum_data,

  output logic local_valid,
  output logic [1:0] local_field,
  output logic [ENTRY_W-1:0] local_index,
  output logic [3:0] local_round,
  output logic [SUM_W-1:0] local_value
);

  localparam int DEPTH = 4;
  localparam int TOTAL_W = PART_SUM_W + 2;

  // tag fifo
  logic [ENTRY_W-1:0] fifo_index [DEPTH];
  logic [3:0] fifo_round [DEPTH];
  logic [DEPTH-1:0] fifo_stale;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] fill;
  logic pop;

  assign tag_ready = fill != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (tag_push) begin
      fifo_index[write_ptr] <= tag_index;
      fifo_round[write_ptr] <= tag_round;
    end
  end

  // a drop marks every evaluation still in the partitions, so its sums are discarded on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      fifo_stale <= '0;
    end else begin
      if (tag_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill <= fill + 3'(tag_push) - 3'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (drop) begin
          fifo_stale[i] <= 1'b1;
        end else if (tag_push && write_ptr == 2'(i)) begin
          fifo_stale[i] <= 1'b0;
        end
      end
    end
  end

  // four fields in one cycle: two carry-save levels, then one carry-propagate add
  logic signed [PART_SUM_W-1:0] part_sum [PARTS];
  logic [TOTAL_W-1:0] term [PARTS];
  logic [TOTAL_W-1:0] save1_sum;
  logic [TOTAL_W-1:0] save1_carry;
  logic [TOTAL_W-1:0] save2_sum;
  logic [TOTAL_W-1:0] save2_carry;
  logic [TOTAL_W-1:0] total;
  logic [1:0] field_count;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_sum[p] = up_sum_data[p*PART_SUM_W+:PART_SUM_W];
      term[p] = TOTAL_W'(part_sum[p]);
    end
  end

  assign save1_sum = term[0] ^ term[1] ^ term[2];
  assign save1_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign save2_sum = save1_sum ^ save1_carry ^ term[3];
  assign save2_carry = ((save1_sum & save1_carry) | (save1_sum & term[3]) | (save1_carry & term[3])) << 1;
  assign total = save2_sum + save2_carry;
  assign pop = up_sum_valid[0] && field_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_count <= '0;
      local_valid <= 1'b0;
    end else begin
      if (up_sum_valid[0]) begin
        field_count <= field_count + 2'd1;
      end
      local_valid <= up_sum_valid[0] && !fifo_stale[read_ptr] && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (up_sum_valid[0]) begin
      local_field <= field_count;
      local_index <= fifo_index[read_ptr];
      local_round <= fifo_round[read_ptr];
      local_value <= SUM_W'(signed'(total));
    end
  end

  // the four partitions run one command stream, so their sums arrive together
  always_ff @(posedge clk) begin
    if (rst_n) begin
      sums_in_step: assert (up_sum_valid == '0 || up_sum_valid == '1);
      sums_have_tag: assert (!up_sum_valid[0] || fill != '0);
      tag_has_room: assert (!tag_push || tag_ready);
    end
  end

endmodule
