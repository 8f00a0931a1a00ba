// Miter of a column node and a changed copy of it (msch_column_changed), both fed by the configuration crossing
// and by the same free inputs. Every register starts at zero, and scan_en stays low, as in the functional mode,
// where the benches run and the mutants are judged. The proof passes when no output of the two columns ever
// differs, under any other inputs and any interleaving of the two clocks.
module column_miter (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic [2:0]  reg_cap,
  input  logic [15:0] reg_timeout,
  input  logic [29:0] reg_timing0,
  input  logic [29:0] reg_timing1,

  input  logic        rst_n,
  input  logic        report_rst_n,
  input  logic        mark,
  input  logic        parity,
  input  logic [63:0] rank,
  input  logic        rank_valid,
  input  logic        upper_drained,
  input  logic        upper_drained_parity,
  input  logic        upper_load_valid,
  input  logic [47:0] upper_load_max,
  input  logic [111:0] upper_load_total,
  input  logic        lower_drained,
  input  logic        lower_drained_parity,
  input  logic        lower_load_valid,
  input  logic [47:0] lower_load_max,
  input  logic [111:0] lower_load_total
);

  logic        cfg_update;
  logic [2:0]  cfg_cap;
  logic [15:0] cfg_timeout;
  logic [59:0] cfg_timing;
  logic        status_dirty;
  logic        status_request;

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

  // all outputs of one column, in one vector
  localparam int OUT_WIDTH = 1 + 1 + 1 + 48 + 128 + 1 + 1 + 1 + 64 + 1 + 3 + 60;

  logic [OUT_WIDTH-1:0] outputs [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic          drained;
    logic          drained_parity;
    logic          load_valid;
    logic [47:0]   load_max;
    logic [127:0]  load_total;
    logic          partition_rst_n;
    logic          partition_mark;
    logic          partition_parity;
    logic [63:0]   partition_rank;
    logic          partition_rank_valid;
    logic [2:0]    partition_cap;
    logic [59:0]   partition_timing;

    if (c == 0) begin : g_column
      msch_column u_column (.*);
    end else begin : g_changed
      msch_column_changed u_column (.*);
    end

    assign outputs[c] = {drained, drained_parity, load_valid, load_max, load_total, partition_rst_n, partition_mark,
                         partition_parity, partition_rank, partition_rank_valid, partition_cap, partition_timing};
  end

  always_comb begin
    assume (!scan_en);
    assert (outputs[0] == outputs[1]);
  end

endmodule
