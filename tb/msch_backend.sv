module msch_backend #(
  parameter int CHANNEL = 0,
  parameter int DRAIN_CYCLES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] seed,
  input  logic [7:0]  ready_percent,
  input  logic [9:0]  block_rate,
  input  logic [15:0] block_request,
  input  logic [15:0] block_hold,
  input  logic [7:0]  block_cycles,
  // claims raised before a core reset stay raised across it, as a back end that runs on through the reset keeps them
  input  logic        keep_claims,
  input  logic [59:0] timing,
  input  logic [59:0] timing_alt,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [47:0] cmd_data,
  input  logic [63:0] cmd_mask,
  output logic [15:0] bank_blocked,

  output logic        taken,
  output logic [47:0] taken_data,
  output logic [63:0] taken_mask,
  output logic [17:0] taken_row,
  output int          taken_cycle,
  output int          commands,
  output int          checks,
  output int          errors
);

  localparam int ACT = 0;
  localparam int PRE = 1;
  localparam int RD = 2;
  localparam int WR = 3;

  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int UNKNOWN = 2;

  localparam int IDLE = 0;
  localparam int DRAIN = 1;
  localparam int RECOVER = 2;

  int cycle = 0;
  int low_cycles = 0;
  bit armed = 0;
  bit rst_n_last = 0;
  logic [31:0] random_state = 32'h1;

  bit next_ready = 0;
  logic [15:0] next_blocked = '0;

  int bank_state [16];
  logic [17:0] open_row [16];
  int earliest_act [16];
  int earliest_column [16];
  int earliest_pre [16];
  int earliest_any [16];
  int earliest_rrd = 0;
  int earliest_ccd = 0;
  int earliest_rd = 0;
  int earliest_wr = 0;
  int act_time [4];
  int act_faw [4];
  int act_count = 0;

  logic [1:0] last_kind [16];
  int block_state [16];
  int block_start [16];
  int block_drained [16];
  int block_release [16];

  bit held = 0;
  logic [47:0] held_data = '0;
  logic [63:0] held_mask = '0;

  initial begin
    cmd_ready = 1'b0;
    bank_blocked = '0;
    taken = 1'b0;
    taken_data = '0;
    taken_mask = '0;
    taken_row = '0;
    taken_cycle = 0;
    commands = 0;
    checks = 0;
    errors = 0;
    for (int b = 0; b < 16; b++) begin
      bank_state[b] = UNKNOWN;
      open_row[b] = '0;
      earliest_act[b] = 0;
      earliest_column[b] = 0;
      earliest_pre[b] = 0;
      earliest_any[b] = 0;
      last_kind[b] = '0;
      block_state[b] = IDLE;
      block_start[b] = 0;
      block_drained[b] = 0;
      block_release[b] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      act_time[i] = 0;
      act_faw[i] = 0;
    end
  end

  // smaller of the two values in force, per field
  function automatic int param(input int lsb);
    int a;
    int b;
    a = int'(timing[lsb +: 6]);
    b = int'(timing_alt[lsb +: 6]);
    return (a < b) ? a : b;
  endfunction

  function automatic int t_rcd(); return param(0);  endfunction
  function automatic int t_rp();  return param(6);  endfunction
  function automatic int t_ras(); return param(12); endfunction
  function automatic int t_rrd(); return param(18); endfunction
  function automatic int t_faw(); return param(24); endfunction
  function automatic int t_ccd(); return param(30); endfunction
  function automatic int t_wr();  return param(36); endfunction
  function automatic int t_rtp(); return param(42); endfunction
  function automatic int t_wtr(); return param(48); endfunction
  function automatic int t_rtw(); return param(54); endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      ACT: return "ACT";
      PRE: return "PRE";
      RD: return "RD";
      default: return "WR";
    endcase
  endfunction

  function automatic int later(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL: channel %0d cycle %0d: %s", CHANNEL, cycle, what);
  endtask

  task automatic expect_at_least(input int earliest, input string rule);
    checks++;
    if (cycle < earliest)
      fail($sformatf("%s: command at %0d, allowed from %0d", rule, cycle, earliest));
  endtask

  task automatic check_command(input logic [47:0] data, input logic [63:0] mask);
    int kind;
    int bank;
    kind = int'(data[1:0]);
    bank = int'(data[5:2]);

    // fields
    checks++;
    if (data[40:35] != 0)
      fail($sformatf("reserved field %h in command %h", data[40:35], data));
    checks++;
    if (kind != WR && mask != 0)
      fail($sformatf("mask %h with non-WR command %h", mask, data));
    checks++;
    if (kind == ACT && data[34:24] != 0)
      fail($sformatf("unused bits [34:24] set in ACT %h", data));
    checks++;
    if (kind == PRE && data[34:6] != 0)
      fail($sformatf("unused bits [34:6] set in PRE %h", data));

    // bank state
    checks++;
    case (kind)
      ACT: if (bank_state[bank] != CLOSED)
             fail($sformatf("ACT to bank %0d, which is not closed", bank));
      PRE: if (bank_state[bank] == CLOSED)
             fail($sformatf("PRE to bank %0d, which is closed", bank));
      default: if (bank_state[bank] != OPEN)
             fail($sformatf("%s to bank %0d, which is not open", kind == RD ? "RD" : "WR", bank));
    endcase
    if (block_state[bank] != IDLE && block_drained[bank] >= DRAIN_CYCLES)
      fail($sformatf("command to bank %0d after its blocked commands drained", bank));

    // spacing
    expect_at_least(earliest_any[bank], $sformatf("same-bank spacing, bank %0d, %s after %s at %0d", bank,
                    kind_name(kind), kind_name(int'(last_kind[bank])), earliest_any[bank] - 2));
    case (kind)
      ACT: begin
        expect_at_least(earliest_act[bank], $sformatf("tRP, bank %0d", bank));
        expect_at_least(earliest_rrd, "tRRD");
        if (act_count >= 4)
          expect_at_least(act_time[act_count % 4] + act_faw[act_count % 4], "tFAW");
      end
      PRE: expect_at_least(earliest_pre[bank], $sformatf("tRAS/tRTP/tWR, bank %0d", bank));
      RD: begin
        expect_at_least(earliest_column[bank], $sformatf("tRCD, bank %0d", bank));
        expect_at_least(earliest_ccd, "tCCD");
        expect_at_least(earliest_rd, "tWTR");
      end
      WR: begin
        expect_at_least(earliest_column[bank], $sformatf("tRCD, bank %0d", bank));
        expect_at_least(earliest_ccd, "tCCD");
        expect_at_least(earliest_wr, "tRTW");
      end
    endcase

    // update
    earliest_any[bank] = cycle + 2;
    last_kind[bank] = 2'(kind);
    taken_row <= (kind == ACT) ? data[23:6] : open_row[bank];
    case (kind)
      ACT: begin
        bank_state[bank] = OPEN;
        open_row[bank] = data[23:6];
        earliest_column[bank] = cycle + t_rcd();
        earliest_pre[bank] = cycle + t_ras();
        earliest_rrd = cycle + t_rrd();
        act_time[act_count % 4] = cycle;
        act_faw[act_count % 4] = t_faw();
        act_count++;
      end
      PRE: begin
        bank_state[bank] = CLOSED;
        earliest_act[bank] = cycle + t_rp();
      end
      RD: begin
        earliest_ccd = later(earliest_ccd, cycle + t_ccd());
        earliest_wr = later(earliest_wr, cycle + t_rtw());
        earliest_pre[bank] = later(earliest_pre[bank], cycle + t_rtp());
      end
      WR: begin
        earliest_ccd = later(earliest_ccd, cycle + t_ccd());
        earliest_rd = later(earliest_rd, cycle + t_wtr());
        earliest_pre[bank] = later(earliest_pre[bank], cycle + t_wr());
      end
    endcase
  endtask

  always @(posedge clk) begin
    bit take;
    bit stalled;

    // arming after the first reset
    if (!armed) begin
      random_state = seed ^ (32'h9e3779b9 * (CHANNEL + 1));
      if (random_state == 0)
        random_state = 32'h1;
    end
    if (rst_n !== 1'b1)
      low_cycles++;
    else if (!armed && low_cycles >= 4)
      armed = 1;

    // every bank unknown once a reset ends, but a kept claim's bank, which the back end closes itself
    if (armed && rst_n === 1'b1 && rst_n_last !== 1'b1) begin
      for (int b = 0; b < 16; b++) begin
        if (keep_claims === 1'b1 && block_state[b] != IDLE) begin
          if (block_state[b] == DRAIN)
            bank_state[b] = UNKNOWN;
        end else begin
          bank_state[b] = UNKNOWN;
          block_state[b] = IDLE;
          next_blocked[b] = 1'b0;
        end
      end
      held = 0;
    end
    rst_n_last = rst_n;

    // transfer at this edge
    take = armed && cmd_valid === 1'b1 && cmd_ready;
    stalled = armed && cmd_valid === 1'b1 && !cmd_ready;
    if (armed && rst_n === 1'b1 && cmd_valid !== 1'b0 && cmd_valid !== 1'b1)
      fail("cmd_valid unknown");
    if (armed && rst_n === 1'b1 && held) begin
      checks++;
      if (cmd_valid !== 1'b1 || cmd_data !== held_data || cmd_mask !== held_mask)
        fail($sformatf("command %h changed before it was taken", held_data));
    end
    held = stalled && rst_n === 1'b1;
    held_data = cmd_data;
    held_mask = cmd_mask;

    taken <= take;
    if (take) begin
      commands++;
      check_command(cmd_data, cmd_mask);
      taken_data <= cmd_data;
      taken_mask <= cmd_mask;
      taken_cycle <= cycle;
    end

    // blocking protocol
    if (armed) begin
      logic [31:0] chance;
      int pick;
      chance = draw();
      pick = int'(chance[31:28]);
      for (int b = 0; b < 16; b++) begin
        case (block_state[b])
          IDLE: begin
            if (block_request[b] || (b == pick && int'(chance[9:0]) < int'(block_rate))) begin
              block_state[b] = DRAIN;
              block_start[b] = cycle + 1;
              block_drained[b] = 0;
              next_blocked[b] = 1'b1;
            end
          end
          DRAIN: begin
            if (cycle > block_start[b] && !stalled)
              block_drained[b]++;
            if (block_drained[b] >= DRAIN_CYCLES) begin
              int precharge;
              precharge = later(cycle + 1, earliest_pre[b]);
              if (bank_state[b] == CLOSED)
                precharge = cycle + 1;
              else
                earliest_act[b] = later(earliest_act[b], precharge + t_rp());
              bank_state[b] = CLOSED;
              block_release[b] = later(precharge + t_rp(), block_start[b] + int'(block_cycles));
              block_state[b] = RECOVER;
            end
          end
          RECOVER: begin
            if (cycle + 1 >= block_release[b] && !block_hold[b]) begin
              block_state[b] = IDLE;
              next_blocked[b] = 1'b0;
            end
          end
          default: block_state[b] = IDLE;
        endcase
      end
      next_ready = (draw() % 100) < ready_percent;
    end
    cycle++;
  end

  always @(negedge clk) begin
    cmd_ready = next_ready;
    bank_blocked = next_blocked;
  end

endmodule
