module bench_wm (
  input  logic clk,
  input  logic wm_valid,
  output logic wm_ready,
  input  logic [63:0] wm_data,
  input  logic wm_first,
  input  logic [15:0] wm_group
);

  import bench_pkg::*;

  int my_epoch;
  int next_matrix;
  bit in_frame;
  int frame_epoch;
  int frame_matrix;
  int frame_word;
  logic [15:0] frame_group;
  bit waiting;
  logic [63:0] held_data;
  bit held_first;
  logic [15:0] held_group;
  longint offer_cycle;
  int pause;
  bit ready;
  longint unsigned column_energy [COLS];

  initial begin
    wm_ready = 1'b0;
    my_epoch = 0;
    next_matrix = 0;
    in_frame = 0;
    frame_epoch = 0;
    frame_matrix = 0;
    frame_word = 0;
    frame_group = 16'd0;
    waiting = 0;
    held_data = 64'd0;
    held_first = 0;
    held_group = 16'd0;
    offer_cycle = 0;
    pause = 0;
    ready = 0;
    for (int c = 0; c < COLS; c++) begin
      column_energy[c] = 0;
    end
  end

  function automatic bit saturated(logic [15:0] part);
    return part == 16'h7FFF || part == 16'h8000;
  endfunction

  function automatic longint unsigned energy(logic [15:0] part);
    longint signed value;
    value = longint'($signed(part));
    return longint'(value * value);
  endfunction

  // every non-null column of U has unit norm over the chain's 256 rows, and null columns are zero
  function automatic void close_frame();
    int rank;
    real norm;
    for (int chip = 0; chip < model_chips; chip++) begin
      if (chip == dut_chip) begin
        continue;
      end
      for (int w = 0; w < WORDS; w++) begin
        logic [63:0] other;
        other = wm_word(chip, frame_matrix, w);
        column_energy[w / 32] += energy(other[15:0]) + energy(other[31:16]) + energy(other[47:32]) +
                                 energy(other[63:48]);
      end
    end
    rank = 0;
    for (int c = 0; c < COLS; c++) begin
      if (column_energy[c] == 0) begin
        continue;
      end
      rank++;
      norm = real'(column_energy[c]) / (16384.0 * 16384.0);
      if (norm < 0.98 || norm > 1.02) begin
        fail($sformatf("matrix %0d column %0d leaves with squared norm %f", frame_matrix, c, norm));
      end
    end
    if (rank != int'(results[frame_matrix][4:0])) begin
      fail($sformatf("matrix %0d has %0d non-zero columns, rank %0d", frame_matrix, rank,
                     results[frame_matrix][4:0]));
    end
    for (int c = 0; c < COLS; c++) begin
      column_energy[c] = 0;
    end
  endfunction

  function automatic void take_word();
    logic [63:0] expected;
    if (wm_first) begin
      if (in_frame && frame_epoch == epoch) begin
        fail($sformatf("wm_first after word %0d of matrix %0d, with no restart", frame_word, frame_matrix));
      end
      if (my_epoch != epoch) begin
        my_epoch = epoch;
        next_matrix = 0;
      end
      if (next_matrix >= case_matrices) begin
        fail("more matrices leave than were loaded");
        in_frame = 0;
        return;
      end
      in_frame = 1;
      frame_epoch = epoch;
      frame_matrix = next_matrix;
      frame_word = 0;
      frame_group = group_base + 16'(next_matrix);
      for (int c = 0; c < COLS; c++) begin
        column_energy[c] = 0;
      end
    end else if (!in_frame) begin
      fail("weight memory word without wm_first at the start of a matrix");
      return;
    end else if (frame_epoch != epoch && offer_cycle > restart_cycle + RESTART_GRACE) begin
      fail($sformatf("word %0d of matrix %0d offered after a restart dropped it", frame_word, frame_matrix));
    end

    expected = wm_word(dut_chip, frame_matrix, frame_word);
    if (wm_data !== expected) begin
      fail($sformatf("matrix %0d word %0d: wm_data %h, expected %h", frame_matrix, frame_word, wm_data, expected));
    end
    if (wm_group !== frame_group) begin
      fail($sformatf("matrix %0d word %0d: wm_group %h, expected %h", frame_matrix, frame_word, wm_group, frame_group));
    end
    if (saturated(wm_data[15:0]) || saturated(wm_data[31:16]) || saturated(wm_data[47:32]) ||
        saturated(wm_data[63:48])) begin
      fail($sformatf("matrix %0d word %0d saturates: %h", frame_matrix, frame_word, wm_data));
    end
    column_energy[frame_word / 32] += energy(wm_data[15:0]) + energy(wm_data[31:16]) +
                                      energy(wm_data[47:32]) + energy(wm_data[63:48]);
    frame_word++;
    wm_frame_words = frame_word;
    if (frame_word == WORDS) begin
      close_frame();
      in_frame = 0;
      if (frame_epoch == epoch) begin
        next_matrix++;
        wm_matrices = next_matrix;
        note($sformatf("matrix %0d (group %h) has left", frame_matrix, frame_group));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!checks_on) begin
      waiting = 0;
      wm_ready = 1'b0;
    end else if (core_in_reset) begin
      if (cycle > core_reset_cycle + 3 && wm_valid === 1'b1) begin
        fail("wm_valid high during core reset");
      end
      waiting = 0;
      in_frame = 0;
      wm_ready = 1'b0;
    end else begin
      if (waiting) begin
        if (wm_valid !== 1'b1 || wm_data !== held_data || wm_first !== held_first ||
            wm_group !== held_group) begin
          fail("weight memory word changed or withdrawn before it was taken");
        end
      end else if (wm_valid === 1'b1) begin
        offer_cycle = cycle;
      end

      ready = 1;
      if (wm_hold) begin
        ready = 0;
      end else if (pause > 0) begin
        pause--;
        ready = 0;
      end else if (wm_stall_percent > 0) begin
        if (random_next() % 3000 == 0) begin
          pause = 200 + int'(random_next() % 1500);
        end
        ready = !chance(wm_stall_percent);
      end
      wm_ready = ready;

      if (wm_valid === 1'b1 && ready) begin
        progress();
        take_word();
        waiting = 0;
      end else begin
        waiting = wm_valid === 1'b1;
        held_data = wm_data;
        held_first = wm_first;
        held_group = wm_group;
      end
    end
  end

endmodule
