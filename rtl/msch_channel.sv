module msch_channel
  import msch_pkg::*;
#(
  parameter int ENTRIES = QUEUE_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_header,
  input  logic [63:0]  req_mask,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [47:0]  cmd_data,
  output logic [63:0]  cmd_mask,

  input  logic [15:0]  bank_blocked,

  input  logic         batch_mark,
  input  logic         batch_parity,
  input  logic [63:0]  batch_rank,
  input  logic         batch_rank_valid,
  output logic         batch_drained,
  output logic         batch_drained_parity,
  output logic [47:0]  batch_load_max,
  output logic [111:0] batch_load_total,
  output logic         batch_load_valid,

  input  logic [2:0]   cfg_cap,
  input  logic [59:0]  cfg_timing,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int SLOT_WIDTH    = (ENTRIES > 4) ? 3 : 2;
  localparam int ADDRESS_WIDTH = (ENTRIES > 4) ? 7 : 6;
  localparam int SRAM_DEPTH    = (ENTRIES > 4) ? 128 : 64;

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset retiming
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    reset_n     <= reset_stage;
  end

  // input registers
  logic [BANKS-1:0]               blocked_in;
  logic                           mark_in;
  logic                           parity_in;
  logic                           rank_valid_in;
  logic [SOURCES-1:0][3:0]        rank_in;
  logic [2:0]                     cap_in;
  logic [9:0][TIMING_WIDTH-1:0]   load_value;
  logic [9:0]                     load_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocked_in    <= '0;
      mark_in       <= 1'b0;
      rank_valid_in <= 1'b0;
    end else begin
      blocked_in    <= bank_blocked;
      mark_in       <= batch_mark;
      rank_valid_in <= batch_rank_valid;
    end
  end

  // counters load a parameter minus one, so the input register holds that value
  always_ff @(posedge clk) begin
    parity_in <= batch_parity;
    rank_in   <= batch_rank;
    cap_in    <= cfg_cap;
    for (int k = 0; k < 10; k++) begin
      load_value[k] <= (cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] == '0) ? '0
                     : cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] - 1'b1;
      load_zero[k]  <= cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] <= 6'd1;
    end
  end

  // queue state
  logic                                          write_valid;
  logic [3:0]                                    write_bank;
  logic [SLOT_WIDTH-1:0]                         write_slot;
  logic [ROW_WIDTH-1:0]                          write_row;
  logic [3:0]                                    write_source;
  logic                                          write_is_write;
  logic [ADDRESS_WIDTH-1:0]                      sram_write_address;
  logic [63:0]                                   sram_write_header;
  logic [63:0]                                   sram_write_mask;

  logic [BANKS-1:0][ENTRIES-1:0]                 entry_valid;
  logic [BANKS-1:0][ENTRIES-1:0]                 entry_free;
  logic [BANKS-1:0][ENTRIES-1:0]                 entry_mark;
  logic [BANKS-1:0][ENTRIES-1:0]                 entry_hit;
  logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_rank;
  logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_age;
  logic [BANKS-1:0][ENTRIES-1:0][ROW_WIDTH-1:0]  entry_row;
  logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_source;
  logic [BANKS-1:0][ENTRIES-1:0]                 entry_write;
  logic [BANKS-1:0][ENTRIES-1:0][ENTRIES-1:0]    entry_older;
  logic [BANKS-1:0]                              bank_open;
  logic [BANKS-1:0]                              bank_unknown;
  logic [BANKS-1:0][ENTRIES-1:0]                 mark_set;
  logic                                          rank_epoch;
  logic                                          current_parity;

  logic [BANKS-1:0]                              pick;
  logic [BANKS-1:0]                              fire;
  logic [BANKS-1:0][1:0]                         winner_command;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]              winner_slot;
  logic [BANKS-1:0][ROW_WIDTH-1:0]               winner_row;
  logic [BANKS-1:0]                              winner_mark;
  logic [BANKS-1:0][3:0]                         winner_rank;

  logic                                          stall;
  logic                                          read_clear;
  logic [3:0]                                    read_bank;
  logic [SLOT_WIDTH-1:0]                         read_slot;

  msch_intake #(
    .ENTRIES (ENTRIES)
  ) u_intake (
    .clk                (clk),
    .reset_n            (reset_n),
    .reset_release      (reset_stage),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_header         (req_header),
    .req_mask           (req_mask),
    .entry_free         (entry_free),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_slot         (write_slot),
    .write_row          (write_row),
    .write_source       (write_source),
    .write_is_write     (write_is_write),
    .sram_write_address (sram_write_address),
    .sram_header        (sram_write_header),
    .sram_mask          (sram_write_mask)
  );

  msch_queue_state #(
    .ENTRIES (ENTRIES)
  ) u_queue_state (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_slot     (write_slot),
    .write_row      (write_row),
    .write_source   (write_source),
    .write_is_write (write_is_write),
    .fire           (fire),
    .winner_command (winner_command),
    .winner_slot    (winner_slot),
    .winner_row     (winner_row),
    .bank_blocked   (blocked_in),
    .mark_apply     (mark_in),
    .mark_set       (mark_set),
    .rank_apply     (rank_valid_in),
    .rank_new       (rank_in),
    .rank_epoch     (rank_epoch),
    .read_clear     (read_clear),
    .read_bank      (read_bank),
    .read_slot      (read_slot),
    .entry_valid    (entry_valid),
    .entry_free     (entry_free),
    .entry_mark     (entry_mark),
    .entry_hit      (entry_hit),
    .entry_rank     (entry_rank),
    .entry_age      (entry_age),
    .entry_row      (entry_row),
    .entry_source   (entry_source),
    .entry_write    (entry_write),
    .entry_older    (entry_older),
    .bank_open      (bank_open),
    .bank_unknown   (bank_unknown)
  );

  msch_mark_unit #(
    .ENTRIES (ENTRIES)
  ) u_mark_unit (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .mark_apply           (mark_in),
    .mark_parity          (parity_in),
    .cap                  (cap_in),
    .entry_valid          (entry_valid),
    .entry_mark           (entry_mark),
    .entry_source         (entry_source),
    .entry_older          (entry_older),
    .mark_set             (mark_set),
    .batch_parity         (current_parity),
    .batch_drained        (batch_drained),
    .batch_drained_parity (batch_drained_parity),
    .batch_load_max       (batch_load_max),
    .batch_load_total     (batch_load_total),
    .batch_load_valid     (batch_load_valid)
  );

  // bank pickers
  logic [BANKS-1:0]                  next_valid;
  logic [BANKS-1:0][SLOT_WIDTH-1:0]  next_slot;
  logic [BANKS-1:0][ROW_WIDTH-1:0]   next_row;
  logic [BANKS-1:0]                  next_mark;
  logic [BANKS-1:0]                  next_hit;
  logic [BANKS-1:0][3:0]             next_rank;
  logic [BANKS-1:0][3:0]             next_age;
  logic [BANKS-1:0][1:0]             next_command;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_picker
    msch_bank_picker #(
      .ENTRIES (ENTRIES)
    ) u_bank_picker (
      .valid          (entry_valid[b]),
      .mark           (entry_mark[b]),
      .hit            (entry_hit[b]),
      .rank           (entry_rank[b]),
      .age            (entry_age[b]),
      .row            (entry_row[b]),
      .write          (entry_write[b]),
      .older          (entry_older[b]),
      .blocked        (blocked_in[b]),
      .bank_open      (bank_open[b]),
      .bank_unknown   (bank_unknown[b]),
      .winner_valid   (next_valid[b]),
      .winner_slot    (next_slot[b]),
      .winner_row     (next_row[b]),
      .winner_mark    (next_mark[b]),
      .winner_hit     (next_hit[b]),
      .winner_rank    (next_rank[b]),
      .winner_age     (next_age[b]),
      .winner_command (next_command[b])
    );
  end

  // channel picker and timers
  logic [BANKS-1:0] act_ready;
  logic [BANKS-1:0] col_ready;
  logic [BANKS-1:0] pre_ready;
  logic             rrd_ready;
  logic             faw_ready;
  logic             ccd_ready;
  logic             rd_ready;
  logic             wr_ready;

  msch_channel_picker #(
    .ENTRIES (ENTRIES)
  ) u_channel_picker (
    .clk            (clk),
    .reset_n        (reset_n),
    .next_valid     (next_valid),
    .next_slot      (next_slot),
    .next_row       (next_row),
    .next_mark      (next_mark),
    .next_hit       (next_hit),
    .next_rank      (next_rank),
    .next_age       (next_age),
    .next_command   (next_command),
    .bank_blocked   (blocked_in),
    .act_ready      (act_ready),
    .col_ready      (col_ready),
    .pre_ready      (pre_ready),
    .rrd_ready      (rrd_ready),
    .faw_ready      (faw_ready),
    .ccd_ready      (ccd_ready),
    .rd_ready       (rd_ready),
    .wr_ready       (wr_ready),
    .stall          (stall),
    .pick           (pick),
    .fire           (fire),
    .winner_command (winner_command),
    .winner_slot    (winner_slot),
    .winner_row     (winner_row),
    .winner_mark    (winner_mark),
    .winner_rank    (winner_rank)
  );

  msch_bank_timers u_bank_timers (
    .clk        (clk),
    .reset_n    (reset_n),
    .stall      (stall),
    .pick       (pick),
    .command    (winner_command),
    .load_value (load_value),
    .load_zero  (load_zero),
    .act_ready  (act_ready),
    .col_ready  (col_ready),
    .pre_ready  (pre_ready),
    .rrd_ready  (rrd_ready),
    .faw_ready  (faw_ready),
    .ccd_ready  (ccd_ready),
    .rd_ready   (rd_ready),
    .wr_ready   (wr_ready)
  );

  // command output and SRAMs
  logic                     sram_read_enable;
  logic [ADDRESS_WIDTH-1:0] sram_read_address;
  logic [63:0]              sram_read_header;
  logic [63:0]              sram_read_mask;

  msch_cmd_output #(
    .ENTRIES (ENTRIES)
  ) u_cmd_output (
    .clk               (clk),
    .reset_n           (reset_n),
    .pick              (pick),
    .winner_command    (winner_command),
    .winner_slot       (winner_slot),
    .winner_row        (winner_row),
    .winner_mark       (winner_mark),
    .winner_rank       (winner_rank),
    .rank_epoch        (rank_epoch),
    .batch_parity      (current_parity),
    .stall             (stall),
    .read_clear        (read_clear),
    .read_bank         (read_bank),
    .read_slot         (read_slot),
    .sram_read_enable  (sram_read_enable),
    .sram_read_address (sram_read_address),
    .sram_header       (sram_read_header),
    .sram_mask         (sram_read_mask),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cmd_mask          (cmd_mask)
  );

  msch_sram_1r1w #(
    .DEPTH (SRAM_DEPTH)
  ) u_header_sram (
    .clk           (clk),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (sram_read_header),
    .write_enable  (write_valid),
    .write_address (sram_write_address),
    .write_data    (sram_write_header),
    .write_mask    ('1)
  );

  msch_sram_1r1w #(
    .DEPTH (SRAM_DEPTH)
  ) u_mask_sram (
    .clk           (clk),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (sram_read_mask),
    .write_enable  (write_valid),
    .write_address (sram_write_address),
    .write_data    (sram_write_mask),
    .write_mask    ('1)
  );

endmodule
