module svd_regs
  import svd_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  // The slave answers any selected cycle that is not already being answered, so it never
  // needs the enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic clk,
  input  logic rst_n,
  output logic run,
  output logic [1:0] position,
  output logic [3:0] lead,
  output logic chain_head,
  output logic chain_middle,
  output logic chain_tail,
  output logic [4:0] thresh,
  output logic [31:0] null_level,
  output logic [4:0] sweep_limit,
  input  logic quiet,
  input  logic group_agreed,
  input  logic [4:0] slots_used,
  input  logic [GROUP_W-1:0] next_group,
  input  logic [15:0] restarts,
  input  logic [15:0] matrices_in,
  input  logic [15:0] matrices_out,
  input  logic [4:0] last_rank,
  input  logic [4:0] last_sweeps,
  input  logic [GROUP_W-1:0] last_group,
  input  logic chain_error,
  input  logic group_gap,
  input  logic watchdog
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_5644;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_THRESH = 4'd2;
  localparam logic [3:0] REG_NULL_LEVEL = 4'd3;
  localparam logic [3:0] REG_SWEEP_LIMIT = 4'd4;
  localparam logic [3:0] REG_STATUS = 4'd5;
  localparam logic [3:0] REG_ERROR = 4'd6;
  localparam logic [3:0] REG_RESTARTS = 4'd7;
  localparam logic [3:0] REG_MATRICES = 4'd8;
  localparam logic [3:0] REG_LAST = 4'd9;
  localparam logic [3:0] REG_CORE = 4'd10;

  // pclk side

  logic req_toggle;
  logic [3:0] req_index;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack_seen;
  logic core_down;
  logic waiting;

  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;
  logic core_error;

  sync_2ff u_ack_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  sync_2ff u_core_down_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(core_busy),
    .q(core_down)
  );

  // decode
  logic setup;
  logic aligned;
  logic [3:0] index;
  logic in_map;
  logic apb_side;
  logic bridge_open;

  // An access is also taken in its access phase, because its setup phase can fall in the
  // last cycles of the APB reset.
  assign setup = apb_psel & ~waiting & ~apb_pready;
  assign aligned = (apb_paddr[1:0] == 2'b00) & (apb_paddr[11:6] == '0);
  assign index = apb_paddr[5:2];
  assign in_map = aligned & (index <= REG_CORE);
  assign apb_side = (index == REG_ID) | (index == REG_CORE);
  assign bridge_open = ~core_down & (ack_seen == req_toggle);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      // The core side takes a toggle that falls here as one more request, a read of
      // ID that touches nothing, and so comes back in step with the APB side.
      waiting <= 1'b0;
      req_toggle <= 1'b0;
      req_index <= REG_ID;
      req_write <= 1'b0;
      req_wdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (setup) begin
        if (!in_map) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (apb_side) begin
          apb_pready <= 1'b1;
          apb_prdata <= (index == REG_ID) ? ID_VALUE : {31'b0, core_down};
        end else if (!bridge_open) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else begin
          waiting <= 1'b1;
          req_toggle <= ~req_toggle;
          req_index <= index;
          req_write <= apb_pwrite;
          req_wdata <= apb_pwdata;
        end
      end else if (waiting) begin
        if (ack_seen == req_toggle) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata <= core_rdata;
        end else if (core_down) begin
          // the core went into reset under an open request; its bridge adopts the
          // toggle once it is out, so nothing is replayed
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end
    end
  end

  // clk side

  logic req_seen;
  logic req_last;
  logic [1:0] settle;
  logic access;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_seen)
  );

  // After a core reset the bridge follows the request toggle for three cycles without
  // acting on it, so both sides start from the same value. A request that was open
  // meanwhile is acknowledged with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_last <= 1'b0;
      settle <= 2'd3;
      core_busy <= 1'b1;
    end else begin
      req_last <= req_seen;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      core_busy <= (settle != 2'd0);
    end
  end

  assign access = (req_seen != req_last) & (settle == 2'd0);
  assign core_ack = req_last;

  // core-side registers, cleared by the core reset only
  logic [2:0] error_bits;
  logic write_access;
  logic settings_open;

  assign write_access = access & req_write;
  assign settings_open = write_access & ~run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      position <= POS_SINGLE;
      lead <= LEAD_RESET;
      chain_head <= 1'b0;
      chain_middle <= 1'b0;
      chain_tail <= 1'b0;
      thresh <= THRESH_RESET;
      null_level <= NULL_LEVEL_RESET;
      sweep_limit <= SWEEP_LIMIT_RESET;
      error_bits <= '0;
    end else begin
      if (write_access && req_index == REG_CTRL) begin
        run <= req_wdata[0];
      end
      // The decoded position is kept in flops of its own, because the chain's output
      // multiplexers at the far die edges cannot wait for the decode.
      if (settings_open && req_index == REG_CTRL) begin
        position <= req_wdata[2:1];
        chain_head <= req_wdata[2:1] == POS_HEAD;
        chain_middle <= req_wdata[2:1] == POS_MIDDLE;
        chain_tail <= req_wdata[2:1] == POS_TAIL;
        lead <= req_wdata[7:4];
      end
      if (settings_open && req_index == REG_THRESH) begin
        thresh <= req_wdata[4:0];
      end
      if (settings_open && req_index == REG_NULL_LEVEL) begin
        null_level <= req_wdata;
      end
      if (settings_open && req_index == REG_SWEEP_LIMIT) begin
        sweep_limit <= (req_wdata[4:0] == '0) ? 5'd1 : req_wdata[4:0];
      end
      if (write_access && req_index == REG_ERROR) begin
        error_bits <= (error_bits & ~req_wdata[2:0]) | {watchdog, group_gap, chain_error};
      end else begin
        error_bits <= error_bits | {watchdog, group_gap, chain_error};
      end
    end
  end

  // read data, held for the pclk side until the next request
  logic [31:0] read_value;

  always_comb begin
    case (req_index)
      REG_CTRL: read_value = {24'b0, lead, 1'b0, position, run};
      REG_THRESH: read_value = {27'b0, thresh};
      REG_NULL_LEVEL: read_value = null_level;
      REG_SWEEP_LIMIT: read_value = {27'b0, sweep_limit};
      REG_STATUS: read_value = {next_group, 7'b0, slots_used, group_agreed, quiet, error_bits[0], run};
      REG_ERROR: read_value = {29'b0, error_bits};
      REG_RESTARTS: read_value = {16'b0, restarts};
      REG_MATRICES: read_value = {matrices_out, matrices_in};
      REG_LAST: read_value = {last_group, 6'b0, last_sweeps, last_rank};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
      core_error <= 1'b1;
    end else if (access) begin
      core_rdata <= read_value;
      core_error <= 1'b0;
    end
  end

endmodule
