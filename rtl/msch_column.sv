module msch_column #(
  parameter int SOURCES    = 16,
  parameter int MAX_WIDTH  = 3,
  parameter int LOAD_WIDTH = 7
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                report_rst_n,
  input  logic                                scan_en,

  input  logic                                mark,
  input  logic                                parity,
  input  logic [SOURCES*4-1:0]                rank,
  input  logic                                rank_valid,
  input  logic                                cfg_update,
  input  logic [2:0]                          cfg_cap,
  input  logic [59:0]                         cfg_timing,

  output logic                                drained,
  output logic                                drained_parity,
  output logic                                load_valid,
  output logic [SOURCES*MAX_WIDTH-1:0]        load_max,
  output logic [SOURCES*(LOAD_WIDTH+1)-1:0]   load_total,

  output logic                                partition_rst_n,
  output logic                                partition_mark,
  output logic                                partition_parity,
  output logic [SOURCES*4-1:0]                partition_rank,
  output logic                                partition_rank_valid,
  output logic [2:0]                          partition_cap,
  output logic [59:0]                         partition_timing,

  input  logic                                upper_drained,
  input  logic                                upper_drained_parity,
  input  logic                                upper_load_valid,
  input  logic [SOURCES*MAX_WIDTH-1:0]        upper_load_max,
  input  logic [SOURCES*LOAD_WIDTH-1:0]       upper_load_total,

  input  logic                                lower_drained,
  input  logic                                lower_drained_parity,
  input  logic                                lower_load_valid,
  input  logic [SOURCES*MAX_WIDTH-1:0]        lower_load_max,
  input  logic [SOURCES*LOAD_WIDTH-1:0]       lower_load_total
);

  logic                             rst_retimed_n;
  logic                             upper_drained_q;
  logic                             upper_parity_q;
  logic                             lower_drained_q;
  logic                             lower_parity_q;
  logic                             upper_valid_q;
  logic                             lower_valid_q;
  logic [SOURCES*MAX_WIDTH-1:0]     upper_max_q;
  logic [SOURCES*LOAD_WIDTH-1:0]    upper_total_q;
  logic [SOURCES*MAX_WIDTH-1:0]     lower_max_q;
  logic [SOURCES*LOAD_WIDTH-1:0]    lower_total_q;
  logic                             upper_clk;
  logic                             lower_clk;
  logic                             rank_clk;
  logic                             cfg_clk;

  // reset retime for the column and its partitions
  always_ff @(posedge clk) begin
    rst_retimed_n <= rst_n;
  end

  assign partition_rst_n = rst_retimed_n;

  // drained flags
  always_ff @(posedge clk) begin
    if (!rst_retimed_n) begin
      upper_drained_q <= 1'b1;
      upper_parity_q  <= 1'b0;
      lower_drained_q <= 1'b1;
      lower_parity_q  <= 1'b0;
    end else begin
      upper_drained_q <= upper_drained;
      upper_parity_q  <= upper_drained_parity;
      lower_drained_q <= lower_drained;
      lower_parity_q  <= lower_drained_parity;
    end
  end

  assign drained        = upper_drained_q & lower_drained_q & (upper_parity_q == lower_parity_q);
  assign drained_parity = upper_parity_q;

  // load reports
  // The valid flags take the middle's reset, which lasts until the partitions leave theirs, so a
  // report that a partition sends in its last cycle before reset never becomes a rank order after it.
  always_ff @(posedge clk) begin
    if (!report_rst_n) begin
      upper_valid_q <= 1'b0;
      lower_valid_q <= 1'b0;
    end else begin
      upper_valid_q <= upper_load_valid;
      lower_valid_q <= lower_load_valid;
    end
  end

  msch_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  msch_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load_valid),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_max_q   <= upper_load_max;
    upper_total_q <= upper_load_total;
  end

  always_ff @(posedge lower_clk) begin
    lower_max_q   <= lower_load_max;
    lower_total_q <= lower_load_total;
  end

  // column combine
  assign load_valid = upper_valid_q & lower_valid_q;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic [MAX_WIDTH-1:0]  upper_max;
    logic [MAX_WIDTH-1:0]  lower_max;
    logic [LOAD_WIDTH-1:0] upper_total;
    logic [LOAD_WIDTH-1:0] lower_total;

    assign upper_max   = upper_max_q[s*MAX_WIDTH +: MAX_WIDTH];
    assign lower_max   = lower_max_q[s*MAX_WIDTH +: MAX_WIDTH];
    assign upper_total = upper_total_q[s*LOAD_WIDTH +: LOAD_WIDTH];
    assign lower_total = lower_total_q[s*LOAD_WIDTH +: LOAD_WIDTH];

    assign load_max[s*MAX_WIDTH +: MAX_WIDTH]              = (upper_max > lower_max) ? upper_max : lower_max;
    assign load_total[s*(LOAD_WIDTH+1) +: (LOAD_WIDTH+1)]  = {1'b0, upper_total} + {1'b0, lower_total};
  end

  // mark and parity
  always_ff @(posedge clk) begin
    if (!rst_retimed_n) begin
      partition_mark   <= 1'b0;
      partition_parity <= 1'b0;
    end else begin
      partition_mark   <= mark;
      partition_parity <= parity;
    end
  end

  // ranks
  always_ff @(posedge clk) begin
    if (!rst_retimed_n) begin
      partition_rank_valid <= 1'b0;
    end else begin
      partition_rank_valid <= rank_valid;
    end
  end

  msch_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    partition_rank <= rank;
  end

  // configuration
  msch_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_update),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    partition_cap    <= cfg_cap;
    partition_timing <= cfg_timing;
  end

endmodule
