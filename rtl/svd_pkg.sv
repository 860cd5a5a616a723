package svd_pkg;

  // sizing
  localparam int SLOTS = 16;
  localparam int SLOT_W = 5;
  localparam int COLS = 16;
  localparam int COL_W = 4;
  localparam int PAIRS = 8;
  localparam int PAIR_W = 3;
  localparam int PARTS = 4;
  localparam int WORDS_PER_MATRIX = 512;
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // data widths
  localparam int ELEM_W = 16;
  localparam int WORD_W = 64;
  localparam int PART_SUM_W = 35;
  localparam int SUM_W = 40;
  localparam int COEF_W = 18;
  localparam int RECIP_W = 18;
  localparam int SHIFT_W = 5;
  localparam int GROUP_W = 16;
  localparam int PASS_W = 24;
  localparam int ANGLE_W = 24;
  localparam int ENTRY_W = 7;

  // sum fields, in the order they leave a partition
  localparam logic [1:0] FIELD_ALPHA = 2'd0;
  localparam logic [1:0] FIELD_BETA = 2'd1;
  localparam logic [1:0] FIELD_GAMMA_RE = 2'd2;
  localparam logic [1:0] FIELD_GAMMA_IM = 2'd3;

  // chain word kinds
  localparam logic [2:0] KIND_PARTIAL = 3'd1;
  localparam logic [2:0] KIND_FULL = 3'd2;
  localparam logic [2:0] KIND_LOADED = 3'd3;
  localparam logic [2:0] KIND_JOIN = 3'd4;
  localparam logic [2:0] KIND_RESTART = 3'd5;
  localparam logic [2:0] KIND_SYNC = 3'd6;
  localparam logic [2:0] KIND_START = 3'd7;

  // chain positions
  localparam logic [1:0] POS_SINGLE = 2'd0;
  localparam logic [1:0] POS_HEAD = 2'd1;
  localparam logic [1:0] POS_MIDDLE = 2'd2;
  localparam logic [1:0] POS_TAIL = 2'd3;

  // protocol timers, in clk cycles
  localparam int WATCHDOG_CYCLES = 8192;
  localparam int QUIET_CYCLES = 4096;
  localparam int LOADED_REPEAT_CYCLES = 8192;
  localparam int JOIN_PASS_AHEAD = 2;

  // credits on the partition interface
  localparam int CMD_CREDITS = 2;
  localparam int LOAD_CREDITS = 8;
  localparam int OUT_CREDITS = 2;

  // register reset values
  localparam logic [4:0] THRESH_RESET = 5'd10;
  localparam logic [31:0] NULL_LEVEL_RESET = 32'd16;
  localparam logic [4:0] SWEEP_LIMIT_RESET = 5'd10;
  localparam logic [3:0] LEAD_RESET = 4'd9;

  // cordic
  localparam int CORDIC_STEPS = 20;
  localparam logic [23:0] KINV_Q22 = 24'd2547003;
  localparam logic [15:0] KHALF_Q16 = 16'd53961;

endpackage
