`timescale 1ns/1ps

module msch_channel_tb;

  localparam int ENTRIES = 3;
  localparam int REQUESTS = 8192;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int SPINE_DELAY = 4;
  localparam int RANK_DELAY = 7;

  localparam int ACT = 0;
  localparam int PRE = 1;
  localparam int RD = 2;
  localparam int WR = 3;

  localparam int OUTSTANDING = 1;
  localparam int ISSUED = 2;
  localparam int LOST = 3;

  function automatic logic [59:0] timing_word(input int rcd, input int rp, input int ras,
                                              input int rrd, input int faw, input int ccd,
                                              input int wr, input int rtp, input int wtr,
                                              input int rtw);
    return {6'(rtw), 6'(wtr), 6'(rtp), 6'(wr), 6'(ccd), 6'(faw), 6'(rrd), 6'(ras), 6'(rp), 6'(rcd)};
  endfunction

  localparam logic [59:0] TIMING_RESET = timing_word(15, 15, 34, 4, 16, 3, 28, 6, 10, 10);
  localparam logic [63:0] RANK_IDENTITY = 64'hfedcba9876543210;

  // clock and pins

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_header = '0;
  logic [63:0]  req_mask = '0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [47:0]  cmd_data;
  logic [63:0]  cmd_mask;
  logic [15:0]  bank_blocked;
  logic         batch_mark = 1'b0;
  logic         batch_parity = 1'b0;
  logic [63:0]  batch_rank = RANK_IDENTITY;
  logic         batch_rank_valid = 1'b0;
  logic         batch_drained;
  logic         batch_drained_parity;
  logic [47:0]  batch_load_max;
  logic [111:0] batch_load_total;
  logic         batch_load_valid;
  logic [2:0]   cfg_cap = 3'd4;
  logic [59:0]  cfg_timing = TIMING_RESET;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  msch_channel dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_header           (req_header),
    .req_mask             (req_mask),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .cmd_mask             (cmd_mask),
    .bank_blocked         (bank_blocked),
    .batch_mark           (batch_mark),
    .batch_parity         (batch_parity),
    .batch_rank           (batch_rank),
    .batch_rank_valid     (batch_rank_valid),
    .batch_drained        (batch_drained),
    .batch_drained_parity (batch_drained_parity),
    .batch_load_max       (batch_load_max),
    .batch_load_total     (batch_load_total),
    .batch_load_valid     (batch_load_valid),
    .cfg_cap              (cfg_cap),
    .cfg_timing           (cfg_timing),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // back end

  logic [31:0] be_seed = 32'd1;
  logic [7:0]  be_ready_percent = 8'd100;
  logic [9:0]  be_block_rate = '0;
  logic [15:0] be_block_request = '0;
  logic [15:0] be_block_hold = '0;
  logic [7:0]  be_block_cycles = 8'd0;
  logic [59:0] be_timing_alt = TIMING_RESET;
  logic        taken;
  logic [47:0] taken_data;
  logic [63:0] taken_mask;
  logic [17:0] taken_row;
  int          taken_cycle;
  int          be_commands;
  int          be_checks;
  int          be_errors;

  msch_backend #(.CHANNEL(0)) u_backend (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed          (be_seed),
    .ready_percent (be_ready_percent),
    .block_rate    (be_block_rate),
    .block_request (be_block_request),
    .block_hold    (be_block_hold),
    .block_cycles  (be_block_cycles),
    .timing        (cfg_timing),
    .timing_alt    (be_timing_alt),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_mask      (cmd_mask),
    .bank_blocked  (bank_blocked),
    .taken         (taken),
    .taken_data    (taken_data),
    .taken_mask    (taken_mask),
    .taken_row     (taken_row),
    .taken_cycle   (taken_cycle),
    .commands      (be_commands),
    .checks        (be_checks),
    .errors        (be_errors)
  );

  // result counts

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  bit trace = 0;
  int error_limit = 40;

  task automatic fail(input string what);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL: cycle %0d: %s", cycle, what);
  endtask

  function automatic string command_text(input logic [47:0] data, input logic [63:0] mask);
    string kind;
    case (data[1:0])
      2'd0: kind = "ACT";
      2'd1: kind = "PRE";
      2'd2: kind = "RD";
      default: kind = "WR";
    endcase
    return $sformatf("%s bank %0d row %h col %0d tag %h src %0d qos %0d res %h rank %0d epoch %0d batch %0d marked %0d mask %h",
                     kind, data[5:2], data[23:6], data[11:6], data[27:12], data[31:28], data[34:32],
                     data[40:35], data[44:41], data[45], data[46], data[47], mask);
  endfunction

  // marking vectors of the reference model: cap, request count, 64 requests of bank and source, marks, largest and
  // total load per source
  localparam int MARKING_VECTORS = 128;
  logic [779:0] marking_vector [MARKING_VECTORS];

  // bench random numbers: one generator per process, so that every simulator draws the same sequence

  logic [31:0] random_state = 32'h12345678;
  logic [31:0] spine_random = 32'h2468ace1;
  logic [31:0] test_random = 32'h13579bdf;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic int draw(input int range);
    random_state = shuffle(random_state);
    return (range <= 1) ? 0 : int'(random_state % 32'(range));
  endfunction

  function automatic int spine_draw(input int range);
    spine_random = shuffle(spine_random);
    return (range <= 1) ? 0 : int'(spine_random % 32'(range));
  endfunction

  function automatic int test_draw(input int range);
    test_random = shuffle(test_random);
    return (range <= 1) ? 0 : int'(test_random % 32'(range));
  endfunction

  // model state: inputs as registered on entry

  logic [15:0] in_blocked = '0;
  bit          in_mark = 0;
  bit          in_parity = 0;
  logic [63:0] in_rank = RANK_IDENTITY;
  bit          in_rank_valid = 0;
  logic [2:0]  in_cap = 3'd4;
  logic [59:0] in_timing = TIMING_RESET;

  // model state: reset retiming and judging

  bit rst_d1 = 1;
  bit rst_d2 = 1;
  bit rst_d2_previous = 1;
  bit reset_acted_previous = 0;
  logic [15:0] bank_blocked_previous = '0;
  bit reset_acted = 0;
  bit judge = 0;
  int reset_end = 0;
  int resets = 0;

  // model state: entries

  bit          e_valid    [16][ENTRIES];
  bit          e_reserved [16][ENTRIES];
  logic [17:0] e_row      [16][ENTRIES];
  logic [3:0]  e_source   [16][ENTRIES];
  bit          e_write    [16][ENTRIES];
  int          e_age      [16][ENTRIES];
  bit          e_mark     [16][ENTRIES];
  bit          e_hit      [16][ENTRIES];
  logic [3:0]  e_rank     [16][ENTRIES];
  int          e_order    [16][ENTRIES];
  logic [63:0] e_header   [16][ENTRIES];
  logic [63:0] e_mask     [16][ENTRIES];
  int          arrivals = 0;

  // model state: banks, channel timers, winners

  bit          b_open     [16];
  bit          b_unknown  [16];
  logic [17:0] b_row      [16];
  int          b_act_wait [16];
  int          b_col_wait [16];
  int          b_pre_wait [16];
  int          c_rrd_wait = 0;
  int          c_faw_wait [4];
  int          c_faw_pointer = 0;
  int          c_ccd_wait = 0;
  int          c_rd_wait = 0;
  int          c_wr_wait = 0;

  bit          w_valid [16];
  int          w_slot  [16];
  int          w_cmd   [16];
  logic [17:0] w_row   [16];
  bit          w_mark  [16];
  bit          w_hit   [16];
  logic [3:0]  w_rank  [16];
  int          w_age   [16];
  bit          w_epoch = 0;
  bit          w_parity = 0;
  int          last_fired = -1;

  int          prescaler = 0;
  logic [63:0] rank_table = RANK_IDENTITY;
  bit          epoch = 0;
  bit          parity = 0;

  // model state: intake buffer and command pipeline (issue, read, output)

  int          buffer_count = 0;
  logic [63:0] buffer_header [2];
  logic [63:0] buffer_mask [2];

  bit          p_valid  [3];
  logic [47:0] p_data   [3];
  logic [63:0] p_mask   [3];
  bit          p_column [3];
  int          p_bank   [3];
  int          p_slot   [3];

  // model state: marking report

  bit          m_drained = 1;
  bit          m_drained_parity = 0;
  bit          mark_delayed = 0;
  bit          count_valid = 0;
  int          count_load [16][16];
  bit          m_load_valid = 0;
  bit          report_known = 0;
  logic [47:0] m_load_max = '0;
  logic [111:0] m_load_total = '0;

  // coverage of the cases that the runs are built to reach

  int cover_stall = 0;
  int cover_blocked = 0;
  int cover_write_in_act = 0;
  int cover_write_in_pre = 0;
  int cover_write_in_block = 0;
  int cover_mark_with_write = 0;
  int cover_mark_with_issue = 0;
  int cover_rank_with_write = 0;
  int cover_hold = 0;
  int cover_full_wait = 0;
  int cover_reuse = 0;
  int cover_reports = 0;
  int picks = 0;
  int last_act_bank = -1;
  int last_act_cycle = -1;
  int last_write_bank = -1;

  function automatic int param(input int lsb);
    return int'(in_timing[lsb +: 6]);
  endfunction

  function automatic int load_value(input int lsb);
    int value;
    value = param(lsb);
    return (value == 0) ? 0 : value - 1;
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // bank picker order: mark, hit, rank, then exact arrival order; a bank blocked in this cycle has no hits
  function automatic bit entry_before(input int b, input int s, input int t);
    if (e_mark[b][s] != e_mark[b][t])
      return e_mark[b][s];
    if (!in_blocked[b] && e_hit[b][s] != e_hit[b][t])
      return e_hit[b][s];
    if (e_rank[b][s] != e_rank[b][t])
      return e_rank[b][s] < e_rank[b][t];
    return e_order[b][s] < e_order[b][t];
  endfunction

  // channel order: mark, hit, rank, larger age count, lower bank
  function automatic bit winner_before(input int a, input int b);
    if (w_mark[a] != w_mark[b])
      return w_mark[a];
    if (w_hit[a] != w_hit[b])
      return w_hit[a];
    if (w_rank[a] != w_rank[b])
      return w_rank[a] < w_rank[b];
    if (w_age[a] != w_age[b])
      return w_age[a] > w_age[b];
    return a < b;
  endfunction

  function automatic bit timers_clear(input int b);
    case (w_cmd[b])
      ACT: return b_act_wait[b] == 0 && c_rrd_wait == 0 && c_faw_wait[c_faw_pointer] == 0;
      PRE: return b_pre_wait[b] == 0;
      RD: return b_col_wait[b] == 0 && c_ccd_wait == 0 && c_rd_wait == 0;
      default: return b_col_wait[b] == 0 && c_ccd_wait == 0 && c_wr_wait == 0;
    endcase
  endfunction

  function automatic bit available(input int b);
    return w_valid[b] && !in_blocked[b] && last_fired != b;
  endfunction

  function automatic int channel_pick();
    bit eligible [16];
    bit holds_write [16];
    bit holds_read [16];
    int pick;
    for (int b = 0; b < 16; b++) begin
      eligible[b] = available(b) && timers_clear(b);
      holds_write[b] = available(b) && w_cmd[b] == WR && w_mark[b] && b_col_wait[b] == 0 && c_wr_wait != 0;
      holds_read[b] = available(b) && w_cmd[b] == RD && w_mark[b] && b_col_wait[b] == 0 && c_rd_wait != 0;
    end
    for (int b = 0; b < 16; b++) begin
      if (eligible[b] && (w_cmd[b] == RD || w_cmd[b] == WR)) begin
        for (int a = 0; a < 16; a++) begin
          if (a != b && winner_before(a, b) &&
              ((w_cmd[b] == RD && holds_write[a]) || (w_cmd[b] == WR && holds_read[a]))) begin
            eligible[b] = 0;
          end
        end
        if (!eligible[b])
          cover_hold++;
      end
    end
    pick = -1;
    for (int b = 0; b < 16; b++)
      if (eligible[b] && (pick < 0 || winner_before(b, pick)))
        pick = b;
    return pick;
  endfunction

  function automatic logic [47:0] command_data(input int b);
    logic [47:0] data;
    logic [63:0] header;
    data = '0;
    data[1:0] = 2'(w_cmd[b]);
    data[5:2] = 4'(b);
    if (w_cmd[b] == ACT)
      data[23:6] = w_row[b];
    if (w_cmd[b] == RD || w_cmd[b] == WR) begin
      header = e_header[b][w_slot[b]];
      data[11:6] = header[5:0];
      data[27:12] = header[47:32];
      data[31:28] = header[51:48];
      data[34:32] = header[31:29];
    end
    data[44:41] = w_rank[b];
    data[45] = w_epoch;
    data[46] = w_parity;
    data[47] = w_mark[b];
    return data;
  endfunction

  // low in every cycle at whose end the retimed reset acts
  function automatic bit model_ready();
    return rst_d2 && buffer_count <= 1;
  endfunction

  task automatic model_reset();
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < ENTRIES; s++) begin
        e_valid[b][s] = 0;
        e_reserved[b][s] = 0;
        e_mark[b][s] = 0;
        e_hit[b][s] = 0;
        e_age[b][s] = 0;
      end
      b_open[b] = 1;
      b_unknown[b] = 1;
      b_row[b] = '0;
      b_act_wait[b] = 0;
      b_col_wait[b] = 0;
      b_pre_wait[b] = 63;
      w_valid[b] = 0;
    end
    c_rrd_wait = 0;
    for (int i = 0; i < 4; i++)
      c_faw_wait[i] = 0;
    c_faw_pointer = 0;
    c_ccd_wait = 0;
    c_rd_wait = 0;
    c_wr_wait = 0;
    last_fired = -1;
    w_epoch = 0;
    w_parity = 0;
    prescaler = 0;
    rank_table = RANK_IDENTITY;
    epoch = 0;
    parity = 0;
    buffer_count = 0;
    for (int i = 0; i < 3; i++)
      p_valid[i] = 0;
    m_drained = 1;
    m_drained_parity = 0;
    mark_delayed = 0;
    count_valid = 0;
    m_load_valid = 0;
    report_known = 0;
  endtask

  // mark and rank inputs are reset with the partition
  task automatic sample_inputs();
    in_blocked = bank_blocked;
    in_mark = rst_d2 && batch_mark;
    in_parity = batch_parity;
    in_rank = batch_rank;
    in_rank_valid = rst_d2 && batch_rank_valid;
    in_cap = cfg_cap;
    in_timing = cfg_timing;
  endtask

  task automatic compare_outputs();
    checks++;
    if (req_ready !== model_ready())
      fail($sformatf("req_ready %b, expected %b", req_ready, model_ready()));
    checks++;
    if (cmd_valid !== p_valid[2]) begin
      if (p_valid[2])
        fail($sformatf("cmd_valid %b, expected %s", cmd_valid, command_text(p_data[2], p_mask[2])));
      else
        fail($sformatf("cmd_valid %b, expected 0; port shows %s", cmd_valid, command_text(cmd_data, cmd_mask)));
    end else if (p_valid[2]) begin
      checks++;
      if (cmd_data !== p_data[2] || cmd_mask !== p_mask[2])
        fail($sformatf("command %s, expected %s", command_text(cmd_data, cmd_mask),
                       command_text(p_data[2], p_mask[2])));
    end
    checks++;
    if (batch_drained !== m_drained || batch_drained_parity !== m_drained_parity)
      fail($sformatf("batch_drained %b parity %b, expected %b parity %b", batch_drained,
                     batch_drained_parity, m_drained, m_drained_parity));
    checks++;
    if (batch_load_valid !== m_load_valid)
      fail($sformatf("batch_load_valid %b, expected %b", batch_load_valid, m_load_valid));
    if (report_known) begin
      checks++;
      if (batch_load_max !== m_load_max || batch_load_total !== m_load_total)
        fail($sformatf("load report max %h total %h, expected max %h total %h", batch_load_max,
                       batch_load_total, m_load_max, m_load_total));
    end
  endtask

  task automatic model_step();
    bit          stalled;
    int          pick;
    int          kind;
    int          head_bank;
    int          free_slot;
    bit          any_marked;
    bit          new_mark [16][ENTRIES];
    bit          next_valid [16];
    int          next_slot [16];
    int          next_cmd [16];
    logic [17:0] next_row [16];
    bit          next_mark [16];
    bit          next_hit [16];
    logic [3:0]  next_rank [16];
    int          next_age [16];
    logic [47:0] data;
    logic [63:0] mask;
    bit          epoch_now;
    bit          parity_now;

    stalled = p_valid[2] && cmd_ready !== 1'b1;
    epoch_now = epoch;
    parity_now = parity;

    if (!rst_d2) begin
      model_reset();
      reset_acted = 1;
      sample_inputs();
      return;
    end

    if (stalled)
      cover_stall++;
    if (in_blocked != 0)
      cover_blocked++;

    // bank winners for the next cycle
    for (int b = 0; b < 16; b++) begin
      int best;
      best = -1;
      for (int s = 0; s < ENTRIES; s++)
        if (e_valid[b][s] && (best < 0 || entry_before(b, s, best)))
          best = s;
      next_valid[b] = best >= 0;
      next_slot[b] = (best < 0) ? 0 : best;
      next_cmd[b] = ACT;
      next_row[b] = '0;
      next_mark[b] = 0;
      next_hit[b] = 0;
      next_rank[b] = '0;
      next_age[b] = 0;
      if (best >= 0) begin
        next_row[b] = e_row[b][best];
        next_mark[b] = e_mark[b][best];
        next_hit[b] = e_hit[b][best] && !in_blocked[b];
        next_rank[b] = e_rank[b][best];
        next_age[b] = e_age[b][best];
        if (next_hit[b])
          next_cmd[b] = e_write[b][best] ? WR : RD;
        else if ((b_open[b] || b_unknown[b]) && !in_blocked[b])
          next_cmd[b] = PRE;
      end
    end

    // channel pick
    pick = -1;
    if (!stalled)
      pick = channel_pick();
    kind = (pick >= 0) ? w_cmd[pick] : -1;
    data = '0;
    mask = '0;
    if (pick >= 0) begin
      picks++;
      data = command_data(pick);
      if (kind == WR)
        mask = e_mask[pick][w_slot[pick]];
      if (trace)
        $display("TRACE cycle %0d pick %s", cycle, command_text(data, mask));
    end

    // intake slot from this cycle's state
    head_bank = -1;
    free_slot = -1;
    if (buffer_count > 0) begin
      head_bank = int'(buffer_header[0][9:6]);
      for (int s = ENTRIES - 1; s >= 0; s--)
        if (!e_valid[head_bank][s] && !e_reserved[head_bank][s])
          free_slot = s;
      if (free_slot < 0) begin
        for (int s = 0; s < ENTRIES; s++)
          if (e_reserved[head_bank][s])
            cover_full_wait++;
      end
    end

    // marks from this cycle's state
    any_marked = 0;
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < ENTRIES; s++) begin
        int older;
        older = 0;
        for (int t = 0; t < ENTRIES; t++)
          if (e_valid[b][t] && e_source[b][t] == e_source[b][s] && e_order[b][t] < e_order[b][s])
            older++;
        new_mark[b][s] = e_valid[b][s] && older < int'(in_cap);
        if (e_valid[b][s] && e_mark[b][s])
          any_marked = 1;
      end
    end
    if (in_mark && free_slot >= 0)
      cover_mark_with_write++;
    if (in_mark && (kind == RD || kind == WR))
      cover_mark_with_issue++;
    if (in_rank_valid && free_slot >= 0)
      cover_rank_with_write++;

    // load report pipeline
    if (count_valid) begin
      for (int src = 0; src < 16; src++) begin
        int most;
        int total;
        most = 0;
        total = 0;
        for (int b = 0; b < 16; b++) begin
          most = larger(most, count_load[src][b]);
          total += count_load[src][b];
        end
        m_load_max[3 * src +: 3] = 3'(most);
        m_load_total[7 * src +: 7] = 7'(total);
      end
      report_known = 1;
      cover_reports++;
    end
    m_load_valid = count_valid;
    count_valid = mark_delayed;
    if (mark_delayed) begin
      for (int src = 0; src < 16; src++)
        for (int b = 0; b < 16; b++)
          count_load[src][b] = 0;
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < ENTRIES; s++)
          if (e_valid[b][s] && e_mark[b][s])
            count_load[e_source[b][s]][b]++;
    end
    mark_delayed = in_mark;
    m_drained = !any_marked;
    m_drained_parity = parity;

    // command pipeline
    if (!stalled) begin
      if (p_valid[0] && p_column[0]) begin
        e_reserved[p_bank[0]][p_slot[0]] = 0;
        if (head_bank == p_bank[0] && free_slot < 0)
          cover_reuse++;
      end
      for (int i = 2; i > 0; i--) begin
        p_valid[i] = p_valid[i - 1];
        p_data[i] = p_data[i - 1];
        p_mask[i] = p_mask[i - 1];
        p_column[i] = p_column[i - 1];
        p_bank[i] = p_bank[i - 1];
        p_slot[i] = p_slot[i - 1];
      end
      p_valid[0] = pick >= 0;
      p_data[0] = data;
      p_mask[0] = mask;
      p_column[0] = kind == RD || kind == WR;
      p_bank[0] = pick;
      p_slot[0] = (pick >= 0) ? w_slot[pick] : 0;
    end

    // counters
    if (!stalled) begin
      for (int b = 0; b < 16; b++) begin
        if (b_act_wait[b] > 0) b_act_wait[b]--;
        if (b_col_wait[b] > 0) b_col_wait[b]--;
        if (b_pre_wait[b] > 0) b_pre_wait[b]--;
      end
      for (int i = 0; i < 4; i++)
        if (c_faw_wait[i] > 0) c_faw_wait[i]--;
      if (c_rrd_wait > 0) c_rrd_wait--;
      if (c_ccd_wait > 0) c_ccd_wait--;
      if (c_rd_wait > 0) c_rd_wait--;
      if (c_wr_wait > 0) c_wr_wait--;
    end

    // updates of the firing cycle
    if (pick >= 0) begin
      case (kind)
        ACT: begin
          b_open[pick] = 1;
          b_unknown[pick] = 0;
          b_row[pick] = w_row[pick];
          for (int s = 0; s < ENTRIES; s++)
            if (e_valid[pick][s])
              e_hit[pick][s] = e_row[pick][s] == w_row[pick];
          b_col_wait[pick] = load_value(0);
          b_pre_wait[pick] = load_value(12);
          c_rrd_wait = load_value(18);
          c_faw_wait[c_faw_pointer] = load_value(24);
          c_faw_pointer = (c_faw_pointer + 1) % 4;
          last_act_bank = pick;
          last_act_cycle = cycle;
        end
        PRE: begin
          b_open[pick] = 0;
          b_unknown[pick] = 0;
          for (int s = 0; s < ENTRIES; s++)
            e_hit[pick][s] = 0;
          b_act_wait[pick] = load_value(6);
        end
        RD: begin
          e_valid[pick][w_slot[pick]] = 0;
          e_reserved[pick][w_slot[pick]] = 1;
          c_ccd_wait = load_value(30);
          c_wr_wait = load_value(54);
          b_pre_wait[pick] = larger(b_pre_wait[pick], load_value(42));
        end
        default: begin
          e_valid[pick][w_slot[pick]] = 0;
          e_reserved[pick][w_slot[pick]] = 1;
          c_ccd_wait = load_value(30);
          c_rd_wait = load_value(48);
          b_pre_wait[pick] = larger(b_pre_wait[pick], load_value(36));
        end
      endcase
    end

    // blocked banks
    for (int b = 0; b < 16; b++) begin
      if (in_blocked[b]) begin
        b_open[b] = 0;
        b_unknown[b] = 0;
        for (int s = 0; s < ENTRIES; s++)
          e_hit[b][s] = 0;
      end
    end

    // marks
    if (in_mark) begin
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < ENTRIES; s++)
          e_mark[b][s] = new_mark[b][s];
      parity = in_parity;
    end

    // ranks
    if (in_rank_valid) begin
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < ENTRIES; s++)
          if (e_valid[b][s])
            e_rank[b][s] = in_rank[4 * e_source[b][s] +: 4];
      rank_table = in_rank;
      epoch = !epoch;
    end

    // age counts
    if (prescaler == 3) begin
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < ENTRIES; s++)
          if (e_valid[b][s] && e_age[b][s] < 15)
            e_age[b][s]++;
    end
    prescaler = (prescaler + 1) % 4;

    // intake write
    if (free_slot >= 0) begin
      logic [63:0] header;
      logic [17:0] row;
      header = buffer_header[0];
      row = header[27:10];
      e_valid[head_bank][free_slot] = 1;
      e_reserved[head_bank][free_slot] = 0;
      e_row[head_bank][free_slot] = row;
      e_source[head_bank][free_slot] = header[51:48];
      e_write[head_bank][free_slot] = header[28];
      e_age[head_bank][free_slot] = 0;
      e_mark[head_bank][free_slot] = 0;
      e_hit[head_bank][free_slot] = b_open[head_bank] && !b_unknown[head_bank] && b_row[head_bank] == row;
      e_rank[head_bank][free_slot] = rank_table[4 * header[51:48] +: 4];
      e_order[head_bank][free_slot] = arrivals;
      e_header[head_bank][free_slot] = header;
      e_mask[head_bank][free_slot] = buffer_mask[0];
      arrivals++;
      if (trace)
        $display("TRACE cycle %0d write id %0d bank %0d slot %0d hit %0d rank %0d", cycle, header[44:32], head_bank,
                 free_slot, e_hit[head_bank][free_slot], e_rank[head_bank][free_slot]);
      if (pick == head_bank && kind == ACT)
        cover_write_in_act++;
      if (pick == head_bank && kind == PRE)
        cover_write_in_pre++;
      if (in_blocked[head_bank])
        cover_write_in_block++;
      last_write_bank = head_bank;
      buffer_header[0] = buffer_header[1];
      buffer_mask[0] = buffer_mask[1];
      buffer_count--;
    end else begin
      last_write_bank = -1;
    end

    // intake buffer
    if (trace && (in_mark || in_rank_valid || in_blocked != 0 || stalled))
      $display("TRACE cycle %0d mark %0d parity %0d cap %0d rank %0d %h blocked %h stalled %0d", cycle, in_mark,
               in_parity, in_cap, in_rank_valid, in_rank, in_blocked, stalled);
    // the model follows the transfers the port made, so a wrong req_ready is reported once
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if (trace)
        $display("TRACE cycle %0d accept id %0d bank %0d buffer %0d", cycle, req_header[44:32], req_header[9:6],
                 buffer_count);
      if (buffer_count < 2) begin
        buffer_header[buffer_count] = req_header;
        buffer_mask[buffer_count] = req_mask;
        buffer_count++;
      end else begin
        fail("request taken with the intake buffer full");
      end
    end

    // registered winners and inputs
    for (int b = 0; b < 16; b++) begin
      w_valid[b] = next_valid[b];
      w_slot[b] = next_slot[b];
      w_cmd[b] = next_cmd[b];
      w_row[b] = next_row[b];
      w_mark[b] = next_mark[b];
      w_hit[b] = next_hit[b];
      w_rank[b] = next_rank[b];
      w_age[b] = next_age[b];
    end
    // the bank of the last cycle that was not stalled
    if (!stalled)
      last_fired = pick;
    w_epoch = epoch_now;
    w_parity = parity_now;
    sample_inputs();
  endtask

  // scoreboard

  int          sb_state  [REQUESTS];
  logic [63:0] sb_header [REQUESTS];
  logic [63:0] sb_mask   [REQUESTS];
  int          sb_accept [REQUESTS];
  int          sb_issue  [REQUESTS];
  int          replay_mark [REQUESTS];
  int          replayed = 0;
  int          next_id = 0;
  int          accepted = 0;
  int          issued = 0;
  int          lost = 0;
  int          oldest_open = 0;
  bit          req_taken = 0;
  int          first_accept = -1;
  int          last_accept = -1;
  bit          after_unblock [16];
  bit          need_precharge [16];
  int          column_commands = 0;
  int          column_first = -1;
  int          column_last = -1;
  bit          column_window = 0;
  int          window_commands = 0;

  function automatic int outstanding();
    int count;
    count = 0;
    for (int id = oldest_open; id < next_id; id++)
      if (sb_state[id] == OUTSTANDING)
        count++;
    return count;
  endfunction

  task automatic scoreboard_command();
    int kind;
    int bank;
    int port_cycle;
    kind = int'(taken_data[1:0]);
    bank = int'(taken_data[5:2]);
    port_cycle = taken_cycle;

    // bank protocol cases
    if (after_unblock[bank]) begin
      checks++;
      if (kind != ACT)
        fail($sformatf("first command to bank %0d after bank_blocked fell is %s, not ACT", bank,
                       command_text(taken_data, taken_mask)));
      after_unblock[bank] = 0;
    end
    if (need_precharge[bank]) begin
      checks++;
      if (kind != PRE)
        fail($sformatf("first command to bank %0d after reset is not PRE: %s", bank,
                       command_text(taken_data, taken_mask)));
      else if (port_cycle < reset_end + 63)
        fail($sformatf("PRE to bank %0d at cycle %0d, earlier than 63 cycles after reset (%0d)", bank,
                       port_cycle, reset_end));
      need_precharge[bank] = 0;
    end

    if (kind == RD || kind == WR) begin
      int id;
      logic [63:0] header;
      id = int'(taken_data[24:12]);
      column_commands++;
      if (column_window) begin
        window_commands++;
        if (column_first < 0)
          column_first = port_cycle;
        column_last = port_cycle;
      end
      checks++;
      if (id >= next_id || sb_state[id] == 0) begin
        fail($sformatf("command for a tag never sent: %s", command_text(taken_data, taken_mask)));
        return;
      end
      if (sb_state[id] == ISSUED) begin
        fail($sformatf("request %0d issued twice: %s", id, command_text(taken_data, taken_mask)));
        return;
      end
      if (sb_state[id] == LOST) begin
        fail($sformatf("request %0d issued after the reset that dropped it", id));
        return;
      end
      header = sb_header[id];
      checks++;
      if (taken_data[27:12] != header[47:32] || taken_data[11:6] != header[5:0] ||
          taken_data[5:2] != header[9:6] || taken_data[31:28] != header[51:48] ||
          taken_data[34:32] != header[31:29] || (kind == WR) != header[28] || taken_row != header[27:10])
        fail($sformatf("request %0d header %h served by %s at row %h", id, header,
                       command_text(taken_data, taken_mask), taken_row));
      checks++;
      if (kind == WR && taken_mask != sb_mask[id])
        fail($sformatf("request %0d mask %h, WR carried %h", id, sb_mask[id], taken_mask));
      if (replay_mark[id] >= 0) begin
        checks++;
        if (int'(taken_data[47]) != replay_mark[id])
          fail($sformatf("request %0d of a marking vector issued with marked %b, vector gives %0d", id,
                         taken_data[47], replay_mark[id]));
      end

      // same source, same address: older requests first
      checks++;
      for (int older = oldest_open; older < id; older++) begin
        if (sb_state[older] == OUTSTANDING && sb_header[older][51:48] == header[51:48] &&
            sb_header[older][27:0] == header[27:0])
          fail($sformatf("request %0d issued before older request %0d of its source to its address", id,
                         older));
      end
      sb_state[id] = ISSUED;
      sb_issue[id] = port_cycle;
      issued++;
      while (oldest_open < next_id && sb_state[oldest_open] != OUTSTANDING)
        oldest_open++;
    end
  endtask

  // model, scoreboard and reset tracking at the rising edge
  always @(posedge clk) begin
    if (taken && judge)
      scoreboard_command();

    if (reset_acted_previous) begin
      for (int id = oldest_open; id < next_id; id++)
        if (sb_state[id] == OUTSTANDING) begin
          sb_state[id] = LOST;
          lost++;
        end
      oldest_open = next_id;
    end

    if (judge)
      compare_outputs();

    req_taken = req_valid === 1'b1 && req_ready === 1'b1;
    if (req_taken && judge) begin
      int id;
      id = int'(req_header[44:32]);
      if (id < REQUESTS && sb_state[id] == 0) begin
        sb_state[id] = OUTSTANDING;
        sb_header[id] = req_header;
        sb_mask[id] = req_mask;
        sb_accept[id] = cycle;
        accepted++;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
      end else begin
        fail($sformatf("request %0d taken twice", id));
      end
    end

    reset_acted = 0;
    model_step();
    reset_acted_previous = reset_acted;
    if (reset_acted && cycle >= 2)
      judge = 1;
    if (rst_d2 && !rst_d2_previous) begin
      reset_end = cycle;
      resets++;
      for (int b = 0; b < 16; b++) begin
        need_precharge[b] = 1;
        after_unblock[b] = 0;
      end
    end
    if (trace && (!rst_n || !rst_d1 || !rst_d2 || cycle == reset_end))
      $display("TRACE cycle %0d rst_n %b retimed %b %b req_valid %b req_ready %b model %b", cycle, rst_n, rst_d1, rst_d2,
               req_valid, req_ready, model_ready());
    if (trace && rst_n !== rst_d1)
      $display("TRACE cycle %0d rst_n %b, req_valid %b req_ready %b", cycle, rst_n, req_valid, req_ready);
    rst_d2_previous = rst_d2;
    rst_d2 = rst_d1;
    rst_d1 = rst_n;
    // a blocked bank is closed by the back end, so it needs no PRE after a reset
    for (int b = 0; b < 16; b++) begin
      if (bank_blocked_previous[b] && !bank_blocked[b])
        after_unblock[b] = 1;
      if (bank_blocked[b])
        need_precharge[b] = 0;
    end
    bank_blocked_previous = bank_blocked;
    cycle++;
  end

  // request generator

  int          gen_rate = 0;
  logic [15:0] gen_banks = 16'hffff;
  logic [15:0] gen_sources = 16'hffff;
  int          gen_rows = 4;
  int          gen_row_base = 0;
  int          gen_columns = 8;
  int          gen_write = 30;
  bit          gen_round_robin = 0;
  int          gen_limit = 0;
  int          gen_sent = 0;
  int          gen_next_bank = 0;

  logic [63:0] directed_header [64];
  logic [63:0] directed_mask [64];
  int          directed_time [64];
  int          directed_count = 0;
  int          last_directed_id = -1;

  function automatic logic [63:0] make_header(input int bank, input int row, input int column,
                                              input bit write, input int source, input int id);
    logic [63:0] header;
    header = '0;
    header[5:0] = 6'(column);
    header[9:6] = 4'(bank);
    header[27:10] = 18'(row);
    header[28] = write;
    header[31:29] = 3'(draw(8));
    header[44:32] = 13'(id);
    header[47:45] = 3'(draw(8));
    header[51:48] = 4'(source);
    header[63:52] = 12'(draw(4096));
    return header;
  endfunction

  function automatic logic [31:0] draw_word();
    random_state = shuffle(random_state);
    return random_state;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [31:0] high;
    high = draw_word();
    return {high, draw_word()};
  endfunction

  function automatic int pick_from(input logic [15:0] set, input int start, input bit in_turn);
    int choices [16];
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (set[i])
        choices[count++] = i;
    if (count == 0)
      return 0;
    if (in_turn)
      return choices[start % count];
    return choices[draw(count)];
  endfunction

  task automatic queue_request(input int bank, input int row, input int column, input bit write,
                               input int source, input int not_before);
    directed_header[directed_count] = make_header(bank, row, column, write, source, 0);
    directed_mask[directed_count] = random_mask();
    directed_time[directed_count] = (not_before > cycle) ? not_before : cycle + 1;
    directed_count++;
  endtask

  always @(negedge clk) begin
    if (!(req_valid && !req_taken)) begin
      req_valid = 1'b0;
      if (next_id >= REQUESTS - 1) begin
        req_valid = 1'b0;
      end else if (directed_count > 0) begin
        if (directed_time[0] <= cycle) begin
          req_header = directed_header[0];
          req_header[44:32] = 13'(next_id);
          req_mask = directed_mask[0];
          req_valid = 1'b1;
          last_directed_id = next_id;
          next_id++;
          for (int i = 0; i < directed_count - 1; i++) begin
            directed_header[i] = directed_header[i + 1];
            directed_mask[i] = directed_mask[i + 1];
            directed_time[i] = directed_time[i + 1];
          end
          directed_count--;
        end
      end else if (gen_rate > 0 && (gen_limit == 0 || gen_sent < gen_limit) && draw(100) < gen_rate) begin
        int bank;
        int row;
        int column;
        bit write;
        int source;
        bank = pick_from(gen_banks, gen_next_bank, gen_round_robin);
        gen_next_bank++;
        row = gen_row_base + draw(gen_rows);
        column = draw(gen_columns);
        write = draw(100) < gen_write;
        source = pick_from(gen_sources, 0, 0);
        req_header = make_header(bank, row, column, write, source, next_id);
        req_mask = random_mask();
        req_valid = 1'b1;
        next_id++;
        gen_sent++;
      end
    end
  end

  // spine: batch marks, parities and rank orders

  bit          spine_auto = 0;
  bit          spine_parity = 0;
  int          spine_timeout = 300;
  int          spine_count = 0;
  int          mark_every = 0;
  int          rank_every = 0;
  int          force_mark_cycle = -1;
  int          force_rank_cycle = -1;
  logic [63:0] force_rank_value = RANK_IDENTITY;
  bit          drained_line [SPINE_DELAY];
  bit          drained_parity_line [SPINE_DELAY];
  int          rank_countdown = 0;
  logic [63:0] rank_pending = RANK_IDENTITY;
  int          marks_sent = 0;
  int          ranks_sent = 0;

  function automatic logic [63:0] rank_order();
    logic [63:0] order;
    for (int s = 0; s < 16; s++) begin
      int position;
      position = 0;
      for (int t = 0; t < 16; t++) begin
        int max_s, max_t, total_s, total_t;
        max_s = int'(batch_load_max[3 * s +: 3]);
        max_t = int'(batch_load_max[3 * t +: 3]);
        total_s = int'(batch_load_total[7 * s +: 7]);
        total_t = int'(batch_load_total[7 * t +: 7]);
        if (max_t < max_s || (max_t == max_s && (total_t < total_s || (total_t == total_s && t < s))))
          position++;
      end
      order[4 * s +: 4] = 4'(position);
    end
    return order;
  endfunction

  function automatic logic [63:0] random_ranks();
    logic [63:0] order;
    int value [16];
    for (int s = 0; s < 16; s++)
      value[s] = s;
    for (int s = 15; s > 0; s--) begin
      int other;
      int keep;
      other = spine_draw(s + 1);
      keep = value[s];
      value[s] = value[other];
      value[other] = keep;
    end
    for (int s = 0; s < 16; s++)
      order[4 * s +: 4] = 4'(value[s]);
    return order;
  endfunction

  task automatic send_mark();
    spine_parity = !spine_parity;
    batch_mark = 1'b1;
    batch_parity = spine_parity;
    spine_count = 0;
    marks_sent++;
  endtask

  always @(negedge clk) begin
    bit drained_seen;
    bit drained_parity_seen;
    batch_mark = 1'b0;
    batch_rank_valid = 1'b0;
    drained_seen = drained_line[SPINE_DELAY - 1];
    drained_parity_seen = drained_parity_line[SPINE_DELAY - 1];
    for (int i = SPINE_DELAY - 1; i > 0; i--) begin
      drained_line[i] = drained_line[i - 1];
      drained_parity_line[i] = drained_parity_line[i - 1];
    end
    drained_line[0] = batch_drained === 1'b1;
    drained_parity_line[0] = batch_drained_parity === 1'b1;

    // the spine is held in reset with the partition and sends nothing before the partition's second cycle
    // out of reset; nothing sent before a reset arrives after it
    if (rst_n !== 1'b1 || !rst_d2 || !rst_d2_previous) begin
      spine_parity = 0;
      spine_count = 0;
      rank_countdown = 0;
      for (int i = 0; i < SPINE_DELAY; i++) begin
        drained_line[i] = 0;
        drained_parity_line[i] = 0;
      end
      // directed pulses inside the reset window, which the partition must lose
      if (cycle == force_mark_cycle) begin
        batch_mark = 1'b1;
        batch_parity = 1'b1;
      end
      if (cycle == force_rank_cycle) begin
        batch_rank = force_rank_value;
        batch_rank_valid = 1'b1;
      end
    end else if (judge) begin
      spine_count++;
      if (cycle == force_mark_cycle)
        send_mark();
      else if (mark_every > 0 && cycle % mark_every == 0)
        send_mark();
      else if (spine_auto && ((drained_seen && drained_parity_seen == spine_parity) ||
                              (spine_timeout > 0 && spine_count >= spine_timeout)))
        send_mark();

      if (spine_auto && batch_load_valid === 1'b1) begin
        rank_pending = rank_order();
        rank_countdown = RANK_DELAY;
      end
      if (cycle == force_rank_cycle) begin
        batch_rank = force_rank_value;
        batch_rank_valid = 1'b1;
        ranks_sent++;
      end else if (rank_every > 0 && cycle % rank_every == 0) begin
        batch_rank = random_ranks();
        batch_rank_valid = 1'b1;
        ranks_sent++;
      end else if (rank_countdown > 0) begin
        rank_countdown--;
        if (rank_countdown == 0) begin
          batch_rank = rank_pending;
          batch_rank_valid = 1'b1;
          ranks_sent++;
        end
      end
    end
  end

  // sequence helpers

  // the sequence acts a quarter period after the falling edge, where no other process of the bench runs,
  // so every simulator orders its changes the same way
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic traffic(input int rate, input logic [15:0] banks, input int rows, input int write_percent);
    gen_rate <= rate;
    gen_banks <= banks;
    gen_rows <= rows;
    gen_write <= write_percent;
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycle;
    gen_rate <= 0;
    wait_cycles(1);
    while ((directed_count > 0 || req_valid || outstanding() > 0 || p_valid[0] || p_valid[1] ||
            p_valid[2]) && cycle - start < 6000)
      wait_cycles(1);
    checks++;
    if (cycle - start >= 6000)
      fail($sformatf("%s: %0d requests still queued after 6000 cycles", phase, outstanding()));
    wait_cycles(4);
  endtask

  task automatic set_timing(input logic [59:0] value, input int window);
    be_timing_alt <= cfg_timing;
    cfg_timing <= value;
    fork
      begin
        wait_cycles(window);
        be_timing_alt <= cfg_timing;
      end
    join_none
  endtask

  function automatic logic [59:0] random_timing(input int top);
    int value [10];
    int span [10];
    span = '{top, top, top + 8, top, top + 12, top / 2 + 1, top + 4, top, top, top};
    // a parameter of 0 loads 0, so zero is drawn as well
    for (int i = 0; i < 10; i++)
      value[i] = test_draw(span[i] + 1);
    return timing_word(value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                       value[9]);
  endfunction

  task automatic reset_pulse(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic require(input int count, input string what);
    checks++;
    if (count <= 0)
      fail($sformatf("case not reached: %s", what));
  endtask

  // runs

  task automatic run_workload();
    real accept_interval;
    real hit_interval;

    // accept rate into empty queues
    spine_auto <= 1;
    gen_round_robin <= 1;
    gen_limit <= 48;
    gen_sent <= 0;
    gen_next_bank <= 0;
    first_accept <= -1;
    wait_cycles(1);
    traffic(100, 16'hffff, 1, 0);
    wait_cycles(80);
    accept_interval = real'(last_accept - first_accept) / 47.0;
    $display("FIGURE accept_interval %0.2f", accept_interval);
    checks++;
    if (accepted < 48 || accept_interval > 1.0)
      fail($sformatf("accept_interval %0.2f over %0d requests, limit 1.0", accept_interval, accepted));
    drain("accept burst");
    gen_limit <= 0;
    gen_round_robin <= 0;

    // row-hit streams in eight banks
    gen_row_base <= 40;
    traffic(100, 16'h00ff, 1, 0);
    wait_cycles(200);
    column_first <= -1;
    window_commands <= 0;
    column_window <= 1;
    wait_cycles(600);
    column_window <= 0;
    wait_cycles(1);
    hit_interval = real'(column_last - column_first) / real'(window_commands - 1);
    $display("FIGURE hit_column_interval %0.2f", hit_interval);
    checks++;
    if (window_commands < 100 || hit_interval > 3.0)
      fail($sformatf("hit_column_interval %0.2f over %0d commands, limit 3.0", hit_interval, window_commands));
    traffic(100, 16'h00ff, 1, 100);
    wait_cycles(300);
    drain("hit streams");

    // mixed traffic under batches
    gen_row_base <= 0;
    traffic(70, 16'hffff, 4, 30);
    wait_cycles(1500);
    traffic(100, 16'h0f0f, 2, 50);
    wait_cycles(500);
    drain("mixed traffic");
    require(cover_reports, "load reports");
  endtask

  task automatic run_stall();
    spine_auto <= 1;
    be_ready_percent <= 8'd55;
    be_block_rate <= 10'd12;
    be_block_cycles <= 8'd4;
    set_timing(random_timing(8), 300);
    wait_cycles(300);
    traffic(80, 16'hffff, 3, 40);
    wait_cycles(1200);
    set_timing(random_timing(5), 300);
    be_ready_percent <= 8'd30;
    wait_cycles(1000);
    set_timing(TIMING_RESET, 300);
    be_ready_percent <= 8'd70;
    traffic(90, 16'h00ff, 2, 50);
    wait_cycles(800);
    drain("stalls");
    be_block_rate <= 0;
    wait_cycles(100);
    require(cover_stall, "stalled cycles");
    require(cover_blocked, "blocked banks");
  endtask

  task automatic run_full_queue();
    spine_auto <= 1;
    gen_row_base <= 7;
    gen_columns <= 64;
    traffic(100, 16'h0020, 1, 50);
    wait_cycles(800);
    be_ready_percent <= 8'd60;
    traffic(100, 16'h0060, 1, 50);
    wait_cycles(800);
    be_ready_percent <= 8'd100;
    traffic(100, 16'h0020, 2, 50);
    wait_cycles(400);
    drain("full queues");
    require(cover_full_wait, "request waiting for a reserved slot");
    require(cover_reuse, "slot reused right after its read");
  endtask

  task automatic run_order();
    int written_before;

    // a request written in the ACT cycle of its bank (bank 5 held closed by the back end)
    spine_auto <= 0;
    be_block_hold <= 16'h0020;
    be_block_request <= 16'h0020;
    wait_cycles(1);
    be_block_request <= 16'h0000;
    wait_cycles(40);
    queue_request(5, 18'h100, 9, 0, 1, cycle);
    wait_cycles(40);
    written_before = cover_write_in_act;
    be_block_hold <= 16'h0000;
    queue_request(5, 18'h100, 12, 0, 1, cycle + 1);
    queue_request(5, 18'h100, 12, 1, 1, cycle + 3);
    wait_cycles(60);
    require(cover_write_in_act - written_before, "request written in the ACT cycle of its bank");
    drain("act cycle");

    // marks, ranks and arrivals in one cycle
    spine_auto <= 1;
    mark_every <= 5;
    rank_every <= 7;
    gen_sources <= 16'h0006;
    gen_columns <= 2;
    traffic(100, 16'h0f0f, 2, 50);
    wait_cycles(1500);
    mark_every <= 0;
    rank_every <= 0;
    traffic(60, 16'hffff, 2, 50);
    wait_cycles(500);
    drain("same-cycle cases");
    require(cover_mark_with_write, "mark in the cycle of an arrival");
    require(cover_mark_with_issue, "mark in the cycle of an issue");
    require(cover_rank_with_write, "rank update in the cycle of an arrival");
    require(cover_write_in_pre, "request written in the PRE cycle of its bank");
  endtask

  task automatic run_cap();
    int reports_before;

    // full queues in every bank, frozen by a refused command, marked at cap 1, 2 and 7; partial issues between
    // rounds put younger requests into lower slots
    spine_auto <= 0;
    gen_sources <= 16'h8003;
    gen_columns <= 4;
    reports_before = cover_reports;
    gen_round_robin <= 1;
    for (int round = 0; round < 6; round++) begin
      cfg_cap <= 3'(1 + round % 2);
      be_ready_percent <= 8'd0;
      gen_next_bank <= 5 * round;
      traffic(100, 16'hffff, 2, 30);
      wait_cycles(70);
      force_mark_cycle <= cycle + 1;
      wait_cycles(8);
      cfg_cap <= (round % 2 == 0) ? 3'd7 : 3'd1;
      wait_cycles(3);
      force_mark_cycle <= cycle + 1;
      wait_cycles(8);
      traffic(0, 16'hffff, 2, 30);
      be_ready_percent <= 8'd100;
      wait_cycles(12 + 5 * round);
      cfg_cap <= 3'(1 + round % 3);
      force_mark_cycle <= cycle + 1;
      wait_cycles(8);
    end
    drain("frozen queues");
    require(cover_reports - reports_before - 17, "load reports of full queues");

    // batches under traffic at cap 1, then cap 7
    gen_round_robin <= 0;
    spine_auto <= 1;
    gen_sources <= 16'hffff;
    cfg_cap <= 3'd1;
    traffic(80, 16'hffff, 3, 30);
    wait_cycles(800);
    cfg_cap <= 3'd7;
    wait_cycles(800);
    drain("cap");

    // the directed marking vectors and every eleventh random one
    traffic(0, 16'hffff, 2, 30);
    spine_auto <= 0;
    wait_cycles(1);
    $readmemh("tests/cases/marking.hex", marking_vector);
    replayed = 0;
    for (int index = 0; index < MARKING_VECTORS; index++)
      if (index < 6 || index % 11 == 7)
        replay_marking(index);
    $display("marking vectors replayed: %0d", replayed);
    require(replayed - 16, "marking vectors replayed");
  endtask

  // every bank is held by the back end while the queue is built, so nothing issues before the mark
  task automatic replay_marking(input int index);
    logic [779:0] vector;
    int count;
    int waited;
    vector = marking_vector[index];
    checks++;
    if ($isunknown(vector)) begin
      fail($sformatf("marking vector %0d not read", index));
      return;
    end
    count = int'(vector[775:768]);

    be_block_hold <= 16'hffff;
    be_block_request <= 16'hffff;
    wait_cycles(1);
    be_block_request <= 16'h0000;
    waited = 0;
    while (bank_blocked !== 16'hffff && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    checks++;
    if (bank_blocked !== 16'hffff)
      fail($sformatf("marking vector %0d: banks not all blocked", index));
    cfg_cap <= vector[778:776];

    for (int i = 0; i < count; i++) begin
      logic [7:0] request;
      request = vector[256 + 8 * i +: 8];
      queue_request(int'(request[7:4]), 18'h80 + int'(request[7:4]), i, i % 3 == 0, int'(request[3:0]), cycle);
      replay_mark[next_id + i] = int'(vector[192 + i]);
    end
    while (directed_count > 0 || req_valid)
      wait_cycles(1);
    wait_cycles(4);

    force_mark_cycle <= cycle + 1;
    waited = 0;
    wait_cycles(1);
    while (batch_load_valid !== 1'b1 && waited < 12) begin
      wait_cycles(1);
      waited++;
    end
    checks++;
    if (batch_load_valid !== 1'b1) begin
      fail($sformatf("marking vector %0d: no load report", index));
    end else begin
      for (int s = 0; s < 16; s++) begin
        checks++;
        if ({1'b0, batch_load_max[3 * s +: 3]} !== vector[128 + 4 * s +: 4] ||
            {1'b0, batch_load_total[7 * s +: 7]} !== vector[8 * s +: 8])
          fail($sformatf("marking vector %0d: source %0d load max %0d total %0d, expected max %0d total %0d",
                         index, s, batch_load_max[3 * s +: 3], batch_load_total[7 * s +: 7],
                         vector[128 + 4 * s +: 4], vector[8 * s +: 8]));
      end
    end

    be_block_hold <= 16'h0000;
    drain($sformatf("marking vector %0d", index));
    replayed++;
  endtask

  task automatic run_config();
    spine_auto <= 1;
    be_ready_percent <= 8'd80;
    traffic(80, 16'hffff, 3, 40);
    for (int step = 0; step < 4; step++) begin
      wait_cycles(500);
      set_timing(random_timing(10), 300);
      cfg_cap <= 3'(1 + test_draw(7));
    end
    wait_cycles(500);
    set_timing(TIMING_RESET, 300);
    wait_cycles(200);
    drain("configuration change");
  endtask

  task automatic run_reset();
    int first;
    spine_auto <= 1;
    be_ready_percent <= 8'd70;
    be_block_rate <= 10'd6;
    be_block_cycles <= 8'd4;
    traffic(90, 16'hffff, 3, 40);
    wait_cycles(700);

    // reset in mid-traffic; the generator keeps a request waiting across it
    reset_pulse(5);
    require(lost, "requests dropped by the reset");
    wait_cycles(150);
    traffic(0, 16'hffff, 3, 40);
    be_block_rate <= 0;
    drain("reset in traffic");

    // a quiet reset, then a mark and a rank order sampled at the end of its last cycle (lost), a request waiting
    // for the first cycle after it and one in the PRE cycle
    reset_pulse(4);
    force_mark_cycle <= cycle + 1;
    force_rank_cycle <= cycle + 1;
    force_rank_value <= 64'h0123456789abcdef;
    queue_request(3, 18'h2a, 4, 0, 7, cycle);
    wait_cycles(10);
    first = last_directed_id;
    checks++;
    if (sb_state[first] != OUTSTANDING || sb_accept[first] != reset_end)
      fail($sformatf("request waiting at reset end taken at %0d, first cycle after reset %0d", sb_accept[first],
                     reset_end));
    queue_request(3, 18'h2a, 4, 1, 7, reset_end + 62);
    wait_cycles(120);
    require(cover_write_in_pre, "request written in the PRE cycle of its bank");
    drain("after reset");
    checks++;
    if (resets < 3)
      fail("fewer resets than planned");
    traffic(80, 16'hffff, 2, 40);
    wait_cycles(300);
    drain("traffic after reset");
  endtask

  task automatic run_starve();
    int mark_cycle;
    int bound;
    int waiting;

    // bank 0 opened by source 0, then unmarked read hits of sources 1 to 15 in banks 1 to 15
    spine_auto <= 0;
    queue_request(0, 18'h55, 1, 0, 0, cycle);
    wait_cycles(200);
    gen_sources <= 16'hfffe;
    gen_row_base <= 18'h90;
    traffic(100, 16'hfffe, 1, 0);
    wait_cycles(150);

    // a write hit to bank 0 waits for tRTW until it is marked
    queue_request(0, 18'h55, 2, 1, 0, cycle);
    wait_cycles(80);
    waiting = last_directed_id;
    if (sb_state[waiting] == ISSUED)
      $display("note: write %0d issued before its mark", waiting);
    mark_cycle = cycle + 1;
    force_mark_cycle <= mark_cycle;
    wait_cycles(60);
    // the mark arrives at mark_cycle + 1; the last read is picked a cycle later, then tRTW, then three to the port
    bound = mark_cycle + 1 + 1 + 10 + 3;
    $display("note: marked write at the port %0d cycles after the mark pin, bound %0d",
             sb_issue[waiting] - mark_cycle, bound - mark_cycle);
    checks++;
    if (sb_state[waiting] != ISSUED || sb_issue[waiting] > bound)
      fail($sformatf("marked write behind read hits issued at %0d, bound %0d", sb_issue[waiting], bound));
    traffic(0, 16'hfffe, 1, 0);
    drain("write behind reads");

    // the same for a read hit behind write hits (tWTR)
    traffic(100, 16'hfffe, 1, 100);
    wait_cycles(150);
    queue_request(0, 18'h55, 3, 0, 0, cycle);
    wait_cycles(80);
    waiting = last_directed_id;
    if (sb_state[waiting] == ISSUED)
      $display("note: read %0d issued before its mark", waiting);
    mark_cycle = cycle + 1;
    force_mark_cycle <= mark_cycle;
    wait_cycles(60);
    bound = mark_cycle + 1 + 1 + 10 + 3;
    $display("note: marked read at the port %0d cycles after the mark pin, bound %0d",
             sb_issue[waiting] - mark_cycle, bound - mark_cycle);
    checks++;
    if (sb_state[waiting] != ISSUED || sb_issue[waiting] > bound)
      fail($sformatf("marked read behind write hits issued at %0d, bound %0d", sb_issue[waiting], bound));
    traffic(0, 16'hfffe, 1, 0);
    drain("read behind writes");
    require(cover_hold, "turnaround hold");
  endtask

  task automatic run_blocked();
    spine_auto <= 1;
    gen_row_base <= 18'h33;
    gen_columns <= 64;
    for (int round = 0; round < 6; round++) begin
      int bank;
      bank = (round * 5 + 6) % 16;
      be_ready_percent <= 8'((round < 3) ? 100 : 60);
      traffic(100, 16'(1 << bank) | 16'h0003, 1, 30);
      wait_cycles(150);
      be_block_cycles <= 8'(10 + 7 * round);
      be_block_request <= 16'(1 << bank);
      wait_cycles(1);
      be_block_request <= 16'h0000;
      wait_cycles(200);
    end
    drain("blocked banks");
    require(cover_blocked, "blocked banks");
    require(cover_write_in_block, "request written to a blocked bank");
  endtask

  task automatic run_random();
    spine_auto <= 1;
    for (int step = 0; step < 6; step++) begin
      int rate;
      int banks;
      int rows;
      int writes;
      be_ready_percent <= 8'(20 + test_draw(81));
      be_block_rate <= 10'(test_draw(16));
      be_block_cycles <= 8'(test_draw(20));
      cfg_cap <= 3'(1 + test_draw(7));
      set_timing(random_timing(4 + test_draw(14)), 300);
      gen_sources <= 16'(1 + test_draw(65535));
      gen_columns <= 1 + test_draw(8);
      gen_row_base <= test_draw(4);
      mark_every <= (test_draw(4) == 0) ? 3 + test_draw(10) : 0;
      rank_every <= (test_draw(4) == 0) ? 3 + test_draw(10) : 0;
      rate = 20 + test_draw(81);
      banks = 1 + test_draw(65535);
      rows = 1 + test_draw(4);
      writes = test_draw(101);
      traffic(rate, 16'(banks), rows, writes);
      wait_cycles(450);
    end
    mark_every <= 0;
    rank_every <= 0;
    be_block_rate <= 0;
    drain("random");
  endtask

  // top sequence

  initial begin
    string test;
    int seed;
    for (int b = 0; b < 16; b++) begin
      after_unblock[b] = 0;
      need_precharge[b] = 0;
    end
    for (int id = 0; id < REQUESTS; id++) begin
      sb_state[id] = 0;
      replay_mark[id] = -1;
    end
    for (int i = 0; i < SPINE_DELAY; i++) begin
      drained_line[i] = 0;
      drained_parity_line[i] = 0;
    end
    model_reset();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 40;
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h6a09e667;
    spine_random = 32'(seed) * 32'h85ebca6b + 32'hbb67ae85;
    test_random = 32'(seed) * 32'hc2b2ae35 + 32'h3c6ef372;
    be_seed = 32'(seed);

    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "workload": run_workload();
      "stall":    run_stall();
      "fullqueue": run_full_queue();
      "order":    run_order();
      "cap":      run_cap();
      "config":   run_config();
      "reset":    run_reset();
      "starve":   run_starve();
      "blocked":  run_blocked();
      "random":   run_random();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

  task automatic finish_run(input string test);
    wait_cycles(8);
    checks++;
    if (outstanding() != 0)
      fail($sformatf("%0d requests never issued", outstanding()));
    $display("run %s: %0d cycles, %0d requests accepted, %0d issued, %0d dropped by reset, %0d commands",
             test, cycle, accepted, issued, lost, be_commands);
    $display("cases: stalled %0d, blocked %0d, write in ACT %0d, write in PRE %0d, write while blocked %0d, mark with write %0d, mark with issue %0d, rank with write %0d, hold %0d, full wait %0d, reuse %0d, reports %0d, marks %0d, ranks %0d",
             cover_stall, cover_blocked, cover_write_in_act, cover_write_in_pre, cover_write_in_block,
             cover_mark_with_write, cover_mark_with_issue, cover_rank_with_write, cover_hold,
             cover_full_wait, cover_reuse, cover_reports, marks_sent, ranks_sent);
    $display("checks: bench %0d, back end %0d", checks, be_checks);
    if (checks == 0 || be_checks == 0 || be_commands == 0)
      fail("no checks made");
    if (errors == 0 && be_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d back-end errors", errors, be_errors);
    end
    $finish;
  endtask

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
