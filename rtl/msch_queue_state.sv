module msch_queue_state
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int SLOT_WIDTH = (ENTRIES > 4) ? 3 : 2
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  input  logic                                          write_valid,
  input  logic [3:0]                                    write_bank,
  input  logic [SLOT_WIDTH-1:0]                         write_slot,
  input  logic [ROW_WIDTH-1:0]                          write_row,
  input  logic [3:0]                                    write_source,
  input  logic                                          write_is_write,

  input  logic [BANKS-1:0]                              fire,
  input  logic [BANKS-1:0][1:0]                         winner_command,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0]              winner_slot,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]               winner_row,

  input  logic [BANKS-1:0]                              bank_blocked,

  input  logic                                          mark_apply,
  input  logic [BANKS-1:0][ENTRIES-1:0]                 mark_set,

  input  logic                                          rank_apply,
  input  logic [SOURCES-1:0][3:0]                       rank_new,
  output logic                                          rank_epoch,

  input  logic                                          read_clear,
  input  logic [3:0]                                    read_bank,
  input  logic [SLOT_WIDTH-1:0]                         read_slot,

  output logic [BANKS-1:0][ENTRIES-1:0]                 entry_valid,
  output logic [BANKS-1:0][ENTRIES-1:0]                 entry_free,
  output logic [BANKS-1:0][ENTRIES-1:0]                 entry_mark,
  output logic [BANKS-1:0][ENTRIES-1:0]                 entry_hit,
  output logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_rank,
  output logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_age,
  output logic [BANKS-1:0][ENTRIES-1:0][ROW_WIDTH-1:0]  entry_row,
  output logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_source,
  output logic [BANKS-1:0][ENTRIES-1:0]                 entry_write,
  output logic [BANKS-1:0][ENTRIES-1:0][ENTRIES-1:0]    entry_older,
  output logic [BANKS-1:0]                              bank_open,
  output logic [BANKS-1:0]                              bank_unknown
);

  logic [BANKS-1:0][ENTRIES-1:0]              entry_reserved;
  logic [BANKS-1:0][ENTRIES-1:0][ENTRIES-1:0] arrived_before;
  logic [BANKS-1:0][ROW_WIDTH-1:0]            open_row;
  logic [SOURCES-1:0][3:0]                    rank_table;
  logic [1:0]                                 age_prescaler;

  logic [BANKS-1:0]                           fire_act;
  logic [BANKS-1:0]                           fire_pre;
  logic [BANKS-1:0]                           fire_column;
  logic [BANKS-1:0][ENTRIES-1:0]              written;
  logic [BANKS-1:0][ENTRIES-1:0]              issued;
  logic [BANKS-1:0][ENTRIES-1:0]              read_done;
  logic [BANKS-1:0][ENTRIES-1:0]              row_match;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fire_act[b]    = fire[b] & (winner_command[b] == CMD_ACT);
      fire_pre[b]    = fire[b] & (winner_command[b] == CMD_PRE);
      fire_column[b] = fire[b] & winner_command[b][1];
      for (int s = 0; s < ENTRIES; s++) begin
        written[b][s]   = write_valid & (write_bank == 4'(b)) & (write_slot == SLOT_WIDTH'(s));
        issued[b][s]    = fire_column[b] & (winner_slot[b] == SLOT_WIDTH'(s));
        read_done[b][s] = read_clear & (read_bank == 4'(b)) & (read_slot == SLOT_WIDTH'(s));
        row_match[b][s] = entry_row[b][s] == winner_row[b];
      end
    end
  end

  // hit and rank of the request being written
  // The row compares use the head's bank from registers, and each bank takes its own late fire, to keep the
  // pick out of a 16:1 select.
  logic [ROW_WIDTH-1:0] head_winner_row;
  logic [ROW_WIDTH-1:0] head_open_row;
  logic                 head_winner_match;
  logic                 head_open_hit;
  logic [BANKS-1:0]     write_hit;
  logic [3:0]           write_rank;

  always_comb begin
    head_winner_row   = winner_row[write_bank];
    head_open_row     = open_row[write_bank];
    head_winner_match = head_winner_row == write_row;
    head_open_hit     = bank_open[write_bank] & !bank_unknown[write_bank] & (head_open_row == write_row);
    for (int b = 0; b < BANKS; b++) begin
      if (fire_act[b]) begin
        write_hit[b] = head_winner_match;
      end else if (fire_pre[b] | bank_blocked[b]) begin
        write_hit[b] = 1'b0;
      end else begin
        write_hit[b] = head_open_hit;
      end
    end
    write_rank = rank_apply ? rank_new[write_source] : rank_table[write_source];
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid    <= '0;
      entry_reserved <= '0;
      entry_mark     <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < ENTRIES; s++) begin
          if (written[b][s]) begin
            entry_valid[b][s] <= 1'b1;
            entry_mark[b][s]  <= 1'b0;
          end else begin
            if (issued[b][s]) begin
              entry_valid[b][s] <= 1'b0;
            end
            if (mark_apply) begin
              entry_mark[b][s] <= mark_set[b][s] & !issued[b][s];
            end else if (issued[b][s]) begin
              entry_mark[b][s] <= 1'b0;
            end
          end
          if (issued[b][s]) begin
            entry_reserved[b][s] <= 1'b1;
          end else if (read_done[b][s]) begin
            entry_reserved[b][s] <= 1'b0;
          end
        end
      end
    end
  end

  assign entry_free = ~entry_valid & ~entry_reserved;

  // hits, ranks and ages
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (written[b][s]) begin
          entry_hit[b][s] <= write_hit[b];
        end else if (fire_act[b]) begin
          entry_hit[b][s] <= row_match[b][s];
        end else if (fire_pre[b] | bank_blocked[b]) begin
          entry_hit[b][s] <= 1'b0;
        end

        if (written[b][s]) begin
          entry_rank[b][s] <= write_rank;
        end else if (rank_apply) begin
          entry_rank[b][s] <= rank_new[entry_source[b][s]];
        end

        if (written[b][s]) begin
          entry_age[b][s] <= '0;
        end else if (entry_valid[b][s] && age_prescaler == 2'd3 && entry_age[b][s] != 4'd15) begin
          entry_age[b][s] <= entry_age[b][s] + 1'b1;
        end
      end
    end
  end

  // age order, stored above the diagonal; a new entry is the youngest of its bank
  logic [BANKS-1:0][ENTRIES-1:0][ENTRIES-1:0] before_upper;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < ENTRIES; s++) begin
        if (written[b][s]) begin
          for (int t = 0; t < ENTRIES; t++) begin
            if (t < s) begin
              before_upper[b][t][s] <= 1'b1;
            end else if (t > s) begin
              before_upper[b][s][t] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (i < j) begin
            arrived_before[b][i][j] = before_upper[b][i][j];
          end else if (i > j) begin
            arrived_before[b][i][j] = !before_upper[b][j][i];
          end else begin
            arrived_before[b][i][j] = 1'b0;
          end
        end
      end
    end
  end

  assign entry_older = arrived_before;

  // entry payload, clock gated per entry
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
      logic payload_clk;

      msch_clock_gate payload_gate (
        .clk         (clk),
        .enable      (written[b][s]),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      logic [ROW_WIDTH-1:0] row;
      logic [3:0]           source;
      logic                 write;

      always_ff @(posedge payload_clk) begin
        row    <= write_row;
        source <= write_source;
        write  <= write_is_write;
      end

      assign entry_row[b][s]    = row;
      assign entry_source[b][s] = source;
      assign entry_write[b][s]  = write;
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_open    <= '1;
      bank_unknown <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (fire_act[b]) begin
          bank_open[b]    <= 1'b1;
          bank_unknown[b] <= 1'b0;
        end else if (fire_pre[b] | bank_blocked[b]) begin
          bank_open[b]    <= 1'b0;
          bank_unknown[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fire_act[b]) begin
        open_row[b] <= winner_row[b];
      end
    end
  end

  // rank table and age prescaler
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        rank_table[source] <= 4'(source);
      end
      rank_epoch    <= 1'b0;
      age_prescaler <= '0;
    end else begin
      if (rank_apply) begin
        rank_table <= rank_new;
        rank_epoch <= !rank_epoch;
      end
      age_prescaler <= age_prescaler + 1'b1;
    end
  end

endmodule
