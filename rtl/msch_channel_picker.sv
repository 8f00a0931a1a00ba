module msch_channel_picker
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int SLOT_WIDTH = (ENTRIES > 4) ? 3 : 2
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic [BANKS-1:0]                      next_valid,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0]      next_slot,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]       next_row,
  input  logic [BANKS-1:0]                      next_mark,
  input  logic [BANKS-1:0]                      next_hit,
  input  logic [BANKS-1:0][3:0]                 next_rank,
  input  logic [BANKS-1:0][3:0]                 next_age,
  input  logic [BANKS-1:0][1:0]                 next_command,

  input  logic [BANKS-1:0]                      bank_blocked,
  input  logic [BANKS-1:0]                      act_ready,
  input  logic [BANKS-1:0]                      col_ready,
  input  logic [BANKS-1:0]                      pre_ready,
  input  logic                                  rrd_ready,
  input  logic                                  faw_ready,
  input  logic                                  ccd_ready,
  input  logic                                  rd_ready,
  input  logic                                  wr_ready,
  input  logic                                  stall,

  output logic [BANKS-1:0]                      pick,
  output logic [BANKS-1:0]                      fire,
  output logic [BANKS-1:0][1:0]                 winner_command,
  output logic [BANKS-1:0][SLOT_WIDTH-1:0]      winner_slot,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       winner_row,
  output logic [BANKS-1:0]                      winner_mark,
  output logic [BANKS-1:0][3:0]                 winner_rank
);

  logic [BANKS-1:0]            winner_valid;
  logic [BANKS-1:0][BANKS-1:0] first_next;
  logic [BANKS-1:0][BANKS-1:0] first_upper;
  logic [BANKS-1:0][BANKS-1:0] first;
  logic [BANKS-1:0][9:0]       order_key;
  logic [BANKS-1:0]            issued;
  logic [BANKS-1:0]            base;
  logic [BANKS-1:0]            timers_ready;
  logic [BANKS-1:0]            hold_write;
  logic [BANKS-1:0]            hold_read;
  logic [BANKS-1:0]            barred;
  logic [BANKS-1:0]            eligible;

  // channel order of next cycle's winners, lower bank first on a tie
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      order_key[b] = {next_mark[b], next_hit[b], ~next_rank[b], next_age[b]};
    end
    first_next = '0;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        first_next[i][j] = order_key[i] >= order_key[j];
      end
    end
  end

  // winner registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      winner_valid <= '0;
    end else begin
      winner_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    winner_slot    <= next_slot;
    winner_row     <= next_row;
    winner_mark    <= next_mark;
    winner_rank    <= next_rank;
    winner_command <= next_command;
    first_upper    <= first_next;
  end

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (i < j) begin
          first[i][j] = first_upper[i][j];
        end else if (i > j) begin
          first[i][j] = !first_upper[j][i];
        end else begin
          first[i][j] = 1'b1;
        end
      end
    end
  end

  // eligibility
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      base[b] = winner_valid[b] & !bank_blocked[b] & !issued[b];
      case (winner_command[b])
        CMD_ACT: timers_ready[b] = act_ready[b] & rrd_ready & faw_ready;
        CMD_PRE: timers_ready[b] = pre_ready[b];
        CMD_RD:  timers_ready[b] = col_ready[b] & ccd_ready & rd_ready;
        default: timers_ready[b] = col_ready[b] & ccd_ready & wr_ready;
      endcase
      hold_write[b] = base[b] & winner_mark[b] & col_ready[b] & (winner_command[b] == CMD_WR);
      hold_read[b]  = base[b] & winner_mark[b] & col_ready[b] & (winner_command[b] == CMD_RD);
    end
  end

  // turnaround hold: a marked column command waiting only for the turnaround bars later opposite ones
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      barred[j] = 1'b0;
      for (int i = 0; i < BANKS; i++) begin
        if (i != j) begin
          barred[j] = barred[j]
                    | (hold_write[i] & first[i][j] & !wr_ready & (winner_command[j] == CMD_RD))
                    | (hold_read[i] & first[i][j] & !rd_ready & (winner_command[j] == CMD_WR));
        end
      end
      eligible[j] = base[j] & timers_ready[j] & !barred[j];
    end
  end

  // pick
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < BANKS; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (!eligible[j] | first[i][j]);
        end
      end
    end
    fire = pick & {BANKS{!stall}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= '0;
    end else if (!stall) begin
      issued <= fire;
    end
  end

endmodule
