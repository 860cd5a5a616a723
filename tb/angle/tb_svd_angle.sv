`timescale 1ns / 1ps

module tb_svd_angle;

  localparam int MAX_JOBS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] thresh = '0;
  logic [31:0] null_level = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [4:0] job_slot = '0;
  logic [3:0] job_count = '0;
  logic job_final = 1'b0;
  logic job_buffer = 1'b0;
  logic [31:0] job_p = '0;
  logic [31:0] job_q = '0;
  logic pend_rd_valid;
  logic [6:0] pend_rd_index;
  logic pend_rd_ready = 1'b0;
  logic pend_rd_done;
  logic [39:0] pend_rd_alpha;
  logic [39:0] pend_rd_beta;
  logic [39:0] pend_rd_gamma_re;
  logic [39:0] pend_rd_gamma_im;
  logic dec_valid;
  logic [2:0] dec_pair;
  logic dec_swap;
  logic dec_rotate;
  logic dec_p_null;
  logic dec_q_null;
  logic job_done;
  logic nt_write;
  logic [4:0] nt_slot;
  logic [3:0] nt_col;
  logic [39:0] nt_norm;
  logic nt_null;
  logic store_buffer = 1'b0;
  logic [2:0] store_pair = '0;
  logic store_swap;
  logic [17:0] store_c;
  logic [17:0] store_sre;
  logic [17:0] store_sim;

  svd_angle dut (.*);

  always #5 clk = ~clk;

  // stimulus
  int jobs;
  int job_group [MAX_JOBS];
  logic [4:0] job_slots [MAX_JOBS];
  logic [3:0] job_counts [MAX_JOBS];
  logic job_finals [MAX_JOBS];
  logic job_buffers [MAX_JOBS];
  logic [31:0] job_ps [MAX_JOBS];
  logic [31:0] job_qs [MAX_JOBS];
  logic [4:0] job_thresh [MAX_JOBS];
  logic [31:0] job_null [MAX_JOBS];
  logic [159:0] job_sums [MAX_JOBS][8];
  int stall_percent;
  int max_latency;
  int log_file;
  int errors = 0;
  int concurrent_reads = 0;
  longint cycle = 0;

  initial begin
    int file;
    int group;
    int slot;
    int count;
    int final_pass;
    int buffer;
    int p;
    int q;
    int t;
    longint level;
    longint alpha;
    longint beta;
    longint gamma_re;
    longint gamma_im;
    string path;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d %d %d", jobs, stall_percent, max_latency) != 3) $fatal(1, "bad header");
    if (jobs > MAX_JOBS) $fatal(1, "too many jobs");
    for (int k = 0; k < jobs; k++) begin
      if ($fscanf(file, "%d %d %d %d %d %h %h %d %h", group, slot, count, final_pass, buffer, p, q, t, level) != 9)
        $fatal(1, "bad job %0d", k);
      job_group[k] = group;
      job_slots[k] = 5'(slot);
      job_counts[k] = 4'(count);
      job_finals[k] = final_pass[0];
      job_buffers[k] = buffer[0];
      job_ps[k] = p;
      job_qs[k] = q;
      job_thresh[k] = 5'(t);
      job_null[k] = 32'(level);
      for (int j = 0; j < count; j++) begin
        if ($fscanf(file, "%h %h %h %h", alpha, beta, gamma_re, gamma_im) != 4) $fatal(1, "bad pair %0d.%0d", k, j);
        job_sums[k][j] = {40'(alpha), 40'(beta), 40'(gamma_re), 40'(gamma_im)};
      end
    end
    $fclose(file);
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
    if (log_file == 0) $fatal(1, "cannot open %s", path);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // jobs: back to back inside a group, settings change only while idle
  int next_job = 0;
  int running_job = -1;
  int done_jobs = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (job_valid && job_ready) begin
        $fdisplay(log_file, "A %0d %0d", cycle, next_job);
        running_job <= next_job;
        next_job <= next_job + 1;
        job_valid <= 1'b0;
      end else if (!job_valid && next_job < jobs && cycle > 20) begin
        if (job_group[next_job] == (next_job == 0 ? -1 : job_group[next_job - 1]) || job_ready && !dut.job_busy) begin
          job_valid <= 1'b1;
          job_slot <= job_slots[next_job];
          job_count <= job_counts[next_job];
          job_final <= job_finals[next_job];
          job_buffer <= job_buffers[next_job];
          job_p <= job_ps[next_job];
          job_q <= job_qs[next_job];
          thresh <= job_thresh[next_job];
          null_level <= job_null[next_job];
        end
      end
    end
  end

  // pending table: random stalls and latency, one word per read
  logic [159:0] pending [128];
  logic read_busy = 1'b0;
  int read_delay = 0;
  logic [6:0] read_index;
  logic zero_latency = 1'b0;
  logic done_q = 1'b0;
  logic [159:0] data_q;
  logic [159:0] read_data;

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      for (int j = 0; j < 8; j++) begin
        pending[{job_slot[3:0], 3'(j)}] <= job_sums[next_job][j];
      end
    end
  end

  assign pend_rd_done = done_q || (zero_latency && pend_rd_valid && pend_rd_ready);
  assign read_data = done_q ? data_q : pending[pend_rd_index];
  assign {pend_rd_alpha, pend_rd_beta, pend_rd_gamma_re, pend_rd_gamma_im} = read_data;

  always @(posedge clk) begin
    pend_rd_ready <= ($urandom % 100) >= stall_percent;
    zero_latency <= ($urandom % 8) == 0;
    done_q <= 1'b0;
    if (pend_rd_valid && pend_rd_ready) begin
      $fdisplay(log_file, "R %0d %0d", cycle, pend_rd_index);
      if (read_busy) begin
        $display("ERROR: second read while one is outstanding");
        errors++;
      end
      if (!zero_latency) begin
        read_busy <= 1'b1;
        read_index <= pend_rd_index;
        read_delay <= 1 + int'($urandom % max_latency);
      end
    end
    if (read_busy) begin
      if (read_delay == 1) begin
        read_busy <= 1'b0;
        done_q <= 1'b1;
        data_q <= pending[read_index];
      end else begin
        read_delay <= read_delay - 1;
      end
    end
  end

  // outputs
  int read_job = -1;
  int read_pair = 0;

  always @(posedge clk) begin
    if (dec_valid) begin
      $fdisplay(log_file, "D %0d %0d %0d %0d %0d %0d %0d", cycle, running_job, dec_pair, dec_swap, dec_rotate, dec_p_null, dec_q_null);
    end
    if (nt_write) begin
      $fdisplay(log_file, "N %0d %0d %0d %0d %h %0d", cycle, running_job, nt_slot, nt_col, nt_norm, nt_null);
    end
    if (job_done) begin
      $fdisplay(log_file, "J %0d %0d", cycle, running_job);
      done_jobs <= done_jobs + 1;
    end
  end

  // read back each finished half, and keep reading it while the next job fills the other one
  logic reading = 1'b0;
  logic [7:0] logged = '0;
  logic [54:0] first_read [8];

  always @(posedge clk) begin
    int next_pair;
    logic keep_reading;
    if (reading) begin
      if (!logged[store_pair]) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %h %h %h", cycle, read_job, store_pair, store_swap, store_c, store_sre, store_sim);
        first_read[store_pair] <= {store_swap, store_c, store_sre, store_sim};
        logged[store_pair] <= 1'b1;
      end else if (first_read[store_pair] != {store_swap, store_c, store_sre, store_sim}) begin
        $display("ERROR: entry %0d of job %0d changed while the other half was written", store_pair, read_job);
        errors++;
      end
      if (dut.u_store.write && dut.u_store.write_buffer != store_buffer) begin
        concurrent_reads++;
      end
    end
    // the first sweep always ends before the next job writes; later reads stop if it writes this half
    keep_reading = read_job >= 0 && (running_job == read_job || job_buffers[running_job] != job_buffers[read_job]
                                     || logged != 8'((1 << job_counts[read_job]) - 1));
    next_pair = read_pair + 1;
    if (read_job >= 0 && next_pair == int'(job_counts[read_job])) begin
      next_pair = 0;
    end
    reading <= 1'b0;
    if (job_done) begin
      read_job <= running_job;
      read_pair <= 0;
      logged <= '0;
      store_buffer <= job_buffers[running_job];
      store_pair <= '0;
      reading <= 1'b1;
    end else if (keep_reading && $urandom % 4 != 0) begin
      read_pair <= next_pair;
      store_buffer <= job_buffers[read_job];
      store_pair <= next_pair[2:0];
      reading <= 1'b1;
    end else begin
      store_buffer <= 1'($urandom);
      store_pair <= 3'($urandom);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait (jobs > 0 && done_jobs == jobs);
    repeat (20) @(posedge clk);
    $fdisplay(log_file, "E %0d %0d %0d", cycle, errors, concurrent_reads);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR: timeout");
    $fdisplay(log_file, "T %0d", cycle);
    $fclose(log_file);
    $fatal(1, "timeout");
  end

endmodule
