module msch_rank_sorter #(
  parameter int MAX_WIDTH   = 3,
  parameter int TOTAL_WIDTH = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          load_valid,
  input  logic [16*MAX_WIDTH-1:0]       load_max,
  input  logic [16*TOTAL_WIDTH-1:0]     load_total,

  output logic                          rank_valid,
  output logic [63:0]                   rank
);

  localparam int SOURCES   = 16;
  localparam int PAIRS     = SOURCES * (SOURCES - 1) / 2;
  localparam int KEY_WIDTH = MAX_WIDTH + TOTAL_WIDTH;

  logic [SOURCES-1:0][KEY_WIDTH-1:0]   key;
  logic [PAIRS-1:0]                    later_first;
  logic [PAIRS-1:0]                    later_first_q;
  logic [SOURCES-1:0][SOURCES-2:0]     ahead;
  logic [SOURCES-1:0][3:0]             count_low;
  logic [SOURCES-1:0][2:0]             count_high;
  logic [SOURCES-1:0][3:0]             count_low_q;
  logic [SOURCES-1:0][2:0]             count_high_q;
  logic                                compare_valid;
  logic                                count_valid;
  logic                                compare_clk;
  logic                                count_clk;
  logic                                rank_clk;

  function automatic int pair_index(int first, int second);
    return first * (2 * SOURCES - first - 1) / 2 + (second - first - 1);
  endfunction

  // sort key, largest bank load then total load
  for (genvar s = 0; s < SOURCES; s++) begin : gen_key
    assign key[s] = {load_max[s*MAX_WIDTH +: MAX_WIDTH], load_total[s*TOTAL_WIDTH +: TOTAL_WIDTH]};
  end

  // pairwise comparison
  // For sources i < j the bit is set when j sorts ahead of i. Equal keys leave i ahead.
  for (genvar i = 0; i < SOURCES; i++) begin : gen_row
    for (genvar j = i + 1; j < SOURCES; j++) begin : gen_column
      assign later_first[pair_index(i, j)] = key[j] < key[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      count_valid   <= 1'b0;
      rank_valid    <= 1'b0;
    end else begin
      compare_valid <= load_valid;
      count_valid   <= compare_valid;
      rank_valid    <= count_valid;
    end
  end

  msch_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    later_first_q <= later_first;
  end

  // sources ahead of each source
  for (genvar i = 0; i < SOURCES; i++) begin : gen_ahead
    for (genvar j = 0; j < SOURCES; j++) begin : gen_other
      if (j < i) begin : gen_lower
        assign ahead[i][j] = !later_first_q[pair_index(j, i)];
      end else if (j > i) begin : gen_higher
        assign ahead[i][j-1] = later_first_q[pair_index(i, j)];
      end
    end
  end

  // partial counts over eight and seven sources
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      count_low[i]  = 4'd0;
      count_high[i] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        count_low[i] = count_low[i] + {3'd0, ahead[i][j]};
      end
      for (int j = 8; j < SOURCES - 1; j++) begin
        count_high[i] = count_high[i] + {2'd0, ahead[i][j]};
      end
    end
  end

  msch_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_low_q  <= count_low;
    count_high_q <= count_high;
  end

  // final counts
  msch_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      rank[s*4 +: 4] <= count_low_q[s] + {1'b0, count_high_q[s]};
    end
  end

endmodule
