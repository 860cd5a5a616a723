module svd_normtab
  import svd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] wr_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COL_W-1:0] wr_col,
  input  logic [SUM_W-1:0] wr_norm,
  input  logic wr_null,

  input  logic rd_valid,
  output logic rd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLOT_W-1:0] rd_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [COL_W-1:0] rd_col,
  output logic rd_done,
  output logic [SUM_W-1:0] rd_norm,
  output logic rd_null
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [7:0] addr;
  logic [WORD_W-1:0] wdata;
  logic [WORD_W-1:0] rdata;
  logic read_issued;

  // writes from the angle unit always take the cycle
  assign rd_ready = ~wr_valid;
  assign addr = wr_valid ? {wr_slot[SLOT_BITS-1:0], wr_col} : {rd_slot[SLOT_BITS-1:0], rd_col};
  assign wdata = {{(WORD_W - SUM_W - 1){1'b0}}, wr_null, wr_norm};

  sram_256x64 u_sram (
    .clk(clk),
    .ce(wr_valid | rd_valid),
    .we(wr_valid),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // macro output registered, two cycles from request to rd_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      read_issued <= rd_valid & ~wr_valid;
      rd_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_norm <= rdata[SUM_W-1:0];
      rd_null <= rdata[SUM_W];
    end
  end

endmodule
