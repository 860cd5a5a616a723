module svd_chain
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic run,
  input  logic chain_head,
  input  logic chain_middle,
  input  logic chain_tail,

  input  logic west_valid,
  input  logic [WORD_W-1:0] west_word,
  input  logic [7:0] west_word_kind,
  output logic west_send,
  output logic [WORD_W-1:0] west_next,
  input  logic east_valid,
  input  logic [WORD_W-1:0] east_word,
  input  logic [7:0] east_word_kind,
  output logic east_send,
  output logic [WORD_W-1:0] east_next,

  input  logic restart_request,
  input  logic agreed,
  input  logic word_error,
  output logic drop,
  output logic quiet,
  output logic [15:0] restarts,
  output logic chain_error,

  input  logic local_valid,
  input  logic [1:0] local_field,
  input  logic [ENTRY_W-1:0] local_index,
  input  logic [3:0] local_round,
  input  logic [SUM_W-1:0] local_value,

  output logic look_valid,
  output logic [ENTRY_W-1:0] look_index,
  output logic [1:0] look_field,
  input  logic [SUM_W-1:0] look_value,
  input  logic look_local,
  input  logic [3:0] look_round,

  output logic [ENTRY_W-1:0] check_index,
  input  logic [3:0] check_round,

  output logic full_valid,
  output logic [1:0] full_field,
  output logic [ENTRY_W-1:0] full_index,
  output logic [SUM_W-1:0] full_value,

  output logic rx_west_valid,
  output logic [2:0] rx_west_kind,
  output logic [SLOT_W-1:0] rx_west_slot,
  output logic [15:0] rx_west_value,
  output logic rx_east_valid,
  output logic [2:0] rx_east_kind,
  output logic [SLOT_W-1:0] rx_east_slot,
  output logic [SUM_W-1:0] rx_east_value,

  input  logic tx_east_valid,
  input  logic [2:0] tx_east_kind,
  input  logic [SLOT_W-1:0] tx_east_slot,
  input  logic [SUM_W-1:0] tx_east_value,
  output logic tx_east_ready,
  input  logic tx_west_valid,
  input  logic [2:0] tx_west_kind,
  input  logic [SLOT_W-1:0] tx_west_slot,
  input  logic [SUM_W-1:0] tx_west_value,
  output logic tx_west_ready
);

  localparam int QUIET_W = $clog2(QUIET_CYCLES);

  function automatic logic [WORD_W-1:0] marker(input logic [2:0] kind, input logic [SLOT_W-1:0] slot,
                                               input logic [SUM_W-1:0] value);
    marker = {kind, slot, 16'b0, value};
  endfunction

  logic head;
  logic middle;
  logic tail;
  logic has_west;
  logic has_east;

  assign head = chain_head;
  assign middle = chain_middle;
  assign tail = chain_tail;
  assign has_west = middle || tail;
  assign has_east = head || middle;

  // receive filter: RUN, neighbours and the quiet time
  logic west_take;
  logic east_take;
  logic [2:0] west_kind;
  logic [2:0] east_kind;
  logic west_partial;
  logic east_full;
  logic west_restart;
  logic east_restart;
  logic west_marker;
  logic east_marker;

  assign west_take = west_valid && run && has_west;
  assign east_take = east_valid && run && has_east;
  assign west_kind = west_word[63:61];
  assign east_kind = east_word[63:61];
  assign west_partial = west_take && !quiet && west_word_kind[KIND_PARTIAL];
  assign east_full = east_take && !quiet && east_word_kind[KIND_FULL];
  assign west_restart = west_take && west_word_kind[KIND_RESTART];
  assign east_restart = east_take && east_word_kind[KIND_RESTART];
  assign west_marker = west_take && (west_word_kind[KIND_SYNC] || (!quiet && west_word_kind[KIND_LOADED]));
  assign east_marker = east_take && (east_word_kind[KIND_START] || (!quiet && east_word_kind[KIND_JOIN]));

  // restart, drop and quiet time
  logic run_q;
  logic local_restart;
  logic restart_event;
  logic [QUIET_W-1:0] quiet_count;
  logic restart_seen;
  logic send_east_restart;
  logic send_west_restart;
  logic east_restart_sent;
  logic west_restart_sent;

  // an error outside the quiet time restarts the chain, and the words behind it in the pipeline,
  // which reach the error flop in the quiet time, do not count again
  assign local_restart = run && (!run_q || restart_request || (chain_error && !quiet));
  assign restart_event = local_restart || west_restart || east_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      drop <= 1'b0;
      quiet <= 1'b0;
      quiet_count <= '0;
      restart_seen <= 1'b0;
      restarts <= '0;
      send_east_restart <= 1'b0;
      send_west_restart <= 1'b0;
    end else begin
      run_q <= run;
      drop <= restart_event || (run_q && !run);

      // the count is a status only, so it takes the event a cycle late and keeps the
      // far port's decode off its carry chain
      restart_seen <= restart_event;
      if (restart_seen) begin
        restarts <= restarts + 16'd1;
      end
      if (!run) begin
        quiet <= 1'b0;
      end else if (restart_event) begin
        quiet <= 1'b1;
        quiet_count <= '0;
      end else if (quiet) begin
        quiet_count <= quiet_count + 1'b1;
        if (quiet_count == QUIET_W'(QUIET_CYCLES - 1)) begin
          quiet <= 1'b0;
        end
      end
      if (!run) begin
        send_east_restart <= 1'b0;
        send_west_restart <= 1'b0;
      end else begin
        if ((local_restart || west_restart) && has_east) begin
          send_east_restart <= 1'b1;
        end else if (east_restart_sent) begin
          send_east_restart <= 1'b0;
        end
        if ((local_restart || east_restart) && has_west) begin
          send_west_restart <= 1'b1;
        end else if (west_restart_sent) begin
          send_west_restart <= 1'b0;
        end
      end
    end
  end

  // the pipeline registers run only while a word is in flight
  logic pipe_clk;
  logic east_stage_valid;
  logic add_valid;
  logic west_stage_valid;
  logic full_stage_valid;

  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(!rst_n || west_valid || east_valid || east_stage_valid || west_stage_valid),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  // eastward pipeline: lookup, add, and the turn-around at the tail
  logic [WORD_W-1:0] east_stage;
  logic add_error;
  logic [WORD_W-1:0] add_word;
  logic partial_error;
  logic [SUM_W-1:0] partial_sum;

  assign look_valid = west_partial;
  assign look_index = west_word[59:53];
  assign look_field = west_word[52:51];

  // the macro read data, field select, bypass and add share this cycle
  assign partial_error = !look_local || look_round != east_stage[50:47] || east_stage[60];
  assign partial_sum = east_stage[SUM_W-1:0] + look_value;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_event || !run) begin
      east_stage_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      east_stage_valid <= west_partial;
      add_valid <= east_stage_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    east_stage <= west_word;
    add_error <= partial_error;
    add_word <= {east_stage[WORD_W-1:SUM_W], partial_sum};
  end

  // westward pipeline: round check and write of full sums
  logic [WORD_W-1:0] west_stage;
  logic [WORD_W-1:0] full_word;
  logic full_error;

  assign check_index = west_stage[59:53];

  always_ff @(posedge clk) begin
    if (!rst_n || restart_event || !run) begin
      west_stage_valid <= 1'b0;
      full_stage_valid <= 1'b0;
    end else begin
      west_stage_valid <= east_full;
      full_stage_valid <= west_stage_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    west_stage <= east_word;
    full_word <= west_stage;
    full_error <= check_round != west_stage[50:47] || west_stage[60] || !agreed;
  end

  // full sums into the pending table
  logic tail_full;
  logic passed_full;

  assign tail_full = tail && add_valid && !add_error;
  assign passed_full = !tail && full_stage_valid && !full_error;
  assign full_valid = tail_full || passed_full;
  assign full_field = tail ? add_word[52:51] : full_word[52:51];
  assign full_index = tail ? add_word[59:53] : full_word[59:53];
  assign full_value = tail ? add_word[SUM_W-1:0] : full_word[SUM_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_error <= 1'b0;
    end else begin
      chain_error <= (add_valid && add_error) || (full_stage_valid && full_error) || word_error;
    end
  end

  // received markers
  always_ff @(posedge clk) begin
    if (!rst_n || restart_event) begin
      rx_west_valid <= 1'b0;
      rx_east_valid <= 1'b0;
    end else begin
      rx_west_valid <= west_marker;
      rx_east_valid <= east_marker;
    end
  end

  always_ff @(posedge clk) begin
    rx_west_kind <= west_kind;
    rx_west_slot <= west_word[60:56];
    rx_west_value <= west_word[15:0];
    rx_east_kind <= east_kind;
    rx_east_slot <= east_word[60:56];
    rx_east_value <= east_word[SUM_W-1:0];
  end

  // east port: pass-through first, then restart, the head's partials and markers
  logic east_through;
  logic head_partial;

  assign east_through = middle && add_valid && !add_error;
  assign head_partial = head && local_valid;
  assign east_restart_sent = has_east && !east_through && send_east_restart;
  assign tx_east_ready = run && has_east && !east_through && !send_east_restart && !head_partial;
  assign east_send = run && has_east && (east_through || send_east_restart || head_partial || tx_east_valid);

  always_comb begin
    if (east_through) begin
      east_next = add_word;
    end else if (send_east_restart) begin
      east_next = marker(KIND_RESTART, '0, '0);
    end else if (head_partial) begin
      east_next = {KIND_PARTIAL, 1'b0, local_index, local_field, local_round, 7'b0, local_value};
    end else begin
      east_next = marker(tx_east_kind, tx_east_slot, tx_east_value);
    end
  end

  // west port: turn-around or pass-through first, then restart and markers
  logic west_through;

  assign west_through = tail_full || (middle && passed_full);
  assign west_restart_sent = has_west && !west_through && send_west_restart;
  assign tx_west_ready = run && has_west && !west_through && !send_west_restart;
  assign west_send = run && has_west && (west_through || send_west_restart || tx_west_valid);

  always_comb begin
    if (tail_full) begin
      west_next = {KIND_FULL, add_word[60:0]};
    end else if (west_through) begin
      west_next = full_word;
    end else if (send_west_restart) begin
      west_next = marker(KIND_RESTART, '0, '0);
    end else begin
      west_next = marker(tx_west_kind, tx_west_slot, tx_west_value);
    end
  end

  // a head partial gives way only to the restart word sent in the cycle of the drop
  always_ff @(posedge clk) begin
    if (rst_n) begin
      head_partial_sent: assert (!(head_partial && run && send_east_restart && !drop));
      tx_east_legal: assert (!tx_east_valid || has_east);
      tx_west_legal: assert (!tx_west_valid || has_west);
    end
  end

endmodule
