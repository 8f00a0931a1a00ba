module msch_cmd_output
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int SLOT_WIDTH = (ENTRIES > 4) ? 3 : 2,
  localparam int ADDRESS_WIDTH = (ENTRIES > 4) ? 7 : 6
) (
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic [BANKS-1:0]                  pick,
  input  logic [BANKS-1:0][1:0]             winner_command,
  input  logic [BANKS-1:0][SLOT_WIDTH-1:0]  winner_slot,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]   winner_row,
  input  logic [BANKS-1:0]                  winner_mark,
  input  logic [BANKS-1:0][3:0]             winner_rank,
  input  logic                              rank_epoch,
  input  logic                              batch_parity,

  output logic                              stall,
  output logic                              read_clear,
  output logic [3:0]                        read_bank,
  output logic [SLOT_WIDTH-1:0]             read_slot,
  output logic                              sram_read_enable,
  output logic [ADDRESS_WIDTH-1:0]          sram_read_address,
  // only the column, QoS, tag and source of the stored header are sent
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       sram_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]                       sram_mask,

  output logic                              cmd_valid,
  input  logic                              cmd_ready,
  output logic [47:0]                       cmd_data,
  output logic [63:0]                       cmd_mask
);

  // batch parity and rank epoch of the cycle in which the winners were chosen
  logic                     winner_batch;
  logic                     winner_epoch;

  always_ff @(posedge clk) begin
    winner_batch <= batch_parity;
    winner_epoch <= rank_epoch;
  end

  // issue register
  logic                     issue_valid;
  logic [1:0]               issue_command;
  logic [3:0]               issue_bank;
  logic [SLOT_WIDTH-1:0]    issue_slot;
  logic [ROW_WIDTH-1:0]     issue_row;
  logic                     issue_mark;
  logic                     issue_batch;
  logic                     issue_epoch;
  logic [3:0]               issue_rank;

  logic [1:0]               pick_command;
  logic [3:0]               pick_bank;
  logic [SLOT_WIDTH-1:0]    pick_slot;
  logic [ROW_WIDTH-1:0]     pick_row;
  logic                     pick_mark;
  logic [3:0]               pick_rank;

  // the issue register holds in a stalled cycle, so it takes the pick before the stall
  always_comb begin
    pick_command = '0;
    pick_bank    = '0;
    pick_slot    = '0;
    pick_row     = '0;
    pick_mark    = 1'b0;
    pick_rank    = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_command = pick_command | ({2{pick[b]}} & winner_command[b]);
      pick_bank    = pick_bank | ({4{pick[b]}} & 4'(b));
      pick_slot    = pick_slot | ({SLOT_WIDTH{pick[b]}} & winner_slot[b]);
      pick_row     = pick_row | ({ROW_WIDTH{pick[b]}} & winner_row[b]);
      pick_mark    = pick_mark | (pick[b] & winner_mark[b]);
      pick_rank    = pick_rank | ({4{pick[b]}} & winner_rank[b]);
    end
  end

  assign stall = cmd_valid & !cmd_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (!stall) begin
      issue_valid <= |pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      issue_command  <= pick_command;
      issue_bank     <= pick_bank;
      issue_slot     <= pick_slot;
      issue_row      <= (pick_command == CMD_ACT) ? pick_row : '0;
      issue_mark     <= pick_mark;
      issue_batch    <= winner_batch;
      issue_epoch    <= winner_epoch;
      issue_rank     <= pick_rank;
    end
  end

  // SRAM read for RD and WR
  assign read_clear        = issue_valid & issue_command[1] & !stall;
  assign read_bank         = issue_bank;
  assign read_slot         = issue_slot;
  assign sram_read_enable  = read_clear;
  assign sram_read_address = ADDRESS_WIDTH'(issue_bank * ENTRIES) + ADDRESS_WIDTH'(issue_slot);

  // read stage
  logic                     stage_valid;
  logic [1:0]               stage_command;
  logic [3:0]               stage_bank;
  logic [ROW_WIDTH-1:0]     stage_row;
  logic                     stage_mark;
  logic                     stage_batch;
  logic                     stage_epoch;
  logic [3:0]               stage_rank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (!stall) begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage_command  <= issue_command;
      stage_bank     <= issue_bank;
      stage_row      <= issue_row;
      stage_mark     <= issue_mark;
      stage_batch    <= issue_batch;
      stage_epoch    <= issue_epoch;
      stage_rank     <= issue_rank;
    end
  end

  // command word
  logic [47:0] data_next;

  always_comb begin
    data_next = '0;
    data_next[CMD_TYPE_LSB +: 2]                 = stage_command;
    data_next[CMD_BANK_LSB +: 4]                 = stage_bank;
    if (stage_command[1]) begin
      data_next[CMD_COLUMN_LSB +: COLUMN_WIDTH]  = sram_header[COLUMN_LSB +: COLUMN_WIDTH];
      data_next[CMD_TAG_LSB +: TAG_WIDTH]        = sram_header[TAG_LSB +: TAG_WIDTH];
      data_next[CMD_SOURCE_LSB +: 4]             = sram_header[SOURCE_LSB +: 4];
      data_next[CMD_QOS_LSB +: QOS_WIDTH]        = sram_header[QOS_LSB +: QOS_WIDTH];
    end else begin
      data_next[CMD_ROW_LSB +: ROW_WIDTH]        = stage_row;
    end
    data_next[CMD_RANK_LSB +: 4]                 = stage_rank;
    data_next[CMD_EPOCH_BIT]                     = stage_epoch;
    data_next[CMD_BATCH_BIT]                     = stage_batch;
    data_next[CMD_MARKED_BIT]                    = stage_mark;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cmd_data  <= '0;
      cmd_mask  <= '0;
    end else if (!stall) begin
      cmd_valid <= stage_valid;
      if (stage_valid) begin
        cmd_data <= data_next;
        cmd_mask <= (stage_command == CMD_WR) ? sram_mask : '0;
      end
    end
  end

endmodule
