`timescale 1ns / 1ps

module tb_svd_recip;

  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [39:0] in_norm = '0;
  logic in_null = 1'b0;
  logic out_valid;
  logic [17:0] out_recip;
  logic [4:0] out_shift;

  svd_recip dut (.*);

  always #5 clk = ~clk;

  logic [39:0] norms [MAX_VECTORS];
  logic nulls [MAX_VECTORS];
  int vectors;
  int log_file;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    int file;
    longint norm;
    int null_flag;
    string path;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    vectors = 0;
    while ($fscanf(file, "%h %d", norm, null_flag) == 2) begin
      norms[vectors] = 40'(norm);
      nulls[vectors] = null_flag[0];
      vectors++;
    end
    $fclose(file);
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
  end

  // inputs held until accepted, with random gaps; results logged with their latency
  int next = 0;
  int received = 0;
  longint accepted_at;
  logic waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        if (!waiting) $fdisplay(log_file, "ERROR result without input");
        $fdisplay(log_file, "%0d %h %0d %0d", received, out_recip, out_shift, cycle - accepted_at);
        received <= received + 1;
        waiting <= 1'b0;
      end
      if (in_valid && in_ready) begin
        if (waiting && !out_valid) $fdisplay(log_file, "ERROR accepted while a result is due");
        in_valid <= 1'b0;
        accepted_at <= cycle;
        next <= next + 1;
        waiting <= 1'b1;
      end else if (!in_valid && next < vectors && $urandom % 4 != 0) begin
        in_valid <= 1'b1;
        in_norm <= norms[next];
        in_null <= nulls[next];
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (vectors > 0 && received == vectors);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "timeout");
  end

endmodule
