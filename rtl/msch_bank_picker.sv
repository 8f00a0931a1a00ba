module msch_bank_picker
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int SLOT_WIDTH = (ENTRIES > 4) ? 3 : 2
) (
  input  logic [ENTRIES-1:0]                valid,
  input  logic [ENTRIES-1:0]                mark,
  input  logic [ENTRIES-1:0]                hit,
  input  logic [ENTRIES-1:0][3:0]           rank,
  input  logic [ENTRIES-1:0][3:0]           age,
  input  logic [ENTRIES-1:0][ROW_WIDTH-1:0] row,
  input  logic [ENTRIES-1:0]                write,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   older,
  input  logic                              blocked,
  input  logic                              bank_open,
  input  logic                              bank_unknown,
  output logic                              winner_valid,
  output logic [SLOT_WIDTH-1:0]             winner_slot,
  output logic [ROW_WIDTH-1:0]              winner_row,
  output logic                              winner_mark,
  output logic                              winner_hit,
  output logic [3:0]                        winner_rank,
  output logic [3:0]                        winner_age,
  output logic [1:0]                        winner_command
);

  logic [ENTRIES-1:0][5:0] key;
  logic [ENTRIES-1:0]      wins;
  logic                    winner_write;

  // a blocked bank is closed at the end of this cycle, so its winner is chosen without hits
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key[i] = {mark[i], hit[i] & !blocked, ~rank[i]};
    end
  end

  // mark, hit, rank, then exact age
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          wins[i] = wins[i] & (!valid[j] | (key[i] > key[j]) | ((key[i] == key[j]) & older[i][j]));
        end
      end
    end
  end

  always_comb begin
    winner_valid = |valid;
    winner_slot  = '0;
    winner_row   = '0;
    winner_mark  = 1'b0;
    winner_hit   = 1'b0;
    winner_rank  = '0;
    winner_age   = '0;
    winner_write = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      winner_slot  = winner_slot | ({SLOT_WIDTH{wins[i]}} & SLOT_WIDTH'(i));
      winner_row   = winner_row | ({ROW_WIDTH{wins[i]}} & row[i]);
      winner_mark  = winner_mark | (wins[i] & mark[i]);
      winner_hit   = winner_hit | (wins[i] & key[i][4]);
      winner_rank  = winner_rank | ({4{wins[i]}} & rank[i]);
      winner_age   = winner_age | ({4{wins[i]}} & age[i]);
      winner_write = winner_write | (wins[i] & write[i]);
    end
  end

  always_comb begin
    if (winner_hit) begin
      winner_command = winner_write ? CMD_WR : CMD_RD;
    end else if ((bank_open | bank_unknown) & !blocked) begin
      winner_command = CMD_PRE;
    end else begin
      winner_command = CMD_ACT;
    end
  end

endmodule
