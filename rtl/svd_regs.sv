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
  logic apb_rst_last_n;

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
  logic take;
  logic request_clear;

  // An access is also taken in its access phase, because its setup phase can fall in the
  // last cycles of the APB reset.
  assign setup = apb_psel & ~waiting & ~apb_pready;
  assign aligned = (apb_paddr[1:0] == 2'b00) & (apb_paddr[11:6] == '0);
  assign index = apb_paddr[5:2];
  assign in_map = aligned & (index <= REG_CORE);
  assign apb_side = (index == REG_ID) | (index == REG_CORE);
  assign bridge_open = ~core_down & (ack_seen == req_toggle);
  assign take = setup & in_map & ~apb_side & bridge_open;
  assign request_clear = ~apb_rst_n & ~apb_rst_last_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      waiting <= 1'b0;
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

  // held request
  // the request flops clear from the registered copy of the APB reset, one edge after the
  // first flop can see it, because the toggle must not fall before every held field is cleared
  always_ff @(posedge pclk) begin
    apb_rst_last_n <= apb_rst_n;
  end

  always_ff @(posedge pclk) begin
    if (request_clear) begin
      req_toggle <= 1'b0;
      req_index <= REG_ID;
      req_write <= 1'b0;
      req_wdata <= '0;
    end else if (take) begin
      // the fields load whatever the reset, and the toggle alone decides whether a request starts
      if (apb_rst_n) begin
        req_toggle <= ~req_toggle;
      end
      req_index <= index;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // clk side

  logic req_seen;
  logic req_last;
  logic request_new;
  logic [1:0] settle;
  logic access;

  // no reset on the toggle copy and the acknowledge, because a core reset must not take back
  // an acknowledge whose read data the pclk side may be sampling
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(req_toggle),
    .q(req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      req_last <= req_seen;
    end
  end

  // After a core reset the bridge follows the request toggle for three cycles without
  // acting on it, so both sides start from the same value. A request that was open
  // meanwhile is acknowledged with an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd3;
      core_busy <= 1'b1;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      core_busy <= (settle != 2'd0);
    end
  end

  assign request_new = (req_seen != req_last);
  assign access = request_new & (settle == 2'd0);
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

  // window after the acknowledge
  logic core_rst_last_n;
  logic [1:0] ack_window;

  always_ff @(posedge clk) begin
    core_rst_last_n <= rst_n;
    if (request_new) begin
      ack_window <= 2'd3;
    end else if (ack_window != 2'd0) begin
      ack_window <= ack_window - 2'd1;
    end
  end

  // a core reset may turn the answer into an error only in the three cycles after the
  // acknowledge, well before the pclk side samples it (two pclk periods after the acknowledge
  // at the earliest), and it is taken from its registered copy so that all bits change together
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
      core_error <= 1'b0;
    end else if (request_new || (!core_rst_last_n && ack_window != 2'd0)) begin
      core_rdata <= '0;
      core_error <= 1'b1;
    end
  end

endmodule
