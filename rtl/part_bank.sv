module part_bank
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [1:0] mem_en,
  input  logic [1:0] mem_we,
  input  logic [1:0] mem_load,
  input  logic [1:0][7:0] mem_addr,
  input  logic [WORD_W-1:0] load_data,
  input  logic [1:0][WORD_W-1:0] wb_data,
  output logic [1:0][WORD_W-1:0] rd_data
);

  logic [1:0] ce_q;
  logic [1:0] we_q;
  logic [1:0] read_pending;
  logic [1:0][7:0] addr_q;
  logic [1:0][WORD_W-1:0] wdata_q;
  logic [1:0][WORD_W-1:0] macro_rdata;
  logic access_clk;
  logic read_clk;

  // clock gates
  clock_gate u_access_gate (
    .clk(clk),
    .enable(|mem_en || !rst_n),
    .test_enable(test_mode),
    .gated_clk(access_clk)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(|read_pending || !rst_n),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  // macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
      read_pending <= '0;
    end else begin
      ce_q <= mem_en;
      we_q <= mem_en & mem_we;
      read_pending <= ce_q & ~we_q;
    end
  end

  // address and write data, loaded on every access
  always_ff @(posedge access_clk) begin
    for (int m = 0; m < 2; m++) begin
      addr_q[m] <= mem_addr[m];
      wdata_q[m] <= mem_load[m] ? load_data : wb_data[m];
    end
  end

  // read data, held until the next read of either macro
  always_ff @(posedge read_clk) begin
    rd_data <= macro_rdata;
  end

  // macro A holds row pairs 0-3, macro B row pairs 4-7
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk(clk),
      .ce(ce_q[m]),
      .we(we_q[m]),
      .addr(addr_q[m]),
      .wdata(wdata_q[m]),
      .rdata(macro_rdata[m])
    );
  end

endmodule
