module bench_est (
  input  logic clk,
  output logic est_valid,
  input  logic est_ready,
  output logic [63:0] est_data,
  output logic est_first,
  output logic [15:0] est_group
);

  import bench_pkg::*;

  localparam int FRAME_NONE = 0;
  localparam int FRAME_STREAM = 1;
  localparam int FRAME_CASE = 2;

  int my_epoch;
  int matrix;
  int word;
  int kind;
  int source;
  int frame_epoch;
  logic [15:0] group;
  logic [15:0] stream_group;
  bit stream_started;
  int pause;
  bit offer;
  longint frame_end;

  initial begin
    est_valid = 1'b0;
    est_data = 64'd0;
    est_first = 1'b0;
    est_group = 16'd0;
    my_epoch = 0;
    matrix = 0;
    word = 0;
    kind = FRAME_NONE;
    source = 0;
    frame_epoch = 0;
    group = 16'd0;
    stream_group = 16'd0;
    stream_started = 0;
    pause = 0;
    offer = 0;
    frame_end = 0;
  end

  // At full rate the frames follow one another without a gap, and their groups follow the air
  // interface: after an idle time the next group is one more than the last plus the frames that
  // were not sent.
  function automatic void next_full_rate_frame();
    logic [15:0] next;
    logic [15:0] case_end;
    if (!run_on || core_in_reset || epoch == 0) begin
      return;
    end
    next = stream_started ? 16'(stream_group + 16'(int'(cycle - frame_end) / WORDS)) :
                            16'(params[5][15:0] - 16'd16);

    // After an idle time a frame waits until a restart has reached the dut, because one that
    // came first would find it still agreed and with a gap in the groups.
    if (stream_started && cycle > frame_end && cycle < restart_cycle + 2 * RESTART_GRACE) begin
      return;
    end

    // A single chip takes the first frame after its quiet time, so no frame starts near its end.
    // The restart is noted when the write of RUN completes, up to an access after the core saw it.
    if (position == POS_SINGLE && !agreed) begin
      if (cycle > restart_cycle + QUIET_CYCLES - 128 && cycle < restart_cycle + QUIET_CYCLES + 32) begin
        return;
      end
      if (cycle >= restart_cycle + QUIET_CYCLES + 32) begin
        agree(next);
      end
    end

    // past the case the estimator falls silent, and its group count runs on
    case_end = 16'(group_base + 16'(case_matrices));
    if (agreed && !group_later(case_end, next)) begin
      return;
    end
    if (agreed && !group_later(group_base, next)) begin
      kind = FRAME_CASE;
      matrix = int'(16'(next - group_base));
      source = matrix;
    end else begin
      kind = FRAME_STREAM;
      source = 0;
    end
    group = next;
  endfunction

  // the next frame, chosen between frames only: the estimator always completes a frame it has
  // begun, whatever the node does meanwhile
  function automatic void next_frame();
    kind = FRAME_NONE;
    if (my_epoch != epoch) begin
      my_epoch = epoch;
      matrix = 0;
      if (!full_rate) begin
        stream_started = 0;
      end
    end
    if (full_rate) begin
      next_full_rate_frame();
      frame_epoch = epoch;
      return;
    end
    if (agreed) begin
      // Matrices 4 to 7 each wait for a turn on the bank of an earlier slot, so that their
      // words queue behind its pair commands and use up the load credits.
      if (load_on_busy_bank && matrix >= 4 && matrix < 8 && matrix < case_matrices &&
          !(turn_slot % 4 == matrix % 4 && cycle - turn_started_at < 64)) begin
        frame_epoch = epoch;
        return;
      end
      if (matrix < offered_matrices() || est_gap) begin
        kind = FRAME_CASE;
        source = matrix < offered_matrices() ? matrix % case_matrices : 0;
        group = group_base + 16'(matrix) + (est_gap ? 16'd1 : 16'd0);
      end
    end else if (position != POS_SINGLE && run_on && !core_in_reset && epoch > 0 && !sync_done &&
                 pause == 0) begin
      // before the chain agrees on a first group the estimator streams frames that the node
      // discards, as a real one would, and it pauses once sync is under way so that no
      // streamed frame reaches the agreed group
      if (!stream_started) begin
        stream_started = 1;
        stream_group = group_seen ? 16'(group_last + 16'd1) : 16'(params[5][15:0] - 16'd16);
      end
      kind = FRAME_STREAM;
      source = 0;
      group = stream_group;
      stream_group++;
    end
    frame_epoch = epoch;
  endfunction

  // a word offered at the falling edge moves at the next rising edge if est_ready is high now,
  // because est_ready is a register output
  always @(negedge clk) begin
    if (checks_on && est_ready === 1'b1) begin
      if (core_in_reset && cycle > core_reset_cycle + 3) begin
        fail("est_ready high during core reset");
      end else if (!core_in_reset && !run_on) begin
        fail("est_ready high while RUN is 0");
      end
    end

    if (est_probe_cycles > 0) begin
      est_valid = 1'b1;
      est_first = 1'b1;
      est_data = est_word(dut_chip, 0, 0);
      est_group = own_next_group();
      est_probe_cycles--;
    end else begin
      if (word == 0 && pause == 0) begin
        next_frame();
      end
      offer = kind != FRAME_NONE && pause == 0;
      if (pause > 0) begin
        pause--;
      end else if (offer && stall_percent > 0) begin
        if (random_next() % 3000 == 0) begin
          pause = 100 + int'(random_next() % 500);
        end
        offer = !chance(stall_percent);
      end
      est_valid = offer;
      est_first = word == 0;
      est_data = est_word(dut_chip, source, word);
      est_group = group;
      if (offer && est_ready === 1'b1) begin
        progress();
        if (word == 0) begin
          group_seen = 1;
          group_last = group;
          frame_started(group);
          if (full_rate) begin
            stream_started = 1;
            stream_group = 16'(group + 16'd1);
          end
        end
        word++;
        if (kind == FRAME_CASE && frame_epoch == epoch && matrix < offered_matrices()) begin
          load_matrix = matrix;
          load_word = word;
        end
        if (word == WORDS) begin
          if (kind == FRAME_CASE && frame_epoch == epoch) begin
            if (matrix < offered_matrices()) begin
              load_done_at[matrix] = cycle + 1;
            end
            matrix++;
          end
          if (kind == FRAME_STREAM && !full_rate) begin
            pause = 600;
          end
          frame_end = cycle + 1;
          word = 0;
          kind = FRAME_NONE;
        end
      end
    end
  end

endmodule
