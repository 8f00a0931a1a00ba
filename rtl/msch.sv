module msch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [511:0] req_header,
  input  logic [511:0] req_mask,

  output logic [7:0]   cmd_valid,
  input  logic [7:0]   cmd_ready,
  output logic [383:0] cmd_data,
  output logic [511:0] cmd_mask,

  input  logic [127:0] bank_blocked,

  input  logic         scan_en,
  // top chains 16 to 18 are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out
);

  logic                  core_rst_n;
  logic                  apb_rst_n;

  logic                  reg_write;
  logic [2:0]            reg_cap;
  logic [15:0]           reg_timeout;
  logic [29:0]           reg_timing0;
  logic [29:0]           reg_timing1;
  logic                  status_dirty;
  logic                  status_request;

  logic                  cfg_update;
  logic [2:0]            cfg_cap;
  logic [15:0]           cfg_timeout;
  logic [59:0]           cfg_timing;

  logic                  middle_rst_n;
  logic                  mark;
  logic                  parity;
  logic                  rank_valid;
  logic [63:0]           rank;

  logic [3:0]            column_drained;
  logic [3:0]            column_drained_parity;
  logic [3:0]            column_load_valid;
  logic [3:0][47:0]      column_load_max;
  logic [3:0][127:0]     column_load_total;
  logic [1:0]            pair_load_valid;
  logic [1:0][47:0]      pair_load_max;
  logic [1:0][143:0]     pair_load_total;
  logic                  middle_load_valid;
  logic [47:0]           middle_load_max;
  logic [159:0]          middle_load_total;

  logic [3:0]            column_rst_n;
  logic [3:0]            column_mark;
  logic [3:0]            column_parity;
  logic [3:0][63:0]      column_rank;
  logic [3:0]            column_rank_valid;
  logic [3:0][2:0]       column_cap;
  logic [3:0][59:0]      column_timing;

  logic [7:0]            channel_drained;
  logic [7:0]            channel_drained_parity;
  logic [7:0]            channel_load_valid;
  logic [7:0][47:0]      channel_load_max;
  logic [7:0][111:0]     channel_load_total;
  logic [7:0][3:0]       channel_scan_out;

  // reset synchronizers
  msch_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  msch_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (apb_rst_n)
  );

  // APB registers and configuration crossing
  msch_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .status_dirty   (status_dirty),
    .status_request (status_request),
    .reg_write      (reg_write),
    .reg_cap        (reg_cap),
    .reg_timeout    (reg_timeout),
    .reg_timing0    (reg_timing0),
    .reg_timing1    (reg_timing1)
  );

  msch_cfg_crossing u_cfg_crossing (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_cap        (reg_cap),
    .reg_timeout    (reg_timeout),
    .reg_timing0    (reg_timing0),
    .reg_timing1    (reg_timing1),
    .status_dirty   (status_dirty),
    .status_request (status_request),
    .cfg_update     (cfg_update),
    .cfg_cap        (cfg_cap),
    .cfg_timeout    (cfg_timeout),
    .cfg_timing     (cfg_timing)
  );

  // column nodes, column c between channels c and c+4
  msch_column u_column0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .report_rst_n         (middle_rst_n),
    .scan_en              (scan_en),
    .mark                 (mark),
    .parity               (parity),
    .rank                 (rank),
    .rank_valid           (rank_valid),
    .cfg_update           (cfg_update),
    .cfg_cap              (cfg_cap),
    .cfg_timing           (cfg_timing),
    .drained              (column_drained[0]),
    .drained_parity       (column_drained_parity[0]),
    .load_valid           (column_load_valid[0]),
    .load_max             (column_load_max[0]),
    .load_total           (column_load_total[0]),
    .partition_rst_n      (column_rst_n[0]),
    .partition_mark       (column_mark[0]),
    .partition_parity     (column_parity[0]),
    .partition_rank       (column_rank[0]),
    .partition_rank_valid (column_rank_valid[0]),
    .partition_cap        (column_cap[0]),
    .partition_timing     (column_timing[0]),
    .upper_drained        (channel_drained[0]),
    .upper_drained_parity (channel_drained_parity[0]),
    .upper_load_valid     (channel_load_valid[0]),
    .upper_load_max       (channel_load_max[0]),
    .upper_load_total     (channel_load_total[0]),
    .lower_drained        (channel_drained[4]),
    .lower_drained_parity (channel_drained_parity[4]),
    .lower_load_valid     (channel_load_valid[4]),
    .lower_load_max       (channel_load_max[4]),
    .lower_load_total     (channel_load_total[4])
  );

  msch_column u_column1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .report_rst_n         (middle_rst_n),
    .scan_en              (scan_en),
    .mark                 (mark),
    .parity               (parity),
    .rank                 (rank),
    .rank_valid           (rank_valid),
    .cfg_update           (cfg_update),
    .cfg_cap              (cfg_cap),
    .cfg_timing           (cfg_timing),
    .drained              (column_drained[1]),
    .drained_parity       (column_drained_parity[1]),
    .load_valid           (column_load_valid[1]),
    .load_max             (column_load_max[1]),
    .load_total           (column_load_total[1]),
    .partition_rst_n      (column_rst_n[1]),
    .partition_mark       (column_mark[1]),
    .partition_parity     (column_parity[1]),
    .partition_rank       (column_rank[1]),
    .partition_rank_valid (column_rank_valid[1]),
    .partition_cap        (column_cap[1]),
    .partition_timing     (column_timing[1]),
    .upper_drained        (channel_drained[1]),
    .upper_drained_parity (channel_drained_parity[1]),
    .upper_load_valid     (channel_load_valid[1]),
    .upper_load_max       (channel_load_max[1]),
    .upper_load_total     (channel_load_total[1]),
    .lower_drained        (channel_drained[5]),
    .lower_drained_parity (channel_drained_parity[5]),
    .lower_load_valid     (channel_load_valid[5]),
    .lower_load_max       (channel_load_max[5]),
    .lower_load_total     (channel_load_total[5])
  );

  msch_column u_column2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .report_rst_n         (middle_rst_n),
    .scan_en              (scan_en),
    .mark                 (mark),
    .parity               (parity),
    .rank                 (rank),
    .rank_valid           (rank_valid),
    .cfg_update           (cfg_update),
    .cfg_cap              (cfg_cap),
    .cfg_timing           (cfg_timing),
    .drained              (column_drained[2]),
    .drained_parity       (column_drained_parity[2]),
    .load_valid           (column_load_valid[2]),
    .load_max             (column_load_max[2]),
    .load_total           (column_load_total[2]),
    .partition_rst_n      (column_rst_n[2]),
    .partition_mark       (column_mark[2]),
    .partition_parity     (column_parity[2]),
    .partition_rank       (column_rank[2]),
    .partition_rank_valid (column_rank_valid[2]),
    .partition_cap        (column_cap[2]),
    .partition_timing     (column_timing[2]),
    .upper_drained        (channel_drained[2]),
    .upper_drained_parity (channel_drained_parity[2]),
    .upper_load_valid     (channel_load_valid[2]),
    .upper_load_max       (channel_load_max[2]),
    .upper_load_total     (channel_load_total[2]),
    .lower_drained        (channel_drained[6]),
    .lower_drained_parity (channel_drained_parity[6]),
    .lower_load_valid     (channel_load_valid[6]),
    .lower_load_max       (channel_load_max[6]),
    .lower_load_total     (channel_load_total[6])
  );

  msch_column u_column3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .report_rst_n         (middle_rst_n),
    .scan_en              (scan_en),
    .mark                 (mark),
    .parity               (parity),
    .rank                 (rank),
    .rank_valid           (rank_valid),
    .cfg_update           (cfg_update),
    .cfg_cap              (cfg_cap),
    .cfg_timing           (cfg_timing),
    .drained              (column_drained[3]),
    .drained_parity       (column_drained_parity[3]),
    .load_valid           (column_load_valid[3]),
    .load_max             (column_load_max[3]),
    .load_total           (column_load_total[3]),
    .partition_rst_n      (column_rst_n[3]),
    .partition_mark       (column_mark[3]),
    .partition_parity     (column_parity[3]),
    .partition_rank       (column_rank[3]),
    .partition_rank_valid (column_rank_valid[3]),
    .partition_cap        (column_cap[3]),
    .partition_timing     (column_timing[3]),
    .upper_drained        (channel_drained[3]),
    .upper_drained_parity (channel_drained_parity[3]),
    .upper_load_valid     (channel_load_valid[3]),
    .upper_load_max       (channel_load_max[3]),
    .upper_load_total     (channel_load_total[3]),
    .lower_drained        (channel_drained[7]),
    .lower_drained_parity (channel_drained_parity[7]),
    .lower_load_valid     (channel_load_valid[7]),
    .lower_load_max       (channel_load_max[7]),
    .lower_load_total     (channel_load_total[7])
  );

  // load combine, column pairs then halves
  msch_load_combine #(
    .TOTAL_WIDTH (8)
  ) u_pair_combine0 (
    .clk        (clk),
    .rst_n      (middle_rst_n),
    .scan_en    (scan_en),
    .a_valid    (column_load_valid[0]),
    .a_max      (column_load_max[0]),
    .a_total    (column_load_total[0]),
    .b_valid    (column_load_valid[1]),
    .b_max      (column_load_max[1]),
    .b_total    (column_load_total[1]),
    .load_valid (pair_load_valid[0]),
    .load_max   (pair_load_max[0]),
    .load_total (pair_load_total[0])
  );

  msch_load_combine #(
    .TOTAL_WIDTH (8)
  ) u_pair_combine1 (
    .clk        (clk),
    .rst_n      (middle_rst_n),
    .scan_en    (scan_en),
    .a_valid    (column_load_valid[2]),
    .a_max      (column_load_max[2]),
    .a_total    (column_load_total[2]),
    .b_valid    (column_load_valid[3]),
    .b_max      (column_load_max[3]),
    .b_total    (column_load_total[3]),
    .load_valid (pair_load_valid[1]),
    .load_max   (pair_load_max[1]),
    .load_total (pair_load_total[1])
  );

  msch_load_combine #(
    .TOTAL_WIDTH (9)
  ) u_middle_combine (
    .clk        (clk),
    .rst_n      (middle_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pair_load_valid[0]),
    .a_max      (pair_load_max[0]),
    .a_total    (pair_load_total[0]),
    .b_valid    (pair_load_valid[1]),
    .b_max      (pair_load_max[1]),
    .b_total    (pair_load_total[1]),
    .load_valid (middle_load_valid),
    .load_max   (middle_load_max),
    .load_total (middle_load_total)
  );

  // batch controller and rank sorter
  msch_batch_ctrl u_batch_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .column_drained (column_drained),
    .column_parity  (column_drained_parity),
    .timeout        (cfg_timeout),
    .middle_rst_n   (middle_rst_n),
    .mark           (mark),
    .parity         (parity)
  );

  msch_rank_sorter u_rank_sorter (
    .clk        (clk),
    .rst_n      (middle_rst_n),
    .scan_en    (scan_en),
    .load_valid (middle_load_valid),
    .load_max   (middle_load_max),
    .load_total (middle_load_total),
    .rank_valid (rank_valid),
    .rank       (rank)
  );

  // channel partitions, upper row 0 to 3, lower row 4 to 7
  msch_channel u_channel0 (
    .clk                  (clk),
    .rst_n                (column_rst_n[0]),
    .req_valid            (req_valid[0]),
    .req_ready            (req_ready[0]),
    .req_header           (req_header[63:0]),
    .req_mask             (req_mask[63:0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_ready            (cmd_ready[0]),
    .cmd_data             (cmd_data[47:0]),
    .cmd_mask             (cmd_mask[63:0]),
    .bank_blocked         (bank_blocked[15:0]),
    .batch_mark           (column_mark[0]),
    .batch_parity         (column_parity[0]),
    .batch_rank           (column_rank[0]),
    .batch_rank_valid     (column_rank_valid[0]),
    .batch_drained        (channel_drained[0]),
    .batch_drained_parity (channel_drained_parity[0]),
    .batch_load_max       (channel_load_max[0]),
    .batch_load_total     (channel_load_total[0]),
    .batch_load_valid     (channel_load_valid[0]),
    .cfg_cap              (column_cap[0]),
    .cfg_timing           (column_timing[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (channel_scan_out[0])
  );

  msch_channel u_channel1 (
    .clk                  (clk),
    .rst_n                (column_rst_n[1]),
    .req_valid            (req_valid[1]),
    .req_ready            (req_ready[1]),
    .req_header           (req_header[127:64]),
    .req_mask             (req_mask[127:64]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_ready            (cmd_ready[1]),
    .cmd_data             (cmd_data[95:48]),
    .cmd_mask             (cmd_mask[127:64]),
    .bank_blocked         (bank_blocked[31:16]),
    .batch_mark           (column_mark[1]),
    .batch_parity         (column_parity[1]),
    .batch_rank           (column_rank[1]),
    .batch_rank_valid     (column_rank_valid[1]),
    .batch_drained        (channel_drained[1]),
    .batch_drained_parity (channel_drained_parity[1]),
    .batch_load_max       (channel_load_max[1]),
    .batch_load_total     (channel_load_total[1]),
    .batch_load_valid     (channel_load_valid[1]),
    .cfg_cap              (column_cap[1]),
    .cfg_timing           (column_timing[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (channel_scan_out[1])
  );

  msch_channel u_channel2 (
    .clk                  (clk),
    .rst_n                (column_rst_n[2]),
    .req_valid            (req_valid[2]),
    .req_ready            (req_ready[2]),
    .req_header           (req_header[191:128]),
    .req_mask             (req_mask[191:128]),
    .cmd_valid            (cmd_valid[2]),
    .cmd_ready            (cmd_ready[2]),
    .cmd_data             (cmd_data[143:96]),
    .cmd_mask             (cmd_mask[191:128]),
    .bank_blocked         (bank_blocked[47:32]),
    .batch_mark           (column_mark[2]),
    .batch_parity         (column_parity[2]),
    .batch_rank           (column_rank[2]),
    .batch_rank_valid     (column_rank_valid[2]),
    .batch_drained        (channel_drained[2]),
    .batch_drained_parity (channel_drained_parity[2]),
    .batch_load_max       (channel_load_max[2]),
    .batch_load_total     (channel_load_total[2]),
    .batch_load_valid     (channel_load_valid[2]),
    .cfg_cap              (column_cap[2]),
    .cfg_timing           (column_timing[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (channel_scan_out[2])
  );

  msch_channel u_channel3 (
    .clk                  (clk),
    .rst_n                (column_rst_n[3]),
    .req_valid            (req_valid[3]),
    .req_ready            (req_ready[3]),
    .req_header           (req_header[255:192]),
    .req_mask             (req_mask[255:192]),
    .cmd_valid            (cmd_valid[3]),
    .cmd_ready            (cmd_ready[3]),
    .cmd_data             (cmd_data[191:144]),
    .cmd_mask             (cmd_mask[255:192]),
    .bank_blocked         (bank_blocked[63:48]),
    .batch_mark           (column_mark[3]),
    .batch_parity         (column_parity[3]),
    .batch_rank           (column_rank[3]),
    .batch_rank_valid     (column_rank_valid[3]),
    .batch_drained        (channel_drained[3]),
    .batch_drained_parity (channel_drained_parity[3]),
    .batch_load_max       (channel_load_max[3]),
    .batch_load_total     (channel_load_total[3]),
    .batch_load_valid     (channel_load_valid[3]),
    .cfg_cap              (column_cap[3]),
    .cfg_timing           (column_timing[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (channel_scan_out[3])
  );

  msch_channel u_channel4 (
    .clk                  (clk),
    .rst_n                (column_rst_n[0]),
    .req_valid            (req_valid[4]),
    .req_ready            (req_ready[4]),
    .req_header           (req_header[319:256]),
    .req_mask             (req_mask[319:256]),
    .cmd_valid            (cmd_valid[4]),
    .cmd_ready            (cmd_ready[4]),
    .cmd_data             (cmd_data[239:192]),
    .cmd_mask             (cmd_mask[319:256]),
    .bank_blocked         (bank_blocked[79:64]),
    .batch_mark           (column_mark[0]),
    .batch_parity         (column_parity[0]),
    .batch_rank           (column_rank[0]),
    .batch_rank_valid     (column_rank_valid[0]),
    .batch_drained        (channel_drained[4]),
    .batch_drained_parity (channel_drained_parity[4]),
    .batch_load_max       (channel_load_max[4]),
    .batch_load_total     (channel_load_total[4]),
    .batch_load_valid     (channel_load_valid[4]),
    .cfg_cap              (column_cap[0]),
    .cfg_timing           (column_timing[0]),
    .scan_en              (scan_en),
    .scan_in              (channel_scan_out[0]),
    .scan_out             (channel_scan_out[4])
  );

  msch_channel u_channel5 (
    .clk                  (clk),
    .rst_n                (column_rst_n[1]),
    .req_valid            (req_valid[5]),
    .req_ready            (req_ready[5]),
    .req_header           (req_header[383:320]),
    .req_mask             (req_mask[383:320]),
    .cmd_valid            (cmd_valid[5]),
    .cmd_ready            (cmd_ready[5]),
    .cmd_data             (cmd_data[287:240]),
    .cmd_mask             (cmd_mask[383:320]),
    .bank_blocked         (bank_blocked[95:80]),
    .batch_mark           (column_mark[1]),
    .batch_parity         (column_parity[1]),
    .batch_rank           (column_rank[1]),
    .batch_rank_valid     (column_rank_valid[1]),
    .batch_drained        (channel_drained[5]),
    .batch_drained_parity (channel_drained_parity[5]),
    .batch_load_max       (channel_load_max[5]),
    .batch_load_total     (channel_load_total[5]),
    .batch_load_valid     (channel_load_valid[5]),
    .cfg_cap              (column_cap[1]),
    .cfg_timing           (column_timing[1]),
    .scan_en              (scan_en),
    .scan_in              (channel_scan_out[1]),
    .scan_out             (channel_scan_out[5])
  );

  msch_channel u_channel6 (
    .clk                  (clk),
    .rst_n                (column_rst_n[2]),
    .req_valid            (req_valid[6]),
    .req_ready            (req_ready[6]),
    .req_header           (req_header[447:384]),
    .req_mask             (req_mask[447:384]),
    .cmd_valid            (cmd_valid[6]),
    .cmd_ready            (cmd_ready[6]),
    .cmd_data             (cmd_data[335:288]),
    .cmd_mask             (cmd_mask[447:384]),
    .bank_blocked         (bank_blocked[111:96]),
    .batch_mark           (column_mark[2]),
    .batch_parity         (column_parity[2]),
    .batch_rank           (column_rank[2]),
    .batch_rank_valid     (column_rank_valid[2]),
    .batch_drained        (channel_drained[6]),
    .batch_drained_parity (channel_drained_parity[6]),
    .batch_load_max       (channel_load_max[6]),
    .batch_load_total     (channel_load_total[6]),
    .batch_load_valid     (channel_load_valid[6]),
    .cfg_cap              (column_cap[2]),
    .cfg_timing           (column_timing[2]),
    .scan_en              (scan_en),
    .scan_in              (channel_scan_out[2]),
    .scan_out             (channel_scan_out[6])
  );

  msch_channel u_channel7 (
    .clk                  (clk),
    .rst_n                (column_rst_n[3]),
    .req_valid            (req_valid[7]),
    .req_ready            (req_ready[7]),
    .req_header           (req_header[511:448]),
    .req_mask             (req_mask[511:448]),
    .cmd_valid            (cmd_valid[7]),
    .cmd_ready            (cmd_ready[7]),
    .cmd_data             (cmd_data[383:336]),
    .cmd_mask             (cmd_mask[511:448]),
    .bank_blocked         (bank_blocked[127:112]),
    .batch_mark           (column_mark[3]),
    .batch_parity         (column_parity[3]),
    .batch_rank           (column_rank[3]),
    .batch_rank_valid     (column_rank_valid[3]),
    .batch_drained        (channel_drained[7]),
    .batch_drained_parity (channel_drained_parity[7]),
    .batch_load_max       (channel_load_max[7]),
    .batch_load_total     (channel_load_total[7]),
    .batch_load_valid     (channel_load_valid[7]),
    .cfg_cap              (column_cap[3]),
    .cfg_timing           (column_timing[3]),
    .scan_en              (scan_en),
    .scan_in              (channel_scan_out[3]),
    .scan_out             (channel_scan_out[7])
  );

  // Block chain k passes chain k mod 4 of the upper partition of column k div 4, then the
  // same chain of the lower partition. Chains 16 to 18 belong to the top logic and are tied
  // low until they are stitched.
  assign scan_out[15:0]  = {channel_scan_out[7], channel_scan_out[6], channel_scan_out[5], channel_scan_out[4]};
  assign scan_out[18:16] = 3'b000;

endmodule
