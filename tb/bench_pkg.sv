package bench_pkg;

  // numbers of the specification
  localparam int SLOTS = 16;
  localparam int COLS = 16;
  localparam int WORDS = 512;
  localparam int MAX_CHIPS = 4;
  localparam int MAX_MATRICES = 32;
  localparam int MAX_TURNS = 256;
  localparam int TURN_LINES = 32;
  localparam int LOCAL_LINES = MAX_MATRICES * MAX_TURNS * TURN_LINES;
  localparam int WATCHDOG_CYCLES = 8192;
  localparam int QUIET_CYCLES = 4096;
  localparam int LOADED_REPEAT_CYCLES = 8192;
  localparam int CHAIN_LATENCY = 4;
  localparam int APB_MAX_WAIT = 6;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5644;
  localparam logic [31:0] THRESH_RESET = 32'd10;
  localparam logic [31:0] NULL_LEVEL_RESET = 32'd16;
  localparam logic [31:0] SWEEP_LIMIT_RESET = 32'd10;
  localparam int LEAD_RESET = 9;

  localparam logic [2:0] KIND_PARTIAL = 3'd1;
  localparam logic [2:0] KIND_FULL = 3'd2;
  localparam logic [2:0] KIND_LOADED = 3'd3;
  localparam logic [2:0] KIND_JOIN = 3'd4;
  localparam logic [2:0] KIND_RESTART = 3'd5;
  localparam logic [2:0] KIND_SYNC = 3'd6;
  localparam logic [2:0] KIND_START = 3'd7;

  localparam int POS_SINGLE = 0;
  localparam int POS_HEAD = 1;
  localparam int POS_MIDDLE = 2;
  localparam int POS_TAIL = 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_THRESH = 12'h008;
  localparam logic [11:0] REG_NULL_LEVEL = 12'h00C;
  localparam logic [11:0] REG_SWEEP_LIMIT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ERROR = 12'h018;
  localparam logic [11:0] REG_RESTARTS = 12'h01C;
  localparam logic [11:0] REG_MATRICES = 12'h020;
  localparam logic [11:0] REG_LAST = 12'h024;
  localparam logic [11:0] REG_CORE = 12'h028;

  // words of the dut that may still leave after a restart has reached it
  localparam int RESTART_GRACE = 16;

  // case vectors
  logic [31:0] params [16];
  logic [63:0] est_words [MAX_CHIPS * MAX_MATRICES * WORDS];
  logic [63:0] wm_words [MAX_CHIPS * MAX_MATRICES * WORDS];
  logic [39:0] local_sums [MAX_CHIPS * LOCAL_LINES];
  logic [31:0] results [MAX_MATRICES];
  logic [3:0] turn_pairs [MAX_MATRICES * MAX_TURNS];
  int case_chips;
  int case_matrices;
  int turn_stride;
  string case_name;
  string case_dir;

  // run settings
  string test_name;
  int position;
  int dut_chip;
  int model_chips;
  int rtt;
  int marker_delay;
  int stall_percent;
  int seed;
  int turn_limit;
  int matrix_limit;
  int lead;
  bit full_rate;

  // shared state of the run
  longint cycle = 0;
  int errors = 0;
  longint last_progress = 0;
  bit checks_on = 1'b0;
  bit run_on = 1'b0;
  bit core_in_reset = 1'b1;
  longint core_reset_cycle = 0;
  int epoch = 0;
  longint restart_cycle;
  int dut_restarts;
  bit agreed = 1'b0;
  int agreements;
  bit sync_done;
  logic [15:0] group_base;
  bit group_seen;
  logic [15:0] group_last;
  longint load_done_at [MAX_MATRICES];
  int load_matrix;
  int load_word;
  int est_probe_cycles = 0;
  bit est_gap;
  int wm_matrices;
  int wm_frame_words;
  bit wm_hold = 1'b0;
  int wm_stall_percent;
  bit chain_probe = 1'b0;
  bit load_on_busy_bank = 1'b0;
  int turn_slot;
  longint turn_started_at;
  int early_slot;

  // frame starts the dut has taken, newest last
  typedef struct packed {
    longint at;
    logic [15:0] group;
  } frame_start_t;

  frame_start_t frame_starts[$];

  // failures and notes

  function automatic void fail(string message);
    errors++;
    $display("bench: error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("bench: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // small generator of its own, so the bench does not depend on $urandom seeding
  int unsigned lfsr_state;

  function automatic int unsigned random_next();
    lfsr_state = lfsr_state ^ (lfsr_state << 13);
    lfsr_state = lfsr_state ^ (lfsr_state >> 17);
    lfsr_state = lfsr_state ^ (lfsr_state << 5);
    return lfsr_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // serial number arithmetic over 16 bits
  function automatic bit group_later(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference != 16'd0 && difference < 16'h8000;
  endfunction

  function automatic logic [15:0] group_max(logic [15:0] a, logic [15:0] b);
    return group_later(a, b) ? a : b;
  endfunction

  // The estimators of the chips the bench plays run at least as far as the case's first group,
  // unless they run at full rate. There they start their frames with the dut's.
  function automatic logic [15:0] own_next_group();
    if (full_rate) begin
      return 16'(group_last + 16'(lead));
    end
    return group_seen ? group_max(16'(group_last + 16'(lead)), params[5][15:0]) : params[5][15:0];
  endfunction

  function automatic void frame_started(logic [15:0] group);
    frame_starts.push_back('{cycle, group});
    while (frame_starts.size() > 64) begin
      void'(frame_starts.pop_front());
    end
  endfunction

  // The dut's own next group is the last group it has seen start since its restart plus LEAD,
  // and a received sync is raised to it. The dut reads its last group a few cycles before the
  // word is seen, so every frame start in the window from..to gives an allowed value.
  function automatic bit dut_raise_fits(logic [15:0] value, bit received, logic [15:0] received_value,
                                        longint from, longint to);
    logic [15:0] own;
    bit seen;
    bit fits;
    seen = 0;
    fits = 0;
    for (int i = frame_starts.size() - 1; i >= 0; i--) begin
      if (frame_starts[i].at <= restart_cycle) begin
        break;
      end
      if (frame_starts[i].at <= to) begin
        seen = 1;
        own = 16'(frame_starts[i].group + 16'(lead));
        if (value == (received ? group_max(received_value, own) : own)) begin
          fits = 1;
        end
        if (frame_starts[i].at <= from) begin
          break;
        end
      end
    end
    return seen ? fits : received && value == received_value;
  endfunction

  // the frame of the group, or of a later one, has begun at the dut by the given cycle
  function automatic bit group_begun(logic [15:0] group, longint at);
    for (int i = frame_starts.size() - 1; i >= 0; i--) begin
      if (frame_starts[i].at <= at) begin
        return !group_later(group, frame_starts[i].group);
      end
    end
    return 0;
  endfunction

  // (LEAD - 1) x F > T + S + 2, where S is 0 because the bench's chips start their frames with
  // the dut's
  function automatic bit lead_covers();
    return (lead - 1) * WORDS > rtt + 2;
  endfunction

  // chain words

  function automatic logic [63:0] chain_word(logic [2:0] kind, int slot, int pair, int field,
                                             int turn, logic [39:0] value);
    return {kind, 5'(slot), 3'(pair), 2'(field), 4'(turn % 16), 7'd0, value};
  endfunction

  function automatic logic [63:0] marker_word(logic [2:0] kind, int slot, logic [39:0] value);
    return {kind, 5'(slot), 16'd0, value};
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("kind %0d slot %0d pair %0d field %0d tag %0d value %h", word[63:61],
                     word[60:56], word[55:53], word[52:51], word[50:47], word[39:0]);
  endfunction

  // vector access

  function automatic int local_index(int chip, int matrix, int turn, int pair, int field);
    return chip * LOCAL_LINES + ((matrix * turn_stride + turn) * 8 + pair) * 4 + field;
  endfunction

  function automatic logic [39:0] local_value(int chip, int matrix, int turn, int pair, int field);
    if (chip >= case_chips) begin
      return 40'd0;
    end
    return local_sums[local_index(chip, matrix, turn, pair, field)];
  endfunction

  // sum of the local sums of chips 0 to last
  function automatic logic [39:0] chain_sum(int last, int matrix, int turn, int pair, int field);
    logic [39:0] sum;
    sum = 40'd0;
    for (int chip = 0; chip <= last; chip++) begin
      sum = sum + local_value(chip, matrix, turn, pair, field);
    end
    return sum;
  endfunction

  function automatic logic [39:0] full_sum(int matrix, int turn, int pair, int field);
    return chain_sum(model_chips - 1, matrix, turn, pair, field);
  endfunction

  // An epoch that probes the first turn of one slot offers the matrices up to that slot's, taken
  // from the case in turn, because matrix m loads into slot m mod SLOTS.
  function automatic int offered_matrices();
    return early_slot >= 0 ? early_slot + 1 : case_matrices;
  endfunction

  function automatic int matrix_turns(int matrix);
    return int'(results[matrix][17:10]);
  endfunction

  function automatic int pairs_of(int matrix, int turn);
    return int'(turn_pairs[matrix * MAX_TURNS + turn]);
  endfunction

  function automatic logic [63:0] est_word(int chip, int matrix, int word);
    return est_words[(chip * MAX_MATRICES + matrix) * WORDS + word];
  endfunction

  function automatic logic [63:0] wm_word(int chip, int matrix, int word);
    if (chip >= case_chips) begin
      return 64'd0;
    end
    return wm_words[(chip * MAX_MATRICES + matrix) * WORDS + word];
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit read_hex(string path);
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    return 1;
  endfunction

  // turn structure of every matrix, from the full sums and the evaluating-turn count

  function automatic void build_turns(int matrix);
    int n;
    int turn;
    int sweep;
    int total;
    int limit;
    bit stopped;
    bit nulls [COLS];
    logic [31:0] null_level;
    int size;
    int rounds;
    int evaluated;
    int p;
    int q;
    int swap_low;
    logic [39:0] alpha;
    logic [39:0] beta;
    logic [39:0] a;
    logic [39:0] b;
    bit done;

    total = matrix_turns(matrix);
    stopped = results[matrix][18];
    limit = params[4][4:0] == 0 ? 1 : int'(params[4][4:0]);
    null_level = params[3];
    for (int c = 0; c < COLS; c++) begin
      nulls[c] = 1'b0;
    end
    n = COLS;
    turn = 0;
    sweep = 1;
    done = 0;
    if (total < 1 || total > turn_stride) begin
      fail($sformatf("matrix %0d has %0d evaluating turns, stride %0d", matrix, total, turn_stride));
      return;
    end

    while (!done) begin
      size = n + (n & 1);
      rounds = size - 1;
      for (int r = 0; r < rounds; r++) begin
        if (turn >= total) begin
          fail($sformatf("matrix %0d: turn model runs past %0d turns", matrix, total));
          return;
        end
        evaluated = 0;
        for (int j = 0; j < size / 2; j++) begin
          if (j == 0) begin
            p = r;
            q = size - 1;
          end else begin
            p = (r + j) % (size - 1);
            q = (r - j + size - 1) % (size - 1);
          end
          if (p >= n || q >= n) begin
            continue;
          end
          if (q < p) begin
            swap_low = p;
            p = q;
            q = swap_low;
          end
          alpha = full_sum(matrix, turn, evaluated, 0);
          beta = full_sum(matrix, turn, evaluated, 1);
          a = alpha < beta ? beta : alpha;
          b = alpha < beta ? alpha : beta;
          nulls[p] = {8'd0, a[39:8]} < {8'd0, null_level};
          nulls[q] = {8'd0, b[39:8]} < {8'd0, null_level};
          evaluated++;
        end
        turn_pairs[matrix * MAX_TURNS + turn] = 4'(evaluated);
        turn++;
      end
      if (turn == total) begin
        done = 1;
      end else if (sweep >= limit) begin
        turn_pairs[matrix * MAX_TURNS + turn] = 4'(n / 2 + (n & 1));
        turn++;
        if (turn != total || !stopped) begin
          fail($sformatf("matrix %0d: final pass does not match the vectors", matrix));
        end
        done = 1;
      end else begin
        n = 0;
        for (int c = 0; c < COLS; c++) begin
          if (!nulls[c]) begin
            n = c + 1;
          end
        end
        if (n < 2) begin
          fail($sformatf("matrix %0d: no active columns left at turn %0d of %0d", matrix, turn, total));
          return;
        end
        sweep++;
      end
    end

    // every line past the modelled pairs must be empty
    for (int t = 0; t < turn_stride; t++) begin
      for (int j = 0; j < 8; j++) begin
        for (int f = 0; f < 4; f++) begin
          if (t < total && j < pairs_of(matrix, t)) begin
            continue;
          end
          for (int chip = 0; chip < case_chips; chip++) begin
            if (local_value(chip, matrix, t, j, f) != 40'd0) begin
              fail($sformatf("matrix %0d turn %0d pair %0d: vector outside the turn model", matrix, t, j));
              return;
            end
          end
        end
      end
    end
  endfunction

  function automatic bit load_case(string name);
    string folder;
    folder = {case_dir, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++) begin
      params[i] = 32'd0;
    end
    for (int i = 0; i < MAX_MATRICES; i++) begin
      results[i] = 32'd0;
    end
    if (!read_hex({folder, "params.hex"})) begin
      return 0;
    end
    $readmemh({folder, "params.hex"}, params);
    case_chips = int'(params[0]);
    case_matrices = int'(params[1]);
    if (matrix_limit > 0 && matrix_limit < case_matrices) begin
      case_matrices = matrix_limit;
    end
    turn_stride = int'(params[6]);
    if (case_chips < 1 || case_chips > MAX_CHIPS || case_matrices < 1 || case_matrices > MAX_MATRICES ||
        turn_stride < 16 || turn_stride > MAX_TURNS) begin
      fail($sformatf("case %s: parameters out of range (chips %0d, matrices %0d, stride %0d)", name,
                     case_chips, case_matrices, turn_stride));
      return 0;
    end
    for (int i = 0; i < MAX_CHIPS * MAX_MATRICES * WORDS; i++) begin
      est_words[i] = 64'd0;
      wm_words[i] = 64'd0;
    end
    for (int i = 0; i < MAX_CHIPS * LOCAL_LINES; i++) begin
      local_sums[i] = 40'd0;
    end
    for (int chip = 0; chip < case_chips; chip++) begin
      string est_path;
      string wm_path;
      string local_path;
      est_path = $sformatf("%sest_%0d.hex", folder, chip);
      wm_path = $sformatf("%swm_%0d.hex", folder, chip);
      local_path = $sformatf("%slocal_%0d.hex", folder, chip);
      if (!read_hex(est_path) || !read_hex(wm_path) || !read_hex(local_path)) begin
        return 0;
      end
      $readmemh(est_path, est_words, chip * MAX_MATRICES * WORDS, (chip * MAX_MATRICES + case_matrices) * WORDS - 1);
      $readmemh(wm_path, wm_words, chip * MAX_MATRICES * WORDS, (chip * MAX_MATRICES + case_matrices) * WORDS - 1);
      $readmemh(local_path, local_sums, chip * LOCAL_LINES, chip * LOCAL_LINES + case_matrices * turn_stride * TURN_LINES - 1);
    end
    if (!read_hex({folder, "result.hex"})) begin
      return 0;
    end
    $readmemh({folder, "result.hex"}, results, 0, case_matrices - 1);
    for (int m = 0; m < case_matrices; m++) begin
      build_turns(m);
    end
    note($sformatf("case %s: %0d chips, %0d matrices, THRESH %0d, NULL_LEVEL %0d, SWEEP_LIMIT %0d, first group %h",
                   name, case_chips, case_matrices, params[2], params[3], params[4], params[5][15:0]));
    return errors == 0;
  endfunction

  // a restart as the bench sees it: every chip drops its slots and numbers matrices from 0 again
  function automatic void note_restart(string cause);
    epoch++;
    restart_cycle = cycle;
    agreed = 0;
    sync_done = 0;
    for (int m = 0; m < MAX_MATRICES; m++) begin
      load_done_at[m] = -1;
    end
    load_matrix = 0;
    load_word = 0;
    wm_matrices = 0;
    wm_frame_words = 0;
    note($sformatf("restart (%s), epoch %0d", cause, epoch));
  endfunction

  function automatic void agree(logic [15:0] group);
    agreements++;
    agreed = 1;
    group_base = group;
    note($sformatf("first group agreed: %h", group));
  endfunction

  function automatic void init_state();
    cycle = 0;
    errors = 0;
    last_progress = 0;
    checks_on = 0;
    run_on = 0;
    core_in_reset = 1;
    core_reset_cycle = 0;
    epoch = 0;
    restart_cycle = 0;
    dut_restarts = 0;
    agreed = 0;
    agreements = 0;
    sync_done = 0;
    group_base = 16'd0;
    group_seen = 0;
    group_last = 16'd0;
    for (int m = 0; m < MAX_MATRICES; m++) begin
      load_done_at[m] = -1;
    end
    load_matrix = 0;
    load_word = 0;
    est_probe_cycles = 0;
    est_gap = 0;
    wm_matrices = 0;
    wm_frame_words = 0;
    wm_hold = 0;
    wm_stall_percent = 0;
    chain_probe = 0;
    load_on_busy_bank = 0;
    turn_slot = -1;
    turn_started_at = -1;
    early_slot = -1;
    position = POS_SINGLE;
    dut_chip = 0;
    model_chips = 1;
    rtt = 3500;
    marker_delay = 256;
    stall_percent = 0;
    seed = 1;
    turn_limit = 0;
    matrix_limit = 0;
    lfsr_state = 32'h1234_5679;
    lead = LEAD_RESET;
    full_rate = 0;
    frame_starts.delete();
    case_chips = 1;
    case_matrices = 0;
    turn_stride = 16;
    case_dir = "tests/cases";
  endfunction

endpackage
