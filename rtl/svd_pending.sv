module svd_pending
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic drop,
  input  logic single,

  input  logic issue_valid,
  input  logic [ENTRY_W-1:0] issue_index,
  input  logic [3:0] issue_round,

  input  logic local_valid,
  input  logic [1:0] local_field,
  input  logic [ENTRY_W-1:0] local_index,
  input  logic [SUM_W-1:0] local_value,

  input  logic full_valid,
  input  logic [1:0] full_field,
  input  logic [ENTRY_W-1:0] full_index,
  input  logic [SUM_W-1:0] full_value,

  input  logic look_valid,
  input  logic [ENTRY_W-1:0] look_index,
  input  logic [1:0] look_field,
  output logic [SUM_W-1:0] look_value,
  output logic look_local,
  output logic [3:0] look_round,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_W-1:0] check_index,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] check_round,

  input  logic rd_valid,
  input  logic [ENTRY_W-1:0] rd_index,
  output logic rd_ready,
  output logic rd_done,
  output logic [SUM_W-1:0] rd_alpha,
  output logic [SUM_W-1:0] rd_beta,
  output logic [SUM_W-1:0] rd_gamma_re,
  output logic [SUM_W-1:0] rd_gamma_im,

  output logic [SLOTS-1:0] sums_home
);

  localparam int MACROS = 3;
  localparam int LINE_W = MACROS * WORD_W;

  // write buffers, one for local sums and one for full sums
  logic [SUM_W-1:0] local_buffer [4];
  logic [3:0] local_mask;
  logic [ENTRY_W-1:0] local_buffer_index;
  logic [SUM_W-1:0] full_buffer [4];
  logic [3:0] full_mask;
  logic [ENTRY_W-1:0] full_buffer_index;
  logic [3:0] local_clk;
  logic [3:0] full_clk;
  logic write_local;
  logic write_full;

  // one gate per field, so the field registers need no enable
  for (genvar f = 0; f < 4; f++) begin : g_field
    clock_gate u_local_gate (
      .clk(clk),
      .enable((local_valid && local_field == 2'(f)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(local_clk[f])
    );

    clock_gate u_full_gate (
      .clk(clk),
      .enable((full_valid && full_field == 2'(f)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(full_clk[f])
    );

    logic [SUM_W-1:0] local_held;
    logic [SUM_W-1:0] full_held;

    always_ff @(posedge local_clk[f]) begin
      local_held <= local_value;
    end

    always_ff @(posedge full_clk[f]) begin
      full_held <= full_value;
    end

    assign local_buffer[f] = local_held;
    assign full_buffer[f] = full_held;
  end

  // a field of another entry starts the buffer afresh, and a write empties it
  logic [3:0] local_mask_next;
  logic [ENTRY_W-1:0] local_index_next;

  always_comb begin
    local_mask_next = local_mask;
    if (drop) begin
      local_mask_next = '0;
    end else if (local_valid && (local_mask == '0 || local_buffer_index != local_index || write_local)) begin
      local_mask_next = 4'b0001 << local_field;
    end else if (local_valid) begin
      local_mask_next[local_field] = 1'b1;
    end else if (write_local) begin
      local_mask_next = '0;
    end
  end

  assign local_index_next = local_valid ? local_index : local_buffer_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_mask <= '0;
      full_mask <= '0;
    end else begin
      local_mask <= local_mask_next;
      if (drop) begin
        full_mask <= '0;
      end else if (full_valid && (full_mask == '0 || full_buffer_index != full_index || write_full)) begin
        full_mask <= 4'b0001 << full_field;
      end else if (full_valid) begin
        full_mask[full_field] <= 1'b1;
      end else if (write_full) begin
        full_mask <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_buffer_index <= '0;
      full_buffer_index <= '0;
    end else begin
      if (local_valid) begin
        local_buffer_index <= local_index;
      end
      if (full_valid) begin
        full_buffer_index <= full_index;
      end
    end
  end

  // port: lookups first, then the angle read, then writes (local before full)
  localparam int READ_LATENCY = 6;

  logic local_complete;
  logic full_complete;
  logic read_busy;
  logic read_issued;
  logic read_capture;
  logic read_grant;
  logic [ENTRY_W-1:0] read_index;
  logic [2:0] read_age;
  logic write_any;
  logic [ENTRY_W-1:0] write_index;
  logic [LINE_W-1:0] write_line;
  logic [ENTRY_W-1:0] port_addr;
  logic [LINE_W-1:0] read_line;

  assign local_complete = local_mask == '1;
  assign full_complete = full_mask == '1;
  assign read_grant = read_busy && !read_issued && !look_valid;
  assign write_local = local_complete && !look_valid && !read_grant;
  assign write_full = full_complete && !look_valid && !read_grant && !write_local;
  assign write_any = write_local || write_full;
  assign rd_ready = !read_busy;

  // The write data is chosen by local_complete alone, which equals write_local in every cycle
  // that writes, so that a lookup arriving from the far chain port stays off the data pins.
  always_comb begin
    if (local_complete) begin
      write_index = local_buffer_index;
      write_line = {32'b0, local_buffer[3], local_buffer[2], local_buffer[1], local_buffer[0]};
    end else begin
      write_index = full_buffer_index;
      write_line = {32'b0, full_buffer[3], full_buffer[2], full_buffer[1], full_buffer[0]};
    end
    if (look_valid) begin
      port_addr = look_index;
    end else if (read_grant) begin
      port_addr = read_index;
    end else begin
      port_addr = write_index;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk(clk),
      .ce(look_valid || write_any || read_grant),
      .we(write_any),
      .addr(port_addr),
      .wdata(write_line[m*WORD_W+:WORD_W]),
      .rdata(read_line[m*WORD_W+:WORD_W])
    );
  end

  // angle reads return a fixed time after acceptance, so that a chip's angle jobs take the same
  // time on every chip whatever the lookup traffic; a lookup burst is at most four cycles long
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_issued <= 1'b0;
      read_capture <= 1'b0;
      read_age <= '0;
      read_index <= '0;
      rd_done <= 1'b0;
    end else begin
      read_capture <= read_grant;
      rd_done <= 1'b0;
      if (rd_valid && rd_ready) begin
        read_busy <= 1'b1;
        read_issued <= 1'b0;
        read_age <= '0;
        read_index <= rd_index;
      end else if (read_busy) begin
        if (read_grant) begin
          read_issued <= 1'b1;
        end
        if (read_age != 3'(READ_LATENCY - 1)) begin
          read_age <= read_age + 3'd1;
        end else if (read_issued) begin
          read_busy <= 1'b0;
          rd_done <= 1'b1;
        end
      end
    end
  end

  logic [SUM_W-1:0] read_fields [4];
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_capture || !rst_n),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int f = 0; f < 4; f++) begin
      read_fields[f] <= read_line[f*SUM_W+:SUM_W];
    end
  end

  assign rd_alpha = read_fields[0];
  assign rd_beta = read_fields[1];
  assign rd_gamma_re = read_fields[2];
  assign rd_gamma_im = read_fields[3];

  // slot state: round tag of the slot's evaluation, its pair count, and how many of its pairs
  // have a local line and a full line; sums of one slot arrive in pair order at every chip
  logic [3:0] slot_round [SLOTS];
  logic [3:0] slot_pairs [SLOTS];
  logic [3:0] local_count [SLOTS];
  logic [3:0] full_count [SLOTS];
  logic state_clk;
  logic [3:0] issue_slot;
  logic [3:0] local_slot;
  logic [3:0] write_slot;
  logic local_written;
  logic full_written;

  assign issue_slot = issue_index[6:3];
  assign local_slot = local_buffer_index[6:3];
  assign write_slot = write_index[6:3];
  assign local_written = write_local && !single;
  assign full_written = write_full || (write_local && single);

  // The gate opens on a complete buffer rather than on the write itself, because the write
  // waits for lookups, and a lookup comes from the far chain port too late for a gate enable.
  clock_gate u_state_gate (
    .clk(clk),
    .enable(!rst_n || drop || issue_valid || local_complete || full_complete),
    .test_enable(test_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n || drop) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_round[s] <= '0;
        slot_pairs[s] <= '0;
        local_count[s] <= '0;
        full_count[s] <= '0;
      end
    end else begin
      if (local_written && local_count[local_slot] == {1'b0, local_buffer_index[2:0]}) begin
        local_count[local_slot] <= local_count[local_slot] + 4'd1;
      end
      if (full_written && full_count[write_slot] == {1'b0, write_index[2:0]}) begin
        full_count[write_slot] <= full_count[write_slot] + 4'd1;
      end
      if (issue_valid) begin
        slot_round[issue_slot] <= issue_round;
        slot_pairs[issue_slot] <= {1'b0, issue_index[2:0]} + 4'd1;
        if (issue_index[2:0] == '0) begin
          local_count[issue_slot] <= '0;
          full_count[issue_slot] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sums_home[s] = slot_pairs[s] != '0 && full_count[s] == slot_pairs[s];
    end
  end

  // lookup: field select and write buffer bypass in the cycle after the macro read, unregistered
  // so that the chain adds in that same cycle
  logic [ENTRY_W-1:0] look_entry;
  logic [1:0] look_slice;
  logic [ENTRY_W-1:0] look_entry_next;
  logic [1:0] look_slice_next;
  logic [SUM_W-1:0] stored_field;
  logic bypass;

  assign look_entry_next = look_valid ? look_index : look_entry;
  assign look_slice_next = look_valid ? look_field : look_slice;

  // the bypass compares the buffer as it will stand in the next cycle, so that the late macro
  // data meets a select that is already settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_entry <= '0;
      look_slice <= '0;
      bypass <= 1'b0;
    end else begin
      look_entry <= look_entry_next;
      look_slice <= look_slice_next;
      bypass <= local_index_next == look_entry_next && local_mask_next[look_slice_next];
    end
  end

  assign stored_field = read_line[look_slice*SUM_W+:SUM_W];

  logic [3:0] look_slot;
  logic [3:0] look_pair;

  assign look_slot = look_entry[6:3];
  assign look_pair = {1'b0, look_entry[2:0]};
  assign look_local = (look_pair < local_count[look_slot] && look_pair >= full_count[look_slot]) || bypass;
  assign look_round = slot_round[look_slot];
  assign look_value = bypass ? local_buffer[look_slice] : stored_field;

  assign check_round = slot_round[check_index[6:3]];

  // a complete buffer always finds a free cycle before the next entry arrives
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_select: assert (!write_any || local_complete == write_local);
      read_on_time: assert (!(read_busy && read_age == 3'(READ_LATENCY - 1) && !read_issued));
      local_buffer_kept: assert (!(local_valid && local_complete && !write_local && local_buffer_index != local_index));
      full_buffer_kept: assert (!(full_valid && full_complete && !write_full && full_buffer_index != full_index));
    end
  end

endmodule
