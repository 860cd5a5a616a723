module svd_load
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic est_valid,
  output logic est_ready,
  input  logic [WORD_W-1:0] est_data,
  input  logic est_first,
  input  logic [GROUP_W-1:0] est_group,

  input  logic load_enable,
  input  logic [1:0] group_mode,
  input  logic [GROUP_W-1:0] group_base,
  input  logic restart,
  input  logic [SLOTS-1:0] slot_free,
  output logic loaded_valid,
  output logic [SLOT_W-1:0] loaded_slot,
  output logic [15:0] loaded_matrix,
  output logic [GROUP_W-1:0] loaded_group,
  output logic seen_valid,
  output logic [GROUP_W-1:0] seen_group,
  output logic base_taken,
  output logic [GROUP_W-1:0] base_group,
  output logic group_gap,

  output logic dn_load_valid,
  output logic [1:0] dn_load_part,
  output logic [SLOT_W-1:0] dn_load_slot,
  output logic [COL_W-1:0] dn_load_col,
  output logic [PAIR_W-1:0] dn_load_row,
  output logic [WORD_W-1:0] dn_load_data,
  input  logic [PARTS-1:0] up_load_done
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int CREDIT_W = $clog2(LOAD_CREDITS + 1);
  localparam logic [CREDIT_W-1:0] CREDITS_FULL = CREDIT_W'(LOAD_CREDITS);

  // port registers
  logic in_take;
  logic in_first;
  logic [GROUP_W-1:0] in_group;
  logic [WORD_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_take <= 1'b0;
    end else begin
      in_take <= est_valid & est_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= est_first;
    in_group <= est_group;
    in_data <= est_data;
  end

  // frame state
  logic in_frame;
  logic loading;
  logic pending;
  logic [8:0] position;
  logic [15:0] matrix;
  logic [GROUP_W-1:0] frame_group;
  logic [GROUP_W-1:0] expected;
  logic base_valid;
  logic fresh;
  logic [CREDIT_W-1:0] credit [PARTS];

  logic mode_loads;
  logic free_base;
  logic frame_start;
  logic frame_word;
  logic last_word;
  logic complete;
  logic credits_home;
  logic finish;
  logic issue;

  assign mode_loads = (group_mode == 2'd1) | (group_mode == 2'd2);
  assign free_base = (group_mode == 2'd2) & ~base_valid;
  assign frame_start = in_take & in_first;
  assign frame_word = in_take & ~in_first & in_frame;
  assign last_word = (position == 9'd511);
  assign complete = frame_word & loading & last_word;

  // group check, serial number order over 16 bits
  logic [GROUP_W-1:0] reference;
  logic [GROUP_W-1:0] group_diff;
  logic group_match;
  logic group_early;
  logic start_load;
  logic start_quiet;

  // until the first load after a restart the agreed base is read straight from the scheduler,
  // because group_mode and group_base change at the same edge and a frame start can be judged
  // in the next cycle
  assign reference = fresh ? group_base : expected;
  assign group_diff = in_group - reference;
  assign group_match = (group_diff == '0);
  assign group_early = group_diff[GROUP_W-1] & (group_diff[GROUP_W-2:0] != '0);
  assign start_load = frame_start & mode_loads & (free_base | group_match);
  assign start_quiet = ~mode_loads | ((group_mode == 2'd1) & group_early & fresh);
  assign issue = (start_load | (frame_word & loading)) & ~restart;

  // every word sent so far is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b0;
    end else begin
      credits_home <= 1'b1;
      for (int p = 0; p < PARTS; p++) begin
        if (credit[p] != CREDITS_FULL) begin
          credits_home <= 1'b0;
        end
      end
      if (dn_load_valid | issue) begin
        credits_home <= 1'b0;
      end
    end
  end

  assign finish = pending & credits_home & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      loading <= 1'b0;
      pending <= 1'b0;
      position <= '0;
      matrix <= '0;
      frame_group <= '0;
      base_valid <= 1'b0;
      fresh <= 1'b1;
      expected <= '0;
    end else begin
      if (restart) begin
        in_frame <= 1'b0;
        loading <= 1'b0;
        pending <= 1'b0;
        base_valid <= 1'b0;
      end else begin
        if (frame_start) begin
          in_frame <= 1'b1;
          loading <= start_load;
          position <= 9'd1;
          frame_group <= in_group;
        end else if (frame_word) begin
          position <= position + 9'd1;
          if (last_word) begin
            in_frame <= 1'b0;
            loading <= 1'b0;
          end
        end
        if (complete) begin
          pending <= 1'b1;
        end
        if (finish) begin
          pending <= 1'b0;
          if (free_base) begin
            base_valid <= 1'b1;
          end
        end
      end
      if (restart) begin
        matrix <= '0;
        fresh <= 1'b1;
      end else if (finish) begin
        matrix <= matrix + 16'd1;
        fresh <= 1'b0;
      end
      if (finish) begin
        expected <= frame_group + 16'd1;
      end
    end
  end

  // scheduler outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
      loaded_slot <= '0;
      loaded_matrix <= '0;
      loaded_group <= '0;
      seen_valid <= 1'b0;
      seen_group <= '0;
      base_taken <= 1'b0;
      group_gap <= 1'b0;
    end else begin
      loaded_valid <= finish;
      base_taken <= finish & free_base;
      group_gap <= frame_start & ~start_load & ~start_quiet & ~restart;
      if (finish) begin
        loaded_slot <= SLOT_W'(matrix[SLOT_BITS-1:0]);
        loaded_matrix <= matrix;
        loaded_group <= frame_group;
      end
      if (restart) begin
        seen_valid <= 1'b0;
      end else if (frame_start) begin
        seen_valid <= 1'b1;
        seen_group <= in_group;
      end
    end
  end

  assign base_group = loaded_group;

  // load words, scaled by 1/8 with rounding
  logic [8:0] word_index;
  logic [WORD_W-1:0] scaled;

  assign word_index = frame_start ? 9'd0 : position;

  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic [ELEM_W:0] rounded;
    assign rounded = {in_data[ELEM_W*k+ELEM_W-1], in_data[ELEM_W*k +: ELEM_W]} + 17'd4;
    assign scaled[ELEM_W*k +: ELEM_W] = {{2{rounded[ELEM_W]}}, rounded[ELEM_W:3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_load_valid <= 1'b0;
    end else begin
      dn_load_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    dn_load_part <= word_index[4:3];
    dn_load_row <= word_index[2:0];
    dn_load_col <= word_index[8:5];
    dn_load_slot <= SLOT_W'(matrix[SLOT_BITS-1:0]);
    dn_load_data <= scaled;
  end

  // credits, returned by the partitions one word at a time
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!rst_n) begin
        credit[p] <= CREDITS_FULL;
      end else begin
        credit[p] <= credit[p] + CREDIT_W'(up_load_done[p]) - CREDIT_W'(dn_load_valid && dn_load_part == 2'(p));
      end
    end
  end

  // est_ready covers the word that may still move at the next edge and the one after it.
  // A start is assumed to load and a started frame to continue, so the check stays
  // ahead of the group comparison.
  logic take_loads;
  logic [1:0] take_part;
  logic [CREDIT_W-1:0] avail [PARTS];
  logic [PARTS-1:0] avail_one;
  logic [PARTS-1:0] avail_two;

  assign take_loads = (frame_start & mode_loads) | (frame_word & loading);
  assign take_part = frame_start ? 2'd0 : position[4:3];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      avail[p] = credit[p] - CREDIT_W'(dn_load_valid && dn_load_part == 2'(p)) - CREDIT_W'(take_loads && take_part == 2'(p));
      avail_one[p] = (avail[p] != '0);
      avail_two[p] = (avail[p][CREDIT_W-1:1] != '0);
    end
  end

  logic [1:0] part_inc;
  logic [1:0] part_inc2;
  logic loading_next;
  logic [1:0] next_part;
  logic [1:0] after_part;
  logic next_last;
  logic ready_now;
  logic same_part;
  logic words_ok;
  logic start_ok;
  logic ready_next;

  assign part_inc = position[4:3] + 2'(position[2:0] == 3'd7);
  assign part_inc2 = position[4:3] + 2'(position[2:0] >= 3'd6);
  assign loading_next = frame_start ? mode_loads : (loading & ~(frame_word & last_word));
  assign ready_now = est_ready;

  always_comb begin
    if (frame_start) begin
      next_part = 2'd0;
      after_part = 2'd0;
      next_last = 1'b0;
    end else if (frame_word) begin
      next_part = part_inc;
      after_part = part_inc2;
      next_last = (position == 9'd510);
    end else begin
      next_part = position[4:3];
      after_part = part_inc;
      next_last = last_word;
    end
  end

  assign same_part = (next_part == after_part) & ~next_last;

  // the frame's last word holds the port until its credits are home
  assign words_ok = ~loading_next
                  | ((ready_now & same_part ? avail_two[next_part] : avail_one[next_part])
                     & (~ready_now | same_part | next_last | avail_one[after_part])
                     & ~(ready_now & next_last));
  assign start_ok = ~mode_loads
                  | (slot_free[matrix[SLOT_BITS-1:0]] & (ready_now ? avail_two[0] : avail_one[0]));
  assign ready_next = load_enable & ~restart & ~pending & ~complete & words_ok & start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= ready_next;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && pending));
      for (int p = 0; p < PARTS; p++) begin
        assert (credit[p] <= CREDITS_FULL);
        assert ({1'b0, credit[p]} >= (CREDIT_W + 1)'(dn_load_valid && dn_load_part == 2'(p)) + (CREDIT_W + 1)'(take_loads && take_part == 2'(p)));
      end
    end
  end

endmodule
