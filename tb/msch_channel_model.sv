module msch_channel_model #(
  parameter int CHANNELS = 1,
  parameter int SLOTS = 6
);

  localparam int ACT = 0;
  localparam int PRE = 1;
  localparam int RD = 2;
  localparam int WR = 3;

  localparam logic [59:0] TIMING_RESET = {6'd12, 6'd12, 6'd7, 6'd32, 6'd4, 6'd19, 6'd5, 6'd39, 6'd17, 6'd17};
  localparam logic [63:0] RANK_IDENTITY = 64'hfedcba9876543210;

  // entries per bank of each modelled channel
  int slots [CHANNELS];

  // inputs as registered on entry
  logic [15:0] in_blocked    [CHANNELS];
  bit          in_mark       [CHANNELS];
  bit          in_parity     [CHANNELS];
  logic [63:0] in_rank       [CHANNELS];
  bit          in_rank_valid [CHANNELS];
  logic [2:0]  in_cap        [CHANNELS];
  logic [59:0] in_timing     [CHANNELS];

  // reset retiming
  bit rst_d1 [CHANNELS];
  bit rst_d2 [CHANNELS];
  bit reset_acted [CHANNELS];

  // entries
  bit          e_valid    [CHANNELS][16][SLOTS];
  bit          e_reserved [CHANNELS][16][SLOTS];
  logic [17:0] e_row      [CHANNELS][16][SLOTS];
  logic [3:0]  e_source   [CHANNELS][16][SLOTS];
  bit          e_write    [CHANNELS][16][SLOTS];
  int          e_age      [CHANNELS][16][SLOTS];
  bit          e_mark     [CHANNELS][16][SLOTS];
  bit          e_hit      [CHANNELS][16][SLOTS];
  logic [3:0]  e_rank     [CHANNELS][16][SLOTS];
  int          e_order    [CHANNELS][16][SLOTS];
  logic [63:0] e_header   [CHANNELS][16][SLOTS];
  logic [63:0] e_mask     [CHANNELS][16][SLOTS];
  int          arrivals   [CHANNELS];

  // banks, channel timers, winners
  bit          b_open     [CHANNELS][16];
  bit          b_unknown  [CHANNELS][16];
  logic [17:0] b_row      [CHANNELS][16];
  int          b_act_wait [CHANNELS][16];
  int          b_col_wait [CHANNELS][16];
  int          b_pre_wait [CHANNELS][16];
  int          c_rrd_wait [CHANNELS];
  int          c_faw_wait [CHANNELS][4];
  int          c_faw_pointer [CHANNELS];
  int          c_ccd_wait [CHANNELS];
  int          c_rd_wait  [CHANNELS];
  int          c_wr_wait  [CHANNELS];

  bit          w_valid [CHANNELS][16];
  int          w_slot  [CHANNELS][16];
  int          w_cmd   [CHANNELS][16];
  logic [17:0] w_row   [CHANNELS][16];
  bit          w_mark  [CHANNELS][16];
  bit          w_hit   [CHANNELS][16];
  logic [3:0]  w_rank  [CHANNELS][16];
  int          w_age   [CHANNELS][16];
  bit          w_epoch  [CHANNELS];
  bit          w_parity [CHANNELS];
  int          last_fired [CHANNELS];

  int          prescaler  [CHANNELS];
  logic [63:0] rank_table [CHANNELS];
  bit          epoch      [CHANNELS];
  bit          parity     [CHANNELS];

  // intake buffer and command pipeline (issue, read, output)
  int          buffer_count  [CHANNELS];
  logic [63:0] buffer_header [CHANNELS][2];
  logic [63:0] buffer_mask   [CHANNELS][2];

  bit          p_valid  [CHANNELS][3];
  logic [47:0] p_data   [CHANNELS][3];
  logic [63:0] p_mask   [CHANNELS][3];
  bit          p_column [CHANNELS][3];
  int          p_bank   [CHANNELS][3];
  int          p_slot   [CHANNELS][3];

  // marking report
  bit           m_drained        [CHANNELS];
  bit           m_drained_parity [CHANNELS];
  bit           mark_delayed     [CHANNELS];
  bit           count_valid      [CHANNELS];
  int           count_load       [CHANNELS][16][16];
  bit           m_load_valid     [CHANNELS];
  bit           report_known     [CHANNELS];
  logic [47:0]  m_load_max       [CHANNELS];
  logic [111:0] m_load_total     [CHANNELS];

  // result of the latest step
  int          picked      [CHANNELS];
  int          picked_kind [CHANNELS];
  bit          stalled_now [CHANNELS];
  bit          overflow    [CHANNELS];

  // cases that the runs are built to reach
  int cover_stall [CHANNELS];
  int cover_blocked [CHANNELS];
  int cover_write_in_act [CHANNELS];
  int cover_write_in_pre [CHANNELS];
  int cover_write_in_block [CHANNELS];
  int cover_mark_with_write [CHANNELS];
  int cover_mark_with_issue [CHANNELS];
  int cover_rank_with_write [CHANNELS];
  int cover_hold [CHANNELS];
  int cover_full_wait [CHANNELS];
  int cover_reuse [CHANNELS];
  int cover_reports [CHANNELS];

  // picks in the first cycle that a counter allowed, per timing field (tRCD, tRP, tRAS, tRRD, tFAW, tCCD, tWR,
  // tRTP, tWTR, tRTW in the order of cfg_timing)
  int tight [CHANNELS][10];
  bit act_expired [CHANNELS][16];
  bit col_expired [CHANNELS][16];
  bit pre_expired [CHANNELS][16];
  int pre_field [CHANNELS][16];
  bit rrd_expired [CHANNELS];
  bit faw_expired [CHANNELS][4];
  bit ccd_expired [CHANNELS];
  bit rd_expired [CHANNELS];
  bit wr_expired [CHANNELS];

  // trace lines carry the bench's cycle number
  bit trace = 0;
  int cycle = 0;

  // timing faults for the bench's self-test: field offset and amount taken off the loaded value
  int fault_lsb = -1;
  int fault_amount = 0;

  initial
    for (int ch = 0; ch < CHANNELS; ch++) begin
      slots[ch] = SLOTS;
      rst_d1[ch] = 1;
      rst_d2[ch] = 1;
      in_blocked[ch] = '0;
      in_mark[ch] = 0;
      in_rank_valid[ch] = 0;
      in_cap[ch] = 3'd4;
      in_timing[ch] = TIMING_RESET;
      arrivals[ch] = 0;
      cover_stall[ch] = 0;
      cover_blocked[ch] = 0;
      cover_write_in_act[ch] = 0;
      cover_write_in_pre[ch] = 0;
      cover_write_in_block[ch] = 0;
      cover_mark_with_write[ch] = 0;
      cover_mark_with_issue[ch] = 0;
      cover_rank_with_write[ch] = 0;
      cover_hold[ch] = 0;
      cover_full_wait[ch] = 0;
      cover_reuse[ch] = 0;
      cover_reports[ch] = 0;
      for (int f = 0; f < 10; f++)
        tight[ch][f] = 0;
      reset(ch);
    end

  function automatic int param(input int ch, input int lsb);
    return int'(in_timing[ch][lsb +: 6]);
  endfunction

  function automatic int load_value(input int ch, input int lsb);
    int value;
    value = param(ch, lsb);
    if (lsb == fault_lsb && value > fault_amount)
      value -= fault_amount;
    return (value == 0) ? 0 : value - 1;
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // bank picker order: mark, hit, rank, exact arrival; a bank blocked in this cycle has no hits
  function automatic bit entry_before(input int ch, input int b, input int s, input int t);
    if (e_mark[ch][b][s] != e_mark[ch][b][t])
      return e_mark[ch][b][s];
    if (!in_blocked[ch][b] && e_hit[ch][b][s] != e_hit[ch][b][t])
      return e_hit[ch][b][s];
    if (e_rank[ch][b][s] != e_rank[ch][b][t])
      return e_rank[ch][b][s] < e_rank[ch][b][t];
    return e_order[ch][b][s] < e_order[ch][b][t];
  endfunction

  // channel order: mark, hit, rank, larger age count, lower bank
  function automatic bit winner_before(input int ch, input int a, input int b);
    if (w_mark[ch][a] != w_mark[ch][b])
      return w_mark[ch][a];
    if (w_hit[ch][a] != w_hit[ch][b])
      return w_hit[ch][a];
    if (w_rank[ch][a] != w_rank[ch][b])
      return w_rank[ch][a] < w_rank[ch][b];
    if (w_age[ch][a] != w_age[ch][b])
      return w_age[ch][a] > w_age[ch][b];
    return a < b;
  endfunction

  function automatic bit timers_clear(input int ch, input int b);
    case (w_cmd[ch][b])
      ACT: return b_act_wait[ch][b] == 0 && c_rrd_wait[ch] == 0 && c_faw_wait[ch][c_faw_pointer[ch]] == 0;
      PRE: return b_pre_wait[ch][b] == 0;
      RD: return b_col_wait[ch][b] == 0 && c_ccd_wait[ch] == 0 && c_rd_wait[ch] == 0;
      default: return b_col_wait[ch][b] == 0 && c_ccd_wait[ch] == 0 && c_wr_wait[ch] == 0;
    endcase
  endfunction

  function automatic bit available(input int ch, input int b);
    return w_valid[ch][b] && !in_blocked[ch][b] && last_fired[ch] != b;
  endfunction

  function automatic int channel_pick(input int ch);
    bit eligible [16];
    bit holds_write [16];
    bit holds_read [16];
    int pick;
    for (int b = 0; b < 16; b++) begin
      eligible[b] = available(ch, b) && timers_clear(ch, b);
      holds_write[b] = available(ch, b) && w_cmd[ch][b] == WR && w_mark[ch][b] && b_col_wait[ch][b] == 0 &&
                       c_wr_wait[ch] != 0;
      holds_read[b] = available(ch, b) && w_cmd[ch][b] == RD && w_mark[ch][b] && b_col_wait[ch][b] == 0 &&
                      c_rd_wait[ch] != 0;
    end
    for (int b = 0; b < 16; b++)
      if (eligible[b] && (w_cmd[ch][b] == RD || w_cmd[ch][b] == WR)) begin
        for (int a = 0; a < 16; a++)
          if (a != b && ((w_cmd[ch][b] == RD && holds_write[a]) || (w_cmd[ch][b] == WR && holds_read[a])))
            if (winner_before(ch, a, b))
              eligible[b] = 0;
        if (!eligible[b])
          cover_hold[ch]++;
      end
    pick = -1;
    for (int b = 0; b < 16; b++)
      if (eligible[b] && (pick < 0 || winner_before(ch, b, pick)))
        pick = b;
    return pick;
  endfunction

  function automatic logic [47:0] command_data(input int ch, input int b);
    logic [47:0] data;
    logic [63:0] header;
    data = '0;
    data[1:0] = 2'(w_cmd[ch][b]);
    data[5:2] = 4'(b);
    if (w_cmd[ch][b] == ACT)
      data[23:6] = w_row[ch][b];
    if (w_cmd[ch][b] == RD || w_cmd[ch][b] == WR) begin
      header = e_header[ch][b][w_slot[ch][b]];
      data[11:6] = header[5:0];
      data[27:12] = header[47:32];
      data[31:28] = header[51:48];
      data[34:32] = header[31:29];
    end
    data[44:41] = w_rank[ch][b];
    data[45] = w_epoch[ch];
    data[46] = w_parity[ch];
    data[47] = w_mark[ch][b];
    return data;
  endfunction

  // low in every cycle at whose end the retimed reset acts
  function automatic bit ready(input int ch);
    return rst_d2[ch] && buffer_count[ch] <= 1;
  endfunction

  task automatic reset(input int ch);
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        e_valid[ch][b][s] = 0;
        e_reserved[ch][b][s] = 0;
        e_mark[ch][b][s] = 0;
        e_hit[ch][b][s] = 0;
        e_age[ch][b][s] = 0;
      end
      b_open[ch][b] = 1;
      b_unknown[ch][b] = 1;
      b_row[ch][b] = '0;
      b_act_wait[ch][b] = 0;
      b_col_wait[ch][b] = 0;
      b_pre_wait[ch][b] = 63;
      w_valid[ch][b] = 0;
      act_expired[ch][b] = 0;
      col_expired[ch][b] = 0;
      pre_expired[ch][b] = 0;
      pre_field[ch][b] = -1;
    end
    rrd_expired[ch] = 0;
    ccd_expired[ch] = 0;
    rd_expired[ch] = 0;
    wr_expired[ch] = 0;
    for (int i = 0; i < 4; i++)
      faw_expired[ch][i] = 0;
    c_rrd_wait[ch] = 63;
    for (int i = 0; i < 4; i++)
      c_faw_wait[ch][i] = 0;
    c_faw_pointer[ch] = 0;
    c_ccd_wait[ch] = 0;
    c_rd_wait[ch] = 0;
    c_wr_wait[ch] = 0;
    last_fired[ch] = -1;
    w_epoch[ch] = 0;
    w_parity[ch] = 0;
    prescaler[ch] = 0;
    rank_table[ch] = RANK_IDENTITY;
    epoch[ch] = 0;
    parity[ch] = 0;
    buffer_count[ch] = 0;
    for (int i = 0; i < 3; i++)
      p_valid[ch][i] = 0;
    m_drained[ch] = 1;
    m_drained_parity[ch] = 0;
    mark_delayed[ch] = 0;
    count_valid[ch] = 0;
    m_load_valid[ch] = 0;
    report_known[ch] = 0;
    overflow[ch] = 0;
  endtask

  // every state of channel from, into channel to
  task automatic copy(input int from, input int to);
    slots[to] = slots[from];
    in_blocked[to] = in_blocked[from];
    in_mark[to] = in_mark[from];
    in_parity[to] = in_parity[from];
    in_rank[to] = in_rank[from];
    in_rank_valid[to] = in_rank_valid[from];
    in_cap[to] = in_cap[from];
    in_timing[to] = in_timing[from];
    rst_d1[to] = rst_d1[from];
    rst_d2[to] = rst_d2[from];
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        e_valid[to][b][s] = e_valid[from][b][s];
        e_reserved[to][b][s] = e_reserved[from][b][s];
        e_row[to][b][s] = e_row[from][b][s];
        e_source[to][b][s] = e_source[from][b][s];
        e_write[to][b][s] = e_write[from][b][s];
        e_age[to][b][s] = e_age[from][b][s];
        e_mark[to][b][s] = e_mark[from][b][s];
        e_hit[to][b][s] = e_hit[from][b][s];
        e_rank[to][b][s] = e_rank[from][b][s];
        e_order[to][b][s] = e_order[from][b][s];
        e_header[to][b][s] = e_header[from][b][s];
        e_mask[to][b][s] = e_mask[from][b][s];
      end
      b_open[to][b] = b_open[from][b];
      b_unknown[to][b] = b_unknown[from][b];
      b_row[to][b] = b_row[from][b];
      b_act_wait[to][b] = b_act_wait[from][b];
      b_col_wait[to][b] = b_col_wait[from][b];
      b_pre_wait[to][b] = b_pre_wait[from][b];
      w_valid[to][b] = w_valid[from][b];
      w_slot[to][b] = w_slot[from][b];
      w_cmd[to][b] = w_cmd[from][b];
      w_row[to][b] = w_row[from][b];
      w_mark[to][b] = w_mark[from][b];
      w_hit[to][b] = w_hit[from][b];
      w_rank[to][b] = w_rank[from][b];
      w_age[to][b] = w_age[from][b];
      for (int src = 0; src < 16; src++)
        count_load[to][src][b] = count_load[from][src][b];
    end
    arrivals[to] = arrivals[from];
    c_rrd_wait[to] = c_rrd_wait[from];
    for (int i = 0; i < 4; i++)
      c_faw_wait[to][i] = c_faw_wait[from][i];
    c_faw_pointer[to] = c_faw_pointer[from];
    c_ccd_wait[to] = c_ccd_wait[from];
    c_rd_wait[to] = c_rd_wait[from];
    c_wr_wait[to] = c_wr_wait[from];
    w_epoch[to] = w_epoch[from];
    w_parity[to] = w_parity[from];
    last_fired[to] = last_fired[from];
    prescaler[to] = prescaler[from];
    rank_table[to] = rank_table[from];
    epoch[to] = epoch[from];
    parity[to] = parity[from];
    buffer_count[to] = buffer_count[from];
    for (int i = 0; i < 2; i++) begin
      buffer_header[to][i] = buffer_header[from][i];
      buffer_mask[to][i] = buffer_mask[from][i];
    end
    for (int i = 0; i < 3; i++) begin
      p_valid[to][i] = p_valid[from][i];
      p_data[to][i] = p_data[from][i];
      p_mask[to][i] = p_mask[from][i];
      p_column[to][i] = p_column[from][i];
      p_bank[to][i] = p_bank[from][i];
      p_slot[to][i] = p_slot[from][i];
    end
    m_drained[to] = m_drained[from];
    m_drained_parity[to] = m_drained_parity[from];
    mark_delayed[to] = mark_delayed[from];
    count_valid[to] = count_valid[from];
    m_load_valid[to] = m_load_valid[from];
    report_known[to] = report_known[from];
    m_load_max[to] = m_load_max[from];
    m_load_total[to] = m_load_total[from];
    overflow[to] = overflow[from];
    for (int f = 0; f < 10; f++)
      tight[to][f] = tight[from][f];
    for (int b = 0; b < 16; b++) begin
      act_expired[to][b] = act_expired[from][b];
      col_expired[to][b] = col_expired[from][b];
      pre_expired[to][b] = pre_expired[from][b];
      pre_field[to][b] = pre_field[from][b];
    end
    for (int i = 0; i < 4; i++)
      faw_expired[to][i] = faw_expired[from][i];
    rrd_expired[to] = rrd_expired[from];
    ccd_expired[to] = ccd_expired[from];
    rd_expired[to] = rd_expired[from];
    wr_expired[to] = wr_expired[from];
  endtask

  // a cheap fingerprint of the state that can differ between copies that saw the same port
  function automatic int digest(input int ch);
    int value;
    value = buffer_count[ch] + 3 * prescaler[ch] + 5 * c_faw_pointer[ch] + 7 * last_fired[ch];
    value = value * 31 + c_rrd_wait[ch] + 64 * c_ccd_wait[ch] + 4096 * c_rd_wait[ch] + 262144 * c_wr_wait[ch];
    for (int i = 0; i < 4; i++)
      value = value * 31 + c_faw_wait[ch][i];
    value = value * 31 + {epoch[ch], parity[ch], w_epoch[ch], w_parity[ch], m_drained[ch], m_drained_parity[ch],
                          mark_delayed[ch], count_valid[ch], m_load_valid[ch], in_mark[ch], in_rank_valid[ch]};
    value = value * 31 + int'(rank_table[ch][31:0]) + int'(in_cap[ch]) + int'(in_timing[ch][31:0]);
    for (int b = 0; b < 16; b++) begin
      value = value * 31 + b_act_wait[ch][b] + 64 * b_col_wait[ch][b] + 4096 * b_pre_wait[ch][b];
      value = value * 31 + {b_open[ch][b], b_unknown[ch][b], w_valid[ch][b], w_mark[ch][b], w_hit[ch][b]} +
              32 * w_cmd[ch][b] + 128 * w_slot[ch][b];
      for (int s = 0; s < slots[ch]; s++)
        value = value * 31 + {e_valid[ch][b][s], e_reserved[ch][b][s], e_mark[ch][b][s], e_hit[ch][b][s]} +
                16 * int'(e_rank[ch][b][s]) + 256 * e_age[ch][b][s];
    end
    for (int i = 0; i < 3; i++)
      value = value * 31 + p_valid[ch][i] + 2 * int'(p_data[ch][i][31:0]);
    return value;
  endfunction

  // every state that copy() carries, except the figures
  function automatic bit same(input int a, input int b);
    if (digest(a) != digest(b) || in_blocked[a] != in_blocked[b] || in_parity[a] != in_parity[b] ||
        in_rank[a] != in_rank[b] || in_cap[a] != in_cap[b] || in_timing[a] != in_timing[b] ||
        rst_d1[a] != rst_d1[b] || rst_d2[a] != rst_d2[b] || rank_table[a] != rank_table[b] ||
        arrivals[a] != arrivals[b] || m_load_max[a] != m_load_max[b] || m_load_total[a] != m_load_total[b] ||
        report_known[a] != report_known[b] || overflow[a] != overflow[b])
      return 0;
    for (int k = 0; k < 16; k++) begin
      if (w_row[a][k] != w_row[b][k] || w_rank[a][k] != w_rank[b][k] || w_age[a][k] != w_age[b][k] ||
          b_row[a][k] != b_row[b][k])
        return 0;
      for (int src = 0; src < 16; src++)
        if (count_load[a][src][k] != count_load[b][src][k])
          return 0;
      for (int s = 0; s < slots[a]; s++)
        if (e_valid[a][k][s] && (e_order[a][k][s] != e_order[b][k][s] || e_header[a][k][s] != e_header[b][k][s]))
          return 0;
    end
    for (int i = 0; i < 2; i++)
      if (i < buffer_count[a] && buffer_header[a][i] != buffer_header[b][i])
        return 0;
    for (int i = 0; i < 3; i++)
      if (p_valid[a][i] && (p_data[a][i] != p_data[b][i] || p_mask[a][i] != p_mask[b][i] ||
                            p_column[a][i] != p_column[b][i] || p_bank[a][i] != p_bank[b][i] ||
                            p_slot[a][i] != p_slot[b][i]))
        return 0;
    return 1;
  endfunction

  // mark and rank inputs are reset with the partition
  task automatic sample(input int ch, input logic [15:0] blocked, input logic mark, input logic mark_parity,
                        input logic [63:0] rank, input logic rank_valid, input logic [2:0] cap,
                        input logic [59:0] timing);
    in_blocked[ch] = blocked;
    in_mark[ch] = rst_d2[ch] && mark === 1'b1;
    in_parity[ch] = mark_parity;
    in_rank[ch] = rank;
    in_rank_valid[ch] = rst_d2[ch] && rank_valid === 1'b1;
    in_cap[ch] = cap;
    in_timing[ch] = timing;
  endtask

  // one clock edge: the cycle that ends there, then the inputs sampled at it
  task automatic step(input int ch, input logic rst_n, input logic cmd_ready, input logic [15:0] blocked,
                      input bit taken, input logic [63:0] header_in, input logic [63:0] mask_in,
                      input logic mark, input logic mark_parity, input logic [63:0] rank,
                      input logic rank_valid, input logic [2:0] cap, input logic [59:0] timing);
    bit          stalled;
    int          pick;
    int          kind;
    int          head_bank;
    int          free_slot;
    bit          any_marked;
    bit          new_mark [16][SLOTS];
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
    int          entries;

    entries = slots[ch];
    stalled = p_valid[ch][2] && cmd_ready !== 1'b1;
    stalled_now[ch] = stalled;
    epoch_now = epoch[ch];
    parity_now = parity[ch];
    picked[ch] = -1;
    picked_kind[ch] = -1;
    reset_acted[ch] = 0;

    if (!rst_d2[ch]) begin
      reset(ch);
      reset_acted[ch] = 1;
      sample(ch, blocked, mark, mark_parity, rank, rank_valid, cap, timing);
      rst_d2[ch] = rst_d1[ch];
      rst_d1[ch] = rst_n === 1'b1;
      return;
    end

    if (stalled)
      cover_stall[ch]++;
    if (in_blocked[ch] != 0)
      cover_blocked[ch]++;

    // bank winners for the next cycle
    for (int b = 0; b < 16; b++) begin
      int best;
      best = -1;
      for (int s = 0; s < entries; s++)
        if (e_valid[ch][b][s] && (best < 0 || entry_before(ch, b, s, best)))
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
        next_row[b] = e_row[ch][b][best];
        next_mark[b] = e_mark[ch][b][best];
        next_hit[b] = e_hit[ch][b][best] && !in_blocked[ch][b];
        next_rank[b] = e_rank[ch][b][best];
        next_age[b] = e_age[ch][b][best];
        if (next_hit[b])
          next_cmd[b] = e_write[ch][b][best] ? WR : RD;
        else if ((b_open[ch][b] || b_unknown[ch][b]) && !in_blocked[ch][b])
          next_cmd[b] = PRE;
      end
    end

    // channel pick
    pick = -1;
    if (!stalled)
      pick = channel_pick(ch);
    kind = (pick >= 0) ? w_cmd[ch][pick] : -1;
    picked[ch] = pick;
    picked_kind[ch] = kind;
    data = '0;
    mask = '0;
    if (pick >= 0) begin
      case (kind)
        ACT: begin
          tight[ch][1] += act_expired[ch][pick];
          tight[ch][3] += rrd_expired[ch];
          tight[ch][4] += faw_expired[ch][c_faw_pointer[ch]];
        end
        PRE:
          if (pre_expired[ch][pick] && pre_field[ch][pick] >= 0)
            tight[ch][pre_field[ch][pick]]++;
        RD: begin
          tight[ch][0] += col_expired[ch][pick];
          tight[ch][5] += ccd_expired[ch];
          tight[ch][8] += rd_expired[ch];
        end
        default: begin
          tight[ch][0] += col_expired[ch][pick];
          tight[ch][5] += ccd_expired[ch];
          tight[ch][9] += wr_expired[ch];
        end
      endcase
      data = command_data(ch, pick);
      if (kind == WR)
        mask = e_mask[ch][pick][w_slot[ch][pick]];
      if (trace)
        $display("TRACE cycle %0d channel %0d pick %h mask %h", cycle, ch, data, mask);
    end

    // intake slot from this cycle's state
    head_bank = -1;
    free_slot = -1;
    if (buffer_count[ch] > 0) begin
      head_bank = int'(buffer_header[ch][0][9:6]);
      for (int s = entries - 1; s >= 0; s--)
        if (!e_valid[ch][head_bank][s] && !e_reserved[ch][head_bank][s])
          free_slot = s;
      if (free_slot < 0)
        for (int s = 0; s < entries; s++)
          if (e_reserved[ch][head_bank][s])
            cover_full_wait[ch]++;
    end

    // marks from this cycle's state
    any_marked = 0;
    for (int b = 0; b < 16; b++) begin
      for (int s = 0; s < entries; s++) begin
        int older;
        older = 0;
        if (in_mark[ch])
          for (int t = 0; t < entries; t++)
            if (e_valid[ch][b][t] && e_source[ch][b][t] == e_source[ch][b][s] &&
                e_order[ch][b][t] < e_order[ch][b][s])
              older++;
        new_mark[b][s] = e_valid[ch][b][s] && older < int'(in_cap[ch]);
        if (e_valid[ch][b][s] && e_mark[ch][b][s])
          any_marked = 1;
      end
    end

    if (in_mark[ch] && free_slot >= 0)
      cover_mark_with_write[ch]++;
    if (in_mark[ch] && (kind == RD || kind == WR))
      cover_mark_with_issue[ch]++;
    if (in_rank_valid[ch] && free_slot >= 0)
      cover_rank_with_write[ch]++;

    // load report pipeline
    if (count_valid[ch]) begin
      for (int src = 0; src < 16; src++) begin
        int most;
        int total;
        most = 0;
        total = 0;
        for (int b = 0; b < 16; b++) begin
          most = larger(most, count_load[ch][src][b]);
          total += count_load[ch][src][b];
        end
        m_load_max[ch][3 * src +: 3] = 3'(most);
        m_load_total[ch][7 * src +: 7] = 7'(total);
      end
      report_known[ch] = 1;
      cover_reports[ch]++;
    end
    m_load_valid[ch] = count_valid[ch];
    count_valid[ch] = mark_delayed[ch];
    if (mark_delayed[ch]) begin
      for (int src = 0; src < 16; src++)
        for (int b = 0; b < 16; b++)
          count_load[ch][src][b] = 0;
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < entries; s++)
          if (e_valid[ch][b][s] && e_mark[ch][b][s])
            count_load[ch][e_source[ch][b][s]][b]++;
    end
    mark_delayed[ch] = in_mark[ch];
    m_drained[ch] = !any_marked;
    m_drained_parity[ch] = parity[ch];

    // command pipeline
    if (!stalled) begin
      if (p_valid[ch][0] && p_column[ch][0]) begin
        e_reserved[ch][p_bank[ch][0]][p_slot[ch][0]] = 0;
        if (head_bank == p_bank[ch][0] && free_slot < 0)
          cover_reuse[ch]++;
      end
      for (int i = 2; i > 0; i--) begin
        p_valid[ch][i] = p_valid[ch][i - 1];
        p_data[ch][i] = p_data[ch][i - 1];
        p_mask[ch][i] = p_mask[ch][i - 1];
        p_column[ch][i] = p_column[ch][i - 1];
        p_bank[ch][i] = p_bank[ch][i - 1];
        p_slot[ch][i] = p_slot[ch][i - 1];
      end
      p_valid[ch][0] = pick >= 0;
      p_data[ch][0] = data;
      p_mask[ch][0] = mask;
      p_column[ch][0] = kind == RD || kind == WR;
      p_bank[ch][0] = pick;
      p_slot[ch][0] = (pick >= 0) ? w_slot[ch][pick] : 0;
    end

    // counters
    if (!stalled) begin
      for (int b = 0; b < 16; b++) begin
        act_expired[ch][b] = b_act_wait[ch][b] == 1;
        col_expired[ch][b] = b_col_wait[ch][b] == 1;
        pre_expired[ch][b] = b_pre_wait[ch][b] == 1;
      end
      for (int i = 0; i < 4; i++)
        faw_expired[ch][i] = c_faw_wait[ch][i] == 1;
      rrd_expired[ch] = c_rrd_wait[ch] == 1;
      ccd_expired[ch] = c_ccd_wait[ch] == 1;
      rd_expired[ch] = c_rd_wait[ch] == 1;
      wr_expired[ch] = c_wr_wait[ch] == 1;
      for (int b = 0; b < 16; b++) begin
        if (b_act_wait[ch][b] > 0) b_act_wait[ch][b]--;
        if (b_col_wait[ch][b] > 0) b_col_wait[ch][b]--;
        if (b_pre_wait[ch][b] > 0) b_pre_wait[ch][b]--;
      end
      for (int i = 0; i < 4; i++)
        if (c_faw_wait[ch][i] > 0) c_faw_wait[ch][i]--;
      if (c_rrd_wait[ch] > 0) c_rrd_wait[ch]--;
      if (c_ccd_wait[ch] > 0) c_ccd_wait[ch]--;
      if (c_rd_wait[ch] > 0) c_rd_wait[ch]--;
      if (c_wr_wait[ch] > 0) c_wr_wait[ch]--;
    end

    // updates of the firing cycle
    if (pick >= 0) begin
      case (kind)
        ACT: begin
          b_open[ch][pick] = 1;
          b_unknown[ch][pick] = 0;
          b_row[ch][pick] = w_row[ch][pick];
          for (int s = 0; s < entries; s++)
            if (e_valid[ch][pick][s])
              e_hit[ch][pick][s] = e_row[ch][pick][s] == w_row[ch][pick];
          b_col_wait[ch][pick] = load_value(ch, 0);
          b_pre_wait[ch][pick] = load_value(ch, 12);
          pre_field[ch][pick] = 2;
          c_rrd_wait[ch] = load_value(ch, 18);
          c_faw_wait[ch][c_faw_pointer[ch]] = load_value(ch, 24);
          c_faw_pointer[ch] = (c_faw_pointer[ch] + 1) % 4;
        end
        PRE: begin
          b_open[ch][pick] = 0;
          b_unknown[ch][pick] = 0;
          for (int s = 0; s < entries; s++)
            e_hit[ch][pick][s] = 0;
          b_act_wait[ch][pick] = load_value(ch, 6);
        end
        RD: begin
          e_valid[ch][pick][w_slot[ch][pick]] = 0;
          e_reserved[ch][pick][w_slot[ch][pick]] = 1;
          c_ccd_wait[ch] = load_value(ch, 30);
          // tRTW counts from every earlier RD with its own value, so a smaller value written since never shortens it
          c_wr_wait[ch] = larger(c_wr_wait[ch], load_value(ch, 54));
          if (load_value(ch, 42) > b_pre_wait[ch][pick])
            pre_field[ch][pick] = 7;
          b_pre_wait[ch][pick] = larger(b_pre_wait[ch][pick], load_value(ch, 42));
        end
        default: begin
          e_valid[ch][pick][w_slot[ch][pick]] = 0;
          e_reserved[ch][pick][w_slot[ch][pick]] = 1;
          c_ccd_wait[ch] = load_value(ch, 30);
          c_rd_wait[ch] = larger(c_rd_wait[ch], load_value(ch, 48));
          if (load_value(ch, 36) > b_pre_wait[ch][pick])
            pre_field[ch][pick] = 6;
          b_pre_wait[ch][pick] = larger(b_pre_wait[ch][pick], load_value(ch, 36));
        end
      endcase
    end

    // blocked banks
    for (int b = 0; b < 16; b++) begin
      if (in_blocked[ch][b]) begin
        b_open[ch][b] = 0;
        b_unknown[ch][b] = 0;
        for (int s = 0; s < entries; s++)
          e_hit[ch][b][s] = 0;
      end
    end

    // marks
    if (in_mark[ch]) begin
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < entries; s++)
          e_mark[ch][b][s] = new_mark[b][s];
      parity[ch] = in_parity[ch];
    end

    // ranks
    if (in_rank_valid[ch]) begin
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < entries; s++)
          if (e_valid[ch][b][s])
            e_rank[ch][b][s] = in_rank[ch][4 * e_source[ch][b][s] +: 4];
      rank_table[ch] = in_rank[ch];
      epoch[ch] = !epoch[ch];
    end

    // age counts
    if (prescaler[ch] == 3)
      for (int b = 0; b < 16; b++)
        for (int s = 0; s < entries; s++)
          if (e_valid[ch][b][s] && e_age[ch][b][s] < 15)
            e_age[ch][b][s]++;
    prescaler[ch] = (prescaler[ch] + 1) % 4;

    // intake write
    if (free_slot >= 0) begin
      logic [63:0] header;
      logic [17:0] row;
      header = buffer_header[ch][0];
      row = header[27:10];
      e_valid[ch][head_bank][free_slot] = 1;
      e_reserved[ch][head_bank][free_slot] = 0;
      e_row[ch][head_bank][free_slot] = row;
      e_source[ch][head_bank][free_slot] = header[51:48];
      e_write[ch][head_bank][free_slot] = header[28];
      e_age[ch][head_bank][free_slot] = 0;
      e_mark[ch][head_bank][free_slot] = 0;
      e_hit[ch][head_bank][free_slot] = b_open[ch][head_bank] && !b_unknown[ch][head_bank] &&
                                        b_row[ch][head_bank] == row;
      e_rank[ch][head_bank][free_slot] = rank_table[ch][4 * header[51:48] +: 4];
      e_order[ch][head_bank][free_slot] = arrivals[ch];
      e_header[ch][head_bank][free_slot] = header;
      e_mask[ch][head_bank][free_slot] = buffer_mask[ch][0];
      arrivals[ch]++;
      if (trace)
        $display("TRACE cycle %0d channel %0d write id %0d bank %0d slot %0d hit %0d rank %0d", cycle, ch,
                 header[44:32], head_bank, free_slot, e_hit[ch][head_bank][free_slot],
                 e_rank[ch][head_bank][free_slot]);
      if (pick == head_bank && kind == ACT)
        cover_write_in_act[ch]++;
      if (pick == head_bank && kind == PRE)
        cover_write_in_pre[ch]++;
      if (in_blocked[ch][head_bank])
        cover_write_in_block[ch]++;
      buffer_header[ch][0] = buffer_header[ch][1];
      buffer_mask[ch][0] = buffer_mask[ch][1];
      buffer_count[ch]--;
    end

    // intake buffer; the model follows the transfers that the port made
    if (trace && (in_mark[ch] || in_rank_valid[ch] || in_blocked[ch] != 0 || stalled))
      $display("TRACE cycle %0d channel %0d mark %0d parity %0d cap %0d rank %0d %h blocked %h stalled %0d", cycle, ch,
               in_mark[ch], in_parity[ch], in_cap[ch], in_rank_valid[ch], in_rank[ch], in_blocked[ch], stalled);
    if (trace && taken)
      $display("TRACE cycle %0d channel %0d accept id %0d bank %0d buffer %0d", cycle, ch, header_in[44:32],
               header_in[9:6], buffer_count[ch]);
    if (taken) begin
      if (buffer_count[ch] < 2) begin
        buffer_header[ch][buffer_count[ch]] = header_in;
        buffer_mask[ch][buffer_count[ch]] = mask_in;
        buffer_count[ch]++;
      end else begin
        overflow[ch] = 1;
      end
    end

    // registered winners and inputs
    for (int b = 0; b < 16; b++) begin
      w_valid[ch][b] = next_valid[b];
      w_slot[ch][b] = next_slot[b];
      w_cmd[ch][b] = next_cmd[b];
      w_row[ch][b] = next_row[b];
      w_mark[ch][b] = next_mark[b];
      w_hit[ch][b] = next_hit[b];
      w_rank[ch][b] = next_rank[b];
      w_age[ch][b] = next_age[b];
    end
    if (!stalled)
      last_fired[ch] = pick;
    w_epoch[ch] = epoch_now;
    w_parity[ch] = parity_now;
    sample(ch, blocked, mark, mark_parity, rank, rank_valid, cap, timing);
    rst_d2[ch] = rst_d1[ch];
    rst_d1[ch] = rst_n === 1'b1;
  endtask

endmodule
