`timescale 1ns/1ps

module msch_channel_tb;

  localparam int ENTRIES = msch_pkg::QUEUE_ENTRIES;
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

  localparam logic [59:0] TIMING_RESET = timing_word(17, 17, 39, 5, 19, 4, 32, 7, 12, 12);
  localparam logic [63:0] RANK_IDENTITY = 64'hfedcba9876543210;

  // clock and pins

  real period_ns;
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
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "BENCH FAIL: no core clock period (+period_ns=)");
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
  logic        be_keep_claims = 1'b0;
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
    .keep_claims   (be_keep_claims),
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
  // Vectors from MARKING_DEEP on hold four to six requests in some bank, so only a queue that deep replays them.
  localparam int MARKING_VECTORS = 160;
  localparam int MARKING_DEEP = 128;
  localparam int MARKING_DEEP_DIRECTED = 12;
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

  // reference model of the partition, shared with the block bench
  msch_channel_model #(.CHANNELS(1), .SLOTS(ENTRIES)) model ();

  // reset tracking and judging
  bit rst_d2_previous = 1;
  bit reset_acted_previous = 0;
  logic [15:0] bank_blocked_previous = '0;
  bit reset_acted = 0;
  bit judge = 0;
  int reset_end = 0;
  int resets = 0;

  task automatic compare_outputs();
    logic [47:0] data;
    logic [63:0] mask;
    data = model.p_data[0][2];
    mask = model.p_mask[0][2];
    checks++;
    if (req_ready !== model.ready(0))
      fail($sformatf("req_ready %b, expected %b", req_ready, model.ready(0)));
    checks++;
    if (cmd_valid !== model.p_valid[0][2]) begin
      if (model.p_valid[0][2])
        fail($sformatf("cmd_valid %b, expected %s", cmd_valid, command_text(data, mask)));
      else
        fail($sformatf("cmd_valid %b, expected 0; port shows %s", cmd_valid, command_text(cmd_data, cmd_mask)));
    end else if (model.p_valid[0][2]) begin
      checks++;
      if (cmd_data !== data || cmd_mask !== mask)
        fail($sformatf("command %s, expected %s", command_text(cmd_data, cmd_mask), command_text(data, mask)));
    end
    checks++;
    if (batch_drained !== model.m_drained[0] || batch_drained_parity !== model.m_drained_parity[0])
      fail($sformatf("batch_drained %b parity %b, expected %b parity %b", batch_drained,
                     batch_drained_parity, model.m_drained[0], model.m_drained_parity[0]));
    checks++;
    if (batch_load_valid !== model.m_load_valid[0])
      fail($sformatf("batch_load_valid %b, expected %b", batch_load_valid, model.m_load_valid[0]));
    if (model.report_known[0]) begin
      checks++;
      if (batch_load_max !== model.m_load_max[0] || batch_load_total !== model.m_load_total[0])
        fail($sformatf("load report max %h total %h, expected max %h total %h", batch_load_max,
                       batch_load_total, model.m_load_max[0], model.m_load_total[0]));
    end
  endtask

  // scoreboard

  int          sb_state  [REQUESTS];
  logic [63:0] sb_header [REQUESTS];
  logic [63:0] sb_mask   [REQUESTS];
  int          sb_accept [REQUESTS];
  int          sb_issue  [REQUESTS];
  int          replay_mark [REQUESTS];
  int          replayed = 0;
  int          replayed_depth [ENTRIES + 1];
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
    bit rst_d1;
    bit rst_d2;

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

    rst_d1 = model.rst_d1[0];
    rst_d2 = model.rst_d2[0];
    model.cycle = cycle;
    model.step(0, rst_n, cmd_ready, bank_blocked, req_valid === 1'b1 && req_ready === 1'b1, req_header, req_mask,
               batch_mark, batch_parity, batch_rank, batch_rank_valid, cfg_cap, cfg_timing);
    if (model.overflow[0]) begin
      fail("request taken with the intake buffer full");
      model.overflow[0] = 0;
    end
    reset_acted = model.reset_acted[0];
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
               req_valid, req_ready, model.ready(0));
    if (trace && rst_n !== rst_d1)
      $display("TRACE cycle %0d rst_n %b, req_valid %b req_ready %b", cycle, rst_n, req_valid, req_ready);
    rst_d2_previous = rst_d2;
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
    if (rst_n !== 1'b1 || !model.rst_d2[0] || !rst_d2_previous) begin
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
    while ((directed_count > 0 || req_valid || outstanding() > 0 || model.p_valid[0][0] || model.p_valid[0][1] ||
            model.p_valid[0][2]) && cycle - start < 6000)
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

    // The workload runs at a tCCD of 3, one BL32 burst at LPDDR5X-8533 in 1.25 ns cycles and at LPDDR5X-9600 in
    // 1.111 ns cycles. The block's reset value of 4 is safe at both grades but slower than the burst rate.
    set_timing({TIMING_RESET[59:36], 6'd3, TIMING_RESET[29:0]}, 300);
    wait_cycles(4);

    // accept rate into empty queues
    spine_auto <= 1;
    gen_round_robin <= 1;
    gen_limit <= 16 * ENTRIES;
    gen_sent <= 0;
    gen_next_bank <= 0;
    first_accept <= -1;
    wait_cycles(1);
    traffic(100, 16'hffff, 1, 0);
    wait_cycles(16 * ENTRIES + 32);
    accept_interval = real'(last_accept - first_accept) / real'(16 * ENTRIES - 1);
    $display("FIGURE accept_interval %0.2f", accept_interval);
    checks++;
    if (accepted < 16 * ENTRIES || accept_interval > 1.0)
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
    require(model.cover_reports[0], "load reports");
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
    require(model.cover_stall[0], "stalled cycles");
    require(model.cover_blocked[0], "blocked banks");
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
    require(model.cover_full_wait[0], "request waiting for a reserved slot");
    require(model.cover_reuse[0], "slot reused right after its read");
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
    written_before = model.cover_write_in_act[0];
    be_block_hold <= 16'h0000;
    queue_request(5, 18'h100, 12, 0, 1, cycle + 1);
    queue_request(5, 18'h100, 12, 1, 1, cycle + 3);
    wait_cycles(60);
    require(model.cover_write_in_act[0] - written_before, "request written in the ACT cycle of its bank");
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

    // a request written in the PRE cycle of its bank: bank 3 open to row 2a, then a conflict and one more request
    // two cycles apart, so that the second arrives as the conflict's PRE fires
    spine_auto <= 0;
    queue_request(3, 18'h2a, 4, 0, 7, cycle);
    wait_cycles(80);
    written_before = model.cover_write_in_pre[0];
    queue_request(3, 18'h2b, 5, 0, 7, cycle + 1);
    queue_request(3, 18'h2b, 6, 1, 7, cycle + 3);
    wait_cycles(40);
    require(model.cover_write_in_pre[0] - written_before, "request written in the PRE cycle of a row conflict");
    drain("pre cycle");
    require(model.cover_mark_with_write[0], "mark in the cycle of an arrival");
    require(model.cover_mark_with_issue[0], "mark in the cycle of an issue");
    require(model.cover_rank_with_write[0], "rank update in the cycle of an arrival");
    require(model.cover_write_in_pre[0], "request written in the PRE cycle of its bank");
  endtask

  task automatic run_cap();
    int reports_before;
    int held;
    int depth;

    // full queues in every bank, frozen by a refused command, marked at cap 1, 2 and 7; partial issues between
    // rounds put younger requests into lower slots
    spine_auto <= 0;
    gen_sources <= 16'h8003;
    gen_columns <= 4;
    reports_before = model.cover_reports[0];
    gen_round_robin <= 1;
    for (int round = 0; round < 6; round++) begin
      cfg_cap <= 3'(1 + round % 2);
      be_ready_percent <= 8'd0;
      gen_next_bank <= 5 * round;
      traffic(100, 16'hffff, 2, 30);
      wait_cycles(16 * ENTRIES + 22);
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
    require(model.cover_reports[0] - reports_before - 17, "load reports of full queues");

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

    // the directed marking vectors and every eleventh random one, each where the queues can hold it
    traffic(0, 16'hffff, 2, 30);
    spine_auto <= 0;
    wait_cycles(1);
    $readmemh("tests/cases/marking.hex", marking_vector);
    replayed = 0;
    held = 0;
    for (int d = 0; d <= ENTRIES; d++)
      replayed_depth[d] = 0;
    for (int index = 0; index < MARKING_VECTORS; index++)
      if (index < 6 || (index >= MARKING_DEEP && index < MARKING_DEEP + MARKING_DEEP_DIRECTED) || index % 11 == 7) begin
        depth = bank_depth(marking_vector[index]);
        if (depth > ENTRIES) begin
          held++;
        end else begin
          replay_marking(index);
          replayed_depth[depth]++;
        end
      end
    $display("marking vectors replayed: %0d, held back for deeper queues: %0d", replayed, held);
    require(replayed - 16, "marking vectors replayed");
    for (int d = 4; d <= ENTRIES; d++)
      require(replayed_depth[d], $sformatf("marking vector with %0d requests in a bank", d));

    // the top slot's entry older than every other, one source bit apart from them, each bank a different bit and
    // polarity in each round
    for (int round = 0; round < 8; round++)
      top_slot_oldest(round);
  endtask

  // Every bank fills and issues all but its youngest request, whose row differs, and is blocked by the back end
  // before that request's PRE, which a long tRTP delays. New requests then fill the lower slots, and marks at caps 1
  // to ENTRIES - 1 count each of them behind the top slot's entry only if a source bit is read wrong.
  task automatic top_slot_oldest(input int round);
    localparam int FILLER = 5;
    logic [63:0] ranks;
    logic [15:0] held_banks;
    int first;
    int waited;
    int top_source [16];
    int new_source [16];

    for (int b = 0; b < 16; b++) begin
      int bit_index;
      bit_index = (b + round) % 4;
      top_source[b] = ((b + round) % 8 < 4) ? 0 : 15;
      new_source[b] = top_source[b] ^ (1 << bit_index);
    end
    for (int s = 0; s < 16; s++)
      ranks[4 * s +: 4] = 4'((s == FILLER) ? 0 : (s < FILLER) ? s + 1 : s);
    force_rank_value <= ranks;
    force_rank_cycle <= cycle + 1;
    set_timing(timing_word(17, 17, 39, 5, 19, 4, 32, 40, 12, 12), 300);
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
      fail($sformatf("top slot round %0d: banks not all blocked", round));

    // fillers, then the top slot's request; the directed list holds 64 requests
    while (directed_count > 0 || req_valid)
      wait_cycles(1);
    first = next_id;
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < ENTRIES - 1; i++)
        queue_request(b, 18'h300 + b, i, 0, FILLER, cycle);
      queue_request(b, 18'h340 + b, ENTRIES - 1, 0, top_source[b], cycle);
      while (directed_count > 32)
        wait_cycles(1);
    end
    while (directed_count > 0 || req_valid)
      wait_cycles(1);
    wait_cycles(4);

    // each bank blocked again once its fillers have issued
    be_block_hold <= 16'h0000;
    held_banks = '0;
    waited = 0;
    while (held_banks != 16'hffff && waited < 3000) begin
      logic [15:0] newly;
      newly = '0;
      for (int b = 0; b < 16; b++) begin
        bit done;
        done = !held_banks[b];
        for (int i = 0; i < ENTRIES - 1; i++)
          if (sb_state[first + ENTRIES * b + i] != ISSUED)
            done = 0;
        newly[b] = done;
      end
      held_banks = held_banks | newly;
      be_block_hold <= held_banks;
      be_block_request <= newly;
      wait_cycles(1);
      waited++;
    end
    be_block_request <= 16'h0000;
    waited = 0;
    while (bank_blocked !== 16'hffff && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    checks++;
    if (held_banks != 16'hffff || bank_blocked !== 16'hffff)
      fail($sformatf("top slot round %0d: fillers of banks %h not issued", round, ~held_banks));
    for (int b = 0; b < 16; b++)
      require(sb_state[first + ENTRIES * b + ENTRIES - 1] == OUTSTANDING,
              $sformatf("top slot round %0d: bank %0d keeps its youngest request", round, b));

    // new requests in the lower slots, then a mark at every cap that divides them
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < ENTRIES - 1; i++)
        queue_request(b, 18'h340 + b, i, 1, new_source[b], cycle);
      while (directed_count > 32)
        wait_cycles(1);
    end
    while (directed_count > 0 || req_valid)
      wait_cycles(1);
    wait_cycles(4);
    for (int cap = 1; cap < ENTRIES; cap++) begin
      cfg_cap <= 3'(cap);
      wait_cycles(2);
      force_mark_cycle <= cycle + 1;
      wait_cycles(12);
    end
    be_block_hold <= 16'h0000;
    set_timing(TIMING_RESET, 300);
    drain($sformatf("top slot round %0d", round));
  endtask

  function automatic int bank_depth(input logic [779:0] vector);
    int per_bank [16];
    int count;
    int depth;
    for (int b = 0; b < 16; b++)
      per_bank[b] = 0;
    count = int'(vector[775:768]);
    for (int i = 0; i < count && i < 64; i++)
      per_bank[vector[256 + 8 * i + 4 +: 4]]++;
    depth = 0;
    for (int b = 0; b < 16; b++)
      depth = (per_bank[b] > depth) ? per_bank[b] : depth;
    return depth;
  endfunction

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
    require(model.cover_write_in_pre[0], "request written in the PRE cycle of its bank");
    drain("after reset");
    checks++;
    if (resets < 3)
      fail("fewer resets than planned");
    traffic(80, 16'hffff, 2, 40);
    wait_cycles(300);
    drain("traffic after reset");
    run_reset_spacing();
  endtask

  // the next command of the given kind to the given bank taken at the port, or -1 after the limit
  task automatic wait_taken(input int kind, input int bank, input int limit, output int at);
    int start;
    start = cycle;
    at = -1;
    while (at < 0 && cycle - start < limit) begin
      wait_cycles(1);
      if (taken && int'(taken_data[1:0]) == kind && int'(taken_data[5:2]) == bank)
        at = taken_cycle;
    end
    checks++;
    if (at < 0)
      fail($sformatf("no command of kind %0d to bank %0d within %0d cycles", kind, bank, limit));
  endtask

  // A claim raised before a core reset and held across it, lowered two cycles after the reset with a request to
  // the claimed bank waiting: the bank is closed and known, so its first command is an ACT, which must keep the
  // channel spacings from the commands before the reset.
  task automatic claim_across_reset(input int bank, input int row, input int settle, output int act_at);
    int pulse;
    be_block_hold <= 16'(1 << bank);
    be_block_request <= 16'(1 << bank);
    wait_cycles(1);
    be_block_request <= 16'h0000;
    wait_cycles(settle);
    checks++;
    if (bank_blocked[bank] !== 1'b1)
      fail($sformatf("claim of bank %0d not raised before the reset", bank));
    pulse = cycle;
    reset_pulse(2);
    while (reset_end <= pulse || cycle < reset_end + 2)
      wait_cycles(1);
    be_block_hold <= 16'h0000;
    queue_request(bank, row, 5, 0, 2, cycle);
    wait_taken(ACT, bank, 200, act_at);
  endtask

  // Channel spacings across a core reset (interface manual, section Command timing at the port): tRRD from the last
  // ACT before the reset, tFAW from the first of the last four, and tWTR from a WR, with spacings longer than the
  // reset and the claim's release take. The back end's rules judge every command; the bench checks the gaps again.
  task automatic run_reset_spacing();
    int act_before;
    int act_first;
    int act_after;
    int write_at;
    int read_at;
    int at;

    spine_auto <= 0;
    be_ready_percent <= 8'd100;
    be_block_rate <= 0;
    be_block_cycles <= 8'd4;
    be_keep_claims <= 1'b1;

    // tRRD 40: one read to bank 1, the claim of bank 2 raised two cycles after its ACT
    set_timing(timing_word(4, 4, 8, 40, 60, 3, 6, 3, 4, 4), 300);
    wait_cycles(320);
    queue_request(1, 18'h64, 0, 0, 1, cycle);
    wait_taken(ACT, 1, 400, act_before);
    wait_cycles(1);
    claim_across_reset(2, 18'hc8, 6, act_after);
    $display("note: ACT to a bank claimed across a reset %0d cycles after the ACT before it (tRRD 40)",
             act_after - act_before);
    checks++;
    if (act_after >= 0 && act_after - act_before < 40)
      fail($sformatf("ACT at %0d, %0d cycles after the ACT before the reset, tRRD 40", act_after,
                     act_after - act_before));
    drain("tRRD across a reset");

    // tFAW 60 after four ACTs 4 cycles apart: banks 4 to 7, then the claim of bank 8
    set_timing(timing_word(4, 4, 8, 4, 60, 3, 6, 3, 4, 4), 300);
    wait_cycles(320);
    for (int b = 4; b < 8; b++)
      queue_request(b, 18'h1d, 1, 0, 3, cycle);
    wait_taken(ACT, 4, 400, act_first);
    wait_taken(ACT, 7, 100, at);
    claim_across_reset(8, 18'h2e, 6, act_after);
    $display("note: fifth ACT across a reset %0d cycles after the first of four (tFAW 60)", act_after - act_first);
    checks++;
    if (act_after >= 0 && act_after - act_first < 60)
      fail($sformatf("fifth ACT at %0d, %0d cycles after the first of four before the reset, tFAW 60", act_after,
                     act_after - act_first));
    drain("tFAW across a reset");

    // tWTR 50 with tRCD 2: a WR to bank 9, then the claim of bank 10 and a read to it
    set_timing(timing_word(2, 4, 8, 4, 16, 3, 6, 3, 50, 4), 300);
    wait_cycles(320);
    queue_request(9, 18'h3f, 2, 1, 4, cycle);
    wait_taken(WR, 9, 400, write_at);
    claim_across_reset(10, 18'h40, 4, act_after);
    wait_taken(RD, 10, 200, read_at);
    $display("note: RD across a reset %0d cycles after the WR before it (tWTR 50)", read_at - write_at);
    checks++;
    if (read_at >= 0 && read_at - write_at < 50)
      fail($sformatf("RD at %0d, %0d cycles after the WR before the reset, tWTR 50", read_at, read_at - write_at));
    drain("tWTR across a reset");

    be_keep_claims <= 1'b0;
    set_timing(TIMING_RESET, 300);
    wait_cycles(320);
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
    bound = mark_cycle + 1 + 1 + int'(cfg_timing[59:54]) + 3;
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
    bound = mark_cycle + 1 + 1 + int'(cfg_timing[53:48]) + 3;
    $display("note: marked read at the port %0d cycles after the mark pin, bound %0d",
             sb_issue[waiting] - mark_cycle, bound - mark_cycle);
    checks++;
    if (sb_state[waiting] != ISSUED || sb_issue[waiting] > bound)
      fail($sformatf("marked read behind write hits issued at %0d, bound %0d", sb_issue[waiting], bound));
    traffic(0, 16'hfffe, 1, 0);
    drain("read behind writes");
    require(model.cover_hold[0], "turnaround hold");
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
    require(model.cover_blocked[0], "blocked banks");
    require(model.cover_write_in_block[0], "request written to a blocked bank");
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
    model.reset(0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    model.trace = trace;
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
             model.cover_stall[0], model.cover_blocked[0], model.cover_write_in_act[0], model.cover_write_in_pre[0],
             model.cover_write_in_block[0], model.cover_mark_with_write[0], model.cover_mark_with_issue[0],
             model.cover_rank_with_write[0], model.cover_hold[0], model.cover_full_wait[0], model.cover_reuse[0],
             model.cover_reports[0], marks_sent, ranks_sent);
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
