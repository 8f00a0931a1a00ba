module msch_load_combine #(
  parameter int SOURCES     = 16,
  parameter int MAX_WIDTH   = 3,
  parameter int TOTAL_WIDTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 a_valid,
  input  logic [SOURCES*MAX_WIDTH-1:0]         a_max,
  input  logic [SOURCES*TOTAL_WIDTH-1:0]       a_total,
  input  logic                                 b_valid,
  input  logic [SOURCES*MAX_WIDTH-1:0]         b_max,
  input  logic [SOURCES*TOTAL_WIDTH-1:0]       b_total,

  output logic                                 load_valid,
  output logic [SOURCES*MAX_WIDTH-1:0]         load_max,
  output logic [SOURCES*(TOTAL_WIDTH+1)-1:0]   load_total
);

  logic                                 combine_valid;
  logic [SOURCES*MAX_WIDTH-1:0]         combined_max;
  logic [SOURCES*(TOTAL_WIDTH+1)-1:0]   combined_total;
  logic                                 load_clk;

  assign combine_valid = a_valid & b_valid;

  // largest bank load and sum of totals per source
  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic [MAX_WIDTH-1:0]   a_source_max;
    logic [MAX_WIDTH-1:0]   b_source_max;
    logic [TOTAL_WIDTH-1:0] a_source_total;
    logic [TOTAL_WIDTH-1:0] b_source_total;

    assign a_source_max   = a_max[s*MAX_WIDTH +: MAX_WIDTH];
    assign b_source_max   = b_max[s*MAX_WIDTH +: MAX_WIDTH];
    assign a_source_total = a_total[s*TOTAL_WIDTH +: TOTAL_WIDTH];
    assign b_source_total = b_total[s*TOTAL_WIDTH +: TOTAL_WIDTH];

    assign combined_max[s*MAX_WIDTH +: MAX_WIDTH]                  = (a_source_max > b_source_max) ? a_source_max : b_source_max;
    assign combined_total[s*(TOTAL_WIDTH+1) +: (TOTAL_WIDTH+1)]    = {1'b0, a_source_total} + {1'b0, b_source_total};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= combine_valid;
    end
  end

  msch_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (combine_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_max   <= combined_max;
    load_total <= combined_total;
  end

endmodule
