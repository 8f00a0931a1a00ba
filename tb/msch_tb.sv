`timescale 1ns/1ps

module msch_tb;

  localparam int CHANNELS = 8;
  localparam int RING = 1024;
  localparam int HISTORY = 4096;
  localparam int CLASSES = 12;
  localparam int CANDIDATES = 48;
  localparam int BATCH_SLOTS = 64;
  localparam int BATCHES = 8192;
  localparam int EPOCHS = 8192;
  localparam int RECORDS = 65536;
  localparam int CONFIGS = 16;
  localparam int LIVE = 768;

  // two marks are never closer than this many cycles (drained round trip)
  localparam int QUIET = 6;

  // mark to ranks in force, bounds for matching a rank order to its mark
  localparam int RANK_MIN = 8;
  localparam int RANK_MAX = 30;

  // a new configuration is in force at most this many cycles after its write
  localparam int CONFIG_WINDOW = 112;

  localparam int ACT = 0;
  localparam int PRE = 1;
  localparam int RD = 2;
  localparam int WR = 3;

  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int UNKNOWN = 2;

  localparam int NEVER = 32'h3fffffff;

  // loop bounds are variables so that the compiled bench stays small
  int channel_total = CHANNELS;
  int bank_total = 16;
  int source_total = 16;
  int field_total = 10;

  localparam logic [31:0] ID_VALUE = msch_pkg::BLOCK_ID;
  localparam logic [29:0] TIMING0_RESET = {6'd19, 6'd5, 6'd39, 6'd17, 6'd17};
  localparam logic [29:0] TIMING1_RESET = {6'd12, 6'd12, 6'd7, 6'd32, 6'd4};

  // generator modes
  localparam int OFF = 0;
  localparam int RANDOM = 1;
  localparam int HIT = 2;
  localparam int CONFLICT = 3;
  localparam int BURST = 4;
  localparam int SCRIPT = 5;
  localparam int HOLD = 6;
  localparam int MIXED = 7;
  localparam int TURN = 8;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "BENCH FAIL: no core clock period (+period_ns=)");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 10 ns, with a phase that never meets a core edge
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // design ports
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [511:0] req_header = '0;
  logic [511:0] req_mask = '0;
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready;
  logic [383:0] cmd_data;
  logic [511:0] cmd_mask;
  logic [127:0] bank_blocked;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  msch dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_header(req_header),
    .req_mask(req_mask),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_mask(cmd_mask),
    .bank_blocked(bank_blocked),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  msch_apb_master apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // back-end models
  logic [31:0] backend_seed = 32'd1;
  logic [7:0]  ready_percent [CHANNELS];
  logic [9:0]  block_rate [CHANNELS];
  logic [15:0] block_request [CHANNELS];
  logic [15:0] block_hold [CHANNELS];
  logic [7:0]  block_cycles = 8'd20;
  logic        keep_claims = 1'b0;
  logic [59:0] timing_now = {TIMING1_RESET, TIMING0_RESET};
  logic [59:0] timing_alt = {TIMING1_RESET, TIMING0_RESET};
  int backend_commands [CHANNELS];
  int backend_checks [CHANNELS];
  int backend_errors [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : backend
    msch_backend #(.CHANNEL(c)) u_backend (
      .clk(clk),
      .rst_n(rst_n),
      .seed(backend_seed),
      .ready_percent(ready_percent[c]),
      .block_rate(block_rate[c]),
      .block_request(block_request[c]),
      .block_hold(block_hold[c]),
      .block_cycles(block_cycles),
      .keep_claims(keep_claims),
      .timing(timing_now),
      .timing_alt(timing_alt),
      .cmd_valid(cmd_valid[c]),
      .cmd_ready(cmd_ready[c]),
      .cmd_data(cmd_data[48*c +: 48]),
      .cmd_mask(cmd_mask[64*c +: 64]),
      .bank_blocked(bank_blocked[16*c +: 16]),
      .taken(),
      .taken_data(),
      .taken_mask(),
      .taken_row(),
      .taken_cycle(),
      .commands(backend_commands[c]),
      .checks(backend_checks[c]),
      .errors(backend_errors[c])
    );
  end

  // run control
  string test_name = "workload";
  string then_name = "";
  int seed = 1;
  int cyc = 0;
  int errors = 0;
  int checks = 0;
  int skipped = 0;
  int watchdog_cycles = 12000;

  // entries per bank, found from channel 0's intake after the first reset
  int entries = 0;
  int calibration_accepts = 0;
  bit debug = 0;

  // a deliberate fault in what the bench sees, to show that its checks fire
  int corrupt = 0;
  int corrupt_count = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: cycle %0d: %s", cyc, what);
  endtask

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endtask

  // random numbers
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % limit);
  endfunction

  logic [31:0] scenario_state = 32'h1b873593;

  function automatic logic [31:0] scenario_draw();
    scenario_state ^= scenario_state << 13;
    scenario_state ^= scenario_state >> 17;
    scenario_state ^= scenario_state << 5;
    return scenario_state;
  endfunction

  // A write of 1 to 6 to TIMEOUT is held as 7, the drained round trip. Fault 18 keeps it as written, so the
  // bench's register model drifts from the design's.
  function automatic logic [15:0] timeout_stored(input logic [15:0] value);
    if (corrupt == 18)
      return value;
    return (value != 16'd0 && value < 16'd7) ? 16'd7 : value;
  endfunction

  // A write of 0 to 2 to tCCD is held as 3, one burst on the data bus. Fault 19 keeps it as written.
  function automatic logic [29:0] timing1_stored(input logic [29:0] value);
    if (corrupt == 19 || value[5:0] >= 6'd3)
      return value;
    return {value[29:6], 6'd3};
  endfunction

  // configuration as written over APB
  logic [2:0]  reg_cap = 3'd4;
  logic [15:0] reg_timeout = 16'd1024;
  logic [29:0] reg_timing0 = TIMING0_RESET;
  logic [29:0] reg_timing1 = TIMING1_RESET;

  // configuration history: each entry may be in force from .from to .until
  logic [2:0]  config_cap [CONFIGS];
  logic [15:0] config_timeout [CONFIGS];
  logic [59:0] config_timing [CONFIGS];
  int config_from [CONFIGS];
  int config_until [CONFIGS];
  int config_count = 0;

  task automatic config_push(input logic [2:0] cap, input logic [15:0] timeout, input logic [59:0] timing,
                             input int from, input int old_until);
    if (config_count > 0 && config_until[config_count - 1] > old_until)
      config_until[config_count - 1] = old_until;
    if (config_count == CONFIGS) begin
      for (int i = 1; i < CONFIGS; i++) begin
        config_cap[i - 1] = config_cap[i];
        config_timeout[i - 1] = config_timeout[i];
        config_timing[i - 1] = config_timing[i];
        config_from[i - 1] = config_from[i];
        config_until[i - 1] = config_until[i];
      end
      config_count--;
    end
    config_cap[config_count] = cap;
    config_timeout[config_count] = timeout;
    config_timing[config_count] = timing;
    config_from[config_count] = from;
    config_until[config_count] = NEVER;
    config_count++;
  endtask

  function automatic bit config_possible(input int i, input int c);
    return config_from[i] <= c && c <= config_until[i];
  endfunction

  function automatic int cap_max_at(input int lo, input int hi);
    int result;
    result = 0;
    for (int i = 0; i < config_count; i++)
      if (config_from[i] <= hi && config_until[i] >= lo && int'(config_cap[i]) > result)
        result = int'(config_cap[i]);
    return result;
  endfunction

  function automatic bit timing_possible(input int c, input int lsb, input int value);
    for (int i = 0; i < config_count; i++)
      if (config_possible(i, c) && int'(config_timing[i][lsb +: 6]) == value)
        return 1;
    return 0;
  endfunction

  function automatic string timing_values(input int c, input int lsb);
    string text;
    text = "";
    for (int i = 0; i < config_count; i++)
      if (config_possible(i, c))
        text = {text, $sformatf(" %0d", config_timing[i][lsb +: 6])};
    return text;
  endfunction

  // the smaller of every value possibly in force, for the back-end models
  always @(posedge clk) begin
    logic [59:0] low;
    low = config_timing[config_count - 1];
    for (int i = 0; i < config_count; i++)
      if (config_possible(i, cyc) || config_possible(i, cyc - 8))
        for (int f = 0; f < field_total; f++)
          if (config_timing[i][6*f +: 6] < low[6*f +: 6])
            low[6*f +: 6] = config_timing[i][6*f +: 6];
    timing_now <= config_timing[config_count - 1];
    timing_alt <= low;
  end

  // requests
  logic [3:0]  rq_bank [CHANNELS][RING];
  logic [17:0] rq_row [CHANNELS][RING];
  logic [5:0]  rq_column [CHANNELS][RING];
  logic        rq_write [CHANNELS][RING];
  logic [2:0]  rq_qos [CHANNELS][RING];
  logic [15:0] rq_tag [CHANNELS][RING];
  logic [3:0]  rq_source [CHANNELS][RING];
  logic [63:0] rq_mask [CHANNELS][RING];
  int  rq_accept [CHANNELS][RING];
  int  rq_written [CHANNELS][RING];
  int  rq_pick [CHANNELS][RING];
  bit  rq_issued [CHANNELS][RING];
  bit  rq_dead [CHANNELS][RING];
  int  tag_owner [CHANNELS][65536];
  int  next_id [CHANNELS];
  int  accepted [CHANNELS];
  int  issued [CHANNELS];
  int  flushed = 0;

  // requests accepted and not yet taken at the port, per bank, oldest first
  int  pending [CHANNELS][16][32];
  int  pending_count [CHANNELS][16];

  function automatic int outstanding(input int ch);
    int total;
    total = 0;
    for (int b = 0; b < bank_total; b++)
      total += pending_count[ch][b];
    return total;
  endfunction

  // request generators
  int gen_mode [CHANNELS];
  int gen_rate [CHANNELS];
  logic [15:0] gen_banks [CHANNELS];
  logic [15:0] gen_sources [CHANNELS];
  int gen_rows [CHANNELS];
  int gen_write [CHANNELS];
  int gen_left [CHANNELS];
  bit gen_spread [CHANNELS];
  int gen_sequence [CHANNELS];
  logic [17:0] row_base [CHANNELS][16];
  logic [63:0] script [CHANNELS][64];
  int script_head [CHANNELS];
  int turn_bank [CHANNELS];
  bit turn_write [CHANNELS];
  bit turn_pending [CHANNELS];
  int script_tail [CHANNELS];
  int presented [CHANNELS];
  int phase_first_id [CHANNELS];

  function automatic logic [15:0] tag_of(input int ch, input int id);
    logic [31:0] value;
    value = (id * 40503 + ch * 4099 + 12345) & 32'hffff;
    return value[15:0] ^ 16'h5a3c;
  endfunction

  function automatic int pick_bank(input logic [15:0] banks);
    int choice;
    int count;
    count = 0;
    for (int b = 0; b < bank_total; b++)
      count += banks[b];
    if (count == 0)
      return 0;
    choice = below(count);
    for (int b = 0; b < bank_total; b++)
      if (banks[b]) begin
        if (choice == 0)
          return b;
        choice--;
      end
    return 0;
  endfunction

  function automatic int nth_bank(input logic [15:0] banks, input int n);
    int count;
    count = 0;
    for (int b = 0; b < bank_total; b++)
      count += banks[b];
    if (count == 0)
      return 0;
    n = n % count;
    for (int b = 0; b < bank_total; b++)
      if (banks[b]) begin
        if (n == 0)
          return b;
        n--;
      end
    return 0;
  endfunction

  // next header of a channel's generator, or 0 for none this cycle
  function automatic bit next_header(input int ch, output logic [63:0] header);
    logic [3:0] bank;
    logic [17:0] row;
    logic [3:0] source;
    logic write;
    header = {draw(), draw()};
    case (gen_mode[ch])
      MIXED: begin
        // hits in the lower banks fill the cycles between row changes in the upper ones
        logic [15:0] open_banks;
        if (below(100) >= gen_rate[ch])
          return 0;
        open_banks = gen_banks[ch];
        if (gen_spread[ch])
          for (int b = 0; b < bank_total; b++)
            if (pending_count[ch][b] >= entries)
              open_banks[b] = 1'b0;
        if (open_banks == 0)
          return 0;
        bank = 4'(pick_bank(open_banks));
        row = (bank < 8) ? row_base[ch][bank] : row_base[ch][bank] + 18'(below(gen_rows[ch]));
        source = 4'(pick_bank(gen_sources[ch]));
        write = below(100) < gen_write[ch];
      end
      RANDOM, BURST: begin
        if (gen_mode[ch] == BURST) begin
          if (gen_left[ch] == 0)
            return 0;
          bank = 4'(gen_sequence[ch] % 16);
        end else begin
          if (gen_left[ch] == 0 || below(100) >= gen_rate[ch])
            return 0;
          bank = 4'(pick_bank(gen_banks[ch]));
        end
        row = row_base[ch][bank] + 18'(below(gen_rows[ch]));
        source = 4'(pick_bank(gen_sources[ch]));
        write = below(100) < gen_write[ch];
      end
      TURN: begin
        // a stream in gen_banks at their open rows, and on request one command of the other direction in turn_bank
        logic [15:0] open_banks;
        if (turn_pending[ch]) begin
          turn_pending[ch] = 0;
          bank = 4'(turn_bank[ch]);
          write = turn_write[ch];
        end else begin
          if (below(100) >= gen_rate[ch])
            return 0;
          open_banks = gen_banks[ch];
          for (int b = 0; b < bank_total; b++)
            if (pending_count[ch][b] > 0)
              open_banks[b] = 1'b0;
          if (open_banks == 0)
            return 0;
          bank = 4'(pick_bank(open_banks));
          write = !turn_write[ch];
        end
        row = row_base[ch][bank];
        source = bank;
      end
      HIT: begin
        if (gen_left[ch] == 0)
          return 0;
        bank = 4'(nth_bank(gen_banks[ch], gen_sequence[ch]));
        row = row_base[ch][bank] ^ 18'h2aaaa;
        source = bank;
        write = 1'b0;
      end
      CONFLICT: begin
        if (below(100) >= gen_rate[ch])
          return 0;
        bank = 4'(pick_bank(gen_banks[ch]));
        row = row_base[ch][bank] + 18'(gen_sequence[ch] * 7 + 1);
        source = 4'(pick_bank(gen_sources[ch]));
        write = 1'b0;
      end
      SCRIPT: begin
        if (script_head[ch] == script_tail[ch])
          return 0;
        header = script[ch][script_head[ch] % 64];
        script_head[ch]++;
        gen_sequence[ch]++;
        return 1;
      end
      default: return 0;
    endcase
    header[9:6] = bank;
    header[27:10] = row;
    header[28] = write;
    header[51:48] = source;
    gen_sequence[ch]++;
    if (gen_left[ch] > 0)
      gen_left[ch]--;
    return 1;
  endfunction

  task automatic present(input int ch, input logic [63:0] header);
    int id;
    int r;
    logic [63:0] mask;
    id = next_id[ch];
    next_id[ch]++;
    r = id % RING;
    mask = {draw(), draw()};
    header[47:32] = tag_of(ch, id);
    rq_bank[ch][r] = header[9:6];
    rq_row[ch][r] = header[27:10];
    rq_column[ch][r] = header[5:0];
    rq_write[ch][r] = header[28];
    rq_qos[ch][r] = header[31:29];
    rq_tag[ch][r] = header[47:32];
    rq_source[ch][r] = header[51:48];
    rq_mask[ch][r] = mask;
    rq_accept[ch][r] = -1;
    rq_written[ch][r] = -1;
    rq_pick[ch][r] = -1;
    rq_issued[ch][r] = 0;
    rq_dead[ch][r] = 0;
    tag_owner[ch][header[47:32]] = id + 1;
    presented[ch] = id;
    req_valid[ch] <= 1'b1;
    req_header[64*ch +: 64] <= header;
    req_mask[64*ch +: 64] <= mask;
  endtask

  task automatic script_push(input int ch, input int bank, input logic [17:0] row, input int source,
                             input bit write);
    logic [63:0] header;
    header = {scenario_draw(), scenario_draw()};
    header[9:6] = 4'(bank);
    header[27:10] = row;
    header[28] = write;
    header[51:48] = 4'(source);
    script[ch][script_tail[ch] % 64] = header;
    script_tail[ch]++;
  endtask

  task automatic drive_requests(input bit accepted_now [CHANNELS]);
    logic [63:0] header;
    for (int ch = 0; ch < channel_total; ch++) begin
      if (presented[ch] >= 0 && !accepted_now[ch])
        continue;
      presented[ch] = -1;
      if (gen_mode[ch] != OFF && gen_mode[ch] != HOLD && next_header(ch, header))
        present(ch, header);
      else begin
        req_valid[ch] <= 1'b0;
        req_header[64*ch +: 64] <= {draw(), draw()};
        req_mask[64*ch +: 64] <= {draw(), draw()};
      end
    end
  endtask

  // design outputs, taken at mid-cycle
  logic [7:0]   seen_cmd_valid;
  logic [383:0] seen_cmd_data;
  logic [511:0] seen_cmd_mask;
  logic [7:0]   seen_req_ready;

  always @(negedge clk) begin
    seen_cmd_valid = cmd_valid;
    seen_cmd_data = cmd_data;
    seen_cmd_mask = cmd_mask;
    seen_req_ready = req_ready;
  end

  // cycle history
  int   accept_history [CHANNELS][HISTORY];
  logic ready_history [CHANNELS][HISTORY];
  logic [15:0] block_history [CHANNELS][HISTORY];
  int   read_history [CHANNELS][HISTORY];
  bit   pick_valid [CHANNELS][HISTORY];
  logic [47:0] pick_data [CHANNELS][HISTORY];
  int   pick_id [CHANNELS][HISTORY];
  int   pick_appear [CHANNELS][HISTORY];
  int   pick_bank_state [CHANNELS][HISTORY];
  logic [17:0] pick_open_row [CHANNELS][HISTORY];

  // the four latest cycles that were not stalled, newest first
  int   free_cycles [CHANNELS][4];
  bit   stall_history [CHANNELS][HISTORY];
  int   free_total [CHANNELS];
  int   free_history [CHANNELS][HISTORY];

  // reference model position
  int model_cycle = 0;
  bit model_enabled = 0;

  // reset tracking
  bit armed = 0;
  int reset_fall = -1;
  int reset_rise = -1;
  int reset_exit = -1;
  bit in_reset_zone = 1;
  bit zone_ready_low = 0;   // every partition has shown req_ready low since rst_n fell
  int partition_exits = 0;

  // port view of each bank
  int   port_state [CHANNELS][16];
  logic [17:0] port_row [CHANNELS][16];
  int   port_first_after_reset [CHANNELS][16];
  int   port_taken [CHANNELS][4][16];   // cycle of the last command of each kind to each bank at the port
  int   last_port_pick [CHANNELS];

  // spacing measurements on conflict streams
  bit   exact_spacing [CHANNELS];
  int   last_act_pick [CHANNELS][16];
  int   last_pre_pick [CHANNELS][16];
  int   last_column_pick [CHANNELS][16];
  int   last_column_kind [CHANNELS][16];
  int   spacing_checks = 0;

  // figures
  int   hit_phase = 0;
  int   hit_columns [CHANNELS];
  int   hit_first [CHANNELS];
  int   hit_last [CHANNELS];
  int   hit_skip = 16;
  int   burst_phase = 0;
  int   burst_first [CHANNELS];
  int   burst_last [CHANNELS];
  int   burst_count [CHANNELS];


  task automatic clear_history(input int from, input int to);
    for (int c = from; c <= to; c++)
      for (int ch = 0; ch < channel_total; ch++) begin
        accept_history[ch][c % HISTORY] = -1;
        read_history[ch][c % HISTORY] = 0;
        pick_valid[ch][c % HISTORY] = 0;
      end
  endtask

  // blocks that arrived after the previous pick close the bank at the port
  task automatic apply_blocks(input int ch, input int pick);
    int from;
    from = last_port_pick[ch] + 1;
    if (from < pick - HISTORY + 2)
      from = pick - HISTORY + 2;
    for (int c = from; c <= pick; c++)
      for (int b = 0; b < bank_total; b++)
        if (block_history[ch][(c - 1) % HISTORY][b] === 1'b1) begin
          port_state[ch][b] = CLOSED;
          port_first_after_reset[ch][b] = 0;
        end
    last_port_pick[ch] = pick;
  endtask

  function automatic bit waiting_for(input int ch, input int bank, input int pick, input bit any_row,
                                     input logic [17:0] row);
    for (int i = 0; i < pending_count[ch][bank]; i++) begin
      int r;
      r = pending[ch][bank][i] % RING;
      if (rq_pick[ch][r] < 0 && rq_accept[ch][r] >= 0 && rq_accept[ch][r] <= pick - 3 &&
          (any_row ? (port_state[ch][bank] != OPEN || rq_row[ch][r] != port_row[ch][bank])
                   : rq_row[ch][r] == row))
        return 1;
    end
    return 0;
  endfunction

  task automatic remove_pending(input int ch, input int bank, input int id);
    int k;
    k = -1;
    for (int i = 0; i < pending_count[ch][bank]; i++)
      if (pending[ch][bank][i] == id)
        k = i;
    if (k < 0)
      return;
    for (int i = k + 1; i < pending_count[ch][bank]; i++)
      pending[ch][bank][i - 1] = pending[ch][bank][i];
    pending_count[ch][bank]--;
  endtask

  // spacing on single-bank conflict streams, exact against the values in force
  task automatic check_spacing(input int ch, input int kind, input int bank, input int pick, input int id);
    int r;
    if (!exact_spacing[ch])
      return;
    case (kind)
      ACT: begin
        r = id % RING;
        if (last_pre_pick[ch][bank] >= 0 && id >= 0 && rq_accept[ch][r] >= 0 &&
            rq_accept[ch][r] <= last_pre_pick[ch][bank] - 3 && last_pre_pick[ch][bank] > reset_exit) begin
          spacing_checks++;
          expect_true(timing_possible(last_pre_pick[ch][bank], 6, pick - last_pre_pick[ch][bank]),
                      $sformatf("channel %0d bank %0d: PRE to ACT %0d cycles, tRP in force:%s", ch, bank,
                                pick - last_pre_pick[ch][bank], timing_values(last_pre_pick[ch][bank], 6)));
        end
        last_act_pick[ch][bank] = pick;
        last_column_pick[ch][bank] = -1;
      end
      RD: begin
        if (last_act_pick[ch][bank] >= 0 && last_column_pick[ch][bank] < 0) begin
          spacing_checks++;
          expect_true(timing_possible(last_act_pick[ch][bank], 0, pick - last_act_pick[ch][bank]),
                      $sformatf("channel %0d bank %0d: ACT to RD %0d cycles, tRCD in force:%s", ch, bank,
                                pick - last_act_pick[ch][bank], timing_values(last_act_pick[ch][bank], 0)));
        end
        last_column_pick[ch][bank] = pick;
        last_column_kind[ch][bank] = RD;
      end
      PRE: begin
        if (last_act_pick[ch][bank] >= 0 && last_column_pick[ch][bank] >= 0 && id >= 0 &&
            rq_accept[ch][id % RING] + 3 < pick) begin
          int ras;
          int rtp;
          bit match;
          match = 0;
          for (int i = 0; i < config_count; i++)
            if (config_possible(i, last_act_pick[ch][bank]))
              for (int j = 0; j < config_count; j++)
                if (config_possible(j, last_column_pick[ch][bank])) begin
                  ras = last_act_pick[ch][bank] + int'(config_timing[i][17:12]);
                  rtp = last_column_pick[ch][bank] + int'(config_timing[j][47:42]);
                  if (pick == ((ras > rtp) ? ras : rtp))
                    match = 1;
                end
          spacing_checks++;
          expect_true(match, $sformatf("channel %0d bank %0d: PRE at %0d, ACT at %0d, RD at %0d: not the earliest under tRAS and tRTP",
                                       ch, bank, pick, last_act_pick[ch][bank], last_column_pick[ch][bank]));
        end
        last_pre_pick[ch][bank] = pick;
      end
      default: ;
    endcase
  endtask

  // a command taken at the port
  task automatic take_command(input int ch, input int c);
    logic [47:0] data;
    logic [63:0] mask;
    int kind;
    int bank;
    int pick;
    int read;
    int appear;
    int id;
    int r;
    data = seen_cmd_data[48*ch +: 48];
    mask = seen_cmd_mask[64*ch +: 64];
    if (corrupt != 0 && ch == 3 && c > 1500 && corrupt_count == 0 && data[1:0] >= RD) begin
      corrupt_count++;
      case (corrupt)
        1: data[47] = ~data[47];
        2: data[44:41] = data[44:41] + 4'd1;
        3: data[46] = ~data[46];
        4: data[45] = ~data[45];
        5: data[12] = ~data[12];
        8: data[5:2] = data[5:2] + 4'd1;
        6: mask[7] = ~mask[7];
        default: ;
      endcase
    end
    kind = int'(data[1:0]);
    bank = int'(data[5:2]);
    port_taken[ch][kind][bank] = c;
    pick = free_cycles[ch][2];
    read = free_cycles[ch][1];
    appear = free_cycles[ch][0] + 1;
    id = -1;

    apply_blocks(ch, pick);
    pick_bank_state[ch][pick % HISTORY] = port_state[ch][bank];
    pick_open_row[ch][pick % HISTORY] = port_row[ch][bank];

    expect_true(data[40:35] == 0, $sformatf("channel %0d: reserved bits set in %h", ch, data));
    expect_true(kind == WR || mask == 0, $sformatf("channel %0d: mask %h with command %h", ch, mask, data));
    expect_true(block_history[ch][(pick - 1) % HISTORY][bank] !== 1'b1,
                $sformatf("channel %0d: bank %0d picked at %0d although blocked", ch, bank, pick));
    if (port_first_after_reset[ch][bank]) begin
      expect_true(kind == PRE && pick >= reset_exit + 62,
                  $sformatf("channel %0d bank %0d: first command after reset is type %0d picked %0d cycles after reset",
                            ch, bank, kind, pick - reset_exit));
      port_first_after_reset[ch][bank] = 0;
    end

    case (kind)
      ACT: begin
        expect_true(data[34:24] == 0, $sformatf("channel %0d: unused bits in ACT %h", ch, data));
        expect_true(waiting_for(ch, bank, pick, 0, data[23:6]),
                    $sformatf("channel %0d: ACT bank %0d row %h serves no queued request", ch, bank, data[23:6]));
        for (int i = 0; i < pending_count[ch][bank]; i++)
          if (rq_row[ch][pending[ch][bank][i] % RING] == data[23:6] && rq_pick[ch][pending[ch][bank][i] % RING] < 0
              && id < 0)
            id = pending[ch][bank][i];
        port_state[ch][bank] = OPEN;
        port_row[ch][bank] = data[23:6];
      end
      PRE: begin
        expect_true(data[34:6] == 0, $sformatf("channel %0d: unused bits in PRE %h", ch, data));
        expect_true(waiting_for(ch, bank, pick, 1, '0),
                    $sformatf("channel %0d: PRE bank %0d serves no queued request", ch, bank));
        for (int i = 0; i < pending_count[ch][bank]; i++)
          if (rq_pick[ch][pending[ch][bank][i] % RING] < 0 && id < 0)
            id = pending[ch][bank][i];
        port_state[ch][bank] = CLOSED;
      end
      default: begin
        id = tag_owner[ch][data[27:12]] - 1;
        r = (id < 0) ? 0 : id % RING;
        checks++;
        if (id < 0 || rq_issued[ch][r] || rq_dead[ch][r] || rq_accept[ch][r] < 0) begin
          fail($sformatf("channel %0d: command %h matches no queued request", ch, data));
          id = -1;
        end else begin
          expect_true(int'(rq_bank[ch][r]) == bank && rq_column[ch][r] == data[11:6] &&
                      rq_source[ch][r] == data[31:28] && rq_qos[ch][r] == data[34:32] &&
                      rq_write[ch][r] == (kind == WR),
                      $sformatf("channel %0d: command %h differs from its request (bank %0d column %0d source %0d qos %0d write %0d)",
                                ch, data, rq_bank[ch][r], rq_column[ch][r], rq_source[ch][r], rq_qos[ch][r], rq_write[ch][r]));
          if (kind == WR)
            expect_true(mask == rq_mask[ch][r], $sformatf("channel %0d: WR tag %h mask %h, request mask %h",
                                                          ch, data[27:12], mask, rq_mask[ch][r]));
          expect_true(port_state[ch][bank] == OPEN && port_row[ch][bank] == rq_row[ch][r],
                      $sformatf("channel %0d: column command tag %h to bank %0d, request row %h, open row %h (state %0d)",
                                ch, data[27:12], bank, rq_row[ch][r], port_row[ch][bank], port_state[ch][bank]));
          expect_true(rq_accept[ch][r] <= pick - 3,
                      $sformatf("channel %0d: tag %h picked at %0d, accepted at %0d", ch, data[27:12], pick, rq_accept[ch][r]));

          // one source, one address: arrival order
          for (int i = 0; i < pending_count[ch][bank]; i++) begin
            int o;
            o = pending[ch][bank][i] % RING;
            if (pending[ch][bank][i] < id && rq_source[ch][o] == rq_source[ch][r] && rq_row[ch][o] == rq_row[ch][r] &&
                rq_column[ch][o] == rq_column[ch][r])
              fail($sformatf("channel %0d: tag %h issued ahead of older tag %h of the same source and address",
                             ch, rq_tag[ch][r], rq_tag[ch][o]));
          end
          checks++;

          rq_issued[ch][r] = 1;
          rq_pick[ch][r] = pick;
          remove_pending(ch, bank, id);
          issued[ch]++;
          read_history[ch][read % HISTORY] = bank + 1;

          if (hit_phase && id >= phase_first_id[ch]) begin
            hit_columns[ch]++;
            if (hit_columns[ch] == hit_skip)
              hit_first[ch] = appear;
            hit_last[ch] = appear;
          end
        end
      end
    endcase

    check_spacing(ch, kind, bank, pick, id);

    if (pick > reset_exit) begin
      pick_valid[ch][pick % HISTORY] = 1;
      pick_data[ch][pick % HISTORY] = data;
      pick_id[ch][pick % HISTORY] = (kind >= RD) ? id : -1;
      pick_appear[ch][pick % HISTORY] = appear;
    end
  endtask

  // reset zone bookkeeping
  task automatic enter_reset_zone();
    in_reset_zone = 1;
    zone_ready_low = 0;
    reset_fall = cyc;
  endtask

  task automatic leave_reset_zone(input int exit_cycle);
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 0; b < bank_total; b++) begin
        for (int i = 0; i < pending_count[ch][b]; i++) begin
          int r;
          r = pending[ch][b][i] % RING;
          rq_dead[ch][r] = 1;
          flushed++;
        end
        pending_count[ch][b] = 0;
        port_state[ch][b] = UNKNOWN;
        port_first_after_reset[ch][b] = 1;
        last_act_pick[ch][b] = -1;
        last_pre_pick[ch][b] = -1;
        last_column_pick[ch][b] = -1;
      end
      last_port_pick[ch] = exit_cycle;
    end
    if (reset_exit >= 0)
      clear_history(model_cycle, exit_cycle - 1);
    reset_exit = exit_cycle;
    in_reset_zone = 0;
    partition_exits++;
    model_reset(exit_cycle);
  endtask

  // per-cycle sampling
  task automatic monitor(input int c);
    bit accepted_now [CHANNELS];
    for (int ch = 0; ch < channel_total; ch++)
      accepted_now[ch] = 0;

    // resets at the port
    if (rst_n !== 1'b1) begin
      if (!in_reset_zone)
        enter_reset_zone();
      reset_rise = -1;
    end else if (in_reset_zone && reset_rise < 0)
      reset_rise = c;
    // a reset of a few edges reaches the partitions after rst_n has risen again
    if (in_reset_zone && seen_req_ready === 8'h00)
      zone_ready_low = 1;

    if (in_reset_zone && reset_rise >= 0 && zone_ready_low && seen_req_ready === 8'hff) begin
      if (!armed)
        armed = 1;
      expect_true(c - reset_rise <= 10, $sformatf("partitions left reset %0d cycles after rst_n rose", c - reset_rise));
      leave_reset_zone(c);
    end else if (in_reset_zone && reset_rise >= 0 && c - reset_rise > 10 && armed) begin
      fail($sformatf("req_ready %b, partitions still in reset %0d cycles after rst_n rose", seen_req_ready, c - reset_rise));
      leave_reset_zone(c);
    end

    // in reset: nothing accepted, nothing issued
    if (armed && in_reset_zone && reset_fall >= 0 && c >= reset_fall + 7 && (reset_rise < 0 || c <= reset_rise + 2)) begin
      expect_true(seen_req_ready === 8'h00, $sformatf("req_ready %b during reset", seen_req_ready));
      expect_true(seen_cmd_valid === 8'h00, $sformatf("cmd_valid %b during reset", seen_cmd_valid));
    end

    for (int ch = 0; ch < channel_total; ch++) begin
      bit stalled;
      logic valid;
      valid = seen_cmd_valid[ch];
      if (armed && !in_reset_zone)
        expect_true(valid !== 1'bx && valid !== 1'bz && seen_req_ready[ch] !== 1'bx,
                    $sformatf("channel %0d: unknown cmd_valid or req_ready", ch));
      stalled = armed && valid === 1'b1 && cmd_ready[ch] !== 1'b1;
      if (armed && valid === 1'b1 && cmd_ready[ch] === 1'b1)
        take_command(ch, c);
      stall_history[ch][c % HISTORY] = stalled;
      free_total[ch] += !stalled;
      free_history[ch][c % HISTORY] = free_total[ch];
      if (!stalled) begin
        free_cycles[ch][3] = free_cycles[ch][2];
        free_cycles[ch][2] = free_cycles[ch][1];
        free_cycles[ch][1] = free_cycles[ch][0];
        free_cycles[ch][0] = c;
      end

      ready_history[ch][c % HISTORY] = seen_req_ready[ch];
      block_history[ch][c % HISTORY] = bank_blocked[16*ch +: 16];
      accept_history[ch][c % HISTORY] = -1;
      if (req_valid[ch] === 1'b1 && seen_req_ready[ch] === 1'b1 && presented[ch] >= 0) begin
        int id;
        int r;
        id = presented[ch];
        r = id % RING;
        accepted_now[ch] = 1;
        if (armed) begin
          rq_accept[ch][r] = c;
          accept_history[ch][c % HISTORY] = id;
          pending[ch][rq_bank[ch][r]][pending_count[ch][rq_bank[ch][r]]] = id;
          pending_count[ch][rq_bank[ch][r]]++;
          accepted[ch]++;
          if (ch == 0 && entries == 0 && !in_reset_zone)
            calibration_accepts++;
          if (burst_phase && gen_mode[ch] == BURST) begin
            if (burst_count[ch] == 0)
              burst_first[ch] = c;
            burst_last[ch] = c;
            burst_count[ch]++;
          end
        end else begin
          rq_dead[ch][r] = 1;
          flushed++;
        end
      end
    end

    drive_requests(accepted_now);
  endtask

  // reference model: intake, marks and ranks, advanced behind the port

  int buffer_ids [CHANNELS][8];
  int buffer_count [CHANNELS];
  int occupied [CHANNELS][16];
  int live_ids [CHANNELS][LIVE];
  int live_count [CHANNELS];

  // batch records
  int batch_count = 0;
  int batch_base = 0;
  int batch_first [BATCHES];
  int batch_lo [BATCHES];
  int batch_hi [BATCHES];
  bit batch_gap [BATCHES];
  bit batch_unknown [BATCHES];
  bit batch_drained [BATCHES];
  bit batch_timed_out [BATCHES];
  int batch_cap_max [BATCHES];
  int batch_marked_issues [BATCHES];
  int class_count [BATCH_SLOTS];
  bit class_alive [BATCH_SLOTS][CLASSES];
  int class_lo [BATCH_SLOTS][CLASSES];
  int class_hi [BATCH_SLOTS][CLASSES];
  logic [63:0] class_signature [BATCH_SLOTS][CLASSES];
  logic [3:0] class_rank [BATCH_SLOTS][CLASSES][16];
  bit marks [4][CLASSES][CHANNELS][RING];

  // scratch mark set
  int scratch_channel [CHANNELS * LIVE];
  int scratch_slot [CHANNELS * LIVE];
  int scratch_size;
  logic [63:0] scratch_signature;
  int scratch_max [16];
  int scratch_total [16];

  // epoch records
  int epoch_count = 0;
  int epoch_base = 0;
  int epoch_first [EPOCHS];
  bit epoch_gap [EPOCHS];
  int epoch_batch_low [EPOCHS];
  int epoch_batch_high [EPOCHS];
  int candidate_count [BATCH_SLOTS];
  bit candidate_alive [BATCH_SLOTS][CANDIDATES];
  int candidate_batch [BATCH_SLOTS][CANDIDATES];
  int candidate_batch_low [BATCH_SLOTS][CANDIDATES];
  logic [3:0] candidate_rank [BATCH_SLOTS][CANDIDATES][16];
  int observed_rank [BATCH_SLOTS][16];

  // timeline
  bit timeline_started = 0;
  int last_pick = 0;
  bit current_parity = 0;
  bit current_epoch = 0;
  int batch_flips = 0;
  int epoch_flips = 0;
  int gaps = 0;
  int timeout_batches = 0;
  int drained_batches = 0;
  int mark_checks = 0;
  int timeout_period_low = NEVER;
  int timeout_period_high = -1;
  int timeout_periods = 0;
  int timeout_periods_open = 0;
  int written_bank [CHANNELS];
  int release_cycle [CHANNELS][16];
  int intake_in_row_change = 0;
  int slot_reuse_at_once = 0;
  int tracked_ids [3];
  int tracked_batch [3];
  bit tracked_marked [3];
  int winner_checks = 0;
  int winner_undecided = 0;
  int rank_checks = 0;

  bit epoch_unknown [EPOCHS];

  // batch parity at every pick against batches exactly period_value cycles apart (phase and first parity open)
  int period_value = 0;
  int period_from = NEVER;
  int period_to = NEVER;
  bit period_alive [2][8];
  int period_picks = 0;
  bit period_failed = 0;

  // no batch may start from steady_from to steady_to, so every pick there shows one parity
  int steady_from = NEVER;
  int steady_to = NEVER;
  int steady_parity = -1;
  int steady_picks = 0;
  int steady_flip = -1;

  // per batch and source and bank: marked issues, oldest unmarked and youngest marked
  int segment_marked [CHANNELS][16][16];
  int segment_oldest_unmarked [CHANNELS][16][16];
  int segment_youngest_marked [CHANNELS][16][16];

  // pick records for the turnover figure
  int record_count = 0;
  int batch_at_last_pick = -1;
  int epoch_at_last_pick = -1;
  int turnover_from = 0;
  int turnover_to = NEVER;
  int record_appear [RECORDS];
  int record_channel [RECORDS];
  int record_batch [RECORDS];
  int record_epoch [RECORDS];
  bit record_marked [RECORDS];

  task automatic model_reset(input int exit_cycle);
    model_cycle = exit_cycle;
    for (int ch = 0; ch < channel_total; ch++) begin
      buffer_count[ch] = 0;
      live_count[ch] = 0;
      for (int b = 0; b < bank_total; b++)
        occupied[ch][b] = 0;
    end
    timeline_started = 0;
    order_reset(exit_cycle);
    batch_base = batch_count;
    epoch_base = epoch_count;
  endtask

  // cycles that every channel's port has fully reported
  function automatic int horizon();
    int result;
    result = cyc;
    for (int ch = 0; ch < channel_total; ch++)
      if (free_cycles[ch][2] - 1 < result)
        result = free_cycles[ch][2] - 1;
    if (in_reset_zone && reset_fall - 1 < result)
      result = reset_fall - 1;
    return result;
  endfunction

  task automatic intake_step(input int ch, input int c);
    int slot;
    int head;
    int bank;
    slot = c % HISTORY;
    written_bank[ch] = -1;
    checks++;
    if (ready_history[ch][slot] !== (buffer_count[ch] <= 1))
      fail($sformatf("channel %0d: req_ready %b with %0d requests in the intake buffer", ch,
                     ready_history[ch][slot], buffer_count[ch]));

    if (buffer_count[ch] > 0) begin
      head = buffer_ids[ch][0];
      bank = int'(rq_bank[ch][head % RING]);
      if (occupied[ch][bank] < entries) begin
        rq_written[ch][head % RING] = c;
        written_bank[ch] = bank;
        if (occupied[ch][bank] == entries - 1 && release_cycle[ch][bank] == c - 1)
          slot_reuse_at_once++;
        occupied[ch][bank]++;
        for (int i = 1; i < buffer_count[ch]; i++)
          buffer_ids[ch][i - 1] = buffer_ids[ch][i];
        buffer_count[ch]--;
        if (live_count[ch] < LIVE) begin
          live_ids[ch][live_count[ch]] = head;
          live_count[ch]++;
        end else
          fail("model: too many live requests");
      end
    end

    if (read_history[ch][slot] > 0) begin
      bank = read_history[ch][slot] - 1;
      if (occupied[ch][bank] == 0)
        fail($sformatf("channel %0d: SRAM read of bank %0d with no occupied slot", ch, bank));
      else begin
        if (occupied[ch][bank] == entries)
          release_cycle[ch][bank] = c;
        occupied[ch][bank]--;
      end
    end

    if (accept_history[ch][slot] >= 0) begin
      if (buffer_count[ch] < 8) begin
        buffer_ids[ch][buffer_count[ch]] = accept_history[ch][slot];
        buffer_count[ch]++;
      end
      if (buffer_count[ch] > 2)
        fail($sformatf("channel %0d: request accepted with the intake buffer full", ch));
    end
  endtask

  task automatic compact_live(input int c);
    for (int ch = 0; ch < channel_total; ch++) begin
      int kept;
      kept = 0;
      for (int i = 0; i < live_count[ch]; i++) begin
        int r;
        r = live_ids[ch][i] % RING;
        if (!rq_dead[ch][r] && (rq_pick[ch][r] < 0 || rq_pick[ch][r] >= c - 400 || rq_pick[ch][r] >= last_pick)) begin
          live_ids[ch][kept] = live_ids[ch][i];
          kept++;
        end
      end
      live_count[ch] = kept;
    end
  endtask

  // marks that a mark in cycle m would set, into the scratch set
  task automatic marks_at(input int m, input int cap);
    int count [16][16];
    int load [16][16];
    scratch_size = 0;
    scratch_signature = 64'h0;
    for (int s = 0; s < source_total; s++) begin
      scratch_max[s] = 0;
      scratch_total[s] = 0;
    end
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 0; b < bank_total; b++)
        for (int s = 0; s < source_total; s++) begin
          count[b][s] = 0;
          load[b][s] = 0;
        end
      for (int i = 0; i < live_count[ch]; i++) begin
        int r;
        int b;
        int s;
        r = live_ids[ch][i] % RING;
        if (rq_dead[ch][r] || rq_written[ch][r] < 0 || rq_written[ch][r] > m - 1)
          continue;
        if (rq_pick[ch][r] >= 0 && rq_pick[ch][r] < m)
          continue;
        b = int'(rq_bank[ch][r]);
        s = int'(rq_source[ch][r]);
        if (count[b][s] < cap && rq_pick[ch][r] != m) begin
          load[b][s]++;
          scratch_channel[scratch_size] = ch;
          scratch_slot[scratch_size] = r;
          scratch_size++;
          scratch_signature = scratch_signature * 64'd1000003 + 64'(ch * RING + r + 1);
        end
        count[b][s]++;
      end
      for (int s = 0; s < source_total; s++)
        for (int b = 0; b < bank_total; b++) begin
          if (load[b][s] > scratch_max[s])
            scratch_max[s] = load[b][s];
          scratch_total[s] += load[b][s];
        end
    end
  endtask

  // shortest job first: largest bank load, then total, then source index
  task automatic rank_order(output logic [3:0] rank [16]);
    for (int s = 0; s < source_total; s++) begin
      int position;
      position = 0;
      for (int o = 0; o < source_total; o++)
        if (scratch_max[o] < scratch_max[s] ||
            (scratch_max[o] == scratch_max[s] && (scratch_total[o] < scratch_total[s] ||
                                                  (scratch_total[o] == scratch_total[s] && o < s))))
          position++;
      rank[s] = 4'(position);
    end
  endtask

  task automatic add_class(input int k, input int m, input int cap);
    int slot;
    int found;
    logic [3:0] rank [16];
    slot = k % BATCH_SLOTS;
    marks_at(m, cap);
    found = -1;
    for (int i = 0; i < class_count[slot]; i++)
      if (class_signature[slot][i] == scratch_signature)
        found = i;
    if (found >= 0) begin
      if (m < class_lo[slot][found])
        class_lo[slot][found] = m;
      if (m > class_hi[slot][found])
        class_hi[slot][found] = m;
      return;
    end
    if (class_count[slot] == CLASSES) begin
      batch_unknown[k] = 1;
      return;
    end
    found = class_count[slot];
    if (debug) begin
      string text;
      text = "";
      for (int s = 0; s < source_total; s++)
        text = {text, $sformatf(" %0d/%0d", scratch_max[s], scratch_total[s])};
      $display("  batch %0d class %0d: mark at %0d, cap %0d, loads%s", k, found, m, cap, text);
    end
    class_count[slot]++;
    class_alive[slot][found] = 1;
    class_lo[slot][found] = m;
    class_hi[slot][found] = m;
    class_signature[slot][found] = scratch_signature;
    rank_order(rank);
    for (int s = 0; s < source_total; s++)
      class_rank[slot][found][s] = rank[s];
    for (int ch = 0; ch < channel_total; ch++)
      for (int r = 0; r < RING; r++)
        marks[k % 4][found][ch][r] = 0;
    for (int i = 0; i < scratch_size; i++)
      marks[k % 4][found][scratch_channel[i]][scratch_slot[i]] = 1;
  endtask

  // the previous batch ended at a mark in [lo, hi]: by drain or by timeout
  task automatic check_batch_end(input int k, input int lo, input int hi);
    int slot;
    bit drain_possible;
    bit timeout_possible;
    bit at_once_possible;
    bit within_timeout;
    slot = k % BATCH_SLOTS;
    drain_possible = 0;
    timeout_possible = 0;
    at_once_possible = 0;
    within_timeout = 0;
    for (int i = 0; i < class_count[slot]; i++) begin
      int last_marked;
      if (!class_alive[slot][i])
        continue;
      last_marked = -1;
      for (int ch = 0; ch < channel_total; ch++)
        for (int j = 0; j < live_count[ch]; j++) begin
          int r;
          r = live_ids[ch][j] % RING;
          if (marks[k % 4][i][ch][r]) begin
            if (rq_pick[ch][r] < 0)
              last_marked = NEVER;
            else if (rq_pick[ch][r] > last_marked)
              last_marked = rq_pick[ch][r];
          end
        end
      if (last_marked < hi)
        drain_possible = 1;
      for (int n = 0; n < config_count; n++) begin
        int timeout;
        timeout = int'(config_timeout[n]);
        if (config_from[n] > hi || config_until[n] < class_lo[slot][i])
          continue;
        if (timeout == 0) begin
          within_timeout = 1;
          continue;
        end
        if (lo - class_hi[slot][i] <= timeout + 1)
          within_timeout = 1;
        if (hi - class_lo[slot][i] >= timeout - 1 && lo - class_hi[slot][i] <= timeout + 1)
          timeout_possible = 1;

        // a timeout that takes force below the running count starts a batch at once
        if (hi - class_lo[slot][i] >= timeout - 1 && hi >= config_from[n] && lo <= config_from[n] + CONFIG_WINDOW + 2)
          at_once_possible = 1;
      end
    end
    if (batch_unknown[k]) begin
      skipped++;
      if (debug)
        $display("skip: batch %0d marks unknown", k);
      return;
    end
    checks++;
    if (!drain_possible && !timeout_possible && !at_once_possible)
      fail($sformatf("a batch started (mark in %0d..%0d) while marked requests of the batch marked in %0d..%0d were queued, before its timeout",
                     lo, hi, class_lo[slot][0], class_hi[slot][0]));
    checks++;
    if (!within_timeout && !drain_possible)
      fail($sformatf("batch marked in %0d..%0d lasted until %0d, beyond its timeout", class_lo[slot][0], class_hi[slot][0], lo));
    batch_drained[k] = drain_possible && !timeout_possible && !at_once_possible;
    batch_timed_out[k] = (timeout_possible || at_once_possible) && !drain_possible;

    // The classes still alive are alternatives for the one mark that started batch k. Its period is measured only
    // when they all place that mark in the same cycle, because two classes a cycle apart are one mark whose cycle no
    // pick has decided, not two marks.
    if (batch_timed_out[k] && timeout_possible && class_count[slot] > 0 && lo == hi) begin
      int start;
      bit known;
      start = -1;
      known = 1;
      for (int i = 0; i < class_count[slot]; i++)
        if (class_alive[slot][i]) begin
          if (class_lo[slot][i] != class_hi[slot][i] || (start >= 0 && class_lo[slot][i] != start))
            known = 0;
          start = class_lo[slot][i];
        end
      if (known && start >= 0) begin
        timeout_periods++;
        if (lo - start < timeout_period_low)
          timeout_period_low = lo - start;
        if (lo - start > timeout_period_high)
          timeout_period_high = lo - start;
        if (debug)
          $display("batch %0d: timed out %0d cycles after its mark in %0d", k, lo - start, start);
      end else begin
        timeout_periods_open++;
        if (debug)
          $display("batch %0d: timed out at %0d, its mark in one of several cycles", k, lo);
      end
    end
    if (batch_drained[k])
      drained_batches++;
    if (batch_timed_out[k])
      timeout_batches++;
  endtask

  task automatic new_batch(input int first, input int lo, input int hi, input bit gap, input bit carry);
    int k;
    int slot;
    k = batch_count;
    batch_count++;
    if (batch_count >= BATCHES) begin
      fail("model: too many batches");
      batch_count = BATCHES - 1;
    end
    slot = k % BATCH_SLOTS;
    batch_first[k] = first;
    batch_lo[k] = lo;
    batch_hi[k] = hi;
    batch_gap[k] = gap;
    batch_unknown[k] = 0;
    batch_drained[k] = 0;
    batch_timed_out[k] = 0;
    batch_marked_issues[k] = 0;
    batch_cap_max[k] = cap_max_at(lo, hi);
    class_count[slot] = 0;

    if (debug)
      $display("batch %0d: first pick %0d, mark in %0d..%0d%s", k, first, lo, hi, gap ? ", gap" : "");
    if (k > batch_base && !gap && !batch_gap[k - 1])
      check_batch_end(k - 1, lo, hi);
    if (k > batch_base && !gap)
      batch_flips++;
    if (gap)
      gaps++;

    if (carry && k > batch_base) begin
      int previous;
      previous = (k - 1) % BATCH_SLOTS;
      if (batch_unknown[k - 1])
        batch_unknown[k] = 1;
      for (int i = 0; i < class_count[previous]; i++)
        if (class_alive[previous][i] && class_count[slot] < CLASSES) begin
          int n;
          n = class_count[slot];
          class_count[slot]++;
          class_alive[slot][n] = 1;
          class_lo[slot][n] = class_lo[previous][i];
          class_hi[slot][n] = class_hi[previous][i];
          class_signature[slot][n] = class_signature[previous][i];
          for (int s = 0; s < source_total; s++)
            class_rank[slot][n][s] = class_rank[previous][i][s];
          for (int ch = 0; ch < channel_total; ch++)
            for (int r = 0; r < RING; r++)
              marks[k % 4][n][ch][r] = marks[(k - 1) % 4][i][ch][r];
          if (batch_cap_max[k - 1] > batch_cap_max[k])
            batch_cap_max[k] = batch_cap_max[k - 1];
        end
    end

    for (int m = lo; m <= hi && !batch_unknown[k]; m++)
      for (int n = 0; n < config_count; n++) begin
        bit repeated;
        if (!config_possible(n, m))
          continue;
        repeated = 0;
        for (int o = 0; o < n; o++)
          if (config_possible(o, m) && config_cap[o] == config_cap[n])
            repeated = 1;
        if (!repeated)
          add_class(k, m, int'(config_cap[n]));
      end

    for (int ch = 0; ch < channel_total; ch++)
      for (int s = 0; s < source_total; s++)
        for (int b = 0; b < bank_total; b++) begin
          segment_marked[ch][s][b] = 0;
          segment_oldest_unmarked[ch][s][b] = NEVER;
          segment_youngest_marked[ch][s][b] = -1;
        end
  endtask

  task automatic add_candidate(input int j, input int batch_low, input int batch, input logic [3:0] rank [16]);
    int slot;
    slot = j % BATCH_SLOTS;
    for (int i = 0; i < candidate_count[slot]; i++) begin
      bit same;
      same = 1;
      for (int s = 0; s < source_total; s++)
        if (candidate_rank[slot][i][s] != rank[s])
          same = 0;
      if (same) begin
        if (batch > candidate_batch[slot][i])
          candidate_batch[slot][i] = batch;
        if (batch_low < candidate_batch_low[slot][i])
          candidate_batch_low[slot][i] = batch_low;
        return;
      end
    end
    if (candidate_count[slot] == CANDIDATES)
      return;
    candidate_alive[slot][candidate_count[slot]] = 1;
    candidate_batch[slot][candidate_count[slot]] = batch;
    candidate_batch_low[slot][candidate_count[slot]] = batch_low;
    for (int s = 0; s < source_total; s++)
      candidate_rank[slot][candidate_count[slot]][s] = rank[s];
    candidate_count[slot]++;
  endtask

  task automatic new_epoch(input int first, input int lo, input int hi, input bit gap, input bit carry,
                           input bit from_reset);
    int j;
    int slot;
    logic [3:0] rank [16];
    j = epoch_count;
    epoch_count++;
    if (epoch_count >= EPOCHS) begin
      fail("model: too many epochs");
      epoch_count = EPOCHS - 1;
    end
    slot = j % BATCH_SLOTS;
    if (debug)
      $display("epoch %0d: first pick %0d, update in %0d..%0d%s", j, first, lo, hi, gap ? ", gap" : "");
    epoch_first[j] = first;
    epoch_gap[j] = gap;
    candidate_count[slot] = 0;
    for (int s = 0; s < source_total; s++)
      observed_rank[slot][s] = -1;
    if (j > epoch_base && !gap)
      epoch_flips++;
    // an epoch that carries the orders of one left unchecked is left unchecked too
    epoch_unknown[j] = carry && j > epoch_base && epoch_unknown[j - 1];
    if (epoch_unknown[j]) begin
      epoch_batch_low[j] = -1;
      epoch_batch_high[j] = -1;
      skipped++;
      return;
    end

    if (from_reset) begin
      for (int s = 0; s < source_total; s++)
        rank[s] = 4'(s);
      add_candidate(j, -1, -1, rank);
    end
    if (carry && j > epoch_base) begin
      int previous;
      previous = (j - 1) % BATCH_SLOTS;
      for (int i = 0; i < candidate_count[previous]; i++)
        if (candidate_alive[previous][i]) begin
          for (int s = 0; s < source_total; s++)
            rank[s] = candidate_rank[previous][i][s];
          add_candidate(j, candidate_batch_low[previous][i], candidate_batch[previous][i], rank);
        end
    end

    // marks whose ranks can come into force in [lo, hi]
    for (int k = batch_count - 1; k >= batch_base && k >= batch_count - BATCH_SLOTS + 1; k--) begin
      int bslot;
      bslot = k % BATCH_SLOTS;
      if (batch_hi[k] < lo - RANK_MAX || batch_lo[k] > hi - RANK_MIN)
        continue;
      if (batch_unknown[k]) begin
        candidate_count[slot] = CANDIDATES;
        break;
      end
      for (int i = 0; i < class_count[bslot]; i++)
        if (class_alive[bslot][i] && class_hi[bslot][i] >= lo - RANK_MAX && class_lo[bslot][i] <= hi - RANK_MIN) begin
          for (int s = 0; s < source_total; s++)
            rank[s] = class_rank[bslot][i][s];
          add_candidate(j, k, k, rank);
        end
    end

    checks++;
    if (candidate_count[slot] == 0)
      fail($sformatf("rank epoch changed (in force from %0d..%0d) with no mark %0d to %0d cycles before",
                     lo + 1, hi + 1, RANK_MIN, RANK_MAX));
    if (candidate_count[slot] == CANDIDATES) begin
      candidate_count[slot] = 0;
      epoch_unknown[j] = 1;
      skipped++;
      if (debug)
        $display("skip: epoch %0d has too many candidate orders", j);
    end
    epoch_batch_low[j] = -1;
    epoch_batch_high[j] = -1;
    if (debug)
      for (int i = 0; i < candidate_count[slot]; i++) begin
        string text;
        text = "";
        for (int s = 0; s < source_total; s++)
          text = {text, $sformatf(" %0d", candidate_rank[slot][i][s])};
        $display("  candidate %0d from batches %0d..%0d:%s", i, candidate_batch_low[slot][i], candidate_batch[slot][i], text);
      end
  endtask

  task automatic settle_epoch(input int j);
    int slot;
    slot = j % BATCH_SLOTS;
    epoch_batch_low[j] = NEVER;
    epoch_batch_high[j] = -1;
    for (int i = 0; i < candidate_count[slot]; i++)
      if (candidate_alive[slot][i]) begin
        if (candidate_batch_low[slot][i] < epoch_batch_low[j])
          epoch_batch_low[j] = candidate_batch_low[slot][i];
        if (candidate_batch[slot][i] > epoch_batch_high[j])
          epoch_batch_high[j] = candidate_batch[slot][i];
      end
  endtask

  // rank of a source seen in a pick of epoch j
  task automatic observe_rank(input int j, input int source, input int rank, input int ch, input int c);
    int slot;
    int alive;
    slot = j % BATCH_SLOTS;
    rank_checks++;
    checks++;
    if (observed_rank[slot][source] >= 0 && observed_rank[slot][source] != rank)
      fail($sformatf("channel %0d: source %0d has rank %0d, another command of the same epoch had %0d",
                     ch, source, rank, observed_rank[slot][source]));
    for (int s = 0; s < source_total; s++)
      if (s != source && observed_rank[slot][s] == rank)
        fail($sformatf("channel %0d: sources %0d and %0d share rank %0d in one epoch", ch, source, s, rank));
    observed_rank[slot][source] = rank;
    if (candidate_count[slot] == 0)
      return;
    alive = 0;
    for (int i = 0; i < candidate_count[slot]; i++) begin
      if (candidate_alive[slot][i] && int'(candidate_rank[slot][i][source]) != rank)
        candidate_alive[slot][i] = 0;
      alive += candidate_alive[slot][i];
    end
    if (alive == 0) begin
      string text;
      text = "";
      for (int s = 0; s < source_total; s++)
        text = {text, $sformatf(" %0d", observed_rank[slot][s])};
      fail($sformatf("channel %0d: ranks of the epoch in force from %0d follow shortest job first from no recent mark; seen by source:%s",
                     ch, epoch_first[j], text));
      candidate_count[slot] = 0;
    end
  endtask

  // an entry is in the state from which a winner picked in cycle c was chosen
  function automatic bit valid_before(input int ch, input int r, input int c);
    return !rq_dead[ch][r] && rq_written[ch][r] >= 0 && rq_written[ch][r] <= c - 2 &&
           (rq_pick[ch][r] < 0 || rq_pick[ch][r] >= c - 1);
  endfunction

  // rank of a source in epoch j, -1 while unknown
  function automatic int rank_of(input int j, input int source);
    return observed_rank[j % BATCH_SLOTS][source];
  endfunction

  // first of two entries in a bank picker's order, given their marks; -1 when the ranks are unknown
  function automatic int bank_order(input int j, input int ch, input int a, input int b, input bit mark_a, input bit mark_b,
                                    input bit hit_a, input bit hit_b);
    int rank_a;
    int rank_b;
    if (mark_a != mark_b)
      return mark_a ? a : b;
    if (hit_a != hit_b)
      return hit_a ? a : b;
    rank_a = rank_of(j, int'(rq_source[ch][a]));
    rank_b = rank_of(j, int'(rq_source[ch][b]));
    if (rq_source[ch][a] != rq_source[ch][b]) begin
      if (rank_a < 0 || rank_b < 0)
        return -1;
      if (rank_a != rank_b)
        return (rank_a < rank_b) ? a : b;
    end
    return (rq_written[ch][a] < rq_written[ch][b] || (rq_written[ch][a] == rq_written[ch][b] && a < b)) ? a : b;
  endfunction

  // the bank winner behind a pick, under the marks of class i; 0 when it contradicts the pick
  function automatic bit winner_fits(input int ch, input int c, input int k, input int i, input int j, output string why);
    logic [47:0] data;
    int kind;
    int bank;
    int id;
    int state;
    logic [17:0] open_row;
    int best;
    bit best_mark;
    bit any_marked;
    data = pick_data[ch][c % HISTORY];
    kind = int'(data[1:0]);
    bank = int'(data[5:2]);
    id = pick_id[ch][c % HISTORY];
    state = pick_bank_state[ch][c % HISTORY];
    open_row = pick_open_row[ch][c % HISTORY];
    why = "";

    any_marked = 0;
    best = -1;
    best_mark = 0;
    for (int n = 0; n < live_count[ch]; n++) begin
      int r;
      bit hit;
      bit mark;
      r = live_ids[ch][n] % RING;
      if (int'(rq_bank[ch][r]) != bank || !valid_before(ch, r, c))
        continue;
      mark = marks[k % 4][i][ch][r];
      hit = state == OPEN && rq_row[ch][r] == open_row;
      any_marked |= mark;
      if (best < 0) begin
        best = r;
        best_mark = mark;
      end else begin
        int first;
        first = bank_order(j, ch, best, r, best_mark, mark, state == OPEN && rq_row[ch][best] == open_row, hit);
        if (first < 0) begin
          why = "";
          winner_undecided++;
          return 1;
        end
        if (first == r) begin
          best = r;
          best_mark = mark;
        end
      end
    end

    winner_checks++;
    if (data[47] != any_marked) begin
      if (any_marked)
        why = "unmarked, the bank holds a marked request";
      else
        why = "marked, the bank holds no marked request";
      return 0;
    end
    if (best < 0) begin
      why = "no request in the bank";
      return 0;
    end
    if (kind >= RD) begin
      if (best != id % RING) begin
        why = $sformatf("served tag %h, the bank's first request is tag %h", rq_tag[ch][id % RING], rq_tag[ch][best]);
        return 0;
      end
    end else begin
      if (state == OPEN && rq_row[ch][best] == open_row) begin
        why = $sformatf("%s while tag %h hits the open row", kind == ACT ? "ACT" : "PRE", rq_tag[ch][best]);
        return 0;
      end
      if (kind == ACT && rq_row[ch][best] != data[23:6]) begin
        why = $sformatf("ACT row %h, the bank's first request is tag %h row %h", data[23:6], rq_tag[ch][best], rq_row[ch][best]);
        return 0;
      end
      if (rank_of(j, int'(rq_source[ch][best])) >= 0 && rank_of(j, int'(rq_source[ch][best])) != int'(data[44:41])) begin
        why = $sformatf("rank %0d, the bank's first request (source %0d) has rank %0d", data[44:41], rq_source[ch][best],
                        rank_of(j, int'(rq_source[ch][best])));
        return 0;
      end
    end
    return 1;
  endfunction

  // checks of one pick in cycle c
  task automatic check_pick(input int ch, input int c);
    logic [47:0] data;
    int kind;
    int id;
    int k;
    int j;
    int bslot;
    data = pick_data[ch][c % HISTORY];
    kind = int'(data[1:0]);
    id = pick_id[ch][c % HISTORY];
    k = batch_count - 1;
    j = epoch_count - 1;
    bslot = k % BATCH_SLOTS;
    if (debug)
      $display("pick %0d ch %0d type %0d bank %0d marked %0d parity %0d epoch %0d rank %0d id %0d", c, ch, kind, data[5:2],
               data[47], data[46], data[45], data[44:41], id);

    if (record_count < RECORDS) begin
      record_appear[record_count] = pick_appear[ch][c % HISTORY];
      record_channel[record_count] = ch;
      record_batch[record_count] = k;
      record_epoch[record_count] = j;
      record_marked[record_count] = data[47] && kind >= RD;
      record_count++;
    end

    if (kind >= RD && id < 0)
      return;

    if (kind < RD && written_bank[ch] == int'(data[5:2]))
      intake_in_row_change++;
    for (int t = 0; t < 3; t++)
      if (ch == 2 && kind >= RD && id == tracked_ids[t]) begin
        tracked_batch[t] = k;
        tracked_marked[t] = data[47];
      end

    if (kind >= RD) begin
      int r;
      int s;
      int b;
      r = id % RING;
      s = int'(rq_source[ch][r]);
      b = int'(rq_bank[ch][r]);
      expect_true(rq_written[ch][r] >= 0 && rq_written[ch][r] <= c - 2,
                  $sformatf("channel %0d: tag %h picked at %0d, written into its queue at %0d", ch, rq_tag[ch][r], c,
                            rq_written[ch][r]));

      // cap per source, bank and batch
      if (data[47]) begin
        segment_marked[ch][s][b]++;
        batch_marked_issues[k]++;
        checks++;
        if (segment_marked[ch][s][b] > batch_cap_max[k])
          fail($sformatf("channel %0d: %0d marked requests of source %0d in bank %0d in one batch, cap %0d",
                         ch, segment_marked[ch][s][b], s, b, batch_cap_max[k]));
      end

      // marks are the oldest requests of a source in a bank
      if (data[47]) begin
        if (id > segment_youngest_marked[ch][s][b])
          segment_youngest_marked[ch][s][b] = id;
      end else if (id < segment_oldest_unmarked[ch][s][b])
        segment_oldest_unmarked[ch][s][b] = id;
      checks++;
      if (segment_oldest_unmarked[ch][s][b] < segment_youngest_marked[ch][s][b])
        fail($sformatf("channel %0d: source %0d bank %0d: an older request issued unmarked and a younger one marked in one batch",
                       ch, s, b));

      // ranks, one order per epoch
      observe_rank(j, s, int'(data[44:41]), ch, c);
    end

    // marks and the bank winner against each mark set still possible
    if (!batch_unknown[k] && class_count[bslot] > 0) begin
      int alive;
      string why;
      string first_why;
      alive = 0;
      first_why = "";
      mark_checks++;
      checks++;
      for (int i = 0; i < class_count[bslot]; i++) begin
        if (!class_alive[bslot][i])
          continue;
        if (kind >= RD && marks[k % 4][i][ch][id % RING] != data[47]) begin
          class_alive[bslot][i] = 0;
          if (first_why == "")
            first_why = $sformatf("issued %s", data[47] ? "marked" : "unmarked");
        end else if (!winner_fits(ch, c, k, i, j, why)) begin
          class_alive[bslot][i] = 0;
          if (first_why == "")
            first_why = why;
        end
        alive += class_alive[bslot][i];
      end
      if (alive == 0) begin
        fail($sformatf("channel %0d: pick at %0d of type %0d to bank %0d: %s (marks from cycles %0d..%0d)", ch, c, kind,
                       data[5:2], first_why, batch_lo[k], batch_hi[k]));
        if (debug)
          for (int i = 0; i < live_count[ch]; i++) begin
            int o;
            o = live_ids[ch][i] % RING;
            if (rq_bank[ch][o] == data[5:2] && valid_before(ch, o, c))
              $display("  tag %h source %0d row %h accepted %0d written %0d picked %0d marked %0d", rq_tag[ch][o],
                       rq_source[ch][o], rq_row[ch][o], rq_accept[ch][o], rq_written[ch][o], rq_pick[ch][o],
                       marks[k % 4][0][ch][o]);
          end
        batch_unknown[k] = 1;
      end
    end
  endtask

  // channel picker: bank state and wait counters, as the picks left them
  int   unit_state [CHANNELS][16];
  logic [17:0] unit_row [CHANNELS][16];
  int   unit_last [CHANNELS][16];
  int   act_cycle [CHANNELS][16];
  int   act_rcd [CHANNELS][16];
  int   act_ras [CHANNELS][16];
  int   pre_cycle [CHANNELS][16];
  int   pre_rp [CHANNELS][16];
  int   column_end [CHANNELS][16][2];
  int   rrd_cycle [CHANNELS];
  int   rrd_value [CHANNELS];
  int   faw_cycle [CHANNELS][4];
  int   faw_value [CHANNELS][4];
  int   faw_pointer [CHANNELS];
  int   ccd_cycle [CHANNELS];
  int   ccd_value [CHANNELS];
  int   wtr_end [CHANNELS][2];
  int   rtw_end [CHANNELS][2];
  int   order_checks = 0;
  int   order_undecided = 0;
  int   undecided_why [3];
  int   idle_checks = 0;
  bit   hold_pairs [CHANNELS][16][16][2];
  int   blocked_ready [CHANNELS];
  string pending_idle [$];

  task automatic order_reset(input int exit_cycle);
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 0; b < bank_total; b++) begin
        unit_state[ch][b] = UNKNOWN;
        unit_last[ch][b] = -100;
        pre_cycle[ch][b] = -1000;
        column_end[ch][b][0] = 0;
        column_end[ch][b][1] = 0;
        // pre_wait starts at 63 in the first cycle after the reset
        act_ras[ch][b] = 64;
        act_cycle[ch][b] = exit_cycle - 1;
        act_rcd[ch][b] = 0;
      end
      rrd_cycle[ch] = -1000;
      ccd_cycle[ch] = -1000;
      for (int i = 0; i < 2; i++) begin
        wtr_end[ch][i] = 0;
        rtw_end[ch][i] = 0;
      end
      faw_pointer[ch] = 0;
      for (int i = 0; i < 4; i++)
        faw_cycle[ch][i] = -1000;
    end
    pending_idle.delete();
  endtask

  // value of a timing field in force in cycle c, -1 while a change leaves it open
  function automatic int timing_at(input int c, input int lsb);
    int value;
    value = -2;
    for (int i = 0; i < config_count; i++)
      if (config_possible(i, c)) begin
        if (value == -2)
          value = int'(config_timing[i][lsb +: 6]);
        else if (value != int'(config_timing[i][lsb +: 6]))
          return -1;
      end
    if (corrupt == 7 && lsb == 6 && value > 1)
      value--;
    return (value < 0) ? -1 : value;
  endfunction

  // a counter loaded with value - 1 at the end of cycle t has reached 0 in cycle c: 1 yes, 0 no, 2 unknown
  function automatic int counted(input int ch, input int t, input int value, input int c);
    int need;
    if (t < cyc - HISTORY + 8 || t < reset_exit - 1)
      return 1;
    if (value < 0)
      return 2;
    need = (value > 0) ? value - 1 : 0;
    return (free_history[ch][(c - 1) % HISTORY] - free_history[ch][t % HISTORY] >= need) ? 1 : 0;
  endfunction

  // tWTR, tRTW, tRTP and tWR run from every earlier command that loads them, each with the value in force at its own
  // pick, so a smaller value written since never shortens them. Each is kept as the range of free-cycle counts at
  // which the last of them ends.
  task automatic timing_bounds(input int c, input int lsb, output int low, output int high);
    low = 64;
    high = -1;
    for (int i = 0; i < config_count; i++)
      if (config_possible(i, c)) begin
        if (int'(config_timing[i][lsb +: 6]) < low)
          low = int'(config_timing[i][lsb +: 6]);
        if (int'(config_timing[i][lsb +: 6]) > high)
          high = int'(config_timing[i][lsb +: 6]);
      end
    if (high < 0) begin
      low = 0;
      high = 63;
    end
  endtask

  task automatic extend(input int ch, input int t, input int lsb, inout int earliest, inout int latest);
    int low;
    int high;
    int start;
    timing_bounds(t, lsb, low, high);
    start = free_history[ch][t % HISTORY];
    if (start + low - 1 > earliest)
      earliest = start + low - 1;
    if (start + high - 1 > latest)
      latest = start + high - 1;
  endtask

  // 1 ended by cycle c, 0 running, 2 unknown
  function automatic int ended(input int ch, input int earliest, input int latest, input int c);
    int free;
    free = free_history[ch][(c - 1) % HISTORY];
    if (free >= latest)
      return 1;
    return (free < earliest) ? 0 : 2;
  endfunction

  function automatic int both(input int a, input int b);
    if (a == 0 || b == 0)
      return 0;
    if (a == 2 || b == 2)
      return 2;
    return 1;
  endfunction

  // age count of an entry in the state of cycle c - 1, as a range
  function automatic int quarter_steps(input int from, input int to);
    int count;
    count = 0;
    for (int x = from; x <= to && count < 15; x++)
      if ((x - reset_exit) % 4 == 3)
        count++;
    return count;
  endfunction

  // channel order of the winners of banks a and b: 1 a first, 0 b first, -1 unknown
  function automatic int comes_first(input int ch, input int j, input int a, input int b, input int winner [16],
                                     input bit winner_mark [16], input bit winner_hit [16], input int age_low [16],
                                     input int age_high [16]);
    int rank_a;
    int rank_b;
    if (winner_mark[a] != winner_mark[b])
      return winner_mark[a] ? 1 : 0;
    if (winner_hit[a] != winner_hit[b])
      return winner_hit[a] ? 1 : 0;
    if (rq_source[ch][winner[a]] != rq_source[ch][winner[b]]) begin
      rank_a = rank_of(j, int'(rq_source[ch][winner[a]]));
      rank_b = rank_of(j, int'(rq_source[ch][winner[b]]));
      if (rank_a < 0 || rank_b < 0)
        return -1;
      if (rank_a != rank_b)
        return (rank_a < rank_b) ? 1 : 0;
    end
    if (age_low[a] > age_high[b])
      return 1;
    if (age_high[a] < age_low[b])
      return 0;
    if (age_low[a] == age_high[a] && age_low[b] == age_high[b])
      return (a < b) ? 1 : 0;
    return -1;
  endfunction

  // one channel's winners in cycle c and the order among the eligible ones
  task automatic check_order(input int ch, input int c, input int k, input int j, input bit picked, input int picked_bank,
                             input bit idle);
    int winner [16];
    bit winner_mark [16];
    bit winner_hit [16];
    int winner_kind [16];
    int eligible [16];
    int age_low [16];
    int age_high [16];
    int ready [16];
    bit blocked [16];
    int hold [16];
    int barred [16];
    int barred_by [16];
    int bars [16];
    int bank_first [16];
    int live_next [LIVE];
    int last_free;
    bit undecided;
    bit unknown;
    int bslot;
    bslot = k % BATCH_SLOTS;
    undecided = 0;
    unknown = 0;
    if (batch_unknown[k] || class_count[bslot] == 0) begin
      undecided = 1;
      undecided_why[0]++;
    end

    // live requests chained by bank, in live order
    if (!undecided) begin
      for (int b = 0; b < bank_total; b++)
        bank_first[b] = -1;
      for (int n = live_count[ch] - 1; n >= 0; n--) begin
        int b;
        b = int'(rq_bank[ch][live_ids[ch][n] % RING]);
        live_next[n] = bank_first[b];
        bank_first[b] = n;
      end
    end

    last_free = c - 1;
    while (last_free > c - 400 && stall_history[ch][last_free % HISTORY])
      last_free--;

    for (int b = 0; b < bank_total && !undecided; b++) begin
      int best;
      bit best_mark;
      best = -1;
      best_mark = 0;
      winner[b] = -1;
      for (int i = 0; i < class_count[bslot]; i++) begin
        int candidate;
        bit candidate_mark;
        if (!class_alive[bslot][i])
          continue;
        candidate = -1;
        candidate_mark = 0;
        for (int n = bank_first[b]; n >= 0; n = live_next[n]) begin
          int r;
          bit mark;
          r = live_ids[ch][n] % RING;
          if (!valid_before(ch, r, c))
            continue;
          mark = marks[k % 4][i][ch][r];
          if (candidate < 0) begin
            candidate = r;
            candidate_mark = mark;
          end else begin
            int first;
            first = bank_order(j, ch, candidate, r, candidate_mark, mark,
                               unit_state[ch][b] == OPEN && rq_row[ch][candidate] == unit_row[ch][b],
                               unit_state[ch][b] == OPEN && rq_row[ch][r] == unit_row[ch][b]);
            if (first < 0) begin
              candidate = -2;
              undecided_why[1]++;
              break;
            end
            if (first == r) begin
              candidate = r;
              candidate_mark = mark;
            end
          end
        end
        if (candidate == -2 || (best >= 0 && (candidate != best || candidate_mark != best_mark))) begin
          undecided_why[2] += candidate != -2;
          best = -2;
          break;
        end
        best = candidate;
        best_mark = candidate_mark;
      end

      // the mark sets still possible disagree on this bank's winner
      if (best == -2) begin
        winner[b] = -2;
        unknown = 1;
        continue;
      end
      if (best < 0)
        continue;
      winner[b] = best;
      winner_mark[b] = best_mark;
      winner_hit[b] = unit_state[ch][b] == OPEN && rq_row[ch][best] == unit_row[ch][b];
      winner_kind[b] = winner_hit[b] ? (rq_write[ch][best] ? WR : RD) : (unit_state[ch][b] == CLOSED ? ACT : PRE);
      age_low[b] = quarter_steps(rq_written[ch][best] + 1, c - 2);
      age_high[b] = quarter_steps(rq_written[ch][best] + 1, c - 1);

      // eligibility
      case (winner_kind[b])
        ACT: ready[b] = both(both(counted(ch, pre_cycle[ch][b], pre_rp[ch][b], c), counted(ch, rrd_cycle[ch], rrd_value[ch], c)),
                             counted(ch, faw_cycle[ch][faw_pointer[ch]], faw_value[ch][faw_pointer[ch]], c));
        PRE: ready[b] = both(counted(ch, act_cycle[ch][b], act_ras[ch][b], c), ended(ch, column_end[ch][b][0], column_end[ch][b][1], c));
        RD: ready[b] = both(both(counted(ch, act_cycle[ch][b], act_rcd[ch][b], c), counted(ch, ccd_cycle[ch], ccd_value[ch], c)),
                            ended(ch, wtr_end[ch][0], wtr_end[ch][1], c));
        default: ready[b] = both(both(counted(ch, act_cycle[ch][b], act_rcd[ch][b], c), counted(ch, ccd_cycle[ch], ccd_value[ch], c)),
                                 ended(ch, rtw_end[ch][0], rtw_end[ch][1], c));
      endcase
      blocked[b] = block_history[ch][(c - 1) % HISTORY][b] === 1'b1;
      eligible[b] = (blocked[b] || unit_last[ch][b] == last_free) ? 0 : ready[b];

      // turnaround hold: 1 holds, 0 does not, 2 unknown
      hold[b] = 0;
      if (winner_mark[b] && winner_kind[b] >= RD && !blocked[b] && unit_last[ch][b] != last_free) begin
        int column;
        int turn;
        column = counted(ch, act_cycle[ch][b], act_rcd[ch][b], c);
        turn = (winner_kind[b] == WR) ? ended(ch, rtw_end[ch][0], rtw_end[ch][1], c) : ended(ch, wtr_end[ch][0], wtr_end[ch][1], c);
        if (column == 1 && turn == 0)
          hold[b] = 1;
        else if (column != 0 && turn != 1)
          hold[b] = 2;
      end
    end

    if (undecided) begin
      order_undecided++;
      return;
    end

    // a held column winner bars the later winners of the other direction
    for (int b = 0; b < bank_total; b++) begin
      barred[b] = 0;
      barred_by[b] = -1;
      bars[b] = 0;
    end
    for (int i = 0; i < bank_total; i++) begin
      if (winner[i] < 0 || hold[i] == 0)
        continue;
      for (int b = 0; b < bank_total; b++) begin
        int first;
        if (b == i || winner[b] < 0 || winner_kind[b] < RD || winner_kind[b] == winner_kind[i])
          continue;
        first = comes_first(ch, j, i, b, winner, winner_mark, winner_hit, age_low, age_high);
        if (first != 0)
          bars[b]++;
        if (first == 1 && hold[i] == 1) begin
          barred[b] = 1;
          barred_by[b] = i;
        end else if (first != 0 && barred[b] == 0)
          barred[b] = 2;
      end
    end

    // holds that alone decided that a winner was not picked
    if (!stall_history[ch][c % HISTORY] && !unknown)
      for (int b = 0; b < bank_total; b++)
        if (barred[b] == 1 && bars[b] == 1 && eligible[b] == 1)
          hold_pairs[ch][barred_by[b]][b][winner_kind[b] == RD ? 0 : 1] = 1;
    for (int b = 0; b < bank_total; b++)
      if (barred[b] == 1)
        eligible[b] = 0;
      else if ((barred[b] == 2 || (unknown && winner_kind[b] >= RD)) && winner[b] >= 0 && eligible[b] == 1)
        eligible[b] = 2;

    // a bank blocked in this cycle whose winner would otherwise be picked
    if (!stall_history[ch][c % HISTORY])
      for (int b = 0; b < bank_total; b++)
        if (winner[b] >= 0 && blocked[b] && block_history[ch][(c - 2) % HISTORY][b] !== 1'b1 && unit_last[ch][b] != last_free &&
            ready[b] == 1 && barred[b] == 0)
          blocked_ready[ch]++;

    if (picked && winner[picked_bank] == -2)
      order_undecided++;
    else if (picked) begin
      order_checks++;
      checks++;
      if (winner[picked_bank] < 0 || eligible[picked_bank] == 0) begin
        fail($sformatf("channel %0d: pick at %0d of bank %0d, whose winner (type %0d) was not eligible%s%s", ch, c, picked_bank,
                       winner[picked_bank] < 0 ? -1 : winner_kind[picked_bank], blocked[picked_bank] ? ", bank blocked" : "",
                       barred[picked_bank] == 1 ? ", barred by a turnaround hold" : ""));
        if (debug)
          $display("  last free %0d, bank last %0d, column %0d, ccd %0d (%0d at %0d), wtr %0d, rtw %0d, free now %0d", last_free,
                   unit_last[ch][picked_bank], counted(ch, act_cycle[ch][picked_bank], act_rcd[ch][picked_bank], c),
                   counted(ch, ccd_cycle[ch], ccd_value[ch], c), ccd_value[ch], ccd_cycle[ch], ended(ch, wtr_end[ch][0], wtr_end[ch][1], c),
                   ended(ch, rtw_end[ch][0], rtw_end[ch][1], c), free_history[ch][(c - 1) % HISTORY]);
        return;
      end
      for (int b = 0; b < bank_total; b++)
        if (b != picked_bank && winner[b] >= 0 && eligible[b] == 1 &&
            comes_first(ch, j, b, picked_bank, winner, winner_mark, winner_hit, age_low, age_high) == 1)
          fail($sformatf("channel %0d: pick at %0d took bank %0d (type %0d) while bank %0d's eligible winner (type %0d) comes first",
                         ch, c, picked_bank, winner_kind[picked_bank], b, winner_kind[b]));
    end else if (idle) begin
      for (int b = 0; b < bank_total; b++)
        if (winner[b] >= 0 && eligible[b] == 1) begin
          pending_idle.push_back($sformatf("channel %0d: no pick at %0d although bank %0d's winner (type %0d, tag %h) was eligible",
                                           ch, c, b, winner_kind[b], rq_tag[ch][winner[b]]));
          break;
        end
      idle_checks++;
    end
  endtask

  // bank state and counters after the picks of cycle c and the blocks arriving in it
  task automatic order_update(input int ch, input int c);
    for (int b = 0; b < bank_total; b++)
      if (block_history[ch][(c - 1) % HISTORY][b] === 1'b1)
        unit_state[ch][b] = CLOSED;
    if (pick_valid[ch][c % HISTORY]) begin
      logic [47:0] data;
      int b;
      data = pick_data[ch][c % HISTORY];
      b = int'(data[5:2]);
      unit_last[ch][b] = c;
      case (int'(data[1:0]))
        ACT: begin
          unit_state[ch][b] = OPEN;
          unit_row[ch][b] = data[23:6];
          act_cycle[ch][b] = c;
          act_rcd[ch][b] = timing_at(c, 0);
          act_ras[ch][b] = timing_at(c, 12);
          rrd_cycle[ch] = c;
          rrd_value[ch] = timing_at(c, 18);
          faw_cycle[ch][faw_pointer[ch]] = c;
          faw_value[ch][faw_pointer[ch]] = timing_at(c, 24);
          faw_pointer[ch] = (faw_pointer[ch] + 1) % 4;
        end
        PRE: begin
          unit_state[ch][b] = CLOSED;
          pre_cycle[ch][b] = c;
          pre_rp[ch][b] = timing_at(c, 6);
        end
        RD: begin
          extend(ch, c, 42, column_end[ch][b][0], column_end[ch][b][1]);
          ccd_cycle[ch] = c;
          ccd_value[ch] = timing_at(c, 30);
          extend(ch, c, 54, rtw_end[ch][0], rtw_end[ch][1]);
        end
        default: begin
          extend(ch, c, 36, column_end[ch][b][0], column_end[ch][b][1]);
          ccd_cycle[ch] = c;
          ccd_value[ch] = timing_at(c, 30);
          extend(ch, c, 48, wtr_end[ch][0], wtr_end[ch][1]);
        end
      endcase
    end
  endtask

  task automatic period_observe(input int c, input bit parity);
    int alive;
    alive = 0;
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < period_value; f++) begin
        if (period_alive[p][f] && (p[0] ^ (((c - f) / period_value) % 2 == 1)) != parity)
          period_alive[p][f] = 0;
        alive += period_alive[p][f];
      end
    period_picks++;
    checks++;
    if (alive == 0 && !period_failed) begin
      period_failed = 1;
      fail($sformatf("batch parity %0d at pick %0d fits no sequence of batches %0d cycles apart since %0d", parity, c,
                     period_value, period_from));
    end
  endtask

  task automatic steady_observe(input int c, input bit parity);
    steady_picks++;
    if (steady_parity < 0)
      steady_parity = int'(parity);
    else if (int'(parity) != steady_parity && steady_flip < 0)
      steady_flip = c;
  endtask

  bit early_start_shown = 0;

  // Fault 20 shows one batch that the timeout started as if it had started a cycle early. It takes the first change
  // of batch while channel 3 holds its marked requests, inside a period window where one is open and after cycle
  // 1500 otherwise, and gives the picks of the cycle before the new batch's first pick the new parity. The model
  // steps a cycle behind the port while the fault waits, so that the next cycle's picks are in.
  task automatic early_batch_start(input int c);
    bit now_any;
    bit now_parity;
    bit next_any;
    bit next_parity;
    if (corrupt != 20 || early_start_shown || !timeline_started || block_hold[3] == 0 ||
        (period_value > 0 ? c <= period_from : c <= 1500))
      return;
    now_any = 0;
    now_parity = 0;
    next_any = 0;
    next_parity = 0;
    for (int ch = 0; ch < channel_total; ch++) begin
      if (pick_valid[ch][c % HISTORY]) begin
        now_any = 1;
        now_parity = pick_data[ch][c % HISTORY][46];
      end
      if (pick_valid[ch][(c + 1) % HISTORY]) begin
        next_any = 1;
        next_parity = pick_data[ch][(c + 1) % HISTORY][46];
      end
    end
    if (!now_any || !next_any || now_parity != current_parity || next_parity == current_parity)
      return;
    for (int ch = 0; ch < channel_total; ch++)
      if (pick_valid[ch][c % HISTORY])
        pick_data[ch][c % HISTORY][46] = next_parity;
    early_start_shown = 1;
    if (debug)
      $display("fault 20: the picks of cycle %0d show batch parity %0d", c, next_parity);
  endtask

  task automatic model_step(input int c);
    bit any;
    bit parity;
    bit epoch;
    for (int ch = 0; ch < channel_total; ch++)
      intake_step(ch, c);
    early_batch_start(c);

    any = 0;
    parity = 0;
    epoch = 0;
    for (int ch = 0; ch < channel_total; ch++)
      if (pick_valid[ch][c % HISTORY]) begin
        logic [47:0] data;
        data = pick_data[ch][c % HISTORY];
        if (!any) begin
          parity = data[46];
          epoch = data[45];
          any = 1;
        end else begin
          checks++;
          if (data[46] != parity || data[45] != epoch)
            fail($sformatf("channel %0d: batch parity %0d and epoch %0d at pick %0d, other channels %0d and %0d",
                           ch, data[46], data[45], c, parity, epoch));
        end
      end

    if (any && period_value > 0 && c >= period_from && c <= period_to)
      period_observe(c, parity);
    if (any && c >= steady_from && c <= steady_to)
      steady_observe(c, parity);

    if (any) begin
      if (!timeline_started) begin
        new_batch(c, reset_exit, c - 2, 1, 0);
        new_epoch(c, reset_exit - 1, c - 2, 1, 0, 1);
        timeline_started = 1;
      end else begin
        bit gap;
        gap = c - last_pick > QUIET;
        if (parity != current_parity || gap)
          new_batch(c, last_pick - 1, c - 2, gap, parity == current_parity);
        if (epoch != current_epoch || gap) begin
          if (epoch_count > epoch_base)
            settle_epoch(epoch_count - 1);
          new_epoch(c, last_pick - 1, c - 2, gap, epoch == current_epoch, 0);
        end
      end
      // idle cycles since the last pick are judged only if no mark or rank update fell among them
      if (batch_count - 1 == batch_at_last_pick && epoch_count - 1 == epoch_at_last_pick)
        while (pending_idle.size() > 0) begin
          checks++;
          fail(pending_idle.pop_front());
        end
      pending_idle.delete();
      current_parity = parity;
      current_epoch = epoch;
      for (int ch = 0; ch < channel_total; ch++)
        if (pick_valid[ch][c % HISTORY])
          check_pick(ch, c);
      last_pick = c;
      batch_at_last_pick = batch_count - 1;
      epoch_at_last_pick = epoch_count - 1;
    end

    if (timeline_started && c > reset_exit + 2)
      for (int ch = 0; ch < channel_total; ch++)
        check_order(ch, c, batch_count - 1, epoch_count - 1, pick_valid[ch][c % HISTORY], int'(pick_data[ch][c % HISTORY][5:2]),
                    !stall_history[ch][c % HISTORY]);
    for (int ch = 0; ch < channel_total; ch++)
      order_update(ch, c);

    for (int ch = 0; ch < channel_total; ch++) begin
      accept_history[ch][c % HISTORY] = -1;
      read_history[ch][c % HISTORY] = 0;
      pick_valid[ch][c % HISTORY] = 0;
    end
    if (c % 64 == 0)
      compact_live(c);
  endtask

  always @(posedge clk) begin
    int limit;
    monitor(cyc);
    if (model_enabled) begin
      limit = horizon() - int'(corrupt == 20 && !early_start_shown && !in_reset_zone);
      while (model_cycle <= limit) begin
        model_step(model_cycle);
        model_cycle++;
      end
    end
    cyc++;
  end

  // block model: configuration crossing, spine and one partition model per channel, stepped at every edge of its clock

  // The configuration crossing is asynchronous, so the cycle in which the core takes a new configuration, and which
  // of the written registers it carries, is open within a window. Each open outcome is a hypothesis: a full copy of
  // the spine and the eight partitions. Copies that contradict a port are dropped and equal ones merged.
  localparam int HYPOTHESES = 512;
  localparam int FILES_KEPT = 32;
  localparam int EARLY = 12;
  localparam int LATE = 16;

  // Model channels past the hypotheses follow channel 0's port with 4, 5 and 6 entries per bank, and channel 0 of
  // each hypothesis with 3, until the bench has found the count; the matching one then takes channel 0's place.
  localparam int SPARE = 3;
  localparam int SPARE_BASE = CHANNELS * HYPOTHESES;

  msch_channel_model #(.CHANNELS(CHANNELS * HYPOTHESES + SPARE)) channel_model ();

  // APB registers and the pclk side of the crossing
  logic [2:0]  apb_cap = 3'd4;
  logic [15:0] apb_timeout = 16'd1024;
  logic [29:0] apb_timing0 = TIMING0_RESET;
  logic [29:0] apb_timing1 = TIMING1_RESET;
  bit          cfg_dirty = 1;
  bit          cfg_request = 0;
  bit          ack_sync [2];
  bit          full_sync [2];
  logic [2:0]  copy_cap;
  logic [15:0] copy_timeout;
  logic [59:0] copy_timing;
  bit          cfg_acknowledge = 0;
  bit          cfg_full = 1;

  // register file after each write, with the core cycle of the write
  logic [2:0]  written_cap [FILES_KEPT];
  logic [15:0] written_timeout [FILES_KEPT];
  logic [59:0] written_timing [FILES_KEPT];
  int          written_time [FILES_KEPT];
  int          written_done [FILES_KEPT];
  int          written_count = 0;

  task automatic file_written();
    int n;
    n = written_count % FILES_KEPT;
    if (written_count > 0 && written_cap[(written_count - 1) % FILES_KEPT] == apb_cap &&
        written_timeout[(written_count - 1) % FILES_KEPT] == apb_timeout &&
        written_timing[(written_count - 1) % FILES_KEPT] == {apb_timing1, apb_timing0})
      return;
    written_cap[n] = apb_cap;
    written_timeout[n] = apb_timeout;
    written_timing[n] = {apb_timing1, apb_timing0};
    written_time[n] = cyc;
    written_done[n] = -1;
    written_count++;
  endtask

  initial
    file_written();

  // The APB master and the resets change pins at pclk edges, so the model takes them a quarter period before the
  // rising edge, where every simulator agrees on their value. Simulators differ in the edge at which the APB reset
  // synchronizer takes presetn, so the registers follow apb_pready, which is that synchronizer's output.
  logic        seen_psel;
  logic        seen_penable;
  logic        seen_pwrite;
  logic [11:0] seen_paddr;
  logic [31:0] seen_pwdata;
  logic        seen_pready;

  always @(negedge pclk) begin
    #2.5;
    seen_psel = apb_psel;
    seen_penable = apb_penable;
    seen_pwrite = apb_pwrite;
    seen_paddr = apb_paddr;
    seen_pwdata = apb_pwdata;
    seen_pready = apb_pready;
  end

  // values that cross between the clocks change by nonblocking assignment, as flops do
  always @(posedge pclk) begin
    bit active;
    bit write;
    bit busy;
    bit start;
    active = seen_pready === 1'b1;
    write = active && seen_psel === 1'b1 && seen_penable === 1'b1 && seen_pwrite === 1'b1 &&
            seen_paddr inside {12'h004, 12'h008, 12'h00c, 12'h010};
    busy = cfg_request || ack_sync[1];
    start = active && cfg_dirty && !busy;
    if (start) begin
      copy_cap <= apb_cap;
      copy_timeout <= apb_timeout;
      copy_timing <= {apb_timing1, apb_timing0};
    end
    if (!active) begin
      cfg_dirty = 1;
      cfg_request <= 0;
    end else begin
      if (write || (full_sync[1] && !busy && !cfg_dirty))
        cfg_dirty = 1;
      else if (start)
        cfg_dirty = 0;
      if (start)
        cfg_request <= 1;
      else if (ack_sync[1])
        cfg_request <= 0;
    end
    if (!active) begin
      apb_cap = 3'd4;
      apb_timeout = 16'd1024;
      apb_timing0 = TIMING0_RESET;
      apb_timing1 = TIMING1_RESET;
      file_written();
    end else if (write) begin
      case (seen_paddr)
        12'h004: apb_cap = (seen_pwdata[2:0] == 0) ? 3'd1 : seen_pwdata[2:0];
        12'h008: apb_timeout = timeout_stored(seen_pwdata[15:0]);
        12'h00c: apb_timing0 = seen_pwdata[29:0];
        default: apb_timing1 = timing1_stored(seen_pwdata[29:0]);
      endcase
      file_written();
    end
    ack_sync[1] = ack_sync[0];
    ack_sync[0] = cfg_acknowledge;
    full_sync[1] = full_sync[0];
    full_sync[0] = cfg_full;
  end

  // core side of the crossing, as this simulator orders the two clocks
  bit          core_sync [2] = '{1, 1};
  bit          request_sync [2];
  logic [2:0]  crossing_cap = 3'd4;
  logic [15:0] crossing_timeout = 16'd1024;
  logic [59:0] crossing_timing = {TIMING1_RESET, TIMING0_RESET};
  int          crossing_load = 0;
  bit          column_rst_n = 1;
  bit          middle_retime [3] = '{1, 1, 1};

  // spine of each hypothesis
  bit          alive [HYPOTHESES];
  int          fork_parent [HYPOTHESES];
  int          fork_file [HYPOTHESES];
  int          fork_cover [HYPOTHESES];
  int          loaded_file [HYPOTHESES];
  int          load_file [HYPOTHESES];
  bit          cfg_update [HYPOTHESES];
  logic [2:0]  shadow_cap [HYPOTHESES];
  logic [15:0] shadow_timeout [HYPOTHESES];
  logic [59:0] shadow_timing [HYPOTHESES];
  bit          column_up_drained [HYPOTHESES][4];
  bit          column_up_parity [HYPOTHESES][4];
  bit          column_low_drained [HYPOTHESES][4];
  bit          column_low_parity [HYPOTHESES][4];
  bit          middle_drained [HYPOTHESES];
  bit          middle_parity [HYPOTHESES];
  bit          spine_mark [HYPOTHESES];
  bit          spine_parity [HYPOTHESES];
  int          spine_count [HYPOTHESES];
  bit          column_mark [HYPOTHESES];
  bit          column_parity [HYPOTHESES];
  bit          column_rank_valid [HYPOTHESES];
  logic [63:0] column_rank [HYPOTHESES];
  logic [2:0]  column_cap [HYPOTHESES];
  logic [59:0] column_timing [HYPOTHESES];
  bit          report_valid [HYPOTHESES][CHANNELS];
  int          report_max [HYPOTHESES][CHANNELS][16];
  int          report_total [HYPOTHESES][CHANNELS][16];
  bit          pair_valid [HYPOTHESES][2];
  int          pair_max [HYPOTHESES][2][16];
  int          pair_total [HYPOTHESES][2][16];
  bit          middle_valid [HYPOTHESES];
  int          middle_max [HYPOTHESES][16];
  int          middle_total [HYPOTHESES][16];
  bit          sorter_valid [HYPOTHESES][3];
  logic [63:0] sorter_rank [HYPOTHESES][2];
  logic [63:0] sorter_out [HYPOTHESES];

  initial
    for (int h = 0; h < HYPOTHESES; h++) begin
      alive[h] = h == 0;
      fork_parent[h] = -1;
      loaded_file[h] = 0;
      load_file[h] = -1;
      cfg_update[h] = 0;
      shadow_cap[h] = 3'd4;
      shadow_timeout[h] = 16'd1024;
      shadow_timing[h] = {TIMING1_RESET, TIMING0_RESET};
      middle_drained[h] = 0;
      middle_parity[h] = 0;
      spine_mark[h] = 0;
      spine_parity[h] = 0;
      spine_count[h] = 1;
      column_mark[h] = 0;
      column_parity[h] = 0;
      column_rank_valid[h] = 0;
      column_rank[h] = '0;
      column_cap[h] = 3'd4;
      column_timing[h] = {TIMING1_RESET, TIMING0_RESET};
      middle_valid[h] = 0;
      sorter_out[h] = '0;
      for (int i = 0; i < 3; i++)
        sorter_valid[h][i] = 0;
      for (int i = 0; i < 2; i++)
        pair_valid[h][i] = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        report_valid[h][ch] = 0;
    end

  task automatic spine_copy(input int from, input int to);
    loaded_file[to] = loaded_file[from];
    load_file[to] = -1;
    cfg_update[to] = cfg_update[from];
    shadow_cap[to] = shadow_cap[from];
    shadow_timeout[to] = shadow_timeout[from];
    shadow_timing[to] = shadow_timing[from];
    for (int k = 0; k < 4; k++) begin
      column_up_drained[to][k] = column_up_drained[from][k];
      column_up_parity[to][k] = column_up_parity[from][k];
      column_low_drained[to][k] = column_low_drained[from][k];
      column_low_parity[to][k] = column_low_parity[from][k];
    end
    middle_drained[to] = middle_drained[from];
    middle_parity[to] = middle_parity[from];
    spine_mark[to] = spine_mark[from];
    spine_parity[to] = spine_parity[from];
    spine_count[to] = spine_count[from];
    column_mark[to] = column_mark[from];
    column_parity[to] = column_parity[from];
    column_rank_valid[to] = column_rank_valid[from];
    column_rank[to] = column_rank[from];
    column_cap[to] = column_cap[from];
    column_timing[to] = column_timing[from];
    middle_valid[to] = middle_valid[from];
    sorter_out[to] = sorter_out[from];
    for (int i = 0; i < 3; i++)
      sorter_valid[to][i] = sorter_valid[from][i];
    for (int i = 0; i < 2; i++) begin
      sorter_rank[to][i] = sorter_rank[from][i];
      pair_valid[to][i] = pair_valid[from][i];
    end
    for (int s = 0; s < source_total; s++) begin
      middle_max[to][s] = middle_max[from][s];
      middle_total[to][s] = middle_total[from][s];
      for (int i = 0; i < 2; i++) begin
        pair_max[to][i][s] = pair_max[from][i][s];
        pair_total[to][i][s] = pair_total[from][i][s];
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        report_max[to][ch][s] = report_max[from][ch][s];
        report_total[to][ch][s] = report_total[from][ch][s];
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      report_valid[to][ch] = report_valid[from][ch];
      channel_model.copy(from * CHANNELS + ch, to * CHANNELS + ch);
    end
  endtask

  function automatic bit spine_same(input int a, input int b);
    if (cfg_update[a] != cfg_update[b] || shadow_cap[a] != shadow_cap[b] || shadow_timeout[a] != shadow_timeout[b] ||
        shadow_timing[a] != shadow_timing[b] || middle_drained[a] != middle_drained[b] ||
        middle_parity[a] != middle_parity[b] || spine_mark[a] != spine_mark[b] ||
        spine_parity[a] != spine_parity[b] || spine_count[a] != spine_count[b] || column_mark[a] != column_mark[b] ||
        column_parity[a] != column_parity[b] || column_rank_valid[a] != column_rank_valid[b] ||
        column_rank[a] != column_rank[b] || column_cap[a] != column_cap[b] || column_timing[a] != column_timing[b] ||
        middle_valid[a] != middle_valid[b] || sorter_out[a] != sorter_out[b])
      return 0;
    for (int i = 0; i < 3; i++)
      if (sorter_valid[a][i] != sorter_valid[b][i] || (i < 2 && sorter_rank[a][i] != sorter_rank[b][i]) ||
          (i < 2 && pair_valid[a][i] != pair_valid[b][i]))
        return 0;
    for (int k = 0; k < 4; k++)
      if (column_up_drained[a][k] != column_up_drained[b][k] || column_up_parity[a][k] != column_up_parity[b][k] ||
          column_low_drained[a][k] != column_low_drained[b][k] || column_low_parity[a][k] != column_low_parity[b][k])
        return 0;
    for (int s = 0; s < source_total; s++) begin
      if (middle_max[a][s] != middle_max[b][s] || middle_total[a][s] != middle_total[b][s])
        return 0;
      for (int i = 0; i < 2; i++)
        if (pair_max[a][i][s] != pair_max[b][i][s] || pair_total[a][i][s] != pair_total[b][i][s])
          return 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (report_max[a][ch][s] != report_max[b][ch][s] || report_total[a][ch][s] != report_total[b][ch][s])
          return 0;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (report_valid[a][ch] != report_valid[b][ch] || !channel_model.same(a * CHANNELS + ch, b * CHANNELS + ch))
        return 0;
    return 1;
  endfunction

  // judging
  bit          model_judge [CHANNELS];
  bit          spare_judge = 0;
  bit          hypothesis_missed [SPARE + 1];
  bit          hypothesis_chosen = 0;
  int          model_judged = 0;
  int          hypothesis_cycles = 0;
  int          model_picks = 0;
  int          model_commands = 0;
  int          model_unjudged = 0;
  int          model_open = 0;
  int          model_errors = 0;
  int          forks = 0;
  int          most_alive = 1;
  int          windows = 0;

  function automatic int hypothesis_channel(input int slots);
    return (slots == 3) ? 0 : SPARE_BASE + slots - 4;
  endfunction

  function automatic int first_alive();
    for (int h = 0; h < HYPOTHESES; h++)
      if (alive[h])
        return h;
    return 0;
  endfunction

  function automatic logic [63:0] sorted_ranks(input int most [16], input int total [16]);
    logic [63:0] ranks;
    for (int s = 0; s < source_total; s++) begin
      int ahead;
      ahead = 0;
      for (int t = 0; t < source_total; t++) begin
        int key_s;
        int key_t;
        key_s = most[s] * 1024 + total[s];
        key_t = most[t] * 1024 + total[t];
        if (key_t < key_s || (key_t == key_s && ((corrupt == 16) ? t > s : t < s)))
          ahead++;
      end
      ranks[4 * s +: 4] = 4'(ahead);
    end
    return ranks;
  endfunction

  function automatic string model_command(input logic [47:0] data, input logic [63:0] mask);
    string kind;
    case (data[1:0])
      2'd0: kind = "ACT";
      2'd1: kind = "PRE";
      2'd2: kind = "RD";
      default: kind = "WR";
    endcase
    return $sformatf("%s bank %0d row %h col %0d tag %h src %0d qos %0d rank %0d epoch %0d batch %0d marked %0d mask %h",
                     kind, data[5:2], data[23:6], data[11:6], data[27:12], data[31:28], data[34:32], data[44:41],
                     data[45], data[46], data[47], mask);
  endfunction

  // the port of a channel against one model channel: empty when they agree
  function automatic string port_miss(input int m, input int port);
    bit          ready;
    bit          valid;
    logic [47:0] data;
    logic [63:0] mask;
    ready = channel_model.ready(m);
    valid = channel_model.p_valid[m][2];
    data = channel_model.p_data[m][2];
    mask = channel_model.p_mask[m][2];
    if (corrupt == 15 && port == 5 && cyc == 2000)
      ready = !ready;
    if (seen_req_ready[port] !== ready)
      return $sformatf("req_ready %b, expected %b", seen_req_ready[port], ready);
    if (seen_cmd_valid[port] !== valid)
      return valid ? $sformatf("cmd_valid %b, expected %s", seen_cmd_valid[port], model_command(data, mask))
                   : $sformatf("cmd_valid %b, expected 0; port shows %s", seen_cmd_valid[port],
                               model_command(seen_cmd_data[48*port +: 48], seen_cmd_mask[64*port +: 64]));
    if (valid && (seen_cmd_data[48*port +: 48] !== data || seen_cmd_mask[64*port +: 64] !== mask))
      return $sformatf("command %s, expected %s", model_command(seen_cmd_data[48*port +: 48],
                       seen_cmd_mask[64*port +: 64]), model_command(data, mask));
    return "";
  endfunction

  function automatic bit same_output(input int a, input int b);
    return channel_model.ready(a) == channel_model.ready(b) && channel_model.p_valid[a][2] == channel_model.p_valid[b][2] &&
           (!channel_model.p_valid[a][2] || (channel_model.p_data[a][2] == channel_model.p_data[b][2] &&
                                            channel_model.p_mask[a][2] == channel_model.p_mask[b][2]));
  endfunction

  // every hypothesis against the ports of the cycle that ends here
  task automatic model_compare();
    bit    fits [HYPOTHESES];
    bit    any_fits;
    int    first;
    string what;
    first = first_alive();
    any_fits = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      fits[h] = alive[h];
      if (alive[h])
        for (int ch = 0; ch < CHANNELS; ch++)
          if (model_judge[ch] && (ch != 0 || hypothesis_chosen))
            if (port_miss(h * CHANNELS + ch, ch) != "")
              fits[h] = 0;
      any_fits |= fits[h];
    end

    for (int ch = 0; ch < CHANNELS; ch++) begin
      bit open;
      if (!model_judge[ch]) begin
        model_unjudged++;
        continue;
      end
      if (ch == 0 && !hypothesis_chosen) begin
        hypothesis_cycles++;
        continue;
      end
      open = 0;
      for (int h = 0; h < HYPOTHESES; h++)
        if (alive[h] && h != first)
          if (!same_output(h * CHANNELS + ch, first * CHANNELS + ch))
            open = 1;
      checks++;
      model_judged++;
      model_open += open;
      if (channel_model.p_valid[first * CHANNELS + ch][2])
        model_commands++;
      if (!any_fits) begin
        what = port_miss(first * CHANNELS + ch, ch);
        if (what != "") begin
          model_errors++;
          fail($sformatf("channel %0d: block model: %s", ch, what));
        end
      end
    end
    if (any_fits)
      for (int h = 0; h < HYPOTHESES; h++)
        alive[h] = fits[h];

    // entries per bank: channel 0 of the first hypothesis and the spares
    if (!hypothesis_chosen && spare_judge)
      for (int i = 0; i <= SPARE; i++) begin
        int m;
        m = (i == 0) ? first * CHANNELS : SPARE_BASE + i - 1;
        what = port_miss(m, 0);
        if (what != "" && debug && !hypothesis_missed[i])
          $display("cycle %0d: model of channel 0 with %0d entries: %s", cyc, channel_model.slots[m], what);
        if (what != "")
          hypothesis_missed[i] = 1;
      end
  endtask

  // one clock edge of the spine and the partitions of hypothesis h
  task automatic spine_step(input int h, input bit core_reset, input bit middle_reset);
    bit          start;
    bit          drained [CHANNELS];
    bit          drained_parity [CHANNELS];
    bit          load_valid [CHANNELS];
    logic [47:0] load_max [CHANNELS];
    logic [111:0] load_total [CHANNELS];
    bit          column_drained [4];
    bit          column_parity_now [4];
    bit          column_valid [4];
    int          column_max [4][16];
    int          column_total [4][16];

    // partition outputs before the edge
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int m;
      m = h * CHANNELS + ch;
      drained[ch] = channel_model.m_drained[m];
      drained_parity[ch] = channel_model.m_drained_parity[m];
      load_valid[ch] = channel_model.m_load_valid[m];
      load_max[ch] = channel_model.m_load_max[m];
      load_total[ch] = channel_model.m_load_total[m];
    end
    for (int k = 0; k < 4; k++) begin
      column_drained[k] = column_up_drained[h][k] && column_low_drained[h][k] &&
                          column_up_parity[h][k] == column_low_parity[h][k];
      column_parity_now[k] = column_up_parity[h][k];
      column_valid[k] = report_valid[h][k] && report_valid[h][k + 4];
      for (int s = 0; s < source_total; s++) begin
        column_max[k][s] = (report_max[h][k][s] > report_max[h][k + 4][s]) ? report_max[h][k][s]
                                                                             : report_max[h][k + 4][s];
        column_total[k][s] = report_total[h][k][s] + report_total[h][k + 4][s];
      end
    end

    // partitions
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int m;
      m = h * CHANNELS + ch;
      channel_model.step(m, column_rst_n, cmd_ready[ch], bank_blocked[16*ch +: 16],
                         req_valid[ch] === 1'b1 && seen_req_ready[ch] === 1'b1,
                         req_header[64*ch +: 64], req_mask[64*ch +: 64], column_mark[h], column_parity[h],
                         column_rank[h], column_rank_valid[h], column_cap[h], column_timing[h]);
      if (channel_model.reset_acted[m] && cyc >= 2)
        model_judge[ch] = 1;
      if (channel_model.overflow[m] && (ch != 0 || hypothesis_chosen)) begin
        fail($sformatf("channel %0d: request taken with the intake buffer full", ch));
        channel_model.overflow[m] = 0;
      end
    end

    // column registers toward the partitions
    if (!column_rst_n) begin
      column_mark[h] = 0;
      column_parity[h] = 0;
      column_rank_valid[h] = 0;
    end else begin
      column_mark[h] = spine_mark[h];
      column_parity[h] = spine_parity[h];
      column_rank_valid[h] = sorter_valid[h][2];
    end
    if (sorter_valid[h][2])
      column_rank[h] = sorter_out[h];
    if (cfg_update[h]) begin
      column_cap[h] = shadow_cap[h];
      column_timing[h] = shadow_timing[h];
    end

    // rank sorter
    if (middle_reset) begin
      for (int i = 0; i < 3; i++)
        sorter_valid[h][i] = 0;
    end else begin
      if (sorter_valid[h][1])
        sorter_out[h] = sorter_rank[h][1];
      if (sorter_valid[h][0])
        sorter_rank[h][1] = sorter_rank[h][0];
      if (middle_valid[h])
        sorter_rank[h][0] = sorted_ranks(middle_max[h], middle_total[h]);
      sorter_valid[h][2] = sorter_valid[h][1];
      sorter_valid[h][1] = sorter_valid[h][0];
      sorter_valid[h][0] = middle_valid[h];
    end

    // combines
    if (!middle_reset && pair_valid[h][0] && pair_valid[h][1])
      for (int s = 0; s < source_total; s++) begin
        middle_max[h][s] = (pair_max[h][0][s] > pair_max[h][1][s]) ? pair_max[h][0][s] : pair_max[h][1][s];
        middle_total[h][s] = pair_total[h][0][s] + pair_total[h][1][s];
      end
    middle_valid[h] = !middle_reset && pair_valid[h][0] && pair_valid[h][1];
    for (int p = 0; p < 2; p++) begin
      bit both;
      both = !middle_reset && column_valid[2 * p] && column_valid[2 * p + 1];
      if (both)
        for (int s = 0; s < source_total; s++) begin
          pair_max[h][p][s] = (column_max[2 * p][s] > column_max[2 * p + 1][s]) ? column_max[2 * p][s]
                                                                                 : column_max[2 * p + 1][s];
          pair_total[h][p][s] = column_total[2 * p][s] + column_total[2 * p + 1][s];
        end
      pair_valid[h][p] = both;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (load_valid[ch])
        for (int s = 0; s < source_total; s++) begin
          report_max[h][ch][s] = int'(load_max[ch][3 * s +: 3]);
          report_total[h][ch][s] = int'(load_total[ch][7 * s +: 7]);
        end
      report_valid[h][ch] = !middle_reset && load_valid[ch];
    end

    // batch controller and the drained path
    start = middle_drained[h] && middle_parity[h] == spine_parity[h] && spine_count[h] >= 7;
    if (shadow_timeout[h] != 0 && spine_count[h] >= int'(shadow_timeout[h]))
      start = 1;
    if (middle_reset) begin
      spine_mark[h] = 0;
      spine_parity[h] = 0;
      spine_count[h] = 1;
      middle_drained[h] = 0;
      middle_parity[h] = 0;
    end else begin
      spine_mark[h] = start;
      if (start) begin
        spine_parity[h] = !spine_parity[h];
        spine_count[h] = 1;
      end else if (spine_count[h] < 65535)
        spine_count[h]++;
      middle_drained[h] = column_drained[0] && column_drained[1] && column_drained[2] && column_drained[3] &&
                          ((column_parity_now[0] && column_parity_now[1] && column_parity_now[2] &&
                            column_parity_now[3]) ||
                           !(column_parity_now[0] || column_parity_now[1] || column_parity_now[2] ||
                             column_parity_now[3]));
      middle_parity[h] = column_parity_now[0];
    end
    for (int k = 0; k < 4; k++) begin
      if (!column_rst_n) begin
        column_up_drained[h][k] = 1;
        column_up_parity[h][k] = 0;
        column_low_drained[h][k] = 1;
        column_low_parity[h][k] = 0;
      end else begin
        column_up_drained[h][k] = drained[k];
        column_up_parity[h][k] = drained_parity[k];
        column_low_drained[h][k] = drained[k + 4];
        column_low_parity[h][k] = drained_parity[k + 4];
      end
    end

    // configuration shadows
    cfg_update[h] = core_reset || load_file[h] >= 0;
    if (core_reset) begin
      shadow_cap[h] = 3'd4;
      shadow_timeout[h] = 16'd1024;
      shadow_timing[h] = {TIMING1_RESET, TIMING0_RESET};
    end else if (load_file[h] >= 0) begin
      if (corrupt != 17)
        shadow_cap[h] = written_cap[load_file[h] % FILES_KEPT];
      shadow_timeout[h] = written_timeout[load_file[h] % FILES_KEPT];
      shadow_timing[h] = written_timing[load_file[h] % FILES_KEPT];
      loaded_file[h] = load_file[h];
    end
    load_file[h] = -1;
  endtask

  // Hypothesis h with empty queues, taking nothing in this cycle, loads in this cycle exactly as its copy that loaded
  // in the cycle before, unless the timeout starts a batch under one value and not the other.
  function automatic bit quiet(input int h, input int k);
    bit old_start;
    bit new_start;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int m;
      m = h * CHANNELS + ch;
      if (channel_model.buffer_count[m] != 0 || channel_model.p_valid[m][0] || channel_model.p_valid[m][1] ||
          channel_model.p_valid[m][2] || (req_valid[ch] === 1'b1 && seen_req_ready[ch] === 1'b1))
        return 0;
      for (int b = 0; b < bank_total; b++)
        for (int e = 0; e < channel_model.slots[m]; e++)
          if (channel_model.e_valid[m][b][e])
            return 0;
    end
    old_start = shadow_timeout[h] != 0 && spine_count[h] >= int'(shadow_timeout[h]);
    new_start = written_timeout[k % FILES_KEPT] != 0 && spine_count[h] >= int'(written_timeout[k % FILES_KEPT]);
    return old_start == new_start;
  endfunction

  // new hypotheses: every live one may take any later register file that is due, in this cycle
  task automatic fork_loads();
    bit was_alive [HYPOTHESES];
    int free;
    for (int h = 0; h < HYPOTHESES; h++)
      was_alive[h] = alive[h];
    free = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (!was_alive[h])
        continue;
      for (int k = (loaded_file[h] > written_count - FILES_KEPT) ? loaded_file[h] : written_count - FILES_KEPT; k < written_count; k++) begin
        int n;
        n = k % FILES_KEPT;
        if (written_time[n] - EARLY > cyc || (written_done[n] >= 0 && written_done[n] + LATE < cyc) ||
            (k + 1 < written_count && written_time[(k + 1) % FILES_KEPT] + 2 * EARLY < cyc))
          continue;
        if (shadow_cap[h] == written_cap[n] && shadow_timeout[h] == written_timeout[n] && shadow_timing[h] == written_timing[n])
          continue;
        begin
          bit covered;
          covered = 0;
          // a function call in a condition is kept apart, because the simulator may evaluate it whatever the
          // cheap terms before it give
          for (int g = 0; g < HYPOTHESES; g++)
            if (was_alive[g] && fork_parent[g] == h && fork_file[g] == k && fork_cover[g] == cyc - 1)
              if (quiet(h, k)) begin
                fork_cover[g] = cyc;
                covered = 1;
              end
          if (covered)
            continue;
        end
        while (free < HYPOTHESES && alive[free])
          free++;
        if (free == HYPOTHESES) begin
          fail("block model: more open configurations than hypotheses");
          return;
        end
        for (int g = 0; g < HYPOTHESES; g++)
          if (fork_parent[g] == free)
            fork_parent[g] = -1;
        spine_copy(h, free);
        alive[free] = 1;
        load_file[free] = k;
        fork_parent[free] = h;
        fork_file[free] = k;
        fork_cover[free] = cyc;
        forks++;
      end
    end
  endtask

  always @(posedge clk) begin
    bit load;
    bit core_reset;
    bit middle_reset;
    int first;
    int count;

    // timing faults of the self-test: tRRD, tFAW, tCCD, tWR, tWTR and tRTW one cycle short in the model
    if (corrupt >= 9 && corrupt <= 14 && channel_model.fault_lsb < 0) begin
      channel_model.fault_lsb = (corrupt <= 12) ? 18 + 6 * (corrupt - 9) : 48 + 6 * (corrupt - 13);
      channel_model.fault_amount = 1;
    end
    if (!hypothesis_chosen && channel_model.slots[SPARE_BASE] != 4)
      for (int slots = 4; slots <= 6; slots++)
        channel_model.slots[hypothesis_channel(slots)] = slots;
    if (!hypothesis_chosen && channel_model.slots[0] != 3)
      for (int h = 0; h < HYPOTHESES; h++)
        channel_model.slots[h * CHANNELS] = 3;

    // entries per bank, once the bench has found them
    if (!hypothesis_chosen && entries >= 3 && entries <= 6) begin
      int from;
      from = entries - 3;
      expect_true(!hypothesis_missed[from],
                  $sformatf("block model with %0d entries per bank missed channel 0's port before the choice", entries));
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (from != 0 && alive[h])
          channel_model.copy(hypothesis_channel(entries), h * CHANNELS);
        for (int ch = 0; ch < CHANNELS; ch++)
          channel_model.slots[h * CHANNELS + ch] = entries;
      end
      hypothesis_chosen = 1;
      model_judged += hypothesis_cycles;
    end

    model_compare();

    // configuration hypotheses
    core_reset = !core_sync[1];
    middle_reset = !(middle_retime[0] && middle_retime[1] && middle_retime[2]);
    if (!core_reset)
      fork_loads();
    for (int h = 0; h < HYPOTHESES; h++)
      if (alive[h] && cyc > crossing_load + LATE && written_count > 0 &&
          crossing_cap == written_cap[(written_count - 1) % FILES_KEPT] &&
          crossing_timeout == written_timeout[(written_count - 1) % FILES_KEPT] &&
          crossing_timing == written_timing[(written_count - 1) % FILES_KEPT] &&
          (shadow_cap[h] != crossing_cap || shadow_timeout[h] != crossing_timeout || shadow_timing[h] != crossing_timing))
        alive[h] = 0;
    count = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      count += alive[h];
    if (count == 0) begin
      fail("block model: no configuration fits the ports");
      alive[0] = 1;
    end

    // spares for the entries per bank follow the first live hypothesis
    first = first_alive();
    if (!hypothesis_chosen)
      for (int i = 0; i < SPARE; i++) begin
        channel_model.step(SPARE_BASE + i, column_rst_n, cmd_ready[0], bank_blocked[15:0],
                           req_valid[0] === 1'b1 && seen_req_ready[0] === 1'b1, req_header[63:0], req_mask[63:0],
                           column_mark[first], column_parity[first], column_rank[first], column_rank_valid[first],
                           column_cap[first], column_timing[first]);
        if (channel_model.reset_acted[SPARE_BASE + i] && cyc >= 2)
          spare_judge = 1;
      end

    for (int h = 0; h < HYPOTHESES; h++)
      if (alive[h])
        spine_step(h, core_reset, middle_reset);
    for (int ch = 0; ch < CHANNELS; ch++)
      model_picks += channel_model.picked[first * CHANNELS + ch] >= 0;

    // equal hypotheses merge
    if (count > 1) begin
      int digest [HYPOTHESES];
      for (int h = 0; h < HYPOTHESES; h++)
        if (alive[h]) begin
          digest[h] = spine_count[h] + 2 * cfg_update[h] + int'(shadow_timing[h][31:0]) + int'(shadow_cap[h]);
          for (int ch = 0; ch < CHANNELS; ch++)
            digest[h] = digest[h] * 7 + channel_model.digest(h * CHANNELS + ch);
        end
      for (int a = 0; a < HYPOTHESES; a++)
        if (alive[a])
          for (int b = a + 1; b < HYPOTHESES; b++)
            if (alive[b] && digest[a] == digest[b])
              if (spine_same(a, b))
                alive[b] = 0;
    end
    count = 0;
    for (int h = 0; h < HYPOTHESES; h++)
      count += alive[h];
    if (count > most_alive)
      most_alive = count;

    // the crossing, as this simulator orders the clocks
    load = request_sync[1] && !cfg_acknowledge;
    if (core_reset) begin
      crossing_cap = 3'd4;
      crossing_timeout = 16'd1024;
      crossing_timing = {TIMING1_RESET, TIMING0_RESET};
      cfg_acknowledge <= 0;
      cfg_full <= 1;
      crossing_load = cyc;
      written_done[(written_count - 1) % FILES_KEPT] = -1;
    end else begin
      if (load) begin
        crossing_cap = copy_cap;
        crossing_timeout = copy_timeout;
        crossing_timing = copy_timing;
        cfg_acknowledge <= 1;
        cfg_full <= 0;
        crossing_load = cyc;
        windows++;
        for (int k = written_count - 1; k >= 0 && k >= written_count - FILES_KEPT; k--)
          if (written_cap[k % FILES_KEPT] == copy_cap && written_timeout[k % FILES_KEPT] == copy_timeout &&
              written_timing[k % FILES_KEPT] == copy_timing) begin
            for (int j = k; j >= 0 && j >= written_count - FILES_KEPT; j--)
              if (written_done[j % FILES_KEPT] < 0)
                written_done[j % FILES_KEPT] = cyc;
            break;
          end
      end else if (!request_sync[1])
        cfg_acknowledge <= 0;
    end
    request_sync[1] = request_sync[0];
    request_sync[0] = cfg_request;

    // resets
    column_rst_n = core_sync[1];
    middle_retime[2] = middle_retime[1];
    middle_retime[1] = middle_retime[0];
    middle_retime[0] = core_sync[1];
    core_sync[1] = core_sync[0];
    core_sync[0] = rst_n === 1'b1;
  end

  // worst batch turnover at the ports
  function automatic int turnover(output int measured);
    int worst;
    int last_marked [BATCHES];
    worst = -1;
    measured = 0;
    for (int k = 0; k < batch_count; k++)
      last_marked[k] = -1;
    for (int i = 0; i < record_count; i++)
      if (record_marked[i] && record_appear[i] > last_marked[record_batch[i]])
        last_marked[record_batch[i]] = record_appear[i];
    for (int k = 0; k + 1 < batch_count; k++) begin
      int epoch;
      int first_seen [CHANNELS];
      int done;
      int latest;
      if (!batch_drained[k] || batch_gap[k + 1] || batch_gap[k] || last_marked[k] < 0)
        continue;
      if (last_marked[k] < turnover_from || last_marked[k] > turnover_to)
        continue;
      epoch = -1;
      for (int j = 0; j < epoch_count; j++)
        if (epoch_batch_low[j] == k + 1 && epoch_batch_high[j] == k + 1 && !epoch_gap[j]) begin
          epoch = j;
          break;
        end
      if (epoch < 0)
        continue;
      for (int ch = 0; ch < channel_total; ch++)
        first_seen[ch] = -1;
      for (int i = 0; i < record_count; i++)
        if (record_batch[i] >= k + 1 && record_epoch[i] >= epoch && first_seen[record_channel[i]] < 0)
          first_seen[record_channel[i]] = record_appear[i];
      done = 1;
      latest = 0;
      for (int ch = 0; ch < channel_total; ch++) begin
        if (first_seen[ch] < 0)
          done = 0;
        if (first_seen[ch] > latest)
          latest = first_seen[ch];
      end
      if (!done)
        continue;
      measured++;
      if (debug) begin
        string text;
        text = "";
        for (int ch = 0; ch < channel_total; ch++)
          text = {text, $sformatf(" %0d", first_seen[ch] - last_marked[k])};
        $display("turnover batch %0d: last marked command at %0d, mark in %0d..%0d, ranks from %0d; per channel:%s", k,
                 last_marked[k], batch_lo[k + 1], batch_hi[k + 1], epoch_first[epoch], text);
      end
      if (latest - last_marked[k] > worst)
        worst = latest - last_marked[k];
    end
    return worst;
  endfunction

  // APB access with checks

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb.transfer(1, address, data, read_data, error, waits);
    expect_true(waits == 0, $sformatf("APB write %h: %0d wait states", address, waits));
    expect_true(error === expect_error, $sformatf("APB write %h: pslverr %b", address, error));
    register_written(address, data);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    logic error;
    int waits;
    apb.transfer(0, address, 32'h0, data, error, waits);
    expect_true(waits == 0, $sformatf("APB read %h: %0d wait states", address, waits));
    expect_true(error === expect_error, $sformatf("APB read %h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    expect_true(data === value, $sformatf("APB read %h: %h, expected %h", address, data, value));
  endtask

  // the register file as software sees it, and the core's configuration after a transfer
  task automatic register_written(input logic [11:0] address, input logic [31:0] data);
    case (address)
      12'h004: reg_cap = (data[2:0] == 0) ? 3'd1 : data[2:0];
      12'h008: reg_timeout = timeout_stored(data[15:0]);
      12'h00c: reg_timing0 = data[29:0];
      12'h010: reg_timing1 = timing1_stored(data[29:0]);
      default: return;
    endcase
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, cyc + CONFIG_WINDOW);
  endtask

  task automatic registers_reset();
    reg_cap = 3'd4;
    reg_timeout = 16'd1024;
    reg_timing0 = TIMING0_RESET;
    reg_timing1 = TIMING1_RESET;
  endtask

  // scenario helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic(input int ch, input int mode, input int rate, input logic [15:0] banks, input int rows,
                         input logic [15:0] sources, input int write_percent, input int count = -1);
    gen_mode[ch] = mode;
    gen_rate[ch] = rate;
    gen_banks[ch] = banks;
    gen_rows[ch] = rows;
    gen_sources[ch] = sources;
    gen_write[ch] = write_percent;
    gen_left[ch] = count;
    gen_spread[ch] = 1;
    gen_sequence[ch] = 0;
    phase_first_id[ch] = next_id[ch];
  endtask

  task automatic traffic_all(input int mode, input int rate, input logic [15:0] banks, input int rows,
                             input logic [15:0] sources, input int write_percent, input int count = -1);
    for (int ch = 0; ch < channel_total; ch++)
      traffic(ch, mode, rate, banks, rows, sources, write_percent, count);
  endtask

  task automatic stop_traffic();
    for (int ch = 0; ch < channel_total; ch++)
      gen_mode[ch] = OFF;
  endtask

  // count-limited generators have sent everything
  task automatic wait_generators(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 0;
      for (int ch = 0; ch < channel_total; ch++)
        if (gen_mode[ch] != OFF && gen_left[ch] != 0)
          busy = 1;
    end while (busy && waited < limit);
  endtask

  // every accepted request issued and nothing left on the ports
  task automatic drain(input int limit, input string what);
    int waited;
    bit busy;
    stop_traffic();
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      for (int ch = 0; ch < channel_total; ch++)
        if (outstanding(ch) > 0 || presented[ch] >= 0 || seen_cmd_valid[ch] === 1'b1)
          busy = 1;
    end while (busy && waited < limit);
    if (busy) begin
      for (int ch = 0; ch < channel_total; ch++)
        for (int b = 0; b < bank_total; b++)
          if (pending_count[ch][b] > 0)
            fail($sformatf("%s: channel %0d bank %0d still holds %0d requests (oldest tag %h) after %0d cycles",
                           what, ch, b, pending_count[ch][b], rq_tag[ch][pending[ch][b][0] % RING], limit));
    end
    checks++;
  endtask

  task automatic all_ready(input int percent);
    for (int ch = 0; ch < channel_total; ch++)
      ready_percent[ch] = 8'(percent);
  endtask

  task automatic set_exact_spacing(input int from, input int to, input bit on);
    for (int ch = from; ch <= to; ch++) begin
      exact_spacing[ch] = on;
      for (int b = 0; b < bank_total; b++) begin
        last_act_pick[ch][b] = -1;
        last_pre_pick[ch][b] = -1;
        last_column_pick[ch][b] = -1;
      end
    end
  endtask

  // channels from..to hold no request and show no command
  task automatic wait_empty(input int from, input int to, input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      for (int ch = from; ch <= to; ch++)
        if (outstanding(ch) > 0 || presented[ch] >= 0 || seen_cmd_valid[ch] === 1'b1)
          busy = 1;
    end while (busy && waited < limit);
    expect_true(!busy, $sformatf("channels %0d to %0d still busy after %0d cycles", from, to, limit));
  endtask

  // one read to every bank of every channel at the bank's row, which then stays open
  task automatic open_banks();
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 0; b < bank_total; b++)
        script_push(ch, b, row_base[ch][b], b, 0);
      gen_mode[ch] = SCRIPT;
    end
    wait_empty(0, channel_total - 1, 1000);
  endtask

  // start of every run: both resets, then entries per bank from channel 0's intake
  task automatic start();
    for (int ch = 0; ch < channel_total; ch++) begin
      ready_percent[ch] = 8'd100;
      block_rate[ch] = '0;
      block_request[ch] = '0;
      block_hold[ch] = '0;
      gen_mode[ch] = OFF;
      presented[ch] = -1;
      next_id[ch] = 0;
      script_head[ch] = 0;
      script_tail[ch] = 0;
      last_port_pick[ch] = 0;
      exact_spacing[ch] = 0;
      for (int b = 0; b < bank_total; b++) begin
        for (int k = 0; k < 4; k++)
          port_taken[ch][k][b] = -1;
        row_base[ch][b] = 18'(scenario_draw());
        pending_count[ch][b] = 0;
        release_cycle[ch][b] = -10;
      end
      for (int i = 0; i < 4; i++)
        free_cycles[ch][i] = -10 + i;
      free_total[ch] = 0;
    end
    for (int ch = 0; ch < channel_total; ch++) begin
      accepted[ch] = 0;
      issued[ch] = 0;
      burst_count[ch] = 0;
      hit_columns[ch] = 0;
      for (int t = 0; t < 65536; t++)
        tag_owner[ch][t] = 0;
    end
    clear_history(0, HISTORY - 1);
    for (int t = 0; t < 3; t++) begin
      tracked_ids[t] = -1;
      tracked_batch[t] = -1;
      tracked_marked[t] = 0;
    end
    config_push(3'd4, 16'd1024, {TIMING1_RESET, TIMING0_RESET}, 0, NEVER);

    // The APB side resets its registers one pclk edge after its synchronizer, so presetn spans three pclk edges
    // at any core period. With two, as 16 cycles of 1.111 ns give, the core leaves reset while the transfer request
    // is still unknown and loads the transfer copy, which has no reset.
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      wait_cycles(16);
      repeat (2) @(posedge pclk);
    join
    @(posedge pclk);
    presetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // from the first cycle after the reset, one bank of channel 0
    for (int i = 0; i < 12; i++)
      script_push(0, 0, row_base[0][0] + 18'(i), 0, i % 2);
    gen_mode[0] = SCRIPT;
    wait (!in_reset_zone);
    wait_cycles(16);
    entries = calibration_accepts - 2;
    expect_true(entries >= 3 && entries <= 6,
                $sformatf("one bank took %0d requests before req_ready fell", calibration_accepts));
    expect_true(entries == msch_pkg::QUEUE_ENTRIES,
                $sformatf("%0d entries per bank, the package sets %0d", entries, msch_pkg::QUEUE_ENTRIES));
    if (entries < 1)
      entries = 4;
    $display("entries per bank: %0d", entries);
    gen_mode[0] = HOLD;
    script_head[0] = script_tail[0];
    model_enabled = 1;
  endtask

  // runs

  task automatic run_workload();
    int measured;
    int worst;
    real hit;
    real accept;

    // The workload runs at a tCCD of 3, one BL32 burst at LPDDR5X-8533 in 1.25 ns cycles and at LPDDR5X-9600 in
    // 1.111 ns cycles. The reset value of 4 is safe at both grades but slower than the burst rate.
    apb_write(12'h010, {2'b0, TIMING1_RESET[29:6], 6'd3});
    wait_cycles(CONFIG_WINDOW);

    // accept rate into empty queues, every bank taking exactly its entries
    wait_cycles(60);
    burst_phase = 1;
    for (int ch = 1; ch < channel_total; ch++)
      traffic(ch, BURST, 100, 16'hffff, 4, 16'hffff, 30, 16 * entries);
    wait_cycles(16 * entries + 8);
    burst_phase = 0;
    drain(3000, "burst");

    // row-hit streams on every channel
    traffic_all(HIT, 100, 16'h00ff, 1, 16'h00ff, 0, 160);
    for (int ch = 0; ch < channel_total; ch++) begin
      hit_columns[ch] = 0;
      hit_first[ch] = -1;
      hit_last[ch] = -1;
    end
    hit_phase = 1;
    wait_generators(3000);
    drain(3000, "row-hit stream");
    hit_phase = 0;

    // sustained traffic with writes
    traffic_all(MIXED, 100, 16'hffff, 8, 16'hffff, 25);
    wait_cycles(1000);
    drain(3000, "traffic with writes");

    // reads keep a command eligible in nearly every cycle, so the turnover bound is tight; batches last longer
    // with deeper queues, so the window grows with them
    traffic_all(MIXED, 100, 16'hffff, 8, 16'hffff, 0);
    wait_cycles(100);
    turnover_from = cyc;
    wait_cycles(1700 * entries / 3);
    turnover_to = cyc;
    drain(3000, "sustained traffic");

    hit = 0.0;
    for (int ch = 0; ch < channel_total; ch++) begin
      real interval;
      expect_true(hit_columns[ch] > hit_skip + 50, $sformatf("channel %0d: %0d row-hit columns", ch, hit_columns[ch]));
      interval = real'(hit_last[ch] - hit_first[ch]) / real'(hit_columns[ch] - hit_skip);
      if (interval > hit)
        hit = interval;
    end
    accept = 0.0;
    for (int ch = 1; ch < channel_total; ch++) begin
      real interval;
      expect_true(burst_count[ch] == 16 * entries, $sformatf("channel %0d: burst of %0d requests", ch, burst_count[ch]));
      interval = real'(burst_last[ch] - burst_first[ch] + 1) / real'(burst_count[ch]);
      if (interval > accept)
        accept = interval;
    end
    worst = turnover(measured);
    expect_true(measured >= 6, $sformatf("turnover measured on %0d batches", measured));
    expect_true(hit <= 3.0, $sformatf("row-hit streams took %0.3f cycles per column command", hit));
    expect_true(accept <= 1.0, $sformatf("requests were accepted every %0.3f cycles", accept));
    expect_true(worst >= 0 && worst <= 30, $sformatf("batch turnover of %0d cycles", worst));
    $display("turnover measured on %0d batches; batches %0d drained, %0d timed out, %0d gaps", measured,
             drained_batches, timeout_batches, gaps);
    $display("FIGURE hit_column_interval %0.3f", hit);
    $display("FIGURE accept_interval %0.3f", accept);
    $display("FIGURE turnover_cycles %0d", worst);
  endtask

  task automatic run_backpressure();
    all_ready(55);
    for (int ch = 0; ch < channel_total; ch++)
      block_rate[ch] = 10'd24;
    traffic_all(RANDOM, 90, 16'hffff, 3, 16'hffff, 40);
    traffic(2, RANDOM, 100, 16'h0f0f, 2, 16'h000f, 50);
    wait_cycles(2500);
    // random claims go on, up to 7,500 cycles more, until every channel has had a bank claimed with its winner ready
    for (int extra = 0; extra < 30; extra++) begin
      bit all_seen;
      all_seen = 1;
      for (int ch = 0; ch < channel_total; ch++)
        if (blocked_ready[ch] == 0)
          all_seen = 0;
      if (all_seen)
        break;
      wait_cycles(250);
    end
    for (int ch = 0; ch < channel_total; ch++)
      block_rate[ch] = 10'd0;

    // every bank of one channel blocked at once while its queues are full, the channels in turn
    all_ready(100);
    for (int round = 0; round < 6; round++)
      for (int ch = 0; ch < channel_total; ch++) begin
        block_request[ch] = 16'hffff;
        wait_cycles(1);
        block_request[ch] = 16'h0000;
        wait_cycles(9);
      end
    drain(4000, "back-pressure");
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(blocked_ready[ch] > 0, $sformatf("channel %0d: no cycle in which a bank was blocked with its winner ready", ch));
    $display("cycles with a blocked bank whose winner was ready, per channel: %0d %0d %0d %0d %0d %0d %0d %0d", blocked_ready[0],
             blocked_ready[1], blocked_ready[2], blocked_ready[3], blocked_ready[4], blocked_ready[5], blocked_ready[6],
             blocked_ready[7]);
  endtask

  task automatic run_full();
    // hot banks fill and stop the intake at its head; a row-hit stream reuses freed slots at once
    traffic(0, HIT, 100, 16'h0001, 1, 16'h0001, 0, 400);
    gen_sequence[0] = 0;
    for (int ch = 1; ch < channel_total; ch++)
      traffic(ch, RANDOM, 100, 16'h0003 << ch, 2, 16'h0007, 40);
    traffic(1, CONFLICT, 100, 16'h0080, 1, 16'h0003, 0);
    for (int i = 0; i < 5; i++) begin
      all_ready(100);
      wait_cycles(300);
      all_ready(35);
      wait_cycles(200);
    end
    all_ready(100);
    drain(5000, "full queues");
    expect_true(slot_reuse_at_once > 0, "no slot of a full bank was reused in the cycle after its read");
    expect_true(intake_in_row_change > 0, "no request was written in the cycle of an ACT or PRE to its bank");
  endtask

  task automatic run_timeout();
    int timeouts_before;
    apb_write(12'h008, 32'd150);
    wait_cycles(150);

    // channel 3 bank 5 stays blocked with marked requests in it
    block_request[3] = 16'h0020;
    block_hold[3] = 16'h0020;
    wait_cycles(40);
    block_request[3] = 16'h0000;
    script_push(3, 5, 18'h01234, 1, 0);
    script_push(3, 5, 18'h01235, 2, 1);
    gen_mode[3] = SCRIPT;
    wait_cycles(20);
    traffic_all(RANDOM, 100, 16'hffff, 3, 16'hffff, 30);
    traffic(3, RANDOM, 100, 16'hffdf, 3, 16'hfff0, 30);
    timeouts_before = timeout_batches;
    wait_cycles(1500);
    stop_traffic();
    expect_true(timeout_period_low == 150 && timeout_period_high == 150,
                $sformatf("batch period at timeout %0d to %0d cycles, programmed 150", timeout_period_low, timeout_period_high));
    expect_true(timeout_batches - timeouts_before >= 6, $sformatf("%0d batches ended by timeout with bank 5 of channel 3 blocked",
                                                          timeout_batches - timeouts_before));
    block_hold[3] = 16'h0000;
    drain(3000, "timeout");

    // writes below the drained round trip, which store 7
    short_timeout(5);
    short_timeout(2);
    apb_write(12'h008, 32'd1024);
    wait_cycles(CONFIG_WINDOW);
    traffic_all(RANDOM, 100, 16'hffff, 3, 16'hffff, 30);
    wait_cycles(300);
    drain(3000, "timeout restored");
  endtask

  // batch parity of every pick from here on against batches exactly period cycles apart, phase and first parity open
  task automatic period_start(input int period);
    period_value = period;
    period_from = cyc;
    period_to = NEVER;
    period_picks = 0;
    period_failed = 0;
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < 8; f++)
        period_alive[p][f] = f < period;
  endtask

  task automatic period_end(input string what);
    int alive;
    period_to = cyc;
    wait_cycles(20);
    alive = 0;
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < period_value; f++)
        alive += period_alive[p][f];
    expect_true(period_picks >= 100 && (alive == 1 || period_failed),
                $sformatf("%s: %0d picks left %0d phases of the batch sequence open", what, period_picks, alive));
    $display("%s: batch parity of %0d picks fits one sequence of batches %0d cycles apart: %0d", what, period_picks,
             period_value, alive == 1);
    period_value = 0;
  endtask

  // batches exactly the stored timeout apart at every pick, with queues busy, idle and busy again
  task automatic short_timeout(input int value);
    apb_write(12'h008, 32'(value));
    wait_cycles(CONFIG_WINDOW);
    period_start(int'(reg_timeout));
    traffic_all(RANDOM, 100, 16'hffff, 2, 16'hffff, 30);
    wait_cycles(200);
    drain(2000, "short timeout, busy");
    wait_cycles(150);
    traffic_all(RANDOM, 40, 16'hffff, 2, 16'hffff, 30);
    wait_cycles(200);
    drain(2000, "short timeout, busy again");
    period_end($sformatf("timeout written %0d, stored %0d", value, reg_timeout));
  endtask

  // channel 3 keeps marked requests in bank 5, which its back end holds blocked, so no batch ends by draining
  task automatic hold_marked();
    gen_mode[3] = OFF;
    block_request[3] = 16'h0020;
    block_hold[3] = 16'h0020;
    wait_cycles(40);
    block_request[3] = 16'h0000;
    script_push(3, 5, 18'h01234, 1, 0);
    script_push(3, 5, 18'h01235, 2, 1);
    gen_mode[3] = SCRIPT;
    wait_cycles(20);
    traffic_all(RANDOM, 100, 16'hffff, 3, 16'hffff, 30);
    traffic(3, RANDOM, 100, 16'hffdf, 3, 16'hfff0, 30);
  endtask

  task automatic timeout_write(input int value, input int stored);
    apb_write(12'h008, 32'(value));
    apb_expect(12'h008, 32'(stored));
  endtask

  // every pick of the next length cycles shows the batch parity of the first
  task automatic no_batch(input int length, input string what);
    steady_from = cyc;
    steady_to = NEVER;
    steady_parity = -1;
    steady_picks = 0;
    steady_flip = -1;
    wait_cycles(length);
    steady_to = cyc;
    wait_cycles(20);
    expect_true(steady_picks >= 100, $sformatf("%s: %0d picks to show the batch parity", what, steady_picks));
    expect_true(steady_flip < 0, $sformatf("%s: a batch started, parity changed at the pick in cycle %0d", what, steady_flip));
    $display("%s: %0d picks in %0d cycles, %s", what, steady_picks, length,
             (steady_flip < 0) ? "all of one batch" : $sformatf("a new batch at the pick in cycle %0d", steady_flip));
    steady_from = NEVER;
  endtask

  task automatic run_timeout_values();
    logic [31:0] data;
    logic error;
    int waits;

    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h008, 32'd1024);
    hold_marked();

    // batches that the timeout alone starts are exactly the stored value apart
    timeout_write(7, 7);
    wait_cycles(CONFIG_WINDOW);
    period_start(7);
    wait_cycles(200);
    period_end("timeout written 7");
    timeout_write(8, 8);
    wait_cycles(CONFIG_WINDOW);
    period_start(8);
    wait_cycles(200);
    period_end("timeout written 8");

    // For 0 and 65,535 the run checks the stored value and that no batch starts in 400 observed cycles. The batch
    // that 65,535 starts after 65,535 cycles, and the count stopping at its largest value, are not reached, because
    // those cycles would about triple the simulation time of the run.
    timeout_write(0, 0);
    wait_cycles(CONFIG_WINDOW);
    no_batch(400, "timeout written 0");
    timeout_write(65535, 65535);
    wait_cycles(CONFIG_WINDOW);
    no_batch(400, "timeout written 65535");

    // APB reset: a write of 6 waits in its access phase and lands in the first pclk cycle after the synchronized reset
    @(posedge pclk);
    presetn <= 1'b0;
    registers_reset();
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, NEVER);
    @(negedge pclk);
    fork
      begin
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn <= 1'b1;
        config_until[config_count - 2] = cyc + CONFIG_WINDOW;
      end
      apb.transfer(1, 12'h008, 32'd6, data, error, waits);
    join
    expect_true(waits == 3 && error === 1'b0,
                $sformatf("write of 6 during the APB reset: %0d wait states, pslverr %b; 3 and 0 with a two-flop synchronizer",
                          waits, error));
    register_written(12'h008, 32'd6);
    apb_expect(12'h008, 32'd7);
    apb_expect(12'h000, ID_VALUE);
    wait_cycles(CONFIG_WINDOW);
    period_start(7);
    wait_cycles(200);
    period_end("timeout written 6 as the APB reset ended");

    // core reset: a write of 1 completes while rst_n is low, and the core takes 7 with the transfer after its reset
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(4);
    timeout_write(1, 7);
    expect_true(rst_n === 1'b0, "the write of 1 to TIMEOUT ended after the core reset");
    wait_cycles(6);
    @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < config_count; i++)
      if (config_until[i] > reset_fall + 8)
        config_until[i] = reset_fall + 8;
    config_push(3'd4, 16'd1024, {TIMING1_RESET, TIMING0_RESET}, reset_fall, NEVER);
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, cyc + 12 * 8 + 40);
    wait (!in_reset_zone);
    hold_marked();
    wait_cycles(CONFIG_WINDOW);
    period_start(7);
    wait_cycles(200);
    period_end("timeout written 1 during the core reset");

    block_hold[3] = 16'h0000;
    apb_write(12'h008, 32'd1024);
    drain(3000, "timeout values");
  endtask

  task automatic run_cap(input int cap);
    apb_write(12'h004, 32'(cap));
    wait_cycles(150);

    // One mark must find source 0's three requests queued, and none of them may issue before it. A request of
    // source 1 in bank 3 of channel 2, marked while the back end holds banks 2 and 3 blocked, keeps its batch open
    // while the three are written into bank 2. Bank 3 is let go first, so the batch drains and the next mark finds
    // the three still held in bank 2.
    wait_empty(0, channel_total - 1, 3000);
    block_request[2] = 16'h000c;
    block_hold[2] = 16'h000c;
    wait_cycles(40);
    block_request[2] = 16'h0000;
    script_push(2, 3, 18'h00200, 1, 0);
    gen_mode[2] = SCRIPT;
    wait_cycles(30);

    // source 0 holds three requests in bank 2 of channel 2, with a stream behind them
    for (int i = 0; i < 3; i++) begin
      script_push(2, 2, 18'h00100 + 18'(i), 0, 0);
      tracked_ids[i] = next_id[2] + i;
    end
    wait_cycles(10);
    traffic_all(RANDOM, 100, 16'hffff, 3, (cap == 1) ? 16'h000f : 16'h0003, 30);
    traffic(2, RANDOM, 100, 16'h0004, 4, 16'h0001, 30);
    traffic(5, RANDOM, 100, 16'h0030, 2, 16'h0001, 20);
    block_hold[2] = 16'h0004;
    wait_cycles(80);
    block_hold[2] = 16'h0000;
    wait_cycles(1720);
    drain(4000, "cap");
    expect_true(tracked_marked[0], $sformatf("cap %0d: the oldest of three requests of source 0 in bank 2 issued unmarked", cap));
    for (int t = 1; t < 3; t++)
      if (cap == 1)
        expect_true(!tracked_marked[t] || tracked_batch[t] > tracked_batch[t - 1],
                    $sformatf("cap 1: requests %0d and %0d of source 0 in bank 2 both marked in batch %0d", t - 1, t,
                              tracked_batch[t]));
      else
        expect_true(tracked_marked[t] && tracked_batch[t] == tracked_batch[0],
                    $sformatf("cap %0d: request %0d of source 0 in bank 2 not marked with the first", cap, t));
  endtask

  task automatic run_config();
    // conflict streams measure tRP, tRCD, tRAS and tRTP exactly
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, CONFLICT, 100, 16'(1) << (3 * ch), 1, 16'h0001 << ch, 0);
    for (int ch = 4; ch < channel_total; ch++)
      traffic(ch, RANDOM, 90, 16'hffff, 3, 16'hffff, 40);
    set_exact_spacing(0, 3, 1);
    wait_cycles(700);
    apb_write(12'h00c, {2'b0, 6'd20, 6'd5, 6'd40, 6'd21, 6'd18});
    apb_write(12'h010, {2'b0, 6'd12, 6'd13, 6'd9, 6'd31, 6'd4});
    apb_write(12'h004, 32'd2);
    apb_write(12'h008, 32'd400);
    wait_cycles(900);

    // tFAW above four tRRD, so that the fifth ACT of a burst waits for tFAW alone
    apb_write(12'h00c, {2'b0, 6'd16, 6'd3, 6'd25, 6'd9, 6'd11});
    apb_write(12'h010, {2'b0, 6'd8, 6'd8, 6'd5, 6'd20, 6'd2});
    wait_cycles(900);

    // wait counters loaded with 33 or more, so that bit 5 of each count is used: every bank of every channel in turn
    // changes row 45 cycles after the one before, far enough apart for PRE to ACT and ACT to RD to be exact
    stop_traffic();
    wait_empty(0, channel_total - 1, 3000);
    set_exact_spacing(0, 3, 0);
    open_banks();
    apb_write(12'h00c, {2'b0, 6'd60, 6'd34, 6'd50, 6'd41, 6'd36});
    apb_write(12'h010, {2'b0, 6'd42, 6'd39, 6'd37, 6'd45, 6'd35});
    wait_cycles(CONFIG_WINDOW);
    set_exact_spacing(0, channel_total - 1, 1);
    for (int step = 0; step < 32; step++) begin
      for (int ch = 0; ch < channel_total; ch++) begin
        int bank;
        bank = (step + 5 * ch) % 16;
        script_push(ch, bank, row_base[ch][bank] + 18'(1 + step / 16), ch, step % 3 == 0);
        gen_mode[ch] = SCRIPT;
      end
      wait_cycles(45);
    end
    wait_empty(0, channel_total - 1, 1000);
    set_exact_spacing(0, channel_total - 1, 0);
    apb_write(12'h00c, {2'b0, 6'd12, 6'd3, 6'd25, 6'd9, 6'd11});
    apb_write(12'h010, {2'b0, 6'd8, 6'd8, 6'd5, 6'd20, 6'd2});

    // tWTR and tRTW of 0 under reads and writes mixed on open rows, written while both waits still run
    traffic_all(RANDOM, 100, 16'hffff, 1, 16'hffff, 50);
    wait_cycles(300);
    apb_write(12'h010, {2'b0, 6'd0, 6'd0, 6'd5, 6'd20, 6'd3});
    wait_cycles(600);
    drain(4000, "configuration change");
  endtask

  task automatic run_turnaround();
    int timeouts_before;
    int covered [2];

    // a timeout far beyond what a drained batch takes here, so that every batch must end by draining
    apb_write(12'h008, 32'd400);
    open_banks();
    timeouts_before = timeout_batches;

    // a marked WR behind a stream of reads in every other bank, each bank in turn, then a marked RD behind writes
    for (int step = 0; step < 32; step++) begin
      for (int ch = 0; ch < channel_total; ch++) begin
        turn_bank[ch] = (step + 5 * ch) % 16;
        turn_write[ch] = step < 16;
        turn_pending[ch] = 0;
        traffic(ch, TURN, 60, ~(16'h0001 << turn_bank[ch]), 1, 16'hffff, 0);
      end
      // the stream turns round once, before the first marked RD
      if (step == 16)
        wait_cycles(120);

      // the channels take turns, so that some channel picks in every cycle and each mark is seen exactly
      for (int t = 0; t < 90; t++) begin
        for (int ch = 0; ch < channel_total; ch++)
          if (t == 5 + 4 * ch)
            turn_pending[ch] = 1;
        wait_cycles(1);
      end
    end
    drain(3000, "turnaround");
    expect_true(timeout_batches == timeouts_before,
                $sformatf("%0d batches ended by timeout while a marked command waited behind the other direction",
                          timeout_batches - timeouts_before));
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int d = 0; d < 2; d++) begin
        covered[d] = 0;
        for (int i = 0; i < bank_total; i++)
          for (int b = 0; b < bank_total; b++)
            covered[d] += hold_pairs[ch][i][b][d];
      end
      if (debug)
        for (int d = 0; d < 2; d++)
          for (int i = 0; i < bank_total; i++) begin
            string text;
            text = "";
            for (int b = 0; b < bank_total; b++)
              if (b != i && !hold_pairs[ch][i][b][d])
                text = {text, $sformatf(" %0d", b)};
            $display("channel %0d direction %0d holder %0d: not barred%s", ch, d, i, text);
          end
      expect_true(covered[0] > 0 && covered[1] > 0, $sformatf("channel %0d: no pick decided by a turnaround hold", ch));
      $display("channel %0d: turnaround holds decided picks for %0d of 240 pairs of banks behind a WR and %0d behind a RD", ch,
               covered[0], covered[1]);
    end

    // The hold is for marked column commands only: a marked PRE bars neither direction. Each bank of every channel
    // in turn opens a new row and then takes a request to a third row, whose PRE waits for a tRAS of 60. With the
    // timeout off, no batch starts while that request is marked, so the requests that follow stay unmarked: reads
    // (the first 16 steps) or writes (the last 16) to the open rows of the next four banks, sent while the first
    // request's column command still holds back the other direction for a tRTW or tWTR of 40. Each must issue as
    // soon as its own timers allow, which the block model checks in every cycle.
    apb_write(12'h008, 32'd0);
    apb_write(12'h00c, {2'b0, TIMING0_RESET[29:18], 6'd60, TIMING0_RESET[11:0]});
    apb_write(12'h010, {2'b0, 6'd40, 6'd40, TIMING1_RESET[17:0]});
    wait_cycles(CONFIG_WINDOW);
    for (int step = 0; step < 32; step++) begin
      bit stream_write;
      stream_write = step >= 16;
      wait_empty(0, channel_total - 1, 1000);
      for (int ch = 0; ch < channel_total; ch++) begin
        int bank;
        bank = (step + 5 * ch) % 16;
        row_base[ch][bank] = row_base[ch][bank] + 18'd1;
        script_push(ch, bank, row_base[ch][bank], bank, stream_write);
        row_base[ch][bank] = row_base[ch][bank] + 18'd1;
        script_push(ch, bank, row_base[ch][bank], bank, !stream_write);
        gen_mode[ch] = SCRIPT;
      end
      wait_cycles(55);
      for (int ch = 0; ch < channel_total; ch++)
        for (int k = 1; k <= 4; k++) begin
          int other;
          other = (step + 5 * ch + k) % 16;
          script_push(ch, other, row_base[ch][other], other, stream_write);
        end
    end
    wait_empty(0, channel_total - 1, 1000);
    apb_write(12'h00c, {2'b0, TIMING0_RESET});
    apb_write(12'h010, {2'b0, TIMING1_RESET});
    apb_write(12'h008, 32'd400);
    wait_cycles(CONFIG_WINDOW);
    drain(3000, "marked PRE ahead of unmarked column commands");
  endtask

  task automatic run_load();
    apb_write(12'h008, 32'd20);
    open_banks();

    // each source's largest bank load in one pair of banks of one channel, every pair and source in every channel in turn;
    // the port is held while the queues fill so that the ranks of the full loads are in force when they issue
    for (int round = 0; round < 64; round++) begin
      int waited;
      all_ready(0);
      for (int ch = 0; ch < channel_total; ch++)
        gen_mode[ch] = SCRIPT;
      for (int ch = 0; ch < channel_total; ch++)
        script_push(ch, (2 * ((round / 8 + ch) % 8) + 4) % 16, row_base[ch][(2 * ((round / 8 + ch) % 8) + 4) % 16], ch, 0);
      waited = 0;
      while (seen_cmd_valid !== 8'hff && waited < 40) begin
        wait_cycles(1);
        waited++;
      end
      expect_true(seen_cmd_valid === 8'hff, $sformatf("load round %0d: port not held, cmd_valid %b", round, seen_cmd_valid));
      for (int ch = 0; ch < channel_total; ch++) begin
        int low;
        int first;
        low = 2 * ((round / 8 + ch) % 8);
        first = 2 * ((ch + round % 8) % 8) + (round / 8) % 2;
        script_push(ch, low, row_base[ch][low], first, 0);
        script_push(ch, low, row_base[ch][low], first, 0);
        script_push(ch, low, row_base[ch][low], first ^ 1, 0);
        script_push(ch, low + 1, row_base[ch][low + 1], first, 0);
        script_push(ch, low + 1, row_base[ch][low + 1], first ^ 1, 0);
        script_push(ch, low + 1, row_base[ch][low + 1], first ^ 1, 0);
      end
      wait_cycles(50);
      all_ready(100);
      wait_empty(0, channel_total - 1, 300);
      wait_cycles(4);
    end
    drain(3000, "load");
  endtask

  // rst_n alone, with TIMING0 written while the core is held
  task automatic reset_core(input logic [29:0] timing0);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(4);
    apb_write(12'h00c, {2'b0, timing0});
    wait_cycles(6);
    @(posedge clk);
    rst_n <= 1'b1;

    // reset values until the transfer that follows the reset, then the written ones
    for (int i = 0; i < config_count; i++)
      if (config_until[i] > reset_fall + 8)
        config_until[i] = reset_fall + 8;
    config_push(3'd4, 16'd1024, {TIMING1_RESET, TIMING0_RESET}, reset_fall, NEVER);
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, cyc + 12 * 8 + 40);
  endtask

  // one request to every bank of every channel at the given rows, reads and writes alternating, until all issued
  task automatic every_bank(input logic [17:0] rows [CHANNELS][16]);
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 0; b < bank_total; b++)
        script_push(ch, b, rows[ch][b], b, (b + ch) % 2);
      gen_mode[ch] = SCRIPT;
    end
    wait_cycles(2);
    wait_empty(0, channel_total - 1, 1000);
  endtask

  task automatic run_core_reset();
    logic [17:0] rows [CHANNELS][16];

    // Every bank is open to an unknown row after power-up, and a two-state simulator starts a register without reset
    // at 0. A request to row 0 in every bank must still start with a PRE.
    for (int ch = 0; ch < channel_total; ch++)
      for (int b = 0; b < bank_total; b++)
        rows[ch][b] = '0;
    every_bank(rows);

    // the core runs on a programmed tRP of 20
    apb_write(12'h00c, {2'b0, TIMING0_RESET[29:12], 6'd20, TIMING0_RESET[5:0]});
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, CONFLICT, 100, 16'(1) << (3 * ch), 1, 16'h0001 << ch, 0);
    for (int ch = 4; ch < channel_total; ch++)
      traffic(ch, RANDOM, 100, 16'hffff, 3, 16'hffff, 40);
    set_exact_spacing(0, 3, 1);
    wait_cycles(700);

    // tRP rewritten to 24 across a reset in full traffic
    reset_core({TIMING0_RESET[29:12], 6'd24, TIMING0_RESET[5:0]});
    wait_cycles(1500);
    drain(4000, "core reset");

    // A reset with every bank open at a known row. The row registers still hold those rows, and the first request
    // to each bank asks for its row again, which must cost a PRE and an ACT.
    set_exact_spacing(0, 3, 0);
    open_banks();
    reset_core({TIMING0_RESET[29:12], 6'd20, TIMING0_RESET[5:0]});
    every_bank(row_base);
    drain(4000, "requests to the rows open before a reset");
    reset_spacing();
  endtask

  // rst_n low for the given number of clk edges, with no write; the core takes its reset values until the
  // transfer that follows the reset
  task automatic reset_quiet(input int edges);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (edges) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < config_count; i++)
      if (config_until[i] > reset_fall + 8)
        config_until[i] = reset_fall + 8;
    config_push(3'd4, 16'd1024, {TIMING1_RESET, TIMING0_RESET}, reset_fall, NEVER);
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, cyc + 12 * 8 + 40);
  endtask

  // the next command of the given kind to the bank at every channel's port after cycle 'after'
  task automatic wait_taken_all(input int kind, input int bank, input int after, input int limit,
                                output int at [CHANNELS]);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1;
      for (int ch = 0; ch < channel_total; ch++)
        if (port_taken[ch][kind][bank] <= after)
          done = 0;
    end while (!done && waited < limit);
    for (int ch = 0; ch < channel_total; ch++) begin
      at[ch] = (port_taken[ch][kind][bank] > after) ? port_taken[ch][kind][bank] : -1;
      expect_true(at[ch] >= 0, $sformatf("channel %0d: no command of kind %0d to bank %0d within %0d cycles", ch,
                                         kind, bank, limit));
    end
  endtask

  // In every channel a claim of the bank, raised before a core reset and held across it, falls two cycles after
  // the partitions leave reset, with a read to that bank presented at once: the bank is closed and known, so its
  // first command is an ACT, which must keep the channel spacings from the commands before the reset.
  task automatic claim_across_reset(input int bank, input logic [17:0] row, input int settle,
                                    output int act_at [CHANNELS]);
    int mark;
    mark = cyc;
    for (int ch = 0; ch < channel_total; ch++) begin
      block_hold[ch][bank] = 1'b1;
      block_request[ch][bank] = 1'b1;
    end
    wait_cycles(1);
    for (int ch = 0; ch < channel_total; ch++)
      block_request[ch] = '0;
    wait_cycles(settle);
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(bank_blocked[16 * ch + bank] === 1'b1,
                  $sformatf("channel %0d: claim of bank %0d not raised before the reset", ch, bank));
    reset_quiet(2);
    wait (!in_reset_zone);
    wait_cycles(2);
    for (int ch = 0; ch < channel_total; ch++) begin
      block_hold[ch][bank] = 1'b0;
      script_push(ch, bank, row, 2, 0);
      gen_mode[ch] = SCRIPT;
    end
    wait_taken_all(ACT, bank, mark, 300, act_at);
  endtask

  // Channel spacings across a core reset (interface manual, section Command timing at the port), in every
  // channel: tRRD from the last ACT before the reset, tFAW from the first of the last four, and tWTR from a WR,
  // each longer than the reset and the claim's release take. The back ends' rules judge every command against the
  // parameters in force when the earlier one was taken; the bench checks the gaps again.
  task automatic reset_spacing();
    int prior [CHANNELS];
    int first [CHANNELS];
    int after [CHANNELS];
    int write_at [CHANNELS];
    int read_at [CHANNELS];
    int mark;

    all_ready(100);
    keep_claims = 1'b1;

    // tRRD 40: one read to bank 1, the claim of bank 2 raised two cycles after its ACT
    apb_write(12'h00c, {2'b0, 6'd60, 6'd40, 6'd8, 6'd4, 6'd4});
    apb_write(12'h010, {2'b0, 6'd4, 6'd4, 6'd3, 6'd6, 6'd3});
    wait_cycles(CONFIG_WINDOW + 20);
    mark = cyc;
    for (int ch = 0; ch < channel_total; ch++) begin
      script_push(ch, 1, 18'h3ff64, 1, 0);
      gen_mode[ch] = SCRIPT;
    end
    wait_taken_all(ACT, 1, mark, 600, prior);
    claim_across_reset(2, 18'h3ffc8, 6, after);
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(after[ch] < 0 || after[ch] - prior[ch] >= 40,
                  $sformatf("channel %0d: ACT %0d cycles after the ACT before the reset, tRRD 40", ch,
                            after[ch] - prior[ch]));
    $display("note: ACT to a bank claimed across a core reset %0d cycles after the ACT before it in channel 0 (tRRD 40)",
             after[0] - prior[0]);
    drain(4000, "tRRD across a core reset");

    // tFAW 60 after four ACTs 4 cycles apart: banks 4 to 7, then the claim of bank 8
    apb_write(12'h00c, {2'b0, 6'd60, 6'd4, 6'd8, 6'd4, 6'd4});
    wait_cycles(CONFIG_WINDOW + 20);
    mark = cyc;
    for (int ch = 0; ch < channel_total; ch++) begin
      for (int b = 4; b < 8; b++)
        script_push(ch, b, 18'h3ff1d, 3, 0);
      gen_mode[ch] = SCRIPT;
    end
    wait_taken_all(ACT, 4, mark, 600, first);
    wait_taken_all(ACT, 7, mark, 200, prior);
    claim_across_reset(8, 18'h3ff2e, 6, after);
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(after[ch] < 0 || after[ch] - first[ch] >= 60,
                  $sformatf("channel %0d: fifth ACT %0d cycles after the first of four before the reset, tFAW 60", ch,
                            after[ch] - first[ch]));
    $display("note: fifth ACT across a core reset %0d cycles after the first of four in channel 0 (tFAW 60)",
             after[0] - first[0]);
    drain(4000, "tFAW across a core reset");

    // tWTR 50 with tRCD 2: a WR to bank 9, then the claim of bank 10 and a read to it
    apb_write(12'h00c, {2'b0, 6'd16, 6'd4, 6'd8, 6'd4, 6'd2});
    apb_write(12'h010, {2'b0, 6'd4, 6'd50, 6'd3, 6'd6, 6'd3});
    wait_cycles(CONFIG_WINDOW + 20);
    mark = cyc;
    for (int ch = 0; ch < channel_total; ch++) begin
      script_push(ch, 9, 18'h3ff3f, 4, 1);
      gen_mode[ch] = SCRIPT;
    end
    wait_taken_all(WR, 9, mark, 600, write_at);
    claim_across_reset(10, 18'h3ff40, 4, after);
    wait_taken_all(RD, 10, mark, 300, read_at);
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(read_at[ch] < 0 || write_at[ch] < 0 || read_at[ch] - write_at[ch] >= 50,
                  $sformatf("channel %0d: RD %0d cycles after the WR before the reset, tWTR 50", ch,
                            read_at[ch] - write_at[ch]));
    $display("note: RD across a core reset %0d cycles after the WR before it in channel 0 (tWTR 50)",
             read_at[0] - write_at[0]);
    drain(4000, "tWTR across a core reset");

    keep_claims = 1'b0;
    apb_write(12'h00c, {2'b0, TIMING0_RESET});
    apb_write(12'h010, {2'b0, TIMING1_RESET});
    wait_cycles(CONFIG_WINDOW + 20);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    int waits;
    logic error;

    apb_write(12'h00c, {2'b0, TIMING0_RESET[29:12], 6'd20, TIMING0_RESET[5:0]});
    for (int ch = 0; ch < 4; ch++)
      traffic(ch, CONFLICT, 100, 16'(1) << (3 * ch), 1, 16'h0001 << ch, 0);
    for (int ch = 4; ch < channel_total; ch++)
      traffic(ch, RANDOM, 100, 16'hffff, 3, 16'hffff, 40);
    set_exact_spacing(0, 3, 1);
    wait_cycles(600);

    // presetn alone: the core takes the reset values once, the channels keep running
    @(posedge pclk);
    presetn <= 1'b0;
    registers_reset();
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, NEVER);
    repeat (3) @(posedge pclk);
    presetn <= 1'b1;
    config_until[config_count - 2] = cyc + CONFIG_WINDOW;
    wait_cycles(500);
    apb_expect(12'h00c, {2'b0, TIMING0_RESET});

    // a write whose setup phase starts at the edge where presetn rises
    @(posedge pclk);
    presetn <= 1'b0;
    registers_reset();
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, NEVER);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    fork
      begin
        @(posedge pclk);
        presetn <= 1'b1;
      end
      apb.transfer(1, 12'h00c, {2'b0, TIMING0_RESET[29:12], 6'd22, TIMING0_RESET[5:0]}, data, error, waits);
    join
    expect_true(waits <= 3, $sformatf("write at the end of the APB reset waited %0d cycles", waits));
    expect_true(error === 1'b0, "write at the end of the APB reset: pslverr");
    register_written(12'h00c, {2'b0, TIMING0_RESET[29:12], 6'd22, TIMING0_RESET[5:0]});
    apb_expect(12'h00c, {2'b0, TIMING0_RESET[29:12], 6'd22, TIMING0_RESET[5:0]});
    wait_cycles(600);

    // a read started during the APB reset completes once the two-flop synchronizer has let go,
    // with presetn rising between edges so that the first flop takes it at the next edge
    @(posedge pclk);
    presetn <= 1'b0;
    registers_reset();
    config_push(reg_cap, reg_timeout, {reg_timing1, reg_timing0}, cyc, NEVER);
    @(negedge pclk);
    fork
      begin
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn <= 1'b1;
        config_until[config_count - 2] = cyc + CONFIG_WINDOW;
      end
      apb.transfer(0, 12'h000, 32'h0, data, error, waits);
    join
    expect_true(waits == 3, $sformatf("read during the APB reset waited %0d access cycles, 3 with a two-flop synchronizer", waits));
    expect_true(data === ID_VALUE && error === 1'b0, $sformatf("read during the APB reset: %h, pslverr %b", data, error));
    wait_cycles(600);
    drain(4000, "APB reset");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pattern [4];
    int pattern_total = 4;
    int unmapped_total = 7;

    // reset values
    wait_cycles(200);
    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h004, 32'd4);
    apb_expect(12'h008, 32'd1024);
    apb_expect(12'h00c, {2'b0, TIMING0_RESET});
    apb_expect(12'h010, {2'b0, TIMING1_RESET});
    apb_expect(12'h014, 32'd0);

    // write and read back
    pattern[0] = 32'hffffffff;
    pattern[1] = 32'h00000000;
    pattern[2] = 32'ha5a5a5a5;
    pattern[3] = 32'h5a5a5a5a;
    for (int p = 0; p < pattern_total; p++) begin
      apb_write(12'h004, pattern[p]);
      apb_read(12'h014, data);
      expect_true(data[1:0] != 0 && data[31:2] == 0, $sformatf("STATUS %h just after a write", data));
      apb_expect(12'h004, {29'b0, (pattern[p][2:0] == 0) ? 3'd1 : pattern[p][2:0]});
      apb_write(12'h008, pattern[p]);
      apb_expect(12'h008, {16'b0, timeout_stored(pattern[p][15:0])});
      apb_write(12'h00c, pattern[p]);
      apb_expect(12'h00c, {2'b0, pattern[p][29:0]});
      apb_write(12'h010, pattern[p]);
      apb_expect(12'h010, {2'b0, timing1_stored(pattern[p][29:0])});
      repeat (16) @(posedge pclk);
      apb_expect(12'h014, 32'd0);
    end

    // read-only registers and unmapped offsets
    apb_write(12'h000, 32'h12345678, 1);
    apb_expect(12'h000, ID_VALUE);
    apb_write(12'h014, 32'hffffffff, 1);
    repeat (16) @(posedge pclk);
    apb_expect(12'h014, 32'd0);
    begin
      logic [11:0] unmapped [7];
      unmapped[0] = 12'h018;
      unmapped[1] = 12'h01c;
      unmapped[2] = 12'h020;
      unmapped[3] = 12'h100;
      unmapped[4] = 12'h800;
      unmapped[5] = 12'hffc;
      unmapped[6] = 12'h006;
      for (int i = 0; i < unmapped_total; i++) begin
        apb_read(unmapped[i], data, 1);
        apb_write(unmapped[i], 32'hffffffff, 1);
      end
    end
    apb_expect(12'h004, 32'd2);
    apb_expect(12'h008, 32'h5a5a);
    apb_expect(12'h00c, 32'h1a5a5a5a);
    apb_expect(12'h010, 32'h1a5a5a5a);

    // a write of 0 to CAP stores 1, and cap 1 is what the channels mark with
    apb_write(12'h00c, {2'b0, TIMING0_RESET});
    apb_write(12'h010, {2'b0, TIMING1_RESET});
    apb_write(12'h008, 32'd1024);
    apb_write(12'h004, 32'd0);
    apb_expect(12'h004, 32'd1);
    wait_cycles(150);
    traffic_all(RANDOM, 100, 16'h0f0f, 3, 16'h0003, 30);
    wait_cycles(600);
    drain(3000, "APB");
  endtask

  // column commands at the port, and the spacing of a row-hit stream
  localparam int STREAM_READS = 40;
  bit column_watch = 0;
  int stream_spacing = 0;
  int port_cycle = 0;
  int last_column [CHANNELS];
  int column_pairs = 0;
  int column_tight = 0;
  int column_close = 0;
  int stream_columns [CHANNELS];
  int stream_fits [CHANNELS];

  always @(posedge clk) begin
    for (int ch = 0; ch < channel_total; ch++) begin
      int gap;
      if (!column_watch || seen_cmd_valid[ch] !== 1'b1)
        continue;
      if (stream_spacing > 0)
        expect_true(cmd_ready[ch] === 1'b1, $sformatf("channel %0d: port stalled during a row-hit stream", ch));
      if (cmd_ready[ch] !== 1'b1 || int'(seen_cmd_data[48*ch +: 2]) < RD)
        continue;
      if (last_column[ch] >= 0) begin
        gap = port_cycle - last_column[ch];
        column_pairs++;
        column_tight += int'(gap == 3);
        column_close += int'(gap < 3);
        expect_true(gap >= 3, $sformatf("channel %0d: two column commands %0d cycles apart at the port", ch, gap));
        if (stream_spacing > 0) begin
          stream_fits[ch] += int'(gap == stream_spacing);
          expect_true(gap == stream_spacing, $sformatf("channel %0d: row-hit reads %0d cycles apart at the port, expected %0d",
                                                       ch, gap, stream_spacing));
        end
      end
      stream_columns[ch]++;
      last_column[ch] = port_cycle;
    end
    port_cycle++;
  end

  task automatic tccd_write(input logic [29:0] fields, input int value, input int stored);
    apb_write(12'h010, {2'b0, fields[29:6], 6'(value)});
    apb_expect(12'h010, {2'b0, fields[29:6], 6'(stored)});
  endtask

  // reads to one bank of every channel with cmd_ready high, each read exactly spacing cycles after the one before
  task automatic hit_stream(input int spacing, input string what);
    wait_empty(0, channel_total - 1, 3000);
    all_ready(100);
    wait_cycles(2);
    for (int ch = 0; ch < channel_total; ch++) begin
      last_column[ch] = -1;
      stream_columns[ch] = 0;
      stream_fits[ch] = 0;
    end
    stream_spacing = spacing;
    for (int ch = 0; ch < channel_total; ch++)
      traffic(ch, HIT, 100, 16'h0001 << ((5 * ch + 2) % 16), 1, 16'hffff, 0, STREAM_READS);
    wait_generators(2000);
    wait_empty(0, channel_total - 1, 1000);
    stream_spacing = 0;
    for (int ch = 0; ch < channel_total; ch++)
      expect_true(stream_columns[ch] == STREAM_READS && stream_fits[ch] == STREAM_READS - 1,
                  $sformatf("%s: channel %0d showed %0d reads, %0d of them %0d cycles after the one before", what, ch,
                            stream_columns[ch], stream_fits[ch], spacing));
    $display("%s: %0d row-hit reads in each channel, %0d pairs %0d cycles apart", what, STREAM_READS,
             stream_fits[0] + stream_fits[1] + stream_fits[2] + stream_fits[3] + stream_fits[4] + stream_fits[5] +
             stream_fits[6] + stream_fits[7], spacing);
  endtask

  // reads, then writes, then both, mostly row hits across all banks
  task automatic column_traffic(input int ready, input string what);
    int tight_before;
    tight_before = column_tight;
    all_ready(ready);
    traffic_all(RANDOM, 100, 16'hffff, 1, 16'hffff, 0);
    wait_cycles(300);
    traffic_all(RANDOM, 100, 16'hffff, 1, 16'hffff, 100);
    wait_cycles(300);
    traffic_all(RANDOM, 100, 16'hffff, 2, 16'hffff, 30);
    wait_cycles(300);
    drain(3000, what);
    expect_true(column_tight > tight_before, $sformatf("%s: no two column commands three cycles apart", what));
    $display("%s: %0d pairs of column commands three cycles apart", what, column_tight - tight_before);
  endtask

  task automatic run_tccd();
    apb_expect(12'h000, ID_VALUE);
    apb_expect(12'h010, {2'b0, TIMING1_RESET});
    for (int ch = 0; ch < channel_total; ch++)
      last_column[ch] = -1;
    column_watch = 1;

    // a longer spacing in force first, so that the short writes below change what the core runs with
    tccd_write(TIMING1_RESET, 63, 63);
    tccd_write(TIMING1_RESET, 4, 4);
    wait_cycles(CONFIG_WINDOW);
    hit_stream(4, "tCCD written 4");

    // a write of 0 stores 3, and the other fields as written
    tccd_write({6'd14, 6'd13, 6'd8, 6'd34, 6'd0}, 0, 3);
    wait_cycles(CONFIG_WINDOW);
    column_traffic(100, "tCCD written 0");
    hit_stream(3, "tCCD written 0");

    tccd_write(TIMING1_RESET, 2, 3);
    wait_cycles(CONFIG_WINDOW);
    hit_stream(3, "tCCD written 2");
    tccd_write(TIMING1_RESET, 3, 3);
    tccd_write(TIMING1_RESET, 4, 4);
    wait_cycles(CONFIG_WINDOW);
    hit_stream(4, "tCCD written 4 again");

    // a write of 1 stores 3, with the port stalled at times
    tccd_write(TIMING1_RESET, 1, 3);
    wait_cycles(CONFIG_WINDOW);
    column_traffic(70, "tCCD written 1");
    hit_stream(3, "tCCD written 1");

    apb_expect(12'h000, ID_VALUE);
    column_watch = 0;
    expect_true(column_pairs > 0, "no column commands at the port");
    $display("column commands at the port: %0d pairs, %0d of them closer than three cycles", column_pairs, column_close);
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("corrupt=%d", corrupt));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 32'h1;
    backend_seed = 32'(seed) * 32'd7919 + 32'd17;
    start();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      run_test(then_name);
      test_name = {test_name, " then ", then_name};
    end
    finish();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "full": run_full();
      "timeout": run_timeout();
      "cap1": run_cap(1);
      "cap7": run_cap(7);
      "config": run_config();
      "turnaround": run_turnaround();
      "load": run_load();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "timeout_values": run_timeout_values();
      "tccd": run_tccd();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish();
    int backend_total_errors;
    int backend_total_checks;
    wait_cycles(20);
    expect_true(hypothesis_chosen, "block model: entries per bank never found");
    if (model_enabled)
      for (int c = model_cycle; c <= horizon(); c++) begin
        model_step(c);
        model_cycle = c + 1;
      end
    if (epoch_count > epoch_base)
      settle_epoch(epoch_count - 1);
    backend_total_errors = 0;
    backend_total_checks = 0;
    for (int ch = 0; ch < channel_total; ch++) begin
      backend_total_errors += backend_errors[ch];
      backend_total_checks += backend_checks[ch];
      expect_true(issued[ch] + 0 <= accepted[ch], $sformatf("channel %0d: %0d issued of %0d accepted", ch, issued[ch], accepted[ch]));
    end
    $display("run %s: %0d cycles, %0d requests accepted, %0d issued, %0d flushed by reset", test_name, cyc,
             accepted[0] + accepted[1] + accepted[2] + accepted[3] + accepted[4] + accepted[5] + accepted[6] + accepted[7],
             issued[0] + issued[1] + issued[2] + issued[3] + issued[4] + issued[5] + issued[6] + issued[7], flushed);
    $display("batches %0d (flips %0d, gaps %0d), rank epochs %0d (flips %0d), mark checks %0d, rank checks %0d, spacing checks %0d, skipped %0d",
             batch_count, batch_flips, gaps, epoch_count, epoch_flips, mark_checks, rank_checks, spacing_checks, skipped);
    $display("winner checks %0d, undecided for unknown ranks %0d", winner_checks, winner_undecided);
    $display("channel order checks %0d, idle cycles judged %0d, cycles left undecided %0d (%0d %0d %0d)", order_checks,
             idle_checks, order_undecided, undecided_why[0], undecided_why[1], undecided_why[2]);
    $display("requests written in the cycle of an ACT or PRE to their bank %0d, slots reused the cycle after their read %0d",
             intake_in_row_change, slot_reuse_at_once);
    if (timeout_period_high >= 0)
      $display("batch period at timeout %0d to %0d cycles (%0d periods measured, %0d left open by an undecided mark cycle)",
               timeout_period_low, timeout_period_high, timeout_periods, timeout_periods_open);
    $display("block model: %0d channel cycles judged, %0d with a command, %0d picks, %0d misses",
             model_judged, model_commands, model_picks, model_errors);
    $display("block model: %0d channel cycles before the first reset, %0d left open by a configuration change (%0d transfers, %0d hypotheses, at most %0d at once)",
             model_unjudged, model_open, windows, forks, most_alive);
    begin
      int tight [10];
      for (int f = 0; f < field_total; f++) begin
        tight[f] = 0;
        for (int ch = 0; ch < channel_total; ch++)
          tight[f] += channel_model.tight[first_alive() * CHANNELS + ch][f];
      end
      $display("picks in the first cycle a counter allowed: tRCD %0d, tRP %0d, tRAS %0d, tRRD %0d, tFAW %0d, tCCD %0d, tWR %0d, tRTP %0d, tWTR %0d, tRTW %0d",
               tight[0], tight[1], tight[2], tight[3], tight[4], tight[5], tight[6], tight[7], tight[8], tight[9]);
    end
    $display("checks %0d, back-end checks %0d", checks, backend_total_checks);
    if (errors == 0 && backend_total_errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d back-end errors", errors, backend_total_errors);
    $finish;
  endtask

  always @(negedge pclk)
    if (debug && apb_psel)
      $display("apb %0t: sel %b enable %b write %b addr %h wdata %h | ready %b error %b rdata %h presetn %b", $time,
               apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_pslverr, apb_prdata, presetn);

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cyc >= watchdog_cycles);
    $display("BENCH FAIL: watchdog at cycle %0d", cyc);
    $finish;
  end

endmodule
