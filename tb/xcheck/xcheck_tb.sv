`timescale 1ps / 100fs

module xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 20;
  localparam int WINDOW_CYCLES = 400;
  localparam int TOP_CONTROLS = 7;
  localparam int TOP_DATA = 6;
  localparam int PART_SIGNALS = 7;
  localparam int SIGNALS = TOP_CONTROLS + TOP_DATA + 4 * PART_SIGNALS;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic west_out_valid;
  logic [63:0] west_out_data;
  logic east_out_valid;
  logic [63:0] east_out_data;
  logic est_ready;
  logic wm_valid;
  logic [63:0] wm_data;
  logic wm_first;
  logic [15:0] wm_group;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [19:0] scan_out;

  // every input but the clocks and resets stays low
  loughor_svd dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .west_in_valid(1'b0),
    .west_in_data(64'd0),
    .west_out_valid(west_out_valid),
    .west_out_data(west_out_data),
    .east_in_valid(1'b0),
    .east_in_data(64'd0),
    .east_out_valid(east_out_valid),
    .east_out_data(east_out_data),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .est_data(64'd0),
    .est_first(1'b0),
    .est_group(16'd0),
    .wm_valid(wm_valid),
    .wm_ready(1'b0),
    .wm_data(wm_data),
    .wm_first(wm_first),
    .wm_group(wm_group),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #452.1 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1234.5;
    forever #5000 pclk = ~pclk;
  end

  // watched outputs, controls first
  logic [SIGNALS-1:0] unknown;
  string names [SIGNALS];

  assign unknown[0] = (^est_ready) === 1'bx;
  assign unknown[1] = (^wm_valid) === 1'bx;
  assign unknown[2] = (^wm_first) === 1'bx;
  assign unknown[3] = (^west_out_valid) === 1'bx;
  assign unknown[4] = (^east_out_valid) === 1'bx;
  assign unknown[5] = (^apb_pready) === 1'bx;
  assign unknown[6] = (^apb_pslverr) === 1'bx;
  assign unknown[7] = (^west_out_data) === 1'bx;
  assign unknown[8] = (^east_out_data) === 1'bx;
  assign unknown[9] = (^wm_data) === 1'bx;
  assign unknown[10] = (^wm_group) === 1'bx;
  assign unknown[11] = (^apb_prdata) === 1'bx;
  assign unknown[12] = (^scan_out) === 1'bx;

  initial begin
    names[0] = "est_ready";
    names[1] = "wm_valid";
    names[2] = "wm_first";
    names[3] = "west_out_valid";
    names[4] = "east_out_valid";
    names[5] = "apb_pready";
    names[6] = "apb_pslverr";
    names[7] = "west_out_data";
    names[8] = "east_out_data";
    names[9] = "wm_data";
    names[10] = "wm_group";
    names[11] = "apb_prdata";
    names[12] = "scan_out";
  end

  // partition outputs, by hierarchical reference to the top's nets on the partition ports
  for (genvar p = 0; p < 4; p++) begin : g_watch
    localparam int BASE = TOP_CONTROLS + TOP_DATA + p * PART_SIGNALS;

    assign unknown[BASE] = (^dut.up_cmd_done[p]) === 1'bx;
    assign unknown[BASE + 1] = (^dut.up_sum_valid[p]) === 1'bx;
    assign unknown[BASE + 2] = (^dut.up_load_done[p]) === 1'bx;
    assign unknown[BASE + 3] = (^dut.up_out_valid[p]) === 1'bx;
    assign unknown[BASE + 4] = (^dut.up_sum_data[p*35+:35]) === 1'bx;
    assign unknown[BASE + 5] = (^dut.up_out_data[p*64+:64]) === 1'bx;
    assign unknown[BASE + 6] = (^dut.scan_out[p*4+:4]) === 1'bx;

    initial begin
      names[BASE] = $sformatf("u_part%0d.up_cmd_done", p);
      names[BASE + 1] = $sformatf("u_part%0d.up_sum_valid", p);
      names[BASE + 2] = $sformatf("u_part%0d.up_load_done", p);
      names[BASE + 3] = $sformatf("u_part%0d.up_out_valid", p);
      names[BASE + 4] = $sformatf("u_part%0d.up_sum_data", p);
      names[BASE + 5] = $sformatf("u_part%0d.up_out_data", p);
      names[BASE + 6] = $sformatf("u_part%0d.scan_out", p);
    end
  end

  function automatic bit is_control(int index);
    int part_index;
    if (index < TOP_CONTROLS) begin
      return 1'b1;
    end
    if (index < TOP_CONTROLS + TOP_DATA) begin
      return 1'b0;
    end
    part_index = (index - TOP_CONTROLS - TOP_DATA) % PART_SIGNALS;
    return part_index < 4;
  endfunction

  // cycles count from the release of both resets; each signal keeps the last cycle it was unknown
  int cycle;
  int last_unknown [SIGNALS];
  realtime release_time;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = -RESET_CYCLES;
    for (int i = 0; i < SIGNALS; i++) begin
      last_unknown[i] = -RESET_CYCLES - 1;
    end

    wait (cycle == 0);
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_time = $realtime;

    wait (cycle == WINDOW_CYCLES);
    $display("xcheck reset %0d window %0d settle %0d release %0t", RESET_CYCLES, WINDOW_CYCLES,
             SETTLE_CYCLES, release_time);
    for (int i = 0; i < SIGNALS; i++) begin
      if (is_control(i)) begin
        $display("xcheck %s control %0d", names[i], last_unknown[i]);
      end else begin
        $display("xcheck %s data %0d", names[i], last_unknown[i]);
      end
    end
    $display("xcheck done");
    $finish;
  end

  always @(negedge clk) begin
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i]) begin
        last_unknown[i] = cycle;
      end
    end
    cycle = cycle + 1;
  end

endmodule
